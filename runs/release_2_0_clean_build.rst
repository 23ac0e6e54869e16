Release 2.0 clean build
=======================

A fresh clone of the repository at commit 7e64937, with an empty build folder
and the flow's pinned thread counts, ran ``SIGNOFF_FLAGS=--record make
signoff`` once. It was not stopped or started again, and no file was changed
during it. It ended::

    signoff: 29 passed, 0 failed in 230 min (0 passed before, inputs unchanged)

The release runs of both levels in both revisions followed in the same folder.
Three passed. The top's base revision failed its faults check, since the fault
entry ``flat_timing_slice_port_detour`` no longer made flat timing fail on the
new layout (see Release runs). The entry is a part of the configuration, so
the fix is a new commit, and release 2.0 needs a second clean build from an
empty folder at that commit before it is tagged. This record covers the first
build. The clone's ``runs/signoff.csv`` and its four layout pictures came out
the same byte for byte as those committed with the working build.

The build
---------

Each step of ``make signoff`` and its wall time, from its own lines. The
slice's sign-off and the late change's slice ran beside the top's build, and
the late change's top sign-off beside the top's:

=====================================  ==========
Step                                   Wall time
=====================================  ==========
Slice, synthesis to views              33 min
Slice sign-off                         7 min
Late change's slice                    14 min
Late change's slice sign-off           5 min
Top, views of the slice to its views   138 min
Top sign-off                           25 min
Late change's top sign-off             31 min
Hand-off folders, both revisions       1 and 8 min
Own checks, all                        about 12 min
Whole run                              230 min
=====================================  ==========

The top's stages, from ``logs/times.txt``, with 8 threads:

=======================================  ==========  ===========
Stage                                    Wall time   Peak memory
=======================================  ==========  ===========
Views of the slice, synthesis, grid      2.0 min     1.0 GB
Placement                                10.7 min    2.8 GB
Tree and hold repair                     2.2 min     1.4 GB
Global route and repair                  9.7 min     2.9 GB
Detailed route                           82.3 min    15.2 GB
ECO                                      13.6 min    8.9 GB
Repair, checks and one round             11.0 min    6.6 GB
Fill, GDS, final report                  1.2 min     1.9 GB
Views, three corners                     6.9 min     1.4 GB
=======================================  ==========  ===========

The detailed route took 82 min here against 79 min in the working build, with
the same violation count after every one of its iterations (8,386, 1,771,
1,304 and so on down to 12). The repair stage's first check found faults, one
round mended them and the second check passed, as in the working build.

Results
-------

Every sign-off run passed, with ``--record``::

    SIGNOFF PASS encap_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS encap_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS srv6_encap: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS srv6_encap-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

==============  ============  ===========  ==========  ========  ===============
Level           Revision      Setup, SS    Hold, FF    Power     Drop, VSS / VDD
==============  ============  ===========  ==========  ========  ===============
encap_slice     base          +14.1 ps     +0.3 ps     14.7 mW   0.21 / 0.24%
encap_slice     late change   +13.1 ps     +0.3 ps     14.7 mW   0.21 / 0.24%
srv6_encap      base          +26.7 ps     +5.2 ps     127.4 mW  1.75 / 1.57%
srv6_encap      late change   +26.7 ps     +5.2 ps     127.5 mW  1.75 / 1.57%
==============  ============  ===========  ==========  ========  ===============

Every figure is the working build's (``runs/release_2_0_build.rst``). The
slice's worst setup path is ``inst_data[21]`` into the install command register,
and its hold is the scan hop from ``u_header_stage.tag_3[1]`` to
``u_expander.usids_5[176]/SI``, +0.3 ps at FF and +13.0 ps at SS. The top's
worst setup path is the column net to ``u_slice_7/inst_data[40]`` at +26.7 ps,
its hold +5.2 ps at FF and +22.2 ps at SS, and its worst slew 317.2 ps at SS
against 320 ps, at a column jog buffer.

Own checks of ``make signoff``:

=====================================  ======================================================
Own check                              Result
=====================================  ======================================================
Flat timing, base                      passed: setup +32.9 ps at SS on ``clk_core``; hold
                                       +19.4 ps at SS and +2.3 ps at FF, both modes
Flat timing, late change               passed: setup +20.7 ps at SS (``probe_len`` of
                                       slice 0); hold as in the base
