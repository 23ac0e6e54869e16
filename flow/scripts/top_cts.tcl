source flow/scripts/load.tcl

read_timing_views
read_db $out_dir/3_place.odb
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc dbu {microns} {
  return [expr {round($microns * $::units)}]
}

# Slices' clock pins off the tree builder, which would put them on a macro tree
# of its own and balance it coarsely against the registers
set slice_view [$db findMaster $slice_master]
set slice_pins {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_view} {
    set pin [$inst findITerm $slice_clock_pin]
    if {[$pin getNet] eq "NULL"} {
      fail "[$inst getName] has no clock"
    }
    lappend slice_pins $pin
  }
}
if {[llength $slice_pins] != $slice_count} {
  fail "[llength $slice_pins] slice clock pins found, $slice_count planned"
}
set clock_port_net [[$block findBTerm $clock_port] getNet]
foreach pin $slice_pins {
  $pin disconnect
}

# Column launch registers off the tree builder. They get trees of their own, clocked
# earlier than the other registers by link_skew_step ps for each slice that their
# net passes (useful skew).
set link_groups [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $link_register_pattern $name -> port] && $port * $link_skew_step > 0} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    dict lappend link_groups $port $pin
  }
}
puts "column launch registers: [llength [concat {*}[dict values $link_groups]]] on [dict size $link_groups] trees of their own"

# Register tree of the top logic in the south strip
# While clk_ctrl is defined at its gate's output, the tree builder finds no clk_core
# path to the registers behind the gate (CTS-0179) and balances them by delaying the
# gate's input, by 1.3 ns in a trial. The generated clocks are left out for the tree
# and come back with the SDC after it.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
set register_roots [$clock_port_net getITerms]
puts "register tree: the clock port drives [llength $register_roots] cells"

# Column trunk
# The trunk runs up the east margin beside the column and ends in a binary tree whose
# nodes lie at the mean height of the slice pins that they serve. Every slice pin is
# then the same length of wire and the same number of buffers from the port. Each
# slice pin has a driver in the margin level with it and a leaf buffer in the
# channel just above it, so that no buffer drives more than about 150 um and the pin
# sees a short wire and a sharp edge. With the leaf driven straight from the last
# node, that node's 290 um net slewed 612 ps at SS on global routes.
set east_left [expr {[[[[lindex $slice_pins 0] getInst] getBBox] xMax] + [dbu $macro_halo_x]}]
set trunk_x [expr {([[$block getCoreArea] xMax] + $east_left) / 2}]
set pin_places {}
foreach pin $slice_pins {
  lassign [$pin getAvgXY] found x y
  lappend pin_places [list $y $pin $x]
}
set pin_places [lsort -integer -index 0 $pin_places]

