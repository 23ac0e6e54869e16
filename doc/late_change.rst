Late change at the RTL, model and bench level
=============================================

The late change lets one dictionary hold 32-bit and 48-bit locator blocks side
by side. In the base revision a probe compares all 64 bits of each way with the
key, so a 32-bit block that software writes once with 0x0000 and once with
0x1234 in bits 15 to 0 takes two ways, and ``probe_len`` is always 0. In the
late change revision a way matches only a key of its own length, the block bits
beyond a 32-bit block's length are ignored, and the matched way's length bit
leaves the slice on ``probe_len``. The top already registers ``probe_len`` into
``STATUS.length``, so the top's RTL does not change.

The frozen base sources stay as they are, and make still rebuilds the base
database from them. The change lives in ``eco/`` as patches that make applies to
a copy of the RTL, the reference model and the two benches. The layout change on
the routed slice database and the revision's own sign-off configuration are
made in separate steps.

Function
--------

A probe now compares a way with its key as follows, with ``e`` the stored entry
and ``k`` the key ``{1, length, 14'b0, block}`` that the install engine sends.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Rule
   * - 63 (valid)
     - ``e[63]`` must be 1 and equal ``k[63]``, as in the base
   * - 62 (length)
     - must be equal, so a 32-bit key never matches a 48-bit way
   * - 61 to 16
     - must be equal, as in the base (bits 47 to 16 are the whole 32-bit block)
   * - 15 to 0
     - must be equal only for a 48-bit key (``k[62]`` at 1), and are ignored
       for a 32-bit one

``probe_len`` is the length bit of the matched way, and 0 when no way matches.
Every matching way has the key's length bit, so the slice takes it from the key.
Like the other probe results, ``probe_len`` is valid with ``probe_ack`` and holds
until the next ``PROBE`` completes. ``STATUS.length`` is therefore 1 exactly
after an Install that hit a 48-bit entry, and 0 after a miss, a full bucket and
the other commands. The hash already ignores the bits beyond a block's length,
so every block that can now match lies in the bucket that is probed.

For example, take the 32-bit block 0x20010DB8. An Install with bits 15 to 0 at
0x0000 takes way 0 of its bucket, and a second Install with 0x1234 there now
hits way 0 with ``STATUS.length`` at 0. A third Install of 0x20010DB80000 as a
48-bit block misses, since its length bit differs, and takes way 1. A fourth
Install of that 48-bit block hits way 1 with ``STATUS.length`` at 1.

RTL
---

Only ``slice_dictionary`` changes. Its registers keep their names, and the
synthesized netlists of both revisions have the same 1,642 flop instances by
name.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Late change
   * - ``upper_equal[w]``
     - way ``w`` equals the key in bits 63 to 16
   * - ``lower_equal[w]``
     - way ``w`` equals the key in bits 15 to 0
   * - ``match[w]``
     - valid, ``upper_equal``, and ``lower_equal`` or a 32-bit key
   * - ``matched_length``
     - any match and the key's length bit; it replaces the base's tie cell
   * - ``length_next``
     - ``matched_length`` in a probe's compare cycle, else the held value
   * - ``probe_len_q``
     - the existing port register, now loaded from ``length_next``

The hold is written as gates rather than as a register enable. Synthesis names
each flop after its register and its inferred flop type, and a first version
with a reset and an enable renamed the base's ``probe_len$_DFF_P_`` to
``probe_len$_SDFFE_PN0P_``. With the gates the flop keeps its base name, which
the layout change rewires in place. The register has no reset, as in the base,
since the probe results are undefined after a reset until the first ``PROBE``
completes.

The compare stays in the dictionary's read cycle, beside the macro. The extra
logic per way is one OR of the low compare with the key's inverted length bit,
which comes from a register, plus one AND and one AND-OR for the whole port.
The specification, section Late change, estimates about 80 gates and two flops
per slice. No flop is added here, because the base already built the
``probe_len`` port register with its D input tied low.

Patches and make rules
----------------------

Every patch applies with ``patch -p1`` from the repository's root.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Patch
     - Files
     - Change
   * - ``eco/rtl.patch``
     - ``rtl/slice/slice_dictionary.sv``
     - way compare by length, ``probe_len`` driven and held
   * - ``eco/model.patch``
     - ``model/encap_model.py``, ``model/gen_vectors.py``
     - the model's late-change compare and its self-test cases, vectors of
       the late change with the expected ``probe_len`` on every probe line, and
       mixed-length installs in the install vectors
   * - ``eco/bench.patch``
     - ``tb/slice/encap_slice_tb.sv``, ``tb/top/encap_tb_pkg.sv``,
       ``tb/top/srv6_encap_tb.sv``, ``designs/encap_slice.json``,
       ``designs/srv6_encap.json``
     - both benches' references follow the late change, the new run
       ``test=mixed`` at each level, and the top's install run adapted

``eco/eco.mk`` holds the rules. They run alone with ``make -f eco/eco.mk``, or
from the Makefile once it has the line ``include eco/eco.mk``. Every output goes
under ``ECO_OUT`` (default ``build/eco``), and the benches run through the
sign-off command's design and bench checks, as CI runs the base benches.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Work
   * - ``eco-src``
     - copies ``rtl/``, ``model/``, ``tb/`` and the files that the sign-off
       command reads to ``ECO_OUT/src``, applies the three patches, runs the
       model's self-test and regenerates the vectors
   * - ``eco-bench``
     - both levels' benches on the late change's RTL, from ``ECO_OUT/src``
   * - ``eco-base-bench``
     - both levels' base benches, unchanged, on the base RTL, from the
       repository's root
   * - ``eco-catch``
     - the late change's benches on the base RTL, which must fail with at
       least one directed case of ``test=mixed`` at each level
   * - ``eco-synth``
     - the slice of both revisions by ``flow/scripts/synth.tcl``, with the
       difference of the figures and of the flop names
   * - ``eco-rtl``
     - all of the above

Tests
-----

Both benches now compute the expected ``probe_len`` and ``STATUS.length`` from
their own reference, for every probe and every STATUS read of every run. The
slice bench also checks that ``probe_len`` holds between probes, and the top
bench allows bit 28 of STATUS to be set. The slice's vectors carry the model's
``probe_len`` on each probe line, and the install vectors add mixed-length
installs in both orders.

The top's install run filled one bucket with five blocks, among them the same
32-bit block twice with other bits beyond its length. In the late change the
second of those hits the first, so the run now installs six blocks, checks the
hit, and frees and reuses way 1 instead of way 2.

The new run ``test=mixed`` holds the directed cases. Each writes its own
``ERROR ... mixed:`` line when it fails.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Slice bench (probes)
     - Top bench (Installs over AXI)
   * - Equal in the first 32 bits, 32-bit and 48-bit, both orders
     - buckets 24 and 25
     - buckets 12 and 32, seven Installs each
   * - 32-bit entry with bits 47:32 and bits beyond its length set
     - 0xA5C30DB8BEEF, eight single-bit changes in bits 47 to 16
     - bits 32 and 38, and 16 and 22, flipped in pairs that keep the bucket
   * - Length bit disagreeing with an otherwise equal way
     - 32-bit key on a 48-bit way and the reverse
     - in both orders above
   * - ``probe_len`` or ``STATUS.length`` after a hit of each length
     - held through a dictionary write and a lookup
     - read after every Install, also on a port with one idle slot in 40
   * - Random keys near mixed entries
     - 96 probes and 12 installs in buckets 28 to 31
     - 
   * - Freed 48-bit way
     - 
     - freed, reinstalled, then hit
   * - Four ways equal in bits 47 to 16, three of them 48-bit
     - 
     - bucket 50 through all eight ports, a 48-bit block that fills no way
       (full), then hits on way 3 and on way 0

Top mutant 101 makes the engine copy the matched length into the result in
every cycle. The base ties ``probe_len`` low, so no base run could show it (see
the run record of the mutant survivors). With the late change, every STATUS
read while a command runs must show a clear result, and a poll after the probe
of a 48-bit hit sees the length bit early.

Results
-------

All runs below were made with ``ECO_OUT`` set to a build folder of their own and
``-j 4``. The first five rows are one run of ``make -f eco/eco.mk eco-rtl``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Run
     - Outcome
     - Lines
   * - ``eco-base-bench``
     - pass
     - slice ``PASS bench 11 of 11 items``, top ``PASS bench 13 of 13 items``
   * - ``eco-src``
     - pass
     - model self-test ``72 passed, 0 failed``
   * - ``eco-bench``
     - pass
     - slice ``PASS bench 12 of 12 items``, top ``PASS bench 14 of 14 items``,
       ``FIGURE headers_per_kcycle`` 1000 at both levels
   * - ``eco-catch``
     - fails as it must
     - slice ``FAIL bench 5 of 12 items`` (7 runs fail, ``test=mixed``
       among them), top ``FAIL bench 9 of 14 items`` (5 runs fail)
   * - ``eco-synth``
     - pass
     - see the next table
   * - ``signoff run signoff/encap_slice.toml --only
       design,bench,coverage,mutants`` in ``ECO_OUT/src``
     - pass
     - lines 99.1%, branches 99.1%, mutants 30 of 30 and 20 of 20
   * - the same for ``signoff/srv6_encap.toml``
     - pass
     - lines 99.6%, branches 99.6%, mutants 28 of 30 and 16 of 20

The first directed failures on the base RTL, as ``eco-catch`` prints them::

    ERROR mixed cycle 355: mixed: second entry: probe of bucket 24 key c00020010db80000 gave hit 1 way 1 len 0, expected hit 1 way 1 len 1
    ERROR mixed cycle 360: mixed: 32-bit key with other bits beyond its length: probe of bucket 24 key 800020010db8ffff gave hit 0 way 3 len 0, expected hit 1 way 0 len 0
    ERROR mixed cycle 514: mixed: bits 15:0 zero: probe of bucket 26 key 8000a5c30db80000 gave hit 0 way 3 len 0, expected hit 1 way 2 len 0
    ERROR core edge 941 (784205): mixed: 32-bit block with other bits beyond its length: STATUS 03328c02 gave hit 0 way 2 length 0, expected hit 1 way 0 length 0
    ERROR core edge 1109 (924205): mixed: 48-bit block again: STATUS 033b4c06 gave hit 1 way 1 length 0, expected hit 1 way 1 length 1

The slice bench stops at its tenth error and the top bench prints only its
first 40, so they show five and four directed lines. Once a way differs, the
top's later installs and beats differ too. ``eco-catch`` was also run with the
RTL patch among the test patches, and stopped with ``the late change's
encap_slice bench passes on the base RTL``, as it must.

The top's mutant draw on the late change holds one new mutant in the changed
RTL, ``u_slice_5.u_dictionary_stage.lower_equal[3]`` stuck at 1. It survived
the first version of the top's run ``test=mixed``, which is why that run now
probes the bucket of four equal ways through every port, and is caught by it.
Mutant 101 is caught by ``test=install``. The survivors left are 17 and 24 of
the whole draw and 93, 95, 97 and 102 of the control draw, the same ones and for
the same reasons as in the run record of the mutant survivors.

Synthesis of the slice, both revisions by the project's script in one session
of ``eco-synth``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Base
     - Late change
     - Difference
   * - Cells
     - 5,954
     - 5,930
     - -24
   * - Logic cells
     - 5,660
     - 5,634
     - -26
   * - Flops
     - 1,642
     - 1,642
     - 0, no name added or lost
   * - Clock gates
     - 10
     - 10
     - 0

The base figure equals ``build/encap_slice/synth_stat.txt`` of the frozen
build. The first version of the RTL, with a reset and an enable on the port
register, stopped ``eco-synth`` with ``flops of the base revision missing:
\probe_len$_DFF_P_``.

ABC maps the whole slice again, so the difference mixes the change with
remapping elsewhere (XNOR2 cells fall from 123 to 0 and XOR2 cells rise from 40
to 210). A one-off trace of the fan-in of the seven probe result flops back to
flops and macro outputs, run outside the repository, gives 411 cells in the base
and 388 in the late change. Neither figure is the cost of the layout change,
which adds its gates to the routed base netlist without remapping it.

Four faulty copies of the late change's RTL, made outside the repository, were
each run through the slice bench, and each failed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - First failing line of ``test=mixed``
   * - bits 15 to 0 ignored for every key
     - ``48-bit key with other low bits ... gave hit 1``
   * - length bit left out of the compare
     - ``other length than the only way ... gave hit 1``
   * - bits 47 to 32 ignored instead of 15 to 0
     - ``bit 32 changed ... gave hit 1``
   * - ``probe_len`` not held between probes
     - ``probe results changed before the next PROBE completed``

A copy of the late change with the effect of mutant 101 written into the
engine failed five of the eleven top runs, each with ``result not cleared while
the command runs``.

Layout change
-------------

The layout stage does not copy a resynthesized compare into the routed slice.
It keeps the base's compare and every base cell where they are, and adds a mask
for each of the 64 bit compares of bits 15 to 0 (four ways of 16 bits) and a few
gates for ``probe_len``. The stage finds the gates by tracing the base netlist,
and it stops with an error where the netlist does not have the structure that it
expects.

For each way and bit, the dictionary's read data bit is followed through buffers
and inverters to the gates where it meets a register's output. The key bit's
register is the one that meets the bit in all four ways on the way to the probe
results. Every gate where the two meet must lead to ``probe_hit`` and
``probe_way`` alone, and no other gate may carry the entry bit there. Each
flop of the kit has only an inverted output, so the key register's output is the
complement of the key bit. The ``probe_hit`` and ``probe_len`` ports, which are
driven through one inverter from their flops, confirm it.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Compare found
     - Mask
     - In the current base
   * - A two-input gate of the entry bit and the key bit that gives their
       equality
     - OR with the inverted length bit on its output
     - 8 bits
   * - The same gate giving their difference
     - AND with the length bit on its output
     - 41 bits
   * - The bit merged by synthesis into larger gates with other bits
     - the entry bit reaches each of those gates through an AO22 that passes
       the key bit when the length bit is 0, so the gate sees the bit equal
     - 15 bits in 30 gates, 16 AO22 and 8 inverters for the key bit

Each way's masks take the length bit and its complement from their own two
drivers, which hang on one buffer at the key register's output.

The next state of ``probe_hit`` in the base is one gate that ANDs the OR of its
match inputs with a hold term (``compare | probe_hit``) and the reset. The stage
checks that gate and the hold term against their Liberty functions, then drives
``probe_len``'s register with ``(~compare | match inputs) & (~compare | length)
& (compare | probe_len)``. When ``compare`` is 1 the match inputs give the hit,
so the register loads ``|match & key[62]``, and otherwise it holds. The match
inputs pass only one new gate (OA31). The hold term is a copy of
``probe_hit``'s on ``probe_len``. The tie cell that held the register's input
low in the base is removed.

In all, the stage adds 86 cells, removes one and moves none. The run record
"Late change: layout stage on the base's routed slice" gives the route and the
sign-off of the revision.

Not run
-------

At this level the gate-level runs, the equivalence, structure and timing checks
were not run. They are part of the revision's sign-off, which that run record
reports.
