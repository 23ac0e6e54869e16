Specification of the SRv6 encapsulation table
=============================================

The design
----------

The SRv6 encapsulation table, ``srv6_encap``, turns a policy request into the
encapsulation header of an SRv6 packet. A gateway router with 32 ports of
800GbE carries four of these blocks, one for each pipeline of eight ports.
Every port has its own slice partition, ``encap_slice`` (instances
``u_slice_0`` to ``u_slice_7``), and shared top logic installs lists and counts
events for all eight.

A request names a list by a 9-bit index and carries a 16-bit tag. The slice
reads the list's header word, which points at a locator block in a dictionary,
and the list's sixteen 16-bit uSIDs from its slab banks. It packs the block and
the uSIDs into up to four 128-bit containers (the destination address, then the
SRH segment list) and sends them east as one 512-bit beat with the container
count and the tag. Every slice takes one request and sends one header per core
cycle. The dictionary is replicated in every slice, so the lookups of different
ports never share a macro.

Software installs lists through an AXI4-Lite slave in the top. The install
engine hashes the block to a dictionary bucket, looks for the block there,
takes a free way when the block is new, writes the entry into every slice's copy
of the dictionary, and then commits the list to the target slice. Installs use
only the macro cycles that idle request slots leave free, so they never delay a
lookup.

What is seen at the ports and registers, with every field layout, is defined in
the interface specification. This document explains how the design meets it and
derives the sizes, budgets and margins of the implementation.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - Core clock ``clk_core``
     - 1.2 GHz, 833.33 ps
   * - Control clock ``clk_ctrl``
     - 600 MHz, divided synchronously from ``clk_core``
   * - Scan shift clock ``clk_shift``
     - 100 MHz, in mode ``shift`` only
   * - Slices
     - 8, each about 6,000 cells and 11 SRAMs (corrected from the first
       estimate of 24,000 after the first synthesis gave 5,930)
   * - Top logic
     - about 14,000 cells (estimate)
   * - Whole block
     - about 206,000 cells and 88 SRAMs as placed
   * - Throughput
     - one header per cycle per slice, 1.2 G headers/s
   * - Latency
     - 6 cycles from request to beat, the deparser allows 7
   * - Kit and corners
     - ASAP7, with setup at SS (0.63 V, 100 C) with 5% OCV and hold at SS
       and FF

The rate is set by the traffic. A minimum frame of 64 bytes with 20 bytes of
preamble and gap is 672 bits, so 800GbE carries at most 800e9 / 672 =
1.19 G packets per second. One request slot per cycle at 1.2 GHz covers that,
and even at full line rate with minimum frames at least 0.8% of the slots stay
idle, about one in 126. Those idle slots are the ones that installs use.

Lookup pipeline
---------------

A request is accepted at edge ``t`` when ``req_valid`` and ``req_ready`` are
both 1. In the table below, cycle ``n`` of that request is the core cycle that
ends at edge ``t+n``, and each stage's result is registered at the end of its
cycle. A macro read in cycle ``n`` has its address captured by the macro at
edge ``t+n`` and its data at the macro outputs in cycle ``n+1``.

.. list-table:: Slice pipeline
   :header-rows: 1
   :widths: 8 56 36

   * - Cycle
     - Work
     - Registered at the end of the cycle
   * - 0
     - request on the west pins
     - ``req_valid``, ``req_list``, ``req_tag`` in the west-edge registers
   * - 1
     - header macro ``H[L[0]]`` read at address ``L[8:1]``
     - address in the macro
   * - 2
     - header word at the macro outputs, dictionary address formed from its
       bucket field
     - header word, list index, tag
   * - 3
     - dictionary read at the bucket, slab group ``L[0]`` read at ``L[8:1]``,
       both in the same cycle
     - addresses in the macros
   * - 4
     - way select (one 64-bit entry of the 256-bit row), slab group select
       (256 of the 512 bits), container count, and for a probe the way compare
       and hit select
     - entry, uSIDs, count, flavor, tag
   * - 5
     - expander, in which ``LANES`` lanes each build one 128-bit container
     - beat register at the east edge
   * - 6
     - beat on the east pins, sampled by the deparser at edge ``t+6``
     - ``stat_`` registers, which leave the north edge in cycle 7

The latency is therefore 6 cycles for every list and every outcome, one under
the 7 that the deparser allows. The spare cycle is kept for a transit register
on the west to east path if the placed slice needs one. It is available only
with four lanes (see Expander lanes).

Every lookup reads one header macro, the dictionary and the four slab banks of
one group. Bank ``j`` of both groups sits in the same column of the floorplan,
so the group select in cycle 4 is a two-way choice made in that column's
channel, and only 256 bits of uSIDs travel east.

Cycle 4 holds the tightest macro path. The dictionary's view gives 218 ps from
clock to output, 240 ps with the 10% derate for a typical-only view, which
leaves 833 - 25 - 240 = 568 ps before the capturing register. After its setup
and the clock arrival difference at the macro, about 540 ps remain for the way
compare and hit select of a probe (estimate, typical-only SRAM view). The lookup
only selects a way there, which is far shorter.

The expander needs little logic. Each 16-bit field of a container comes from a
part of the block, from one of the few uSIDs that the flavor, block length and
container number place there, or is zero past the count. A lane is a shallow
multiplexer on each field, and the beat register takes its output directly.

Data layouts
------------

The header word, dictionary entry, slab words and container rules are defined
in the interface specification, section Data formats, and are not repeated
here. Three points of the layout matter for the implementation.

- The list index selects a header macro and a slab group by its low bit, and
  the address within them by bits 8 to 1. A header word uses 16 of the 32 bits
  of ``fakeram7_256x32``.
- A dictionary row is exactly the 256-bit word of ``fakeram7_64x256``. That
  macro has no write mask, so a way is written by reading the row, replacing
  the way and writing the row back (see Dictionary read-modify-write).
- The largest list, 16 uSIDs behind a 48-bit block with NEXT-C-SID packing,
  needs ceil(16 / 5) = 4 containers, which sets the beat at 512 bits. The other
  combinations need at most 3.

The SRAMs sit behind wrappers. The wrappers carry our own simulation models,
with plain writes, for RTL and netlist simulation, because the kit's fakeram
models OR each write into the old word and the dictionary's view has no model.
Re-installing a uSID 0x0001 as 0x0002 would otherwise read 0x0003.

Installs
--------

Install engine
~~~~~~~~~~~~~~

The install registers sit in the top on ``clk_ctrl`` and the engine on
``clk_core``. A start is registered on ``clk_ctrl``, and the engine copies every
install register at the next core edge, within the same control cycle. It then
runs one command at a time. For an Install it works through these
steps, whose exact rules are in the interface specification, section Commands.

1. It hashes the block to a bucket by the XOR fold of its 6-bit fields.
2. It sends ``PROBE`` to the target slice, which compares the four ways of the
   bucket with the key and returns hit, way, a free way or none.
