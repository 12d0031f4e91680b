#!/usr/bin/env python3
"""Timing model with each port's wire timed behind the constraints' driver.

usage: model_ports.py RAW_LIB DRIVEN IDEAL CORRECTED_LIB TABLE

DRIVEN and IDEAL are the figures of flow/port_wires.tcl for one mode and
corner, one for each port, check and clock pin. Where the ideal edge at the
pin makes an arc optimistic against the driven block, the arc takes the
difference as pessimism: a setup or hold need is raised in every value of
its constraint tables, and an output gets a copy of each of its
clock-to-output arcs lowered by the difference, which a timer reads for
the earliest output only, since it takes the latest arc for the latest
output. Values are rounded away from optimism.
"""

import math
import re
import sys

# differences below this are left alone, since the tables hold 0.01 ps
THRESHOLD = 0.005

CHECK_TYPES = {
    "setup": ("setup_rising", "recovery_rising"),
    "hold": ("hold_rising", "removal_rising"),
}


def fail(message):
    print(f"model-ports: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                fail(f"{path} line {number} can't be read: {line.strip()}")
            port, check, value, clock_pin = words
            if check not in ("setup", "hold", "out_max", "out_min"):
                fail(f"{path} line {number} has an unknown check {check}")
            value = float(value)
            # the worst of several paths to one clock, the earliest for out_min
            key = (port, check, clock_pin)
            if key in figures:
                value = min(value, figures[key]) if check == "out_min" else max(value, figures[key])
            figures[key] = value
    if not figures:
        fail(f"{path} holds no figure")
    return figures


def group_end(text, start):
    """index just past the brace that closes the group opened at text[start]"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a group has no closing brace")


def pin_span(text, port):
    pattern = re.compile(r'pin\(\s*"?' + re.escape(port) + r'"?\s*\)\s*\{')
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail(f"the model has {len(found)} groups for pin {port}")
    start = found[0].end() - 1
    return found[0].start(), group_end(text, start)


def timing_groups(pin_text):
    groups = []
    for match in re.finditer(r"timing\(\s*\)\s*\{", pin_text):
        start = match.start()
        end = group_end(pin_text, match.end() - 1)
        body = pin_text[start:end]
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", body)
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        if not kind or not related:
            fail("a timing group has no timing_type or related_pin")
        groups.append((start, end, kind.group(1), related.group(1).strip()))
    return groups


def shift_tables(body, names, offset):
    """adds offset to every value of the named tables, rounded away from optimism"""
    rounding = math.ceil if offset > 0 else math.floor
    count = 0

    def shift_values(match):
        nonlocal count
        count += 1

        def shift_number(number):
            value = rounding((float(number.group(0)) + offset) * 100) / 100
            return f"{value:.2f}".rstrip("0").rstrip(".")

        return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", shift_number, match.group(0))

    table = re.compile(r"(?:" + "|".join(names) + r")\s*\([^)]*\)\s*\{\s*values\s*\([^)]*\)", re.S)

    def shift_table(match):
        head, values = match.group(0).split("values", 1)
        return head + re.sub(r"\([^)]*\)", shift_values, "values" + values, count=1)

    return table.sub(shift_table, body), count


def main():
    if len(sys.argv) != 6:
        fail("usage: model_ports.py RAW_LIB DRIVEN IDEAL CORRECTED_LIB TABLE")
    raw_path, driven_path, ideal_path, corrected_path, table_path = sys.argv[1:]
    with open(raw_path) as source:
        text = source.read()
    driven = read_figures(driven_path)
    ideal = read_figures(ideal_path)
    if set(driven) != set(ideal):
        missing = sorted(set(driven) ^ set(ideal))[:5]
        fail(f"the driven and ideal runs time different ports and checks, for example {missing}")

    corrections = []
    for (port, check, clock_pin), driven_value in sorted(driven.items()):
        ideal_value = ideal[(port, check, clock_pin)]
        if check == "out_max":
            optimism = driven_value - ideal_value
        elif check == "out_min":
            optimism = ideal_value - driven_value
        else:
            optimism = driven_value - ideal_value
        corrections.append((port, check, clock_pin, driven_value, ideal_value, optimism))

    # edits from the end of the file, so that earlier offsets stay valid
    edits = []
    for port, check, clock_pin, driven_value, ideal_value, optimism in corrections:
        if optimism <= THRESHOLD or check == "out_max":
            continue
        pin_start, pin_end = pin_span(text, port)
        pin_text = text[pin_start:pin_end]
        groups = timing_groups(pin_text)
        if check in CHECK_TYPES:
            chosen = [group for group in groups if group[2] in CHECK_TYPES[check] and group[3] == clock_pin]
            if not chosen:
                fail(f"{port} has a {check} figure against {clock_pin} and no such arc in the model")
            for start, end, kind, related in chosen:
                body, count = shift_tables(pin_text[start:end], ("rise_constraint", "fall_constraint"), optimism)
                if count == 0:
                    fail(f"the {kind} arc of {port} has no constraint table")
                note = f"/* {check} raised {optimism:.3f} ps for the pin's wire behind the driver */\n      "
                edits.append((pin_start + start, pin_start + end, note + body))
        else:
            chosen = [group for group in groups if group[2] == "rising_edge" and group[3] == clock_pin]
            if not chosen:
                fail(f"{port} has an earliest output against {clock_pin} and no rising_edge arc in the model")
            copies = []
            for start, end, kind, related in chosen:
                body, count = shift_tables(pin_text[start:end], ("cell_rise", "cell_fall"), -optimism)
                if count == 0:
                    fail(f"a rising_edge arc of {port} has no delay table")
                body = re.sub(r'\s*sdf_cond\s*:\s*"[^"]*"\s*;', "", body)
                copies.append(body)
            note = f"\n      /* earliest output {optimism:.3f} ps sooner for the clock pin's wire behind the driver */\n      "
            last_end = max(group[1] for group in chosen)
            edits.append((pin_start + last_end, pin_start + last_end, note + "\n      ".join(copies)))

    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(corrected_path, "w") as output:
        output.write(text)

    with open(table_path, "w") as table:
        table.write("# written by flow/model_ports.py: figures at the pin behind the driver and from an ideal edge, in ps\n")
        table.write(f"{'port':<24} {'check':<8} {'clock':<9} {'driven':>9} {'ideal':>9} {'optimism':>9} {'added':>9}\n")
        for port, check, clock_pin, driven_value, ideal_value, optimism in corrections:
            added = optimism if optimism > THRESHOLD and check != "out_max" else 0.0
            table.write(f"{port:<24} {check:<8} {clock_pin:<9} {driven_value:9.3f} {ideal_value:9.3f} {optimism:+9.3f} {added:9.3f}\n")

    applied = [entry for entry in corrections if entry[5] > THRESHOLD and entry[1] != "out_max"]
    worst = max(applied, key=lambda entry: entry[5], default=None)
    summary = f"{len(applied)} of {len(corrections)} arcs corrected"
    if worst:
        summary += f", largest {worst[5]:.2f} ps at {worst[0]} {worst[1]}"
    print(f"model-ports: {summary}")


if __name__ == "__main__":
    main()
