Interface specification
=======================

This document defines what is seen at the ports and registers of the SRv6
encapsulation table, ``srv6_encap``, and of its slice partition,
``encap_slice``. It is written to be verified from. Every cycle count is in
``clk_core`` cycles unless it names ``clk_ctrl``. A signal is *sampled* at a
rising edge of its clock, and a cycle is named by the edge that ends it.

Data formats
------------

List header word
~~~~~~~~~~~~~~~~

Each slice holds 512 list headers in two 256 by 32 macros. List index ``L``
selects macro ``H[L[0]]`` at address ``L[8:1]``.

===========  =======  ==========================================================
Bits         Field    Meaning
===========  =======  ==========================================================
31           valid    1 for an installed list
30:25        bucket   dictionary bucket of the list's locator block
24:23        way      way within the bucket
22:18        count    number of uSIDs, 0 to 16; 17 to 31 make the header invalid
17:16        flavor   0 NEXT-C-SID, 1 REPLACE-C-SID, 2 and 3 invalid
15:0         zero     written as zero, ignored on read
===========  =======  ==========================================================

A header is *usable* when valid is 1, count is at most 16 and flavor is 0 or 1.

Dictionary entry
~~~~~~~~~~~~~~~~

A dictionary row is one bucket of four 64-bit entries. Way ``w`` occupies row
bits ``64w+63`` down to ``64w``. Every slice holds an identical copy of the 64
rows.

===========  =======  ==========================================================
Bits         Field    Meaning
===========  =======  ==========================================================
63           valid    1 for a used way
62           length   0 for a 32-bit block, 1 for a 48-bit block
61:48        zero     written as zero by the install engine
47:0         block    locator block, most significant bit first; a 32-bit block
                      is in bits 47:16, and bits 15:0 are then beyond its length
===========  =======  ==========================================================

The install engine stores the block exactly as software wrote it, including any
bits beyond the block's length. Those bits never reach a header.

Slab words
~~~~~~~~~~

Each list has sixteen 16-bit uSIDs in four 64-bit slab words. Slab group
``L[0]`` is banks ``4*L[0]`` to ``4*L[0]+3``, all at address ``L[8:1]``. Bank
``j`` of the group holds word ``j``, which carries uSIDs ``4j`` to ``4j+3``,
with uSID ``4j+i`` in bits ``16i+15`` down to ``16i``.

Containers
~~~~~~~~~~

A beat carries up to four 128-bit containers. Container ``c`` is
``hdr_data[128c+127:128c]``, and its bit 127 is the first bit of the IPv6
address on the wire. Container 0 is the destination address and containers 1
to 3 are the SRH segment list in path order (container 1 follows the
destination address). For a block of ``B`` bits (32 or 48), the block fills
container bits ``127`` down to ``128-B``, and uSID slot ``s`` of a container
fills bits ``127-B-16s`` down to ``112-B-16s``. A REPLACE-C-SID container
without a block is read from its low end, so its first C-SID is in bits 15:0
and its unused slots are at the top (Compressed SRv6 Segment List Encoding,
section 4.2.1).

For a usable header with ``n`` uSIDs (``u[0]`` to ``u[n-1]``), the containers
are built as follows. A uSID slot with no uSID to carry holds zero, and
containers past the count are zero.

=============  ===========================================  =====================
Flavor         Container ``k``                              Container count
=============  ===========================================  =====================
NEXT-C-SID     block, then ``u[kP]`` to ``u[kP+P-1]`` in    ``max(1, ceil(n/P))``
               slots 0 to ``P-1``, with ``P = (128-B)/16``
               (6 for a 32-bit block, 5 for a 48-bit one)
REPLACE-C-SID  ``k = 0``: block, then ``u[0]`` in slot 0.   ``1`` for ``n <= 1``,
               ``k >= 1``: ``u[8k-7]`` to ``u[8k]`` in      else
               bits 15:0 up to 127:112, with no block       ``1 + ceil((n-1)/8)``
=============  ===========================================  =====================

The largest count is 4 (NEXT-C-SID, 48-bit block, 16 uSIDs). A header that is
not usable gives a beat whose container count is 0 and whose data is all
zero. A list with no uSIDs gives one container that holds the block alone.

