# Setup and hold values of a block view with the session's derates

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
