#!/usr/bin/env python3
"""Scan chain map of the chip, and the inputs of the scan shift simulation.

  scan_chains.py map OUT [--partition V] [--top V]   the chain and group map, from the final netlists
  scan_chains.py compare COMMITTED GENERATED         where two chain maps differ
  scan_chains.py sim LEVEL OUT NETLIST...            cell models, ports and chains for the bench
"""
import argparse
import os
import re
import sys

BUILD = os.environ.get('BUILD', 'build')
KIT = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
TEMPLATES = 'tb/models/scan'
PARTITION = 'tsn_port'
TOP = 'tropicbird_tsn'

# Partition p shifts in group p / 2 (the port clock gates of shift_clock_ctrl),
# and the top's own flops in group 0.
PARTITION_GROUP = {port: port // 2 for port in range(8)}
TOP_GROUP = 0


def read_report(level):
    path = os.path.join(BUILD, level, 'reports', 'scan_chains.txt')
    chains = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields and fields[0] == 'chain':
                chains[int(fields[1])] = {'group': fields[4], 'length': int(fields[5]),
                                          'inverted': int(fields[6]), 'first': None, 'last': None}
            elif fields and fields[0] == 'flop':
                chain = chains[int(fields[1])]
                if chain['first'] is None:
                    chain['first'] = fields[4]
                chain['last'] = fields[4]
    return chains


def chip_chains():
    """Chains at the top's scan ports: each partition's own, then the top's."""
    partition = read_report(PARTITION)
    rows = []
    for port in range(8):
        for bit, chain in sorted(partition.items()):
            rows.append(dict(chain, port=4 * port + bit, group=PARTITION_GROUP[port],
                             owner='u_port%d chain %d' % (port, bit)))
    for bit, chain in sorted(read_report(TOP).items()):
        rows.append(dict(chain, port=bit, group=TOP_GROUP, owner='top'))
    return rows


def level_chains(level):
    if level == TOP:
        return chip_chains()
    return [dict(chain, port=bit, group=0, owner=level) for bit, chain in sorted(read_report(level).items())]


# NETLISTS
LEF_DIR = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef')
CELL_LEFS = ['asap7sc7p5t_28_%s_1x_220121a.lef' % tag for tag in ('R', 'L', 'SL')] + ['fakeram_256x64.lef']

# Cells that a chain may pass through: input pin, output pin, inverting.
PASS_CELLS = [(r'(BUF|HB)', 'A', 'Y', 0),
              (r'(INV|CKINV)', 'A', 'Y', 1),
              (r'(DHL|DLL)', 'D', 'Q', 0)]


class ChainError(Exception):
    pass


def cell_outputs():
    outputs = {}
    for name in CELL_LEFS:
        macro = pin = None
        with open(os.path.join(LEF_DIR, name)) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) < 2:
                    continue
                if fields[0] == 'MACRO':
                    macro = fields[1]
                    outputs.setdefault(macro, set())
                elif fields[0] == 'PIN':
                    pin = fields[1]
                elif fields[0] == 'DIRECTION' and fields[1] == 'OUTPUT':
                    outputs[macro].add(pin)
    return outputs


def pass_cell(master):
    for pattern, input_pin, output_pin, inverting in PASS_CELLS:
        if re.match(pattern, master):
            return input_pin, output_pin, inverting
    return None


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return ['%s[%d]' % (name, index) for index in range(msb, lsb + step, step)]


def net_of(expression):
    expression = expression.strip()
    if not expression or re.match(r"\d+'[bhd]", expression):
        return None
    return expression


