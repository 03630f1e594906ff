#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import struct
import sys
import tomllib
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bump_sources import BUMP_ORIGIN_UM, BUMP_PITCH_UM, PAD_UM  # noqa: E402

TOP = 'tropicbird_tsn'
PARTITION = 'tsn_port'
RAILS = ('VDD', 'VSS')
SUPPLY_V = 0.7
TOLERANCE = 0.001                  # of the expected rail current

METHOD = ('Each bump carries the sum of the branch currents that leave the grid nodes '
          'held at the supply inside its source boxes in the static IR solution of '
          'sign-off, since no node of a rail lies beyond its source voltage.')


# SOURCE BOXES
# The IR run holds every M9 node inside a source box at the rail voltage. The
# boxes are read back from the run's own script, so that the node set matches
# the solved one exactly.

def source_boxes(ir_dir, rail, units):
    text = open(os.path.join(ir_dir, rail + '.tcl')).read()
    line = re.search(r'^set ::so::sources (.*)$', text, re.M)
    if not line:
        sys.exit('bump_current: no source list in %s/%s.tcl' % (ir_dir, rail))
    boxes = []
    for layer, *corners in re.findall(
            r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1)):
        if layer != 'M9':
            sys.exit('bump_current: %s source on %s, not M9' % (rail, layer))
        boxes.append(tuple(int(value) / units for value in corners))
    return boxes


def listed_points(rail):
    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'signoff',
                           TOP + '_bumps.toml'), 'rb') as handle:
        listed = tomllib.load(handle)['power']['sources'][rail]
    return {(round(x, 3), round(y, 3)) for _, x, y in listed}


def bump_of(rail, x, y):
    x0, y0 = BUMP_ORIGIN_UM[rail]
    column = round((x - x0) / BUMP_PITCH_UM)
    row = round((y - y0) / BUMP_PITCH_UM)
    centre = (x0 + column * BUMP_PITCH_UM, y0 + row * BUMP_PITCH_UM)
    if abs(x - centre[0]) > PAD_UM / 2 or abs(y - centre[1]) > PAD_UM / 2:
        sys.exit('bump_current: %s source at %.3f %.3f is under no bump' % (rail, x, y))
    return column, row, centre


# SOURCE CURRENTS
# Branch currents are unsigned, but a held node is at the highest (VDD) or
# lowest (VSS) voltage of its rail, so every branch to a node outside the set
# carries current away from it (VDD) or into it (VSS). Branches between two
# held nodes carry none, and their sum is kept as a check.

def source_currents(ir_dir, rail, boxes):
    grid = collections.defaultdict(list)
    for index, (x1, y1, x2, y2) in enumerate(boxes):
        grid[(int((x1 + x2) / 2), int((y1 + y2) / 2))].append(index)

    def held(x, y):
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in grid.get((int(x) + dx, int(y) + dy), ()):
                    x1, y1, x2, y2 = boxes[index]
                    if x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3:
                        return index
        return None

    currents = [0.0] * len(boxes)
    nodes = [set() for _ in boxes]
    mutual = 0.0
    with open(os.path.join(ir_dir, rail + '.current.csv')) as table:
        next(table)
        for line in table:
            if 'M9' not in line:
                continue
            layer0, x0, y0, layer1, x1, y1, amperes = line.rstrip().split(',')
            first = held(float(x0), float(y0)) if layer0 == 'M9' else None
            second = held(float(x1), float(y1)) if layer1 == 'M9' else None
            if first is not None:
                nodes[first].add((x0, y0))
            if second is not None:
                nodes[second].add((x1, y1))
            if first is not None and second is not None:
                mutual += float(amperes)
            elif first is not None:
                currents[first] += float(amperes)
            elif second is not None:
                currents[second] += float(amperes)
    empty = [boxes[index] for index, found in enumerate(nodes) if not found]
    if empty:
        sys.exit('bump_current: %d %s source boxes hold no grid node, the first at %s'
                 % (len(empty), rail, empty[0]))
    return currents, mutual


# EXPECTED CURRENT
# The partitions show no power in the top's instance table. Sign-off takes
# each one's power from the partition's own run of the same workload, whose
# total includes the SRAMs' macro_mw, and the top's report adds them up.

def workload_power(build, workload):
    report = json.load(open(os.path.join(build, 'signoff', '%s-%s' % (TOP, workload), 'report.json')))
    partition = json.load(open(os.path.join(build, 'signoff', '%s-%s' % (PARTITION, workload), 'report.json')))
    cells = 0.0
    partitions = 0
    with open(os.path.join(build, 'signoff', '%s-%s' % (TOP, workload), 'power', 'instances.tsv')) as table:
        next(table)
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[1] == PARTITION:
                partitions += 1
            else:
                cells += float(fields[5])
    return {'total_w': report['figures']['power_mw'] / 1000,
            'cells_w': cells,
            'partition_w': partition['figures']['power_mw'] / 1000,
            'partitions': partitions}


