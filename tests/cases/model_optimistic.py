#!/usr/bin/env python3
"""Writes a damaged copy of a Liberty timing model for the model comparison.

usage: model_optimistic.py MODEL_IN MODEL_OUT PORT PICOSECONDS [COMPARE_LOG]

Every clock-to-output delay table (cell_rise, cell_fall) of PORT is lowered
by PICOSECONDS, so that the model gives PORT earlier than the block does:
the comparison (scripts/compare_model.tcl) must then fail on that port. With
COMPARE_LOG, the log of the comparison of MODEL_IN itself, the tables are
lowered by the pessimism of the port's latest output there as well, so that
the copy is PICOSECONDS optimistic at any level. The rest of the file is
copied unchanged.
"""
import re
import sys


def pessimism(log, port):
    found = []
    for line in open(log):
        words = line.split()
        if words[:2] == ["port", port] and words[2:4] == ["out", "max"] and len(words) == 9:
            if words[6] == "-" or words[8] == "-":
                continue
            found.append(float(words[6]) - float(words[8]))
    if not found:
        sys.exit("model_optimistic: %s has no latest output with both figures in %s" % (port, log))
    return max(found)


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    source, target, port, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    if len(sys.argv) == 6:
        margin = pessimism(sys.argv[5], port)
        print("model_optimistic: %s is %.2f ps pessimistic in %s" % (port, margin, sys.argv[5]))
        shift += max(margin, 0.0)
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
    print("model_optimistic: %d delay tables of %s lowered by %.2f ps" % (tables, port, shift))


if __name__ == "__main__":
    main()
