#!/usr/bin/env python3
"""Cells and nets that differ between a base DEF and an ECO'd DEF."""
import argparse
import json
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
MACRO_SIZE = re.compile(r'^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)', re.M | re.S)


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        with open(lef) as text:
            for match in MACRO_SIZE.finditer(text.read()):
                sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def wire_boxes(lines, scale):
    """Boxes of a net's routed segments and vias, in microns."""
    boxes = []
    for line in lines:
        if 'ROUTED' not in line and not line.startswith('NEW'):
            continue
        points = []
        for x, y in POINT.findall(line):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
        if len(points) == 1:
            points.append(points[0])
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append([min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale, max(y0, y1) / scale])
    return boxes


def read_def(path):
    cells = {}
    nets = {}
    section = None
    net = None
    with open(path) as text:
        for line in text:
            if line.startswith('COMPONENTS'):
                section = 'components'
                continue
            if line.startswith('NETS'):
                section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
            elif section == 'nets':
                if line.lstrip().startswith('- '):
                    net = line.split()[1]
                    nets[net] = []
                if net is not None:
                    nets[net].append(line.strip())
                    if line.rstrip().endswith(';'):
                        net = None
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('final')
    parser.add_argument('--list', action='store_true', help='name every changed cell')
    parser.add_argument('--boxes', help='write the boxes of the changed cells and of the changed nets\' wires (JSON, microns)')
    parser.add_argument('--lef', nargs='*', default=[], help='cell LEFs, for the cells\' sizes')
    args = parser.parse_args()

    base_cells, base_nets = read_def(args.base)
    final_cells, final_nets = read_def(args.final)
    if not base_cells or not final_cells:
        sys.exit('eco_changes: a DEF without components')

    def logic(cells):
        return {name for name, value in cells.items() if not FILL.match(value[0])}

    base_logic = logic(base_cells)
    final_logic = logic(final_cells)
    added = sorted(final_logic - base_logic)
    removed = sorted(base_logic - final_logic)
    resized = sorted(name for name in base_logic & final_logic if base_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in base_logic & final_logic if base_cells[name][1:] != final_cells[name][1:])
    rerouted = sorted(name for name in final_nets if base_nets.get(name) != final_nets[name])
    fill_changed = sum(1 for name in set(base_cells) | set(final_cells)
                       if FILL.match((base_cells.get(name) or final_cells.get(name))[0])
                       and base_cells.get(name) != final_cells.get(name))

    print(f'cells added    {len(added):6d}')
    print(f'cells removed  {len(removed):6d}')
    print(f'cells resized  {len(resized):6d}')
    print(f'cells moved    {len(moved):6d}')
    print(f'nets changed   {len(rerouted):6d} (connections or wires)')
    print(f'fill changed   {fill_changed:6d} (fill and decap cells placed again)')
    if args.boxes:
        sizes = cell_sizes(args.lef)
        scale = 1000.0
        boxes = []
        for names, cells in ((added + resized + moved, final_cells), (removed, base_cells)):
            for name in names:
                master, x, y, _ = cells[name]
                if master not in sizes:
                    sys.exit(f'eco_changes: no size for {master}; give its LEF')
                width, height = sizes[master]
                boxes.append({'what': name, 'box': [x / scale, y / scale, x / scale + width, y / scale + height]})
        for name in rerouted:
            for box in wire_boxes(final_nets[name], scale):
                boxes.append({'what': name, 'box': box})
        with open(args.boxes, 'w') as out:
            json.dump(boxes, out)
        print(f'{len(boxes)} boxes written to {args.boxes}')
    if args.list:
        for title, names in (('added', added), ('removed', removed), ('resized', resized), ('moved', moved)):
            for name in names:
                detail = ''
                if title == 'resized':
                    detail = f' {base_cells[name][0]} -> {final_cells[name][0]}'
                elif title == 'moved':
                    detail = f' {base_cells[name][1:3]} -> {final_cells[name][1:3]}'
                elif title == 'added':
                    detail = f' {final_cells[name][0]}'
                else:
                    detail = f' {base_cells[name][0]}'
                print(f'{title:8s} {name}{detail}')


if __name__ == '__main__':
    main()
