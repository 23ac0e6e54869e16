Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row below
is a fault shown by its failing case, and the specification now carries the fix.
Rows DR-1 to DR-10 come from that review. Rows SR-1 to SR-3 come from a second
review of the plan, and the interface specification takes them in. Rows RR-1 to
RR-3 come from a review of the landed design at release 1.2, and RR-3 is open. Rows
CG-1 to CG-3 come from the review of the release 2.0 plan for SRAM clock
gating, and the specification carries their fixes (sections SRAM clocks and
Power).

The review found sound the mapping of list index to macros, the field widths,
the container counts within 512 bits, the 7,876 um2 of macros in a core of
205 by 102 um at 52%, the pin counts on every edge, the atomicity of a commit
against lookups, the dictionary read-modify-write, the dedup compare (about
540 ps left after the derated dictionary read, an estimate on a typical-only
view), the expander within the period, and single-cycle timing between the two
clocks.

The review of the release 2.0 plan found sound the gate enables, which are
formed from registers and timed against the early gate clock with about 250 ps
to spare at SS (estimate). Unread banks never reach a beat for counts 0, 16
and 17 to 31, for invalid headers, for flavors 2 and 3, with both packings and
both block lengths. The review also found sound the commit ordering with
count-gated banks, the probe, merge and clear enables, which equal ``ce_in``,
and reset, the 256-cycle clear and scan shift with the gates held open by
``test_mode``. The bench has no hierarchy peeks and no race on gated clocks in
zero-delay simulation, and the power arithmetic holds. The enables' margin was
an estimate that did not hold on the layout. The gate's own clock pin sits the
lead plus the gate's delay before the flops, the kit's gate has 85 ps of setup
on its enable at SS, and the slab enables decode the count in six cells, so
they had 34.6 ps of setup slack at the tree stage and 65.0 ps on the final
layout (``runs/encap_slice_sram_gating.rst``). They met timing, and the
slice's worst paths are elsewhere.

The bench runs named below passed on the RTL in the sign-off command's bench
check at both levels (``signoff run --only bench``). Each row names the
gate-level, timing and drop runs made so far, and marks as planned what has not
run. Rows RR-1 to RR-3 and CG-1 to CG-3 name the runs of release 2.0 that
cover them.

