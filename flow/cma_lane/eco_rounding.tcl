# Rounding ECO of the error unit on the lane's closed database

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/layout.tcl
source flow/lib/names.tcl
source flow/lib/eco_timing.tcl
source flow/lib/eco_rounding_cones.tcl

set frozen [file dirname $build]/$design
set work $build/eco_rounding
file mkdir $work $reports

# Changed registers keep their cells, clocks and scan connections, and
# only their fan-in cones are replaced.
set before [dump_netlist $frozen/1_synth.v $work/frozen.dump]
set after [dump_netlist $build/1_synth.v $work/patched.dump]
set changed [changed_endpoints $before $after $work]
if {![llength $changed]} {
    utl::error FLW 22 "the patched netlist takes the same next state at every register"
}
set out [open $reports/eco_rounding_registers.txt w]
foreach endpoint $changed {
    puts $out [join $endpoint /]
}
close $out
puts "eco: [llength $changed] register inputs take a new next state"

# closed database, timed on its own extraction
set ::clock_tree_built 1
read_timing_views
read_db $frozen/6_final.odb
read_constraints flow/$design/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
estimate_parasitics -placement
foreach corner {ss ff} {
    read_spef -corner $corner $frozen/6_final.spef
}
report_stage eco_rounding_before

# Where every logic cell stands before the ECO, for the moved count
set start [dict create]
foreach inst [$block getInsts] {
    if {[llength [$inst getITerms]] > 2 && ![[$inst getMaster] isBlock]} {
        dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}

# The changed register inputs in the layout, all inside one fence
set ends {}
set group NULL
foreach endpoint $changed {
    lassign $endpoint name pin
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL"} {
        utl::error FLW 23 "[join $endpoint /] has no cell in the closed database"
    }
    lappend ends [$inst findITerm $pin]
    if {$group eq "NULL"} {
        set group [$inst getGroup]
    } elseif {[$inst getGroup] ne $group} {
        utl::error FLW 24 "the changed registers are not all in one fence"
    }
}
if {$group eq "NULL"} {
    utl::error FLW 25 "the changed registers lie in no fence"
}

# old and new cones
lassign [layout_cone $ends] old_cone removed
set patched_ends [netlist_endpoints $after]
set added [cone_cells $after [lmap endpoint $changed {dict get $patched_ends $endpoint}]]
puts "eco: old cone [llength $old_cone] cells, [llength $removed] of them read by nothing else; new cone [llength $added] cells"

# The fillers go, so that the new cells find free sites in the fence.
remove_fillers

# Routing capacity held back as in the global route stage
set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_signal_layer 0.2
global_route -start_incremental

# remove the old cone
set touched {}
set removed_sum_x 0
set removed_sum_y 0
foreach inst $removed {
    lassign [$inst getLocation] x y
    incr removed_sum_x $x
    incr removed_sum_y $y
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}
foreach inst $removed {
    odb::dbInst_destroy $inst
}
foreach iterm $ends {
    lappend touched [$iterm getNet]
    $iterm disconnect
}

# The new cone takes the patched netlist's cells under a prefix of their
# own, with nets to the registers and ports of the layout. Buffers are
# left out, as the floorplan stage leaves out synthesis buffers.
set db [ord::get_db]
set nets [dict create]
proc layout_net {net} {
    global after block nets
    lassign [source_of $after $net] name pin resolved
    if {[dict exists $nets $resolved]} {
        return [dict get $nets $resolved]
    }
    if {$name eq "" && $pin eq ""} {
        utl::error FLW 26 "$net is open in the patched netlist"
    }
    if {$name eq ""} {
        set found [[$block findBTerm $pin] getNet]
    } elseif {[lindex [dict get $after cells $name] 1]} {
        set iterm [[$block findInst $name] findITerm $pin]
        set found [$iterm getNet]
        if {$found eq "NULL"} {
            set found [odb::dbNet_create $block ${name}_$pin]
            $iterm connect $found
        }
    } else {
        set found [odb::dbNet_create $block u_error.rounding_net[dict size $nets]]
    }
    dict set nets $resolved $found
    return $found
}

set new_insts {}
foreach name $added {
    lassign [dict get $after cells $name] master sequential pins
    regexp {^(.*\.)?([^.]*)$} $name -> scope leaf
    set inst [odb::dbInst_create $block [$db findMaster $master] ${scope}rounding_$leaf]
    if {$inst eq "NULL"} {
        utl::error FLW 27 "can't add ${scope}rounding_$leaf ($master)"
    }
    foreach {pin direction net} $pins {
        if {$net ne ""} {
            [$inst findITerm $pin] connect [layout_net $net]
        }
    }
    lappend new_insts $inst
}
foreach endpoint $changed iterm $ends {
    $iterm connect [layout_net [dict get $patched_ends $endpoint]]
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend touched [$iterm getNet]
        }
    }
}

# place the new cone
# Each new cell starts at the middle of the cells it connects to, found by
# a few rounds of averaging from the registers around the cone, then joins
# the error unit's fence and is legalized with every other cell locked.
set fence [lindex [[$group getRegion] getBoundaries] 0]
set position [dict create]
set middle [list [expr {$removed_sum_x / max(1, [llength $removed])}] [expr {$removed_sum_y / max(1, [llength $removed])}]]
foreach inst $new_insts {
    dict set position $inst $middle
}
for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                lassign [expr {[dict exists $position $neighbour] ? [dict get $position $neighbour] : [$neighbour getLocation]}] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        dict set next $inst [expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : [dict get $position $inst]}]
    }
    set position $next
}
foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $group addInst $inst
}

