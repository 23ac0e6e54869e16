Container order and core reset edges
====================================

Three faults in the slice's RTL were mended, each at its cause, and the slice,
the top and the late change were built again from the mended RTL. This record
covers the mends, the tests that show them, the new layout and its sign-off.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - REPLACE-C-SID containers 1 to 3 carried their C-SIDs from the top end
     - ``granule_source()`` in ``slice_lane.sv`` gave granule ``g`` (bits
       ``127-16g`` down to ``112-16g``) uSID ``8k-7+g``, so ``u[8k-7]`` sat in
       bits 127:112. An endpoint reads an SRH container from its low end
       (Compressed SRv6 Segment List Encoding, section 4.2.1), so the endpoint
       of ``u[0]`` took ``u[8]`` or the reserved C-SID 0 as its next segment.
     - Granule ``g`` takes uSID ``8k-g``, which puts ``u[8k-7]`` in bits 15:0
       and the unused slots at the top. The reference model's ``containers()``
       and its self-test take the same order, and ``model/gen_vectors.py``
       writes the locked vectors unchanged.
   * - With fewer than four lanes, a core reset let the first beat of a
       two-beat header out alone
     - The slice resets its logic from the pin register's copy of ``rst_n``.
       At the pin's first low sample the beat register still loaded the first
       beat, with ``hdr_last`` at 0, and the reset then cleared the second.
     - In the expander's two-beat logic, a first beat due at the edge at which
       the pin first samples ``rst_n`` at 0 is cut with its count, tag and
       data.
   * - ``req_ready`` was still 1 at the edge at which the slice's logic took
       the core reset
     - ``slice_request.sv`` cleared ``req_ready`` only from the pin register's
       copy, one edge after the pin.
     - ``req_ready <= rst_n & (req_ready | tables_cleared)``, so the pin's own
       low sample clears it.

The documents follow the mends: the interface specification's Containers row
and example, its reset paragraph (``req_ready`` sampled at 0 from the first
edge after the pin's first low sample, the other outputs from the second, and
the cut first beat) and the top's ``req_ready`` edge (the fourth core edge
after the top's first low sample).

Tests
-----

The locked slice and top benches and the three vector files now hold the
order of the Compressed SRv6 Segment List Encoding. On the RTL of ff3001a,
``signoff run --only design,bench`` fails at both levels (slice 0 of 8 bench
runs passed, top 5 of 13 items). On the mended RTL both levels pass (slice 11
of 11 items, top 13 of 13).

``tests/directed/run.sh`` is the project's own directed bench, in Icarus, with
the slice built with four and with two lanes and the top. CI runs it as a step.
Each run takes under 3 s.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Case
     - Build
     - RTL of ff3001a (before the mends)
     - Mended RTL
   * - ``replace_short_block``: 32-bit block, uSIDs ``0x0100`` and ``0x0101``
     - 4 lanes
     - FAIL, container 1 ``101::``
     - PASS, container 1 ``::101``
   * - ``replace_sixteen_usids``: 48-bit block, 16 uSIDs
     - 4 lanes
     - FAIL, container 2 ``109:10a:...:10f:0``
     - PASS, container 2 ``0:10f:...:109``
   * - ``two_lanes_reset_first_beat``: 4 containers, ``rst_n`` first low at
       the pin at ``t+5``
     - 2 lanes
     - FAIL, ``t+6`` valid 1 last 0 count 2
     - PASS, no beat
   * - ``two_lanes_reset_second_beat``: the same, first low at ``t+6``
     - 2 lanes
     - PASS, both beats whole
     - PASS, both beats whole
   * - ``four_lanes_reset_at_beat``: first low at ``t+5``
     - 4 lanes
     - PASS, the one beat whole
     - PASS, the one beat whole
   * - ``ready_at_reset``: requests valid every cycle
     - 4 lanes
     - FAIL, ``req_ready`` 1 at ``e0+1``
     - PASS, 0 from ``e0+1`` until ``f+257``
   * - ``ready_reset_in_clearing``: ``rst_n`` low again at ``f+256``
     - 4 lanes
     - FAIL, ``req_ready`` 1 at ``f+257``
     - PASS, 0 until the next clearing ends
   * - ``ready_at_top_reset``: all eight ports
     - top
     - FAIL, ``req_ready`` 1 at ``E+4``
     - PASS, 0 from ``E+4``, 1 again from ``F+260``

With one mend undone at a time, only that mend's cases fail (2, 1 and 3 of 8).
The two control cases pass before and after, as they should. The bench also
fails, as it should, when ``iverilog`` is missing, a source file is missing,
the RTL does not compile, or a simulation hangs or crashes.

Four lanes are unchanged
~~~~~~~~~~~~~~~~~~~~~~~~

The cut is inside the expander's ``LANES < 4`` generate branch, and the
expander gains the pin's ``rst_n`` as an input, which a four-lane slice leaves
unused. An equivalence check of the expander before and after the mend
(``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq 5`` in Yosys on
the RTL) proves all 5,329 compared signals equal at ``LANES = 4`` and fails at
``LANES = 2`` on ``beat_valid``, as it should. The mapped netlist of a
four-lane slice is not byte-identical, however. ABC's mapping depends on the
order of its input, and adding only the unused port, with no other change,
gave 5,919 cells against 5,924. A comment line added alone left the netlist
identical. The four-lane logic is therefore the same, and its gates are mapped
afresh, together with the changes of the other two mends.

