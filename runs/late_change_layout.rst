Late change: layout stage on the base's routed slice
====================================================

The late change's RTL patch (``eco/rtl.patch``, ``doc/late_change.rst``) is
brought into the base revision's routed slice by a scripted stage,
``flow/scripts/late_change.tcl``, run by ``make -f eco/late_change.mk
eco-slice``. This record gives its first runs. The revision is not signed off.

Stage
-----

The stage starts from the base's ``5_3_eco.odb``, the database that the base's
fill stage reads, so that fill, GDS, extraction, report and views reuse the
base's scripts unchanged. It synthesizes the patched RTL with the project's
synthesis script (5,930 cells, 1,642 flops, no flop name added or lost) and
replaces the fan-in cones of the registers whose next state changes:
``probe_hit``, ``probe_way[1:0]`` and ``probe_len``. Register names match
between the two netlists; gate and net names do not. The cones hold 376 cells,
since they take in the whole four-way 64-bit compare, where the plan estimated
about 80 gates. The patch adds no flop: the base already has the ``probe_len``
port register, whose input the change rewires. The stage's paths that hang a new
flop on an existing leaf and put it on a chain are written but were not
exercised. Reusing the base's dead gates in their old places cost about 290 ps
of setup in a trial and is off.

.. list-table:: First run
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, moved, resized
     - 376, 382, 0, 0
   * - Nets routed again (stage, sign-off's ``nets_rerouted``)
     - 786, 1,195
   * - Global route
     - incremental route hung for over 30 minutes; now ``-infinite_cap -allow_congestion``
   * - Detailed route (4 threads)
     - 7,014, 1,952 and 1,381 violations after three iterations (stopped)
   * - Final report
     - setup +9.9 ps at SS, hold +3.1 ps at FF, 4 slew faults

A second run with the full iteration count went 7,014, 1,952, 1,381, 1,054,
1,001, 972, 885, 756 and 749 violations over nine iterations, about 5 to 8
minutes each with 4 threads, and was stopped. The violations lie beside the
dictionary macro's pins, where the new cones' nets crowd those of the cells left
in place.

Sign-off of the first run
-------------------------

``signoff run signoff/encap_slice.eco.toml`` (from the patched sources' root,
so that the patched benches read their own vectors)::

    SIGNOFF FAIL encap_slice-eco: 24 passed; failed: routing, drc, lvs, electrical, record

Passed, among others: frozen (pins, outline, clock tree, placement), goals
(``cells_moved`` 0 against at most 300), equiv, rtl, bench (12 of 12),
gatesim, mutants, coverage, slack (setup +9.9 ps, hold +3.1 ps), ir and
structure. Failed: routing (27 of 31 rule items), drc (8 of 11 rules, 109
markers), lvs (75 shorts between ``dictionary_read`` nets) and electrical (4
slews, worst 325.2 ps against 320), all from the unconverged route.

``scripts/check_scan_order.py`` passes on the base and the late change's
netlists (1,642 base flops in their base order on 4 chains, no new flop) and
fails on both bad inputs of ``make eco-scan-catch``: a chain with two base
flops swapped, and a flop left off every chain.

Next
----

The cones need fewer crowded nets beside the dictionary's pins: a smaller cone,
taking the base's gates wherever the new netlist's logic equals them, or the new
cells spread over the channel beside the macro. Then a route to the end, the
sign-off again, and the top's sign-off with the late change's slice views
(``signoff/srv6_encap.eco.toml``, which parses but was not run).

Not checked: the late change's top, its hand-off views, and a run of the stage
from a clean checkout.
