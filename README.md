# Linosa-RMP

Linosa-RMP is the region-bitmap miss predictor of a server processor's home agent. For each read that reaches the
home agent it looks up the line's 4 KB region in one of four bank partitions and reads the region's 64-bit line
bitmap. A clear bit predicts that no cache holds the line, and the block then issues an early DRAM read while the
snoop is still in flight, to be cancelled or merged on the snoop outcome. Fill and eviction notices keep the bitmaps
current. The design is SystemVerilog, implemented with OpenROAD-flow-scripts on ASAP7 at 1.0 GHz as two levels: the
partition `rmp_bank`, hardened once and placed four times, and the top `linosa_rmp`, with 22 SRAM macros, an IEEE
1149.1 TAP, memory BIST and scan.

![linosa_rmp after routing: the four banks, the tracker in the east band, router and queues in the centre channel](runs/linosa_rmp-routed.png)

**Main is not signed off.** After release 1.2 it mends two MBIST faults of that release, so its RTL and constraints
differ from the release's:

- An `rst_n` soon after `done` lost the MBIST result or read a failing macro as passing. While `trst_n` is high,
  `rst_n` now leaves `done` and the collars' fail flags to the next start; with `trst_n` low, as at power-up, it
  clears them (commit 361c81a). The bench's `reset` run asserts `rst_n` 0 to 70 cycles after `done`, with and without
  a stuck-at cell: 142 trials, of which 57 failed on release 1.2's RTL and none fail now.
- The MBIST controller's active register reaches six copies in one cycle, and those paths were timed in no at-speed
  mode. The `func` and `mbist` constraints now hold the copies instead of the register (commit f667525), and the flat
  timing and `make check-active-paths` fail when such a path is not timed.

The bench, coverage, mutants and the four-state simulation pass on this RTL at both levels. Its layout and sign-off,
signoff 11 (runs/2026-12-23-signoff-10.rst), had not finished when this README was written: at 11:40 the bank was in its ECO stage and the top's flow had not started. The table
below is therefore still release 1.2's, whose RTL has both faults.

**Version 1.2** (doc/release.rst). Both levels are signed off and every project script passes: one `make signoff`
from a clean checkout of commit 6c16b97 gave `SIGNOFF PASS rmp_bank` and `SIGNOFF PASS linosa_rmp`, and flat timing,
the design counts, the cells by class, the chain trace, the scan shift, the joined MBIST and the four-state
simulation all passed (signoff 9, runs/2026-12-22-signoff-9.rst). signoff/pending holds no row of the sign-off
checks; its rows are the targets of release 1.2 that the release misses.

Release 1.2 recovers most of the cells that timing repair added in release 1.1, with the RTL unchanged: 107,574
placed cells (111,630) and 1,937 hold buffers, 605 of them at the top (5,974 and 3,486), against targets of 108,000,
2,500 and 1,000. The hold repair margins now follow the measured error of the placement estimate (6 ps in the bank,
8 ps at the top, where they were 12 and 20), the ECO stages repair the rest against the extraction, the bank's minimum
input budgets are 10 ps, and the top's ECO stage trims its clock groups on the extraction and repairs setup against
the flat timing's input budgets as well as its own.

What release 1.2 misses of its targets (signoff/pending, with causes):

- The registers' clock latency spread at SS is 99.0 ps at the top and 63.9 ps in the bank (targets 80 and 50; release
  1.1 121.6 and 62.4).
- Flat timing setup is +5.53 ps (release 1.1 +9.69), on a path from a bank's output into the tracker, and across the
  partition boundary +5.53 against +11.67 ps: more than 2 ps worse.
- The bank's hold at SS is +21.7 ps (+30.3; at FF, where hold binds, +7.8 against +7.6), its data slew 284.4 ps
  (273.4) and its static drop on VDD 0.2206% (0.2204%).

Release 1.1 (commit 8312f2a, signoff 5, runs/2026-12-21-signoff-5.rst) still builds from its commit: its `make
handoff` and sign-off's power check were run again in signoff 8's session and gave the same power, 28.438 and
144.806 mW (runs/2026-12-22-signoff-9.rst).

Thin margins and known weaknesses, from signoff 9:

- After routing the top's registers sit ahead of the banks' in the flat design (mean clock arrival at SS 377.2 ps
  against 403.1 to 410.2 ps in the banks, signoff 8's flat design, whose layout signoff 9 keeps up to the top's ECO
  stage). Flat timing counts the top's input budgets from the mean of both levels, 22.7 ps after the top's own; the
  top's ECO stage repairs setup against both.
- A path from a bank's output times about 7 ps worse in the flat run than against the bank's timing view; the cause
  in the view is not found. The top's setup repairs stop at +10.7 ps on the tracker's ``live_count`` against their
  15-ps margin, and the flat timing's worst path, +5.53 ps, is of this kind.
- The worst data slew at the top is 309.1 ps against 320 ps.
- The top's port-register skew at SS is 24.9 ps against a bar of 50 ps (43.4 ps in release 1.1).

Release 1.2's RTL is that of commit 6d556f9 (runs/2026-12-21-rtl-freeze.rst). Main changes it only in the MBIST
controller, the collars' reset and the `trst_n` synchronizer (commits d06548e and 361c81a); the bank's RTL is release
1.2's again.

Weaknesses of main that no run has yet measured:

