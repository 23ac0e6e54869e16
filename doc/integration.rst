Integration notes
=================

``srv6_encap`` is delivered as a hardened block with its eight ``encap_slice``
partitions inside. It takes policy requests from the parser on its west edge,
sends 512-bit header beats to the deparser on its east edge, and is programmed
by the control fabric over AXI4-Lite on its south edge. The ports, formats,
registers and reset behaviour are defined in the interface specification,
section Top level ``srv6_encap``. These notes give what chip integration must
provide and what it receives.

Both revisions of the top are signed off. The delivered layout is the build of
commit 6375f1a from an empty build folder by ``make signoff`` with
``--record`` (run record Layout rules over the whole die). The figures below
come from that build's sign-off runs, or, where they say so, from an earlier
build named with its run record.

Outline and pins
----------------

The die is 195.75 by 864.00 um. The slices stand in one column in R0, with
``u_slice_0`` at the south end and the origin of slice ``i`` at x = 4.32 um and
y = 34.56 + 103.68 i um. Each slice is 97.20 um tall, so the channels between
them are 6.48 um. The top's own logic
fills the 33.48 um strip below the column. This outline has not changed since
the RTL freeze (specification, section Outline and RTL freeze).

Coordinates below are pin centres in um from the die's south-west corner. They
were read from the top's LEF view of the rebuilt top's second route, and the
current build's floorplan places every pin at the same position. Signal pins
sit on the die's edge and are 0.084 by 0.024 um on M4, 0.070 by 0.032 um on M6
and 0.024 by 0.084 um on M5. The north edge has no pins.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 48 16 24

   * - Edge
     - Pins, in order along the edge
     - Layer
     - Position
   * - West
     - for slice ``i``, south to north: ``req_list[9i]`` to ``req_list[9i+8]``,
       ``req_ready[i]``, ``req_tag[16i]`` to ``req_tag[16i+15]``,
       ``req_valid[i]`` (27 pins)
     - M4 and M6 in turn, starting on M4
     - 38.412 to 54.060 above the slice's origin
   * - East
     - for slice ``i``, south to north: ``hdr_count[3i]`` to
       ``hdr_count[3i+2]``, ``hdr_data[512i]`` to ``hdr_data[512i+511]``,
       ``hdr_last[i]``, ``hdr_tag[16i]`` to ``hdr_tag[16i+15]``,
       ``hdr_valid[i]`` (533 pins)
     - M4 and M6 in turn, starting on M4
     - 1.212 to 96.060 above the slice's origin
   * - East
     - ``clk``, 0.400 by 0.032 um (one M6 track), in the channel between
       slices 3 and 4
     - M6
     - y = 446.032
   * - South
     - the AXI ports, west to east by channel (read address, write address,
       write response, read data, write data), each channel's ports in name
       order and each bus from bit 0
     - M5
     - x = 39.180 to 49.836
   * - South
     - ``axi_aresetn``, ``ctrl_phase``, ``rst_n``, ``scan_en``, ``test_mode``
     - M5
     - x = 97.932 to 98.316
   * - South
     - ``scan_in[0]`` to ``scan_in[35]``, then ``scan_out[0]`` to
       ``scan_out[35]``
     - M5
     - x = 130.572 to 137.388
   * - Over the block
     - ``VDD`` and ``VSS`` (see Power)
     - M9
     - full height

Every side pin lies at the height and on the layer of the slice's own pin that
it connects to, so each slice's request and header pins span the same heights
within the slice. Bit numbers rise from south to north on the side edges and
from west to east on the south edge, where the pins are 0.096 um apart.

