# Power breakdown of a sign-off run

import argparse
import collections
import re
import sys

UNITS = ["u_capture", "u_merge", "u_alloc", "u_xbar", "u_scanout", "u_axi", "u_timing"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
BUFFERS = {"buf", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3"}
REPAIR_PREFIXES = ("rebuffer", "fanout", "hold", "load_slew", "max_cap", "input", "output")
PHYSICAL_CELLS = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")
DEPTH_LIMIT = 5
VARIABLE_LIMIT = 14
TOLERANCE = 0.01

FUNCTIONS = {
    "buf": lambda inputs, mask: inputs["A"],
    "dlygate4sd1": lambda inputs, mask: inputs["A"],
    "dlygate4sd2": lambda inputs, mask: inputs["A"],
    "dlygate4sd3": lambda inputs, mask: inputs["A"],
    "inv": lambda inputs, mask: inputs["A"] ^ mask,
    "and2": lambda inputs, mask: inputs["A"] & inputs["B"],
    "and3": lambda inputs, mask: inputs["A"] & inputs["B"] & inputs["C"],
    "and4": lambda inputs, mask: inputs["A"] & inputs["B"] & inputs["C"] & inputs["D"],
    "or2": lambda inputs, mask: inputs["A"] | inputs["B"],
    "or3": lambda inputs, mask: inputs["A"] | inputs["B"] | inputs["C"],
    "or4": lambda inputs, mask: inputs["A"] | inputs["B"] | inputs["C"] | inputs["D"],
    "nand2": lambda inputs, mask: (inputs["A"] & inputs["B"]) ^ mask,
    "nand3": lambda inputs, mask: (inputs["A"] & inputs["B"] & inputs["C"]) ^ mask,
    "nand4": lambda inputs, mask: (inputs["A"] & inputs["B"] & inputs["C"] & inputs["D"]) ^ mask,
    "nor2": lambda inputs, mask: (inputs["A"] | inputs["B"]) ^ mask,
    "nor3": lambda inputs, mask: (inputs["A"] | inputs["B"] | inputs["C"]) ^ mask,
    "nor4": lambda inputs, mask: (inputs["A"] | inputs["B"] | inputs["C"] | inputs["D"]) ^ mask,
    "nand2b": lambda inputs, mask: ((inputs["A_N"] ^ mask) & inputs["B"]) ^ mask,
    "nand3b": lambda inputs, mask: ((inputs["A_N"] ^ mask) & inputs["B"] & inputs["C"]) ^ mask,
    "nor2b": lambda inputs, mask: (inputs["A"] | (inputs["B_N"] ^ mask)) ^ mask,
    "xor2": lambda inputs, mask: inputs["A"] ^ inputs["B"],
    "xnor2": lambda inputs, mask: inputs["A"] ^ inputs["B"] ^ mask,
    "a21o": lambda inputs, mask: (inputs["A1"] & inputs["A2"]) | inputs["B1"],
    "a21oi": lambda inputs, mask: ((inputs["A1"] & inputs["A2"]) | inputs["B1"]) ^ mask,
    "a22oi": lambda inputs, mask: ((inputs["A1"] & inputs["A2"]) | (inputs["B1"] & inputs["B2"])) ^ mask,
    "a221oi": lambda inputs, mask: ((inputs["A1"] & inputs["A2"]) | (inputs["B1"] & inputs["B2"])
                                    | inputs["C1"]) ^ mask,
    "o21ai": lambda inputs, mask: ((inputs["A1"] | inputs["A2"]) & inputs["B1"]) ^ mask,
    "mux2": lambda inputs, mask: (inputs["S"] & inputs["A1"]) | ((inputs["S"] ^ mask) & inputs["A0"]),
    "tiehi": lambda inputs, mask: mask,
    "tielo": lambda inputs, mask: 0,
}


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def kind_of(cell):
    return re.sub(r"_\d+$", "", re.sub(r"^sg13g2_", "", cell))


def is_output(pin):
    return pin in OUTPUT_PINS or "DOUT" in pin


# Read inputs

def read_power(path):
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}:1: header is not {' '.join(expected)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: expected 6 fields, got {len(fields)}: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number: {line.strip()[:80]}")
            if fields[0] in power:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            power[fields[0]] = (fields[1], values[3])
    if not power:
        fail(f"{path}: no instances")
    return power


def read_activity(path):
    activity = {}
    code_lines = 0
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line.startswith('set "::so::activity('):
                code_lines += 1
                continue
            found = pattern.match(line)
            try:
                activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot parse: {line[:80]}")
    if not activity:
        fail(f"{path}: no activity entries")
    return activity, code_lines


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    try:
        with open(path) as handle:
            tokens = TOKEN.findall(handle.read())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    output_ports = set()
    position = 0
    modules = 0

    def expect(text):
        if tokens[position] != text:
            fail(f"{path}: expected '{text}' near {' '.join(tokens[position - 3:position + 3])}")

    def net_at(index):
        token = tokens[index]
        if token.startswith("\\"):
            return token[1:], index + 1
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            return f"{token}[{tokens[index + 2]}]", index + 4
        return token, index + 1

    try:
        while position < len(tokens):
            token = tokens[position]
            # Read declarations
            if token in ("module", "input", "output", "inout", "wire"):
                modules += token == "module"
                declared = []
                width = None
                position += 1
                while tokens[position] != ";":
                    if tokens[position] == "[":
                        width = (int(tokens[position + 1]), int(tokens[position + 3]))
                        position += 5
                        continue
                    if tokens[position] != ",":
                        declared.append(tokens[position].lstrip("\\"))
                    position += 1
                position += 1
                if token == "output":
                    for name in declared:
                        if width:
                            low, high = sorted(width)
                            output_ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                        else:
                            output_ports.add(name)
                continue
            if token == "endmodule":
                position += 1
                continue
            if token == "assign":
                fail(f"{path}: assign statements are not supported")
            # Read an instance
            cell = token
            instance = tokens[position + 1].lstrip("\\")
            position += 2
            expect("(")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position + 1]
                position += 2
                expect("(")
                position += 1
                if tokens[position] == "{":
                    position += 1
                    nets = []
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_at(position)
                        nets.append(net)
                    position += 1
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                elif tokens[position] != ")":
                    pins[pin], position = net_at(position)
                expect(")")
                position += 1
            position += 1
            expect(";")
            position += 1
            if instance in cells:
                fail(f"{path}: instance {instance} defined twice")
            cells[instance] = (cell, pins)
    except IndexError:
        fail(f"{path}: unexpected end of file")
    if modules != 1:
        fail(f"{path}: expected one flat module, found {modules}")
    if not cells:
        fail(f"{path}: no instances")
    return cells, output_ports


# Netlist structure

class Design:
    def __init__(self, cells, output_ports, activity):
        self.cells = cells
        self.output_ports = output_ports
        self.activity = activity
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][0]} and {instance}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.flops = sorted(name for name, (cell, pins) in cells.items() if "CLK" in pins and "Q" in pins)
        self.gates = sorted(name for name, (cell, pins) in cells.items() if "GCLK" in pins)
        self.chances = {}
        self.macros = sorted(name for name, (cell, pins) in cells.items() if cell.startswith("RM_IHPSG13_"))

    def kind(self, instance):
        return kind_of(self.cells[instance][0])

    def probability(self, net):
        if net not in self.chances:
            self.chances[net] = self.find_probability(net)
        return self.chances[net]

    def find_probability(self, net):
        if net in self.driver:
            key = "{}.{}".format(*self.driver[net])
            if key in self.activity:
                return self.activity[key][1]
        if net in self.activity:
            return self.activity[net][1]
        for instance, pin in self.loads.get(net, []):
            key = f"{instance}.{pin}"
            if key in self.activity:
                return self.activity[key][1]
        return None


