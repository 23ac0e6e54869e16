Top repair of a column net under a supply strap
===============================================

The build of the mended RTL (run record Container order and core reset edges)
failed the top's sign-off in both revisions on one short, and its hand-off
steps with it::

    fail shorts: 1 shorts: VSS to column_gen_port_6_u_link_inst_data_36_6_output on V6 at 33.424 663.824 um
    fail rules/Short/M6: 8 in .../routing/violations.txt: VSS and column_gen_port_6_u_link_inst_data_36_6_output at 33.840 663.824 um

This record covers the cause, the change to the top's repair stage, and the
whole ``make signoff`` with ``--record`` that followed on the same working
build, from commit 68b1120 onwards (9ee917d at its hand-off steps).

Cause
-----

The net joins two repeaters of port 6's ``inst_data[36]`` column, from
y = 655.3 um in the strip below slice 6 to y = 759.0 um in the strip above it.
Its global route put the whole run on M7 in one GCell column, x = 33.63 to
34.20 um. The top's M7 ``VSS`` strap over the slice column lies at x = 33.576
to 34.120 um, so it covers all but 80 nm of that column. The detailed router
ran the net on the free M7 tracks on either side of the strap, x = 33.424 and
34.256 um, and changed sides four times through M6 jogs under the strap, at
y = 663.8, 688.0, 698.8 and 747.3 um. Each jog lay on one of slice 6's M6
``VSS`` pins and its obstruction. Other M7 tracks near the strap were free: a
read of the routed database found only five other nets on M7 between x = 32.4
and 35.6 um over slice 6.

The repair stage's check listed the eight faults in each of its rounds. Its
repair step keeps each net's guides, so the router was held to the same GCell
column and put the same jogs back, with 8 router violations in both rounds.
The stage's stop rule then accepted a round whose faults equalled the round
before, on the ground that sign-off had counted none of the two faults left in
the fourth build. A short is not of that kind, and sign-off failed it.

Fix
---

Two changes, in commit 68b1120:

1. The repair step (``flow/scripts/top_eco_repair.tcl``) reads the guides of
   each net that a fault shorts to a supply net. A guide on a layer whose
   supply strap runs its whole length and covers more than half its width
   moves one GCell off the strap, away from the strap's centre. A guide on the
   layer below joins each end of the moved guide to the GCell that it left.
   The net loses its wires as before and is routed again with every net near
   its guides free.
2. The stop rule in ``flow/top.mk`` fails the stage when a fault left by the
   router is a short.

A trial on the failed build's repaired database, with the same eight targets,
moved the net's M7 guide 0.570 um east, routed the net in 1.6 min with 8
threads and no router violation, and the check that followed listed no fault.

Results
-------

``SIGNOFF_FLAGS=--record make signoff`` redid the top from its repair stage. The
stage's rounds::

    repair check: 353 faults in 1.6 min
    repair check: 10 faults not in the routed top's check or against a supply net
    repair: 10 fault windows, 0 cells moved, 5 nets to route again (5 for rule faults)
    repair: column_gen_port_6_u_link_inst_data_36_6_output guide on M7 moved 0.570 um off the VSS strap at 33.576 um
    repair route: 31381 routed nets held, 360 near the changes free
    repair route: 5 nets routed again and 16 free nets changed by the router, 6.9 min with 8 threads, 0 router violations
    repair check: 337 faults in 1.6 min
    repair check: 0 faults not in the routed top's check or against a supply net

The two M4 corner spacing faults of the first round, between column nets of
ports 5, 6 and 7, were routed again in the same round. The stage took 13.1
minutes, against 24.9 minutes and two rounds in the failed build.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Before
     - After
     - Setup SS
     - Hold FF
     - Power
   * - ``encap_slice``
     - base
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - +18.4 ps
     - +5.3 ps
     - 14.6 mW
   * - ``encap_slice``
     - late change
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - +0.0 ps (15 fs)
     - +5.3 ps
     - 14.7 mW
   * - ``srv6_encap``
     - base
     - SIGNOFF FAIL, routing and lvs
     - SIGNOFF PASS, 30 checks
     - +23.1 ps
     - +5.2 ps
     - 127.4 mW
   * - ``srv6_encap``
     - late change
     - SIGNOFF FAIL, routing and lvs
     - SIGNOFF PASS, 29 checks
     - +23.1 ps
     - +5.2 ps
     - 127.5 mW

The top's worst slacks and power did not move. Its router violations went from
8 to 0, and its drop is 1.53% on ``VSS`` and 1.58% on ``VDD``.

Output hold and the clock tolerance
-----------------------------------

The integration notes derive the tolerance on the neighbouring clocks from the
smallest output hold slack at FF. This build reads it at ``hdr_data[3963]``,
from slice 7's ``hdr_data[379]`` register:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode func
     - Mode shift
   * - Top sign-off, slices by their views
     - 14.3 ps
     - 11.1 ps
   * - Flat timing, slices by their netlists
     - 12.3 ps
     - 14.9 ps
   * - Top sign-off at release 2.0
     - 41.1 ps
     - not recorded here

The flat figures come from a line that ``scripts/flat_timing.tcl`` now prints
(commit c8a519f). The smallest of the four, 11.1 ps, does not hold the 15 ps
that release 2.0 stated, so the hand-off constraints and the integration notes
now allow 5 ps, which leaves 6.1 ps. The fall from release 2.0 comes with the
new layout's clock tree, whose ``clk_core`` port registers are reached at
590.6 ps at SS against 511.5 ps. Its cause was not traced.

Not run
-------

- The fall of the output hold margin and of the insertion delay since release
  2.0 was not traced to its cause, and the 15 ps tolerance was not restored.
- The repair's guide move serves a net whose guide lies along a strap of its own
  layer. A short under a strap of another shape would still stop the stage,
  which now fails rather than passes it on.
