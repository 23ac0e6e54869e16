Fourth build of the top
=======================

The third build (``runs/srv6_encap_build3.rst``) left the top open on hold in
mode shift, two slews, one routing fault, six V5 spacing markers and the static
drop, and our own flat timing failed hold at the request inputs. This build
takes the drop, the V5 markers and both hold misses to their causes and puts the
fixes into one run from the slice views onwards. The slice database is the
signed-off one; only its abstract view was written again.

Static drop
-----------

The third build's sign-off run read 5.32% on VSS and 4.81% on VDD, at the
middle of every slice. Its ``ir/VSS.current.csv`` shows where the current went:
the analysis puts a slice's power on one node at the middle of each of its
supply pin shapes, and each slice's M6 supply stripes run its whole width. So
each stripe's share of the slice's 75.8 mW (2.9 mA) entered at x = 96.795 um and
ran 2.95 um along the 0.416 um M6 stripe to the nearest M7 crossing, and the
whole slice's current rose through the few straps at its middle::

    M6 (93.848, 472.473) to M6 (96.795, 472.473): 3.161e-03 A

The slice's own analysis feeds the same stripes at every crossing, 20 um apart,
and counts the drop along them in its 1%. The top's analysis thus counted the
slices' pins a second time, with all of the current at one place.

