# Late change on the base revision's routed slice database

source flow/scripts/load.tcl

set step $::env(LATE_CHANGE_STEP)
set cone_file $out_dir/late_change_cone.tcl

# Registers whose next state the late change alters: the probe results that the way
# compare feeds. Flops that the base lacks are added to them.
set changed_registers {probe_hit$_SDFFE_PN0P_ probe_way[0]$_SDFFE_PN0P_ probe_way[1]$_SDFFE_PN0P_ probe_len$_DFF_P_}
set new_prefix late_change

proc is_register {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Names as the netlist writes them, without the reader's escapes, and instances by them
proc plain {name} {
  return [string map {\\ {}} $name]
}
proc index_instances {block} {
  set ::instances [dict create]
  foreach inst [$block getInsts] {
    dict set ::instances [plain [$inst getName]] $inst
  }
}
proc find_inst {name} {
  if {[dict exists $::instances $name]} {
    return [dict get $::instances $name]
  }
  return NULL
}

# Where a net of the cone comes from, as a key that both netlists resolve: a port, a
# flop's or macro's output pin, or a net inside the cone
proc source_key {net cone_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master]} {
      return [list pin [plain [$inst getName]] [[$iterm getMTerm] getName]]
    }
    return [list cone $cone_name]
  }
  return [list undriven [$net getName]]
}

if {$step eq "cone"} {

  # Changed registers' fan-in cones in the late change's netlist, up to ports,
  # flops and macros
  read_physical_views
  read_verilog $::env(LATE_CHANGE_NETLIST)
  link_design $design
  set block [ord::get_db_block]
  index_instances $block

  set base_flops [dict create]
  foreach line [split [read_file $::env(LATE_CHANGE_BASE_CHAINS)] \n] {
    if {[regexp {^\s*[0-9]+\s+[0-9]+\s+(\S+)\s*$} $line -> name]} {
      dict set base_flops $name 1
    }
  }
  if {[dict size $base_flops] == 0} {
    fail "no flop in the base scan chains"
  }

  set registers {}
  set new_flops {}
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![is_register [$inst getMaster]]} {
      continue
    }
    if {![dict exists $base_flops $name]} {
      lappend new_flops $inst
      lappend registers $inst
    } elseif {$name in $changed_registers} {
      lappend registers $inst
    }
  }
  foreach name $changed_registers {
    if {[find_inst $name] eq "NULL"} {
      fail "no register $name in the late change's netlist"
    }
  }

  set cone [dict create]
  set nets [dict create]
  set pending {}
  foreach inst $registers {
    lappend pending [[$inst findITerm D] getNet]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    set key [source_key $net [$net getName]]
    dict set nets [$net getName] $key
    if {[lindex $key 0] ne "cone"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone [$inst getName]]} {
        continue
      }
      set pins {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
          continue
        }
        lappend pins [[$pin getMTerm] getName] [$pin_net getName]
        if {[$pin isOutputSignal]} {
          dict set nets [$pin_net getName] [list cone [$pin_net getName]]
        } else {
          lappend pending $pin_net
        }
      }
      dict set cone [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
  }

  # Flops that the base lacks, with the flops that share their clock net
  set flops {}
  foreach inst $new_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set neighbours {}
    foreach iterm [$clock_net getITerms] {
      set other [$iterm getInst]
      if {$other ne $inst && [is_register [$other getMaster]] && [dict exists $base_flops [plain [$other getName]]]} {
        lappend neighbours [plain [$other getName]]
      }
    }
    set loads {}
    set output_net [[$inst findITerm QN] getNet]
    if {$output_net ne "NULL"} {
      foreach bterm [$output_net getBTerms] {
        lappend loads [list port [$bterm getName]]
      }
    }
    lappend flops [list [plain [$inst getName]] [[$inst getMaster] getName] \
      [[[$inst findITerm D] getNet] getName] \
      [expr {$output_net eq "NULL" ? "" : [$output_net getName]}] $neighbours $loads]
  }

  set inputs {}
  foreach inst $registers {
    lappend inputs [plain [$inst getName]] [[[$inst findITerm D] getNet] getName]
  }
  set file [open $cone_file w]
  puts $file [list set cone $cone]
  puts $file [list set cone_nets $nets]
  puts $file [list set register_inputs $inputs]
  puts $file [list set new_flops $flops]
  close $file
  puts "late change cone: [dict size $cone] cells, [llength $registers] registers, [llength $new_flops] new flops"
  exit
}

