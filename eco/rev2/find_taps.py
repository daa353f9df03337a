#!/usr/bin/env python3
"""Tap points of a metal-only change"""

import argparse
import random
import re
import sys


def parse_liberty(path):
    """Output-pin functions of each cell, and the cells that hold state"""
    functions = {}
    sequential = set()
    output_pins = {}
    cell = None
    pin = None
    direction = None
    depth = 0
    cell_depth = None
    pin_depth = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                output_pins[cell] = set()
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and cell:
                pin = match.group(1)
                direction = None
                pin_depth = depth
            if cell and re.match(r'(ff|latch|statetable)\s*\(', text):
                sequential.add(cell)
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and pin:
                direction = match.group(1)
                if direction == 'output':
                    output_pins[cell].add(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and pin and direction == 'output':
                functions[cell][pin] = match.group(1)
                if re.search(r'\bI?QN?\b|\bIQ', match.group(1)):
                    sequential.add(cell)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return functions, sequential, output_pins


def compile_function(expression, inputs):
    """A Liberty function as a Python expression over words"""
    text = expression.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)), key=len, reverse=True)
    for name in names:
        if name not in inputs:
            raise ValueError(f'unknown pin {name} in {expression}')
    text = re.sub(r'[A-Za-z_]\w*', lambda m: f'v["{m.group(0)}"]', text)
    return compile(f'({text}) & mask', expression, 'eval')


