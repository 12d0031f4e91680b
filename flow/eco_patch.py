#!/usr/bin/env python3
"""usage: eco_patch.py BASE_NETLIST BASE_DEF NEW_NETLIST OUT_TCL OUT_LOG LIBERTY..."""

import gzip
import random
import re
import sys
from collections import defaultdict, deque

WIDTH = 512
MASK = (1 << WIDTH) - 1
HELD = {"scan_en": 0, "test_mode": 0}


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


COMPILED = {}


def evaluate(function, env):
    code = COMPILED.get(function)
    if code is None:
        code = COMPILED[function] = compile(to_python(function), "<liberty>", "eval")
    return eval(code, {}, env)


def to_python(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)'", r"(~\1)", expression)
    return expression


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock = None


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            cell = Cell(name)
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():block_end(body, pin.end() - 1)]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                    if re.search(r"\bclock\s*:\s*true", pin_body):
                        cell.clock = pin.group(1)
                elif direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if flop:
                flop_body = body[flop.end():block_end(body, flop.end() - 1)]
                cell.state = (flop.group(1), flop.group(2))
                cell.next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop_body).group(1)
                cell.clock = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop_body).group(1)
            cells[name] = cell
    missing = wanted - set(cells)
    if missing:
        raise SystemExit("eco_patch: no Liberty for " + " ".join(sorted(missing)))
    return cells


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path):
        text = read_text(path)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]*);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        self.assigns = [(clean(a), clean(b)) for a, b in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)]
        self.instances = {}
        body = text[text.index(";") + 1:]
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", body, re.M | re.S):
            cell, name, pins = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
                if net:
                    connections[pin] = clean(net)
            self.instances[clean(name)] = (cell, connections)


def random_word(generator):
    return generator.getrandbits(WIDTH)


class Simulator:
    """Evaluates every net of a netlist on random words."""

    def __init__(self, netlist, cells, words, extra=None):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.driver = {}
        self.registers = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
            if cell.state:
                self.registers[name] = (cell_name, pins)
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        self.values = {}
        self.overrides = dict(extra or {})

    def word(self, key):
        if key not in self.words:
            self.words[key] = random_word(self.words["__generator__"])
        return self.words[key]

    def polarity(self, cell):
        """1 when the flop's first state variable holds D, 0 when it holds !D."""
        inputs = {pin: 0 for pin in cell.inputs}
        data = [pin for pin in cell.inputs if pin != cell.clock and pin not in ("SE", "SI")]
        for pin in data:
            inputs[pin] = 1
        return evaluate(cell.next_state, inputs) & 1

    def net(self, net):
        if net in self.overrides:
            return self.overrides[net]
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or current in self.overrides:
                stack.pop()
                continue
            value, pending = self.try_net(current)
            if pending:
                stack.extend(pending)
            else:
                self.values[current] = value
                stack.pop()
        return self.values.get(net, self.overrides.get(net))

    def ready(self, net):
        return net in self.values or net in self.overrides

    def get(self, net):
        return self.overrides[net] if net in self.overrides else self.values[net]

    def try_net(self, net):
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return MASK, []
        if net in self.alias:
            source = self.alias[net]
            return (self.get(source), []) if self.ready(source) else (None, [source])
        if net in HELD:
            return (MASK if HELD[net] else 0), []
        if net not in self.driver:
            if net in self.netlist.inputs:
                return self.word("port:" + net), []
            return 0, []
        name, pin = self.driver[net]
        cell_name, pins = self.netlist.instances[name]
        cell = self.cells[cell_name]
        function = cell.outputs[pin]
        if cell.state:
            value = self.word("reg:" + name)
            first = value if self.polarity(cell) else (~value & MASK)
            env = {cell.state[0]: first, cell.state[1]: ~first & MASK}
            return evaluate(function, env) & MASK, []
        if function is None:
            return self.word(f"free:{name}/{pin}"), []
        pending = [pins[inp] for inp in cell.inputs if inp in pins and not self.ready(pins[inp])]
        if pending:
            return None, pending
        env = {inp: (self.get(pins[inp]) if inp in pins else 0) for inp in cell.inputs}
        return evaluate(function, env) & MASK, []

    def next_state(self, name):
        cell_name, pins = self.registers[name]
        cell = self.cells[cell_name]
        env = {inp: (self.net(pins[inp]) if inp in pins else 0) for inp in cell.inputs if inp != cell.clock}
        env[cell.clock] = 0
        value = evaluate(cell.next_state, env) & MASK
        return value if self.polarity(cell) else (~value & MASK)


