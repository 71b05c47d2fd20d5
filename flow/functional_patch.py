#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# functional_patch.py  Functional patch of a placed netlist to new RTL
# ----------------------------------------------------------------------------
"""Writes the patch that gives a laid-out netlist the function of a netlist
synthesized from newer RTL.

  functional_patch.py LAYOUT.v NEW.v 'LIBERTY_GLOB' PATCH.tcl WORK_DIR

Registers, macros and ports pair by name. Nets of both netlists pair by their
values in a random simulation, and each pair is then proved or refuted by
ABC's SAT sweeping over one miter of both netlists, with the paired registers
as shared inputs. Every register, macro or port input whose pair is not
proved is rewired to a copy of the new netlist's logic, which uses the
proved nets of the layout wherever it can, and the layout's gates that then
drive nothing are removed. The patched netlist is proved again before the
patch is written; the script fails where any input still differs.
"""
import collections, glob, gzip, hashlib, itertools, os, re, subprocess, sys
import numpy as np

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|fakeram)')
PHYSICAL   = re.compile(r'^(TAP|FILL|DECAP)')
WORDS      = 64

# Largest count of the patch's loads that one net drives without a buffer
BUFFER_LOADS = 12
BUFFER_CELL  = 'BUFx4_ASAP7_75t_L'

# Share of ones in each word of a source: half of the words even, the rest
# leaning to zeros or ones
DENSITIES = [0.5] * 32 + [0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99] * 4


# Cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            body = text[match.end():block_end(text, match.end())]
            functions, inputs = {}, []
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'input':
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == 'output' and function:
                    functions[pin.group(1)] = function.group(1)
            cells[match.group(1)] = (functions, sorted(set(inputs)))
    return cells


def block_end(text, start):
    depth, index = 1, start
    while depth and index < len(text):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return index


def truth_table(expression, pins):
    python = expression.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
    python = python.replace('^', ' != ')
    python = re.sub(r'\b([A-Za-z_]\w*)\b',
                    lambda m: m.group(1) if m.group(1) in ('not', 'and', 'or') else f"(v['{m.group(1)}'])",
                    python)
    function = eval('lambda v: bool(' + python + ')')
    table = 0
    for row in range(1 << len(pins)):
        if function({pin: bool((row >> i) & 1) for i, pin in enumerate(pins)}):
            table |= 1 << row
    return table


class Cells:
    """Truth table of each output pin over the inputs that it depends on"""

    def __init__(self, library):
        self.library = library
        self.tables = {}

    def output(self, cell, pin):
        if (cell, pin) not in self.tables:
            functions, inputs = self.library[cell]
            table = truth_table(functions[pin], inputs)
            used = [p for i, p in enumerate(inputs)
                    if any(((table >> r) & 1) != ((table >> (r ^ (1 << i))) & 1) for r in range(1 << len(inputs)))]
            if len(used) != len(inputs):
                table = truth_table(functions[pin], used) if used else table & 1
            self.tables[(cell, pin)] = (table, used)
        return self.tables[(cell, pin)]

    def is_buffer(self, cell, pin):
        table, used = self.output(cell, pin)
        return len(used) == 1 and table == 0b10


# Netlists
def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].strip()
    return re.sub(r'\s+', '', text)


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.library = library
        self.ports = {}
        for kind in ('input', 'output'):
            for match in re.finditer(r'^\s*%s\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);' % kind, text, re.M):
                for name in [n.strip() for n in match.group(3).split(',')]:
                    if match.group(1):
                        high, low = int(match.group(1)), int(match.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f'{name}[{bit}]'] = kind
                    else:
                        self.ports[name] = kind
        self.alias = {net_name(a): net_name(b) for a, b in re.findall(r'assign\s+(.*?)\s*=\s*(.*?);', text)}
        self.instances = {}
        for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', body, re.S):
                value = pin.group(2).strip()
                if value.startswith('{'):
                    bits = [net_name(b) for b in value.strip('{}').split(',')]
                    for k, bit in enumerate(bits):
                        pins[f'{pin.group(1)}[{len(bits) - 1 - k}]'] = self.resolve(bit)
                elif value:
                    pins[pin.group(1)] = self.resolve(net_name(value))
            self.instances[name.lstrip('\\').strip()] = (cell, pins)
        self.connect()

    def resolve(self, net):
        for _ in range(100):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def is_output(self, cell, pin):
        return pin in self.library.get(cell, ({}, []))[0] \
            or (SEQUENTIAL.match(cell) and pin in ('Q', 'QN', 'GCLK')) \
            or (cell.startswith('fakeram') and pin.startswith('rd_out'))

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if PHYSICAL.match(cell):
                continue
            for pin, net in pins.items():
                if self.is_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def source(self, net):
        """shared name of a net that both netlists see as an input, or None"""
        if net in ("1'b0", "1'h0"):
            return 'C0'
        if net in ("1'b1", "1'h1"):
            return 'C1'
        if net not in self.driver:
            return 'IN:' + net
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if SEQUENTIAL.match(cell):
            return f'R:{name}/{pin}'
        if cell.startswith('TIEHI'):
            return 'C1'
        if cell.startswith('TIELO'):
            return 'C0'
        return None

    def endpoints(self):
        points = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if (cell.startswith(('DFF', 'SDF')) and pin == 'D') or (cell.startswith('ICG') and pin == 'ENA') \
                        or (cell.startswith('fakeram') and not pin.startswith('rd_out') and pin != 'clk'):
                    points[(name, pin)] = net
        for port, kind in self.ports.items():
            if kind == 'output' and not port.startswith('scan_out'):
                points[('PORT', port)] = port
        return points


