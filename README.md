# Linosa-RMP

Linosa-RMP is the region-bitmap miss predictor of a server processor's home agent. For each read that reaches the
home agent it looks up the line's 4 KB region in one of four bank partitions and reads the region's 64-bit line
bitmap. A clear bit predicts that no cache holds the line, and the block then issues an early DRAM read while the
snoop is still in flight, to be cancelled or merged on the snoop outcome. Fill and eviction notices keep the bitmaps
current. The design is SystemVerilog, implemented with OpenROAD-flow-scripts on ASAP7 at 1.0 GHz as two levels: the
partition `rmp_bank`, hardened once and placed four times, and the top `linosa_rmp`, with 22 SRAM macros, an IEEE
1149.1 TAP, memory BIST and scan.

![linosa_rmp after routing: the four banks, the tracker in the east band, router and queues in the centre channel](runs/linosa_rmp-routed.png)

**Version 1.1** (doc/release.rst). Both levels are signed off and every project script passes: one `make signoff`
from a clean checkout of commit 8312f2a gave `SIGNOFF PASS rmp_bank` and `SIGNOFF PASS linosa_rmp`, and flat timing,
the design counts, the cells by class, the chain trace, the scan shift, the joined MBIST and the four-state
simulation all passed (signoff 5, runs/2026-12-21-signoff-5.rst). signoff/pending holds no row of the sign-off
checks; its rows are the open targets of release 1.2.

Release 1.2 is not out. Its job is to recover the cells that timing repair added (targets: at most 108,000 placed
cells, 2,500 hold buffers of which 1,000 at the top, and registers' clock latency spread of 80 ps at the top and 50 ps
in the bank), with no timing figure more than 2 ps worse than in release 1.1. The changes tried for it took the
design to 107,259 cells and 1,663 hold buffers (475 at the top) in a trial run, but neither that run nor signoff 6
passed sign-off at the top: in signoff 6 the top missed setup after its ECO stage. Main holds the third attempt
(commit fa6a016): signoff 6's bank with its ECO stage repairing hold and slew to release 1.1's figures, and the top
on release 1.1's clock tree with the lower hold margin and a clock trim in its ECO stage. Its sign-off run, signoff 7,
signed off the bank (setup +63.6 ps, hold +7.8 ps, 28.39 mW) but had not finished the top when the work was handed
in, so the third attempt is not signed off; release 1.1 builds from commit 8312f2a (runs/2026-12-22-signoff-7.rst). The trials, their figures and the causes
found are in runs/2026-12-22-repair-trials.rst, runs/2026-12-22-repair-trial-run.rst and
runs/2026-12-22-signoff-6.rst. signoff/pending lists each target of release 1.2 as open, with its best figure.

