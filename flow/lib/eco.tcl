# Timing ECO on the routed database, on extracted parasitics
#
# The estimates that the earlier stages repair on stray from the routed
# layout at the top: its register tree's insertion read 60 to 80 ps longer
# before routing than on extracted parasitics, so hold misses that the
# global-route stage could not see appeared at sign-off. The router also
# moves wires that a round did not touch, the clock's among them, so a
# second round repairs what the first one's routing left.

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/layout.tcl
source flow/lib/names.tcl
source flow/lib/eco_timing.tcl

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stage [file rootname $output]

set ::clock_tree_built 1
load_stage $input
set_propagated_clock [all_clocks]
# a level's own settings for the ECO
if {[file exists flow/$design/eco.tcl]} {
    source flow/$design/eco.tcl
}
set block [ord::get_db_block]

# Repeaters that the resizer put inside the clock tree (between a tree
# buffer and its loads) stand by their driver, and one of them left 116 um
# of wire to a register, which saw 101.6 ps of clock slew at TT against 60
# (run record top-2). Each moves to the middle of its wire, from its
# driver to the centre of its loads, where it is more than 20 um away.
proc centre_clock_repeaters {} {
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match BUF* [[$inst getMaster] getName]] ||
            [regexp {^(clkbuf|spine|clk_root|.*_delay|.*tree_head)} $name]} {
            continue
        }
        set driver [signal_driver [[$inst findITerm A] getNet]]
        if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} {
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {!$count} {
            continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set x [expr {($driver_x + $sum_x / $count) / 2}]
        set y [expr {($driver_y + $sum_y / $count) / 2}]
        lassign [$inst getLocation] at_x at_y
        if {abs($x - $at_x) + abs($y - $at_y) > [ord::microns_to_dbu 20]} {
            $inst setLocation $x $y
            lappend moved $inst
            puts "eco: $name moved to the middle of its wire"
        }
    }
    return $moved
}

# The router cuts a wire where its worker's box ends, always on a gcell
# line, and the two pieces stay joined there. A joint on a pin of the net
# makes that pin a term of any later worker whose box ends on the same
# line, on the joint's side, and where every access point of the pin lies
# on the other side the router stops with DRT-1231. This lists each net
# whose wire has a joint on one of its pins, with that pin.
proc pin_joint_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    foreach x [$grid getGridX] {
        set line_x($x) 1
    }
    foreach y [$grid getGridY] {
        set line_y($y) 1
    }
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        # Only a plain point counts: an extended end is no pin contact
        # for the router.
        set joints {}
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT} {
                continue
            }
            lassign [$decoder getPoint] x y
            if {[info exists line_x($x)] || [info exists line_y($y)]} {
                lappend joints [list [[$decoder getLayer] getName] $x $y]
            }
        }
        foreach joint $joints {
            set pin [pin_at $net {*}$joint]
            if {$pin ne ""} {
                lappend found [list $net $pin]
                break
            }
        }
    }
    return $found
}

# The pin of a net whose shape on a layer holds a point, or ""
proc pin_at {net layer x y} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getOrigin] origin_x origin_y
        set orient [$inst getOrient]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set x1 [$box xMin]
                set x2 [$box xMax]
                set y1 [$box yMin]
                set y2 [$box yMax]
                if {$orient in {MY R180}} {
                    lassign [list [expr {-$x2}] [expr {-$x1}]] x1 x2
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2
                }
                if {$x >= $origin_x + $x1 && $x <= $origin_x + $x2 && $y >= $origin_y + $y1 && $y <= $origin_y + $y2} {
                    return "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer &&
                    $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    return "PIN/[$bterm getName]"
                }
            }
        }
    }
    return ""
}

rename_instance_nets

# The clock repeaters move first, so that the round's repairs see the
# clock that it routes. Their nets lose their wires, and the extraction
# leaves them on the placement estimate.
set moved [centre_clock_repeaters]
set unrouted 0
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
}
write_db $build/${stage}_input.odb
extract_corners $build/${stage}_input.odb $build/${stage}_before.spef
report_stage ${stage}_before
set found [misses]
set out [open $reports/${stage}_route.txt w]
if {[info exists partition_hold_uncertainty]} {
    puts $out "partition clock pins: hold uncertainty $partition_hold_uncertainty ps"
}
puts $out "misses before    [expr {[llength $found] ? [join $found {, }] : {none}}]"
puts $out "clock repeaters   [llength $moved] moved"
close $out
if {![llength $found] && ![llength $moved]} {
    puts "eco: nothing to repair"
    file copy -force $build/$input $build/$output
    exit
}
puts "eco: [join $found {, }]"

# Every cell as it stands, to find what the repairs add or resize
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The hold margin covers flat timing, which reads hold inside a block a
# few ps worse than the block alone.
set margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 10}]

