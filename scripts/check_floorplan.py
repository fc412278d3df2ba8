import argparse
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 0.54
UTILIZATION_BAND = 0.02
MACRO_HALO = 2.0
PIN_EDGE = "east"
PIN_LAYER = "M4"
SUPPLY_PIN_LAYER = "M6"
TOP_LAYER = "M6"
SLVT_SHARE = 0.32
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def flow_setting(config, name):
    for line in config.read_text().splitlines():
        match = re.match(rf"^\s*export\s+{name}\s*[?:]?=\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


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


def check_utilization(block, um2):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getPlacementStatus() != "NONE")
    utilization = used / (core.dx() * core.dy())
    print(f"utilization {utilization * 100:.1f}% (cells, taps and macros over {core.dx() * core.dy() / um2:.0f} um2)")
    check(abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
          f"utilization {utilization * 100:.1f}% is outside {UTILIZATION * 100:.0f} +/- {UTILIZATION_BAND * 100:.0f}%")


def check_macros(block, dbu):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    check(len(macros) == 5, f"{len(macros)} macros placed, 5 expected")
    halo = int(MACRO_HALO * dbu)

    for macro in macros:
        box = macro.getBBox()
        name = macro.getName()
        check(macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} is not fixed")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
              and box.yMax() <= core.yMax(), f"macro {name} leaves the core")

        # every signal pin of the master must lie on the side that faces the logic
        sides = set()
        for iterm in macro.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            sides.add("east" if pin_box.xMax() == box.xMax() else "west" if pin_box.xMin() == box.xMin() else "other")
        print(f"macro {name} {macro.getOrient()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}), pins {sides}")
        check(sides == {PIN_EDGE}, f"macro {name} pins face {sorted(sides)}, not {PIN_EDGE}")

        for other in macros:
            if other is not macro:
                check(not overlaps(box, other.getBBox()), f"macros {name} and {other.getName()} overlap")

        keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        intruders = [inst.getName() for inst in block.getInsts()
                     if inst.getMaster().getType() != "BLOCK" and inst.getPlacementStatus() != "NONE"
                     and overlaps(inst.getBBox(), keepout)]
        check(not intruders, f"{len(intruders)} cells inside the {MACRO_HALO} um keep-out of {name}, "
                             f"e.g. {intruders[:3]}")


def overlaps(box, other):
    return box.xMin() < other.xMax() and box.xMax() > other.xMin() and box.yMin() < other.yMax() \
        and box.yMax() > other.yMin()


def check_pins(block):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in ("POWER", "GROUND")
        bpins = list(bterm.getBPins())
        check(bpins, f"port {bterm.getName()} has no pin")
        for bpin in bpins:
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    check(layer == SUPPLY_PIN_LAYER, f"supply pin {bterm.getName()} on {layer}")
                    continue
                check(layer == PIN_LAYER, f"pin {bterm.getName()} on {layer}, not {PIN_LAYER}")
                edge = edge_of(box, die)
                check(edge == PIN_EDGE, f"pin {bterm.getName()} on the {edge} edge, not {PIN_EDGE}")


def check_layers(block, config):
    top = flow_setting(config, "MAX_ROUTING_LAYER")
    check(top == TOP_LAYER, f"MAX_ROUTING_LAYER is {top}, not {TOP_LAYER}")
    limit = layer_number(TOP_LAYER)
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                number = layer_number(wire.getTechLayer().getName())
                check(number is not None and number <= limit,
                      f"supply wire of {net.getName()} on {wire.getTechLayer().getName()}")


def check_scan(block):
    scan_enable = block.findBTerm("scan_en")
    check(scan_enable is not None, "no scan_en port")
    scan_flops = 0
    plain = []
    floating = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if PLAIN_FLOP.match(name):
            plain.append(inst.getName())
        elif SCAN_FLOP.match(name):
            scan_flops += 1
            if not reaches_port(inst.findITerm("SE"), "scan_en"):
                floating.append(inst.getName())
    print(f"scan flops {scan_flops}, plain flops {len(plain)}")
    check(scan_flops > 0, "no scan flops")
    check(not plain, f"{len(plain)} flops without scan, e.g. {plain[:3]}")
    check(not floating, f"{len(floating)} scan enables not driven from scan_en, e.g. {floating[:3]}")


def reaches_port(iterm, port):
    # follow buffers back from a pin to the port that drives it
    for _ in range(32):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None or not driver.getInst().getMaster().getName().startswith("BUF"):
            return False
        iterm = driver.getInst().findITerm("A")
    return False


def check_vt(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getType() != "BLOCK"]
    logic = [name for name in cells if not name.startswith("TAPCELL")]
    slvt = sum(name.endswith("_SL") for name in logic)
    share = slvt / len(logic) if logic else 1.0
    print(f"cells {len(logic)}, SLVT share {share * 100:.1f}%")
    check(share < SLVT_SHARE, f"SLVT share {share * 100:.1f}% is not under {SLVT_SHARE * 100:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--config", default=str(Path(__file__).resolve().parent.parent / "flow/bank/config.mk"))
    args = parser.parse_args()

    if not Path(args.database).is_file():
        sys.exit(f"check_floorplan: no database {args.database}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.database) is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.database}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check_utilization(block, dbu * dbu)
    check_macros(block, dbu)
    check_pins(block)
    check_layers(block, Path(args.config))
    check_scan(block)
    check_vt(block)

    for message in failures:
        print(f"FAIL {message}")
    print("floorplan check " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


main()