Example: a 32-bit block ``0x20010DB8`` with NEXT-C-SID and uSIDs ``0x0100`` to
``0x0106`` (7 uSIDs) gives two containers, ``2001:0db8:0100:0101:0102:0103:
0104:0105`` and ``2001:0db8:0106::``. With REPLACE-C-SID the same list gives
``2001:0db8:0100::`` and ``::0106:0105:0104:0103:0102:0101``.

Slice partition ``encap_slice``
-------------------------------

The slice has one parameter, ``LANES`` (2 to 4, default and built value 4):
the containers built per cycle. With four lanes every header leaves in one
beat.

Ports
~~~~~

=====================  ===  =====  ==========================================
Port                   Dir  Width  Function
=====================  ===  =====  ==========================================
``clk``                in   1      core clock ``clk_core``
``rst_n``              in   1      core reset, active low, synchronous
``test_mode``          in   1      1 in every test mode; opens the clock gates
``scan_en``            in   1      1 selects the scan path of every flop
``scan_in``            in   4      scan chain inputs
``scan_out``           out  4      scan chain outputs
``req_valid``          in   1      policy request
``req_list``           in   9      list index
``req_tag``            in   16     tag, returned with the header
``req_ready``          out  1      1 when a request is accepted
``hdr_valid``          out  1      header beat
``hdr_last``           out  1      last beat of a header
``hdr_count``          out  3      containers in this beat
``hdr_tag``            out  16     tag of the request
``hdr_data``           out  512    containers
``inst_valid``         in   1      install command
``inst_op``            in   3      command code
``inst_index``         in   9      list index or bucket
``inst_way``           in   2      way or slab word number
``inst_data``          in   64     entry, key, header word or slab word
``probe_ack``          out  1      one pulse per completed command
``probe_hit``          out  1      probe result, valid with ``probe_ack``
``probe_way``          out  2      way that matched
``probe_free``         out  1      the bucket has an invalid way
``probe_free_way``     out  2      lowest-numbered invalid way
``probe_len``          out  1      length bit of the matched way
``probe_ready``        out  1      1 once reset and table clearing have ended
``stat_header``        out  1      a header's last beat left this cycle
``stat_miss``          out  1      that header had no containers, or a
                                   request was dropped
``stat_containers``    out  3      containers in the beat that left
=====================  ===  =====  ==========================================

All ports except the clock are timed on ``clk_core``, and the scan ports in
scan shift on ``clk_shift``. In scan shift ``scan_en`` and ``test_mode`` are 1,
``clk`` runs at 100 MHz, and the other inputs are held at 0. Each chain runs
from ``scan_in[k]`` to ``scan_out[k]``. The kit's scan flop has an inverting
output, so a chain's output is its input delayed by the chain's length and
inverted once for each flop that drives the next flop's scan input directly;
the chain order file written by the flow gives both. In functional mode ``scan_out`` follows the last
flop of each chain and is not sampled by anything outside, and ``scan_in``
reaches no flop, because ``scan_en`` is 0. ``req_``, ``hdr_`` and
the north-edge ports ``inst_``, ``probe_``, ``stat_`` and ``rst_n`` are
registered inside the slice at the pin.

Lookup
~~~~~~

A request is accepted in cycle ``t`` when ``req_valid`` and ``req_ready`` are
both 1 at edge ``t``. Its header beat has ``hdr_valid`` at 1 in cycle ``t+6``
(sampled by the deparser at edge ``t+6``), with the request's tag, for every
list and every outcome. ``req_valid`` with ``req_ready`` at 0 is ignored.
``req_ready`` is 0 only while the slice is in reset or clearing its tables,
and every request slot is accepted otherwise.

The beat's contents follow from the header word and dictionary entry that the
lookup reads. The header is read in cycle ``t+1`` and the dictionary and slab
words in cycle ``t+3``. An install never delays a lookup. ``hdr_count`` is the
container count from the table above, ``hdr_last`` is 1 on every beat of a
four-lane slice, and ``hdr_data`` holds the containers. ``hdr_valid`` is 0 in cycles with no beat,
and then ``hdr_last``, ``hdr_count``, ``hdr_tag`` and ``hdr_data`` are 0 too.
A header whose way points at an invalid dictionary entry is looked up as
written: the beat carries that entry's block field and length.

