Top Liberty views against flat timing
=====================================

The third build's Liberty views of the top failed our comparison with flat
timing (run record Third build of the top: closure by class, section Liberty
model against flat timing). They had no arcs for the 111 AXI ports, and on the
other ports they read up to 25.9 ps of setup and 62.9 ps of hold better than
flat timing at SS. We followed the worst ports' paths on both sides, mended the
view writing where the error lay there, and mended the comparison where its two
sides were not timed alike. Every run below is on a copy of the third build's
routed top (its ``final.odb``, ``final.v`` and ``final.spef``, and the slice
copy's netlist and parasitics), with the signed-off slice's views.

Liberty model against flat timing
---------------------------------

AXI ports. ``clk_ctrl`` is generated at the control gate's output
(``u_clock_reset.u_control_gate.u_cell/GCLK``). ``write_timing_model`` writes a
setup, hold or clock-to-output arc only against a pin of the clock that times
the path, and ``clk_ctrl`` has none at a port. The top's view session now reads
its constraints through ``flow/scripts/top_view_timing.tcl``, which
``flow/scripts/abstract.tcl`` sources only when the top's view rule sets
``VIEW_TIMING``. It deletes ``clk_ctrl``, so that the control registers are
timed on ``clk_core`` through the gate, and gives the AXI budgets against
``clk_core`` as two-cycle paths. The block and its sign-off constraints are
unchanged. The port delays are read without reference pins, because OpenSTA
crashed when ``clk_ctrl`` was deleted with reference-pin delays on it::

    Signal 11 received
     3# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The model ignores port delays, so their form does not change it. The views now
have 272 setup and 272 hold arcs (210 before) and 3,835 clock-to-output arcs
(3,796). The ten AXI inputs that drive nothing (``axi_araddr[1:0]``,
``axi_awaddr[1:0]``, ``axi_arprot``, ``axi_awprot``) have none, as before.

Setup and hold values without variation. ``write_timing_model`` sets every
derate aside while it works. Four models of the slice, written with the global
derates, with none, with derates on every library cell and with derates on every
instance, were byte for byte the same. A chip's derates then act on the model's
delay arcs only, and its setup and hold values carry no variation at all. At
``req_tag[2]`` (SS) the hold value was 428.63 ps, that is the nominal clock
latency to slice 0's ``clk`` pin (392.82 ps), plus the slice view's hold
(86.47 ps), less the nominal data delay (50.66 ps). The view session now
replaces every setup and hold value by the one that its own timing finds with
the constraints' derates, for each port and data edge. A setup value is the
latest data less the earliest clock at the worst endpoint, and a hold value the
reverse::

    view timing: largest change of a setup value +55.9 ps at axi_aresetn
    view timing: largest change of a hold value +53.7 ps at axi_araddr[6]
    view timing: 1088 setup and hold values with derates in .../srv6_encap_slow.lib

With the two mends below as well, the hold value at ``req_tag[2]`` is now
457.56 ps and the setup value -380.23 ps (-395.75 before).

The input driver counted twice. OpenSTA puts the constraints' driver of an
input (``BUFx2_ASAP7_75t_R``) into the delay of the port's net, and the tool
counted it into each value, while chip integration puts its own driver on the
pin. The values now start at the port's first load, which leaves out the driver
and the port's wire to that load (2.1 to 6.5 ps together at SS, the wire under
1 ps).

Clock-to-output arcs counted the load twice. The tool adds the load from its
table to the arrival that it finds at each output, and the session's arrival
already had the constraints' 10 fF on ``hdr_`` and AXI outputs. At
``hdr_tag[31]`` (rise, SS) the arc read 841.4 ps at 10.16 fF, where the session
itself timed 826.05 ps. The view session now sets every output's load to 0, and
the arc read 825.3 ps.

An ideal clock edge at ``clk``. The views are written without a driver on
``clk``, since ``write_timing_model`` would count the driver's delay into every
arc. The column's first buffer then saw an ideal edge and was 4.0 ps (early) and
5.0 ps (late) faster at SS than with the constraints' ``BUFx2_ASAP7_75t_R``.
OpenSTA puts a driver's delay on the net from the port to its loads, so the view
session now reads the constraints with the driver on ``clk`` and sets that net's
delay to 0 (``set_assigned_delay``). The first buffer sees the driver's edge
(16.96 ps, late) and no arc carries the driver's delay. ``hdr_tag[31]`` now
reads 829.9 ps at 10.16 fF.

