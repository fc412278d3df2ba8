import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
THREADS = 4
MACRO_MODELS = [
    "tb/linosa_rmp_tb_pkg.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/models/fakeregfile_128x64.sv",
]


def fail(message):
    sys.exit(f"scan_shift: {message}")


def chain_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^chain (\d+) (\S+) (\S+) length (\d+)$", line)
        if not match:
            continue
        chain, source, sink, length = match.groups()
        if source != f"scan_in[{chain}]" or sink != f"scan_out[{chain}]":
            fail(f"chain {chain} runs from {source} to {sink}")
        lengths[int(chain)] = int(length)
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# The kit has cell models at one threshold voltage only. The netlists use three, and the cells are alike apart
# from their names. Flop and latch outputs get 10 ps of delay: with none, a flop behind a clock gate or a clock
# buffer sees its clock after its neighbour's new output and shifts two stages in one cycle.
def cell_models(work):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    out = work / "cells"
    out.mkdir(parents=True, exist_ok=True)
    files = []
    for model in models:
        text = model.read_text()
        if "_SEQ_" in model.name:
            text, outputs = re.subn(r"^(\s*)buf \((QN?),", r"\1buf #(0.01) (\2,", text, flags=re.MULTILINE)
            if outputs == 0:
                fail(f"no flop outputs found in {model}")
        for vt in ("R", "L", "SL"):
            path = out / f"{model.stem}_{vt}.v"
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of linosa_rmp")
    parser.add_argument("--partition", required=True, help="netlist of rmp_bank")
    parser.add_argument("--chains", required=True, help="chain list that the top's stitching wrote")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--out", required=True, help="result file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie the lockup latch input of one chain low in a copy of the top's netlist")
    args = parser.parse_args()

    for path in (args.top, args.partition, args.chains):
        if not Path(path).is_file():
            fail(f"no file {path}")
    lengths = chain_lengths(args.chains)
    work = Path(args.work).resolve()

    # The broken copy shows that the flush fails a chain whose top segment no longer reaches its bank chain.
    top = Path(args.top).resolve()
    if args.break_chain is not None:
        if args.break_chain not in lengths:
            fail(f"no chain {args.break_chain} to break")
        latch = rf"(\bscan_lockup_{args.break_chain} \([^;]*?\.D\()[^)]*(\))"
        text, cuts = re.subn(latch, r"\g<1>1'b0\2", top.read_text(), count=1)
        if cuts != 1:
            fail(f"no lockup latch scan_lockup_{args.break_chain} in {top}")
        work.mkdir(parents=True, exist_ok=True)
        top = work / f"{top.stem}_broken_chain_{args.break_chain}.v"
        top.write_text(text)

    # build
    sources = cell_models(work) + [ROOT / model for model in MACRO_MODELS]
    sources += [Path(args.partition).resolve(), top, ROOT / "scripts/scan_shift_tb.sv"]
    build = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
             "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift",
             "--timescale", "1ns/10ps", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-SPECIFYIGN", "--MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    build += [str(source) for source in sources]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"Verilator build failed, see {work / 'build.log'}")

    # Flops start from random values, so nothing before the flush is known.
    run = [str(work / "obj/scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    run += [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    result = subprocess.run(run, capture_output=True, text=True, cwd=work)
    (work / "run.log").write_text(result.stdout + result.stderr)

    rows = {}
    cycles = None
    for line in result.stdout.splitlines():
        match = re.match(r"^chain (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+) (pass|fail)$", line)
        if match:
            rows[int(match.group(1))] = match.groups()[1:]
        match = re.match(r"^cycles (\d+)$", line)
        if match:
            cycles = int(match.group(1))
    if result.returncode != 0 or sorted(rows) != list(range(CHAINS)) or cycles is None:
        fail(f"the simulation did not finish, see {work / 'run.log'}")

    passed = sum(row[-1] == "pass" for row in rows.values())
    lines = [
        "scan shift simulation of linosa_rmp with four rmp_bank netlists",
        f"netlists: {args.top}, {args.partition}",
        *([f"broken: chain {args.break_chain}, scan_lockup_{args.break_chain} D tied low"]
          if args.break_chain is not None else []),
        f"shift: scan_en = 1, scan_mode = 1, trst_n = 0, rst_n released after 2 cycles, clk 100 MHz, "
        f"random start (seed {args.seed})",
        f"pattern: 0011 until every chain is full, then a single 1 on chain i in cycle "
        f"{max(lengths.values()) + 4} + 2i",
        f"cycles: {cycles}",
        "",
        f"{'chain':>5} {'length':>6} {'compared':>8} {'mismatches':>10} {'first':>6}  result",
    ]
    for chain in range(CHAINS):
        length, compared, mismatches, first, verdict = rows[chain]
        lines.append(f"{chain:>5} {length:>6} {compared:>8} {mismatches:>10} {first:>6}  {verdict}")
    lines += ["", f"scan shift {'passed' if passed == CHAINS else 'failed'}: {passed} of {CHAINS} chains"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed == CHAINS else 1)


main()