# The base's routed database, its parasitics and constraints
read_stage $::env(LATE_CHANGE_BASE_DB)
foreach scene [dict keys $corners] {
  read_spef -corner $scene $::env(LATE_CHANGE_BASE_SPEF)
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
index_instances $block
source $cone_file

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
report_stage_timing late_change_before

global_route -start_incremental -infinite_cap -allow_congestion

# Nets of the cone: a base net for each port, flop or macro pin, a new net inside
set nets [dict create]
set counter 0
set changed_nets [dict create]
dict for {name key} $cone_nets {
  switch [lindex $key 0] {
    port {
      set bterm [$block findBTerm [lindex $key 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port [lindex $key 1] in the base"
      }
      dict set nets $name [$bterm getNet]
    }
    pin {
      lassign $key kind inst_name pin_name
      set inst [find_inst $inst_name]
      if {$inst eq "NULL"} {
        dict set nets $name pending:$inst_name/$pin_name
        continue
      }
      set iterm [$inst findITerm $pin_name]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block ${new_prefix}_net_[incr counter]]
      }
      dict set nets $name [$iterm getNet]
    }
    cone {
      dict set nets $name [odb::dbNet_create $block ${new_prefix}_net_[incr counter]]
    }
    default {
      fail "cone net $name has no driver"
    }
  }
}

# Flops that the base lacks, as scan flops
set scan_enable [$block findNet scan_en]
set added_flops {}
foreach flop $new_flops {
  lassign $flop name master_name input output neighbours loads
  regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} scan_name
  set master [$db findMaster $scan_name]
  if {$master eq "NULL"} {
    fail "no scan twin $scan_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set ::instances $name $inst
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm D] connect [dict get $nets $input]
  if {$output ne ""} {
    if {![dict exists $nets $output]} {
      dict set nets $output [odb::dbNet_create $block ${new_prefix}_net_[incr counter]]
    }
    [$inst findITerm QN] connect [dict get $nets $output]
  }
  foreach load $loads {
    set bterm [$block findBTerm [lindex $load 1]]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect [[$inst findITerm QN] getNet]
    dict set changed_nets [$old getName] $old
  }
  lappend added_flops [list $inst $neighbours]
}
dict for {name net} $nets {
  if {[string match pending:* $net]} {
    lassign [split [string range $net 8 end] /] inst_name pin_name
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
      fail "no driver $inst_name of cone net $name"
    }
    dict set nets $name [[$inst findITerm $pin_name] getNet]
  }
}

# Changed registers take their new inputs
set old_inputs {}
foreach {name net_name} $register_inputs {
  set inst [find_inst $name]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_inputs $old
    dict set changed_nets [$old getName] $old
  }
  $iterm connect [dict get $nets $net_name]
}

# Dead gates: cells whose outputs drive nothing, back from the old inputs
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
set dead [dict create]
set pending $old_inputs
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[has_load $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_load [$output getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
        continue
      }
      $pin disconnect
      dict set changed_nets [$pin_net getName] $pin_net
      lappend pending $pin_net
    }
    dict lappend dead [$master getName] $inst
  }
}

# Cone cells, named after the late change. Dead gates of the same master were tried
# in their places instead of new cells, but their wires to the new neighbours cost
# 290 ps of setup at the changed registers.
set added {}
dict for {name cell} $cone {
  lassign $cell master_name pins
  set inst [odb::dbInst_create $block [$db findMaster $master_name] ${new_prefix}_[incr counter]]
  foreach {pin net_name} $pins {
    set net [dict get $nets $net_name]
    [$inst findITerm $pin] connect $net
    dict set changed_nets [$net getName] $net
  }
  lappend added $inst
}
set removed {}
dict for {master_name insts} $dead {
  foreach inst $insts {
    lappend removed [plain [$inst getName]]
    odb::dbInst_destroy $inst
  }
}
puts "late change: [llength $added] cells added, [llength $removed] removed"

# New cells start where their placed neighbours pull them, then are legalized with
# every base cell locked
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_insts $added
foreach flop $added_flops {
  lappend new_insts [lindex $flop 0]
}
set placed_points {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] isPlaced] && [lsearch -exact $new_insts [$other getInst]] < 0} {
        lappend placed_points [pin_point $other]
      }
    }
  }
}
set sum_x 0
set sum_y 0
foreach point $placed_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set start_x [expr {$sum_x / max(1, [llength $placed_points])}]
set start_y [expr {$sum_y / max(1, [llength $placed_points])}]
foreach inst $new_insts {
  $inst setLocation $start_x $start_y
  $inst setPlacementStatus PLACED
}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_point $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set box [$inst getBBox]
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2)}] \
        [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2)}]
    }
  }
}

