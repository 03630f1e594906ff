#!/usr/bin/env python3
"""Cells and nets that differ between a base DEF and an ECO'd DEF."""
import argparse
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')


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
