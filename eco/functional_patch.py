#!/usr/bin/env python3
"""Functional patch of a laid-out netlist to the netlist of a new RTL.

Held back (eco/README.rst). Both netlists are simulated on random values of
their registers, SRAM outputs and ports, paired by name, and their nets paired
by these signatures (nets that are almost constant are not paired). The patch
rewires the deepest gate pins whose function differs, and adds a copy of the
new netlist's logic only where no net of the laid-out netlist carries its
function. It then simulates the patched netlist again and counts the endpoints
that still differ. Random simulation is no proof: an equivalence check of the
patched database has to follow.

  functional_patch.py LAYOUT.v NEW.v 'LIBERTY_GLOB' PATCH.tcl
"""
import argparse, glob, gzip, hashlib, json, re, sys, collections
import numpy as np

WORDS = 64  # 4,096 patterns
# Share of ones in each word of a source's values: half of the words are even,
# the rest lean to zeros or ones, so that conditions that need many bits of
# one value together come up too
DENSITIES = [0.5] * 32 + [0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99] * 4

def read_liberty(paths):
    """cell -> {output pin: function string}, {input pins}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = m.group(1)
            start = m.end()
            depth = 1
            i = start
            while depth and i < len(text):
                c = text[i]
                if c == '{': depth += 1
                elif c == '}': depth -= 1
                i += 1
            body = text[start:i]
            funcs, inputs = {}, set()
            for pm in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pname = pm.group(1)
                j = pm.end(); d = 1
                while d and j < len(body):
                    if body[j] == '{': d += 1
                    elif body[j] == '}': d -= 1
                    j += 1
                pbody = body[pm.end():j]
                dm = re.search(r'direction\s*:\s*"?(\w+)"?', pbody)
                fm = re.search(r'\bfunction\s*:\s*"([^"]*)"', pbody)
                if dm and dm.group(1) == 'input':
                    inputs.add(pname)
                elif dm and dm.group(1) == 'output' and fm:
                    funcs[pname] = fm.group(1)
            cells[name] = (funcs, inputs)
    return cells

def compile_function(expr):
    e = expr.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    e = re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: f"v['{m.group(1)}']", e)
    return eval('lambda v: ' + e)

def parse_netlist(path):
    text = open(path).read()
    module = re.search(r'module\s+(\w+)\s*\((.*?)\);', text, re.S)
    ports = {}
    for kind in ('input', 'output'):
        for m in re.finditer(r'^\s*%s\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);' % kind, text, re.M):
            names = [n.strip() for n in m.group(3).split(',')]
            for n in names:
                if m.group(1):
                    hi, lo = int(m.group(1)), int(m.group(2))
                    for b in range(min(hi, lo), max(hi, lo) + 1):
                        ports[f'{n}[{b}]'] = kind
                else:
                    ports[n] = kind
    insts = {}
    for m in re.finditer(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', text, re.M | re.S):
        typ, name, body = m.groups()
        if typ in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
            continue
        pins = {}
        for pm in re.finditer(r'\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)', body, re.S):
            value = pm.group(2).strip()
            if value.startswith('{'):
                bits = [normalize(b) for b in value.strip('{}').split(',')]
                for k, b in enumerate(bits):
                    pins[f'{pm.group(1)}[{len(bits) - 1 - k}]'] = b
            else:
                pins[pm.group(1)] = normalize(value)
        insts[name.lstrip('\\').strip()] = (typ, pins)
    assigns = [(normalize(a), normalize(b)) for a, b in re.findall(r'assign\s+(.*?)\s*=\s*(.*?);', text)]
    return ports, insts, assigns

def normalize(net):
    net = net.strip()
    if net.startswith('\\'):
        net = net[1:].strip()
    return re.sub(r'\s+', '', net)

SEQ = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|fakeram|dcmp_)')

class Design:
    def __init__(self, path, lib):
        self.ports, self.insts, self.assigns = parse_netlist(path)
        self.lib = lib
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (typ, pins) in self.insts.items():
            funcs, inputs = lib.get(typ, ({}, set()))
            for p, n in pins.items():
                out = p in funcs or (SEQ.match(typ) and p in ('QN', 'Q', 'GCLK') ) or (typ.startswith('fakeram') and p.startswith('rd_out'))
                if out:
                    self.driver[n] = (name, p)
                else:
                    self.loads[n].append((name, p))
        self.alias = {}
        for a, b in self.assigns:
            self.alias[a] = b

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]; seen += 1
        return net

def simulate(d, sources, rng_seed):
    """sources: function(net) -> key or None. Returns net -> signature array."""
    rng = np.random.default_rng(rng_seed)
    value = {}
    keyed = {}
    def source_value(key):
        if key not in keyed:
            h = int.from_bytes(hashlib.sha256(key.encode()).digest()[:4], 'little')
            generator = np.random.default_rng(h)
            bits = generator.random((WORDS, 64)) < np.array(DENSITIES)[:, None]
            keyed[key] = np.packbits(bits, axis=1, bitorder='little').view(np.uint64).reshape(WORDS)
        return keyed[key]
    ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(WORDS, dtype=np.uint64)
    compiled = {}
    sys.setrecursionlimit(1000000)
    def val(net):
        net = d.resolve(net)
        if net in value:
            return value[net]
        if net in ("1'b0", "1'h0"):
            return zeros
        if net in ("1'b1", "1'h1"):
            return ones
        if net not in d.driver:
            r = source_value('IN:' + net)
            value[net] = r
            return r
        name, pin = d.driver[net]
        typ, pins = d.insts[name]
        if SEQ.match(typ):
            r = source_value(sources(name, pin, typ))
            value[net] = r
            return r
        funcs, inputs = d.lib[typ]
        key = (typ, pin)
        if key not in compiled:
            compiled[key] = compile_function(funcs[pin])
        value[net] = None
        args = {p: val(pins[p]) if p in pins else zeros for p in inputs}
        r = compiled[key](args)
        if not isinstance(r, np.ndarray):
            r = ones if r else zeros
        value[net] = r
        return r
    return val

def main(layout, new, libglob, out):
    lib = read_liberty(glob.glob(libglob))
    L = Design(layout, lib); N = Design(new, lib)
    src = lambda name, pin, typ: f'REG:{name}/{pin}'
    vL = simulate(L, src, 1); vN = simulate(N, src, 1)
    sig = lambda v, n: v(n).tobytes()
    def root(d, net):
        net = d.resolve(net)
        while net in d.driver:
            name, pin = d.driver[net]
            typ, pins = d.insts[name]
            if re.match(r'^(BUF|HB)', typ) and 'A' in pins:
                net = d.resolve(pins['A'])
            else:
                break
        return net
    index, cindex = {}, {}
    for net in L.driver:
        name, pin = L.driver[net]
        typ = L.insts[name][0]
        if re.match(r'^(TAP|FILL|DECAP)', typ): continue
        s = vL(net)
        if s is None: continue
        ones_share = sum(bin(int(w)).count('1') for w in s) / (64.0 * len(s))
        if ones_share < 0.03 or ones_share > 0.97:
            continue
        b = s.tobytes()
        rank = 1 if re.match(r'^(BUF|HB)', typ) else 0
        if b not in index or rank < index[b][1]:
            index[b] = (net, rank)
    def endpoints(d, with_se=False):
        eps = {}
        for name, (typ, pins) in d.insts.items():
            if SEQ.match(typ):
                for p, n in pins.items():
                    if p in ('D', 'ENA') or (typ.startswith('fakeram') and not p.startswith('rd_out') and p != 'clk'):
                        eps[(name, p)] = n
        for port, kind in d.ports.items():
            if kind == 'output' and not port.startswith('scan_out'):
                eps[('PORT', port)] = port
        return eps
    eN = endpoints(N); eL = endpoints(L)
    changed = [k for k in eN if k in eL and sig(vN, eN[k]) != sig(vL, eL[k])]
    new_reg_eps = [k for k in eN if k not in eL]
    new_cells = []          # (type, name, {pin: net})
    realized = {}
    new_regs = {}
    def fresh(prefix):
        return f'feco_{prefix}{len(new_cells)}_{len(realized)}'
    def realize(nn):
        nn = N.resolve(nn)
        if nn in realized: return realized[nn]
        if re.match(r"^1'[bh][01]$", nn):
            realized[nn] = nn; return nn
        s = vN(nn); b = s.tobytes()
        if b in index:
            realized[nn] = index[b][0]; return realized[nn]
        cb = (~s).tobytes()
        if cb in index:
            net = fresh('n'); new_cells.append(('INVx2_ASAP7_75t_L', fresh('inv'), {'A': index[cb][0], 'Y': net}))
            realized[nn] = net; return net
        if nn not in N.driver:
            raise SystemExit(f'no counterpart for source {nn}')
        name, pin = N.driver[nn]
        typ, pins = N.insts[name]
        if SEQ.match(typ):
            if not typ.startswith('DFF'):
                raise SystemExit(f'new sequential cell {typ} {name}')
            net = f'feco_q_{len(new_regs)}'
            new_regs[name] = {'QN': net, 'D_N': pins.get('D'), 'CLK_N': pins.get('CLK')}
            realized[nn] = net; return net
        net = fresh('n')
        realized[nn] = net
        funcs, inputs = lib[typ]
        conn = {p: realize(pins[p]) for p in sorted(inputs) if p in pins}
        conn[pin] = net
        # other outputs of a multi-output cell stay open
        new_cells.append((typ, fresh('g'), conn))
        return net
    rewires = []   # (inst, pin, new net)
    seen = set()
    def comb(d, net):
        net = root(d, net)
        return net in d.driver and not SEQ.match(d.insts[d.driver[net][0]][0])
    base = lambda t: re.sub(r'x[\dp]+(f)?_ASAP7.*', '', t)
    def fix(inst, pin, ln, nn, depth=0):
        """make L pin (inst, pin), now on ln, carry N's function nn"""
        if sig(vL, ln) == sig(vN, nn): return
        key = (inst, pin)
        if key in seen: return
        seen.add(key)
        lr, nr = root(L, ln), root(N, nn)
        if lr in L.driver and nr in N.driver and depth < 100:
            lname, lpin = L.driver[lr]; nname, npin = N.driver[nr]
            ltyp, lpins = L.insts[lname]; ntyp, npins = N.insts[nname]
            if base(ltyp) == base(ntyp) and lpin == npin and not SEQ.match(ltyp) and len(L.loads.get(lr, [])) >= 1:
                diffs = [p for p in npins if p in lpins and p != npin and sig(vL, lpins[p]) != sig(vN, npins[p])]
                # the L gate may be shared: descend only if every load of its
                # output lies on a changed cone, judged after the patch
                if diffs and all(comb(L, lpins[p]) or comb(N, npins[p]) for p in diffs):
                    for p in diffs:
                        fix(lname, p, lpins[p], npins[p], depth + 1)
                    return
        rewires.append((inst, pin, realize(nn)))
    for k in changed:
        inst, pin = k
        if inst == 'PORT':
            raise SystemExit(f'changed output port {pin}')
        fix(inst, pin, eL[k], eN[k])
    # new registers' D inputs
    todo = list(new_regs)
    done = set()
    while todo:
        name = todo.pop()
        if name in done: continue
        done.add(name)
        new_regs[name]['D'] = realize(new_regs[name]['D_N'])
        todo += [n for n in new_regs if n not in done]
    # check by simulating L with the patch applied
    Lp = Design(layout, lib)
    for typ, name, conn in new_cells:
        Lp.insts[name] = (typ, dict(conn))
    for name, r in new_regs.items():
        Lp.insts['feco_reg:' + name] = ('DFFHQNx1_ASAP7_75t_L', {'QN': r['QN'], 'D': r['D'], 'CLK': 'x'})
    for inst, pin, net in rewires:
        typ, pins = Lp.insts[inst]
        pins[pin] = net
    # rebuild driver map
    Lp.driver = {}
    for name, (typ, pins) in Lp.insts.items():
        funcs, inputs = lib.get(typ, ({}, set()))
        for p, n in pins.items():
            if p in funcs or (SEQ.match(typ) and p in ('QN', 'Q', 'GCLK')) or (typ.startswith('fakeram') and p.startswith('rd_out')):
                Lp.driver[n] = (name, p)
    def src2(name, pin, typ):
        if name.startswith('feco_reg:'):
            return f'REG:{name[9:]}/{pin}'
        return f'REG:{name}/{pin}'
    vLp = simulate(Lp, src2, 1)
    bad = [k for k in eN if k in eL and vLp(Lp.insts[k[0]][1][k[1]] if k[0] != 'PORT' else k[1]).tobytes() != sig(vN, eN[k])]
    bad_new = [n for n, r in new_regs.items() if vLp(r['D']).tobytes() != sig(vN, r['D_N'])]
    print(f'endpoints {len(eN)}: changed {len(changed)}, new register inputs {len(new_reg_eps)}')
    print(f'new gates {len(new_cells)}, new registers {len(new_regs)}, rewired pins {len(rewires)}')
    print(f'after the patch: {len(bad)} endpoints and {len(bad_new)} new registers differ from the new netlist')
    if bad[:5]: print('  e.g.', bad[:5])
    with open(out, 'w') as f:
        q = lambda s: '{' + s + '}'
        f.write('# Generated by eco/functional_patch.py from %s and %s\n' % (layout, new))
        f.write('set feco_cells {\n')
        for typ, name, conn in new_cells:
            f.write('  {%s %s {%s}}\n' % (typ, q(name), ' '.join(f'{p} {q(n)}' for p, n in conn.items())))
        f.write('}\nset feco_regs {\n')
        for name, r in new_regs.items():
            f.write('  {%s %s %s}\n' % (q(name), q(r['QN']), q(r['D'])))
        f.write('}\nset feco_rewires {\n')
        for inst, pin, net in rewires:
            f.write('  {%s %s %s}\n' % (q(inst), pin, q(net)))
        f.write('}\n')
    if bad or bad_new:
        sys.exit(1)

if __name__ == '__main__':
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:5])