Trial grids were analysed on the floorplan's database with the sign-off
command's own script and resistances, with each slice at 75.8 mW and the top's
cells left out (5.32% on the third build's grid, as in sign-off). A layer given
almost no resistance shows its share.

.. list-table:: Static drop on VSS in trial grids (VDD in brackets)
   :header-rows: 1
   :widths: 60 20 20

   * - Grid
     - Whole stripes
     - Stripes cut at the feed points
   * - Third build: M8 every 20 um, M8 and M9 1.6 um
     - 5.32% (4.81%)
     - 1.63% (1.24%)
   * - M8 every 10 um
     - 3.30% (3.17%)
     -
   * - M7 and M8 every 10 um
     - 2.86% (2.56%)
     - 0.58% (0.47%)
   * - M8 every 10 um, M8 and M9 1.8 um (this build)
     - 3.12% (2.93%)
     - 0.64% (0.55%)

With whole stripes and M7 and M8 every 10 um, M6 at almost no resistance took
the drop from 2.86% to 0.56%. The slice's abstract now cuts each supply stripe
into one piece for each of the slice's own feed points, so that the top feeds
the slice where the slice's analysis assumes. The layout of the slice does not
change. M8 and M9 carry no signal, so M8 gets a strap of each rail every 10 um
and both layers 1.8 um straps (the kit's limit is 2.0 um, and wires over
1.805 um need two cuts). The M7 straps over the slices stay 20 um apart, at the
slice's feed points.

V5 spacing at the east windows
------------------------------

The six V5.S.1-2-3 markers at x = 189.11 um lay between a top via and a via of
the slice's own: at (189.108, 389.008) um the top's wire on M6 entered the
window of an M6 pin and dropped to M5 with a V5 at x = 189.072 to 189.096, 24 nm
from the slice's V5 under its pin (189.120 to 189.144), where the rule asks
33 nm. The abstract showed the slice's routing layers in the window but no cut
layer. It now closes the cut below each pin's layer inside the pin's window,
and leaves it open within 0.1 um of pins on the layer below, where a top via
may land.

The first version closed every cut layer below the pin, open only over the
landing pins' own shapes. The detailed route then stopped at pin access::

    [ERROR DRT-0073] No access point for u_slice_0/hdr_count[0] (encap_slice).

That M4 pin lies beside an M6 pin's window, whose closed V4 came up to the M4
pin's edge, so no V4 fitted on it. A pin access run on the slices alone (the
floorplan's database less its cells, ``pin_access``) failed the same way on the
first abstract and found an access point for every pin of the second (3,698
access points, none missing).

Hold at the request inputs
--------------------------

Flat timing of the third build read -16.3 ps of hold at SS from
``req_tag[14]`` into slice 0, where sign-off with the slices' views read
+5.8 ps, and -7.5 ps at FF from ``req_list[18]`` into slice 2. The views read
hold at the slice's inputs about 22 ps better than the slice's netlist and
parasitics do. The slice stays frozen, so the top's hold repair now keeps 30 ps
more hold at every slice input: a hold uncertainty of 38 ps on the slices'
clock pins, in place of the SDC's 8 ps, in the tree stage's hold repair of both
modes, the global-route stage and the ECO step. Setup at the request inputs had
195 ps to spare at SS on the third build.

Hold in mode shift
------------------

The ECO step's session holds mode func, and the SDC reader refuses a second
mode's input delays on reference pins in the same session. Mode shift is now
timed in a session of its own (``flow/scripts/top_eco_shift.tcl``), which
writes its endpoints below the margin with their slack, and the ECO step puts
delay buffers in front of them with mode func's. On the third build's routed
database it listed 170 endpoints, all cell pins, 156 of them slice inputs with
the new margin.

Results
-------

The build ran from the slice views to the top's views with ``make -f
flow/top.mk top`` (the first start stopped at the detailed route's pin access,
above). The whole sign-off run ``signoff run signoff/srv6_encap.toml -j 8
--record`` on its final database::

    PASS  ir           2 of 2 items passed, 504 s
    PASS  lvs          7 of 7 items passed, 569 s
    FAIL  slack        29 of 30 items passed, 87 s
            fail setup/func/SS: -0.016678 ns (at least 0), gen_port[7].u_link.inst_data[32]$_DFF_P_/QN to u_slice_7/inst_data[32]; 2 of 7544 endpoints miss, by 0.02388 ns in all
    FAIL  electrical   11 of 13 items passed, 85 s
            fail slew/func/SS: 1 pins over; worst _17131_/A1 0.3236 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed, 1997 s
            fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (47.11, 3.47) in srv6_encap, (47.14, 3.47) in srv6_encap, (91.22, 137.20) in srv6_encap and 1 more; stock blocks have none
    FAIL  routing      5 of 9 items passed, 489 s
            fail rules/Lef58EolKeepOut/M4: 6 ... _02212_ and net1163 at 47.127 3.456 um ...
            fail rules/Metal_Spacing/M3: 3 ... VSS and net5301 at 33.921 32.964 um ...

.. list-table:: Third and fourth build, whole sign-off runs
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Third build, ECO B
     - Fourth build
   * - Static drop, VSS / VDD
     - 5.32% / 4.81%, at the slices' middles
     - 1.88% / 1.71%, at the column's link clock buffers in the strip
   * - Drop at the slices
     - 37.2 mV (u_slice_4)
     - 4.6 mV (u_slice_4)
   * - Hold, mode shift
     - -2.8 ps (FF), one scan input
     - passes
   * - Hold, mode func
     - +4.3 ps (FF), +5.8 ps (SS)
     - passes
   * - Setup at SS
     - +22.8 ps
     - -16.7 ps, two column paths to slice 7
   * - Slews over 320 ps at SS
     - 2, worst 330.2 ps
     - 1, 323.6 ps at ``_17131_/A1``
   * - Routing rule faults
     - 1
     - 12 (below)
   * - LVS
     - clean
     - clean
   * - DRC
     - 6 V5 spacing markers
     - 4 M4.S.2 markers at two of the routing faults' places, no V5 marker

Flat timing (``make -f flow/top.mk flat-timing-final``) now passes hold in both
modes at both corners: +15.2 ps at SS from ``req_tag[94]`` into slice 5, where
the third build read -16.3 ps, and +4.1 ps at FF on a path inside slice 1. On
this first ECO run it failed setup at SS by 12.8 ps on the same column path to
slice 7 as sign-off; after the second (below) it passes.

Setup at slice 7. On the path's eighth repeater the timer reads 165 ps from
the seventh repeater's output, where the other segments take 60 to 90 ps: the
wire into it, over slice 6 from y = 653 to 757 um, loads its driver with
31.5 fF against about 20 fF for its neighbours, a route off M7. The same
165.3 ps stood on the route step's database, before the ECO step. The ECO step
gives M7 guides only to the column segments that it routes again, and its own
session read this path at +6.0 ps, above its 5 ps margin, where sign-off read
-16.7 ps.

The ECO step now searches every path within 40 ps of setup for a column
repeater whose stage takes over 120 ps, and routes the wire into it again on M7
guides (``eco: column_gen_port_7_u_link_inst_data_32_6_output is routed again,
165.3 ps to column_gen_port_7_u_link_inst_data_32_7``, and the same for
``inst_data[29]``). The stage was run again on the route step's database (ECO
C, 287 nets routed again, 12.8 min, 3 router violations as before)::

    setup/func/SS 0.038765 ns (at least 0), gen_port[7].u_link.inst_index[0]$_DFF_P_/QN to u_slice_7/inst_index[0]

