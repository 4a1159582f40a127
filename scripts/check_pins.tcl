# Pin sides of a level, on the layers that its floorplan gives each side

source scripts/check_load.tcl
check_begin check_pins

# sides by port name, the first pattern that matches
set sides {
    cma_lane {south *}
    cma_update {
        north {tap_* grd1_* grd2_* clk}
        west grd0_*
        east grd3_*
        south {seq_* cfg_* sts_* tw_* rst scan_en test_mode scan_in* scan_out*}
    }
    cma_top {
        west smp_*
        east eq_*
        south {clk axi_clk rst_n s_axi_* done irq test_mode scan_en scan_in* scan_out*}
    }
}

# layers as the floorplan places each side's pin rows, in the level's
# floorplan and any floorplan that it sources (a speed grade's reads the
# released one)
set layers {}
set pending [list flow/$level/floorplan.tcl]
while {[llength $pending]} {
    set pending [lassign $pending file]
    set script [open $file]
    set text [read $script]
    close $script
    foreach {line side layer} [regexp -all -inline -line {^\s*place_pin_row\s+(\w+)\s+(M\d+)} $text] {
        dict lappend layers $side $layer
    }
    foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(\S+/floorplan\.tcl)\s*$} $text] {
        lappend pending $sourced
    }
}

proc side_of {name} {
    global sides level
    dict for {side patterns} [dict get $sides $level] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

set placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side [side_of $name]
    if {$side eq ""} {
        fail "no side is given for $name"
        continue
    }
    if {![dict exists $layers $side]} {
        fail "the floorplan places no pins on the $side side, where $name belongs"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        fail "$name has no pin shape"
    }
    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        switch $side {
            west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [list [$box yMin] [$box yMax]]}
            east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [list [$box yMin] [$box yMax]]}
            south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [list [$box xMin] [$box xMax]]}
            north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [list [$box xMin] [$box xMax]]}
        }
        if {!$on_edge} {
            fail "$name is not on the $side edge"
        } elseif {$layer ni [dict get $layers $side]} {
            fail "$name is on $layer, not on [join [lsort -unique [dict get $layers $side]] { or }]"
        } else {
            dict lappend placed "$side $layer" [list {*}$along $name]
        }
    }
}

# one figure a side, and no two pins on one spot
dict for {key spans} $placed {
    set spans [lsort -integer -index 0 $spans]
    figure "pins, [lindex $key 0] edge" "[llength $spans] on [lindex $key 1]"
    foreach span $spans next [lrange $spans 1 end] {
        if {$next ne "" && [lindex $next 0] < [lindex $span 1]} {
            fail "[lindex $span 2] and [lindex $next 2] overlap on the [lindex $key 0] edge"
        }
    }
}
check_end