# Random simulation
class Simulation:
    def __init__(self, netlist, cells):
        self.netlist, self.cells = netlist, cells
        self.values, self.inputs = {}, {}
        self.ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.zeros = np.zeros(WORDS, dtype=np.uint64)

    def input(self, key):
        if key == 'C0':
            return self.zeros
        if key == 'C1':
            return self.ones
        if key not in self.inputs:
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:4], 'little')
            bits = np.random.default_rng(seed).random((WORDS, 64)) < np.array(DENSITIES)[:, None]
            self.inputs[key] = np.packbits(bits, axis=1, bitorder='little').view(np.uint64).reshape(WORDS)
        return self.inputs[key]

    def __call__(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            key = self.netlist.source(top)
            if key is not None:
                self.values[top] = self.input(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            cell, pins = self.netlist.instances[name]
            table, used = self.cells.output(cell, pin)
            nets = [pins.get(p, "1'b0") for p in used]
            waiting = [n for n in nets if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            arguments = [self.values[n] for n in nets]
            result = self.zeros.copy()
            for row in range(1 << len(used)):
                if (table >> row) & 1:
                    term = self.ones.copy()
                    for i, argument in enumerate(arguments):
                        term &= argument if (row >> i) & 1 else ~argument
                    result |= term
            self.values[top] = result
            stack.pop()
        return self.values[net]


# Proofs
def prove(work, pairs, cells, tag):
    """pairs of (netlist, net, netlist, net, inverted); returns the indices proved equal"""
    ids, lines, inputs, written = {}, [], set(), set()

    def wire(side, netlist, net):
        key = netlist.source(net) or f'{side}:{net}'
        if key not in ids:
            ids[key] = f'w{len(ids)}'
        return ids[key], key

    def emit(side, netlist, net):
        stack = [net]
        while stack:
            top = stack[-1]
            name, key = wire(side, netlist, top)
            if name in written:
                stack.pop()
                continue
            source = netlist.source(top)
            if source is not None:
                written.add(name)
                if source == 'C1':
                    lines.append(f'.names {name}\n1')
                elif source == 'C0':
                    lines.append(f'.names {name}')
                else:
                    inputs.add(name)
                stack.pop()
                continue
            instance, pin = netlist.driver[top]
            cell, pins = netlist.instances[instance]
            table, used = cells.output(cell, pin)
            nets = [pins.get(p, "1'b0") for p in used]
            waiting = [n for n in nets if wire(side, netlist, n)[0] not in written]
            if waiting:
                stack.extend(waiting)
                continue
            written.add(name)
            rows = [''.join('1' if (row >> i) & 1 else '0' for i in range(len(used))) + ' 1'
                    for row in range(1 << len(used)) if (table >> row) & 1]
            lines.append(' '.join(['.names'] + [wire(side, netlist, n)[0] for n in nets] + [name]) +
                         ''.join('\n' + r for r in rows))
            stack.pop()

    outputs = []
    for index, (first, first_net, second, second_net, inverted) in enumerate(pairs):
        emit('a', first, first_net)
        emit('b', second, second_net)
        a, b = wire('a', first, first_net)[0], wire('b', second, second_net)[0]
        rows = '11 1\n00 1' if inverted else '10 1\n01 1'
        lines.append(f'.names {a} {b} p{index}\n{rows}')
        outputs.append(f'p{index}')
    miter = os.path.join(work, f'miter_{tag}.blif')
    with open(miter, 'w') as f:
        f.write('.model miter\n.inputs ' + ' '.join(sorted(inputs)) + '\n.outputs ' + ' '.join(outputs) + '\n')
        f.write('\n'.join(lines) + '\n.end\n')
    reduced = os.path.join(work, f'reduced_{tag}.blif')
    script = f'read_blif {miter}; strash; &get -n; &fraig -C 100000; &put; strash; write_blif {reduced}'
    run = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True)
    open(os.path.join(work, f'abc_{tag}.log'), 'w').write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(reduced):
        sys.exit(f'ABC failed on {miter}')

    # Outputs that the sweep reduced to constant 0
    proved = set()
    for block in open(reduced).read().split('.names ')[1:]:
        rows = block.strip().split('\n')
        signals = rows[0].split()
        if len(signals) == 1 and signals[0] in outputs and (len(rows) == 1 or rows[1].strip() in ('', '0', '.end')):
            proved.add(int(signals[0][1:]))
    return proved


def pair_and_prove(layout, new, cells, work, tag):
    """endpoints of the new netlist that differ, and the proved layout net of each new net"""
    values_layout, values_new = Simulation(layout, cells), Simulation(new, cells)
    by_value = {}
    for net, (name, pin) in layout.driver.items():
        cell = layout.instances[name][0]
        if SEQUENTIAL.match(cell) or layout.source(net) is not None:
            continue
        value = values_layout(net)
        ones = sum(bin(int(w)).count('1') for w in value)
        if ones < 4 or ones > 64 * WORDS - 4:
            continue
        rank = 1 if cells.is_buffer(cell, pin) else 0
        key = value.tobytes()
        if key not in by_value or rank < by_value[key][1]:
            by_value[key] = (net, rank)
    pairs, endpoint_pair, net_pair = [], {}, {}
    points_layout, points_new = layout.endpoints(), new.endpoints()
    for point, net in points_new.items():
        if point in points_layout:
            endpoint_pair[point] = len(pairs)
            pairs.append((layout, points_layout[point], new, net, False))
    for net in new.driver:
        if new.source(net) is not None:
            continue
        value = values_new(net)
        for inverted, key in ((False, value.tobytes()), (True, (~value).tobytes())):
            if key in by_value:
                net_pair[net] = (len(pairs), inverted)
                pairs.append((layout, by_value[key][0], new, net, inverted))
                break
    proved = prove(work, pairs, cells, tag)
    differ = [point for point, index in endpoint_pair.items() if index not in proved]
    reuse = {net: (pairs[index][1], inverted) for net, (index, inverted) in net_pair.items() if index in proved}
    print(f'{tag}: {len(proved)} of {len(pairs)} pairs proved, {len(differ)} of {len(endpoint_pair)} endpoints differ')
    return differ, reuse, points_new


# Patch
def main(layout_path, new_path, library_glob, out, work):
    os.makedirs(work, exist_ok=True)
    library = read_liberty(sorted(glob.glob(library_glob)))
    cells = Cells(library)
    layout, new = Netlist(layout_path, library), Netlist(new_path, library)
    original = {name: dict(pins) for name, (cell, pins) in layout.instances.items()}
    registers_layout = {n for n, (c, p) in layout.instances.items() if SEQUENTIAL.match(c)}
    registers_new = {n for n, (c, p) in new.instances.items() if SEQUENTIAL.match(c)}
    if registers_layout - registers_new:
        sys.exit(f'registers of the layout missing from the new netlist: {sorted(registers_layout - registers_new)[:5]}')
    print(f'registers: {len(registers_layout)} in the layout, {len(registers_new - registers_layout)} new')

    differ, reuse, points_new = pair_and_prove(layout, new, cells, work, 'pairs')

    # The new netlist's logic for each endpoint that differs
    counter = itertools.count()
    built, new_registers = {}, {}

    def build(net):
        if net in built:
            return built[net]
        if net in reuse:
            layout_net, inverted = reuse[net]
            if not inverted:
                built[net] = layout_net
                return layout_net
            built[net] = f'feco_n{next(counter)}'
            layout.instances[f'feco_g{built[net][6:]}'] = ('INVx1_ASAP7_75t_L', {'A': layout_net, 'Y': built[net]})
            return built[net]
        source = new.source(net)
        if source in ('C0', 'C1'):
            sys.exit(f'constant {net} in the patch')
        if source is not None and source.startswith('IN:'):
            built[net] = source[3:]
            return built[net]
        name, pin = new.driver[net]
        cell, pins = new.instances[name]
        if source is not None:
            if name in registers_layout:
                built[net] = layout.instances[name][1][pin]
                return built[net]
            if not cell.startswith('DFF'):
                sys.exit(f'new sequential cell {cell} {name}')
            built[net] = f'feco_q_{len(new_registers)}'
            new_registers[name] = {'QN': built[net], 'D_new': pins.get('D')}
            layout.instances[name] = (cell, {'QN': built[net]})
            return built[net]
        if cells.is_buffer(cell, pin):
            built[net] = build(pins[cells.output(cell, pin)[1][0]])
            return built[net]
        built[net] = f'feco_n{next(counter)}'
        connections = {p: build(pins[p]) for p in library[cell][1] if p in pins}
        connections[pin] = built[net]
        layout.instances[f'feco_g{built[net][6:]}'] = (cell, connections)
        return built[net]

    for name, pin in differ:
        if name == 'PORT':
            sys.exit(f'output port {pin} differs')
        layout.instances[name][1][pin] = build(points_new[(name, pin)])
    while any('D' not in r for r in new_registers.values()):
        for name, register in list(new_registers.items()):
            if 'D' not in register:
                register['D'] = build(register['D_new'])
                layout.instances[name][1]['D'] = register['D']
    layout.connect()
    missing = registers_new - registers_layout - set(new_registers)
    if missing:
        sys.exit(f'new registers that no endpoint reads: {sorted(missing)[:5]}')

    # Gates that drive nothing after the rewiring
    removed = set()
    while True:
        dead = []
        for name, (cell, pins) in layout.instances.items():
            if name in removed or SEQUENTIAL.match(cell) or PHYSICAL.match(cell) or cell.startswith('TIE'):
                continue
            outputs = [n for p, n in pins.items() if layout.is_output(cell, p)]
            if outputs and all(not layout.loads.get(n) and n not in layout.ports for n in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            removed.add(name)
            for pin, net in layout.instances[name][1].items():
                if (name, pin) in layout.loads.get(net, []):
                    layout.loads[net].remove((name, pin))
    for name in removed:
        del layout.instances[name]
    layout.connect()

    # Buffers for the patch's loads on one net, since the new logic would
    # otherwise hang hundreds of loads on a small gate of the layout
    rewired = {(name, pin) for name, pins in original.items() if name not in removed
               for pin, net in layout.instances[name][1].items() if pins.get(pin) != net}
    for net in list(layout.loads):
        while True:
            loads = sorted(l for l in layout.loads.get(net, [])
                           if l[0].startswith('feco_g') or l in rewired)
            if len(loads) <= BUFFER_LOADS:
                break
            for start in range(0, len(loads), BUFFER_LOADS):
                buffered = f'feco_n{next(counter)}'
                for name, pin in loads[start:start + BUFFER_LOADS]:
                    layout.instances[name][1][pin] = buffered
                layout.instances[f'feco_g{buffered[6:]}'] = (BUFFER_CELL, {'A': net, 'Y': buffered})
            layout.connect()
    layout.connect()

    differ_after, _, _ = pair_and_prove(layout, new, cells, work, 'patched')
    if differ_after:
        sys.exit(f'{len(differ_after)} endpoints still differ after the patch, such as {differ_after[:3]}')

    gates = [(c, n, p) for n, (c, p) in layout.instances.items() if n.startswith('feco_g')]
    removals = sorted(n for n in removed if not n.startswith('feco_g'))
    rewires = [(name, pin, net) for name, pins in original.items() if name not in removed
               for pin, net in layout.instances[name][1].items() if pins.get(pin) != net]
    print(f'patch: {len(gates)} gates, {len(new_registers)} registers, {len(rewires)} rewired pins, '
          f'{len(removals)} gates removed')
    braces = lambda s: '{' + s + '}'
    with open(out, 'w') as f:
        f.write(f'# Generated by flow/functional_patch.py from {os.path.basename(layout_path)} '
                f'and {os.path.basename(new_path)}\n')
        f.write('set patch_gates {\n')
        for cell, name, pins in gates:
            f.write('  {%s %s {%s}}\n' % (cell, braces(name), ' '.join(f'{p} {braces(n)}' for p, n in pins.items())))
        f.write('}\nset patch_registers {\n')
        for name, register in new_registers.items():
            f.write('  {%s %s %s}\n' % (braces(name), braces(register['QN']), braces(register['D'])))
        f.write('}\nset patch_removals {\n')
        for name in removals:
            f.write(f'  {braces(name)}\n')
        f.write('}\nset patch_rewires {\n')
        for name, pin, net in rewires:
            f.write('  {%s %s %s}\n' % (braces(name), pin, braces(net)))
        f.write('}\n')


if __name__ == '__main__':
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    main(*sys.argv[1:6])