def trace_clocks(design):
    # Walk up to the clock root
    tree_sinks = collections.defaultdict(set)
    behind_gate = {}
    clock_root = {}
    sinks = []
    for instance in design.flops + design.gates:
        sinks.append((instance, design.cells[instance][1]["CLK"]))
    for instance in design.macros:
        for pin, net in design.cells[instance][1].items():
            if re.fullmatch(r"[AB]_CLK", pin):
                sinks.append((instance, net))
    for instance, net in sinks:
        gate = None
        while net in design.driver:
            source, pin = design.driver[net]
            kind = design.kind(source)
            if kind in BUFFERS or kind == "inv":
                tree_sinks[source].add(instance)
                net = design.cells[source][1]["A"]
            elif pin == "GCLK":
                gate = gate or source
                net = design.cells[source][1]["CLK"]
            else:
                break
        behind_gate[instance] = gate
        clock_root[instance] = net
    return tree_sinks, behind_gate, clock_root


def top_unit(instance):
    name = instance.split("$")[0]
    if "." not in name:
        return None
    head = name.split(".")[0]
    if head in UNITS or re.fullmatch(r"g_slice\[\d+\]", head):
        return head
    if head.startswith("g_scanout["):
        return "g_scanout[*]"
    return "others"


def sink_unit(design, instance):
    unit = top_unit(instance)
    if unit:
        return unit
    if instance in design.flops:
        return "others"
    return None


