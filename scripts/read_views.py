import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import odb

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MACRO_CLOCK_PINS = ("clk", "wclk", "rclk")
ASYNCHRONOUS_PINS = ("SETN", "RESETN")
# write_timing_model writes the recovery and removal checks of an asynchronous reset as setup and hold, so the two
# pairs count alike
ARC_FAMILIES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
                "recovery_rising": "setup", "recovery_falling": "setup", "removal_rising": "hold",
                "removal_falling": "hold", "rising_edge": "clock to output", "falling_edge": "clock to output",
                "min_clock_tree_path": "clock tree", "max_clock_tree_path": "clock tree"}
SUPPLY = ("POWER", "GROUND")
TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)

mismatches = []


def compare(condition, message):
    if not condition:
        mismatches.append(message)
        print(f"  MISMATCH {message}")


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def box_text(box, dbu):
    return "(" + " ".join(microns(value, dbu) for value in box) + ")"


def edge_of(box, die):
    x_min, y_min, x_max, y_max = box
    if x_max >= die.xMax():
        return "east"
    if x_min <= die.xMin():
        return "west"
    if y_max >= die.yMax():
        return "north"
    if y_min <= die.yMin():
        return "south"
    return "inside"


# liberty reader

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        tokens.append(token.strip('"') if token.startswith('"') else token)
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(Path(path).read_text())
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced '}'")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            # write_timing_model leaves the semicolon off the area line, so the value ends at the next name
            stack[-1].attributes[token] = tokens[index + 2]
            index += 3
            continue
        if following == "(":
            close = tokens.index(")", index + 2)
            arguments = [value for value in tokens[index + 2:close] if value != ","]
            index = close + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
            continue
        raise ValueError(f"unexpected '{token}' after {' '.join(tokens[max(0, index - 4):index])}")
    if len(stack) != 1:
        raise ValueError("unclosed group at the end of the file")
    return root


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins[pin.arguments[0]] = pin
    return pins


# first entry of each table, the smallest load for a delay, and the larger of rise and fall
def first_value(group, tables):
    values = []
    for table in tables:
        for child in group.children(table):
            entries = child.attributes.get("values")
            if entries:
                values.append(float(entries[0].split(",")[0]))
    return max(values) if values else None


# database tracing

def is_register(inst):
    master = inst.getMaster()
    return master.getType() == "BLOCK" or REGISTER.match(master.getName()) is not None


