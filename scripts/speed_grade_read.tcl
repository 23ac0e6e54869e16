# Timing of the routed layout at another core period, by path class. Run from the project
# root, the slice and the top in openroad, flat timing in sta, the slow corner first:
#   SPEED_LEVEL=slice SPEED_CORNER=slow SPEED_PERIOD=769.23 SPEED_OUT=build/speed_grade openroad -no_init -threads 1 -exit scripts/speed_grade_read.tcl
#   SPEED_LEVEL=flat SPEED_CORNER=fast SPEED_PERIOD=769.23 SPEED_OUT=build/speed_grade sta -no_init -threads 1 -exit scripts/speed_grade_read.tcl

proc stop {message} {
  puts "FAIL speed grade read: $message"
  exit 1
}

set level $::env(SPEED_LEVEL)
if {$level ni {slice top flat}} {
  stop "unknown level $level"
}
set corner slow
if {[info exists ::env(SPEED_CORNER)]} {
  set corner $::env(SPEED_CORNER)
}
if {$corner ni {slow fast typical}} {
  stop "unknown corner $corner"
}
set period 769.23
if {[info exists ::env(SPEED_PERIOD)]} {
  set period $::env(SPEED_PERIOD)
}
set build build
if {[info exists ::env(SPEED_BUILD)]} {
  set build $::env(SPEED_BUILD)
}
set run_name ${level}_${corner}_$period
set out_dir $::env(SPEED_OUT)/$run_name
file mkdir $out_dir

if {$level eq "slice"} {
  source flow/settings.tcl
  set clock_port clk
} else {
  source flow/top_settings.tcl
}
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
if {$level ne "flat" && [info commands read_db] eq ""} {
  stop "level $level reads the routed database: run it in openroad"
}
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# Constraints: a copy of the functional SDC with the core period changed. clk_ctrl is
# generated from clk_core by edges, so it follows at twice the period. Port delays stay
# in ps, including the budgets that the SDC derives as half of 833.33 ps.
set file [open constraints/$design.func.sdc]
set sdc_text [read $file]
close $file
set changes [regsub {(create_clock -name clk_core -period )833\.33 } $sdc_text "\\1$period " sdc_text]
if {$changes != 1} {
  stop "constraints/$design.func.sdc: $changes clk_core periods of 833.33 found, 1 expected"
}
set sdc_file $out_dir/$design.func.sdc
set file [open $sdc_file w]
puts -nonewline $file $sdc_text
close $file

# Libraries, the layout and its parasitics, read as sign-off reads them for one corner
set libraries [kit_libraries $kit_corner]
if {$level eq "top"} {
  lappend libraries {*}[block_libraries $corner]
}
if {$level eq "flat"} {
  foreach master {fakeram7_256x32 fakeram7_64x256 fakeram_256x64} {
    lappend libraries $lib_dir/$master.lib
  }
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "no Liberty file $library"
  }
  read_liberty $library
}

if {$level eq "slice"} {
  set database $build/encap_slice/final.odb
  set spef $build/encap_slice/final.spef
} elseif {$level eq "top"} {
  set database $build/srv6_encap/final.odb
  set spef $build/srv6_encap/final.spef
} else {
  set top_netlist $build/srv6_encap/final.v
  set top_spef $build/srv6_encap/final.spef
  set slice_netlist $build/srv6_encap/slice/$slice_master.v
  set slice_spef $build/srv6_encap/slice/$slice_master.$corner.spef
  set reference_file $build/srv6_encap/reports/port_reference_func_[expr {$corner eq "typical" ? "slow" : $corner}].tcl
  foreach name {top_netlist top_spef slice_netlist slice_spef reference_file} {
    if {![file readable [set $name]]} {
      stop "no file [set $name] ($name)"
    }
  }
}

set ::clock_tree_built 1
if {$level ne "flat"} {
  read_db $database
  read_spef $spef
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  # Read again after the SDC, whose port budgets ask for arrivals before its loads are set
  read_spef $spef
} else {
  # As scripts/flat_timing.tcl: both netlists, the top's reference pins, then each slice copy's parasitics
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design $design
  source $reference_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeram_256x64}]
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  read_spef $top_spef
  for {set index 0} {$index < $slice_count} {incr index} {
    read_spef -path u_slice_$index $slice_spef
  }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set summary [open $out_dir/summary.txt w]