# New flops join the clock leaf of their nearest neighbour on the same clock
foreach flop $added_flops {
  lassign $flop inst neighbours
  lassign [pin_point [$inst findITerm D]] x y
  set best ""
  set best_distance 1e18
  foreach name $neighbours {
    set other [find_inst $name]
    if {$other eq "NULL"} {
      continue
    }
    lassign [pin_point [$other findITerm CLK]] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "[$inst getName] has no base flop on its clock"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  dict set changed_nets [[[$best findITerm CLK] getNet] getName] [[$best findITerm CLK] getNet]
  puts "late change: [$inst getName] on the clock leaf of [$best getName]"
}

# New flops join the chain of their nearest base flop, next to it, and never at
# a chain's end, so that the base flops keep their order and the ports their ends
proc chain_input_net {inst} {
  return [[$inst findITerm SI] getNet]
}
set insertions {}
set chain_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend chain_flops $inst
  }
}
foreach flop $added_flops {
  set inst [lindex $flop 0]
  lassign [pin_point $inst] x y
  set best ""
  set best_distance 1e18
  foreach other $chain_flops {
    lassign [pin_point $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set output [[$best findITerm QN] getNet]
  set at_end [expr {[llength [$output getBTerms]] > 0}]
  if {!$at_end} {

    # After the neighbour: its chain successors move to the new flop's output
    [$inst findITerm SI] connect $output
    lappend insertions [list [plain [$inst getName]] after [plain [$best getName]]]
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect [[$inst findITerm QN] getNet]
      }
    }
  } else {

    # Before the chain's last flop
    set input [chain_input_net $best]
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $input
    lappend insertions [list [plain [$inst getName]] before [plain [$best getName]]]
    dict set changed_nets [$input getName] $input
  }
  dict set changed_nets [$output getName] $output
  puts "late change: [$inst getName] joins the chain next to [$best getName]"
}

set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Paths into the changed registers, on placement estimates. Repair may resize only
# the new cells, and the buffers that it adds take the late change's names.
estimate_parasitics -placement
set endpoints {}
foreach {name net_name} $register_inputs {
  lappend endpoints [get_pins "[[find_inst $name] getName]/D"]
}
proc endpoint_slacks {endpoints} {
  set slacks {}
  foreach delay {max min} scene {slow fast} {
    set worst 1e9
    foreach path [find_timing_paths -to $endpoints -path_delay $delay -scenes $scene] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    lappend slacks $worst
  }
  return $slacks
}
lassign [endpoint_slacks $endpoints] setup hold
puts [format "late change placed: setup %.1f ps, hold %.1f ps at the changed registers" $setup $hold]
if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![dict exists $is_new $name]} {
      $inst rename ${new_prefix}_[incr counter]
      dict set is_new [$inst getName] 1
      lappend new_insts $inst
    }
  }
  unset_dont_touch [get_cells *]
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
  lassign [endpoint_slacks $endpoints] setup hold
  puts [format "late change repaired: setup %.1f ps, hold %.1f ps at the changed registers" $setup $hold]
}

# Wires of every net whose pins changed are routed again
set touched $changed_nets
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
foreach net $old_inputs {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The new cells sit in the channel beside the dictionary's pins, where the base's
# global route already runs near its limit. There the incremental router's maze
# iterations ran for over 30 minutes, also when bounded to 5, so it routes with
# unbounded capacity and leaves the crowding to the detailed router.
global_route -end_incremental -infinite_cap -allow_congestion

# Nets that the swept cells left empty
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}

# Scan order: the base's chains with the new flops beside their neighbours
set header {}
set chains [dict create]
foreach line [split [read_file $::env(LATE_CHANGE_BASE_CHAINS)] \n] {
  if {[string match #* $line]} {
    lappend header $line
  } elseif {[regexp {^\s*([0-9]+)\s+[0-9]+\s+(\S+)\s*$} $line -> chain name]} {
    dict lappend chains $chain $name
  }
}
foreach insertion $insertions {
  lassign $insertion name side neighbour
  dict for {chain members} $chains {
    set position [lsearch -exact $members $neighbour]
    if {$position >= 0} {
      if {$side eq "after"} {
        incr position
      }
      dict set chains $chain [linsert $members $position $name]
      break
    }
  }
}
set file [open $out_dir/scan_chains.txt w]
puts $file [join $header \n]
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $file "$chain [incr position] $name"
  }
}
close $file

# The router's iterations, which a trial run may bound
set late_change_route_iterations $route_end_iteration
if {[info exists ::env(LATE_CHANGE_ROUTE_ITERATIONS)]} {
  set late_change_route_iterations $::env(LATE_CHANGE_ROUTE_ITERATIONS)
}
set route_start [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -droute_end_iter $late_change_route_iterations \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
set route_seconds [expr {[clock seconds] - $route_start}]
set route_violations [llength [regexp -all -inline -line {^\s*violation type:} [read_file $report_dir/eco_drc.rpt]]]

set summary {}
lappend summary "cells added: [llength $new_insts] ([llength $added_flops] flops)"
lappend summary "cells removed: [llength $removed]"
lappend summary "cells moved: $moved"
lappend summary "nets routed again: [dict size $touched]"
lappend summary "detailed route: $route_seconds s, $route_violations violations"
set file [open $report_dir/late_change_summary.txt w]
puts $file [join $summary \n]
close $file
set file [open $report_dir/late_change_removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts [join $summary \n]
if {$route_violations > 0} {
  write_db $out_dir/5_3_late_change_violations.odb
  fail "the late change's route left $route_violations violations, listed in $report_dir/eco_drc.rpt; the database is 5_3_late_change_violations.odb"
}

write_db $out_dir/5_3_eco.odb
