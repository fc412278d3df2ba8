"""Turn the supply pins of a timing view into Liberty pg_pins.

write_timing_model lists VDD and VSS as ordinary inputs with no arcs. Chip-level tools expect them as pg_pins
under a voltage_map, so the hand-off copy of each view is rewritten here. Timing is not touched.
"""
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def convert(text):
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not voltage:
        sys.exit("liberty_pg_pins: no nom_voltage in the library header")
    for name, kind in SUPPLIES.items():
        pattern = re.compile(r'^(\s*)pin\("' + name + r'"\)\s*\{\s*direction\s*:\s*input;\s*capacitance\s*:\s*[0-9.]+;\s*\}',
                             re.M)
        text, count = pattern.subn(lambda match: f'{match.group(1)}pg_pin("{name}") {{\n'
                                   f'{match.group(1)}  voltage_name : {name};\n'
                                   f'{match.group(1)}  pg_type : {kind};\n{match.group(1)}}}', text)
        if count != 1:
            sys.exit(f"liberty_pg_pins: {count} plain input pins named {name}, expected 1")
    maps = f"  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);\n"
    return text[:voltage.end() + 1] + maps + text[voltage.end() + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    Path(args.target).write_text(convert(Path(args.source).read_text()))


if __name__ == "__main__":
    main()
