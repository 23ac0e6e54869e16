Third build of the top: closure by class
========================================

The second route of the rebuilt top (``runs/srv6_encap_closure.rst``) missed
sign-off on slack, electrical, routing, drc, lvs and ir. This build takes each
class to its cause, puts every fix that a report justified into one run from the
slice views onwards, and records what each fix changed. The slice database is
the signed-off one; only its abstract view was written again.

Own checks against sign-off
---------------------------

Shift-mode hold at the AXI inputs. The flat timing script passed mode shift on
the second route while sign-off failed it by 66.3 ps at SS. The shift
constraints hold ``test_mode`` at 1, and every clock gate's test enable is then
1. OpenSTA passes no rising edge through an ICG whose enable is held at 1, so the
registers behind the control gate had no clock in the flow and in the flat
script, while sign-off timed them. Run on the second route's database with
``test_mode`` left free (and its own paths not timed, since it is static), the
flat script failed as sign-off does::

    worst min slack of the flat design at slow: -58.7 ps, from axi_aresetn to control_reset_n$_DFF_P_/D
    FAIL flat timing at slow in mode shift: negative slack

The flow's shift-mode hold repair had the same blind spot. Both now leave
``test_mode`` free. The flat script also enables recovery, removal and clock
gating checks, as sign-off does.

Flat hold in mode func at FF. The flat script read -10.3 ps from
``req_list[36]`` into slice 4 while the top's own timing passed. The port
budgets count from ``at_mean_arrival``, which takes the register nearest the
mean of all registers that are not in a macro. With the slices read as netlists
the flat session counted every slice register and took ``u_slice_0/key[18]``
(317.0 ps at FF) as the reference, where the top's own timing and sign-off take
``gen_port[1].u_link.inst_way[1]`` (348.9 ps in the flat session). The flat
script now takes the top's reference pins, which ``scripts/port_reference.tcl``
reads from the routed top with the slices as their views, for each mode and
corner. On the second route's database::

    port reference of clk_core: gen_port[1].u_link.inst_way[1]$_DFF_P_/CLK
    worst min slack of the flat design at fast: 3.9 ps, from gen_port[4].u_counters.u_headers.ones_below[1]$_SDFFE_PN0P_/QN to gen_port[6]...
    PASS flat timing at fast in mode func

So the miss came from the reference and not from the slice's view, and no hold
margin was added at the slice's port registers. The slice keeps its own 5 ps
hold margin.

Summed IR drop. ``scripts/check_ir_sum.py`` adds the slice's and the top's worst
drop on each rail from the two sign-off reports and fails over 3%. On the second
route it fails: VSS 0.46% + 2.71% = 3.17%, VDD 0.46% + 2.18% = 2.64%.

Parasitic correlation
---------------------

On the second route, setup at SS was +33.8 ps on global-route estimates and
-63.9 ps on extracted parasitics. Both were compared on the twenty worst column
paths, at SS, with the flow's own loading. Guides and routed wires agree by layer
within 2%, and R and C per um agree with the kit's values (0.145 fF/um and
14.4 ohm/um extracted on M7 against 0.150 and 15.0 estimated). The difference is
where the capacitance sits. The extractor writes each straight run as one
resistor with the run's coupling on one end node, so its Elmore delay is a
median 0.69 R C where the estimate's is 0.49 R C. The estimate's data delay was
60.7 ps short on average (-143 to +27 ps), all of it in wire delay. The clock
was estimated late (top registers' mean 603.9 ps estimated, 532.1 ps extracted),
which on these paths averaged -4.9 ps of slack.

Raising the resistance of M2, M3 and M7 by 26%, 26% and 24% in the global-route
stage, with the kit's capacitance, brings the mean difference on the twenty
paths from +57.6 ps to +4.7 ps (estimate less extraction), with a spread of
35.6 ps (one standard deviation) and a range of -73 to +58 ps. Variants that
also lowered M4 to M6 matched the clock but left up to 130 ps of optimism on the
``inst_data`` bundles. The column repeaters are held from repair, so the
remaining spread is left to the clock skew below and the ECO step.

Setup from the slices to the strip
----------------------------------

The worst path ran from slice 5's ``stat_miss`` through seven column segments
to ``gen_port[5].u_counters.miss``, clocked 20.8 ps before the top registers'
mean on extraction. The useful skew of the column launch registers helps the
paths into the slices; the capture registers of the paths out of them need the
opposite. The clock tree stage now gives each leaf's group of capture registers
of ``stat_`` and ``probe_`` outputs delay stages until the group is clocked
40 ps after the mean at SS. The paths that these registers launch into the
counters had more than 80 ps to spare on the second route::

    clock tree: 112 capture registers of the slices' outputs on 17 leaves, 30 delay stages

Hold
----

With ``test_mode`` free, the shift-mode hold repair saw 66 endpoints at -81.6 ps
(SS) and mended them. With BUFx2 alone it put 365 buffers on them, 300 of them
within 20 um of the AXI pins at the south edge, and global routing then ran 28
extra iterations without clearing overflow. The kit's hold buffers (HB1 to
HB4), which the dont-use list bars with every ``*xp*`` cell, are now allowed for
hold repair: 147 cells in mode shift and 337 in mode func, and global routing
converged after 10 extra iterations as before.

