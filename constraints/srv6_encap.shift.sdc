# srv6_encap, scan shift mode (times in ps, loads in fF)

# Shift clock
# In test mode the divider's clock gate passes every edge, so the control logic shifts on clk_shift too.
create_clock -name clk_shift -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# Scan on: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode: every clock gate passes every edge
set_case_analysis 1 [get_ports test_mode]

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
set_load 10 [get_ports {hdr_*}]
set_load 10 [get_ports -filter "direction == output" {axi_*}]
set_load 4 [get_ports {req_ready* scan_out*}]

# Container 3's bits 63:0 are zero by the container format, and every slice ties
# these outputs to 0 (the slice's structure check holds them as constant outputs).
# Its timing view has no arc to them, so they are constants here too.
for {set bit 384} {$bit < 448} {incr bit} {
    set_case_analysis 0 [get_pins "u_slice_*/hdr_data\[$bit\]"]
}

# Port budgets: half the shift period on every port
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]

# Flat timing reads every slice's registers as the top's and would take a slice
# register as the reference. It names the top's own reference pin instead.
if {[info exists ::port_reference_pins]} {
    set shift [list -clock clk_shift -reference_pin [get_pins [dict get $::port_reference_pins clk_shift]]]
}
set_input_delay {*}$shift -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min 0 [all_inputs -no_clocks]
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