Faults of the comparison
------------------------

``scripts/compare_liberty.tcl`` timed the two sides differently in four ways.

- An input that drives nothing got a slack made of its input delay alone
  (-1528.23 ps of setup at ``axi_araddr[0]``). Such inputs are now untimed.
- The flat side used the constraints' reference pins. OpenSTA times a
  reference pin's clock path as the capture clock of an output, early for setup,
  while the model side's external timing took the late arrival for every
  ``-max`` delay. It also credits the early and late spread of ``clk_ctrl``'s
  source path (62.94 ps at SS) to every AXI port path, which no model arc can
  carry. Both sides are now timed against the same external delays, written
  from the reference arrivals on the pessimistic side of each check, without
  common path credit, and with ``clk_ctrl``'s delays marked as including its
  source latency, which OpenSTA would otherwise add a second time (455 to
  517 ps at SS).
- The external delays carry the constraints' driver on ``clk`` (4.24 ps early,
  5.84 ps late at SS), which the flat side has and the wrapper had not. The
  wrapper now drives ``clk`` with the same cell, so that its delay into the
  model's ``clk`` pin stands for the chip's own clock driver.
- The check failed only on a missing port or an empty group, never on a
  difference. It now fails on any port where the model reads more than 5 ps
  better than flat timing, below the 8 ps of hold uncertainty, or more than
  25 ps worse, the setup uncertainty.

In a session run by hand for this record, the routed top was timed with the
slices' Liberty views in place of their netlists, against the same external
delays and with the same settings. It reads exactly the flat slacks at every
AXI, ``rst_n`` and ``ctrl_phase`` port (difference 0.0 ps at SS and FF), the
ports whose paths do not enter a slice.

Results
-------

The table gives the largest difference (the model's slack less the flat slack,
in ps) of each group and check: the third build's views under the earlier
check, the same views under this check, and the views written now. The last
column counts the ports beyond the limits.

======  ==============  ==================  ==================  ==================  ======
Corner  Group, check    build 3, old check  build 3, new check  new views           beyond
======  ==============  ==================  ==================  ==================  ======
SS      req setup       +25.9 req_tag[58]   +31.3 req_tag[58]   +17.1 req_tag[119]  208
SS      req hold        +62.9 req_tag[2]    +57.5 req_tag[2]    +29.1 req_tag[7]    216
SS      hdr setup       -18.2               -23.6               -11.8               0
SS      hdr hold        +42.1 hdr_tag[31]   +47.5 hdr_tag[31]   +36.8 hdr_tag[47]   3752
SS      axi setup       no arcs             no arcs             +1.7 axi_rdata[18]  0
SS      axi hold        no arcs             no arcs             +35.1 axi_wready    39
SS      ctrl setup      +25.0 ctrl_phase    +30.5 ctrl_phase    +1.4 rst_n          0
SS      ctrl hold       +49.0 ctrl_phase    +43.5 ctrl_phase    +1.5 ctrl_phase     0
FF      req hold        +36.1 req_tag[2]    +33.3 req_tag[2]    +15.7 req_tag[7]    216
FF      hdr hold        +22.6 hdr_tag[31]   +25.3 hdr_tag[31]   +19.4 hdr_tag[47]   3752
FF      axi hold        no arcs             no arcs             +18.5 axi_wready    39
FF      ctrl hold       +30.0 ctrl_phase    +27.3 ctrl_phase    +0.8 ctrl_phase     0
======  ==============  ==================  ==================  ==================  ======

The ``hdr_`` setup row's port is ``hdr_data[3589]`` throughout, and "ctrl" is
the group of ``rst_n`` and ``ctrl_phase``. From ``make liberty-compare`` on the
new views::

    req_               hold        216        0        0    216     +29.1  req_tag[7] (16.9, 46.1)
    axi_               hold        101       12        0     39     +35.1  axi_wready (149.0, 184.0)
    rst_n/ctrl_phase   hold          2        0        0      0      +1.5  ctrl_phase (67.5, 69.0)
    FAIL liberty compare at slow: 4007 ports beyond the limits
    FAIL liberty compare at fast: 4007 ports beyond the limits