New layout
----------

The slice, the top and the late change were built again by
``SIGNOFF_FLAGS=--record make signoff`` in the working build of commit d99c833
(with the documents of the later commits), at 8 threads. The slice needed two
flow changes before it closed. Both are described in their commit messages and
summarized here.

*Global route.* The first slice build ended global route at -220.2 ps of setup
(``u_install.clearing`` into the dictionary's ``wd_in[166]``) and -20.1 ps of
hold at FF, although ``repair_timing`` reported +10.1 ps. Its buffer removal
had taken out 90 of the tree stage's hold buffers. The ECO then inserted 67
hold buffers, missed setup by 147.5 ps on the same path, and stopped in detailed
route::

    [ERROR DRT-1231] Pin hdr_data\[177\]$_DFF_P_/SE does not have access point

The setup repair of global route now keeps every buffer, and a last round, by
sizing only, times the final global routes, since the rounds before it time
their changed nets on placement estimates until the incremental route ends.

*ECO slew.* The slice's first sign-off run failed ``electrical`` in both modes
on one pin::

    fail slew/func/SS: 1 pins over; worst u_install.row[219]$_DFF_P_/D 0.3219 ns (at most 0.32)

The ECO's ``repair_design`` times nets on wire load models (EST-0027) and
passed over this 19 fF net from an ``AO21x1``. The ECO now takes the slew
violators of the routed parasitics and gives each driver the next drive
strength of its family (here ``AO21x2``).

.. list-table:: Slice stages
   :header-rows: 1

   * - Stage
     - First build
     - With both changes
   * - Global route, setup at SS / hold at FF
     - -220.2 / -20.1 ps
     - +14.4 / +2.1 ps
   * - Routed, before the first ECO round
     - -147.5 / -14.6 ps
     - +24.6 / -0.9 ps, 1 slew violation
   * - ECO
     - stopped, DRT-1231
     - +18.5 / +4.7 ps, 0 slew violations, 0 router violations
   * - Final
     - not reached
     - +18.3 / +5.1 ps, 8,156 cells, 52.9% utilization

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Sign-off run of ``make signoff``
     - Setup SS
     - Hold FF
     - Power
   * - ``encap_slice``
     - base
     - SIGNOFF PASS, 29 checks
     - +18.4 ps
     - +5.3 ps
     - 14.6 mW
   * - ``encap_slice``
     - late change
     - SIGNOFF PASS, 28 checks
     - +0.0 ps (15 fs)
     - +5.3 ps
     - 14.7 mW
   * - ``srv6_encap``
     - base
     - SIGNOFF FAIL, routing and lvs
     - +23.1 ps
     - +5.2 ps
     - 127.4 mW
   * - ``srv6_encap``
     - late change
     - SIGNOFF FAIL, routing and lvs
     - +23.1 ps
     - +5.2 ps
     - 127.5 mW

``make signoff`` ended with::

    signoff: 25 passed, 4 failed in 222 min (0 passed before, inputs unchanged)
    signoff: failed steps: handoff-base handoff-late-change late-change-top-signoff top-signoff

The 222 min count from its restart at the slice's ECO, after the flow changes
above. The top fails on one short, the same in both revisions::

    fail shorts: 1 shorts: VSS to column_gen_port_6_u_link_inst_data_36_6_output on V6 at 33.424 663.824 um
    fail rules/Short/M6: 8 in .../routing/violations.txt: VSS and column_gen_port_6_u_link_inst_data_36_6_output at 33.840 663.824 um

A column repeater's net of ``inst_data`` to slice 6 was routed through the VSS
grid on M6 over the slice column. Its cause was not found, and no fix was run.
The hand-off steps of both revisions failed with the top's sign-off, so no
hand-off views were written. Every own check in ``make signoff`` passed: flat
timing and the Liberty comparison in both revisions, the four-state
simulations, scan shift, the SLVT share, the floorplan check, the counter
bench and proof, and the summed and full-rate drops. The figures are in
``runs/signoff.csv``, which the runs of this build wrote, the failed top runs
included.

The clock insertion delay of the top moved with the new slices. The top's
sign-off run reads the ``clk_core`` port registers at 590.6, 480.8 and 416.3 ps
(SS, TT, FF) and the ``clk_ctrl`` ones at 633.3, 513.1 and 442.9 ps, against
511.5, 411.7 and 353.1 ps and 549.9, 441.1 and 377.7 ps at release 2.0.

Not run
-------

- The short was not repaired, so neither level's top is signed off, and the
  hand-off views and constraints of this layout were not written.
- No clean build from a fresh clone and no ``--release`` runs were made.
- The top's global route keeps the buffer removal in its setup repair, which the
  slice no longer uses; its effect at the top was not measured.
- The integration notes' insertion-delay targets and the tolerance derivation
  still give release 2.0's figures, since this layout has no signed-off top.
