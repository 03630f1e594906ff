#!/usr/bin/env python3
"""A copy of the partition netlist in which the registers at one position of
chains 0 and 1 take each other's scan input, so that each chain continues in
the other from there on."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'scripts'))
from scan_chains import Netlist, cell_outputs, level_chains_of  # noqa: E402

POSITION = 100

source, out = sys.argv[1:3]
netlist = Netlist(source, cell_outputs())
chains = level_chains_of(netlist)
first = chains['scan_in[0]']['items'][POSITION][1]
second = chains['scan_in[1]']['items'][POSITION][1]
inputs = {first: netlist.cells[first][1]['SI'], second: netlist.cells[second][1]['SI']}
swapped = {first: inputs[second], second: inputs[first]}

text = open(source).read()
for name, net in swapped.items():
    pattern = re.compile(r'(\\%s\s+\([^;]*?\.SI\()([^()]*)(\))' % re.escape(name))
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text)
    if count != 1:
        sys.exit('swapped_scan_inputs: %s found %d times' % (name, count))
with open(out, 'w') as netlist_out:
    netlist_out.write(text)

# Each line is a chain and position, and the register that the map must show there.
print('tsn_port chain 0, line %d of its order|%s' % (POSITION, second))
print('tsn_port chain 1, line %d of its order|%s' % (POSITION, first))
