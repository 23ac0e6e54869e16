source flow/scripts/load.tcl

# Exceptions of the repair sessions beside the SDC, which the top's settings define
if {[info procs flow_exceptions] eq ""} {
  proc flow_exceptions {} {}
}

# A round repairs the database named by ECO_INPUT on its extracted parasitics, and
# writes ECO_OUTPUT
set eco_input $out_dir/5_2_route
set eco_output $out_dir/5_3_eco
set eco_name eco
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
  set eco_output $::env(ECO_OUTPUT)
  set eco_name $::env(ECO_NAME)
}
read_stage $eco_input.odb
foreach scene [dict keys $corners] {
  read_spef -corner $scene $eco_input.spef
}

# The SDC after the parasitics, as sign-off reads them, so that its port budgets
# take the routed tree's mean arrival
set ::clock_tree_built 1
read_constraints
flow_exceptions
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Worst slack on the extracted parasitics over every path group, in both modes' terms
proc worst_slack {delay} {
  set worst 1e9
  foreach scene [dict keys $::corners] {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
report_stage_timing ${eco_name}_before
unset_case_analysis [get_ports $static_test_ports]
set_false_path -from [get_ports $static_test_ports]
set shift_hold [worst_slack min]
read_sdc $sdc_file
flow_exceptions
set setup [worst_slack max]
set hold [expr {min([worst_slack min], $shift_hold)}]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "routed: worst setup %.1f ps, worst hold %.1f ps, with scan free %.1f ps, %d slew and load violations" \
  $setup $hold $shift_hold $electrical]
if {[info exists eco_timing_repair] && !$eco_timing_repair} {
  puts "eco: timing repair is off at this level"
  write_db $eco_output.odb
  exit
}
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0} {
  puts "eco: nothing to repair"
  write_db $eco_output.odb
  exit
}

# Cells before the repair, to find the nets that it touches
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the routed parasitics; only new and resized cells move in legalization.
# repair_design warns that it has no estimated parasitics (EST-0027) and works on the
# routed ones.
global_route -start_incremental
unset_case_analysis [get_ports $static_test_ports]
repair_design -max_utilization $max_utilization
read_sdc $sdc_file
flow_exceptions
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization

# Hold repair keeps setup slack on the paths that it lengthens, 20 ps first and then
# 10 ps for what is left. The north input registers sit early at SS and late at FF
# against the port reference, so their hold buffers take setup time, and the repair
# times the buffers' new nets on wire load models until they are routed. With no
# margin, buffers that the repair judged to leave setup slack took three inst_data
# paths to -6.9 ps once routed and extracted, with 10 ps alone one path to -3.3 ps,
# and with 20 ps alone two inst_data paths kept -8.0 and -2.0 ps of hold at FF.
proc repair_hold {} {
  foreach setup_margin {20 10} {
    repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $setup_margin -max_utilization $::max_utilization
  }
}
repair_hold
unset_case_analysis [get_ports $static_test_ports]
repair_hold
read_sdc $sdc_file
flow_exceptions

# Drivers of nets over the slew limit on the routed parasitics, one drive strength
# up. repair_design times the nets here on wire load models (EST-0027), and it
# passed over a 19 fF net whose AO21x1 driver slewed 321.9 ps at SS.
proc upsize_slew_drivers {} {
  set report $::report_dir/${::eco_name}_slew.rpt
  report_check_types -max_slew -violators > $report
  set drivers {}
  foreach line [split [read_file $report] \n] {
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    regsub -all {([][])} $name {\\\1} pattern
    set net [get_nets -of_objects [get_pins $pattern]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach instance [dict keys $drivers] {
    set master [get_property [get_cells [regsub -all {([][])} $instance {\\\1}]] ref_name]
    if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive suffix vt]} {
      puts "eco: no stronger cell for $instance ($master)"
      continue
    }
    set current [string map {p .} $drive]
    set stronger ""
    foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
      set cell [get_name $lib_cell]
      if {![regexp {x([0-9p]+)f?_ASAP7} $cell -> other]} {
        continue
      }
      set other [string map {p .} $other]
      if {$other > $current && ($stronger eq "" || $other < [lindex $stronger 0])} {
        set stronger [list $other $cell]
      }
    }
    if {$stronger eq ""} {
      puts "eco: no stronger cell for $instance ($master)"
      continue
    }
    replace_cell $instance [lindex $stronger 1]
    puts "eco: $instance $master -> [lindex $stronger 1] for slew"
  }
}
upsize_slew_drivers

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc $report_dir/${eco_name}_drc.rpt \
  -verbose 1
set route_violations [llength [regexp -all -inline -line {^\s*violation type:} [read_file $report_dir/${eco_name}_drc.rpt]]]
puts "eco route: $route_violations violations"
if {$route_violations > 0} {
  fail "the ECO route left $route_violations violations, listed in $report_dir/${eco_name}_drc.rpt"
}

write_db $eco_output.odb
