#!/usr/bin/env python3
# usage: scripts/scan_chains.py NETLIST.v CHAINS.txt INCLUDE.svh
# Each chain is traced from scan_in[k] through buffers, inverters and the SI to
# QN path of every scan flop to scan_out[k], and compared flop by flop with
# CHAINS.txt, the order that the stitching stage wrote (a line per flop, its
# chain's index and its name). The stitched lengths and the traced polarities
# go into INCLUDE.svh for the shift testbench. It exits 1 on a chain that
# breaks, forks, loops, ends at another chain's output or leaves the stitched
# order, and on a scan flop that no chain passes.

import re
import sys

TOP = 'bawku_tg'
SCAN_FLOP = re.compile(r'^SDFHx\d+_ASAP7_75t_(L|R|SL)$')
OTHER_SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC_DFF)')
BUFFER = re.compile(r'^(BUFx\d+f?|HB\dxp\d+)_ASAP7_75t_(L|R|SL)$')
INVERTER = re.compile(r'^(INVx\d+|INVxp\d+|CKINVDCx\d+)_ASAP7_75t_(L|R|SL)$')
AND_GATE = re.compile(r'^AND2x\d+_ASAP7_75t_(L|R|SL)$')

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class ChainListError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith('\\') else name


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f'unreadable text at offset {position}: {text[position:position + 40]!r}')
        position = match.end()
        kind = match.lastgroup
        if kind:
            yield match.group(kind)
    if position != len(text):
        raise NetlistError(f'unreadable text at offset {position}: {text[position:position + 40]!r}')


def statements(text):
    statement = []
    for token in tokens(text):
        if token == 'endmodule':
            if statement:
                raise NetlistError(f'statement without a semicolon: {" ".join(statement[:8])}')
            yield [token]
            continue
        statement.append(token)
        if token == ';':
            yield statement
            statement = []
    if statement:
        raise NetlistError(f'statement without a semicolon: {" ".join(statement[:8])}')


def net_reference(words):
    """A single bit: name, escaped name or name[index]."""
    if len(words) == 1 and not words[0][0].isdigit():
        return words[0]
    if len(words) == 4 and words[1] == '[' and words[2].isdigit() and words[3] == ']':
        return f'{words[0]}[{words[2]}]'
    return None


def parse(path):
    text = open(path).read()
    ports = {}
    wires = {}
    assigns = []
    instances = {}
    in_top = False
    found_top = False
    for statement in statements(text):
        keyword = statement[0]
        if keyword == 'module':
            in_top = statement[1] == TOP
            found_top |= in_top
            continue
        if keyword == 'endmodule':
            in_top = False
        if not in_top:
            continue
        if keyword in ('input', 'output', 'inout', 'wire'):
            body = statement[1:-1]
            width = None
            if body and body[0] == '[':
                if len(body) < 5 or body[2] != ':' or body[4] != ']':
                    raise NetlistError(f'unread range: {" ".join(statement)}')
                width = (int(body[1]), int(body[3]))
                body = body[5:]
            for name in body:
                if name == ',':
                    continue
                if keyword == 'wire':
                    wires[name] = width
                else:
                    ports[name] = (keyword, width)
            continue
        if keyword == 'assign':
            equal = statement.index('=')
            left = net_reference(statement[1:equal])
            right = net_reference(statement[equal + 1:-1])
            if left is None:
                raise NetlistError(f'unread assignment: {" ".join(statement)}')
            assigns.append((left, right))
            continue
        if len(statement) < 4 or statement[2] != '(' or statement[-2] != ')':
            raise NetlistError(f'unread statement: {" ".join(statement[:12])}')
        master, name = statement[0], statement[1]
        pins = {}
        body = statement[3:-2]
        index = 0
        while index < len(body):
            if body[index] == ',':
                index += 1
                continue
            if body[index] != '.' or body[index + 2] != '(':
                raise NetlistError(f'{name}: positional or unread connection')
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += {'(': 1, ')': -1}.get(body[end], 0)
                if depth == 0:
                    break
                end += 1
            pins[pin] = net_reference(body[index + 3:end]) if end > index + 3 else None
            index = end + 1
        if name in instances:
            raise NetlistError(f'instance {name} appears twice')
        instances[name] = (master, pins)
    if not found_top:
        raise NetlistError(f'no module {TOP}')
    return ports, assigns, instances