class Netlist:
    """One module of a flat netlist as written by the layout tool."""

    def __init__(self, path, outputs, blocks=()):
        self.path = path
        text = open(path).read()
        statements = text.split(';')
        self.name = re.match(r'\s*module\s+(\w+)', statements[0]).group(1)
        self.inputs = set()
        self.outputs = set()
        self.widths = {}
        self.cells = {}
        self.loads = {}
        self.driver = {}
        blocks = {block.name: block for block in blocks}
        for statement in statements[1:]:
            statement = statement.strip()
            declaration = re.match(r'(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$', statement)
            if declaration:
                kind, msb, lsb, name = declaration.groups()
                width = (int(msb), int(lsb)) if msb is not None else None
                if kind != 'wire':
                    self.widths[name] = width
                    (self.inputs if kind == 'input' else self.outputs).update(bits(name, width))
                continue
            cell = re.match(r'(\S+)\s+(\S+)\s*\((.*)\)$', statement, re.S)
            if not cell:
                continue
            master, name, body = cell.groups()
            name = name.lstrip('\\')
            block = blocks.get(master)
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body):
                if expression.strip().startswith('{'):
                    nets = [net_of(item) for item in expression.strip()[1:-1].split(',')]
                    width = block.widths.get(pin) if block else None
                    width = width or (len(nets) - 1, 0)
                    for bit, net in zip(bits(pin, width), nets):
                        pins[bit] = net
                else:
                    pins[pin] = net_of(expression)
            if not block and master not in outputs:
                if pins:
                    raise ChainError('%s: no pin directions for %s' % (self.name, master))
                continue
            output_pins = block.outputs if block else outputs[master]
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in output_pins:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (master, pins)
        self.blocks = blocks

    def is_register(self, name):
        return self.cells[name][0].startswith('SDF')

    # CHAINS
    def reach(self, start):
        """Scan inputs and ports that a net reaches through pass cells, each with
        its inversion and the cells on the way."""
        found = []
        came_from = {start: None}
        todo = [(start, 0)]
        while todo:
            net, inverted = todo.pop(0)
            if net in self.outputs and net.startswith('scan_out['):
                found.append(('port', net, inverted, net))
            for name, pin in self.loads.get(net, ()):
                master, pins = self.cells[name]
                if master.startswith('SDF') and pin == 'SI':
                    found.append(('register', name, inverted, net))
                elif master in self.blocks and pin.startswith('scan_in['):
                    found.append(('block', (name, pin), inverted, net))
                else:
                    stage = pass_cell(master)
                    if stage and pin == stage[0]:
                        output = pins.get(stage[1])
                        if output is not None and output not in came_from:
                            came_from[output] = (net, master)
                            todo.append((output, inverted ^ stage[2]))
        result = []
        for kind, what, inverted, net in found:
            path = []
            while came_from[net] is not None:
                net, master = came_from[net]
                path.append(master)
            result.append((kind, what, inverted, path[::-1]))
        return result

    def trace(self, scan_in, partition_chain):
        """The chain from an input port: its registers and partition segments in
        order, the output port and its inversion."""
        items = []
        cells = []
        seen = set()
        net = scan_in
        inverted = 0
        while True:
            found = self.reach(net)
            if len(found) != 1:
                where = 'after %s' % items[-1][1] if items else 'from %s' % scan_in
                ends = ', '.join('%s %s' % (kind, what) for kind, what, _, _ in found) or 'nothing'
                raise ChainError('%s: chain %s reaches %s' % (self.name, where, ends))
            kind, what, step, path = found[0]
            inverted ^= step
            cells.extend(path)
            if kind == 'port':
                return items, what, inverted, cells
            if kind == 'register':
                if what in seen:
                    raise ChainError('%s: chain from %s loops at %s' % (self.name, scan_in, what))
                seen.add(what)
                items.append(('register', what, inverted))
                inverted ^= 1
                net = self.cells[what][1].get('QN')
            else:
                name, pin = what
                segment = partition_chain(pin)
                items.append(('block', (name, pin, segment), inverted))
                inverted ^= segment['inverted']
                net = self.cells[name][1].get(segment['scan_out'])
            if net is None:
                raise ChainError('%s: chain from %s ends unconnected at %s' % (self.name, scan_in, items[-1][1]))

    # GROUPS
    def source(self, net):
        """The port that drives a net through pass cells, and its inversion."""
        inverted = 0
        for _ in range(64):
            if net in self.inputs:
                return net, inverted
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            stage = pass_cell(master)
            if not stage:
                return None
            inverted ^= stage[2]
            net = pins.get(stage[0])
        return None

    def gate_group(self, name):
        """The ring register index that enables a clock gate, or None for a
        functional gate."""
        net = self.cells[name][1].get('ENA')
        for _ in range(64):
            if net not in self.driver:
                return None
            driver, _ = self.driver[net]
            master, pins = self.cells[driver]
            ring = re.search(r'ring\[(\d+)\]', driver)
            if ring and master.startswith('DFF'):
                return int(ring.group(1))
            stage = pass_cell(master)
            if not stage:
                return None
            net = pins.get(stage[0])
        return None

    def clock_root(self, net, memo):
        """Where a clock net comes from in shift: an input port or a group clock gate."""
        path = []
        root = None
        for _ in range(256):
            if net in memo:
                root = memo[net]
                break
            path.append(net)
            if net in self.inputs:
                root = ('port', net)
                break
            if net not in self.driver:
                root = ('undriven', net)
                break
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            stage = pass_cell(master)
            if stage:
                net = pins.get(stage[0])
            elif master.startswith('ICG'):
                group = self.gate_group(name)
                if group is not None:
                    root = ('group', group)
                    break
                net = pins.get('CLK')
            elif master.startswith('AO22'):
                # A clock mux takes, in test mode, the input whose partner is test_mode.
                net = None
                for clock, select in (('A1', 'A2'), ('A2', 'A1'), ('B1', 'B2'), ('B2', 'B1')):
                    if self.source(pins.get(select)) == ('test_mode', 0):
                        net = pins.get(clock)
                if net is None:
                    root = ('cell', name)
                    break
            else:
                root = ('cell', name)
                break
        for item in path:
            memo[item] = root
        return root


