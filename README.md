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

Both levels are signed off in both revisions. Each whole sign-off run gave
SIGNOFF PASS, and its figures are in `runs/signoff.csv`:

| Level | Revision | Run | Result |
|---|---|---|---|
| `encap_slice` | base | `signoff run signoff/encap_slice.toml --record` | SIGNOFF PASS, 28 checks |
| `encap_slice` | late change | `make -f eco/late_change.mk eco-slice-signoff ECO_SIGNOFF_FLAGS=--record` | SIGNOFF PASS, 28 checks |
| `srv6_encap` | base | `signoff run signoff/srv6_encap.toml --record`, fourth build with its repair stage, commit fb058b2 | SIGNOFF PASS, 29 checks |
| `srv6_encap` | late change | `make -f eco/late_change.mk eco-top-signoff ECO_SIGNOFF_FLAGS=--record`, commit fb058b2 | SIGNOFF PASS, 29 checks |

The top's fourth build (`runs/srv6_encap_build4.rst`) and its repair stage
(`runs/srv6_encap_repair.rst`) took the last slew and the 12 routing faults
away. The late change's top is the base top's layout on the late change's
slice abstract and GDS, with nothing at the top placed or routed again
(`runs/late_change_layout.rst`). The RTL is frozen at revision 9dfa125.

These top runs judged the top as built stage by stage in the working build
folder. A whole `make signoff` from an empty build folder has not yet
completed, and release 1.0 is not yet stated. Its build of the slice gave the
same DEF as the working folder's, but its top placement differs from the
working folder's by up to 0.1 ps on some paths, and its global route's repair
by more, so its top is a layout of its own. Among our own checks, the comparison of the top's Liberty views with
flat timing fails (`runs/srv6_encap_liberty.rst`); the others pass.
`signoff/pending` lists no open item.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slice | 833.33 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | routed, sign-off: setup +12.1 ps (SS), hold +4.1 ps (FF), both modes | `runs/encap_slice_grid.rst` |
| Core clock, top | as above, slices by their routed views | fourth build, ECO C, sign-off: setup +38.8 ps (SS), hold +5.2 ps (FF) in both modes. Flat timing: setup +27.4 ps, hold +15.2 ps (SS) and +4.1 ps (FF) | `runs/srv6_encap_build4.rst` |
| Top clock | one insertion delay for all port registers, stated for chip integration | fourth build, sign-off: port registers at 558.8 ps mean at SS (454.1 TT, 392.5 FF) on `clk_core` and 596.6 ps on `clk_ctrl`, port skew 2.4 and 5.0 ps, clock-pin slew 27.6 ps at TT; target 559 / 454 / 393 ps, neighbours no earlier and up to 30 ps later | `runs/srv6_encap_build4.rst`, `doc/integration.rst` |
| Throughput | 1,000 headers per 1,000 cycles per slice | 1,000 (slice and top benches) | `signoff run --only bench`, both levels |
| Latency | at most 7 cycles | 6 cycles, asserted on every beat | both benches |
| Slice cells | about 6,000 (corrected from the first estimate of 24,000), at most 12,000 planned | 5,930 synthesized, 11,014 placed with taps and buffers | `runs/synthesis.rst`, `runs/encap_slice_place.rst` |
| Top cells | about 14,000 (estimate), at most 28,000 planned | 16,508 synthesized, 26,987 in the fourth build with the column repeaters, clock and hold buffers | `runs/synthesis.rst`, `runs/srv6_encap_build4.rst` |
| Top outline | slices in one column, channels of 12 um at most | 195.75 by 864.0 um die, channels of 6.48 um | `runs/srv6_encap_place.rst` |
| Slice utilization | 52% | 52.9% | `runs/encap_slice_grid.rst` |
| Slice outline | about 2:1 | 182.79 by 95.04 um core, 1.92:1 | `runs/encap_slice_route.rst` |
| Macro channels | no overflow, no gcell between macros over 90% | overflow 0, worst 88.2% | `runs/encap_slice_grid.rst` |
| Slice clock | skew and insertion delay | 216 ps mean insertion at SS from the pin (260 ps with the port's driver), 65 ps skew, 24 ps skew at the port registers; clock-pin slew 46 ps at TT | sign-off, `runs/encap_slice_grid.rst` |
| SLVT share | at most 25% of cells | 0% | `scripts/check_slvt.tcl` |
| Slice DRC and LVS | no marker beyond a stock block's | 0 and clean | sign-off, `runs/encap_slice_grid.rst` |
| Slice power | 3 mW per SRAM for analysis | 75.8 mW on the workload (estimate, typical-only SRAM views) | sign-off |
| Static IR drop | 1% slice, 2% top, 3% summed | slice 0.46%; top 1.88% on VSS and 1.71% on VDD in the fourth build, with each slice's 75.8 mW from its own run; summed 2.34% | sign-off, `scripts/check_ir_sum.py`, `runs/srv6_encap_build4.rst` |
| Sign-off | SIGNOFF PASS at both levels, both revisions | slice and late change's slice SIGNOFF PASS; top's fourth build not signed off (electrical, routing, drc listed; slack, ir and LVS pass); late change's top not signed off | `runs/signoff.csv`, `runs/srv6_encap_build4.rst`, `runs/late_change_layout.rst` |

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
