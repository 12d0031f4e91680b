#!/usr/bin/env python3
"""Writes a copy of exported constraints with one command left out, for the readback check.

usage: sdc_drop.py max_delay TEXT SDC_IN SDC_OUT
       sdc_drop.py clock NAME SDC_IN SDC_OUT

max_delay leaves out the one set_max_delay whose text holds TEXT (a cell or
port name), and clock leaves out the create_clock of clock NAME. A command
may run over several lines joined by a trailing backslash, as write_sdc
writes them. The readback check (scripts/sdc_readback.tcl) must fail on
either copy.
"""
import os
import re
import sys


def commands(text):
    command = []
    for line in text.splitlines(keepends=True):
        command.append(line)
        if not line.rstrip("\n").endswith("\\"):
            yield "".join(command)
            command = []
    if command:
        yield "".join(command)


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("max_delay", "clock"):
        sys.exit(__doc__)
    kind, name, source, target = sys.argv[1:]
    if kind == "max_delay":
        wanted = lambda command: command.startswith("set_max_delay") and name in command
    else:
        pattern = re.compile(r"-name\s+\{?%s\}?\s" % re.escape(name))
        wanted = lambda command: command.startswith("create_clock") and pattern.search(command)
    kept = []
    dropped = []
    for command in commands(open(source).read()):
        (dropped if wanted(command) else kept).append(command)
    if len(dropped) != 1:
        sys.exit("sdc_drop: %d %s commands match %s in %s, not one" % (len(dropped), kind, name, source))
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    open(target, "w").write("".join(kept))
    print("sdc_drop: left out of %s:\n%s" % (target, dropped[0].rstrip()))


if __name__ == "__main__":
    main()
