Mutant survivors of the slice and top benches
=============================================

The sign-off command draws mutants of the RTL, runs the bench on each one and
reports the mutants that no run catches. Both levels passed their bars, but the
slice left one control mutant and the top four drawn mutants and five control
mutants alive. We gave each survivor a better test where some input sequence at
that bench's ports can show it, and wrote down why not where none can. The RTL
and the draw were left as they were, so the runs below are on the same mutants.

Release 2.0
-----------

The SRAM clock gates change the slice's RTL, so both draws are new, and the
numbers below are those of the release 2.0 draw. Both benches are the locked
release 1.2 benches. The runs were::

    signoff run signoff/encap_slice.toml --only bench,coverage,mutants -j 3 --out build/mutants/slice
    signoff run signoff/srv6_encap.toml --only bench,coverage,mutants -j 3 --out build/mutants/top

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Caught
     - Set aside by the command's rule
     - Survivors
   * - slice, all
     - 30 of 30
     - 2, 7, 14
     - none
   * - slice, control
     - 20 of 20
     - none
     - none
   * - top, all
     - 28 of 30
     - 0, 2, 20
     - 18, 25
   * - top, control
     - 15 of 20
     - 103
     - 94, 96, 98, 102, 104

No survivor acts on the gating. Mutant 7 of the slice (``u_slab_0_gate.enable``
stuck at 1) and mutants 2 and 103 of the top (``bank_read[3]`` and a slab bank's
clock enable stuck at 1) only keep a gate open more often, which changes
nothing at the ports. The command set them aside by its rule, and neither the
design nor the bench was changed for them. Mutant 2 of the slice
(``list_3[0]`` stuck at 0 in the slab clock enables) was also set aside by that
rule, without proof. It stops the banks of group 1 in lookups of group 1, so
that they give the words of their last read. It was applied by hand to line 50
of ``rtl/slice/slice_slab.sv`` in a scratch copy of the repository, and the
locked slice bench was run on it from that copy's root::

    signoff run signoff/encap_slice.toml --only bench -j 4 --out ../mut2/out

The bench caught it in seven of its eight runs. Every failure is on a lookup
of an odd list, whose slab words lie in group 1::

    FAIL  bench        4 of 11 items passed, 17 s
    fail run/test=workload: BENCH FAIL, after: ERROR workload cycle 460: list 153 requested at 454: got valid 1 last 1 count 1 tag ad9f data 0000...c795d5f4e9c50000000000000000000
    fail run/test=install: BENCH FAIL, after: ERROR install cycle 307: list 3 requested at 301: ...

The saturate run passed on the mutant. Why it does not see the fault was not
looked into. No test was added for this mutant, since the locked bench catches
it.

The top's survivors are the release 1.2 survivors under new numbers: 18 is the
former 17 (header bit 3 written inverted), 25 the former 24 (staging of slab
word 3 on any command of way 3), 94, 96, 98 and 104 the former counter
survivors, covered by the counter bench below, and 102 the former 101
(``result_length`` written in every cycle). The reasons given for them below
still hold.

Release 1.2
-----------

Both runs after the change were made with::

    signoff run signoff/encap_slice.toml --only bench,coverage,mutants -j 4 --out build/bench_survivors/slice
    signoff run signoff/srv6_encap.toml --only bench,coverage,mutants -j 4 --out build/bench_survivors/top

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Caught before
     - Caught after
     - Survivors before
     - Survivors after
   * - slice, all
     - 30 of 30
     - 30 of 30
     - none
     - none
   * - slice, control
     - 19 of 20
     - 20 of 20
     - 102
     - none
   * - top, all
     - 26 of 30
     - 28 of 30
     - 3, 10, 17, 24
     - 17, 24
   * - top, control
     - 15 of 20
     - 15 of 20
     - 93, 95, 97, 101, 102
     - 93, 95, 97, 101, 102

The command's own lines after the change::

    PASS  mutants      2 of 2 items passed, 48 s                          (slice)
    all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

    PASS  mutants      2 of 2 items passed, 260 s                         (top)
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
    control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Bench, coverage and the RTL runs passed at both levels. Line and branch coverage
did not change (slice 99.1% and 99.1%, top 99.6% and 99.6%). On the RTL the eight
slice runs take 0.12 s together and the ten top runs 1.9 s, of which the counters
run takes 0.66 s (0.19 s before).

New tests
---------

Slice mutant 102 removes the reset of the install port's command register. A
command sampled at the edge where the slice's reset takes hold, one edge after
``rst_n`` is first sampled low at the pin, is then taken into a slice that is
already in reset. The reset run now stages a list, resets the slice with a
``STAGE_HEADER`` and then a ``STAGE_SLAB`` for word 3 at that edge, and commits
and looks up the list after each reset. The beat must carry the words staged
before the reset. The bench keeps the staged words through a reset, as the
specification says. A staging command sampled together with the first low
``rst_n`` is taken before the slice's copy of the reset acts, so it stages its
word and gets no ``probe_ack``. The interface specification states this (Reset
and table clearing), and the reset run checks it, as the note below describes.
The slice bench now also checks ``probe_way`` at 3 with no hit and
``probe_free_way`` at 3 with no invalid way, on every probe and while the results
are held.

