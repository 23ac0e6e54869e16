source flow/scripts/load.tcl

read_db $out_dir/5_1_grt.odb

# Detailed route on the global route's guides, signals within M2 to M7 and the
# clock within M4 to M7. A few violations at the slices' pin windows outlast every
# iteration, so the router stops after route_iterations and the database is kept for
# the ECO step, which routes again and fails on any violation left.
set route_iterations 30
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $report_dir/route_drc.rpt \
  -verbose 1

set route_violations [llength [regexp -all -inline -line {^\s*violation type:} [read_file $report_dir/route_drc.rpt]]]
puts "detailed route: $route_violations violations"

write_db $out_dir/5_2_route.odb
