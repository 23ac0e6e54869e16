Top rebuilt: slice abstract, column jogs and useful skew
========================================================

The first routed top (``runs/srv6_encap_route.rst``) missed setup by 345.5 ps, broke
the slew limit on 83 pins, and showed shorts and spacing faults in its GDS. We read
the routed wires of the failing nets in the final DEF, found three causes that the
earlier record had not named, and rebuilt the top from its floorplan with all fixes
at once. OpenROAD 26Q2 ran with 8 threads.

Causes
------

Column nets off M7. Of the 4,531 column nets, 393 ran vertically on M3 or M5 for
more than 20 um. They ran in the 1.08 um between the die's edge and the core, which
the margins' region adjustment did not reach, and in the 0.3 um strip inside each
slice's edge that the abstract left open. The segment of
``gen_port[7].u_link.inst_data[6]`` over slice 3 went west to the die's edge and up
100 um of M3, 133 ps where M7 takes about 70.

Jogs, not legalization. The earlier record put the slew of ports 0 to 3 down to
strip repeaters legalized far from their slots. The final DEF shows every strip
repeater within 1.3 um of its slot. Nets to the near slices choose their slots
last and get the free ones, up to 130 um from their pins, so one BUFx6f drove
104 um up the column and 124 um along the channel: 706 ps at SS.

The abstract's open strip. The slice wires its pins and some of its own nets
within 0.3 um of its edge (M4 and M6 wires run along the north edge over the
pins), so top wires routed there touched them: 150 shorts and 414 DRC faults.
Leaving only each pin open, widened by the layer's spacing, gave no access point
for ``u_slice_0/clk`` (DRT-0073). With the block's own shapes drawn in a 0.3 um
window around each pin, the router's pin access passes.

Fixes
-----

- Slice abstract (``flow/scripts/abstract.tcl``): every occupied layer is
  obstructed over the whole block except a 0.3 um window around each signal pin,
  where the slice's own shapes are drawn, less the pin's own wire.
- Region adjustments for M3 and M5 from the die's edge to 0.3 um inside the slices.
- Jogs: a jog longer than 5 um starts at a repeater on the slot in the pin's
  channel and has a repeater every 40 um (5,569 column repeaters, 4,506 before).
- Useful skew: the 560 registers that start column nets to slices 1 to 7 have
  trees of their own on the register tree's root net, clocked 15 to 99 ps ahead of
  the other registers at SS, more for the farther slices. Their roots load that
  net, so they are hung before the register tree is matched to the slices.
- Grid: the M2-to-M7 via stacks take the 0.078 um cut pitch (V6 spacing).
- Hold in mode shift is repaired at SS and FF together.
- The step that moves port registers toward the mean arrival had never matched a
  bus register: the timer's names and the database's differ in their escapes. It
  now uses the database's names, keeps each register behind its own clock gate,
  and leaves scan ports and column launch registers alone. A first version of the
  fix moved control registers onto core leaves past the control clock's gate,
  which the first CTS run of this rebuild showed as -331 ps of setup on AXI inputs.
- The top's make stamps are hashed after the slice views that they count.

Before and after, global routes
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure (global routes, after repair)
     - First routed top
     - Rebuilt top
   * - Worst setup, SS
     - -170.4 ps
     - +36.1 ps
   * - Worst hold, FF
     - +4.0 ps
     - +3.8 ps
   * - Slew and load violations
     - 70
     - 0
   * - Overflow
     - 0
     - 0
   * - Top registers against slice registers, SS
     - 574.5 against 583.7 ps
     - 606.0 against 596.5 ps
   * - Top registers against slice registers, FF
     - 370.6 against 373.5 ps
     - 422.8 against 383.7 ps

Detailed route
--------------

The rebuilt top's detailed route (``flow/scripts/top_route.tcl``, 30 iterations)
ended with 14 router violations, 9 shorts and 5 spacing faults, all but one on M6
where column nets meet the slices' obstructions just inside the pin windows at
their west edge::

    srcs: inst:u_slice_1 net:column_gen_port_7_u_link_inst_data_13_1_output
    bbox = (4.7040, 187.4560) - (4.8430, 187.4880) on Layer M6

On the route's extracted parasitics the ECO step read::

    routed: worst setup -31.7 ps, worst hold 4.1 ps at FF, 3 slew and load violations, 14 router violations
    eco: 12 cells upsized for setup
    eco: 3 drivers upsized for slew and load
    eco: 2 hold buffers

The worst setup path runs from slice 5's ``stat_miss`` to
``gen_port[5].u_counters.miss``, a register beside its strip repeater that the
register tree clocks at 514.7 ps, some 80 ps before the tree's mean. The three
slew faults are the first jog repeaters of three port 0 nets (352 ps against
320). The ECO step's detailed route, which visits the whole top in its first
iteration, had 60 violations after it and 37 after its tenth, more than the
route step left, and then stopped in its post-processing::

    Error: clk 1 pin not visited #guides = 14
    Error: checkConnectivity break, net clk
    [ERROR DRT-0206] checkConnectivity error.

The clock port's net was not among the nets that the ECO touched, so the
incremental global route's guides and the detailed router's view of the routed
wires disagree there. The rebuilt top therefore has no ECO database, GDS or
sign-off run yet.

Trials that failed
------------------

- Four return buffers instead of two made the return line 18 ps slower at SS and
  left the launch registers only 60 ps ahead.
- With the launch registers' roots hung after the register tree was matched, the
  register tree ended 24 ps late at SS (49 ps on global routes).
- With only the pin openings in the abstract, global routing after the clock tree
  ended with an overflow of 289, mostly at the channel edges.
- The ECO step could not use the resizer on the routed top (RSZ-0074 with
  global-route estimates, also after a fresh global route, and a crash with
  placement estimates beside the extracted parasitics). It now makes its fixes by
  hand (``flow/scripts/top_eco.tcl``).

Open
----

- The router violations at the slices' west pin windows. The failing nets leave
  their slot, climb M7 in the west margin at x = 4.18 um and step back onto M7
  over the slice through an M6 jog inside the window, where the slice's own
  shapes are. Region adjustments on M2, M4 and M6 over the windows at the side
  edges, and M7 in the margins kept from column nets, are the next change.
- The strip register clocked 80 ps early that ends the worst setup path, and the
  port skew at FF (top registers 39 ps after the slices' on global routes).
- The ECO step's route (DRT-0206 on ``clk``), and then the rebuilt top's GDS,
  views and whole sign-off run.