# capacity held back as in the global route stage
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_signal_layer 0.2
global_route -start_incremental
repair_electrical
# The router moves wires that the round did not touch, and after two
# rounds without margin one inverter into a lane pin stood 9% over the
# slew limit (run record top-2), so slew and capacitance are repaired to
# 80% of their limits.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $margin -max_buffer_percent 5
repair_timing -setup -skip_last_gasp -max_passes 10

set changed $moved
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells added or resized"

# Only the new and resized cells move: every other cell is locked while
# the placement is legalized.
set locked {}
set changed_names [lmap inst $changed {$inst getName}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed_names} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A site of padding on each side keeps the moving cells off the pins of
# their locked neighbours.
set padded {}
foreach name $changed_names {
    set cell [sta::find_instance $name]
    if {$cell ne "NULL" && $cell ne ""} {
        lappend padded $cell
    }
}
puts "eco: [llength $padded] of [llength $changed_names] moving cells padded"
if {[llength $padded]} {
    set_placement_padding -instances $padded -left 1 -right 1
}
join_fence_buffers
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# The nets on those cells lose their wires and are routed again.
set rerouted $unrouted
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}

# Kept wires that are joined on one of their own pins are routed again
# with the round's nets. Such a joint on u_capture.square_q[7]_reg/D
# stopped the top's first route in every build (run record eco-2).
set joined [pin_joint_nets]
foreach item $joined {
    lassign $item net pin
    odb::dbWire_destroy [$net getWire]
    incr rerouted
    puts "eco: [$net getName] is joined on $pin"
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
global_connect

# A route that still stops on a pin without an access point (DRT-1231)
# names its cell. That cell's nets then lose their wires, and a fresh
# session routes again, up to three times. Rerouting the named cell's nets
# cured such a stop in run record release-1, where moving the cell moved
# nothing. Each attempt keeps its own input beside its log.
set ::env(ECO_ROUTE_SIGNAL) M2-$top_signal_layer
set ::env(ECO_ROUTE_CLOCK) M4-$top_signal_layer
set ::env(ECO_ROUTE_OUTPUT) $build/${stage}_routed.odb
set ::env(ECO_ROUTE_DRC) $reports/${stage}_drc.rpt
set ::env(ECO_ROUTE_BLOCKED) $build/${stage}_blocked.txt
set ::env(ECO_ROUTE_MARKERS) $build/${stage}_markers.txt
file delete -force $::env(ECO_ROUTE_OUTPUT) $::env(ECO_ROUTE_MARKERS) {*}[glob -nocomplain $build/${stage}_placed*.odb]
set routed 0
for {set attempt 0} {$attempt < 3} {incr attempt} {
    set ::env(ECO_ROUTE_INPUT) $build/${stage}_placed_$attempt.odb
    write_db $::env(ECO_ROUTE_INPUT)
    file delete -force $::env(ECO_ROUTE_BLOCKED)
    set status [catch {exec openroad -threads [sta::thread_count] -no_init -no_splash -exit flow/lib/eco_route.tcl \
        > $build/${stage}_route_$attempt.log 2>@1}]
    if {!$status} {
        set routed 1
        break
    }
    if {![file exists $::env(ECO_ROUTE_BLOCKED)]} {
        utl::error FLW 43 "the ECO's detailed route failed (see $build/${stage}_route_$attempt.log)"
    }
    set blocked [string trim [read [set file [open $::env(ECO_ROUTE_BLOCKED)]]]]
    close $file
    set inst [$block findInst $blocked]
    if {$inst eq "NULL"} {
        utl::error FLW 44 "DRT-1231 names $blocked, which is not an instance"
    }
    puts "eco: no access point on a pin of $blocked, whose nets are routed again"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
if {!$routed} {
    utl::error FLW 45 "the ECO's detailed route met a pin without access point three times"
}
set markers [string trim [read [set file [open $::env(ECO_ROUTE_MARKERS)]]]]
close $file
set out [open $reports/${stage}_route.txt a]
puts $out "eco cells         [llength $changed]"
puts $out "eco nets          $rerouted"
puts $out "pin joints        [llength $joined]"
puts $out "route attempts    [expr {$attempt + 1}]"
puts $out "router markers    $markers"
close $out
if {$markers > 0} {
    file copy -force $::env(ECO_ROUTE_OUTPUT) $build/${stage}_markers.odb
    utl::error FLW 9 "$markers router markers left after the ECO"
}

# The routed database is the child session's. This session's netlist is
# the same, and it reads that database's extraction below.
check_supplies
file copy -force $::env(ECO_ROUTE_OUTPUT) $build/$output

# The result on its own extraction
extract_corners $build/$output $build/$stage.spef
report_stage $stage
set found [misses]
set out [open $reports/${stage}_route.txt a]
puts $out "misses after     [expr {[llength $found] ? [join $found {, }] : {none}}]"
close $out
