# The flow's timing of a level's final database beside sign-off's, endpoint by endpoint

source flow/lib/load.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set check [setting TIMING_CHECK setup]
if {$check eq "setup"} {
    set corner ss
    set side max
} elseif {$check eq "hold"} {
    set corner ff
    set side min
} else {
    utl::error FLW 50 "TIMING_CHECK is '$check', not setup or hold"
}
set label [string toupper $corner]
set count [setting TIMING_ENDPOINTS 10]
set signoff [setting SIGNOFF_RUNS [file dirname $build]/signoff]/$design
set out [setting TIMING_OUT [file dirname $build]/timing/$design]
file mkdir $out

# Every input is checked before the long load.
set timing $signoff/timing/func
set needed [list $build/6_final.odb $build/6_final.spef $timing/SS/sta.tsv $timing/FF/sta.tsv \
    $timing/$label/$check.rpt $signoff/parasitics/$label.spef]
set missing {}
foreach file $needed {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    utl::error FLW 51 "missing: [join $missing {, }]"
}

# Sign-off's facts

# Slack per endpoint, sinks, reference pins, parasitics and derates of one
# corner's sta.tsv, in ps
proc signoff_facts {file} {
    set facts [dict create slack {} sink {} reference {} port_reference {} derate {} loaded "" unannotated 0]
    set in [open $file]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            slack {
                lassign $fields - path_side - - value pin
                set value [expr {1000.0 * $value}]
                if {![dict exists $facts slack $path_side $pin] || $value < [dict get $facts slack $path_side $pin]} {
                    dict set facts slack $path_side $pin $value
                }
            }
            sink {
                lassign $fields - clock pin value
                dict set facts sink $clock $pin [expr {1000.0 * $value}]
            }
            reference {
                lassign $fields - clock pin value
                dict set facts reference $clock [list $pin [expr {1000.0 * $value}]]
            }
            sdc {
                if {[lindex $fields 1] eq "set_timing_derate"} {
                    dict lappend facts derate [lrange $fields 2 end]
                }
                set at [lsearch -exact $fields -reference_pin]
                if {[lindex $fields 1] in {set_input_delay set_output_delay} && $at >= 0} {
                    regexp {^pins:(.*)$} [lindex $fields $at+1] -> pin
                    regexp {^ports:(.*)$} [lindex $fields end] -> port
                    dict set facts port_reference $port $pin
                }
            }
            loaded {
                dict set facts loaded [lindex $fields 1]
            }
            unannotated {
                dict incr facts unannotated
            }
        }
    }
    close $in
    if {![dict size [dict get $facts slack]] || ![dict size [dict get $facts sink]]} {
        utl::error FLW 52 "$file has no slack or no sink rows"
    }
    return $facts
}

set facts [dict create SS [signoff_facts $timing/SS/sta.tsv] FF [signoff_facts $timing/FF/sta.tsv]]
set own [dict get $facts $label]

# Delay, time and description of each line of a path report, its parts
# split at the arrival and required times
proc path_rows {text scale} {
    set rows {launch {} capture {}}
    set part launch
    foreach line [split $text \n] {
        if {![regexp {^\s*((?:-?[0-9.]+\s+)*-?[0-9.]+)\s+(\S.*)$} $line -> numbers what]} {
            continue
        }
        set values [lmap number $numbers {expr {$scale * $number}}]
        set time [lindex $values end]
        set delay [expr {[llength $values] > 1 ? [lindex $values end-1] : ""}]
        set pin ""
        set cell ""
        regexp {^[\^v] (\S+)(?: \((\S+)\))?} $what -> pin cell
        if {$what eq "data arrival time" && $part eq "launch"} {
            dict set rows arrival $time
            set part capture
            continue
        }
        if {$what eq "data required time"} {
            dict set rows required $time
            break
        }
        dict lappend rows $part [list $delay $time $what $pin $cell]
    }
    regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
    dict set rows slack [expr {$scale * $slack}]
    regexp -line {^Startpoint: (\S+)} $text -> startpoint
    dict set rows startpoint $startpoint
    return $rows
}

