# Floorplan stage: netlist, scan flops, outline, macros, pins, taps and grid

source flow/lib/load.tcl
source flow/lib/layout.tcl
source flow/lib/scan.tcl

read_physical_views
read_timing_views
read_verilog $build/1_synth.v
link_design $design
read_constraints flow/$design/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# ABC's buffers go now, so that the outline is sized on the cells that
# placement starts from. repair_design buffers again on placed wires.
remove_buffers

# scan flops in before sizing
swap_scan_flops

source flow/$design/floorplan.tcl

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $power_grid

report_design_area
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build/2_floorplan.odb
