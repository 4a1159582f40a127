# Synthesis of one level, run by make as: yosys -c flow/lib/synth.tcl

yosys -import
source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(BUILD_DIR)

set liberty [kit_libraries SS]
set macro_libs {}
foreach macro [concat $macros $partition_macros] {
    lappend macro_libs $lib_dir/$macro.lib
}
set liberty_args {}
foreach file $liberty {
    lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ABC leaves private names, which write_verilog renumbers. A kept module's
# cells get public names instead, so that flatten prefixes them with the
# instance name.
proc name_cells {pattern} {
    set count 0
    foreach line [split [string trim [tee -q -s result.string select -list $pattern/c:*]] "\n"] {
        set slash [string first / $line]
        set module [string range $line 0 [expr {$slash - 1}]]
        set name [string range $line [expr {$slash + 1}] end]
        if {[string index $name 0] eq "\$"} {
            yosys cd $module
            yosys rename $name cell_$count
            incr count
        }
    }
    yosys select -clear
}

# slang hands the instances of a black-boxed partition every local
# parameter of its module, which openroad's netlist reader refuses. The
# partition is hardened with its defaults, so they go.
proc drop_parameters {cell_type} {
    set names {}
    foreach line [split [tee -q -s result.string dump t:$cell_type] "\n"] {
        if {[regexp {^\s+parameter \\(\S+) } $line -> name]} {
            dict set names $name 1
        }
    }
    foreach name [dict keys $names] {
        yosys setparam -unset $name t:$cell_type
    }
}

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty {*}$macro_libs

# RTL, with the partitions of a top as black boxes
set slang_args {}
foreach define $::env(DEFINES) {
    lappend slang_args -D $define
}
foreach partition $partitions {
    lappend slang_args --blackboxed-module $partition
}

# Without kept modules slang flattens on its own, which also resolves the
# hierarchical names that some assertions use.
if {[llength $kept_modules]} {
    lappend slang_args --keep-hierarchy
}

read_slang -I $::env(RTL_DIR) --top $design --ignore-assertions \
    {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design
foreach partition $partitions {
    drop_parameters $partition
}

# Generic synthesis, flat except for the modules in kept_modules. Those are
# mapped on their own and flattened last, so that each of their cells
# carries the instance name as a prefix and a fence can find it.
foreach module $kept_modules {
    setattr -mod -set keep_hierarchy 1 $module*
}

# Multipliers are Booth encoded and carry chains become Kogge-Stone
# prefix trees, since ripple carries in the products miss 943 ps at SS.
synth -flatten -top $design -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Flops take the name of the register bit they hold, so that equivalence
# and the scan chain files can match them to the RTL.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flops, then delay-driven mapping of the rest
dfflibmap -liberty $seq_lib_ss {*}$dont_use_args
opt
setundef -zero

# ABC sizes for a BUFx2 driver and a load of four BUFx2 inputs
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D $clock_period -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$liberty_args {*}$dont_use_args -constr $out/abc.constr

# flatten, ties and port buffers
foreach module $kept_modules {
    name_cells $module*
}
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# cell counts and netlist
set stat_args $liberty_args
foreach file $macro_libs {
    lappend stat_args -liberty $file
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
