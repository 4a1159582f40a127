# Holds a placed cma_lane and its flow settings to the floorplan and scan
# targets. Run as: CHECK_ODB=build/cma_lane/3_1_place_gp.odb openroad -exit scripts/check_floorplan.tcl

source flow/lib/kit.tcl
source flow/cma_lane/setup.tcl
read_db $::env(CHECK_ODB)

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# outline and utilization
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $aspect_ratio) > 0.01} {
    fail [format "die is %.3f:1, not %.1f:1" $aspect $aspect_ratio]
}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set measured [expr {$area / $core_area}]
if {abs($measured - $utilization) > 0.01} {
    fail [format "utilization is %.1f%%, target %.0f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
}

# SRAMs: corner, orientation, fixed, on the grid, no overlap
proc check_macro {name orientation corner} {
    global block core
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "$name is missing"
        return
    }
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], not $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set row [ord::microns_to_dbu 0.27]
    set side [expr {$corner eq "north-west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {$side >= [ord::microns_to_dbu 0.054] || [$core yMax] - [$box yMax] >= $row} {
        fail "$name is not in the $corner corner of the core"
    }
}
check_macro u_sample_buf.u_ram MY north-west
check_macro u_error_buf.u_ram R0 north-east
set macros_placed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros_placed $inst
    }
}
foreach a $macros_placed {
    set p [$a getBBox]
    foreach b $macros_placed {
        set q [$b getBBox]
        if {$a ne $b && [$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            fail "[$a getName] overlaps [$b getName]"
        }
    }
}

# Keep-outs: no row and no standard cell within the halo of an SRAM, nor
# in the wider lane on its pin side. Before legalization cells may overhang
# the rows, so then only the rows are judged.
set row_heights {}
foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
}
set legal 1
foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && ![dict exists $row_heights [[$cell getBBox] yMin]]} {
        set legal 0
        puts "note: cells are not legalized yet, so only rows are held to the keep-outs"
        break
    }
}
set halo [ord::microns_to_dbu $macro_halo]
set lane [ord::microns_to_dbu $sram_pin_keep_out]
foreach inst $macros_placed {
    set box [$inst getBBox]
    set west [expr {[$box xMin] - ([$inst getOrient] eq "R0" ? $lane : $halo)}]
    set east [expr {[$box xMax] + ([$inst getOrient] eq "MY" ? $lane : $halo)}]
    set south [expr {[$box yMin] - $halo}]
    set north [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $west && [$row_box xMin] < $east && [$row_box yMax] > $south && [$row_box yMin] < $north} {
            fail "row [$row getName] runs into the keep-out of [$inst getName]"
            break
        }
    }
    foreach cell [expr {$legal ? [$block getInsts] : {}}] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $west && [$cell_box xMin] < $east && [$cell_box yMax] > $south && [$cell_box yMin] < $north} {
            fail "[$cell getName] sits in the keep-out of [$inst getName]"
            break
        }
    }
}

# error unit fence
set region [$block findRegion error_unit]
if {$region eq "NULL"} {
    fail "the error unit fence is missing"
} else {
    set fence [lindex [$region getBoundaries] 0]
    set error_buf [[$block findInst u_error_buf.u_ram] getBBox]
    if {[$fence xMax] > [$error_buf xMin] || [$fence yMax] < [$error_buf yMin]} {
        fail "the error unit fence is not west of the error buffer"
    }
    set outside 0
    foreach inst [$block getInsts] {
        if {![string match u_error.* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} {
            incr outside
        }
    }
    if {$outside} {
        fail "$outside error unit cells lie outside their fence"
    }
}

# Pins: every signal pin on the south edge on M5, supply pins on M6
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} {
                    fail "supply pin $name has a shape on $layer"
                }
            } elseif {$layer ne "M5" || [$box yMin] != [$die yMin]} {
                fail "pin $name is not on the south edge on M5"
            }
        }
    }
}

# Routing layers: the lane's signals and supplies stay on M1 to M6
if {$top_signal_layer ne "M6" || $supply_pin_layer ne "M6"} {
    fail "the flow takes the lane's signals up to $top_signal_layer and its supply pins to $supply_pin_layer, not M6"
}
set top_routing [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_routing} {
                fail "supply net [$net getName] has a wire on [$layer getName]"
                break
            }
        }
    }
}

# Scan: 16 chains from scan_in[i] to scan_out[i], balanced, covering every
# scan flop once, with every scan enable on scan_en
proc signal_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc through_buffers {net} {
    while {[set driver [signal_driver $net]] ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
proc scan_input_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [$iterm getInst]
        } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend found {*}[scan_input_of [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a flop without scan"
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {name seen} $scan_flops {
    if {[through_buffers [[[$block findInst $name] findITerm SE] getNet]] ne $scan_enable} {
        fail "$name has SE off scan_en"
    }
}
set lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    while {1} {
        set next [scan_input_of $net]
        if {[llength $next] != 1} {
            break
        }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fail "chain $index runs into $name twice or off the scan flops"
            break
        }
        dict set scan_flops $name 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {[through_buffers [[$block findBTerm scan_out\[$index\]] getNet]] ne $net} {
        fail "chain $index does not end at scan_out\[$index\]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
    fail "$unchained scan flops are on no chain"
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "chains are not balanced: [lindex $lengths 0] to [lindex $lengths end] flops"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts [format "check_floorplan: passed (utilization %.1f%%, chains of %d to %d flops)" \
    [expr {100 * $measured}] [lindex $lengths 0] [lindex $lengths end]]
