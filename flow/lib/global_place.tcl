# Global placement stage: placement, scan chains and port buffers

source flow/lib/load.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
load_stage 2_floorplan.odb

global_placement -density $place_density {*}$placement_options

stitch_scan_chains $scan_chains $build/scan_chains.txt
buffer_ports
estimate_parasitics -placement

check_constraints
check_supplies -floorplanning
report_stage 3_1_place_gp
write_db $build/3_1_place_gp.odb
