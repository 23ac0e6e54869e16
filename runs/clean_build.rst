Clean build and sign-off of both levels and revisions
=====================================================

``make signoff`` (``scripts/signoff.sh``) was run in a fresh clone of the
repository with an empty build folder. It builds the slice, the top and the
late change's slice and top, runs the sign-off command on each, writes both
hand-off folders and runs our own checks. Its figures replaced those of the
working build folder in ``runs/signoff.csv``.

How the run went
----------------

The run started at commit 3efcbe3 with ``SIGNOFF_FLAGS="--record --release"``.
The sign-off command refuses that pair ("CI and releases compare figures with
the record; write it in a run of your own"), so the slice's sign-off steps
stopped at once, while the builds went on. The run was stopped once the top's
ECO step had written its database, the checkout was brought to commit 9d93c4e,
which adds the repair stage's stop rule, the late change's top views and
hand-off and the merging of the record, and ``make signoff`` was started again
with ``SIGNOFF_FLAGS=--record``. The whole run took 4 h 34 min over both
invocations: 3 h 9 min in the first up to the stop, and 1 h 25 min in the second
for the repair stage, the four sign-off runs, the hand-off folders and the own
checks, of which the own checks took about 20 minutes. Every stage's stamp hashes its inputs, and none
of the stages already built had changed inputs, so the second invocation
resumed at the repair stage. No file of a finished stage was made again.

Build
-----

The slice's build gave the same ``final.def`` as the working build folder's,
byte for byte, and so did the late change's slice. The top did not: its
placement differs from the working folder's by 0.1 ps on some paths, its
global route's repair then took other decisions (setup +18.6 ps after repair,
against +14.4 ps in the working folder), and its route is a layout of its own.

=========================  ==========  ===========
Stage of the top           time        peak memory
=========================  ==========  ===========
slice views, 3 corners     0.5 min     0.6 GB
floorplan and grid         0.9 min     1.0 GB
placement                  12.4 min    2.9 GB
clock tree and hold        2.4 min     1.5 GB
global route and repair    12.3 min    2.9 GB
detailed route, 12 threads 114.9 min   19.0 GB
ECO step with mode shift   19.1 min    10.9 GB
repair stage               26.7 min    7.5 GB
fill, GDS, report, views   3.8 min     2.0 GB
=========================  ==========  ===========

The slice took 26 minutes and the late change's slice 15, beside the top. The
top took 3 h 13 min, of which the repair stage's 26.7 minutes are new.

The repair stage on this build::

    repair check: 5 faults not in the routed top's check or against a supply net
    repair: _17097_ from AO21x1_ASAP7_75t_R to AO21x2_ASAP7_75t_R, 188.1 ps at _17131_/A1 (limit 320.00, margin target 288.0)
    repair route: 8 nets routed again and 121 free nets changed by the router, 11.7 min with 8 threads, 0 router violations
    repair check: 3 faults not in the routed top's check or against a supply net
    repair route: 2 nets routed again and 50 free nets changed by the router, 5.6 min with 8 threads, 0 router violations
    repair check: 0 faults not in the routed top's check or against a supply net

The same AO21x1 was over its slew limit as in the working build, and no cell
sat under a strap's via stack this time.

Sign-off
--------

The sign-off runs of the second invocation, each with ``--record``::

    SIGNOFF PASS encap_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS encap_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srv6_encap: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS srv6_encap-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of the top
     - Fourth build, working folder
     - Clean build
   * - Setup at SS, hold at FF
     - +38.7 ps, +5.2 ps
     - +32.9 ps, +3.3 ps
   * - Worst slew at SS
     - no pin over 320 ps
     - 307.9 ps at a port 7 column repeater
   * - Static drop, VSS and VDD
     - 1.88%, 1.71%
     - 1.85%, 1.68%
   * - Placed cells
     - 26,987
     - 26,865
   * - ``clk_core`` port registers, SS
     - 558.8 ps
     - 558.4 ps
   * - ``clk_ctrl`` port registers, SS
     - 596.6 ps
     - 602.8 ps
   * - Wire length
     - 619,830 um
     - 606,098 um

The late change's top reads the same slack, drop and clock figures, and its
goals read no cell added, moved, removed or resized at the top. The late
change's slice added 86 cells, removed 1 and moved none, and routed 247 nets
again, as in the working folder. The insertion-delay targets in the
documents and the hand-off constraints now follow the clean build's tree,
rounded to 1 ps: 558, 453 and 392 ps on ``clk_core`` and 603, 489 and 423 ps on
``clk_ctrl``.

Own checks
----------

The run's own checks ended with::

    signoff: 18 passed, 3 failed in 85 min
    signoff: failed steps: flat-timing four-state-netlist liberty-compare

Scan shift through every chain, the four-state simulation of the RTL, the SLVT
share of both levels, the slice's floorplan, the counter bench and proof and
the summed drop of both revisions (2.31% on VSS, 2.15% on VDD) passed. The
four-state simulation of the netlist stopped at elaboration, since the final
netlist now holds taps, decaps and fill, which have no Liberty model
("Unknown module type: TAPCELL_ASAP7_75t_R", 95,080 errors). Its script now
models them as empty modules, and run again on the clean build's netlist it
passed its four runs::

    FOUR STATE PASS: 4 runs (netlist)

The Liberty comparison fails as before, up to +17.1 ps of setup at
``req_tag[119]`` and +36.8 ps of hold at ``hdr_tag[31]`` at SS (run record Top
Liberty views against flat timing).

Flat timing of the clean build's top fails hold at SS, where the fourth build
in the working folder passed with 15.2 ps::

    worst min slack of the flat design at slow: -2.5 ps, from req_valid[5] to u_slice_5/u_header_stage.valid_1$_SDFF_PN0_/D
    FAIL flat timing at slow in mode func: negative slack, see build/srv6_encap/reports/flat_final_func_slow.rpt
    worst min slack of the flat design at slow: -5.8 ps, from req_valid[5] to u_slice_5/u_header_stage.valid_1$_SDFF_PN0_/D
    FAIL flat timing at slow in mode shift: negative slack, see build/srv6_encap/reports/flat_final_shift_slow.rpt

Setup passes with 27.4 ps at SS, and hold at FF with 4.1 ps in mode func and
2.9 ps in mode shift. Sign-off times the path through the slice's Liberty
view, which reads hold at the request inputs about 30 ps better than the
slice's netlist does. The top's hold repair keeps 30 ps more at every slice
input for that reason (run record Fourth build of the top), and on this
layout that was 2.5 to 5.8 ps short. The ECO step does not read flat timing,
so it did not see the path.

Release runs
------------

``signoff run --release`` on each level and revision, in the same checkout at
commit 9d93c4e, each with an output folder of its own::

    SIGNOFF PASS encap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS encap_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS srv6_encap: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS srv6_encap-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passes in these runs, since it compares their figures with
those that the clean build's runs wrote.

Not checked
-----------

The lock check is not applicable in the late change's runs, which run from the
patched sources' root. The late change's top Liberty views were not compared
with flat timing, and flat timing was not run on the late change's top.
