#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tb/linosa_rmp_xcheck_tb.sv"
PACKAGE = "tb/linosa_rmp_xcheck_pkg.sv"
CELLS = ["tb/models/ICGx1_ASAP7_75t_L.v"]
MINIMUM_VERSION = 13
TIMEOUT_S = 600


def stop(message):
    print(f"FOURSTATE FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        stop(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {timeout} s")
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of linosa_rmp after reset, in Icarus")
    parser.add_argument("--out", default="build/fourstate")
    parser.add_argument("--skip-reset", action="store_true", help="leave rst_n high from power-up, which must fail")
    options = parser.parse_args()
    out = (ROOT / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    version = run(["iverilog", "-V"], out / "version.log", 60)
    found = re.search(r"Icarus Verilog version (\d+)\.", version.stdout)
    if not found or int(found.group(1)) < MINIMUM_VERSION:
        stop(f"iverilog on PATH is not version {MINIMUM_VERSION} or later: {version.stdout.splitlines()[:1]}")

    design = json.loads((ROOT / "design.json").read_text())
    config = tomllib.loads((ROOT / "signoff/linosa_rmp.toml").read_text())
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    if not models:
        stop("no macro models in signoff/linosa_rmp.toml")

    # The models record accesses through a package-scoped task call, which Icarus cannot parse, so
    # they are compiled from copies without that statement.
    copies = []
    for model in models:
        text = (ROOT / model).read_text()
        text = re.sub(r"^\s*linosa_rmp_tb_pkg::record\([^;]*\);\n", "", text, flags=re.M | re.S)
        copy = out / Path(model).name
        copy.write_text(text)
        copies.append(str(copy))

    sources = [str(ROOT / PACKAGE)] + copies + [str(ROOT / cell) for cell in CELLS]
    sources += [str(ROOT / path) for path in design["files"]] + [str(ROOT / BENCH)]
    image = out / "xcheck.vvp"
    image.unlink(missing_ok=True)
    compiled = run(["iverilog", "-g2012", "-gsupported-assertions", "-s", "linosa_rmp_xcheck_tb", "-o", str(image)]
                   + sources, out / "compile.log", TIMEOUT_S)
    if compiled.returncode != 0 or not image.exists():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:20]:
            print(line)
        stop(f"iverilog failed with {len(errors)} error lines, see {out / 'compile.log'}")

    plusargs = ["+skip_reset"] if options.skip_reset else []
    simulated = run(["vvp", "-n", str(image)] + plusargs, out / "sim.log", TIMEOUT_S)
    lines = simulated.stdout.splitlines()
    for line in lines:
        if line.startswith("XCHECK FAIL") or line.startswith("xcheck:"):
            print(line)
    if simulated.returncode != 0:
        stop(f"vvp exited with {simulated.returncode}, see {out / 'sim.log'}")
    if not lines or any(line.startswith("XCHECK FAIL") for line in lines) or "XCHECK PASS" not in lines:
        stop(f"unknown outputs or no verdict, see {out / 'sim.log'}")
    print("FOURSTATE PASS")


if __name__ == "__main__":
    main()