A lookup reads only the slab words that its count needs. For a usable header
with ``n`` uSIDs it reads words 0 to ceil(n/4) - 1 of its group, and a header
that is not usable, or one with a count of 0, reads no slab word. Banks that are
not read hold the word of their last read. The beat never carries that word,
because every uSID slot at or beyond the count is zero (see Containers), and
this masking in the lanes is what carries the function. A list staged with
nonzero words beyond its count therefore gives the same beat as one staged
with zero words there. The slice also stops the clock of every macro that a
cycle does not access, and nothing at the ports changes with that gating. The
latency, ``req_ready``, the beats, the probe results and every other output
are the same as when every macro is clocked in every cycle, and installs,
probes and table clearing access the macros as before.

With fewer than four lanes, a header of more than ``LANES`` containers leaves
in two beats, in cycles ``t+6`` and ``t+7``. The first has ``hdr_last`` at 0
and carries containers 0 to ``LANES-1``, the second carries the rest in lanes
0 onwards, and ``hdr_count`` counts the containers of each beat. Lanes that
carry no container are zero. A request in the slot after such a list is
dropped, gives no beat and pulses ``stat_miss`` in cycle ``t+7`` of its own
slot, with the ``stat_`` outputs of the list's second beat. The built design
has four lanes, so this case does not arise in it.

Events
~~~~~~

``stat_header``, ``stat_miss`` and ``stat_containers`` leave the slice's
north edge one cycle after the beat that they count leaves the east edge.
``stat_containers`` is the beat's ``hdr_count``.

Install commands
~~~~~~~~~~~~~~~~

The install engine sends one command at a time to a slice, as a one-cycle
``inst_valid`` pulse, and waits for that slice's ``probe_ack`` before the
next. A command is taken when ``inst_valid`` is sampled at 1 at the pin, no
command is outstanding and ``probe_ready`` is 1. A command is outstanding from
the edge that takes it until the edge at which its ``probe_ack`` is first
sampled at 1 outside, so a new command may be sampled at that same edge. Any
other command is ignored. ``probe_ack`` is a one-cycle pulse. A command that
completes at once is acknowledged with ``probe_ack`` sampled at 1 two edges
after the edge that took it.

=====  ================  ==============================================  =========================
Code   Command           Operands                                        Completes
=====  ================  ==============================================  =========================
1      ``PROBE``         ``inst_index[5:0]`` bucket, ``inst_data`` key   after the freed dictionary
                                                                         read
2      ``DICT_WRITE``    ``inst_index[5:0]`` bucket, ``inst_way``,       after the freed write
                         ``inst_data`` entry
3      ``STAGE_HEADER``  ``inst_data[31:0]`` header word                 at once
4      ``STAGE_SLAB``    ``inst_way`` word number ``j``,                 at once
                         ``inst_data`` slab word
5      ``COMMIT``        ``inst_index`` list                             after the freed slab write
0 6 7  none              none                                            at once, with no effect
=====  ================  ==============================================  =========================

A request slot is *idle* in cycle ``t`` when no request is accepted then. An
idle slot frees the header macros in cycle ``t+1`` and the dictionary and the
slab banks in cycle ``t+3``. Install commands use only those freed cycles. For
a command taken at edge ``c``, the timing is as follows.

- ``PROBE`` reads in the first freed dictionary cycle that ends at edge
  ``c+2`` or later, say at edge ``r``. Its results are registered at edge
  ``r+1`` and ``probe_ack`` is sampled at 1 at edge ``r+2``.
- ``DICT_WRITE`` reads in the first freed dictionary cycle that ends at edge
  ``c+2`` or later, at edge ``r``, and writes in the first freed dictionary
  cycle that ends at edge ``r+2`` or later, at edge ``w``. ``probe_ack`` is
  sampled at 1 at edge ``w+1``.
- ``COMMIT`` uses the first idle slot whose freed header cycle ends at edge
  ``c+2`` or later, at edge ``h``. It writes the slab banks in that slot's
  freed slab cycle, which ends at edge ``h+2``, and ``probe_ack`` is sampled
  at 1 at edge ``h+3``.

- ``PROBE`` reads the bucket in a freed dictionary cycle and compares its four
  ways with the key in that same cycle. A way matches when it is valid and
  all 64 bits equal the key's. ``probe_hit`` is 1 when a way matches and
  ``probe_way`` is the lowest-numbered such way. ``probe_free`` is 1 when
  some way is invalid, and ``probe_free_way`` is the lowest-numbered invalid
  way. ``probe_len`` is 0 in the base revision. In the late change a way
  matches only when its length bit equals the key's and, for a 32-bit key,
  bits 63 to 16 equal, and ``probe_len`` is the matched way's length bit
  (0 with no match, see Late change in the plan).