proc say {line} {
  puts $line
  puts $::summary $line
}
say "speed grade read: $design, level $level, corner $corner ($kit_corner), clk_core [get_property [get_clocks clk_core] period] ps, constraints $sdc_file"
foreach clock [all_clocks] {
  say [format "clock %s: period %.2f ps" [get_full_name $clock] [get_property $clock period]]
}
if {$level eq "flat"} {
  dict for {clock pin} $::port_reference_pins {
    say "port reference $clock,$pin (from $reference_file)"
  }
} else {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    say "port reference $key"
  }
}

# Objects that the classes name. Inside a slice the names are the slice's own, and flat
# timing puts each slice copy under its instance.
proc slice_registers {expression} {
  set pins {}
  set pattern "^(u_slice_\[0-9\]+/)?($expression)"
  foreach pin [all_registers -data_pins] {
    if {[regexp $pattern [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc cells_of {pattern} {
  return [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *]
}
set sram_inputs {}
set sram_outputs {}
foreach cell [cells_of fakeram*] {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq "input" && $name ne "clk"} {
      lappend sram_inputs $pin
    } elseif {[string match rd_out* $name]} {
      lappend sram_outputs $pin
    }
  }
}
set gate_enables {}
foreach cell [cells_of ICG*] {
  lappend gate_enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
}
set request_inputs [get_ports -quiet {req_valid* req_list* req_tag*}]
set header_outputs [get_ports -quiet hdr_*]
set control_inputs [get_ports -quiet -filter "direction == input" axi_*]
set control_outputs [get_ports -quiet -filter "direction == output" axi_*]
if {$level eq "slice"} {
  set install_queries [list [list -from [get_ports inst_*]]]
} elseif {$level eq "top"} {
  set install_queries [list [list -to [get_pins u_slice_*/inst_*]]]
} else {
  set install_queries [list [list -through [get_pins u_slice_*/inst_*]]]
}
set probe_registers [slice_registers {probe_(hit|way|free|free_way|len)(\[|\$)}]
set beat_registers [slice_registers {(block_5|length_5|u_expander\.|hdr_)}]

# Path classes: each a list of queries, where an endpoint counts once in a class
set classes [dict create]
proc add_class {name title queries} {
  set kept {}
  foreach query $queries {
    set empty 0
    foreach {option objects} $query {
      if {[llength $objects] == 0} {
        set empty 1
      }
    }
    if {!$empty} {
      lappend kept $query
    }
  }
  dict set ::classes $name [list $title $kept]
}
add_class a "dictionary read into the dedup compare and hit select (probe result registers)" [list [list -to $probe_registers]]
add_class b "install broadcast into the slices' north inputs (inst_)" $install_queries
add_class c "request inputs (req_valid, req_list, req_tag)" [list [list -from $request_inputs]]
add_class d "expander and merge (cycle-5 and beat registers)" [list [list -to $beat_registers]]
add_class e "header outputs (hdr_)" [list [list -to $header_outputs]]
add_class f "AXI ports on clk_ctrl" [list [list -from $control_inputs] [list -to $control_outputs]]
add_class g "clock-gate enables (SRAM and register gates)" [list [list -to $gate_enables]]
add_class h "SRAM inputs" [list [list -to $sram_inputs]]
add_class r "SRAM read paths (rd_out), for the clock lead" [list [list -through $sram_outputs]]

# Figures of one path: cells by threshold voltage, logic depth and the wire share of
# the delay from the launch to the endpoint. The external input delay and the outside
# driver of an input port are not counted.
proc flavour_of {instance} {
  set master [get_property $instance ref_name]
  if {[regexp {_(L|R|SL)$} $master -> flavour]} {
    return $flavour
  }
  return other
}

# The launching clock's arrival at a register's or macro's clock pin, in ps
proc launch_clock_arrival {instance clock side} {
  foreach pin [get_pins -of_objects $instance] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
      if {[lindex $key 0] eq $clock} {
        return [expr {1e12 * $seconds}]
      }
    }
  }
  return ""
}

proc path_figures {path_end delay} {
  set points [get_property $path_end points]
  set cell_delay 0.0
  set net_delay 0.0
  set launch_delay 0.0
  set depth 0
  set buffers 0
  set hold_cells 0
  set hold_delay 0.0
  set flavours [dict create L 0 R 0 SL 0 other 0]
  set first_pin [get_property [lindex $points 0] pin]
  set from_port [$first_pin is_top_level_port]
  if {!$from_port} {
    set launch_instance [$first_pin instance]
    dict incr flavours [flavour_of $launch_instance]
    set clock [get_property $path_end startpoint_clock]
    set latency [launch_clock_arrival $launch_instance [get_full_name $clock] $delay]
    if {$latency ne ""} {
      set period [get_property $clock period]
      set after_latency [expr {[get_property [lindex $points 0] arrival] - $latency}]
      set launch_delay [expr {$after_latency - $period * floor($after_latency / $period)}]
      set cell_delay $launch_delay
    }
  }
  set previous_pin ""
  set previous_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_pin ne ""} {
      set step [expr {$arrival - $previous_arrival}]
      set same_cell [expr {![$pin is_top_level_port] && ![$previous_pin is_top_level_port] \
        && [$pin instance] eq [$previous_pin instance]}]
      if {$previous_pin eq $first_pin && $from_port} {
        # outside driver and the pin's own wire
      } elseif {$same_cell} {
        set cell_delay [expr {$cell_delay + $step}]
        set instance [$pin instance]
        dict incr flavours [flavour_of $instance]
        incr depth
        if {[regexp {^(BUF|HB|INV)} [get_property $instance ref_name]]} {
          incr buffers
        }
        if {[regexp {^HB} [get_property $instance ref_name]] || [regexp {(^|/)hold[0-9]+$} [get_full_name $instance]]} {
          incr hold_cells
          set hold_delay [expr {$hold_delay + $step}]
        }
      } else {
        set net_delay [expr {$net_delay + $step}]
      }
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  set total [expr {$cell_delay + $net_delay}]
  set wire_share [expr {$total > 0 ? 100.0 * $net_delay / $total : 0.0}]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  return [dict create slack [get_property $path_end slack] start_pin $start_pin end_pin $end_pin \
    start [get_full_name $start_pin] end [get_full_name $end_pin] \
    cell $cell_delay net $net_delay launch $launch_delay depth $depth buffers $buffers wire $wire_share flavours $flavours \
    hold_cells $hold_cells hold_delay $hold_delay]
}

# Endpoints of a set of queries below a slack, with their worst slack and startpoint
proc endpoint_slacks {queries delay slack_max} {
  set found [dict create]
  foreach query $queries {
    foreach path_end [find_timing_paths {*}$query -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max $slack_max] {
      set slack [get_property $path_end slack]
      if {$slack >= 0} {
        continue
      }
      set end [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $found $end] || $slack < [lindex [dict get $found $end] 0]} {
        dict set found $end [list $slack [get_full_name [get_property $path_end startpoint]]]
      }
    }
  }
  return $found
}

# The worst paths of a set of queries, one per endpoint, with their figures
set worst_count 10
proc worst_paths {queries delay} {
  set found [dict create]
  foreach query $queries {
    foreach path_end [find_timing_paths {*}$query -path_delay $delay -group_path_count $::worst_count -endpoint_path_count 1] {
      set figures [path_figures $path_end $delay]
      set end [dict get $figures end]
      if {![dict exists $found $end] || [dict get $figures slack] < [dict get $found $end slack]} {
        dict set found $end $figures
      }
    }
  }
  set paths [lsort -real -index 1 [lmap {end figures} $found {list $end [dict get $figures slack] $figures}]]
  return [lmap item [lrange $paths 0 [expr {$::worst_count - 1}]] {lindex $item 2}]
}

# A register, port or pin group: bit indices and cell suffixes dropped, slice copies merged
proc group_name {name} {
  regsub -all {\[[0-9]+\]} $name {} name
  regsub -all {\$_[A-Z0-9_]+} $name {} name
  regsub {^u_slice_[0-9]+/} $name {u_slice_*/} name
  return $name
}
proc slice_of {name} {
  if {[regexp {^u_slice_([0-9]+)/} $name -> index]} {
    return $index
  }
  return top
}

proc format_figures {figures} {
  set flavours [dict get $figures flavours]
  return [format "%.1f ps, depth %d (%d buffers or inverters, %d hold cells of %.1f ps), cell %.1f ps (launch %.1f) net %.1f ps, wire %.0f%%, cells L %d R %d SL %d other %d, %s -> %s" \
    [dict get $figures slack] [dict get $figures depth] [dict get $figures buffers] [dict get $figures hold_cells] \
    [dict get $figures hold_delay] [dict get $figures cell] \
    [dict get $figures launch] [dict get $figures net] [dict get $figures wire] \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] [dict get $flavours other] \
    [dict get $figures start] [dict get $figures end]]
}

