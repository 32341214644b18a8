#!/usr/bin/env python3
"""Solves a rail's network (SPICE deck from ir_network.tcl) and gives the drop along the path from
the worst node to its feed, layer by layer."""
import argparse
import collections
import os
import re
import subprocess
import sys

NODE = re.compile(r'(?:itermnode|node)_(m\d|pad)_(-?\d+)_(-?\d+)$')


def solve(deck, work):
    netlist = os.path.join(work, os.path.basename(deck) + '.cir')
    raw = netlist + '.raw'
    with open(deck) as source, open(netlist, 'w') as target:
        for line in source:
            if not line.upper().startswith(('.SAVE', '.OP', '.END', '.OPTION')):
                target.write(line)
        target.write('.options klu\n.control\nset filetype=ascii\nop\nwrite %s\nquit\n.endc\n.end\n' % raw)
    if os.path.exists(raw):
        os.remove(raw)
    subprocess.run(['ngspice', '-b', netlist], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    lines = open(raw).read().split('\n')
    count = int(next(l for l in lines if l.startswith('No. Variables:')).split()[-1])
    start = lines.index('Variables:') + 1
    names = [lines[start + k].split()[1] for k in range(count)]
    values = [float(l.split()[-1]) for l in lines[lines.index('Values:') + 1:] if l.strip()]
    if len(values) != count:
        sys.exit('%s: %d values for %d nodes' % (raw, len(values), count))
    voltages = {}
    for name, value in zip(names, values):
        match = re.match(r'v\((.*)\)$', name)
        if match:
            voltages[match.group(1).lower()] = value
    return voltages


def place(node):
    match = NODE.match(node)
    if not match:
        sys.exit('unparsed node name %s' % node)
    return match.group(1).upper(), int(match.group(2)) / 1000, int(match.group(3)) / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('deck')
    parser.add_argument('--supply', type=float, required=True, help='rail voltage at the feed')
    parser.add_argument('--work', default='.')
    parser.add_argument('--from-layer', help='start at the worst load on this layer (M6: a hardened block\'s pins)')
    parser.add_argument('--voltages', help='also write every load node\'s voltage to this file, as sign-off writes its pins\'')
    args = parser.parse_args()

    voltages = solve(args.deck, args.work)
    neighbours = collections.defaultdict(list)
    loads = set()
    with open(args.deck) as deck:
        for line in deck:
            if line.startswith('I'):
                ends = [end.lower() for end in line.split()[1:3] if end != '0']
                loads.update(ends)
            if line.startswith('R'):
                _, first, second, value = line.split()
                first, second, ohms = first.lower(), second.lower(), float(value.split('=')[1])
                neighbours[first].append((second, ohms))
                neighbours[second].append((first, ohms))
    if not neighbours or not voltages:
        sys.exit('%s: no network' % args.deck)

    def drop(node):
        return abs(voltages[node] - args.supply)

    if args.voltages:
        with open(args.voltages, 'w') as table:
            table.write('Instance,Terminal,Layer,X location,Y location,Voltage\n')
            for node in sorted(loads):
                if node in voltages:
                    layer, x, y = place(node)
                    table.write('%s,,%s,%.4f,%.4f,%.6f\n' % (node, layer, x, y, voltages[node]))

    nodes = [n for n in loads if n in voltages and (not args.from_layer or place(n)[0] == args.from_layer.upper())]
    if not nodes:
        sys.exit('%s: no load node%s' % (args.deck, ' on ' + args.from_layer if args.from_layer else ''))
    start = max(nodes, key=drop)
    path, seen, node = [start], {start}, start
    while True:
        step = None
        for other, ohms in neighbours[node]:
            if other in seen:
                continue
            current = (drop(node) - drop(other)) / ohms
            if step is None or current > step[0]:
                step = (current, other)
        if step is None or step[0] <= 0:
            break
        node = step[1]
        seen.add(node)
        path.append(node)

    layer, x, y = place(start)
    print('worst %s node at (%.1f, %.1f): %.2f mV' % (layer, x, y, 1000 * drop(start)))
    rows = []
    for first, second in zip(path, path[1:]):
        upper, lower = place(first)[0], place(second)[0]
        key = upper if upper == lower else 'V%d' % min(int(upper[1:]), int(lower[1:]))
        share = 1000 * (drop(first) - drop(second))
        if rows and rows[-1][0] == key:
            rows[-1][1] += share
            rows[-1][2] = second
        else:
            rows.append([key, share, second])
    for key, share, end in rows:
        print('  %-8s %6.2f mV  to (%.1f, %.1f)' % (key, share, place(end)[1], place(end)[2]))
    layer, x, y = place(path[-1])
    print('feed %s at (%.1f, %.1f): %.2f mV' % (layer, x, y, 1000 * drop(path[-1])))
    if drop(path[-1]) > 0.05 * drop(start):
        sys.exit('the path stopped %.2f mV short of a feed' % (1000 * drop(path[-1])))


if __name__ == '__main__':
    main()
