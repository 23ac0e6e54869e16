# Constraints of the slice's view session

# Clock edge at clk as the top's leaf buffer shapes it, 2 um from the pin, without
# that buffer's own delay. With no driver the slice's first clock buffer sees an
# ideal edge, and the view's clock insertion and hold values come out early.
# write_timing_model counts a driver on clk into every arc, so its delay is taken
# off the net from clk to its loads.
read_sdc $sdc_file
set_driving_cell -lib_cell BUFx12_ASAP7_75t_L -pin Y [get_ports clk]
set clock_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set_assigned_delay -net -from [get_ports clk] -to $clock_loads 0

# Outputs without their external load. write_timing_model adds the load from its
# table on top of the arrival that it finds at each output, so a load in the session
# counts twice, and the top would read hold from a slice output late.
set_load 0 [all_outputs]

# The view's setup and hold values carry the slice's derates, which act on the
# slice's clock tree across the hierarchy. On the routed top of the clean build,
# hold at SS from req_valid[5] read +19.2 ps through views written without them,
# +0.5 ps through these views, and -2.5 ps in flat timing.
source flow/scripts/view_checks.tcl