# Whole design, then each class
set delays [dict get {slow {max min} fast {min} typical {min}} $corner]
foreach delay $delays {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set all_failing [endpoint_slacks [list {}] $delay 0]
  set total 0.0
  dict for {end value} $all_failing {
    set total [expr {$total + [lindex $value 0]}]
  }
  set worst [lindex [worst_paths [list {}] $delay] 0]
  say [format "%s: worst %.1f ps, %d failing endpoints, TNS %.1f ps, from %s to %s" $check [dict get $worst slack] \
    [dict size $all_failing] $total [dict get $worst start] [dict get $worst end]]
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out_dir/${check}_worst.rpt

  set classified [dict create]
  set setup_endpoints {}
  dict for {name class} $classes {
    lassign $class title queries
    if {[llength $queries] == 0} {
      say "$check class $name, $title: not at this level"
      continue
    }
    set failing [endpoint_slacks $queries $delay 0]
    set class_total 0.0
    set by_slice [dict create]
    dict for {end value} $failing {
      set class_total [expr {$class_total + [lindex $value 0]}]
      dict incr by_slice [slice_of $end]
      if {$name ne "r"} {
        dict set classified $end 1
      }
    }
    set paths [worst_paths $queries $delay]
    if {[llength $paths] == 0} {
      say "$check class $name, $title: no path"
      continue
    }
    say [format "%s class %s, %s: %d failing endpoints, TNS %.1f ps" $check $name $title [dict size $failing] $class_total]
    if {$level eq "flat" && [dict size $by_slice] > 0} {
      say "  failing by slice: [lsort -stride 2 $by_slice]"
    }
    set rank 0
    foreach figures $paths {
      say "  [incr rank]. [format_figures $figures]"
    }
    if {$delay eq "max"} {
      foreach figures [lrange $paths 0 2] {
        set start_pin [dict get $figures start_pin]
        if {[$start_pin is_top_level_port]} {
          set start [list port [get_full_name $start_pin]]
        } else {
          set start [list cell [get_full_name [$start_pin instance]]]
        }
        lappend setup_endpoints [list $name $start [dict get $figures end]]
      }
    }
    set worst_path [lindex $paths 0]
    report_checks -from [dict get $worst_path start_pin] -to [dict get $worst_path end_pin] -path_delay $delay \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/${check}_class_$name.rpt
  }

  # Failing endpoints that no class holds, by start and end group
  set groups [dict create]
  dict for {end value} $all_failing {
    if {[dict exists $classified $end]} {
      continue
    }
    lassign $value slack start
    set key "[group_name $start] -> [group_name $end]"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 0.0]
    }
    lassign [dict get $groups $key] count group_total group_worst
    dict set groups $key [list [incr count] [expr {$group_total + $slack}] [expr {min($group_worst, $slack)}]]
  }
  say "$check, failing endpoints in no class: [dict size $groups] groups"
  foreach item [lsort -real -index 3 [lmap {key value} $groups {list $key {*}$value}]] {
    lassign $item key count group_total group_worst
    say [format "  %d endpoints, TNS %.1f ps, worst %.1f ps: %s" $count $group_total $group_worst $key]
  }
  if {$delay eq "max"} {
    set file [open $out_dir/setup_endpoints.txt w]
    puts $file $setup_endpoints
    close $file
  }

  # Hold on the start and end of each class's worst setup paths at SS, which tells
  # whether the hold cells on them could go. The fast corner takes them from the slow run.
  if {$delay eq "min"} {
    set endpoint_file $::env(SPEED_OUT)/${level}_slow_$period/setup_endpoints.txt
    if {![file readable $endpoint_file]} {
      say "hold on the worst setup paths: not timed, no file $endpoint_file (run the slow corner first)"
      continue
    }
    set file [open $endpoint_file]
    set endpoints [read $file]
    close $file
    foreach item $endpoints {
      lassign $item name start end
      lassign $start kind start_name
      if {$kind eq "port"} {
        set from [get_ports -quiet $start_name]
      } else {
        set from [get_pins -quiet -of_objects [get_cells -quiet $start_name] -filter "is_register_clock == 1"]
      }
      set to [get_pins -quiet $end]
      if {[llength $to] != 1} {
        set to [get_ports -quiet $end]
      }
      if {[llength $from] == 0 || [llength $to] != 1} {
        say "hold on a worst setup path of class $name: $start_name or $end not found"
        continue
      }
      set worst [lindex [worst_paths [list [list -from $from -to $to]] min] 0]
      say [format "hold on a worst setup path of class %s: %s" $name [format_figures $worst]]
    }
  }
}

