Speed grade read at 1.3 GHz
===========================

A faster speed grade would run ``clk_core`` at 1.3 GHz, 769.23 ps in place of
833.33 ps, and ``clk_ctrl`` at half of it, 1,538.46 ps. The routed layout of
the release 2.0 working build, with the scripts and constraints of commit
``7e64937``, was timed at that period with nothing else changed. The port
delays stay in picoseconds (330, 375 and 900 ps at the top, 370, 380, 425 and
600 ps in the slice), and so do the uncertainty and the 5% derates. Setup is timed at SS and hold at FF, with hold
at SS in the same session as setup, for the slice alone, for the top on the
slices' Liberty views, and flat across the hierarchy. No repair, sizing or
clock tree was run, so this is a read of the present layout, not a closure.

At 769.23 ps every level fails setup. The slice alone misses by 50.0 ps, the
top and flat timing by 98.3 ps, and flat timing has 267 failing endpoints with
-5,227.6 ps of TNS. Hold does not move at any level. Most of the loss follows
from the budgets. A path with a fixed external delay loses the whole 64.1 ps
of the shorter period, and an AXI path loses 128.2 ps, because its 900 ps are
fixed in a control period that shrinks twice as much. Inside the slice, two
classes fail on weak drive, not on wire: the expander's length select
(-17.4 ps flat) and the table clear into the dictionary's write data
(-22.1 ps flat).

How it was timed
----------------

``scripts/speed_grade_read.tcl`` writes a copy of the level's functional SDC
with the ``create_clock`` period of ``clk_core`` replaced, and fails unless it
replaced exactly one. ``clk_ctrl`` is generated from ``clk_core`` by edges, so
it follows at twice the period. The slice and the top are read in openroad as
sign-off reads them, one corner a session: the kit's libraries (and, for the
top, the slices' Liberty views of that corner), the routed database, its SPEF,
the SDC with propagated clocks, and the SPEF again. Flat timing is read in sta
as ``scripts/flat_timing.tcl`` reads it: both netlists, the top's reference
pins from ``build/srv6_encap/reports/port_reference_func_<corner>.tcl``, the
SRAMs' 10% derate and each slice copy's parasitics under its instance. Sign-off
reads its own copies of the kit's sequential libraries, which drop the
``when`` condition of the clock gates' ``CLK`` to ``GCLK`` arcs, and the
baselines below match it all the same. The script then finds every failing
endpoint, sorts it into a class, and reports the ten worst paths of each class
with their figures.

Each level ran at SS and FF at both periods, the slow corner first, and at TT
at 833.33 ps for the clock slew, fifteen runs with one thread each and at most
four at a time (12 s a slice run, 25 s a top run, 50 s a flat run)::

    SPEED_LEVEL=$level SPEED_CORNER=$corner SPEED_PERIOD=$period SPEED_OUT=build/speed_grade \
      openroad -no_init -threads 1 -exit scripts/speed_grade_read.tcl      # level slice and top
    SPEED_LEVEL=flat SPEED_CORNER=$corner SPEED_PERIOD=$period SPEED_OUT=build/speed_grade \
      sta -no_init -threads 1 -exit scripts/speed_grade_read.tcl

Each run writes ``summary.txt``, the worst paths of each class and check
(``setup_class_d.rpt`` and so on) and the SDC copy to
``$SPEED_OUT/<level>_<corner>_<period>/``. The figures below name their run by
that folder, for example ``flat_slow_769.23``.

.. list-table:: Path classes
   :header-rows: 1
   :widths: 8 46 46

   * - Class
     - Paths
     - Seen at
   * - a
     - into the probe result registers (``probe_hit``, ``probe_way``,
       ``probe_free``, ``probe_free_way``, ``probe_len``), from any start
     - slice, flat
   * - b
     - the install broadcast: from the slice's ``inst_`` inputs (slice), into
       the slices' ``inst_`` pins (top), through them (flat)
     - all levels
   * - c
     - from ``req_valid``, ``req_list`` and ``req_tag``
     - all levels
   * - d
     - into the cycle-5 registers (``block_5``, ``length_5``,
       ``u_expander.*``) and the beat registers (``hdr_*``)
     - slice, flat
   * - e
     - into the ``hdr_`` output ports
     - all levels
   * - f
     - from the AXI inputs and into the AXI outputs, on ``clk_ctrl``
     - top, flat
   * - g
     - into the ``ENA`` pin of every clock gate, the SRAM gates
       (``ICGx8DC``) and the register gates
     - all levels
   * - h
     - into every SRAM input pin but ``clk``
     - slice, flat

