# Flat timing of the top with every slice's own netlist and parasitics, in sta.
# Run from the project root:
#   FLAT_CORNER=slow FLAT_MODE=func FLAT_STAGE=final OUT=build/srv6_encap sta -no_init -exit scripts/flat_timing.tcl

source flow/top_settings.tcl

proc fail {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

set corner slow
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
}
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
set kit_corner [dict get $corners $corner]
set out $::env(OUT)
set stage place
if {[info exists ::env(FLAT_STAGE)]} {
  set stage $::env(FLAT_STAGE)
}
if {$stage ni {place final}} {
  fail "unknown stage $stage"
}
set mode func
if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set sdc_file constraints/$design.$mode.sdc

# Inputs, each of which must exist
if {$stage eq "place"} {
  set top_netlist $out/3_place.v
  set top_spef $out/3_place_$corner.spef
} else {
  set top_netlist $out/final.v
  set top_spef $out/final.spef
}
set slice_netlist $out/slice/$slice_master.v
set slice_spef $out/slice/$slice_master.$corner.spef
foreach name {top_netlist top_spef slice_netlist slice_spef sdc_file} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
  if {![file readable [set $name]]} {
    fail "no file [set $name] ($name)"
  }
}

# The slices' SRAMs, which the top's own settings leave out
set sram_masters {fakeram7_256x32 fakeram7_64x256 fakeram_256x64}
set libraries [kit_libraries $kit_corner]
foreach master $sram_masters {
  lappend libraries $lib_dir/$master.lib
}
foreach file $libraries {
  if {![file readable $file]} {
    fail "no Liberty file $file"
  }
  read_liberty $file
}

# Both levels' netlists; the slice module comes from its own netlist, not its Liberty view
read_verilog $slice_netlist
read_verilog $top_netlist
link_design $design
set slices [get_cells -filter "ref_name == $slice_master" *]
if {[llength $slices] != $slice_count} {
  fail "[llength $slices] slices linked, $slice_count planned"
}

# The routed design has its clock trees, and the port budgets count from their mean,
# at the reference pins that the top's own timing takes
if {$stage eq "final"} {
  set ::clock_tree_built 1
  set reference_file $out/reports/port_reference_${mode}_$corner.tcl
  if {![file readable $reference_file]} {
    fail "no file $reference_file (reference pins)"
  }
  source $reference_file
  foreach {clock pin} $::port_reference_pins {
    puts "port reference of $clock: $pin"
  }
}
read_sdc $sdc_file
if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# In mode shift the SDC holds test_mode at 1, and OpenSTA then passes no rising edge
# through a clock gate whose test enable is 1, which leaves the registers behind the
# gates untimed (sign-off times them). test_mode is left free, and its own paths are
# not timed, since it is static in every mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports test_mode]
}

# The SRAMs have a typical view only, as in the slice's own constraints
set_timing_derate -early -cell_delay 0.90 [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]

# Parasitics: the top's, then each slice copy's under its instance
read_spef $top_spef
for {set index 0} {$index < $slice_count} {incr index} {
  read_spef -path u_slice_$index $slice_spef
}
puts "flat timing: $design with $slice_count slices at $corner ($kit_corner), mode $mode"
if {$stage eq "place"} {
  puts "parasitics: estimates from placement (estimate_parasitics -placement) at both levels, ideal clocks"
} else {
  puts "parasitics: extracted, $top_spef and $slice_spef, propagated clocks"
}

# Worst paths between the slices and the top
set report $out/reports/flat_${stage}_${mode}_$corner.rpt
file mkdir [file dirname $report]
set delays [expr {$corner eq "slow" ? {max min} : {min}}]
set file [open $report w]
close $file
proc boundary_report {title pins delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $delay path through $title"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts [format "worst %s slack through %s: %.1f ps" $delay $title $slack]
  report_checks -through $pins -path_delay $delay -fields {slew cap fanout} -digits 1 >> $::report
}
foreach delay [expr {$mode eq "func" ? $delays : {}}] {
  foreach index {6 7} {
    foreach group {inst_* probe_* stat_* rst_n} {
      boundary_report "u_slice_$index/$group" [get_pins u_slice_$index/$group] $delay
    }
  }
  for {set index 0} {$index < $slice_count} {incr index} {
    boundary_report "u_slice_$index/probe_len" [get_pins u_slice_$index/probe_len] $delay
  }
}

# The whole design, and the verdict
# find_timing_paths gives one path for each path group, in the groups' order, so the
# paths are sorted by slack to make the first the worst of both clocks.
set failures 0
foreach delay $delays {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no $delay path"
  }
  set slack [get_property $path slack]
  puts [format "worst %s slack of the flat design at %s: %.1f ps, from %s to %s" $delay $corner $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
  if {$slack < 0} {
    incr failures
  }
}
report_tns -digits 1

# Hold at the outputs, which bounds how late chip integration may clock the
# block's neighbours (integration notes, section Clocks)
set path [lindex [find_timing_paths -to [all_outputs] -path_delay min -sort_by_slack] 0]
if {$path eq ""} {
  fail "no min path to an output"
}
puts [format "worst min slack at the outputs at %s: %.1f ps, from %s to %s" $corner [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

if {$failures > 0} {
  puts "FAIL flat timing at $corner in mode $mode: negative slack, see $report"
  exit 1
}
puts "PASS flat timing at $corner in mode $mode"
