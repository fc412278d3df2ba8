# Linosa-RMP

Linosa-RMP is the region-bitmap miss predictor of a server processor's home agent. For each read that reaches the
home agent it looks up the line's 4 KB region in one of four bank partitions and reads the region's 64-bit line
bitmap. A clear bit predicts that no cache holds the line, and the block then issues an early DRAM read while the
snoop is still in flight, to be cancelled or merged on the snoop outcome. Fill and eviction notices keep the bitmaps
current. The design is SystemVerilog, implemented with OpenROAD-flow-scripts on ASAP7 at 1.0 GHz as two levels: the
partition `rmp_bank`, hardened once and placed four times, and the top `linosa_rmp`, with 22 SRAM macros, an IEEE
1149.1 TAP, memory BIST and scan.

![linosa_rmp after routing: the four banks, the tracker in the east band, router and queues in the centre channel](runs/linosa_rmp-routed.png)

The design is not signed off. The last `make signoff` from a clean checkout (signoff 2,
runs/2026-12-21-signoff-2.rst) left the bank OPEN on its static drop and on data slew, and the top OPEN on the clock
slew of one leaf net and on the bank's verdict. The closure run that followed (closure 1,
runs/2026-12-21-closure-1.rst) was made in this session's working build, not from a clean checkout, and ended FAIL
at both levels:

- Fixed at their causes in closure 1: the bank's drop (0.197% on VSS, bar 0.4%), by placing the SRAM clock buffers
  under a strap pair on rails of their own; the bank's data slew (no pin over the limit after the ECO stage); the
  top's clock slew (28.0 ps at TT, bar 60 ps), by cutting the narrow clock bands into segments; the row channel
  between the banks (9.744 um, limit 10 um); and the cell count (111,595, 6.3% over the plan of about 105,000), by a
  hold margin taken from the measured estimate error.
- Failed in closure 1: the bank's ECO stage extracted the database that it then wrote, and the extraction reordered
  the wires, so the bank's routing, DRC and LVS checks failed on the written database, and the top's DRC on the
  merged bank. The stage now extracts in a session of its own, but no sign-off run has read its output yet. At the
  top, 3 data pins were over the slew limit (0.345 ns at SS), for which the top now has the same ECO stage, and the
  top's layout was made with the bank's LEF from before the bank's last ECO.

Every miss is listed in signoff/pending. The next `make signoff` from a clean checkout, with the ECO stage at both
levels, is the test of these fixes. The RTL is frozen at commit 6d556f9 (runs/2026-12-21-rtl-freeze.rst).

## Targets and measured results

Figures come from the runs named in the last column (runs/). Timing rests on typical-only SRAM views, derated by
10%, so it is an estimate. The top is timed with the bank's Liberty views, and the flat timing across both levels
is the project's own script.

