#!/usr/bin/env python3
"""Sources of the timing model's remaining optimism, port by port.

usage: model_residue.py VIEWS_FOLDER [MODEL ...]

A model is named by its corner (slow) in func mode and by mode and corner
(shift_slow) in scan shift; all six are read by default. Prints, for each
model, how much pessimism flow/model_ports.py added to each kind of arc.
Reads the comparison's per-port figures (model_compare_MODEL.log) and the
port wire table (port_wires_MODEL.txt) that the views step writes, and
splits the model's optimism against the flat block at the worst ports of
each group into three parts, all in ps and positive where optimistic:

  wire       the pin's wire from an ideal edge against flat timing behind
             the driver, both timed by the sign-off timer
  added      the pessimism that flow/model_ports.py added for it
  writer     the rest: the model's own timer against the sign-off timer on
             the same ideal edge, and the reading of the model's tables
             between their index points

model - flat = writer + wire - added, so the columns add up to the
comparison's figure within its 0.01 ps rounding.
"""

import re
import sys

CHECKS = {"setup": "setup", "hold": "hold", "out max": "out_max", "out min": "out_min"}


def fail(message):
    print(f"model-residue: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def optimism(check, model, flat):
    return model - flat if check == "out min" else flat - model


def main():
    if len(sys.argv) < 2:
        fail("usage: model_residue.py VIEWS_FOLDER [MODEL ...]")
    folder = sys.argv[1]
    models = sys.argv[2:] or ["slow", "typical", "fast", "shift_slow", "shift_typical", "shift_fast"]
    print(f"{'model':<14} {'port':<22} {'check':<8} {'clock':<9} {'model':>8} {'flat':>8} {'optimism':>9} "
          f"{'wire':>7} {'added':>7} {'writer':>7}")
    for name in models:
        figures = {}
        try:
            log = open(f"{folder}/model_compare_{name}.log").read()
        except OSError as error:
            fail(f"no comparison log: {error}")
        for match in re.finditer(
                r"^port (\S+)\s+(setup|hold|out max|out min)\s+(\S+)\s+model\s+(\S+) flat\s+(\S+)$", log, re.M):
            port, check, clock, model, flat = match.groups()
            if model != "-" and flat != "-":
                figures[(port, check, clock)] = (float(model), float(flat))
        if not figures:
            fail(f"the comparison log of the {name} model holds no port figure")

        wires = {}
        try:
            table = open(f"{folder}/port_wires_{name}.txt").read().splitlines()
        except OSError as error:
            fail(f"no port wire table: {error}")
        for line in table:
            words = line.split()
            if line.startswith("#") or words[0] == "port":
                continue
            if len(words) != 7:
                fail(f"port_wires_{name}.txt holds an unreadable line: {line}")
            port, check, clock, driven, ideal, wire, added = words
            wires[(port, CHECKS_BACK[check], clock)] = (float(driven), float(ideal), float(wire), float(added))

        added_by_check = {}
        for (port, check, clock), (driven, ideal, wire, added) in wires.items():
            count, largest, largest_port = added_by_check.get(check, (0, 0.0, "-"))
            if added > 0:
                count += 1
                if added > largest:
                    largest, largest_port = added, port
            added_by_check[check] = (count, largest, largest_port)
        for check in ("setup", "hold", "out min"):
            if check in added_by_check:
                count, largest, largest_port = added_by_check[check]
                print(f"{name:<14} added to {count} {check} arcs, at most {largest:.2f} ps ({largest_port})")

        worst = {}
        for (port, check, clock), (model, flat) in figures.items():
            parts = port.split("_")
            group = "_".join(parts[:2]) if parts[0] in ("s", "m") else parts[0]
            value = optimism(check, model, flat)
            key = (group, check)
            if key not in worst or value > worst[key][0]:
                worst[key] = (value, port, clock, model, flat)
        for (group, check), (value, port, clock, model, flat) in sorted(worst.items()):
            if value <= 0:
                continue
            if (port, check, clock) not in wires:
                fail(f"{port} {check} against {clock} has no line in port_wires_{name}.txt")
            driven, ideal, wire, added = wires[(port, check, clock)]
            writer = value - wire + added
            print(f"{name:<14} {port:<22} {check:<8} {clock:<9} {model:8.2f} {flat:8.2f} {value:+9.2f} "
                  f"{wire:+7.2f} {added:7.2f} {writer:+7.2f}")


CHECKS_BACK = {value: key for key, value in CHECKS.items()}

if __name__ == "__main__":
    main()