# PARTITION LOADS
# The solver lists every load terminal that it placed. A partition with a
# single terminal draws all of its current at that one node.

def partition_loads(ir_dir, names):
    loads = collections.defaultdict(list)
    with open(os.path.join(ir_dir, 'VDD.voltage.csv')) as table:
        next(table)
        for line in table:
            fields = line.split(',', 1)
            if fields[0] in names:
                _, _, layer, x, y, _ = line.rstrip().split(',')
                loads[fields[0]].append((layer, float(x), float(y)))
    return loads


# DIE AND PARTITIONS

def floorplan(build):
    size = re.search(r'MACRO %s\b.*?SIZE (\S+) BY (\S+) ;' % PARTITION,
                     open(os.path.join(build, PARTITION, 'views', PARTITION + '.lef')).read(), re.S)
    width, height = float(size.group(1)), float(size.group(2))
    text = open(os.path.join(build, TOP, 'final.def')).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) / units for value in re.search(
        r'DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)', text).groups()]
    outlines = []
    for name, x, y, orient in re.findall(
            r'- (\S+) %s \+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+) ;' % PARTITION, text):
        w, h = (height, width) if orient in ('E', 'W', 'FE', 'FW') else (width, height)
        x, y = int(x) / units, int(y) / units
        outlines.append((name, (x, y, x + w, y + h)))
    return units, die, sorted(outlines)


# TABLES

def grid_table(cells):
    widths = [max(len(line) for row in cells for line in row[column].split('\n'))
              for column in range(len(cells[0]))]
    rule = '+' + '+'.join('-' * (width + 2) for width in widths) + '+'
    lines = [rule]
    for index, row in enumerate(cells):
        parts = [cell.split('\n') for cell in row]
        for line in range(max(len(part) for part in parts)):
            lines.append('|' + '|'.join(
                ' %s ' % (part[line] if line < len(part) else '').ljust(width)
                for part, width in zip(parts, widths)) + '|')
        lines.append(rule.replace('-', '=') if index == 0 else rule)
    return lines


def bump_grid(rail, bumps):
    columns = sorted({column for column, _ in bumps})
    rows = sorted({row for _, row in bumps}, reverse=True)
    x0, y0 = BUMP_ORIGIN_UM[rail]
    header = ['Column\nx (um)'] + ['%d\n%.1f' % (column, x0 + column * BUMP_PITCH_UM) for column in columns]
    cells = [header]
    for row in rows:
        cells.append(['Row %d\ny %.2f' % (row, y0 + row * BUMP_PITCH_UM)] +
                     ['%.2f' % (bumps[(column, row)] * 1000) if (column, row) in bumps else ''
                      for column in columns])
    return cells


# PICTURE
# No plotting package is installed for python3, so the map is drawn into a
# pixel buffer and written as a PNG with zlib.