set trunk_count 0
proc trunk_buffer {input_net x y} {
  set name clkbuf_column_$::trunk_count
  set inst [odb::dbInst_create $::block [$::db findMaster $::trunk_buffer_cell] $name]
  set net [odb::dbNet_create $::block clknet_column_$::trunk_count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  incr ::trunk_count
  return $net
}

proc column_tree {input_net places} {
  set sum 0
  foreach place $places {
    incr sum [lindex $place 0]
  }
  set y [expr {$sum / [llength $places]}]
  if {[llength $places] == 1} {
    lassign [lindex $places 0] y pin x
    set net [trunk_buffer $input_net $::trunk_x $y]
    set net [trunk_buffer $net $x [expr {$y + [dbu $::leaf_offset]}]]
    $pin connect $net
    return $net
  }
  set net [trunk_buffer $input_net $::trunk_x $y]
  set half [expr {[llength $places] / 2}]
  column_tree $net [lrange $places 0 [expr {$half - 1}]]
  column_tree $net [lrange $places $half end]
  return $net
}

# Spine from the clock port to the tree's root, in segments of at most trunk_segment um
set port_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set net [trunk_buffer $clock_port_net $trunk_x $port_y]
set root_y [expr {([lindex $pin_places 0 0] + [lindex $pin_places end 0]) / 2}]
set segments [expr {int(ceil(abs(double($root_y - $port_y)) / [dbu $trunk_segment]))}]
set rise [expr {double($root_y - $port_y) / max($segments, 1)}]
for {set segment 1} {$segment < $segments} {incr segment} {
  set net [trunk_buffer $net $trunk_x [expr {round($port_y + $segment * $rise)}]]
}
set root_net [column_tree $net $pin_places]

# The register tree hangs on the column tree's root too, so that the spine is common
# to the top's registers and the slices' and its variation cancels
set roots_y [lindex [[[lindex $register_roots 0] getInst] getLocation] 1]
set return_rise [expr {double($root_y - $roots_y) / $return_buffers}]
set net $root_net
for {set stage 1} {$stage <= $return_buffers} {incr stage} {
  set net [trunk_buffer $net $trunk_x [expr {round($root_y - $stage * $return_rise)}]]
}
$net rename clknet_register_root
foreach iterm $register_roots {
  $iterm disconnect
  $iterm connect $net
}
puts "column trunk: $trunk_count buffers of $trunk_buffer_cell"

# Arrivals at one corner in ps: the top registers' mean, and each slice pin
proc clock_mean {clock scene} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [expr {1e12 * [dict get $corners $scene]}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
proc top_arrivals {scene {skip {}}} {
  sta::worst_slack_cmd max
  set flops [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set times {}
  dict for {pin corners} $flops {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $skip "[$inst getName]/CLK"]} {
      lappend times [expr {1e12 * [dict get $corners $scene]}]
    }
  }
  set pins {}
  foreach pin $::slice_pins {
    set sta_pin [get_pins [get_name [get_cells [[$pin getInst] getName]]]/$::slice_clock_pin]
    set arrival [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
    lappend pins [expr {1e12 * [dict get $arrival clk_core $scene]}]
  }
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $pins]
}

# Trees of the column launch registers: a root at the group's centre and a leaf for
# each run of up to link_cluster_size registers along the strip, fed from the register
# tree's root net. They hang there before the register tree is matched to the slices,
# since their roots load that net: hung after it, they made the register tree 24 ps
# late at SS, and 49 ps late on global routes.
proc centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc clock_cell {master_name name input_net x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}
# The roots stand link_root_spacing um apart along the strip, each with its chain of
# delay stages beside it. At their groups' centres the roots of ports 4 to 7 lay
# within 6 um, and the static drop under them reached 2.71% of VSS against 2%.
set link_root_spacing 20.0
set register_root [$block findNet clknet_register_root]
set link_roots [dict create]
set link_ports [lsort -integer [dict keys $link_groups]]
dict for {port pins} $link_groups {
  lassign [centre $pins] x y
  set rank [lsearch $link_ports $port]
  set x [expr {round($x + ($rank - ([llength $link_ports] - 1) / 2.0) * [dbu $link_root_spacing])}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [dbu 10]))}]
  set root_net [clock_cell $trunk_buffer_cell clkbuf_link_$port $register_root $x $y]
  dict set link_roots $port [[$root_net getFirstOutput] getInst]
  set placed {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    lappend placed [list $pin $pin_x]
  }
  set clusters {}
  set cluster {}
  set last_x ""
  foreach entry [lsort -integer -index 1 $placed] {
    lassign $entry pin pin_x
    if {[llength $cluster] >= $link_cluster_size || ($last_x ne "" && $pin_x - $last_x > [dbu $link_cluster_gap])} {
      lappend clusters $cluster
      set cluster {}
    }
    lappend cluster $pin
    set last_x $pin_x
  }
  lappend clusters $cluster
  set leaf 0
  foreach cluster $clusters {
    lassign [centre $cluster] x y
    set net [clock_cell $link_leaf_cell clkbuf_link_${port}_$leaf $root_net $x $y]
    foreach pin $cluster {
      $pin connect $net
    }
    incr leaf
  }
  puts "column launch registers of port $port: [llength $pins] on $leaf leaves"
}
detailed_placement

# Top registers after the slices' own registers
# The slice's views give its registers' mean arrival behind its clock pin at each
# corner. The top's register tree is delayed by a chain of buffers at its root until
# its mean at SS, the column launch registers aside, matches the slices' registers.
set link_pins [dict create]
dict for {port pins} $link_groups {
  foreach pin $pins {
    dict set link_pins "[[$pin getInst] getName]/CLK" 1
  }
}
detailed_placement
set_propagated_clock [all_clocks]
set slice_insertion [string trim [read_file $slice_views/${slice_master}_slow.insertion]]
set chain 0
while {1} {
  estimate_parasitics -placement
  lassign [top_arrivals slow $link_pins] top_mean pins
  set slice_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $slice_insertion}]
  set lag [expr {$slice_mean - $top_mean}]
  puts [format "register tree after %d delay buffers: top registers %.1f ps, slice registers %.1f ps at SS" \
    $chain $top_mean $slice_mean]
  if {$lag < $delay_step / 2 || $chain >= $delay_chain_limit} {
    break
  }
  set root_pins {}
  foreach iterm $register_roots {
    lappend root_pins [get_pins [get_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
  }
  lassign [[[lindex $register_roots 0] getInst] getLocation] x y
  insert_buffer -buffer_cell $delay_buffer -load_pins $root_pins \
    -location [list [microns $x] [microns $y]] \
    -buffer_name clkbuf_delay_$chain -net_name clknet_delay_$chain
  set chain_head [[[lindex $register_roots 0] getNet] getFirstOutput]
  [$chain_head getNet] setSigType CLOCK
  set register_roots [list [[$chain_head getInst] findITerm A]]
  incr chain
  detailed_placement
}
if {$lag >= $delay_step / 2} {
  fail [format "the register tree is still %.1f ps ahead of the slices after %d delay buffers" $lag $chain]
}
set spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]
puts [format "slice clock pins at SS: %.1f to %.1f ps, spread %.1f ps" \
  [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] $spread]

