#!/usr/bin/env python3
# usage: scripts/eco_cones.py OLD.v OLD_SYNTH.v NEW.v NETS.txt MIN_SLACK_PS LIB_DIR PATCH.tcl REPORT.txt
#
# The functional patch of an ECO. OLD.v is the routed netlist, NEW.v the
# synthesis of the changed RTL, NETS.txt a line per routed net: name, setup
# slack in ps, and the driver's place in um. Every net of both netlists gets a
# signature from the same random patterns at the registers, macro outputs and
# ports, which pair by name. An endpoint (register or macro input, clock gate
# enable, output port) whose signature differs, or that is new, is changed.
# Its new cone is copied into the layout back to nets that the layout already
# has with the same signature and at least MIN_SLACK_PS of setup slack, so
# that no critical net gains a load; registers, macro outputs and ports are
# taken as they are, and so are nets that the new RTL keeps by name, which
# mark where the change is meant to take its values. Gates of the old cones left without loads are removed.
# PATCH.tcl holds the edits as calls of the ECO stage's procedures.
#
# The patterns come in groups, and in each group every bus (the bits of one
# register, macro pin or port) has one of three biases, one bit in 32 set, one
# in 2, or 31 in 32, so that decoders and carries of wide words see their
# values. Patterns prove nothing: every changed endpoint and every reused
# net is proved with z3, and the ECO's equivalence check proves the result.

import glob
import gzip
import hashlib
import re
import subprocess
import sys
from multiprocessing.pool import ThreadPool
from collections import defaultdict

import numpy

old_file, old_synth_file, new_file, nets_file, min_slack, lib_dir, patch_file, report_file = sys.argv[1:]
min_slack = float(min_slack)

GROUPS = 64
GROUP_WIDTH = 32
WIDTH = GROUPS * GROUP_WIDTH
MASK = (1 << WIDTH) - 1
BIASES = numpy.array([1 / 32, 1 / 2, 31 / 32])
MACROS = {'fakeregfile_64x64', 'fakeregfile_128x64', 'fakeram_256x64', 'fakeram7_128x64'}
PROOF_JOBS = 8
CLOCK_PINS = {'CLK', 'clk', 'rclk', 'wclk'}


def fail(message):
    print(f'ECO FAIL {message}')
    sys.exit(1)


# cell functions from the kit's Liberty, every flavour
def liberty_cells():
    cells = {}
    files = glob.glob(f'{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*') + [f'{lib_dir}/{m}.lib' for m in MACROS]
    token = re.compile(r'(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)|direction\s*:\s*(\w+)|\bfunction\s*:\s*"([^"]*)"'
                       r'|(ff|latch|statetable|clock_gating_integrated_cell)\b|([{}])')
    for path in files:
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for match in token.finditer(text):
            kind, name, direction, function, sequential, brace = match.groups()
            if brace == '{':
                depth += 1
            elif brace == '}':
                depth -= 1
                if pin and depth < pin_depth:
                    pin = None
                if cell and depth < cell_depth:
                    cell = None
            elif kind == 'cell':
                cell = name
                cell_depth = depth + 1
                cells.setdefault(cell, {'inputs': [], 'outputs': {}, 'sequential': cell in MACROS})
            elif kind in ('pin', 'bus') and cell and depth == cell_depth:
                pin = name
                pin_depth = depth + 1
            elif direction and pin and cell:
                if direction == 'input' and pin not in cells[cell]['inputs']:
                    cells[cell]['inputs'].append(pin)
                elif direction == 'output':
                    cells[cell]['outputs'].setdefault(pin, None)
            elif function is not None and pin and cell and pin in cells[cell]['outputs']:
                cells[cell]['outputs'][pin] = function
            elif sequential and cell:
                cells[cell]['sequential'] = True
    return cells