def level_chains_of(netlist, partition_chain=None):
    chains = {}
    ports = sorted((net for net in netlist.inputs if net.startswith('scan_in[')),
                   key=lambda net: int(net[8:-1]))
    for port in ports:
        items, scan_out, inverted, cells = netlist.trace(port, partition_chain)
        chains[port] = dict(items=items, scan_out=scan_out, inverted=inverted, cells=cells)
    registers = {name for name in netlist.cells if netlist.is_register(name)}
    chained = {what for chain in chains.values() for kind, what, _ in chain['items'] if kind == 'register'}
    if registers - chained:
        missing = sorted(registers - chained)
        raise ChainError('%s: %d scan registers on no chain, such as %s' % (netlist.name, len(missing), missing[0]))
    return chains


def cell_counts(cells):
    counts = {}
    for master in cells:
        kind = 'hold' if master.startswith('HB') else 'inverter' if 'INV' in master[:5] else \
            'latch' if master[:3] in ('DHL', 'DLL') else 'buffer'
        counts[kind] = counts.get(kind, 0) + 1
    return counts


def port_index(port):
    return int(re.search(r'\[(\d+)\]$', port).group(1))


def netlist_map(partition_path, top_path):
    """Both levels' chains traced through their final netlists."""
    outputs = cell_outputs()
    partition = Netlist(partition_path, outputs)
    partition_chains = level_chains_of(partition)
    memo = {}
    partition_roots = set()
    for chain in partition_chains.values():
        for kind, what, _ in chain['items']:
            partition_roots.add(partition.clock_root(partition.cells[what][1]['CLK'], memo))
    if partition_roots != {('port', 'clk')}:
        raise ChainError('tsn_port: scan registers clocked from %s' % sorted(partition_roots))

    def partition_chain(pin):
        return dict(partition_chains[pin], length=len(partition_chains[pin]['items']))

    top = Netlist(top_path, outputs, [partition])
    top_chains = level_chains_of(top, partition_chain)
    memo = {}
    rows = []
    for port, chain in top_chains.items():
        groups = set()
        registers = []
        cells = list(chain['cells'])
        owners = []
        for kind, what, inverted in chain['items']:
            if kind == 'register':
                groups.add(top.clock_root(top.cells[what][1]['CLK'], memo))
                registers.append(what)
                if 'top' not in owners:
                    owners.append('top')
            else:
                name, pin, segment = what
                groups.add(top.clock_root(top.cells[name][1]['clk'], memo))
                registers.extend('%s/%s' % (name, item[1]) for item in segment['items'])
                cells.extend(segment['cells'])
                owners.append('%s chain %d' % (name, port_index(pin)))
        if len(groups) != 1 or list(groups)[0][0] != 'group':
            raise ChainError('tropicbird_tsn: chain from %s shifts on %s' % (port, sorted(groups)))
        rows.append(dict(scan_in=port, scan_out=chain['scan_out'], group=list(groups)[0][1],
                         length=len(registers), inverted=chain['inverted'], owner=', '.join(owners),
                         first=registers[0], last=registers[-1], items=chain['items'],
                         cells=cell_counts(cells)))
    return partition_chains, rows


