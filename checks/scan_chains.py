#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r'^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$')
CONNECTION = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
DECLARATION = re.compile(r'^(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', re.S)


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return '\\' + text[1:].split()[0]
    return text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.loads = {}

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith('{'):
            found = []
            for part in split_concatenation(expression[1:-1]):
                found.extend(self.bits(part))
            return found
        if re.match(r"^\d+'[bh]", expression):
            return ['const']
        name = net_name(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{i}]' for i in range(high, low + step, step)]
        return [name]

    def add_statement(self, text):
        text = text.strip()
        if not text:
            return
        match = DECLARATION.match(text)
        if match:
            kind, has_range, high, low, names = match.groups()
            for name in (net_name(n) for n in names.split(',') if n.strip()):
                if has_range:
                    self.widths[name] = (int(high), int(low))
                if kind != 'wire':
                    self.directions[name] = kind
            return
        if text.startswith('assign '):
            left, right = text[len('assign '):].split('=', 1)
            for target, source in zip(self.bits(left), self.bits(right)):
                self.assigns.append((target, source))
            return
        head, _, body = text.partition('(')
        words = head.split()
        if len(words) < 2:
            raise Failure(f'{self.name}: unparsed statement {text[:80]!r}')
        cell = words[0]
        instance = net_name(' '.join(words[1:]) + ' ')
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            pins[pin] = self.bits(expression)
        self.instances[instance] = (cell, pins)

    def index(self):
        for instance, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    bit_pin = pin if width == 1 else f'{pin}[{width - 1 - position}]'
                    self.loads.setdefault(net, []).append((instance, bit_pin))
        for target, source in self.assigns:
            self.loads.setdefault(source, []).append(('assign', target))


def split_concatenation(text):
    parts = []
    current = ''
    escaped = False
    for character in text:
        if escaped:
            current += character
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
            current += character
        elif character == ',':
            parts.append(current)
            current = ''
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, copy_path):
    modules = {}
    module = None
    statement = ''
    with open(path) as source, open(copy_path, 'w') as copy:
        for line in source:
            if PHYSICAL.match(line):
                continue
            copy.write(line)
            stripped = line.strip()
            if module is None:
                match = re.match(r'^module\s+(\S+)\s*\((.*)$', stripped)
                if match:
                    module = Module(match.group(1))
                    statement = match.group(2)
                    if statement.rstrip().endswith(';'):
                        module.ports = [p.strip() for p in statement.rstrip(' );').split(',') if p.strip()]
                        statement = None
                continue
            if statement is not None and not module.ports:
                statement += ' ' + stripped
                if stripped.endswith(';'):
                    module.ports = [p.strip() for p in statement.rstrip(' );').split(',') if p.strip()]
                    statement = ''
                continue
            if stripped == 'endmodule':
                module.index()
                modules[module.name] = module
                module = None
                continue
            statement += ' ' + line.rstrip('\n')
            if stripped.endswith(';'):
                module.add_statement(statement.strip().rstrip(';'))
                statement = ''
    if module is not None:
        raise Failure(f'{path}: module {module.name} has no endmodule')
    if not modules:
        raise Failure(f'{path}: no module found')
    return modules


def is_buffer(cell):
    return re.match(r'^(BUF|HB|INV)', cell) is not None


def is_scan_flop(cell):
    return cell.startswith('SDF')


def scan_loads(module, net, blocks, depth=0):
    # scan loads reached through buffers and inverters, each with the inversions on the way
    if depth > 64:
        raise Failure(f'{module.name}: buffer path from {net} is deeper than 64 cells')
    found = []
    if re.match(r'^scan_out\[\d+\]$', net) and module.directions.get('scan_out') == 'output':
        found.append(('port', net, 0))
    for instance, pin in module.loads.get(net, []):
        if instance == 'assign':
            found.extend(scan_loads(module, pin, blocks, depth + 1))
            continue
        cell, pins = module.instances[instance]
        if is_scan_flop(cell) and pin == 'SI':
            found.append(('flop', instance, 0))
        elif cell in blocks and pin.startswith('scan_in['):
            found.append(('block', instance, 0, pin))
        elif is_buffer(cell) and pin == 'A':
            output = pins.get('Y', [])
            if len(output) != 1:
                raise Failure(f'{module.name}: {cell} {instance} has no output Y')
            inversion = 1 if cell.startswith('INV') else 0
            for load in scan_loads(module, output[0], blocks, depth + 1):
                found.append((load[0], load[1], load[2] ^ inversion) + tuple(load[3:]))
    return found