3. On a miss with a free way it sends ``DICT_WRITE`` to all eight slices at
   once, each on its own install bus, and waits for all eight acknowledgements.
4. It sends ``STAGE_HEADER`` and four ``STAGE_SLAB`` commands to the target
   slice, then ``COMMIT``.
5. It writes the result into ``STATUS``.

Remove list stages a header of zero and commits it. Free way sends
``DICT_WRITE`` with an invalid entry to all eight slices. Software frees a way
only when no list uses it.

The engine waits for all eight acknowledgements in step 3 so that every replica
holds the entry before any later probe. Without that wait, an install of the
same block to port 3 right after one to port 5 could probe slice 3 before slice
3 has written the entry. The probe would miss and take another way, and the
replicas would then disagree on where the block is.

Freed-slot scheduling
~~~~~~~~~~~~~~~~~~~~~

A request slot is idle in cycle ``t`` when no request is accepted at edge
``t``. Nothing then reads the header macro in cycle ``t+1`` or the dictionary
and slabs in cycle ``t+3``, and the slice's install sequencer may use exactly
those macro cycles. It takes the first idle slot after a command arrives, as
follows.

.. list-table:: Macro cycles that each command takes from an idle slot ``t``
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Use
   * - ``PROBE``
     - dictionary read in ``t+3``, compare and hit select in ``t+4`` in the
       cycle-4 register, which no lookup uses in that slot
   * - ``DICT_WRITE``
     - dictionary read in ``t+3`` of one idle slot, row write in ``t'+3`` of a
       later idle slot ``t'``, at least two slots on so that the merged row is
       registered first
   * - ``STAGE_HEADER``, ``STAGE_SLAB``
     - no macro cycle, the words go into staging registers
   * - ``COMMIT``
     - header write in ``t+1`` and the four slab writes in ``t+3`` of the same
       idle slot

Since the sequencer only ever takes cycles that an idle slot has freed, a
lookup is never delayed and ``req_ready`` stays at 1 outside reset and table
clearing. The cost falls on the installs. In the target slice an install needs
four idle slots (probe, read, write and commit) and every other slice needs two.
At full line rate with minimum frames, with about one idle slot in 126, an
install then takes about 4 x 126 = 504 cycles, under half a microsecond, plus
the round trips below (estimate). A port that sends a request in every cycle
frees no slot, so an install to it, or any broadcast, waits. ``STATUS.busy``
then stays at 1 and AXI stays responsive.