Liberty comparison, both revisions     passed at SS and FF, largest difference +1.8 ps
Four-state simulations                 passed, RTL and the top's netlist
Scan shift                             passed, 4 chains, 1,642 of 1,642 scan flops
SLVT share, slice and top              passed, 0%
Floorplan check                        passed
Counter bench and proof                passed
Summed drop, both revisions            passed: 1.96% on VSS, 1.81% on VDD
Full-rate drop, both revisions         passed: slice 0.24 / 0.28%, top 1.84 / 1.69%,
                                       summed 2.09 / 1.96% (VSS / VDD)
=====================================  ======================================================

The flat timing script's verdict read the ``clk_core`` group only. This was
found during the build, in a timing read of the working build's layout at a
shorter period (``runs/speed_grade_read.rst``), and the script is mended for the
second clean build (``runs/flat_timing_groups.rst``). Its worst setup path across both
clocks is on ``clk_ctrl``, from ``axi_aresetn`` at +29.9 ps, which the script's
report held and the top's sign-off times. No path fails on either clock.

Release runs
------------

``signoff run --release`` then ran on each level and revision of this build,
each with an output folder of its own, the late change's from its patched
sources as ``make signoff`` runs them. The slices' runs were made beside the
top's build, once the slice and the late change's slice were final::

    SIGNOFF PASS encap_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS encap_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    FAIL  faults       7 of 8 items passed, 214 s
            fail flat_timing_slice_port_detour: the command exited with 0 and did not print 'FAIL flat timing'
    SIGNOFF FAIL srv6_encap (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS srv6_encap-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The failing entry gives the slice's 664 port nets four times their resistance
and capacitance in its SS parasitics and expects flat timing to fail. At
release 1.2 that left -17.9 ps. On the release 2.0 layout the flat run in the
fault's copy read::

    worst max slack through u_slice_7/inst_*: 5.6 ps
    worst max slack of the flat design at slow: 2.2 ps, from gen_port[4].u_link.inst_data[36]$_DFF_P_/QN to u_slice_4/u_install.command_data[36]$_DFF_P_/D
    PASS flat timing at slow in mode func

The slices' ``inst_`` inputs now have about 33 ps of flat setup margin, against
17 ps at release 1.2, and four times the port nets' length takes 30 ps of it.
Run by hand on this build with the same fault on a copy of the parasitics,
four times again left +2.2 ps, ten times -121.2 ps and twenty-five times
-1,110.3 ps, each at ``u_slice_4/u_install.command_data``. The entry now
applies ten times. The check itself was not at fault, and neither was the
design: its margin grew.

Does the layout repeat?
-----------------------

The clean build and the working build of 7e64937 come from the same inputs.
Their databases were compared stage by stage with ``scripts/compare_builds.py``,
which writes each stage's database as DEF in OpenROAD and compares every
instance's master, location, orientation and status, and from detailed routing
on, each net's routed wires. The script was first run on the slice against the
release 1.2 build, where it found differences at every stage, as it should. Between the two builds of release 2.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Stages compared
     - Result
   * - ``encap_slice``
     - synthesized netlist, floorplan, global placement, scan stitch, placement,
       tree, global route, detailed route, both ECO rounds, final
     - identical, 12,002 instances and 9,145 routed nets at the last ECO
   * - ``srv6_encap``
     - synthesized and placed netlists, floorplan, placement, tree, hold
       repair, tree stage, global route, detailed route, ECO, repair, final,
       final netlist
     - identical, 40,204 instances and 31,657 routed nets at repair
   * - late change's slice
     - ``final.def`` and ``final.v``
     - identical

The slices' and the top's Liberty views are the same byte for byte, and so are
both levels' ``final.def`` but for the date line. The GDS files differ only in
their header's time stamp. So no stage differs. The top's placement, which
differed between the two clean builds of release 1.2, now repeats with its own
mirroring pass. The slice flow still calls ``optimize_mirroring``, and its
databases repeated here too. Both builds ran on this machine with the same
thread counts, so this shows no more than that.

Not run or not checked
----------------------

- The two builds were made on one machine with one thread count. A build on
  another machine or with other thread counts was not compared.
- The late change's top was compared only by its sign-off figures, not stage by
  stage.
- The flat timing script's verdict left out the ``clk_ctrl`` group, as above.
  Its reports of this build hold both groups, and their worst paths are
  +29.9 ps of setup at SS on ``clk_ctrl``, and +19.4 ps at SS and +2.3 ps at
  FF of hold on ``clk_core``.
- Release 2.0 is not tagged on this build, since the top's base release run
  failed.
