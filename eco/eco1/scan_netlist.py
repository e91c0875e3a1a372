#!/usr/bin/env python3
# Patched synthesis netlist with the scan flops and chains of the routed channel
import argparse
import re
from collections import defaultdict


# Liberty: pin directions and the kind of each cell

def read_liberty(paths):
    cells = {}
    group = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        stack = []
        position = 0
        cell = None
        while True:
            brace = text.find('{', position)
            close = text.find('}', position)
            if close < 0:
                break
            if 0 <= brace < close:
                line_start = text.rfind('\n', 0, brace) + 1
                header = group.search(text, line_start, brace + 1)
                kind, name = (header.group(1), header.group(2).strip()) if header else ('', '')
                scan_attributes(text, position, brace, stack, cells, cell, attribute)
                stack.append((kind, name))
                if kind == 'cell':
                    cell = {'pins': {}, 'kind': 'logic', 'functions': {}, 'macro': path != paths[0]}
                    cells[name] = cell
                elif kind in ('ff', 'ff_bank') and cell is not None:
                    cell['kind'] = 'flop'
                elif kind in ('latch', 'clock_gating_integrated_cell', 'statetable') and cell is not None:
                    if cell['kind'] != 'flop':
                        cell['kind'] = 'gate'
                position = brace + 1
            else:
                scan_attributes(text, position, close, stack, cells, cell, attribute)
                kind, name = stack.pop()
                if kind == 'cell':
                    cell = None
                position = close + 1
    for name, cell in cells.items():
        if cell['macro']:
            cell['kind'] = 'macro'
        outputs = [pin for pin, direction in cell['pins'].items() if direction == 'output']
        inputs = [pin for pin, direction in cell['pins'].items() if direction == 'input']
        if cell['kind'] == 'logic' and len(outputs) == 1:
            function = cell['functions'].get(outputs[0], '').strip()
            if function in ('0', '1'):
                cell['kind'] = 'tie'
            elif len(inputs) == 1 and function == inputs[0]:
                cell['kind'] = 'buffer'
        if 'clock_gate' in cell or re.search(r'lgcp', name):
            cell['kind'] = 'gate'
    return cells


def scan_attributes(text, start, end, stack, cells, cell, attribute):
    if cell is None or not stack:
        return
    kind, name = stack[-1]
    if kind not in ('pin', 'bus'):
        if kind == 'cell':
            for match in attribute.finditer(text, start, end):
                if match.group(1) == 'clock_gating_integrated_cell':
                    cell['clock_gate'] = True
        return
    for match in attribute.finditer(text, start, end):
        key, value = match.group(1), match.group(2).strip()
        if key == 'direction':
            base = name.split('[')[0]
            if len(stack) >= 2 and stack[-2][0] == 'bus':
                continue
            cell['pins'][base] = value
        elif key == 'function':
            cell['functions'][name] = value