def trace(module, scan_in, blocks):
    net = scan_in
    length = 0
    inversions = 0
    visited = set()
    limit = len(module.instances) + 8
    for _ in range(limit):
        loads = scan_loads(module, net, blocks)
        if len(loads) != 1:
            raise Failure(f'{module.name} {scan_in}: {len(loads)} scan loads after {length} flops on net {net}')
        kind, name, parity = loads[0][:3]
        inversions ^= parity
        if kind == 'port':
            return name, length, inversions
        if name in visited:
            raise Failure(f'{module.name} {scan_in}: meets {name} twice')
        visited.add(name)
        cell, pins = module.instances[name]
        if kind == 'block':
            block_in = loads[0][3]
            block_out = block_in.replace('scan_in', 'scan_out')
            end, block_length, block_inversions = blocks[cell][block_in]
            if end != block_out:
                raise Failure(f'{cell} {block_in} ends at {end}, not {block_out}')
            bus = block_out.split('[')[0]
            bit = int(block_out.split('[')[1].rstrip(']'))
            nets = pins.get(bus, [])
            if len(nets) <= bit:
                raise Failure(f'{module.name}: {name} has no connection on {block_out}')
            net = nets[len(nets) - 1 - bit]
            length += block_length
            inversions ^= block_inversions
            continue
        length += 1
        if 'QN' in pins:
            net = pins['QN'][0]
            inversions ^= 1
        elif 'Q' in pins:
            net = pins['Q'][0]
        else:
            raise Failure(f'{module.name} {scan_in}: flop {name} drives nothing')
    raise Failure(f'{module.name} {scan_in}: no end after {limit} steps')


def read_report(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) not in (3, 4) or not re.match(r'^scan_in\[\d+\]$', words[0]) or not words[2].isdigit():
                raise Failure(f'{path}:{number}: unparsed line {line.strip()!r}')
            chains.append((words[0], words[1], int(words[2])))
    if not chains:
        raise Failure(f'{path}: no chains')
    return chains


def write_bench(out, level, module, chains, traced):
    count = len(chains)
    clocks = sorted({clock for _, clock, _ in chains})
    with open(f'{out}/chains.svh', 'w') as include:
        include.write(f'localparam int CHAINS = {count};\n')
        include.write(f'localparam string LEVEL = "{level}";\n')
        lengths = ', '.join(str(traced[name][1]) for name, _, _ in chains)
        inverts = ', '.join(f"1'b{traced[name][2]}" for name, _, _ in chains)
        names = ', '.join(f'"{name}"' for name, _, _ in chains)
        include.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        include.write(f"localparam string NAME [CHAINS] = '{{{names}}};\n")
        include.write(f'localparam int LONGEST = {max(traced[name][1] for name, _, _ in chains)};\n')
    connections = []
    for port in module.ports:
        name = net_name(port)
        direction = module.directions.get(name)
        if direction is None:
            raise Failure(f'{level}: port {name} has no direction')
        if direction == 'output':
            connections.append(f'.{name}({"scan_out" if name == "scan_out" else ""})')
        elif name in clocks:
            connections.append(f'.{name}(clock)')
        elif name in ('scan_en', 'test_mode'):
            connections.append(f".{name}(1'b1)")
        elif name == 'scan_in':
            connections.append('.scan_in(scan_in)')
        else:
            connections.append(f".{name}('0)")
    width = module.widths.get('scan_in', (0, 0))[0] + 1
    if width != count:
        raise Failure(f'{level}: {width} scan inputs, {count} chains in the report')
    with open(f'{out}/scan_dut.sv', 'w') as wrapper:
        wrapper.write(f'module scan_dut (input logic clock, input logic [{count - 1}:0] scan_in, output wire [{count - 1}:0] scan_out);\n')
        wrapper.write(f'  {level} level (\n    ' + ',\n    '.join(connections) + ');\n')
        wrapper.write('endmodule\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--block', action='append', default=[], help='NAME=NETLIST=REPORT')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    try:
        blocks = {}
        for entry in arguments.block:
            name, netlist, report = entry.split('=')
            block_modules = read_netlist(netlist, f'{arguments.out}/{name}.v')
            if name not in block_modules:
                raise Failure(f'{netlist} does not hold {name}')
            blocks[name] = {}
            for scan_in, _, length in read_report(report):
                end, traced_length, inversions = trace(block_modules[name], scan_in, {})
                if traced_length != length:
                    raise Failure(f'{name} {scan_in}: {traced_length} flops in the netlist, {length} in {report}')
                blocks[name][scan_in] = (end, traced_length, inversions)

        modules = read_netlist(arguments.netlist, f'{arguments.out}/{arguments.level}.v')
        if arguments.level not in modules:
            raise Failure(f'{arguments.netlist} does not hold {arguments.level}')
        module = modules[arguments.level]
        chains = read_report(arguments.report)
        traced = {}
        for scan_in, clock, length in chains:
            end, traced_length, inversions = trace(module, scan_in, blocks)
            expected_end = scan_in.replace('scan_in', 'scan_out')
            if end != expected_end:
                raise Failure(f'{arguments.level} {scan_in} ends at {end}, not {expected_end}')
            if traced_length != length:
                raise Failure(f'{arguments.level} {scan_in}: {traced_length} flops in the netlist, {length} in {arguments.report}')
            traced[scan_in] = (end, traced_length, inversions)
            print(f'chain {scan_in} {clock} length {traced_length} inverting {inversions}')
        # every scan flop of the level on a chain, and every partition chain passed through
        block_flops = sum(sum(length for _, length, _ in blocks[cell].values())
                          for cell, _ in module.instances.values() if cell in blocks)
        own = sum(length for _, length, _ in traced.values()) - block_flops
        flops = sum(1 for cell, _ in module.instances.values() if is_scan_flop(cell))
        if own != flops:
            raise Failure(f'{arguments.level}: {flops} scan flops in the netlist, {own} on its chains')
        print(f'{arguments.level}: {flops} scan flops, all on the chains')
        write_bench(arguments.out, arguments.level, module, chains, traced)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f'scan chains FAIL: {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
