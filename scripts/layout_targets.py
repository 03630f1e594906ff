#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# TARGETS
SLVT_MAX_PCT = 35.0
HOLD_MAX_PCT = 7.0
UTILIZATION_PCT = 63.0
# 63% within one point, since the outline is sized from the cell growth of the routed layout
UTILIZATION_BAND_PCT = 1.0
CHANNEL_MAX_UM = 12.0
IR_MAX_PCT = 3.0
IR_POWER_SCALE = 1.25
# Within 10% of the specified count, which was taken before the clock tree and hold buffers
PLACED_CELLS_BAND = 0.10

PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
TAP = re.compile(r'^TAPCELL')
FLAVOR = re.compile(r'_ASAP7_75t_(R|L|SL)$')
FLAVOR_NAMES = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
MACRO_CLASSES = ('BLOCK', 'RING', 'PAD', 'COVER')
ROTATED = ('E', 'W', 'FE', 'FW')
DEF_SECTIONS = ('VIAS', 'NONDEFAULTRULES', 'REGIONS', 'PROPERTYDEFINITIONS', 'STYLES', 'BLOCKAGES',
                'PINS', 'PINPROPERTIES', 'SPECIALNETS', 'NETS', 'GROUPS', 'FILLS', 'SCANCHAINS', 'SLOTS',
                'BEGINEXT')


class Failure(Exception):
    pass


class Verdict:
    def __init__(self, check):
        self.check = check
        self.failed = False

    def line(self, text, passed=None):
        if passed is None:
            print(f'{self.check}: {text}')
            return
        self.failed |= not passed
        print(f'{self.check}: {text}  {"PASS" if passed else "FAIL"}')

    def finish(self):
        print(f'{self.check} {"FAIL" if self.failed else "PASS"}')
        return 1 if self.failed else 0


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error.strerror}')


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None

    @property
    def is_macro(self):
        return self.kind in MACRO_CLASSES


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        site = None
        skip_until = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(';', ' ; ').split()
            if not words or words[0].startswith('#'):
                continue
            if skip_until is not None:
                if words == skip_until:
                    skip_until = None
                continue
            if master is None and site is None:
                if words[0] == 'MACRO' and len(words) == 2:
                    master = masters[words[1]] = Master(words[1])
                elif words[0] == 'SITE' and len(words) == 2:
                    site = words[1]
                elif words[0] in ('PROPERTYDEFINITIONS', 'UNITS') and len(words) == 1:
                    skip_until = ['END', words[0]]
                elif words[0] in ('LAYER', 'VIA', 'VIARULE', 'NONDEFAULTRULE') and ';' not in words:
                    skip_until = ['END', words[1]]
                continue
            if words == ['END', master.name if master else site]:
                master = None
                site = None
            elif words[0] == 'PIN' and len(words) == 2:
                skip_until = ['END', words[1]]
            elif words[0] == 'OBS':
                skip_until = ['END']
            elif words[0] == 'CLASS' and master is not None:
                master.kind = words[1]
            elif words[0] == 'SIZE':
                size = re.fullmatch(r'SIZE ([\d.]+) BY ([\d.]+) ;', ' '.join(words))
                if not size:
                    raise Failure(f'{path}:{number}: unparsed SIZE line: {line.strip()}')
                if master is not None:
                    master.width, master.height = float(size[1]), float(size[2])
                else:
                    sites[site] = (float(size[1]), float(size[2]))
        if master is not None or site is not None or skip_until is not None:
            raise Failure(f'{path}: ends inside {master.name if master else site or " ".join(skip_until)}')
    return masters, sites


# DEF

class Component:
    __slots__ = ('name', 'master', 'status', 'x', 'y', 'orient')

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    @property
    def leaf(self):
        return self.name.replace('\\', '').split('/')[-1]


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.rows = []
        self.components = []


def numbers(words, path, number):
    try:
        return [int(word) for word in words]
    except ValueError:
        raise Failure(f'{path}:{number}: expected integers, found {" ".join(words)}')


