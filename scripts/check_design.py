import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BANK_COPIES = 4
# the specification sizes the design at about 105,000 placed cells, taken here as within 10%
CELLS_PLANNED = 105000
CELLS_BAND = 0.10
MACROS_PLANNED = 22
SLVT_SHARE = 0.32
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
POSITION_TOLERANCE = 0.0005
TREE_ROOT_FANOUT = 32

# top port groups by edge, with clk and rst_n beside the request port
TOP_SIDES = [
    (r"^(req|rsp)_", "south"),
    (r"^(clk|rst_n)$", "south"),
    (r"^(erd|erc)_", "east"),
    (r"^(ntc|snp)_", "north"),
    (r"^(tck|tms|tdi|tdo|trst_n)$", "west"),
    (r"^scan_", "west"),
]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def read_block(path):
    if not Path(path).is_file():
        sys.exit(f"check_design: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        sys.exit(f"check_design: cannot read {path}")
    return db.getChip().getBlock()


def edge_of(box, die):
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    return "inside"


def census(block, level):
    dbu = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "slvt": 0, "taps": 0, "macros": [], "partitions": [], "area": 0}
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            unplaced.append(inst.getName())
        if PHYSICAL_ONLY.match(name) and not TAP.match(name):
            continue
        figures["area"] += master.getWidth() * master.getHeight()
        if master.getType() == "BLOCK":
            figures["partitions" if name == "rmp_bank" else "macros"].append(inst.getName())
        elif TAP.match(name):
            figures["taps"] += 1
        else:
            figures["cells"] += 1
            figures["slvt"] += name.endswith("_SL")
    check(not unplaced, f"{level}: {len(unplaced)} instances not placed, e.g. {unplaced[:3]}")

    # Utilization is a figure here. The partition's 54% is a placement target, held on the placed database by
    # check_floorplan.py, and the clock tree and hold repair add to it later.
    core = block.getCoreArea()
    figures["utilization"] = figures["area"] / (core.dx() * core.dy())
    figures["core_um2"] = core.dx() * core.dy() / dbu / dbu
    return figures


def check_counts(top, bank):
    for level, figures in (("linosa_rmp", top), ("rmp_bank", bank)):
        share = figures["slvt"] / figures["cells"] if figures["cells"] else 1.0
        print(f"{level}: {figures['cells']} cells, {figures['taps']} taps, {len(figures['macros'])} macros, "
              f"SLVT {share * 100:.1f}%, utilization {figures['utilization'] * 100:.1f}% "
              f"of {figures['core_um2']:.0f} um2")
        check(share <= SLVT_SHARE, f"{level}: SLVT share {share * 100:.1f}% is over {SLVT_SHARE * 100:.0f}%")

    check(len(top["partitions"]) == BANK_COPIES,
          f"linosa_rmp: {len(top['partitions'])} rmp_bank instances, {BANK_COPIES} expected")

    cells = top["cells"] + BANK_COPIES * bank["cells"]
    slvt = top["slvt"] + BANK_COPIES * bank["slvt"]
    macros = len(top["macros"]) + BANK_COPIES * len(bank["macros"])
    print(f"all levels: {cells} cells, {macros} macros, SLVT {slvt / cells * 100:.1f}%")
    check(abs(cells - CELLS_PLANNED) <= CELLS_BAND * CELLS_PLANNED,
          f"all levels: {cells} cells, outside {CELLS_PLANNED} +/- {CELLS_BAND * 100:.0f}%")
    check(macros == MACROS_PLANNED, f"all levels: {macros} macros, {MACROS_PLANNED} expected")
    check(slvt <= SLVT_SHARE * cells, f"all levels: SLVT share {slvt / cells * 100:.1f}% is over "
                                      f"{SLVT_SHARE * 100:.0f}%")