def function_tree(function):
    """a Liberty function as nested tuples: ('or'|'xor'|'and', a, b), ('not', a), ('pin', name), ('const', 0|1)"""
    words = re.findall(r'[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^01]', function)
    at = 0

    def peek():
        return words[at] if at < len(words) else None

    def take():
        nonlocal at
        at += 1
        return words[at - 1]

    def unary():
        word = take()
        if word == '!':
            return ('not', unary())
        if word == '(':
            tree = either()
            take()
            return tree
        if word in ('0', '1'):
            return ('const', int(word))
        return ('pin', word)

    def both():
        tree = unary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            tree = ('and', tree, unary())
        return tree

    def exclusive():
        tree = both()
        while peek() == '^':
            take()
            tree = ('xor', tree, both())
        return tree

    def either():
        tree = exclusive()
        while peek() in ('+', '|'):
            take()
            tree = ('or', tree, exclusive())
        return tree

    tree = either()
    if at != len(words):
        fail(f'function {function} is not read to its end')
    return tree


def python_expression(tree):
    kind = tree[0]
    if kind == 'pin':
        return f'v["{tree[1]}"]'
    if kind == 'const':
        return 'MASK' if tree[1] else '0'
    if kind == 'not':
        return f'(~{python_expression(tree[1])})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({python_expression(tree[1])} {operator} {python_expression(tree[2])})'


def smt_expression(tree, pins):
    kind = tree[0]
    if kind == 'pin':
        return pins[tree[1]]
    if kind == 'const':
        return 'true' if tree[1] else 'false'
    if kind == 'not':
        return f'(not {smt_expression(tree[1], pins)})'
    return f'({kind} {smt_expression(tree[1], pins)} {smt_expression(tree[2], pins)})'