.. list-table:: Side pins by slice (y in um)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Slice
     - Origin
     - ``req_`` pins, west edge
     - ``hdr_`` pins, east edge
   * - 0
     - 34.56
     - 72.972 to 88.620
     - 35.772 to 130.620
   * - 1
     - 138.24
     - 176.652 to 192.300
     - 139.452 to 234.300
   * - 2
     - 241.92
     - 280.332 to 295.980
     - 243.132 to 337.980
   * - 3
     - 345.60
     - 384.012 to 399.660
     - 346.812 to 441.660
   * - 4
     - 449.28
     - 487.692 to 503.340
     - 450.492 to 545.340
   * - 5
     - 552.96
     - 591.372 to 607.020
     - 554.172 to 649.020
   * - 6
     - 656.64
     - 695.052 to 710.700
     - 657.852 to 752.700
   * - 7
     - 760.32
     - 798.732 to 814.380
     - 761.532 to 856.380

.. list-table:: AXI pins on the south edge (x in um)
   :header-rows: 1
   :widths: 30 50 20

   * - Channel
     - Pins, west to east
     - Position
   * - Read address
     - ``axi_araddr[11:0]``, ``axi_arprot[2:0]``, ``axi_arready``,
       ``axi_arvalid``
     - 39.180 to 40.716
   * - Write address
     - ``axi_awaddr[11:0]``, ``axi_awprot[2:0]``, ``axi_awready``,
       ``axi_awvalid``
     - 40.812 to 42.348
   * - Write response
     - ``axi_bready``, ``axi_bresp[1:0]``, ``axi_bvalid``
     - 42.444 to 42.732
   * - Read data
     - ``axi_rdata[31:0]``, ``axi_rready``, ``axi_rresp[1:0]``,
       ``axi_rvalid``
     - 42.828 to 46.188
   * - Write data
     - ``axi_wdata[31:0]``, ``axi_wready``, ``axi_wstrb[3:0]``,
       ``axi_wvalid``
     - 46.284 to 49.836

Ports and timing budgets
------------------------

Every budget is the part of the period outside the block, counted from the mean
arrival of the clock at the block's port registers (see Clocks). The budgets
assume the driver and load in the table.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 26 12 14 14 34

   * - Interface
     - Edge
     - Clock
     - Outside
     - Driver and load
   * - ``req_`` (parser), inputs and ``req_ready``
     - west
     - ``clk_core``
     - 330 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``hdr_`` (deparser)
     - east
     - ``clk_core``
     - 375 ps
     - 10 fF
   * - ``axi_``, with ``axi_aresetn``
     - south
     - ``clk_ctrl``
     - 900 ps
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - ``rst_n``, ``ctrl_phase``
     - south
     - ``clk_core``
     - 417 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``scan_in``, ``scan_out``
     - south
     - ``clk_shift``
     - 5 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``test_mode``, ``scan_en``
     - south
     - static
     -
     - held in each mode

The minimum delays are 0. The block's outputs change no earlier than the mean
clock arrival at its port registers, and the chip's inputs to the block must
not change earlier than that either. The AXI ports are timed against
``clk_ctrl``, so the fabric's registers must be clocked on the same core edges
as the block's control edges. In mode ``func`` the scan ports are not timed.

``clk_ctrl`` is made inside the block, so the Liberty views give the AXI ports
their setup, hold and clock-to-output arcs against ``clk``. A control edge is
the rising edge of ``clk`` one core edge after an edge that samples
``ctrl_phase`` at 1, which is every other core edge. Timed with the views, each
AXI port is a two-cycle path of ``clk`` (``set_multicycle_path -setup 2`` and
``-hold 1``) that starts and ends on control edges. The header of the hand-off
constraints says the same.

Clocks
------

``clk`` carries the core clock at 1.2 GHz and, in scan shift, the shift clock at
100 MHz. There is no other clock input and no asynchronous clock. ``clk``
enters the east edge at the column's middle, and the tree reaches every slice's
clock pin through the same length of wire and the same number of buffers, so
the port registers of all eight slices and of the top logic share one insertion
delay.

