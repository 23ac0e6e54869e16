Late change: layout stage on the base's routed slice
====================================================

The late change's RTL patch is brought into the base revision's routed slice by
``flow/scripts/late_change.tcl``, which ``make -f eco/late_change.mk eco-slice``
runs on the base's ``5_3_eco.odb``. Fill, GDS, extraction, the final report and
the views then reuse the base's scripts. This record covers the first version of
the stage, whose route did not converge, and the second, which masks the base's
compare in place.

Cause
-----

The first version synthesized the patched RTL and replaced the fan-in cones of
``probe_hit``, ``probe_way`` and ``probe_len`` with the new netlist's cones. Those
cones take in the whole four-way 64-bit compare, so the stage added 376 cells,
removed 382 and routed 786 nets again, all in the channel beside the dictionary's
pins, where the base's route already runs near its limit. The incremental global
route hung for over 30 minutes until it was given unbounded capacity, and the
detailed router, with every net of the slice in view, went 7,014, 1,952, 1,381,
1,054, 1,001, 972, 885, 756 and 749 violations over nine iterations of 5 to 8
minutes and was stopped. Its peak memory was 9.3 GB with 4 threads. Sign-off of
that database failed routing, drc, lvs (75 shorts between ``dictionary_read``
nets) and electrical (4 slews, worst 325.2 ps against 320).

Fix
---

The second version keeps the base's compare and every base cell in place. It
traces each entry bit 15 to 0 of each way from the dictionary's read pins to the
gate where it meets its key bit, and masks that compare with the key's length
bit. A plain XOR or XNOR gets an AND with the length bit or an OR with its
complement on its output. A bit that synthesis merged into larger gates with
other bits reaches each of them through an AO22 that passes the key bit when the
length bit is 0. ``probe_len``'s register takes a single OA31 after probe_hit's
match inputs, with the length bit and a copy of probe_hit's hold term behind it.
The stage stops with an error where the netlist does not have that structure
(a key bit that meets no gate or several registers, a compare gate that reaches
other registers, an entry bit that reaches the probe results without its key
bit, or a probe_hit next-state gate or hold term whose Liberty function is not
the expected one). Section Layout change of "Late change at the RTL, model and
bench level" gives the rules.

The new cells are placed at the mean of their neighbours' pins and legalized
with every base cell locked. The route follows the top's ECO step: every routed
net other than the 166 touched ones is held as a special net, except those with
M1 to M3 metal beside a new cell, and clock nets are held there too, since a
free leaf of the install row's clock was moved in one run.

The detailed router reads held metal as fixed and misses corner spacing to it.
The first converged database had two corner spacing faults that only sign-off's
check found (``_3121_`` against ``_3122_`` on M2, ``_1414_`` against ``_3743_`` on
M3). A check step after the stage now runs the router's own rule check over the
box of the rerouted nets, in tiles of 40 um (the whole box took 10.7 GB), on the
base's database and on the stage's, and fails on every fault that the base does
not have. The nets of such faults get new guides and wires in a repair step with
every other net held, and the check runs again, at most three times. The router
also misses some corner spacing between two nets that it routes itself: a fault
on M5 between ``_3760_`` and ``u_install.command_data[1]`` stayed through two
repairs. From the second repair on, each fault's place is therefore blocked on
its layer during the route. Blocking all 15 places of the first repair left a
short beside a blocked pin, so the first repair runs without blockages.

The count of such faults before any repair moved with the windows of free nets.
With the new cells' own boxes it was 1, with the rerouted nets' pins added it was
3, and with the new cells on a grid of 1 um bins, as the final script has them, it
was 15. The repair clears them all, so the windows were left as they are.

Runs
----

All runs used ``ECO_PD_OUT`` in a build folder of their own, 4 threads and
``signoff run -j 4``. The final run made the stage from the base's database, and
its check and repair steps, with the final script. Only comments and blank lines
of the script changed after it. The stage's lines::

    late change: 49 plain bit compares masked, 15 bits merged into 30 larger gates
    late change: 86 cells added, 1 removed
    late change placed: setup 45.0 ps, hold 40.4 ps at the changed registers
    late change route: 166 nets to route, 8264 routed nets held, 693 in the windows free
    [INFO DRT-0199]   Number of violations = 656.    (then 74, 70 and 0)
    detailed route: 375.7 s with 4 threads, 0 violations, 0 nets open

The check and repair steps::

    late change check: 93 faults, 15 not in the base's 78
    late change repair: 8 nets routed again (late_change_net_53, _3059_, _3121_, _3122_, ...)
    late change repair: 118.8 s, 0 violations, 0 nets open
    late change check: 80 faults, 2 not in the base's 78
    late change repair: 4 nets routed again (_3059_, dictionary_read\[226\], _3760_, u_install.command_data\[1\])
    late change repair: 89.9 s, 0 violations, 0 nets open
    late change check: 78 faults, 0 not in the base's 78

