# Database, level and flow settings shared by the checks

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc figure {name value {target ""}} {
    puts [format "  %-36s %s%s" $name $value [expr {$target eq "" ? "" : "   ($target)"}]]
}

proc microns {dbu} {
    return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Checks nest: the outermost one exits, with the failures of all of them.
proc check_begin {name} {
    global check_stack
    lappend check_stack [list $name $::failures]
    puts "$name: $::level, [file tail $::env(CHECK_ODB)]"
}

proc check_end {} {
    global check_stack failures
    lassign [lindex $check_stack end] name start
    set check_stack [lrange $check_stack 0 end-1]
    set found [expr {$failures - $start}]
    puts "$name: [expr {$found ? "$found failures" : "passed"}]"
    if {![llength $check_stack]} {
        exit [expr {$failures > 0}]
    }
}

if {![info exists level]} {
    set failures 0
    set check_stack {}
    set level unknown
    if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
        fail "no readable database in CHECK_ODB"
        exit 1
    }
    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # the level is the database's top module
    set level [$block getName]
    if {$level ni {cma_lane cma_update cma_top}} {
        fail "$level is not a level of the engine"
        exit 1
    }
    # the kit's settings first, which a speed grade's setup reads
    source flow/lib/kit.tcl
    source flow/$level/setup.tcl
    set partition_level [expr {$level ne "cma_top"}]
}
