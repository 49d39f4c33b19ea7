import argparse
import json
import os
import re
import subprocess
import sys

CUT_GOLD = re.compile(r'^(register_\d+)\.bit\[(\d+)\]\.cut\.([QD])$')
CUT_GATE = re.compile(r'^(.*)\.cut\.([QD])$')
FLOP_SUFFIX = re.compile(r'\$_[A-Z0-9_]+_$')
CLONE_SUFFIX = re.compile(r'_clone\d+$')
RANGE = re.compile(r'^(.*)\[(\d+):(\d+)\]$')
KINDS = ('output', 'register', 'merged', 'recoded', 'constant', 'limit')


def fail(message):
    print(f'rtl_miter: {message}', file=sys.stderr)
    sys.exit(2)


def expand(name):
    match = RANGE.match(name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high >= low else -1
    return [f'{base}[{index}]' for index in range(low, high + step, step)]


def port(name):
    return '\\' + name + ' '


def bit_names(module):
    names = {}
    for name, net in module['netnames'].items():
        if net.get('hide_name'):
            continue
        bits = net['bits']
        offset = net.get('offset', 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + len(bits) - 1 - position if net.get('upto') else offset + position
            names.setdefault(bit, []).append(f'{name}[{index}]')
            if len(bits) == 1:
                names[bit].append(name)
    return names


def load_ports(path, module_name):
    module = json.load(open(path))['modules'][module_name]
    return {name: (entry['direction'], len(entry['bits'])) for name, entry in module['ports'].items()}


def aiger_outputs(path):
    with open(path, 'rb') as aiger:
        header = aiger.readline().split()
        if not header or header[0] != b'aig':
            fail(f'{path} is no binary AIGER file')
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            aiger.readline()
        return [int(aiger.readline()) for _ in range(outputs)]


# PAIRING RULES
# A rule line may end in "-- note", which the summary repeats.
def read_rules(path):
    rules = {'hold': {}, 'clock': [], 'skip': [], 'pair': [], 'merge': [], 'constant': [], 'onehot': [], 'limit': []}
    notes = []
    for number, line in enumerate(open(path), 1):
        text, _, note = line.split('#', 1)[0].partition(' -- ')
        words = text.split()
        if not words:
            continue
        kind, arguments = words[0], words[1:]
        where = f'{os.path.basename(path)}:{number}'
        if note.strip():
            notes.append((kind, ' '.join(arguments), note.strip()))
        if kind == 'hold' and len(arguments) == 2:
            rules['hold'][arguments[0]] = arguments[1]
        elif kind in ('clock', 'skip') and len(arguments) == 1:
            rules[kind].append(arguments[0])
        elif kind in ('pair', 'merge') and len(arguments) == 2:
            rtl, netlist = expand(arguments[0]), expand(arguments[1])
            if len(rtl) != len(netlist):
                fail(f'{where}: ranges of different widths')
            rules[kind].extend(zip(rtl, netlist, [where] * len(rtl)))
        elif kind == 'constant' and len(arguments) >= 2 and arguments[-1] in ('0', '1'):
            for name in arguments[:-1]:
                rules['constant'].extend((bit, arguments[-1], where) for bit in expand(name))
        elif kind == 'limit' and len(arguments) == 2:
            rules['limit'].append((arguments[0], int(arguments[1]), where))
        elif kind == 'onehot' and len(arguments) >= 2:
            codes = []
            for entry in arguments[1:]:
                code, _, netlist = entry.partition('=')
                codes.append((int(code), netlist))
            rules['onehot'].append((arguments[0], codes, where))
        else:
            fail(f'{where}: cannot read "{line.strip()}"')
    rules['notes'] = notes
    return rules


class Miter:
    def __init__(self):
        self.free = 0
        self.points = []
        self.lines = []

    def take(self):
        self.free += 1
        return f'free[{self.free - 1}]'

    def point(self, kind, name, expression):
        self.points.append((kind, name))
        self.lines.append(f'  assign point[{len(self.points) - 1}] = valid & ({expression});')


# MITER
# Every RTL register bit gets a state variable, which its netlist partners
# share; merged, constant and recoded registers take theirs from the rules.
# A point is the difference of two next states, or of two outputs, under the
# assumptions of the rules.
def build(arguments):
    rules = read_rules(arguments.rules)
    rtl = json.load(open(arguments.rtl))['modules'][arguments.top]
    gold_ports = load_ports(arguments.gold, 'gold')
    gate_ports = load_ports(arguments.gate, 'gate')

    # RTL REGISTERS
    aliases = bit_names(rtl)
    register_bit = {}
    for cell_name, cell in rtl['cells'].items():
        if cell['type'] != '$dff':
            continue
        for index, bit in enumerate(cell['connections']['Q']):
            register_bit[(cell_name, index)] = bit
    by_name = {}
    for key, bit in register_bit.items():
        for name in aliases.get(bit, []):
            by_name[name] = key
    register_name = {key: sorted(aliases.get(bit, [f'{key[0]}[{key[1]}]']))[0] for key, bit in register_bit.items()}

    gold_cut = {}
    gold_primary = {}
    for name, (direction, width) in gold_ports.items():
        match = CUT_GOLD.match(name)
        if match:
            gold_cut.setdefault((match.group(1), int(match.group(2))), {})[match.group(3)] = name
        else:
            gold_primary[name] = (direction, width)
    if set(gold_cut) != set(register_bit):
        fail('the cut RTL does not hold the registers that were read')

    # NETLIST REGISTERS
    gate_cut = {}
    gate_primary = {}
    for name, (direction, width) in gate_ports.items():
        match = CUT_GATE.match(name)
        if match:
            gate_cut.setdefault(match.group(1), {})[match.group(2)] = name
        else:
            gate_primary[name] = (direction, width)
    if gold_primary != gate_primary:
        differ = sorted(set(gold_primary.items()) ^ set(gate_primary.items()))
        fail(f'ports differ between RTL and netlist: {differ}')
    gate_base = {}
    for instance in gate_cut:
        gate_base.setdefault(FLOP_SUFFIX.sub('', CLONE_SUFFIX.sub('', instance)), []).append(instance)

    def rtl_key(name, where):
        if name not in by_name:
            fail(f'{where}: {name} is no register of the RTL')
        return by_name[name]

    def gate_instances(name, where):
        if name not in gate_base:
            fail(f'{where}: {name} is no register of the netlist')
        return gate_base[name]

    gold_order = sorted(register_bit)
    gold_index = {key: index for index, key in enumerate(gold_order)}
    gate_order = sorted(gate_cut)
    gate_index = {instance: index for index, instance in enumerate(gate_order)}

    def vector(items):
        return '{' + ', '.join(reversed(items)) + '}'

    miter = Miter()
    gold_q = {}
    gate_q = {}
    paired = {}
    claimed = set()
    reserved = set()
    assumptions = []

    # PAIRS
    for rtl_name, netlist_name, where in rules['pair']:
        key = rtl_key(rtl_name, where)
        for instance in gate_instances(netlist_name, where):
            paired.setdefault(key, []).append(instance)
            claimed.add(instance)

    # RECODED STATE MACHINES
    recoded = []
    for register, codes, where in rules['onehot']:
        keys = []
        while f'{register}[{len(keys)}]' in by_name:
            keys.append(by_name[f'{register}[{len(keys)}]'])
        if not keys:
            fail(f'{where}: {register} is no register of the RTL')
        width = len(keys)
        state = [miter.take() for _ in keys]
        for key, variable in zip(keys, state):
            if key in paired:
                fail(f'{where}: {register} is also paired')
            gold_q[key] = variable
            reserved.add(key)
        state_vector = vector(state)
        next_vector = vector([f'gold_next[{gold_index[key]}]' for key in keys])
        for code, netlist_name in codes:
            for instance in gate_instances(netlist_name, where):
                if instance in claimed:
                    fail(f'{where}: {netlist_name} is already paired')
                claimed.add(instance)
                gate_q[instance] = f"({state_vector} == {width}'d{code})"
                recoded.append((register, code, instance, next_vector, width))
        if len(codes) < 2 ** width:
            used = ' | '.join(f"({state_vector} == {width}'d{code})" for code, _ in codes)
            following = ' | '.join(f"({next_vector} == {width}'d{code})" for code, _ in codes)
            assumptions.append(('recoded', f'{register} stays in its codes', used, following))

    # NAMES
    for base, instances in gate_base.items():
        if base in by_name and by_name[base] not in reserved:
            for instance in instances:
                if instance not in claimed:
                    paired.setdefault(by_name[base], []).append(instance)
                    claimed.add(instance)

    # STATE
    for key, instances in paired.items():
        variable = miter.take()
        gold_q[key] = variable
        for instance in instances:
            gate_q[instance] = variable

    merged = []
    for rtl_name, netlist_name, where in rules['merge']:
        key = rtl_key(rtl_name, where)
        if key in gold_q:
            fail(f'{where}: {rtl_name} is already paired')
        instances = gate_instances(netlist_name, where)
        if instances[0] not in gate_q:
            fail(f'{where}: {netlist_name} has no RTL partner to merge with')
        gold_q[key] = gate_q[instances[0]]
        merged.append((key, rtl_name, instances))

    constants = []
    for rtl_name, value, where in rules['constant']:
        key = rtl_key(rtl_name, where)
        if key in gold_q:
            fail(f'{where}: {rtl_name} has a partner and cannot be held constant')
        gold_q[key] = f"1'b{value}"
        constants.append((key, rtl_name, value))

    for register, limit, where in rules['limit']:
        keys = []
        while f'{register}[{len(keys)}]' in by_name:
            keys.append(by_name[f'{register}[{len(keys)}]'])
        if not keys or any(key not in gold_q for key in keys):
            fail(f'{where}: {register} is no paired register of the RTL')
        width = len(keys)
        state_vector = vector([gold_q[key] for key in keys])
        next_vector = vector([f'gold_next[{gold_index[key]}]' for key in keys])
        assumptions.append(('limit', f'{register} stays at most {limit}',
                            f"({state_vector} <= {width}'d{limit})", f"({next_vector} <= {width}'d{limit})"))

    # Registers without a partner take free state: a proof that holds for
    # any value of theirs does not depend on them.
    rtl_only = sorted(key for key in register_bit if key not in gold_q)
    for key in rtl_only:
        gold_q[key] = miter.take()
    gate_only = sorted(instance for instance in gate_cut if instance not in gate_q)
    for instance in gate_only:
        gate_q[instance] = miter.take()

    # PORTS
    primary_inputs = {}
    for name, (direction, width) in sorted(gold_primary.items()):
        if direction != 'input':
            continue
        if name in rules['clock']:
            primary_inputs[name] = f"{width}'b" + '1' * width
        elif name in rules['hold']:
            primary_inputs[name] = f"{width}'d{rules['hold'][name]}"
        else:
            primary_inputs[name] = vector([miter.take() for _ in range(width)])
    for name in list(rules['clock']) + list(rules['hold']) + list(rules['skip']):
        if name not in gold_primary:
            fail(f'{name} is no port of {arguments.top}')

    # POINTS
    outputs = [(name, width) for name, (direction, width) in sorted(gold_primary.items())
               if direction == 'output' and name not in rules['skip']]
    for name, width in outputs:
        for index in range(width):
            miter.point('output', f'{name}[{index}]' if width > 1 else name,
                        f'gold_{name}[{index}] ^ gate_{name}[{index}]')
    for key, instances in sorted(paired.items(), key=lambda item: register_name[item[0]]):
        for instance in instances:
            miter.point('register', instance, f'gold_next[{gold_index[key]}] ^ gate_next[{gate_index[instance]}]')
    for key, rtl_name, instances in merged:
        for instance in instances:
            miter.point('merged', f'{rtl_name} into {instance}',
                        f'gold_next[{gold_index[key]}] ^ gate_next[{gate_index[instance]}]')
    for register, code, instance, next_vector, width in recoded:
        miter.point('recoded', f'{instance} as {register} == {code}',
                    f"gate_next[{gate_index[instance]}] ^ ({next_vector} == {width}'d{code})")
    for kind, label, _, following in assumptions:
        miter.point(kind, label, f'~({following})')
    for key, rtl_name, value in constants:
        miter.point('constant', rtl_name, f"gold_next[{gold_index[key]}] ^ 1'b{value}")

    # VERILOG
    text = ['module miter (',
            f'  input [{miter.free - 1}:0] free,',
            f'  output [{len(miter.points) - 1}:0] point,',
            '  output assumed',
            ');',
            '  wire valid;',
            f'  wire [{len(gold_order) - 1}:0] gold_next;',
            f'  wire [{len(gate_order) - 1}:0] gate_next;']
    for name, width in outputs:
        text.append(f'  wire [{width - 1}:0] gold_{name}, gate_{name};')
    for side, order, cut, state, index_of in (('gold', gold_order, gold_cut, gold_q, gold_index),
                                             ('gate', gate_order, gate_cut, gate_q, gate_index)):
        connections = [f'.{port(name)}({expression})' for name, expression in primary_inputs.items()]
        connections += [f'.{port(name)}({side}_{name})' for name, _ in outputs]
        for item in order:
            connections.append(f'.{port(cut[item]["Q"])}({state[item]})')
            connections.append(f'.{port(cut[item]["D"])}({side}_next[{index_of[item]}])')
        text.append(f'  {side} {side}_design (')
        text.append(',\n'.join('    ' + connection for connection in connections))
        text.append('  );')
    terms = [f'({used})' for _, _, used, _ in assumptions] or ["1'b1"]
    text.append('  assign valid = ' + ' & '.join(terms) + ';')
    text.append('  assign assumed = valid;')
    text.extend(miter.lines)
    text.append('endmodule')
    with open(arguments.miter, 'w') as out:
        out.write('\n'.join(text) + '\n')

    with open(arguments.points, 'w') as out:
        for index, (kind, name) in enumerate(miter.points):
            out.write(f'{index}\t{kind}\t{name}\n')
    with open(arguments.unpaired, 'w') as out:
        for key in rtl_only:
            out.write(f'rtl\t{register_name[key]}\n')
        for instance in gate_only:
            out.write(f'netlist\t{instance}\n')
    with open(arguments.assumed, 'w') as out:
        json.dump({'merged': [[rtl_name, instances[0]] for _, rtl_name, instances in merged],
                   'constant': [[rtl_name, value] for _, rtl_name, value in constants],
                   'recoded': sorted({register for register, *_ in recoded}),
                   'limit': [label for kind, label, _, _ in assumptions if kind == 'limit'],
                   'notes': rules['notes'],
                   'held': {name: value for name, value in rules['hold'].items()},
                   'clock': rules['clock'],
                   'skipped': rules['skip'],
                   'rtl_only': len(rtl_only),
                   'gate_only': len(gate_only)}, out)


# PROOF
# SAT sweeping proves most points at once; each point it leaves is solved on
# its own cone, with a conflict limit, so that it ends as differing or
# undecided.
def run_abc(abc, command, seconds, log):
    try:
        result = subprocess.run([abc] + command, capture_output=True, text=True, timeout=seconds,
                                env=dict(os.environ, TMPDIR='/tmp'))
    except subprocess.TimeoutExpired:
        return None
    with open(log, 'a') as out:
        out.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f'{abc} failed, see {log}')
    return result.stdout


def prove(arguments):
    work = arguments.work
    points = [line.rstrip('\n').split('\t') for line in open(os.path.join(work, 'points.tsv'))]
    assumed = json.load(open(os.path.join(work, 'assumed.json')))
    log = os.path.join(work, 'logs', 'abc.log')

    # OUTPUT ORDER
    # The map leaves out outputs that Yosys found constant, so it only
    # confirms the order of the ports: every point, then the assumptions.
    order = {('point', index): index for index in range(len(points))}
    order[('assumed', 0)] = len(points)
    for line in open(os.path.join(work, 'miter.map')):
        words = line.split()
        if words[0] == 'output' and order.get((words[3], int(words[2]))) != int(words[1]):
            fail(f'the miter map puts {words[3]}[{words[2]}] at output {words[1]}')

    miter = os.path.join(work, 'miter.aig')
    swept = os.path.join(work, 'swept.aig')
    if run_abc(arguments.abc, ['-c', f'&r {miter}; &fraig; &w {swept}'], arguments.seconds, log) is None:
        fail(f'SAT sweeping timed out after {arguments.seconds} s')
    literals = aiger_outputs(swept)
    if len(literals) != len(order):
        fail(f'{swept} has {len(literals)} outputs for {len(order)} ports')

    status = {}
    open_points = []
    for index in range(len(points)):
        literal = literals[order[('point', index)]]
        if literal == 0:
            status[index] = 'proved'
        else:
            open_points.append(index)
    queries = [(index, order[('point', index)]) for index in open_points]
    queries.append(('assumed', order[('assumed', 0)]))
    script = os.path.join(work, 'open.abc')
    with open(script, 'w') as out:
        for _, output in queries:
            out.write(f'read_aiger {swept}; cone -O {output}; dsat -C {arguments.conflicts}\n')
    answer = run_abc(arguments.abc, ['-f', script], arguments.seconds, log)
    answers = re.findall(r'^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)', answer or '', re.M)
    if answer is None or len(answers) != len(queries):
        answers += ['UNDECIDED'] * (len(queries) - len(answers))
    for (index, _), result in zip(queries, answers):
        verdict = {'UNSATISFIABLE': 'proved', 'SATISFIABLE': 'differs'}.get(result, 'undecided')
        status[index] = verdict
    assumptions_hold = status.pop('assumed') == 'differs'

    # SUMMARY
    with open(os.path.join(work, 'status.tsv'), 'w') as out:
        for index, kind, name in points:
            out.write(f'{status[int(index)]}\t{kind}\t{name}\n')
    counts = {kind: {'proved': 0, 'differs': 0, 'undecided': 0} for kind in KINDS}
    for index, kind, _ in points:
        counts[kind][status[int(index)]] += 1
    total = {verdict: sum(count[verdict] for count in counts.values()) for verdict in ('proved', 'differs', 'undecided')}

    print(f'rtl_miter: {arguments.top}, RTL against {arguments.netlist}')
    print(f'  {"points":<10} {"proved":>8} {"differing":>10} {"undecided":>10}')
    for kind in KINDS:
        count = counts[kind]
        if sum(count.values()):
            print(f'  {kind:<10} {count["proved"]:>8} {count["differs"]:>10} {count["undecided"]:>10}')
    print(f'  {"all":<10} {total["proved"]:>8} {total["differs"]:>10} {total["undecided"]:>10}')

    for verdict, title in (('differs', 'differing'), ('undecided', 'undecided')):
        names = [name for index, _, name in points if status[int(index)] == verdict]
        if names:
            print(f'  {title} points:')
            for name in names[:arguments.shown]:
                print(f'    {name}')
            if len(names) > arguments.shown:
                print(f'    and {len(names) - arguments.shown} more')

    print('  assumed:')
    held = ', '.join(f'{name} = {value}' for name, value in assumed['held'].items())
    print(f'    ports: {", ".join(assumed["clock"])} as load enable, {held}; not compared: {", ".join(assumed["skipped"])}')
    for rtl_name, netlist_name in assumed['merged']:
        print(f'    merged: RTL {rtl_name} equals netlist {netlist_name}')
    by_value = {}
    for rtl_name, value in assumed['constant']:
        by_value.setdefault(value, []).append(rtl_name)
    for value, names in sorted(by_value.items()):
        print(f'    constant {value}: {len(names)} RTL registers synthesis removed, each proved to keep it')
    for kind, names, note in assumed['notes']:
        print(f'    {kind} {names}: {note}')
    print(f'    recoded: {len(assumed["recoded"])} one-hot state machines; limits: {"; ".join(assumed["limit"]) or "none"}')
    print(f'    unpaired: {assumed["rtl_only"]} RTL and {assumed["gate_only"]} netlist registers, left free')
    if not assumptions_hold:
        print('  the assumptions admit no state: nothing is proved')

    passed = assumptions_hold and total['differs'] == 0 and total['undecided'] == 0
    print(f'rtl_miter: {"PASS" if passed else "FAIL"}, {total["proved"]} proved, {total["differs"]} differing, '
          f'{total["undecided"]} undecided')
    return 0 if passed else 1


# MUTANT
# Swaps the AND2 or OR2 that drives the D pin of the named register for the
# other function, for the check's own failing run.
def mutate(arguments):
    text = open(arguments.netlist).read()
    flop = re.search(r'\n\s+(\w+) \\' + re.escape(arguments.register) + r'\$_\w+\s*\(([^;]*)\);', text)
    if not flop:
        fail(f'no register {arguments.register} in {arguments.netlist}')
    data = re.search(r'\.D\(([^)]*?)\s*\)', flop.group(2))
    driver = re.search(r'\n\s+((?:AND|OR)2x\d+_ASAP7_75t_\w+) (\S+) \([^;]*\.Y\(' + re.escape(data.group(1)) + r'\s*\)\s*\);', text)
    if not driver:
        fail(f'the D pin of {arguments.register} is not driven by an AND2 or OR2')
    cell, instance = driver.group(1), driver.group(2)
    swapped = cell.replace('AND2', 'OR2') if cell.startswith('AND2') else cell.replace('OR2', 'AND2')
    start = driver.start(1)
    text = text[:start] + swapped + text[start + len(cell):]
    open(arguments.out, 'w').write(text)
    print(f'rtl_miter: mutant swaps {instance} from {cell} to {swapped}, in the D cone of {arguments.register}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest='step', required=True)
    step = steps.add_parser('build')
    for option in ('--rules', '--rtl', '--gold', '--gate', '--top', '--miter', '--points', '--unpaired', '--assumed'):
        step.add_argument(option, required=True)
    step = steps.add_parser('prove')
    step.add_argument('--work', required=True)
    step.add_argument('--top', required=True)
    step.add_argument('--netlist', required=True)
    step.add_argument('--abc', default='yosys-abc')
    step.add_argument('--seconds', type=int, default=3600)
    step.add_argument('--conflicts', type=int, default=1000000)
    step.add_argument('--shown', type=int, default=20)
    step = steps.add_parser('mutate')
    step.add_argument('--netlist', required=True)
    step.add_argument('--register', required=True)
    step.add_argument('--out', required=True)
    arguments = parser.parse_args()
    if arguments.step == 'build':
        build(arguments)
        return 0
    if arguments.step == 'prove':
        return prove(arguments)
    return mutate(arguments)


if __name__ == '__main__':
    sys.exit(main())
