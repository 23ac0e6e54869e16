# Last timing fixes on the routed top, on its extracted parasitics.
# The resizer's repair cannot run here: with global-route estimates repair_timing
# stops with RSZ-0074 on the net from a column launch register to its inverter,
# even after a fresh global route, and with placement estimates beside the
# extracted parasitics it crashes. A fresh global route would also give every net
# new guides, and the detailed router would then route the whole top again. The
# fixes are made by hand: delay buffers in front of hold endpoints, and larger cells
# of the same function on setup paths and on drivers over their slew limit. New and
# resized cells are legalized with the rest held, and their nets routed again.

source flow/scripts/load.tcl

read_stage $out_dir/5_2_route.odb
foreach scene [dict keys $corners] {
  read_spef -corner $scene $out_dir/5_2_route.spef
}
set ::clock_tree_built 1
read_constraints
flow_exceptions
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Endpoints below a margin at one corner: {pin slack_ps}
proc failing_endpoints {delay scene margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max [expr {$margin}]] {
    lappend found [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $found
}

proc worst {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene] 0]
  return [get_property $path slack]
}

proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

report_stage_timing eco_before
set route_violations [llength [regexp -all -inline -line {^\s*violation type:} [read_file $report_dir/route_drc.rpt]]]
set setup [worst max slow]
set hold [worst min fast]
set electrical [electrical_count]
puts [format "routed: worst setup %.1f ps, worst hold %.1f ps at FF, %d slew and load violations, %d router violations" \
  $setup $hold $electrical $route_violations]
if {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0 && $route_violations == 0} {
  puts "eco: nothing to repair"
  write_db $out_dir/5_3_eco.odb
  exit
}

# The global router follows the edits, so that only the nets that they touch get
# new guides and the detailed router keeps every other wire
set_router_resources
global_route -start_incremental

# Cells before the fixes, to find the nets that they touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Next larger cell of the same function, or none
set size_steps {
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13 {}
  BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24 {}
  BUFx4f BUFx6f {}
  BUFx12 BUFx12f {}
}
proc larger_cell {master} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[LRS]+)$} $master -> base corner]} {
    return ""
  }
  set at [lsearch -exact $::size_steps $base]
  if {$at < 0 || [lindex $::size_steps [expr {$at + 1}]] eq ""} {
    return ""
  }
  return [lindex $::size_steps [expr {$at + 1}]]$corner
}

# Upsize one cell, given as the timer's instance
proc upsize {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
    return 0
  }
  set larger [larger_cell [[$db_inst getMaster] getName]]
  if {$larger eq ""} {
    return 0
  }
  set cell [get_lib_cells -quiet */$larger]
  if {$cell eq ""} {
    return 0
  }
  replace_cell $inst [lindex $cell 0]
  return 1
}

# Setup: upsize the latest cell that can grow on each failing path at SS
set eco_setup_rounds 4
set resized 0
for {set round 0} {$round < $eco_setup_rounds} {incr round} {
  set failing [failing_endpoints max slow $eco_setup_margin]
  if {[llength $failing] == 0} {
    break
  }
  foreach entry $failing {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to [lindex $entry 0]] 0]
    set stages {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [$pin instance] ne "NULL"} {
        lappend stages [$pin instance]
      }
    }
    foreach inst [lreverse $stages] {
      if {[upsize $inst]} {
        incr resized
        break
      }
    }
  }
}
puts "eco: $resized cells upsized for setup"

# Slew and load: upsize the driver of every violating pin's net
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical_before.rpt
set slew_fixed 0
foreach line [split [read_file $report_dir/eco_electrical_before.rpt] \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[upsize [$driver instance]]} {
      incr slew_fixed
    }
  }
}
puts "eco: $slew_fixed drivers upsized for slew and load"

# Hold at FF: delay buffers in front of each failing endpoint, each about
# eco_hold_step ps, while setup at SS on that endpoint keeps its margin
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_step 8.0
set eco_hold_limit 12
set delay_cell [lindex [get_lib_cells */$eco_hold_buffer] 0]
set inserted 0
foreach entry [failing_endpoints min fast $eco_hold_margin] {
  lassign $entry pin slack
  set count [expr {int(ceil(($eco_hold_margin - $slack) / $eco_hold_step))}]
  set count [expr {min($count, $eco_hold_limit)}]
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] found x y
  for {set i 0} {$i < $count} {incr i} {
    set setup_path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
    if {$setup_path ne "" && [get_property $setup_path slack] < $eco_setup_margin + $eco_hold_step} {
      break
    }
    insert_buffer -buffer_cell [get_name $delay_cell] -load_pins [list $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
}
puts "eco: $inserted hold buffers"

# Legal places for new and resized cells, the rest held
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
# The router's violations that remain are left to sign-off's routing and DRC checks,
# which list them; more iterations did not remove them in the route step.
set eco_route_iterations 10
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -droute_end_iter $eco_route_iterations \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
set route_violations [llength [regexp -all -inline -line {^\s*violation type:} [read_file $report_dir/eco_drc.rpt]]]
puts "eco route: $route_violations violations"

write_db $out_dir/5_3_eco.odb
