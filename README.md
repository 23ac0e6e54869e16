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

REPLACE-C-SID containers after the first carry their C-SIDs from their low end
(Compressed SRv6 Segment List Encoding, section 4.2.1). `req_ready` falls at the
pin's first low sample of `rst_n`, so no request is accepted at the edge at
which the slice's logic enters reset. With fewer than four lanes, a first beat
whose second beat a core reset would clear is dropped. The locked benches and
vectors hold this container order, and `tests/directed/run.sh` checks each of
these behaviours (`runs/container_order_and_reset.rst`).

Every sign-off run also measures two layout rule classes over the whole die
with KLayout decks of our own (`signoff/decks/`), since the kit's deck runs
there on a sample of windows and misses some faults altogether: the width of M4
to M7 across the routing direction, which must not be an even multiple of the
minimum width, and the gaps at the short edges of M2 and M3. The top's clock
port is one M6 track high, and the decks judge no fault at either level in
either revision. A directed case with two lanes checks that a second beat's
lanes beyond its containers are zero (`runs/layout_rules_whole_die.rst`).

The slice, the top and the late change are built by `SIGNOFF_FLAGS=--record
make signoff`, and all four configurations are signed off
(`runs/container_order_and_reset.rst`, `runs/top_strap_short.rst`,
`runs/layout_rules_whole_die.rst`). The slice's global route keeps every buffer
in setup repair and sizes once more on the final routes, and its ECO upsizes the
drivers of nets over the slew limit. The top's repair stage routes again each
net that the router shorted to a supply net, with any of its global route that
lay under a supply strap of the same layer moved one GCell off the strap, and it
fails on any short that the router leaves.

| Level | Revision | Sign-off run of `make signoff` |
|---|---|---|
| `encap_slice` | base | SIGNOFF PASS, 29 checks |
| `encap_slice` | late change | SIGNOFF PASS, 28 checks |
| `srv6_encap` | base | SIGNOFF PASS, 30 checks |
| `srv6_encap` | late change | SIGNOFF PASS, 29 checks |

Release 2.0, which gates the clock of each SRAM macro (a slice draws 14.6 mW on
the workload against 42.8 mW at release 1.2 and the goal of 28.0 mW), was built
from a fresh clone of commit 7e64937 and signed off in all four configurations
(`runs/release_2_0_clean_build.rst`). It was not tagged, and its RTL has
neither the container order nor the reset behaviour above.

`signoff/pending` holds no rows: nothing is open in the sign-off command at
either level. The project's own checks in `make signoff` all passed: flat
timing and the Liberty comparison in both revisions, the four-state
simulations, scan shift, the SLVT share, the floorplan check, the counter bench
and proof, and the summed and full-rate drops in both revisions.

The slice's tree stage hangs the eleven gates on a trunk buffer through a
buffer for each group of nearby gates and keeps every macro clock pin at least
60 ps ahead of the flops' mean at SS (70.3 ps reached, 72.5 ps on the final
layout). The record `runs/encap_slice_sram_gating.rst` covers the faults that
the first builds showed and their fixes. `make signoff` resumes a stopped run:
each sign-off run and own check is skipped when it passed before on the same
content of its inputs. The top's placement repeats from the same inputs, since
it mirrors cells in a pass in database order and not by `optimize_mirroring`,
which orders nets of equal length by their memory addresses.

Open items:

- Signal wires on M3 lie 21 nm from the 34 nm edge of the supply grid's via
  pads, where the kit's rule M1.S.2 (which holds for M3) asks for 25 nm: 1,456
  gaps in the slice and 12,037 in the top (1,470 and 12,149 in the late
  change). The flow's stock `gcd` block leaves
  the same gap (8 of them), so our deck counts these in its log and does not
  judge them. Taller pads or a keep-out around them in the router would remove
  them.
- The smallest output hold slack at FF is 11.1 ps (top sign-off, mode shift),
  against 41.1 ps at release 2.0, and the top's `clk_core` port registers are
  reached at 590.6 ps at SS against 511.5 ps. The cause was not traced. The
  tolerance on the neighbouring clocks is therefore 5 ps, where release 2.0
  stated 15 ps (`doc/integration.rst`, section Clocks).
- The late change's slice meets setup at SS by 15 fs, on the path from `key[1]`
  to `probe_len`. Flat timing of the late change's top leaves 6.2 ps on the same
  path in slice 0.
- The top's global route lets setup repair remove buffers, which the slice's
  does not.
- The late change's own layout rules go by file dates, not content.
- The slice's flow calls `optimize_mirroring`. Its databases repeated
  between the clean build and the working build of release 2.0, on one machine
  with one thread count, which is no proof.
- The slices' Liberty views leave out the slice's own wire from `clk` to its
  first clock buffer, about 6.5 ps at SS, and read output hold optimistically
  at SS; flat timing of the top stays the check across the hierarchy.
- The top's tree is built on M5's wire estimate, which read its
  registers 49.4 ps late at SS at release 1.2.
- Two of the top trunk's channel nets took M2 below the clock's layer range in
  global route at release 1.2, for a reason not found.

Release 1.2 is tagged `release-1.2`, release 1.1 `release-1.1` and release 1.0
`release-1.0`.

## Targets and results

Figures are from the sign-off runs and own checks of the build of commit
6375f1a from an empty build folder by `SIGNOFF_FLAGS=--record make signoff`
(`runs/layout_rules_whole_die.rst`), unless the row names another run. The figures of
every sign-off run are in `runs/signoff.csv`, which these runs wrote.

