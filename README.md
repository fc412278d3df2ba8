# Linosa-RMP

Linosa-RMP is the region-bitmap miss predictor of a server processor's home agent. For each read that reaches the
home agent it looks up the line's 4 KB region in one of four bank partitions and reads the region's 64-bit line
bitmap. A clear bit predicts that no cache holds the line, and the block then issues an early DRAM read while the
snoop is still in flight, to be cancelled or merged on the snoop outcome. Fill and eviction notices keep the bitmaps
current. The design is SystemVerilog, implemented with OpenROAD-flow-scripts on ASAP7 at 1.0 GHz as two levels: the
partition `rmp_bank`, hardened once and placed four times, and the top `linosa_rmp`, with 22 SRAM macros, an IEEE
1149.1 TAP, memory BIST and scan.

![linosa_rmp after routing: the four banks, the tracker in the east band, router and queues in the centre channel](runs/linosa_rmp-routed.png)

**Version 1.4** (doc/release.rst). Both levels are signed off from one uninterrupted `make signoff` on a clean
checkout of commit 41f6fae, with the lock beside it (signoff 12, runs/2026-12-23-signoff-12.rst, 3 h 17 min): it gave
`SIGNOFF PASS rmp_bank` and `SIGNOFF PASS linosa_rmp`, and flat timing, the active-register paths, the design counts,
the cells by class, the chain trace, the scan shift, the joined MBIST and the four-state simulation all passed. The
commits after 41f6fae change only documents and records. signoff/pending holds no row of the sign-off checks.

Release 1.4 mends one constraint fault of release 1.3: its `mbist` constraints held the collars' copies of the MBIST
active register at 1, which left the paths from each copy through its collars to the macro pins timed only in the
shift mode, although a copy rises with the first write of a test. The `mbist` constraints of both levels now hold no
copy, and `make check-active-paths` and the flat timing report, for each copy and each macro behind it, the worst
setup and hold path and how many of the pins that the copy reaches are timed, and fail when one is missing or
negative (commit 41f6fae). In signoff 12 every reached pin is timed (434 in each bank, 78 and 80 at the top), the
worst with +205.19 ps of setup and +86.02 ps of hold; on release 1.3's constraints both checks fail ("0 of 78 pins
timed"). The layout is release 1.3's: the flow already repaired these paths, since it times every mode at once.

Release 1.3 mended two MBIST faults of release 1.2:

- An `rst_n` soon after `done` lost the MBIST result or read a failing macro as passing. While `trst_n` is high,
  `rst_n` leaves `done` and the collars' fail flags to the next start; with `trst_n` low, as at power-up, it
  clears them (commit 361c81a). The bench's `reset` run asserts `rst_n` 0 to 70 cycles after `done`, with and without
  a stuck-at cell: 142 trials, of which 57 failed on release 1.2's RTL and none fail now.
- The MBIST controller's active register reaches six copies in one cycle, and those paths were timed in no at-speed
  mode. The constraints hold no constant on the register (commit f667525), and the flat timing and
  `make check-active-paths` fail when such a path is not timed. In signoff 12 the worst of them has +375.8 ps of
  setup and +143.4 ps of hold in the flat timing.

What release 1.4 misses of the targets set for release 1.2 (signoff/pending, with causes):

- The registers' clock latency spread at SS is 96.6 ps at the top and 63.9 ps in the bank (targets 80 and 50).
- Flat timing setup is +6.69 ps against release 1.1's +9.69 ps, on a path from a bank's output into the tracker:
  more than 2 ps worse.
- The bank's hold at SS is +21.3 ps (release 1.1 +30.3; at FF, where hold binds, +7.9), its data slew 284.4 ps
  (273.4) and its static drop on VDD 0.2206% (0.2204%). The bank's layout is release 1.2's flow on the same RTL.

Release 1.3 (commit 91895de, signoff 11, runs/2026-12-23-signoff-10.rst), release 1.2 (commit 6c16b97, signoff 9,
runs/2026-12-22-signoff-9.rst) and release 1.1 (commit 8312f2a, signoff 5, runs/2026-12-21-signoff-5.rst) still
build from their commits; release 1.2's RTL has both faults above, and release 1.3's constraints the one before.

Thin margins and known weaknesses, from signoff 12:

- The top's hold at FF is +1.55 ps, on the input ports' paths. The ECO stages repair hold to 5 ps against their own
  extraction, which sign-off's reads a few ps lower.
