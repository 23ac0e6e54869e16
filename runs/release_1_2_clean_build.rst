Release 1.2 clean build
=======================

This is the build that closes release 1.2. A fresh clone of the repository at
commit 3812702, with an empty build folder, ran ``SIGNOFF_FLAGS=--record make
signoff`` once. It exited 0 with all 23 steps passed in 202 min. The release
runs of both levels in both revisions followed in the same folder. The clone's
``runs/signoff.csv`` and layout pictures are the ones committed with this
record. The tag ``release-1.2`` is on a later commit, which differs from
3812702 only in documents, records and pictures.

The build
---------

The slice came out as in the second clean build of release 1.1: its
``final.def`` and its three Liberty views are the same byte for byte, and so
are the top's synthesized netlist, its floorplan databases and its netlist after
placement. The top's placement is not. With the same inputs and the same eight
threads, 381 of the 38,797 instances of ``3_place.odb`` have another location
or orientation than in the second clean build, most of them single inverters
mirrored the other way. Which step of the placement stage gives the difference
was not traced. From there on the top is a new layout:

=====================================  ==================  ==================
Stage                                  This build          Second clean build
=====================================  ==================  ==================
Hold buffers after the tree            532, 16 and 177     531, 16 and 178
Global route, after repair             +18.3 ps setup SS,  +18.2 ps setup SS,
                                       +3.1 ps hold FF     +3.0 ps hold FF
Detailed route, after 30 iterations    9 violations        20 violations
ECO                                    71 cells added,     51 cells added,
                                       142 nets routed     113 nets routed
Repair                                 two rounds, 0 left  two rounds, 0 left
Cells at sign-off                      26,907              26,890
Wire length                            587,700 um          587,514 um
=====================================  ==================  ==================

