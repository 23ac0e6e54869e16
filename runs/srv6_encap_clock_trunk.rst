Top clock trunk: insertion delay from the tree stage to sign-off
================================================================

The two clean builds of release 1.1 built the same register tree at the top, to
within 3.2 ps at the tree stage, yet at sign-off the second build's top
registers were clocked 27.9 ps later at SS than the first's. The insertion
delay targets given to chip integration moved with them, against a stated
tolerance of 30 ps. This record traces the difference to the routes of one
clock net and gives the fix that the flow now carries.

Trace
-----

A script of our own listed, for each build and each stage database, every
clock net above the registers with its routed or guided length on each layer,
its vias and its routing rule, and the mean clock arrival at SS over the top's
registers and at the slices' ``clk`` pins with that stage's parasitics. The
tree stage and global route used the flow's estimates. Detailed route and sign-off
used the stages' own extractions (``5_2_route.spef``, ``final.spef``), and the
ECO and the repair were extracted for this trace.

Mean clock arrival at SS, in ps, first clean build against second:

===================================  ===============  ======  ===============  ======================
Stage and parasitics                 Top registers    2 - 1   Slice clk pins   Root net wire, ps
===================================  ===============  ======  ===============  ======================
Tree stage, placement estimate       619.6 / 616.4    -3.2    413.5 / 413.4    56.9 / 53.6
Global route, estimate               611.1 / 572.5    -38.6   395.7 / 387.3    65.4 / 58.8
Detailed route, extracted            577.9 / 570.7    -7.2    383.1 / 384.9    59.6 / 55.8
ECO, extracted                       601.3 / 586.4    -14.9   same             79.5 / 69.3
Repair, extracted                    558.4 / 586.3    +27.9   same             46.0 / 69.3
Sign-off, ``final.spef``             558.4 / 586.3    +27.9   383.1 / 384.9    46.0 / 69.3
===================================  ===============  ======  ===============  ======================

Nearly all of the 27.9 ps lies on one net, ``clknet_register_root``. It runs
about 190 um from the return line's last buffer at the east margin to nine loads
in the south strip: the root buffers of the register tree and of the links'
trees. It had the default width and no routing rule. At sign-off its wire read
23.3 ps more in the second build, the slower edge added 5.8 ps in the cells
after it, its driver was 3.4 ps faster, and the rest of the tree differed by
about 2.3 ps.

The net was routed three times in each build. After detailed route it ran on
M4 (128 to 157 um) and M5 (30 um) with 46 to 56 vias. The ECO step resized a
link's clock buffer on it in both builds, which routes every net of the cell
again, and that route had 121 to 122 vias and 13.5 to 20 ps more wire delay. In
the first build only, the repair of the router's rule faults left the net free
near a fault at ``clknet_0_clk_regs``, and the router rerouted it on M4 and M6
with 82 vias and 46.0 ps. The difference between the builds is which of these
routes each build kept.

The -38.6 ps at global route has another cause. The return line
``clknet_column_24`` (240 um upright) was guided on M5 in the first build and on
M7 in the second, which the estimate reads as 81.0 against 55.6 ps and the
extraction as 74.0 against 69.6 ps. The trunk's channel nets
(``clknet_column_4``, ``_6`` and ``_15``) also carried 39 to 99 um of M2 in
both builds, below the clock's layer range of M4 to M7. Why the router gave
them M2 was not found.

The tree stage estimates every clock wire as M5 (``set_wire_rc -clock -layer
M5``). The trunk runs mostly on M7, and its wire read 166 ps at the tree stage
against 146 to 151 ps extracted. That is most of the drift of 30 to 61 ps from
the tree stage to sign-off in the two builds.

Fix
---

- **Trunk held as routed.** The ECO step no longer resizes a link's clock buffer
  whose input net is on the trunk (``flow/scripts/top_eco.tcl``), and the ECO
  and the repair hold every net of the trunk as routed wherever its metal lies
  (``flow/scripts/route_hold.tcl``). The trunk is the clock port's net, the
  column trunk with its return line and the register tree's root net, by name. A
  trunk net with a fault of its own, or on a cell that the ECO resizes for
  another reason, is still routed again.
- **Tree stage timed with a fitted wire.** The tree is built and its hold
  repaired on M5's resistance of 0.0193 kohm/um, as before, and reads the top's
  registers late. On the second build's tree stage a clock wire of
  0.0163 kohm/um with M5's 0.1716 fF/um gives 570.6 ps at the top's registers
  and 385.5 ps at the slices' pins at SS, against 570.7 and 384.9 ps on that
  build's detailed route, and 391.5 against 400.9 ps at FF. The record rule
  ``make -f flow/top.mk clock-insertion`` times the tree stage with that wire
  and each routed stage with its extraction (``scripts/clock_insertion.tcl``).
  Building the tree on that wire would change the tree and its hold repair, and
  was left for a build from the tree stage.