def fanin_pins(simulator, start_net):
    """(instance, pin, net) of every gate input in the fan-in, nearest first."""
    result = []
    seen_nets = set()
    queue = deque([start_net])
    while queue:
        net = queue.popleft()
        while net in simulator.alias:
            net = simulator.alias[net]
        if net in seen_nets or net not in simulator.driver:
            continue
        seen_nets.add(net)
        name, _ = simulator.driver[net]
        cell_name, pins = simulator.netlist.instances[name]
        cell = simulator.cells[cell_name]
        if cell.state or all(function is None for function in cell.outputs.values()):
            continue
        for pin in cell.inputs:
            if pin in pins:
                result.append((name, pin, pins[pin]))
                queue.append(pins[pin])
    return result


def support(simulator, start_net):
    """Register values, ports and free outputs that a net depends on."""
    keys = set()
    seen = set()
    stack = [start_net]
    while stack:
        net = stack.pop()
        while net in simulator.alias:
            net = simulator.alias[net]
        if net in seen:
            continue
        seen.add(net)
        if net not in simulator.driver:
            if net in simulator.netlist.inputs and net not in HELD:
                keys.add("port:" + net)
            continue
        name, pin = simulator.driver[net]
        cell_name, pins = simulator.netlist.instances[name]
        cell = simulator.cells[cell_name]
        if cell.state:
            keys.add("reg:" + name)
        elif cell.outputs[pin] is None:
            keys.add(f"free:{name}/{pin}")
        else:
            stack.extend(pins[inp] for inp in cell.inputs if inp in pins)
    return keys


def read_def_places(path):
    places = {}
    text = read_text(path)
    start = text.index("COMPONENTS")
    end = text.index("END COMPONENTS")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (int(x), int(y), name, master)
    return places


def read_def_layers(path):
    """Routing layers of every net's wiring in a DEF."""
    text = read_text(path)
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    layers = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)(.*?);", text[start:end], re.S):
        found = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))
        found |= {f"V{via[0]}" for via in re.findall(r"\bVIA(\d)\d", match.group(2))}
        layers[match.group(1).replace("\\", "")] = found
    return layers


UPPER = {"M5", "M6", "M7", "V4", "V5", "V6"}