Each command is a round trip over the north edge. The engine's command passes
the top's register beside the bus and the slice's pin register, and the
acknowledgement passes the slice's output register and the top's register on
the way back, so a command that completes at once costs about 5 cycles. With
every slot idle, an install takes about 10 cycles for the probe, 11 for the
broadcast, 25 for the five staging commands and 9 for the commit, about 55 core
cycles or 46 ns (estimate from the register stages of this plan, to be
replaced by the install run's figure).

Why a commit is atomic
~~~~~~~~~~~~~~~~~~~~~~

A lookup accepted in slot ``s`` reads the header in ``s+1`` and the slab words
in ``s+3``. A commit in idle slot ``t`` writes the header in ``t+1`` and the
slab words in ``t+3``. The lookup sees the new header exactly when
``s+1 > t+1`` and the new slab words exactly when ``s+3 > t+3``. Both
conditions are ``s > t``, so every lookup reads either the whole old list or the
whole new one.

As an example, take lookups of list 5 in slots 10 and 12 and a commit of list 5
in idle slot 11.

.. list-table:: Commit of list 5 in slot 11
   :header-rows: 1
   :widths: 25 25 25 25

   * - Slot
     - Header access
     - Slab access
     - Sees
   * - 10, lookup
     - read in 11
     - read in 13
     - old header, old slabs
   * - 11, commit
     - write in 12
     - write in 14
     -
   * - 12, lookup
     - read in 13
     - read in 15
     - new header, new slabs

No lookup can read the header before cycle 12 and the slabs after cycle 14,
since that would need ``s < 11`` and ``s > 11`` at once. The dictionary entry
that the new header points at was written, in every slice, before the commit
was sent, so the lookup in slot 12 finds it too.

Dictionary read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DICT_WRITE`` reads the row in one freed dictionary cycle, merges the new entry
into its way in a row register, and writes the row back in a later freed
dictionary cycle. Take a read from idle slot 40 (cycle 43) and a write from idle
slot 45 (cycle 48). Lookups in slots 41 to 44 read the row in cycles 44 to 47
and get the old row. Lookups from slot 46 on read it from cycle 49 and get the
new one.

Both rows give the same answer to every lookup that can reach this bucket. The
way being written is either free, which no committed header points at, or being
freed, which software does only when no list uses it. The other three ways are
copied unchanged. Nothing else writes the row between the read and the write,
because a slice has one command outstanding at a time and the engine runs one
command at a time. A core reset between the two abandons the write, and the
table clearing that follows rewrites every row.

Top logic
---------

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Unit
     - Function
     - Estimate
   * - AXI4-Lite slave
     - 32-bit data, 12-bit byte address, one read and one write in flight, on
       ``clk_ctrl``
     -
   * - Install registers and engine
     - registers on ``clk_ctrl``, engine on ``clk_core``, as above
     -
   * - Counters
     - headers, misses and containers per port, 64 bits each, on
       ``clk_core``, read through a low-word snapshot
     -
   * - North-edge registers
     - one register beside each ``inst_``, ``probe_``, ``stat_`` and ``rst_n``
       pin of every slice, 94 for each slice and 752 in all
     -
   * - Clock and reset
     - ``ctrl_phase`` register and clock gate for ``clk_ctrl``, reset
       registers
     -
   * - Total
     -
     - 14,000 cells

The AXI slave samples its inputs only with ``clk_ctrl`` registers and drives its
outputs only from ``clk_ctrl`` registers. An AXI input with 900 ps of input
delay could not reach a ``clk_core`` register at the core edge between two
control edges, and an output from a ``clk_core`` register could change between
the fabric's edges.

Clocking
--------

``clk_core`` enters on port ``clk`` with a period of 833.33 ps. ``clk_ctrl`` is
the output of an integrated clock gate on ``clk_core`` in the top's south
strip. The gate's enable is a register of the ``ctrl_phase`` input with no
reset.
``ctrl_phase`` sampled at 1 at core edge ``n`` makes core edge ``n+1`` a control
edge, and the interface specification, section Clocks, gives the relation that
the chip's divider must keep. The chip's divider drives ``ctrl_phase`` at 1 in
every other core cycle, so the gate passes every other core pulse, and
``clk_ctrl`` is defined on the gate's output as a generated clock with edges 1,
2 and 5 of ``clk_core``. Its period is 1,666.66 ps and it is high for 416.67 ps.
Because the enable register has no reset, neither reset moves or stops the
control clock, and the control edges stay aligned with the fabric's edges.

Every path between the two clocks is timed as a single-cycle ``clk_core`` path,
with no exception. A path from a core register to a control register can be
captured at the very next core edge, so it must meet one core period anyway,
and the reverse direction is the same. The design therefore has no clock domain
crossing, and no multicycle or false path between the clocks.

In mode ``shift``, ``test_mode`` holds the test enable of every clock gate at 1,
including the ``clk_ctrl`` gate, and ``clk`` carries ``clk_shift`` at 10 ns.
Every flop then shifts on every edge of ``clk``. Capture runs at the same rate
with ``scan_en`` at 0. Its paths are the functional ones at twelve times the
functional period, so capture is not a mode of its own.

Because the top's ``req_`` and ``hdr_`` registers sit inside the slices, the
top's tree must bring ``clk`` to all eight slices' clock pins within the port
register tolerance of each other. ``clk`` therefore enters the east edge at the
column's middle, in the channel between slices 3 and 4, and the tree to the
slices is built by our own script rather than by the tree builder. A spine of
``BUFx12`` LVT buffers runs up the east margin to the mean height of the eight
pins, where a binary tree begins. Each node of the tree lies at the mean height
of the pins that it serves, so the wire and the number of buffers from the port
are the same for every slice, and each leaf buffer sits in the channel just above
its slice's pin. A slice's pin is then 103.7 um times 3.5 from the root, about
360 um, against the 860 um that slice 7 would be from a south-edge port.

The top's own registers are clocked by a tree from the tree builder, hung on the
same root through two buffers down the margin, so that the spine is common to
the top's registers and the slices'. Its root is delayed by ``BUFx4`` stages
until the top's registers arrive with the slices' registers at SS, counting the
slice's own tree from its Liberty view's companion figure (the mean arrival at
its registers behind its pin, 215.8 ps at SS). The tree builder would put the
slices on a macro tree of its own and balance it coarsely, so their pins are
disconnected while it runs.

SRAM clocks
~~~~~~~~~~~

From release 2.0 every one of a slice's eleven SRAM macros has a clock gate of
its own, so that a macro is clocked only for an edge that accesses it. The gate
is the kit's ``ICGx8DC_ASAP7_75t_L`` behind the wrapper ``sram_clock_gate``.
Its enable is the macro's access condition for the edge that the gate passes,
formed from registers of the cycle that this edge ends, and its test enable is
``test_mode``. ``ce_in`` of each macro is driven as in release 1.2, so a macro
is accessed only when both agree. For the header macros and the dictionary the
two are the same signal. For the slab banks the clock enable is narrower than
``ce_in``, because it also depends on the header's count.

.. list-table:: SRAM clock enables
   :header-rows: 1
   :widths: 22 22 56

   * - Macro
     - Enable
     - Clock passed for the edge that ends
   * - Header ``Hk`` (k = 0, 1)
     - ``header_enable[k]``
     - cycle 1 of a lookup with ``list[0]`` = k, or a header commit or clear
       write to ``Hk``
   * - Dictionary D
     - ``dictionary_enable``
     - cycle 3 of a lookup, or a probe read, merge read, merge write or clear
       write
   * - Slab bank ``b`` (S0 to S7) of group ``g = b / 4``, with
       ``j = b mod 4``
     - ``slab_clock_enable[b]``
     - in a lookup's cycle 3 (``valid_3``), ``list_3[0]`` = g with
       ``usable_3`` and ``count_3 > 4j``, and in any other cycle a slab commit
       of group g (``install_write[g]``)

``usable_3`` is 1 when the header is valid, its count is at most 16 and its
flavor is 0 or 1, the same test that already sets ``usable_4``. A lookup of a
list with 5 uSIDs in group 1, for example, clocks S4 and S5 for its slab read.
S6, S7 and the whole of group 0 stay stopped. A header that is not usable, or
a count of 0, clocks no slab bank at all.

A bank that is not clocked keeps its last read word at its outputs, and the
group select in cycle 4 still takes all four words of the group. The lanes mask
every uSID at or beyond the count to zero (``usids_masked`` in the expander),
so an old word never reaches a beat, and that masking is what keeps the
function unchanged. The bench and its vectors are those of release 1.2. Its
lists hold nonzero words beyond their counts, so an old word that reached a
beat would fail it.

The gates take the place of release 1.2's per-macro clock buffers. Each sits
beside its macro's clock pin, outside the halo. A gate's own clock pin takes
5.7 fF, against 0.8 fF for the buffer that it replaces, and a lone trunk buffer
driving all eleven over the macro field gave them up to 240 ps of slew at SS.
The tree stage therefore puts a ``BUFx8`` between the trunk and each group of
gates within 30 um of each other (H0 and H1, D alone, and the four facing slab
pairs), and the trunk buffer (``BUFx12``) at the centre of the macro clock pins.
The gates' clock pins then see about 32 ps of slew. A gate alone drives its
macro's 25 fF clock pin, which is why it is the kit's strongest gate. ``ICGx8DC_ASAP7_75t_L`` gives about 40 ps of transition
into that load at SS, against the view's limit of 227 ps. The register gates'
``ICGx1_ASAP7_75t_R`` would give about 357 ps and 184 ps of delay, and since
every ``ICG`` cell is dont-use, no repair step can size a gate. The SRAM gates
are therefore instantiated as the strong cell in their own wrapper.

The SRAM clock pins must arrive before the flops. In release 1.2 the tree stage
climbed the trunk up the register tree until the SRAMs led the flops' mean clock
arrival by ``sram_clock_advance`` (60 ps) at SS, and it reached 68 ps. That lead
gives the SRAMs' inputs their 50 ps of hold, which ideal clocks miss by 10.7 ps
at FF. It also carries the one-cycle dedup compare after the dictionary, where
with the lead the late change's ``probe_len`` had 12.6 ps of setup slack at SS
and ``probe_hit`` 22.1 ps. With balanced clocks the late change, redone on the
new base with its tree frozen, would miss by about 40 to 50 ps at SS. The lead
is therefore kept behind the gates. Every macro clock pin, measured through its
gate, must be at least 60 ps before the flops' mean at SS. The tree stage
(``flow/scripts/cts.tcl``) reports each macro clock pin's arrival and lead at
every corner, at the tree stage and again on the final layout, and fails when a
pin is short of the lead at SS.

The gate (36 ps at SS) and the group buffer add about one buffer's delay more
to the macro path than release 1.2's single buffer did, so with the trunk hung
on the register tree's highest buffer the latest macro pin led by only 42.5 ps
at the tree stage. The trunk
therefore climbs one step further and hangs on the clock port's net, ahead of
the register tree's root. There the latest pin leads by 70.8 ps at the tree
stage, and by 71.7 ps on the final layout (``runs/encap_slice_sram_gating.rst``).
A stronger trunk (``BUFx16f``) gave 84.7 ps, but every extra picosecond of lead
is taken from the paths into the macros, and the install's clear path into the
dictionary's write data then missed setup by 103.6 ps at global route.

Each gate's enable is launched by the flops and captured at the gate's own
clock pin, which is the lead plus the gate's delay before the flops' mean. The
kit's gate also has 85 ps of setup on ``ENA`` at SS. The slab enables, which
decode the header's count, are the longest. They have 34.6 ps of setup slack at
SS at the tree stage and 65.0 ps on the final layout, so the plan's estimate of
about 250 ps was far too high, but they are not the slice's worst paths. Hold
on the enables has more than 120 ps at every corner. The gates' setup and hold
checks on ``ENA``, from the cell's Liberty view, are timed as clock gating
checks by the sign-off command in both modes at every corner, and the flow's
reports give them at SS, FF and TT.

In mode ``shift``, ``test_mode`` holds every SRAM gate open, as it does the
register gates and the ``clk_ctrl`` gate, so every macro sees each shift edge
as in release 1.2.

The late change is built again with the same patch on the release 2.0 base's
routed slice before that base is frozen, and ``probe_len`` and ``probe_hit``
must meet setup at SS there (see Late change).

Resets
------

Both resets are active low and synchronous, and both are pipelined. ``rst_n``
is sampled by ``clk_core`` and ``axi_aresetn`` by ``clk_ctrl``. What each reset
does alone and together is given in the interface specification, section
Reset. Here we derive the minimum lengths from the registers and handshakes
that each reset must clear. The register depths below are this plan's, and the
derivation must be confirmed against the RTL once it is written.

Core reset
~~~~~~~~~~

``rst_n`` passes four registers on its way to the slice logic. Let the port be
sampled low at core edges 0 to ``N-1``, for a length of ``N`` cycles.

.. list-table:: Core reset pipeline
   :header-rows: 1
   :widths: 10 50 40

   * - Stage
     - Register
     - Logic behind it held in reset at core edges
   * - 1
     - early register on ``rst_n``, in the south strip
     - 1 to ``N`` (the core's readiness as the AXI slave sees it)
   * - 2
     - core reset register
     - 2 to ``N+1`` (engine, counters, status result)
   * - 3
     - top-side slice register, one for each slice, beside the north-edge bus
     - 
   * - 4
     - slice pin register
     - 
   * - 5
     - slice logic, reset from the pin register's copy
     - 4 to ``N+3``

The slice logic is thus held in reset two edges after the top logic. Three
paths cross between them, and each sets a bound on ``N``.

- Commands to a slice pass two registers (the top-side register and the slice
  pin register), the same depth as the reset. The engine's last live edge is
  edge 1, so its last command reaches the slice logic at edge 4, which is
  already a reset edge. No command sent before the reset runs after it, for any
  ``N`` of 1 or more.
- Responses and events from a slice (``probe_ack``, ``probe_ready`` and the
  ``stat_`` outputs) leave from the slice's output registers and pass the
  top-side register. The slice logic's last live edge is edge 3, so a response
  or event registered then reaches the engine or the counters at edge 5. They
  must still be held in reset there, which needs ``N`` of at least 4. From
  edge 6 on the top then sees the slice's reset values, so at its first live
  edge the engine reads ``probe_ready`` at 0 and waits for the table clearing,
  and the counters start at zero.
- Every valid bit of the lookup pipeline and of the install sequencer has a
  reset, so one reset edge empties the slice. Data registers have no reset and
  are qualified by their valid bits. The output registers of ``hdr_`` are
  cleared with ``hdr_valid``, as the interface requires.

The control clock adds no bound. The AXI slave reads the core's readiness from
a core register, which stays low through the table clearing of 256 cycles, so a
control edge, which comes every other core edge, always sees it. Nothing on
``clk_ctrl`` samples ``rst_n`` itself.

The need is therefore 4 core cycles, and the specified minimum of 8 cycles is
twice that. The margin of 4 cycles covers a transit register added on every
north-edge net, in the reset and in both directions of the bus, if the placed
top needs one. Each such register delays the slice's reset and the response by
one cycle, and the need then rises to 6. The early register, which lets the
AXI slave see the core reset a cycle before the engine does, is already
counted above. Where the top-side response registers
carry a reset themselves, the need falls by one.

The tables are usable again about 260 cycles (217 ns) after ``rst_n`` rises.
The slice logic leaves reset four edges after the port, clears its header and
dictionary rows in 256 cycles, and then raises ``req_ready`` and
``probe_ready``. The AXI slave accepts again at the first control edge at or
after the 264th core edge, 4 or 5 core cycles after ``req_ready`` rises, once
``probe_ready`` of all eight slices has passed the register beside each
slice's bus, the engine's ready register and the slave's ready register.

Two cases at the start of a core reset need care. A lookup whose beat has not
reached the east register by edge 3 gives no beat, since the reset empties the
pipeline at edge 4. With fewer than four lanes, a header whose first beat is
due at edge 3 gives no beat either, since its second beat would be cut. The AXI slave's ready outputs are ``clk_ctrl`` registers. The
slave stops raising them as soon as the core reset reaches the top, but a ready
output that is already high completes its handshake at the next control edge.
That transfer is handled as one made just before the reset. A register write
lands in the install registers, which the core reset keeps, and a start is
abandoned with the reset like an install under way, which ``STATUS.emptied``
then shows.

Control reset
~~~~~~~~~~~~~

``axi_aresetn`` reaches two groups of registers. The AXI handshake registers
(the ready outputs, ``axi_bvalid``, ``axi_rvalid`` and the responses) take the
port itself, so they are 0 from the first control edge that samples the port
low, as the interface requires while the reset is applied. The rest of the
slave and the install registers are reset from a top register on ``clk_ctrl``,
one edge later. Let the port be sampled low at control edges 0 to ``M-1``.

.. list-table:: Control reset pipeline
   :header-rows: 1
   :widths: 45 20 35

   * - Registers
     - Reset from
     - Held in reset at control edges
   * - AXI handshake registers
     - the port
     - 0 to ``M-1``
   * - top register on ``axi_aresetn``
     - the port
     - (samples the port)
   * - the slave's register file and the install registers
     - the top register
     - 1 to ``M``

The fabric, reset by the same signal, leaves reset at edge ``M`` and must then
see no response left over from before. The handshake registers are clear from
edge 0 on, so that holds for any ``M`` of 1 or more. The install registers
leave reset one edge after the handshake, at edge ``M+1``. The slave raises a
ready output only in the cycle after it sees the matching valid, so no transfer
can complete before edge ``M+1``, and one control cycle of reset would do. We
count 2, so that the install registers are cleared while the handshake is still
held off even without that cycle. The engine is not reset and needs nothing. A
start accepted before the reset is copied into the engine at the next core
edge, before the reset reaches the install registers, so the install completes.
``STATUS.busy`` is read from the engine itself.

The need is therefore 2 control cycles, and the specified minimum of 4 control
cycles (8 core cycles) is twice that. The control reset is counted in control
cycles, so ``ctrl_phase`` must keep toggling while it is applied.

A transfer may start in the first control cycle after the reset ends. The slave
sees its valid one edge later, raises ready, and completes the handshake in the
cycle after, which AXI4-Lite allows since the master holds its valid until the
handshake.

Scan
----

Every flop is a scan flop, and the design is full scan. ASAP7's scan flop has
only an inverted output, so the data inverts at each flop along a chain, and
the shift simulation expects that. Scan flops have no asynchronous reset, which
suits the synchronous resets here, and ``scan_en`` selects the scan path over
the reset during shift.

Each slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, and the
top logic has four. The top brings all 36 chains to its ports, slice ``i`` on
bits ``4i`` to ``4i+3`` and the top logic on bits 32 to 35. The chains of a
level are balanced in length when they are stitched, and the lengths are
recorded in ``runs/`` at the first scan insertion. The slices' chains run from
the south edge over the column to each slice's north edge without a register in
the top. At the shift period of 10 ns the 430 ps of the longest net is no
concern.

Clock gates are instantiated in the RTL behind a ``clock_gate`` wrapper, on the
wide registers (slab data, expander and beat, install staging). Each gate's test
enable is ``test_mode``, so in every test mode every gated register is clocked.
The SRAM clock gates take ``test_mode`` in the same way (see SRAM clocks).

A scan test leaves the tables, the counters and every register in an arbitrary
state, so functional operation after a scan test starts with a core reset. The
``ctrl_phase`` register has no reset and takes its value from ``ctrl_phase`` at
the first functional edge.

Floorplan
---------

Slice
~~~~~

The slice's macros take 7,876 um2, from the sizes in their LEF views.

.. list-table:: Slice macros
   :header-rows: 1
   :widths: 30 15 25 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram7_256x32`` (H0, H1)
     - 2
     - 8.36 x 42.0
     - 702.2
   * - ``fakeram7_64x256`` (D)
     - 1
     - 33.25 x 46.8
     - 1,556.1
   * - ``fakeram_256x64`` (S0 to S7)
     - 8
     - 16.72 x 42.0
     - 5,617.9
   * - Total
     - 11
     -
     - 7,876.3

The first estimate of 24,000 cells a slice was corrected to about 6,000 after
the first synthesis (5,930 cells, 847 um2). The sizing below is the first
estimate's, with 3,000 um2 of placed standard cells (24,000 cells at about
0.125 um2 each). The outline at RTL freeze was measured on the placed slice
instead (Outline at RTL freeze). A core at 52%
utilization is (7,876 + 3,000) / 0.52 = 20,900 um2. At a ratio of about 2:1
that is about 205 by 102 um. Standard cells then fill only about 23% of the
13,000 um2 left between the macros, which leaves room for the low placement
density beside the dictionary that the late change needs.

.. list-table:: Slice regions
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Content
   * - North edge
     - ``inst_``, ``probe_``, ``stat_``, ``scan_``, ``test_mode``, ``rst_n``
       and ``clk`` pins, 105 in all, with their registers beside them
   * - West strip
     - ``req_`` pins, request registers, header address and ``req_ready``
   * - West macro column
     - D on the north edge, H0 and H1 below it on the south edge, facing each
       other across a channel
   * - Slab field
     - S0 to S3 on the north edge and S4 to S7 on the south edge, in mirrored
       pairs whose pin edges share a channel, with bank ``j`` of both groups in
       the same column
   * - Central band
     - the west to east datapath between the macro rows, and over the macros on
       M5 and M6
   * - East region
     - expander, beat registers and the 533 ``hdr_`` pins

The fakeram views have all their pins on one edge, on M4, and obstruct M1 to
M4. Macros sit flush with the core edges and are placed only in R0 or MY, so
that each pin edge faces a channel. D faces east, and the dictionary's compare
logic and the way select sit in the channel beside its pins. The west column is
46.8 + 42.0 = 88.8 um tall, which leaves 13.2 um between D and the header
macros. The two slab rows are 2 x 42.0 = 84 um tall, which leaves an 18 um
central band. Across the slice the macros take 33.25 + 4 x 16.72 = 100.1 um,
so 104.9 um of width remain for the west strip, the channels and the east
region. Channel widths are set by global routing, with no overflow and no gcell
between macros above 90% usage.

The pins fit their edges. The east edge carries 533 pins on 102 um, one every
0.19 um, which is one in four M4 tracks at the 48 nm pitch. The north edge
carries 105 pins on 205 um and the west edge 27 on 102 um.

Signals use M1 to M6. The slice's grid is described under Power.

Top
~~~

The top stacks the eight slices in one column, all in R0, with ``u_slice_0`` at
the south end and plain channels of 12 um at most between them. The column is
8 x 102 + 7 x 12 = 900 um tall. The top's own logic is in a south strip with the
AXI, scan, clock, reset and ``ctrl_phase`` pins. At about 14,000 cells, or
1,750 um2 at the slice's cell size, and the slice's 52% density, the strip is
about 17 um tall across the column's 205 um width (estimate). The ``req_`` and
``hdr_`` ports of the top sit beside each slice's own pins on the west and east
edges.

Nets from the south strip to the slices' north edges run on M7 over the slices,
with repeaters only in the channels and the south strip. Over ``u_slice_0``, M7
carries the nets of the seven slices beyond it, about 7 x 105 = 735 nets,
against about 3,200 tracks across 205 um at the 64 nm pitch, so under a quarter
of the tracks besides the straps. The channels hold only routing, repeaters,
taps and the grid. Taps in rows under 14 um are placed by our own script,
because the stock tap placement leaves such rows out.

A net to the north edge of ``u_slice_7`` is about 900 um long and takes about
430 ps at SS with LVT repeaters (530 ps with RVT). That is more than half the
period, so every ``inst_``, ``probe_``, ``stat_`` and ``rst_n`` pin has a
register beside it on both sides, and the net between the two registers has a
cycle to itself. Each slice gives these ports 600 ps outside its edge in its own
port budgets. Inside the slice that leaves 833 - 600 - 25 = 208 ps from the pin
to its register, or from the register to the pin, which is a short wire and a
buffer. The top keeps 600 - 430 = 170 ps for the launching register's clock to
output delay and for the clock arrival difference between the two levels. The
column's repeaters and clock buffers are LVT.

Signals use up to M7. The grid uses M7, M8 and M9 (see Power).

Outline and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The outline below is the measured one, and the RTL is frozen with it. The
specification's limits are kept apart and locked, so the outline stands here and
in the floorplan scripts, which derive it from the settings.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Slice
     - Top
   * - Die width (um)
     - 184.95
     - 195.75
   * - Die height (um)
     - 97.20
     - 864.00
   * - Core (um)
     - 182.79 by 95.04
     - 193.59 by 861.84
   * - Utilization (%)
     - 52.9 (cells, taps and macros over the core)
     - 40 in the south strip at placement
   * - RTL freeze (revision)
     - 9dfa125
     - 9dfa125

Up to release 1.2 the RTL did not change after revision 9dfa125, and changes
went through the late-change procedure (see Late change). Release 2.0 changes
the slice's RTL to gate the SRAM clocks (see SRAM clocks) and keeps this
outline, the pins, the macro placement, the pipeline and the top. It is a new
base revision, and the late change is built again on it.

Port budgets and timing reference
---------------------------------

Port delays count from the mean arrival of the clock at the port registers,
not from the ``clk`` pin, as the interface specification says in section Port
timing reference. In the SDC the delays are set against ``at_mean_arrival`` of
the clock, which gives the clock alone before the tree is built and adds the
reference pin after it. The tree is built to a target insertion delay from
``clk`` to those registers. The target and its tolerance are taken from the
signed-off layout and stated in the integration notes, where the chip's parser,
deparser and control fabric read them.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Clock
     - Outside
     - Inside, after 25 ps
     - Level
   * - ``req_`` (the parser abuts)
     - ``clk_core``
     - 330 ps
     - 478 ps
     - top
   * - ``hdr_`` (the deparser is across a channel)
     - ``clk_core``
     - 375 ps
     - 433 ps
     - top
   * - ``axi_``, including ``axi_aresetn``
     - ``clk_ctrl``
     - 900 ps
     - 742 ps
     - top
   * - other ports (``rst_n``, ``ctrl_phase``)
     - ``clk_core``
     - 417 ps
     - 392 ps
     - top
   * - ``scan_in``, ``scan_out``
     - ``clk_shift``
     - 5 ns
     - 4.98 ns
     - top
   * - ``inst_``, ``probe_``, ``stat_``, ``rst_n``
     - ``clk_core``
     - 600 ps
     - 208 ps
     - slice

The minimum delays are 0 and the uncertainty is 25 ps for setup and 8 ps for
hold, on every clock and in every mode. ``test_mode`` and ``scan_en`` are held
by case analysis in each mode. The slice's ``req_`` and ``hdr_`` budgets are the
top's, plus an allowance for the top's short wire between the slice pin and the
top port. The slice's own configuration carries them.

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and hold at SS and FF. The
SRAMs have a typical view only and carry a 10% derate, so every figure in this
document that rests on an SRAM's timing is an estimate. The top is timed with
the slices' Liberty views, which leave out the paths inside a slice, so the
project's own flat timing across the hierarchy checks the paths that cross a
slice's edge.

The slices' views read hold at their inputs better than flat timing does. On the
third build of the top, flat timing found -16.3 ps of hold at SS from
``req_tag[14]`` into slice 0, where sign-off with the views found +5.8 ps, so
the views read 22 ps better there. Flat hold also missed by 7.5 ps at FF. The
top's hold repair therefore keeps a margin of 30 ps at every slice input, as a
hold uncertainty of 38 ps on the slices' clock pins in place of the SDC's 8 ps,
in both modes. That is the largest difference found, with 8 ps to spare. The
slice itself is not changed. Setup at the request inputs had 195 ps to spare at
SS, so the delay that the margin adds costs no setup.

Most of that difference lay in the views. They were written with setup and hold
values that left out the slice's derates, and with an ideal edge at ``clk``.
The views now carry the derates and the edge of the top's leaf buffer, and on
the clean build's routed top they read hold from ``req_valid[5]`` at SS as
+0.5 ps, against -2.5 ps in flat timing (+19.2 ps before). The margin stays,
and the repair after the tree now runs in mode func at SS as well as at FF,
since the slices' own trees are 87 ps longer at SS.

Power
-----

The specification's goals for power on the workload are 28.0 mW for a slice
and 235.0 mW for the top. At release 1.2 a slice drew 42.8 mW there, and
37.1 mW of it (53 mA at 0.7 V) was in its eleven SRAMs, so the block's 88
macros drew about 297 mW. The kit's SRAM views charge 3.23 mW of internal power
to a macro's clock pin when it is clocked in every cycle, whatever ``ce_in``
says, and 0.13 mW of leakage. Eleven macros clocked in every cycle thus account
for 11 x 3.36 = 37.0 mW, nearly all of the SRAMs' share. Holding ``ce_in`` low
saves nothing in the analysis, and in silicon it would save only the array's
share. Release 2.0 therefore stops the clock of every macro that an edge does
not access (see SRAM clocks). A macro whose clock is stopped in a fraction
``f`` of the cycles saves ``f`` x 3.23 mW.

The workload sends a request in every cycle, on lists with counts of 0 to 16
in equal shares. Every lookup clocks one header macro, the dictionary and, for
a usable header with ``N`` uSIDs, ceil(N/4) slab banks of one group. Over the
17 counts, ceil(N/4) is 0 once and 1, 2, 3 and 4 four times each, so a lookup
clocks 4 x (1 + 2 + 3 + 4) / 17 = 40 / 17 = 2.35 banks on average.

.. list-table:: Macro clocks saved on the workload
   :header-rows: 1
   :widths: 34 22 22 22

   * - Gating
     - Clocked macros a cycle, release 1.2
     - Clocked macros a cycle, release 2.0
     - Saved
   * - Header macros, by ``list[0]``
     - 2
     - 1
     - 3.2 mW
   * - Dictionary
     - 1
     - 1
     - none
   * - Slab banks, by group
     - 8
     - 4
     - 12.9 mW
   * - Slab banks, by count
     - 4
     - 2.35
     - 5.3 mW
   * - Total
     - 11
     - 4.35
     - 21.4 mW

The savings leave 42.8 - 21.4 = 21.4 mW a slice. We round this up to about
22 mW for the eleven gates' own clock power and their enable decode. The top's
own logic drew 352.3 - 8 x 42.8 = 9.9 mW at release 1.2, so the top comes to
about 8 x 22 + 9.9 = 186 mW. The goals then leave about 6 mW a slice and about
49 mW for the top. These figures are estimates, because the SRAMs have a
typical view only. The measured figures are the sign-off command's power at
each level, from the workload run's activity.

.. list-table:: Power on the workload
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Release 1.2
     - Release 2.0, plan
     - Release 2.0, measured
     - Goal
   * - Slice
     - 42.8 mW
     - about 22 mW
     - 14.7 mW
     - 28.0 mW
   * - Top
     - 352.3 mW
     - about 186 mW
     - in the integration notes (Power)
     - 235.0 mW

The slice's figure comes from its sign-off run of release 2.0 in ``make
signoff`` (``runs/release_2_0_build.rst``), on the whole workload run with no
window. The top's figure from the same build stands in the integration notes
with the supply current. They fall below the plan because the workload run is not a lookup in
every cycle of uniform counts. Its activity clocks the dictionary in 72% of the
cycles, a header macro in 79%, and 0.86 slab banks a cycle on average, 1.2 for
each dictionary read, since the run also installs its lists and looks up lists
that are empty or not installed. The slice's power by macro kind, from the
sign-off runs' per-instance power, is:

.. list-table:: Slice power on the workload by kind
   :header-rows: 1
   :widths: 40 20 20 20

   * - Kind
     - Release 1.2
     - Release 2.0
     - Saved
   * - Header macros (2)
     - 6.72 mW
     - 2.82 mW
     - 3.90 mW
   * - Dictionary (1)
     - 3.41 mW
     - 2.51 mW
     - 0.90 mW
   * - Slab banks (8)
     - 26.99 mW
     - 3.89 mW
     - 23.10 mW
   * - SRAM clock gates (11)
     - none
     - 0.06 mW
     - -0.06 mW
   * - Other cells
     - 5.64 mW
     - 5.38 mW
     - 0.26 mW
   * - Total
     - 42.77 mW
     - 14.66 mW
     - 28.11 mW

The breakdown is made by ``scripts/power_by_macro.py`` from each run's
``power/instances.tsv``.

Static IR drop
~~~~~~~~~~~~~~

The static IR drop is at most 3% of the supply, shared as 1% within the slice
and 2% at the top, because the drops of the levels add. At the analysis supply
of 0.7 V that is 7 mV for the slice, 14 mV for the top and 21 mV in all.

The specification takes 3 mW for each SRAM at full read rate for the drop
analysis. Up to release 1.2 the workload clocked every macro in every cycle,
and the views' 3.36 mW a macro covered that figure, so the analysis added no
power to them. With gating the workload charges a header macro about
0.5 x 3.23 + 0.13 = 1.7 mW. A slab bank, with the lists spread evenly over both
groups, draws from about 0.5 mW (bank 3 of a group, clocked for 4 counts of 17
in half the lookups) to about 1.6 mW (bank 0, 16 counts of 17). A drop taken at
the workload's power therefore no longer rests on the specification's 3 mW, and
we run two analyses.

.. list-table:: Drop analyses
   :header-rows: 1
   :widths: 22 30 22 26

   * - Analysis
     - SRAM power
     - Limit
     - Run
   * - Sign-off
     - the workload's, from the views and the workload run's activity
     - 1% slice, 2% top
     - the sign-off command's drop check at each level
   * - Full read rate
     - every macro clocked in every cycle, about 3.4 mW each in the views
     - 1% slice, 2% top, 3% summed
     - our own drop run (``scripts/ir_full_rate.tcl``) in ``make signoff``,
       on the release 2.0 routed databases of both levels

The sign-off figure falls with the power. The full-rate run covers the
specification's 3 mW per SRAM. It takes each level's grid and power sources as
the sign-off analysis does, reports both rails, and fails when a rail is over
its level's share, when the slice's and the top's drops on a rail sum to more
than 3%, or when it cannot read a figure. We do not add power to the macros in
the sign-off configuration instead, because that power would also count into
the power figure, about 22 + 11 x 3 = 55 mW a slice against the 28.0 mW goal.

In the release 2.0 build (``runs/release_2_0_build.rst``) the slice's sign-off
drop at the workload's 14.7 mW was 0.24% on ``VDD`` and 0.21% on ``VSS``. Our
full-rate run charged each macro 3.36 mW, 42.5 mW in all, and read 0.28% on
``VDD`` and 0.24% on ``VSS``. Both are within the slice's 1%. The top's two
figures and their sums with the slice's stand in the integration notes (Power).

Power grid
~~~~~~~~~~

The slice's grid has M1 rails and M5 and M6 straps, with its supply pins on
M6. The SRAMs' supply pins are on M4, and M5 straps cross them. The top's grid
uses M7, M8 and M9 and joins each slice's M6 supply pins. It is fed at a
regular bump pattern, which the top's analysis takes as its power sources.
The bump pattern is set with the top's power configuration and is stated in
the integration notes.

The top's M7 straps over the slices are at most 20 um apart, and the slice's
own drop analysis feeds its M6 pins only where those straps cross them. Current
enters a slice only at those crossings, so the drop along an M6 pin between two
crossings is counted within the slice's 1%. For a rail that carries an evenly
spread current ``i`` per unit length, with resistance ``r`` per unit length, fed
at both ends of each span ``p``, the largest drop is ``i r p^2 / 8``. At a 40 um
pitch the review found about 8.7 mV along the pins, more than the slice's 7 mV.
At 20 um the drop falls to a quarter, about 2.2 mV, which leaves about 4.8 mV
for the rest of the slice's grid (estimate). The slice's sources and the top's
M7 straps use the same positions, so both analyses describe one grid.

The top's analysis puts each slice's current on the middle of each of its
supply pin shapes. The slice's abstract therefore cuts each M6 supply stripe
into one piece for each feed point, so that the top feeds the slice where its
own analysis assumes. With whole stripes, the slice's 75.8 mW of a release 1.1
run, which added 3 mW to each SRAM, entered each stripe at the slice's middle
and reached the nearest M7 crossing through 3 um of M6, and the top's analysis
read 5.3%, most of it in the slices' own pins.
The top's M8 and M9 straps carry no signal and are 1.8 um wide, and M8 has a
strap of each rail every 10 um.

Cell flavors
------------

SLVT cells make up at most 25% of the cells of each level. The column's
repeaters and clock buffers are LVT. The flow offers SLVT to synthesis and
repair, and the project's own floorplan and target check counts each level's
share on its final netlist. The share at the first synthesis is recorded in
``runs/``.

Expander lanes
--------------

The parameter ``LANES`` sets the containers built per cycle, from 2 to 4, and
the slice's area grows most with it. It is planned at 4, and the choice is
recorded in ``runs/`` at the first synthesis. With four lanes every header is
one beat, the latency is 6 cycles and the spare cycle stays available.

Fewer lanes are built only if the first synthesis calls for them. A list with
more containers than lanes then leaves in two beats, the second in cycle 7, so
the transit register is no longer available and such lists run at half rate.
The expander holds the list's data for the second beat, because a probe may use
the cycle-4 register in the freed slot. The parser knows its lists' lengths and
leaves the slot after such a list idle. It updates a list's length before an
install that lengthens the list and after one that shortens it. A request in
that slot is a protocol error, dropped and counted as a miss.

Late change
-----------

The base revision compares full 64-bit entries in a probe. The late change,
built as an ECO revision, does two things.

- A way matches only when its length bit agrees with the key's, and the block
  bits beyond the entry's length (bits 15 to 0 of a 32-bit block) are ignored.
- The matched way's length bit is registered onto ``probe_len``, which the top
  already reads into ``STATUS.length``.

The hash already ignores the bits beyond a block's length, so the base can
store one block twice. Two installs of the 32-bit block 0x20010DB8, one with
0x0000 and one with 0x1234 in bits 15 to 0, hash to the same bucket, but the
base's full compare misses and takes a second way. With the late change the
second install hits the first entry.

The change is about 80 gates and two flops per slice, on the one-cycle dedup
path beside the dictionary macro. In the base, ``probe_len`` comes from its own
port register with the D input tied low and kept through synthesis. The pin
therefore has the same clock to output arc as ``probe_hit`` from the start, the
top times and repairs its 900 um net in the base, and the late change only
rewires that register's input. The base's sign-off passes its structure check
with that register in place and needs no allowance for it. Since the register
already exists, the late change as written adds no flop (``doc/late_change.rst``).

The late change keeps macros, floorplan, pins, clock tree, the existing scan
order and the top frozen. Cells may be added, and up to 300 cells per partition
moved. The new flops join existing clock leaves and scan chains. The base
revision is built from the frozen RTL and scripts. The ECO revision is a script
on the base's routed slice database, with its RTL change as a patch in ``eco/``
that make applies to a copy. It has its own sign-off configuration with the
same limits and a ``[frozen]`` table, and the unchanged top is signed off again
with the new slice views.

From release 2.0 the late change is built with the same patch on the routed
slice of the release 2.0 base, and its frozen items are that base's, the SRAM
clock gates and their tree among them. It is run before the base is frozen,
because the dedup paths that it changes depend on the SRAM clocks' lead (see
SRAM clocks).