def parse_netlist(path):
    """Instances with their pin connections, and the module's ports"""
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', body, re.M):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);', re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ('input', 'output', 'inout', 'wire', 'module'):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', pins):
            net = net.strip()
            if net.startswith('{'):
                bits = [bit.strip() for bit in net[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    connections[f'{pin}[{index}]'] = bit
            elif net:
                connections[pin] = net
        instances[name.strip()] = (master, connections)
    return ports, instances


def unescape(name):
    return name[1:] if name.startswith('\\') else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--taps', required=True, help='file of tap name and function')
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE held in functional mode')
    parser.add_argument('--words', type=int, default=4096, help='random patterns, a multiple of 8')
    parser.add_argument('--def', dest='def_file', required=True, help='placed layout, for the driver locations')
    parser.add_argument('--targets', required=True, help='outputs of the patch, whose places anchor it')
    parser.add_argument('--patch', required=True, help='module of the patch logic')
    parser.add_argument('--out', required=True, help='chosen taps')
    parser.add_argument('--wrapper', required=True, help='patch module with its taps in their found polarity')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    print(f'taps: reading {args.netlist}', flush=True)
    functions = {}
    sequential = set()
    output_pins = {}
    for path in args.liberty:
        cell_functions, cell_sequential, cell_outputs = parse_liberty(path)
        functions.update(cell_functions)
        sequential |= cell_sequential
        output_pins.update(cell_outputs)
    ports, instances = parse_netlist(args.netlist)
    print(f'taps: {len(instances)} instances, {len(ports)} port bits', flush=True)

    # Simulate the logic on random words, with every register, SRAM output and input port
    # free and the scan controls held. A net whose word equals a tap's is only a candidate;
    # the equivalence check of the patched netlist against the revised RTL is the proof.
    mask = (1 << args.words) - 1
    rng = random.Random(args.seed)

    # Draw the patterns in eight parts: two with fair bits, four with every input leaning
    # the same way, and two with each input leaning its own way. A decode of ten address
    # bits is then hit often enough to tell it from its neighbours.
    segment = args.words // 8
    biases = [1, 4, 2, -2, -4]

    def biased(lean):
        word = rng.getrandbits(segment)
        for _ in range(abs(lean) - 1 if abs(lean) > 1 else 0):
            word = word & rng.getrandbits(segment) if lean > 0 else word | rng.getrandbits(segment)
        return word

    part_leans = [1, 1, 4, 2, -2, -4, None, None]

    def draw():
        word = 0
        for part, lean in enumerate(part_leans):
            word |= biased(lean if lean is not None else rng.choice(biases)) << (part * segment)
        return word
    value = {}
    held = dict(item.split('=') for item in args.hold)

    # Free inputs: ports, register and SRAM outputs
    for port, direction in ports.items():
        if direction != 'input':
            continue
        if port in held:
            value[port] = mask if held[port] == '1' else 0
        else:
            value[port] = draw()
    register_q = {}
    gates = []
    for name, (master, connections) in instances.items():
        outputs = functions.get(master)
        if outputs is None:
            print(f'taps: FAIL no Liberty cell {master} for {name}', flush=True)
            return 1
        if master in sequential or set(outputs) != output_pins[master]:
            for pin, net in connections.items():
                if pin in output_pins[master] and net not in value:
                    value[net] = draw()
                if pin == 'Q':
                    register_q[name] = net
            continue
        if not outputs:
            continue
        gates.append((name, master, connections, outputs))

    # Evaluate the gates in order of their inputs
    compiled = {}
    driver_of = {}
    for name, master, connections, outputs in gates:
        for pin in outputs:
            if pin in connections:
                driver_of[connections[pin]] = name
    # Nets that no gate drives: SRAM outputs and anything else outside the logic
    for name, master, connections, outputs in gates:
        for pin, net in connections.items():
            if pin not in outputs and net not in value and net not in driver_of:
                value[net] = draw()
    pending = list(gates)
    rounds = 0
    while pending:
        rounds += 1
        waiting = []
        for gate in pending:
            name, master, connections, outputs = gate
            inputs = {pin: net for pin, net in connections.items() if pin not in outputs}
            if any(net not in value for net in inputs.values()):
                waiting.append(gate)
                continue
            words = {pin: value[net] for pin, net in inputs.items()}
            for pin, expression in outputs.items():
                if pin not in connections:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(expression, set(words) | {'mask'})
                value[connections[pin]] = eval(compiled[key], {'mask': mask}, {'v': words, 'mask': mask})
        if len(waiting) == len(pending):
            print(f'taps: FAIL {len(waiting)} gates on a loop or on an undriven net, '
                  f'such as {waiting[0][0]}', flush=True)
            return 1
        pending = waiting
    print(f'taps: {len(gates)} gates evaluated in {rounds} rounds', flush=True)

    # Functions of the taps, over registers and ports, read from the words in force and
    # noting which free nets they read
    state = {'value': value, 'mask': mask, 'support': set()}

    def read(net):
        state['support'].add(net)
        return state['value'][net]

    def register(name):
        for candidate in (name, name + '$_DFF_P_', name + '$_DFFE_PP_', name + '$_SDFF_PP0_'):
            if candidate in register_q:
                return read(register_q[candidate])
        matches = [key for key in register_q if unescape(key).split('$')[0] == name]
        if len(matches) != 1:
            raise KeyError(f'register {name}: {len(matches)} matches')
        return read(register_q[matches[0]])

    def port(name):
        return read(name)

    # A pin's own net is taken as it is, so that a hold buffer ahead of the pin stays in the path
    pin_nets = []

    def pin(instance, pin_name):
        key = instance if instance in instances else '\\' + instance
        pin_nets.append(instances[key][1][pin_name])
        return state['value'][instances[key][1][pin_name]]

    def equal(words, constant):
        result = state['mask']
        for bit, word in enumerate(words):
            result &= word if (constant >> bit) & 1 else ~word & state['mask']
        return result

    # Prove a candidate over every value of the free nets that it and the tap read, by
    # simulating its cone on exhaustive words; None where they read too many
    gate_of = {}
    for gate in gates:
        for pin_name in gate[3]:
            if pin_name in gate[2]:
                gate_of[gate[2][pin_name]] = gate

    def exhaustive(net, expression, polarity, most=22):
        cone = []
        support = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            gate = gate_of.get(current)
            if gate is None:
                support.add(current)
                if len(support) > most:
                    return None
                continue
            cone.append(gate)
            stack.extend(n for p, n in gate[2].items() if p not in gate[3])
        state['support'] = set()
        eval(expression, env)
        support |= state['support']
        support -= set(held)
        if len(support) > most:
            return None
        width = 1 << len(support)
        full = (1 << width) - 1
        local = {port_name: (full if level == '1' else 0) for port_name, level in held.items()}
        for index, free in enumerate(sorted(support)):
            period = 1 << (index + 1)
            block = ((1 << (1 << index)) - 1) << (1 << index)
            local[free] = block * (full // ((1 << period) - 1))
        pending = list(cone)
        while pending:
            waiting = []
            for name, master, connections, outputs in pending:
                inputs = {p: n for p, n in connections.items() if p not in outputs}
                if any(n not in local for n in inputs.values()):
                    waiting.append((name, master, connections, outputs))
                    continue
                words = {p: local[n] for p, n in inputs.items()}
                for pin_name in outputs:
                    if pin_name in connections:
                        local[connections[pin_name]] = eval(compiled[(master, pin_name)], {'mask': full},
                                                            {'v': words, 'mask': full})
            if len(waiting) == len(pending):
                return None
            pending = waiting
        state['value'] = local
        state['mask'] = full
        try:
            target = eval(expression, env) & full
        finally:
            state['value'] = value
            state['mask'] = mask
        seen_word = local[net] if polarity == 'true' else ~local[net] & full
        return seen_word == target

    env = {'reg': register, 'port': port, 'pin': pin, 'equal': equal, 'mask': mask}
    by_signature = {}
    for net, word in value.items():
        by_signature.setdefault(word, []).append(net)

    # Tap functions, and functions of the file's own
    for line in open(args.taps):
        match = re.match(r'\s*function\s+(\w+)\((\w*)\)\s*=\s*(.*)', line)
        if match:
            env[match.group(1)] = eval(f'lambda {match.group(2)}: {match.group(3)}', env)
    env['new'] = lambda name: None

    print(f'taps: reading {args.def_file}', flush=True)
    location = read_locations(args.def_file)
    anchors = []
    for line in open(args.targets):
        words = line.split('#')[0].split()
        if not words:
            continue
        if words[0] == 'pin':
            anchor = words[2]
        else:
            output_driver = driver_of.get(words[4])
            anchor = unescape(output_driver) if output_driver else None
        if anchor not in location:
            print(f'taps: FAIL the target {" ".join(words)} has no placed cell', flush=True)
            return 1
        anchors.append(location[anchor])
    anchor_x = sum(x for x, y in anchors) / len(anchors)
    anchor_y = sum(y for x, y in anchors) / len(anchors)

    def driver_location(net):
        if net in ports:
            return location.get(net)
        driver = driver_of.get(net) or register_driver.get(net)
        return location.get(unescape(driver)) if driver else None

    register_driver = {q: name for name, q in register_q.items()}
    failed = 0
    chosen = []
    for line in open(args.taps):
        line = line.split('#')[0].strip()
        if not line or line.startswith('function'):
            continue
        tap, expression = line.split(None, 1)
        pin_nets.clear()
        target = eval(expression, env)
        if target is None:
            chosen.append((tap, None, 'new', 0.0))
            print(f'taps: {tap} from a spare flip-flop', flush=True)
            continue
        target &= mask
        found = [(net, 'true') for net in by_signature.get(target, [])]
        found += [(net, 'inverted') for net in by_signature.get(~target & mask, [])]
        found = [(net, polarity) for net, polarity in found if net not in held]
        if pin_nets:
            found = [(net, polarity) for net, polarity in found if net in pin_nets]
        if not found:
            print(f'taps: FAIL {tap}: no net carries {expression}', flush=True)
            failed += 1
            continue

        # Take the nearest driver that the exhaustive simulation proves, the true polarity
        # between equals
        ranked = []
        for net, polarity in found:
            place = driver_location(net)
            if place is None:
                continue
            distance = abs(place[0] - anchor_x) + abs(place[1] - anchor_y)
            ranked.append((round(distance, 2), polarity != 'true', unescape(net), polarity))
        if not ranked:
            print(f'taps: FAIL {tap}: no placed driver among {len(found)} nets', flush=True)
            failed += 1
            continue
        ranked.sort()
        proved = None
        refuted = 0
        for distance, _, net, polarity in ranked:
            escaped = net if net in value else '\\' + net
            verdict = True if pin_nets else exhaustive(escaped, expression, polarity)
            if verdict:
                proved = (distance, net, polarity)
                break
            refuted += verdict is False
        if proved is None:
            print(f'taps: FAIL {tap}: none of {len(ranked)} candidates is proved, {refuted} refuted', flush=True)
            failed += 1
            continue
        distance, net, polarity = proved
        chosen.append((tap, net, polarity, distance))
        how = "the pin's own net" if pin_nets else 'proved over its inputs'
        print(f'taps: {tap} on {net} ({polarity}), {distance:.0f} um from the patch, {how}, '
              f'{len(found)} candidates, {refuted} nearer ones refuted', flush=True)
    if failed:
        print(f'taps: FAIL {failed} taps not found', flush=True)
        return 1

    with open(args.out, 'w') as handle:
        for tap, net, polarity, distance in chosen:
            handle.write(f'{tap} {net or "-"} {polarity} {distance:.2f}\n')
    write_wrapper(args.patch, args.wrapper, chosen)
    print(f'taps: PASS, {len(chosen)} taps in {args.out}, patch top in {args.wrapper}', flush=True)
    return 0


def read_locations(path):
    """Placed components and pins of a DEF, in microns"""
    location = {}
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    components = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S).group(1)
    for name, x, y in re.findall(r'-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', components):
        location[name.replace('\\', '')] = (int(x) / units, int(y) / units)
    pins = re.search(r'\nPINS \d+ ;(.*?)\nEND PINS', text, re.S).group(1)
    for name, x, y in re.findall(r'-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', pins, re.S):
        location[name.replace('\\', '')] = (int(x) / units, int(y) / units)
    return location


def write_wrapper(patch_path, wrapper_path, chosen):
    """A top around the patch module whose inputs are the nets as found"""
    text = open(patch_path).read()
    module = re.search(r'module\s+(\w+)', text).group(1)
    ports = re.findall(r'(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)', text)
    taps = {tap: (net, polarity) for tap, net, polarity, distance in chosen}
    lines = [f'// Patch top with its inputs in the polarity of the tapped nets, written by find_taps.py', '',
             f'module {module}_top (']
    declarations = []
    assigns = []
    connections = []
    for direction, width, name in ports:
        bits = [None]
        if width:
            high, low = map(int, width[1:-1].split(':'))
            bits = list(range(low, high + 1))
        if direction == 'output':
            declarations.append(f'  output logic {width + " " if width else ""}{name}')
            connections.append(f'    .{name} ({name})')
            continue
        for bit in bits:
            tap = name if bit is None else f'{name}[{bit}]'
            if tap not in taps:
                raise SystemExit(f'taps: FAIL no tap for the patch input {tap}')
            net, polarity = taps[tap]
            port = 'tap_' + re.sub(r'\W', '_', tap).strip('_')
            declarations.append(f'  input  logic {port}')
            inner = f'{name}_value' + ('' if bit is None else f'[{bit}]')
            assigns.append(f'  assign {inner} = {"~" if polarity == "inverted" else ""}{port};')
        connections.append(f'    .{name} ({name}_value)')
    lines.append(',\n'.join(declarations))
    lines.append(');')
    lines.append('')
    for direction, width, name in ports:
        if direction == 'input':
            lines.append(f'  logic {width + " " if width else ""}{name}_value;')
    lines.append('')
    lines.extend(assigns)
    lines.append('')
    lines.append(f'  {module} u_patch (')
    lines.append(',\n'.join(connections))
    lines.append('  );')
    lines.append('')
    lines.append('endmodule')
    with open(wrapper_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    sys.exit(main())