# Slack, launch and capture latency, data path, CRPR, the reference pin of
# a port's delay, and the path's pins and cells, all in ps
proc path_figures {text scale} {
    set rows [path_rows $text $scale]
    set launch [dict get $rows launch]
    set capture [dict get $rows capture]
    set startpoint [dict get $rows startpoint]
    set figures [dict create slack [dict get $rows slack] launch - capture - data - crpr - reference - port "" end ""]

    # launch: from an input's delay or from the startpoint's clock pin
    set edge ""
    set start ""
    set before ""
    foreach row $launch {
        lassign $row delay time what pin
        if {$edge eq "" && [regexp {^clock \S+ \((rise|fall) edge\)} $what]} {
            set edge $time
        }
        if {[string match "*input external delay" $what]} {
            set start $time
            if {$before ne "" && $edge ne ""} {
                dict set figures launch [expr {[lindex $before 1] - $edge}]
                if {[lindex $before 3] ne ""} {
                    dict set figures reference [lindex $before 3]
                    dict set figures port $startpoint
                }
            }
            break
        }
        if {$pin ne "" && [string first $startpoint/ $pin] == 0 && $edge ne ""} {
            set start $time
            dict set figures launch [expr {$time - $edge}]
            break
        }
        set before $row
    }
    if {$start ne ""} {
        dict set figures data [expr {[dict get $rows arrival] - $start}]
    }
    set last [lindex $launch end]
    dict set figures end [lindex $last 3]

    # capture: up to its uncertainty, pessimism, check or output delay
    set edge ""
    set before ""
    foreach row $capture {
        lassign $row delay time what pin
        if {$edge eq ""} {
            if {[regexp {^clock \S+ \((rise|fall) edge\)} $what]} {
                set edge $time
            } else {
                break
            }
        }
        if {[regexp {clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|output external delay} $what]} {
            dict set figures capture [expr {[lindex $before 1] - $edge}]
            break
        }
        set before $row
    }
    foreach row $capture {
        lassign $row delay time what pin
        if {$what eq "clock reconvergence pessimism"} {
            dict set figures crpr $delay
        }
        if {[string match "*output external delay" $what] && [lindex $before 3] ne ""} {
            dict set figures reference [lindex $before 3]
            dict set figures port [dict get $figures end]
        }
        set before $row
    }

    set pins {}
    set cells {}
    foreach row [concat $launch $capture] {
        if {[lindex $row 3] ne ""} {
            lappend pins [lindex $row 3]
        }
        if {[lindex $row 4] ne ""} {
            lappend cells [lindex $row 4]
        }
    }
    dict set figures pins $pins
    dict set figures cells [lsort -unique $cells]
    return $figures
}

# Sign-off's own paths, by endpoint pin (its reports are in ns)
set signoff_paths {}
set text [read [set in [open $timing/$label/$check.rpt]]]
close $in
foreach chunk [lrange [split [string map [list "\nStartpoint:" "\x01Startpoint:"] \n$text] \x01] 1 end] {
    set figures [path_figures $chunk 1000.0]
    dict set signoff_paths [dict get $figures end] $figures
}
if {![dict size $signoff_paths]} {
    utl::error FLW 53 "$timing/$label/$check.rpt holds no path"
}

# Sign-off extracts afresh, and its SPEF differs from the flow's by the
# date line at least.
proc spef_body {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set at [string first "\n*DATE " $text]
    if {$at >= 0} {
        set text [string replace $text $at [expr {[string first \n $text [expr {$at + 1}]] - 1}]]
    }
    return $text
}
if {[spef_body $build/6_final.spef] eq [spef_body $signoff/parasitics/$label.spef]} {
    set extraction "identical to sign-off's $label.spef apart from its *DATE line"
} else {
    set extraction "differs from sign-off's $label.spef"
}
puts "flow_timing: 6_final.spef $extraction"