class Aliases:
    """Nets that assignments join, by a representative name."""

    def __init__(self, assigns):
        self.parent = {}
        for left, right in assigns:
            if right is not None:
                self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def trace(path):
    ports, assigns, instances = parse(path)
    aliases = Aliases(assigns)
    problems = []

    widths = {}
    for port in ('scan_in', 'scan_out'):
        if port not in ports or ports[port][1] is None:
            raise NetlistError(f'no bus port {port}')
        high, low = ports[port][1]
        widths[port] = abs(high - low) + 1
    if widths['scan_in'] != widths['scan_out']:
        raise NetlistError(f'{widths["scan_in"]} scan inputs against {widths["scan_out"]} scan outputs')
    chain_count = widths['scan_in']

    # scan_en through its tree of buffers and inverters, with the number of
    # inversions on the way; only the nets of even count carry scan_en itself
    inversions_from_enable = {aliases.find('scan_en'): 0}
    grown = True
    while grown:
        grown = False
        for name, (master, pins) in instances.items():
            inverting = INVERTER.match(master) is not None
            if not (BUFFER.match(master) or inverting) or pins.get('A') is None or pins.get('Y') is None:
                continue
            source = aliases.find(pins['A'])
            target = aliases.find(pins['Y'])
            if source in inversions_from_enable and target not in inversions_from_enable:
                inversions_from_enable[target] = (inversions_from_enable[source] + inverting) % 2
                grown = True
    enable_nets = {net for net, count in inversions_from_enable.items() if count == 0}

    # the loads that can carry a chain, by net; an AND gate with scan_en on
    # one input passes the other in shift
    loads = {}
    flops = set()
    for name, (master, pins) in instances.items():
        if SCAN_FLOP.match(master):
            flops.add(name)
            terminal = ('flop', name, pins.get('SI'), pins.get('QN'))
        elif BUFFER.match(master) or INVERTER.match(master):
            terminal = ('inverter' if INVERTER.match(master) else 'buffer', name, pins.get('A'), pins.get('Y'))
        elif AND_GATE.match(master) and pins.get('B') is not None and aliases.find(pins['B']) in enable_nets:
            terminal = ('buffer', name, pins.get('A'), pins.get('Y'))
        elif AND_GATE.match(master) and pins.get('A') is not None and aliases.find(pins['A']) in enable_nets:
            terminal = ('buffer', name, pins.get('B'), pins.get('Y'))
        else:
            if OTHER_SEQUENTIAL.match(master):
                problems.append(f'{plain(name)} ({master}) is a register outside the scan chains')
            continue
        if terminal[2] is not None:
            loads.setdefault(aliases.find(terminal[2]), []).append(terminal)
    outputs = {}
    for bit in range(chain_count):
        outputs.setdefault(aliases.find(f'scan_out[{bit}]'), []).append(bit)

    def next_stage(net):
        """Scan inputs and outputs that a net reaches through buffers and inverters."""
        reached = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            net, inversions, cells = pending.pop()
            net = aliases.find(net)
            if net in seen:
                continue
            seen.add(net)
            reached += [('port', bit, inversions, cells) for bit in outputs.get(net, [])]
            for kind, name, _, output in loads.get(net, []):
                if kind == 'flop':
                    reached.append(('flop', name, inversions, cells))
                elif output is not None:
                    pending.append((output, inversions + (kind == 'inverter'), cells + 1))
        return reached

    owner = {}
    chains = []
    orders = []
    for index in range(chain_count):
        net = f'scan_in[{index}]'
        order = []
        length = 0
        inverters = 0
        buffers = 0
        last = f'scan_in[{index}]'
        while True:
            reached = next_stage(net)
            if not reached:
                problems.append(f'chain {index} breaks after {last}: its net reaches no scan input or output')
                break
            if len(reached) > 1:
                names = ', '.join(f'scan_out[{name}]' if kind == 'port' else plain(name) for kind, name, _, _ in reached[:4])
                problems.append(f'chain {index} forks after {last} into {names}')
                break
            kind, name, stage_inversions, cells = reached[0]
            inverters += stage_inversions
            buffers += cells - stage_inversions
            if kind == 'port':
                if name != index:
                    problems.append(f'chain {index} ends at scan_out[{name}]')
                break
            if name in owner:
                problems.append(f'chain {index} runs into {plain(name)}, already on chain {owner[name]}')
                break
            owner[name] = index
            order.append(plain(name))
            length += 1
            last = plain(name)
            net = instances[name][1].get('QN')
            if net is None:
                problems.append(f'chain {index} breaks at {plain(name)}: QN is open')
                break
        chains.append((length, (length + inverters) % 2, buffers, inverters))
        orders.append(order)

    unchained = sorted(flops - owner.keys())
    if unchained:
        problems.append(f'{len(unchained)} scan flops on no chain, first {plain(unchained[0])}')
    return chains, orders, len(flops), problems