def check_top_pins(block):
    die = block.getDieArea()
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for pattern, side in TOP_SIDES if re.search(pattern, name)), None)
        check(wanted is not None, f"linosa_rmp: port {name} has no side assigned")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        check(boxes, f"linosa_rmp: port {name} has no pin")
        for box in boxes:
            edge = edge_of(box, die)
            sides[edge] = sides.get(edge, 0) + 1
            check(wanted is None or edge == wanted, f"linosa_rmp: pin {name} on the {edge} edge, not {wanted}")
    print("linosa_rmp pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))


def read_pin_order(path):
    text = Path(path).read_text()
    header = re.search(r"pins, (\w+) edge, (M\d+)", text)
    if header is None:
        sys.exit(f"check_design: {path} names no edge and layer")
    pins = {}
    for line in text.splitlines():
        fields = line.split()
        if not fields or line.startswith("#") or fields[0] == "pin":
            continue
        pins[fields[0]] = (fields[2], float(fields[3]))
    return header.group(1), header.group(2), pins


def check_bank_pins(block, pin_order):
    edge, layer, planned = read_pin_order(pin_order)
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    seen = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        seen.add(name)
        if name not in planned:
            check(False, f"rmp_bank: port {name} is not in the pin order")
            continue
        direction, y = planned[name]
        check(bterm.getIoType().lower() == direction,
              f"rmp_bank: port {name} is {bterm.getIoType().lower()}, the pin order says {direction}")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        check(len(boxes) == 1, f"rmp_bank: port {name} has {len(boxes)} pin shapes")
        for box in boxes:
            center = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / dbu
            check(edge_of(box, die) == edge, f"rmp_bank: pin {name} on the {edge_of(box, die)} edge, not {edge}")
            check(box.getTechLayer().getName() == layer,
                  f"rmp_bank: pin {name} on {box.getTechLayer().getName()}, not {layer}")
            check(abs(center - y) <= POSITION_TOLERANCE, f"rmp_bank: pin {name} at y {center:.3f}, not {y:.3f}")
    missing = sorted(set(planned) - seen)
    check(not missing, f"rmp_bank: {len(missing)} pins of the pin order are missing, e.g. {missing[:3]}")
    print(f"rmp_bank pins: {len(seen)} against {len(planned)} in {Path(pin_order).name}")


def check_bank_view(top, bank):
    # the top is placed with the bank's abstract, which must match the bank's own layout
    master = next((inst.getMaster() for inst in top.getInsts() if inst.getMaster().getName() == "rmp_bank"), None)
    if master is None:
        return
    die = bank.getDieArea()
    check((master.getWidth(), master.getHeight()) == (die.dx(), die.dy()),
          f"rmp_bank abstract is {master.getWidth()} x {master.getHeight()} dbu, the layout {die.dx()} x {die.dy()}")
    shapes = {}
    for mterm in master.getMTerms():
        shapes[mterm.getName()] = sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                         for mpin in mterm.getMPins() for box in mpin.getGeometry()
                                         if box.getTechLayer() is not None
                                         and box.getTechLayer().getType() == "ROUTING")
    moved = []
    compared = 0
    for bterm in bank.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        layout = sorted((box.xMin() - die.xMin(), box.yMin() - die.yMin(), box.xMax() - die.xMin(),
                         box.yMax() - die.yMin()) for bpin in bterm.getBPins() for box in bpin.getBoxes())
        compared += 1
        if shapes.get(bterm.getName()) != layout:
            moved.append(bterm.getName())
    print(f"rmp_bank abstract: {compared - len(moved)} of {compared} pins as in the layout")
    check(not moved, f"rmp_bank abstract and layout differ at {len(moved)} of {compared} pins, e.g. {moved[:3]}")


def clock_figures(level, database, parasitics, corner, bank_views):
    # sign-off names its parasitics by corner: SS for slow, FF for fast
    spef = Path(parasitics) / f"{ {'slow': 'SS', 'fast': 'FF'}[corner] }.spef" if parasitics else "-"
    command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "2", str(Path(__file__).resolve()),
               "clock", level, str(database), corner, str(spef), str(bank_views)]
    run = subprocess.run(command, capture_output=True, text=True)
    figures = [line for line in run.stdout.splitlines() if line.startswith("clock ")]
    if run.returncode != 0 or not figures:
        check(False, f"{level}: clock figures at {corner} failed: "
                     f"{(run.stdout + run.stderr).strip().splitlines()[-1:]}")
    for line in figures:
        print(f"{level} {corner} {line}")
        check(not re.search(r"no tree|no register", line), f"{level} {corner}: {line}")


