# Last slews and rule faults of the top, mended on the ECO step's routed database.
# The ECO step's router takes the nets that it holds as fixed metal and checks no
# end-of-line rule against them, so it can leave faults that only a rule check of
# the whole layout shows. A check step lists the faults that the routed top before
# the ECO step does not have, and those against a supply net, and a repair step
# routes their nets again with every net near them free. make runs the two steps
# in turn, at most three times.

source flow/scripts/load.tcl

proc read_faults {path} {
  set faults {}
  set type ""
  set sources ""
  foreach line [split [read_file $path] \n] {
    if {[regexp {^violation type:\s*(.*\S)} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs:\s*(.*\S)} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = (.*\S)} $line -> place]} {
      lappend faults [list $type [lsort [string map {\\ {}} $sources]] $place]
    }
  }
  return [lsort -unique $faults]
}

# Rule check of the whole layout by the router's own check. The guides are taken
# off in this session only, since reading them took most of the check's time.
if {$::env(REPAIR_STEP) eq "check"} {
  read_physical_views
  read_db $::env(REPAIR_CHECK_DB)
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
  set start [clock milliseconds]
  drt::check_drc -output_file $::env(REPAIR_CHECK_REPORT) -marker_name repair_check
  set faults [read_faults $::env(REPAIR_CHECK_REPORT)]
  puts [format "repair check: %d faults in %.1f min" [llength $faults] [expr {([clock milliseconds] - $start) / 60000.0}]]
  if {![info exists ::env(REPAIR_CHECK_BASE)]} {
    set file [open $::env(REPAIR_CHECK_REPORT).faults w]
    puts $file [join $faults \n]
    close $file
    exit
  }

  set base [read_faults $::env(REPAIR_CHECK_BASE)]
  set targets {}
  foreach fault $faults {
    lassign $fault type sources place
    if {$fault ni $base || [regexp {net:(VDD|VSS)( |$)} $sources]} {
      puts "repair check: $type, $sources, $place"
      lappend targets $fault
    }
  }
  set file [open $::env(REPAIR_CHECK_REPORT).targets w]
  puts $file [join $targets \n]
  close $file
  puts "repair check: [llength $targets] faults not in the routed top's check or against a supply net"
  if {[llength $targets] > 0} {
    fail "[llength $targets] rule faults to repair"
  }
  exit
}

# Repair step
source flow/scripts/route_hold.tcl
read_stage $::env(REPAIR_DB)
foreach scene [dict keys $corners] {
  read_spef -corner $scene $::env(REPAIR_SPEF)
}
set ::clock_tree_built 1
read_constraints
flow_exceptions
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The check's report names nets with their brackets escaped, and the faults are
# kept without the escapes
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc worst {delay scene} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $scene] 0]
  return [get_property $path slack]
}

# Drive strength from a cell's name: x12f is 12, xp33 is 0.33
proc drive_of {name} {
  if {![regexp {^(.+?)x(p?)([0-9]+)f?(_ASAP7_75t_[LRS]+)$} $name -> base fraction number corner]} {
    return ""
  }
  if {$fraction eq "p"} {
    return [list $base $corner [expr {double("0.$number")}]]
  }
  return [list $base $corner [expr {double($number)}]]
}

# Stronger cells of the same function and threshold, weakest first
proc stronger_cells {master} {
  set own [drive_of $master]
  if {$own eq ""} {
    return {}
  }
  lassign $own base corner strength
  set found {}
  foreach cell [get_lib_cells -quiet */${base}x*$corner] {
    set name [get_name $cell]
    set other [drive_of $name]
    if {$other ne "" && [lindex $other 0] eq $base && [lindex $other 2] > $strength} {
      dict set found $name [lindex $other 2]
    }
  }
  return [lsort -real -index 1 -stride 2 $found]
}

