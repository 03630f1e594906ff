#!/usr/bin/env python3
"""Before-and-after table of two sets of sign-off runs, in reStructuredText."""
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ('SS', 'TT', 'FF')
READY = re.compile(r'mac_grant_ready|port_ready')


def load(folder, name):
    path = Path(folder) / name / 'report.json'
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f'eco_table: cannot read {path}: {error}')


def ps(value):
    return f'{value * 1000:+.1f}'


def slack_items(report, kind, mode, corner):
    items = report['checks'].get('slack', {}).get('items', [])
    for item in items:
        if item['name'] == f'{kind}/{mode}/{corner}':
            return item['text']
    return ''


def rows(report, mode):
    figures = report['figures']
    out = []
    for kind in ('setup', 'hold'):
        values = []
        for corner in CORNERS:
            key = f'{kind}_slack_{mode}_{corner}_ns'
            if key not in figures:
                sys.exit(f'eco_table: {report["name"]} has no figure {key}')
            values.append(ps(figures[key]))
        out.append((f'{kind} SS / TT / FF (ps)', ' / '.join(values)))
    for kind, corner in (('setup', 'SS'), ('hold', 'FF')):
        text = slack_items(report, kind, mode, corner)
        out.append((f'worst {kind} path at {corner}', text.replace(' (at least 0)', '') or 'none'))
    out.append(('cells placed', f'{figures["placed_cells"]:,}'))
    out.append(('cell area (um2)', f'{figures["cell_area_um2"]:,.1f}'))
    out.append(('power (mW)', f'{figures["power_mw"]:.2f}'))
    out.append(('IR drop (%)', f'{figures["ir_drop_pct"]:.3f}'))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before', help='sign-off folder of the earlier release')
    parser.add_argument('after', help='sign-off folder of the later release')
    parser.add_argument('--names', default='release 1.1,release 1.2')
    args = parser.parse_args()
    before_name, after_name = args.names.split(',')

    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    print('   * - run')
    print('     - figure')
    print(f'     - {before_name}')
    print(f'     - {after_name}')
    for name in ('tsn_port-func', 'tsn_port-shift', 'tropicbird_tsn-func', 'tropicbird_tsn-shift'):
        before = load(args.before, name)
        after = load(args.after, name)
        mode = name.split('-')[1]
        for (figure, old), (_, new) in zip(rows(before, mode), rows(after, mode)):
            print(f'   * - {name}')
            print(f'     - {figure}')
            print(f'     - {old}')
            print(f'     - {new}')
        print(f'   * - {name}')
        print('     - verdict')
        print(f'     - {before["verdict"]}')
        print(f'     - {after["verdict"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