An endpoint counts once in each class whose paths fail there, and the class's
TNS is the sum of those endpoints' worst class slacks. Failing endpoints that
no class holds are listed by start and end group as "other". For a path, the
cells are those of the data path with the launching register or macro, the
logic depth counts the cells after the launch, and the wire share is the net
delay over the net and cell delay from the launching clock pin to the endpoint.
An input port's external delay and the outside driver's step are left out.
Hold cells are the hold repair's buffers (instances named ``hold``) and the
kit's ``HB`` delay cells.

Baseline against the sign-off figures
-------------------------------------

.. list-table:: Whole levels, setup at SS and hold at FF and SS (ps)
   :header-rows: 1
   :widths: 10 16 16 14 14 15 15

   * - Level
     - Setup, 833.33
     - Setup, 769.23
     - Failing, 769.23
     - TNS, 769.23
     - Hold FF, both
     - Hold SS, both
   * - slice
     - +14.1
     - -50.0
     - 109
     - -3,111.2
     - +0.3
     - +13.0
   * - top
     - +26.7
     - -98.3
     - 68
     - -3,311.4
     - +5.2
     - +22.2
   * - flat
     - +29.9
     - -98.3
     - 267
     - -5,227.6
     - +2.3
     - +19.4

The slice (+14.1 ps, ``inst_data[21]``) and the top (+26.7 ps,
``u_slice_7/inst_data[40]``) repeat their sign-off figures. Flat timing reads
+29.9 ps, not the +32.9 ps on record, and the difference is in
``scripts/flat_timing.tcl``. Its verdict takes the first path of
``find_timing_paths``, which gives one path for each path group, so it sees the
``clk_core`` group alone. The ``clk_ctrl`` path from ``axi_aresetn`` at
+29.9 ps is in that script's own report (``flat_final_func_slow.rpt`` of the
build) and in the top's sign-off run, but not in its verdict line. The script
was run again on the same inputs, with its outputs sent to another folder::

    FLAT_STAGE=final FLAT_MODE=func FLAT_CORNER=slow OUT=build/speed_grade/flat_timing_check_833.33 \
      TOP_NETLIST=build/srv6_encap/final.v TOP_SPEF=build/srv6_encap/final.spef \
      SLICE_NETLIST=build/srv6_encap/slice/encap_slice.v SLICE_SPEF=build/srv6_encap/slice/encap_slice.slow.spef \
      SDC_FILE=build/speed_grade/flat_slow_833.33/srv6_encap.func.sdc sta -no_init -threads 1 -exit scripts/flat_timing.tcl

    worst max slack of the flat design at slow: 32.9 ps, from rst_n to core_reset_early_n$_DFF_P_/D
    PASS flat timing at slow in mode func

At 769.23 ps the same script printed -31.2 ps at ``rst_n`` and FAIL, with
``tns max -5227.6``, the TNS of the tables below. A failure on ``clk_ctrl`` alone would pass its
verdict. The script is mended since (``runs/flat_timing_groups.rst``).

Results by class
----------------

Slacks are the worst of the class at SS, in ps, with the failing endpoints and
the TNS at 769.23 ps (runs ``<level>_slow_833.33`` and ``<level>_slow_769.23``).

.. list-table::
   :header-rows: 1
   :widths: 6 16 16 16 46

   * - Class
     - Slice, 833.33 / 769.23
     - Top, 833.33 / 769.23
     - Flat, 833.33 / 769.23
     - Failing at 769.23, TNS
   * - a
     - +79.4 / +15.3
     -
     - +85.9 / +21.8
     - none
   * - b
     - +14.1 / -50.0
     - +26.7 / -37.4
     - +33.0 / -31.1
     - slice 79 (-2,797.7), top 8 (-189.8), flat 7 (-142.4) in slices 4, 6
       and 7
   * - c
     - +213.2 / +149.1
     - +82.1 / +18.0
     - +84.4 / +20.3
     - none
   * - d
     - +46.5 / -17.6
     -
     - +46.7 / -17.4
     - slice 24 (-208.3), flat 184 (-1,630.5), 23 in every slice
   * - e
     - +165.5 / +101.4
     - +120.5 / +56.4
     - +115.1 / +51.0
     - none
   * - f
     -
     - +29.9 / -98.3
     - +29.9 / -98.3
     - top and flat 53 (-3,023.4), all reached from ``axi_aresetn``
   * - g
     - +65.0 / +0.9
     - +439.4 / +375.3
     - +72.6 / +8.5
     - none
   * - h
     - +34.5 / -29.6
     -
     - +42.0 / -22.1
     - slice 4 (-66.6), flat 16 (-333.2), 2 in every slice
   * - other
     - 
     - 
     - 
     - slice: ``rst_n`` -36.5 and ``stat_miss`` -2.1 (the slice's 600 ps
       north budget); top and flat: ``rst_n`` -31.2, ``ctrl_phase`` -26.8,
       5 counter bits ``header_count`` -11.6 (TNS -40.2)