def parse_component(words, path, number):
    if len(words) < 4 or words[0] != '-' or words[-1] != ';':
        raise Failure(f'{path}:{number}: unparsed component: {" ".join(words)[:120]}')
    status, x, y, orient = 'UNPLACED', None, None, None
    for index, word in enumerate(words):
        if word == '+' and index + 1 < len(words) and words[index + 1] in ('PLACED', 'FIXED', 'COVER'):
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != '(' or place[3] != ')':
                raise Failure(f'{path}:{number}: unparsed placement of {words[1]}')
            status = words[index + 1]
            x, y = numbers(place[1:3], path, number)
            orient = place[4]
    return Component(words[1], words[2], status, x, y, orient)


def parse_row(words, path, number):
    if len(words) < 7:
        raise Failure(f'{path}:{number}: unparsed row: {" ".join(words)}')
    x, y = numbers(words[3:5], path, number)
    columns, lines, step_x, step_y = 1, 1, 0, 0
    if words[6] == 'DO':
        if len(words) < 11 or words[8] != 'BY':
            raise Failure(f'{path}:{number}: unparsed row: {" ".join(words)}')
        columns, lines = numbers([words[7], words[9]], path, number)
        if words[10] == 'STEP':
            step_x, step_y = numbers(words[11:13], path, number)
    return (words[2], x, y, columns, lines, step_x, step_y)


def read_def(path):
    layout = Layout(path)
    declared = None
    ended = False
    section = None
    statement = []
    start = 0
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if section == 'COMPONENTS':
                if words == ['END', 'COMPONENTS']:
                    if statement:
                        raise Failure(f'{path}:{start}: component statement without its ";"')
                    ended = True
                    break
                if not statement:
                    start = number
                    if words[0] != '-':
                        raise Failure(f'{path}:{number}: unparsed line in COMPONENTS: {line.strip()[:120]}')
                statement += words
                if words[-1] == ';':
                    layout.components.append(parse_component(statement, path, start))
                    statement = []
                continue
            if section is not None:
                if words == ['END', section]:
                    section = None
                continue
            if not statement:
                start = number
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                    continue
            statement += words
            if statement[-1] != ';':
                continue
            keyword = statement[0]
            if keyword == 'DESIGN':
                layout.design = statement[1]
            elif keyword == 'UNITS':
                layout.units = numbers(statement[3:4], path, start)[0]
            elif keyword == 'ROW':
                layout.rows.append(parse_row(statement, path, start))
            elif keyword == 'COMPONENTS':
                declared = numbers(statement[1:2], path, start)[0]
                section = 'COMPONENTS'
            statement = []
    if declared is None:
        raise Failure(f'{path}: no COMPONENTS section')
    if not ended:
        raise Failure(f'{path}: COMPONENTS section has no END')
    if len(layout.components) != declared:
        raise Failure(f'{path}: COMPONENTS declares {declared} and holds {len(layout.components)}')
    if layout.design is None or layout.units is None:
        raise Failure(f'{path}: no DESIGN or UNITS line before COMPONENTS')
    return layout


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise Failure(f'cannot read {path}: {error.strerror}')


# CELL CLASSES

