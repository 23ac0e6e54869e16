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

The slice's RTL now mends three faults. REPLACE-C-SID containers after the first
carry their C-SIDs from their low end (Compressed SRv6 Segment List Encoding,
section 4.2.1). `req_ready` falls at the pin's first low sample of `rst_n`, so
no request is accepted at the edge at which the slice's logic enters reset.
With fewer than four lanes, a first beat whose second beat a core reset would
clear is dropped. The locked benches and vectors hold the new container order,
and `tests/directed/run.sh` shows each mend (`runs/container_order_and_reset.rst`).

The slice, the top and the late change were built again from the mended RTL by
`SIGNOFF_FLAGS=--record make signoff`. Both slice revisions are signed off. The
top fails its routing and LVS checks in both revisions on one short, between a
column repeater's `inst_data` net to slice 6 and the VSS grid on M6, which is
not yet repaired, so this layout has no hand-off views. The slice flow needed
two changes on the way (global route keeps every buffer in setup repair and
sizes once more on the final routes, and the ECO upsizes the drivers of nets
over the slew limit).

| Level | Revision | Sign-off run of `make signoff` |
|---|---|---|
| `encap_slice` | base | SIGNOFF PASS, 29 checks |
| `encap_slice` | late change | SIGNOFF PASS, 28 checks |
| `srv6_encap` | base | SIGNOFF FAIL, routing and lvs (one short) |
| `srv6_encap` | late change | SIGNOFF FAIL, routing and lvs (the same short) |

Release 2.0, which gates the clock of each SRAM macro (a slice draws 14.6 mW on
the workload against 42.8 mW at release 1.2 and the goal of 28.0 mW), was built
from a fresh clone of commit 7e64937 and signed off in all four configurations
(`runs/release_2_0_clean_build.rst`). It was not tagged, and its RTL has the
faults above.

`signoff/pending` holds no rows: nothing is open in the sign-off command at
either level. The project's own checks in `make signoff` all passed: flat
timing and the Liberty comparison in both revisions, the four-state
simulations, scan shift, the SLVT share, the floorplan check, the counter bench
and proof, and the summed and full-rate drops in both revisions.

The slice's tree stage hangs the eleven gates on a trunk buffer through a
buffer for each group of nearby gates and keeps every macro clock pin at least
60 ps ahead of the flops' mean at SS (70.8 ps reached, 71.7 ps on the final
layout). The record `runs/encap_slice_sram_gating.rst` covers the faults that
the first builds showed and their fixes. `make signoff` resumes a stopped run:
each sign-off run and own check is skipped when it passed before on the same
content of its inputs. The top's placement repeats from the same inputs, since
`optimize_mirroring`, which ordered nets of equal length by their memory
addresses, is replaced by a pass in database order.

Open items:

- The top's short to VSS on M6 (above). The top's global route still lets
  setup repair remove buffers, which the slice no longer does.
- The new layout has no clean build from a fresh clone and no `--release` runs.
- The late change's own layout rules still go by file dates, not content.
- The slice's flow still calls `optimize_mirroring`. Its databases repeated
  between the clean build and the working build of release 2.0, on one machine
  with one thread count, which is no proof.
- The slices' Liberty views leave out the slice's own wire from `clk` to its
  first clock buffer, about 6.5 ps at SS, and read output hold optimistically
  at SS; flat timing of the top stays the check across the hierarchy.
- The top's tree is still built on M5's wire estimate, which read its
  registers 49.4 ps late at SS at release 1.2.
- Two of the top trunk's channel nets took M2 below the clock's layer range in
  global route at release 1.2, for a reason not found.

Release 1.2 is tagged `release-1.2`, release 1.1 `release-1.1` and release 1.0
`release-1.0`.

## Targets and results

Figures are from the sign-off runs of the first release 2.0 clean build of commit
7e64937, in `SIGNOFF_FLAGS=--record make signoff`
(`runs/release_2_0_clean_build.rst`), unless the row names another run. The
working build (`runs/release_2_0_build.rst`) gave the same figures. The layout
of the mended RTL is not yet signed off at the top, so its figures stand in
`runs/container_order_and_reset.rst` and in `runs/signoff.csv`, which its runs
wrote: slice setup +18.4 ps at SS and hold +5.3 ps at FF, 14.6 mW, top setup
+23.1 ps and hold +5.2 ps, 127.4 mW.