def fanout_unit(design, instance, memory):
    # Several units or an output port give 'mixed'
    stack = [instance]
    opened = set()
    while stack:
        current = stack[-1]
        if current in memory:
            stack.pop()
            continue
        opened.add(current)
        units = set()
        pending = []
        for pin, net in design.cells[current][1].items():
            if not is_output(pin):
                continue
            if net in design.output_ports or not design.loads.get(net):
                units.add("mixed")
            for load, load_pin in design.loads.get(net, []):
                load_pins = design.cells[load][1]
                unit = sink_unit(design, load)
                if unit:
                    units.add(unit)
                elif not any(is_output(name) for name in load_pins):
                    continue
                elif load in memory:
                    units.add(memory[load])
                elif load in opened:
                    units.add("mixed")
                else:
                    pending.append(load)
        if pending:
            stack.extend(pending)
            continue
        memory[current] = units.pop() if len(units) == 1 else "mixed"
        stack.pop()
    return memory[instance]


# Load rate of a register

def build_cone(design, data, feedback, depth):
    # Collect gates within the depth
    gates = {}
    boundary = set()
    lowest = {}
    stack = [(data, 0)]
    while stack:
        net, level = stack.pop()
        source = design.driver.get(net)
        if net == feedback or not source or design.kind(source[0]) not in FUNCTIONS:
            boundary.add(net)
            continue
        kind = design.kind(source[0])
        next_level = level if kind in BUFFERS or kind == "inv" else level + 1
        if next_level > depth and kind not in ("tiehi", "tielo"):
            boundary.add(net)
            continue
        if net in lowest and lowest[net] <= level:
            continue
        lowest[net] = level
        gates[net] = source[0]
        for pin, input_net in design.cells[source[0]][1].items():
            if not is_output(pin):
                stack.append((input_net, next_level))
    boundary -= set(gates)

    # Order gates inputs first
    order = []
    placed = set()
    opened = set()
    stack = [(data, False)]
    while stack:
        net, expanded = stack.pop()
        if expanded:
            placed.add(net)
            order.append(net)
            continue
        if net not in gates or net in opened:
            continue
        opened.add(net)
        stack.append((net, True))
        for pin, input_net in design.cells[gates[net]][1].items():
            if not is_output(pin) and input_net not in placed:
                stack.append((input_net, False))
    return gates, order, sorted(boundary)


def truth_patterns(count):
    size = 1 << count
    mask = (1 << size) - 1
    patterns = []
    for index in range(count):
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        length = 2 * width
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns.append(pattern & mask)
    return patterns, mask


def compile_cone(design, gates, order):
    steps = []
    for net in order:
        cell, pins = design.cells[gates[net]]
        inputs = [(pin, input_net) for pin, input_net in pins.items() if not is_output(pin)]
        steps.append((net, FUNCTIONS[kind_of(cell)], inputs))
    return steps


def evaluate(steps, values, mask, cuts=()):
    values = dict(values)
    values.update(cuts)
    for net, function, inputs in steps:
        if net not in cuts:
            values[net] = function({pin: values[input_net] for pin, input_net in inputs}, mask)
    return values[steps[-1][0]]


def literal_chance(design, net, value):
    probability = design.probability(net)
    if probability is None:
        return None
    return probability if value else 1.0 - probability


def best_chance(design, literals):
    # Literals that each force the hold are parts of one hold condition; the most frequent bounds it
    chances = [literal_chance(design, net, value) for net, value in literals]
    chances = [chance for chance in chances if chance is not None]
    return max(chances) if chances else None


def depends_on(function, register, mask):
    return (function & register) != ((function & ~register & mask) << 1)


