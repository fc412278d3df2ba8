import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import odb

BANK_COPIES = 4

# check_design.py leaves these masters out of its cell count
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_NAME = re.compile(r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW|FILLER)_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)x")
INVERTER = re.compile(r"^(INV|CKINV)")

# cells added by the flow, by instance name and master
FLOW_CELLS = [
    ("lockup latches", re.compile(r"^scan_lockup_\d+$"), re.compile(r"^DLL")),
    ("port buffers", re.compile(r"^(input|output)\d+$"), re.compile(r"^BUF")),
    ("scan port buffers", re.compile(r"^scan_out_buffer_\d+$"), re.compile(r"^BUF")),
    ("clock tree", re.compile(r"^(clkbuf_|clkinv_|clkload\d|delaybuf_|clk_trunk_|clk_tap_|clk_banks_|clk_delay_)"),
     re.compile(r"^(BUF|INV|CKINV)")),
    ("hold buffers", re.compile(r"^hold\d+$"), re.compile(r"^BUF")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone)\d+$"), re.compile(r"^(BUF|INV)")),
    # the ECO stage's split of a net that its extraction reads over the slew limit (flow/common/eco.tcl)
    ("slew and load repair", re.compile(r"^((place|wire|load_slew)\d+|eco_slew_buf_\d+)$"), re.compile(r"^BUF")),
]

CLASSES = ["flops and clock gates", "logic", "clock tree", "hold buffers", "setup repair", "slew and load repair",
           "port buffers", "scan port buffers", "lockup latches", "ties"]
GROUPS = ["scan hop", "SRAM or register file", "bank boundary", "top ports", "functional", "more than one group"]