A routing rule was tried first. The 18 trunk nets got double width and double
spacing on M4 to M7 before global route. Global route passed with no overflow,
with 1.8% more wire (651,488 against 639,878 um), setup +18.3 ps at SS and hold
+3.1 ps at FF after repair, 186 hold buffers at global route against 6, and the
top's registers at 505.1 ps at SS against 572.5 ps. The channel nets then ran on
M6 with no M2. Detailed route did not converge: after 30 iterations it left 170
violations, 150 of them rect-only faults on the rule's wider M4 and M5 wires of
``clknet_column_1`` and the other trunk nets, and 20 shorts at the slices' pin
windows::

    [INFO DRT-0199]   Number of violations = 180.
    Viol/Layer          M4     M5     M6
    Metal Spacing        0      0      1
    Rect Only           18    138      0
    Short                0      0     23
    detailed route: 170 violations

The second build's route had 20 violations at that point, all shorts and
spacing faults that the ECO step mended. The rule was taken out, and the top was
built again from the second build's detailed route, which is the route that the
flow without the rule gives, with the ECO, the repair and every later stage run
anew. Trials with the rule on M5 to M7, or on all 74 clock nets above the leaves,
were still removing overflow after 20 extra iterations of global route and were
stopped.

Results
-------

The top was built again in a copy of the second clean build's folder, at
commit 1e47982, from its detailed route: ``make -f flow/top.mk top`` ran the ECO,
the repair, fill, GDS, the final report and the views. The ECO made the same
changes as in the second build (51 cells added, 113 nets routed again, one
link leaf buffer upsized), but held one more routed net, the root net::

    eco route: 31344 routed nets held, 120 beside the changed cells free   (second build: 31343)
    eco route: router violations 20 after the route step, 0 after the eco

The repair ran two rounds, as before, and left no new rule fault. ``make -f
flow/top.mk clock-insertion`` then gave, at commit e4ef277:

==========================================  ===============  ===============  ===============
Stage and parasitics                        Top registers    Slice clk pins   Slice registers
==========================================  ===============  ===============  ===============
Tree stage, fitted clock wire, SS           570.6            385.5            600.6
Detailed route, extracted, SS               570.7            384.9            600.0
ECO, extracted, SS                          570.7            384.9            600.0
Repair, extracted, SS                       570.6            384.9            600.0
Sign-off database, ``final.spef``, SS       570.6            384.9            600.0
Tree stage, fitted clock wire, FF           391.5            253.2            381.7
Sign-off database, ``final.spef``, FF       400.9            259.8            388.3
==========================================  ===============  ===============  ===============

The figures are mean arrivals in ps. From detailed route to sign-off the
top's registers now move by 0.1 ps at SS, where the second build's moved by
15.6 ps and the first's by 19.5 ps. On the fitted wire the tree stage reads
within 0.6 ps of sign-off at SS, and 9.4 ps early at FF. The tree stage's own
report, on M5's wire, still reads 616.4 ps at SS.

Second build
------------

The clean build of release 1.2 built the top from its own placement, with the
trunk held as routed, and gives the second build of the flow as it now is (run
record Release 1.2 clean build). Mean arrival at the top's registers, in ps:

==========================================  ===========  ==============
Stage and parasitics                        Clean build  Working build
==========================================  ===========  ==============
Tree stage, fitted clock wire, SS           570.5        570.6
Detailed route, extracted, SS               566.7        570.7
Sign-off database, ``final.spef``, SS       566.9        570.6
Sign-off database, ``final.spef``, FF       398.0        400.9
==========================================  ===========  ==============

From detailed route to sign-off the clean build's registers moved by 0.2 ps,
and the two builds differ by 3.7 ps at SS at sign-off, where the two builds of
release 1.1 differed by 27.9 ps. The tree stage still reads both within 0.1 ps
on the fitted wire. The difference comes from detailed route, whose clean
build read 4.0 ps earlier.

The global route's guides show where the trunk's channel nets take M2, the
same in both builds. ``clknet_column_4`` and ``clknet_column_6`` have 38.8 and
55.9 um of M2 guide, each in one gcell row at the north edge of slice 0 and of
slice 1, from x = 153.9 and 136.8 um to 190.4 um, beside the east column buffer
that drives them. In the first of these stretches the row carries eleven M4
guides of column nets to the slices' pins. The other clock nets above the leaves have M2 and M3 guides only at their
pins. Why the router gave these two nets M2 there, below their layer range,
rather than overflow, was not found.

What was not shown
------------------

- The tree is not built on the fitted wire, and the fit is from one build.
- Why the global router gives two of the trunk's channel nets M2, below the
  clock's layer range, was not found.
- The ECO still routes a trunk net again when it resizes a cell on it for
  setup or slew, other than a link's clock buffer. None was resized in either
  build.