def load_rate(design, flop):
    cell, pins = design.cells[flop]
    feedback = pins["Q"]
    data = pins["D"]
    enable_tag = re.search(r"\$_S?DFFC?E_", flop) is not None
    deepest = None
    exact_hold = None
    and_or_hold = None
    for depth in range(1, DEPTH_LIMIT + 1):
        gates, order, boundary = build_cone(design, data, feedback, depth)
        if len(boundary) > VARIABLE_LIMIT:
            break
        if feedback not in boundary or data not in gates:
            continue
        # With Q as variable 0 its cofactors are the odd and even bits of a truth table
        boundary.remove(feedback)
        boundary.insert(0, feedback)
        steps = compile_cone(design, gates, order)
        patterns, mask = truth_patterns(len(boundary))
        values = dict(zip(boundary, patterns))
        register = patterns[0]
        if evaluate(steps, values, mask) == register:
            return 0.0, "wired to its own output"
        candidates = [net for net in list(gates) + boundary if net not in (feedback, data)]
        # Cut each net to 0 and 1
        cofactors = {}
        for net in candidates:
            for value in (0, mask):
                cofactors[(net, value)] = evaluate(steps, values, mask, {net: value})

        # Find a hold select
        exact = [literal for literal, result in cofactors.items() if result == register]
        hold = best_chance(design, exact)
        if hold is not None and (exact_hold is None or hold > exact_hold[0]):
            exact_hold = (hold, "mux2 hold" if design.kind(gates[data]) == "mux2" else "hold mux")
        # A select seen only in a rare condition such as a reset is not the load select
        if exact_hold and exact_hold[0] > TOLERANCE:
            return 1.0 - exact_hold[0], exact_hold[1]

        # Find an and-or hold
        and_or = []
        for (net, value), result in cofactors.items():
            other = cofactors[(net, mask ^ value)]
            if result not in (register, mask) and result & register == register \
                    and not depends_on(other, register, mask):
                and_or.append((net, value))
        if and_or_hold is None:
            and_or_hold = best_chance(design, and_or)
        deepest = (steps, values, mask, register, candidates)

    # Take the largest hold
    found = [exact_hold, (and_or_hold, "and-or hold")]
    if deepest:
        found.append((steady_pair_chance(design, *deepest), "hold behind steady condition"))
    found = [(hold, kind) for hold, kind in filter(None, found) if hold is not None]
    if found:
        hold, kind = max(found)
        return 1.0 - hold, kind
    if reaches_net(design, data, feedback) is False:
        return 1.0, "no feedback, every cycle"
    if not enable_tag:
        return 1.0, "no enable, every cycle"
    return None, "unknown"


def steady_pair_chance(design, steps, values, mask, register, candidates):
    chances = {}
    for net in candidates:
        probability = design.probability(net)
        if probability is not None:
            chances[net] = probability
    steady = [(net, mask if chance >= 0.5 else 0) for net, chance in chances.items()
              if min(chance, 1.0 - chance) <= TOLERANCE]
    best = None
    for steady_net, steady_value in steady:
        steady_chance = literal_chance(design, steady_net, steady_value)
        for net in chances:
            if net == steady_net:
                continue
            for value in (0, mask):
                cuts = {steady_net: steady_value, net: value}
                if evaluate(steps, values, mask, cuts) != register:
                    continue
                # Lowest possible joint share, close to the true one as the first condition is steady
                joint = max(0.0, steady_chance + literal_chance(design, net, value) - 1.0)
                if best is None or joint > best:
                    best = joint
    return best


def reaches_net(design, net, target, limit=4000):
    # None when the fan-in is too large to search
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current == target:
            return True
        if current in seen or current not in design.driver:
            continue
        seen.add(current)
        if len(seen) > limit:
            return None
        source, pin = design.driver[current]
        if design.kind(source) not in FUNCTIONS:
            continue
        stack.extend(input_net for pin, input_net in design.cells[source][1].items() if not is_output(pin))
    return False


# Report

