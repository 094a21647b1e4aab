#!/usr/bin/env python3
# ----------------------------------------------------------------------
# frame_start_netlist.py
# Grouped netlist and folded SDF for Icarus
# ----------------------------------------------------------------------

"""Rewrites OpenSTA's netlist and SDF of the flat block for Icarus.

Icarus looks up each SDF instance by a linear search of its scope, which
at 110,000 instances in one module takes hours. The instances are
therefore placed in submodules of GROUP instances each, and the SDF names
them through their group.

Icarus takes SDF values in the time unit of the cell models (1 ns) and
not in the file's TIMESCALE, so every value is written in ns.

Icarus also drops the net at an INTERCONNECT path, so every wire delay is
moved into a cell arc. A net's largest wire delay is added to the arcs
that drive it, or, for a net driven by a block port, each load's own wire
delay to the arcs from that load pin. Conditional arcs of one pin pair are
merged into one, since Icarus keeps only the last that it reads.
"""

import argparse
import re
import sys
from collections import defaultdict

GROUP = 512

# ----------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------

CELL = re.compile(r'^\s*\(CELL\s*$')
CELLTYPE = re.compile(r'\(CELLTYPE\s+"([^"]+)"\)')
INSTANCE = re.compile(r'\(INSTANCE\s*([^)\s]*)\s*\)')
INTERCONNECT = re.compile(r'\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)$')
IOPATH = re.compile(r'\(IOPATH\s+(\S+)\s+(\S+)\s+(.*)$')
VALUE = re.compile(r'\(([^()]*)\)')


def delay_pair(text, pick):
    values = []
    for field in VALUE.findall(text):
        numbers = [float(part) for part in field.split(':') if part.strip() != '']
        values.append(pick(numbers) if numbers else None)
    if not values:
        raise ValueError('no delay in: ' + text)
    if len(values) == 1:
        values.append(values[0])
    return values[0], values[1]


def merge(old, new, pick):
    if old is None:
        return new
    if new is None:
        return old
    return pick([old, new])


def read_sdf(path, pick):
    header = []
    cells = []
    wires = []
    current = None
    with open(path) as source:
        for line in source:
            if CELL.match(line):
                current = {'type': None, 'instance': None, 'arcs': {}}
                cells.append(current)
                continue
            if current is None:
                if line.strip() not in ('', '(DELAYFILE'):
                    header.append(line.strip())
                continue
            match = CELLTYPE.search(line)
            if match:
                current['type'] = match.group(1)
                continue
            match = INSTANCE.search(line)
            if match:
                current['instance'] = match.group(1)
                continue
            match = INTERCONNECT.search(line)
            if match:
                wires.append((match.group(1), match.group(2), delay_pair(match.group(3), pick)))
                continue
            match = IOPATH.search(line)
            if match:
                key = (match.group(1), match.group(2))
                rise, fall = delay_pair(match.group(3), pick)
                old = current['arcs'].get(key, (None, None))
                current['arcs'][key] = (merge(old[0], rise, pick), merge(old[1], fall, pick))
    if not cells or not wires:
        raise ValueError('%s holds no cells or no wires' % path)
    return header, cells, wires


def timescale_ns(header):
    for line in header:
        match = re.match(r'\(TIMESCALE\s+([\d.]+)\s*(ps|ns)\)', line)
        if match:
            return float(match.group(1)) * (0.001 if match.group(2) == 'ps' else 1.0)
    raise ValueError('the SDF has no TIMESCALE in ps or ns')