def main():
    base_path, def_path, new_path, tcl_path, log_path = sys.argv[1:6]
    libraries = sys.argv[6:]
    log_lines = []

    def log(line):
        log_lines.append(line)
        print("eco_patch: " + line)

    base = Netlist(base_path)
    new = Netlist(new_path)
    wanted = {cell for cell, _ in base.instances.values()} | {cell for cell, _ in new.instances.values()}
    for name in ("INVx1_ASAP7_75t_R", "AO21x1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"):
        wanted.add(name)
    cells = read_liberty(libraries, wanted)
    generator = random.Random(1)
    words = {"__generator__": generator}
    base_sim = Simulator(base, cells, words)
    new_sim = Simulator(new, cells, words)

    spare_names = {name for name in base.instances if name.startswith("spare_")}
    base_registers = {name for name in base_sim.registers if name not in spare_names}
    new_registers = set(new_sim.registers)
    for name in sorted(base_registers - new_registers):
        raise SystemExit(f"eco_patch: register {name} of the base is not in the changed netlist")
    added = sorted(new_registers - base_registers)

    # registers whose next state differs
    changed = []
    for name in sorted(base_registers & new_registers):
        if base_sim.next_state(name) != new_sim.next_state(name):
            changed.append(name)
    for port in new.outputs:
        if port.startswith("scan_out"):
            continue
        if base_sim.net(port) != new_sim.net(port):
            raise SystemExit(f"eco_patch: output {port} changes, which this patch does not handle")
    log(f"{len(base_registers & new_registers)} registers compared, {len(changed)} changed, {len(added)} added")
    for name in changed:
        log(f"changed register {name}")
    for name in added:
        log(f"added register {name}")

    places = read_def_places(def_path)
    net_layers = read_def_layers(def_path)

    def upper(net):
        return bool(net_layers.get(net, set()) & UPPER)

    def place_of(name):
        if name not in places:
            raise SystemExit(f"eco_patch: {name} has no place in the base")
        return places[name][:2]

    def driver_place(net):
        if net in base_sim.driver:
            return place_of(base_sim.driver[net][0])
        return None

    def pin_places(net):
        return [place_of(name) for name, (cell_name, pins) in base.instances.items()
                if net in pins.values() and name in places]

    def loads(net):
        result = []
        for name, (cell_name, pins) in base.instances.items():
            for pin, other in pins.items():
                if other == net and pin in cells[cell_name].inputs:
                    result.append((name, pin))
        return result

    # signals of the base by word, for the new drives
    port_nets = set(base.inputs) | set(base.outputs)
    by_word = defaultdict(list)
    for net in base_sim.driver:
        name, _ = base_sim.driver[net]
        if name in spare_names or net in port_nets:
            continue
        by_word[base_sim.net(net)].append(net)

    # Random words alone can take a rare term for zero (a wide AND of
    # window flags, say), so a net stands for a function only if it also
    # depends on exactly the same registers and ports.
    support_cache = {}

    def base_support_of(net):
        if net not in support_cache:
            support_cache[net] = support(base_sim, net)
        return support_cache[net]

    def same_function(candidates, keys):
        return [net for net in candidates if base_support_of(net) == keys]

    # new cells: kind, name, inputs {pin: source}, output pin, output net
    # A source is ("net", NAME) of the base or ("new", CELL) for the output of a new cell.
    new_cells = []
    counter = [0]

    def add_cell(kind, inputs, rename=None, anchor=None):
        counter[0] += 1
        label = f"c{counter[0]}"
        new_cells.append({"label": label, "kind": kind, "inputs": inputs, "rename": rename, "anchor": anchor})
        return ("new", label)

    register_output = {}
    for name in added:
        register_output[name] = None

    def source_for(word, near, keys):
        """A source that carries word: a base net, a new register's output, or an inverter of either.

        Nets wired only below M5 come first, even through an inverter, so that
        the base's upper layers need no new tap.
        """
        complement = ~word & MASK
        exact = same_function(by_word.get(word, []), keys)
        inverted = same_function(by_word.get(complement, []), keys)
        nearest = lambda nets: min(nets, key=lambda net: distance(driver_place(net), near))
        low_exact = [net for net in exact if not upper(net)]
        low_inverted = [net for net in inverted if not upper(net)]
        if low_exact:
            return ("net", nearest(low_exact)), 0
        if low_inverted:
            return add_cell("inv", {"A": ("net", nearest(low_inverted))}), 1
        for name in added:
            if words.get("reg:" + name) == word:
                return add_cell("inv", {"A": ("qn", name)}), 1
            if words.get("reg:" + name) == complement:
                return ("qn", name), 0
        if exact:
            return ("net", nearest(exact)), 0
        if inverted:
            return add_cell("inv", {"A": ("net", nearest(inverted))}), 1
        raise SystemExit("eco_patch: no signal of the base or of a new register carries a needed function")

    def distance(a, b):
        if a is None or b is None:
            return 0
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    rewires = []
    for name in changed:
        cell_name, pins = base_sim.registers[name]
        cell = cells[cell_name]
        data_pin = "D"
        data_net = pins[data_pin]
        target = new_sim.next_state(name)
        here = place_of(name)
        base_support = support(base_sim, data_net)
        new_support = support(new_sim, new.instances[name][1][data_pin])
        fresh = sorted(key for key in new_support - base_support)
        if not base_support:
            source, _ = source_for(target, here, new_support)
            rewires.append((name, data_pin, data_net, source))
            log(f"{name}/{data_pin}: constant in the base, driven from the changed netlist's function")
            continue
        found = None
        for gate, pin, net in fanin_pins(base_sim, data_net):
            for key in fresh:
                if not key.startswith("reg:") or key[4:] not in added:
                    continue
                register = key[4:]
                value = words[key]
                for form in ("and", "or"):
                    for inverted in (True, False):
                        other = (~value & MASK) if inverted else value
                        old = base_sim.net(net)
                        patched = (old & other) if form == "and" else (old | other)
                        trial = Simulator(base, cells, words, {})
                        trial.alias = base_sim.alias
                        trial.overrides = {}
                        trial.values = {}
                        trial_pins = dict(base.instances[gate][1])
                        marker = f"__patch__{gate}/{pin}"
                        trial_pins[pin] = marker
                        saved = base.instances[gate]
                        base.instances[gate] = (saved[0], trial_pins)
                        trial.overrides[marker] = patched
                        result = trial.next_state(name)
                        base.instances[gate] = saved
                        if result == target:
                            found = (gate, pin, net, form, register, inverted)
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                break
        if not found:
            raise SystemExit(f"eco_patch: no single gate in the fan-in of {name} takes the change")
        gate, pin, net, form, register, inverted = found
        # the gate's other input may come from any net that carries the same
        # function, one wired below M5 first
        same = [net] + [other for other in same_function(by_word.get(base_sim.net(net), []), base_support_of(net))
                        if other != net]
        tap = min(same, key=lambda other: (upper(other), distance(driver_place(other), place_of(gate))))
        other = ("qn", register) if inverted else add_cell("inv", {"A": ("qn", register)})
        if form == "and":
            gate_source = add_cell("ao21", {"A1": ("net", tap), "A2": other, "B": ("low", None)}, anchor=place_of(gate))
        else:
            gate_source = add_cell("ao21", {"A1": ("net", tap), "A2": ("net", tap), "B": other}, anchor=place_of(gate))
        rewires.append((gate, pin, net, gate_source))
        log(f"{name}: {gate}/{pin} on {net} becomes {form.upper()}({tap}, {'!' if inverted else ''}{register})")

    # the added registers, with their data and clock as in the changed netlist
    for name in added:
        cell_name, pins = new_sim.registers[name]
        data = pins["D"]
        word = new_sim.net(data)
        clock = pins[cells[cell_name].clock]
        while clock in new_sim.alias:
            clock = new_sim.alias[clock]
        if clock not in new.inputs:
            raise SystemExit(f"eco_patch: {name} is clocked by {clock}, not by a port")
        register_output[name] = add_cell("dff", {"D": None, "CLK": ("clock", clock)}, rename=name)
        register_output[name + "#word"] = word

    for name in added:
        label = register_output[name][1]
        entry = next(cell for cell in new_cells if cell["label"] == label)
        source, _ = source_for(register_output[name + "#word"], None,
                               support(new_sim, new_sim.registers[name][1]["D"]))
        entry["inputs"]["D"] = source

    # clock leaves: nets that reach the clock port through buffers alone
    def leaf_root(net):
        while True:
            while net in base_sim.alias:
                net = base_sim.alias[net]
            if net in base.inputs:
                return net
            if net not in base_sim.driver:
                return None
            name, pin = base_sim.driver[net]
            cell_name, pins = base.instances[name]
            cell = cells[cell_name]
            if len(cell.inputs) != 1 or cell.outputs[pin] != cell.inputs[0]:
                return None
            net = pins[cell.inputs[0]]

    leaves = defaultdict(list)
    for name, (cell_name, pins) in base_sim.registers.items():
        if name in spare_names:
            continue
        clock = pins.get(cells[cell_name].clock)
        leaves[clock].append(place_of(name))
    leaf_centres = {}
    for net, points in leaves.items():
        root = leaf_root(net)
        if root is None:
            continue
        leaf_centres[net] = (root, sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # spares by kind, and the nearest free one for each new cell
    spare_cells = {"dff": "DFFHQNx1_ASAP7_75t_R", "inv": "INVx1_ASAP7_75t_R", "ao21": "AO21x1_ASAP7_75t_R"}
    free = defaultdict(list)
    for name in spare_names:
        cell_name, _ = base.instances[name]
        for kind, master in spare_cells.items():
            if cell_name == master:
                free[kind].append(name)
    taken = {}

    def anchor_of(entry, new_only=False):
        points = []
        if new_only:
            for source in entry["inputs"].values():
                if source and source[0] == "new" and source[1] in taken:
                    points.append(place_of(taken[source[1]]))
                if source and source[0] == "qn" and register_output[source[1]][1] in taken:
                    points.append(place_of(taken[register_output[source[1]][1]]))
            for other in new_cells:
                if other["label"] not in taken:
                    continue
                for source in other["inputs"].values():
                    if source == ("new", entry["label"]):
                        points.append(place_of(taken[other["label"]]))
                    if source and source[0] == "qn" and entry["rename"] == source[1]:
                        points.append(place_of(taken[other["label"]]))
            return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        points = []
        if entry["anchor"]:
            points.append(entry["anchor"])
        for source in entry["inputs"].values():
            if source is None:
                continue
            if source[0] == "net":
                point = driver_place(source[1])
                if point:
                    points.append(point)
            elif source[0] == "new" and source[1] in taken:
                points.append(place_of(taken[source[1]]))
            elif source[0] == "qn" and register_output[source[1]][1] in taken:
                points.append(place_of(taken[register_output[source[1]][1]]))
        for gate, pin, net, source in rewires:
            if source == ("new", entry["label"]):
                points.append(place_of(gate))
        for other in new_cells:
            for source in other["inputs"].values():
                if source == ("new", entry["label"]) and other["label"] in taken:
                    points.append(place_of(taken[other["label"]]))
                if source and source[0] == "qn" and entry["rename"] == source[1] and other["label"] in taken:
                    points.append(place_of(taken[other["label"]]))
        if not points:
            return None
        return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    def linked(entry):
        """1 when the cell connects to a new cell that already has its spare."""
        for source in entry["inputs"].values():
            if source and source[0] == "new" and source[1] in taken:
                return 1
            if source and source[0] == "qn" and register_output[source[1]][1] in taken:
                return 1
        for other in new_cells:
            if other["label"] not in taken:
                continue
            for source in other["inputs"].values():
                if source == ("new", entry["label"]):
                    return 1
                if source and source[0] == "qn" and entry["rename"] == source[1]:
                    return 1
        return 0

    # The cells next to the edited gates take their spares first, and each
    # further cell then goes next to the new cells it connects to, so that a
    # chain such as a synchronizer stays together.
    pending = list(new_cells)
    while pending:
        scored = [(entry, anchor_of(entry)) for entry in pending]
        scored = [item for item in scored if item[1] is not None]
        if not scored:
            raise SystemExit("eco_patch: a new cell has no anchor")
        scored.sort(key=lambda item: (-linked(item[0]), -(item[0]["anchor"] is not None)))
        entry, anchor = scored[0]
        if linked(entry):
            anchor = anchor_of(entry, new_only=True)
        # A cell that taps a net wired on M5 to M7 goes close to one of that
        # net's pins, where the net's own wiring comes down to M1, so that the
        # tap needs no new via up to M5. Nearness to such a pin counts three
        # times as much as nearness to the cell's anchor.
        taps = [point for source in entry["inputs"].values()
                if source and source[0] == "net" and upper(source[1])
                for point in pin_places(source[1])]
        choices = free[entry["kind"]]
        if not choices:
            raise SystemExit(f"eco_patch: no spare {entry['kind']} left")

        def cost(name):
            point = place_of(name)
            near_tap = min((distance(point, tap) for tap in taps), default=0)
            return 3 * near_tap + distance(point, anchor)

        best = min(choices, key=cost)
        choices.remove(best)
        taken[entry["label"]] = best
        pending.remove(entry)

    # the patch

    def net_ref(source, entry):
        kind, value = source
        if kind == "net":
            return value
        if kind == "new":
            return f"eco_{value}_out"
        if kind == "qn":
            return f"eco_{register_output[value][1]}_out"
        raise ValueError(kind)

    touched = set()
    lines = ["# nets driven by the new cells"]
    for entry in new_cells:
        lines.append(f"odb::dbNet_create $block eco_{entry['label']}_out")
    for entry in new_cells:
        spare = taken[entry["label"]]
        master = spare_cells[entry["kind"]]
        output_pin = "QN" if entry["kind"] == "dff" else "Y"
        out_net = f"eco_{entry['label']}_out"
        lines.append(f"# {entry['kind']} {entry['label']}: spare {spare} ({master})")
        lines.append(f"set inst [eco_inst {{{spare}}}]")
        lines.append(f"[$inst findITerm {output_pin}] connect [eco_net {out_net}]")
        touched.add(out_net)
        touched.update(net for net in base.instances[spare][1].values() if net.endswith("_low"))
        for pin, source in entry["inputs"].items():
            if source is None:
                raise SystemExit(f"eco_patch: {entry['label']}/{pin} has no source")
            kind, value = source
            if kind == "low":
                continue
            if kind == "clock":
                point = place_of(spare)
                # a leaf wired below M5 first, so that the base's upper layers stay as they are
                leaf = min((net for net, centre in leaf_centres.items() if centre[0] == value),
                           key=lambda net: (upper(net), distance(leaf_centres[net][1:], point)))
                target = leaf
            else:
                target = net_ref(source, entry)
            lines.append(f"[$inst findITerm {pin}] disconnect")
            lines.append(f"[$inst findITerm {pin}] connect [eco_net {{{target}}}]")
            touched.add(target)
            log(f"spare {spare} ({entry['kind']}) pin {pin} joins {target}")
        if entry["rename"]:
            lines.append(f"$inst rename {{{entry['rename']}}}")
            log(f"spare {spare} becomes register {entry['rename']}")
        log(f"spare {spare} ({entry['kind']}) drives {out_net}")
    for gate, pin, net, source in rewires:
        target = net_ref(source, None)
        lines.append(f"# {gate}/{pin} moves from {net} to {target}")
        lines.append(f"set iterm [[eco_inst {{{gate}}}] findITerm {pin}]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [eco_net {{{target}}}]")
        touched.add(net)
        touched.add(target)
        log(f"{gate}/{pin} leaves {net} for {target}")
    lines.append("set eco_touched_nets {" + " ".join("{" + net + "}" for net in sorted(touched)) + "}")
    held = sorted(net for net in touched if upper(net))
    lines.append("set eco_upper_nets {" + " ".join("{" + net + "}" for net in held) + "}")
    for net in sorted(touched):
        log(f"net changed: {net}" + (" (wired on M5 to M7 in the base)" if upper(net) else ""))

    with open(tcl_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(log_path, "w") as handle:
        handle.write("\n".join(log_lines) + "\n")


if __name__ == "__main__":
    main()
