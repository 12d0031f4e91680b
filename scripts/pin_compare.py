#!/usr/bin/env python3
"""usage: pin_compare.py TABLE LAYOUT

Compares a level's layout (a placed or routed DEF) or its abstract (LEF) with
its pin table: every signal pin of the table on the same layer with the same
box and no other signal pin, the die (a LEF's SIZE) and, for a DEF, the core.
Prints each difference and ends with "pin-compare: PASS ..." or
"pin-compare: FAIL ...", exiting 1 on a failure."""
import re
import sys

from pin_table import SUPPLY_USES, fail, read_def, read_table


def read_lef(path):
    """Units, size and signal pins of the one macro of a LEF, with every pin
    box taken from the macro's lower left corner."""
    text = re.sub(r"#.*", "", open(path).read())
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no DATABASE MICRONS in {path}")
    units = int(units.group(1))
    macros = re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]

    # The placement point is the lower left corner of the macro, which lies
    # at -ORIGIN in the LEF's own coordinates.
    size = re.findall(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if len(size) != 1:
        fail(f"no single SIZE in macro {name} of {path}")
    size = [float(value) for value in size[0]]
    origin = re.findall(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    origin = [float(value) for value in origin[0]] if origin else [0.0, 0.0]

    pins = {}
    for pin, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", block, re.M)
        if use and use.group(1) in SUPPLY_USES:
            continue
        if pin in pins:
            fail(f"pin {pin} twice in {path}")
        shapes = []
        layer = None
        for port in re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", block, re.M | re.S):
            for statement in (" ".join(part.split()) for part in port.split(";")):
                if not statement:
                    continue
                words = statement.split()
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer:
                    numbers = words[3:] if words[1] == "MASK" else words[1:]
                    if len(numbers) != 4:
                        fail(f"unread RECT of pin {pin} in {path}: {statement}")
                    box = [float(value) + origin[index % 2] for index, value in enumerate(numbers)]
                    shapes.append((layer, *box))
                elif words[0] != "CLASS":
                    fail(f"pin {pin} in {path} has {words[0]}, which this script does not read")
        pins[pin] = shapes
    if not pins:
        fail(f"no signal pin in {path}")
    return units, size, pins


def lef_units(value, units, path):
    scaled = value * units
    if abs(scaled - round(scaled)) > 1e-6:
        fail(f"{value} um is off the grid of {units} units per um in {path}")
    return round(scaled)


def box_text(box, units):
    return " ".join(f"{value / units:.3f}" for value in box)


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    table_path, layout = sys.argv[1:]
    differences = []

    if layout.endswith(".def"):
        units, die, core, pins = read_def(layout)
        table_die, table_core, table_pins = read_table(table_path, units)
        for name, box, table_box in (("die", die, table_die), ("core", core, table_core)):
            if box != table_box:
                differences.append(f"{name} is {box_text(box, units)}, the table's {box_text(table_box, units)}")
        outline = "die and core"
    elif layout.endswith(".lef"):
        units, size, lef_pins = read_lef(layout)
        table_die, table_core, table_pins = read_table(table_path, units)

        # the table's boxes taken from the die's lower left corner, as in the abstract
        left, bottom = table_die[0], table_die[1]
        table_pins = {name: (layer, box[0] - left, box[1] - bottom, box[2] - left, box[3] - bottom)
                      for name, (layer, *box) in table_pins.items()}
        size = [lef_units(value, units, layout) for value in size]
        table_size = [table_die[2] - left, table_die[3] - bottom]
        if size != table_size:
            differences.append(f"size is {box_text(size, units)}, the table's die {box_text(table_size, units)}")
        pins = {name: [(layer, *(lef_units(value, units, layout) for value in box)) for layer, *box in shapes]
                for name, shapes in lef_pins.items()}
        outline = "size"
    else:
        fail(f"{layout} is neither a DEF nor a LEF")

    for name in sorted(set(table_pins) | set(pins)):
        if name not in pins:
            differences.append(f"{name} is missing")
            continue
        if name not in table_pins:
            differences.append(f"{name} is a signal pin that the table does not hold")
            continue
        layer, *box = table_pins[name]
        shapes = pins[name]
        if shapes != [(layer, *box)]:
            found = ", ".join(f"{shape[0]} {box_text(shape[1:], units)}" for shape in shapes) or "no shape"
            differences.append(f"{name} is {found}, the table's {layer} {box_text(box, units)}")

    for difference in differences:
        print(f"pin-compare: {difference}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"pin-compare: FAIL, {count} of {layout} from {table_path}")
        sys.exit(1)
    print(f"pin-compare: PASS, {len(pins)} signal pins and the {outline} of {layout} as in {table_path}")


if __name__ == "__main__":
    main()
