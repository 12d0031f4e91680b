#!/usr/bin/env python3
"""Writes a copy of a layout (DEF) or an abstract (LEF) with one fault in its
pins or outline, for the pin comparison.

usage: pin_faults.py east|south SOURCE COPY PIN TRACKS
       pin_faults.py die|core SOURCE COPY

east moves PIN, an M4 pin on the east edge, up by one M4 track, and south
moves PIN, an M5 pin on the south edge, right by one M5 track; the pitches
come from the kit's track file TRACKS. die widens the die (a DEF's DIEAREA,
a LEF's SIZE) by one placement site of 0.054 um. core drops a DEF's top row
of sites, which lowers the top of its core. The rest of the file is copied
unchanged. The pin comparison (scripts/pin_compare.py) must fail on each
copy.
"""
import re
import sys

SITE_WIDTH = 0.054


def fail(message):
    sys.exit(f"pin-faults: {message}")


def track_pitch(tracks, layer, axis):
    match = re.search(rf"^make_tracks {layer} .*-{axis}_pitch (\S+)", open(tracks).read(), re.M)
    if not match:
        fail(f"no {axis} pitch of {layer} in {tracks}")
    return float(match.group(1))


def move_def_pin(text, pin, layer, edge, step):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    entry = re.search(rf"^\s*- {re.escape(pin)} \+ NET [^;]*;", text, re.M)
    if not entry:
        fail(f"no pin {pin}")
    shape = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry.group(0))
    place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", entry.group(0))
    if len(shape) != 1 or len(place) != 1 or shape[0][0] != layer:
        fail(f"pin {pin} is not one {layer} shape placed N")
    x, y = map(int, place[0])
    x_low, y_low, x_high, y_high = (int(value) for value in shape[0][1:])
    if (edge == "east" and x + x_high != die[2]) or (edge == "south" and y + y_low != die[1]):
        fail(f"pin {pin} is not on the {edge} edge")
    step = round(step * units)
    moved = (x, y + step) if edge == "east" else (x + step, y)
    changed = re.sub(r"(\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)", lambda match: f"{match.group(1)}( {moved[0]} {moved[1]} )",
                     entry.group(0))
    return text[:entry.start()] + changed + text[entry.end():]


def move_lef_pin(text, pin, layer, edge, step):
    size = [float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()]
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", text, re.M)
    origin = [float(value) for value in origin.groups()] if origin else [0.0, 0.0]
    block = re.search(rf"^\s*PIN {re.escape(pin)}\s*$.*?^\s*END {re.escape(pin)}\s*$", text, re.M | re.S)
    if not block:
        fail(f"no pin {pin}")
    layers = re.findall(r"LAYER (\S+) ;", block.group(0))
    rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    if layers != [layer] or len(rects) != 1:
        fail(f"pin {pin} is not one {layer} rectangle")
    x_low, y_low, x_high, y_high = (float(value) for value in rects[0])
    if (edge == "east" and abs(x_high + origin[0] - size[0]) > 1e-6) or (edge == "south" and abs(y_low + origin[1]) > 1e-6):
        fail(f"pin {pin} is not on the {edge} edge")
    if edge == "east":
        y_low, y_high = y_low + step, y_high + step
    else:
        x_low, x_high = x_low + step, x_high + step
    box = " ".join(f"{round(value, 4):g}" for value in (x_low, y_low, x_high, y_high))
    changed = re.sub(r"RECT\s+\S+ \S+ \S+ \S+ ;", f"RECT  {box} ;", block.group(0))
    return text[:block.start()] + changed + text[block.end():]


def widen_die(text, is_def):
    if is_def:
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        return re.sub(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;",
                      lambda match: f"DIEAREA ( {match.group(1)} {match.group(2)} ) "
                                    f"( {int(match.group(3)) + round(SITE_WIDTH * units)} {match.group(4)} ) ;",
                      text, count=1, flags=re.M)
    return re.sub(r"^(\s*)SIZE (\S+) BY (\S+) ;",
                  lambda match: f"{match.group(1)}SIZE {round(float(match.group(2)) + SITE_WIDTH, 4):g} BY {match.group(3)} ;",
                  text, count=1, flags=re.M)


def drop_top_row(text):
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)
    top = max(int(y) for y in rows)
    return re.sub(rf"^ROW \S+ \S+ -?\d+ {top} .*\n", "", text, flags=re.M)


def main():
    if len(sys.argv) == 6 and sys.argv[1] in ("east", "south"):
        kind, source, copy, pin, tracks = sys.argv[1:]
    elif len(sys.argv) == 4 and sys.argv[1] in ("die", "core"):
        kind, source, copy = sys.argv[1:]
    else:
        sys.exit(__doc__)
    is_def = source.endswith(".def")
    if not is_def and not source.endswith(".lef"):
        fail(f"{source} is neither a DEF nor a LEF")
    text = open(source).read()

    if kind in ("east", "south"):
        layer, axis = ("M4", "y") if kind == "east" else ("M5", "x")
        step = track_pitch(tracks, layer, axis)
        changed = (move_def_pin if is_def else move_lef_pin)(text, pin, layer, kind, step)
        done = f"{pin} ({layer}, {kind} edge) moved by {step} um"
    elif kind == "die":
        changed = widen_die(text, is_def)
        done = f"die widened by {SITE_WIDTH} um"
    else:
        if not is_def:
            fail("an abstract has no core")
        changed = drop_top_row(text)
        done = "top row dropped"
    if changed == text:
        fail(f"nothing changed in {source}")

    open(copy, "w").write(changed)
    print(f"pin-faults: {copy}: {done}")


if __name__ == "__main__":
    main()