Electrical and pin windows
--------------------------

Port 0's first jog repeaters slewed 341 ps, on nets whose jogs ran on M2 and
M3 along the die's edge. The slots nearest the west-edge pins are the slices'
outermost M7 tracks, the first 0.048 um inside the slice and beside the west
margin's M7 obstruction. The same tracks lie over the pin windows, where the
router left M6 shorts. Column slots now stay 1 um inside the slices' side edges:
890 slots for 818 nets. On global routes this did not remove the two slews of
port 0 (table below), so the slot was not their whole cause; the ECO step sizes
their drivers.

The LVS shorts between neighbouring ``hdr_data`` outputs and the spacing faults
at the east windows came from a pin's own wire, which the abstract left out of
both pin and obstruction. The abstract now writes the wire's part inside the
window into the pin's geometry (665 pins)::

    abstract: 665 pin windows, 665 own pin wires, 6202 obstruction rectangles

IR drop
-------

The roots of the column launch trees stood at their groups' centres, four BUFx12
within 6 um, with their delay stages beside them. They now stand 20 um apart
along the strip.

Before and after on global routes
---------------------------------

=================================  ==================  ==================
Figure                             second route        this build
=================================  ==================  ==================
estimate RC                        kit                 M2, M3, M7 R raised
setup at SS                        +33.8 ps            -1.6 ps
hold at FF                         +3.8 ps             +3.1 ps
hold in mode shift at SS, FF       not timed           +21.0, +5.0 ps
slew faults                        1                   5
overflow                           0                   0
hold buffers, func and shift       560, 22             337, 147
=================================  ==================  ==================

The two estimates are not alike: this build's is meant to read about 57 ps
worse on the column paths than the kit's. The five slews are column segments
(port 0's first jog repeaters at 401 and 390 ps, three segments of ports 6 and
7 at 324 to 373 ps), which the raised M7 resistance now shows and which the ECO
step mends by driver size.

ECO route on the routed top
---------------------------

The ECO step (``flow/scripts/top_eco.tcl``) now makes its fixes on the routed top,
``5_2_route.odb``, and the detailed router routes only the nets that the fixes
touch. Before, a detailed route in a session of its own on the routed database
spent 42 minutes on its first iteration over the whole top, and the step was moved
to the global-route database, where it routed the top again in about two hours.

Cause
~~~~~

The router does have an incremental mode. A net read from the database with a
routed wire is marked as having initial routing, and while any net is so marked the
first three iterations rip up none of them: they route only the nets without a
wire, and a marker can only send such a net back to the router. A global route
with ``-start_incremental`` and ``-end_incremental`` and no edit changed neither the
guides nor the wires of any of the 31,299 signal nets (7 s), so the incremental
global route does not take up other nets. What costs the time is the sweep of the
first iteration. The router builds a work unit on every gcell of the die, and each
unit builds its routing grid, loads every routed net in its box and checks the box
for violations, even with nothing to route. A work unit is skipped only from the
second iteration on, and only when it holds no violation. With ten hold buffers
inserted on strip nets and the wires of their 20 nets removed, the first tenth of
that iteration took 10.8 minutes with 4 threads (12 GB), where the route step's
whole first iteration took 45 minutes with 8 threads. The count stayed at the route
step's 7 violations over that tenth. The earlier ECO run's 1,855 violations after its
first iteration were not reproduced. That run also placed M7 obstructions along the
slices' side edges over existing wiring and routed 105 nets again, and neither was
repeated here.

