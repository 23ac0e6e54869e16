source flow/scripts/load.tcl

read_db $out_dir/5_1_grt.odb

# Detailed route on the global route's guides, signals within M2 to M7 and the
# clock within M4 to M7. The router stops after route_iterations and the database
# is kept for the ECO step, which routes the nets with violations again. The guides
# are saved as routed, so that the ECO step's incremental global route starts from
# the wires that exist. Without them the ECO step's detailed router stopped with
# DRT-0206 on the clock port's net, which the ECO had not touched.
set route_iterations 30

# Twelve of the machine's 15 cores, pinned so that the route repeats exactly. At 8
# threads the route took 1 h 58 min and 30.7 GB at its peak.
set_thread_count 12
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $report_dir/route_drc.rpt \
  -save_guide_updates \
  -verbose 1

set route_violations [llength [regexp -all -inline -line {^\s*violation type:} [read_file $report_dir/route_drc.rpt]]]
puts "detailed route: $route_violations violations"

write_db $out_dir/5_2_route.odb