The ECO routed all nine of the route step's violations again and left none::

    eco: 71 cells added, 142 nets routed again (6 for router violations)
    eco route: 31333 routed nets held, 113 beside the changed cells free
    eco route: router violations 9 after the route step, 0 after the eco (0 found by its router, 0 of the route step's out of its sight)

It resized no clock buffer, so the clock trunk stayed as routed.

Stage times, from ``logs/times.txt`` of each level, with 8 threads and 12 for
the top's detailed route:

=======================================  ==========  ===========
Stage                                    Wall time   Peak memory
=======================================  ==========  ===========
Slice, synthesis to views                21.6 min    9.2 GB
Top, views of the slice to its grid       1.8 min     1.0 GB
Top, placement                           9.4 min     2.9 GB
Top, tree and hold repair                2.2 min     1.6 GB
Top, global route and repair             8.8 min     3.0 GB
Top, detailed route                      66.1 min    18.1 GB
Top, ECO                                 10.0 min    10.8 GB
Top, repair, two rounds                  23.7 min    11.7 GB
Top, fill, GDS, report and views         7.3 min     2.0 GB
=======================================  ==========  ===========

``make signoff`` took 22 min for the slice and 128 min for the top. The
late change's slice (11 min) and both slices' sign-off runs (5 min each) ran
beside the top's build. The top's sign-off runs took 22 and 28 min beside each
other, the hand-off folders 1 and 8 min, and the own checks about 10 min. The second
clean build took 286 min on this machine, most of the difference in the top's
detailed route.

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
encap_slice     base          +12.1 ps     +4.1 ps     42.8 mW   0.39 / 0.36%
encap_slice     late change   +10.3 ps     +4.0 ps     42.8 mW   0.40 / 0.36%
srv6_encap      base          +12.2 ps     +5.1 ps     352.3 mW  1.87 / 1.61%
srv6_encap      late change   +12.2 ps     +5.1 ps     352.4 mW  1.87 / 1.61%
==============  ============  ===========  ==========  ========  ===============

The top's worst setup path is a column net to slice 7, from
``gen_port[7].u_link.inst_data[30]`` to ``u_slice_7/inst_data[30]``, at
+12.2 ps. The working build had +21.7 ps on slice 4's ``inst_data[1]``. Hold is
+5.1 ps at FF and +24.5 ps at SS, between two registers of the install engine.
The smallest output hold slack at FF is 30.8 ps in mode func and 27.5 ps in
mode shift, at ``hdr_data[3768]``. The worst slew is 308.4 ps at SS against
320 ps.

Insertion delay at the port registers, from the top's sign-off report, and the
targets that the hand-off constraints take from it:

==========  =========================  =========================
Clock       Measured, SS / TT / FF     Target, SS / TT / FF
==========  =========================  =========================
clk_core    566.9 / 460.6 / 398.0 ps   567 / 461 / 398 ps
clk_ctrl    608.4 / 492.2 / 424.2 ps   608 / 492 / 424 ps
==========  =========================  =========================

Port skew at SS is 2.2 ps on ``clk_core`` and 5.6 ps on ``clk_ctrl``.

The register tree from stage to stage, by ``scripts/clock_insertion.tcl`` run
on each stage's database as ``make -f flow/top.mk clock-insertion`` runs it
(the tree stage on the fitted clock wire, the routed stages on their own
extraction), mean arrival in ps:

======================================  =============  ==============  =============
Stage and parasitics                    This build     Working build   Difference
======================================  =============  ==============  =============
Tree stage, fitted clock wire, SS       570.5          570.6           -0.1
Global route, estimate, SS              572.3          572.5           -0.2
Detailed route, extracted, SS           566.7          570.7           -4.0
ECO, extracted, SS                      567.5          570.7           -3.2
Repair, extracted, SS                   566.9          570.6           -3.7
Sign-off, ``final.spef``, SS            566.9          570.6           -3.7
Tree stage, fitted clock wire, FF       391.5          391.5           0.0
Sign-off, ``final.spef``, FF            398.0          400.9           -2.9
======================================  =============  ==============  =============

The working build's top was built from the second clean build's detailed
route, so the two columns are two builds of the flow from the tree stage on.
From detailed route to sign-off this build's registers moved by 0.2 ps, and the
two builds differ by 3.7 ps at sign-off, where the two builds of release 1.1
differed by 27.9 ps. The global route figure is the stage's own report line,
on the flow's estimates.

Own checks of ``make signoff``:

=====================================  ======================================================
Own check                              Result
=====================================  ======================================================
Flat timing, base                      passed: setup +17.0 ps at SS; hold +19.5 ps at SS and
                                       +4.1 ps at FF, both modes
Flat timing, late change               passed: setup +17.0 ps at SS; hold +17.3 ps at SS and
                                       +4.1 ps at FF, both modes
Liberty comparison, base               passed at SS and FF, largest difference +1.6 ps
Liberty comparison, late change        passed at SS and FF, largest difference +1.6 ps
Four-state simulations                 passed, RTL and the top's netlist
Scan shift                             passed
SLVT share, slice and top              passed, 0%
Floorplan check                        passed
Counter bench and proof                passed
Summed drop, base                      passed: 2.27% on VSS, 1.97% on VDD
Summed drop, late change               passed: 2.27% on VSS, 1.97% on VDD
=====================================  ======================================================

The run ended with::

    signoff: 23 passed, 0 failed in 202 min

Release runs
------------

``signoff run --release`` then ran on each level and revision of this build,
each with an output folder of its own, the late change's from its patched
sources as ``make signoff`` runs them. All four passed, and the top's run
planted all eight of its fault entries, the four release ones among them::

    SIGNOFF PASS encap_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS encap_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  faults       8 of 8 items passed, 203 s
    SIGNOFF PASS srv6_encap: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS srv6_encap-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The top's two release runs took 34 min beside each other, with 6 and 5 threads.
Their figures are those of ``make signoff``'s runs.

Not run or not checked
----------------------

- Why the top's placement differs between two builds with the same inputs and
  thread count was not traced.
- The sign-off runs and own checks of ``make signoff`` are run again in full
  when it is started again. Only the layout stages resume from the last
  finished stage.
- The late change's slice layout is built again whenever its patched sources'
  root is copied again, since its rules go by the files' dates. In a clean build
  that costs nothing.