def read_stitched(path):
    stitched = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 2 or not words[0].isdigit():
                raise ChainListError(f'{path} line {number} unread: {line.strip()!r}')
            index = int(words[0])
            if index == len(stitched):
                stitched.append([])
            elif index != len(stitched) - 1:
                raise ChainListError(f'{path} line {number}: chain {index} out of turn')
            stitched[index].append(words[1])
    if not stitched:
        raise ChainListError(f'{path} lists no chain')
    return stitched


def compare(orders, stitched):
    problems = []
    if len(orders) != len(stitched):
        problems.append(f'{len(orders)} chains in the netlist, {len(stitched)} stitched')
    for index, (found, planned) in enumerate(zip(orders, stitched)):
        for position, (name, expected) in enumerate(zip(found, planned)):
            if name != expected:
                problems.append(f'chain {index} leaves the stitched order at flop {position}: {name} where {expected} was stitched')
                break
        else:
            if len(found) != len(planned):
                problems.append(f'chain {index} has {len(found)} flops, {len(planned)} stitched')
    return problems


def write_include(path, chains):
    count = len(chains)
    lengths = ', '.join(str(chain[0]) for chain in chains)
    polarities = ', '.join(f"1'b{chain[1]}" for chain in chains)
    with open(path, 'w') as include:
        include.write(f'localparam int CHAINS = {count};\n')
        include.write(f'localparam int LONGEST_CHAIN = {max(chain[0] for chain in chains)};\n')
        include.write(f'localparam int CHAIN_LENGTH [{count}] = \'{{{lengths}}};\n')
        include.write(f'localparam bit CHAIN_INVERTED [{count}] = \'{{{polarities}}};\n')


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: scan_chains.py NETLIST.v CHAINS.txt INCLUDE.svh')
    netlist, chain_list, include = sys.argv[1:]
    try:
        stitched = read_stitched(chain_list)
        chains, orders, flop_count, problems = trace(netlist)
    except (OSError, NetlistError, ChainListError) as error:
        print(f'SCAN FAIL trace: {error}')
        return 1
    problems += compare(orders, stitched)

    for index, (length, inverted, buffers, inverters) in enumerate(chains):
        print(f'scan chain {index:2d}: {length:4d} flops, {buffers:3d} buffers, {inverters} inverters, '
              f'{"inverting" if inverted else "non-inverting"}')
    print(f'scan chains: {len(chains)} chains, {sum(chain[0] for chain in chains)} of {flop_count} scan flops')
    print(f'stitched order: {len(stitched)} chains, {sum(len(planned) for planned in stitched)} flops in {chain_list}')
    if problems:
        for problem in problems[:10]:
            print(f'scan trace: {problem}')
        print(f'SCAN FAIL trace: {len(problems)} problems, first: {problems[0]}')
        return 1
    write_include(include, [(len(planned),) + chain[1:] for planned, chain in zip(stitched, chains)])
    return 0


if __name__ == '__main__':
    sys.exit(main())
