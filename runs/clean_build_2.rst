Second clean build: one make signoff from an empty folder
=========================================================

The first clean build (run record Clean build and sign-off of both levels and
revisions) signed off both levels, but flat timing of its top missed hold at SS
by 2.5 ps in mode func and 5.8 ps in mode shift, at ``req_valid[5]`` into
slice 5, and it ran in two invocations of ``make signoff``. This build mends the
cause of the hold miss and runs ``make signoff`` once, from a fresh clone at
commit 13a456e with an empty build folder, with ``SIGNOFF_FLAGS=--record``.

Cause and fix
-------------

Sign-off times the top with the slices' Liberty views, and the views read hold
at the slice inputs better than the slices' netlists do. The views were written
with setup and hold values that left out the slice's derates, since
``write_timing_model`` sets every derate aside, and with an ideal edge at
``clk``. The top's views had been mended for both (run record Top Liberty views
against flat timing); the slices' had not. The slice's view session now reads
its constraints through ``flow/scripts/slice_view_timing.tcl``. It drives
``clk`` with the top's leaf buffer and sets that net's delay to 0, sets every
output's load to 0, and writes each setup and hold value with the slice's
derates, by the procedures that the top's session uses
(``flow/scripts/view_checks.tcl``).

On the first clean build's routed top, timed with one corner a session and the
constraints' 8 ps of hold uncertainty, hold from ``req_valid[5]`` read:

======  ==========  ==========  =============
Corner  old views   new views   flat timing
======  ==========  ==========  =============
SS      +19.2 ps    +0.5 ps     -2.5 ps
FF      +27.0 ps    +18.4 ps    not listed
======  ==========  ==========  =============

The views now read 3 ps better than flat timing there, where they read 21.7 ps
better. The top's hold repair after the tree ran in mode func at FF alone, and
the slices' own trees are 87 ps longer at SS than at FF (215.1 against
128.5 ps). It now runs a second session at SS alone. The 30 ps margin at the
slice pins stays (``slice_hold_uncertainty`` in ``flow/top_settings.tcl``).

The build
---------

The slice's ``final.def`` is the same as the first clean build's, byte for
byte. Its views changed. The top's hold repair after the tree added more
buffers against the new views::

    4_2_hold_func        [INFO RSZ-0032] Inserted 531 hold buffers.   (first clean build: 381)
    4_2_hold_func_slow   [INFO RSZ-0032] Inserted 16 hold buffers.    (new session)
    4_3_hold_shift       [INFO RSZ-0032] Inserted 178 hold buffers.   (151)