# SRAM inputs by macro and pin, the SRAM gates' enables apart from the register gates'
foreach delay [expr {[llength $sram_inputs] > 0 ? $delays : {}}] {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set by_pin [dict create]
  foreach path_end [find_timing_paths -to $sram_inputs -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set key "[group_name [get_full_name [$pin instance]]]/[group_name [get_property $pin lib_pin_name]]"
    set slack [get_property $path_end slack]
    if {![dict exists $by_pin $key] || $slack < [dict get $by_pin $key]} {
      dict set by_pin $key $slack
    }
  }
  foreach key [lsort [dict keys $by_pin]] {
    say [format "%s at SRAM input %s: worst %.1f ps" $check $key [dict get $by_pin $key]]
  }
}
foreach delay $delays {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set gates [dict create SRAM {} register {}]
  foreach pin $gate_enables {
    set kind [expr {[string match ICGx8DC* [get_property [$pin instance] ref_name]] ? "SRAM" : "register"}]
    dict lappend gates $kind $pin
  }
  dict for {kind pins} $gates {
    if {[llength $pins] == 0} {
      continue
    }
    set worst [lindex [worst_paths [list [list -to $pins]] $delay] 0]
    say [format "%s at %s clock-gate enables (%d gates): worst %.1f ps, %s -> %s" $check $kind [llength $pins] \
      [dict get $worst slack] [dict get $worst start] [dict get $worst end]]
  }
}

