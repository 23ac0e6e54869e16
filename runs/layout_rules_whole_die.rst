Layout rules over the whole die, and the zeroed lane of a two-lane beat
======================================================================

A build of commit 4131b80 from a clean checkout had a fault in the top's GDS
that sign-off did not report, and the slice's RTL had a fault that no test saw.
This record covers both, the tests that now show them, and the build that
followed.

Clock port on M6
----------------

The top's clock port was drawn 0.400 by 0.064 um on M6 at the east edge,
y = 446.032 um. The kit's rule M6.W.3 forbids a horizontal M6 shape whose
height is an even multiple of the minimum width of 32 nm, and 64 nm is twice
it. The kit's deck finds such a shape only when it is shorter than 641 nm, as
this port is, but sign-off runs the deck on a sample of 10 um windows: 348 of
the top's 1,740, and with the default draw it reported nothing at the port.

The port is now one M6 track high, 0.400 by 0.032 um, as the slice's ports and
the routed wires are (``flow/top_settings.tcl``). A taller port would need a
height from the technology's width table for M6 (32, 160, 288, 416 and 544 nm),
and nothing at the port needs more than a wire.

Gaps at short edges
-------------------

The kit's rules M1.S.1 to M1.S.5 hold for M2 and M3 too, and set the gap
between two facing edges by their lengths: 18 nm side to side, 25 nm from a
tip of up to 36 nm to a side, and 27 or 31 nm tip to tip. The kit's deck
measures each of these with the gap's shape dropped when it touches an edge of
another length class. Every gap between two tips touches the wires' sides at
its corners, so it is dropped. Drawn tips 16, 20, 26 and 30 nm apart on M2 and
on M3 gave no marker in the kit's deck.

Own decks
---------

Two KLayout decks of our own (``signoff/decks/``) run in every sign-off run of
both levels and both revisions, over the whole die, through the configuration's
``decks.own``:

- ``wire_widths.drc`` measures every M4 to M7 shape across its routing
  direction and marks an even multiple of the minimum width up to the maximum
  width (rules M4.W.3 to M7.W.3).
- ``short_edge_gaps.drc`` classes the edges of M2 and M3 by length and
  measures the five gaps above in projection.

The flow's stock ASAP7 ``gcd`` block, built here with the flow's own settings,
leaves a signal wire on M3 21 nm from the 34 nm edge of a supply grid's via pad
(the pads of the stacked arrays from the M2 rails up to the straps). It has 8
such gaps, and the slice has 1,456, each at a pad on a rail. The router's rules
give that gap 18 nm. Since a stock block has this class, the deck counts these
gaps in its log and does not judge them. It judges every other gap, pads
included. The count stands among the open items of the README.

.. list-table::
   :header-rows: 1

   * - Layout
     - Cross widths
     - Gaps judged
     - M3 gaps at grid via pads
   * - Stock ``gcd``
     - 0
     - 0
     - 8
   * - Slice, this build
     - 0
     - 0
     - 1,456
   * - Slice, late change
     - 0
     - 0
     - 1,470
   * - Top, this build
     - 0
     - 0
     - 12,037
   * - Top, late change
     - 0
     - 0
     - 12,149

Each deck was seen to fail on a planted fault in a copy of the slice's build
(``signoff/encap_slice.toml``, faults check)::

    pass drc_even_width_port caught by drc:own/wire_widths/M6.W.3: 1 of 'M6.W.3 : width across the routing direction is an even multiple of 32 nm' at (92.64, 93.91) in encap_slice
    pass drc_tip_gap caught by drc:own/short_edge_gaps/M3.S.4: 1 of 'M3.S.4 : tip to tip, both edges under 24 nm : 31 nm' at (0.31, 1.10) in encap_slice

Two lanes, second beat
----------------------

