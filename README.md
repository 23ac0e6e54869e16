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

Both levels are signed off in both revisions. `make signoff` was run in a
fresh clone with an empty build folder: it built the slice, the top and the
late change's slice and top, and each whole sign-off run on that build gave
SIGNOFF PASS. Its figures are in `runs/signoff.csv`, and the run and how it
went are in `runs/clean_build.rst`.

| Level | Revision | Sign-off run of the clean build | Release run |
|---|---|---|---|
| `encap_slice` | base | SIGNOFF PASS, 28 checks | SIGNOFF PASS with `--release`, 29 checks |
| `encap_slice` | late change | SIGNOFF PASS, 28 checks | SIGNOFF PASS with `--release`, 29 checks |
| `srv6_encap` | base | SIGNOFF PASS, 29 checks | SIGNOFF PASS with `--release`, 30 checks |
| `srv6_encap` | late change | SIGNOFF PASS, 29 checks | SIGNOFF PASS with `--release`, 30 checks |

Release 1.0 is the commit tagged `release-1.0`. Its layouts and sign-off runs
come from the clean build at commit 9d93c4e, in which `signoff run --release`
passed on each level and revision; the commits after it change documents,
records, the comment lines of the hand-off constraints and the four-state
check's models of layout-only cells. The clean run was one build from an empty
folder in two invocations of `make signoff`, since the first passed `--record`
and `--release` together and its sign-off steps stopped at once
(`runs/clean_build.rst`).

`signoff/pending` lists no open item. Among our own checks, the comparison of
the top's Liberty views with flat timing fails (`runs/srv6_encap_liberty.rst`):
the views read the slices' request and header ports more optimistically than
flat timing, and chip integration signs off the block's ports from the hand-off
constraints until that is mended. Flat timing of the clean build's top also fails: hold at SS is -2.5 ps in mode func and -5.8 ps in mode shift, from `req_valid[5]` into slice 5's header stage, which the slice's Liberty view reads as passing. The fourth build in the working folder passed it with 15.2 ps. The four-state simulation of the netlist stopped in that run on the taps and fill that the final netlist now holds, and passed once its script modelled them. The other own checks passed (`runs/clean_build.rst`).

## Targets and results

Figures are from the clean build's sign-off runs at commit 9d93c4e unless the
row names another run.

| Target | Specification | Base revision | Late change | Run |
|---|---|---|---|---|
| Core clock, slice | 833.33 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup +12.1 ps (SS), hold +4.1 ps (FF), both modes | setup +10.3 ps, hold +4.0 ps | sign-off, `runs/clean_build.rst` |
| Core clock, top | as above, slices by their routed views | setup +32.9 ps (SS), hold +3.3 ps (FF), both modes | the same | sign-off, `runs/clean_build.rst` |
| Flat timing, top | setup and hold across the hierarchy, every mode and corner | fails hold at SS: -2.5 ps (func) and -5.8 ps (shift) at `req_valid[5]` into slice 5; setup +27.4 ps at SS, hold +4.1 ps (func) and +2.9 ps (shift) at FF. The fourth build passed with hold +15.2 ps at SS | not run | `make -f flow/top.mk flat-timing-final` |
| Top clock | one insertion delay for all port registers, stated for chip integration | `clk_core` port registers at 558.4 / 453.3 / 391.6 ps (SS / TT / FF), `clk_ctrl` at 602.8 / 489.3 / 422.8 ps; port skew 3.5 and 5.8 ps at SS; clock-pin slew 26.8 ps at TT; targets 558 / 453 / 392 and 603 / 489 / 423 ps, neighbours no earlier and up to 30 ps later | the same (frozen tree) | sign-off, `doc/integration.rst` |
| Throughput | 1,000 headers per 1,000 cycles per slice | 1,000 (slice and top benches) | 1,000 | bench check, both levels |
| Latency | at most 7 cycles | 6 cycles, asserted on every beat | 6 cycles | both benches |
| Slice cells | about 6,000 (corrected from the first estimate of 24,000), at most 12,000 planned | 5,954 synthesized, 8,199 placed as sign-off counts them | 86 added, 1 removed, none moved | `runs/synthesis.rst`, `runs/late_change_layout.rst` |
| Top cells | about 14,000 (estimate), at most 28,000 planned | 16,508 synthesized, 26,865 placed as sign-off counts them, with the column repeaters, clock and hold buffers | none added or moved | `runs/synthesis.rst`, `runs/clean_build.rst` |
| Top outline | slices in one column, channels of 12 um at most | 195.75 by 864.0 um die, channels of 6.48 um | the same | `runs/srv6_encap_place.rst` |
| Slice utilization | 52% | 52.3% after placement | | `make check-floorplan` |
| Slice outline | about 2:1 | 182.79 by 95.04 um core, 1.92:1 | the same | `runs/encap_slice_route.rst` |
| Macro channels | no overflow, no gcell between macros over 90% | overflow 0, worst 88.2% | | `runs/encap_slice_grid.rst` |
| Slice clock | skew and insertion delay | 216 ps mean insertion at SS from the pin, 65 ps skew, 24 ps skew at the port registers; clock-pin slew 46 ps at TT | the same (frozen tree) | `runs/encap_slice_grid.rst` |
| SLVT share | at most 25% of cells | 0% at both levels | 0% | `scripts/check_slvt.tcl` |
| DRC and LVS | no marker beyond a stock block's | 0 and clean at both levels | 0 and clean | sign-off |
| Slew | 320 ps at most | worst 307.9 ps at SS (top) | the same | sign-off |
| Power | 3 mW per SRAM for analysis | slice 75.8 mW, top 616.3 mW on the workload (estimates, typical-only SRAM views) | 75.8 and 616.4 mW | sign-off |
| Static IR drop | 1% slice, 2% top, 3% summed | slice 0.46%; top 1.85% on VSS and 1.68% on VDD; summed 2.31% | the same | sign-off, `scripts/check_ir_sum.py` |
| Run time | `make signoff` within 5 hours | 4 h 34 min over the two invocations: slice 26 min, top 3 h 13 min, both tops' sign-off 37 min beside each other, hand-off and own checks about 30 min (`runs/clean_build.rst`) | | `runs/clean_build.rst` |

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