Global routing had no overflow, with +18.2 ps of setup at SS and +3.0 ps of
hold at FF after repair. The detailed route left 20 router violations, shorts
and spacing faults of column nets at the slices' pin windows and beside a VSS
strap. The ECO step routed their nets again::

    eco: 51 cells added, 113 nets routed again (9 for router violations)
    eco route: 113 nets routed again and 21 free nets changed by the router, 13.0 min with 8 threads
    eco route: router violations 20 after the route step, 0 after the eco (0 found by its router, 0 of the route step's out of its sight)

The repair stage met 5 faults of the whole die's rule check, then 4, then 0,
in two repairs. It resized one AO21x1 driver over its slew margin to AO21x2
(180.8 ps at SS) and moved no cell.

=========================  ==========  ===========
Stage of the top           time        peak memory
=========================  ==========  ===========
slice views, 3 corners     0.8 min     0.6 GB
floorplan and grid         1.0 min     1.0 GB
placement                  14.0 min    2.8 GB
clock tree and hold        3.8 min     1.5 GB
global route and repair    11.5 min    2.9 GB
detailed route, 12 threads 109.9 min   19.2 GB
ECO step with mode shift   14.9 min    10.0 GB
repair stage               39.4 min    8.6 GB
fill, GDS, report, views   4.5 min     1.9 GB
=========================  ==========  ===========

The whole run took 286 minutes: the slice 30, the top 199, the two tops'
sign-off runs 32 and 40 beside each other, and the hand-off folders and own
checks about 25. The late change's slice (18 minutes) and its sign-off
(9 minutes) ran beside the top's build.

Sign-off
--------

Each run with ``--record``::

    SIGNOFF PASS encap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS encap_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srv6_encap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS srv6_encap-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of the top
     - First clean build
     - Second clean build
   * - Setup at SS, hold at FF
     - +32.9 ps, +3.3 ps
     - +2.1 ps, +1.6 ps
   * - Hold at SS
     - not recorded here
     - +24.0 ps
   * - Worst slew at SS
     - 307.9 ps
     - 310 ps (as sign-off rounds it), at ``_18092_/C``
   * - Static drop, VSS and VDD
     - 1.85%, 1.68%
     - 1.98%, 1.77%
   * - Summed drop, VSS and VDD
     - 2.31%, 2.15%
     - 2.44%, 2.23%
   * - Placed cells
     - 26,865
     - 26,890
   * - ``clk_core`` port registers, SS, TT, FF
     - 558.4, 453.3, 391.6 ps
     - 586.3, 478.9, 415.7 ps
   * - ``clk_ctrl`` port registers, SS, TT, FF
     - 602.8, 489.3, 422.8 ps
     - 629.9, 512.5, 444.1 ps
   * - Wire length
     - 606,098 um
     - 587,518 um

The slices' and the late change's figures are the first clean build's: setup
+12.1 ps and hold +4.1 ps for the slice, +10.3 and +4.0 ps for the late change's
slice. The late change's top reads the base top's slack, drop and clock
figures, with no cell added, moved, removed or resized at the top.

Setup at SS fell from +32.9 ps to +2.1 ps. The worst path is a column net
from port 4's link register to slice 4's ``inst_data[1]``, nine segments long,
whose launch register is clocked 189 ps after the slice's ``clk`` pin at SS
(547.2 against 358.4 ps). The slice view's setup value at that pin now carries
the slice's derates, 66.1 ps at SS. Flat timing reads the same path at +5.0 ps,
so the view is 2.9 ps pessimistic there. The ECO step's setup margin of 5 ps
held the path near 5 ps in the flow's timing, and the first clean build's
margin on it came from its optimistic view. The top's register tree is 28 ps
later at SS than in the first clean build. The tree after the clock tree stage
was the same (616.4 against 619.6 ps mean at the top's registers at SS, column
trunk of 26 buffers, no delay stage). On global routes the top's registers read
572.5 ps against the slices' 602.4 ps, where the first clean build read 611.1
and 611.5 ps. That difference was not traced to the clock nets' routes. The static drop on VSS
rose to 1.98%, at ``clkbuf_link_4``, within the limit of 2%. The
insertion-delay targets in the documents and the hand-off constraints now follow
this tree, rounded to 1 ps: 586, 479 and 416 ps on ``clk_core`` and 630, 512
and 444 ps on ``clk_ctrl``.

Own checks
----------

::

    signoff: 20 passed, 1 failed in 286 min
    signoff: failed steps: liberty-compare

Flat timing passes in both modes at both corners::

    worst max slack of the flat design at slow: 5.0 ps, from gen_port[4].u_link.inst_data[1]$_DFF_P_/QN to u_slice_4/u_install.command_data[1]$_DFF_P_/D
    worst min slack of the flat design at slow: 19.5 ps, from u_slice_0/list_1[5]$_DFF_P_/QN to u_slice_0/u_install.staged_header[21]$_DFF_P_/SI
    worst min slack of the flat design at fast: 1.6 ps, from gen_port[3].u_link.inst_data[0]$_DFF_P_/QN to gen_port[4].u_link.slice_reset_n$_DFF_P_/SI
    PASS flat timing at slow in mode func

Mode shift reads the same hold figures. Scan shift through every chain, both
four-state simulations, the SLVT share of both levels, the slice's floorplan,
the counter's bench and proof and the summed drop of both revisions passed.

The Liberty comparison fails as the run record Top Liberty views against flat
timing, section Slice views with derates, predicts from the first clean build:
the request inputs now pass, and the outputs do not::

    req_               setup       216        0        0      1      +5.2  req_ready[0] (72.0, 77.2)
    req_               hold        216        0        0     80     +15.8  req_ready[1] (204.7, 220.5)
    hdr_               setup      3752      512        0   3733      +8.2  hdr_data[298] (147.2, 155.3)
    hdr_               hold       3752      512        0   3752     +20.3  hdr_tag[31] (143.8, 164.1)
    axi_               hold        101       12        0     39     +36.4  axi_wready (134.7, 171.1)

The late change's top
---------------------

The checkout at commit 13a456e had no rules for flat timing or the Liberty
comparison of the late change's top. Both were run afterwards in the same
checkout, with the rules of ``eco/late_change.mk`` as committed later
(``eco-flat-timing``, ``eco-liberty-compare``), which ``make signoff`` now runs.
Flat timing passes in both modes at both corners, with the base top's setup
and FF hold figures and 17.3 ps of hold at SS inside slice 0::

    worst max slack of the flat design at slow: 5.0 ps, from gen_port[4].u_link.inst_data[1]$_DFF_P_/QN to u_slice_4/u_install.command_data[1]$_DFF_P_/D
    worst min slack of the flat design at slow: 17.3 ps, from u_slice_0/list_1[5]$_DFF_P_/QN to u_slice_0/u_install.staged_header[21]$_DFF_P_/SI
    worst min slack of the flat design at fast: 1.6 ps, from gen_port[3].u_link.inst_data[0]$_DFF_P_/QN to gen_port[4].u_link.slice_reset_n$_DFF_P_/SI

The Liberty comparison fails as the base top's does (at SS: +5.2 ps of setup at
``req_ready[0]``, +8.2 ps at ``hdr_data[298]``, +36.4 ps of hold at
``axi_wready``; 3,871 ports beyond the limits at SS).

Release runs
------------

``signoff run --release`` on each level and revision, in the same checkout,
each with an output folder of its own. The late change's slice run first
stopped at its grid check, because the late change's top sign-off makes the
patched sources' root again and removed the slice's layout copy from it::

    ERROR grid         0 of 1 items passed, 0 s
            error run: files.odb: there is no file build/encap_slice/final.odb

The copy was put back by hand as ``eco-slice-signoff`` makes it, and the run
was started again. The rule ``eco-top-signoff`` now puts it back itself. The
runs::

    SIGNOFF PASS encap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS encap_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS srv6_encap: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS srv6_encap-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The two slices' runs took about 20 minutes at two threads each and the two
tops' about 50 minutes at five threads each, all four beside each other. The
record check passes in these runs, since it compares their figures with those
that the build's own runs wrote.

Hand-off
--------

After the release runs the checkout was brought to the commit that states the
new insertion-delay targets in the hand-off constraints' comment lines, and
``make handoff`` and ``eco-handoff`` wrote both hand-off folders again. Their
manifests name that commit.

Not checked
-----------

The cause of the 28 ps later tree was not traced, and the other paths within
a few ps of the worst setup were not read. The lock check is not applicable in the late change's runs, which run
from the patched sources' root.