- ``DICT_WRITE`` reads the row in one freed dictionary cycle, replaces way
  ``inst_way`` with ``inst_data``, and writes the row back in a later freed
  dictionary cycle. Lookups between the two read the old row.
- ``COMMIT`` writes the staged header word to list ``inst_index`` in a freed
  header cycle ``t+1``, and the four staged slab words in the freed slab cycle
  ``t+3`` of the same idle slot. A lookup accepted before slot ``t`` reads
  the old header and old slab words, and one accepted after it reads the new
  ones. No lookup sees a mix. Staged words stay until they are staged again,
  so a commit after a bare ``STAGE_HEADER`` writes the slab words again.

Results of ``PROBE`` are valid in the cycle of ``probe_ack`` and hold their
values until the next ``PROBE`` completes. With no matching way
``probe_way`` is 3, and with no invalid way ``probe_free_way`` is 3. After a
reset the probe outputs are undefined until the first ``PROBE`` completes.

Reset and table clearing
~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers ``rst_n`` at its pin and resets its logic from that copy.
While reset is applied, ``hdr_valid``, ``probe_ack``, ``probe_ready`` and the
``stat_`` outputs are sampled at 0 from the second edge after ``rst_n`` is
first sampled at 0 at the slice's pin. ``req_ready`` falls at that first low
sample itself, so it is sampled at 0 from the first edge after it, the edge at
which the logic enters reset. When reset ends, the slice
writes zero to all 256 words of both header macros and to all 64 dictionary
rows, in 256 cycles, with ``req_ready`` and ``probe_ready`` at 0. If ``rst_n``
is first sampled at 1 at the slice's pin at edge ``f``, both outputs are 1
from cycle ``f+257`` on. Slab words
are not cleared, since they are read only under a usable header. Both
outputs then rise together. A lookup accepted in the first cycle of
``req_ready`` sees empty tables, and gives a beat with a container count of 0.

A reset abandons the lookups and the command in flight. Each lookup accepted
before the reset gives either its correct beat, at its fixed latency, or no
beat at all, and no beat leaves while the slice is in reset. A beat or
``probe_ack`` due at the first edge after the first low sample still leaves,
and a command still outstanding after that edge gets no ``probe_ack``. The
exception is the first beat of a two-beat header (fewer than four lanes),
which is dropped with its count, tag and data, since the reset clears its
second beat.

Staged header and slab words are kept through a reset. The slice's logic sees
the reset one edge after the pin does, so a command sampled at the pin
together with the first low sample of ``rst_n`` is taken as it would be
without the reset, provided that no command is outstanding and
``probe_ready`` is 1. It gets no ``probe_ack``. A ``STAGE_HEADER`` or
``STAGE_SLAB`` taken then stages its whole word at the next edge and keeps it
through the reset. The tables are empty after the reset, and the next
``COMMIT`` writes the staged words, that one included. Any other command taken
at that edge is abandoned by the reset, so a ``COMMIT`` or ``DICT_WRITE`` then
leaves the tables empty. A command sampled at the edge after the first low
sample, or later until ``probe_ready`` rises, is ignored and changes no staged
word. The top never sends a command at the first low sample, because the
register that drives a slice's ``inst_valid`` is cleared at the same edge that
passes the reset on to that slice's pin.

Top level ``srv6_encap``
------------------------

Ports
~~~~~

Slice ``i`` (``u_slice_i``) owns bits ``i`` of the one-bit request and header
ports and the ``i``-th field of the wider ones (for example
``req_list[9i+8:9i]`` and ``hdr_data[512i+511:512i]``).

=====================  ===  =====  =========  ======================================
Port                   Dir  Width  Clock      Function
=====================  ===  =====  =========  ======================================
``clk``                in   1                 core clock ``clk_core``, and
                                              ``clk_shift`` in scan shift
``rst_n``              in   1      clk_core   core reset, active low, synchronous
``axi_aresetn``        in   1      clk_ctrl   control reset, active low,
                                              synchronous