def write_map(out, partition_path, top_path):
    partition_chains, rows = netlist_map(partition_path, top_path)
    rows.sort(key=lambda row: port_index(row['scan_in']))
    lines = ['# Generated by scripts/scan_chains.py (make scan-map) from the final netlists; do not edit.',
             '# Each chain is traced through the netlists from its scan_in port to its scan_out port,',
             '# through buffers, inverters, hold cells and latches and across the partition pins.',
             '# INVERTED 1: scan_out gives the complement of the bit shifted in LENGTH group edges before.',
             '# GROUP: the ring register that enables the clock gate at the root of the chain\'s clocks.']
    header = ('CHAIN', 'SCAN_IN', 'SCAN_OUT', 'GROUP', 'LENGTH', 'INVERTED', 'OWNER', 'FIRST AND LAST REGISTER')
    table = [header] + [(str(port_index(row['scan_in'])), row['scan_in'], row['scan_out'], str(row['group']),
                         str(row['length']), str(row['inverted']), row['owner'],
                         '%s  %s' % (row['first'], row['last'])) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header) - 1)]
    for line in table:
        lines.append(' '.join(field.ljust(width) for field, width in zip(line, widths)) + ' ' + line[-1])
    lines.append('# group lengths: ' + ', '.join(
        'group %d %d' % (group, max(row['length'] for row in rows if row['group'] == group))
        for group in sorted({row['group'] for row in rows})))
    lines.append('# cells between registers: ' + ', '.join(
        '%s %d' % (kind, sum(row['cells'].get(kind, 0) for row in rows))
        for kind in ('buffer', 'hold', 'inverter', 'latch')))

    # ORDER
    lines.append('')
    lines.append('# ORDER')
    lines.append('# Registers from scan_in to scan_out. INVERTED 1: the register holds the complement of the')
    lines.append('# bit shifted in. The partition\'s chains are listed once under tsn_port, and a chip chain')
    lines.append('# that passes through u_portP lists that segment on one line, with its names under u_portP/.')
    lines.append('LEVEL          CHAIN POSITION  INVERTED REGISTER')
    for port, chain in sorted(partition_chains.items(), key=lambda item: port_index(item[0])):
        for position, (_, name, inverted) in enumerate(chain['items']):
            lines.append('%-14s %-5d %-9d %-8d %s' % ('tsn_port', port_index(port), position, inverted, name))
    for row in rows:
        position = 0
        for kind, what, inverted in row['items']:
            if kind == 'register':
                lines.append('%-14s %-5d %-9d %-8d %s' % ('tropicbird_tsn', port_index(row['scan_in']), position,
                                                          inverted, what))
                position += 1
            else:
                name, pin, segment = what
                span = '%d-%d' % (position, position + segment['length'] - 1)
                lines.append('%-14s %-5d %-9s %-8d %s/ tsn_port chain %d, %s to %s' % (
                    'tropicbird_tsn', port_index(row['scan_in']), span, inverted, name, port_index(pin),
                    pin, segment['scan_out']))
                position += segment['length']
    os.makedirs(os.path.dirname(out) or '.', exist_ok=True)
    with open(out, 'w') as text:
        text.write('\n'.join(lines) + '\n')
    for row in rows:
        print('%-12s %-13s group %d length %5d inverted %d  %s' % (row['scan_in'], row['scan_out'], row['group'],
                                                                   row['length'], row['inverted'], row['owner']))