class Census:
    """Cells of one layout sorted as the targets count them."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.cells = []
        self.taps = []
        self.physical = []
        self.macros = []
        for component in layout.components:
            master = masters.get(component.master)
            if master is None:
                raise Failure(f'{layout.path}: master {component.master} of {component.name} is in no LEF given')
            if master.is_macro:
                self.macros.append(component)
            elif PHYSICAL_ONLY.match(component.master):
                (self.taps if TAP.match(component.master) else self.physical).append(component)
            elif FLAVOR.search(component.master):
                self.cells.append(component)
            else:
                raise Failure(f'{layout.path}: {component.master} of {component.name} is neither '
                              'an ASAP7 cell nor a macro')
            if master.width is None:
                raise Failure(f'{layout.path}: master {component.master} has no SIZE in its LEF')
        self.masters = masters

    def area(self, components):
        return sum(self.masters[component.master].width * self.masters[component.master].height
                   for component in components)

    def of_master(self, name):
        return [component for component in self.macros if component.master == name]


def census_of(path, masters):
    return Census(read_def(path), masters)


def flavor_counts(cells):
    counts = {'R': 0, 'L': 0, 'SL': 0}
    for cell in cells:
        counts[FLAVOR.search(cell.master)[1]] += 1
    return counts


def rectangle(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def row_rectangles(layout, sites):
    rectangles = []
    for site, x, y, columns, lines, step_x, step_y in layout.rows:
        if site not in sites:
            raise Failure(f'{layout.path}: site {site} of its rows is in no LEF given')
        width, height = (round(size * layout.units) for size in sites[site])
        rectangles.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    return rectangles


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


# SLVT

def check_slvt(arguments):
    verdict = Verdict('slvt')
    masters, _ = read_lefs(arguments.lef)
    top = census_of(arguments.top, masters)
    partition = census_of(arguments.partition, masters)
    copies = len(top.of_master(partition.layout.design))
    if copies == 0:
        raise Failure(f'{arguments.top}: holds no instance of {partition.layout.design}')

    levels = [(partition.layout.design, flavor_counts(partition.cells), arguments.partition),
              (top.layout.design + ' own', flavor_counts(top.cells), arguments.top)]
    chip = {flavor: levels[1][1][flavor] + copies * levels[0][1][flavor] for flavor in FLAVOR_NAMES}
    levels.append((f'chip ({copies} x partition)', chip, None))
    for name, counts, path in levels:
        cells = sum(counts.values())
        if cells == 0:
            raise Failure(f'{path}: holds no standard cells')
        share = 100.0 * counts['SL'] / cells
        mix = ', '.join(f'{FLAVOR_NAMES[flavor]} {counts[flavor]}' for flavor in FLAVOR_NAMES)
        verdict.line(f'{name}: {counts["SL"]} of {cells} cells SLVT, {share:.1f}% (at most {SLVT_MAX_PCT:g}%; {mix})',
                     share <= SLVT_MAX_PCT)
    return verdict.finish()


# HOLD BUFFERS

def check_hold(arguments):
    verdict = Verdict('hold')
    masters, _ = read_lefs(arguments.lef)
    for path in arguments.layouts:
        census = census_of(path, masters)
        buffers = [cell for cell in census.cells if cell.leaf.startswith('hold')]
        cell_area = census.area(census.cells)
        if cell_area == 0:
            raise Failure(f'{path}: holds no standard cells')
        share = 100.0 * census.area(buffers) / cell_area
        verdict.line(f'{census.layout.design} ({path}): {len(buffers)} hold buffers, '
                     f'{census.area(buffers):.1f} of {cell_area:.1f} um2 of cells, {share:.2f}% '
                     f'(under {HOLD_MAX_PCT:g}%)', share < HOLD_MAX_PCT)
    return verdict.finish()


# UTILIZATION

def check_utilization(arguments):
    verdict = Verdict('utilization')
    masters, sites = read_lefs(arguments.lef)
    low, high = UTILIZATION_PCT - UTILIZATION_BAND_PCT, UTILIZATION_PCT + UTILIZATION_BAND_PCT
    for path in arguments.layouts:
        census = census_of(path, masters)
        rows = row_rectangles(census.layout, sites)
        if not rows:
            raise Failure(f'{path}: has no rows, so no core area')
        units = census.layout.units
        core = (min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[2] for row in rows), max(row[3] for row in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
        used = census.area(census.cells) + census.area(census.taps) + census.area(census.macros)
        share = 100.0 * used / core_area
        verdict.line(f'{census.layout.design} ({path}): cells {census.area(census.cells):.1f}, '
                     f'taps {census.area(census.taps):.1f}, macros {census.area(census.macros):.1f} '
                     f'of {core_area:.1f} um2 core ({(core[2] - core[0]) / units:.3f} by '
                     f'{(core[3] - core[1]) / units:.3f} um)')
        verdict.line(f'{census.layout.design}: utilization {share:.1f}% (target {UTILIZATION_PCT:g}%, '
                     f'accepted {low:g} to {high:g}%)', low <= share <= high)
    return verdict.finish()


# CHANNELS

def check_channels(arguments):
    verdict = Verdict('channels')
    masters, sites = read_lefs(arguments.lef)
    census = census_of(arguments.layout, masters)
    units = census.layout.units
    partitions = sorted(census.of_master(arguments.block), key=lambda component: component.name)
    if len(partitions) < 2:
        raise Failure(f'{arguments.layout}: {len(partitions)} instances of {arguments.block}, no channel to measure')
    unplaced = [partition.name for partition in partitions if partition.status == 'UNPLACED']
    if unplaced:
        raise Failure(f'{arguments.layout}: {", ".join(unplaced)} not placed')
    boxes = {partition.name: rectangle(partition, masters[partition.master], units) for partition in partitions}
    rows = row_rectangles(census.layout, sites)
    others = [rectangle(component, masters[component.master], units)
              for component in census.cells + census.taps + census.physical
              + [macro for macro in census.macros if macro.master != arguments.block]
              if component.status != 'UNPLACED']

    gaps = []
    names = list(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if overlap(a, b):
                verdict.line(f'{first} and {second} overlap', False)
                continue
            for axis in (0, 1):
                across = 1 - axis
                if min(a[across + 2], b[across + 2]) <= max(a[across], b[across]):
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = [0, 0, 0, 0]
                gap[axis], gap[axis + 2] = low[axis + 2], high[axis]
                gap[across], gap[across + 2] = max(a[across], b[across]), min(a[across + 2], b[across + 2])
                between = [name for name in names if name not in (first, second)
                           and gap[axis + 2] > gap[axis] and overlap(boxes[name], gap)]
                if not between:
                    gaps.append((first, second, 'east-west' if axis == 0 else 'north-south', tuple(gap)))
    if not gaps:
        raise Failure(f'{arguments.layout}: no two partitions face each other')

    for first, second, direction, gap in gaps:
        width = (gap[2] - gap[0] if direction == 'east-west' else gap[3] - gap[1]) / units
        opening = gap[2] > gap[0] and gap[3] > gap[1]
        row_count = sum(overlap(row, gap) for row in rows) if opening else 0
        cell_count = sum(overlap(box, gap) for box in others) if opening else 0
        if row_count or cell_count:
            verdict.line(f'{first} | {second} ({direction}): {width:.3f} um, holds {row_count} rows and '
                         f'{cell_count} cells, a band rather than a plain channel')
            continue
        verdict.line(f'{first} | {second} ({direction}): plain channel {width:.3f} um '
                     f'(at most {CHANNEL_MAX_UM:g} um)', width <= CHANNEL_MAX_UM)
    return verdict.finish()


# SIZE

def planned_size(path):
    text = ' '.join(read_text(path).split())
    stated = re.search(r'about ([\d,]+) placed cells and (\d+) SRAMs', text)
    if not stated:
        raise Failure(f'{path}: states no planned size ("about N placed cells and M SRAMs")')
    return int(stated[1].replace(',', '')), int(stated[2])


def check_size(arguments):
    verdict = Verdict('size')
    planned_cells, planned_srams = planned_size(arguments.spec)
    masters, _ = read_lefs(arguments.lef)
    top = census_of(arguments.top, masters)
    partition = census_of(arguments.partition, masters)
    copies = len(top.of_master(partition.layout.design))
    if copies == 0:
        raise Failure(f'{arguments.top}: holds no instance of {partition.layout.design}')
    for census in (top, partition):
        unplaced = [component.name for component in census.cells + census.macros if component.status == 'UNPLACED']
        verdict.line(f'{census.layout.design}: {len(unplaced)} cells or macros not placed'
                     + (f' ({", ".join(unplaced[:3])})' if unplaced else ''), not unplaced)

    cells = len(top.cells) + copies * len(partition.cells)
    srams = len(top.of_master(arguments.sram)) + copies * len(partition.of_master(arguments.sram))
    low, high = round(planned_cells * (1 - PLACED_CELLS_BAND)), round(planned_cells * (1 + PLACED_CELLS_BAND))
    verdict.line(f'placed cells: {len(top.cells)} of {top.layout.design} + {copies} x {len(partition.cells)} '
                 f'of {partition.layout.design} = {cells} (specified about {planned_cells}, '
                 f'accepted {low} to {high})', low <= cells <= high)
    verdict.line(f'SRAMs: {len(top.of_master(arguments.sram))} in {top.layout.design} + {copies} x '
                 f'{len(partition.of_master(arguments.sram))} in {partition.layout.design} = {srams} '
                 f'(specified exactly {planned_srams})', srams == planned_srams)
    return verdict.finish()


# IR DROP

def file_hash(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_ir(path, name, root):
    """Per-rail drop and shares of one report, and what makes it unusable."""
    try:
        report = json.loads(Path(path).read_text())
    except OSError as error:
        return None, [f'{path}: {error.strerror}']
    except json.JSONDecodeError as error:
        return None, [f'{path}: not JSON ({error})']
    if report.get('name') != name:
        return None, [f'{path}: report of {report.get("name")}, not {name}']
    if 'ir_drop_pct' not in report.get('figures', {}):
        return None, [f'{path}: no figure ir_drop_pct']
    result = {'rails': {}, 'shares': set(), 'stale': False, 'where': {},
              'power_mw': report['figures'].get('power_mw')}
    for item in report.get('checks', {}).get('ir', {}).get('items', []):
        if not item.get('name', '').startswith('drop/'):
            continue
        drop = re.match(r'\s*(-?[\d.]+) %', item.get('text', ''))
        if not drop:
            return None, [f'{path}: unparsed ir item {item.get("name")}: {item.get("text")}']
        result['rails'][item['name'][5:]] = float(drop[1])
        where = re.search(r'([\d.]+) mV at (.+)$', item['text'])
        if not where:
            return None, [f'{path}: no drop in mV and place in ir item {item.get("name")}: {item.get("text")}']
        result['where'][item['name'][5:]] = (float(where[1]), where[2])
        share = re.search(r'at most ([\d.]+)', item['text'])
        if share:
            result['shares'].add(float(share[1]))
    if not result['rails']:
        return None, [f'{path}: no drop/RAIL items in the ir check']

    # A report of an earlier layout still shows its figures, marked stale, and fails.
    problems = []
    for input_path, digest in report.get('inputs', {}).items():
        if input_path.endswith('.def'):
            layout = Path(root) / input_path
            if not layout.is_file():
                problems.append(f'{path}: its layout {input_path} no longer exists')
            elif file_hash(layout) != digest:
                problems.append(f'{path}: made on another {input_path} than the one now built')
    result['stale'] = bool(problems)
    return result, problems


def ir_table(modes, levels, results):
    header = ['Mode', 'Rail'] + [f'{level} (%)' for level in levels] + \
        ['Sum (%)', f'Sum x {IR_POWER_SCALE:g} (%)', 'Limit (%)', 'Result']
    lines = []
    for mode in modes:
        found = [results[level, mode] for level in levels if results[level, mode]]
        rails = sorted(set().union(*(result['rails'] for result in found))) or ['VDD', 'VSS']
        for rail in rails:
            drops = [results[level, mode]['rails'].get(rail) if results[level, mode] else None
                     for level in levels]
            stale = [bool(results[level, mode] and results[level, mode]['stale']) for level in levels]
            cells = [mode, rail]
            for drop, old in zip(drops, stale):
                cells.append('missing' if drop is None else f'{drop:.3f}' + (' stale' if old else ''))
            if None in drops:
                cells += ['missing', 'missing', f'{IR_MAX_PCT:g}', 'FAIL']
            else:
                total = sum(drops)
                scaled = IR_POWER_SCALE * total
                passed = scaled <= IR_MAX_PCT and not any(stale)
                cells += [f'{total:.3f}', f'{scaled:.3f}', f'{IR_MAX_PCT:g}', 'PASS' if passed else 'FAIL']
            lines.append(cells)
    return header, lines


def simple_table(header, lines):
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    text = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    return text + [rule]


def check_ir(arguments):
    verdict = Verdict('ir')
    levels = [arguments.partition_name, arguments.top_name]
    results = {}
    sources = []
    for level in levels:
        for mode in arguments.modes:
            name = f'{level}-{mode}'
            path = Path(arguments.reports) / name / 'report.json'
            results[level, mode], problems = read_ir(path, name, arguments.root)
            for problem in problems:
                verdict.line(problem, False)
            if results[level, mode]:
                sources.append(f'``{path}``' + (' (of an earlier layout)' if problems else ''))

    header, lines = ir_table(arguments.modes, levels, results)
    table = simple_table(header, lines)
    for line in table:
        print(line)
    for row in lines:
        stale = ', from a report of an earlier layout' if any(cell.endswith(' stale') for cell in row) else ''
        verdict.line(f'{row[0]} {row[1]}: sum of both levels x {IR_POWER_SCALE:g} = {row[-3]} '
                     f'(at most {IR_MAX_PCT:g}%{stale})', row[-1] == 'PASS')

    if arguments.table:
        shares = []
        for level in levels:
            found = set().union(*(results[level, mode]['shares'] for mode in arguments.modes
                                  if results[level, mode]))
            shares.append(f'{level} {"/".join(f"{share:g}%" for share in sorted(found)) or "unknown"}')
        title = 'Static IR drop by mode'
        text = [title, '=' * len(title), '',
                'Static IR drop on each rail from each level\'s sign-off run, at workload power, and the',
                f'sum of both levels, which must stay within {IR_MAX_PCT:g}% at {IR_POWER_SCALE:g} times '
                'workload power.',
                f'Each level is held to its own share at workload power by sign-off ({", ".join(shares)}).',
                'A missing report or figure is shown as missing, a report of an earlier layout as stale,',
                'and either fails.', '']
        text += table
        text += ['', 'Each level and workload, with its power at the power corner of its run (typical).', '']
        handoff = []
        for level in levels:
            for mode in arguments.modes:
                result = results[level, mode]
                if not result:
                    handoff.append([level, mode, 'missing'] + [''] * 5)
                    continue
                power = 'missing' if result['power_mw'] is None else f'{result["power_mw"]:.1f}'
                for rail in sorted(result['rails']):
                    millivolts, where = result['where'][rail]
                    handoff.append([level, mode, rail, power, f'{millivolts:.2f}', f'{result["rails"][rail]:.3f}',
                                    '/'.join(f'{share:g}' for share in sorted(result['shares'])), where])
        text += simple_table(['Level', 'Mode', 'Rail', 'Power (mW)', 'Drop (mV)', 'Drop (%)', 'Share (%)',
                              'Worst at (um)'], handoff)
        text += ['', 'Reports:', '']
        text += [f'* {source}' for source in sources] or ['* none']
        try:
            Path(arguments.table).write_text('\n'.join(text) + '\n')
        except OSError as error:
            raise Failure(f'cannot write {arguments.table}: {error.strerror}')
        verdict.line(f'table written to {arguments.table}')
    return verdict.finish()


# CLOCK-PIN SLEW

def sdc_commands(path):
    joined = ''
    start = 0
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not joined:
            if line.lstrip().startswith('#'):
                continue
            start = number
        if line.rstrip().endswith('\\'):
            joined += line.rstrip()[:-1] + ' '
            continue
        joined += line
        for command in joined.split(';'):
            if command.strip() and not command.strip().startswith('#'):
                yield start, command.strip()
        joined = ''


def check_clock_slew(arguments):
    verdict = Verdict('clock-slew')
    limits = []
    for path in arguments.sdc:
        for number, command in sdc_commands(path):
            if re.search(r'\bset_max_transition\b', command) and re.search(r'(^|\s)-clock_path\b', command):
                limits.append(f'{path}:{number}: {command}')
    if not limits:
        verdict.line(f'not required: no set_max_transition -clock_path in {", ".join(arguments.sdc)}, '
                     'so no clock-path slew limit needs a measurement of our own')
        return verdict.finish()
    for limit in limits:
        verdict.line(f'clock-path slew limit {limit}')
    if arguments.measurement and Path(arguments.measurement).is_file():
        verdict.line(f'measured on the final layout in {arguments.measurement}, which judges it')
        return verdict.finish()
    verdict.line('no measurement of the slew at the clock-tree pins exists for these limits', False)
    return verdict.finish()


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description='Layout targets that sign-off does not measure.')
    commands = parser.add_subparsers(dest='command', required=True)

    slvt = commands.add_parser('slvt', help=f'SLVT share of cells, at most {SLVT_MAX_PCT:g}%')
    slvt.add_argument('--top', required=True, help="top's DEF")
    slvt.add_argument('--partition', required=True, help="partition's DEF")
    slvt.set_defaults(run=check_slvt)

    hold = commands.add_parser('hold', help=f'hold buffer share of cell area, under {HOLD_MAX_PCT:g}%')
    hold.add_argument('layouts', nargs='+', metavar='DEF')
    hold.set_defaults(run=check_hold)

    utilization = commands.add_parser('utilization', help=f'partition utilization, {UTILIZATION_PCT:g}%')
    utilization.add_argument('layouts', nargs='+', metavar='DEF')
    utilization.set_defaults(run=check_utilization)

    channels = commands.add_parser('channels', help=f'plain channels between partitions, at most {CHANNEL_MAX_UM:g} um')
    channels.add_argument('layout', metavar='DEF', help="top's DEF")
    channels.add_argument('--block', default='tsn_port', help='master of the partitions')
    channels.set_defaults(run=check_channels)

    size = commands.add_parser('size', help='placed cells and SRAMs of the chip against the specification')
    size.add_argument('--top', required=True, help="top's DEF")
    size.add_argument('--partition', required=True, help="partition's DEF")
    size.add_argument('--spec', required=True, help='specification that states the planned size')
    size.add_argument('--sram', default='fakeram_256x64', help='master of the SRAMs')
    size.set_defaults(run=check_size)

    for command in (slvt, hold, utilization, channels, size):
        command.add_argument('--lef', nargs='+', action='extend', required=True, help='cell, SRAM and partition LEFs')

    ir = commands.add_parser('ir', help=f'static IR drop of both levels per mode, at most {IR_MAX_PCT:g}%')
    ir.add_argument('--reports', required=True, help='folder of the sign-off runs (NAME/report.json)')
    ir.add_argument('--partition-name', default='tsn_port')
    ir.add_argument('--top-name', default='tropicbird_tsn')
    ir.add_argument('--modes', nargs='+', default=['func', 'shift'])
    ir.add_argument('--root', default='.', help='folder that the reports\' input paths are relative to')
    ir.add_argument('--table', help='write the table as reStructuredText to this file')
    ir.set_defaults(run=check_ir)

    slew = commands.add_parser('clock-slew', help='clock-path slew limits need a measurement of our own')
    slew.add_argument('sdc', nargs='+', metavar='SDC')
    slew.add_argument('--measurement', help='report of the clock-pin slew measurement, where one exists')
    slew.set_defaults(run=check_clock_slew)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except Failure as failure:
        print(f'{arguments.command}: {failure}  FAIL')
        print(f'{arguments.command} FAIL')
        return 1


if __name__ == '__main__':
    sys.exit(main())
