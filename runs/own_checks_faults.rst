Own checks on a bad input
=========================

``make signoff`` runs our own checks of what the sign-off command does not
measure (``scripts/signoff.sh``). Each of them was seen to fail once on a bad
input. Where a copy of the project and the few built files that a check reads
stays small, the bad input is a ``[[fault]]`` entry in the level's sign-off
configuration, so that the command's faults check plants it in a copy at every
sign-off run of that level. Entries that copy the routed top or take minutes
carry ``release = true`` and run only in a release run. The remaining checks
were run once on a bad input in a folder of their own, as recorded below.

All runs were made on 2026-12-27, on the second clean build of release 1.1 with
the working tree at commit 3eb86b8. No file of the real build folder changed
during them (``find build -newermt`` listed none).

Fault entries
-------------

Each entry's patch or build step is in ``tests/faults/``. A build step damages a
copied built file by writing a new file beside it and renaming it over the copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Entry
     - Bad input
     - Result line of the check
   * - SLVT share, slice
     - ``encap_slice``: ``slvt_slice_buffers``
     - every buffer and inverter of ``build/encap_slice/final.odb`` swapped to
       its SLVT twin (``slvt_swap.tcl``)
     - ``SLVT share of encap_slice: 3696 of 8199 cells, 45.08% (limit 25%)``
   * - Floorplan check
     - ``encap_slice``: ``floorplan_macro_off_edge``
     - the dictionary SRAM of ``build/encap_slice/3_place.odb`` moved 2 um
       into the core (``floorplan_macro_shift.tcl``)
     - ``FAIL macro_flush: u_dictionary.u_macro on no edge``, and
       ``FAIL macro_halo: u_dictionary.u_macro: 182 rows within 1.0 um``
   * - Counter bench
     - ``srv6_encap``: ``counter_late_flag_bench``
     - a segment's all-ones flag set when the segment wraps to zero
       (``counter_late_flag.patch``)
     - ``BENCH FAIL`` after 178 errors in test ``carries``
   * - Counter proof
     - ``srv6_encap``: ``counter_late_flag_proof``
     - the same patch
     - ``failed assertion event_counter_check._witness_.check_56``,
       ``DONE (UNKNOWN, rc=4)``
   * - Four-state simulation, RTL
     - ``srv6_encap``: ``four_state_rtl_bresp_reset``
     - the write response register without its reset
       (``bresp_no_reset.patch``)
     - ``FOUR STATE FAIL: 4 of 4 runs (rtl)``, axi_bresp unknown after reset
   * - Four-state simulation, netlist
     - ``srv6_encap``: ``four_state_netlist_tie``
     - the tie cell behind ``axi_bresp[0]`` removed from
       ``build/srv6_encap/views/srv6_encap.v`` (``netlist_drop_tie.py``)
     - ``FOUR STATE FAIL: 4 of 4 runs (netlist)``
   * - SLVT share, top
     - ``srv6_encap``: ``slvt_top_buffers``, release
     - every buffer and inverter of ``build/srv6_encap/final.odb`` swapped to
       SLVT
     - ``SLVT share of srv6_encap: 13682 of 26890 cells, 50.88% (limit 25%)``
   * - Scan shift
     - ``srv6_encap``: ``scan_shift_enable_tied``, release
     - the scan enable of ``axi_arready$_DFF_P_`` in the top's database tied
       low, with every chain still whole (``scan_enable_tie.tcl``)
     - ``ERROR chain 33: 24 of 65 bits wrong``, ``SCAN SHIFT FAIL``
   * - Flat timing
     - ``srv6_encap``: ``flat_timing_slice_port_detour``, release
     - the 664 signal nets at the slice's ports given ten times their
       resistance and capacitance in the slice's SS parasitics
       (``spef_scale_ports.py``); four times until release 2.0
     - release 1.2, four times: ``worst max slack of the flat design at slow:
       -17.9 ps``, from ``gen_port[7].u_link.inst_data[35]`` to ``u_slice_7``;
       release 2.0, ten times: ``-121.2 ps``, from
       ``gen_port[4].u_link.inst_data[24]`` to ``u_slice_4``

On the release 2.0 layout, four times left ``+2.2 ps`` and the release run of
the top failed its faults check on this entry
(``runs/release_2_0_clean_build.rst``). The slices' inputs there have about
33 ps of flat setup margin, against 17 ps at release 1.2, so the detour was made
ten times the length. The ten-times figure above is from the script run by hand
on the first clean build of release 2.0, with the fault applied to a copy of
the slice's parasitics.

The flat timing entry runs ``scripts/flat_timing.tcl`` at SS in mode func as
``make flat-timing-final`` does, with the reference pins that the rule's last
run left in ``build/srv6_encap/reports/``. These are written after the top's
sign-off run in ``make signoff``, which is one more reason for the entry to wait
for a release run. The command runs the scripts themselves, not their make rules,
since a copy's dates could make a rule rebuild its inputs.

The late change's configurations have no entries of their own. Its flat timing
and Liberty comparison run the base's scripts on its own files, and its sign-off
runs from the root of the patched sources, which holds no ``scripts/``.

The faults checks::

    signoff run signoff/encap_slice.toml --only faults -v -j 2 --out /var/cache/srv6_encap/faults/encap_slice
    PASS  faults       2 of 2 items passed, 6 s

    signoff run signoff/srv6_encap.toml --only faults -v -j 2 --out /var/cache/srv6_encap/faults/srv6_encap
    PASS  faults       4 of 4 items passed, 70 s
    note: 3 faults are planted only at a release

