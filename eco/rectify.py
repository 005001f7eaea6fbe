#!/usr/bin/env python3
# =============================================================================
# rectify.py : near-branch displacement fix in the routed netlist
# =============================================================================

import argparse
import gzip
import random
import re
import sys

WIDTH = 1 << 15
ONES = (1 << WIDTH) - 1
SEQUENTIAL = re.compile(r'^(SDF|DFF|ICG|DHL|DLL|fakeram)')

# Stage registers that are enumerated over every value, in this order
ENUMERATED = [('opcode_q', 8), ('map_q', 2), ('vector_q', 0), ('vex_q', 0),
              ('operand16_q', 0), ('rex_w_q', 0), ('address32_q', 0)]
OTHER_FIELDS = [('mode_q', 2), ('reg_high_q', 2), ('rm_q', 3), ('sib_base5_q', 0),
                ('opcode_end_q', 5)]

AND2 = 'AND2x2_ASAP7_75t_R'
NAND2 = 'NAND2x1_ASAP7_75t_R'
OR2 = 'OR2x2_ASAP7_75t_R'
INV = 'INVx1_ASAP7_75t_R'
NOR3 = 'NOR3x1_ASAP7_75t_R'
AND3 = 'AND3x1_ASAP7_75t_R'
AND4 = 'AND4x1_ASAP7_75t_R'


# =============================================================================
# Liberty and netlist
# =============================================================================

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        starts = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                head = body[pin.end():pin.end() + 400]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)', body):
            pins[pin.group(1)] = (pin.group(2) or '').strip()
        instances.append([master, name.lstrip('\\'), pins])
    return instances


class Netlist:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.index = {name: i for i, (master, name, pins) in enumerate(instances)}
        self.driver = {}
        self.loads = {}
        for i, (master, name, pins) in enumerate(instances):
            if master not in cells:
                raise SystemExit('rectify: no Liberty view of %s (%s)' % (master, name))
            for pin, net in pins.items():
                if not net:
                    continue
                direction = cells[master].get(pin, (None, None))[0]
                if direction is None:
                    raise SystemExit('rectify: %s has no pin %s' % (master, pin))
                if direction == 'output':
                    self.driver[net] = (i, pin)
                else:
                    self.loads.setdefault(net, []).append((i, pin))

    def output_pins(self, i):
        master, name, pins = self.instances[i]
        return [(pin, net) for pin, net in pins.items()
                if net and self.cells[master][pin][0] == 'output']

    def simulate(self, sources):
        value = dict(sources)
        value["1'b0"] = 0
        value["1'b1"] = ONES
        compiled = {}
        for start in list(self.driver):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in value:
                    stack.pop()
                    continue
                i, pin = self.driver[net]
                master, name, pins = self.instances[i]
                if SEQUENTIAL.match(master):
                    raise SystemExit('rectify: no source for %s of %s' % (net, name))
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(self.cells[master][pin][1])
                names, function = compiled[key]
                missing = [pins[a] for a in names if pins.get(a) and pins[a] not in value]
                if missing:
                    stack.extend(missing)
                    continue
                value[net] = function(*[value.get(pins.get(a, ''), 0) for a in names]) & ONES
                stack.pop()
        return value


def compile_function(text):
    if text is None:
        raise SystemExit('rectify: output pin without a function')
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b1\b', 'ONES', expression)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)) - {'ONES'})
    return names, eval('lambda %s: %s' % (', '.join(names), expression), {'ONES': ONES})


# =============================================================================
# Reference equations of the length decode's second half
# =============================================================================

def read_tables(rtl):
    with open(rtl) as handle:
        text = handle.read()
    tables = {}
    for match in re.finditer(r'localparam logic \[0:15\]\[0:15\] (\w+) = \{(.*?)\};', text, re.S):
        rows = re.findall(r"16'b([01_]+)", match.group(2))
        if len(rows) != 16:
            raise SystemExit('rectify: table %s has %d rows' % (match.group(1), len(rows)))
        tables[match.group(1)] = {high * 16 + low for high, row in enumerate(rows)
                                  for low, bit in enumerate(row.replace('_', '')) if bit == '1'}
    for name in ('ONE_BYTE_MODRM', 'ONE_BYTE_IMM8', 'ONE_BYTE_IMMZ', 'TWO_BYTE_IMM8'):
        if name not in tables:
            raise SystemExit('rectify: table %s not found in %s' % (name, rtl))
    return tables