Verification
------------

At this revision of the specification no bench, synthesis or sign-off run has
been made. The runs below are planned.

The benches compute every expected beat from the header, entry and slab words
by the rules of the interface specification, and check the block only at its
ports. The slice bench drives the install bus directly. The top bench drives
AXI and the request ports. It divides its own AXI clock from the core clock and
drives ``ctrl_phase`` to match, as the chip's divider does. Each bench has a
watchdog, at most twelve runs, under 40 s for all of them together, and ends
with ``BENCH PASS``.

.. list-table:: Slice bench runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``test=workload``
     - back-to-back requests on lists of every length, both flavors and both
       block lengths, ``FIGURE headers_per_kcycle``, activity for power
   * - ``test=install``
     - probe, dictionary write, staging and commit, re-install with changed
       uSIDs, remove, free way
   * - ``test=collide``
     - commits and dictionary writes in the slot next to lookups of the same
       list and bucket, each beat equal to the whole old or whole new list
   * - ``test=reset``
     - core reset at 8 cycles in mid-traffic and in a read-modify-write, from
       random SRAM contents, then lookups of uninstalled lists and a request in
       the first cycle of ``req_ready``
   * - ``test=invalid``
     - headers with valid 0, flavors 2 and 3, counts 17 to 31, and ways that
       point at invalid entries
   * - ``test=saturate``
     - a request in every cycle with commands waiting, then idle slots that let
       them complete
   * - ``test=random``, seeds 1 and 2
     - random requests, idle slots and commands