``ctrl_phase``         in   1      clk_core   control clock phase from the chip's
                                              divider
``test_mode``          in   1      static     1 in every test mode
``scan_en``            in   1      static     1 in scan shift
``scan_in``            in   36     clk_shift  chain inputs; 4i to 4i+3 for slice i,
                                              32 to 35 for the top logic
``scan_out``           out  36     clk_shift  chain outputs, numbered as the inputs
``req_valid``          in   8      clk_core   as at the slice
``req_list``           in   72     clk_core
``req_tag``            in   128    clk_core
``req_ready``          out  8      clk_core
``hdr_valid``          out  8      clk_core
``hdr_last``           out  8      clk_core
``hdr_count``          out  24     clk_core
``hdr_tag``            out  128    clk_core
``hdr_data``           out  4096   clk_core
``axi_awvalid``        in   1      clk_ctrl   AXI4-Lite write address
``axi_awready``        out  1      clk_ctrl
``axi_awaddr``         in   12     clk_ctrl
``axi_awprot``         in   3      clk_ctrl   ignored
``axi_wvalid``         in   1      clk_ctrl   AXI4-Lite write data
``axi_wready``         out  1      clk_ctrl
``axi_wdata``          in   32     clk_ctrl
``axi_wstrb``          in   4      clk_ctrl
``axi_bvalid``         out  1      clk_ctrl   AXI4-Lite write response
``axi_bready``         in   1      clk_ctrl
``axi_bresp``          out  2      clk_ctrl
``axi_arvalid``        in   1      clk_ctrl   AXI4-Lite read address
``axi_arready``        out  1      clk_ctrl
``axi_araddr``         in   12     clk_ctrl
``axi_arprot``         in   3      clk_ctrl   ignored
``axi_rvalid``         out  1      clk_ctrl   AXI4-Lite read data
``axi_rready``         in   1      clk_ctrl
``axi_rdata``          out  32     clk_ctrl
``axi_rresp``          out  2      clk_ctrl
=====================  ===  =====  =========  ======================================

Clocks
~~~~~~

``clk_ctrl`` is ``clk_core`` passed through a clock gate whose enable is a
register of ``ctrl_phase`` with no reset. ``ctrl_phase`` sampled at 1 at core
edge ``n`` makes core edge ``n+1`` a control clock edge. The chip's divider
must therefore drive ``ctrl_phase`` at 1 during exactly the core cycle that
ends one core edge before each edge of the control fabric's 600 MHz clock,
and at 0 during the other cycles. With the fabric's edges on core edges 0, 2
and 4, ``ctrl_phase`` is sampled at 1 at core edges 1, 3 and 5 and so on, and
``clk_ctrl`` rises on core edges 2, 4 and 6, on the fabric's own edges. A
``ctrl_phase`` held at 1 gives a control clock at the core rate, and one held
at 0 stops it. Neither reset stops or moves ``clk_ctrl``. At power-up the
control clock is defined from the first core edge that loads the enable
register, and the control cycles of ``axi_aresetn`` count from there. In test
mode the gate passes every edge.

Every AXI port is timed against ``clk_ctrl``: inputs change after a control
edge and are sampled at the next one, and outputs change only just after a
control edge.

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Port delays are referenced to the mean arrival of the clock at the block's
port registers, not to the ``clk`` pin. The clock tree is built to a target
insertion delay from ``clk`` to those registers, given with its tolerance in
the integration notes from the signed-off layout. The parser's, deparser's
and control fabric's clocks must arrive at their own registers with the same
insertion delay, within that tolerance. The targets for both clocks at SS, TT
and FF and the tolerance are given once, in the integration notes, section
Clocks, from the top's sign-off report.

Reset
~~~~~

Both resets are active low and synchronous. ``rst_n`` is sampled by
``clk_core`` and ``axi_aresetn`` by ``clk_ctrl``.

========================  ===========================  ===========================
                          ``rst_n`` low                ``axi_aresetn`` low
========================  ===========================  ===========================
Minimum length            8 ``clk_core`` cycles        4 ``clk_ctrl`` cycles
Slices                    reset, then clear tables     run on
Install engine            reset; an install under way  runs on; an install under
                          is abandoned                 way completes
Counters                  cleared to zero              kept
AXI slave                 accepts no transfer until    reset; no transfer accepted
                          every slice has cleared      while low