| Target | Specification | Base revision | Late change | Run |
|---|---|---|---|---|
| Core clock, slice | 833.33 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup +14.1 ps (SS), hold +0.3 ps (FF), both modes | setup +13.1 ps, hold +0.3 ps | sign-off, `runs/release_2_0_clean_build.rst` |
| Core clock, top | as above, slices by their routed views | setup +26.7 ps (SS), hold +5.2 ps (FF) and +22.2 ps (SS), both modes | setup +26.7 ps, hold +5.2 ps (FF) | sign-off, `runs/release_2_0_clean_build.rst` |
| Flat timing, top | setup and hold across the hierarchy, every mode and corner | setup +29.9 ps at SS, on `clk_ctrl` (+32.9 ps on `clk_core`); hold +19.4 ps at SS and +2.3 ps at FF, both modes | setup +20.7 ps at SS (`probe_len` of slice 0); hold as in the base | `make -f flow/top.mk flat-timing-final`, `make -f eco/late_change.mk eco-flat-timing`, `runs/flat_timing_groups.rst` |
| Top clock | one insertion delay for all port registers, stated for chip integration | `clk_core` port registers at 511.5 / 411.7 / 353.1 ps (SS / TT / FF), `clk_ctrl` at 549.9 / 441.1 / 377.7 ps; port skew 9.6 and 4.3 ps at SS; clock-pin slew 35.0 ps at TT; targets 512 / 412 / 353 and 550 / 441 / 378 ps, neighbours no earlier and up to 15 ps later | the same (frozen tree) | sign-off, `doc/integration.rst` |
| Throughput | 1,000 headers per 1,000 cycles per slice | 1,000 (slice and top benches) | 1,000 | bench check, both levels |
| Latency | at most 7 cycles | 6 cycles, asserted on every beat | 6 cycles | both benches |
| Slice cells | about 6,000 (corrected from the first estimate of 24,000), at most 12,000 planned | 6,003 synthesized, 8,267 placed as sign-off counts them | 94 added, 1 removed, none moved | `runs/synthesis.rst`, `runs/release_2_0_clean_build.rst` |
| Top cells | about 14,000 (estimate), at most 28,000 planned | 16,508 synthesized, 26,945 placed as sign-off counts them, with the column repeaters, clock and hold buffers | none added or moved | `runs/synthesis.rst`, `runs/release_2_0_clean_build.rst` |
| Top outline | slices in one column, channels of 12 um at most | 195.75 by 864.0 um die, channels of 6.48 um | the same | `runs/srv6_encap_place.rst` |
| Slice utilization | 52% | 52.3% after placement, 52.9% at sign-off | | `make check-floorplan`, sign-off |
| Slice outline | about 2:1 | 182.79 by 95.04 um core, 1.92:1 | the same | `runs/encap_slice_route.rst` |
| Macro channels | no overflow, no gcell between macros over 90% | overflow 0, worst 88.9% | | `reports/grt_summary.txt` of the slice |
| Slice clock | skew and insertion delay; SRAM clock pins at least 60 ps before the flops' mean at SS | 269 ps mean insertion at SS from the pin, 88 ps skew, 17.5 ps at the port registers; clock-pin slew 29.0 ps at TT; latest SRAM pin 70.8 ps ahead at the tree stage and 71.7 ps on the final layout | the same (frozen tree) | sign-off, `runs/encap_slice_sram_gating.rst` |
| SLVT share | at most 25% of cells | 0% at both levels | 0% | `scripts/check_slvt.tcl` |
| DRC and LVS | no marker beyond a stock block's | 0 and clean at both levels | 0 and clean | sign-off |
| Slew | 320 ps at most | worst 317 ps at SS (top) | the same | sign-off |
| Power | goals of 28.0 mW a slice and 235.0 mW for the top on the workload | slice 14.7 mW, top 127.4 mW on the whole workload run (estimates, typical-only SRAM views); 42.8 and 352.3 mW at release 1.2 | slice 14.7 mW | sign-off, `scripts/power_by_macro.py` |
| Static IR drop | 1% slice, 2% top, 3% summed, with 3 mW per SRAM at full read rate | at the workload: slice 0.21% / 0.24% (VSS / VDD), top 1.75% / 1.57%, summed 1.96% / 1.81%; every SRAM clocked in every cycle: slice 0.24% / 0.28%, top 1.84% / 1.69%, summed 2.09% / 1.96% | slice the same | sign-off, `scripts/ir_full_rate.py`, `scripts/check_ir_sum.py` |
| Run time | `make signoff` within 5 hours | 230 min from an empty folder, of which the top's build took 138 min | | `runs/release_2_0_clean_build.rst` |

The slice is about a quarter of its cell estimate. Its function is complete,
with four expander lanes, and nothing was padded to reach the estimate.

## Test

```
make ci
```

This is what `.ci/run` calls. It compares the locked limits, runs both
levels' benches, coverage and mutants in the sign-off command, runs the
directed cases of the container order and the core reset's edges with two and
four lanes (`tests/directed/run.sh`), builds the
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
