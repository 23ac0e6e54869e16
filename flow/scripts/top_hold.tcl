# Hold repair in one mode. In mode func one corner is loaded at a time, FF and then
# SS, since with both corners the control clock's registers get the wrong source
# latency (see the settings). At SS the slices' own trees are 87 ps longer than at
# FF, and the only flat hold miss of the clean build was there, at a slice input.
# Mode shift has no generated clock and is repaired at both corners: at SS the
# control registers, on their gate's branch, are clocked 76 ps after the port
# budgets' mean, and a scan input to them missed hold by 45 ps on the first routed top.

source flow/scripts/load.tcl

set mode $::env(HOLD_MODE)
if {$mode eq "shift"} {
  set corners {slow SS fast FF}
  set hold_margin $cts_hold_margin
} else {
  set corner $::env(HOLD_CORNER)
  set corners [dict create $corner [dict get {slow SS fast FF} $corner]]
  set hold_margin $cts_hold_margin
}
read_timing_views
read_db $::env(HOLD_IN)
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc

# In mode shift the SDC holds test_mode at 1, and OpenSTA then passes no rising edge
# through a clock gate whose test enable is 1. The registers behind the control gate
# (the AXI side) were left untimed here while sign-off timed them, and missed hold by
# 66 ps at SS from axi_aresetn and the AXI inputs. test_mode is left free here and
# its own paths are not timed, since it is static in every mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports test_mode]
}
slice_hold_margin
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# The kit's hold buffers, which the dont-use list bars with every *xp* cell. In mode
# shift the AXI inputs need about 70 ps at SS, since their registers behind the
# control gate are clocked 120 ps after the core registers' mean: with BUFx2 alone
# that took 365 buffers at the south edge's AXI pins, and global routing there did
# not converge.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_stage_timing hold_${mode}_before
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing hold_$mode

write_db $::env(HOLD_OUT)