| target | limit | measured | run |
|---|---|---|---|
| requests accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| notices accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` |
| request to early read, uncontended | 7 cycles | 6 | bench `+test=latency` |
| MBIST through the TAP, final netlists | 25,000 cycles | 21,910 at each level's gate level; 21,870 on the joined final netlists of signoff 2, with a stuck-at fault in each macro type read back as its own fail bit | sign-off gatesim, runs/2026-12-21-joined-netlists.rst |
| mutants caught, all / control | 85% / 70% | top 100% / 95% (30 of 30, 19 of 20), 97% / 90% with `--seed 2`; bank 100% / 95% | runs/2026-12-20-bench.rst, runs/2026-12-21-bench-bank-draw.rst |
| RTL coverage, lines / branches | 90% / 90% | 100% / 100% with one unreachable arm excluded (99.79% / 99.73% before), bank 100% / 100% | runs/2026-12-20-bench.rst |
| cells as placed, all levels | about 105,000 | 111,595 (bank 20,571 four times, top 29,311), 116,446 in signoff 2 | `make check-cells`, runs/2026-12-21-closure-1.rst |
| macros | 22 | 22 | `make check-design` |
| die area, `rmp_bank` / `linosa_rmp` | 14,300 / 81,300 um2 | 14,293 / 81,266 um2 | signoff, runs/2026-12-21-closure-1.rst |
| `rmp_bank` setup / hold WNS, SS / FF, every mode | 0 ps | +45.4 / +6.3 ps (closure 1, on the database whose routing failed); +67.0 / +16.9 ps in signoff 2 | signoff, runs/2026-12-21-closure-1.rst |
| `linosa_rmp` setup / hold WNS, SS / FF, every mode | 0 ps | +2.7 / +13.4 ps (hold +11.7 ps at SS) | signoff, runs/2026-12-21-closure-1.rst |
| port-register skew at SS, `rmp_bank` / `linosa_rmp` | 50 ps | 10 / 34 ps | signoff, runs/2026-12-21-closure-1.rst |
| clock slew at TT, `rmp_bank` / `linosa_rmp` | 60 ps | 36.2 / 28.0 ps (130.7 ps at the top in signoff 2) | signoff, runs/2026-12-21-closure-1.rst |
| flat timing across both levels, setup / hold, every mode | 0 ps | +2.9 / +8.7 ps; bank output to the tracker +25.1 ps (+1.9 ps to `u_config` in signoff 2) | `make check-flat-timing`, runs/2026-12-21-closure-1.rst |
| partition utilization | 54% | 54% at the floorplan (the flow's core utilization of the synthesized area), 56.1% routed (56.8% in signoff 2) | runs/2026-12-21-closure-1.rst |
| channels between partitions | 10 um at most | 9.990 um between the columns, 9.744 um between the rows (10.032 um in signoff 2) | runs/2026-12-21-closure-1.rst |
| SLVT share | 32% | 14.3% in the bank, 0% at the top, 10.5% in all | `make check-design`, runs/2026-12-21-closure-1.rst |
| static IR drop, bank / top | 0.4% / 2.0% | 0.184% VDD, 0.197% VSS / 1.866% (0.408% VSS in the bank in signoff 2); both levels together 2.06%, 2.58% at 1.25 times the workload power, against 3% | signoff, runs/2026-12-21-closure-1.rst |
| workload power, bank / top with the banks | | 28.4 / 144.8 mW | signoff, runs/2026-12-21-closure-1.rst |
| scan chains within 10% of the mean | 10% | 16 chains of 1,190 and 1,191 flops; all 16 flush on the final netlists of closure 1 and of signoff 2 | runs/2026-12-21-closure-1.rst, runs/2026-12-21-scan-shift.txt |
| routing violations and LVS, bank / top | 0 | bank: 11,653 router-rule markers and three M2 segments missing from the GDS in closure 1 (0 and clean in signoff 2); top: 0 and clean | signoff, runs/2026-12-21-closure-1.rst |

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
| `make bank-eco` | the closure ECO on the routed bank (repair against its extraction, routing again if a cell changed), with the final report, netlist, extraction and GDS made from it |
| `make bank-views`, `make bank-views-placed` | the partition's LEF and Liberty per corner, one corner a session, from the ECO or the placed database |
| `make top-views` | the top's LEF and Liberty per corner, for the chip |
| `make bank-check-placed` | legal cells and macros, every supply pin on a net, supply nets in one piece |
| `make bank-check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers, scan flops |
| `make bank-early` | `signoff run --early` on the placed bank |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-timing`, `make top-early` | the same for the top |
| `make top-power-sources` | the bump feed points for the IR check, from the floorplan |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner, SDC per mode, chain lists and the bank's pin order in build/handoff (doc/integration.rst) |
| `make scan-check-bank`, `make scan-check-top` | every chain traced from `scan_in` to `scan_out`, lengths, lockup latches |
| `make scan-shift` | the shift simulation of all 16 chains on the final netlists of both levels (Verilator) |
| `make mbist-joined` | MBIST through the TAP on the joined final netlists, once clean and once with a stuck-at fault in each macro type (Verilator, about 45 minutes) |
| `make fourstate` | the four-state simulation of the top after reset (Icarus) |
| `make checks` | flat timing across both levels, cell and macro counts, SLVT share, pin sides and clock figures, and the cells of each level by class (`make check-cells`) |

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
