#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import hashlib
import json
import math
import re
import struct
import sys
from pathlib import Path

WINDOW_UM = 10.0
# A window's GDS holds every shape within a margin of it, written whole, plus
# the nearest tap. One micron covers that margin. The tap (about 30 shapes) may
# lie farther off, so a window is placed where at least 90 % of the shapes are,
# or all but 64 in a sparse window over a macro.
REACH_UM = 1.0
LEAST_SHARE = 0.9
TAP_SHAPES = 64
FOLDER_SEED = re.compile(r'_s(\d+)$')
TOTAL_NOTE = re.compile(r'ran on (\d+) of the die\'s (\d+) windows')
STOCK_NOTE = re.compile(r'(\d+) markers lie in (\d+) rules')

# GDS RECORDS
BGNLIB, BGNSTR = 0x01, 0x05
UNITS, BOUNDARY, PATH, XY, ENDEL, BOX, WIDTH = 0x03, 0x08, 0x09, 0x10, 0x11, 0x2D, 0x0F


class Failure(Exception):
    pass


def gds_real(data):
    sign = -1 if data[0] & 0x80 else 1
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], 'big') / 2 ** 56
    return sign * mantissa * 16 ** exponent


def gds_boxes(path):
    try:
        data = path.read_bytes()
    except OSError as error:
        raise Failure(f'cannot read {path}: {error.strerror}')
    boxes, scale, element, width, at = [], None, None, 0, 0
    while at + 4 <= len(data):
        length, kind = struct.unpack_from('>HB', data, at)
        if length < 4:
            break
        body = at + 4
        if kind == UNITS:
            scale = gds_real(data[body + 8:body + 16]) * 1e6
        elif kind in (BOUNDARY, PATH, BOX):
            element, width = kind, 0
        elif kind == WIDTH and element == PATH:
            width = abs(struct.unpack_from('>i', data, body)[0])
        elif kind == XY and element is not None:
            values = struct.unpack_from(f'>{(length - 4) // 4}i', data, body)
            xs, ys, half = values[0::2], values[1::2], width / 2
            boxes.append((min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
        elif kind == ENDEL:
            element = None
        at += length
    if scale is None:
        raise Failure(f'{path} has no UNITS record')
    return [tuple(value * scale for value in box) for box in boxes]


def gds_digests(path):
    """SHA-256 of a GDS file as written, and with the dates of its library and
    structures (the BGNLIB and BGNSTR records, twelve numbers each) cleared."""
    try:
        data = bytearray(path.read_bytes())
    except OSError as error:
        raise Failure(f'cannot read {path}: {error.strerror}')
    written = hashlib.sha256(data).hexdigest()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack_from('>HB', data, at)
        if length < 4:
            break
        if kind in (BGNLIB, BGNSTR):
            data[at + 4:at + length] = bytes(length - 4)
        at += length
    if at != len(data):
        raise Failure(f'{path} ends inside a record')
    return written, hashlib.sha256(data).hexdigest()


def layout_key(report, run_folder):
    """The layout a run read: its DEF digests, and its GDS digests without dates.
    A GDS is read from the build folder above the run folder (build/NAME for the
    input build/NAME), and must still be the file that the run read."""
    key = []
    build = run_folder.resolve().parents[1]
    for name, digest in sorted(report.get('inputs', {}).items()):
        # The start of a [frozen] comparison is read only by that check.
        if name.endswith('/base.def'):
            continue
        if name.endswith('.def'):
            key.append(f'{name} {digest}')
        elif name.endswith('.gds'):
            if not name.startswith('build/'):
                raise Failure(f'{run_folder}/report.json: GDS input {name} is not under build/')
            written, dateless = gds_digests(build / name[len('build/'):])
            if written != digest:
                raise Failure(f'{build / name[len("build/"):]} is no longer the GDS that {run_folder} read'
                              f' ({written[:12]}, the report gives {digest[:12]})')
            key.append(f'{name} {dateless} without dates')
    return key


def die_area(def_path):
    try:
        text = def_path.read_text()
    except OSError as error:
        raise Failure(f'cannot read {def_path}: {error.strerror}')
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    area = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text, re.M)
    if not units or not area:
        raise Failure(f'{def_path} has no DIEAREA or UNITS')
    return tuple(int(value) / int(units.group(1)) for value in area.groups())


class Grid:
    def __init__(self, die):
        self.left, self.bottom, right, top = die
        self.columns = math.ceil((right - self.left) / WINDOW_UM)
        self.lines = math.ceil((top - self.bottom) / WINDOW_UM)
        self.width = (right - self.left) / self.columns
        self.height = (top - self.bottom) / self.lines

    def box(self, square):
        column, line = square
        return (self.left + column * self.width, self.bottom + line * self.height,
                self.left + (column + 1) * self.width, self.bottom + (line + 1) * self.height)

    def span(self, low, high, origin, pitch, count):
        first = math.ceil((low - REACH_UM - origin) / pitch - 1 - 1e-9)
        last = math.floor((high + REACH_UM - origin) / pitch + 1e-9)
        return max(first, 0), min(last, count - 1)

    def locate(self, boxes):
        """The square whose surroundings touch the most shapes, their count, and any tie."""
        counts = [[0] * (self.lines + 1) for _ in range(self.columns + 1)]
        for x0, y0, x1, y1 in boxes:
            c0, c1 = self.span(x0, x1, self.left, self.width, self.columns)
            r0, r1 = self.span(y0, y1, self.bottom, self.height, self.lines)
            if c0 > c1 or r0 > r1:
                continue
            counts[c0][r0] += 1
            counts[c1 + 1][r0] -= 1
            counts[c0][r1 + 1] -= 1
            counts[c1 + 1][r1 + 1] += 1

        # prefix sums
        for column in range(self.columns + 1):
            for line in range(1, self.lines + 1):
                counts[column][line] += counts[column][line - 1]
        for column in range(1, self.columns + 1):
            for line in range(self.lines + 1):
                counts[column][line] += counts[column - 1][line]

        ranked = sorted(((counts[c][r], (c, r)) for c in range(self.columns) for r in range(self.lines)), reverse=True)
        best, square = ranked[0]
        ties = [other for count, other in ranked[1:] if count == best]
        return square, best, ties


def touches(box, window):
    return box[0] <= window[2] and box[2] >= window[0] and box[1] <= window[3] and box[3] >= window[1]


def place(path, grid):
    boxes = gds_boxes(path)
    square, near, ties = grid.locate(boxes)
    return {'file': path.name, 'square': square, 'share': near / max(len(boxes), 1), 'off': len(boxes) - near, 'ties': ties}


def find_def(report, run_folder, given):
    if given:
        return Path(given)
    names = [name for name in report.get('inputs', {}) if name.endswith('.def')]
    if len(names) != 1:
        raise Failure(f'{run_folder}/report.json names {len(names)} DEF inputs; give one with --def')
    for base in [Path.cwd(), *run_folder.resolve().parents]:
        if (base / names[0]).is_file():
            return base / names[0]
    raise Failure(f'cannot find {names[0]} from here or above {run_folder}; give it with --def')


def read_run(folder, def_path, pool):
    folder = Path(folder)
    drc = folder if folder.name == 'drc' else folder / 'drc'
    run_folder = drc.parent
    try:
        report = json.loads((run_folder / 'report.json').read_text())
        check = report['checks']['drc']
    except OSError as error:
        raise Failure(f'cannot read {run_folder}/report.json: {error.strerror}')
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f'cannot parse {run_folder}/report.json: {error!r}')

    # MARKERS
    markers = []
    try:
        for number, line in enumerate((drc / 'violations.txt').read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 5:
                raise Failure(f'{drc}/violations.txt line {number} is not RULE X0 Y0 X1 Y1')
            markers.append((fields[0], tuple(float(value) for value in fields[1:])))
    except OSError as error:
        raise Failure(f'cannot read {drc}/violations.txt: {error.strerror}')
    except ValueError:
        raise Failure(f'{drc}/violations.txt line {number} has a coordinate that is not a number')
    judged_rules = {item['name'].split('/', 1)[1] for item in check.get('items', []) if item['name'].startswith('rule/')}

    # WINDOWS
    grid = Grid(die_area(find_def(report, run_folder, def_path)))
    notes = check.get('notes', [])
    counted = next((found for found in map(TOTAL_NOTE.search, notes) if found), None)
    drawn, total = (int(counted.group(1)), int(counted.group(2))) if counted else (None, grid.columns * grid.lines)
    if total != grid.columns * grid.lines:
        raise Failure(f'{run_folder}: the report counts {total} windows, the die area gives {grid.columns * grid.lines}')
    files = sorted(drc.glob('window*.gds'), key=lambda path: int(re.sub(r'\D', '', path.stem) or 0))
    windows = list(pool.map(place, files, [grid] * len(files)))

    seed = FOLDER_SEED.search(run_folder.name)
    layout = sorted(f'{name} {digest[:12]}' for name, digest in report.get('inputs', {}).items() if name.endswith(('.gds', '.def')))
    return {
        'layout': layout, 'key': layout_key(report, run_folder),
        'folder': run_folder, 'drc': drc, 'report': report, 'check': check, 'grid': grid, 'notes': notes,
        'seed': seed.group(1) if seed else None, 'markers': markers, 'judged_rules': judged_rules,
        'windows': windows, 'drawn': drawn,
    }


def show(run):
    grid, check = run['grid'], run['check']
    seed = f"{run['seed']} (from the folder name; report.json does not record it)" if run['seed'] else 'not recorded'
    print(f"{run['drc']}")
    print(f"  seed: {seed}")
    print(f"  verdict: {run['report'].get('verdict')}, drc {check.get('status')} in {check.get('seconds')} s")
    print(f"  layout: {', '.join(run['layout'])}")
    print(f"  layout without GDS dates: {', '.join(entry.split()[0] + ' ' + entry.split()[1][:12] for entry in run['key'])}")
    for note in run['notes']:
        print(f'  note: {note}')
    if run['drawn'] is not None and run['drawn'] != len(run['windows']):
        print(f"  the folder holds {len(run['windows'])} window files, the note gives {run['drawn']}")

    # WINDOWS
    doubtful = [window for window in run['windows']
                if window['ties'] or window['share'] < LEAST_SHARE and window['off'] > TAP_SHAPES]
    least = min((window['share'] for window in run['windows']), default=0)
    print(f"  windows drawn: {len(run['windows'])} of {grid.columns * grid.lines}, each {grid.width:.3f} x {grid.height:.3f} um"
          f" (column, row from the die's south-west corner; each file placed with at least {least:.1%} of its shapes)")
    print('    ' + ' '.join(f"{c},{r}" for c, r in sorted(window['square'] for window in run['windows'])))
    for window in doubtful:
        print(f"    {window['file']} placed at {window['square']} with {window['share']:.0%} of its shapes ({window['off']} off)"
              f"{' and ties ' + str(window['ties']) if window['ties'] else ''}; not counted")

    # MARKERS
    boxes = [grid.box(window['square']) for window in run['windows'] if window not in doubtful]
    judged = {marker for marker in set(run['markers']) if marker[0] in run['judged_rules']}
    unjudged = collections.Counter(rule for rule, _ in set(run['markers']) if rule not in run['judged_rules'])
    outside = sum(1 for _, box in set(run['markers']) if not any(touches(box, window) for window in boxes))
    print(f'  judged markers: {len(judged)}')
    for rule, box in sorted(judged):
        print(f"    {rule} at {' '.join(f'{value:g}' for value in box)}")
    lines = sum(1 for rule, _ in run['markers'] if rule not in run['judged_rules'])
    stated = next((found.group(1) for found in map(STOCK_NOTE.search, run['notes']) if found), '0')
    print(f"  unjudged (stock) markers: {sum(unjudged.values())} distinct in {len(unjudged)} rules,"
          f" {lines} lines of violations.txt, {stated} by the note")
    print('    ' + ' '.join(f'{rule} {count}' for rule, count in sorted(unjudged.items())))
    print(f"  markers outside every placed window: {outside}")
    return {window['square'] for window in run['windows'] if window not in doubtful}, judged


def main():
    parser = argparse.ArgumentParser(description='Windows and markers of ASAP7 drc runs')
    parser.add_argument('folders', nargs='+', help='drc folders, or the run folders above them')
    parser.add_argument('--def', dest='def_path', help='the DEF whose DIEAREA sets the windows (default: the report\'s input)')
    parser.add_argument('-j', dest='jobs', type=int, default=1, help='processes that read window files')
    parser.add_argument('--boxes', help='JSON boxes (microns) of a change, such as an ECO: which of their windows were judged')
    args = parser.parse_args()

    try:
        with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
            runs = [read_run(folder, args.def_path, pool) for folder in args.folders]
    except Failure as error:
        print(f'drc_windows: {error}', file=sys.stderr)
        return 1

    draws, judged, totals = collections.Counter(), set(), set()
    for run in runs:
        squares, markers = show(run)
        draws.update(squares)
        judged |= markers
        totals.add(run['grid'].columns * run['grid'].lines)
    if len(totals) != 1 or len({tuple(run['key']) for run in runs}) != 1:
        print('drc_windows: the runs did not read the same layout, so their windows do not add up', file=sys.stderr)
        return 1

    # Draws of each window, north row first, more than nine as +
    grid = runs[0]['grid']
    print('draws per window (north at the top, . for none)')
    for line in reversed(range(grid.lines)):
        marks = (draws[column, line] for column in range(grid.columns))
        print(f'  {line:3d} ' + ''.join('.' if count == 0 else str(count) if count < 10 else '+' for count in marks))

    total = totals.pop()
    print(f'windows judged over {len(runs)} runs: {len(draws)} of {total} ({100 * len(draws) / total:.1f} %)')
    by_rule = collections.Counter(rule for rule, _ in judged)
    print(f'distinct judged markers: {len(judged)}' + ''.join(f'\n  {rule}: {count}' for rule, count in sorted(by_rule.items())))
    if args.boxes:
        try:
            boxes = json.loads(Path(args.boxes).read_text())
        except (OSError, ValueError) as error:
            print(f'drc_windows: cannot read {args.boxes}: {error}', file=sys.stderr)
            return 1
        if not boxes:
            print(f'drc_windows: {args.boxes} holds no box', file=sys.stderr)
            return 1
        touched = collections.Counter()
        for item in boxes:
            for column in range(grid.columns):
                for line in range(grid.lines):
                    if touches(item['box'], grid.box((column, line))):
                        touched[column, line] += 1
        missing = sorted(square for square in touched if draws[square] == 0)
        print(f'windows of the change: {len(touched)}, judged {len(touched) - len(missing)}, not judged {len(missing)}')
        if missing:
            print('  not judged: ' + ' '.join(f'{column},{line}' for column, line in missing))
    return 0


if __name__ == '__main__':
    sys.exit(main())
