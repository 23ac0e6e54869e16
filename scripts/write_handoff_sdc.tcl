# The top's constraints of one mode as chip integration reads them: every port delay
# with its reference pin resolved on the routed tree, with the three corners loaded as
# in the final report, and no dependence on the project's own Tcl.

source flow/scripts/load.tcl

set mode $::env(HANDOFF_MODE)
set corners {slow SS fast FF typical TT}
read_stage $out_dir/final.odb
foreach scene [dict keys $corners] {
  read_spef -corner $scene $out_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC).body

# Insertion delay targets: the mean clock arrival at the port registers in mode func,
# from the top's sign-off run of the same layout
package require json
set report_file $::env(HANDOFF_SIGNOFF_REPORT)
if {![file readable $report_file]} {
  fail "hand-off: no sign-off report $report_file"
}
set report [json::json2dict [read_file $report_file]]
if {[dict get $report verdict] ne "PASS"} {
  fail "hand-off: the sign-off run in $report_file did not pass"
}
set targets {}
foreach clock {clk_core clk_ctrl} {
  set values {}
  foreach kit_corner {SS TT FF} {
    set figure clock_arrival_${clock}_func_${kit_corner}_ns
    if {![dict exists $report figures $figure]} {
      fail "hand-off: no figure $figure in $report_file"
    }
    lappend values [format %.0f [expr {1000.0 * [dict get $report figures $figure]}]]
  }
  dict set targets $clock [join $values " / "]
}

# The requirement on the neighbouring clocks, ahead of the constraints
set file [open $::env(HANDOFF_SDC) w]
puts $file "# srv6_encap, mode $mode, written from the routed top with every reference pin resolved."
puts $file "# Port delays count from the mean clock arrival at the block's port registers. The"
puts $file "# parser's, deparser's and control fabric's clocks must reach their own registers at"
puts $file "# the same insertion delay from the chip's clock root: [dict get $targets clk_core] ps at SS / TT / FF"
puts $file "# for clk_core ([dict get $targets clk_ctrl] ps for clk_ctrl), up to 5 ps later and not earlier."
if {$mode eq "func"} {
  puts $file "# clk_ctrl is made inside the block from clk at its control gate. It rises on every other"
  puts $file "# rising edge of clk_core, one core edge after each edge that samples ctrl_phase at 1."
  puts $file "# The Liberty views give the AXI ports their arcs against clk. Timed with the views, the AXI"
  puts $file "# ports are two-cycle paths of clk_core (set_multicycle_path -setup 2 and -hold 1) that"
  puts $file "# start and end on those control edges."
}
puts $file [read_file $::env(HANDOFF_SDC).body]
close $file
file delete $::env(HANDOFF_SDC).body
puts "hand-off constraints of mode $mode: $::env(HANDOFF_SDC)"
