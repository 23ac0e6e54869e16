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

Second route
------------

The route's violations at the west windows came from column nets that climbed M7
in the west margin and came back over the slice through M6 jogs in the windows of
the ``req_`` pins. The global-route stage now obstructs M7 in the west margin above
the strip (``flow/scripts/top_grt.tcl``), where the margin's port buffers need only
M4 and M6, and the route saves its guides as routed. Global routing gave +33.8 ps
of setup at SS, +3.8 ps of hold at FF, one slew fault and no overflow. The detailed
route (30 iterations, 1 h 58 min with 8 threads, 30.7 GB at its peak) left 7
router violations instead of 14::

    Viol/Layer          M3     M6
    Metal Spacing        3      0
    Short                1      7

Three shorts and one spacing fault are still at the west windows' inner edge
(x = 4.704 um), now on the slice's outermost M7 tracks: nets to slices 0 to 2 run
up M7 at x = 4.50 to 4.69 um and change tracks through M6 jogs in the windows. One
short lies at slice 0's east windows, and two M3 spacing faults lie between signal
wires and the grid's via stacks in the strip.

On the route's extracted parasitics the ECO step read::

    routed: worst setup -63.9 ps, worst hold 3.9 ps at FF, 5 slew and load violations, 7 router violations

The worst path is the one of the first route, slice 5's ``stat_miss`` to
``gen_port[5].u_counters.miss``, whose capture clock arrives at 511.3 ps against
the tree's mean of about 600 ps. The five slew faults are first jog repeaters of
port 0 and port 6 nets. The worst, ``column_gen_port_0_u_link_inst_data_51_0_output``
on the first route, ran 40 um east on M2, 100 um up M3 in the die's edge strip
beyond the core and 40 um back, where M7 over the slice takes 104 um.

ECO step
--------

The ECO step's first version upsized the latest cell of each failing path four
rounds in a row. A trial on the first route's parasitics showed that it made
setup worse, from -31.7 ps to -50.3 ps after one round and -68.8 ps after eight:
BUFx8, the next size in its list after BUFx6f, is slower on a 104 um segment, and
a larger last repeater loads the long wire before it. The step now works in this
order (``flow/scripts/top_eco.tcl``):

- a capture register whose failing pin keeps its hold margin gets BUFx4 delay
  stages in front of its clock pin, up to eight, while the paths that it launches
  keep their setup margin. Its other pins' hold, mostly the scan input, is left to
  the hold step;
- each cell of a failing path, and each buffer of the launch register's own clock
  tree, is tried in every larger size of its function, and the change that gains
  most on that endpoint without making the worst setup or hold worse is kept;
- the driver of a pin over its slew limit takes the smallest size that brings it
  10% under the limit, and a net that no size mends is routed again;
- hold buffers in front of failing endpoints at FF;
- the nets on new, resized or moved cells, the nets with router violations and
  those to be routed again get new guides from the incremental global route.

On the second route's parasitics the fixes gave::

    eco: 4 clock delay stages at gen_port[5].u_counters.miss$_SDFF_PN0_: setup 25.6 ps, hold 197.7 ps, launched paths 27.7 ps
    eco: 2 clock delay stages at gen_port[6].u_counters.header$_SDFF_PN0_: setup 19.7 ps, hold 225.6 ps, launched paths 87.6 ps
    eco: worst setup 12.3 ps at SS, worst hold -19.1 ps at FF after the setup fixes
    eco: 0 drivers upsized for slew and load, 5 nets to route again
    eco: 7 hold buffers

Their detailed route did not converge. This detailed router has no ECO mode: in a
session of its own it takes up every net of the routed database again, and its
first iteration, 42 minutes over the whole top, ended with 1,855 violations where
the route step had left 7. Its second iteration still had 1,659 at 40% when it was
stopped, so ten iterations would have taken about seven hours. The same held with
guides drawn by hand over the pins of each net routed again and no global router
(781 violations at 30% of the first iteration), and with the first route (433
after the first iteration). The ECO's edits therefore have no routed database,
and the whole sign-off run below was made on the second route as it stands, with
fill, GDS, extraction and views, but without the ECO step's fixes.

Whole sign-off run of the rebuilt top
-------------------------------------