class Tracer:
    def __init__(self, macro_cells):
        self.macro_cells = macro_cells
        self.sources = {}

    # A macro's pin is read from its own Liberty where one is given, so that a hardened block's unread input
    # (scan_mode of the bank) is not taken for a register input.
    def pin_role(self, iterm):
        mterm = iterm.getMTerm()
        master = iterm.getInst().getMaster()
        if mterm.getSigType() == "CLOCK":
            return "clock"
        if master.getType() == "BLOCK" and master.getName() in self.macro_cells:
            pin = self.macro_cells[master.getName()].get(mterm.getName())
            if pin is None:
                return "data"
            if pin.attributes.get("clock") == "true":
                return "clock"
            checks = [timing for timing in pin.children("timing")
                      if ARC_FAMILIES.get(timing.attributes.get("timing_type")) in ("setup", "hold")]
            return "data" if checks else "none"
        if master.getType() == "BLOCK" and mterm.getName() in MACRO_CLOCK_PINS:
            return "clock"
        if mterm.getName() in ASYNCHRONOUS_PINS:
            return "asynchronous"
        return "data"

    def clock_ports(self, inst):
        ports = set()
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and self.pin_role(iterm) == "clock" and iterm.getNet() is not None:
                ports |= self.net_sources(iterm.getNet(), set())
        return ports

    # input ports behind a clock net, through buffers, inverters and the clock input of a gate
    def net_sources(self, net, visiting):
        name = net.getName()
        if name in self.sources:
            return self.sources[name]
        if name in visiting:
            return set()
        visiting.add(name)
        ports = {bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"}
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inputs = [other for other in iterm.getInst().getITerms()
                      if other.isInputSignal() and other.getNet() is not None]
            gated = [other for other in inputs if self.pin_role(other) == "clock"]
            for other in gated or inputs:
                ports |= self.net_sources(other.getNet(), visiting)
        self.sources[name] = ports
        return ports

    # (role, clock port) for every register pin that the port reaches through logic
    def reached_from(self, net):
        found = set()
        seen = set()
        nets = [net]
        while nets:
            current = nets.pop()
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if is_register(inst):
                    role = self.pin_role(iterm)
                    if role == "clock":
                        found.add(("clock", None))
                    elif role != "none":
                        found.update((role, port) for port in self.clock_ports(inst))
                    continue
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
        return found

    # ("register", clock port), ("port", name) or ("constant", None) for what drives the port
    def driven_from(self, net):
        found = set()
        seen = set()
        nets = [net]
        while nets:
            current = nets.pop()
            for bterm in current.getBTerms():
                if bterm.getIoType() == "INPUT":
                    found.add(("port", bterm.getName()))
            for iterm in current.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if is_register(inst):
                    found.update(("register", port) for port in self.clock_ports(inst))
                    continue
                if inst.getName() in seen:
                    continue
                seen.add(inst.getName())
                inputs = [other for other in inst.getITerms() if other.isInputSignal() and other.getNet() is not None]
                if not inputs:
                    found.add(("constant", None))
                nets.extend(other.getNet() for other in inputs)
        return found


# layout side

def block_pins(block):
    pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins[bterm.getName()] = (bterm, shapes)
    return pins


def occupied_layers(block):
    boxes = {}

    def extend(layer, box):
        old = boxes.get(layer)
        boxes[layer] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                               max(old[2], box[2]), max(old[3], box[3]))

    # routed wires, by their centre lines widened to the layer's width
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        layer = None
        last = None
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                             odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            elif operation in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if operation == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                if last is not None:
                    extend(via.getBottomLayer().getName(), last)
                layer = via.getTopLayer()
            elif operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                half = layer.getWidth() // 2
                last = (x - half, y - half, x + half, y + half)
            if last is not None and operation in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT,
                                                  odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                extend(layer.getName(), last)
            operation = decoder.next()

    # supply straps and rails
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                extend(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # cells and macros, by their outlines on the layers their masters draw
    master_layers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_layers:
            names = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    names.update(box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer())
            master_layers[master.getName()] = names
        outline = inst.getBBox()
        for name in master_layers[master.getName()]:
            extend(name, (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
    return boxes


# comparisons

def compare_lef(db, block, lef_path):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    library = odb.read_lef(db, lef_path)
    masters = [master for master in library.getMasters() if master.getName() == block.getName()]
    if not masters:
        sys.exit(f"read_views: {lef_path} has no MACRO {block.getName()}")
    master = masters[0]
    print(f"LEF {lef_path} against the layout of {block.getName()}")

    print(f"  size {microns(master.getWidth(), dbu)} x {microns(master.getHeight(), dbu)} um, "
          f"die {microns(die.dx(), dbu)} x {microns(die.dy(), dbu)} um")
    compare(master.getWidth() == die.dx() and master.getHeight() == die.dy(), "LEF SIZE differs from the die")
    compare(die.xMin() == 0 and die.yMin() == 0, "the die does not start at the origin, so LEF pins are offset")

    layout = block_pins(block)
    abstract = {}
    for mterm in master.getMTerms():
        shapes = set()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        abstract[mterm.getName()] = (mterm, shapes)
    compare(set(abstract) == set(layout),
            f"pins only in the LEF: {sorted(set(abstract) - set(layout))}, "
            f"only in the layout: {sorted(set(layout) - set(abstract))}")

    # signal pins: direction, layer, side and shape
    sides = Counter()
    signal_count = 0
    for name in sorted(set(abstract) & set(layout)):
        mterm, lef_shapes = abstract[name]
        bterm, db_shapes = layout[name]
        if bterm.getSigType() in SUPPLY:
            continue
        signal_count += 1
        compare(mterm.getIoType() == bterm.getIoType(),
                f"{name}: direction {mterm.getIoType()} in the LEF, {bterm.getIoType()} in the layout")
        lef_places = {(layer, edge_of(box, die)) for layer, box in lef_shapes}
        db_places = {(layer, edge_of(box, die)) for layer, box in db_shapes}
        sides.update(db_places)
        compare(lef_places == db_places, f"{name}: LEF pin on {sorted(lef_places)}, layout pin on {sorted(db_places)}")
        compare(lef_shapes == db_shapes, f"{name}: LEF and layout pin shapes differ "
                f"({', '.join(layer + box_text(box, dbu) for layer, box in sorted(lef_shapes ^ db_shapes))})")
    places = ", ".join(f"{count} on {layer} {side}" for (layer, side), count in sorted(sides.items()))
    print(f"  {signal_count} signal pins in the layout: {places}")

    # supply pins
    for name in sorted(set(abstract) & set(layout)):
        mterm, lef_shapes = abstract[name]
        bterm, db_shapes = layout[name]
        if bterm.getSigType() not in SUPPLY:
            continue
        print(f"  {name}: {bterm.getSigType().lower()}, {len(db_shapes)} shapes on "
              f"{', '.join(sorted({layer for layer, _ in db_shapes}))} in the layout, "
              f"{len(lef_shapes)} in the LEF")
        compare(mterm.getSigType() == bterm.getSigType(),
                f"{name}: USE {mterm.getSigType()} in the LEF, {bterm.getSigType()} in the layout")
        compare(lef_shapes == db_shapes, f"{name}: {len(lef_shapes ^ db_shapes)} supply pin shapes differ")

    # obstructions against the layers that the layout occupies
    routing = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
    obstructions = defaultdict(list)
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            obstructions[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    occupied = occupied_layers(block)
    lef_layers = sorted(set(obstructions) & routing, key=lambda name: db.getTech().findLayer(name).getNumber())
    db_layers = sorted(set(occupied) & routing, key=lambda name: db.getTech().findLayer(name).getNumber())
    other_layers = sorted(set(obstructions) - routing)
    print(f"  obstructions on {', '.join(lef_layers)}" +
          (f" and on {', '.join(other_layers)}, which are not routing layers" if other_layers else ""))
    print(f"  layout occupies {', '.join(db_layers)}")
    compare(lef_layers == db_layers, f"obstructed layers {lef_layers} differ from the occupied layers {db_layers}")
    for name in db_layers:
        covered = obstructions.get(name, []) + [box for pins in abstract.values() for layer, box in pins[1]
                                                if layer == name]
        if not covered:
            continue
        cover = (min(box[0] for box in covered), min(box[1] for box in covered),
                 max(box[2] for box in covered), max(box[3] for box in covered))
        used = occupied[name]
        inside = cover[0] <= used[0] and cover[1] <= used[1] and used[2] <= cover[2] and used[3] <= cover[3]
        print(f"    {name}: layout {box_text(used, dbu)}, LEF {box_text(cover, dbu)}")
        compare(inside, f"{name}: layout metal {box_text(used, dbu)} reaches outside the LEF's "
                f"obstructions and pins {box_text(cover, dbu)}")


def compare_liberty(block, liberty_path, macro_cells):
    try:
        root = read_liberty(liberty_path)
    except ValueError as error:
        sys.exit(f"read_views: cannot read {liberty_path}: {error}")
    libraries = root.children("library")
    cells = [cell for library in libraries for cell in library.children("cell")
             if cell.arguments and cell.arguments[0] == block.getName()]
    if not cells:
        sys.exit(f"read_views: {liberty_path} has no cell {block.getName()}")
    cell = cells[0]
    library = libraries[0]
    print(f"Liberty {liberty_path} ({library.arguments[0]}, {library.attributes.get('nom_voltage')} V, "
          f"{library.attributes.get('nom_temperature')} C) against the database of {block.getName()}")

    pins = liberty_pins(cell)
    supplies = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() in SUPPLY}
    signals = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in SUPPLY}

    # supply pins belong in pg_pin groups
    supply_pins = {group.arguments[0]: group for group in cell.children("pg_pin")}
    for name, bterm in sorted(supplies.items()):
        expected = "primary_power" if bterm.getSigType() == "POWER" else "primary_ground"
        if name in supply_pins:
            pg_type = supply_pins[name].attributes.get("pg_type")
            compare(pg_type == expected, f"{name}: pg_type {pg_type} in the Liberty, {expected} expected")
        elif name in pins:
            compare(False, f"{name}: a signal pin ({pins[name].attributes.get('direction')}) in the Liberty, "
                    f"a {bterm.getSigType().lower()} pin in the database")
        else:
            compare(False, f"{name}: missing from the Liberty")
    pins = {name: pin for name, pin in pins.items() if name not in supplies}

    compare(set(pins) == set(signals), f"pins only in the Liberty: {sorted(set(pins) - set(signals))}, "
            f"only in the database: {sorted(set(signals) - set(pins))}")
    print(f"  {len(set(pins) & set(signals))} signal pins in both")
    for name in sorted(set(pins) & set(signals)):
        direction = pins[name].attributes.get("direction")
        compare(direction == signals[name].getIoType().lower(),
                f"{name}: direction {direction} in the Liberty, {signals[name].getIoType().lower()} in the database")

    # clock pins: ports that reach a register's clock pin
    tracer = Tracer(macro_cells)
    reached = {name: tracer.reached_from(bterm.getNet()) if bterm.getNet() is not None else set()
               for name, bterm in signals.items() if bterm.getIoType() == "INPUT"}
    db_clocks = sorted(name for name, found in reached.items() if ("clock", None) in found)
    liberty_clocks = sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true")
    print(f"  clock pins {', '.join(liberty_clocks) or 'none'} in the Liberty, {', '.join(db_clocks) or 'none'} "
          f"in the database")
    compare(liberty_clocks == db_clocks and db_clocks, "the clock pins differ")

    # arcs against the registers that each port meets
    counts = Counter()
    ranges = defaultdict(list)
    for name in sorted(set(pins) & set(signals)):
        bterm = signals[name]
        arcs = set()
        for timing in pins[name].children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            family = ARC_FAMILIES.get(kind, kind)
            arcs.add((family, timing.attributes.get("related_pin")))
            if family == "clock tree":
                tables = ["cell_rise"]
            elif family in ("clock to output", "combinational"):
                tables = ["cell_rise", "cell_fall"]
            else:
                tables = ["rise_constraint", "fall_constraint"]
            value = first_value(timing, tables)
            if value is not None:
                ranges[(kind, timing.attributes.get("related_pin", name))].append(value)

        if bterm.getIoType() == "INPUT":
            found = reached[name]
            if ("clock", None) in found:
                expected = {("clock tree", None)}
                arcs = {(family, None) if family == "clock tree" else (family, related) for family, related in arcs}
                kind = "clock inputs"
            else:
                expected = set()
                asynchronous = False
                for role, port in found:
                    expected |= {("setup", port), ("hold", port)}
                    asynchronous = asynchronous or role == "asynchronous"
                kind = "inputs that reach no register"
                if expected:
                    kind = "inputs to asynchronous resets" if asynchronous else "inputs to registers"
        else:
            found = tracer.driven_from(bterm.getNet()) if bterm.getNet() is not None else set()
            expected = {("clock to output", port) if source == "register" else ("combinational", port)
                        for source, port in found if source != "constant"}
            kind = "outputs from registers" if found and all(source == "register" for source, _ in found) \
                else "outputs from " + ", ".join(sorted({source for source, _ in found} or {"nothing"}))
        counts[kind] += 1
        if not expected:
            print(f"  {name}: no arc expected ({kind})")
        compare(arcs == expected, f"{name}: arcs {sorted(arcs, key=str)} in the Liberty, "
                f"{sorted(expected, key=str)} expected from the database")
    print("  " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for (kind, related), values in sorted(ranges.items(), key=str):
        print(f"  {kind}, {related}: {min(values):.1f} to {max(values):.1f} ps over {len(values)} pins")

    area = float(cell.attributes.get("area", "nan"))
    um2 = block.getDbUnitsPerMicron() ** 2
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if inst.getMaster().getType() in ("CORE", "BLOCK")) / um2
    print(f"  area {area:.1f} um2 in the Liberty; die {block.getDieArea().area() / um2:.1f} um2, "
          f"cells and macros {placed:.1f} um2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-liberty", action="append", default=[])
    args = parser.parse_args()

    for path in [args.database, args.lef] + args.liberty + args.macro_liberty:
        if path is not None and not Path(path).is_file():
            sys.exit(f"read_views: no file {path}")
    if args.lef is None and not args.liberty:
        sys.exit("read_views: give a LEF, a Liberty file or both")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"read_views: no block in {args.database}")
    block = db.getChip().getBlock()

    if args.lef:
        compare_lef(db, block, args.lef)
    macro_cells = {}
    for path in args.macro_liberty:
        try:
            root = read_liberty(path)
        except ValueError as error:
            sys.exit(f"read_views: cannot read {path}: {error}")
        for library in root.children("library"):
            for cell in library.children("cell"):
                macro_cells[cell.arguments[0]] = liberty_pins(cell)
    if args.macro_liberty:
        print(f"macro views: {', '.join(sorted(macro_cells))}")

    for path in args.liberty:
        compare_liberty(block, path, macro_cells)

    if mismatches:
        print(f"read_views: {len(mismatches)} mismatches")
        sys.exit(1)
    print("read_views: the views agree with the database")


main()