Method
~~~~~~

Every routed net that the ECO does not touch is held for the route as a special
net. Its wire's shapes become special wires (shape type COREWIRE, which the router
reads as drawn), and its wire, guides and cell pins are set aside and put back
after the route. The router then sees fixed metal and no net of its own in most
gcells, so each work unit is cheap. Routed nets with metal on M1 to M3 within
0.3 um of a new, resized or moved cell stay free. With every net held, two of the
test's new nets were left shorted on M2 at their buffers' pins against held wires,
since only a free net can be moved for a violation. Three problems were met on the
way:

- Held nets that kept their guides stopped the router's guide processing with
  DRT-0218, so their guides are removed and created again afterwards.
- With the held nets' pins still connected, the router crashed (double free) while
  it wrote its result, in ``dbITerm::setAccessPoint`` called from
  ``io::Writer::updateDbAccessPoints`` (gdb trace). The wire was detached as well
  in one run, which did not help. The pins are now disconnected for the route.
- Disconnecting a pin of a dont_touch net stops with ODB-0372, so the flag is
  lifted while a net is held.

Running ``pin_access`` first and then ``detailed_route -no_pin_access`` did not
help either. The second command reused the router's design from the first, where
the held nets were still routed nets, and the first iteration was slow again.

Figures
~~~~~~~

All runs used the second route's routed top and 4 threads unless noted. The test
edit is ten BUFx2_ASAP7_75t_R hold buffers on strip nets of 2 to 4 pins, legalized
with every other cell LOCKED. Times are the detailed router's alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed
     - Router time
     - Peak memory
     - Violations before, after
   * - Earlier ECO step, 8 threads, whole top routed again
     - 105 destroyed, all swept
     - 42.3 min, first iteration only
     - 14.6 GB
     - 7, 1,855 after the first iteration
   * - Test edit, plain ``detailed_route`` on the routed top
     - 20
     - 10.8 min for a tenth of the first iteration (stopped)
     - 12.1 GB
     - 7, 7 at that point
   * - Test edit, all other nets held, pins kept
     - 20
     - 3.4 min, 10 iterations
     - 9.3 GB
     - 7, 2 new M2 shorts (crashed on writing)
   * - Test edit, 216 nets within 0.3 um on any layer free
     - 20 and 216 free
     - 4.8 min for the first iteration (stopped)
     - 6.6 GB
     - 7, 15 after the first iteration
   * - ECO step, 13 cells, pins kept (crashed on writing)
     - 30 and 83 free
     - 20.5 min, 10 iterations
     - 8.4 GB
     - 7, 3
   * - ECO step as committed
     - 30, and 14 of the 83 free nets changed
     - 22.5 min, 10 iterations (25.1 min for the whole step)
     - 9.2 GB
     - 7, 3

