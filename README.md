# Linosa-RMP

Linosa-RMP is the region-bitmap miss predictor of a server processor's home agent. For each read that reaches the
home agent it looks up the line's 4 KB region in one of four bank partitions and reads the region's 64-bit line
bitmap. A clear bit predicts that no cache holds the line, and the block then issues an early DRAM read while the
snoop is still in flight, to be cancelled or merged on the snoop outcome. Fill and eviction notices keep the bitmaps
current. The design is SystemVerilog, implemented with OpenROAD-flow-scripts on ASAP7 at 1.0 GHz as two levels: the
partition `rmp_bank`, hardened once and placed four times, and the top `linosa_rmp`, with 22 SRAM macros, an IEEE
1149.1 TAP, memory BIST and scan.

![linosa_rmp after routing: the four banks, the tracker in the east band, router and queues in the centre channel](runs/linosa_rmp-routed.png)

The design is not signed off. `make signoff` was run once from a clean checkout: it rebuilt both levels to GDS, ran
the sign-off command on each and then the project's own scripts (runs/2026-12-21-signoff-2.rst). The bank's run is
OPEN, with two misses listed in signoff/pending: a static drop of 0.408% on VSS at two SRAM clock buffers (bar
0.4%) and 34 data pins over the slew limit. At the top, setup, hold, port-register skew, IR drop, LVS and DRC pass.
The top's run in `make signoff` ended FAIL on two pending rows that it had read at its start and whose checks then
passed; repeated with those rows removed, it is OPEN, with the clock slew of one leaf net (130.7 ps, bar 60 ps) and
the bank's OPEN verdict. The cell count (116,446 against about 105,000) is outside the project's own 10% band. The
RTL is frozen at commit 6d556f9 (runs/2026-12-21-rtl-freeze.rst).

## Targets and measured results

Figures come from the runs named in the last column (runs/). Timing rests on typical-only SRAM views, derated by
10%, so it is an estimate. The top is timed with the bank's Liberty views, and the flat timing across both levels
is the project's own script.

| target | limit | measured | run |
|---|---|---|---|
| requests accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| notices accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| request to early read, uncontended | 7 cycles | 6 | bench `+test=latency` |
| MBIST through the TAP, final netlists | 25,000 cycles | 21,910, passing at gate level | bench `+test=mbist`, sign-off gatesim |
| mutants caught, all / control | 85% / 70% | top 100% / 95% (30 of 30, 19 of 20), 97% / 90% with `--seed 2`; bank 100% / 95% | runs/2026-12-20-bench.rst, runs/2026-12-21-bench-bank-draw.rst |
| RTL coverage, lines / branches | 90% / 90% | 100% / 100% with one unreachable arm excluded (99.79% / 99.73% before), bank 100% / 100% | runs/2026-12-20-bench.rst |
| cells as placed, all levels | about 105,000 | 116,446 (bank 21,806 four times, top 29,222) | `make check-design`, runs/2026-12-21-signoff-2.rst |
| macros | 22 | 22 | `make check-design` |
| `rmp_bank` setup / hold WNS, SS / FF, every mode | 0 ps | +67.0 / +16.9 ps | signoff, runs/2026-12-21-signoff-2.rst |
| `linosa_rmp` setup / hold WNS, SS / FF, every mode | 0 ps | +8.9 / +9.5 ps (hold +2.0 ps at SS) | signoff, runs/2026-12-21-signoff-2.rst |
| port-register skew at SS, `rmp_bank` / `linosa_rmp` | 50 ps | 10 / 29 ps | signoff, runs/2026-12-21-signoff-2.rst |
| clock slew at TT, `rmp_bank` / `linosa_rmp` | 60 ps | 37.9 / 130.7 ps (23 of 4,511 top clock pins over) | signoff, runs/2026-12-21-signoff-2.rst |
| flat timing across both levels, setup / hold, every mode | 0 ps | +1.9 / +9.5 ps | `make check-flat-timing`, runs/2026-12-21-signoff-2.rst |
| partition utilization | 54% | 56.8% routed | signoff, runs/2026-12-21-signoff-2.rst |
| channels between partitions | 10 um at most | 9.99 um | runs/2026-12-20-top-place-2.rst |
| SLVT share | 32% | 13.5% in the bank, 0% at the top, 10.1% in all | `make check-design`, runs/2026-12-21-signoff-2.rst |
| static IR drop, bank / top | 0.4% / 2.0% | 0.254% VDD, 0.408% VSS / 1.85% VDD, 1.81% VSS | signoff, runs/2026-12-21-signoff-2.rst |
| workload power, bank / top with the banks | | 28.5 / 144.4 mW | signoff, runs/2026-12-21-signoff-2.rst |
| scan chains within 10% of the mean | 10% | 16 chains of 1,190 and 1,191 flops; all 16 flush on the final netlists | runs/2026-12-21-scan-shift.txt |
| routing violations and LVS shorts, bank / top | 0 | 0 / 0 | signoff, runs/2026-12-21-signoff-2.rst |