# Clock tree: the worst slew at a register or macro clock pin, and at any other pin of
# the clock network (buffers, gates, their inputs and outputs). The net of the clk port
# is apart, since in the slice alone the SDC's driving cell, not the top's leaf buffer,
# drives it.
set worst_register 0.0
set worst_register_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_register} {
    set worst_register $slew
    set worst_register_pin [get_full_name $pin]
  }
}
set port_net_pins [dict create]
foreach pin [get_pins -quiet -of_objects [get_nets -quiet $clock_port]] {
  dict set port_net_pins [get_full_name $pin] 1
}
set worst_network 0.0
set worst_network_pin ""
set worst_port_net 0.0
foreach pattern {BUF* INV* ICG* HB*} {
  foreach cell [cells_of $pattern] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ni {input output} || ![sta::is_clock $pin]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {[dict exists $port_net_pins [get_full_name $pin]]} {
        set worst_port_net [expr {max($worst_port_net, $slew)}]
      } elseif {$slew > $worst_network} {
        set worst_network $slew
        set worst_network_pin [get_full_name $pin]
      }
    }
  }
}
say [format "clock slew at %s: worst %.1f ps at a register or macro clock pin (%s), %.1f ps at another pin of the tree (%s), %.1f ps on the net of port %s" \
  $kit_corner $worst_register $worst_register_pin $worst_network $worst_network_pin $worst_port_net $clock_port]

# SRAM clock lead on the flops' mean, in the slice, where the database tells macros apart
if {$level eq "slice"} {
  set flops [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set times [lmap {pin corners} $flops {expr {1e12 * [lindex [dict values $corners] 0]}}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "flops' mean clock arrival at %s: %.1f ps over %d registers" $kit_corner $mean [llength $times]]
  set leads {}
  foreach cell [cells_of fakeram*] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set time [expr {1e12 * [lindex [dict values [dict get $arrival clk_core]] 0]}]
    lappend leads [expr {$mean - $time}]
    say [format "SRAM clock %s: %.1f ps, lead %.1f ps" [get_full_name $cell] $time [expr {$mean - $time}]]
  }
  say [format "SRAM clock lead at %s: least %.1f ps, most %.1f ps" $kit_corner [tcl::mathfunc::min {*}$leads] \
    [tcl::mathfunc::max {*}$leads]]
}

close $summary
puts "speed grade read written to $out_dir"