The check still fails. The rest of each difference splits into
the slices' views (the top timed with them, less flat timing) and the top's own
view writing (the model, less the top timed with the slices' views):

======  ==============  ============  ============
Corner  Group, check    slice views   top's views
======  ==============  ============  ============
SS      req setup       +15.8         +1.4
SS      req hold        +28.2         +6.4
SS      hdr setup       -12.7         +1.4
SS      hdr hold        +31.4         +6.3
SS      axi setup       0.0           +1.7
SS      axi hold        0.0           +35.1
SS      ctrl setup      0.0           +1.4
SS      ctrl hold       0.0           +1.5
FF      req hold        +15.2         +3.8
FF      hdr hold        +16.3         +3.7
FF      axi hold        0.0           +18.5
FF      ctrl hold       0.0           +0.8
======  ==============  ============  ============

Each entry is the group's largest, so the two columns need not sum to the
results table. The top's own share is 1.6 ps at most at every input, for setup
and hold at both corners, and 1.7 ps for setup at the outputs. The rest of it is
hold at the outputs (``req_ready`` is in the request group).

The slices' views are written by the same ``flow/scripts/abstract.tcl``
without the top's session file, so they carry the faults mended here for the
top: setup and hold values without derates, the slice constraints' 10 fF on the
east outputs counted twice in the clock-to-output arcs, and one delay table for
early and late paths. They are left as they are, because they are signed off
and the top's floorplan reads them. This part is 28.2 ps of hold at the request
inputs at SS and 15.2 ps at FF. The same difference, seen from the top's own
timing, is why the top's hold repair now keeps 30 ps more hold at every slice pin
(``slice_hold_uncertainty`` in ``flow/top_settings.tcl``).

One difference of the top's own views remains. A clock-to-output arc has one
delay table for early and late paths, and it holds the late arrival, which
OpenSTA finds with the kit's larger pin capacitances, while an early path takes
the smaller ones. At ``axi_wready`` (rise, SS, no derates) the session times
802.07 ps early and 837.68 ps late. Hold at the outputs therefore reads 4.6 to
35.1 ps better than the top's own timing at SS and 2.3 to 18.5 ps at FF. A
Liberty arc has one table, so this is not mended in the view writing.

Bad inputs
----------

The check was run on two spoiled copies of the new views, against the same flat
side. With the setup arc of ``axi_wdata[6]`` removed from the SS view::

    axi_               setup       100       12        1      0      +1.7  axi_rdata[18] (475.1, 476.8)
    1 checks of 1 ports on one side only:
      axi_wdata[6] setup: no setup path in the Liberty model
    FAIL liberty compare at slow: 1 ports timed on one side only; 4007 ports beyond the limits

With both hold values of ``ctrl_phase`` lowered by 50 ps in the FF view, where
the group passed::

    rst_n/ctrl_phase   hold          2        0        0      1     +50.8  ctrl_phase (19.8, 70.6)
    FAIL liberty compare at fast: 4008 ports beyond the limits

Slice views
-----------

The slice's views were written again with the changed
``flow/scripts/abstract.tcl``, without ``VIEW_TIMING``, and with a copy of it
that has no hook, both from the slice copy's database, parasitics and feed
points. The two sets of LEF, Liberty files at the three corners and insertion
files are the same byte for byte, and equal those in ``build/encap_slice/views``.

Run times
---------

The views were written with the top's view rule's command line, with the
process held to three cores. Each corner's session took 42 to 43 s at SS and FF
and 136 s at TT, which also writes the LEF, with a peak of 1.2 GB. ``make
liberty-compare`` took 125 s for both corners.

Slice views with derates
------------------------

The slices' views now get the mends that the top's views got, through
``flow/scripts/slice_view_timing.tcl``. Their setup and hold values carry the
slice's derates, every output's load is 0 in the view session, and ``clk`` is
driven by the top's leaf buffer (``BUFx12_ASAP7_75t_L``) with the net's delay
set to 0. The checks' procedures moved to ``flow/scripts/view_checks.tcl``,
which both view sessions source. The largest changes of a value, from the
view sessions' logs at SS::

    view timing: largest change of a setup value +18.8 ps at req_tag[7]
    view timing: largest change of a hold value +39.4 ps at inst_data[24]
    view timing: 440 setup and hold values with derates in .../encap_slice_slow.lib

The new slice views were written from the clean build's slice (commit
9d93c4e), and the clean build's routed top was timed through them at one
corner a session, with the constraints' 8 ps of hold uncertainty. Hold from
``req_valid[5]`` into slice 5, the flat timing check's only miss on that
build, reads:

======  ==========  ==========  =============
Corner  old views   new views   flat timing
======  ==========  ==========  =============
SS      +19.2 ps    +0.5 ps     -2.5 ps
FF      +27.0 ps    +18.4 ps    not listed
======  ==========  ==========  =============

