import argparse
import re
import sys
from pathlib import Path

import odb

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LENGTH_BAND = 0.10

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_block(path):
    if not Path(path).is_file():
        sys.exit(f"check_scan_chains: no database {path}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"check_scan_chains: cannot read {path}")
    return db.getChip().getBlock()


def master_name(iterm):
    return iterm.getInst().getMaster().getName()


def output_pin(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def scan_loads(net, partitions, inverted=False, seen=None):
    """Scan inputs that a net reaches through buffers and inverters, each with its inversion."""
    seen = set() if seen is None else seen
    if net is None or net.getName() in seen:
        return []
    seen.add(net.getName())
    loads = [("port", bterm, inverted) for bterm in net.getBTerms()
             if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        name = master_name(iterm)
        if SCAN_FLOP.match(name) and pin == "SI":
            loads.append(("flop", iterm, inverted))
        elif LOCKUP.match(name) and pin == "D":
            loads.append(("lockup", iterm, inverted))
        elif inst.getName() in partitions and pin.startswith("scan_in"):
            loads.append(("partition", iterm, inverted))
        elif BUFFER.match(name) or INVERTER.match(name):
            driven = output_pin(inst)
            if driven is not None:
                loads += scan_loads(driven.getNet(), partitions, inverted ^ bool(INVERTER.match(name)), seen)
    return loads


def clock_port(iterm):
    """The port that a clock pin is driven from, through the clock tree's buffers, inverters and gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        iterm = inst.findITerm("CLK") or inst.findITerm("A")
        if iterm is None:
            return None
    return None


def enable_from_port(iterm, port):
    inverted = False
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return False
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return not inverted
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return False
        name = master_name(driver)
        if not (BUFFER.match(name) or INVERTER.match(name)):
            return False
        inverted ^= bool(INVERTER.match(name))
        iterm = driver.getInst().findITerm("A")
    return False


def trace(block, label, partition_chains):
    """Follows every chain from its scan_in port. Returns {input: (output, length, inversions)} for those that hold."""
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.findITerm("scan_in[0]") is not None:
            partitions[inst.getName()] = inst
            check(inst.getMaster().getName() in partition_chains,
                  f"{label}: partition {inst.getName()} ({inst.getMaster().getName()}) has no database to check")

    flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    owner = {}
    inputs = sorted((bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    check(inputs, f"{label}: no scan_in ports")
    chains = {}

    for port in inputs:
        chain = int(re.search(r"\d+", port.getName()).group())
        expected_output = f"scan_out[{chain}]"
        net = port.getNet()
        length = 0
        inversions = 0
        previous = None
        lockups = []
        crossings = []
        while True:
            loads = scan_loads(net, partitions)
            if not check(len(loads) == 1, f"{label}: chain {chain} breaks after {length} flops at net "
                                          f"{net.getName() if net else None}, which reaches {len(loads)} scan inputs"):
                break
            kind, pin, inverted = loads[0]
            inversions += inverted
            if kind == "port":
                check(pin.getName() == expected_output,
                      f"{label}: chain {chain} ends at {pin.getName()}, not {expected_output}")
                chains[port.getName()] = (pin.getName(), length, inversions)
                break
            inst = pin.getInst()
            if kind == "flop":
                name = inst.getName()
                if not check(name not in owner, f"{label}: {name} is reached by chains {owner.get(name)} and {chain}"):
                    break
                owner[name] = chain
                length += 1
                inversions += 1
                previous = inst
                net = inst.findITerm("QN").getNet()
            elif kind == "lockup":
                if not check(inst.getName() not in owner, f"{label}: {inst.getName()} is reached twice"):
                    break
                owner[inst.getName()] = chain
                lockups.append(inst.getName())
                if previous is not None:
                    check(clock_port(inst.findITerm("CLK")) == clock_port(previous.findITerm("CLK")),
                          f"{label}: lockup {inst.getName()} is not clocked like {previous.getName()}")
                previous = inst
                net = output_pin(inst).getNet()
            else:
                check(previous is not None and LOCKUP.match(previous.getMaster().getName()),
                      f"{label}: chain {chain} enters {inst.getName()}/{pin.getMTerm().getName()} "
                      f"without a lockup latch")
                inner = partition_chains.get(inst.getMaster().getName(), {}).get(pin.getMTerm().getName())
                if not check(inner is not None, f"{label}: no chain of {inst.getMaster().getName()} starts at "
                                                f"{pin.getMTerm().getName()}"):
                    break
                inner_output, inner_length, inner_inversions = inner
                inversions += inner_inversions
                crossings.append(f"{inst.getName()} {pin.getMTerm().getName()}-{inner_output} {inner_length}")
                length += inner_length
                previous = None
                net = inst.findITerm(inner_output).getNet()
        print(f"{label} chain {chain}: {length} flops, {inversions} inversions, lockup {' '.join(lockups) or '-'}, "
              f"through {', '.join(crossings) or '-'}")

    outputs = {bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", bterm.getName())}
    check(outputs == {chain[0] for chain in chains.values()} and len(chains) == len(inputs),
          f"{label}: {len(chains)} of {len(inputs)} chains reach their scan_out ports")

    unchained = sorted(set(flops) - set(owner))
    reached = sum(name in flops for name in owner)
    check(not unchained, f"{label}: {len(unchained)} scan flops in no chain, e.g. {unchained[:3]}")

    floating = sorted(name for name, inst in flops.items() if not enable_from_port(inst.findITerm("SE"), "scan_en"))
    check(not floating, f"{label}: {len(floating)} scan enables not on scan_en, e.g. {floating[:3]}")
    print(f"{label}: {len(flops)} scan flops, {reached} in chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--partition", action="append", default=[],
                        help="database of a hard partition whose chains the top's chains pass through")
    parser.add_argument("--chains", type=int, help="number of chains the level must have")
    args = parser.parse_args()

    partition_chains = {}
    for path in args.partition:
        block = read_block(path)
        partition_chains[block.getName()] = trace(block, block.getName(), {})

    block = read_block(args.database)
    chains = trace(block, block.getName(), partition_chains)
    if args.chains is not None:
        check(len(chains) == args.chains, f"{len(chains)} chains, {args.chains} expected")

    # partition chains are checked on their own and once more in the chains that pass through them
    levels = [(name, list(inner.values())) for name, inner in partition_chains.items()]
    levels.append((block.getName(), list(chains.values())))
    for name, level_chains in levels:
        lengths = [chain[1] for chain in level_chains]
        if not check(lengths, f"{name}: no complete chain"):
            continue
        mean = sum(lengths) / len(lengths)
        print(f"{name}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, mean {mean:.1f}")
        for output, length, _ in level_chains:
            check(abs(length - mean) <= LENGTH_BAND * mean,
                  f"{name}: the chain to {output} has {length} flops, more than "
                  f"{LENGTH_BAND * 100:.0f}% from the mean {mean:.1f}")

    for message in failures:
        print(f"FAIL {message}")
    print("scan chain check " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


main()
