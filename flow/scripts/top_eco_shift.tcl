# Hold endpoints of mode shift on the routed top, for the ECO step. The ECO step's
# session holds mode func, and the SDC reader refuses a second mode's input delays
# on reference pins in the same session, so mode shift is timed here and its failing
# endpoints are handed over in a file: one line a pin, with its worst slack in ps.

source flow/scripts/load.tcl

read_stage $out_dir/5_2_route.odb
foreach scene [dict keys $corners] {
  read_spef -corner $scene $out_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.shift.sdc
source $platform/setRC.tcl

# test_mode free, as in the hold step after the tree (flow/scripts/top_hold.tcl)
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
slice_hold_margin
set_propagated_clock [all_clocks]

set entries [dict create]
foreach scene {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $eco_hold_margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $entries $pin] || [dict get $entries $pin] > $slack} {
      dict set entries $pin $slack
    }
  }
}

set file [open $report_dir/eco_shift_hold.txt w]
dict for {pin slack} $entries {
  puts $file [format "%s %.2f" $pin $slack]
}
close $file
puts "eco shift: [dict size $entries] hold endpoints below $eco_hold_margin ps in mode shift"