The block's port delays count from the mean clock arrival at its port
registers, not from the ``clk`` pin. The tree is built to a target insertion
delay from ``clk`` to those registers, and the parser's, deparser's and control
fabric's clocks must reach their own registers with the same insertion delay,
within the tolerance below. A chip clock that arrives later than the block's by
some amount takes that amount from the setup budget of the block's inputs and
adds it to the hold margin, and the reverse holds for the block's outputs. The
hand-off constraints name, for each port, the register whose clock pin gives
this reference in the routed block.

.. list-table:: Insertion delay
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Base revision
     - Late change
   * - Target insertion delay from ``clk`` to the ``clk_core`` port
       registers, SS, TT, FF
     - 591, 481, 416 ps
     - the base's (frozen tree)
   * - Target insertion delay to the ``clk_ctrl`` port registers, SS, TT, FF
     - 633, 513, 443 ps
     - the base's (frozen tree)
   * - Tolerance of the neighbouring clocks against the target
     - no earlier, up to 5 ps later
     - the base's
   * - Measured, ``clk_core`` port registers, SS, TT, FF
     - 590.6, 480.8, 416.3 ps
     - the same
   * - Measured, ``clk_ctrl`` port registers, SS, TT, FF
     - 633.3, 513.1, 442.9 ps
     - the same

The targets are the mean clock arrival at the port registers in the top's
sign-off run of this build, rounded to 1 ps. The hand-off constraints take them
from that run's report. The late change keeps the clock tree frozen, so its
targets are the base's.

The tolerance follows from the output hold margin at FF. A neighbouring clock
that is late eats into the hold margin of the block's outputs, and into the
setup margin of its inputs, whose smallest slack at SS is 32.4 ps. In the top's
sign-off run the smallest output hold slack at FF is 14.3 ps in mode func and
11.1 ps in mode shift, both at ``hdr_data[3963]``. Flat timing of the same
layout, with the slices' netlists and parasitics, reads 12.3 ps in mode func
and 14.9 ps in mode shift at that port. The smallest of the four figures is
11.1 ps, and 5 ps leaves 6.1 ps of it. A neighbouring clock that is early eats
into the hold margin of the inputs, whose smallest slack at FF is 17.4 ps at
``ctrl_phase``, so the requirement stays that it is not early. Flat timing
leaves at least 5.2 ps of hold on every path at FF, inside a slice.

Inside the slice, the routed tree takes 209.2 ps at SS, 155.3 ps at TT and
124.3 ps at FF from the slice's ``clk`` pin to the mean of its registers, as
the slice's views of this build give it. The slice's sign-off run reads 68.7 ps
of skew at SS, and 27.2 ps among its port registers. The insertion figures take
the edge of the top's leaf buffer at ``clk`` and leave out that buffer's delay,
as the slice's Liberty views do (``flow/scripts/slice_view_timing.tcl``).

Control clock and ``ctrl_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control clock is made inside the block from ``clk`` and ``ctrl_phase``,
which the chip's clock divider drives. ``ctrl_phase`` is a ``clk_core`` input
with the budget of the table above. Sampled at 1 at core edge ``n``, it makes
core edge ``n+1`` a control edge. The divider must therefore drive it at 1
during exactly the core cycle that ends one core edge before each edge of the
fabric's 600 MHz clock, and at 0 during the other cycles (interface
specification, section Clocks). The block's control edges then fall on the
fabric's own edges. ``ctrl_phase`` must toggle whenever ``clk`` runs, including
during both resets, because the control reset is counted in control cycles. In
scan shift the control clock's gate passes every edge of ``clk``, whatever
``ctrl_phase`` is.

Resets
------

Both resets are active low and synchronous, and either may be applied alone or
both together at any time. The specification derives their minimum lengths
from the registers and handshakes that each reset must clear (specification,
section Resets).

