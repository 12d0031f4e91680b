#!/usr/bin/env python3
"""Placed cell area by unit in a placed or routed DEF.

usage: unit_areas.py DEF LEF...

Synthesis is flat, so only registers keep their unit's name. Every other
cell goes to the unit that owns most of the registers and macros its output
reaches before the next register. Fill and tap cells and macros are left out.
"""
import collections
import re
import sys


def read_lefs(paths):
    areas = {}
    outputs = {}
    blocks = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1\n", text, re.S):
            body = match.group(2)
            if re.search(r"CLASS\s+BLOCK", body):
                blocks.add(match.group(1))
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
            outputs[match.group(1)] = {pin for pin, way in re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body) if way == "OUTPUT"}
    return areas, outputs, blocks


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return None
    if parts[0] in ("u_probe", "u_load"):
        return parts[0] + "." + parts[1]
    return parts[0]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    areas, outputs, blocks = read_lefs(sys.argv[2:])
    text = open(sys.argv[1]).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    loads = collections.defaultdict(list)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.M | re.S):
        driver = None
        sinks = []
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if inst == "PIN" or inst not in masters:
                continue
            if pin in outputs.get(masters[inst], ()):
                driver = inst
            else:
                sinks.append(inst)
        if driver:
            loads[driver].extend(sinks)

    def stops(inst):
        master = masters[inst]
        return master not in areas or master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))

    area = collections.Counter()
    count = collections.Counter()
    for inst, master in masters.items():
        if master not in areas or master in blocks or master.startswith(("TAPCELL", "FILLER")):
            continue
        unit = unit_of(inst)
        if unit is None:
            owners = collections.Counter()
            seen = set()
            stack = [inst]
            while stack:
                for sink in loads.get(stack.pop(), ()):
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if stops(sink):
                        owners[unit_of(sink) or "top"] += 1
                    else:
                        stack.append(sink)
            unit = owners.most_common(1)[0][0] if owners else "(no load)"
        area[unit] += areas[master]
        count[unit] += 1
    total = sum(area.values())
    print(f"{'unit':28s} {'um2':>9s} {'cells':>6s} {'share':>6s}")
    for unit, value in sorted(area.items(), key=lambda item: -item[1]):
        print(f"{unit:28s} {value:9.1f} {count[unit]:6d} {100 * value / total:5.1f}%")
    print(f"{'total':28s} {total:9.1f} {sum(count.values()):6d}")


if __name__ == "__main__":
    main()
