# SRv6 encapsulation table

`srv6_encap` is the encapsulation table of an SRv6 gateway router, with a
compressed-SID dictionary. It serves eight 800GbE ports. Each port has its own
slice partition, `encap_slice`, which turns a policy request (a 9-bit list
index and a 16-bit tag) into a 512-bit header beat of up to four 128-bit
containers, one header per 833 ps cycle, six cycles after the request. Each
slice holds eleven SRAMs: two list-header macros, a replica of the locator
dictionary and eight slab banks of uSIDs. Shared top logic installs lists over
AXI4-Lite, deduplicates locator blocks in the dictionary, and counts headers,
misses and containers per port. The kit is ASAP7, the core clock 1.2 GHz, and
the flow is our own Yosys and OpenROAD Tcl driven by make.

![Routed slice partition](runs/encap_slice_final.png)

The picture shows the routed slice: the dictionary at the north-west corner,
the two header macros below it, and the eight slab banks in mirrored pairs on
the north and south edges, with the request registers in the west strip and
the expander and beat registers in the east region.

## Status

Release 1.2 is built and signed off from a clean checkout. At commit 3812702,
`SIGNOFF_FLAGS=--record make signoff` from an empty build folder exited 0 with
all 23 steps passed in 202 min, both levels signed off in both revisions, and
`signoff run --release` then passed at each level and revision of that build.
The run is recorded in `runs/release_1_2_clean_build.rst`, and its figures are
in `runs/signoff.csv`.

| Level | Revision | Sign-off run of `make signoff` | Release run |
|---|---|---|---|
| `encap_slice` | base | SIGNOFF PASS, 29 checks, with its two fault entries | SIGNOFF PASS with `--release`, 30 checks |
| `encap_slice` | late change | SIGNOFF PASS, 28 checks | SIGNOFF PASS with `--release`, 29 checks |
| `srv6_encap` | base | SIGNOFF PASS, 30 checks, with its four fault entries outside release runs | SIGNOFF PASS with `--release`, 31 checks, all eight fault entries |
| `srv6_encap` | late change | SIGNOFF PASS, 29 checks | SIGNOFF PASS with `--release`, 30 checks |

Since release 1.1 the slice's limits no longer add 3 mW to each SRAM, since the
kit's SRAM views already draw 3.4 mW a macro when clocked every cycle. The top's
hand-off views now come as a late and an early library at each corner, written
from flat timing of the routed top, and the comparison of the views with flat
timing passes in both revisions (`runs/srv6_encap_liberty.rst`). Each own check
of `make signoff` was seen to fail on a bad input, in ten fault entries of the
sign-off configurations and three runs by hand (`runs/own_checks_faults.rst`).
The ECO and the repair hold the top's clock trunk as routed. The register tree
then moved by 0.2 ps at SS from detailed route to sign-off, and this build's
tree read 3.7 ps earlier than that of the working build of release 1.2, whose
top came from another detailed route (`runs/srv6_encap_clock_trunk.rst`). The
tolerance stated for the neighbouring clocks is now 15 ps, from the output hold
margin at FF. The 30 ps of release 1.1 was more than its own margin.

`signoff/pending` lists no open item. Our own checks all passed in `make
signoff`. Open items:

- The slices' Liberty views leave out the slice's own wire from `clk` to its
  first clock buffer, about 6.5 ps at SS, and read hold at the slice's outputs
  up to 15.4 ps better than the slice's netlist at SS. The top's sign-off reads
  these views, so flat timing of the top stays the check across the hierarchy.
- The top's tree is still built on M5's wire estimate, which reads its
  registers 49.4 ps late at SS. The fitted wire that matches the routes is used
  only for the record.
- The top's placement differs between two builds with the same inputs and
  thread count, in 381 of 38,797 instances. The cause was not traced.
- A `make signoff` that is stopped resumes its layout stages from the last
  finished one, but runs every sign-off run and own check again.
- Two of the trunk's channel nets take M2 below the clock's layer range in
  global route, for a reason not found.

Release 1.2 is tagged `release-1.2`, release 1.1 `release-1.1` and release 1.0
`release-1.0`.

## Targets and results

Figures are from the sign-off runs of the clean build of release 1.2, in
`SIGNOFF_FLAGS=--record make signoff` at commit 3812702
(`runs/release_1_2_clean_build.rst`), unless the row names another run.