With two lanes, a header of three containers leaves container 2 in lane 0 of
its second beat. Lane 1 carries no container and must be zero (interface
specification, section Containers). A lane that also took its block when the
header had exactly ``SECOND`` containers put the block into lane 1. The
sign-off benches and mutants run the built design, which has four lanes, and
the directed cases of two lanes all had four containers, so every test passed.

The directed case ``two_lanes_three_containers`` installs a NEXT-C-SID list of
11 uSIDs behind a 48-bit block and checks both beats whole::

    PASS two_lanes_three_containers: t+6 valid 1 last 0 count 2 tag a5c3 containers 2001:db8:ab:100:101:102:103:104 | 2001:db8:ab:105:106:107:108:109 | :: | ::; t+7 valid 1 last 1 count 1 tag a5c3 containers 2001:db8:ab:10a:: | :: | :: | ::, as expected

On the faulty lane (``tests/faults/lane_block_past_count.patch``)::

    FAIL two_lanes_three_containers: t+7: saw valid 1 last 1 count 1 tag a5c3 containers 2001:db8:ab:10a:: | 2001:db8:ab:: | :: | ::, expected ... 2001:db8:ab:10a:: | :: | :: | ::

The slice's faults check plants that patch and runs ``tests/directed/run.sh``,
and CI runs the case on every landing.

Build
-----

The machine's build folder was empty, so ``SIGNOFF_FLAGS=--record make
signoff`` built both levels again. The slice's sources were those of commit
4131b80, and the clock port's change was in place before the top's floorplan.
The slice took 48 min and the top 149 min. The top's repair stage again moved
the port 6 column net off the M7 ``VSS`` strap in one round::

    repair route: 5 nets routed again and 16 free nets changed by the router, 5.8 min with 8 threads, 0 router violations
    repair check: 0 faults not in the routed top's check or against a supply net

In that first pass the top's sign-off failed its levels check (``encap_slice:
no run of its own has judged this GDS``), because a second sign-off run of the
slice, started by hand for the new gap deck, had emptied the slice's run folder
while the top read it. The pass was stopped, and ``make signoff`` was started
again on commit 6375f1a. It kept the built layouts and ran every sign-off run
and own check again.

.. list-table::
   :header-rows: 1

   * - Level
     - Revision
     - Sign-off
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Power (mW)
   * - Slice
     - base
     - SIGNOFF PASS, 29 checks
     - +18.4
     - +5.3
     - 14.6
   * - Slice
     - late change
     - SIGNOFF PASS, 28 checks
     - +0.015
     - +5.3
     - 14.7
   * - Top
     - base
     - SIGNOFF PASS, 30 checks
     - +23.1
     - +5.2
     - 127.4
   * - Top
     - late change
     - SIGNOFF PASS, 29 checks
     - +23.1
     - +5.2
     - 127.5

Every figure of ``runs/signoff.csv`` came out as in the build before, to its
last digit.

The kit's deck in sign-off also passed on the top with another draw of windows,
``--only drc --seed 1``. Which windows that draw holds was not read::

    PASS  drc          5 of 5 items passed, 3408 s
            note: the deck ran on 348 of the die's 1740 windows; --seed draws others

The second pass ended with ``signoff: 29 passed, 0 failed in 108 min``. The
own checks repeated the figures of the build before: flat timing at FF leaves
12.3 ps (mode func) and 14.9 ps (mode shift) at the outputs, and the summed
full-rate drop is 1.87% (VSS) and 1.97% (VDD).

Not checked
-----------

- M1 is drawn by the kit's cells, whose M1 sign-off already counts as a stock
  block's, so the gap deck leaves it out.
- The corner-to-corner rule M1.S.6 on M2 and M3, and the tip rules S.3 to S.5
  of M4 to M7, are measured only by the kit's deck in sign-off's windows. The
  latter are rules that stock blocks break.
- CI builds the slice through placement and streams no layout, so the two decks
  run only in ``make signoff``.
- The grid's via pads are found by shape (no taller than 36 nm, with two or
  more cuts on each side), not by net.
