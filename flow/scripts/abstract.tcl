# Hand-off views of a block at one corner, from its own database

source flow/scripts/load.tcl

set corner $::env(CORNER)
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set view_db $::env(VIEW_DB)
set views_dir $::env(VIEWS)
set parasitics_dir $::env(PARASITICS)
file mkdir $views_dir $parasitics_dir

# One corner in the session
# With several corners loaded, every view gets the slow corner's clock-to-output.
source $platform/liberty_suppressions.tcl
foreach file [concat [kit_libraries $kit_corner] [block_libraries $corner]] {
  read_liberty $file
}
read_db $view_db

# A slice with a clock tree is modelled with propagated clocks. A placed slice has
# none yet: its clock port drives every register directly.
set clock_root_fanout 64
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_tree_built [expr {[llength [$clock_net getITerms]] <= $clock_root_fanout}]
if {$clock_tree_built} {
  set ::clock_tree_built 1
}

# Constraints without a driver on clk
# write_timing_model counts the clock port's driving cell into every arc.
set ::views_without_clock_driver 1
if {[info exists ::env(VIEW_TIMING)]} {
  source $::env(VIEW_TIMING)
} else {
  read_sdc $sdc_file
}
source $platform/setRC.tcl
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics: the routed slice's extraction, else estimates of the placed slice
if {[info exists ::env(VIEW_SPEF)] && [file exists $::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  file copy -force $::env(VIEW_SPEF) $parasitics_dir/$design.$corner.spef
} else {
  estimate_parasitics -placement -spef_file $parasitics_dir/$design.$corner.spef
}

# Mean clock arrival at the slice's registers, for the top's tree and for chip
# integration. The top clocks its own registers that much after the slice's pin.
if {$clock_tree_built} {
  set insertion [open $views_dir/${design}_$corner.insertion w]
  puts $insertion [format "%.1f" [mean_clock_arrival clk_core]]
  close $insertion
}

set view $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view
if {[info exists ::env(VIEW_TIMING)]} {
  write_derated_checks $view
}

# Without a tree the arcs are found with an ideal clock, but write_timing_model still
# writes the unbuffered clock net's delay (over a nanosecond) as the clock tree path.
# A top with ideal clocks then takes that delay off every output arc, so the path is dropped.
if {!$clock_tree_built} {
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set group {}
  foreach line $lines {
    if {[llength $group] == 0 && [string trim $line] eq "timing() \{"} {
      set group [list $line]
      set indent [string range $line 0 [expr {[string first t $line] - 1}]]
      continue
    }
    if {[llength $group] > 0} {
      lappend group $line
      if {$line eq "$indent\}"} {
        if {![regexp {timing_type : (min|max)_clock_tree_path;} [join $group \n]]} {
          lappend kept {*}$group
        }
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  set file [open $view w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# Physical view and netlist, once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set shapes_lef $parasitics_dir/${design}_shapes.lef
  write_abstract_lef -bloat_factor 0 $shapes_lef

  # Obstructions: the whole block on every occupied layer, but for a window of
  # pin_window um around each signal pin, where the routing layers show the block's
  # own shapes. Pins covered by the whole block gave no access point (DRT-0073), and
  # a strip left open along the edge let top wires touch the block's wires there
  # (GDS shorts). A shape that overlaps a pin on its layer is the pin's own wire: its
  # part inside the window is written into that pin's geometry. Left out of both pin
  # and obstruction, it let a top via of the neighbouring net land on it (LVS shorts
  # between hdr_data outputs, spacing faults at the east windows).
  set pin_window 0.3
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set window [expr {round($pin_window * $units)}]
  set windows {}
  set layer_windows [dict create]
  set pins [dict create]
  set openings [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        dict lappend pins [$layer getName] [list $x0 $y0 $x1 $y1 [$bterm getName]]
        dict lappend openings [$layer getName] [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
          [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        set pin_window_rect [list [expr {max($x0 - $window, [$die xMin])}] [expr {max($y0 - $window, [$die yMin])}] \
          [expr {min($x1 + $window, [$die xMax])}] [expr {min($y1 + $window, [$die yMax])}]]
        lappend windows $pin_window_rect
        dict lappend layer_windows [$layer getName] $pin_window_rect
      }
    }
  }

  proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$bx0 < $ax1 && $bx1 > $ax0 && $by0 < $ay1 && $by1 > $ay0}]
  }

  # Rectangles of rects less the cutters
  proc subtract {rects cutters} {
    foreach cutter $cutters {
      lassign $cutter bx0 by0 bx1 by1
      set kept {}
      foreach rect $rects {
        if {![overlaps $rect $cutter]} {
          lappend kept $rect
          continue
        }
        lassign $rect ax0 ay0 ax1 ay1
        set low [expr {max($ay0, $by0)}]
        set high [expr {min($ay1, $by1)}]
        if {$by0 > $ay0} {
          lappend kept [list $ax0 $ay0 $ax1 $by0]
        }
        if {$by1 < $ay1} {
          lappend kept [list $ax0 $by1 $ax1 $ay1]
        }
        if {$bx0 > $ax0} {
          lappend kept [list $ax0 $low $bx0 $high]
        }
        if {$bx1 < $ax1} {
          lappend kept [list $bx1 $low $ax1 $high]
        }
      }
      set rects $kept
    }
    return $rects
  }

  # The block's own shapes near its edge, by layer, less the pins' own wires
  set edge_reach [expr {$window + round(0.2 * $units)}]
  set near_edge [dict create]
  set own_wires [dict create]
  set file [open $shapes_lef]
  set in_obstructions 0
  set layer ""
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set rect [list [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]]
      lassign $rect x0 y0 x1 y1
      if {$x0 > [$die xMin] + $edge_reach && $x1 < [$die xMax] - $edge_reach \
          && $y0 > [$die yMin] + $edge_reach && $y1 < [$die yMax] - $edge_reach} {
        continue
      }
      set own 0
      if {[dict exists $pins $layer]} {
        foreach pin [dict get $pins $layer] {
          if {[overlaps $rect $pin]} {
            set own 1
            lassign $pin px0 py0 px1 py1 pin_name
            set clipped [list [expr {max($x0, $px0 - $window)}] [expr {max($y0, $py0 - $window)}] \
              [expr {min($x1, $px1 + $window)}] [expr {min($y1, $py1 + $window)}]]
            dict lappend own_wires $pin_name [list $layer $clipped]
            break
          }
        }
      }
      if {!$own} {
        dict lappend near_edge $layer $rect
      }
    }
  }
  close $file
  file delete $shapes_lef

  # The cut below each pin's layer is closed inside its window. The block's own via
  # under a pin is in no view, and a top via beside it broke the cut spacing
  # (V5.S.1-2-3 at the east windows). The cut stays open within cut_reach of pins on
  # the layer below it, where a top via may land on them; closed up to a pin's edge,
  # it left an M4 pin beside an M6 pin's window without an access point (DRT-0073).
  set cut_reach [expr {round(0.1 * $units)}]
  set cut_obstructions [dict create]
  dict for {pin_layer_name rects} $layer_windows {
    set cut_layer [[[ord::get_db_tech] findLayer $pin_layer_name] getLowerLayer]
    if {$cut_layer eq "NULL" || [$cut_layer getType] ne "CUT"} {
      continue
    }
    set landing_layer [$cut_layer getLowerLayer]
    set landings {}
    if {$landing_layer ne "NULL" && [dict exists $pins [$landing_layer getName]]} {
      foreach pin [dict get $pins [$landing_layer getName]] {
        lassign $pin x0 y0 x1 y1
        lappend landings [list [expr {$x0 - $cut_reach}] [expr {$y0 - $cut_reach}] \
          [expr {$x1 + $cut_reach}] [expr {$y1 + $cut_reach}]]
      }
    }
    dict lappend cut_obstructions [$cut_layer getName] {*}[subtract $rects $landings]
  }

  set file [open $views_dir/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set blanket [subtract [list $die_rect] $windows]
  set in_obstructions 0
  set layer ""
  set drawn [dict create]
  set edited {}
  set obstruction_count 0
  set own_wire_count 0
  # Supply pins cut into one piece for each feed point of the block's own drop
  # analysis. The top's analysis puts a block's current on the middle of each pin
  # shape, and with whole stripes it took each slice's 76 mW through 3 um of M6 to
  # the nearest crossing of the top's straps, all at the slice's middle (5.3% there,
  # against 1.6% with the current at the feed points).
  set feed_x [dict create]
  if {[info exists ::env(SUPPLY_FEED_POINTS)]} {
    set file [open $::env(SUPPLY_FEED_POINTS)]
    set net_name ""
    while {[gets $file line] >= 0} {
      regexp {^sources\.(\S+)\s*=} $line -> net_name
      foreach {point x} [regexp -all -inline {\["\w+",\s*([-\d.]+),\s*[-\d.]+\]} $line] {
        dict set feed_x $net_name $x 1
      }
    }
    close $file
    if {[dict size $feed_x] == 0} {
      error "abstract: no feed points in $::env(SUPPLY_FEED_POINTS)"
    }
  }
  set split_count 0

  set pin_name ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> pin_name]} {
    } elseif {$pin_name ne "" && [dict exists $feed_x $pin_name] \
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] \
        && $x1 - $x0 > $y1 - $y0} {

      # Supply stripe in pieces around the feed points
      set feeds [lsort -real [dict keys [dict get $feed_x $pin_name]]]
      set bounds [list $x0]
      foreach left [lrange $feeds 0 end-1] right [lrange $feeds 1 end] {
        set middle [expr {($left + $right) / 2.0}]
        if {$middle > $x0 && $middle < $x1} {
          lappend bounds $middle
        }
      }
      lappend bounds $x1
      foreach left [lrange $bounds 0 end-1] right [lrange $bounds 1 end] {
        lappend edited [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
      }
      incr split_count
      continue
    } elseif {$pin_name ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin_name} {
      set pin_name ""
    } elseif {$pin_name ne "" && [regexp {^(\s*)END\s*$} $line -> indent] && [dict exists $own_wires $pin_name]} {

      # Pin's own wire into its port
      foreach wire [dict get $own_wires $pin_name] {
        lassign $wire wire_layer rect
        lassign $rect x0 y0 x1 y1
        lappend edited "$indent  LAYER $wire_layer ;"
        lappend edited [format "%s    RECT  %.3f %.3f %.3f %.3f ;" $indent [expr {double($x0) / $units}] \
          [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
        incr own_wire_count
      }
      dict unset own_wires $pin_name
    } elseif {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && [string trim $line] eq "END"} {
      foreach cut_layer [dict keys $cut_obstructions] {
        lappend edited "    LAYER $cut_layer ;"
        foreach rect [dict get $cut_obstructions $cut_layer] {
          lassign $rect x0 y0 x1 y1
          lappend edited [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $units}] \
            [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
          incr obstruction_count
        }
      }
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s} $line -> indent]} {
      if {[dict exists $drawn $layer]} {
        continue
      }
      dict set drawn $layer 1
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {[$tech_layer getType] ne "ROUTING"} {
        set rects [list $die_rect]
      } else {
        set rects $blanket
        set shapes {}
        if {[dict exists $near_edge $layer]} {
          foreach rect [dict get $near_edge $layer] {
            foreach area $windows {
              if {[overlaps $rect $area]} {
                lassign $rect x0 y0 x1 y1
                lassign $area wx0 wy0 wx1 wy1
                lappend shapes [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] \
                  [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
              }
            }
          }
        }
        if {[dict exists $openings $layer]} {
          set shapes [subtract $shapes [dict get $openings $layer]]
        }
        lappend rects {*}$shapes
      }
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        lappend edited [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {double($x0) / $units}] \
          [expr {double($y0) / $units}] [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
        incr obstruction_count
      }
      continue
    }
    lappend edited $line
  }
  set file [open $views_dir/$design.lef w]
  puts -nonewline $file [join $edited \n]
  close $file
  if {[dict size $own_wires] > 0} {
    error "abstract: own wires of [dict size $own_wires] pins found no port: [dict keys $own_wires]"
  }
  if {[dict size $feed_x] > 0 && $split_count == 0} {
    error "abstract: no supply stripe of [dict keys $feed_x] was cut at its feed points"
  }
  puts "abstract: [llength $windows] pin windows, $own_wire_count own pin wires, $obstruction_count obstruction rectangles, $split_count supply stripes cut at feed points"
  write_verilog $parasitics_dir/$design.v
}
