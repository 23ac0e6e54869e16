source flow/scripts/load.tcl

read_db $out_dir/2_1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Column and margins, from the placed slices and the rows
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set slice_view [$db findMaster $slice_master]
set slice_left 1e12
set slice_right 0
set slices 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $slice_view} {
    set slice_left [expr {min($slice_left, [microns [[$inst getBBox] xMin]])}]
    set slice_right [expr {max($slice_right, [microns [[$inst getBBox] xMax]])}]
    incr slices
  }
}
if {$slices != $slice_count} {
  fail "$slices slices placed, $slice_count planned"
}
set west_rows [list $core_left [expr {$slice_left - $macro_halo_x}]]
set east_rows [list [expr {$slice_right + $macro_halo_x}] $core_right]

# M7 pairs: VDD and VSS straddle each crossing, at most m7_pitch apart.
# pdngen takes the offset to the first strap's centre line.
set pair [expr {2 * $m7_width + $m7_spacing}]
set half_step [expr {($m7_width + $m7_spacing) / 2}]
set crossings [expr {int(floor(($slice_right - $slice_left - $m7_first_crossing) / $m7_pitch)) + 1}]
set first_strap [expr {$slice_left + $m7_first_crossing - $half_step - $core_left}]

# One more pair in each margin, whose rows no column strap reaches
foreach rows [list $west_rows $east_rows] {
  if {[lindex $rows 1] - [lindex $rows 0] < $pair} {
    fail "margin rows of [expr {[lindex $rows 1] - [lindex $rows 0]}] um are narrower than an M7 pair"
  }
}
set west_strap [expr {([lindex $west_rows 0] + [lindex $west_rows 1]) / 2 - $half_step - $core_left}]
set east_strap [expr {([lindex $east_rows 0] + [lindex $east_rows 1]) / 2 - $half_step - $core_left}]

# M8 and M9: the two rails alternate at half the pitch. M9 is centred on the core.
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set core_width [expr {$core_right - $core_left}]
set m9_straps [expr {int(floor(($core_width - $m9_width) / ($m9_pitch / 2))) + 1}]
set m9_offset [expr {($core_width - ($m9_straps - 1) * $m9_pitch / 2 - $m9_width) / 2}]

# Core grid: rails on M1 and M2, joined to the M7 straps by stacked vias.
# pdngen's V6 arrays in these stacks broke the V6 spacing rule, hence the cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $first_strap -number_of_straps $crossings
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch [expr {$east_strap - $west_strap}] \
  -offset $west_strap -number_of_straps 2
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Slices: their M6 supply pins meet the M7 straps, with the same cut pitch
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M7 crossings over the slices, as the slice's own drop analysis takes them
set crossing_file [open $report_dir/m7_crossings.txt w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] == 0 && [[$box getTechLayer] getName] eq "M7"} {
        set middle [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        if {$middle > $slice_left && $middle < $slice_right} {
          puts $crossing_file [format "%s %.3f" $net_name [expr {$middle - $slice_left}]]
        }
      }
    }
  }
}
close $crossing_file

# Bumps: one rail on every M9 strap, each rail's bumps bump_pitch apart along it,
# VSS half a step from VDD. Each pad feeds its strap at pad_points points.
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] == 0 && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list $net_name [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] \
          [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  fail "no M9 straps"
}
set die [$block getDieArea]
set die_height [microns [$die dy]]
set rows_of_bumps [expr {int(floor(($die_height - $pad_size) / ($bump_pitch / 2))) + 1}]
set first_bump [expr {($die_height - ($rows_of_bumps - 1) * $bump_pitch / 2) / 2}]
set step [expr {$pad_size / ($pad_points - 1)}]
set bump_file [open $report_dir/bumps.txt w]
set sources [dict create VDD {} VSS {}]
foreach strap [lsort -real -index 1 $straps] {
  lassign $strap net_name x bottom top
  for {set row 0} {$row < $rows_of_bumps} {incr row} {
    if {($row % 2 == 0) != ($net_name eq "VDD")} {
      continue
    }
    set y [expr {$first_bump + $row * $bump_pitch / 2}]
    puts $bump_file [format "%s %.3f %.3f" $net_name $x $y]
    for {set point 0} {$point < $pad_points} {incr point} {
      set point_y [expr {$y - $pad_size / 2 + $point * $step}]
      set point_y [expr {min(max($point_y, $bottom + 0.1), $top - 0.1)}]
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x $point_y]
    }
  }
}
close $bump_file

set toml [open $out_dir/power_sources.toml w]
puts $toml "# Bump pattern of srv6_encap, written by flow/scripts/top_pdn.tcl from the placed grid"
puts $toml {[power]}
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $toml
puts "bumps: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"

write_db $out_dir/2_floorplan.odb