# Slew and load: the driver of each violating pin takes the weakest stronger cell of
# its function that brings the pin within the repair steps' slew margin, or failing
# that within its limit, while the worst setup at SS and hold at FF keep their
# margins. The ECO step's size list held only inverters and buffers, and left an
# AO21x1 at 323.6 ps against 320.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/repair_electrical_before.rpt
set setup_before [worst max slow]
set hold_before [worst min fast]
set resized 0
foreach line [split [read_file $report_dir/repair_electrical_before.rpt] \n] {
  if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name limit]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set inst [$driver instance]
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
    continue
  }
  set master [[$db_inst getMaster] getName]
  set target [expr {$limit * (1.0 - $slew_margin / 100.0)}]
  set chosen ""
  set chosen_slew [get_property $pin slew_max]
  dict for {stronger strength} [stronger_cells $master] {
    replace_cell $inst [lindex [get_lib_cells */$stronger] 0]
    set slew [get_property $pin slew_max]
    set setup [worst max slow]
    set hold [worst min fast]
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    puts [format "repair: %s as %s, %.1f ps at %s, setup %.1f ps, hold %.1f ps" [get_full_name $inst] $stronger $slew $name $setup $hold]
    if {$slew < $chosen_slew && $slew <= $limit && $setup >= min($setup_before, $eco_setup_margin) - 0.1 \
        && $hold >= min($hold_before, $eco_hold_margin) - 0.1} {
      set chosen $stronger
      set chosen_slew $slew
      if {$slew <= $target} {
        break
      }
    }
  }
  if {$chosen eq ""} {
    puts "repair: no stronger cell mends $name"
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */$chosen] 0]
  puts [format "repair: %s from %s to %s, %.1f ps at %s (limit %s, margin target %.1f)" \
    [get_full_name $inst] $master $chosen $chosen_slew $name $limit $target]
  incr resized
}
puts "repair: $resized drivers resized for slew and load"

# Faults to repair: their places and nets
set faults {}
if {[file exists $::env(REPAIR_TARGETS)]} {
  foreach line [split [read_file $::env(REPAIR_TARGETS)] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line type sources place
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $place -> x0 y0 x1 y1]} {
      fail "unread fault place: $place"
    }
    lappend faults [list $type $sources [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
  }
}

# A fault against a supply net lay where the router reached a cell's pin beside the
# via stack under a supply strap: three scan flops of the column links had their
# scan enable pins under the VSS strap on M7 at x = 33.6 um, and the router left the
# same M3 spacing faults in every round. Such a cell is moved off the strap, beyond
# the strap's edge by strap_clearance um, and placed again with its neighbours
# within neighbour_reach um free.
set strap_clearance 0.3
set neighbour_reach 3.0
set moved_cells [dict create]
foreach fault $faults {
  lassign $fault type sources x0 y0 x1 y1
  if {![regexp {net:(VDD|VSS)( |$)} $sources -> supply]} {
    continue
  }
  set strap ""
  foreach special_wire [[$block findNet $supply] getSWires] {
    foreach box [$special_wire getWires] {
      if {![$box isVia] && [$box getDY] > [$box getDX] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        set strap $box
      }
    }
  }
  if {$strap eq ""} {
    puts "repair: no upright $supply strap over the fault at $x0 $y0"
    continue
  }
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name] || $name eq $supply} {
      continue
    }
    foreach iterm [[find_net $name] getITerms] {
      set inst [$iterm getInst]
      set box [$iterm getBBox]
      if {[dict exists $moved_cells [$inst getName]] || [[$inst getMaster] isBlock] || [$box xMax] < [$strap xMin] || [$box xMin] > [$strap xMax] \
          || [$box yMax] < $y0 - $units || [$box yMin] > $y1 + $units} {
        continue
      }
      set clearance [expr {round($strap_clearance * $units)}]
      set left [expr {[$strap xMin] - $clearance - [$box xMax]}]
      set right [expr {[$strap xMax] + $clearance - [$box xMin]}]
      set shift [expr {abs($left) < abs($right) ? $left : $right}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      dict set moved_cells [$inst getName] $inst
      puts [format "repair: %s moved %.3f um off the %s strap at x = %.3f um" [$inst getName] \
        [expr {double($shift) / $units}] $supply [expr {double([$strap xMin]) / $units}]]
    }
  }
}