# Clock arrivals at the registers' clock pins, by the database's names. The timer's
# names of bus registers differ from the database's in their escapes.
proc register_latencies {scene} {
  sta::worst_slack_cmd max
  set latencies [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    dict set latencies "[$inst getName]/[get_property $pin lib_pin_name]" [expr {1e12 * [dict get $corners $scene]}]
  }
  return $latencies
}

proc group_means {scene} {
  set latencies [register_latencies $scene]
  set means [dict create]
  dict for {port pins} $::link_groups {
    set times {}
    foreach pin $pins {
      lappend times [dict get $latencies "[[$pin getInst] getName]/CLK"]
    }
    dict set means $port [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}
set top_target $top_mean
set link_stages [dict create]
foreach port [dict keys $link_groups] {
  dict set link_stages $port 0
}
while {[dict size $link_groups] > 0} {
  estimate_parasitics -placement
  set means [group_means slow]
  set added 0
  dict for {port mean} $means {
    set target [expr {$top_target - $port * $link_skew_step}]
    set lag [expr {$target - $mean}]
    set stages [expr {$lag < $delay_step / 2 ? 0 : max(1, int($lag / $delay_step / 2))}]
    if {[dict get $link_stages $port] + $stages > $delay_chain_limit} {
      set stages [expr {$delay_chain_limit - [dict get $link_stages $port]}]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set root [dict get $link_roots $port]
      set root_pin [get_pins [get_name [get_cells [$root getName]]]/A]
      lassign [$root getLocation] x y
      set count [dict get $link_stages $port]
      insert_buffer -buffer_cell $delay_buffer -load_pins [list $root_pin] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name clkbuf_link_${port}_delay_$count -net_name clknet_link_${port}_delay_$count
      [[$root findITerm A] getNet] setSigType CLOCK
      dict set link_stages $port [incr count]
      dict set link_roots $port [[[[$root findITerm A] getNet] getFirstOutput] getInst]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  detailed_placement
}
set means [group_means slow]
dict for {port mean} $means {
  puts [format "column launch registers of port %d: %.1f ps at SS, %.1f ps ahead of the register tree, %d delay buffers" \
    $port $mean [expr {$top_target - $mean}] [dict get $link_stages $port]]
}

# Port registers near the mean arrival. The port budgets count from the mean of
# their clock, so a register on a port path more than port_skew_target from it at SS
# moves to the leaf within port_skew_reach whose sinks lie nearest that mean, as in
# the slice. The generated clock is not yet defined here, so a register and its new
# leaf must lie behind the same clock gate, and the mean is taken behind that gate.
# A first version let control registers move onto core leaves past the gate.
proc gate_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
estimate_parasitics -placement
set latencies [register_latencies slow]
set link_pins [dict create]
dict for {port pins} $link_groups {
  foreach pin $pins {
    dict set link_pins "[[$pin getInst] getName]/CLK" 1
  }
}
set leaves [dict create]
set gate_times [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set times {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [dict exists $latencies $name]} {
      lappend times [dict get $latencies $name]
    }
  }
  if {[llength $times] > 0} {
    set gate [gate_of $net]
    dict lappend gate_times $gate {*}$times
    if {![string match clknet_link* [$net getName]]} {
      lassign [[$net getFirstOutput] getAvgXY] found x y
      dict set leaves $net [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $x $y $gate]
    }
  }
}
set gate_means [dict create]
dict for {gate times} $gate_times {
  dict set gate_means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set port_flops [dict create]
# Scan ports count only in mode shift, whose 10 ns period leaves 500 ps of skew.
# The column launch registers stay on their own trees, though a scan chain may
# begin or end at one of them.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_name $port] in $static_test_ports || [string match scan_* [get_name $port]]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] \
        && ![dict exists $link_pins "[$inst getName]/CLK"]} {
      dict set port_flops [$inst getName] $inst
    }
  }
}

set moved 0
dict for {name inst} $port_flops {
  set clock_pin [$inst findITerm CLK]
  if {![dict exists $latencies $name/CLK]} {
    continue
  }
  set gate [gate_of [$clock_pin getNet]]
  set mean [dict get $gate_means $gate]
  set offset [expr {abs([dict get $latencies $name/CLK] - $mean)}]
  if {$offset <= $port_skew_target} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  set best_offset $offset
  dict for {net leaf} $leaves {
    lassign $leaf arrival leaf_x leaf_y leaf_gate
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_gate eq $gate && $distance <= [dbu $port_skew_reach] && abs($arrival - $mean) < $best_offset} {
      set best $net
      set best_offset [expr {abs($arrival - $mean)}]
    }
  }
  if {$best ne ""} {
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "clock tree: %s moved from %.1f to about %.1f ps off the mean behind %s at SS" $name $offset $best_offset $gate]
  }
}
puts "clock tree: [dict size $port_flops] port registers, $moved moved to another leaf"
detailed_placement

