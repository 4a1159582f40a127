# Clock figures of a stage

proc register_name {pin} {
    return [sta::get_full_name [$pin instance]]
}

# Registers that a partition pin reaches, or that drive one
proc port_registers {} {
    set names {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            lappend names [register_name $pin]
        }
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            lappend names [register_name $pin]
        }
    }
    return [lsort -unique $names]
}

# Slew at every pin on the clock network, registers, gates and SRAMs
# included, worst of all loaded corners
proc worst_clock_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [list $worst $worst_pin]
}

# Sign-off judges clock slew at TT. The estimator cannot take a corner
# added after the layer RC is set, so the written database is timed again
# in a TT session of its own and the line joins the stage's clock report.
proc report_typical_slew {stage odb parasitics} {
    global reports
    set ::env(SLEW_ODB) $odb
    set ::env(SLEW_PARASITICS) $parasitics
    set line [exec openroad -threads [sta::thread_count] -no_init -no_splash -exit flow/lib/clock_slew.tcl 2>@1]
    regexp -line {^tt clock-pin slew .*$} $line found
    set out [open $reports/${stage}_clock.txt a]
    puts $out $found
    close $out
    puts $found
}

proc report_clock_tree {stage} {
    global reports
    set out [open $reports/${stage}_clock.txt w]
    lassign [::clock_arrival::measure clk] name latencies means
    set port_regs [port_registers]
    foreach corner {ss ff} {
        set mean [dict get $means $corner]
        set low 1.0
        set high -1.0
        set port_off 0.0
        set port_worst ""
        dict for {pin corners} $latencies {
            set time [dict get $corners $corner]
            set low [expr {min($low, $time)}]
            set high [expr {max($high, $time)}]
            if {[register_name $pin] in $port_regs && abs($time - $mean) > abs($port_off)} {
                set port_off [expr {$time - $mean}]
                set port_worst [register_name $pin]
            }
        }
        puts $out [format "%s insertion     min %6.1f  mean %6.1f  max %6.1f ps" $corner \
            [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}]]
        puts $out [format "%s sink spread   %6.1f ps" $corner [expr {($high - $low) * 1e12}]]
        puts $out [format "%s port skew     %6.1f ps against the mean (%d port registers, worst %s)" $corner \
            [expr {$port_off * 1e12}] [llength $port_regs] $port_worst]
    }

    lassign [worst_clock_slew] worst worst_pin
    puts $out [format "clock-pin slew max %6.1f ps at %s" $worst $worst_pin]

    set buffers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
            incr buffers
        }
    }
    puts $out "tree buffers      $buffers"
    close $out
    puts [exec cat $reports/${stage}_clock.txt]
    report_clock_skew -scenes ss -digits 1 > $reports/${stage}_skew.rpt
    report_clock_skew -scenes ff -hold -digits 1 >> $reports/${stage}_skew.rpt
}