Top mutant 10 makes slice 0 offer way 1 instead of way 3 when ways 0 to 2 are in
use. The old install run filled way 3 through port 3 only. It now fills ways 0
to 2 of a third bucket through port 7 and lets every port in turn install a new
block there, which must go to way 3, before the way is freed again.

Top mutant 3 stops the carry into the second 10-bit segment of port 3's header
count, which starts at 16,384 events. The counters run now sends lists that are
not installed on every port in every cycle for 17,000 cycles, then the
four-container list for 4,200 cycles, and reads all 24 counters under traffic
and then quiet. Every count passes 16,384 (at least 23,046 headers, 17,634 misses
and 20,408 containers per port).

Each new check was also run against a copy of the RTL in the build folder with
the fault put in by hand, outside the repository. The reset run failed with the
command register's reset removed, the probe checks failed on a free way or a
missed way of 1 instead of 3, the install run failed with port 0's free way 3
read as 1, and the counters run failed with the carry into the second segment
held at 0 (port 0 read 6,662 headers, expected 23,033 to 23,049).

A later change added commands at the edge of the first low ``rst_n`` to the
reset run. In four more resets it sends a ``STAGE_HEADER``, a ``STAGE_SLAB``
for word 1, a ``COMMIT`` of list 114 and a ``DICT_WRITE`` to bucket 9, one at
that edge of each reset. It checks that none of them gets a ``probe_ack``,
that the commits of lists 112 and 113 after the first two resets write the
words staged at the reset, and that list 114 and bucket 9 are empty after the
last two. The bench before this change passed on a copy of the RTL, outside
the repository, whose install port drops a command taken at that edge
(``accept`` gated with the slice's reset copy). The new reset run failed on that
copy at the lookups of lists 112 and 113, and on a copy whose ``probe_ack``
register has lost its reset, with ``probe_ack`` sampled at 1 two edges after
each staging command. On the RTL as committed, ``signoff run
signoff/encap_slice.toml --only bench -j 2`` passed 11 of 11 items in 39 s (the
reset run now has 11 resets in 4,309 cycles), and a run of bench, gatesim and
mutants passed with both draws at 30 of 30 and 20 of 20.

Survivors that stay
-------------------

17 (``u_slice_3.u_header_0.write_data[3]`` inverted).
  Header bits 15:0 are written as zero and ignored on read. The slice takes only
  bits 31:16 of the header word into its pipeline, so bit 3 of the macro reaches
  no register and no port, at the slice or at the top.

24 (``command_op == OP_STAGE_SLAB`` stuck at 1 in ``u_slice_0``'s enable of staged word 3).
  The mutant stages the data of any command whose ``inst_way`` is 3. The install
  engine drives way 3 only on a dictionary write to way 3, and drives way 0 on a
  probe, a header stage and a commit. Every commit of a usable header is the end
  of an install that stages all four slab words after its own dictionary write,
  and the engine sends no other command in between. The only commit without
  staging is Remove list, whose header has valid 0, so the slab words that it
  writes are read by no lookup before the next install of that list writes them
  again. No sequence at the top's ports shows it. The slice bench drives random
  operands on every command and catches it. A copy of the RTL with this fault
  passed all ten top runs and failed seven of the eight slice runs.

93, 95, 97 and 102 (port counters above the second segment).
  These mutants act on segment 2 (97, from 2^24 events), segment 3's all-ones
  flag (102, from about 2^44 events) and segment 5 (93 and 95, from 2^54 and
  2^55 events). A sequence at the ports can show each of them, but the counters
  cannot be preset, and 2^24 headers take 14 ms of simulated time, about 380 s
  of RTL simulation at the bench's measured 44,000 cycles per second. Even the
  containers count, at four per cycle, needs 4.2 million cycles (about 95 s) to
  reach segment 2. This is beyond the bench's 40 s limit, so these mutants are
  still open.

101 (``u_install_engine.result_length`` written in every cycle).
  The base revision ties ``probe_len`` low through its port register, so the
  engine's copy of the matched length is 0 in every cycle after reset, and
  ``STATUS.length`` reads 0 with or without the mutant. No port shows it in this
  revision. The late change drives ``probe_len``, and its bench can show the
  mutant as a nonzero result while the engine is busy.

Counter bench
-------------

Survivors 93, 95, 97 and 102 sit in the header counters of ports 7, 1, 0 and 5,
in segments 2 to 5 of the 64-bit event counter. The counter is a 4-bit low part
and six 10-bit segments, so segment ``k`` starts at bit 4 + 10k and the carries
that these mutants change come after 2^24 to 2^54 events. We wrote a unit bench
of the counter, ``tb/counter/event_counter_tb.sv``, which reaches them in a few
hundred cycles. It deposits a count just below a carry into the counter's
registers, sets each segment's all-ones flag to match the segment as counting
does, and compares the count in every cycle with a plain 64-bit sum, which
wraps as the interface specification states. The target ``counter-bench`` in
``tb/counter/counter.mk`` builds it with Verilator and runs it once for each
test below. All six runs passed on the RTL, in 2.4 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Checks
   * - ``test=carries``
     - for each segment, six upper parts (random, all ones, zero): the segment
       steps from 1022 to all ones, carries out after a second deposit of the
       parts below it, and steps once more from zero with no carry out
     - 655
   * - ``test=bits``
     - every bit from 1 to 63 set and cleared by a carry from a deposit just
       below it
     - 794
   * - ``test=wrap``
     - all ones held with no events, wrapped by each increment from 1 to 7, and
       16 counts just below 2^64
     - 149
   * - ``test=reset``
     - a core reset from all ones and from a random count, with increments
       during the reset
     - 47
   * - ``test=climb``
     - from reset, seven events a cycle to 2^24 + 2^14 with no deposit
     - 2,399,151
   * - ``test=random``, seed 1
     - 2,000 random counts whose segments are zero, 1022, all ones or random,
       twelve random increments each
     - 26,001

Each of the four mutants was put by hand into a copy of the counter's RTL in the
build folder, outside the repository, and the bench was run on each copy. A
copy changes the counter module, so the fault is in every instance and not only
in the port of the draw. Every copy failed four or five of the six runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Fault put in
     - Failing runs
     - First failing line at the mutant's segment
   * - 93
     - segment 5 adds 0 instead of 1
     - carries, bits, wrap, random
     - ``segment 5, pick 0, after +4: count 0xff80000000000001, expected 0xffc0000000000001``
   * - 95
     - bit 1 of segment 5 (count bit 55) read as 0
     - carries, bits, wrap, reset, random
     - ``segment 5, pick 0, deposit: count 0xff3ffffffffffffd, expected 0xffbffffffffffffd``
   * - 97
     - segment 2 adds 0 instead of 1
     - carries, bits, wrap, climb, random
     - ``segment 2, pick 0, after +5: count 0xf20c02fbfe000003, expected 0xf20c02fbff000003``
   * - 102
     - segment 3's all-ones flag loaded in every cycle
     - carries, bits, wrap, random
     - ``segment 3, pick 0, after +3: count 0x69753ffc00000002, expected 0x69752ffc00000002``

Each line begins with ``COUNTER FAIL``, and each failing run ends with
``BENCH FAIL`` and exit status 1. In the line of 102, segment 3's flag was set
while the segment stood at 1022, so the carry that took segment 3 to all ones
also stepped segment 4 (0x352 to 0x353). The climb run caught 97 with no
deposit, at the first carry into segment 2.

The bench does not count in the sign-off command's mutant check. We named it
once as an extra bench of the top and ran the bench, coverage and mutant checks.
The command built it and ran it under every mutant, but it puts its mutants into
a flattened netlist of ``srv6_encap``, in which the counters' registers have no
names, while the unit bench instantiates ``event_counter`` from the unchanged
RTL. It passed under every mutant, so the figures stayed at 28 of 30 and 15 of
20. The command also asks of its benches that they instantiate the top and never
reach inside it, which a deposit needs. The extra bench was taken out of the
configuration again, and the unit bench stands as one of our own checks, beside
the formal proof of the counter. It was not in the Makefile's rules when this
record was written. Both ``make ci`` and ``make signoff`` run it now. No bench of the top reaches
these segments within the bench's time limit, so 93, 95, 97 and 102 remain
survivors of the sign-off check, within its bars.

Mutant 101 shows only when ``probe_len`` can be 1, which the late change
allows. In the late change's top sign-off of the clean build, ``test=install``
catches it, and the control draw reads 16 of 20 (``doc/late_change.rst``).

.. list-table::
   :header-rows: 1

   * - Top, control draw
     - Before
     - With the extra bench
     - Without it, final
   * - caught
     - 15 of 20
     - 15 of 20
     - 15 of 20
   * - survivors
     - 93, 95, 97, 101, 102
     - 93, 95, 97, 101, 102
     - 93, 95, 97, 101, 102
   * - mutant check time
     - 260 s
     - 371 s
     - 378 s

The two runs of this change shared the machine with a place-and-route run, so
their times compare with each other but not with the earlier 260 s. The
command's lines with the extra bench::

    PASS  bench        13 of 13 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 65 s
    PASS  mutants      2 of 2 items passed, 371 s
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
    control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

And without it, in the configuration as committed::

    PASS  bench        13 of 13 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 378 s
    all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 2 set aside)
    control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Both runs were made with the command below, the second with the output folder
``signoff_final``::

    signoff run signoff/srv6_encap.toml --only bench,coverage,mutants -j 4 --out build/tb_counter/signoff

The unit bench was run on the RTL only. The faults were put in by hand at module
level, and the command's own mutants of the flattened top were not simulated
with it.

Not checked
-----------

The sign-off runs above were on RTL only. Gate-level runs, and mutants drawn
after a change to the RTL, were not run here.