# Capture registers of the slices' stat_ and probe_ outputs. Such a net from slice k
# runs through k + 1 column segments to the strip, and an early capture clock costs
# the path in full: the worst path of the last routed top ended at a counter register
# clocked 21 ps before the top registers' mean on extracted parasitics (-63.9 ps at
# SS). Each leaf's group of them gets delay stages until it is clocked
# capture_lateness ps after the mean. The paths that they launch into the counters
# had more than 80 ps to spare.
set capture_lateness 40.0
set capture_stage_limit 6
estimate_parasitics -placement
set latencies [register_latencies slow]
set capture_groups [dict create]
foreach pin [get_fanout -from [get_pins {u_slice_*/stat_* u_slice_*/probe_*}] -endpoints_only -flat] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] \
      || [dict exists $link_pins "[$inst getName]/CLK"] || ![dict exists $latencies "[$inst getName]/CLK"]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  dict set capture_groups [$net getName] [$inst getName] $clock_pin
}
set capture_count 0
set capture_stages 0
set group_index 0
dict for {net_name members} $capture_groups {
  set times {}
  set pins {}
  dict for {name clock_pin} $members {
    lappend times [dict get $latencies $name/CLK]
    lappend pins [get_pins [get_name [get_cells [[$clock_pin getInst] getName]]]/CLK]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set gate [gate_of [$block findNet $net_name]]
  set lag [expr {[dict get $gate_means $gate] + $capture_lateness - $mean}]
  set stages [expr {min($capture_stage_limit, max(0, int(round($lag / $delay_step))))}]
  lassign [centre [dict values $members]] x y
  set head [lindex [dict values $members] 0]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $pins \
      -location [list [microns $x] [microns $y]] \
      -buffer_name clkbuf_capture_${group_index}_$stage -net_name clknet_capture_${group_index}_$stage
    set stage_net [$head getNet]
    $stage_net setSigType CLOCK
    set buffer [[$stage_net getFirstOutput] getInst]
    set head [$buffer findITerm A]
    set pins [list [get_pins [get_name [get_cells [$buffer getName]]]/A]]
    incr capture_stages
  }
  incr capture_count [dict size $members]
  puts [format "capture registers on %s: %d at %.1f ps, %.1f ps from the target, %d delay stages" \
    $net_name [dict size $members] $mean $lag $stages]
  incr group_index
}
puts "clock tree: $capture_count capture registers of the slices' outputs on [dict size $capture_groups] leaves, $capture_stages delay stages"
detailed_placement

# Port budgets follow the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $sdc_file
flow_exceptions

# Timing repair with margins for routing. Hold is repaired next, in sessions of
# its own (flow/scripts/top_hold.tcl).
estimate_parasitics -placement
unset_case_analysis [get_ports $static_test_ports]
repair_design -max_utilization $max_utilization -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc $sdc_file
flow_exceptions
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -max_utilization $max_utilization

detailed_placement
check_placement -verbose
global_connect

# Reports with the SDC as written
read_sdc $sdc_file
estimate_parasitics -placement
set summary {}
foreach scene [dict keys $corners] {
  lassign [top_arrivals $scene] top_mean pins
  lappend summary [format "clock at %s: top registers mean %.1f ps (clk_ctrl %.1f ps), slice pins %.1f to %.1f ps" \
    $scene $top_mean [clock_mean clk_ctrl $scene] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
}
lappend summary "column trunk: $trunk_count buffers, register tree delayed by $chain buffers"
lappend summary {*}[report_stage_timing cts]
set summary_file [open $report_dir/cts_summary.txt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

write_db $out_dir/4_1_tree.odb
