#!/usr/bin/env python3
import json
import sys

source, apart_file, target = sys.argv[1], sys.argv[2], sys.argv[3]
apart = [line.strip() for line in open(apart_file) if line.strip()]
tracked = [line.strip() for line in open(sys.argv[4]) if line.strip()] if len(sys.argv) > 4 else []
design = json.load(open(source))
module = design['modules']['proof_top']
cells = module['cells']
nets = module['netnames']
clock = module['ports']['clk']['bits'][0]

used = [b for net in nets.values() for b in net['bits'] if isinstance(b, int)]
used += [b for cell in cells.values() for bits in cell['connections'].values() for b in bits if isinstance(b, int)]
next_bit = max(used) + 1


def fresh(width):
    global next_bit
    bits = list(range(next_bit, next_bit + width))
    next_bit += width
    return bits


def bit_names(prefix):
    found = {}
    for name, net in nets.items():
        if name.startswith(prefix):
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    found.setdefault(bit, []).append((name[len(prefix):], index))
    return found


def listed(path, names):
    return any(path == a or path.startswith(a + '[') or path.startswith(a + '.') for a in names)


gold_nets = {name[len('pair.gold.'):]: net['bits'] for name, net in nets.items() if name.startswith('pair.gold.')}
mutant_bits = bit_names('pair.mutant.')
registers = {name: cell for name, cell in cells.items() if cell['type'] in ('$dff', '$dffe')}
register_of = {b: name for name, cell in registers.items() for b in cell['connections']['Q']}

added = []
next_states = {}


def next_state(cell):
    pins = cell['connections']
    if cell['type'] == '$dff':
        return pins['D']
    if str(cell['parameters'].get('EN_POLARITY', '1')).lstrip('0') != '1':
        sys.exit('register with an active-low enable')
    bits = fresh(len(pins['Q']))
    added.append(('$mux', {'WIDTH': len(bits)}, {'A': pins['Q'], 'B': pins['D'], 'S': pins['EN'], 'Y': bits}, ''))
    return bits