def map_rows(path):
    summary = {}
    order = {}
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields or line.startswith('#') or fields[0] in ('CHAIN', 'LEVEL'):
                continue
            if fields[0] in (PARTITION, TOP):
                order.setdefault((fields[0], int(fields[1])), []).append(' '.join(fields[2:]))
            else:
                summary[int(fields[0])] = ' '.join(fields)
    return summary, order


def compare_maps(committed, generated):
    """Differences between two chain maps, by chain: the summary line and the
    first register out of place."""
    old_summary, old_order = map_rows(committed)
    new_summary, new_order = map_rows(generated)
    failures = []
    for chain in sorted(set(old_summary) | set(new_summary)):
        if old_summary.get(chain) != new_summary.get(chain):
            failures.append('chain %d: %s in %s, %s generated' % (
                chain, old_summary.get(chain, 'missing'), committed, new_summary.get(chain, 'missing')))
    for key in sorted(set(old_order) | set(new_order)):
        old = old_order.get(key, [])
        new = new_order.get(key, [])
        for position in range(max(len(old), len(new))):
            old_line = old[position] if position < len(old) else 'nothing'
            new_line = new[position] if position < len(new) else 'nothing'
            if old_line != new_line:
                failures.append('%s chain %d, line %d of its order: %s in %s, %s generated' % (
                    key[0], key[1], position, old_line, committed, new_line))
                break
    if not failures and open(committed).read() != open(generated).read():
        failures.append('%s and %s differ outside the chains' % (committed, generated))
    for failure in failures:
        print('FAIL ' + failure)
    print('chain map %s' % ('differs from the netlists' if failures else 'matches the netlists'))
    return not failures


# CELL MODELS
def kit_modules():
    modules = {}
    for name in sorted(os.listdir(KIT)):
        if not name.startswith('asap7sc7p5t_') or 'SEQ' in name:
            continue
        text = open(os.path.join(KIT, name)).read()
        for match in re.finditer(r'^module\s+(\w+)\s*\(.*?^endmodule', text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    return modules


def templates():
    found = {}
    for name in os.listdir(TEMPLATES):
        if name.endswith('.sv'):
            module = name[:-3]
            family = re.match(r'([A-Z]+)', module).group(1)
            found[family] = (module, open(os.path.join(TEMPLATES, name)).read())
    return found


def cell_models(masters):
    kit = kit_modules()
    own = templates()
    text = []
    missing = []
    for master in sorted(masters):
        match = re.match(r'(\w+)_ASAP7_75t_(R|L|SL)$', master)
        if not match:
            continue
        twin = match.group(1) + '_ASAP7_75t_R'
        family = re.match(r'([A-Z]+)', master).group(1)
        if family in own:
            module, body = own[family]
            text.append(re.sub(r'\b%s\b' % module, master, body))
        elif twin in kit:
            text.append(re.sub(r'\b%s\b' % twin, master, kit[twin]))
        elif re.match(r'(TAPCELL|FILLER|DECAP)', master):
            text.append('module %s;\nendmodule\n' % master)
        else:
            missing.append(master)
    if missing:
        sys.exit('scan_chains.py: no model for ' + ' '.join(missing))
    return '\n'.join(text)


# PORTS
def ports_of(netlist, top):
    text = open(netlist).read()
    start = re.search(r'^module\s+%s\s*\(' % re.escape(top), text, re.M)
    end = text.index('endmodule', start.end())
    ports = []
    for match in re.finditer(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;\s]+)\s*;', text[start.end():end], re.M):
        ports.append((match.group(1), match.group(2) or '', match.group(3)))
    return ports