Setup passes at SS with 38.8 ps, from -16.7 ps. Routing, drc and the one slew
did not change. The whole sign-off run on this database, with the pending rows
of the remaining misses::

    SIGNOFF OPEN srv6_encap (not signed off): 26 passed; open: routing, drc, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Its drop (1.88% on VSS, 1.71% on VDD), LVS, clock figures and cell count equal
the first run's. Flat timing on this database passes in both modes at both
corners::

    worst max slack of the flat design at slow: 27.4 ps, from u_slice_1/length_5$_DFF_P_/QN to u_slice_1/hdr_data[212]$_DFF_P_/D
    worst min slack of the flat design at slow: 15.2 ps, from req_tag[94] to u_slice_5/tag_1[14]$_DFF_P_/D
    PASS flat timing at slow in mode func
    worst min slack of the flat design at fast: 4.1 ps, from u_slice_1/install_slab_words[95]$_DFF_P_/QN to u_slice_1/install_slab_words[33]$_DFF_P_/SI
    PASS flat timing at fast in mode func

Routing. The ECO step's route ended with 3 router violations (M3 spacing
between ``net5301`` and the VSS via stack at x = 33.92 um, beside slice 0), and
sign-off's rule check adds 6 end-of-line keep-out and 2 end-of-line spacing
faults on M4 between ``_02212_`` and ``net1163`` at (47.13, 3.46) um, and one M4
spacing fault between two column nets of port 3 at (91.23, 137.20) um. The
router reports none of the last nine. Each lies on a net that the ECO step left
free or routed again.

The drop passes with 0.12% to spare on VSS. Its worst point moved to the strip's
column link clock buffers, which sit in one row under slice 0; the slices read
4.6 mV, their own run 0.46%, so the summed drop is 2.34% on VSS against 3%.

Stage times
-----------

From ``build/srv6_encap/logs/times.txt``, with 8 threads but for the route:

============================  ===========  ===========
Stage                         time         peak memory
============================  ===========  ===========
slice views, 3 corners        62 s         0.6 GB
floorplan and grid            52 s         1.0 GB
placement                     10.0 min     2.9 GB
clock tree and hold           2.4 min      1.5 GB
global route and repair       14.3 min     2.9 GB
detailed route, 12 threads    112.1 min    16.4 GB
ECO step with mode shift      19.3 min     9.0 GB
fill, GDS, report, views      4.7 min      2.0 GB
============================  ===========  ===========

The top took 2 h 45 min from the slice's views to its views. The sign-off run
took 33 minutes with 8 cores, most of it in DRC (1,997 s), while the late change's top ran
beside it with 6. The run gave SIGNOFF FAIL on slack, electrical, routing and
drc; 25 checks passed. Its figures were written with --record but are not
committed, since the run did not pass. A whole ``make signoff`` from an empty build folder was
not run.

Not checked
-----------

A second ECO round on the fourth build's database; the late change's top sign-off, whose configuration starts
its frozen check on the base database itself and reads the base slice's GDS
in the top's GDS (``runs/late_change_layout.rst``); a whole ``make signoff``
from an empty build folder.
