Flat timing across path groups
==============================

``scripts/flat_timing.tcl`` times the top flat across the hierarchy and fails
on negative slack. Its verdict took the first path that ``find_timing_paths``
returns. That command returns one path for each path group, in the order of
the groups, so the verdict saw the ``clk_core`` group only. A path that fails
on ``clk_ctrl`` alone, such as an AXI input, would have passed. The same held
for its boundary lines through the slices' pins, which all lie on ``clk_core``.

The fault came to light in the speed grade read (``runs/speed_grade_read.rst``),
whose own script reads every group. On the routed top of release 2.0, flat
timing's worst setup path is on ``clk_ctrl``, from ``axi_aresetn`` at +29.9 ps,
where the script printed +32.9 ps on ``clk_core``. The script's report file
held the ``clk_ctrl`` path all along, and the top's sign-off run times every
group, so no failing path was missed. The records of the working build and of
the first clean build of release 2.0 give +32.9 ps as the flat figure.

Fix
---

Both queries now pass ``-sort_by_slack``, so the first path is the worst of
all groups. The script was run on the working build of release 2.0 at SS in
mode func, before and after the fix, once with the project's SDC and once with
a copy that raises the AXI input budget from 900 to 950 ps::

    FLAT_STAGE=final FLAT_MODE=func FLAT_CORNER=slow OUT=... SDC_FILE=... sta -no_init -threads 1 -exit scripts/flat_timing.tcl

.. list-table::
   :header-rows: 1

   * - Script
     - SDC
     - Worst setup line
     - Verdict
   * - before
     - project
     - +32.9 ps, ``rst_n`` to ``core_reset_early_n``
     - PASS
   * - before
     - AXI inputs at 950 ps
     - +32.9 ps, ``rst_n`` to ``core_reset_early_n``
     - PASS
   * - after
     - project
     - +29.9 ps, ``axi_aresetn`` to ``u_axi_slave.write_address[11]``
     - PASS
   * - after
     - AXI inputs at 950 ps
     - -20.1 ps, ``axi_aresetn`` to ``u_axi_slave.write_address[11]``
     - FAIL

The mended script then ran on the first clean build of release 2.0 in both
modes and at both corners, with its outputs in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst setup
     - Worst hold
   * - func, SS
     - +29.9 ps, ``axi_aresetn`` (``clk_ctrl``)
     - +19.4 ps, slice 0's scan hop into ``usids_5[176]``
   * - func, FF
     -
     - +2.3 ps, slice 7's scan hop into ``usids_5[176]``
   * - shift, SS
     - +4,243.1 ps, into ``scan_out[28]``
     - +19.4 ps
   * - shift, FF
     -
     - +2.3 ps

Only the setup figure in mode func changed. The hold figures were already the
worst of both groups, since the worst hold path lies on ``clk_core``.
