#!/usr/bin/env python3
"""Writes a damaged copy of a Liberty timing model for the model comparison.

usage: model_optimistic.py MODEL_IN MODEL_OUT PORT PICOSECONDS

Every clock-to-output delay table (cell_rise, cell_fall) of PORT is lowered
by PICOSECONDS, so that the model gives PORT earlier than the block does:
the comparison (scripts/compare_model.tcl) must then fail on that port. The
rest of the file is copied unchanged.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, port, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    text = open(source).read()
    start = text.find('pin("%s")' % port)
    if start < 0:
        sys.exit("model_optimistic: no pin %s in %s" % (port, source))
    depth = 0
    end = start
    for end in range(text.index("{", start), len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    pin = text[start:end + 1]
    tables = 0

    def lower(match):
        nonlocal tables
        tables += 1
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) - shift), match.group(2))
        return match.group(1) + values + match.group(3)

    pin = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", lower, pin, flags=re.S)
    if tables == 0:
        sys.exit("model_optimistic: %s has no delay table" % port)
    open(target, "w").write(text[:start] + pin + text[end + 1:])
    print("model_optimistic: %d delay tables of %s lowered by %.1f ps" % (tables, port, shift))


if __name__ == "__main__":
    main()