Every class slack moves by exactly 64.1 ps, and the AXI class by 128.2 ps.
The slice alone reads class b 18.9 ps worse than flat timing (-50.0 against
-31.1 ps), because its 600 ps north budget is more than the column takes.
Flat timing also reads classes a, g and h 6.5 to 7.6 ps better than the slice
alone, and d 0.2 ps better. Alone, the slice's clock comes from the SDC's
driver on ``clk``, with 93.4 ps of slew at the root buffer, not from the top's
leaf buffer.

``rst_n`` and ``ctrl_phase`` keep the 416.67 ps that the top's SDC sets as
half of 833.33 ps. At half the new period, 384.62 ps, they would read +0.9 and
+5.3 ps; that figure is arithmetic, since the slack of such a path moves by the
change of its input delay, and was not run.

Worst paths
-----------

From ``flat_slow_769.23`` unless named, the data path only, in ps.

In class a, the compare starts at the probe key, not at the dictionary. The
macro's own paths into these registers have +90.2 ps (class r of the run)::

     3   11.2  145.4  124.7  740.2 ^ u_slice_0/key[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     7   18.2  149.3  111.9  852.1 ^ u_slice_0/place2169/Y (BUFx2_ASAP7_75t_R)
     1    0.7   17.5   98.3  950.4 v u_slice_0/_7934_/Y (XNOR2x2_ASAP7_75t_R)
     1    6.9   59.8   87.1 1229.4 v u_slice_0/_8004_/Y (OA33x2_ASAP7_75t_R)
                54.5    0.1 1265.4 ^ u_slice_0/probe_hit$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                              21.8   slack (MET)

Class b is the column to slice 7, nine ``BUFx6f`` repeaters, then two hold
buffers inside the slice::

     2    1.6   33.6   69.5  546.3 ^ gen_port[7].u_link.inst_data[40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   12.2   33.9  146.2 1122.5 v column_gen_port_7_u_link_inst_data_40_7/Y (BUFx6f_ASAP7_75t_L)
     1    3.8   13.8   41.7 1164.2 v column_gen_port_7_u_link_inst_data_40_8/Y (BUFx6f_ASAP7_75t_L)
     1    1.0   12.6   32.4 1196.6 v u_slice_7/hold3268/Y (BUFx2_ASAP7_75t_R)
     1    1.2   13.9   31.4 1228.0 v u_slice_7/input2464/Y (BUFx4_ASAP7_75t_L)
     1    1.1   12.9   31.2 1259.2 v u_slice_7/hold3269/Y (BUFx2_ASAP7_75t_R)
                             -31.1   slack (VIOLATED)

The slice alone (``slice_slow_769.23``) counts 600 ps outside and has three
hold buffers of 87.7 ps on the same input::

                      600.0  890.7 v input external delay
     1    4.7   32.6   15.7  906.3 v inst_data[21] (in)
     1    0.7    9.7   26.6  933.0 v hold3471/Y (BUFx3_ASAP7_75t_L)
     1    1.5   15.0   30.8  963.7 v hold3154/Y (BUFx2_ASAP7_75t_R)
     1    1.1   13.6   32.0  995.8 v input2443/Y (BUFx4_ASAP7_75t_L)
     1    0.9   12.1   30.5 1026.2 v hold3155/Y (BUFx2_ASAP7_75t_R)
                             -50.0   slack (VIOLATED)

In class c, eight of the ten cells after the port are hold cells, three in
the top and five in the slice::

                      330.0  874.8 v input external delay
     1    0.7   11.3   28.8  906.0 v hold6176/Y (BUFx2_ASAP7_75t_R)
     1    0.5   30.7  101.5 1007.5 v hold5527/Y (HB4xp67_ASAP7_75t_R)
     1    0.6   11.1   35.8 1043.2 v hold6177/Y (BUFx2_ASAP7_75t_R)
     1    0.7   12.9   29.9 1219.7 v u_slice_2/input2526/Y (BUFx4_ASAP7_75t_L)
     1    0.6   10.8   29.1 1248.8 v u_slice_2/hold3098/Y (BUFx2_ASAP7_75t_R)
                              20.3   slack (MET)

In class d, the length bit of the block steers every container field through
weak RVT buffers::

     2    1.7   34.1   68.2  717.3 v u_slice_0/length_5$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     8   10.8   67.8  126.2  899.5 v u_slice_0/place2117/Y (BUFx2_ASAP7_75t_R)
    29   27.7  216.2  129.2 1065.2 ^ u_slice_0/place1823/Y (BUFx2_ASAP7_75t_R)
    16   10.9  169.4   95.1 1227.1 ^ u_slice_0/_5434_/Y (AO21x1_ASAP7_75t_R)
     1    0.9   25.1   84.0 1311.1 ^ u_slice_0/_5464_/Y (OA222x2_ASAP7_75t_R)
                             -17.4   slack (VIOLATED)

Class e runs from a beat register to its port through the slice's and the
top's output buffers::

     3    9.2  122.7  113.3  713.8 ^ u_slice_0/hdr_count[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
                33.2    0.9  863.0 v hdr_count[2] (out)
                              51.0   slack (MET)

In class f, every failing endpoint is reached from ``axi_aresetn``, whose path
carries four ``HB4xp67`` hold cells, 383 ps of cell delay at SS
(``top_slow_769.23`` reads the same path). The first two are the port's only
load and the next cell's only load, so every path from ``axi_aresetn`` passes
them::

     1    0.9   37.5   85.4 1573.0 ^ hold6146/Y (HB4xp67_ASAP7_75t_R)
     1    0.8   36.5   90.5 1663.5 ^ hold5869/Y (HB4xp67_ASAP7_75t_R)
     5   12.8   49.9   47.8 1711.3 ^ input1138/Y (BUFx4_ASAP7_75t_L)
     1    0.6   32.6  106.7 2023.3 v hold6119/Y (HB4xp67_ASAP7_75t_R)
     1    0.6   32.0  104.2 2161.7 v hold6120/Y (HB4xp67_ASAP7_75t_R)
                             -98.3   slack (VIOLATED)

Class g is ``valid_3`` into the enable of slab bank 7's gate, whose own setup
is 85.3 ps::

     3   11.3  160.6  114.2  844.9 ^ u_slice_0/_6164_/Y (INVx1_ASAP7_75t_L)
                      -85.3 1133.8   library setup time
                               8.5   slack (MET)

Class h is the table clear into the dictionary's write data, a 256-bit
fan-out::

    30   41.1  138.7  127.3  902.7 ^ u_slice_0/place2376/Y (BUFx5_ASAP7_75t_R)
    42   54.1  149.5  127.3 1030.0 ^ u_slice_0/place2375/Y (BUFx6f_ASAP7_75t_R)
     1   16.8  210.2  174.4 1204.4 v u_slice_0/_7630_/Y (NOR2x1_ASAP7_75t_R)
               160.2   15.9 1220.3 v u_slice_0/u_dictionary.u_macro/wd_in[27] (fakeram7_64x256)
                      -50.0 1198.2   library setup time
                             -22.1   slack (VIOLATED)

Cells, depth and wire
---------------------

The worst path of each class at 769.23 ps, from flat timing, and the cells of
the ten worst endpoints' paths by threshold voltage (``flat_slow_769.23``).
No path holds an SLVT cell, and neither does either level's netlist. The
specification allows up to 25% of the cells of each level (section Cell
flavors), and the flow keeps them out with ``*_SL`` in its dont-use list.

.. list-table::
   :header-rows: 1
   :widths: 6 14 18 20 20 22

   * - Class
     - Depth
     - Hold cells
     - Net / cell delay, wire
     - Ten paths, L / R / SL
     - Launch
   * - a
     - 7, 1 buffer
     - none
     - 26.9 / 623.1 ps, 4%
     - 36 / 46 / 0
     - probe key register
   * - b
     - 13, all buffers
     - 2, 61.9 ps
     - 237.4 / 545.2 ps, 30%
     - 107 / 27 / 0
     - link register in the strip
   * - c
     - 10, all buffers
     - 8, 310.7 ps
     - 0.7 / 371.0 ps, 0%
     - 20 / 80 / 0
     - port
   * - d
     - 8, 4 buffers
     - none
     - 48.4 / 629.3 ps, 7%
     - 10 / 80 / 0
     - ``length_5``
   * - e
     - 4, all buffers
     - none
     - 4.9 / 257.5 ps, 2%
     - 30 / 16 / 0
     - beat register
   * - f
     - 10, 6 buffers
     - 4, 383.1 ps
     - 21.1 / 649.6 ps, 3%
     - 33 / 58 / 0
     - port (``axi_aresetn``)
   * - g
     - 5, 3 buffers
     - none
     - 58.5 / 448.3 ps, 12%
     - 30 / 30 / 0
     - ``valid_3``
   * - h
     - 5, 4 buffers
     - none
     - 74.4 / 541.9 ps, 12%
     - 10 / 52 / 0
     - ``u_install.clearing``

Only the column (b) spends much of its delay in wire, and every other class
0 to 15%. The failing paths inside the slice are mostly RVT cells on fan-outs
of 8 to 42, each with a cell of drive 1 or 2 on a large load (``BUFx2``,
``AO21x1``, ``NOR2x1``).

SRAM inputs and the clock lead
------------------------------

The SRAM clock pins lead the flops' mean by 71.7 ps (``u_slab_2``) to 82.2 ps
(``u_dictionary``) at SS, and 42.0 to 51.0 ps at FF, the final report's
figures (``slice_slow_769.23``, ``slice_fast_769.23``). Growing the lead by
some amount takes that amount from the setup of every SRAM input and of the
SRAM gates' enables, and gives it to the paths that the SRAMs launch.

.. list-table:: Worst setup at SRAM inputs at SS, slice alone (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin
     - 833.33
     - 769.23
     - Hold at FF
   * - ``u_dictionary`` ``wd_in``
     - +34.5
     - -29.6 (flat -22.1)
     - +15.1
   * - ``u_slab_3`` ``addr_in``
     - +78.5
     - +14.4
     - +110.9
   * - ``u_slab_1`` and ``u_slab_2`` ``addr_in``
     - +81.1
     - +17.0
     - +102.0
   * - ``u_slab_7`` ``ce_in``
     - +117.8
     - +53.7
     - +154.4
   * - SRAM gate enables
     - +65.0
     - +0.9 (flat +8.5)
     - +129.5
   * - paths launched by the SRAMs (class r)
     - +147.7
     - +83.6 (flat +90.2)
     - +117.2

At 833.33 ps the lead could grow by 34.5 ps before the clear path into the
dictionary fails, and by 65.0 ps with that path mended. At 769.23 ps it cannot
grow at all: the clear path already misses, and with it mended the slab 7
gate's enable leaves 0.9 ps (8.5 ps flat). Nor would more lead help at the new
period, since the SRAM-launched paths keep +83.6 ps and the worst compare path
starts at the key register. Cutting the dictionary's lead from 82.2 ps to the
60 ps that the tree stage requires would give its write data 22.2 ps, just the
flat miss. The lead is there for the SRAMs' input hold (specification, section
SRAM clocks), and the dictionary's write data keeps 15.1 ps of hold at FF,
which such a cut would reduce by about 13 ps (an estimate, scaled by the FF and
SS leads). So the lead is no fix for class h.

Hold at FF and the clock tree
-----------------------------

Hold is the same at both periods, to 0.1 ps, at every level and in every
class: +0.3 ps in the slice (the scan hop into ``u_expander.usids_5[176]``),
+5.2 ps at the top and +2.3 ps flat at FF, and +13.0, +22.2 and +19.4 ps at SS
(``*_fast_833.33`` against ``*_fast_769.23``). The clock tree is not timed
against the period, and its slews are the same in both runs.

.. list-table:: Worst clock slew (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - SS
     - TT
     - FF
   * - slice, register and SRAM clock pins
     - 39.9
     - 29.0
     - 24.5
   * - slice, other tree pins
     - 84.5 (``clkbuf_sram_group_33071/A``)
     - 74.6
     - 73.8
   * - top and flat, register clock pins
     - 41.1
     - 35.0
     - 32.9
   * - top and flat, other tree pins
     - 200.1 (``clkbuf_0_clk/A``)
     - 195.3
     - 196.4

The 200 ps sits on ``clknet_register_root``, the net from the east margin's
``clkbuf_column_25`` (BUFx12, 43 ps at its output) to the roots of the top's
register tree and link groups, about 185 um long, mostly M4, with 30 fF of
wire. The clock-pin figures at TT repeat the sign-off figures (29.0 and
35.0 ps against the 60 ps bar), which cover register clock pins only.

What each class needs
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Class
     - At 769.23 ps
     - Fix
   * - a
     - passes, +21.8 ps
     - none; sizing of the key's ``BUFx2_R`` fan-out if margin is wanted
   * - b
     - -31.1 ps in slices 4, 6 and 7
     - the slice's two hold buffers on the ``inst_`` pins (63.6 ps at SS on
       the worst path) are surplus in the block, where that path keeps
       376.7 ps of hold at FF and the class's worst hold is 97.9 ps. The
       slice alone needs them (20.1 ps at FF) because its SDC sets 0 ps of
       minimum delay on these inputs. A minimum delay from the column's own
       figure, with its reason, and an ECO that removes them would cover the
       miss by about 30 ps (estimate). Otherwise a clock lead on the link
       registers, or a register in the column, which costs an install cycle
       and no lookup latency
   * - c
     - passes, +20.3 ps
     - none; 310 ps of hold cells on the path leave room
   * - d
     - -17.4 ps, 23 endpoints in every slice
     - sizing and LVT: 17.4 ps of a 677.7 ps path of mostly RVT cells of
       drive 1 to 3. The spare seventh cycle (latency is 6 of the 7 allowed) could
       take a transit register instead, but sizing is the smaller change
   * - e
     - passes, +51.0 ps
     - none
   * - f
     - -98.3 ps, 53 endpoints
     - the 900 ps budget leaves 613 ps inside at 1,538.46 ps. The path's hold
       cells are the lever: hold on it is 236.7 ps at FF in mode func and
       171.6 ps in mode shift. The two beside the port are shared by all of
       ``axi_aresetn``'s loads, and ``control_reset_n`` keeps only 21.1 ps of
       hold in mode shift at FF, so only the branch cells (211 ps at SS) can
       go or shrink. A resizing of the hold cells that keeps mode shift's
       hold, or a register on ``axi_aresetn`` (a change to the reset timing
       that the specification would have to state). The budget itself is
       the specification's, 900 ps of a 1,667 ps period, and would have to
       be agreed again
   * - g
     - passes, +8.5 ps flat, +0.9 ps alone
     - sizing of ``valid_3``'s ``INVx1_L``; the margin is why the SRAM lead
       cannot grow
   * - h
     - -22.1 ps, the dictionary's ``wd_in[27]`` and ``wd_in[46]`` in every
       slice
     - sizing and placement of the clear's 256-bit buffer tree and its
       ``NOR2x1_R`` into the pin (174 ps, 210 ps of slew); not a clock lead,
       as above
   * - other
     - ``rst_n`` -31.2, ``ctrl_phase`` -26.8, counters -11.6 ps
     - the first two are budgets of half the old period, which pass at half
       the new one; the counters' carry needs sizing

What was not run and what this read cannot tell
-----------------------------------------------

- No repair, resizing, threshold-voltage swap, placement change or new clock
  tree was run. The fixes above are what the paths point to, not results, and
  every slack after a fix would have to be measured. The netlists were
  synthesized against 833 ps (``abc -D 833`` in ``flow/scripts/synth.tcl``),
  so a new grade would start from another netlist.
- Mode ``shift`` was not timed by the script, since its 10 ns period does not
  change. Only the hold of ``axi_aresetn``'s paths was read in that mode, by
  hand, at SS and FF on the top with the slices' views, in an OpenROAD session
  whose script is not kept (the top's shift SDC, ``test_mode`` left free as in
  flat timing, ``report_checks -from [get_ports axi_aresetn] -path_delay
  min``).
- TT was run at 833.33 ps for the clock slew and hold only.
- Only the base revision was read. The late change's ``probe_len`` path,
  +20.7 ps flat at 833.33 ps on record, would be near -43 ps by the same
  arithmetic; it was not run.
- The top's timing rests on the slices' Liberty views written at 833.33 ps.
  Their arcs do not depend on the period, but they leave the slice's insides
  out, which is why flat timing is the figure for classes a, d, g and h.
- The SRAMs have a typical view only with a 10% derate, so classes a, d, g, h
  and r are estimates. The kit has one extraction corner, and no coupling
  delay was timed.
- Power, the static drop and the slew, capacitance and fanout checks at the
  new period were not run. Dynamic power rises with the clock.
- No failing endpoint was left unclassified: every one is in a class or named
  under "other" above.