The ECO step's fixes were those of the earlier run (six clock delay stages, five
nets routed again for slew, seven hold buffers, six nets of the route step's
violations), and its lines read::

    eco: 13 cells added, 30 nets routed again (6 for router violations)
    eco route: 31178 routed nets held, 83 beside the changed cells free
    eco route: 30 nets routed again and 14 free nets changed by the router, 23.8 min with 4 threads
    eco route: router violations 7 after the route step, 3 after the eco (3 found by its router, 0 of the route step's out of its sight)

The three that remain are of the route step's kind, M6 shorts and spacing between
column nets and slice 0's own wires at its pin windows (x = 4.70 um and 188.85 um).
The written database has 13 more nets than the routed top, 31,296 nets have wires
and none with two or more pins is open, no net is left special, and the 5,569 dont_touch flags and
all signal pins are back (87,337 = 87,311 + 26).

In the committed run the router went from 208 violations after the first
iteration to 34, 13, 6, 5 and 3 after the tenth. The first two iterations, which
still load the 83 free routed nets, took 7.8 and 10.3 minutes, and the other eight
took 4.3 minutes together.

Unchecked
~~~~~~~~~

- The held wires are rebuilt from the wire's path shapes. Patch rectangles of a
  wire, if any, were not among them, so a new wire next to one is not checked
  against it.
- The after-count adds the route step's violations without a free or rerouted net,
  which the ECO router could not see. No whole-top DRC ran on the result, and
  sign-off's routing and DRC checks were not run on it.
- Timing after the ECO was not extracted or reported.
- The test edit was not routed again with the committed form (windows on M1 to M3,
  pins disconnected). The step's failure on a rise in violations was not seen to
  fail on a bad input.
- ``-save_guide_updates`` was not tested on its own. The route step's saved guides
  were read (242,432), and the ECO route does not save its guides.

Detailed route
--------------

The route ran 30 iterations with 12 threads in 1 h 49.5 min, 16.1 GB at its
peak, and left 2 violations, M6 shorts of two column nets inside slice 3's west
pin windows (the second route left 7). Its first two iterations took 49.5 and
about 45 minutes, as at 8 threads on the second route (45 and 47 minutes): the
machine's other runs kept the load at 15 to 16 throughout::

    [INFO DRT-0199]   Number of violations = 7087.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 1451.      (iteration 1)
    detailed route: 2 violations

ECO step
--------

On the route's extracted parasitics the top read +22.7 ps of setup at SS, where
the second route read -63.9 ps, and -3.4 ps of hold at FF::

    routed: worst setup 22.7 ps, worst hold -3.4 ps at FF, 6 slew and load violations, 2 router violations

The first ECO run (A) added 30 hold buffers and routed 67 nets again in
10.5 minutes with 8 threads; the router's 2 violations stayed. Its sign-off run
left three kinds of miss that the step could mend. Hold at SS in mode func
(-1.9 ps at ``req_tag[15]``) was not repaired, since the step looked at FF only.
The five slews over 320 ps (up to 373 ps) were on column segments whose global
route ran 100 um up the die's east or west edge on M3 and back over a channel on
M2, where M7 over the slice was free; routed again, they took the same path.
The two router violations were column nets back from the west margin.

The second run (B) repairs hold at SS too, for ``clk_core``'s endpoints only
(with every corner loaded the control clock's latency mixes the corners), and
gives each column segment that it routes again the guides of a plain segment:
both pins' gcells on M1 to M7 and M7 between them::

    eco: 35 hold buffers in mode func at FF and SS
    eco: 35 cells added, 77 nets routed again (2 for router violations)
    eco: 7 column segments routed again on M7 guides
    eco route: 77 nets routed again and 10 free nets changed by the router, 11.7 min with 8 threads
    eco route: router violations 2 after the route step, 0 after the eco

Whole sign-off runs
-------------------

Both runs are ``signoff run signoff/srv6_encap.toml`` on the full build. Run A
had no sign-off run of the slice in the build folder, so it took the slices'
power from their Liberty views. Run B followed a passing slice run
(``build/signoff/encap_slice``, SIGNOFF PASS, 29 checks), from which it takes
each slice's power.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - second route
     - third build, ECO A
     - third build, ECO B
   * - slack
     - setup -63.9 ps SS; hold -66.3 ps SS in shift
     - setup passes; hold -1.9 ps SS (func), -2.8 ps FF (shift)
     - setup passes; hold -2.8 ps FF (shift, one endpoint)
   * - electrical
     - 5 slews, worst 341 ps
     - 7 slews, worst 373 ps
     - 2 slews, worst 330 ps (strip logic)
   * - routing
     - 7 router violations
     - 5 (2 M6 shorts, 3 M5 end-of-line)
     - 1 (M4 corner spacing)
   * - lvs
     - 3 shorts
     - clean
     - clean
   * - drc
     - 39 markers
     - 6 V5 spacing markers
     - 6 V5 spacing markers at x = 189.11 um
   * - levels
     - slice not judged
     - slice not judged
     - passes (the slice's own run passes)
   * - ir, VSS and VDD
     - 2.71%, 2.18%
     - 2.11%, under 2% (slices by Liberty)
     - 5.32%, 4.81% (slices by their own run)

Run B ends::

    SIGNOFF FAIL srv6_encap (not signed off): 22 passed; failed: lvs, levels; open: routing, ir, drc, slack, electrical, record

lvs and levels failed only because their rows in ``signoff/pending`` had
nothing left under them; both rows are removed. Setup reads +22.8 ps at SS, hold
+4.3 ps at FF and +5.8 ps at SS in mode func, and -2.8 ps at FF in mode shift at
one endpoint (``scan_in[32]`` to ``u_install_engine.usids[34]``), which the ECO
step does not repair since its session reads mode func alone.

The drop in run B is the first analysis with the slices' real power (75.8 mW
each, from the slice's own run): 37.2 mV on VSS at the middle of slice 4. The
top's grid and bump pattern were sized against the slices' Liberty power, which
the tool notes is only what the views state, so they are not enough. The summed
drop of our own check is then 0.46% + 5.32% = 5.78% on VSS and 5.27% on VDD,
over its 3%::

    summed drop on VSS: slice 0.46% + top 5.32% = 5.78%, over 3%
    FAIL summed drop

Flat timing
-----------

With the top's reference pins, flat setup passes in both modes (+25.7 ps at SS in
mode func). Flat hold fails at the request inputs: -16.3 ps at SS from
``req_tag[14]`` into slice 0 and -7.5 ps at FF from ``req_list[18]`` into
slice 2, in mode func, and -18.2 ps at SS in mode shift. The top's own timing
passes these paths, so the slice's timing view reads them up to about 15 ps
better than its netlist does. The cause lies in the clock: the top's reference
register is clocked at 515.6 ps at SS and slice 0's request registers at
641.6 ps, 126 ps later, where the clock tree stage balanced the two within 9 ps
on its estimates. The clock's estimate runs late on the register tree (65 to
72 ps on the second route) and less so on the slices' pins, as the correlation
above found. The fix is in the clock tree stage's wire values for the clock
(the extraction gives clock wires 0.71 times the estimate's capacitance), with a
hold margin at the slice's request registers for what the view cannot show.

Liberty model against flat timing
---------------------------------

``make liberty-compare`` times the port budgets on the flat routed top and on
the top's timing model in a wrapper. The model has no arcs at all for the 111
AXI ports, which are timed on ``clk_ctrl``, a clock generated inside the block,
so the check fails. On the other ports the model reads up to +25.9 ps of setup
(``req_tag[58]``, SS) and +62.9 ps of hold (``req_tag[2]``, SS; +36.1 ps at FF)
better than flat timing. Chip integration must not take the model's hold at the
request inputs as given until that is mended.

Stage times
-----------

From ``build/srv6_encap/logs/times.txt`` (wall time and peak memory), with 8
threads but for the route:

============================  ===========  ===========
Stage                         time         peak memory
============================  ===========  ===========
slice views, 3 corners        40 s         0.6 GB
floorplan and grid            66 s         0.9 GB
placement                     14.4 min     2.9 GB
clock tree and hold           3.2 min      1.5 GB
global route and repair       13.7 min     2.9 GB
detailed route, 12 threads    109.5 min    16.1 GB
ECO step (B)                  13.4 min     8.5 GB
fill, GDS, report, views      3.9 min      2.0 GB
============================  ===========  ===========

The top takes about 2 h 40 min from the slice's views to its views, more than half of
it in the detailed route's first two iterations. The slice takes about 40
minutes, and each sign-off run 25 to 30 minutes at the top (most of it DRC) and
about 15 at the slice. ``make signoff`` for both levels of the base is then
about 4 h 30 min on this machine; with the late change's slice stage and the
second pair of sign-off runs it would pass 5 hours. Not measured: a whole
``make signoff`` from an empty build folder.

Not checked
-----------

The late change's top sign-off; a run of the ECO step's guard on a bad input
(a rise in router violations); the hand-off folder's files against chip-level
tools; mode shift and the typical corner in the Liberty comparison.