# A register of the mutated copy that is not kept apart reads the design's
# register of the same name instead of its own, and an assertion requires both
# next states to agree. While the assertions hold, the merged model moves
# exactly as the two copies do, and the solver sees one copy of that logic.
# A tracked register is read the same way, but in place of the assertion a
# flag records that the two next states differed, and stays set until both
# copies load the same value again.
replace = {}
shared = 0
kept = 0
flags = []
dead = set()
for name, cell in list(registers.items()):
    q = cell['connections']['Q']
    owners = [mutant_bits.get(b) for b in q]
    if not all(owners):
        continue
    if any(listed(path, apart) for names in owners for path, _ in names):
        kept += 1
        continue
    paths = [max(names, key=lambda p: (p[0].count('.'), p[0])) for names in owners]
    gold_q = []
    for path, index in paths:
        bits = gold_nets.get(path)
        if bits is None or index >= len(bits) or bits[index] not in register_of:
            sys.exit('no register of the design for %s[%d]' % (path, index))
        gold_q.append(bits[index])
    gold_next = []
    for bit in gold_q:
        owner = register_of[bit]
        if owner not in next_states:
            next_states[owner] = next_state(cells[owner])
        gold_next.append(next_states[owner][cells[owner]['connections']['Q'].index(bit)])
    mutant_next = next_state(cell)
    width = len(q)
    if any(listed(path, tracked) for names in owners for path, _ in names):
        view = fresh(width)
        added.append(('$pos', {'A_SIGNED': 0, 'A_WIDTH': width, 'Y_WIDTH': width}, {'A': gold_q, 'Y': view}, ''))
        flags.append((paths[0][0], gold_next, mutant_next, view, cell))
        for bit, view_bit in zip(q, view):
            replace[bit] = view_bit
    else:
        same = fresh(1)
        added.append(('$eq', {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': width, 'B_WIDTH': width, 'Y_WIDTH': 1},
                      {'A': gold_next, 'B': mutant_next, 'Y': same}, ''))
        added.append(('$assert', {}, {'A': same, 'EN': ['1']}, 'register ' + paths[0][0]))
        for bit, gold_bit in zip(q, gold_q):
            replace[bit] = gold_bit
    cell['connections']['Q'] = fresh(width)
    dead.add(name)
    shared += 1

number = 0


def place(kind, pins, parameters, label=''):
    global number
    directions = {p: 'input' for p in pins}
    for p in ('Y', 'Q'):
        if p in pins:
            directions[p] = 'output'
    cells['shared_%d' % number] = {
        'hide_name': 1, 'type': kind,
        'parameters': {k: format(v, '032b') for k, v in parameters.items()},
        'attributes': {'src': label} if label else {},
        'port_directions': directions, 'connections': pins}
    number += 1


for kind, parameters, pins, label in added:
    place(kind, pins, parameters, label)

for cell in cells.values():
    for port, bits in cell['connections'].items():
        if cell.get('port_directions', {}).get(port) != 'output':
            cell['connections'][port] = [replace.get(b, b) for b in bits]
for net in nets.values():
    net['bits'] = [replace.get(b, b) for b in net['bits']]

print('%d registers of the mutated copy read the design\'s, %d of them tracked, %d kept apart'
      % (shared, len(flags), kept))
if not flags:
    json.dump(design, open(target, 'w'))
    sys.exit(0)


# Every net of the mutated copy, and of the checks that read it, that depends
# on a tracked register gets a flag, which is clear only where the net holds
# the value that the copy itself would hold. A multiplexer, an and or an or
# passes on only the flag of the input that decides its output, and any other
# cell the or of its input flags. Each check then also requires its inputs to
# be clear, so a tracked register cannot be read unseen while it differs.
def gate(kind, pins, parameters):
    out = fresh(1)
    pins = dict(pins, Y=out)
    place(kind, pins, parameters)
    return out[0]


def signal(bit):
    return [bit] if bit is not None else ['0']


def any_of(bits):
    bits = [b for b in dict.fromkeys(bits) if b is not None and b != '0']
    if not bits:
        return None
    if '1' in bits:
        return '1'
    if len(bits) == 1:
        return bits[0]
    return gate('$reduce_or', {'A': bits}, {'A_SIGNED': 0, 'A_WIDTH': len(bits), 'Y_WIDTH': 1})


def both(a, b):
    if a is None or b is None or a == '0' or b == '0':
        return None
    if a == '1':
        return b
    if b == '1':
        return a
    return gate('$and', {'A': [a], 'B': [b]}, {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1})


def inverse(a):
    if a is None or a == '0':
        return '1'
    if a == '1':
        return None
    return gate('$not', {'A': [a]}, {'A_SIGNED': 0, 'A_WIDTH': 1, 'Y_WIDTH': 1})


def choose(select, low, high):
    if low == high:
        return low
    if select in ('0', None):
        return low
    if select == '1':
        return high
    return gate('$mux', {'A': signal(low), 'B': signal(high), 'S': [select]}, {'WIDTH': 1})


def nonzero(bits):
    if all(b == '0' for b in bits):
        return None
    if any(b == '1' for b in bits):
        return '1'
    return any_of([b for b in bits if isinstance(b, int)])


def all_ones(bits):
    if any(b in ('0', 'x', 'z') for b in bits):
        return None
    bits = [b for b in bits if b != '1']
    if not bits:
        return '1'
    if len(bits) == 1:
        return bits[0]
    return gate('$reduce_and', {'A': bits}, {'A_SIGNED': 0, 'A_WIDTH': len(bits), 'Y_WIDTH': 1})


drivers = {}
readers = {}
for name, cell in cells.items():
    for port, bits in cell['connections'].items():
        output = cell.get('port_directions', {}).get(port) == 'output'
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if output:
                drivers[bit] = name
            else:
                readers.setdefault(bit, []).append(name)


def name_flag(name, flag):
    label = 'flag.' + name
    while label in nets:
        label += "'"
    nets[label] = {'hide_name': 0, 'bits': [flag], 'attributes': {}}


# A tracked register has one flag for each cell that drives its input, so that
# the words of a register array, which are loaded apart, are flagged apart.
groups = []
source = {}
for path, gold_next, mutant_next, view, cell in flags:
    by_driver = {}
    for index, bit in enumerate(cell['connections']['D']):
        by_driver.setdefault(drivers.get(bit) if isinstance(bit, int) else None, []).append(index)
    for indices in by_driver.values():
        flag = fresh(1)[0]
        groups.append((flag, cell, [gold_next[i] for i in indices], [mutant_next[i] for i in indices], indices))
        name_flag(path, flag)
        for i in indices:
            source[view[i]] = flag

# every register of the copy or of the checks that reads a flagged net is
# flagged in turn
cone = set()
own_flags = {}
work = list(source)
while work:
    bit = work.pop()
    for reader in readers.get(bit, []):
        if reader in cone or reader in dead:
            continue
        cone.add(reader)
        cell = cells[reader]
        if cell['type'] in ('$dff', '$dffe'):
            flag = fresh(1)[0]
            own_flags[reader] = flag
            name_flag(reader, flag)
            for q in cell['connections']['Q']:
                if isinstance(q, int):
                    source[q] = flag
                    work.append(q)
            continue
        if cell['type'] in ('$check', '$assert'):
            continue
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'output':
                work.extend(b for b in bits if isinstance(b, int))

flag_cache = {}


def flag_bit(bit):
    if not isinstance(bit, int):
        return None
    if bit in source:
        return source[bit]
    owner = drivers.get(bit)
    if owner is None or owner not in cone or cells[owner]['type'] in ('$dff', '$dffe'):
        return None
    return cell_flag(owner)


def port_flag(bits):
    return any_of([flag_bit(b) for b in bits])


def words(bits, width):
    return [bits[i:i + width] for i in range(0, len(bits), width)]


def rule(cell):
    kind = cell['type']
    pins = cell['connections']
    parameters = cell['parameters']
    if kind == '$mux':
        return any_of([port_flag(pins['S']), choose(pins['S'][0], port_flag(pins['A']), port_flag(pins['B']))])
    if kind == '$pmux':
        width = len(pins['A'])
        select = pins['S']
        picked = [both(select[i] if select[i] != '0' else None, port_flag(word))
                  for i, word in enumerate(words(pins['B'], width))]
        rest = both(inverse(nonzero(select)), port_flag(pins['A']))
        return any_of([port_flag(select), rest] + picked)
    if kind == '$bmux':
        width = int(parameters['WIDTH'], 2)
        entries = [port_flag(word) for word in words(pins['A'], width)]
        if all(e is None for e in entries):
            picked = None
        else:
            picked = fresh(1)[0]
            place('$bmux', {'A': [e if e is not None else '0' for e in entries], 'S': pins['S'], 'Y': [picked]},
                  {'WIDTH': 1, 'S_WIDTH': len(pins['S'])})
        return any_of([port_flag(pins['S']), picked])
    if kind in ('$and', '$logic_and', '$or', '$logic_or'):
        a, b = port_flag(pins['A']), port_flag(pins['B'])
        if kind == '$or' and not len(pins['A']) == len(pins['B']) == len(pins['Y']):
            return any_of([a, b])
        if kind in ('$and', '$logic_and'):
            a_open, b_open = nonzero(pins['A']), nonzero(pins['B'])
        elif kind == '$logic_or':
            a_open, b_open = inverse(nonzero(pins['A'])), inverse(nonzero(pins['B']))
        else:
            a_open, b_open = inverse(all_ones(pins['A'])), inverse(all_ones(pins['B']))
        return any_of([both(a, any_of([b, b_open])), both(b, any_of([a, a_open]))])
    inputs = [bits for port, bits in pins.items() if cell['port_directions'].get(port) == 'input']
    return any_of([port_flag(bits) for bits in inputs])


def cell_flag(name):
    if name in flag_cache:
        return flag_cache[name]
    # inputs first, without recursion
    stack = [name]
    while stack:
        top = stack[-1]
        if top in flag_cache:
            stack.pop()
            continue
        cell = cells[top]
        waiting = []
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'output':
                continue
            for bit in bits:
                if isinstance(bit, int) and bit not in source:
                    owner = drivers.get(bit)
                    if owner in cone and owner not in flag_cache and cells[owner]['type'] not in ('$dff', '$dffe'):
                        waiting.append(owner)
        if waiting:
            stack.extend(dict.fromkeys(waiting))
            continue
        flag_cache[top] = rule(cell)
        stack.pop()
    return flag_cache[name]


def hold(flag_q, register_flag):
    place('$dff', {'CLK': [clock], 'D': signal(register_flag), 'Q': [flag_q]}, {'CLK_POLARITY': 1, 'WIDTH': 1})


# registers of the copy and of the checks
for name, flag in own_flags.items():
    cell = cells[name]
    pins = cell['connections']
    if cell['type'] == '$dff':
        hold(flag, port_flag(pins['D']))
    else:
        hold(flag, any_of([port_flag(pins['EN']), choose(pins['EN'][0], flag, port_flag(pins['D']))]))

# tracked registers
for flag, cell, gold_next, mutant_next, indices in groups:
    pins = cell['connections']
    differ = gate('$ne', {'A': gold_next, 'B': mutant_next},
                  {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': len(indices), 'B_WIDTH': len(indices), 'Y_WIDTH': 1})
    loaded = port_flag([pins['D'][i] for i in indices])
    if cell['type'] == '$dffe':
        loaded = any_of([port_flag(pins['EN']), choose(pins['EN'][0], flag, loaded)])
    hold(flag, any_of([differ, loaded]))

# every check holds only on clean inputs
for name in sorted(cone):
    cell = cells[name]
    if cell['type'] not in ('$check', '$assert'):
        continue
    if cell['type'] == '$check' and cell['parameters'].get('FLAVOR') != 'assert':
        sys.exit('%s reads a flagged net and is not an assertion' % name)
    pins = cell['connections']
    condition, enable = port_flag(pins['A']), port_flag(pins['EN'])
    clean = inverse(any_of([condition, enable]))
    pins['A'] = signal(both(pins['A'][0], clean))
    pins['EN'] = signal(any_of([pins['EN'][0], enable]))

print('%d cells and %d registers of the copy and its checks read tracked registers' % (len(cone) - len(own_flags), len(own_flags)))
json.dump(design, open(target, 'w'))