# Legal places for the resized and moved cells and the moved cells' neighbours,
# the rest held
set reach [expr {round($neighbour_reach * $units)}]
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $moved_cells [$inst getName]]} {
    continue
  }
  if {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  dict for {name moved} $moved_cells {
    set other [$moved getBBox]
    if {[$box xMax] > [$other xMin] - $reach && [$box xMin] < [$other xMax] + $reach \
        && [$box yMax] > [$other yMin] - $reach && [$box yMin] < [$other yMax] + $reach} {
      set near 1
    }
  }
  if {!$near} {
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

# Nets to route again: those on a resized or moved cell and those of each fault
set reroute [dict create]
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}

# Each fault's place, widened by repair_window um, is a window: a net with metal
# on any layer there stays free, so that the router sees it as a net of its own and
# may move it.
set repair_window 1.0
set margin [expr {round($repair_window * $units)}]
set windows {}
set fault_nets 0
foreach fault $faults {
  lassign $fault type sources x0 y0 x1 y1
  lappend windows [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  foreach source $sources {
    if {![regexp {^net:(.+)$} $source -> name]} {
      continue
    }
    set net [find_net $name]
    if {$net eq "NULL"} {
      fail "fault on an unknown net $name"
    }
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $reroute $name]} {
      dict set reroute $name $net
      incr fault_nets
    }
  }
}
puts "repair: [llength $windows] fault windows, [dict size $moved_cells] cells moved, [dict size $reroute] nets to route again ($fault_nets for rule faults)"
if {[dict size $reroute] == 0} {
  puts "repair: nothing to repair"
  write_db $::env(REPAIR_OUT)
  exit
}

