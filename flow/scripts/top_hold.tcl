# Hold repair in one mode. In mode func FF is loaded alone, since with both corners
# the control clock's registers get the wrong source latency (see the settings). Mode
# shift has no generated clock and is repaired at both corners: at SS the control
# registers, on their gate's branch, are clocked 76 ps after the port budgets' mean,
# and a scan input to them missed hold by 45 ps on the first routed top.

source flow/scripts/load.tcl

set mode $::env(HOLD_MODE)
if {$mode eq "shift"} {
  set corners {slow SS fast FF}
} else {
  set corners {fast FF}
}
read_timing_views
read_db $::env(HOLD_IN)
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage_timing hold_${mode}_before
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing hold_$mode

write_db $::env(HOLD_OUT)