.. list-table:: Reset lengths
   :header-rows: 1
   :widths: 30 30 40

   * - Reset
     - Sampled by
     - Minimum length
   * - ``rst_n``
     - ``clk_core``
     - 8 core cycles
   * - ``axi_aresetn``
     - ``clk_ctrl``
     - 4 control cycles (8 core cycles)

At power-up, ``clk`` and ``ctrl_phase`` must run before either reset is
released, and both resets must be held for their minimum lengths counted on the
running clocks. The control clock is defined from the first core edge that
loads ``ctrl_phase`` into the block.

When ``rst_n`` rises, the slices clear their tables for 256 cycles with
``req_ready`` at 0. The top registers ``rst_n`` three times before each slice's
pin register, so ``req_ready`` is 1 from the 260th core edge after the first
edge that samples ``rst_n`` at 1, which is 217 ns. This count follows from the
RTL's register depths and the slice's count in the interface specification,
section Reset and table clearing, and the directed case ``ready_at_top_reset``
(``tests/directed``) shows it at the top's ports. ``probe_ready`` of all eight slices then passes the register
beside each slice's bus, the engine's ready register and the AXI slave's ready
register, so the first AXI transfer is accepted at the first control edge at or
after core edge 264, 4 or 5 core cycles after ``req_ready`` rises, depending on
the control clock's phase. A scan test leaves every table and register
in an arbitrary state, so functional use after a scan test must begin with
``rst_n``.

Scan
----

The block is full scan with 36 chains, on ``scan_in[35:0]`` and
``scan_out[35:0]``. Bits ``4i`` to ``4i+3`` are the chains of slice ``i``, and
bits 32 to 35 those of the top logic. In scan shift, ``scan_en`` and
``test_mode`` are 1 and ``clk`` runs at 100 MHz. In functional use both are 0.
``test_mode`` opens every clock gate, including the one that makes the control
clock, so every flop shifts on every edge of ``clk``. Capture runs at the shift
clock's rate with ``scan_en`` at 0 and ``test_mode`` at 1. Data inverts at each
flop along a chain, because the kit's scan flop has only an inverted output.

.. list-table:: Chain lengths
   :header-rows: 1
   :widths: 50 50

   * - Chains
     - Flops a chain
   * - 0 to 31, slices (``4i`` to ``4i+3`` in slice ``i``)
     - 410, 411, 410 and 411
   * - 32 to 35, top logic
     - 838, 838, 838 and 835

The lengths are those of the signed-off slice's build and of the top's current
build, as their scan steps stitched them. The longest chain takes 838 shift
cycles, 8.38 us at 100 MHz. The flow writes each level's chain order to
``scan_chains.txt`` in its build folder.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``, at 0.7 V nominal.
Its supply pins are the top's M9 straps, five for each rail, 1.8 um wide and
running the die's height. ``VSS`` straps are centred at x = 6.975, 46.975,
86.975, 126.975 and 166.975 um, and ``VDD`` straps 20 um east of each. Below M9
the top's grid has M8 straps 1.8 um wide with one of each rail every 10 um, M7
straps over the column every 20 um, and M1 and M2 rails, and it joins each
slice's M6 supply pins.

The chip feeds the block from bumps directly above these straps. The top's
static drop analysis takes the bump pattern below as its power sources, so the
chip must provide bumps of each rail at these positions, or a denser pattern on
the same straps.

.. list-table:: Bump pattern
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Rails and layer
     - one rail on each M9 strap, so 40 um between straps of one rail
   * - Pitch along a strap
     - 40 um, with ``VSS`` bumps 20 um north of the ``VDD`` rows
   * - ``VDD`` bump centres
     - y = 12 to 852 um in steps of 40 um, 22 on each strap, 110 in all
   * - ``VSS`` bump centres
     - y = 32 to 832 um in steps of 40 um, 21 on each strap, 105 in all
   * - Pad
     - 16 um, which the analysis feeds at five points 4 um apart along the
       strap

The pattern is generated by the top's power grid script from the placed grid
and stands as the power sources in the top's sign-off configuration.

