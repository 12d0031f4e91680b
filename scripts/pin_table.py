#!/usr/bin/env python3
"""usage: pin_table.py DEF TABLE [NOTE]
       pin_table.py --start TABLE DESIGN SITE CELL START_DEF LEF...

The first form writes the outline and the signal pins of a routed DEF as a
text table: the die and the core (the rows' extent), then one line for each
signal port with its layer and box in um. NOTE is written into the table's
first lines.

The second form writes a DEF that holds only what a table holds: the die,
rows of SITE (whose size is read from the LEF files) filling the core, and
every signal pin, fixed, with one CELL placed at the core's lower left
corner. The frozen check of the sign-off command takes it as its start."""
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    raise SystemExit(f"pin-table: {message}")


def read_pin(entry, path):
    """Name, use and shapes (layer and box in DEF units) of one PINS entry."""
    tokens = entry.split()
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"unread pin entry in {path}: {entry[:120]}")
    name = tokens[1]
    use = re.search(r"\+ USE (\w+)", entry)
    use = use.group(1) if use else "SIGNAL"
    if use in SUPPLY_USES:
        return name, use, []

    ports = [[[], None]]
    index = 2
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            fail(f"unread pin entry in {path}: {entry[:120]}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == "LAYER":
            match = re.match(r"(\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", " ".join(tokens[index:index + 14]))
            if not match:
                fail(f"unread layer of pin {name} in {path}")
            ports[-1][0].append((match.group(1), *map(int, match.groups()[1:])))
            index += len(match.group(0).split())
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if index + 4 >= len(tokens) or tokens[index] != "(" or tokens[index + 3] != ")":
                fail(f"unread placement of pin {name} in {path}")
            ports[-1][1] = (int(tokens[index + 1]), int(tokens[index + 2]), tokens[index + 4])
            index += 5
        else:
            fail(f"pin {name} in {path} has {keyword}, which this script does not read")

    # Only the north orientation is read, which is all that the flow writes.
    shapes = []
    for port_shapes, placement in ports:
        if not port_shapes:
            continue
        if placement is None:
            fail(f"pin {name} in {path} has a shape but no placement")
        x, y, orient = placement
        if orient != "N":
            fail(f"pin {name} in {path} is placed {orient}, which this script does not read")
        for layer, x_low, y_low, x_high, y_high in port_shapes:
            shapes.append((layer, x + x_low, y + y_low, x + x_high, y + y_high))
    return name, use, shapes


def read_def(path):
    """Units, die, core and signal pins ({name: [(layer, box)]}) of a DEF."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS in {path}")
    units = int(units.group(1))
    die = re.findall(r"^DIEAREA .*", text, re.M)
    match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", die[0].strip()) if len(die) == 1 else None
    if not match:
        fail(f"no rectangular DIEAREA in {path}")
    die = [int(value) for value in match.groups()]

    # The core is the extent of the rows. The top row's height is the
    # spacing of the rows, since a DEF gives no site size.
    core = None
    bottoms = set()
    for line in re.findall(r"^ROW .*", text, re.M):
        match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", line.strip())
        if not match:
            fail(f"unread row in {path}: {line.strip()}")
        x, y, columns, step = map(int, match.groups())
        box = [x, y, x + columns * step, y]
        core = box if core is None else [min(core[0], box[0]), min(core[1], y), max(core[2], box[2]), max(core[3], y)]
        bottoms.add(y)
    if len(bottoms) < 2:
        fail(f"rows at fewer than two heights in {path}")
    bottoms = sorted(bottoms)
    core[3] += min(b - a for a, b in zip(bottoms, bottoms[1:]))

    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"no PINS section in {path}")
    entries = [" ".join(entry.split()) for entry in section.group(2).split(";")]
    entries = [entry for entry in entries if entry]
    if len(entries) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(entries)}")
    pins = {}
    for entry in entries:
        name, use, shapes = read_pin(entry, path)
        if use in SUPPLY_USES:
            continue
        if name in pins:
            fail(f"pin {name} twice in {path}")
        pins[name] = shapes
    if not pins:
        fail(f"no signal pin in {path}")
    return units, die, core, pins


def um(value, units):
    return f"{value / units:.3f}"


def to_units(text, units, path):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        fail(f"{text} um is off the grid of {units} units per um in {path}")
    return round(value)


def read_table(path, units):
    """Die, core and pins ({name: (layer, box)}) of a table, in the given units."""
    die = None
    core = None
    pins = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "die" and len(fields) == 5 and die is None:
            die = [to_units(value, units, path) for value in fields[1:]]
        elif fields[0] == "core" and len(fields) == 5 and core is None:
            core = [to_units(value, units, path) for value in fields[1:]]
        elif fields[0] == "pin" and len(fields) == 7 and fields[1] not in pins:
            pins[fields[1]] = (fields[2], *[to_units(value, units, path) for value in fields[3:]])
        else:
            fail(f"unread line {number} of {path}: {line.strip()}")
    if die is None or core is None or not pins:
        fail(f"{path} lacks its die, core or pins")
    return die, core, pins


def site_size(site, lefs):
    for lef in lefs:
        match = re.search(rf"^SITE {re.escape(site)}\s.*?^\s*SIZE (\S+) BY (\S+) ;", open(lef).read(), re.M | re.S)
        if match:
            return match.group(1), match.group(2)
    fail(f"no site {site} in {' '.join(lefs)}")


def write_start(table, design, site, cell, path, lefs):
    units = 1000
    die, core, pins = read_table(table, units)
    width, height = (to_units(value, units, lefs[0]) for value in site_size(site, lefs))
    columns, rest_x = divmod(core[2] - core[0], width)
    lines, rest_y = divmod(core[3] - core[1], height)
    if rest_x or rest_y:
        fail(f"the core of {table} is no whole number of {site} sites")

    with open(path, "w") as start:
        start.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n")
        start.write(f"DESIGN {design} ;\nUNITS DISTANCE MICRONS {units} ;\n")
        start.write("DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*die))

        # rows alternate from N at the bottom of the core, as the floorplan
        # writes them
        for line in range(lines):
            orient = "N" if line % 2 == 0 else "FS"
            y = core[1] + line * height
            start.write(f"ROW ROW_{line} {site} {core[0]} {y} {orient} DO {columns} BY 1 STEP {width} 0 ;\n")

        # The frozen check stops on a start without a cell, so one unconnected
        # cell stands in the lower left corner of the core. Nothing of it is
        # compared, since only pins and outline are kept.
        start.write("COMPONENTS 1 ;\n")
        start.write(f"    - start_anchor {cell} + PLACED ( {core[0]} {core[1]} ) N ;\n")
        start.write("END COMPONENTS\n")

        start.write(f"PINS {len(pins)} ;\n")
        for name, (layer, x_low, y_low, x_high, y_high) in sorted(pins.items()):
            start.write(f"    - {name} + NET {name} + USE SIGNAL\n      + PORT\n")
            start.write(f"        + LAYER {layer} ( 0 0 ) ( {x_high - x_low} {y_high - y_low} )\n")
            start.write(f"        + FIXED ( {x_low} {y_low} ) N ;\n")
        start.write("END PINS\n")

        start.write(f"NETS {len(pins)} ;\n")
        for name in sorted(pins):
            start.write(f"    - {name} ( PIN {name} ) + USE SIGNAL ;\n")
        start.write("END NETS\nEND DESIGN\n")
    print(f"pin-table: {len(pins)} pins, die, and {lines} rows of {table} written to {path}")


def write_table(layout, path, note):
    units, die, core, pins = read_def(layout)
    for name, shapes in pins.items():
        if len(shapes) != 1:
            fail(f"pin {name} of {layout} has {len(shapes)} shapes, where a table holds one")
    with open(path, "w") as table:
        table.write("# generated by scripts/pin_table.py; do not edit\n")
        if note:
            table.write(f"# {note}\n")
        table.write("# die and core as x and y of the lower left and upper right corners, then each signal\n")
        table.write("# pin's layer and box, in um\n")
        table.write("die " + " ".join(um(value, units) for value in die) + "\n")
        table.write("core " + " ".join(um(value, units) for value in core) + "\n")
        for name in sorted(pins):
            layer, *box = pins[name][0]
            table.write(f"pin {name} {layer} " + " ".join(um(value, units) for value in box) + "\n")
    print(f"pin-table: {len(pins)} pins of {layout} written to {path}")


def main():
    if len(sys.argv) >= 8 and sys.argv[1] == "--start":
        write_start(*sys.argv[2:7], sys.argv[7:])
    elif len(sys.argv) in (3, 4) and not sys.argv[1].startswith("-"):
        write_table(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else None)
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