# Derates as "early/late" by kind and lib cell, from write_sdc lines or
# sign-off's sdc rows
proc derate_text {lines path_cells} {
    set found {}
    foreach words $lines {
        set kind all
        set target ""
        set side ""
        set value ""
        foreach word $words {
            switch -glob -- $word {
                -early { set side early }
                -late { set side late }
                -cell_delay { set kind cell }
                -net_delay { set kind net }
                -cell_check { set kind check }
                -* {}
                *:* { set target [lindex [split [lindex [split $word :] 1] /] end] }
                default {
                    if {[string is double -strict $word]} {
                        set value $word
                    }
                }
            }
        }
        dict set found [list $kind $target] $side [format %.2f $value]
    }
    set parts {}
    dict for {key sides} $found {
        lassign $key kind target
        set values {}
        foreach derate_side {early late} {
            if {[dict exists $sides $derate_side]} {
                lappend values [dict get $sides $derate_side]
            } else {
                lappend values -
            }
        }
        set text [join $values /]
        if {$kind ne "all"} {
            set text "$kind $text"
        }
        if {$target ne ""} {
            set text "$target $text[expr {$target in $path_cells ? { on path} : {}}]"
        }
        lappend parts $text
    }
    return [join $parts ", "]
}

# The session's constraints as the timer holds them: derates and the
# reference pin of each clock's port delays
proc session_constraints {file} {
    write_sdc -no_timestamp -digits 4 $file
    set derates {}
    set references {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "set_timing_derate *" $line]} {
            set line [regsub -all {\[get_(\w+) \{([^\}]*)\}\]} $line {\1:\2}]
            lappend derates [lrange $line 1 end]
        }
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> - clock pin]} {
            dict set references $clock $pin
        }
    }
    close $in
    return [list $derates $references]
}

# Driver pins without parasitics
proc unannotated_drivers {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set drivers {}
    set reading 0
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated drivers} $line]} {
            set reading 1
        } elseif {[regexp {^Found} $line]} {
            set reading 0
        } elseif {$reading && [string trim $line] ne ""} {
            dict set drivers [string trim $line] 1
        }
    }
    return $drivers
}

# Clock latencies in this session

# The clock edge that a register's clock pin acts on, or "" for a pin that
# is no sink (a clock gate, whose output is a clock)
proc active_edge {pin} {
    set active ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} {
            continue
        }
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Early and late latency (ps) of one edge at a pin, by clock, corner and
# the clock's own edge
proc pin_latencies {pin edge} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach path_side {min max} {
        set paths [$vertex path_iterator $edge $path_side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} {
                continue
            }
            set source [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]]
            dict lappend found [list $clock $scene $source $path_side] $latency
        }
        $paths finish
    }
    return $found
}

# Midway between the earliest and the latest latency at a corner, over the
# clock edges named in sources
proc midway {latencies clock scene sources} {
    set early {}
    set late {}
    foreach source $sources {
        if {[dict exists $latencies [list $clock $scene $source min]]} {
            lappend early {*}[dict get $latencies [list $clock $scene $source min]]
            lappend late {*}[dict get $latencies [list $clock $scene $source max]]
        }
    }
    if {![llength $early]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
}

# Each sink's midway latency at its active edge and, for ranking, at the
# rising edge of an upright clock, by clock and corner
proc sink_latencies {} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set edge [active_edge $pin]
        if {$edge eq ""} {
            continue
        }
        set name [get_full_name $pin]
        dict set ::sink_pins $name $pin
        set active [pin_latencies $pin $edge]
        set rising [pin_latencies $pin rise]
        foreach clock [lsort -unique [lmap key [dict keys $active] {lindex $key 0}]] {
            foreach scene {ss ff} {
                dict set sinks $clock $name $scene [midway $active $clock $scene {rise fall}]
                dict set sinks $clock $name ${scene}_rise [midway $rising $clock $scene rise]
            }
        }
    }
    return $sinks
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The register nearest the mean at every corner in scenes, as an SDC's
# reference pin is chosen in a session with those corners loaded
proc nearest {sinks clock means scenes} {
    set ranked {}
    dict for {name times} [dict get $sinks $clock] {
        set off 0.0
        foreach scene $scenes {
            set time [dict get $times ${scene}_rise]
            if {$time eq ""} {
                set off ""
                break
            }
            set off [expr {max($off, abs($time - [dict get $means $scene]))}]
        }
        if {$off ne ""} {
            lappend ranked [list $off $name]
        }
    }
    return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
}

