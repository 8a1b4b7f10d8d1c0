"""Summary of the router's markers in the lane's move probe (flow/tfs_lane/move_probe.tcl).

Reads the router's report (detailed_route -output_drc) and the probe's moved_cells.txt and
rule_nets.txt, and prints the markers by rule and layer, how many lie within 5 um of a moved
cell, how many name one of the rerouted nets, how many name a net with a non-default rule and
what the other side is, the gaps they measure, and the nets named most often. A report that has
text but no marker, a marker that does not parse, or an empty list of rule nets stops it with
an error; an empty report is no marker.
"""
import collections
import os
import re
import sys


def read_cells(path):
    boxes, nets = {}, set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            if fields[0] == 'net':
                nets.add(fields[1])
            else:
                boxes[fields[0]] = tuple(float(v) for v in fields[2:6])
    return boxes, nets


def read_markers(path):
    markers = []
    marker = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('violation type:'):
                marker = {'rule': text.split(':', 1)[1].strip(), 'nets': []}
            elif text.startswith('srcs:') and marker is not None:
                sources = text.split()[1:]
                marker['nets'] = [s[4:] for s in sources if s.startswith('net:')]
                marker['insts'] = [s[5:] for s in sources if s.startswith('inst:')]
            elif text.startswith('bbox') and marker is not None:
                match = re.search(r'\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)'
                                  r'\s+on Layer\s+(\S+)', text)
                if not match:
                    sys.exit('unparsed marker line: ' + text)
                marker['box'] = tuple(float(v) for v in match.groups()[:4])
                marker['layer'] = match.group(5)
                markers.append(marker)
                marker = None
    if not markers and os.path.getsize(path) > 0:
        sys.exit('no marker found in ' + path)
    return markers


def near(box, cell, margin):
    return (box[2] >= cell[0] - margin and box[0] <= cell[2] + margin
            and box[3] >= cell[1] - margin and box[1] <= cell[3] + margin)


def read_rule_nets(path):
    with open(path) as handle:
        nets = {line.split()[0] for line in handle if line.strip()}
    if not nets:
        sys.exit('no net with a non-default rule in ' + path)
    return nets


def main():
    report, cells = sys.argv[1], sys.argv[2]
    boxes, rerouted = read_cells(cells)
    rule_nets = read_rule_nets(os.path.join(os.path.dirname(cells), 'rule_nets.txt'))
    markers = read_markers(report)
    if not markers:
        print('markers: 0')
        return
    by_rule = collections.Counter((m['rule'], m['layer']) for m in markers)
    close = [m for m in markers if any(near(m['box'], cell, 5.0) for cell in boxes.values())]
    named = [m for m in markers if rerouted & set(m['nets'])]
    ruled = [m for m in markers if rule_nets & set(m['nets'])]
    sides = collections.Counter()
    for m in ruled:
        others = [n for n in m['nets'] if n not in rule_nets]
        if {'VDD', 'VSS'} & set(others):
            sides['VDD or VSS'] += 1
        elif others:
            sides['a signal net'] += 1
        elif m['insts']:
            sides['a cell'] += 1
        else:
            sides['another rule net'] += 1
    gaps = collections.Counter()
    for m in markers:
        x0, y0, x1, y1 = m['box']
        gaps[(m['layer'], round(min(x1 - x0, y1 - y0) * 1000))] += 1
    nets = collections.Counter(n for m in markers for n in m['nets'])
    xs = [(m['box'][0] + m['box'][2]) / 2 for m in markers]
    ys = [(m['box'][1] + m['box'][3]) / 2 for m in markers]
    print(f'markers: {len(markers)}')
    for (rule, layer), count in sorted(by_rule.items(), key=lambda item: -item[1]):
        print(f'  {rule} on {layer}: {count}')
    print(f'within 5 um of a moved cell: {len(close)}')
    print(f'naming a rerouted net: {len(named)}')
    print(f'naming a net with a non-default rule: {len(ruled)}, the other side:',
          ', '.join(f'{side} {count}' for side, count in sides.most_common()))
    print('smaller side of the marker (nm):',
          ', '.join(f'{layer} {gap}: {count}' for (layer, gap), count in sorted(gaps.items())))
    print(f'spread: x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um')
    print('nets named most often:')
    for name, count in nets.most_common(8):
        print(f'  {name}: {count}')


if __name__ == '__main__':
    main()