## Test command

    make test

runs `signoff run ... --only lock,design,bench` for both levels: the lock check, the design description and the
twelve runs of the top testbench on the RTL (the bank is tested where it stands, in all four copies). CI runs
`.ci/run`, which adds coverage and mutants at both levels, the bank's flow through placement with its placed-design,
floorplan and scan-chain checks and `signoff run --early`, the bank's placed views, and the top's synthesis with
`--early` on its netlist.

`make signoff` rebuilds both levels to GDS (`make handoff`), runs `signoff run --record` on the bank and then the
top, and then the project's own scripts. It runs outside CI. From a clean checkout it took five hours here
(runs/2026-12-21-signoff-2.rst): the bank to its views in 2 h 20 min on six threads with the machine shared, the top
in 1 h 35 min (four threads to placement, eight after), the two sign-off runs 17 and 31 minutes, and the scripts
about 20 minutes.

Other targets:

| target | what it does |
|---|---|
| `make model` | the Murphi models of the early-read protocol and the bank pipeline (rumur, outside CI) |
| `make bank-place`, `make bank-timing` | the partition through placement (scan chains stitched), and its timing by mode and corner |
| `make bank-cts`, `make bank-route`, `make bank-final` | clock tree, routing, and the final database with its GDS |
| `make bank-views`, `make bank-views-placed` | the partition's LEF and Liberty per corner, one corner a session, from the routed or the placed database |
| `make bank-check-placed` | legal cells and macros, every supply pin on a net, supply nets in one piece |
| `make bank-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers, scan flops |
| `make bank-early` | `signoff run --early` on the placed bank |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-timing`, `make top-early` | the same for the top |
| `make top-power-sources` | the bump feed points for the IR check, from the floorplan |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin order in build/handoff |
| `make scan-check-bank`, `make scan-check-top` | every chain traced from `scan_in` to `scan_out`, lengths, lockup latches |
| `make scan-shift` | the shift simulation of all 16 chains on the final netlists of both levels (Verilator) |
| `make fourstate` | the four-state simulation of the top after reset (Icarus) |
| `make checks` | flat timing across both levels, cell and macro counts, SLVT share, pin sides and clock figures |

The sign-off command does not trace scan chains, time both levels flat, or count cells across levels, so those
checks are the project's own scripts above. Each was seen failing on a bad input.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), the ASAP7 platform in `$FLOW_HOME`,
Verilator, Icarus Verilog 13, OpenSTA (`sta`), KLayout's Python module (`$PYTHON_EXE`) and rumur (Debian package,
installed by `.ci/run`).

## Layout

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds the project's models of the two-port macros |
| tb/ | the top testbench and the four-state bench |
| model/ | the Python reference model, the vector generator and the Murphi models |
| tests/cases/ | vectors written by model/gen_vectors.py |
| flow/ | ORFS settings and hooks for each level, the floorplan generators, the SDC of each mode and level |
| scripts/ | the project's own checks (floorplan, chains, shift and four-state simulation, flat timing, design counts) and the layout picture |
| signoff/ | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| doc/ | the specification, the interface, integration notes, the test-mode description, the design review and the model notes |
| runs/ | the run table and a record of each run that decided something |
