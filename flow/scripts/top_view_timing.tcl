# Constraints and check values of the top's view session

# write_timing_model writes arcs only against clocks that enter at a port, and
# clk_ctrl is generated inside the block at the control gate's output. In this
# session the control registers are timed on clk_core through that gate, and the
# AXI budgets count from clk_core as two-cycle paths, because the control edges
# fall on every other core edge. The port delays are read without reference pins,
# since OpenSTA crashes once a delay with a reference pin goes with its clock.
# write_timing_model sets every port delay aside, so the model is the same with
# either form. The driver on clk is read too, for its edge below.
set tree_built $::clock_tree_built
set ::clock_tree_built 0
set ::views_without_clock_driver 0
read_sdc $sdc_file
set ::views_without_clock_driver 1
set ::clock_tree_built $tree_built
delete_generated_clock [get_clocks clk_ctrl]

# Clock edge at clk as the constraints' driver shapes it, without the driver's own
# delay. write_timing_model counts a driver on clk into every arc, and with no driver
# the column's first buffer sees an ideal edge, 4.0 ps (early) and 5.0 ps (late) too
# fast at SS. OpenSTA puts the driver's delay on the net from clk to that buffer,
# and the net's own wire delay is 0.00 ps.
set clock_loads [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"]
set_assigned_delay -net -from [get_ports $clock_port] -to $clock_loads 0

# AXI4-Lite on clk_core
set control_inputs [get_ports -filter "direction == input" {axi_*}]
set control_outputs [get_ports -filter "direction == output" {axi_*}]
set_input_delay -clock clk_core -max 900 $control_inputs
set_input_delay -clock clk_core -min 0 $control_inputs
set_output_delay -clock clk_core -max 900 $control_outputs
set_output_delay -clock clk_core -min 0 $control_outputs
set_multicycle_path -setup 2 -from $control_inputs
set_multicycle_path -hold 1 -from $control_inputs
set_multicycle_path -setup 2 -to $control_outputs
set_multicycle_path -hold 1 -to $control_outputs

# Outputs without their external load. write_timing_model adds the load from its
# table on top of the arrival that it finds at each output, so a load in the session
# counts twice.
set_load 0 [all_outputs]

# Latest or earliest arrival of a rise or fall at a pin, in ps
proc pin_arrival {pin edge delay} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator $edge $delay]
  while {[$paths has_next]} {
    lappend arrivals [sta::time_sta_ui [[$paths next] arrival]]
  }
  $paths finish
  if {[llength $arrivals] == 0} {
    error "view timing: no $edge arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$delay {*}$arrivals]
}

# Setup and hold values of the inputs with the session's derates, in ps.
# write_timing_model sets every derate aside, so its setup and hold values carry
# no variation, and a chip's derates act only on a model's delay arcs. Each value
# starts at the port's first load, because OpenSTA counts the constraints' driver
# on the port into the port's net and chip integration puts its own driver on the
# pin. The port's wire to that load, under 1 ps, is left out with it.
proc derated_checks {} {
  set checks [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach check {setup hold} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
            continue
          }
          if {[get_name [$path_end target_clk]] ne "clk_core" || [[$path_end target_clk_edge] transition] ne "^"} {
            error "view timing: $name ends at [get_full_name [$path_end pin]] on another clock edge than the rise of clk_core"
          }
          set path [$path_end path]
          set first_load [lindex [$path pins] end-1]
          set data [expr {[sta::time_sta_ui [$path arrival]] - [pin_arrival $first_load $edge $delay]}]
          set clock [sta::time_sta_ui [$path_end target_clk_delay]]
          set margin [sta::time_sta_ui [$path_end margin]]
          if {$check eq "setup"} {
            set value [expr {$data - $clock + $margin}]
          } else {
            set value [expr {$clock - $data + $margin}]
          }
          if {![dict exists $checks $name $check $edge] || $value > [dict get $checks $name $check $edge]} {
            dict set checks $name $check $edge $value
          }
        }
      }
    }
  }
  return $checks
}

# The view's setup and hold values replaced by the derated ones
proc write_derated_checks {view} {
  set checks [derated_checks]
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set edited {}
  set pin ""
  set check ""
  set edge ""
  set replaced 0
  set largest {setup {0 -} hold {0 -}}
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> check clock_edge]} {
      if {$clock_edge ne "rising"} {
        error "view timing: $pin has a $check check on a falling clock edge"
      }
    } elseif {[regexp {^\s*timing_type :} $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*)values\("([-0-9.]+)"\);} $line -> indent written]} {
      if {![dict exists $checks $pin $check $edge]} {
        error "view timing: no derated $check path from $pin ($edge)"
      }
      set value [dict get $checks $pin $check $edge]
      lappend edited [format {%svalues("%.5f");} $indent $value]
      dict unset checks $pin $check $edge
      incr replaced
      if {abs($value - $written) > abs([lindex [dict get $largest $check] 0])} {
        dict set largest $check [list [expr {$value - $written}] $pin]
      }
      continue
    }
    lappend edited $line
  }
  dict for {pin pin_checks} $checks {
    dict for {check edges} $pin_checks {
      if {[dict size $edges] > 0} {
        error "view timing: $pin has a derated $check path but no $check arc in $view"
      }
    }
  }
  if {$replaced == 0} {
    error "view timing: no setup or hold value in $view"
  }
  set file [open $view w]
  puts -nonewline $file [join $edited \n]
  close $file
  dict for {check change} $largest {
    puts [format "view timing: largest change of a %s value %+.1f ps at %s" $check {*}$change]
  }
  puts "view timing: $replaced setup and hold values with derates in $view"
}
