source flow/scripts/load.tcl

read_stage $out_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Global route with the held resources of the channel judgement, so that its guides
# keep every gcell between the macros under the usage limit
set_routing_resources 1
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

# Timing repair on global-route parasitics, then hold with the test inputs free,
# as after the tree. Setup repair keeps every buffer. Its buffer removal took out
# 90 of the tree stage's hold buffers, which the hold round then put back in part,
# and the slice left global route at -220.2 ps of setup and -20.1 ps of hold.
estimate_parasitics -global_routing
report_stage_timing grt_before_repair
global_route -start_incremental
unset_case_analysis [get_ports $static_test_ports]
repair_design -max_utilization $max_utilization -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc $sdc_file
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_utilization $max_utilization -skip_buffer_removal
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $max_utilization
unset_case_analysis [get_ports $static_test_ports]
set_false_path -from [get_ports $static_test_ports]
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $max_utilization
read_sdc $sdc_file
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt

# A last setup round, by sizing only, on the final global routes. The rounds above
# time the nets that they change on placement estimates until the incremental
# route ends, and left -17.8 ps that this round sees and repairs.
read_sdc $sdc_file
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100 -max_utilization $max_utilization \
  -skip_buffer_removal -skip_buffering -skip_gate_cloning
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_sized.rpt

# Antennas: the kit's technology LEF states no antenna rule and the platform has
# no diode cell, so the check runs and repair has nothing to insert
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
}
check_antennas -report_file $report_dir/grt_antenna.rpt

# Channels between the macros on the final guides. The SDC sets its own core, so
# the core area is taken after reading it.
set core [$block getCoreArea]
source flow/scripts/channels.tcl
lassign [judge_route 1 $report_dir/grt_channel_usage.txt] overflow worst_usage worst_place hot_gcells

read_sdc $sdc_file
estimate_parasitics -global_routing
set summary [report_clock_tree grt]
lappend summary {*}[report_stage_timing grt]
lappend summary "antenna rules in the technology: $antenna_rules"
lappend summary "global route overflow: $overflow"
lappend summary [format "worst gcell usage between macros %.1f%% (%s um), %d gcells over %.0f%%" \
  $worst_usage $worst_place $hot_gcells $channel_usage_limit]
set summary_file [open $report_dir/grt_summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

if {$overflow > 0 || $hot_gcells > 0} {
  fail "global route: overflow $overflow, $hot_gcells gcells between macros over $channel_usage_limit%"
}

write_db $out_dir/5_1_grt.odb