# Gate-level Verilog, flat

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(.)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, word, number, other = match.groups()
        if escaped:
            yield ('id', escaped[1:], True)
        elif constant:
            yield ('const', constant, False)
        elif word:
            yield ('id', word, False)
        elif number:
            yield ('num', number, False)
        elif other:
            yield ('sym', other, False)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.declared = []
        self.insts = {}
        self.escaped = set()
        self.ranges = {}
        self.parse(list(tokens(open(path).read())))

    def parse(self, toks):
        position = 0

        def take():
            nonlocal position
            token = toks[position]
            position += 1
            return token

        def peek():
            return toks[position][1] if position < len(toks) else None

        while position < len(toks):
            kind, value, escaped = take()
            if kind != 'id':
                continue
            if value == 'module':
                take()
                while peek() != ';':
                    take()
                take()
            elif value in ('input', 'output', 'inout', 'wire'):
                bits = None
                if peek() == '[':
                    take()
                    high = int(take()[1])
                    take()
                    low = int(take()[1])
                    take()
                    bits = range(min(high, low), max(high, low) + 1)
                while True:
                    _, name, name_escaped = take()
                    if name_escaped:
                        self.escaped.add(name)
                    self.declared.append((value, name, bits))
                    if bits is not None:
                        self.ranges[name] = bits
                    if value != 'wire':
                        for bit in (bits if bits is not None else [None]):
                            self.ports[name if bit is None else '%s[%d]' % (name, bit)] = value
                    if take()[1] == ';':
                        break
            elif value in ('endmodule', 'assign'):
                if value == 'assign':
                    raise SystemExit('cones: assign statements are not read')
            else:
                master = value
                _, name, name_escaped = take()
                if name_escaped:
                    self.escaped.add(name)
                take()  # (
                pins = {}
                while peek() != ')':
                    symbol = take()[1]
                    if symbol == ',':
                        continue
                    pin = take()[1]
                    take()  # (
                    nets = []
                    depth = 0
                    while True:
                        kind2, item, item_escaped = take()
                        if item == '(' and kind2 == 'sym':
                            depth += 1
                        elif item == ')' and kind2 == 'sym':
                            if depth == 0:
                                break
                            depth -= 1
                        elif item in ('{', '}', ',') and kind2 == 'sym':
                            continue
                        elif kind2 == 'id':
                            if item_escaped:
                                self.escaped.add(item)
                            if peek() == '[' and not item_escaped or (peek() == '[' and item in self.ranges):
                                take()
                                bit = take()[1]
                                take()
                                nets.append('%s[%s]' % (item, bit))
                            elif item in self.ranges and not item_escaped:
                                nets.extend('%s[%d]' % (item, bit) for bit in reversed(self.ranges[item]))
                            else:
                                nets.append(item)
                        elif kind2 == 'const':
                            nets.append(item)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    elif nets:
                        for index, net in enumerate(reversed(nets)):
                            pins['%s[%d]' % (pin, index)] = net
                take()  # )
                take()  # ;
                self.insts[name] = (master, pins)

    def connect(self, library):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
        for name, (master, pins) in self.insts.items():
            cell = library.get(master)
            if cell is None:
                raise SystemExit('cones: no Liberty view of %s (%s)' % (master, name))
            for pin, net in pins.items():
                direction = cell['pins'].get(pin.split('[')[0])
                if direction is None:
                    raise SystemExit('cones: %s has no pin %s' % (master, pin))
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, pins) in self.insts.items():
            if library[master]['kind'] == 'flop':
                self.registers[register_key(name)] = name


def base_name(master):
    return re.sub(r'_\d+$', '', master)




def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]*$', '', name)


def verilog_name(netlist, name):
    return '\\%s ' % name if name in netlist.escaped else name


