# Flow settings of the top level, by stage

# Kit, corners and cells the repair steps must not use, as for the slice
source flow/settings.tcl

# The SRAMs sit inside the slices, so the top reads no macro of the kit
set macro_masters {}

# Design
set design srv6_encap
set sdc_file constraints/srv6_encap.func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
}
set threads 8
set clock_port clk

# Slice views, written from the slice's database by flow/scripts/abstract.tcl
set slice_master encap_slice
set slice_count 8
set slice_views build/encap_slice/views
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_views $::env(SLICE_VIEWS)
}

set block_lefs [list $slice_views/$slice_master.lef]
set block_gds [list $slice_views/$slice_master.gds]

# Timing views of the slice, by the flow's corner name
proc block_libraries {corner} {
  return [list $::slice_views/${::slice_master}_$corner.lib]
}

# Scan: the top logic's chains are scan_in[32] to scan_in[35]
set scan_chains 4
set first_scan_chain 32

# Floorplan: column
# Every slice origin lies on the row grid and on the tracks of M4, M5 and M6, so
# the slices' pins stay on the top's tracks. That gives a step of 0.432 um in x
# (sites and M5) and 8.64 um in y (rows, M4 and M6). Twelve steps of 8.64 um are
# the slice pitch, and the channel is what a slice leaves of it: 6.48 um beside a
# 97.2 um slice, within the 12 um of the plan. The first channel holds a repeater of
# every column net, about 820 of 0.15 um2, 11% of its rows.
set origin_step_x 0.432
set origin_step_y 8.64
set slice_pitch_steps 12
set core_margin 1.08

# Floorplan: the margins beside the column hold the port buffers of req_ and hdr_.
# The east margin carries 533 buffers of 0.1 um2 beside each 97.2 um slice edge,
# 12% of 4.4 um of rows. The west margin carries 27; with the core margin it puts the
# slice origin at 4.32 um, on the 0.432 um step, and still holds an M7 pair.
set west_margin 3.24
set east_margin 5.4
set north_margin 5.4
set macro_halo_x 1.0
set macro_halo_y 0.54

# Floorplan: south strip for the top logic, sized from the scan netlist's cell area.
# placement_growth covers port buffers, repair and taps in the strip.
set strip_utilization 0.50
set placement_growth 1.15

# Floorplan: pins. req_ and hdr_ ports take the height and layer of their slice's pin.
# The south edge carries the AXI ports in its west part, resets and test controls
# in the middle and the scan ports in its east part. The clock enters the east edge
# at the column's middle, so that its tree reaches every slice in about half the
# column's height; from the south edge, slice 7's pin was 860 um away.
set side_pins {req_* hdr_*}
set south_west_pins {axi_*}
set south_middle_pins {rst_n axi_aresetn ctrl_phase test_mode scan_en}
set south_east_pins {scan_*}
set south_pin_layers {M5}
set horizontal_pin_layers {M4 M6}
set clock_pin_layer M6
# The clock pin is one M6 track high, as a wire is. The kit's rule M6.W.3 forbids a
# horizontal M6 shape whose height is an even multiple of 32 nm, such as 64 nm.
set clock_pin_size {0.4 0.032}

# Power grid: rails on M1 and M2, and M7, M8 and M9 over the whole die.
# M7 straps cross each slice at x = 10 um and every 20 um after it, as the slice's
# own drop analysis assumes. VDD and VSS of a pair straddle that position.
# On M8 and M9 the two rails alternate at half their pitch. M8 and M9 carry no
# signal, so their straps are 1.8 um wide (the kit allows 2.0, and asks for two cuts
# above 1.805), and M8 has a strap of each rail every 10 um. With each slice's 75.8 mW
# fed at its feed points, the static drop was 1.63% on VSS with M8 every 20 um and
# 1.6 um straps, and 0.64% with these (trial grids on the third build's floorplan).
set supply_pin_layer M9
set m7_width 0.544
set m7_spacing 0.4
set m7_pitch 20.0
set m7_first_crossing 10.0
set m8_width 1.8
set m8_pitch 10.0
set m9_width 1.8
set m9_pitch 40.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Power grid: bumps, one rail on every M9 strap, each rail's bumps 40 um apart along
# the strap and VSS half a step from VDD. A bump's 16 um pad feeds its strap at five points.
set bump_pitch 40.0
set pad_size 16.0
set pad_points 5

# Column repeaters: one at the top of the strip and one in every channel that a
# north-edge net reaches, LVT. A segment over a slice is about 104 um of M7, some
# 16 fF, which BUFx6f drives in about 33 ps at SS against 49 ps for BUFx4.
set repeater_cell BUFx6f_ASAP7_75t_L
set strip_repeater_band 5.4
set jog_step 40.0
set jog_min 5.0

# Column nets: about 820 nets share the 2,600 free M7 tracks over a slice. One track
# in three is a slot, 33% of them, under the 4 in 9 that global routing leaves open there.
set column_track_stride 3

# Clock tree: the tree builder clocks the top's registers in the south strip, LVT
# as in the slice. The slices hang on an own trunk of BUFx12 up the east margin,
# trunk_segment um apart at most, which ends in a binary tree. Each slice pin has a
# driver in the margin and a leaf buffer leaf_offset um above the pin. The register
# tree hangs on the binary tree's root through return_buffers trunk buffers down
# the margin, fewer than a slice pin has below the root, and is delayed at its own
# root by BUFx4 stages, about delay_step ps each at SS, until it matches the slices'
# registers. Four return buffers instead of two made the line 18 ps slower at SS,
# and left the column's launch registers (below) 60 ps ahead of the others, not 99.
set slice_clock_pin clk
set trunk_buffer_cell BUFx12_ASAP7_75t_L
set trunk_segment 100.0
set leaf_offset 2.0
set return_buffers 2
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 15.0
set delay_chain_limit 40