proc ps {value} {
    if {$value in {- ""}} {
        return -
    }
    if {abs($value) < 0.05} {
        return 0.0
    }
    return [format %.1f $value]
}

set tsv [open $out/$check.tsv w]
proc emit {args} {
    puts $::tsv [join $args \t]
    puts [join $args \t]
}
emit level $design check $check corner $label extraction $extraction

# One reading: the ten worst endpoints at the corner beside sign-off's
proc reading {name} {
    global side corner label count own signoff_paths out check
    lassign [session_constraints $out/$name.sdc] derates references
    set unannotated [unannotated_drivers]
    dict for {clock pin} $references {
        if {![dict exists $own reference $clock]} {
            utl::error FLW 58 "sign-off's $label sta.tsv has no reference row for $clock"
        }
        emit reference_pin $name $clock $pin signoff [lindex [dict get $own reference $clock] 0]
    }

    # A later report frees these path ends, so their figures are taken first.
    set ends [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach end $ends {
        set endpoint [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 1]} {
            dict set worst $endpoint [list [$end pin] $slack]
        }
    }
    set worst [lrange [lsort -real -index 2 [lmap {endpoint figures} $worst {list $endpoint {*}$figures}]] 0 [expr {$count - 1}]]
    foreach entry $worst {
        lassign $entry endpoint pin slack
        if {![dict exists $own slack $side $endpoint]} {
            utl::error FLW 54 "sign-off's $label sta.tsv has no $side slack row for $endpoint"
        }
        set theirs [dict get $own slack $side $endpoint]

        sta::redirect_string_begin
        report_checks -path_delay $side -scenes $corner -to $pin -format full_clock_expanded -digits 4
        set flow [path_figures [sta::redirect_string_end] 1.0]
        if {abs([dict get $flow slack] - $slack) > 0.01} {
            utl::error FLW 55 "$endpoint: the report's slack [dict get $flow slack] is not the path's"
        }
        set missing 0
        foreach path_pin [dict get $flow pins] {
            if {[dict exists $unannotated $path_pin]} {
                incr missing
            }
        }
        set parasitics [expr {$missing ? "SPEF, $missing drivers without" : "SPEF"}]

        # Figures of sign-off's session that its report leaves out are
        # named so. Its port delays' reference pins are in its sdc rows.
        set note "not in $check.rpt"
        set other [dict create launch $note capture $note data $note crpr $note reference - cells {}]
        if {[dict exists $signoff_paths $endpoint]} {
            set other [dict get $signoff_paths $endpoint]
            foreach key {launch capture data crpr} {
                dict set other $key [ps [dict get $other $key]]
            }
        }
        set port [dict get $flow port]
        if {$port ne ""} {
            if {![dict exists $own port_reference $port]} {
                utl::error FLW 59 "sign-off's $label sta.tsv has no port delay with a reference pin on $port"
            }
            dict set other reference [dict get $own port_reference $port]
        }
        set signoff_parasitics "SPEF, [dict get $own loaded] nets, [dict get $own unannotated] without"
        emit endpoint $name $endpoint [ps [dict get $flow slack]] [ps $theirs] \
            [ps [expr {[dict get $flow slack] - $theirs}]] \
            [ps [dict get $flow launch]] [dict get $other launch] \
            [ps [dict get $flow capture]] [dict get $other capture] \
            [ps [dict get $flow data]] [dict get $other data] \
            [ps [dict get $flow crpr]] [dict get $other crpr] \
            [dict get $flow reference] [dict get $other reference] \
            $parasitics $signoff_parasitics \
            [derate_text $derates [dict get $flow cells]] \
            [derate_text [dict get $own derate] [dict get $other cells]]
    }
    return $references
}

proc heading {} {
    emit columns reading endpoint slack signoff_slack gap launch signoff_launch capture signoff_capture \
        data signoff_data crpr signoff_crpr reference signoff_reference parasitics signoff_parasitics \
        derates signoff_derates
}

# The flow's reading: the constraints are read by load_stage, before any
# parasitics, and the SPEF follows.
set ::clock_tree_built 1
load_stage 6_final.odb
set_propagated_clock [all_clocks]
emit parasitics loaded "[dict size [unannotated_drivers]] drivers without parasitics when the SDC was read"
foreach scene {ss ff} {
    read_spef -corner $scene $build/6_final.spef
}
heading
set loaded_references [reading loaded]

