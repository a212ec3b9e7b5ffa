#!/usr/bin/env python3
"""Metal-only ECO, step 4: the router's new wires joined to the cut-back DEF.

usage: splice.py PRUNED_DEF ROUTED_DEF EDITS TAPS SPLICED_DEF LEF...

A new net takes its wires from the scratch routing, and a net that gained a
pin takes the wires of its branch (NET_tap) beside its own. The router
draws the tap, which was the branch's pin, as wire of the branch; such
pieces are merged into the tap segment, which grows to their ends. Nothing
else of the cut-back DEF changes, but for vias that the router made.
"""
import re
import sys

import wires


def routing_lines(entry):
    match = re.search(r'\+ ROUTED (.*?)(?=\s\+ (?!ROUTED)|\s*;\s*$)', entry, re.S)
    if not match:
        return []
    return [line.strip() for line in ('NEW ' + match.group(1)).split('NEW ') if line.strip()]


def main():
    pruned_path, routed_path, edits_path, taps_path, spliced_path = sys.argv[1:6]
    widths, vias, _ = wires.read_lef(sys.argv[6:])
    pruned = open(pruned_path).read()
    routed = open(routed_path).read()
    vias.update(wires.def_vias(pruned))
    vias.update(wires.def_vias(routed))
    taps = {}
    for line in open(taps_path):
        words = line.split()
        taps[words[0]] = (words[1], tuple(int(value) for value in words[2:6]))
    statuses = {}
    for line in open(edits_path):
        words = line.split()
        if words[0] == 'net':
            statuses[words[1]] = words[2]

    head, entries, tail = wires.split_nets(pruned)
    _, routed_entries, _ = wires.split_nets(routed)
    routed_by_name = dict(routed_entries)
    joined = {}
    taking = 0
    for name, status in statuses.items():
        source = name if status == 'new' else name + '_tap'
        if source not in routed_by_name:
            continue
        lines = routing_lines(routed_by_name[source])
        if not lines:
            raise SystemExit('splice: %s has no wires in %s' % (source, routed_path))
        joined[name] = lines
        taking += 1

    out = []
    for name, entry in entries:
        if name in joined:
            own = ['NEW ' + line for line in routing_lines(entry)]
            branch = ['NEW ' + line for line in joined.pop(name)]
            if name in taps:
                own, branch = merge_tap(own, branch, taps[name], widths, vias)
            entry = wires.write_routing(entry, [{'text': line} for line in own + branch])
        out.append(entry)
    if joined:
        raise SystemExit('splice: nets %s are not in %s' % (sorted(joined), pruned_path))

    # vias that the router made for the new wires
    ours = wires.def_vias(pruned)
    theirs = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', routed, re.M | re.S)
    added = []
    if theirs:
        for entry in re.findall(r'^    - (\S+) .*?;\n', theirs.group(1), re.M | re.S):
            if entry not in ours:
                added.append(re.search(r'^    - %s .*?;\n' % re.escape(entry), theirs.group(1), re.M | re.S).group(0))
    text = head + ''.join(out) + tail
    if added:
        count = int(re.search(r'^VIAS (\d+) ;', text, re.M).group(1))
        text = re.sub(r'^VIAS \d+ ;\n', 'VIAS %d ;\n' % (count + len(added)), text, count=1, flags=re.M)
        text = text.replace('\nEND VIAS', '\n' + ''.join(added).rstrip('\n') + '\nEND VIAS', 1)
    with open(spliced_path, 'w') as out_file:
        out_file.write(text)
    print('splice: %d nets take new wires, %d new vias' % (taking, len(added)))


def merge_tap(own, branch, tap, widths, vias):
    """The tap segment redrawn between its outermost joins.

    The router draws the branch's pin, which was the tap, as pieces of wire
    along it. Those pieces go, and the tap segment is drawn again from the
    first to the last point where a wire of the net or of the branch meets
    it, so that no piece of it is left beyond them."""
    layer, box = tap
    half = widths[layer] // 2
    upright = box[2] - box[0] < box[3] - box[1]
    axis = (1, 3) if upright else (0, 2)
    across = (0, 2) if upright else (1, 3)

    def parse(line):
        elements = wires.parse_routing('+ ROUTED ' + line[4:] + ' ;', widths, vias)
        if len(elements) != 1:
            raise SystemExit('splice: %s is not one wire element' % line)
        return elements[0]

    def along(element):
        return (element['kind'] == 'segment' and element['layer'] == layer
                and element['shapes'][0][1][across[0]] == box[across[0]] and element['shapes'][0][1][across[1]] == box[across[1]])

    region = list(box)
    pieces, kept = [], []
    for line in branch:
        element = parse(line)
        piece = element['shapes'][0][1]
        if along(element) and piece[axis[0]] <= region[axis[1]] and region[axis[0]] <= piece[axis[1]]:
            region[axis[0]] = min(region[axis[0]], piece[axis[0]])
            region[axis[1]] = max(region[axis[1]], piece[axis[1]])
            pieces.append(line)
        else:
            kept.append(line)

    # A join is a via or wire end on the tap's line, or a wire across it.
    def joins(lines, skip):
        points = []
        for line in lines:
            if line in skip:
                continue
            element = parse(line)
            if not any(shape_layer == layer and wires.touches(shape, region) for shape_layer, shape in element['shapes']):
                continue
            for x, y in element['points']:
                if region[0] <= x <= region[2] and region[1] <= y <= region[3]:
                    points.append(y if upright else x)
            if element['kind'] == 'segment' and not along(element):
                (x1, y1), (x2, y2) = element['points']
                if upright and y1 == y2 and x1 <= region[0] and region[2] <= x2:
                    points.append(y1)
                if not upright and x1 == x2 and y1 <= region[1] and region[3] <= y2:
                    points.append(x1)
        return points
    tap_lines = [line for line in own if parse(line)['shapes'][0] == (layer, box) and parse(line)['kind'] == 'segment']
    if len(tap_lines) != 1:
        raise SystemExit('splice: the tap %s %s is not one segment of its net' % (layer, box))
    own_points = joins(own, tap_lines)
    branch_points = joins(kept, [])
    if not own_points or not branch_points:
        raise SystemExit('splice: the tap %s %s has no join on %s' % (layer, box, 'its net' if not own_points else 'the branch'))
    low, high = min(own_points + branch_points), max(own_points + branch_points)
    centre = (box[across[0]] + box[across[1]]) // 2
    if low == high:
        high = low + 2 * half
    grown = ('NEW %s ( %d %d ) ( %d %d )' % (layer, centre, low, centre, high) if upright
             else 'NEW %s ( %d %d ) ( %d %d )' % (layer, low, centre, high, centre))
    return [grown if line in tap_lines else line for line in own], kept


if __name__ == '__main__':
    main()