.. list-table::
   :header-rows: 1
   :widths: 7 33 10 27 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - After power-up, a scan test or a core reset during a broadcast, the
       header words and dictionary rows hold random bits that differ between
       slices. An uninstalled list then sends a beat with a random count about
       half the time, about 4 buckets in 64 read full, and a probe can offer a
       way that other slices still use.
     - serious
     - A core reset empties the tables. Each slice writes zero to both header
       macros and the dictionary in 256 cycles with ``req_ready`` at 0, and AXI
       waits for all slices.
     - Slice ``test=reset``, top ``test=core_reset`` (reset in mid-broadcast,
       then installs and lookups on every port): passed on the RTL, from random
       SRAM starts. Sign-off gatesim of the slice from random starts: passed on
       its synthesized and routed netlists; of the top: passed on its routed
       netlist once the final step renamed the nets that a netlist joins to
       ports (``runs/srv6_encap_route.rst``).
   * - DR-2
     - No port carried the control clock or its phase. With the fabric's edge
       on the other core edge, an AXI input valid at 1,733 ps is captured at
       1,667 ps. A reset on the divider would stop the control clock or leave
       it unknown.
     - serious
     - Input ``ctrl_phase`` from the chip's divider, registered with no reset as
       the clock gate's enable, and ``clk_ctrl`` defined with edges 1, 2 and 5.
     - Top ``test=phase`` and ``test=both_resets``: passed on the RTL. The
       four-state reset simulation: passed on the RTL and on the synthesized
       top. The top's sign-off timing slack, which times the AXI ports on
       ``clk_ctrl``, passed in both modes at every corner in the second clean
       build (``runs/clean_build_2.rst``) and in the clean build of
       release 1.2 (setup +12.2 ps at SS and hold +5.1 ps at FF,
       ``runs/release_1_2_clean_build.rst``). The top's Liberty views read the AXI
       ports within 1.6 ps of flat timing (``runs/srv6_encap_liberty.rst``,
       section Early and late views).
   * - DR-3
     - A south-strip register drives ``inst_`` to slice 7 over about 900 um of
       M7. With repeaters only in the channels the net takes about 530 ps in
       RVT and 430 ps in LVT, against 417 ps at half the period.
     - serious
     - A register beside every north-edge pin on both sides, 600 ps outside
       each slice in its port budgets, LVT repeaters and clock buffers in the
       column.
     - Flat timing script on the placed and the routed top, listing the worst
       ``inst_``, ``probe_``, ``stat_`` and ``rst_n`` paths of slices 6 and 7,
       and sign-off timing slack at both levels. On the placed top the flat
       timing script gives -6.9 ps worst setup and lists these paths
       (``runs/srv6_encap_place.rst``). On global routes with the clock tree
       the first top missed by up to 170.4 ps on the ``inst_`` nets to slices 6
       and 7 (``runs/srv6_encap_route.rst``), and its routed flat timing by
       346.7 ps, because 393 column nets ran on M3 and M5 beside the column.
       With those runs held to M7, repeaters on long jogs and the launch
       registers of the far slices clocked up to 99 ps early, the rebuilt top
       has +36.1 ps of setup at SS on global routes
       (``runs/srv6_encap_closure.rst``). In the whole sign-off run of its
       second route the ``inst_`` paths pass, and the worst path is slice 5's
       ``stat_miss`` to a strip counter, -63.9 ps at SS (flat: -62.5 ps). The
       third build gives the capture registers of the slices' outputs delay
       stages to 40 ps after the mean, and its whole sign-off run passes setup
       in both modes at every corner; flat setup is +25.7 ps at SS
       (``runs/srv6_encap_build3.rst``). In the second clean build the worst
       path is the column net to slice 4's ``inst_data[1]``, +2.1 ps at SS in
       sign-off and +5.0 ps in flat timing (``runs/clean_build_2.rst``).
   * - DR-4
     - A tie cell driving ``probe_len`` leaves the slice's Liberty without an
       arc on it, so the top never times its 900 um net. The late change would
       add the arc after the top is frozen.
     - serious
     - ``probe_len`` comes from its own port register with D tied low, kept
       through synthesis. The late change rewires only its input.
     - Sign-off timing slack of the base top, showing the eight ``probe_len``
       paths, the flat timing script, and the late change's top sign-off on the
       unchanged top. The flat timing script lists the eight ``probe_len``
       paths on the placed top, the worst with 508.7 ps of setup slack, and
       on the routed top with 210.1 ps (slice 7) at SS and 101.4 ps of hold at
       FF. In the second clean build they read 221.8 ps of setup at SS and
       87.5 ps of hold at FF in flat timing, and the sign-off runs of the base
       top and of the late change's top pass, with an arc on ``probe_len`` in
       both revisions' slice views (``runs/clean_build_2.rst``).
   * - DR-5
     - Nothing can be removed. A list moved to a new block leaves its old entry
       valid, dead blocks fill their buckets, and installs then fail as full
       for good.
     - serious
     - Remove list commits a header with valid 0. Free way broadcasts an
       invalid entry, used only when no list points at it.
     - Slice ``test=install``, top ``test=install`` (fill a bucket, free a way,
       install into it, remove a list and look it up): passed on the RTL.
   * - DR-6
     - With two lanes the second beat leaves at cycle 7, and a transit register
       would push it to cycle 8. An install that lengthens a list races the
       parser's idea of its length, and a probe in the freed slot overwrites
       the cycle-4 register that the second beat still needs.
     - serious with fewer than four lanes
     - The transit register only with four lanes, the expander holding the
       second beat's data, the parser's rule for length changes, and a request
       in the slot after a two-beat list dropped and counted.
     - While ``LANES`` is 4 every header is one beat and the case cannot arise.
       Every bench run checks the fixed 6-cycle latency on each beat. If the
       first synthesis chooses fewer lanes, the slice bench gains a run with
       two-beat lists and a probe in the following slot. The latency check
       passed in every run on the RTL.
   * - DR-7
     - A control reset during an install cleared a stored busy bit. Software
       then started a second install and read the first one's result as its
       own.
     - minor
     - Busy is read from the engine, a start while busy is refused with an
       error bit, and the result names its port and list.
     - Top ``test=ctrl_reset`` (``axi_aresetn`` in mid-install) and
       ``test=errors``: passed on the RTL.
   * - DR-8
     - The count field can hold 17 to 31, which with a 48-bit block needs up to
       7 containers.
     - minor
     - The engine refuses counts above 16, and a slice treats such a header as
       not usable.
     - Slice ``test=invalid`` (such a header written over the install bus,
       count 0 expected), top ``test=errors``: passed on the RTL.
   * - DR-9
     - The kit's fakeram models OR each write into the old word and read
       unknown when not enabled, and the dictionary's view has no model.
       Re-installing a uSID 0x0001 as 0x0002 reads 0x0003.
     - minor
     - Our own SRAM models with plain writes, behind the wrappers, in RTL and
       netlist simulation.
     - Slice ``test=install`` and top ``test=install`` (re-install with changed
       uSIDs and read them back): passed on the RTL, and the slice's runs on
       its routed netlist in sign-off gatesim.
   * - DR-10
     - The slice's drop analysis feeds its M6 pins along their whole length, but
       in the top current enters only where M7 straps cross them. At a 40 um
       strap pitch that adds about 8.7 mV, more than the slice's 7 mV share.
     - minor
     - M7 straps over the slices at most 20 um apart, and the slice's drop
       analysis fed only at those crossings.
     - Sign-off ir of the slice with its sources at the crossings. With M6
       straps every 5.4 um it read 1.57% against the slice's 1%. With M6
       straps of 0.416 um and M5 straps both every 2.7 um it reads 0.46% on
       VDD and on VSS, in a whole run that passes
       (``runs/encap_slice_grid.rst``). The first routed top read 1.85% on VSS
       and 1.21% on VDD against its 2% (``runs/srv6_encap_route.rst``), and the
       second clean build 1.98% and 1.77%, summed with the slice's to 2.44%
       and 2.23% against 3% (``runs/clean_build_2.rst``).
   * - SR-1
     - The relation between ``ctrl_phase`` and the control edges was loose. A
       bench that clocks AXI from a free clock of its own, or from the wrong
       core edge, passes while the block's control edges sit one core cycle
       off the fabric's, and nothing checks when the AXI outputs change.
     - serious
     - ``ctrl_phase`` sampled at 1 at core edge ``n`` makes core edge ``n+1`` a
       control edge. The top bench divides its AXI clock from the core clock
       and checks that the block's AXI outputs change only just after the
       fabric's edges.
     - Top ``test=phase`` and ``test=both_resets``: passed on the RTL.
   * - SR-2
     - After a core reset abandons an install, ``STATUS`` still shows the
       result of an earlier command. Software that starts a command and polls
       ``done`` takes that old result as the new one's.
     - minor
     - A core reset clears the result and sets the sticky ``STATUS.emptied``.
       The result is also cleared when a start is accepted.
     - Top ``test=core_reset`` and ``test=install``: passed on the RTL.
   * - SR-3
     - Port delays had no stated reference. Counted from the ``clk`` pin they
       include the block's own insertion delay, a large part of an 833 ps
       cycle, and the chip cannot balance the parser's, deparser's and fabric's
       clocks against the block's.
     - serious
     - Port delays count from the mean clock arrival at the port registers. A
       target insertion delay and its tolerance, from the signed-off layout,
       are stated for chip integration.
     - Sign-off timing slack on the port budgets and the skew at port
       registers, and the figure in the integration notes. The slice's
       sign-off passes both, with 27.2 ps of skew at its port registers at
       SS. The top's sign-off passes its port skew check on both clocks (1.5 ps
       on ``clk_core`` and 6.3 ps on ``clk_ctrl`` at SS), and the integration
       notes state the target from that run and a tolerance of 5 ps, derived
       from the smallest output hold slack at FF in sign-off and in flat timing
       (``runs/top_strap_short.rst``). The hand-off constraints take the
       target from the top's sign-off run of the same layout, and the trunk is
       held as routed after detailed route, so that the target moved by 0.2 ps
       from detailed route to sign-off, and by 3.7 ps between two builds of the
       top from their own detailed routes at release 1.2
       (``runs/srv6_encap_clock_trunk.rst``,
       ``runs/release_1_2_clean_build.rst``).
   * - RR-1
     - Two builds of the top from the same inputs at 8 threads place 381 of
       its 38,797 instances differently, and every later stage differs. A
       release then does not rebuild to the same layout from its commit.
     - serious
     - The first difference is in the top's placement stage, at
       ``optimize_mirroring``, and only in orientations. The command ranks nets
       by length in a table keyed by their addresses in memory, so nets of
       equal length (26,268 of 30,258, such as the column links) come in
       another order in each session. The stage now mirrors by a pass of its
       own with the same rule, in database order.
     - Two runs of the top's placement stage from one floorplan database at 8
       threads gave identical databases, reports and chains. The stages after
       placement were not run twice. The slice's scripts still call
       ``optimize_mirroring``; the two clean builds of release 1.2 gave the
       same slice database, but that is not a proof.
   * - RR-2
     - A ``make signoff`` that is stopped and started again runs every
       sign-off run and own check again in full. Only the layout stages resume
       from the last finished stage.
     - minor
     - Each sign-off run and own check is skipped when it passed before on
       the same content of its inputs, command line, flags and tool version,
       and runs again otherwise (``scripts/signoff.sh``,
       ``scripts/step_inputs.py``). File dates never decide. The late
       change's own layout rules still go by file dates.
     - Runs of ``scripts/signoff.sh`` with stub tools: a second run skipped
       every step, a date change skipped too, a changed input reran exactly
       the steps that read it, and a failed or stopped step ran again. The
       real flow has not been stopped and resumed.
   * - RR-3
     - The top's clock tree is built on M5's wire estimate and arrives 49.4 ps
       later at SS on the routes than that estimate gives, so the arrivals that
       the tree stage balances are not those of the routed top.
     - minor
     - Open. The tree stage's clock wire estimate is to be matched to the
       routed clock nets.
     - Planned: the tree-stage and routed arrivals of the top's registers at
       SS compared in the next build of the top.
   * - CG-1
     - The first plan for release 2.0 had the tree balance the gated macro
       clock pins against their registers. At release 1.2 the SRAM clocks lead
       the flops' mean by 60 ps at SS (68 ps reached). With that lead the late
       change's ``probe_len`` has +12.6 ps and ``probe_hit`` +22.1 ps at SS,
       and with ideal clocks the SRAMs' 50 ps input hold misses by 10.7 ps at
       FF. Balanced, the redone late change misses by about 40 to 50 ps at SS,
       and its clock tree is frozen.
     - serious
     - Every macro clock pin, measured through its gate, at least
       ``sram_clock_advance`` (60 ps) before the flops' mean at SS, checked at
       the tree stage, which fails otherwise. The late change is run on the
       release 2.0 base before that base is frozen, and ``probe_len`` and
       ``probe_hit`` must meet setup at SS there.
     - The tree stage's report of each macro clock pin against the flops'
       mean (``flow/scripts/cts.tcl``): 70.8 ps at the tree stage, 71.7 ps on
       the final layout. The late change's sign-off on the 2.0 base passed,
       with ``probe_len`` at +14.3 ps and ``probe_hit`` at +46.3 ps at SS
       (``runs/release_2_0_build.rst``).
   * - CG-2
     - The ``clock_gate`` wrapper uses ``ICGx1_ASAP7_75t_R``, and every ``ICG``
       cell is dont-use, so no repair sizes it. Driving a macro's 25 fF clock
       pin it gives about 357 ps of transition at SS against the view's 227 ps
       limit, and 184 ps of delay, which would leave no room for the lead.
     - serious
     - A strong gate, ``ICGx8DC_ASAP7_75t_L`` (about 40 ps into 25 fF at SS),
       behind its own wrapper ``sram_clock_gate``, in the place of release
       1.2's per-macro clock buffer.
     - Sign-off electrical and clock checks at every corner and mode, and
       the flow's final report of the worst clock pin slew and of each
       macro's clock arrival (``runs/encap_slice_sram_gating.rst``).
   * - CG-3
     - With gating the workload charges a slab bank as little as about 0.5 mW
       and a header macro about 1.7 mW, so the sign-off command's drop is no
       longer taken at the specification's 3 mW per SRAM at full read rate.
       Power added to the macros in the sign-off configuration would also count
       into the power figure, about 55 mW a slice against the 28.0 mW goal.
     - minor
     - The command's drop stays at the workload's power. Our own drop run on
       the release 2.0 databases clocks every macro in every cycle (about
       3.4 mW each in the views) and is held to 1% for the slice, 2% for the
       top and 3% summed.
     - Own drop run at full read rate at both levels in ``make signoff``:
       slice 0.24% / 0.28%, top 1.84% / 1.69%, summed 2.09% / 1.96% (VSS /
       VDD), and its fault entry in the slice's sign-off
       (``runs/release_2_0_build.rst``).
