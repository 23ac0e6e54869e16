Integration notes
=================

``srv6_encap`` is delivered as a hardened block with its eight ``encap_slice``
partitions inside. It takes policy requests from the parser on its west edge,
sends 512-bit header beats to the deparser on its east edge, and is programmed
by the control fabric over AXI4-Lite on its south edge. The ports, formats,
registers and reset behaviour are defined in the interface specification,
section Top level ``srv6_encap``. These notes give what chip integration must
provide and what it receives. Figures marked as not measured are filled in from
the signed-off layout.

Ports and timing budgets
------------------------

Every budget is the part of the period outside the block, counted from the mean
arrival of the clock at the block's port registers. The budgets assume the
driver and load in the table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 14 34

   * - Interface
     - Edge
     - Clock
     - Outside
     - Driver and load
   * - ``req_`` (parser)
     - west, beside each slice
     - ``clk_core``
     - 330 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``hdr_`` (deparser)
     - east, beside each slice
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
as the block's control edges.

Clocks
------

``clk`` carries the core clock at 1.2 GHz and, in scan shift, the shift clock at
100 MHz. There is no other clock input and no asynchronous clock. The control
clock is made inside the block from ``clk`` and ``ctrl_phase``, which the chip's
clock divider drives. ``ctrl_phase`` sampled at 1 at core edge ``n`` makes core
edge ``n+1`` a control edge, and the divider must keep the relation given in the
interface specification, section Clocks, so that the block's control edges fall
on the fabric's own edges. ``ctrl_phase`` must toggle whenever ``clk`` runs,
including during both resets.

.. list-table:: Insertion delay (targets not stated yet)
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Base revision
     - Late change
   * - Target insertion delay from ``clk`` to the port registers, SS
     - to be stated
     - to be stated
   * - Tolerance
     - to be stated
     - to be stated
   * - Target insertion delay, FF
     - to be stated
     - to be stated
   * - Measured, ``clk_core`` port registers, SS, TT, FF
     - 532.1, 430.8, 371.6 ps
     - not built
   * - Measured, ``clk_ctrl`` port registers, SS, TT, FF
     - 566.5, 457.0, 393.1 ps
     - not built

The measured figures are the mean clock arrival at the port registers in the
whole sign-off run of the rebuilt top's second route, which is not signed off
(``runs/srv6_encap_closure.rst``). The targets are stated once the top's
sign-off passes.

The parser's, deparser's and control fabric's clocks must reach their own
registers with the same insertion delay, within that tolerance. ``clk`` enters
the east edge at the column's middle, and the tree reaches every slice pin
through the same length of wire and the same number of buffers, so the port
registers of all eight slices and of the top logic share one insertion delay.
The late change keeps the clock tree frozen, so its figures are expected to equal
the base's.

Inside the slice, the routed tree takes 215.8 ps at SS, 162.5 ps at TT and
131.9 ps at FF from the slice's ``clk`` pin to the mean of its registers, with
65 ps of skew at SS and 24 ps among its port registers (slice sign-off run,
``runs/encap_slice_grid.rst``). These figures leave out the driver of ``clk``, as
the slice's Liberty views do.

Resets
------

Both resets are active low and synchronous. ``rst_n`` is sampled by the core
clock and must stay low for at least 8 core cycles. ``axi_aresetn`` is sampled
by the control clock and must stay low for at least 4 control cycles, which are
8 core cycles. Either reset may be applied alone, or both together, at any
time. The lengths and what each reset does are defined in the interface
specification, section Reset.

After ``rst_n`` rises, the slices clear their tables for 256 cycles with
``req_ready`` at 0, and requests and AXI transfers are taken about 260 cycles
after the rise (estimate until the RTL is measured). A scan test leaves every
table and register in an arbitrary state, so functional use after a scan test
must begin with ``rst_n``.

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

The longest chain takes 838 shift cycles, 8.38 us at 100 MHz. The flow writes
each level's chain order to ``scan_chains.txt`` in its build folder.

Power
-----

The block has one supply, ``VDD``, and its ground, ``VSS``, at 0.7 V nominal.
Its grid runs on M7, M8 and M9 over the slices' own M1 to M6 grids, and it is
fed from the chip's bumps above it. The static IR drop analysis takes a
regular bump pattern as its power sources, so the chip must provide bumps of
each rail at that pattern or denser. Within the block the drop is at most 3% of
the supply (21 mV at 0.7 V), 1% in each slice and 2% in the top. The drop in
the package and in the chip's grid above the bumps comes on top of that.

.. list-table:: Power (not measured yet)
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Bump pattern (pitch and pad size, per rail)
     - to be stated with the top's power configuration
   * - SRAM power in the analysis
     - 3 mW each, 264 mW for the 88 macros
   * - Block power at the workload
     - to be stated from sign-off
   * - Static IR drop, slice and top
     - to be stated from sign-off

Hand-off views
--------------

Both revisions, the base and the late change, are delivered. The Makefile
builds every view from the signed-off databases.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the top with its slices, one for each revision
   * - LEF
     - the top's abstract, with pins and the supply pins on M9. Every occupied
       layer is obstructed over the whole block, except within 0.3 um of each
       signal pin, where the block's own shapes are drawn, so that a router can
       reach the pin without touching them
   * - Liberty
     - the top's timing model for each sign-off corner (slow and fast), each
       written with that corner alone loaded and from an SDC without a driving
       cell on ``clk``, so that no arc carries the clock driver's delay
   * - Netlist
     - the final Verilog of the top and of the slice
   * - SPEF
     - parasitics of the top and of the slice, for each corner
   * - SDC
     - the constraints of each mode, ``func`` and ``shift``

Figures in the Liberty views that rest on the SRAMs' timing are estimates,
because the SRAMs have a typical view only and carry a 10% derate at every
corner.

Open items
----------

- The outline (die width and height) is not final. It is measured at the first
  placed top and fixed at RTL freeze.
- The RTL is not frozen, and the number of expander lanes, planned at 4, is
  chosen at the first synthesis.
- The insertion delay, its tolerance, the bump pattern, the chain lengths and
  the power figures above are not measured yet.
- No sign-off run has been made yet, so neither revision is signed off.
