# Fill and final database, timed on extracted parasitics

source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/clock_report.tcl
source flow/lib/names.tcl

# The routed database, or the timing ECO's where the level has one
set ::clock_tree_built 1
load_stage $::env(ROUTED_ODB)
set_propagated_clock [all_clocks]

# fill
# Plain fillers only, in both threshold flavours. Decap cells added
# after routing can land under wires and break spacing.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement
global_connect
check_supplies

rename_instance_nets

# Stitching moves a top's scan_out[i] off the last partition's output net,
# which keeps the port's name. Verilog reads that name as the port bit, so
# the written netlist would join the partition's pin to the port.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set name [$net getName]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
        $net rename ${name}_link
        puts "net $name renamed ${name}_link"
    }
}

# The extractor drops the router's patches, so the database, the DEF for
# the GDS and the netlist are written first.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# extraction
# ASAP7 has one rule set, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}

# The I/O delays are referenced to the register nearest the mean clock
# arrival, chosen when the constraints are read. Read before any parasitics,
# that choice fell 18 ps off the mean on the top, so they are read again.
read_constraints flow/$design/func.sdc
set_propagated_clock [all_clocks]

report_stage 6_final
report_clock_tree 6_final
report_typical_slew 6_final 6_final.odb extraction
