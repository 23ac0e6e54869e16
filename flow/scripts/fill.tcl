source flow/scripts/load.tcl

# The top's last repair writes a database of its own
set fill_db $out_dir/5_3_eco.odb
if {[info exists ::env(FILL_DB)]} {
  set fill_db $::env(FILL_DB)
}
read_db $fill_db

# Every row filled around the cells and taps
filler_placement $fill_cells
check_placement -verbose
global_connect

# A netlist written from the database joins a net to a port of the same name, and
# rejects a net named as an instance. The scan stitching leaves such nets behind
# (the old chain ends keep the names scan_out[N]), so they are renamed first.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed that a netlist would join to a port or an instance"

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