- The top's ECO stage needed its second round in signoffs 11 and 12: its first round's route of the changed nets stopped on a
  pin without an access point (DRT-1231), and the first round then routes the whole level again from its guides,
  which left 71 router markers and moved the wires that its repairs had been judged on. The second round routes only
  its own changed nets and fails rather than route the whole level; the first round's fallback is unchanged. The
  second round reads the first round's procedures from flow/common/eco.tcl but repeats seven runs of its top-level
  steps (the net and cell records, the slew splits, the legalization of changed cells), which were left in both
  files so that flow/common/eco.tcl stayed as signoff 11 ran it.
- After routing the top's registers sit ahead of the banks' in the flat design. Flat timing counts the top's input
  budgets from the mean of both levels; the top's ECO stage repairs setup against both.
- A path from a bank's output times about 7 ps worse in the flat run than against the bank's timing view; the cause
  in the view is not found. The flat timing's worst path, +6.69 ps, is of this kind.
- The worst data slew at the top is 299.3 ps against 320 ps.
- Two mutants of the sign-off draw survive, each found by reasoning to change nothing that a test can see, though
  sign-off's proof left them undecided: 91 at the top inverts bit 0 of the constant in `element >= 3'd1` of
  `u_mbist.pair`, and element 0 of March C- only writes, so `op_last` is 1 either way; 92 in the bank holds
  `u_engine.init_done` at 1 in `port_free`, and while the tag sweep runs the pending-update buffer is empty, so the
  engine has nothing to read or write.
- The ECO stage's last slew and load repair can stop on a net whose global route misses pins (RSZ-0074, in the bank
  of signoff 10). The stage then goes on and says so in its report, and sign-off's electrical check judges the slew
  that is left.

Release 1.4's RTL is release 1.3's, which is release 1.2's (commit 6d556f9, runs/2026-12-21-rtl-freeze.rst) with the
MBIST controller, the collars' reset and the `trst_n` synchronizer changed (commit 361c81a); the bank's RTL is
release 1.2's.

## Targets and measured results

Figures come from signoff 12 (runs/2026-12-23-signoff-12.rst), one `make signoff` from a clean checkout of commit
41f6fae, whose flow and sign-off inputs are those of every later commit. Timing rests on
typical-only SRAM views, derated by 10%, so it is an estimate. The top is timed with the bank's Liberty views; the flat
timing across both levels is the project's own script.

| target | limit | measured | run, commit |
|---|---|---|---|
| requests accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` in signoff 12, 41f6fae |
| notices accepted per 1,000 cycles | 1,000 | 1,000 | bench `+test=workload` in signoff 12, 41f6fae |
| request to early read, uncontended | 7 cycles | 6 | bench `+test=latency` in signoff 12, 41f6fae |
| MBIST through the TAP | 25,000 cycles | 21,910 in the bench on the RTL; passes on each level's final netlist from four starts (sign-off's gate-level run, no cycle count); 21,870 on the joined final netlists, with a stuck-at fault in each macro type read back as its own fail bit | signoff 12, 41f6fae: bench, gatesim and `make mbist-joined` |
| MBIST result through `rst_n` after `done` | kept | 142 of 142 trials read the right `MBIST_STATUS` (bench `+test=reset`) | signoff 12, 41f6fae |
| mutants caught, all / control | 85% / 70% | top 100% / 95% (30 of 30, 19 of 20); bank 100% / 95% | signoff 12, 41f6fae |
| RTL coverage, lines / branches | 90% / 90% | top 100% / 100% with one unreachable arm excluded; bank 100% / 100% | signoff 12, 41f6fae |
| cells as placed, all levels | about 105,000 | 107,553 (bank 20,271 four times, top 26,469), 2.4% over; 1,924 hold buffers, 592 at the top | `make check-design`, `make check-cells` in signoff 12, 41f6fae |
| macros | 22 | 22 | `make check-design` in signoff 12, 41f6fae |
| die area, `rmp_bank` / `linosa_rmp` | 14,300 / 81,300 um2 | 14,293 / 81,281 um2 | signoff 12, 41f6fae |
| `rmp_bank` setup / hold WNS, SS / FF, every mode | 0 ps | +63.4 / +7.9 ps (hold +21.3 ps at SS) | signoff 12, 41f6fae |
| `linosa_rmp` setup / hold WNS, SS / FF, every mode | 0 ps | +14.94 / +1.55 ps (hold +7.26 ps at SS) | signoff 12, 41f6fae |
| port-register skew at SS, `rmp_bank` / `linosa_rmp` | 50 ps | 11.2 / 23.3 ps | signoff 12, 41f6fae |
| clock slew at TT, `rmp_bank` / `linosa_rmp` | 60 ps | 35.7 / 30.5 ps | signoff 12, 41f6fae |
| data slew at SS, `rmp_bank` / `linosa_rmp` | 320 ps | 284.4 / 299.3 ps, no pin over | signoff 12, 41f6fae |
| flat timing across both levels, setup / hold, every mode | 0 ps | +6.69 ps / +4.08 ps; across the partition boundary +6.69 ps setup, +37.22 ps hold | `make check-flat-timing` in signoff 12, 41f6fae |
| MBIST active register to its six copies, `mbist` and `func` | 0 ps | flat +375.8 ps setup, +143.4 ps hold; at the bank alone +219.8 / +13.0 ps | `make check-flat-timing`, `make check-active-paths` in signoff 12, 41f6fae |
| each copy to the pins of the macros behind its collars, `mbist` | 0 ps, every reached pin timed | 434 of 434 pins in each bank, 78 and 80 at the top; +205.19 ps setup (SS), +86.02 ps hold (FF), flat and at each level | `make check-flat-timing`, `make check-active-paths` in signoff 12, 41f6fae |
| partition utilization | 54% | 54% at the floorplan (the flow's core utilization of the synthesized area), 56.0% routed | signoff 12, 41f6fae |
| channels between partitions | 10 um at most | 9.990 um between the columns, 9.744 um between the rows | bank placement in the top's final database of signoff 12, 41f6fae |
| SLVT share | 32% | 14.5% in the bank, 0% at the top, 10.9% in all | `make check-design` in signoff 12, 41f6fae |
| static IR drop, bank / top | 0.4% / 2.0% | 0.221% VDD, 0.193% VSS / 1.845% VDD, 1.804% VSS | signoff 12, 41f6fae |
| workload power, bank / top with the banks | | 28.4 / 144.5 mW; leakage 0.70 in the bank, 0.29 mW at the top alone | signoff 12, 41f6fae |
| scan chains within 10% of the mean | 10% | 16 chains of 1,190 and 1,191 flops; all 16 flush on the joined final netlists | `make scan-check-top`, `make scan-shift` in signoff 12, 41f6fae |
| routing violations, DRC and LVS, bank / top | 0 | 0 / 0; DRC clean on the windows that the sign-off deck ran (36 of 156 in the bank, 168 of 837 at the top; markers of the 11 and 17 rules that stock cells break too are not judged); LVS clean, traced metal to pins (ASAP7 has no LVS deck) | signoff 12, 41f6fae |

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
of commit 41f6fae it took 3 h 17 min (signoff 12, runs/2026-12-23-signoff-12.rst, with an 11-minute CI run and a few
short timing sessions beside it): the bank to its views in 68 minutes (six threads, eight for routing; detailed routing 34
minutes), the top from synthesis to its views in 103 minutes (eight threads to placement, twelve after; detailed
routing 18 minutes, the ECO stage's first round 42 minutes, as it routed the whole level again, and its second round
21 minutes), and the top's sign-off, the checks and the simulations 27 minutes. Machines differ: on the slower one of
signoff 11 the bank's detailed routing alone took 76 minutes.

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
| `make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final`, `make top-eco`, `make top-timing`, `make top-early` | the same for the top; its closure ECO stage has a second round (flow/common/eco_round.tcl) that repairs slew and hold once more and routes only the nets that it changes |
| `make top-power-sources` | the bump feed points for the IR check, from the floorplan |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF per corner, SDC per mode, chain lists, the bank's pin order and its registers' clock arrival in build/handoff (doc/integration.rst) |
| `make scan-check-bank`, `make scan-check-top` | every chain traced from `scan_in` to `scan_out`, lengths, lockup latches |
| `make scan-shift` | the shift simulation of all 16 chains on the final netlists of both levels (Verilator) |
| `make mbist-joined` | MBIST through the TAP on the joined final netlists, once clean and once with a stuck-at fault in each macro type (Verilator, about 45 minutes) |
| `make fourstate` | the four-state simulation of the top after reset (Icarus) |
| `make checks` | flat timing across both levels, the paths from the MBIST controller's active register into its six copies and, in `mbist`, from each copy to the pins of the macros behind its collars, at each level alone (`make check-active-paths`), cell and macro counts, SLVT share, pin sides and clock figures, and the cells of each level by class (`make check-cells`); every check runs, and the target fails if any failed |

The sign-off command does not trace scan chains, time both levels flat, or count cells across levels, so those
checks are the project's own scripts above. Each was seen failing on a bad input; the flat timing's and
`check-active-paths`' test of the active register's paths failed on the constraints before commit f667525, which held
the controller's register itself (no copy or no path found), and their test of the copies' paths into the macros
failed on release 1.3's constraints, on signoff 12's netlists ("0 of 78 pins timed", runs/2026-12-23-signoff-12.rst).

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