def table(headers, rows, text_columns=(0,)):
    rows = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[index]) for row in rows) for index in range(len(headers))]
    rows.insert(1, ["-" * width for width in widths])
    lines = []
    for row in rows:
        cells = [value.ljust(width) if index in text_columns else value.rjust(width)
                 for index, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def milliwatts(watts):
    return f"{watts * 1e3:.3f}"


def rate_text(rate):
    return "unknown" if rate is None else f"{rate:.4f}"


def register_group(flop):
    return re.sub(r"\[\d+\]$", "", flop.split("$")[0])


def classify(design, instance, cell, clock_cells, leaf_cells):
    if instance not in design.cells:
        return "tie, spare and physical cells"
    if instance in design.flops:
        return "flip-flops"
    if instance in design.gates:
        return "clock gates"
    if instance in design.macros:
        if instance.startswith("u_capture."):
            return "SRAM, capture buffers"
        if instance.startswith("u_xbar."):
            return "SRAM, banks"
        return "SRAM, other"
    if instance in leaf_cells:
        return "clock tree, leaf buffers"
    if instance in clock_cells or instance.startswith(("clkbuf_", "clkload")):
        return "clock tree, upper levels"
    if cell.startswith(PHYSICAL_CELLS) or instance.startswith("spare_"):
        return "tie, spare and physical cells"
    kind = kind_of(cell)
    if kind in BUFFERS or (kind == "inv" and instance.startswith(REPAIR_PREFIXES)):
        return "repair, hold and other buffers"
    return "logic"


GROUPS = ["flip-flops", "clock tree, leaf buffers", "clock tree, upper levels", "clock gates",
          "SRAM, capture buffers", "SRAM, banks", "SRAM, other", "logic",
          "repair, hold and other buffers", "tie, spare and physical cells"]


def group_report(power, group_of, total):
    # Sum by group
    sums = {name: [0, 0.0] for name in GROUPS}
    for instance, (cell, watts) in power.items():
        sums[group_of[instance]][0] += 1
        sums[group_of[instance]][1] += watts
    rows = [[name, count, milliwatts(watts), f"{100 * watts / total:.1f}"] for name, (count, watts) in sums.items()]
    rows.append(["total", len(power), milliwatts(total), "100.0"])
    return ["1. Power by group"] + table(["group", "cells", "mW", "%"], rows) + [
        "Clock tree: buffers and inverters between a clock port and the clock pins of flip-flops, clock gates",
        "and macros, and cells named clkbuf_* or clkload*. Leaf buffers drive flip-flop clock pins; a buffer",
        "driving only clock gates or macros counts in the upper levels.",
        "",
    ]


def assign_units(design, power, group_of, tree_sinks, leaf_flops):
    unit_of = {}
    memory = {}
    for instance, (cell, watts) in power.items():
        unit = top_unit(instance)
        group = group_of[instance]
        if unit:
            pass
        elif instance in leaf_flops:
            counts = collections.Counter(sink_unit(design, flop) for flop in leaf_flops[instance])
            unit = counts.most_common(1)[0][0]
        elif group.startswith("clock tree"):
            units = {sink_unit(design, sink) for sink in tree_sinks.get(instance, ())}
            unit = units.pop() if len(units) == 1 else "unassigned clock tree"
        elif instance not in design.cells or instance in design.flops or instance.startswith(("spare_", "ANTENNA")):
            unit = "others"
        else:
            unit = fanout_unit(design, instance, memory)
            if unit == "mixed":
                unit = "unassigned logic and buffers"
        unit_of[instance] = unit
    return unit_of


def unit_report(power, group_of, unit_of):
    # Sum by unit
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, watts) in power.items():
        group = group_of[instance]
        units = [unit_of[instance], "total"]
        if unit_of[instance].startswith("g_slice["):
            units.append("g_slice[*] summed")
        for unit in units:
            row = sums[unit]
            if group == "flip-flops":
                row[0] += 1
                row[1] += watts
            elif group.startswith("clock tree") or group == "clock gates":
                row[2] += watts
            else:
                row[3] += watts
            row[4] += watts
    slices = sorted(name for name in sums if re.fullmatch(r"g_slice\[\d+\]", name))
    names = UNITS + slices + ["g_slice[*] summed", "g_scanout[*]", "others", "unassigned clock tree",
                              "unassigned logic and buffers", "total"]
    rows = [[name, sums[name][0]] + [milliwatts(watts) for watts in sums[name][1:]] for name in names]
    return ["2. Power by unit"] + table(["unit", "flops", "flops mW", "clock mW", "other mW", "total mW"], rows) + [
        "A named cell counts in the unit of its top-level instance name. A leaf clock buffer counts in the unit",
        "holding most of the flip-flops it clocks. An upper clock buffer counts in a unit when all clock pins",
        "below it are in that unit, else in 'unassigned clock tree'. An unnamed logic cell or buffer counts in",
        "a unit when all registers, macros and clock gates it feeds through logic are in that unit, else (several",
        "units, or an output port) in 'unassigned logic and buffers'. 'others' holds event_left, fail_line_held,",
        "vsync_*, the reset synchronisers, spare cells, fillers, decaps and antenna cells, and the logic feeding",
        "only them.",
        "",
    ]