| Target | Specification | Base revision | Late change | Run |
|---|---|---|---|---|
| Core clock, slice | 833.33 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup +12.1 ps (SS), hold +4.1 ps (FF), both modes | setup +10.3 ps, hold +4.0 ps | sign-off |
| Core clock, top | as above, slices by their routed views | setup +12.2 ps (SS), hold +5.1 ps (FF) and +24.5 ps (SS), both modes | the same | sign-off, `runs/release_1_2_clean_build.rst` |
| Flat timing, top | setup and hold across the hierarchy, every mode and corner | setup +17.0 ps at SS; hold +19.5 ps at SS and +4.1 ps at FF, both modes | setup +17.0 ps at SS; hold +17.3 ps at SS and +4.1 ps at FF, both modes | `make -f flow/top.mk flat-timing-final`, `make -f eco/late_change.mk eco-flat-timing` |
| Top clock | one insertion delay for all port registers, stated for chip integration | `clk_core` port registers at 566.9 / 460.6 / 398.0 ps (SS / TT / FF), `clk_ctrl` at 608.4 / 492.2 / 424.2 ps; port skew 2.2 and 5.6 ps at SS; clock-pin slew 24.3 ps at TT; targets 567 / 461 / 398 and 608 / 492 / 424 ps, neighbours no earlier and up to 15 ps later; the register tree within 0.2 ps at SS from detailed route to sign-off | the same (frozen tree) | sign-off, `doc/integration.rst` |
| Throughput | 1,000 headers per 1,000 cycles per slice | 1,000 (slice and top benches) | 1,000 | bench check, both levels |
| Latency | at most 7 cycles | 6 cycles, asserted on every beat | 6 cycles | both benches |
| Slice cells | about 6,000 (corrected from the first estimate of 24,000), at most 12,000 planned | 5,954 synthesized, 8,199 placed as sign-off counts them | 86 added, 1 removed, none moved | `runs/synthesis.rst`, `runs/late_change_layout.rst` |
| Top cells | about 14,000 (estimate), at most 28,000 planned | 16,508 synthesized, 26,907 placed as sign-off counts them, with the column repeaters, clock and hold buffers | none added or moved | `runs/synthesis.rst`, `runs/release_1_2_clean_build.rst` |
| Top outline | slices in one column, channels of 12 um at most | 195.75 by 864.0 um die, channels of 6.48 um | the same | `runs/srv6_encap_place.rst` |
| Slice utilization | 52% | 52.3% after placement | | `make check-floorplan` |
| Slice outline | about 2:1 | 182.79 by 95.04 um core, 1.92:1 | the same | `runs/encap_slice_route.rst` |
| Macro channels | no overflow, no gcell between macros over 90% | overflow 0, worst 88.2% | | `runs/encap_slice_grid.rst` |
| Slice clock | skew and insertion delay | 216 ps mean insertion at SS from the pin, 65 ps skew, 24 ps skew at the port registers; clock-pin slew 46 ps at TT | the same (frozen tree) | `runs/encap_slice_grid.rst` |
| SLVT share | at most 25% of cells | 0% at both levels | 0% | `scripts/check_slvt.tcl` |
| DRC and LVS | no marker beyond a stock block's | 0 and clean at both levels | 0 and clean | sign-off |
| Slew | 320 ps at most | worst 308 ps at SS (top) | the same | sign-off |
| Power | 3 mW per SRAM at full read rate, which the kit's SRAM views already draw (3.4 mW) | slice 42.8 mW, top 352.3 mW on the workload (estimates, typical-only SRAM views) | 42.8 and 352.4 mW | sign-off |
| Static IR drop | 1% slice, 2% top, 3% summed | slice 0.39%; top 1.87% on VSS and 1.61% on VDD; summed 2.27% and 1.97% | the same | sign-off, `scripts/check_ir_sum.py` |
| Run time | `make signoff` within 5 hours | 3 h 22 min from an empty folder (4 h 46 min at release 1.1, `runs/clean_build_2.rst`) | | `runs/release_1_2_clean_build.rst` |

The slice is about a quarter of its cell estimate. Its function is complete,
with four expander lanes, and nothing was padded to reach the estimate.

## Test

```
make ci
```

This is what `.ci/run` calls. It compares the locked limits, runs both
levels' benches, coverage and mutants in the sign-off command, builds the
slice through placement with its gates on constraints, macros and supplies,
checks the floorplan, and runs the early sign-off of both levels. It ends with
a line that counts the passed and failed steps.

`make all` builds the slice to GDS and its views, `make -f flow/top.mk top`
builds the top from the slice's views to GDS and its own views, and `make -f
flow/top.mk flat-timing-final` times the routed top flat across the hierarchy.
`make signoff` does all of that from a clean checkout and then runs the sign-off
command on both levels and our own checks (`scripts/signoff.sh`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, SymbiYosys
with Z3, KLayout and Python 3. The ASAP7 platform files are read where they lie
under `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the shared wrappers |
| `tb/` | the slice and top benches, and the SRAM simulation models |
| `model/` | the Python reference model and the generator of the bench vectors |
| `tests/` | vectors written by the model, and the formal proof of the counters |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and their settings |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | run records, report excerpts and layout pictures |