# Useful skew on the column: a column net to slice k starts at a top-side register
# clocked k * link_skew_step ps before the other registers at SS. Its nine segments
# to slice 7 took about 600 ps on the first routed top, more than a balanced tree
# leaves it. The registers that feed these ones had 230 to 460 ps of setup slack
# there, and their paths to the slices are the column's longest, so hold there
# gains. Each group has its own root and leaves of up to link_cluster_size
# registers, a new leaf where the registers along the strip part by more than
# link_cluster_gap um.
set link_register_pattern {^gen_port\[([0-9]+)\]\.u_link\.(inst_|slice_reset_n)}
set link_skew_step 30.0
set link_leaf_cell BUFx8_ASAP7_75t_L
set link_cluster_size 16
set link_cluster_gap 10.0

# Timing repair: the repair steps load both corners in one session, and OpenSTA
# then gives the registers behind the control clock's gate the wrong source latency.
# In a trial tree they read 84 ps early at SS and 88 ps late at FF, where sessions
# with one corner loaded, as sign-off runs them, read 4 ps early at both. The steps
# would mend hold misses that do not exist (7,767 hold buffers in that trial), so
# they leave the paths between clk_core and clk_ctrl alone, which sign-off times.
# After the tree, hold is repaired one corner a session in mode func, FF then SS
# (flow/scripts/top_hold.tcl).
proc flow_exceptions {} {
  set_false_path -from [get_clocks clk_core] -to [get_clocks clk_ctrl]
  set_false_path -from [get_clocks clk_ctrl] -to [get_clocks clk_core]
  slice_hold_margin
}

# Hold margin at the slices' inputs. Flat timing of the third build, with the
# slices' netlists and parasitics, read hold at the request inputs 22 ps worse at SS
# than the top's timing with the slices' views (-16.3 ps flat, +5.8 ps in sign-off,
# req_tag[14] into slice 0), and missed by 7.5 ps at FF. The repair steps see 30 ps more
# hold at every slice pin, as a clock uncertainty on the slices' clock pins in place
# of the SDC's 8 ps. Setup at these pins had 195 ps to spare at SS. Most of that
# difference came from the views' hold values, written without the slice's derates
# until the clean build. With derates they read within 3 ps of flat timing at SS
# (flow/scripts/slice_view_timing.tcl), and the margin stays, since the repair after
# the tree sees hold in mode func at FF alone.
set slice_hold_uncertainty 38.0
proc slice_hold_margin {} {
  set clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      lappend clock_pins [get_pins [get_name [get_cells [$inst getName]]]/$::slice_clock_pin]
    }
  }
  set_clock_uncertainty -hold $::slice_hold_uncertainty $clock_pins
}

# Placement
set place_density 0.60
# The slices fill 84% of the core, so the repair steps' utilization limit, which
# counts them, is set above that; the strip's density is held by placement.
set max_utilization 95
set port_buffer BUFx4_ASAP7_75t_L

# Routing: signals up to M7, which alone crosses the slices
set top_routing_layer M7
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Global routing: with M7 as its top layer, the router takes M7 over the slices as
# blocked. It is given M8 with no capacity, so that M7 stays open there and no signal
# goes to M8. Over a slice it holds back 5 of every 9 M7 tracks itself, so M7 gets no
# further adjustment.
set router_signal_layers M2-M8
set router_adjustments {M2-M6 0.25 M7 0.0 M8 1.0}

# The margins beside the column offer M3 and M5 as well as M7 for vertical runs, and
# the router took column nets out of the column into them: a segment to slice 7 ran
# west 25 um on M2, up the margin on M5 and back, 110 to 128 ps where M7 over the
# slice gives about 60. Above the strip the margins keep only M7 for vertical runs,
# from the die's edge to the slices': the detailed router also ran column nets on M3
# in the 1.08 um between the die's edge and the core, 130 ps a segment. The regions
# reach slice_pin_window um into the slices, where the slice's abstract shows its own
# shapes around its pins (flow/scripts/abstract.tcl) and free tracks lie between them.
set margin_vertical_layers {M3 M5}
set slice_pin_window 0.3
proc set_router_resources {} {
  set_routing_layers -signal $::router_signal_layers -clock $::clock_layers
  foreach {layers adjustment} $::router_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set left 1e12
  set right 0
  set bottom 1e12
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::slice_master} {
      set box [$inst getBBox]
      set left [expr {min($left, [$box xMin])}]
      set right [expr {max($right, [$box xMax])}]
      set bottom [expr {min($bottom, [$box yMin])}]
    }
  }
  set to_microns [expr {1.0 / $units}]
  set window [expr {round($::slice_pin_window * $units)}]
  foreach margin [list [list [$die xMin] [expr {$left + $window}]] [list [expr {$right - $window}] [$die xMax]]] {
    lassign $margin x0 x1
    set region [list [expr {$x0 * $to_microns}] [expr {$bottom * $to_microns}] \
      [expr {$x1 * $to_microns}] [expr {[$die yMax] * $to_microns}]]
    foreach layer $::margin_vertical_layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
}

# Judgement of the placed top
set place_picture runs/srv6_encap_place.png
set final_picture runs/srv6_encap_final.png