Install registers         kept                         cleared to zero
``STATUS.emptied``        set to 1                     kept
``STATUS.error``          kept                         cleared
========================  ===========================  ===========================

In a core reset the slices' pins sample ``rst_n`` three core edges after the
top's pin. The slices' ``req_ready`` is therefore sampled at 0 from the fourth
core edge after the top's first low sample, and ``hdr_valid`` from the
fifth.

While the AXI slave accepts no transfer, ``axi_awready``, ``axi_wready`` and
``axi_arready`` are 0. A response already given (``axi_bvalid`` or
``axi_rvalid`` at 1) is held until it is taken, except in a control reset,
which drops it. While ``axi_aresetn`` is applied, ``axi_bvalid`` and
``axi_rvalid`` are 0, from the first control edge that samples it at 0. A
ready output that is 1 at that edge completes no transfer. A transfer may start in the first control cycle after a
reset ends, and the AXI slave then accepts it as soon as its other conditions
hold. A transfer that the slave accepts in the control cycle
in which a core reset begins is taken as one made just before the reset: a
register write lands, and a start that it makes is abandoned by the reset,
which ``STATUS.emptied`` shows.

AXI4-Lite
~~~~~~~~~

The slave has one write and one read in flight at most. A write is accepted
(``axi_awready`` and ``axi_wready`` at 1 together for one cycle) when address
and data are both valid, no write response is waiting and the core is ready.
The slave registers the address and data first, so the ready outputs rise in
the control cycle after the one in which both valids are first sampled, and a
read's ``axi_arready`` likewise.
``axi_bvalid`` rises in the next control cycle and stays at 1 until
``axi_bready``. A read is accepted (``axi_arready`` at 1 for one cycle) when
its address is valid, no read data is waiting and the core is ready.
``axi_rvalid`` rises in the next control cycle. A read and a write may be
accepted in the same cycle, and the read then returns the value from before
the write. Addresses are byte addresses of 32-bit registers, and the two low
address bits are ignored. An address that is not in the map below answers
``SLVERR`` (``2'b10``), writes nothing and reads zero. Every other access
answers ``OKAY``. Byte lanes with ``axi_wstrb`` at 0 are not written. Bits that the map below
does not name read 0, ``COMMAND`` and ``CLEAR`` read 0, and a write to a
read-only register answers ``OKAY`` and has no effect.

Registers
~~~~~~~~~

=======  ==============  ====  =============================================
Offset   Register        Type  Contents
=======  ==============  ====  =============================================
0x000    ``INFO``        RO    [31:16] 0x5EC6, [15:8] slices (8),
                               [7:0] ``LANES``
0x004    ``STATUS``      RO    see below
0x008    ``COMMAND``     WO    [1:0] command; a write with ``wstrb[0]`` at 1
                               starts it
0x00C    ``CLEAR``       W1C   [4] clears ``STATUS.error``, [5] clears
                               ``STATUS.emptied``
0x010    ``TARGET``      RW    [2:0] port, [24:16] list index
0x014    ``BLOCK_LOW``   RW    block bits 31:0
0x018    ``BLOCK_HIGH``  RW    [15:0] block bits 47:32, [16] length
0x01C    ``LIST``        RW    [4:0] uSID count, [9:8] flavor
0x020    ``FREE``        RW    [5:0] bucket, [9:8] way, for Free way
0x040    ``USID0``       RW    0x040 + 4m holds uSID ``2m`` in [15:0] and
 to                            uSID ``2m+1`` in [31:16], for m = 0 to 7
0x05C    ``USID7``
0x100    counters        RO    port ``p`` at ``0x100 + 0x20p``: +0x00 headers
 to                            low, +0x04 headers high, +0x08 misses low,
0x1FC                          +0x0C misses high, +0x10 containers low,
                               +0x14 containers high; +0x18 and +0x1C read 0
=======  ==============  ====  =============================================

``STATUS``:

=====  ============  ================================================
Bits   Field         Meaning
=====  ============  ================================================
0      ``busy``      the engine is running a command (read from it)
1      ``done``      the last command completed
2      ``hit``       the install found its block already in the bucket
3      ``full``      the install found its bucket full, nothing written
4      ``error``     a start was refused (sticky)
5      ``emptied``   a core reset emptied the tables (sticky)
7:6    ``command``   command of the result
13:8   ``bucket``    bucket of the result
15:14  ``way``       way of the result
18:16  ``port``      port of the result
27:19  ``list``      list of the result
28     ``length``    matched length from the probe (0 in the base revision)
31:29  zero
=====  ============  ================================================

Fields 1 to 3 and 6 to 28 form the *result*. The result is cleared to zero
when a start is accepted and by a core reset, and is written when the command
completes, at the core edge at which ``busy`` falls. A read that shows ``busy``
at 0 therefore shows the final result.

Commands
~~~~~~~~

=====  =============  =========================================================
Code   Command        Action
=====  =============  =========================================================
0      Install        hash, probe the target slice, write the entry to every
                      slice on a miss with a free way, stage and commit the
                      list in the target slice
1      Remove list    commit a header with valid 0 to the target list
2      Free way       write an entry of zero to ``FREE`` bucket and way in
                      every slice
3      none           refused
=====  =============  =========================================================

A start is refused, with ``STATUS.error`` set and nothing else changed, when
the engine is busy, when the command is 3, or for Install when the uSID count
is above 16. An accepted start copies every install register into the engine
in the same cycle, so later register writes do not touch the running command.
The effect of a ``COMMAND`` write (``busy``, or ``error`` for a refused start)
shows in every ``STATUS`` read accepted after its write response.

Install works through these steps.

1. The bucket is the XOR of the eight 6-bit fields of the 48-bit key, in which
   bits beyond the block's length are taken as zero: bits 5:0, 11:6 and so on
   to 47:42.
2. The target slice is probed with the entry ``{1, length, 14'b0, block}``.
3. On a hit the list uses the matching way, and nothing is written to the
   dictionary. On a miss with a free way, the entry is written to that way in
   all eight slices, and the engine waits until all eight have acknowledged.
   On a miss with no free way, the result reports ``full``, and nothing is
   written.
4. The header ``{1, bucket, way, count, flavor, 16'b0}`` and the four slab
   words are staged in the target slice and committed.
5. The result reports done, hit or miss, bucket, way, port and list.

Remove list stages and commits a header of zero, and reports done with its
port and list, and bucket and way 0. Free way reports done with its bucket
and way, and port and list 0. A full bucket reports done and full, with way 0.
The length field is the probe's ``probe_len`` for Install, and 0 for the other
commands. Software frees a
way only when no installed list uses it.

While a slice's port sends a request in every cycle, it frees no cycles, so a
command to it waits and ``busy`` stays at 1. AXI stays responsive, and a start
is refused until the engine is free.

Counters
~~~~~~~~

Each port has three 64-bit counters on ``clk_core``: headers (one per header's
last beat), misses (headers with no containers and dropped requests) and
containers (the sum of ``hdr_count``). They count ``stat_`` events one cycle
after the slice reports them, start at zero after a core reset, and wrap.
Reading a low word returns bits 31:0 of the count at that read, and copies
bits 63:32 into one snapshot register shared by every counter. Reading any
high word returns the snapshot. A control reset clears the snapshot, and a core reset keeps
it. Software reads a low word and then its high
word with no other counter read between them.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=================================  ============================================
Case                               Outcome
=================================  ============================================
Commit and lookup of one list      the lookup sees the whole old list or the
                                   whole new one, set by its slot against the
                                   commit's slot
Probe or dictionary write and a    lookups read the row before or after the
lookup of the same bucket          write, never a part; an entry is written
                                   before any header points at it
Remove list and a lookup           lookups after the commit's slot give a
                                   container count of 0
Free way and a lookup              defined only when no list uses the way
Counter read and increment         the low word is the count at the read; the
                                   high word is the snapshot of that same count
AXI write and read, same cycle     the read returns the old value
Start while busy                   refused, ``error`` set, running command
                                   untouched
``rst_n`` alone                    see Reset; an install under way is
                                   abandoned, its result cleared, and
                                   ``emptied`` set
``axi_aresetn`` alone              the running install completes and writes
                                   its result; the install registers are zero
Both resets                        as for each; AXI accepts again once both
                                   have ended and the slices have cleared
First access after a reset         accepted as soon as the slave's conditions
                                   hold, in the first control cycle at the
                                   earliest
Saturated port during an install   the install waits; other ports keep their
                                   full rate; AXI answers reads and refuses
                                   starts
=================================  ============================================