Within the block the static drop is at most 3% of the supply, shared between
the levels because their drops add. The drop in the package and in the chip's
grid above the bumps comes on top of it.

.. list-table:: Drop budget
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - At 0.7 V
   * - Slice, from its M6 pins under the top's M7 straps
     - 1%
     - 7 mV
   * - Top, from the bumps to the slices' M6 pins and the strip's cells
     - 2%
     - 14 mV
   * - Block
     - 3%
     - 21 mV

The slice alone, fed where the top's M7 straps cross its M6 pins, signs off at
0.19% on ``VSS`` and 0.24% on ``VDD`` at the workload's power.

From release 2.0 each SRAM's clock stops in the cycles that do not access it,
so the workload no longer charges every macro the kit's 3.36 mW of a macro
clocked in every cycle, and the sign-off drop is no longer taken at the
specification's 3 mW per SRAM at full read rate. A drop run of our own
(``scripts/ir_full_rate.py`` in ``make signoff``) therefore clocks every SRAM in
every cycle, with the logic at the workload's activity, and is held to the same
shares. Chip integration should take the full-rate figures for the supply's
worst case and the workload figures for its typical load.

.. list-table:: Power figures
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Slice power at the workload
     - 14.6 mW, 21 mA at 0.7 V (42.8 mW at release 1.2)
   * - Slice power with every SRAM clocked in every cycle
     - 42.5 mW, 61 mA at 0.7 V, of which 37.0 mW in the 11 macros
   * - Block power at the workload
     - 127.4 mW, 182 mA at 0.7 V (352.3 mW at release 1.2), with each slice at
       the 14.6 mW of its own sign-off run
   * - Static IR drop, slice, workload and full rate
     - 0.19% and 0.24% on ``VSS``, 0.24% and 0.27% on ``VDD``, within 1%
   * - Static IR drop, top, workload and full rate
     - 1.53% on ``VSS`` and 1.58% on ``VDD`` at the workload, within 2%, and
       1.72% and 1.82% summed with the slice's. With every SRAM clocked in
       every cycle (350.3 mW) our own run reads 1.63% on ``VSS`` and 1.70% on
       ``VDD`` at the top, and 1.87% and 1.97% summed.

These figures are estimates, since the SRAMs have typical views only.

Revisions
---------

Both revisions, the base and the late change, are delivered. They differ only
inside the slices' dictionary compare, so integration sees the same block in
both. Software sees the difference in the dictionary's deduplication and in one
status bit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base
     - Late change
   * - Outline, pins, grid, bumps, clock tree, scan order, top logic
     - as above
     - the same, frozen
   * - Probe compare in the dictionary
     - all 64 bits of the entry
     - the length bit must agree, and block bits beyond a 32-bit block's
       length are ignored
   * - ``STATUS.length`` (bit 28)
     - always 0
     - 1 after an Install that hit a 48-bit entry
   * - A 32-bit block installed again with other bits beyond its length
     - takes a second way
     - hits the first entry
   * - Timing views
     - from the base's routed top
     - written again from the base's routed top with the late change's
       slice views, netlist, parasitics and GDS (the top's layout is not
       rebuilt)
   * - Status
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels

The RTL results of the late change are in the document Late change at the RTL,
model and bench level, section Results.

Hand-off views
--------------

