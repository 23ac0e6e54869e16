# Constraints and check values of the top's view session

# write_timing_model writes arcs only against clocks that enter at a port, and
# clk_ctrl is generated inside the block at the control gate's output. In this
# session the control registers are timed on clk_core through that gate, and the
# AXI budgets count from clk_core as two-cycle paths, because the control edges
# fall on every other core edge. The port delays are read without reference pins,
# since OpenSTA crashes once a delay with a reference pin goes with its clock.
# write_timing_model sets every port delay aside, so the model is the same with
# either form. The driver on clk is read too, for its edge below.
set tree_built $::clock_tree_built
set ::clock_tree_built 0
set ::views_without_clock_driver 0
read_sdc $sdc_file
set ::views_without_clock_driver 1
set ::clock_tree_built $tree_built
delete_generated_clock [get_clocks clk_ctrl]

# Clock edge at clk as the constraints' driver shapes it, without the driver's own
# delay. write_timing_model counts a driver on clk into every arc, and with no driver
# the column's first buffer sees an ideal edge, 4.0 ps (early) and 5.0 ps (late) too
# fast at SS. OpenSTA puts the driver's delay on the net from clk to that buffer,
# and the net's own wire delay is 0.00 ps.
set clock_loads [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"]
set_assigned_delay -net -from [get_ports $clock_port] -to $clock_loads 0

# AXI4-Lite on clk_core
set control_inputs [get_ports -filter "direction == input" {axi_*}]
set control_outputs [get_ports -filter "direction == output" {axi_*}]
set_input_delay -clock clk_core -max 900 $control_inputs
set_input_delay -clock clk_core -min 0 $control_inputs
set_output_delay -clock clk_core -max 900 $control_outputs
set_output_delay -clock clk_core -min 0 $control_outputs
set_multicycle_path -setup 2 -from $control_inputs
set_multicycle_path -hold 1 -from $control_inputs
set_multicycle_path -setup 2 -to $control_outputs
set_multicycle_path -hold 1 -to $control_outputs

# Outputs without their external load. write_timing_model adds the load from its
# table on top of the arrival that it finds at each output, so a load in the session
# counts twice.
set_load 0 [all_outputs]

source flow/scripts/view_checks.tcl