def reference(state, tables, patched=False):
    opcode = [state[('opcode_q', b)] for b in range(8)]

    def equals(bits, value):
        result = ONES
        for b, signal in enumerate(bits):
            result &= signal if (value >> b) & 1 else ~signal
        return result & ONES

    by_value = [equals(opcode, v) for v in range(256)]

    def opcodes(test):
        result = 0
        for v in range(256):
            if test(v):
                result |= by_value[v]
        return result

    map0, map1 = state[('map_q', 0)], state[('map_q', 1)]
    vector = state[('vector_q', 0)]
    one_byte = ~vector & ~map1 & ~map0 & ONES
    two_byte = ~vector & ~map1 & map0 & ONES
    reg_high = [state[('reg_high_q', b)] for b in range(2)]
    group3 = one_byte & opcodes(lambda v: v >> 1 == 0b1111011) & equals(reg_high, 0)
    near = one_byte & opcodes(lambda v: v >> 1 == 0b1110100) | two_byte & opcodes(lambda v: v >> 4 == 8)
    immz = one_byte & opcodes(lambda v: v in tables['ONE_BYTE_IMMZ']) | group3 & opcode[0]
    imm16 = one_byte & opcodes(lambda v: v in (0xC2, 0xC8, 0xCA))
    moffs = one_byte & opcodes(lambda v: v >> 2 == 0b101000)
    imm64 = one_byte & opcodes(lambda v: v >> 3 == 0b10111) & state[('rex_w_q', 0)]
    size16 = state[('operand16_q', 0)] & ~state[('rex_w_q', 0)] & ONES
    address32 = state[('address32_q', 0)]
    # Release 1.1: near branches take code z
    if patched:
        immz |= near
    return {
        'one_byte': one_byte,
        'two_byte': two_byte,
        'near_branch': near,
        'size16': size16,
        'immediate1': (immz & size16 | imm16) & ONES,
        'immediate2': (immz & ~size16 & ~imm64 | (0 if patched else near) | moffs & address32) & ONES,
    }


# =============================================================================
# Search and edits
# =============================================================================

def enumerated_column(bit):
    half = 1 << bit
    unit = ((1 << half) - 1) << half
    length = half * 2
    while length < WIDTH:
        unit |= unit << length
        length *= 2
    return unit & ONES


def mixed_columns(columns, generator):
    """Columns of an invertible linear map of the enumeration: every value
    still occurs once, but each decoder's columns differ from the others'"""
    count = len(columns)
    while True:
        rows = [generator.getrandbits(count) or 1 for _ in range(count)]
        echelon = []
        for row in rows:
            for pivot in echelon:
                row = min(row, row ^ pivot)
            if row:
                echelon.append(row)
        if len(echelon) == count:
            break
    mixed = []
    for row in rows:
        signal = 0
        for k in range(count):
            if (row >> k) & 1:
                signal ^= columns[k]
        mixed.append(signal)
    return mixed


def register(netlist, prefix, field, bit, width):
    name = '%s.%s%s$_DFF_P_' % (prefix, field, '[%d]' % bit if width else '')
    if name not in netlist.index:
        raise SystemExit('rectify: register %s not found' % name)
    return netlist.instances[netlist.index[name]]


def root_of(netlist, candidates):
    """The candidate net that the others follow through buffers and inverters"""
    roots = []
    for net in candidates:
        i, pin = netlist.driver[net]
        master = netlist.instances[i][0]
        inputs = [n for p, n in netlist.instances[i][2].items()
                  if n and netlist.cells[master][p][0] != 'output']
        if re.match(r'^(BUF|INV|HB)', master) and inputs and inputs[0] in candidates:
            continue
        roots.append(net)
    return roots


