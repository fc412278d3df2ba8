# Linosa-RMP

Linosa-RMP is the region-bitmap miss predictor of a server processor's home agent. For each read that reaches the
home agent it looks up the line's 4 KB region in one of four bank partitions and reads the region's 64-bit line
bitmap. A clear bit predicts that no cache holds the line, and the block then issues an early DRAM read while the
snoop is still in flight, to be cancelled or merged on the snoop outcome. Fill and eviction notices keep the bitmaps
current. The design is SystemVerilog, implemented with OpenROAD-flow-scripts on ASAP7 at 1.0 GHz as two levels: the
partition `rmp_bank`, hardened once and placed four times, and the top `linosa_rmp`, with 22 SRAM macros, an IEEE
1149.1 TAP, memory BIST and scan.

![linosa_rmp after placement](runs/linosa_rmp-placed.png)

The design is not signed off. Both levels are placed with their constraints, and the bank's clock tree has reached
global route in a trial (runs/2026-12-20-bank-cts-2.rst); the top's clock tree, routing, GDS and the whole sign-off
run are the next work.

## Targets and measured results

Figures come from the runs named in the last column (runs/), at commit c44b054 or later where the run record says
so. Timing figures rest on typical-only SRAM views and on placed, unrouted databases, so they are estimates.

| target | limit | measured | run |
|---|---|---|---|
| requests accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| notices accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| request to early read, uncontended | 7 cycles | 6 | bench `+test=latency` |
| MBIST through the TAP | 25,000 cycles | 21,910 | bench `+test=mbist` |
| mutants caught, all / control | 85% / 70% | 100% / 95% (30 of 30, 19 of 20), 97% / 90% with `--seed 2` | runs/2026-12-20-bench.rst |
| RTL coverage, lines / branches | 90% / 90% | 100% / 100% with one unreachable arm excluded (99.79% / 99.73% before), bank 100% / 100% | runs/2026-12-20-bench.rst |
| cells, all levels | about 105,000 | 105,310 at first synthesis | runs/2026-12-20-cell-count.rst |
| `rmp_bank` cells | 44,000 ceiling | 19,985 | runs/2026-12-20-cell-count.rst |
| `linosa_rmp` own cells | 34,000 ceiling | 25,370 | runs/2026-12-20-cell-count.rst |
| partition utilization | 54% | 54.2% placed | runs/2026-12-20-bank-place-1.rst |
| setup WNS at SS, `rmp_bank`, func / mbist | 0 ps | +68.6 / +68.6 ps placed | runs/2026-12-20-bank-place-1.rst |
| setup WNS at SS, `linosa_rmp`, func / mbist | 0 ps | +1.02 / +1.02 ps placed | runs/2026-12-20-top-place-2.rst |
| channels between partitions | 10 um at most | 9.99 um | runs/2026-12-20-top-place-2.rst |
| SLVT share | 32% | 14.9% in the bank, 0% at the top | runs/2026-12-20-bank-place-1.rst |
| static IR drop | 2.0% top, 0.4% bank | not run yet | |
| scan chains within 10% of the mean | | not stitched yet | |

## Test command

    make test

runs `signoff run ... --only lock,design,bench` for both levels: the lock check, the design description and the
twelve runs of the top testbench on the RTL (the bank is tested where it stands, in all four copies). CI runs
`.ci/run`, which adds mutants, the bank's flow through global placement with its checks and `signoff run --early`,
the bank's views, and the top's synthesis with `--early` on its netlist.

Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the early-read protocol and the bank pipeline (rumur, outside CI) |
| `make bank-place`, `make bank-timing` | the partition through placement, and its timing by mode and corner |
| `make bank-views` | the partition's LEF and Liberty, one corner a session |
| `make bank-check-placed` | legal cells and macros, every supply pin on a net, supply nets in one piece |
| `make bank-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers, scan flops |
| `make bank-early` | `signoff run --early` on the placed bank |
| `make top-synth`, `make top-place`, `make top-timing`, `make top-early` | the same for the top |

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform in `$FLOW_HOME`,
Verilator, KLayout's Python module (`$PYTHON_EXE`) and rumur (Debian package, installed by `.ci/run`).

## Layout

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds the project's models of the two-port macros |
| tb/ | the top testbench |
| model/ | the Python reference model, the vector generator and the Murphi models |
| tests/cases/ | vectors written by model/gen_vectors.py |
| flow/ | ORFS settings and hooks for each level, the floorplan generators, the SDC of each mode and level |
| scripts/ | the floorplan check and the layout picture |
| signoff/ | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| doc/ | the specification, the interface, integration notes, the design review and the model notes |
| runs/ | the run table and a record of each run that decided something |
