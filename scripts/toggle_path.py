#!/usr/bin/env python3
# ----------------------------------------------------------------------
# toggle_path.py
# APB request toggle path in the folded SDF
# ----------------------------------------------------------------------

"""Finds the cells from the APB request toggle flop to the D pin of the
clk_core synchroniser's first stage, and lists their arcs in the SDF that
frame_start_netlist.py wrote. With --add, that many ns are added to every
arc of the cell that drives the D pin, and the SDF is written again.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import frame_start_netlist as folded  # noqa: E402

STAGE = re.compile(r'u_apb_regs/u_sync_request/stage1(\$\S*)?$')
INSTANCE = re.compile(r'\(INSTANCE\s+g\d+\.(\S+)\)')
IOPATH = re.compile(r'^(\s*\(IOPATH\s+\S+\s+\S+\s+)(.*)\)\s*$')
TRIPLE = re.compile(r'\(([\d.]+):([\d.]+):([\d.]+)\)')


def read_names(path):
    names = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 2:
                raise ValueError('unparsed line in %s: %s' % (path, line.strip()))
            names[words[0]] = words[1]
    return names


def toggle_cells(netlist, names, outputs):
    """Cells from the toggle flop to the stage's D pin, flop first."""
    _, instances, _ = folded.read_netlist(netlist)
    by_name = {name: (cell_type, dict((pin, tokens) for pin, tokens in pins))
               for cell_type, name, pins, _ in instances}
    drivers = {}
    loads = {}
    for cell_type, name, pins, _ in instances:
        for pin, tokens in pins:
            for token in filter(folded.is_net, tokens):
                if pin in outputs.get(cell_type, ()):
                    drivers[token] = name
                else:
                    loads.setdefault(token, []).append(name)

    stages = [new for new, old in names.items() if STAGE.search(old)]
    if len(stages) != 1:
        raise ValueError('%d first stages of u_sync_request in the netlist' % len(stages))
    stage = stages[0]
    net = by_name[stage][1].get('D', [None])[0]
    chain = []
    while net is not None:
        if net not in drivers:
            raise ValueError('net %s has no driver' % net)
        cell = drivers[net]
        cell_type, pins = by_name[cell]
        chain.insert(0, (cell, cell_type, len(loads.get(net, []))))
        if 'CLK' in pins or len(chain) > 8:
            break
        inputs = [tokens for pin, tokens in pins.items() if pin not in outputs[cell_type]]
        net = inputs[0][0] if len(inputs) == 1 else None
    if 'CLK' not in by_name[chain[0][0]][1]:
        raise ValueError('no flop found before %s' % names[stage])
    return stage, chain


def arcs_of(sdf, cells):
    """Largest arc of each cell in the SDF, in ns."""
    largest = {}
    current = None
    with open(sdf) as source:
        for line in source:
            match = INSTANCE.search(line)
            if match:
                current = match.group(1)
                continue
            match = IOPATH.match(line)
            if match and current in cells:
                values = [float(triple[2]) for triple in TRIPLE.findall(match.group(2))]
                largest[current] = max(values + [largest.get(current, 0.0)])
    return largest


def add_delay(sdf, cell, delay):
    changed = 0
    current = None
    lines = []
    with open(sdf) as source:
        for line in source:
            match = INSTANCE.search(line)
            if match:
                current = match.group(1)
            match = IOPATH.match(line)
            if match and current == cell:
                line = match.group(1) + TRIPLE.sub(
                    lambda value: '(%.5f:%.5f:%.5f)' % tuple(float(part) + delay for part in value.groups()),
                    match.group(2)) + ')\n'
                changed += 1
            lines.append(line)
    if changed == 0:
        raise ValueError('no arc of %s in %s' % (cell, sdf))
    with open(sdf, 'w') as target:
        target.writelines(lines)
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist', help='flat netlist with the renamed instances')
    parser.add_argument('names', help='new and old instance names')
    parser.add_argument('sdf', help='folded SDF')
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--add', type=float, default=0.0, help='ns added to the cell that drives the D pin')
    args = parser.parse_args()

    names = read_names(args.names)
    outputs = folded.read_directions(args.models)
    stage, chain = toggle_cells(args.netlist, names, outputs)
    largest = arcs_of(args.sdf, [cell for cell, _, _ in chain])
    total = 0.0
    for cell, cell_type, fanout in chain:
        total += largest.get(cell, 0.0)
        print('toggle path: %-40s %-22s fanout %d, %4.0f ps' % (names[cell], cell_type, fanout,
                                                                largest.get(cell, 0.0) * 1000.0))
    print('toggle path: %.0f ps from the CLK pin of %s to %s D, largest arcs with wires'
          % (total * 1000.0, names[chain[0][0]], names[stage]))
    if args.add:
        cell, cell_type, fanout = chain[-1]
        changed = add_delay(args.sdf, cell, args.add)
        print('toggle path: %.3f ns added to %d arcs of %s (%s)' % (args.add, changed, names[cell], cell_type))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print('toggle_path: %s' % error)
        sys.exit(1)