def near_branch_gates(netlist, prefix, tag, found, gates):
    """Near-branch class from the opcode register's inverted outputs and the
    map nets, where synthesis left no net that carries it: E8 or E9 in the
    one-byte map, 80 to 8F in map 0F"""
    inverted = {}
    for bit in range(8):
        master, name, pins = register(netlist, prefix, 'opcode_q', bit, 8)
        if 'QN' not in pins:
            raise SystemExit('rectify: %s has no inverted output' % name)
        inverted[bit] = pins['QN']
    maps = []
    for key in ('one_byte', 'two_byte'):
        if not found[key][0]:
            raise SystemExit('rectify: %s of %s has no net' % (key, prefix))
        maps.append(found[key][0][0])
    one_byte, two_byte = maps
    steps = [
        ('high_ones', NOR3, {'A': inverted[6], 'B': inverted[5], 'C': inverted[3]}),
        ('call_jump', AND4, {'A': one_byte, 'B': '%s_high_ones_y' % tag, 'C': inverted[2], 'D': inverted[1]}),
        ('conditional', AND3, {'A': two_byte, 'B': inverted[6], 'C': inverted[5]}),
        ('either', OR2, {'A': '%s_call_jump_y' % tag, 'B': '%s_conditional_y' % tag}),
        ('bit7', INV, {'A': inverted[7]}),
        ('near_branch', AND3, {'A': '%s_either_y' % tag, 'B': '%s_bit7_y' % tag, 'C': inverted[4]}),
    ]
    for suffix, master, pins in steps:
        name = '%s_%s' % (tag, suffix)
        pins = dict(pins)
        pins['Y'] = name + '_y'
        gates.append((name, master, pins))
    return '%s_near_branch_y' % tag


def size16_gates(netlist, prefix, tag, gates):
    """16-bit operand size from the inverted outputs of its two registers"""
    operand16 = register(netlist, prefix, 'operand16_q', 0, 0)[2]
    rex_w = register(netlist, prefix, 'rex_w_q', 0, 0)[2]
    if 'QN' not in operand16 or 'QN' not in rex_w:
        raise SystemExit('rectify: the operand size registers of %s have no inverted outputs' % prefix)
    gates.append(('%s_operand16' % tag, INV, {'A': operand16['QN'], 'Y': '%s_operand16_y' % tag}))
    gates.append(('%s_size16' % tag, AND2, {'A': '%s_operand16_y' % tag, 'B': rex_w['QN'], 'Y': '%s_size16_y' % tag}))
    return '%s_size16_y' % tag


