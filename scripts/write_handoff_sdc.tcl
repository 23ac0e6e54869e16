# The top's constraints of one mode as chip integration reads them: every port delay
# with its reference pin resolved on the routed tree, with the three corners loaded as
# in the final report, and no dependence on the project's own Tcl.

source flow/scripts/load.tcl

set mode $::env(HANDOFF_MODE)
set corners {slow SS fast FF typical TT}
read_stage $out_dir/final.odb
foreach scene [dict keys $corners] {
  read_spef -corner $scene $out_dir/final.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "hand-off constraints of mode $mode: $::env(HANDOFF_SDC)"
