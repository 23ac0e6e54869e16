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

Both levels are signed off in both revisions. `make signoff` was run once, from
a fresh clone at commit 13a456e with an empty build folder, and took 4 h 46 min.
It built the slice, the top and the late change's slice and top, and each whole
sign-off run on that build, with `--record`, gave SIGNOFF PASS. Its figures are
in `runs/signoff.csv`, and the run is recorded in `runs/clean_build_2.rst`.

| Level | Revision | Sign-off run of the clean build | Release run |
|---|---|---|---|
| `encap_slice` | base | SIGNOFF PASS, 28 checks | SIGNOFF PASS with `--release`, 29 checks |
| `encap_slice` | late change | SIGNOFF PASS, 28 checks | SIGNOFF PASS with `--release`, 29 checks |
| `srv6_encap` | base | SIGNOFF PASS, 29 checks | SIGNOFF PASS with `--release`, 30 checks |
| `srv6_encap` | late change | SIGNOFF PASS, 29 checks | SIGNOFF PASS with `--release`, 30 checks |

Release 1.1 is the commit tagged `release-1.1`. Its layouts and sign-off runs
come from the second clean build at commit 13a456e, in which `signoff run
--release` passed on each level and revision. The commits after 13a456e change
documents, records, the comment lines of the hand-off constraints and the make
rules of the late change's own checks and sign-off root. Release 1.0, tagged
`release-1.0`, came from the first clean build (`runs/clean_build.rst`), whose
flat timing missed hold at a slice input. The second clean build mends that:
the slices' Liberty views now carry the slice's derates in their setup and hold
values, and the top's hold repair runs at SS as well as at FF.

`signoff/pending` lists no open item. Of our own checks, 20 of 21 passed in the
run, flat timing among them in both modes at both corners. The comparison of
the top's Liberty views with flat timing fails (`runs/srv6_encap_liberty.rst`):
the request inputs now read within its limits, but hold at the outputs reads up
to 36.4 ps better in the views, because each clock-to-output arc has one delay
table, which holds the latest path, and setup at the `hdr_` outputs reads up to
8.2 ps better. Chip integration signs off the block's ports from the hand-off
constraints until that is mended. Flat timing and the Liberty comparison of the
late change's top were run after `make signoff`, in the same checkout, with the
rules that it now runs. Flat timing passes there too, and the comparison fails
as the base top's does.

## Targets and results

Figures are from the second clean build's sign-off runs at commit 13a456e
unless the row names another run.

| Target | Specification | Base revision | Late change | Run |
|---|---|---|---|---|
| Core clock, slice | 833.33 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup +12.1 ps (SS), hold +4.1 ps (FF), both modes | setup +10.3 ps, hold +4.0 ps | sign-off, `runs/clean_build.rst` |
| Core clock, top | as above, slices by their routed views | setup +2.1 ps (SS), hold +1.6 ps (FF) and +24.0 ps (SS), both modes | the same | sign-off, `runs/clean_build_2.rst` |
| Flat timing, top | setup and hold across the hierarchy, every mode and corner | setup +5.0 ps at SS; hold +19.5 ps at SS and +1.6 ps at FF, both modes | setup +5.0 ps at SS; hold +17.3 ps at SS and +1.6 ps at FF, both modes (run after `make signoff`, same checkout) | `make -f flow/top.mk flat-timing-final`, `make -f eco/late_change.mk eco-flat-timing` |
| Top clock | one insertion delay for all port registers, stated for chip integration | `clk_core` port registers at 586.3 / 478.9 / 415.7 ps (SS / TT / FF), `clk_ctrl` at 629.9 / 512.5 / 444.1 ps; port skew 3.2 and 5.8 ps at SS; clock-pin slew 25.0 ps at TT; targets 586 / 479 / 416 and 630 / 512 / 444 ps, neighbours no earlier and up to 30 ps later | the same (frozen tree) | sign-off, `doc/integration.rst` |
| Throughput | 1,000 headers per 1,000 cycles per slice | 1,000 (slice and top benches) | 1,000 | bench check, both levels |
| Latency | at most 7 cycles | 6 cycles, asserted on every beat | 6 cycles | both benches |
| Slice cells | about 6,000 (corrected from the first estimate of 24,000), at most 12,000 planned | 5,954 synthesized, 8,199 placed as sign-off counts them | 86 added, 1 removed, none moved | `runs/synthesis.rst`, `runs/late_change_layout.rst` |
| Top cells | about 14,000 (estimate), at most 28,000 planned | 16,508 synthesized, 26,890 placed as sign-off counts them, with the column repeaters, clock and hold buffers | none added or moved | `runs/synthesis.rst`, `runs/clean_build_2.rst` |
| Top outline | slices in one column, channels of 12 um at most | 195.75 by 864.0 um die, channels of 6.48 um | the same | `runs/srv6_encap_place.rst` |
| Slice utilization | 52% | 52.3% after placement | | `make check-floorplan` |
| Slice outline | about 2:1 | 182.79 by 95.04 um core, 1.92:1 | the same | `runs/encap_slice_route.rst` |
| Macro channels | no overflow, no gcell between macros over 90% | overflow 0, worst 88.2% | | `runs/encap_slice_grid.rst` |
| Slice clock | skew and insertion delay | 216 ps mean insertion at SS from the pin, 65 ps skew, 24 ps skew at the port registers; clock-pin slew 46 ps at TT | the same (frozen tree) | `runs/encap_slice_grid.rst` |
| SLVT share | at most 25% of cells | 0% at both levels | 0% | `scripts/check_slvt.tcl` |
| DRC and LVS | no marker beyond a stock block's | 0 and clean at both levels | 0 and clean | sign-off |
| Slew | 320 ps at most | worst 310 ps at SS (top, as sign-off rounds it) | the same | sign-off |
| Power | 3 mW per SRAM for analysis | slice 75.8 mW, top 616.3 mW on the workload (estimates, typical-only SRAM views) | 75.8 and 616.4 mW | sign-off |
| Static IR drop | 1% slice, 2% top, 3% summed | slice 0.46%; top 1.98% on VSS and 1.77% on VDD; summed 2.44% and 2.23% | the same | sign-off, `scripts/check_ir_sum.py` |
| Run time | `make signoff` within 5 hours | 4 h 46 min in one invocation: slice 30 min, top 3 h 19 min, both tops' sign-off 40 min beside each other, hand-off and own checks about 25 min | | `runs/clean_build_2.rst` |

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