def write_verilog(netlist, top, path, header):
    with open(path, 'w') as out:
        out.write('/* %s */\n' % header)
        ports = [name for kind, name, bits in netlist.declared if kind != 'wire']
        out.write('module %s(%s);\n' % (top, ', '.join(verilog_name(netlist, p) for p in ports)))
        for kind, name, bits in netlist.declared:
            span = '' if bits is None else ' [%d:%d]' % (bits[-1], bits[0])
            out.write('  %s%s %s;\n' % (kind, span, verilog_name(netlist, name)))
        for name, (master, pins) in netlist.insts.items():
            buses = defaultdict(dict)
            single = []
            for pin, net in pins.items():
                match = re.match(r'(\w+)\[(\d+)\]$', pin)
                if match:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    single.append((pin, net))
            items = ['.%s(%s)' % (pin, verilog_name(netlist, net)) for pin, net in single]
            for pin, bits in buses.items():
                nets = [verilog_name(netlist, bits[index]) for index in sorted(bits, reverse=True)]
                items.append('.%s({ %s })' % (pin, ', '.join(nets)))
            out.write('  %s %s (\n    %s\n  );\n' % (master, verilog_name(netlist, name), ',\n    '.join(items)))
        out.write('endmodule\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--top', default='dmc_channel')
    parser.add_argument('--scan-enable', default='scan_en')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    new = Netlist(args.new)
    routed = Netlist(args.routed)
    new.connect(library)
    routed.connect(library)

    # Source of a routed net through buffers and inverters: a register pin or a port, and
    # whether an odd number of inverters lies between
    def source(net):
        seen = set()
        inverted = False
        while net not in seen:
            seen.add(net)
            driver = routed.driver.get(net)
            if driver is None:
                raise SystemExit('scan_netlist: %s has no driver' % net)
            if driver[0] == 'port':
                return driver, inverted
            master, pins = routed.insts[driver[0]]
            cell = library[master]
            if cell['kind'] == 'buffer' or base_name(master) == 'sg13g2_inv':
                inverted ^= cell['kind'] != 'buffer'
                net = pins[next(p for p in pins if cell['pins'][p] == 'input')]
                continue
            if cell['kind'] != 'flop':
                raise SystemExit('scan_netlist: %s reaches %s (%s), not a register or port' % (net, driver[0], master))
            return driver, inverted
        raise SystemExit('scan_netlist: loop of buffers at %s' % net)

    scan_flops = {name: pins for name, (master, pins) in routed.insts.items() if 'SCD' in pins}
    scan_source = {name: source(pins['SCD']) for name, pins in scan_flops.items()}

    # A chain that passed through a register that the patch removes closes over it
    def new_signal(driver, inverted, depth=0):
        if driver[0] == 'port':
            if inverted:
                raise SystemExit('scan_netlist: inverted port %s in a chain' % driver[1])
            return driver[1]
        name, pin = driver
        key = register_key(name)
        if key not in new.registers:
            if depth > len(scan_source):
                raise SystemExit('scan_netlist: chain loop at %s' % name)
            before, flip = scan_source[name]
            return new_signal(before, inverted ^ flip, depth + 1)
        pins = new.insts[new.registers[key]][1]
        label = re.sub(r'[^A-Za-z0-9_]', '_', key)
        if pin not in pins:
            pins[pin] = 'scan_%s_%s' % (label, pin)
            new.declared.append(('wire', pins[pin], None))
        if not inverted:
            return pins[pin]
        for load, load_pin in new.loads.get(pins[pin], []):
            master, load_pins = new.insts[load]
            if base_name(master) == 'sg13g2_inv':
                return load_pins['Y']
        inverter = 'scan_inv_%s_%s' % (label, pin)
        if inverter not in new.insts:
            new.insts[inverter] = ('sg13g2_inv_1', {'A': pins[pin], 'Y': inverter + '_y'})
            new.declared.append(('wire', inverter + '_y', None))
            new.loads[pins[pin]].append((inverter, 'A'))
        return inverter + '_y'

    swapped = 0
    for name, (master, pins) in routed.insts.items():
        if library.get(master, {}).get('kind') != 'flop':
            continue
        key = register_key(name)
        if key not in new.registers:
            continue
        new_name = new.registers[key]
        new_master, new_pins = new.insts[new_name]
        if name in scan_flops:
            enable = source(pins['SCE'])
            if enable != (('port', args.scan_enable), False):
                raise SystemExit('scan_netlist: %s/SCE comes from %s' % (name, enable))
            new_pins['SCD'] = new_signal(*scan_source[name])
            new_pins['SCE'] = args.scan_enable
            swapped += 1
        new.insts[new_name] = (master, new_pins)

    # Scan outputs: the routed chain ends take the place of the tied outputs
    outputs = 0
    for port, direction in routed.ports.items():
        if direction != 'output' or not port.startswith('scan_out'):
            continue
        end, inverted = source(port)
        driver = new.driver.get(port)
        if driver is None or driver[0] == 'port':
            raise SystemExit('scan_netlist: %s has no driver in the new netlist' % port)
        master, pins = new.insts[driver[0]]
        if library[master]['kind'] != 'buffer':
            raise SystemExit('scan_netlist: %s is driven by %s, not a buffer' % (port, master))
        for pin in pins:
            if library[master]['pins'][pin] == 'input':
                pins[pin] = new_signal(end, inverted)
        outputs += 1

    write_verilog(new, args.top, args.out, 'Generated by eco/eco1/scan_netlist.py from %s and the chains of %s' % (args.new, args.routed))
    unrouted = sorted(set(new.registers) - {register_key(name) for name in routed.insts})
    print('scan_netlist: %d scan flops and %d scan outputs as routed, %d new registers: %s'
          % (swapped, outputs, len(unrouted), ' '.join(unrouted)))


if __name__ == '__main__':
    main()