proc legalize_only {insts} {
    set names [dict create]
    foreach inst $insts {
        dict set names $inst 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $names $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalize_only $new_insts

# Synthesis buffered the new cone's wide fanouts, and those buffers were
# left out, so the nets are repaired here on placement estimates before
# they are routed.
estimate_parasitics -placement
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
}
repair_electrical
set buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
        lappend buffers $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
}
join_fence_buffers
legalize_only $buffers
puts "eco: [llength $buffers] cells added or resized by the electrical repair"

# Route the changed nets. Nets that lost every pin go, the others lose
# their wires and are routed again.
proc route_changes {stage nets} {
    global block reports top_signal_layer
    set rerouted [dict create]
    foreach net [lsort -unique $nets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        } elseif {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set rerouted [$net getName] 1
        } else {
            dict set rerouted [$net getName] 1
        }
    }
    global_route -end_incremental
    global_connect

    # The router can stop on a pin of an untouched cell that it finds
    # without an access point (DRT-1231), beside the cells that the ECO
    # placed. The nets of that cell lose their wires and the route runs
    # again, up to three times. After that every signal net is routed
    # again from a fresh global route, as in the timing ECO.
    set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
    set options [list -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
    set tries 0
    while {[catch {detailed_route {*}$options} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        if {![regexp {Pin (\S+)/\S+ does not have access point} $message -> name]} {
            set name ""
        }
        incr tries
        set inst [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
        if {$tries <= 3 && $inst ne "NULL"} {
            puts "eco: $name had a pin without an access point, so its nets are routed again"
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    dict set rerouted [$net getName] 1
                }
            }
            continue
        }
        puts "eco: a pin had no access point, so every signal net is routed again"
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                dict set rerouted [$net getName] 1
            }
        }
        global_route -congestion_report_file $reports/${stage}_congestion.rpt
        detailed_route {*}$options
        break
    }
    set markers [detailed_route_num_drvs]
    puts "eco: $stage routed [dict size $rerouted] nets, $markers router markers"
    if {$markers > 0} {
        write_db $::build/${stage}_markers.odb
        utl::error FLW 28 "$markers router markers left after $stage"
    }
    return [dict keys $rerouted]
}
set rerouted [route_changes eco_rounding_edit $touched]
check_supplies
write_db $build/eco_rounding_edit.odb

# timing rounds
# A round repairs on the extraction of the routed edit, with the lane's
# hold margin of 10 ps, legalizes only the cells that it adds or resizes
# and routes their nets. A second round repairs what the first one's
# routing left.
set rounds {}
set repaired {}
set input $build/eco_rounding_edit.odb
for {set round 1} {$round <= 2} {incr round} {
    extract_corners $input $work/round$round.spef
    report_stage eco_rounding_round${round}_before
    set found [misses]
    lappend rounds "round $round before: [expr {[llength $found] ? [join $found {, }] : {no misses}}]"
    if {![llength $found]} {
        break
    }
    puts "eco: round $round repairs [join $found {, }]"

    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_electrical
    repair_timing -hold -hold_margin 10 -max_buffer_percent 5
    repair_timing -setup -skip_last_gasp -max_passes 10
    set changed_insts {}
    set nets {}
    foreach inst [$block getInsts] {
        if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
            lappend changed_insts $inst
            lappend repaired $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    join_fence_buffers
    legalize_only $changed_insts
    lappend rerouted {*}[route_changes eco_rounding_round$round $nets]
    check_supplies
    set input $build/eco_rounding_round$round.odb
    write_db $input
}

# fill and the final database
# Plain fillers only, as in the finish stage
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
global_connect
check_supplies
rename_instance_nets
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_final $build/6_final.spef
report_stage 6_final
set found [misses]

# What the ECO changed, counted as against the closed database: logic
# cells only, fill and taps aside
set now [dict create]
foreach inst [$block getInsts] {
    if {[llength [$inst getITerms]] > 2 && ![[$inst getMaster] isBlock]} {
        dict set now [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}
set kept 0
set moved 0
set resized 0
dict for {name place} $start {
    if {![dict exists $now $name]} {
        continue
    }
    incr kept
    lassign $place location orient master
    lassign [dict get $now $name] now_location now_orient now_master
    if {$location ne $now_location || $orient ne $now_orient} {
        incr moved
    }
    if {$master ne $now_master} {
        incr resized
    }
}
set out [open $reports/eco_rounding.txt w]
puts $out "registers changed [llength $changed]"
puts $out "logic cells before [dict size $start]"
puts $out "cells removed     [expr {[dict size $start] - $kept}]"
puts $out "cells added       [expr {[dict size $now] - $kept}]"
puts $out "  new cone        [llength $new_insts]"
puts $out "  repair          [expr {[dict size $now] - $kept - [llength $new_insts]}]"
puts $out "cells resized     $resized"
puts $out "cells moved       $moved ([format %.2f [expr {100.0 * $moved / [dict size $start]}]] %)"
puts $out "nets rerouted     [llength [lsort -unique $rerouted]]"
puts $out "old cone kept     [expr {[llength $old_cone] - [llength $removed]}] cells read by other logic"
foreach line $rounds {
    puts $out $line
}
puts $out "misses after      [expr {[llength $found] ? [join $found {, }] : {none}}]"
close $out
puts [exec cat $reports/eco_rounding.txt]