def tcl_name(net):
    """A net as the database names it, braced for Tcl"""
    return '{%s}' % net.lstrip('\\')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--rtl', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    netlist = Netlist(read_netlist(args.netlist), cells)
    tables = read_tables(args.rtl)

    # Decoders by their first stage register
    prefixes = sorted(name[:-len('.opcode_q[0]$_DFF_P_')] for m, name, p in netlist.instances
                      if name.endswith('u_decode.opcode_q[0]$_DFF_P_'))
    if len(prefixes) != 5:
        raise SystemExit('rectify: %d length decoders found, 5 expected' % len(prefixes))

    # Sources: random, but each decoder's own stage fields run through every
    # value in a column order of its own, so that no two decoders' nets alike
    generator = random.Random(1)
    sources = {}
    for i, (master, name, pins) in enumerate(netlist.instances):
        if SEQUENTIAL.match(master):
            for pin, net in netlist.output_pins(i):
                sources[net] = generator.getrandbits(WIDTH)
    for net in sorted(netlist.loads):
        if net not in netlist.driver and net not in sources:
            sources[net] = generator.getrandbits(WIDTH)
    columns = [enumerated_column(b) for b in range(15)]
    states = {}
    for number, prefix in enumerate(prefixes):
        mixed = mixed_columns(columns, random.Random(number))
        state = {}
        column = 0
        for field, width in ENUMERATED:
            for bit in range(max(width, 1)):
                master, name, pins = register(netlist, prefix, field, bit, width)
                signal = mixed[column]
                column += 1
                state[(field, bit)] = signal
                if 'QN' in pins:
                    sources[pins['QN']] = ~signal & ONES
                else:
                    sources[pins['Q']] = signal
        for field, width in OTHER_FIELDS:
            for bit in range(max(width, 1)):
                master, name, pins = register(netlist, prefix, field, bit, width)
                if 'QN' in pins:
                    state[(field, bit)] = ~sources[pins['QN']] & ONES
                else:
                    state[(field, bit)] = sources[pins['Q']]
        states[prefix] = state
    value = netlist.simulate(sources)
    nets_by_value = {}
    for net, signal in value.items():
        if net in netlist.driver:
            nets_by_value.setdefault(signal, []).append(net)

    # Nets of each decoder
    report = []
    edits = []
    checks = []
    for number, prefix in enumerate(prefixes):
        found = {}
        for key, signal in reference(states[prefix], tables).items():
            positive = nets_by_value.get(signal, [])
            negative = nets_by_value.get(~signal & ONES, [])
            found[key] = (positive, negative)
            report.append('%-42s %-12s true %-40s inverted %s' % (
                prefix, key, ' '.join(positive) or '-', ' '.join(negative) or '-'))
        tag = 'eco_near16_%d' % number
        gates = []
        inputs = []
        for key in ('near_branch', 'size16'):
            positive, negative = found[key]
            if positive:
                inputs.append(positive[0])
            elif negative:
                name = '%s_%s' % (tag, key)
                gates.append((name, INV, {'A': negative[0], 'Y': name + '_y'}))
                inputs.append(name + '_y')
            elif key == 'near_branch':
                inputs.append(near_branch_gates(netlist, prefix, tag, found, gates))
            else:
                inputs.append(size16_gates(netlist, prefix, tag, gates))
        near, size16 = inputs
        gates.append(('%s_r' % tag, AND2, {'A': near, 'B': size16, 'Y': '%s_r_y' % tag}))
        inserts = []
        for key, bit in (('immediate1', 1), ('immediate2', 2)):
            positive, negative = found[key]
            roots = root_of(netlist, positive + negative)
            if len(roots) != 1:
                raise SystemExit('rectify: %s of %s has %d root nets: %s' % (key, prefix, len(roots), roots))
            root = roots[0]
            inverted = root in negative
            # Size bit 1 gains the near branches under 16-bit operands, and
            # bit 2 loses them; an inverted net takes the opposite gate.
            if (bit == 1) != inverted:
                inserts.append((root, '%s_imm%d' % (tag, bit), OR2, '%s_r_y' % tag, key, inverted))
            else:
                if not any(g[0].endswith('_nr') for g in gates):
                    gates.append(('%s_nr' % tag, NAND2, {'A': near, 'B': size16, 'Y': '%s_nr_y' % tag}))
                inserts.append((root, '%s_imm%d' % (tag, bit), AND2, '%s_nr_y' % tag, key, inverted))
        edits.append('# %s' % prefix)
        for name, master, pins in gates:
            edits.append('add_gate %s %s {%s} %s' % (name, master,
                         ' '.join('%s %s' % (pin, tcl_name(net)) for pin, net in pins.items() if pin != 'Y'),
                         tcl_name(pins['Y'])))
            netlist.instances.append([master, name, dict(pins)])
        for root, name, master, side, key, inverted in inserts:
            edits.append('insert_after %s %s %s {B %s}' % (tcl_name(root), name, master, tcl_name(side)))
            i, pin = netlist.driver[root]
            netlist.instances[i][2][pin] = name + '_in'
            netlist.instances.append([master, name, {'A': name + '_in', 'B': side, 'Y': root}])
            checks.append((prefix, key, root, inverted))

    # The edited netlist against the patched equations
    patched = Netlist(netlist.instances, cells)
    value = patched.simulate(sources)
    failures = 0
    for prefix, key, root, inverted in checks:
        expected = reference(states[prefix], tables, True)[key]
        if inverted:
            expected = ~expected & ONES
        ok = value[root] == expected
        failures += not ok
        report.append('%-42s %-12s %s after the edits' % (prefix, key, 'matches' if ok else 'DIFFERS'))

    with open(args.edits, 'w') as handle:
        handle.write('\n'.join(edits) + '\n')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    print('%d edits for %d decoders' % (sum(1 for e in edits if not e.startswith('#')), len(prefixes)))
    if failures:
        raise SystemExit('rectify: %d size bits differ from the patched equations' % failures)


if __name__ == '__main__':
    main()
