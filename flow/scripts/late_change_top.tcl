# The late change's top is the base top's final layout with each slice instance on
# the late change's slice abstract. The late change keeps the slice's outline, pins
# and supply pins, so nothing at the top is placed or routed again.

source flow/scripts/load.tcl

read_db $::env(LATE_TOP_BASE_DB)
set block [ord::get_db_block]
set old_master [[ord::get_db] findMaster $slice_master]

# The late change's abstract, in a library of its own, which takes the file's name.
# The copy stays out of the DEF's folder, where KLayout reads every LEF.
file mkdir $out_dir/abstract
file copy -force $slice_views/$slice_master.lef $out_dir/abstract/late_change_slice.lef
read_lef -library $out_dir/abstract/late_change_slice.lef
set library [[ord::get_db] findLib late_change_slice]
if {$library eq "NULL"} {
  fail "the late change's slice abstract was not read"
}
set new_master [$library findMaster $slice_master]

# The abstract must match the base's where the top joins it
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
if {[$new_master getWidth] != [$old_master getWidth] || [$new_master getHeight] != [$old_master getHeight]} {
  fail "the late change's slice has another outline"
}
if {[pin_shapes $new_master] ne [pin_shapes $old_master]} {
  fail "the late change's slice has other pins"
}

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $old_master} {
    if {![$inst swapMaster $new_master]} {
      fail "[$inst getName] kept the base slice"
    }
    incr swapped
  }
}
puts "late change top: $swapped slice instances on the late change's abstract"
if {$swapped != 8} {
  fail "expected 8 slice instances, found $swapped"
}

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