def dut_include(level, ports):
    lines = ['// DUT ports and instance'] + ['logic %s %s;' % (width, name) for _, width, name in ports]
    lines.append('%s dut (' % level)
    lines.append(',\n'.join('  .%s(%s)' % (name, name) for _, _, name in ports))
    lines.append(');')
    lines.append('')
    lines.append('// Every input idle: active-low resets released, the rest low.')
    lines.append('task automatic idle_inputs();')
    for direction, _, name in ports:
        if direction == 'input':
            lines.append('  %s = %s;' % (name, "'1" if re.match(r'rst\w*_n$', name) else "'0"))
    lines.append('endtask')
    return '\n'.join(lines) + '\n'


def chain_include(level, rows, width):
    rows = sorted(rows, key=lambda row: row['port'])
    top = level == TOP
    lines = ['localparam int CHAINS = %d;' % len(rows),
             'localparam int WIDTH = %d;' % width,
             'localparam int GROUPS = %d;' % (4 if top else 1),
             'localparam int PORT [CHAINS] = \'{%s};' % ', '.join(str(row['port']) for row in rows),
             'localparam int LENGTH [CHAINS] = \'{%s};' % ', '.join(str(row['length']) for row in rows),
             'localparam bit INVERTED [CHAINS] = \'{%s};' % ', '.join(str(row['inverted']) for row in rows),
             'localparam int GROUP [CHAINS] = \'{%s};' % ', '.join(str(row['group'] if top else 0) for row in rows),
             '`define SCAN_CLOCK %s' % ('clk_core' if top else 'clk'),
             '`define SCAN_RESET %s' % ('rst_core_n' if top else 'rst_n')]
    if top:
        lines += ['`define SCAN_PHASE scan_phase',
                  '`define SCAN_APB_CLOCK clk_apb',
                  '`define SCAN_APB_RESET rst_apb_n']
    return '\n'.join(lines) + '\n'


def write_sim(level, out, netlists):
    os.makedirs(out, exist_ok=True)
    masters = set()
    for netlist in netlists:
        for match in re.finditer(r'^\s*(\w+_ASAP7_75t_\w+)\s', open(netlist).read(), re.M):
            masters.add(match.group(1))
    with open(os.path.join(out, 'cells.v'), 'w') as text:
        text.write(cell_models(masters))
    ports = ports_of(netlists[0], level)
    with open(os.path.join(out, 'dut.svh'), 'w') as text:
        text.write(dut_include(level, ports))
    width = max(int(re.match(r'\[(\d+):', w).group(1)) + 1 for _, w, name in ports if name == 'scan_in')
    with open(os.path.join(out, 'chains.svh'), 'w') as text:
        text.write(chain_include(level, level_chains(level), width))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    chip = commands.add_parser('map')
    chip.add_argument('out')
    chip.add_argument('--partition', default=os.path.join(BUILD, PARTITION, 'final.v'))
    chip.add_argument('--top', default=os.path.join(BUILD, TOP, 'final.v'))
    check = commands.add_parser('compare')
    check.add_argument('committed')
    check.add_argument('generated')
    sim = commands.add_parser('sim')
    sim.add_argument('level')
    sim.add_argument('out')
    sim.add_argument('netlists', nargs='+')
    args = parser.parse_args()
    if args.command == 'map':
        try:
            write_map(args.out, args.partition, args.top)
        except (ChainError, OSError) as error:
            sys.exit('scan_chains.py: %s' % error)
    elif args.command == 'compare':
        sys.exit(0 if compare_maps(args.committed, args.generated) else 1)
    else:
        write_sim(args.level, args.out, args.netlists)


if __name__ == '__main__':
    main()