def write_png(path, width, height, pixels):
    raw = b''.join(b'\x00' + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data))
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def picture(path, die, outlines, results):
    scale = 1.2                    # pixels per um
    margin = 12
    panel = int(die[3] * scale) + margin
    width = int(die[2] * scale) + 2 * margin
    height = panel * len(results) + margin
    pixels = bytearray(b'\xff' * (width * height * 3))
    largest = max(current for result in results for bumps in result['bumps'].values()
                  for current in bumps.values())

    def put(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def rectangle(top, box, colour, fill=None):
        x1, y1, x2, y2 = [int(round(value * scale)) for value in box]
        for py in range(y1, y2 + 1):
            for px in range(x1, x2 + 1):
                edge = px in (x1, x2) or py in (y1, y2)
                if edge or fill:
                    put(margin + px, top + int(die[3] * scale) - py, colour if edge else fill)

    for index, result in enumerate(results):
        top = margin + index * panel
        rectangle(top, die, (0, 0, 0))
        for _, box in outlines:
            rectangle(top, box, (120, 120, 120), fill=(232, 232, 232))
        for rail, colour in (('VDD', (200, 30, 30)), ('VSS', (30, 60, 200))):
            for (column, row), current in result['bumps'][rail].items():
                x, y = result['centres'][rail][(column, row)]
                radius = max(1.0, 11.0 * (current / largest) ** 0.5)
                cx, cy = margin + x * scale, top + (die[3] - y) * scale
                for py in range(int(cy - radius), int(cy + radius) + 1):
                    for px in range(int(cx - radius), int(cx + radius) + 1):
                        if (px - cx) ** 2 + (py - cy) ** 2 <= radius ** 2:
                            put(px, py, colour)
    write_png(path, width, height, pixels)


# MAIN

def main():
    parser = argparse.ArgumentParser(description='Current of every supply bump of the top')
    parser.add_argument('out', help='folder for the tables')
    parser.add_argument('--build', default='build')
    parser.add_argument('--workloads', nargs='+', default=['func', 'shift'])
    parser.add_argument('--picture', help='PNG bump map, one panel per workload from the top down')
    parser.add_argument('--volts', type=float, default=SUPPLY_V, help='supply voltage that the totals are held to')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    units, die, outlines = floorplan(args.build)
    results = []
    failed = []
    for workload in args.workloads:
        ir_dir = os.path.join(args.build, 'signoff', '%s-%s' % (TOP, workload), 'ir')
        power = workload_power(args.build, workload)
        expected = power['total_w'] / args.volts
        result = {'workload': workload, 'power': power, 'expected': expected,
                  'bumps': {}, 'centres': {}, 'mutual': {}}
        for rail in RAILS:
            boxes = source_boxes(ir_dir, rail, units)
            centres = {(round((x1 + x2) / 2, 3), round((y1 + y2) / 2, 3)) for x1, y1, x2, y2 in boxes}
            if centres != listed_points(rail):
                failed.append('%s %s: the IR run used other sources than the bump list' % (workload, rail))
            currents, mutual = source_currents(ir_dir, rail, boxes)
            bumps = collections.defaultdict(float)
            where = {}
            for (x1, y1, x2, y2), current in zip(boxes, currents):
                column, row, centre = bump_of(rail, (x1 + x2) / 2, (y1 + y2) / 2)
                bumps[(column, row)] += current
                where[(column, row)] = centre
            result['bumps'][rail] = dict(bumps)
            result['centres'][rail] = where
            result['mutual'][rail] = mutual
            total = sum(bumps.values())
            if abs(total - expected) > TOLERANCE * expected:
                failed.append('%s %s: %.1f mA from the bumps against %.1f mA expected'
                              % (workload, rail, total * 1000, expected * 1000))
        result['loads'] = partition_loads(ir_dir, {name for name, _ in outlines})
        results.append(result)

        with open(os.path.join(args.out, 'bump_current_%s.csv' % workload), 'w') as out:
            out.write('rail,column,row,x_um,y_um,current_ma\n')
            for rail in RAILS:
                for (column, row), current in sorted(result['bumps'][rail].items()):
                    x, y = result['centres'][rail][(column, row)]
                    out.write('%s,%d,%d,%.3f,%.3f,%.4f\n' % (rail, column, row, x, y, current * 1000))

    # Summary and grids
    summary = [['Workload', 'Rail', 'Bumps', 'Total (mA)', 'Expected (mA)', 'Mean (mA)', 'Maximum (mA)',
                'At column, row', 'At x, y (um)']]
    for result in results:
        for rail in RAILS:
            bumps = result['bumps'][rail]
            peak = max(bumps, key=bumps.get)
            x, y = result['centres'][rail][peak]
            summary.append([result['workload'], rail, str(len(bumps)),
                            '%.1f' % (sum(bumps.values()) * 1000), '%.1f' % (result['expected'] * 1000),
                            '%.2f' % (sum(bumps.values()) * 1000 / len(bumps)), '%.2f' % (bumps[peak] * 1000),
                            '%d, %d' % peak, '%.1f, %.2f' % (x, y)])
    text = [METHOD, '',
            'The expected current is the workload power over %.1f V. The power is that of the '
            'top\'s cells plus, for each partition, the total of the partition\'s own run of the '
            'same workload, SRAMs included.' % SUPPLY_V, '']
    for result in results:
        power = result['power']
        text.append('* %s: %.2f mW of top cells and %d partitions at %.2f mW, %.2f mW in all.'
                    % (result['workload'], power['cells_w'] * 1000, power['partitions'],
                       power['partition_w'] * 1000, power['total_w'] * 1000))
    loads = results[0]['loads']
    if loads and all(len(loads.get(name, ())) == 1 for name, _ in outlines):
        name, _ = outlines[0]
        layer, x, y = loads[name][0]
        text += ['', 'Note that the IR analysis loads each partition at a single %s node near its '
                 'centre (%s at %.1f, %.1f um), so the bumps over that point carry most of the '
                 'partition\'s current, where the real current spreads over its outline.'
                 % (layer, name, x, y)]
    text += ['', '.. table:: Bump currents at the workload power', '']
    text += ['   ' + line for line in grid_table(summary)]
    for result in results:
        for rail in RAILS:
            text += ['', '.. table:: %s bumps in %s (mA), north at the top, west at the left'
                     % (rail, result['workload']), '']
            text += ['   ' + line for line in grid_table(bump_grid(rail, result['bumps'][rail]))]
    with open(os.path.join(args.out, 'bump_current.rst'), 'w') as out:
        out.write('\n'.join(text) + '\n')

    for row in summary:
        print('  '.join(row))
    for result in results:
        for rail in RAILS:
            print('%s %s: %.3g A between held nodes' % (result['workload'], rail, result['mutual'][rail]))
    if args.picture:
        picture(args.picture, die, outlines, results)
    if failed:
        print('\n'.join('bump_current: ' + message for message in failed))
        sys.exit(1)


if __name__ == '__main__':
    main()