``signoff run signoff/srv6_encap.toml -j 12`` on the second route, without the ECO
step's fixes, ended in SIGNOFF FAIL: routing and ir had no pending rows yet, and
both now have one. Lock, size, placement, structure, crossings, equiv, design, coverage,
grid, parasitics, corners, rtl, bench, gatesim, macros, exceptions, clocks,
constrained, power, sdc and mutants passed. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
   * - slack
     - setup -63.9 ps at SS in mode func, two endpoints (slice 5's and slice 6's
       event outputs to the strip's counters); hold in mode shift -66.3 ps at SS,
       -55.5 ps at TT and -53.5 ps at FF, about 60 endpoints from ``axi_aresetn``
       and the AXI inputs
   * - electrical
     - 5 pins over the slew limit at SS, the worst 341.1 ps against 320 at
       ``column_gen_port_0_u_link_inst_data_39_jog_1/A``
   * - routing
     - the route's 7 violations (above)
   * - lvs
     - 3 shorts between neighbouring ``hdr_data`` outputs at the east edges of
       slices 0, 5 and 7, where a top via lands on a slice pin's own wire
   * - ir
     - static drop 2.71% on VSS and 2.18% on VDD against 2%, at ``clkbuf_link_5``
       in the strip
   * - drc
     - 14 'M4 may not bend' and 25 V5 spacing markers, all at the slices' east
       pin windows (x = 188.9 to 189.2 um); the grid's 32,977 V6 faults of the
       first whole run are gone
   * - levels
     - "no run of its own has judged this GDS" for ``encap_slice``. This run's
       build folder held a copy of the slice's sign-off report and views, not
       the slice's own build; not traced further

The hold misses in mode shift start at the AXI inputs. The shift constraints
count every input from one reference register, the one nearest the mean arrival
of ``clk_shift`` over all port registers: ``gen_port[4].u_counters.miss_count[32]``
at 501.5 ps at SS. The AXI inputs' registers hang behind the control clock's gate
and are clocked at about 604 ps, so with a minimum input delay of 0 their hold
misses by the difference less the input buffer. Mode func counts these ports from
the mean arrival of ``clk_ctrl`` instead. A trial
defined a clock at the control gate's output in mode shift, ``clk_shift_ctrl``
(divide by 1), and counted the AXI ports from its mean arrival. Sign-off's own
timing on the same database (``--only slack,sdc,constrained,clocks,exceptions,crossings``)
then passed every check but slack, with hold in mode shift at -53.8 ps at SS on one
endpoint, ``scan_in[32]`` to the first flop of the top's chain 32, which is behind
the gate. The flow's hold repair could not use these constraints: in its OpenROAD
session the new clock's registers had no source latency (98.7 ps of clock network
delay against about 600), so it found 69 endpoints at -532.7 ps and inserted 883
hold buffers. The constraints were left as they were. The drop peaks where four of the seven roots of the column
launch registers' trees, BUFx12 each, sit within 6 um of each other at the
centroid of their registers. The LVS shorts come from the abstract: the slice's
own wire from a pin into the block is left out of the obstructions with the pin,
so a top via next to the pin can touch it.

Flat timing across the hierarchy on the same database
(``scripts/flat_timing.tcl``, both modes, SS and FF)::

    worst max slack of the flat design at slow: -62.5 ps, from u_slice_5/stat_miss$_SDFF_PN0_/QN to gen_port[5].u_counters.miss$_SDFF_PN0_/D
    worst min slack of the flat design at fast: -10.3 ps, from req_list[36] to u_slice_4/list_1[0]$_DFF_P_/D
    PASS flat timing at slow in mode shift
    PASS flat timing at fast in mode shift

ECO step on the global-route database
-------------------------------------

Since the detailed router routes the whole top again in any case, a trial made the
same fixes on the global-route database, with the second route's extracted
parasitics, and routed the top again from there with 30 iterations (7 threads,
2 h 14 min, 19.2 GB at its peak). This version also held M7 0.45 um from the
slices' side edges and routed again the 84 nets with M7 guides there. The route
converged as the route step does (8,606, 1,325, 918, 106 and after 30 iterations
13 violations), and the whole sign-off run on it gave::

    PASS  slack in mode func (setup and hold, SS, TT, FF)
    flat: worst max slack of the flat design at slow: 14.1 ps
    fail hold/shift/SS: -0.066578 ns, axi_aresetn to control_reset_n$_DFF_P_/D; 60 of 7580 endpoints miss
    fail opens: 13 of 31312 signal nets open: eco_hold_net_05960 ...
    fail parasitics: 13 of 31296 loaded nets have no or partial parasitics: eco_clock_net_05954 ...
    fail rules/Short/M6: 12 ..., column_gen_port_4_u_link_inst_data_13_0_output and inst:u_slice_0 at 4.831 73.296 um

The setup figures do not count: the 13 nets of the new clock delay stages and
hold buffers were left unrouted. The fixes were made before the incremental global
route started, so it never took up the nets that they made, and the detailed router
had no guides for them. The band along the slices' edges did not remove the window
shorts either. It moved them to M7 tracks just outside the band, and there were 12
instead of 4. The committed step (``flow/scripts/top_eco.tcl``) therefore starts the
incremental global route before the fixes and has no band. It has not been run in
that form.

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

- The ECO step in its committed form: fixes on the global-route database with
  the route's parasitics, the incremental global route started before them, and a
  whole detailed route (about two hours). It has not been run.
- Mode shift hold at the AXI inputs: the shift constraints' reference for these
  ports, and a clock at the control gate's output that the flow's OpenROAD
  sessions time correctly (above).
- The drop at the launch registers' clock roots: the roots are to be spread along
  the strip, or the strip's grid made denser there.
- The abstract's pin wires (LVS shorts at the east windows), the column nets on
  the slices' outermost M7 tracks (router shorts at the west windows), and the M3
  spacing to the grid's via stacks in the strip.
- The slew of the first jog repeaters of port 0. On the first route the worst such
  net ran up M3 in the die's edge strip; the second route's five were not traced.
- The flat timing script in mode shift does not show the AXI hold misses that
  sign-off finds. In the flat design the shift constraints' reference register is
  chosen among the slices' port registers too, which are clocked later, and that
  would explain it; this was not checked.
