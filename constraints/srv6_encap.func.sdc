# srv6_encap, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk_core -period 833.33 [get_ports clk]

# Control clock
# The divider's clock gate passes every other core pulse, so clk_ctrl rises on core
# edges 1 and 5 and falls on edge 2 of its source.
create_generated_clock -name clk_ctrl -source [get_ports clk] -master_clock clk_core -edges {1 2 5} [get_pins u_clock_reset.u_control_gate.u_cell/GCLK]

set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_ctrl}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ctrl}]

# Scan off: every flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# Test mode off: every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The views for chip integration are written without a driver on clk, because
# write_timing_model would count that driver into every arc.
if {[info exists ::views_without_clock_driver] && $::views_without_clock_driver} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set header_outputs [get_ports {hdr_*}]
set control_outputs [get_ports -filter "direction == output" {axi_*}]
set other_outputs [get_ports {req_ready* scan_out*}]
set_load 10 $header_outputs
set_load 10 $control_outputs
set_load 4 $other_outputs

# Container 3's bits 63:0 are zero by the container format, and every slice ties
# these outputs to 0 (the slice's structure check holds them as constant outputs).
# Its timing view has no arc to them, so they are constants here too.
for {set bit 384} {$bit < 448} {incr bit} {
    set_case_analysis 0 [get_pins "u_slice_*/hdr_data\[$bit\]"]
}

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ctrl [at_mean_arrival clk_ctrl]

# Flat timing reads every slice's registers as the top's and would take a slice
# register as the reference. It names the top's own reference pins instead.
if {[info exists ::port_reference_pins]} {
    set core [list -clock clk_core -reference_pin [get_pins [dict get $::port_reference_pins clk_core]]]
    set ctrl [list -clock clk_ctrl -reference_pin [get_pins [dict get $::port_reference_pins clk_ctrl]]]
}

# Requests: the parser abuts the block
set request_inputs [get_ports {req_valid* req_list* req_tag*}]
set_input_delay {*}$core -max 330 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 330 [get_ports req_ready*]
set_output_delay {*}$core -min 0 [get_ports req_ready*]

# Headers: the deparser is across a channel
set_output_delay {*}$core -max 375 $header_outputs
set_output_delay {*}$core -min 0 $header_outputs

# AXI4-Lite: the control fabric is far, on clk_ctrl
set control_inputs [get_ports -filter "direction == input" {axi_*}]
set_input_delay {*}$ctrl -max 900 $control_inputs
set_input_delay {*}$ctrl -min 0 $control_inputs
set_output_delay {*}$ctrl -max 900 $control_outputs
set_output_delay {*}$ctrl -min 0 $control_outputs

# Reset, control phase and test ports: half the period
set core_inputs [get_ports {rst_n ctrl_phase test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 416.67 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 416.67 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan chains carry data only in mode shift, and the top's scan ports are up to 900 um
# from the slices' pins. With scan_en at 0 every scan flop takes D, so no register
# captures scan_in here. Sign-off's rtl check holds scan_en at 0 and compares every
# register of the final netlist with the RTL, which has no scan path.
set_false_path -from [get_ports scan_in*]
# Outside mode shift scan_out shows a functional register that nothing outside samples.
set_false_path -to [get_ports scan_out*]