def read_block(path):
    if not Path(path).is_file():
        sys.exit(f"cell_classes: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None:
        sys.exit(f"cell_classes: cannot read {path}")
    return db.getChip().getBlock()


def plain(name):
    return name.replace("\\", "")


def leaf_name(name):
    return name.rsplit("/", 1)[-1]


def read_synthesis(path):
    if not Path(path).is_file():
        sys.exit(f"cell_classes: no synthesis netlist {path}")
    statement = re.compile(r"^\s+(\\\S+|\w+)\s+(\\\S+|\w+)\s+\($")
    modules = {}
    parents = set()
    module = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            module = plain(re.match(r"module\s+(\\\S+|\w+)", line).group(1))
            modules[module] = []
        elif line.startswith("endmodule"):
            module = None
        elif module is not None:
            found = statement.match(line)
            if found:
                modules[module].append((plain(found.group(1)), plain(found.group(2))))

    # expand the hierarchy into the flat names of the database
    for cells in modules.values():
        parents.update(master for master, _ in cells if master in modules)
    roots = [name for name in modules if name not in parents]
    if len(roots) != 1:
        sys.exit(f"cell_classes: {path} has {len(roots)} top modules")
    flat = {}
    pending = [(roots[0], "")]
    while pending:
        module, prefix = pending.pop()
        for master, name in modules[module]:
            if master in modules:
                pending.append((master, prefix + name + "/"))
            else:
                flat[prefix + name] = master
    return flat


def classify(block, synthesized):
    live = {plain(inst.getName()) for inst in block.getInsts()}
    blocks = {plain(inst.getName()) for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"}
    classes = {}
    counts = Counter()
    resized = 0
    unknown = []
    for inst in block.getInsts():
        name = plain(inst.getName())
        leaf = leaf_name(name)
        master = inst.getMaster().getName()
        if inst.getMaster().getType() == "BLOCK":
            found = "partitions" if master == "rmp_bank" else "macros"
        elif PHYSICAL_NAME.match(leaf) and PHYSICAL_ONLY.match(master):
            found = "physical only"
        elif TIE.match(master):
            found = "ties"
        elif name in synthesized:
            found = "flops and clock gates" if SEQUENTIAL.match(master) else "logic"
            resized += master != synthesized[name]
        else:
            found = next((label for label, pattern, masters in FLOW_CELLS
                          if pattern.match(leaf) and masters.match(master)), None)

            # The flow clones the clock inverter of a negative-edge domain once per tree leaf, as NAME_N, and
            # removes the synthesized original, so the clones are found by the original's name.
            original = re.match(r"^(.*)_\d+$", name)
            if found is None and original and INVERTER.match(master) and original.group(1) not in live \
                    and INVERTER.match(synthesized.get(original.group(1), "")):
                found = "clock tree"
        if found is None:
            unknown.append(f"{inst.getName()} ({master})")
            continue
        classes[inst.getName()] = found
        counts[found] += 1

    standard = [name for name in synthesized if name not in blocks]
    removed = sum(1 for name in standard if name not in live)
    return classes, counts, len(standard), resized, removed, unknown


def counted_cells(block):
    # the rule of check_design.py: every instance but physical-only masters and blocks
    return sum(1 for inst in block.getInsts()
               if inst.getMaster().getType() != "BLOCK" and not PHYSICAL_ONLY.match(inst.getMaster().getName()))


def output_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]


def input_pins(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]


def hold_groups(block, level, classes):
    port_group = "bank boundary" if level == "rmp_bank" else "top ports"
    memo = {}

    def endpoint_group(iterm):
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            return "bank boundary" if master.getName() == "rmp_bank" else "SRAM or register file"
        if classes.get(inst.getName()) == "lockup latches":
            return "scan hop"
        if SEQUENTIAL.match(master.getName()):
            return "scan hop" if iterm.getMTerm().getName() == "SI" else "functional"
        return None

    # endpoints of a net, followed through buffers and logic up to register, macro and port pins
    def endpoints(net):
        if net is None:
            return frozenset()
        key = net.getId()
        if key in memo:
            return memo[key]
        memo[key] = frozenset()
        found = {(f"port {bterm.getName()}", port_group) for bterm in net.getBTerms()
                 if bterm.getIoType() == "OUTPUT"}
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            group = endpoint_group(iterm)
            if group is not None:
                found.add((f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", group))
                continue
            for output in output_pins(iterm.getInst()):
                found |= endpoints(output.getNet())
        memo[key] = frozenset(found)
        return memo[key]

    # a chain that starts at a port or a bank pin belongs to that boundary
    def source_group(inst):
        while True:
            net = input_pins(inst)[0].getNet()
            if net is None:
                return None
            if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                return port_group
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[0].getInst()
            if inst.getMaster().getName() == "rmp_bank":
                return "bank boundary"
            if classes.get(inst.getName()) not in ("hold buffers", "port buffers"):
                return None

    buffers = Counter()
    served = {}
    unserved = []
    for inst in block.getInsts():
        if classes.get(inst.getName()) != "hold buffers":
            continue
        reached = endpoints(output_pins(inst)[0].getNet())
        if not reached:
            unserved.append(inst.getName())
            continue
        source = source_group(inst)
        groups = set()
        for pin, group in reached:
            served[pin] = source or group
            groups.add(source or group)
        buffers[groups.pop() if len(groups) == 1 else "more than one group"] += 1
    return buffers, Counter(served.values()), unserved


def number(value):
    return f"{value:,}"


def print_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank")
    parser.add_argument("top")
    parser.add_argument("--bank-netlist", help="synthesized netlist, 1_2_yosys.v beside the database by default")
    parser.add_argument("--top-netlist", help="synthesized netlist, 1_2_yosys.v beside the database by default")
    args = parser.parse_args()

    failures = []
    figures = {}
    for level, database, netlist in (("rmp_bank", args.bank, args.bank_netlist),
                                     ("linosa_rmp", args.top, args.top_netlist)):
        block = read_block(database)
        synthesized = read_synthesis(netlist or Path(database).parent / "1_2_yosys.v")
        classes, counts, standard, resized, removed, unknown = classify(block, synthesized)
        total = counted_cells(block)
        if unknown:
            failures.append(f"{level}: {len(unknown)} cells in no class, e.g. {unknown[:3]}")
        if sum(counts[label] for label in CLASSES) != total:
            failures.append(f"{level}: classes sum to {sum(counts[label] for label in CLASSES)}, "
                            f"check_design.py counts {total}")
        buffers, endpoints, unserved = hold_groups(block, level, classes)
        if unserved:
            failures.append(f"{level}: {len(unserved)} hold buffers reach no endpoint, e.g. {unserved[:3]}")
        counts.update({"placed cells": total, "synthesized standard cells": standard,
                       "removed since synthesis": removed, "resized since synthesis": resized})
        figures[level] = (counts, buffers, endpoints)

    bank, bank_buffers, bank_endpoints = figures["rmp_bank"]
    top, top_buffers, top_endpoints = figures["linosa_rmp"]

    rows = []
    for label in CLASSES + ["placed cells", "physical only", "macros", "partitions", "synthesized standard cells",
                            "removed since synthesis", "resized since synthesis"]:
        name = f"{label} (not counted)" if label in ("physical only", "macros", "partitions") else label
        rows.append([name, number(bank[label]), number(top[label]), number(BANK_COPIES * bank[label] + top[label])])
    print_table(["class", "rmp_bank", "linosa_rmp", "all levels"], rows)

    rows = []
    for group in GROUPS:
        rows.append([group, number(bank_buffers[group]), number(bank_endpoints[group]), number(top_buffers[group]),
                     number(top_endpoints[group]), number(BANK_COPIES * bank_buffers[group] + top_buffers[group])])
    rows[-1][2] = rows[-1][4] = "-"
    rows.append(["all", number(sum(bank_buffers.values())), number(sum(bank_endpoints.values())),
                 number(sum(top_buffers.values())), number(sum(top_endpoints.values())),
                 number(BANK_COPIES * sum(bank_buffers.values()) + sum(top_buffers.values()))])
    print_table(["hold group", "bank buffers", "bank endpoints", "top buffers", "top endpoints",
                 "all levels buffers"], rows)

    for message in failures:
        print(f"FAIL {message}")
    print("cell classes " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


main()