# gate-level Verilog: one module, named connections, bit-level nets
TOKEN = re.compile(r"""\s+|//[^\n]*|/\*.*?\*/|(?P<escaped>\\\S+)|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(?P<symbol>[()\[\]{},;.:=\#])""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        if match.lastgroup == 'escaped':
            yield match.group('escaped')[1:]
        elif match.lastgroup:
            yield match.group(match.lastgroup)


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.insts = {}
        words = list(tokens(open(path).read()))
        at = words.index(';') + 1
        while at < len(words) and words[at] != 'endmodule':
            word = words[at]
            if word in ('input', 'output', 'wire', 'inout'):
                at += 1
                bits = None
                if words[at] == '[':
                    bits = (int(words[at + 1]), int(words[at + 3]))
                    at += 5
                while True:
                    name = words[at]
                    self.ranges[name] = bits
                    if word == 'input':
                        self.inputs += self.expand_name(name)
                    elif word == 'output':
                        self.outputs += self.expand_name(name)
                    at += 1
                    if words[at] == ';':
                        break
                    at += 1
                at += 1
            elif word == 'assign':
                fail(f'{path}: assign statements are not handled')
            else:
                master, name = words[at], words[at + 1]
                at += 2
                assert words[at] == '(', (path, master, name)
                at += 1
                pins = {}
                while words[at] != ')':
                    if words[at] == ',':
                        at += 1
                        continue
                    assert words[at] == '.', (path, name, words[at])
                    pin = words[at + 1]
                    at += 3
                    expression = []
                    depth = 1
                    while True:
                        if words[at] == '(':
                            depth += 1
                        elif words[at] == ')':
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(words[at])
                        at += 1
                    at += 1
                    nets = self.expand_expression(expression)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(reversed(nets)):
                            pins[f'{pin}[{index}]'] = net
                at += 2
                self.insts[name] = (master, pins)

    def expand_name(self, name):
        bits = self.ranges.get(name)
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f'{name}[{i}]' for i in range(high, low + step, step)]

    def expand_expression(self, words):
        nets = []
        at = 0
        while at < len(words):
            word = words[at]
            if word in ('{', '}', ','):
                at += 1
            elif word[0].isdigit():
                match = re.match(r"(\d*)'[bB]([01]+)", word)
                if not match:
                    fail(f'constant {word} is not handled')
                nets += [f"1'b{bit}" for bit in match.group(2).zfill(int(match.group(1) or 1))]
                at += 1
            elif at + 1 < len(words) and words[at + 1] == '[':
                if words[at + 3] == ':':
                    high, low = int(words[at + 2]), int(words[at + 4])
                    step = -1 if high >= low else 1
                    nets += [f'{word}[{i}]' for i in range(high, low + step, step)]
                    at += 6
                else:
                    nets.append(f'{word}[{words[at + 2]}]')
                    at += 4
            else:
                nets += self.expand_name(word)
                at += 1
        return nets


cells = liberty_cells()
old = Netlist(old_file)
old_synth = Netlist(old_synth_file)
new = Netlist(new_file)


def seed_of(text):
    return int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], 'little')


bus_biases = {}


def source_value(key):
    bus = re.sub(r'\[\d+\]$', '', re.sub(r'\[\d+\]/', '/', re.sub(r'\$[^/]*', '', key)))
    if bus not in bus_biases:
        choice = numpy.random.default_rng(seed_of('bus ' + bus)).integers(0, 3, GROUPS)
        choice[0] = 1
        bus_biases[bus] = numpy.repeat(BIASES[choice], GROUP_WIDTH)
    bits = numpy.random.default_rng(seed_of(key)).random(WIDTH) < bus_biases[bus]
    return int.from_bytes(numpy.packbits(bits, bitorder='little').tobytes(), 'little')


def gate_kind(master):
    """a cell's function without its size and threshold voltage"""
    return re.sub(r'(x\d+f?|xp\d+)_ASAP7_75t_(L|R|SL)$', '', master)


def is_source_cell(master):
    return master in MACROS or cells[master]['sequential']


class Graph:
    """drivers, loads and signatures of one netlist"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.insts.items():
            if master not in cells:
                if pins:
                    fail(f'{name}: no Liberty for {master}')
                continue
            outputs = cells[master]['outputs']
            for pin, net in pins.items():
                if pin.split('[')[0] in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.outputs:
            self.loads[port].append(('port', port))
        self.value = {}
        self.compiled = {}
        self.shape = {}

    def inputs_of(self, net):
        """the driving gate's input nets, or None at a source"""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master, pins = self.netlist.insts[name]
        if is_source_cell(master):
            return None
        return [pins[p] for p in cells[master]['inputs'] if p in pins]

    def source_key(self, net):
        if net in ("1'b0", "1'b1"):
            return net
        if net not in self.driver:
            return f'port:{net}' if net in self.netlist.inputs else 'undriven'
        name, pin = self.driver[net]
        return f'{name}/{pin}'

    def structure(self, net):
        """equal for cones of the same gates on the same sources"""
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.shape:
                stack.pop()
                continue
            inputs = self.inputs_of(net)
            if inputs is None:
                self.shape[net] = hash(('source', self.source_key(net)))
                stack.pop()
                continue
            missing = [n for n in inputs if n not in self.shape]
            if missing:
                stack += missing
                continue
            name, pin = self.driver[net]
            kind = gate_kind(self.netlist.insts[name][0])
            if kind in ('BUF', 'HB1', 'HB2', 'HB3', 'HB4'):
                self.shape[net] = self.shape[inputs[0]]
            else:
                self.shape[net] = hash((kind, pin, tuple(self.shape[n] for n in inputs)))
            stack.pop()
        return self.shape[net]

    def smt(self, net, prefix, sources, lines, named):
        """define-fun lines for a cone, sources shared by key; the top term's name"""
        stack = [net]
        while stack:
            net = stack[-1]
            if net in named:
                stack.pop()
                continue
            inputs = self.inputs_of(net)
            if inputs is None:
                key = self.source_key(net)
                if key in ("1'b0", "1'b1", 'undriven'):
                    named[net] = 'true' if key == "1'b1" else 'false'
                else:
                    if key not in sources:
                        sources[key] = f's{len(sources)}'
                        lines.append(f'(declare-const {sources[key]} Bool)')
                    named[net] = sources[key]
                stack.pop()
                continue
            missing = [n for n in inputs if n not in named]
            if missing:
                stack += missing
                continue
            name, pin = self.driver[net]
            master, pins = self.netlist.insts[name]
            terms = {p: named[pins[p]] for p in cells[master]['inputs'] if p in pins}
            term = f'{prefix}{len(named)}'
            lines.append(f'(define-fun {term} () Bool {smt_expression(function_tree(cells[master]["outputs"][pin]), terms)})')
            named[net] = term
            stack.pop()
        return named[net]

    def signature(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            if net in ("1'b0", "1'b1"):
                self.value[net] = MASK if net == "1'b1" else 0
                stack.pop()
                continue
            if net not in self.driver:
                self.value[net] = source_value(f'port:{net}') if net in self.netlist.inputs else 0
                stack.pop()
                continue
            name, pin = self.driver[net]
            master, pins = self.netlist.insts[name]
            if is_source_cell(master):
                self.value[net] = source_value(f'{name}/{pin}')
                stack.pop()
                continue
            inputs = cells[master]['inputs']
            missing = [pins[p] for p in inputs if pins.get(p) not in self.value and p in pins]
            if missing:
                stack += missing
                continue
            v = {p: self.value[pins[p]] if p in pins else 0 for p in inputs}
            function = cells[master]['outputs'][pin]
            if function is None:
                fail(f'{master}/{pin} has no function')
            if (master, pin) not in self.compiled:
                self.compiled[(master, pin)] = compile(python_expression(function_tree(function)), master, 'eval')
            self.value[net] = eval(self.compiled[(master, pin)], {'MASK': MASK}, {'v': v}) & MASK
            stack.pop()
        return self.value[net]


old_graph = Graph(old)
old_synth_graph = Graph(old_synth)
new_graph = Graph(new)


def prove_chunk(job):
    index, pairs, graph_one, graph_two = job
    lines = ['(set-option :timeout 900000)']
    sources = {}
    named_one = {}
    named_two = {}
    checks = [(graph_one.smt(one, 'a', sources, lines, named_one), graph_two.smt(two, 'b', sources, lines, named_two))
              for one, two in pairs]
    for term_one, term_two in checks:
        lines += ['(push)', f'(assert (not (= {term_one} {term_two})))', '(check-sat)', '(pop)']
    smt_file = f'{patch_file}.{index}.smt2'
    with open(smt_file, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    result = subprocess.run(['z3', '-smt2', smt_file], capture_output=True, text=True, timeout=3600)
    return result.stdout.splitlines(), result.returncode, result.stderr


def prove_equal(pairs, graph_one, graph_two):
    """for each pair of nets, True if z3 proves them equal, False if it finds a difference"""
    if not pairs:
        return []
    chunks = [pairs[k::PROOF_JOBS] for k in range(PROOF_JOBS)]
    with ThreadPool(PROOF_JOBS) as pool:
        results = pool.map(prove_chunk, [(k, chunk, graph_one, graph_two) for k, chunk in enumerate(chunks) if chunk])
    answers = {}
    for (k, chunk), (lines, code, error) in zip([(k, c) for k, c in enumerate(chunks) if c], results):
        if len(lines) != len(chunk) or any(line not in ('sat', 'unsat') for line in lines):
            odd = [line for line in lines if line not in ('sat', 'unsat')][:3]
            fail(f'z3 answered {len(lines)} of {len(chunk)} proofs of part {k}: {odd} (exit {code}, {error.strip()[:200]})')
        for pair, line in zip(chunk, lines):
            answers[pair] = line == 'unsat'
    return [answers[pair] for pair in pairs]


# routed nets: setup slack and the driver's place
net_slack = {}
net_place = {}
for line in open(nets_file):
    name, slack, x, y = line.split()
    net_slack[name] = float(slack)
    net_place[name] = (float(x), float(y))

# nets of the layout that reach a clock pin are never taken as data
clock_nets = set()
for net, loads in old_graph.loads.items():
    if any(pin in CLOCK_PINS or pin == 'GCLK' for _, pin in loads):
        clock_nets.add(net)
for name, (master, pins) in old.insts.items():
    if master.startswith('ICG') and 'GCLK' in pins:
        clock_nets.add(pins['GCLK'])


def endpoints(netlist):
    points = {}
    for name, (master, pins) in netlist.insts.items():
        if master not in cells or not is_source_cell(master):
            continue
        for pin, net in pins.items():
            base = pin.split('[')[0]
            if base in cells[master]['inputs'] and base not in CLOCK_PINS and base not in ('SE', 'SI'):
                points[(name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith('scan_out'):
            points[('port', port)] = port
    return points


old_points = endpoints(old)
old_synth_points = endpoints(old_synth)
new_points = endpoints(new)

# registers and macros pair by name
old_sources = {name for name, (master, _) in old.insts.items() if master in cells and is_source_cell(master)}
new_sources = {name for name, (master, _) in new.insts.items() if master in cells and is_source_cell(master)}
removed_sources = sorted(old_sources - new_sources)
if removed_sources:
    fail(f'{len(removed_sources)} registers or macros of the layout are not in the new netlist, '
         f'first {removed_sources[0]}')
added_sources = sorted(new_sources - old_sources)

# An endpoint is unchanged when its new cone has the gates of the old
# synthesis, changed when the signatures differ from the layout's, and
# otherwise proved one way or the other.
changed = []
same_shape = 0
suspects = []
for point in sorted(new_points):
    if point not in old_points:
        if point[0] not in added_sources:
            fail(f'endpoint {point[0]}/{point[1]} has no twin in the layout')
        changed.append(point)
    elif point in old_synth_points and \
            new_graph.structure(new_points[point]) == old_synth_graph.structure(old_synth_points[point]):
        same_shape += 1
    elif new_graph.signature(new_points[point]) != old_graph.signature(old_points[point]):
        changed.append(point)
    elif point in old_synth_points:
        suspects.append(point)
    else:
        fail(f'endpoint {point[0]}/{point[1]} is in the layout but not in its synthesis')
import os
if os.environ.get('ECO_CLASSIFY_ONLY'):
    print(f'same shape {same_shape}, suspects {len(suspects)}, changed {len(changed)}')
    sys.exit(0)
proofs = prove_equal([(old_synth_points[p], new_points[p]) for p in suspects], old_synth_graph, new_graph)
proved_same = sum(proofs)
for point, equal in zip(suspects, proofs):
    if not equal:
        changed.append(point)
changed.sort()

# the layout's nets by signature, clock nets and unplaced ones aside
# Nets that the patterns hardly ever set, or clear, share their signatures
# with many others: such a net is taken only where a proof picks it out of
# the nearest few with its signature, and otherwise the copy goes on to its
# inputs. So is a net of which a first pick was refuted. A net that the new
# RTL keeps by name is sought among many more.
RARE = 16
RARE_TRIES = 12
# a reused net counts as this much further away for each load that the ECO
# has already put on it, and picks are made again for each 20 um of place
LOAD_DISTANCE = 20.0
PLACE_STEP = 20.0
KEPT_TRIES = 400
by_signature = defaultdict(list)
rare_by_signature = defaultdict(list)
for net in old_graph.driver:
    if net in clock_nets or net not in net_slack:
        continue
    signature = old_graph.signature(net)
    if RARE <= bin(signature).count('1') <= WIDTH - RARE:
        by_signature[signature].append(net)
    else:
        rare_by_signature[signature].append(net)
rare_proofs = {}


def proved_match(net, anchor, usable):
    """the nearest layout net with the new net's signature that a proof finds
    equal to it, or None"""
    signature = new_graph.signature(net)
    pool = by_signature.get(signature, []) + rare_by_signature.get(signature, [])
    tries = KEPT_TRIES if kept_net(net) else RARE_TRIES
    candidates = sorted((c for c in pool if usable(c)), key=lambda c: (distance(c, anchor), c))[:tries]
    unknown = [c for c in candidates if (c, net) not in rare_proofs]
    for c, equal in zip(unknown, prove_equal([(c, net) for c in unknown], old_graph, new_graph)):
        rare_proofs[(c, net)] = equal
    for c in candidates:
        if rare_proofs[(c, net)]:
            return c
    return None
for port in old.inputs:
    if port in net_slack:
        by_signature[old_graph.signature(port)].append(port)


def kept_net(net):
    """a net that the new RTL keeps by name, as the change's own hook into the
    layout: it is taken at any slack"""
    return not re.fullmatch(r'_\d+_', net) and net not in new.inputs


def source_net(net):
    driver = old_graph.driver.get(net)
    return driver is None or is_source_cell(old.insts[driver[0]][0])


def distance(net, anchor):
    if anchor is None or net not in net_place:
        return 0.0
    x, y = net_place[net]
    return abs(x - anchor[0]) + abs(y - anchor[1])


def new_cone_anchor(net):
    """mean place of the registers and macros in a new cone"""
    seen = set()
    stack = [net]
    places = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        inputs = new_graph.inputs_of(net)
        if inputs is None:
            driver = new_graph.driver.get(net)
            if driver:
                layout_net = old.insts.get(driver[0], (None, {}))[1].get(driver[1])
                if layout_net in net_place:
                    places.append(net_place[layout_net])
            continue
        stack += inputs
    if not places:
        return None
    return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))


class Patch:
    """one try at the patch; taps that a proof refutes are left out of the next"""

    def __init__(self, refuted):
        self.refuted = refuted
        self.doubtful = {net for _, net in refuted}
        self.commands = []
        self.new_insts = []
        self.new_nets = []
        self.tapped = {}
        self.taps = set()
        self.taps_of = {}
        self.memo = {}
        self.near_taps = {}
        self.flop_outputs = {}
        self.reconnected = []
        self.removed = []
        self.copied = {}
        self.proved_rare = 0
        for name in added_sources:
            self.add_register(name)
        for point in changed:
            self.patch_endpoint(point)
        self.sweep()

    def new_net(self):
        name = f'eco_net_{len(self.new_nets)}'
        self.new_nets.append(name)
        self.commands.append(f'eco_net {name}')
        return name

    def new_inst(self, master):
        name = f'eco_cell_{len(self.new_insts)}'
        self.new_insts.append((name, master))
        self.commands.append(f'eco_cell {name} {master}')
        return name

    def usable(self, candidate, net):
        if (candidate, net) in self.refuted:
            return False
        if source_net(candidate):
            return True
        # a gate's net takes one new load at most, and only with slack to spare
        if self.tapped.get(candidate, 0) >= 1:
            return False
        return net_slack[candidate] >= min_slack or kept_net(net)

    def pick(self, net, candidates, anchor):
        usable = [c for c in candidates if self.usable(c, net)]
        if not usable:
            return None
        return min(usable, key=lambda c: (distance(c, anchor) + LOAD_DISTANCE * self.tapped.get(c, 0), c))

    def tap(self, layout_net, net):
        self.tapped[layout_net] = self.tapped.get(layout_net, 0) + 1
        self.taps_of[layout_net] = net
        self.taps.add((layout_net, net))

    def resolve(self, net, anchor):
        """a layout net with the function of the new netlist's net; a copied
        gate serves every endpoint, a reused net is picked near each one"""
        if net in self.memo:
            return self.memo[net]
        place = None if anchor is None else (round(anchor[0] / PLACE_STEP), round(anchor[1] / PLACE_STEP))
        if (net, place) in self.near_taps:
            return self.near_taps[(net, place)]
        driver = new_graph.driver.get(net)
        if driver is None:
            if net in ("1'b0", "1'b1") or net not in new.inputs:
                fail(f'new cone reaches constant or undriven net {net}')
            self.memo[net] = net
            return net
        name, pin = driver
        master, pins = new.insts[name]
        if is_source_cell(master):
            if name in added_sources:
                result = self.flop_outputs[(name, pin)]
            else:
                result = old.insts[name][1].get(pin)
                if result is None:
                    fail(f'{name}/{pin} has no net in the layout')
            self.memo[net] = result
            return result
        signature = new_graph.signature(net)
        found = None
        if net not in self.doubtful:
            found = self.pick(net, by_signature.get(signature, []), anchor)
        if found is None:
            found = proved_match(net, anchor, lambda c: self.usable(c, net))
            if found is not None:
                self.proved_rare += 1
        if found is not None:
            self.tap(found, net)
            self.near_taps[(net, place)] = found
            return found
        inputs = {p: self.resolve(pins[p], anchor) for p in cells[master]['inputs'] if p in pins}
        cell = self.new_inst(master)
        output = self.new_net()
        for p, layout_net in inputs.items():
            self.commands.append(f'eco_connect {cell} {p} {layout_net}')
        self.commands.append(f'eco_connect {cell} {pin} {output}')
        self.memo[net] = output
        return output

    def add_register(self, name):
        master, pins = new.insts[name]
        match = re.match(r'^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$', master)
        if not match:
            fail(f'new register {name} is a {master}, which has no scan twin here')
        edge, size, flavour = match.groups()
        siblings = sorted(other for other, (other_master, other_pins) in new.insts.items()
                          if other in old_sources and other_master.startswith('DFF')
                          and other_pins.get('CLK') == pins['CLK'] and other != name
                          and '.u_pick.cand_' not in other)
        if not siblings:
            fail(f'new register {name} shares its clock with no register of the layout')
        prefix = name.rsplit('.', 1)[0]
        near = [s for s in siblings if s.startswith(prefix + '.')] or siblings
        self.commands.append(f'eco_flop {{{name}}} SDF{edge}x{size}_ASAP7_75t_{flavour} {{{" ".join(near[:200])}}}')
        output = self.new_net()
        self.flop_outputs[(name, 'QN')] = output
        self.commands.append(f'eco_connect {{{name}}} QN {output}')

    def patch_endpoint(self, point):
        name, pin = point
        if name == 'port':
            fail(f'output port {pin} changed, which this stage does not patch')
        anchor = None
        if name in old.insts:
            anchor = net_place.get(old.insts[name][1].get(pin))
        if anchor is None:
            anchor = new_cone_anchor(new_points[point])
        before = len(self.new_insts)
        layout_net = self.resolve(new_points[point], anchor)
        self.copied[point] = len(self.new_insts) - before
        self.commands.append(f'eco_connect {{{name}}} {pin} {layout_net}')
        if name in old.insts:
            self.reconnected.append((name, pin, old.insts[name][1].get(pin)))

    def sweep(self):
        """the old gates left without loads go"""
        loads = {net: len(items) for net, items in old_graph.loads.items()}
        for _, _, net in self.reconnected:
            if net is not None:
                loads[net] -= 1
        for net, count in self.tapped.items():
            loads[net] = loads.get(net, 0) + count
        queue = [net for _, _, net in self.reconnected if net is not None]
        while queue:
            net = queue.pop()
            if loads.get(net, 0) > 0 or net not in old_graph.driver:
                continue
            name, _ = old_graph.driver[net]
            master, pins = old.insts[name]
            if is_source_cell(master) or name in self.removed:
                continue
            if any(loads.get(pins[p], 0) > 0 for p in cells[master]['outputs'] if p in pins):
                continue
            self.removed.append(name)
            for p in cells[master]['inputs']:
                if p in pins:
                    loads[pins[p]] = loads.get(pins[p], 0) - 1
                    queue.append(pins[p])
        for name in self.removed:
            self.commands.append(f'eco_remove {{{name}}}')


# each tap is proved; a refuted one is left out and the patch made again
refuted = set()
for attempt in range(1, 11):
    patch = Patch(refuted)
    pairs = sorted(patch.taps)
    proofs = prove_equal(pairs, old_graph, new_graph)
    wrong = [pair for pair, equal in zip(pairs, proofs) if not equal]
    if not wrong:
        break
    print(f'try {attempt}: {len(wrong)} of {len(pairs)} taps refuted, first {wrong[0]}')
    refuted.update(wrong)
else:
    fail(f'taps still refuted after {attempt} tries')

with open(patch_file, 'w') as out:
    out.write('# generated by scripts/eco_cones.py from the layout netlist and the new synthesis\n')
    for command in patch.commands:
        out.write(command + '\n')

with open(report_file, 'w') as out:
    out.write(f'patterns: {WIDTH}\n')
    out.write(f'endpoints: {len(new_points)} in the new netlist; {same_shape} with the old synthesis\'s gates, '
              f'{len(suspects)} with equal signatures proved ({proved_same} equal), {len(changed)} changed\n')
    for point in changed:
        out.write(f'  changed {point[0]}/{point[1]}, {patch.copied.get(point, 0)} cells copied for it\n')
    out.write(f'registers added: {len(added_sources)}\n')
    for name in added_sources:
        out.write(f'  added {name}\n')
    out.write(f'cells copied: {len(patch.new_insts)}\n')
    masters = defaultdict(int)
    for _, master in patch.new_insts:
        masters[master] += 1
    for master in sorted(masters):
        out.write(f'  {masters[master]:4d} {master}\n')
    out.write(f'nets tapped: {len(patch.tapped)}, each proved equal to its new net; '
              f'{len(refuted)} taps refuted by proof in {attempt} tries; {patch.proved_rare} nets '
              f'found by proof among {len(rare_proofs)} tried\n')
    for net in sorted(patch.tapped):
        kind = 'source' if source_net(net) else 'gate'
        out.write(f'  tapped {net} {kind} slack {net_slack.get(net, float("nan")):.1f} ps\n')
    out.write(f'cells removed: {len(patch.removed)}\n')
    for name in patch.removed:
        out.write(f'  removed {name} {old.insts[name][0]}\n')
print(open(report_file).read())