def write_sdf(path, header, cells, wires, group_of, skip):
    unit = timescale_ns(header)
    driver_delay = {}
    load_delay = {}
    for driver, load, (rise, fall) in wires:
        rise = rise or 0.0
        fall = fall or 0.0
        if '.' not in driver:
            load_delay[load] = (rise, fall)
        else:
            old = driver_delay.get(driver, (0.0, 0.0))
            driver_delay[driver] = (max(old[0], rise), max(old[1], fall))

    written = 0
    with open(path, 'w') as target:
        target.write('(DELAYFILE\n')
        for line in header:
            if line.startswith('(PROGRAM'):
                target.write(' (PROGRAM "STA, rewritten by scripts/frame_start_netlist.py")\n')
            elif line.startswith('(TIMESCALE'):
                target.write(' (TIMESCALE 1ns)\n')
            elif not line.startswith(('(VOLTAGE', '(PROCESS', '(TEMPERATURE')):
                target.write(' ' + line + '\n')
        for cell in cells:
            name = cell['instance']
            if not name or not cell['arcs'] or cell['type'] in skip:
                continue
            if name not in group_of:
                raise ValueError('SDF instance %s is not in the netlist' % name)
            target.write(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE g%d.%s)\n  (DELAY\n   (ABSOLUTE\n'
                         % (cell['type'], group_of[name], name))
            for (pin_in, pin_out), (rise, fall) in cell['arcs'].items():
                wire_out = driver_delay.get(name + '.' + pin_out, (0.0, 0.0))
                wire_in = load_delay.get(name + '.' + pin_in, (0.0, 0.0))
                values = []
                for edge, base in enumerate((rise, fall)):
                    if base is None:
                        values.append('()')
                    else:
                        value = (base + wire_out[edge] + wire_in[edge]) * unit
                        values.append('(%.5f:%.5f:%.5f)' % (value, value, value))
                target.write('    (IOPATH %s %s %s)\n' % (pin_in, pin_out, ' '.join(values)))
            target.write('   )\n  )\n )\n')
            written += 1
        target.write(')\n')
    return written


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

PORT_DECLARATION = re.compile(r'^\s*(input|output)\b(.*?)[;,]?\s*$')
MODULE = re.compile(r'^\s*module\s+(\w+)')
TOKEN = re.compile(r"\\\S+|\d+'[bBhH][0-9a-fA-F]+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?")
KEYWORDS = {'input', 'output', 'logic', 'wire', 'reg', 'signed'}


def read_directions(paths):
    """Output pins of every cell and macro model, by module name."""
    outputs = defaultdict(set)
    for path in paths:
        module = None
        with open(path) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    module = match.group(1)
                    continue
                match = PORT_DECLARATION.match(line)
                if module and match and match.group(1) == 'output':
                    text = re.sub(r'\[[^\]]*\]', ' ', match.group(2))
                    for name in re.findall(r'[A-Za-z_]\w*', text):
                        if name not in KEYWORDS:
                            outputs[module].add(name)
    return outputs


def read_netlist(path):
    """Header lines, instances as (type, name, [(pin, [tokens])]) and the tail."""
    with open(path) as source:
        text = source.read()
    body_start = text.index(';') + 1
    statements = text[body_start:].split(';')
    header = [text[:body_start]]
    instances = []
    tail = []
    for statement in statements:
        stripped = statement.strip()
        if not stripped:
            continue
        if stripped == 'endmodule':
            break
        words = stripped.split(None, 2)
        if words[0] in ('input', 'output', 'wire', 'inout'):
            header.append(stripped + ' ;')
        elif words[0] == 'assign':
            tail.append(stripped + ' ;')
        elif len(words) == 3 and words[2].startswith('('):
            pins = []
            for pin, expression in re.findall(r'\.(\w+)\s*\(([^()]*)\)', words[2]):
                pins.append((pin, TOKEN.findall(expression + ' ')))
            instances.append((words[0], words[1], pins, words[2]))
        else:
            raise ValueError('unparsed netlist statement: ' + stripped[:80])
    if not instances:
        raise ValueError('%s holds no instances' % path)
    return header, instances, tail


def is_net(token):
    return not re.match(r"\d+'", token)


def write_netlist(path, header, instances, tail, outputs):
    group_of = {}
    groups = []
    for index, instance in enumerate(instances):
        if index % GROUP == 0:
            groups.append([])
        groups[-1].append(instance)
        group_of[instance[1]] = len(groups) - 1

    # Groups that use each net, the group that drives it, and the nets of the top
    users = defaultdict(set)
    driver = {}
    for number, members in enumerate(groups):
        for cell_type, name, pins, _ in members:
            if cell_type not in outputs:
                raise ValueError('no model gives the pin directions of ' + cell_type)
            for pin, tokens in pins:
                for token in filter(is_net, tokens):
                    users[token].add(number)
                    if pin in outputs[cell_type]:
                        driver[token] = number
    # Port bits are used by name and bit, so the top is matched by name
    top_nets = set()
    for line in header[:1] + tail:
        top_nets.update(token.split('[')[0] for token in TOKEN.findall(line + ' '))

    with open(path, 'w') as target:
        for number, members in enumerate(groups):
            ports = {}
            for cell_type, name, pins, _ in members:
                for pin, tokens in pins:
                    for token in filter(is_net, tokens):
                        if len(users[token]) > 1 or token.split('[')[0] in top_nets:
                            ports.setdefault(token, 'p%d' % len(ports))
            target.write('module bonny_jta_g%d (%s);\n' % (number, ', '.join(ports.values())))
            for token, port in ports.items():
                target.write('  %s %s;\n' % ('output' if driver.get(token) == number else 'input', port))
            local = set()
            for cell_type, name, pins, _ in members:
                for pin, tokens in pins:
                    local.update(token for token in tokens if is_net(token) and token not in ports)
            for token in sorted(local):
                target.write('  wire %s ;\n' % token)
            for cell_type, name, pins, _ in members:
                connections = []
                for pin, tokens in pins:
                    names = [ports.get(token, token) if is_net(token) else token for token in tokens]
                    value = '{' + ' , '.join(names) + ' }' if len(names) > 1 else ''.join(names)
                    connections.append('.%s(%s )' % (pin, value))
                target.write('  %s %s (%s);\n' % (cell_type, name, ', '.join(connections)))
            target.write('endmodule\n\n')
            groups[number] = ports

        target.write(header[0] + '\n')
        for line in header[1:]:
            target.write('  ' + line + '\n')
        for number, ports in enumerate(groups):
            connections = ', '.join('.%s(%s )' % (port, token) for token, port in ports.items())
            target.write('  bonny_jta_g%d g%d (%s);\n' % (number, number, connections))
        for line in tail:
            target.write('  ' + line + '\n')
        target.write('endmodule\n')
    return group_of, len(groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('sdf')
    parser.add_argument('out_netlist')
    parser.add_argument('out_sdf')
    parser.add_argument('--pick', choices=['max', 'min'], required=True,
                        help='value of each min::max pair that is kept')
    parser.add_argument('--models', nargs='+', required=True,
                        help='cell and macro models that give the pin directions')
    parser.add_argument('--skip', nargs='*', default=[],
                        help='cell types without an SDF entry, such as macros whose models have no specify block')
    args = parser.parse_args()
    pick = max if args.pick == 'max' else min

    outputs = read_directions(args.models)
    header, instances, tail = read_netlist(args.netlist)
    group_of, group_count = write_netlist(args.out_netlist, header, instances, tail, outputs)
    sdf_header, cells, wires = read_sdf(args.sdf, pick)
    written = write_sdf(args.out_sdf, sdf_header, cells, wires, group_of, set(args.skip))
    print('frame_start_netlist: %d instances in %d groups, %d cells and %d wires folded into %d SDF cells'
          % (len(instances), group_count, len(cells), len(wires), written))
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print('frame_start_netlist: %s' % error)
        sys.exit(1)