The top's views were then written through the new slice views on the same
routed top, and ``make -f flow/liberty_compare.mk liberty-compare`` was run on
them in a folder of our own. The largest differences, model less flat in ps:

======  ==============  =====================  =====================  ======
Corner  Group, check    clean build's views    with new slice views   beyond
======  ==============  =====================  =====================  ======
SS      req setup       +17.1 req_tag[119]     +5.2 req_ready[4]      3
SS      req hold        +29.1 req_tag[55]      +16.3 req_ready[1]     131
SS      hdr setup       -11.8                  +8.1 hdr_data[2428]    3734
SS      hdr hold        +36.8 hdr_tag[31]      +20.5 hdr_tag[31]      3752
SS      axi hold        +35.0 axi_wready       +35.0 axi_wready       39
FF      req hold        +16.0 req_tag[55]      +7.2 req_ready[1]      8
FF      hdr hold        +19.4 hdr_tag[31]      +9.1 hdr_last[1]       3752
FF      axi hold        +18.4 axi_wready       +18.4 axi_wready       39
======  ==============  =====================  =====================  ======

The request inputs now read within the limit, and the worst request port is an
output, ``req_ready``. Hold at the outputs still reads better in the model, from
the one delay table of each clock-to-output arc (above), now in both levels'
views. Setup at the ``hdr_`` outputs moved from 11.8 ps pessimistic to 8.1 ps
optimistic. The slice's clock-to-output arc at ``hdr_data[380]`` of slice 4
fell from 368.2 ps to 351.5 ps at 1.5 fF (SS), which is more than the slice
constraints' 10 fF accounts for. That difference was not traced, and flat
timing, which reads the slice's netlist, stays the check of setup at those
ports.

Not checked
-----------

- The typical corner and mode shift in the comparison.
- A chip-level timing run with the views and the two-cycle AXI constraint, and
  the views in any tool other than OpenSTA.
- The ``top-views`` rule itself, whose command line was run by hand in a folder
  of our own, and the ``handoff`` target. ``scripts/write_handoff_sdc.tcl`` was
  run once in mode func, for its header.
- The top's insertion file, which nothing reads, now counts the control
  registers as ``clk_core`` registers and the driver's edge at ``clk``
  (551.3 ps at SS against 541.7 ps). It was not compared with the clock tree's
  own figures.

Early and late views
--------------------

The second clean build's views failed the comparison in both revisions (run
record Second clean build: one make signoff from an empty folder). Hold at the
outputs read up to 36.4 ps better than flat timing at SS (``axi_wready``),
setup at the ``hdr_`` outputs 8.2 ps better (``hdr_data[298]``), and
``req_ready`` 5.2 ps (setup) and 15.8 ps (hold) better. Each clock-to-output
arc held the latest path, so hold had no arc of its own. The runs below are on
copies of the second clean build's routed tops in a folder of our own, with the
signed-off slice views of each revision.

Setup at ``hdr_data[298]``. The paths of both sides were read at SS, falling
output, with the constraints' derates. Flat timing reaches the last column
buffer's output, ``clkbuf_column_5/Y``, at 432.26 ps, 5.84 ps of which is the
driver on ``clk``. The top's view session, which has the driver's edge but not
its delay, reaches it at 427.78 ps, so the top's own tree agrees within 1.4 ps.
From there to the slice's output buffer flat timing takes 356.65 ps, and the
session, through the slice view's arc, 348.58 ps. The rest agrees. The model's
arc of 821.27 ps is the view's table at 10.17 fF (782.17 ps) with the 1.05
derate, the table taken to no load (768.0 ps) is the session's own arrival
without derates (768.25 ps), and the wrapper's driver on ``clk`` adds 5.43 ps
against flat timing's 5.84 ps.

The 8.1 ps lie in the slice view. Flat timing takes 7.68 ps on the net from
``clkbuf_column_5/Y`` to the slice's first clock buffer, ``u_slice_0/clkbuf_0_clk``,
whose input slew is 32.4 ps. The view session takes 1.20 ps to the slice's
``clk`` pin and sees a slew of 23.1 ps there, because the slice's view session
sets the net from ``clk`` to its loads to 0 ps (``set_assigned_delay`` in
``flow/scripts/slice_view_timing.tcl``), which removes the slice's own wire to
that buffer along with the driver's delay. The same wire makes the view read
hold at the request inputs up to 5.9 ps better (``req_list[9]``), since the
slice's registers see the clock early. The turn from 11.8 ps pessimistic came
with the slice views' mend. It took the doubled 10 fF out of the slice's arcs,
which had hidden the missing wire, and added the 0 ps net. The comparison times
both sides alike here, so the view is wrong and is mended at the top.