The command refuses ``--release`` together with ``--only``, and a whole release
run of the top was not made. The three release entries were run instead from a
copy of the working tree whose ``signoff/srv6_encap.toml`` had only the three
``release = true`` lines taken out, on the same build::

    PASS  faults       7 of 7 items passed, 306 s

Every clean copy passed its command first: ``SLVT PASS`` at both levels,
``floorplan check: all passed``, ``BENCH PASS``, ``DONE (PASS, rc=0)``,
``FOUR STATE PASS`` in both modes, ``SCAN SHIFT PASS`` (36 chains, 902 cycles)
and ``PASS flat timing at slow in mode func`` (setup +5.0 ps, hold +19.5 ps).

The full-rate drop of release 2.0 has a fault entry of its own in the slice's
configuration, ``ir_full_rate_feed_west``, which feeds the slice only where the
first column of the top's M7 crossings meets it. The faults check's copy of
the project holds no sign-off run's activity, so the entry runs the drop with
a uniform 0.1 transitions a cycle on the logic. In a run of the faults check
alone (``signoff run signoff/encap_slice.toml --only faults``), and in the
slice's sign-off run of the release 2.0 build, it passed with the other two
entries::

    PASS  faults       3 of 3 items passed, 101 s

A run by hand of the same fault on the release 1.2 build read 14.5% on ``VDD``
and 14.3% on ``VSS`` and printed ``FAIL full-rate drop encap_slice``, and the
clean copy printed ``PASS``.

Runs by hand
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Command
     - Result line
     - Date
   * - Summed drop
     - the top's report of the second clean build with its VSS drop raised
       from 1.979% to 2.600%
     - ``python3 scripts/check_ir_sum.py SLICE_REPORT TOP_REPORT``
     - ``summed drop on VSS: slice 0.46% + top 2.60% = 3.06%, over 3%``,
       ``FAIL summed drop``
     - 2026-12-27
   * - Summed drop
     - the top's report with its VDD item reading ``not computed``
     - the same
     - ``FAIL summed drop: ...: unparsed line 'not computed'``
     - 2026-12-27
   * - Summed drop
     - the report of a slice run with ``--only faults``, which holds no ir
       check
     - the same
     - ``FAIL summed drop: ...: no ir check in the report``
     - 2026-12-27
   * - Liberty comparison
     - the SS view with both clock-to-output delay tables of
       ``axi_rdata[0]`` lowered by 20 ps (``liberty_faster_output.py``)
     - ``make -f flow/liberty_compare.mk liberty-compare
       LIBERTY_COMPARE_OUT=build/srv6_encap``
     - ``axi_ setup 101 12 0 1 +22.0 axi_rdata[0] (485.2, 507.2)``, clean
       ``axi_ setup 101 12 0 0 +1.5 axi_wdata[5]``
     - 2026-12-27
   * - Late change's scan order
     - the base order with flops 5 and 6 of chain 1 swapped, and the netlist
       with a scan flop on no chain
     - ``make -f eco/late_change.mk -o build/eco/encap_slice/final.odb
       eco-scan-catch ECO_PD_OUT=build/eco``
     - ``ERROR chain 1 position 5: base order has u_install.row[102]$_DFF_P_,
       netlist has u_install.row[109]$_DFF_P_``, and
       ``ERROR new flop late_change_unchained is on no chain``
     - 2026-12-27

The summed drop reads the top's own sign-off report, which the top's sign-off run
writes after its faults check, so no entry of that run has a clean input to pass
on. The unchanged reports read ``2.23%`` on VDD and ``2.44%`` on VSS and pass.

The Liberty comparison fails on the views of release 1.1 themselves (run record
Top Liberty views against flat timing), so an entry's clean copy cannot pass yet.
It was run whole, both corners, in a copy of the project root at commit 3eb86b8
with the top's database, netlist, parasitics, views and the slice's views copied
in, once on the views as built and once with the damaged SS view. Flat slacks
were the same in both runs. Both runs end with
``FAIL liberty compare at slow: 3871 ports beyond the limits``, since
``axi_rdata[0]`` was already beyond the hold limit (+28.7 ps before, +9.7 ps
after). The fault shows in the axi_ setup row, which passes on the views as
built.

With the early and late views the comparison passes, and the same build step is
now a release entry of the top, ``liberty_compare_faster_output``. Its build
step and command were run by hand in a copy of the project root at commit
e4ef277, with the files that the entry lists under ``needs`` copied from the
working build of release 1.2. Only the SS run fails, as the entry expects::

    axi_               setup       101       12        0      1     +22.0  axi_rdata[0] (488.7, 510.7)
    FAIL liberty compare at slow: 1 ports beyond the limits
    PASS liberty compare at fast: every port of every group on both sides, within the limits

The entry itself runs only with ``--release``, and no release run has been
made with it yet.

The late change's scan-order check runs in ``eco-slice``, beside the base
slice's sign-off, and the late change's sign-off runs from the patched sources'
root, which holds no ``scripts/``. Its bad inputs are those of the existing rule
``eco-scan-catch``, run on copies of the late change's ``final.v`` and both chain
files. The check on the files as built reads ``PASS scan order: 1642 base flops
in their base order on 4 chains, 0 new flops on chains``.

Limits of the checks
--------------------

- The summed drop can fail only when one level's own drop check fails too, since
  the two levels' limits of 1% and 2% add up to the 3% budget.
- The counter proof catches the late flag only by induction. Its base case of
  depth 4 reaches no segment wrap, so sby reports UNKNOWN with exit 4 and no
  trace from reset.
- The netlist four-state run keeps the slices in RTL, so it does not see a fault
  in the slice's netlist.
- The floorplan check's SLVT share counts tap cells, which ``check_slvt.tcl``
  leaves out, so it reads slightly lower than the sign-off share.