.. list-table:: Top bench runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Content
   * - ``test=workload``
     - all eight ports back to back, ``FIGURE headers_per_kcycle`` from the
       least busy slice, activity for power
   * - ``test=install``
     - installs over AXI with hit, miss and full results, remove list, free
       way, re-install with changed uSIDs, the result cleared when a start is
       accepted
   * - ``test=errors``
     - start while busy, command 3, uSID count above 16, unmapped addresses,
       byte strobes
   * - ``test=core_reset``
     - ``rst_n`` alone at 8 cycles in mid-traffic and mid-broadcast, AXI held
       off until the tables are clear, ``STATUS.emptied`` set and the result
       cleared, an access in the first control cycle after
   * - ``test=ctrl_reset``
     - ``axi_aresetn`` alone at 4 control cycles in mid-install and
       mid-transfer, the install completing, an access in the first control
       cycle after
   * - ``test=both_resets``
     - both resets at their minimum lengths, together and overlapping, started
       in each core cycle of a transfer between the clocks
   * - ``test=phase``
     - the fabric's clock divided from the core clock, AXI outputs checked to
       change only just after the fabric's edges
   * - ``test=saturate``
     - one port saturated during an install, the other ports at full rate, AXI
       answering reads and refusing starts
   * - ``test=counters``
     - counter increments, the low-word snapshot, clearing by a core reset
   * - ``test=random``, seed 1
     - random AXI traffic, installs and requests

