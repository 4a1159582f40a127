# Detailed route stage

source flow/lib/load.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
load_stage 5_1_grt.odb
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    utl::error FLW 6 "5_1_grt.odb holds no global routes"
}

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -drc_report_iter_step 5 -verbose 1

set markers [detailed_route_num_drvs]
set out [open $reports/5_2_route.txt w]
puts $out "router markers    $markers"
close $out
puts "router markers    $markers"
if {$markers > 0} {
    utl::error FLW 7 "$markers router markers left"
}

write_db $build/5_2_route.odb