def register_report(design, power, rates, behind_gate, below_output):
    # Collect register groups
    members = collections.defaultdict(list)
    for flop in design.flops:
        members[register_group(flop)].append(flop)
    entries = []
    for name, flops in members.items():
        watts = sum(power[flop][1] for flop in flops)
        known = [rates[flop][0] for flop in flops if rates[flop][0] is not None]
        unknown = len(flops) - len(known)
        gates = {behind_gate[flop] for flop in flops}
        if gates == {None}:
            gated = "no"
        elif len(gates) > 1:
            gated = "partly"
        else:
            gated = gates.pop().split(".")[0]
        kinds = collections.Counter(rates[flop][1] for flop in flops)
        entries.append({
            "name": name, "bits": len(flops), "watts": watts, "unknown": unknown, "gated": gated,
            "rate": max(known) if known and not unknown else None,
            "lowest": min(known) if known else None,
            "structure": ", ".join(kind for kind, count in kinds.most_common()),
        })
    entries.sort(key=lambda entry: (-entry["watts"], entry["name"]))
    rows = [[entry["name"], entry["bits"], f"{entry['watts'] * 1e6:.1f}", rate_text(entry["rate"]),
             rate_text(entry["lowest"]), entry["unknown"], entry["gated"], entry["structure"]] for entry in entries]
    structures = collections.Counter(kind for rate, kind in rates.values())
    lines = ["3. Load rate by register group"]
    lines += table(["group", "bits", "uW", "load rate", "lowest bit", "unknown", "gated", "structure"], rows,
                   text_columns=(0, 6, 7))
    lines += [
        "Load rate: share of the cycles of the register's clock root (clk_core for the gated slices) in which",
        "the select in front of D picks new data, from the static probability of the select net. The D input",
        "is evaluated as logic over a few levels; 'hold mux' is a net that forces D = Q (a mux2 or a mux built",
        "of gates); 'and-or hold' is a net that gives D = Q or new data and leaves Q unused when off;",
        "'hold behind steady condition' needs a second net that is nearly always in one state, such as a",
        "synchronous reset; 'no feedback' registers do not see Q in their D logic and load every cycle; 'no",
        "enable' registers were built without a load enable and count as loading every cycle. The rest are",
        f"unknown, {below_output} of them because the found rate was below the rate at which Q changes.",
        "A group's rate is the largest of its flip-flops' rates, unknown when any bit is unknown.",
        "Flip-flops by structure: " + ", ".join(f"{kind} {count}" for kind, count in structures.most_common()) + ".",
        "",
    ]
    return lines, entries