The stage took 405 s and 5.9 GB, each check about 65 s and 3.0 GB, and each
repair under 2 minutes and 2.9 GB. The check failed as it must on the databases
with faults above. The final report gives setup +10.0 ps at SS and hold +4.0 ps
at FF, with no slew or load fault. ``make -f eco/late_change.mk eco-scan-order`` passed (1,642 base
flops in their base order on 4 chains, no new flop), and ``eco-scan-catch``
failed on both of its bad inputs.

Sign-off of the final run, ``make -f eco/late_change.mk eco-slice-signoff``::

    PASS  frozen       5 of 5 items passed, 35 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  routing      6 of 6 items passed, 226 s
    PASS  drc          3 of 3 items passed, 477 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN encap_slice-eco (not signed off): 28 passed; open: record; not applicable: lock, antenna, rebuilt, levels, faults

Among the passes are lvs, electrical, slack (setup +10.3 ps, hold +4.0 ps),
goals (``cells_moved`` 0 against at most 300), bench, gatesim, mutants and ir.
The pending rows for routing, drc, lvs and electrical were removed, and the row
for record was reworded.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Cone replacement
     - Masks in place
   * - Cells added, removed, moved
     - 376, 382, 0
     - 86, 1, 0
   * - Nets routed again (stage, and sign-off's ``nets_rerouted``)
     - 786, 1,195
     - 166 and 73 neighbours, 247
   * - Detailed route
     - 749 violations after nine iterations, stopped
     - 0 violations after four iterations, 376 s
   * - Peak memory of the stage
     - 9.3 GB
     - 5.9 GB
   * - Rule faults added (own check)
     - not run
     - 0 after two repairs
   * - Setup at SS, hold at FF (final report)
     - +9.9 ps, +3.1 ps
     - +10.0 ps, +4.0 ps
   * - Setup at ``probe_hit`` and ``probe_len`` inputs (SS)
     - not recorded
     - +22.1 ps and +12.6 ps (base: +84.8 ps at ``probe_hit``)
   * - Slew and load faults
     - 4
     - 0
   * - Sign-off
     - FAIL: routing, drc, lvs, electrical, record
     - PASS with --record (28 checks); OPEN on record before it

Sign-off with --record
----------------------

``make -f eco/late_change.mk eco-slice-signoff ECO_SIGNOFF_FLAGS=--record``
ran the whole sign-off of the late change's slice again and wrote its figures
into ``runs/signoff.csv``::

    SIGNOFF PASS encap_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in that run, since it runs from the patched
sources' root, outside the checkout; the base slice's runs compare the lock.

Late change at the top
----------------------

``make -f eco/late_change.mk eco-top-signoff`` signs off the base top's
database with the late change's slice views, from the patched sources' root.
Its first run, on the fourth build of the top
(``runs/srv6_encap_build4.rst``), gave::

    SIGNOFF FAIL srv6_encap-eco (not signed off): 21 passed; failed: frozen, routing, drc, lvs, slack, electrical, levels, goals

Slack, electrical, routing and the M4 markers of drc are the base top's own
misses. The rest come from running the base top's files as the revision's: the
frozen check refuses a start that is the final database itself ("frozen.start
is the final layout itself"), so ``cells_moved`` is not measured (goals), and
the top's GDS holds the base slice's layout, so LVS and DRC find the slice
instance "not drawn as in its library" and the levels check finds no slice run
that judged that GDS. The revision needs a top database and GDS of its own,
written from the base top's with the late change's slice abstract and GDS in
place of the base's. Benches, equivalence, mutants, the drop and the other
checks passed.

The revision now has a top of its own. ``make -f eco/late_change.mk eco-top``
reads the base top's final database, reads the late change's slice abstract
into a library of its own, checks that its outline and every pin shape equal
the base slice's, and puts the eight slice instances on it
(``flow/scripts/late_change_top.tcl``). The GDS is streamed from that
database with the late change's slice GDS. Nothing at the top is placed or
routed again::

    late change top: 8 slice instances on the late change's abstract

The slice's sign-off now runs on a copy of its layout under the patched
sources' root, since a run records the hashes of its inputs only for files
there, and the top's levels check looks for the slice's GDS among them. On the
fourth build with its repair stage (run record Fourth build of the top: repair
stage), ``make -f eco/late_change.mk eco-top-signoff
ECO_SIGNOFF_FLAGS=--record`` at commit fb058b2 gave::

    PASS  frozen       5 of 5 items passed, 103 s
    PASS  lvs          7 of 7 items passed, 520 s
    PASS  drc          3 of 3 items passed, 5619 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS srv6_encap-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Setup is +38.7 ps at SS and hold +5.2 ps at FF, as in the base top, and the
goals read no cell added or moved at the top. ``make -f eco/late_change.mk
eco-handoff`` wrote the revision's hand-off folder with 11 files.

Not checked
-----------

The stage from a clean checkout. The repair step's blockages were exercised in
one round, on two faults. The late change's top Liberty views were not compared
with flat timing.