# The same constraints read again on the extracted parasitics
read_constraints flow/$design/func.sdc
set_propagated_clock [all_clocks]
emit parasitics reread "[dict size [unannotated_drivers]] drivers without parasitics when the SDC was read"
heading
set reread_references [reading reread]

# Sinks and reference pins: this session's latencies against sign-off's
# sink rows, and the register nearest the mean with both corners loaded
# and with each alone
set sinks [sink_latencies]
emit columns sinks clock flow_sinks signoff_sinks common flow_mean_ss flow_mean_ff signoff_mean_SS \
    signoff_mean_FF worst_difference_ss worst_difference_ff
dict for {clock pins} $sinks {
    foreach key {SS FF} {
        if {![dict exists $facts $key sink $clock]} {
            utl::error FLW 57 "sign-off's $key sta.tsv has no sink row for $clock"
        }
    }
    set row [list sinks $clock [dict size $pins]]
    set common {}
    foreach name [dict keys $pins] {
        if {[dict exists $facts SS sink $clock $name] && [dict exists $facts FF sink $clock $name]} {
            lappend common $name
        }
    }
    lappend row [dict size [dict get $facts SS sink $clock]] [llength $common]
    set means {}
    foreach scene {ss ff} {
        dict set means $scene [mean [lmap name [dict keys $pins] {dict get $pins $name $scene}]]
        lappend row [ps [dict get $means $scene]]
    }
    foreach key {SS FF} {
        lappend row [ps [mean [dict values [dict get $facts $key sink $clock]]]]
    }
    foreach scene {ss ff} {
        set worst 0.0
        set at ""
        foreach name $common {
            set difference [expr {abs([dict get $pins $name $scene] - [dict get $facts [string toupper $scene] sink $clock $name])}]
            if {$difference >= $worst} {
                set worst $difference
                set at $name
            }
        }
        lappend row "[format %.2f $worst] at $at"
    }
    emit {*}$row
    dict set clock_means $clock $means
}

emit columns nearest clock corners pin worst_offset
foreach clock [dict keys $sinks] {
    foreach scenes {{ss ff} ss ff} {
        lassign [nearest $sinks $clock [dict get $clock_means $clock] $scenes] off name
        emit nearest $clock [join $scenes +] $name [format %.3f $off]
    }
}

# Each reference pin in play, with the latency that it gives a port path
# at this check's corner (late for setup, early for hold)
emit columns candidate clock pin used_by ss ff signoff_SS signoff_FF offset_ss offset_ff port_latency_$corner
set candidates {}
foreach {who references} [list loaded $loaded_references reread $reread_references] {
    dict for {clock pin} $references {
        dict lappend candidates [list $clock $pin] "flow $who"
    }
}
foreach key {SS FF} {
    dict for {clock reference} [dict get $facts $key reference] {
        dict lappend candidates [list $clock [lindex $reference 0]] "signoff $key"
    }
}
dict for {candidate users} $candidates {
    lassign $candidate clock name
    if {![dict exists $sinks $clock $name]} {
        utl::error FLW 56 "$name is no sink of $clock in this session"
    }
    set row [list candidate $clock $name [join $users {, }]]
    foreach scene {ss ff} {
        lappend row [ps [dict get $sinks $clock $name $scene]]
    }
    foreach key {SS FF} {
        if {![dict exists $facts $key sink $clock $name]} {
            utl::error FLW 57 "sign-off's $key sta.tsv has no sink row for $name"
        }
        lappend row [ps [dict get $facts $key sink $clock $name]]
    }
    foreach scene {ss ff} {
        lappend row [format %.3f [expr {[dict get $sinks $clock $name ${scene}_rise] - [dict get $clock_means $clock $scene]}]]
    }
    set latencies [pin_latencies [dict get $sink_pins $name] rise]
    lappend row [ps [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}[dict get $latencies [list $clock $corner rise $side]]]]
    emit {*}$row
}
close $tsv
puts "flow_timing: $out/$check.tsv"
