Runs
====

Each row is a run that decided something, with its record beside this file. Slack is
the worst at SS for setup and the worst at any corner for hold, in ps. Figures before
routing use estimated parasitics, and those of the placed design ideal clocks. DRC is
the router's markers and the deck's rules beyond those of stock blocks. Area is the
standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - Slice, first placement
     - ``encap_slice_place.rst``
     - placement
     - +60.8
     - 0
     - -10.7 (FF)
     - 0
     - not routed
     - 1,205
   * - Slice, first detailed route
     - ``encap_slice_route.rst``
     - detailed route, stopped (DRT-0255, macro pins off the tracks)
     - +6.7 (global route)
     - 0
     - -1.5 (FF, global route)
     - 0
     - stopped
     - not measured
   * - Slice, first whole sign-off run
     - ``encap_slice_route.rst``
     - GDS, sign-off
     - +17.7
     - 0
     - -3.5 (SS)
     - 0
     - 0, 0
     - 1,197
   * - Slice, second whole sign-off run
     - ``encap_slice_route.rst``
     - GDS, sign-off open on ``ir`` and ``record``
     - +19.6
     - 0
     - +2.5 (FF)
     - 0
     - 0, 0
     - 1,196
   * - Slice, denser M5 and M6 straps, ECO with ``repair_design``
     - ``encap_slice_grid.rst``
     - GDS, SIGNOFF PASS (recorded)
     - +12.1
     - 0
     - +4.1 (FF)
     - 0
     - 0, 0
     - 1,202
   * - Top, first whole sign-off run
     - ``srv6_encap_route.rst``
     - GDS, sign-off open
     - -345.5
     - not recorded
     - -45.1 (SS, shift)
     - 0
     - router 0, deck 32,977 V6 and 414 at slice edges
     - 3,762
   * - Top rebuilt, first route
     - ``srv6_encap_closure.rst``
     - detailed route, ECO route stopped (DRT-0206)
     - -31.7
     - not recorded
     - +4.1 (FF)
     - 0
     - router 14
     - not recorded
   * - Top rebuilt, second route, sign-off without the ECO step's edits
     - ``srv6_encap_closure.rst``
     - GDS, sign-off not passed
     - -63.9
     - -88.4
     - -66.3 (SS, shift)
     - 0
     - router 7, deck 39 at slice edges
     - 3,821
   * - Top, third build, global route (estimate with raised M2, M3, M7 resistance)
     - ``srv6_encap_build3.rst``
     - global route
     - -1.6
     - 0
     - +3.1 (FF)
     - 0
     - not routed
     - not recorded
   * - Top, third build, ECO A, whole sign-off run
     - ``srv6_encap_build3.rst``
     - GDS, sign-off not passed
     - +22.7
     - 0
     - -2.8 (FF, shift)
     - 0
     - router 2 (sign-off 5), deck 6 V5 at slice edges
     - 3,827
   * - Top, third build, ECO B, whole sign-off run
     - ``srv6_encap_build3.rst``
     - GDS, sign-off not passed
     - +22.8
     - 0
     - -2.8 (FF, shift)
     - 0
     - router 0 (sign-off 1), deck 6 V5 at slice edges
     - 3,828
   * - Late change, slice layout stage, first sign-off run
     - ``late_change_layout.rst``
     - GDS, sign-off failed (route stopped)
     - +9.9
     - 0
     - +3.1 (FF)
     - not recorded
     - router 1,381
     - not recorded
   * - Late change, slice layout stage, masked compares, sign-off with --record
     - ``late_change_layout.rst``
     - GDS, SIGNOFF PASS
     - +10.3
     - 0
     - +4.0 (FF)
     - not recorded
     - router 0, deck clean
     - 1,210
   * - Top, fourth build, whole sign-off run
     - ``srv6_encap_build4.rst``
     - GDS, sign-off not passed
     - -16.7
     - -23.9
     - +5.2 (FF)
     - 0
     - router 3 (sign-off 12), deck 4 M4.S.2
     - 3,823
   * - Late change, top on the base top's database, whole sign-off run
     - ``late_change_layout.rst``
     - sign-off not passed (frozen, lvs, levels, goals, and the base's misses)
     - -16.7
     - -23.9
     - +5.2 (FF)
     - 0
     - as the fourth build
     - 3,823
   * - Top, fourth build, ECO C, whole sign-off run
     - ``srv6_encap_build4.rst``
     - GDS, SIGNOFF OPEN (electrical, routing, drc, record listed)
     - +38.8
     - 0
     - +5.2 (FF)
     - 0
     - router 3 (sign-off 12), deck 4 M4.S.2
     - 3,823
   * - Top, fourth build, repair stage, whole sign-off run with --record
     - ``srv6_encap_repair.rst``
     - GDS, SIGNOFF PASS
     - +38.7
     - 0
     - +5.2 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,823
   * - Late change, top on its own database, whole sign-off run with --record
     - ``late_change_layout.rst``
     - GDS, SIGNOFF PASS
     - +38.7
     - 0
     - +5.2 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,823
   * - Clean build, top, whole sign-off run with --record and release run
     - ``clean_build.rst``
     - GDS, SIGNOFF PASS, release PASS
     - +32.9
     - 0
     - +3.3 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,814
   * - Clean build, late change's top, whole sign-off run with --record and release run
     - ``clean_build.rst``
     - GDS, SIGNOFF PASS, release PASS
     - +32.9
     - 0
     - +3.3 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,814
   * - Top through the slice views with derates, on the first clean build's routed top
     - ``srv6_encap_liberty.rst``
     - timing sessions of our own, one corner each
     - not run
     - not run
     - +0.5 (SS, from ``req_valid[5]``)
     - not run
     - not run
     - 3,814
   * - Second clean build, top, whole sign-off run with --record
     - ``clean_build_2.rst``
     - GDS, SIGNOFF PASS
     - +2.1
     - 0
     - +1.6 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,822
   * - Second clean build, late change's top, whole sign-off run with --record
     - ``clean_build_2.rst``
     - GDS, SIGNOFF PASS
     - +2.1
     - 0
     - +1.6 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,822
   * - Second clean build, release runs of both levels and revisions
     - ``clean_build_2.rst``
     - SIGNOFF PASS with --release, 29 and 30 checks
     - +2.1
     - 0
     - +1.6 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,822
   * - Own checks on a bad input, fault entries and runs by hand, on the second clean build
     - ``own_checks_faults.rst``
     - each own check of ``make signoff`` failed once on its bad input
     - not run
     - not run
     - not run
     - not run
     - not run
     - not measured
   * - Top with a routing rule on the clock trunk, from the second clean build's tree stage
     - ``srv6_encap_clock_trunk.rst``
     - detailed route, stopped before the ECO with 170 violations, 150 of them rect-only faults on the rule's wires
     - +18.3 (global route)
     - 0
     - +3.1 (FF, global route)
     - 0
     - 170 router violations
     - not measured
   * - Release 1.2 working build, both levels and revisions, ``make signoff`` with --record
     - ``release_1_2_build.rst``
     - GDS, SIGNOFF PASS at both levels in both revisions, 23 of 23 steps passed
     - +21.7
     - 0
     - +5.5 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,822
   * - Release 1.2 clean build, both levels and revisions, ``make signoff`` with --record from an empty folder
     - ``release_1_2_clean_build.rst``
     - GDS, SIGNOFF PASS at both levels in both revisions, 23 of 23 steps passed
     - +12.2
     - 0
     - +5.1 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,824
   * - Release 1.2 clean build, release runs of both levels and revisions
     - ``release_1_2_clean_build.rst``
     - SIGNOFF PASS with --release, 29 to 31 checks, faults 8 of 8 at the top
     - +12.2
     - 0
     - +5.1 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,824
   * - Slice with SRAM clock gates, lone trunk buffer (tree stage probe)
     - ``encap_slice_sram_gating.rst``
     - tree stage, stopped: the trunk ran off the register tree with the latest macro 33.9 ps ahead, gates' clock slew up to 240 ps
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
   * - Slice with SRAM clock gates, group buffers and a ``BUFx16f`` trunk
     - ``encap_slice_sram_gating.rst``
     - ECO, stopped: lead 84.7 ps, setup -103.6 at global route into the dictionary's write data
     - -103.6 (global route)
     - not measured
     - -16.5 (FF, global route)
     - 0
     - 0
     - not measured
   * - Slice with SRAM clock gates, ``BUFx12`` trunk, one ECO round
     - ``encap_slice_sram_gating.rst``
     - GDS, final report: three north input paths below zero after the ECO's hold buffers
     - -6.9
     - not measured
     - +4.3 (FF)
     - 0
     - 0
     - 1,229
   * - Slice with SRAM clock gates, two ECO rounds, sign-off run
     - ``encap_slice_sram_gating.rst``
     - GDS, sign-off failed ``clocks``: 71.1 ps of slew at TT at two flops of a split leaf
     - +7.7
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 1,228
   * - Slice of release 2.0, leaves split to 16 um, sign-off run of ``make signoff``
     - ``encap_slice_sram_gating.rst``
     - GDS, every check passed but the new fault entry, which had no activity in the faults check's copy (fixed, faults 3 of 3 in a run of its own)
     - +14.1
     - 0
     - +0.3 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 1,218
   * - Release 2.0 working build, both levels and revisions, ``make signoff`` with --record, started again once
     - ``release_2_0_build.rst``
     - GDS, SIGNOFF PASS at both levels in both revisions, 29 of 29 steps passed
     - +26.7
     - 0
     - +5.2 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,819
   * - Release 2.0, first clean build from a fresh clone of 7e64937, ``make signoff`` with --record, and the release runs
     - ``release_2_0_clean_build.rst``
     - GDS, SIGNOFF PASS at both levels in both revisions, 29 of 29 steps in 230 min, every stage identical to the working build; the top's base release run failed its faults check on a fault entry too weak for the new margin
     - +26.7
     - 0
     - +5.2 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,819
   * - Timing of the release 2.0 layout at 1.3 GHz, no repair
     - ``speed_grade_read.rst``
     - read of the routed layout only
     - -98.3
     - -5,227.6 (flat)
     - +2.3 (FF, flat)
     - 0
     - not run
     - 3,819
   * - Container order and core reset edges, the mended RTL built again by ``make signoff`` with --record
     - ``container_order_and_reset.rst``
     - GDS; slice SIGNOFF PASS in both revisions; top SIGNOFF FAIL in both on one short to VSS on M6
     - +18.4 (slice), +23.1 (top)
     - 0
     - +5.2 (FF)
     - 0
     - router 0; one short in the top's GDS
     - 3,819
   * - Top repair of a column net under the M7 VSS strap, ``make signoff`` with --record from the top's repair stage
     - ``top_strap_short.rst``
     - GDS, SIGNOFF PASS at both levels in both revisions, 29 of 29 steps passed
     - +18.4 (slice), +23.1 (top)
     - 0
     - +5.2 (FF)
     - 0
     - router 0, deck clean beyond stock blocks
     - 3,819
   * - Clock port one M6 track high, own decks of cross widths and short-edge gaps over the whole die, ``make signoff`` with --record from an empty build folder in two passes
     - ``layout_rules_whole_die.rst``
     - GDS, SIGNOFF PASS at both levels in both revisions, 29 of 29 steps passed in the second pass
     - +18.4 (slice), +23.1 (top)
     - 0
     - +5.2 (FF)
     - 0
     - router 0, deck clean beyond stock blocks, own decks clean but for 12,037 M3 gaps at the grid's via pads (a stock block's class, counted and not judged)
     - 3,819