Mend. The slice views stay as they are. After each corner's view session, a
second session, ``flow/scripts/top_view_arcs.tcl``, times the routed top flat
with the slices' netlists and parasitics and the view session's constraints.
It writes the setup and hold values with the constraints' derates into the
late view, as the view session does, and then, at each of the seven loads of
the arcs' table and without derates, the latest arrival and slew at each
output into the late view's clock-to-output arcs, and the earliest into a
copy of the late view, ``srv6_encap_<corner>_early.lib``, with the library name
``srv6_encap_<corner>_early``. Each table is measured at every index point,
so no shift of the late table is assumed. The SRAMs' derate beyond the
constraints' 5% stays in the arcs. ``scripts/compare_liberty.tcl`` reads the
late view with ``read_liberty -max`` and the early view with ``-min``, and is
otherwise as strict as before. The views and the comparison's flat side now
rest on the same timing of the slices' netlists, so the comparison checks how
the models are written and read, with the wrapper's driver, loads and derates,
and no longer the slices' views, which are measured on their own below. From
the base top's sessions at SS (``make -f flow/top.mk top-views`` on the copy)::

    view timing: largest change of a setup value -3.1 ps at req_tag[7]
    view timing: largest change of a hold value +4.6 ps at req_tag[7]
    view arcs: 3835 clock-to-output arcs with the earliest arrival in .../srv6_encap_slow_early.lib, largest change -40.4 ps at axi_arready against the view session
    view arcs: 3835 clock-to-output arcs with the latest arrival in .../srv6_encap_slow.lib, largest change +6.9 ps at scan_out[3] against the view session
    view arcs: largest spread of latest and earliest arrival 40.4 ps at axi_arready (11.52 fF)

At FF the spread is 21.6 ps, and at TT 28.1 ps, both at ``axi_arready``. The
late change's top gives the same lines.

Results
~~~~~~~

Each entry is the group's largest difference, the model's slack less the flat
slack in ps, with its port. Before: the second clean build's ``make signoff``
reports. After: ``make -f flow/liberty_compare.mk liberty-compare`` on the base
copy and ``make -f eco/late_change.mk eco-liberty-compare`` on the late
change's copy, with the views written as above. After the mend no port of
either revision is beyond the limits, and both rules exit 0.

======  ===============  =======================  =====================  =======================  =====================
Corner  Group, check     base, before             base, after            late change, before      late change, after
======  ===============  =======================  =====================  =======================  =====================
SS      req setup        +5.2 req_ready[0]        +1.4 req_tag[20]       +5.2 req_ready[0]        +1.4 req_list[6]
SS      req hold         +15.8 req_ready[1]       +1.5 req_list[1]       +15.7 req_ready[1]       +1.5 req_tag[13]
SS      hdr setup        +8.2 hdr_data[298]       +1.4 hdr_data[3023]    +8.2 hdr_data[298]       +1.4 hdr_data[3023]
SS      hdr hold         +20.3 hdr_tag[31]        +0.8 hdr_count[15]     +20.3 hdr_tag[31]        +0.9 hdr_data[7]
SS      axi setup        +1.5 axi_wdata[5]        +1.5 axi_wdata[5]      +1.5 axi_wdata[5]        +1.5 axi_wdata[5]
SS      axi hold         +36.4 axi_wready         +1.6 axi_wdata[0]      +36.4 axi_wready         +1.6 axi_wdata[0]
SS      ctrl setup       +1.4 rst_n               +1.4 rst_n             +1.4 rst_n               +1.4 rst_n
SS      ctrl hold        +1.5 ctrl_phase          +1.5 ctrl_phase        +1.5 ctrl_phase          +1.5 ctrl_phase
FF      req hold         +6.9 req_ready[1]        +0.8 req_tag[32]       +6.9 req_ready[1]        +0.8 req_list[18]
FF      hdr hold         +8.8 hdr_last[1]         -0.5 hdr_data[3023]    +8.8 hdr_last[1]         -0.5 hdr_data[3023]
FF      axi hold         +20.3 axi_arready        +0.8 axi_wdata[11]     +20.3 axi_arready        +0.8 axi_wdata[11]
FF      ctrl hold        +0.8 ctrl_phase          +0.8 ctrl_phase        +0.8 ctrl_phase          +0.8 ctrl_phase
======  ===============  =======================  =====================  =======================  =====================