``make -f flow/top.mk handoff HANDOFF_REVISION=base`` writes the base
revision's views to ``build/handoff/base/``, taken from the top's final
database. ``make -f eco/late_change.mk eco-handoff`` writes the late change's
to ``build/handoff/eco/`` in the same way, from the late change's top database
with the late change's slice views. ``make signoff`` writes both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``srv6_encap.gds``
     - the top with its slices
   * - ``srv6_encap.lef``
     - the top's abstract, with the signal pins above and the supply pins on
       M9. Every occupied layer, M1 to M9, is obstructed over the whole
       block, except within 0.3 um of each signal pin, where the block's own
       shapes are drawn, so that a router can reach the pin without touching
       them. The part of a pin's own wire inside that window is drawn as part
       of the pin
   * - ``srv6_encap_slow.lib``, ``srv6_encap_typical.lib``,
       ``srv6_encap_fast.lib``
     - the top's late timing model for SS, TT and FF (libraries
       ``srv6_encap_slow`` and so on). Each clock-to-output arc holds the
       latest arrival at its output, so the model bounds setup. Read with
       ``read_liberty -max``
   * - ``srv6_encap_slow_early.lib``, ``srv6_encap_typical_early.lib``,
       ``srv6_encap_fast_early.lib``
     - the top's early timing model for each corner (libraries
       ``srv6_encap_slow_early`` and so on), the same cell with the same pins,
       setup and hold values, but with each clock-to-output arc at the
       earliest arrival at its output, so the model bounds hold. Read with
       ``read_liberty -min``
   * - ``srv6_encap.v``
     - the top's final netlist, in which the slices are instances of
       ``encap_slice``
   * - ``srv6_encap.slow.spef``, ``srv6_encap.typical.spef``,
       ``srv6_encap.fast.spef``
     - the top's parasitics. The kit's extraction rules have one corner, so
       the three files are the same extraction under each corner's name
   * - ``srv6_encap.func.sdc``, ``srv6_encap.shift.sdc``
     - the constraints of each mode, written by the timer from the routed
       block with propagated clocks. Every port delay carries its reference
       register's clock pin, so the files need none of the project's own Tcl
   * - ``MANIFEST.txt``
     - the revision, the commit the views came from (marked when the checkout
       had uncommitted changes), and each file's size and SHA-256

Both models of a corner are written from the routed top at that corner alone,
timed with the slices' netlists and parasitics. The clock edge at ``clk`` is
the one that the constraints' driver gives, but no arc carries that driver's
delay. Every arc is against ``clk``. The setup and hold values carry the
block's 5% derates and start after the driver of each input. The delay arcs are
nominal but for the SRAMs' derate beyond 5%, take the chip's own derates and
carry no external load. Each corner's pair is read together, the late model
for setup and the early one for hold.

.. list-table:: Timing models by corner
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Late model, ``read_liberty -max``
     - Early model, ``read_liberty -min``
   * - SS
     - ``srv6_encap_slow.lib``
     - ``srv6_encap_slow_early.lib``
   * - TT
     - ``srv6_encap_typical.lib``
     - ``srv6_encap_typical_early.lib``
   * - FF
     - ``srv6_encap_fast.lib``
     - ``srv6_encap_fast_early.lib``

Our comparison reads them in OpenSTA with one corner loaded
(``scripts/compare_liberty.tcl``)::

    read_liberty -max srv6_encap_slow.lib
    read_liberty -min srv6_encap_slow_early.lib

With several corners defined, each pair takes its corner's ``-corner`` option.

A tool that takes one library for both checks must time setup with the late
model and hold with the early one in runs of their own. The late model alone
does not bound hold: its arcs are up to 38.8 ps later than the early model's
at SS, 26.4 ps at TT and 20.2 ps at FF, all at ``axi_arready``, in the clean
build of release 1.2 (run record Release 1.2 clean build).

Figures in the Liberty views that rest on the SRAMs' timing are estimates,
because the SRAMs have a typical view only and carry a 10% derate at every
corner.

Timed in a wrapper against the same external delays as flat timing of the
routed top with the slices as netlists and parasitics, the two models read
within 1.6 ps of flat timing at every port, for setup and hold at SS and hold at
FF, in both revisions (run record Top Liberty views against flat timing,
section Early and late views). The comparison's limits are 5 ps better and
25 ps worse than flat timing.

Open items
----------

- The typical models, early and late, were not compared with flat timing.