def clock_session(level, database, corner, spef, bank_views):
    from openroad import Design, Tech

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    tech = Tech()
    process = {"slow": "SS", "fast": "FF"}[corner]
    for vt in ("L", "R", "SL"):
        for group in ("AO_{}VT_{}_nldm_211120.lib.gz", "INVBUF_{}VT_{}_nldm_220122.lib.gz",
                      "OA_{}VT_{}_nldm_211120.lib.gz", "SIMPLE_{}VT_{}_nldm_211120.lib.gz",
                      "SEQ_{}VT_{}_nldm_220123.lib"):
            tech.readLiberty(str(platform / "lib/NLDM" / ("asap7sc7p5t_" + group.format(vt, process))))
    for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"):
        tech.readLiberty(str(platform / "lib/NLDM" / f"{macro}.lib"))
    if level == "linosa_rmp":
        tech.readLiberty(str(Path(bank_views) / f"rmp_bank_{corner}.lib"))

    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()

    # a clock port that still drives its sinks directly has no tree to measure
    clocks = []
    for clock in ("clk", "tck"):
        port = block.findBTerm(clock)
        net = port.getNet() if port else None
        if net is None:
            continue
        if len(net.getITerms()) > TREE_ROOT_FANOUT:
            print(f"clock {clock}: no tree, the port drives {len(net.getITerms())} pins")
            continue
        clocks.append(clock)
    if not clocks:
        return

    evaluate = design.evalTclString
    evaluate(f"source {platform / 'setRC.tcl'}")
    if spef != "-":
        if not Path(spef).is_file():
            sys.exit(f"check_design: no parasitics {spef}")
        evaluate(f"read_spef {spef}")
    else:
        evaluate("estimate_parasitics -placement")
    evaluate("set clock_tree_built 1")
    evaluate(f"read_sdc {ROOT / 'flow/constraints' / (level + '_func.sdc')}")
    evaluate("set_propagated_clock [all_clocks]")

    macros = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}
    for clock in clocks:
        # Latency at the registers alone, since the macros' clock pins sit on branches of their own. A pin behind an
        # inverted clock sees its rise half a period late, so each pin takes its earlier edge.
        early = []
        late = []
        for line in evaluate("join [lmap pin [all_registers -clock_pins -clock " + clock + "] { concat "
                             "[get_property [get_cells -of_objects $pin] ref_name] "
                             "[lmap property {arrival_min_rise arrival_min_fall arrival_max_rise arrival_max_fall} "
                             "{ get_property $pin $property }] }] \\n").splitlines():
            master, min_rise, min_fall, max_rise, max_fall = line.split()
            if master in macros:
                continue
            early.append(min(float(min_rise), float(min_fall)))
            late.append(min(float(max_rise), float(max_fall)))
        if not early:
            print(f"clock {clock}: no register measured")
            continue

        skews = {}
        for check_type in ("setup", "hold"):
            report = evaluate(f"sta::redirect_string_begin; report_clock_skew -{check_type} -digits 2; "
                              "sta::redirect_string_end")
            found = re.search(rf"^Clock {clock}\n(?:.*\n)*?\s*(-?[\d.]+) {check_type} skew", report, re.MULTILINE)
            skews[check_type] = found.group(1) if found else "none"
        print(f"clock {clock}: {len(early)} registers, latency {min(early):.1f} to {max(late):.1f} ps, "
              f"spread {max(late) - min(early):.1f} ps, skew {skews['setup']} setup {skews['hold']} hold")


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "clock":
        clock_session(*sys.argv[2:7])
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("bank")
    parser.add_argument("--pin-order", default=str(ROOT / "flow/bank/pin_order.txt"))
    parser.add_argument("--top-parasitics", help="folder with the top's CORNER.spef")
    parser.add_argument("--bank-parasitics", help="folder with the bank's CORNER.spef")
    parser.add_argument("--bank-views", default=str(ROOT / "build/flow/rmp_bank/views"),
                        help="folder with the bank's rmp_bank_CORNER.lib")
    parser.add_argument("--no-clocks", action="store_true")
    args = parser.parse_args()

    top = read_block(args.top)
    bank = read_block(args.bank)
    check_counts(census(top, "linosa_rmp"), census(bank, "rmp_bank"))
    check_top_pins(top)
    check_bank_pins(bank, args.pin_order)
    check_bank_view(top, bank)

    if not args.no_clocks:
        for level, database, parasitics in (("rmp_bank", args.bank, args.bank_parasitics),
                                            ("linosa_rmp", args.top, args.top_parasitics)):
            for corner in ("slow", "fast"):
                clock_figures(level, database, parasitics, corner, args.bank_views)

    for message in failures:
        print(f"FAIL {message}")
    print("design check " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


main()