Before, 3,871 ports were beyond the limits at SS and 3,799 at FF in each
revision. The report lines of the base copy at SS::

    hdr_               setup      3752      512        0      0      +1.4  hdr_data[3023] (165.6, 167.0)
    hdr_               hold       3752      512        0      0      +0.8  hdr_count[15] (146.0, 146.8)
    axi_               hold        101       12        0      0      +1.6  axi_wdata[0] (190.8, 192.4)
    PASS liberty compare at slow: every port of every group on both sides, within the limits
    PASS liberty compare at fast: every port of every group on both sides, within the limits

``hdr_data[298]`` now reads +1.2 ps of setup and +0.5 ps of hold. The 1.4 to
1.6 ps left at SS were there before at ``rst_n`` and ``ctrl_phase``, whose
paths stay in the top, and were not traced further.

Bad input
~~~~~~~~~

The base copy's comparison was run again with the early view at SS spoiled:
both clock-to-output tables of ``axi_wready`` 20 ps later, which makes its hold
read better. ``make -f flow/liberty_compare.mk liberty-compare`` on that copy
exits 1::

    axi_               hold        101       12        0      1     +19.7  axi_wready (134.7, 154.4)
    FAIL liberty compare at slow: 1 ports beyond the limits
    PASS liberty compare at fast: every port of every group on both sides, within the limits

Slice views against the slice's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off reads one slice view a corner, which holds one arc for
early and late paths, so flat timing stays the check across the hierarchy.
``scripts/compare_slice_liberty.tcl`` times the routed slice at one corner on
its netlist and extraction and as one cell of its view in a wrapper, with the
slice's constraints on both sides (``constraints/encap_slice.func.sdc``, the
budgets counted from the clock's edge at ``clk``, which is driven by the top's
leaf buffer as in the slice's view session). It has no limit. It was run at SS
and FF on copies of the base top's slice netlist and extraction
(``build/srv6_encap/slice``) with ``build/encap_slice/views``, and of the late
change's slice (``build/eco/encap_slice``, ``final.v``, ``final.spef`` and
``views``). The largest differences over every functional port, the model's
slack less the flat slack in ps:

======  ==============  ====================  ====================
Corner  Ports, check    base slice            late change's slice
======  ==============  ====================  ====================
SS      inputs, setup   -1.7 inst_index[0]    -1.7 inst_data[62]
SS      inputs, hold    +3.3 inst_data[18]    +3.3 inst_data[18]
SS      outputs, setup  +5.6 hdr_data[120]    +5.6 hdr_data[120]
SS      outputs, hold   +15.4 hdr_tag[15]     +15.5 hdr_tag[15]
FF      inputs, hold    +2.8 inst_index[5]    +2.8 inst_index[5]
FF      outputs, hold   +5.9 hdr_last         +5.9 hdr_last
======  ==============  ====================  ====================

Every difference is optimistic but those of setup at the inputs. Hold at the
outputs reads better because each arc has one table. Setup at the outputs and
hold at the inputs read better in the direction that the slice's missing clock
wire gives, as traced above at ``hdr_data[298]``, but these ports were not
traced one by one.

``write_timing_model`` counts a driving cell on the clock port into every arc.
The slice's view session drives ``clk`` with the top's leaf buffer and sets the
net from ``clk`` to its loads to 0 ps, so that only the leaf buffer's edge
enters the view. To see whether its delay enters too, the SS view of the
release 1.2 clean build's slice was written again in a scratch folder from
constraints with no driver on ``clk`` and no net delay set, and compared value
by value with the flow's view, which that session reproduced byte for byte.
No arc or check value of the 599 pins differs by more than 1.4 ps (``req_tag[8]``
and ``hdr_tag[5]``), and the mean insertion delay reads 215.8 against
215.1 ps. The driver therefore adds no cell delay to the arcs. The FF and
typical views were not written this way.

Not checked in this section
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The typical views, early and late, which no comparison reads, and mode
  shift.
- The views in a tool other than OpenSTA, and a chip-level run with
  ``read_liberty -min`` and ``-max``.
- The whole ``make signoff``. The view and hand-off rules were run on the
  copies with ``make -o`` on their finished inputs, with two threads each.
- The early and late views' arcs at loads between the table's points, where
  the chip's tool interpolates as before.