The workload runs give the throughput figure, for which the specification's
goal is at least 1,000 headers in 1,000 cycles. The SRAM simulation models start
from random contents, so every run begins as after power-up. The 64-bit
counters cannot wrap within a bench run, so their wrap is not tested.

Sign-off runs each bench on the RTL, on the synthesized netlist and on the final
netlist, from three random starts and from all ones. The runs together must
reach 90% of the RTL's lines and branches, and catch 26 of 30 drawn mutants and
14 of 20 in control logic. Code that ``LANES`` switches off is not counted.

The project's own short scripts cover what the sign-off command does not.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Content
   * - Scan shift simulation
     - a pattern shifted through every one of the 36 chains on the final
       netlist
   * - Four-state reset simulation
     - a short Icarus run in which no control output is unknown after reset
   * - Flat timing
     - both levels' final netlists and parasitics read into one timer, listing
       the worst north-edge paths of slices 6 and 7 and the eight ``probe_len``
       paths
   * - Floorplan and targets
     - utilization, aspect ratio, keep-outs, pin sides, macro orientation,
       channel widths, chains, routing layers, SLVT share, and gcell usage
       between macros

Sign-off
--------

The installed ``signoff`` command signs off each level against the
specification's limits, with one configuration for ``encap_slice``, one for
``srv6_encap`` and one for the ECO revision of the slice. It checks the benches
on RTL and netlists, coverage and mutants, equivalence, crossings, setup and
hold in modes ``func`` and ``shift`` at the slow and fast corners with extracted
parasitics, port budgets and the skew at port registers, slew, capacitance and
fanout, placement, routing, the grid and static IR drop, and DRC and LVS.

CI runs on every landing. It runs the lock, design and bench checks, the
mutants from the first landing whose benches pass, coverage from RTL freeze on,
the flow through global placement of the slice, the early sign-off of
each level on its placed database or synthesized netlist, and the floorplan
check. ``make signoff`` rebuilds every level from a clean checkout to GDS, the
ECO included, and runs the command and the own checks. The design is signed off
when one such run gives ``SIGNOFF PASS`` at every level and the own checks pass.
Until then each miss stands in ``signoff/pending`` with its figure.