# A net shorted to a supply net can have its global route under a strap of the
# same layer. A port 6 column net had its M7 guide in the GCell column that the
# M7 VSS strap at x = 33.6 um nearly fills, and the router ran it beside the strap
# in turns, crossing under it on M6 into the slice's VSS straps in every round.
# Such a guide moves one GCell off the strap, and a guide on the layer below joins
# each of its ends to the GCell that it left.
set tech [[ord::get_db] getTech]
set shifted_guides 0
set shorted [dict create]
foreach fault $faults {
  lassign $fault type sources
  if {![regexp {net:(VDD|VSS)( |$)} $sources -> supply]} {
    continue
  }
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ne $supply} {
      dict set shorted $name $supply
    }
  }
}
dict for {name supply} $shorted {
  set net [find_net $name]
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  set reach [[lindex $guides 0] getBox]
  foreach guide $guides {
    $reach merge [$guide getBox]
  }
  set straps {}
  foreach special_wire [[$block findNet $supply] getSWires] {
    foreach candidate [$special_wire getWires] {
      if {![$candidate isVia] && [$candidate xMax] > [$reach xMin] && [$candidate xMin] < [$reach xMax] \
          && [$candidate yMax] > [$reach yMin] && [$candidate yMin] < [$reach yMax]} {
        lappend straps [list [$candidate getTechLayer] [$candidate xMin] [$candidate yMin] [$candidate xMax] [$candidate yMax]]
      }
    }
  }
  foreach guide $guides {
    set layer [$guide getLayer]
    set box [$guide getBox]
    set upright [expr {[$box dy] > [$box dx]}]
    set strap ""
    foreach candidate $straps {
      lassign $candidate strap_layer x0 y0 x1 y1
      if {$strap_layer ne $layer} {
        continue
      }
      if {$upright} {
        set covered [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
        set along [expr {$y0 <= [$box yMin] && $y1 >= [$box yMax]}]
        set across [$box dx]
      } else {
        set covered [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
        set along [expr {$x0 <= [$box xMin] && $x1 >= [$box xMax]}]
        set across [$box dy]
      }
      if {$along && 2 * $covered > $across} {
        set strap $candidate
      }
    }
    if {$strap eq ""} {
      continue
    }

    # Away from the strap's centre, by one GCell
    if {$upright} {
      set step [expr {[lindex $strap 1] + [lindex $strap 3] > 2 * [$box xCenter] ? -[$box dx] : [$box dx]}]
      set moved [odb::new_Rect [expr {[$box xMin] + $step}] [$box yMin] [expr {[$box xMax] + $step}] [$box yMax]]
      set size [$box dx]
      set ends [list [list [$box yMin] [expr {[$box yMin] + $size}]] [list [expr {[$box yMax] - $size}] [$box yMax]]]
    } else {
      set step [expr {[lindex $strap 2] + [lindex $strap 4] > 2 * [$box yCenter] ? -[$box dy] : [$box dy]}]
      set moved [odb::new_Rect [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
      set size [$box dy]
      set ends [list [list [$box xMin] [expr {[$box xMin] + $size}]] [list [expr {[$box xMax] - $size}] [$box xMax]]]
    }
    set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $layer $layer $moved 0
    foreach end $ends {
      lassign $end low high
      if {$upright} {
        set joint [odb::new_Rect [expr {min([$box xMin], [$moved xMin])}] $low [expr {max([$box xMax], [$moved xMax])}] $high]
      } else {
        set joint [odb::new_Rect $low [expr {min([$box yMin], [$moved yMin])}] $high [expr {max([$box yMax], [$moved yMax])}]]
      }
      odb::dbGuide_create $net $below $below $joint 0
    }
    puts [format "repair: %s guide on %s moved %.3f um off the %s strap at %.3f um" $name [$layer getName] \
      [expr {double($step) / $units}] $supply [expr {double($upright ? [lindex $strap 1] : [lindex $strap 2]) / $units}]]
    incr shifted_guides
  }
}
puts "repair: $shifted_guides guides moved off supply straps"

# The nets keep their guides and lose their wires
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Hold every other routed net as the ECO step does, but for those in a window or
# beside a resized cell
set eco_window_margin 0.3
set eco_route_iterations 10
set margin [expr {round($eco_window_margin * $units)}]
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

# The router checks no end-of-line rule against a held net, and in a first version
# of this step the long command_data nets, routed again, broke end-of-line and
# corner rules against held nets away from the faults. So every net with metal
# within a square of each guide of a net routed again, or in a window, stays free.
foreach window $windows {
  mark_box {*}$window
}
dict for {name net} $reroute {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    mark_box [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}
puts "repair route: [array size ::marked] squares of $mark_size um marked"
set ::held [dict create]
set free [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute [$net getName]]} {
    continue
  }
  if {![hold_net $net marked]} {
    dict set free [$net getName] [wire_signature $net]
  }
}
puts "repair route: [dict size $::held] routed nets held, [dict size $free] near the changes free"

set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock milliseconds]
detailed_route \
  -droute_end_iter $eco_route_iterations \
  -output_drc $report_dir/repair_drc.rpt \
  -verbose 1
set route_minutes [expr {([clock milliseconds] - $start) / 60000.0}]
dict for {name entry} $::held {
  release_net [$block findNet $name]
}

set moved 0
dict for {name signature} $free {
  if {[wire_signature [$block findNet $name]] ne $signature} {
    incr moved
  }
}
set open 0
dict for {name net} $reroute {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
set violations [llength [regexp -all -inline -line {^\s*violation type:} [read_file $report_dir/repair_drc.rpt]]]
puts [format "repair route: %d nets routed again and %d free nets changed by the router, %.1f min with %d threads, %d router violations" \
  [dict size $reroute] $moved $route_minutes $threads $violations]

write_db $::env(REPAIR_OUT)

if {$open > 0} {
  fail "$open nets routed again are still open"
}
