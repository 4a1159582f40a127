# Holds a level's database and flow settings to its outline and
# utilization, then runs the macro, pin, scan and layer checks on it.
# Run as: CHECK_ODB=build/cma_lane/3_1_place_gp.odb openroad -exit scripts/check_floorplan.tcl

source scripts/check_load.tcl
check_begin check_floorplan

# targets: aspect (width to height), core margin (um) and utilization,
# none at the top
set targets {
    cma_lane {aspect 1.5 margin 1.35 utilization 0.52}
    cma_update {aspect 1.0 margin 1.35 utilization 0.55}
    cma_top {aspect 2.0 margin 2.7 utilization {}}
}
set target_aspect [dict get $targets $level aspect]
set target_margin [dict get $targets $level margin]
set target_utilization [dict get $targets $level utilization]

# outline
if {$aspect_ratio != $target_aspect} {
    fail "the flow sets an aspect of $aspect_ratio, not $target_aspect"
}
set aspect [expr {double([$die dx]) / [$die dy]}]
figure "die" [format "%.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
figure "core" [format "%.3f x %.3f um" [microns [$core dx]] [microns [$core dy]]]
figure "aspect" [format "%.3f:1" $aspect] "target $target_aspect:1"
if {abs($aspect - $target_aspect) > 0.005} {
    fail [format "the die is %.3f:1, not %.1f:1" $aspect $target_aspect]
}
# A speed grade's partitions are fixed-die floorplans on the released
# outline (die_size in the grade's setup.tcl).
if {[info exists die_size]} {
    lassign $die_size fixed_width fixed_height
    if {abs([microns [$die dx]] - $fixed_width) > 1e-3 || abs([microns [$die dy]] - $fixed_height) > 1e-3} {
        fail [format "the die is %.3f x %.3f um, not the released %.2f x %.2f" \
            [microns [$die dx]] [microns [$die dy]] $fixed_width $fixed_height]
    }
}

# Core margin. The core's width and height are whole sites and rows, so
# the east and north margins may be up to one site or row wider.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
if {$core_margin != $target_margin} {
    fail "the flow sets a core margin of $core_margin um, not $target_margin"
}
set margin [dbu $target_margin]
set margins [list west [expr {[$core xMin] - [$die xMin]}] south [expr {[$core yMin] - [$die yMin]}] \
    east [expr {[$die xMax] - [$core xMax]}] north [expr {[$die yMax] - [$core yMax]}]]
figure "core margin W S E N" [join [lmap {side value} $margins {format %.3f [microns $value]}] " "] "target $target_margin um"
dict for {side value} $margins {
    set slack [expr {$side in {east north} ? ($side eq "east" ? $site_width : $row_height) : 1}]
    if {$value < $margin || $value >= $margin + $slack} {
        fail [format "the %s core margin is %.3f um, not %.3f" $side [microns $value] $target_margin]
    }
}

# Utilization as the plan measures it: cells with taps and macros over the
# core, on the placed database before timing repair. On a later database
# the figure after repair leaves out taps and fill (fillers and decaps).
proc cell_areas {block} {
    set areas {cells 0.0 taps 0.0 fill 0.0 macros 0.0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind fill
        } else {
            set kind cells
        }
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    return $areas
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_odb [file join [file dirname $env(CHECK_ODB)] 3_1_place_gp.odb]
if {[info exists env(CHECK_PLACED_ODB)]} {
    set placed_odb $env(CHECK_PLACED_ODB)
}
if {[file normalize $placed_odb] eq [file normalize $env(CHECK_ODB)]} {
    set placed_block $block
} elseif {[file readable $placed_odb]} {
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_odb
    set placed_block [[$placed_db getChip] getBlock]
    set placed_die [$placed_block getDieArea]
    if {[$placed_block getName] ne $level || [$placed_die dx] != [$die dx] || [$placed_die dy] != [$die dy]} {
        fail "$placed_odb is not this level's placed database (another top or outline)"
    }
} else {
    fail "the placed database $placed_odb is missing, so utilization before repair is not measured"
    set placed_block ""
}
if {$placed_block ne ""} {
    set areas [cell_areas $placed_block]
    set measured [expr {([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]
    set value [format "%.1f%% on %s" [expr {100 * $measured}] [file tail $placed_odb]]
    if {$target_utilization eq ""} {
        figure "utilization before repair" $value "no target, the lane row sets the outline"
    } elseif {[info exists released_utilization]} {
        # On a fixed die utilization follows the netlist. It is reported
        # beside the released figure, and more than 3 points of growth
        # needs a new outline.
        set growth [expr {100 * $measured - $released_utilization}]
        figure "utilization before repair" $value [format "released %.1f%%, %+.1f points, at most +3" $released_utilization $growth]
        if {$growth > 3.0} {
            fail [format "utilization before repair is %.1f%%, %.1f points over the released %.1f%%" \
                [expr {100 * $measured}] $growth $released_utilization]
        }
    } else {
        figure "utilization before repair" $value [format "target %.0f%%, within 1 point" [expr {100 * $target_utilization}]]
        if {$utilization != $target_utilization} {
            fail "the flow sets a utilization of $utilization, not $target_utilization"
        }
        if {abs($measured - $target_utilization) > 0.01} {
            fail [format "utilization before repair is %.1f%%, target %.0f%%" [expr {100 * $measured}] [expr {100 * $target_utilization}]]
        }
    }
}
if {$placed_block ne $block} {
    set areas [cell_areas $block]
    set repaired [expr {([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
    figure "utilization after repair" [format "%.1f%%" [expr {100 * $repaired}]] "cells and macros, taps, fillers and decaps left out"
}

foreach part {macros pins scan layers} {
    set depth [llength $check_stack]
    if {[catch {source scripts/check_$part.tcl} message]} {
        fail "check_$part could not run: $message"
        set check_stack [lrange $check_stack 0 $depth-1]
    }
}
check_end
