import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4
MACROS = 22
PAYLOAD = 20
BACKLOG = 21
LIMIT = 25000
OPERATIONS = 20480 + 1024
MACRO_MODELS = [
    "tb/linosa_rmp_tb_pkg.sv",
    "tb/models/fakeram_256x128.sv",
    "tb/models/fakeram_256x64.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/models/fakeregfile_128x64.sv",
]

# one stuck-at cell per macro type, as instance, fail bit, address, data bit and stuck value
FAULTS = {
    "fakeram_256x128": ("u_bank1.u_tag.u_sram", 5, 90, 101, 1),
    "fakeram_256x64": ("u_bank2.u_bitmap3.u_sram", 14, 200, 37, 0),
    "fakeregfile_64x64": ("u_payload.u_macro", PAYLOAD, 43, 12, 1),
    "fakeregfile_128x64": ("u_backlog_memory.u_macro", BACKLOG, 97, 58, 0),
}


def fail(message):
    sys.exit(f"mbist_joined: {message}")


def depth(macro):
    return 64 if macro == PAYLOAD else 128 if macro == BACKLOG else 256


def is_tag(macro):
    return macro < PAYLOAD and macro % 5 == 0


# The same cell models as the scan shift simulation: the kit's one threshold voltage under all three names, and
# 10 ps on flop and latch outputs so that a flop behind a clock buffer still captures the old value.
def cell_models(work):
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = sorted(source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    if len(models) < 2:
        fail(f"no cell models in {source}")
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


def build(args, work):
    sources = cell_models(work) + [ROOT / model for model in MACRO_MODELS]
    sources += [Path(args.partition).resolve(), Path(args.top).resolve(), ROOT / "scripts/mbist_joined_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "--top-module", "mbist_joined_tb", "--Mdir", str(work / "obj"), "-o", "mbist_joined",
               "--timescale", "1ns/10ps", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    command += [str(source) for source in sources]
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"Verilator did not start: {error}")
    if result.returncode != 0:
        fail(f"Verilator build failed, see {work / 'build.log'}")


# Flops start from random values, so the run shows that rst_n and trst_n alone bring the block up.
def simulate(work, name, seed, fault):
    command = [str(work / "obj/mbist_joined"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    if fault:
        _, macro, address, data_bit, value = fault
        command += [f"+fault_macro={macro}", f"+fault_address={address}", f"+fault_bit={data_bit}",
                    f"+fault_value={value}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=work)
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    return result


def judge(result, fault, expected_fail):
    problems = []
    status = cycles = idcode = None
    macros = {}
    for line in result.stdout.splitlines():
        if match := re.match(r"^mbist status ([0-9a-f]+)$", line):
            status = int(match.group(1), 16)
        elif match := re.match(r"^mbist cycles (\d+)$", line):
            cycles = int(match.group(1))
        elif match := re.match(r"^idcode ([0-9a-f]+)$", line):
            idcode = match.group(1)
        elif match := re.match(r"^macro (\d+) registered (\d) reads (\d+) writes (\d+) fail (\d)$", line):
            macros[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    if result.returncode != 0:
        problems.append(f"simulation exited with {result.returncode}")
    if status is None or cycles is None or idcode is None or sorted(macros) != list(range(MACROS)):
        problems.append("the log lacks the status, cycle count, IDCODE or a macro line")
        return problems, status, cycles

    expected = 1 | (1 << (expected_fail + 1) if expected_fail is not None else 0)
    if status != expected:
        problems.append(f"MBIST_STATUS reads 23'h{status:06x}, expected 23'h{expected:06x}")
    if cycles > LIMIT:
        problems.append(f"{cycles} cycles from Update-DR to done, the limit is {LIMIT}")
    if cycles < OPERATIONS:
        problems.append(f"done after {cycles} cycles, fewer than the {OPERATIONS} operations take")
    for macro, (registered, reads, writes, bit) in sorted(macros.items()):
        want_reads = 42 * depth(macro)
        want_writes = want_reads + (256 if is_tag(macro) else 0)
        if not registered:
            problems.append(f"no macro model took fail bit {macro}")
        if reads != want_reads or writes != want_writes:
            problems.append(f"macro {macro} saw {reads} reads and {writes} writes, expected {want_reads} and "
                            f"{want_writes}")
    if fault and not any(line.startswith(f"fault macro {fault[1]} ") for line in result.stdout.splitlines()):
        problems.append("the testbench did not report the injected fault")
    return problems, status, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of linosa_rmp")
    parser.add_argument("--partition", required=True, help="netlist of rmp_bank")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--out", required=True, help="result file")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", choices=["pass"] + list(FAULTS), action="append",
                        help="run only these runs (default: all)")
    parser.add_argument("--expect-fail", type=int, metavar="BIT",
                        help="fail bit expected in every injection run in place of the injected macro's")
    args = parser.parse_args()

    for path in (args.top, args.partition):
        if not Path(path).is_file():
            fail(f"no file {path}")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    build(args, work)

    # the pass run and one run per macro type, at most four at a time
    names = args.only or ["pass"] + list(FAULTS)
    runs = [(name, FAULTS.get(name)) for name in names]
    with ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda run: simulate(work, run[0], args.seed, run[1]), runs))

    lines = [
        "MBIST simulation of linosa_rmp with four rmp_bank netlists",
        f"netlists: {args.top}, {args.partition}",
        f"test: MBIST_CTRL = 3'b001 through the TAP, clk 1.0 GHz, tck 50 MHz, no traffic, random start "
        f"(seed {args.seed})",
        f"limit: {LIMIT} clk cycles from Update-DR to the capture that reads done",
        "",
        f"{'run':<19} {'stuck-at cell':<50} {'cycles':>6} {'status':>10} {'fail bits':>9}  result",
    ]
    missed = 0
    for (name, fault), result in zip(runs, results):
        expected_fail = None
        if fault:
            expected_fail = fault[1] if args.expect_fail is None else args.expect_fail
        problems, status, cycles = judge(result, fault, expected_fail)
        where = "none"
        if fault:
            where = f"{fault[0]} address {fault[2]} bit {fault[3]} at {fault[4]}"
        read_back = "-"
        if status is not None:
            read_back = ",".join(str(bit) for bit in range(MACROS) if status >> (bit + 1) & 1) or "none"
        shown_status = f"23'h{status:06x}" if status is not None else "-"
        shown_cycles = str(cycles) if cycles is not None else "-"
        lines.append(f"{name:<19} {where:<50} {shown_cycles:>6} {shown_status:>10} {read_back:>9}  "
                     f"{'fail' if problems else 'pass'}")
        lines += [f"    {problem}" for problem in problems]
        missed += bool(problems)

    lines += ["", f"mbist joined {'failed' if missed else 'passed'}: {len(runs) - missed} of {len(runs)} runs"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if missed else 0)


main()