def gate_report(design, power, activity, behind_gate):
    rows = []
    for gate in design.gates:
        flops = [flop for flop in design.flops if behind_gate[flop] == gate]
        enable = activity.get(f"{gate}.GATE")
        rows.append([gate, len(flops), milliwatts(sum(power[flop][1] for flop in flops)),
                     f"{power[gate][1] * 1e6:.1f}", "unknown" if enable is None else f"{enable[1]:.4f}"])
    # Weight each gate's stopped share by the flip-flops for which it is the innermost gate
    weighted = [(row[1], 1.0 - float(row[4])) for row in rows if row[4] != "unknown" and row[1] > 0]
    flops_behind = sum(count for count, stopped in weighted)
    if not flops_behind:
        fail("no flip-flop behind a clock gate with a known GATE activity")
    stopped = sum(count * share for count, share in weighted) / flops_behind
    unknown = sum(1 for row in rows if row[4] == "unknown")
    return ["Clock gates"] + table(["clock gate", "flops behind", "flops mW", "gate uW", "GATE high"], rows) + [
        "GATE high: static probability of the GATE pin, the share of its clock's cycles in which the gate is",
        "open. Flip-flops count at their innermost gate.",
        f"Gated clocks stopped in {100.0 * stopped:.1f}% of the workload's cycles, averaged over the {flops_behind} "
        f"flip-flops behind a gate by their innermost gate; {unknown} gates without GATE activity.", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="per-instance power, instances.tsv")
    parser.add_argument("--activity", required=True, help="activity of the workload run, activity.tcl")
    parser.add_argument("--netlist", required=True, help="routed netlist, final.v")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"power_breakdown: reading {args.power}")
    power = read_power(args.power)
    print(f"power_breakdown: reading {args.activity}")
    activity, code_lines = read_activity(args.activity)
    print(f"power_breakdown: reading {args.netlist}")
    cells, output_ports = read_netlist(args.netlist)
    design = Design(cells, output_ports, activity)
    print(f"power_breakdown: {len(power)} instances with power, {len(cells)} in the netlist, "
          f"{len(design.flops)} flip-flops, {len(activity)} activity entries, {code_lines} Tcl code lines passed over")

    # Check power against netlist
    for name, (cell, pins) in cells.items():
        if name not in power:
            fail(f"netlist instance {name} has no power")
        if power[name][0] != cell:
            fail(f"{name} is {cell} in the netlist but {power[name][0]} in the power")
    for name, (cell, watts) in power.items():
        if name not in cells and not cell.startswith(PHYSICAL_CELLS):
            fail(f"{name} ({cell}) has power but is not in the netlist")
    if not design.flops:
        fail("no flip-flops in the netlist")
    total = sum(watts for cell, watts in power.values())
    if total <= 0:
        fail("total power is not positive")

    print("power_breakdown: tracing clock trees")
    tree_sinks, behind_gate, clock_root = trace_clocks(design)
    leaf_flops = collections.defaultdict(list)
    for flop in design.flops:
        source = design.driver.get(design.cells[flop][1]["CLK"])
        if source and source[0] in tree_sinks:
            leaf_flops[source[0]].append(flop)
    group_of = {instance: classify(design, instance, cell, tree_sinks, leaf_flops)
                for instance, (cell, watts) in power.items()}

    print("power_breakdown: assigning cells to units")
    unit_of = assign_units(design, power, group_of, tree_sinks, leaf_flops)

    print(f"power_breakdown: tracing the D inputs of {len(design.flops)} flip-flops")
    rates = {}
    below_output = 0
    for index, flop in enumerate(design.flops, 1):
        rate, kind = load_rate(design, flop)
        # Check against changes of Q
        root = activity.get(clock_root[flop])
        output = activity.get(f"{flop}.Q")
        if rate is not None and root and output and root[0] > 0 and rate + 0.002 < 2 * output[0] / root[0]:
            rate, kind = None, "unknown"
            below_output += 1
        rates[flop] = (rate, kind)
        if index % 1000 == 0:
            print(f"power_breakdown: {index} flip-flops traced")
    unknown = sum(1 for rate, kind in rates.values() if rate is None)
    if unknown == len(rates):
        fail("no flip-flop has a known load rate")

    # Write the report
    lines = [f"Power breakdown of {args.power}", f"Total {milliwatts(total)} mW, {len(power)} instances", ""]
    lines += group_report(power, group_of, total)
    lines += unit_report(power, group_of, unit_of)
    register_lines, entries = register_report(design, power, rates, behind_gate, below_output)
    lines += register_lines
    lines += gate_report(design, power, activity, behind_gate)

    # Sum idle registers
    idle = [entry for entry in entries if entry["bits"] >= 8 and entry["rate"] is not None and entry["rate"] < 0.5]
    gated_flops = sum(1 for flop in design.flops if behind_gate[flop])
    lines.append(f"Summary: total {milliwatts(total)} mW, {len(design.flops)} flip-flops, {gated_flops} behind a "
                 f"clock gate, {milliwatts(sum(entry['watts'] for entry in idle))} mW of flip-flops in {len(idle)} "
                 f"groups of 8 or more bits with a load rate under 50%")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_breakdown: {unknown} flip-flops with unknown load rate")
    print(f"power_breakdown: wrote {args.out}")


if __name__ == "__main__":
    main()
