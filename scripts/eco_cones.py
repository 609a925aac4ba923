#!/usr/bin/env python3
"""Find the endpoints that a functional change alters and write their new fan-in cones as database edits."""
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

WORDS = 8
MASK = (1 << 64) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_at(text, match.end() - 1)
            sequential = bool(re.search(r'\b(ff|latch|clock_gating_integrated_cell|statetable)\b', body)) \
                or 'is_macro_cell' in body or 'pad_cell' in body
            pins = {}
            for bus in re.finditer(r'\bbus\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                bus_body = block_at(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else 'input', None)
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w]+)"?\s*\)\s*\{', body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def block_at(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[open_index + 1:index]
    raise ValueError('unbalanced Liberty group')


def compile_function(expression, pins):
    """Turn a Liberty function into a Python expression on 64-bit words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|^*+()']", expression)
    output = []
    previous = None
    for token in tokens:
        operand_start = token not in ('&', '|', '^', '*', '+', ')', "'")
        if previous is not None and operand_start and previous not in ('&', '|', '^', '*', '+', '(', '!'):
            output.append('&')
        if token == '!':
            output.append('~')
        elif token in ('*', '&'):
            output.append('&')
        elif token in ('+', '|'):
            output.append('|')
        elif token == '^':
            output.append('^')
        elif token in ('(', ')'):
            output.append(token)
        elif token == "'":
            raise ValueError('postfix inversion is not handled: ' + expression)
        elif token == '1':
            output.append('MASK')
        elif token == '0':
            output.append('0')
        else:
            if token not in pins:
                raise ValueError('unknown pin %s in %s' % (token, expression))
            output.append('v[%r]' % token)
        previous = token
    return compile('(' + ' '.join(output) + ') & MASK', expression, 'eval')


# NETLIST
def read_netlist(path):
    text = open(path).read()
    module = re.search(r'\bmodule\s+(\w+)\s*\((.*?)\);', text, re.S)
    body = text[module.end():text.index('endmodule', module.end())]
    ports = {}
    buses = {}
    for direction, width, names in re.findall(r'\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in [item.strip() for item in names.split(',')]:
            if width:
                high, low = [int(value) for value in width[1:-1].split(':')]
                if min(high, low) != 0:
                    raise ValueError('%s: bus %s does not start at bit 0' % (path, name))
                buses[name] = max(high, low) + 1
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)', connections):
            net = net.strip()
            if net.startswith('{'):
                bits = [unescape(item.strip()) for item in net[1:-1].split(',')]
                for index, bit in enumerate(bits):
                    pins['%s[%d]' % (pin, len(bits) - 1 - index)] = bit
            elif net in buses:
                for bit in range(buses[net]):
                    pins['%s[%d]' % (pin, bit)] = '%s[%d]' % (net, bit)
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (master, pins)
    if re.search(r'^\s*assign\b', body, re.M):
        raise ValueError('%s: assign statements are not handled' % path)
    return ports, instances


def unescape(name):
    return name[1:].strip() if name.startswith('\\') else name


def pin_direction(cell, pin):
    entry = cell['pins'].get(pin) or cell['pins'].get(pin.split('[')[0])
    if entry is None:
        raise ValueError('pin %s not in its Liberty' % pin)
    return entry[0]


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = sorted({master for master, _ in self.instances.values() if master not in cells})
        if unknown:
            sys.exit('%s: no Liberty for %s' % (path, ', '.join(unknown)))
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = pin_direction(cell, pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('', port)

    def combinational(self, name):
        master = self.instances[name][0]
        cell = self.cells.get(master)
        return cell is not None and not cell['sequential'] \
            and all(function is not None for direction, function in cell['pins'].values() if direction == 'output')

    def undriven(self):
        return sorted(net for net in self.loads if net not in self.driver)

    def leaf_key(self, net):
        instance, pin = self.driver[net]
        return ('port', pin) if instance == '' else ('pin', instance, pin)

    def values(self, words=WORDS, bits=64):
        """Random words on every leaf, named alike in both designs, evaluated through the gates."""
        mask = (1 << bits) - 1
        value = {}
        functions = {}
        order = []
        visiting = set()

        def evaluate(net):
            if net in value:
                return value[net]
            if net not in self.driver:
                value[net] = [0] * words
                return value[net]
            instance, pin = self.driver[net]
            if instance == '' or not self.combinational(instance):
                value[net] = leaf_words(self.leaf_key(net), words, bits)
                return value[net]
            if net in visiting:
                raise ValueError('combinational loop at ' + net)
            visiting.add(net)
            master, pins = self.instances[instance]
            cell = self.cells[master]
            inputs = {name: evaluate(pins[name]) if name in pins else [0] * words
                      for name, (direction, _) in cell['pins'].items() if direction != 'output'}
            key = (master, pin)
            if key not in functions:
                functions[key] = compile_function(cell['pins'][pin][1], cell['pins'])
            result = []
            for word in range(words):
                v = {name: inputs[name][word] for name in inputs}
                result.append(eval(functions[key], {'MASK': mask, 'v': v}))
            visiting.discard(net)
            value[net] = result
            order.append(net)
            return result

        sys.setrecursionlimit(100000)
        for net in list(self.driver):
            evaluate(net)
        return value

    def endpoints(self):
        """Every input of a register, clock gate, pad or partition, and every output port, with its net."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if self.combinational(name):
                continue
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if pin_direction(cell, pin) != 'output':
                    points[('pin', name, pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[('port', port)] = port
        return points


def leaf_words(key, words=WORDS, bits=64):
    seed = hashlib.sha256(repr(key).encode()).digest()
    result = []
    for word in range(words):
        digest = b''
        for block in range((bits + 255) // 256):
            digest += hashlib.sha256(seed + bytes([word]) + block.to_bytes(2, 'little')).digest() if bits > 64 \
                else hashlib.sha256(seed + bytes([word])).digest()
        result.append(int.from_bytes(digest[:bits // 8], 'little'))
    return result


# DIFFERENCES
# The kit's flops have no enable or synchronous clear pin, so a difference in
# either lies in the logic ahead of D.
POINT_PINS = {'data': 'D', 'enable': 'D', 'clear': 'D'}


def proved_differences(path, complete_by_simulation=False):
    """Register inputs that the equivalence checker found to differ, as endpoint keys, and how many it found."""
    report = json.load(open(path))
    points = []
    comparison = report.get('comparison') or {}
    if comparison.get('differences_truncated'):
        sys.exit('%s: the list of differences is truncated' % path)
    for difference in comparison.get('differences') or []:
        points.append(difference.get('candidate') or difference.get('point'))
    diagnosis = report.get('diagnosis') or {}
    if report['exit_code'] not in (0, 1, 2):
        sys.exit('%s: the comparison did not run (exit %s)' % (path, report['exit_code']))
    if report['exit_code'] != 0 and not diagnosis and not points:
        sys.exit('%s: no difference and no diagnosis behind verdict %s' % (path, report['verdict']))
    if diagnosis.get('undecided'):
        sys.exit('%s: %d points were left undecided' % (path, diagnosis['undecided']))
    failing_points = diagnosis.get('failing') or []
    if diagnosis.get('failing_found', 0) > len(failing_points) and not complete_by_simulation:
        sys.exit('%s: the checker found %d failing points and reported %d' %
                 (path, diagnosis['failing_found'], len(failing_points)))
    for failing in failing_points:
        points.append(failing['candidate'])
    keys = set()
    for point in points:
        if point is None or ':' not in point:
            sys.exit('%s: a point that this script cannot read: %r' % (path, point))
        name, kind = point.rsplit(':', 1)
        if kind not in POINT_PINS:
            sys.exit('%s: a point of kind %s that this script does not map: %s' % (path, kind, point))
        keys.add(('pin', name, POINT_PINS[kind]))
    return keys, diagnosis.get('failing_found', 0), len(failing_points)


# PROOF OF EQUAL ENDPOINTS
# Registers, macros, pads and ports of both netlists are paired by name, and
# every endpoint that both netlists have and that no random pattern tells
# apart is compared over its combinational cone, with the paired outputs as
# free inputs. Cones that are the same gate for gate (buffers and double
# inversions taken out) are equal; the rest go to the SMT solver z3, one
# query each, and only unsat (equal) or sat (differs) is accepted. The result
# depends on the two netlists alone, not on a run.
PROOF_TIMEOUT_MS = 120000


def truth_table(cell, pin, functions):
    """The output's truth table over the cell's input pins in name order, as an integer."""
    inputs = sorted(name for name, (direction, _) in cell['pins'].items() if direction != 'output')
    if len(inputs) > 6:
        raise ValueError('a cell with more than six inputs')
    key = (id(cell), pin)
    if key not in functions:
        functions[key] = compile_function(cell['pins'][pin][1], cell['pins'])
    size = 1 << len(inputs)
    v = {}
    for index, name in enumerate(inputs):
        v[name] = sum(1 << row for row in range(size) if (row >> index) & 1)
    return inputs, eval(functions[key], {'MASK': (1 << size) - 1, 'v': v}) & ((1 << size) - 1)


class Nodes:
    """Both designs' cones as one shared graph of hashed nodes: a leaf by its name, or a truth table on nodes."""

    def __init__(self):
        self.index = {}
        self.nodes = []
        self.false = self.make(('const', 0))
        self.true = self.make(('const', 1))

    def make(self, key):
        if key not in self.index:
            self.index[key] = len(self.nodes)
            self.nodes.append(key)
        return self.index[key]

    def gate(self, table, children):
        # Constant inputs are folded and inputs that the table ignores dropped, so that a buffer is its input.
        children = list(children)
        index = 0
        while index < len(children):
            child = children[index]
            width = len(children)
            low = high = 0
            for row in range(1 << (width - 1)):
                below = row & ((1 << index) - 1)
                above = (row >> index) << (index + 1)
                low |= ((table >> (above | below)) & 1) << row
                high |= ((table >> (above | below | (1 << index))) & 1) << row
            if child in (self.false, self.true) or low == high:
                table = high if child == self.true else low
                children.pop(index)
            else:
                index += 1
        if not children:
            return self.true if table & 1 else self.false
        if len(children) == 1 and table == 2:
            return children[0]
        if len(children) == 1 and table == 1:
            inner = self.nodes[children[0]]
            if inner[0] == 'gate' and inner[1] == 1 and len(inner[2]) == 1:
                return inner[2][0]
        return self.make(('gate', table, tuple(children)))


def hash_design(design, nodes):
    """The node of every net of a design, with leaves named as the random patterns name them."""
    functions = {}
    tables = {}
    node_of = {}
    sys.setrecursionlimit(100000)

    def visit(net):
        if net in node_of:
            return node_of[net]
        if net not in design.driver:
            node_of[net] = nodes.false
            return nodes.false
        instance, pin = design.driver[net]
        if instance == '' or not design.combinational(instance):
            node_of[net] = nodes.make(('leaf', design.leaf_key(net)))
            return node_of[net]
        master, pins = design.instances[instance]
        if (master, pin) not in tables:
            tables[(master, pin)] = truth_table(design.cells[master], pin, functions)
        inputs, table = tables[(master, pin)]
        node_of[net] = None
        children = [visit(pins[name]) if name in pins else nodes.false for name in inputs]
        if None in children:
            raise ValueError('combinational loop at ' + net)
        node_of[net] = nodes.gate(table, children)
        return node_of[net]

    for net in list(design.driver):
        visit(net)
    return node_of


def smt_table(table, children):
    if not children:
        return 'true' if table & 1 else 'false'
    half = 1 << (len(children) - 1)
    low = table & ((1 << half) - 1)
    high = table >> half
    rest = children[:-1]
    if low == high:
        return smt_table(low, rest)
    return '(ite n%d %s %s)' % (children[-1], smt_table(high, rest), smt_table(low, rest))


def proved_by_solver(nodes, queries, solver):
    """Run the queries (pairs of nodes) in one solver session; True where the two nodes can differ."""
    needed = set()
    stack = [node for pair in queries for node in pair]
    while stack:
        node = stack.pop()
        if node in needed:
            continue
        needed.add(node)
        if nodes.nodes[node][0] == 'gate':
            stack.extend(nodes.nodes[node][2])
    lines = ['(set-option :timeout %d)' % PROOF_TIMEOUT_MS]
    for node in sorted(needed):
        kind = nodes.nodes[node]
        if kind[0] == 'leaf':
            lines.append('(declare-const n%d Bool)' % node)
        elif kind[0] == 'const':
            lines.append('(define-fun n%d () Bool %s)' % (node, 'true' if kind[1] else 'false'))
        else:
            lines.append('(define-fun n%d () Bool %s)' % (node, smt_table(kind[1], list(kind[2]))))
    for first, second in queries:
        lines.append('(push 1)\n(assert (distinct n%d n%d))\n(check-sat)\n(pop 1)' % (first, second))
    with tempfile.NamedTemporaryFile('w', suffix='.smt2', delete=False) as script:
        script.write('\n'.join(lines) + '\n')
    result = subprocess.run([solver, '-smt2', script.name], capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(queries) or any(a not in ('sat', 'unsat') for a in answers):
        sys.exit('the solver did not settle every endpoint (exit %d, %d answers for %d queries, script %s): %s'
                 % (result.returncode, len(answers), len(queries), script.name,
                    (result.stdout + result.stderr)[-400:]))
    subprocess.run(['rm', '-f', script.name])
    return [answer == 'sat' for answer in answers]


def proved_changes(old, new, solver):
    """Endpoints of both netlists whose functions differ, found by the cone proof; and a count for the report."""
    solver_path = shutil.which(solver)
    if solver_path is None:
        sys.exit('the SMT solver %s is not installed' % solver)
    nodes = Nodes()
    old_nodes = hash_design(old, nodes)
    new_nodes = hash_design(new, nodes)
    old_points = old.endpoints()
    new_points = new.endpoints()
    same = 0
    queries = []
    keys = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            continue
        first = old_nodes.get(old_points[key], nodes.false)
        second = new_nodes.get(net, nodes.false)
        if first == second:
            same += 1
        else:
            queries.append((first, second))
            keys.append(key)
    differs = proved_by_solver(nodes, queries, solver_path) if queries else []
    found = {key for key, answer in zip(keys, differs) if answer}
    counts = {'endpoints paired': same + len(queries), 'equal gate for gate': same,
              'proved equal by the solver': len(queries) - len(found), 'proved different': len(found)}
    return found, counts


# CONES
def changed_endpoints(old, new, differences):
    old_values = old.values()
    new_values = new.values()
    old_points = old.endpoints()
    new_points = new.endpoints()
    new_registers = {name for name in new.instances if name not in old.instances}
    # The data point of a clock gate is its enable.
    differences = {('pin', key[1], 'GATE') if ('pin', key[1], 'GATE') in new_points else key for key in differences}
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append((key, 'new'))
        elif key in differences:
            changed.append((key, 'differs'))
        elif new_values.get(net, [0] * WORDS) != old_values.get(old_points[key], [0] * WORDS):
            changed.append((key, 'differs in simulation'))
        elif new_registers:
            gates = set()
            leaves = set()
            cone(new, net, gates, leaves)
            if any(new.driver[leaf][0] in new_registers for leaf in leaves):
                changed.append((key, 'reads a new register'))
    for key in differences:
        if key not in new_points and ('pin', key[1], 'GATE') not in new_points:
            sys.exit('the checker names %s, which the patched netlist does not have' % ' '.join(key[1:]))
    removed = sorted(key for key in old_points if key not in new_points)
    return changed, removed


def cone(design, net, gates, leaves, reused=None):
    stack = [net]
    while stack:
        current = stack.pop()
        if current not in design.driver:
            sys.exit('net %s in a changed cone has no driver' % current)
        instance, pin = design.driver[current]
        if instance == '' or not design.combinational(instance) or (reused and current in reused):
            leaves.add(current)
            continue
        if instance in gates:
            continue
        gates.add(instance)
        for input_pin, input_net in design.instances[instance][1].items():
            if design.cells[design.instances[instance][0]]['pins'][input_pin][0] != 'output':
                stack.append(input_net)


# NETS OF THE START LAYOUT
# A net of the patched netlist that computes what a net of the start layout
# computes, from the same registers and ports, is taken from the layout
# instead of being copied, which keeps an unchanged part of a changed cone
# (such as a FIFO's read multiplexer) as it is. Nets are compared on 4,096
# random patterns, and only nets whose value is neither constant nor rarer
# than one pattern in 64, and whose leaves are the same in both, are taken.
# The sign-off's equivalence check proves the result.
REUSE_BITS = 4096


def support(design, net, cache):
    if net in cache:
        return cache[net]
    gates = set()
    leaves = set()
    cone(design, net, gates, leaves)
    found = frozenset(design.leaf_key(leaf) for leaf in leaves)
    cache[net] = found
    return found


def equal_nets(start, new):
    rare = REUSE_BITS // 64
    start_values = start.values(1, REUSE_BITS)
    new_values = new.values(1, REUSE_BITS)
    by_value = defaultdict(list)
    for net, (value,) in start_values.items():
        ones = bin(value).count('1')
        if rare <= ones <= REUSE_BITS - rare:
            by_value[value].append(net)
    start_supports = {}
    new_supports = {}
    reused = {}
    for net, (value,) in new_values.items():
        instance, pin = new.driver[net]
        if instance == '' or not new.combinational(instance) or value not in by_value:
            continue

        # A register output or port first, then gates before buffers, then by name.
        def preference(candidate):
            driver, _ = start.driver[candidate]
            leaf = driver == '' or not start.combinational(driver)
            buffer = not leaf and re.match(r'sg13g2_(buf|dlygate)', start.instances[driver][0]) is not None
            return (not leaf, buffer, candidate)

        for candidate in sorted(by_value[value], key=preference):
            if support(start, candidate, start_supports) == support(new, net, new_supports):
                reused[net] = start.driver[candidate]
                break
    return reused


def siblings(design, net, pin, exclude, present):
    """Registers of the old design that take the same net on the same pin, nearest by name first."""
    found = [name for name, load_pin in design.loads[net] if load_pin == pin and name not in exclude and name in present]
    reference = exclude[0] if exclude else ''
    return sorted(found, key=lambda name: (-common_prefix(name, reference), name))


def common_prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return length


def brace(name):
    if '{' in name or '}' in name:
        raise ValueError('name with a brace: ' + name)
    return '{%s}' % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the released synthesis')
    parser.add_argument('--new', required=True, help='netlist of the patched synthesis')
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument('--differences', help='report of the register-by-register comparison')
    source.add_argument('--prove', action='store_true',
                        help='compare every paired endpoint by its cone with the SMT solver instead of a report')
    parser.add_argument('--solver', default='z3', help='SMT solver for --prove')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--prefix', default='eco1_')
    parser.add_argument('--edits', required=True, help='Tcl edit list for the database stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--reuse', help='netlist of the start layout, whose nets a new cone takes where they are equal')
    parser.add_argument('--complete-by-simulation', action='store_true',
                        help='accept a shortened list of failing points if the random patterns find as many')
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    old = Design(args.old, cells)
    new = Design(args.new, cells)
    proof = None
    if args.prove:
        differences, proof = proved_changes(old, new, args.solver)
        found = listed = len(differences)
    else:
        differences, found, listed = proved_differences(args.differences, args.complete_by_simulation)
    changed, removed = changed_endpoints(old, new, differences)

    # Every point that differs on a random pattern differs in truth, so once
    # the patterns find as many points that rest on no new register as the
    # checker found, the list is complete.
    # Two points of one register (its data and its clear) give one key, so
    # the list is judged by its points, not its keys.
    if found > listed:
        new_registers = {name for name in new.instances if name not in old.instances}
        shown = 0
        for key, kind in changed:
            if kind in ('differs', 'differs in simulation'):
                gates = set()
                leaves = set()
                cone(new, new.instances[key[1]][1][key[2]] if key[0] == 'pin' else key[1], gates, leaves)
                if not any(new.driver[leaf][0] in new_registers for leaf in leaves):
                    shown += 1
        if shown < found:
            sys.exit('the checker found %d failing points and listed %d, and the random patterns show %d of them' %
                     (found, listed, shown))
        print('the checker found %d failing points and listed %d; the random patterns show %d' %
              (found, listed, shown))

    new_instances = sorted({key[1] for key, kind in changed if key[0] == 'pin' and key[1] not in old.instances})
    lines = []
    report = ['endpoints changed %d' % len(changed), 'endpoints removed %d' % len(removed)]
    if proof:
        report += ['proof: %s %d' % item for item in proof.items()]

    # The sweep can take only gates of the released cones of the changed and
    # removed endpoints, which bounds the cells that an ECO removes.
    old_points = old.endpoints()
    old_gates = set()
    for key, kind in changed:
        if key in old_points:
            cone(old, old_points[key], old_gates, set())
    for key in removed:
        cone(old, old_points[key], old_gates, set())

    report += ['  %s %s' % (kind, ' '.join(key[1:])) for key, kind in changed]
    report += ['  removed %s' % ' '.join(key[1:]) for key in removed]
    # A register that the patch removes goes with all its inputs. Any other
    # endpoint that disappears is a change that the stage cannot make.
    removed_registers = sorted({key[1] for key in removed if key[0] == 'pin' and key[1] not in new.instances
                                and cells.get(old.instances[key[1]][0], {}).get('sequential')})
    others = [key for key in removed if key[0] != 'pin' or key[1] not in removed_registers]
    if others:
        print('\n'.join(report))
        sys.exit('the patch removes endpoints other than whole registers, such as %s' % ' '.join(others[0][1:]))
    for name in removed_registers:
        lines.append('eco_remove %s' % brace(name))
    for key, kind in changed:
        if key[0] == 'port':
            sys.exit('the patch changes output port %s, which this stage does not handle' % key[1])
        if key[1] in new.instances and new.instances[key[1]][0] not in cells:
            sys.exit('the patch changes partition or macro pin %s/%s' % key[1:])

    # New registers, with their clock and reset from a register of the same net.
    for name in new_instances:
        master, pins = new.instances[name]
        if not cells[master]['sequential']:
            sys.exit('new instance %s is not a register' % name)
        lines.append('eco_register %s %s' % (brace(name), master))

    reused = equal_nets(Design(args.reuse, cells), new) if args.reuse else {}
    gates = set()
    leaves = set()
    data_points = []
    for key, kind in changed:
        name, pin = key[1], key[2]
        net = new.instances[name][1][pin]
        master = new.instances[name][0]
        clocked = cells[master]['pins'].get(pin, ('input', None))
        if name in new_instances and pin in ('CLK', 'RESET_B', 'SET_B'):
            candidates = siblings(new, net, pin, [name], old.instances)[:12]
            if not candidates:
                sys.exit('no register of the old design shares %s of %s' % (pin, name))
            lines.append('eco_attach %s %s {%s}' % (brace(name), pin, ' '.join(brace(c) for c in candidates)))
            continue
        data_points.append((name, pin, net))
        cone(new, net, gates, leaves, reused)

    net_names = {}

    def eco_net(net):
        if net not in net_names:
            net_names[net] = '%sn%d' % (args.prefix, len(net_names))
        return net_names[net]

    taken = 0
    for net in sorted(leaves):
        if net in reused:
            instance, pin = reused[net]
            taken += 1
            if instance == '':
                lines.append('eco_leaf %s port %s' % (eco_net(net), brace(pin)))
            else:
                lines.append('eco_leaf %s pin %s %s' % (eco_net(net), brace(instance), pin))
            continue
        instance, pin = new.driver[net]
        if instance == '':
            lines.append('eco_leaf %s port %s' % (eco_net(net), brace(pin)))
        elif instance in old.instances or instance in new_instances:
            lines.append('eco_leaf %s pin %s %s' % (eco_net(net), brace(instance), pin))
        else:
            sys.exit('leaf %s comes from %s, which is neither old nor new' % (net, instance))
    for index, gate in enumerate(sorted(gates)):
        master, pins = new.instances[gate]
        connections = ' '.join('%s %s' % (pin, eco_net(net)) for pin, net in sorted(pins.items()))
        lines.append('eco_gate %s %s {%s}' % (brace('%sg%d' % (args.prefix, index)), master, connections))
    for name, pin, net in data_points:
        lines.append('eco_rewire %s %s %s' % (brace(name), pin, eco_net(net)))

    report.append('new registers %d' % len(new_instances))
    report.append('removed registers %d' % len(removed_registers))
    report.append('released cone gates %d' % len(old_gates))
    report.append('cone gates %d' % len(gates))
    report.append('cone leaves %d' % len(leaves))
    report.append('leaves taken from the start layout %d' % taken)
    with open(args.edits, 'w') as edits:
        edits.write('# generated by scripts/eco_cones.py from %s and %s\n' % (args.old, args.new))
        edits.write('\n'.join(lines) + '\n')
    with open(args.report, 'w') as out:
        out.write('\n'.join(report) + '\n')
    print('\n'.join(report[:2] + report[-6:]))


if __name__ == '__main__':
    main()
