# Clock spine of the 1.2 GHz grade's top: the released spine and balance,
# then the capture registers of eq_rdata and smp_data are clocked 0 to 15
# ps after the registers' mean arrival at SS (Design review, G1).
#
# A port delay counts from the register nearest the mean, launched late
# with no common-path credit, so a capture register exactly at the mean
# still carries about 76 ps of OCV against it. At 833 ps the eq_rdata
# inputs leave about 167 ps of data path, setup included, and close only
# with the capture register at the mean or after it.

source flow/release/cma_top/clock_spine.tcl

# The capture registers: eq_rdata's in the equalizer port unit, and
# smp_data's, which synthesis names after the capture unit's beat_data
# output, behind the capture unit's clock gate
set offset_registers {u_eq_port.eq_rdata_q*_reg u_capture.beat_data*_reg}
set offset_window 15.0
# Delay buffers from the fastest to the slowest. On the trial top a BUFx4
# ahead of a leaf group of 9 to 12 registers added 28 ps, more than the
# window, so each group's buffer starts fast and is swapped for the next
# slower one until the group is at or after the mean.
set offset_masters {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4 BUFx3 BUFx2}

# clock pins of the offset registers, by the clock net that feeds them
proc offset_groups {} {
    global block offset_registers
    set groups {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set matched 0
        foreach pattern $offset_registers {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    return $groups
}

proc offset_master {index} {
    return [[ord::get_db] findMaster [lindex $::offset_masters $index]_ASAP7_75t_L]
}

# A delay buffer between a clock net and some of its loads, at the centre
# of those loads and in their fence, if they have one
proc offset_buffer {net iterms index} {
    global block
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set name clk_offset_$index
    set buffer [odb::dbInst_create $block [offset_master 0] $name]
    $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set group [[[lindex $iterms 0] getInst] getGroup]
    if {$group ne "NULL"} {
        $group addInst $buffer
    }
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    unset_dont_touch [get_nets [$net getName]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    set_dont_touch [get_nets [list [$net getName] [$output getName]]]
    return $buffer
}

# Each round measures every group at SS. A group whose earliest register
# is before the mean gets its buffer swapped for the next slower one, or,
# with none or the slowest already there, a new buffer ahead of it.
set offset_index 0
set offset_level {}
for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk ss]
    set changed 0
    set lines {}
    dict for {net_name iterms} [offset_groups] {
        set arrivals [lmap iterm $iterms {arrival_ps $iterm}]
        set early [tcl::mathfunc::min {*}$arrivals]
        set late [tcl::mathfunc::max {*}$arrivals]
        set driver [[signal_driver [$block findNet $net_name]] getInst]
        lappend lines [format "%s (%s): %d registers, %+.1f to %+.1f ps against the mean" $net_name \
            [[$driver getMaster] getName] [llength $iterms] [expr {$early - $mean}] [expr {$late - $mean}]]
        if {$early >= $mean} {
            continue
        }
        set changed 1
        set name [$driver getName]
        if {[dict exists $offset_level $name] && [dict get $offset_level $name] < [llength $offset_masters] - 1} {
            dict incr offset_level $name
            $driver swapMaster [offset_master [dict get $offset_level $name]]
        } else {
            set buffer [offset_buffer [$block findNet $net_name] $iterms $offset_index]
            dict set offset_level [$buffer getName] 0
            incr offset_index
        }
    }
    puts [format "offset round %d: mean %.1f ps, %d delay buffers" $round $mean $offset_index]
    foreach line $lines {
        puts "  $line"
    }
    if {!$changed} {
        break
    }
}
if {$changed} {
    utl::warn FLW 40 "capture registers still before the mean after $round rounds"
}
join_fence_buffers
