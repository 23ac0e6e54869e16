# Reference pins of the top's port budgets at one corner and mode, as the top's own
# timing picks them with the slices as their timing views. Flat timing reads every
# slice register as a register of the top and would pick another.

source flow/scripts/load.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set corners [dict create $corner [dict get $corners $corner]]
read_stage $out_dir/final.odb
read_spef $out_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

set chosen [array get ::clock_arrival::chosen]
if {[llength $chosen] == 0} {
  fail "no reference pin chosen in mode $mode at $corner"
}
set file [open $report_dir/port_reference_${mode}_$corner.tcl w]
foreach {key pin} $chosen {
  set clock [lindex [split $key ,] 0]
  set label [string range $key [string length $clock,] end]
  puts $file [list dict set ::port_reference_pins $clock $label]
  puts "port reference of $clock in mode $mode at $corner: $label"
}
close $file