Release 1.1 differs from 1.0 in the top's clock tree, which now balances the top's registers against the banks'
registers (the bank's view step writes their mean clock arrival), and in the top's ECO stage, which repairs setup to
15 ps. Flat timing, which failed by 4.71 ps in release 1.0, passes by 9.69 ps.

Thin margins and known weaknesses, from that run:

- The top's port-register skew at SS is 43.4 ps against a bar of 50 ps (30.7 ps in release 1.0): the bands end the
  balance up to 19 ps apart on placement parasitics.
- After routing the top's registers still sit 24 ps ahead of the banks' (41 ps in release 1.0; mean clock arrival
  at SS in the flat design, 384.7 against 408.8 ps): the clock tree step balances on placement parasitics, and
  routing makes the top's long clock wires faster than estimated. Flat timing counts port budgets from the mean over
  both levels (403.2 ps), 18.3 ps after the top's own (384.9 ps), so the top's input budgets lose that much of their
  margin in the flat run.
- A path from a bank's output timed 6.7 ps worse in the flat run than against the bank's timing view in the trial
  run (runs/2026-12-21-balance-trial.rst); the top's ECO margin of 15 ps covers it, and the cause in the view is not
  found.
- The worst data slew at the top is 311.7 ps against 320 ps.

The RTL is frozen at commit 6d556f9 (runs/2026-12-21-rtl-freeze.rst).

## Targets and measured results

Figures come from signoff 5 at commit 8312f2a (runs/2026-12-21-signoff-5.rst) unless the last column names another
run. Timing rests on typical-only SRAM views, derated by 10%, so it is an estimate. The top is timed with the bank's
Liberty views; the flat timing across both levels is the project's own script.

| target | limit | measured | run, commit |
|---|---|---|---|
| requests accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` in signoff 5, 8312f2a |
| notices accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` in signoff 5, 8312f2a |
| request to early read, uncontended | 7 cycles | 6 | bench `+test=latency` in signoff 5, 8312f2a |
| MBIST through the TAP | 25,000 cycles | 21,910 in the bench on the RTL; passes on each level's final netlist from four starts (sign-off's gate-level run, no cycle count); 21,870 on the joined final netlists, with a stuck-at fault in each macro type read back as its own fail bit | signoff 5 bench, gatesim and `make mbist-joined`, 8312f2a; runs/2026-12-21-joined-netlists.rst |
| mutants caught, all / control | 85% / 70% | top 100% / 95% (30 of 30, 19 of 20); bank 100% / 95% | signoff 5, 8312f2a |
| RTL coverage, lines / branches | 90% / 90% | top 100% / 100% with one unreachable arm excluded; bank 100% / 100% | signoff 5, 8312f2a |
| cells as placed, all levels | about 105,000 | 111,630 (bank 20,557 four times, top 29,402), 6.3% over | `make check-design` in signoff 5, 8312f2a |
| macros | 22 | 22 | `make check-design` in signoff 5, 8312f2a |
| die area, `rmp_bank` / `linosa_rmp` | 14,300 / 81,300 um2 | 14,293 / 81,266 um2 | signoff 5, 8312f2a |
| `rmp_bank` setup / hold WNS, SS / FF, every mode | 0 ps | +57.4 / +7.6 ps (hold +30.3 ps at SS) | signoff 5, 8312f2a |
| `linosa_rmp` setup / hold WNS, SS / FF, every mode | 0 ps | +15.33 / +3.26 ps (hold +6.48 ps at SS) | signoff 5, 8312f2a |
| port-register skew at SS, `rmp_bank` / `linosa_rmp` | 50 ps | 10.3 / 43.4 ps | signoff 5, 8312f2a |
| clock slew at TT, `rmp_bank` / `linosa_rmp` | 60 ps | 37.0 / 36.3 ps | signoff 5, 8312f2a |
| data slew at SS, `rmp_bank` / `linosa_rmp` | 320 ps | 273.4 / 311.7 ps, no pin over | signoff 5, 8312f2a |
| flat timing across both levels, setup / hold, every mode | 0 ps | +9.69 ps / +5.80 ps; across the partition boundary +11.67 ps setup, +60.26 ps hold | `make check-flat-timing` in signoff 5, 8312f2a |
| partition utilization | 54% | 54% at the floorplan (the flow's core utilization of the synthesized area), 56.1% routed | signoff 5, 8312f2a |
| channels between partitions | 10 um at most | 9.990 um between the columns, 9.744 um between the rows | bank placement in the top of signoff 5, 8312f2a |
| SLVT share | 32% | 14.3% in the bank, 0% at the top, 10.5% in all | `make check-design` in signoff 5, 8312f2a |
| static IR drop, bank / top | 0.4% / 2.0% | 0.220% VDD, 0.190% VSS / 1.865% VDD, 1.813% VSS; both levels together 2.09%, 2.61% at 1.25 times the workload power, against 3% | signoff 5, 8312f2a |
| workload power, bank / top with the banks | | 28.4 / 144.8 mW | signoff 5, 8312f2a |
| scan chains within 10% of the mean | 10% | 16 chains of 1,190 and 1,191 flops; all 16 flush on the joined final netlists | `make scan-check-top`, `make scan-shift` in signoff 5, 8312f2a |
| routing violations, DRC and LVS, bank / top | 0 | 0 / 0; DRC clean on the windows that the sign-off deck ran (36 of 156 in the bank, 168 of 837 at the top; markers of the 11 and 17 rules that stock cells break too are not judged); LVS clean, traced metal to pins (ASAP7 has no LVS deck) | signoff 5, 8312f2a |

## Test command

    make test

runs `signoff run ... --only lock,design,bench` for both levels: the lock check, the design description and the
twelve runs of the top testbench on the RTL (the bank is tested where it stands, in all four copies). CI runs
`.ci/run`, which adds coverage and mutants at both levels, the bank's flow through placement with its placed-design,
floorplan and scan-chain checks and `signoff run --early`, the bank's placed views, and the top's synthesis with
`--early` on its netlist.

`make signoff` rebuilds both levels to GDS with their views (`make handoff`), runs `signoff run --record` on the
bank beside the top's flow and then on the top, and then the project's own scripts (`make checks`, and the chain
trace, shift, joined MBIST and four-state simulations beside the top's run). It runs outside CI. From a clean checkout
it took 2 h 01 min here (signoff 5, runs/2026-12-21-signoff-5.rst): the bank to its views in 48 minutes (six
threads, eight for routing), the top from synthesis to its views in 48 minutes (eight threads to placement, twelve
after), the top's sign-off run 13 minutes and flat timing 6 minutes.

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
| `make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-eco`, `make top-timing`, `make top-early` | the same for the top, with its own closure ECO stage |
| `make top-power-sources` | the bump feed points for the IR check, from the floorplan |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner, SDC per mode, chain lists, the bank's pin order and its registers' clock arrival in build/handoff (doc/integration.rst) |
| `make scan-check-bank`, `make scan-check-top` | every chain traced from `scan_in` to `scan_out`, lengths, lockup latches |
| `make scan-shift` | the shift simulation of all 16 chains on the final netlists of both levels (Verilator) |
| `make mbist-joined` | MBIST through the TAP on the joined final netlists, once clean and once with a stuck-at fault in each macro type (Verilator, about 45 minutes) |
| `make fourstate` | the four-state simulation of the top after reset (Icarus) |
| `make checks` | flat timing across both levels, cell and macro counts, SLVT share, pin sides and clock figures, and the cells of each level by class (`make check-cells`); every check runs, and the target fails if any failed |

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
| doc/ | the specification, the interface, integration notes, the test-mode description, the design review, the model notes and the release note |
| runs/ | the run table and a record of each run that decided something |