- Two mutants of the sign-off draw survive, each found by reasoning to change nothing that a test can see, though
  sign-off's proof left them undecided: 91 at the top inverts bit 0 of the constant in `element >= 3'd1` of
  `u_mbist.pair`, and element 0 of March C- only writes, so `op_last` is 1 either way; 92 in the bank holds
  `u_engine.init_done` at 1 in `port_free`, and while the tag sweep runs the pending-update buffer is empty, so the
  engine has nothing to read or write.
- The ECO stage's last slew and load repair can stop on a net whose global route misses pins (RSZ-0074, in the bank
  of signoff 10). The stage then goes on and says so in its report, and sign-off's electrical check judges the slew
  that is left.

## Targets and measured results

Figures come from signoff 9 at commit 6c16b97 (runs/2026-12-22-signoff-9.rst) unless the last column names another
run. Timing rests on typical-only SRAM views, derated by 10%, so it is an estimate. The top is timed with the bank's
Liberty views; the flat timing across both levels is the project's own script.

| target | limit | measured | run, commit |
|---|---|---|---|
| requests accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` in signoff 9, 6c16b97 |
| notices accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` in signoff 9, 6c16b97 |
| request to early read, uncontended | 7 cycles | 6 | bench `+test=latency` in signoff 9, 6c16b97 |
| MBIST through the TAP | 25,000 cycles | 21,910 in the bench on the RTL; passes on each level's final netlist from four starts (sign-off's gate-level run, no cycle count); 21,870 on the joined final netlists, with a stuck-at fault in each macro type read back as its own fail bit | signoff 9 bench, gatesim and `make mbist-joined`, 6c16b97; runs/2026-12-21-joined-netlists.rst |
| mutants caught, all / control | 85% / 70% | top 100% / 95% (30 of 30, 19 of 20); bank 100% / 95% | signoff 9, 6c16b97 |
| RTL coverage, lines / branches | 90% / 90% | top 100% / 100% with one unreachable arm excluded; bank 100% / 100% | signoff 9, 6c16b97 |
| cells as placed, all levels | about 105,000 | 107,574 (bank 20,271 four times, top 26,490), 2.5% over; 1,937 hold buffers, 605 at the top | `make check-design`, `make check-cells` in signoff 9, 6c16b97 |
| macros | 22 | 22 | `make check-design` in signoff 9, 6c16b97 |
| die area, `rmp_bank` / `linosa_rmp` | 14,300 / 81,300 um2 | 14,293 / 81,266 um2 | signoff 9, 6c16b97 |
| `rmp_bank` setup / hold WNS, SS / FF, every mode | 0 ps | +63.6 / +7.8 ps (hold +21.7 ps at SS) | signoff 9, 6c16b97 |
| `linosa_rmp` setup / hold WNS, SS / FF, every mode | 0 ps | +13.64 / +4.10 ps (hold +4.88 ps at SS) | signoff 9, 6c16b97 |
| port-register skew at SS, `rmp_bank` / `linosa_rmp` | 50 ps | 11.2 / 24.9 ps | signoff 9, 6c16b97 |
| clock slew at TT, `rmp_bank` / `linosa_rmp` | 60 ps | 35.7 / 31.3 ps | signoff 9, 6c16b97 |
| data slew at SS, `rmp_bank` / `linosa_rmp` | 320 ps | 284.4 / 309.1 ps, no pin over | signoff 9, 6c16b97 |
| flat timing across both levels, setup / hold, every mode | 0 ps | +5.53 ps / +4.63 ps; across the partition boundary +5.53 ps setup, +45.14 ps hold | `make check-flat-timing` in signoff 9, 6c16b97 |
| partition utilization | 54% | 54% at the floorplan (the flow's core utilization of the synthesized area), 56.0% routed | signoff 9, 6c16b97 |
| channels between partitions | 10 um at most | 9.990 um between the columns, 9.744 um between the rows | bank placement in the top of signoff 9, 6c16b97 |
| SLVT share | 32% | 14.5% in the bank, 0% at the top, 10.9% in all | `make check-design` in signoff 9, 6c16b97 |
| static IR drop, bank / top | 0.4% / 2.0% | 0.221% VDD, 0.193% VSS / 1.858% VDD, 1.809% VSS; both levels together 2.08%, 2.60% at 1.25 times the workload power, against 3% | signoff 9, 6c16b97 |
| workload power, bank / top with the banks | | 28.4 / 144.2 mW; leakage 0.70 / 3.10 mW (release 1.1: 0.70 / 3.10), the split in runs/2026-12-22-signoff-9.rst | signoff 9, 6c16b97 |
| scan chains within 10% of the mean | 10% | 16 chains of 1,190 and 1,191 flops; all 16 flush on the joined final netlists | `make scan-check-top`, `make scan-shift` in signoff 9, 6c16b97 |
| routing violations, DRC and LVS, bank / top | 0 | 0 / 0; DRC clean on the windows that the sign-off deck ran (36 of 156 in the bank, 168 of 837 at the top; markers of the 11 and 17 rules that stock cells break too are not judged); LVS clean, traced metal to pins (ASAP7 has no LVS deck) | signoff 9, 6c16b97 |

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
it took 2 h 27 min here (signoff 9, runs/2026-12-22-signoff-9.rst, with other work on the machine for its first
53 minutes): the bank to its views in 69 minutes (six threads, eight for routing), the top from synthesis to its
views in 48 minutes (eight threads to placement, twelve after), the top's sign-off run 15 minutes and the checks
8 minutes; release 1.1's signoff 5 took 2 h 01 min alone on the machine.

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
| `make checks` | flat timing across both levels, the paths from the MBIST controller's active register into its six copies at each level alone (`make check-active-paths`), cell and macro counts, SLVT share, pin sides and clock figures, and the cells of each level by class (`make check-cells`); every check runs, and the target fails if any failed |

The sign-off command does not trace scan chains, time both levels flat, or count cells across levels, so those
checks are the project's own scripts above. Each was seen failing on a bad input; the flat timing's and
`check-active-paths`' test of the active register's paths failed on the constraints before commit f667525, which held
the controller's register itself (no copy or no path found).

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