| Target | Specification | Base revision | Late change | Run |
|---|---|---|---|---|
| Core clock, slice | 833.33 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup +18.4 ps (SS), hold +5.3 ps (FF) and +7.1 ps (SS), both modes | setup +0.015 ps, hold +5.3 ps | sign-off |
| Core clock, top | as above, slices by their routed views | setup +23.1 ps (SS), hold +5.2 ps (FF) and +21.7 ps (SS), both modes | setup +23.1 ps, hold +5.2 ps (FF) | sign-off |
| Flat timing, top | setup and hold across the hierarchy, every mode and corner | setup +28.7 ps at SS; hold +20.6 ps at SS and +5.2 ps at FF, both modes | setup +6.2 ps at SS (`probe_len` of slice 0); hold as in the base | `make -f flow/top.mk flat-timing-final`, `make -f eco/late_change.mk eco-flat-timing` |
| Top clock | one insertion delay for all port registers, stated for chip integration | `clk_core` port registers at 590.6 / 480.8 / 416.3 ps (SS / TT / FF), `clk_ctrl` at 633.3 / 513.1 / 442.9 ps; port skew 1.5 and 6.3 ps at SS; clock-pin slew 26.4 ps at TT; targets 591 / 481 / 416 and 633 / 513 / 443 ps, neighbours no earlier and up to 5 ps later | the same (frozen tree) | sign-off, `doc/integration.rst` |
| Throughput | 1,000 headers per 1,000 cycles per slice | 1,000 (slice and top benches) | 1,000 | bench check, both levels |
| Latency | at most 7 cycles | 6 cycles, asserted on every beat | 6 cycles | both benches |
| Slice cells | about 6,000 (corrected from the first estimate of 24,000), at most 12,000 planned | 5,945 synthesized, 8,156 placed as sign-off counts them | 96 added, 1 removed, none moved | `runs/synthesis.rst`, sign-off |
| Top cells | about 14,000 (estimate), at most 28,000 planned | 16,508 synthesized, 27,045 placed as sign-off counts them, with the column repeaters, clock and hold buffers | none added or moved | `runs/synthesis.rst`, sign-off |
| Top outline | slices in one column, channels of 12 um at most | 195.75 by 864.0 um die, channels of 6.48 um | the same | `runs/srv6_encap_place.rst` |
| Slice utilization | 52% | 52.3% after placement, 52.9% at sign-off | | `make check-floorplan`, sign-off |
| Slice outline | about 2:1 | 183.11 by 95.04 um core, 1.93:1 | the same | `make check-floorplan` |
| Macro channels | no overflow, no gcell between macros over 90% | overflow 0, worst 90.0%, none over | | `reports/grt_summary.txt` of the slice |
| Slice clock | skew and insertion delay; SRAM clock pins at least 60 ps before the flops' mean at SS | 260.6 ps mean insertion at SS from the pin, 68.7 ps skew, 27.2 ps at the port registers; clock-pin slew 43.9 ps at TT; latest SRAM pin 70.3 ps ahead at the tree stage and 72.5 ps on the final layout | the same (frozen tree) | sign-off, `reports/final_sram_clocks.rpt` of the slice |
| SLVT share | at most 25% of cells | 0% at both levels | 0% | `scripts/check_slvt.tcl` |
| DRC and LVS | no marker beyond a stock block's | 0 and clean at both levels; own decks over the whole die find no even-multiple width on M4 to M7 and no judged gap at the short edges of M2 and M3, and count 1,456 (slice) and 12,037 (top) M3 gaps at the grid's via pads, a class that the stock `gcd` block has too | 0 and clean; 1,470 and 12,149 gaps at the via pads | sign-off, `signoff/decks/` |
| Slew | 320 ps at most | worst 311.7 ps at SS (top) | the same | sign-off |
| Power | goals of 28.0 mW a slice and 235.0 mW for the top on the workload | slice 14.6 mW, top 127.4 mW on the whole workload run (estimates, typical-only SRAM views); 42.8 and 352.3 mW at release 1.2 | slice 14.7 mW, top 127.5 mW | sign-off, `scripts/power_by_macro.py` |
| Static IR drop | 1% slice, 2% top, 3% summed, with 3 mW per SRAM at full read rate | at the workload: slice 0.19% / 0.24% (VSS / VDD), top 1.53% / 1.58%, summed 1.72% / 1.82%; every SRAM clocked in every cycle: slice 0.24% / 0.27%, top 1.63% / 1.70%, summed 1.87% / 1.97% | the same | sign-off, `scripts/ir_full_rate.py`, `scripts/check_ir_sum.py` |
| Run time | `make signoff` within 5 hours | missed: 305 min, the sum of two passes (layout from an empty folder in 197 min, slice 48 and top 149, in the first; sign-off runs and own checks in 108 min in the second), no single pass timed; 230 min in one pass at release 2.0 | | this build, `runs/release_2_0_clean_build.rst` |

The slice is about a quarter of its cell estimate. Its function is complete,
with four expander lanes, and nothing was padded to reach the estimate.

## Test

```
make ci
```

This is what `.ci/run` calls. It compares the locked limits, runs both
levels' benches, coverage and mutants in the sign-off command, runs the
directed cases of the container order, the zeroed lanes of a two-lane second
beat and the core reset's edges with two and four lanes
(`tests/directed/run.sh`), builds the
slice through placement with its gates on constraints, macros and supplies,
checks the floorplan, and runs the early sign-off of both levels. It ends with
a line that counts the passed and failed steps. CI streams no layout, so the
own layout decks run only in `make signoff`.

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
