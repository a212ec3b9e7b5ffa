#!/usr/bin/env python3
"""Metal-only ECO, step 2: the changed nets' wires cut back to the pins they keep.

usage: prune.py EDITED_DEF EDITS PRUNED_DEF TAPS HELD_LAYERS TAP_LAYERS LEF...

A wire that led only to a pin that left its net is removed, shape by shape
from that pin back to the first junction. Every other shape stays exactly
as it was. A net that takes a new pin gets a tap: the kept wire on the new
wires' layers nearest that pin, which the router reaches in the next step.
A cut that reaches a held layer, or a kept shape left on a pin of another
net, stops the step.
"""
import collections
import sys

import wires


def main():
    edited, edits_path, pruned_path, taps_path, held, tap_layers = sys.argv[1:7]
    held = held.split(',')
    tap_layers = tap_layers.split(',')
    widths, vias, macros = wires.read_lef(sys.argv[7:])
    text = open(edited).read()
    vias.update(wires.def_vias(text))
    placed = wires.components(text)
    metals = set(widths)

    edits = collections.OrderedDict()
    for line in open(edits_path):
        words = line.split()
        if words[0] == 'net':
            net = words[1]
            edits[net] = {'status': words[2], 'keep': [], 'drop': [], 'add': []}
        else:
            edits[net][words[0]].append((words[1], words[2]))

    head, entries, tail = wires.split_nets(text)
    by_name = dict(entries)
    taps = []
    report = []
    for net, edit in edits.items():
        if net not in by_name:
            raise SystemExit('prune: net %s is not in %s' % (net, edited))
        elements = wires.parse_routing(by_name[net], widths, vias)
        if edit['status'] == 'new' and elements:
            raise SystemExit('prune: new net %s has wires' % net)
        if not elements:
            continue

        def shapes_of(pins):
            return [shape for instance, pin in pins for shape in wires.pin_shapes(placed[instance], pin, macros)]
        kept_pins = shapes_of(edit['keep'])
        dropped_pins = shapes_of(edit['drop'])

        def on(element, pins):
            return any(layer == pin_layer and wires.touches(box, pin_box)
                       for layer, box in element['shapes'] for pin_layer, pin_box in pins)

        neighbours = [set() for _ in elements]
        for first in range(len(elements)):
            for second in range(first + 1, len(elements)):
                if wires.connected(elements[first], elements[second], metals):
                    neighbours[first].add(second)
                    neighbours[second].add(first)

        # Tap: the segment on the new wires' layers nearest the new pins,
        # chosen before the cut so that the cut stops there. The splice step
        # trims what the tap leaves beyond the new branch.
        tap = None
        if edit['add']:
            targets = shapes_of(edit['add'])
            x = sum(box[0] + box[2] for _, box in targets) / 2 / len(targets)
            y = sum(box[1] + box[3] for _, box in targets) / 2 / len(targets)
            best = None
            for index, element in enumerate(elements):
                if element['kind'] != 'segment' or element['layer'] not in tap_layers or on(element, dropped_pins):
                    continue
                layer, box = element['shapes'][0]
                if max(box[2] - box[0], box[3] - box[1]) < 4 * widths[layer]:
                    continue
                gap = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                if best is None or gap < best[0]:
                    best = (gap, index)
            if best is None:
                raise SystemExit('prune: %s has no wire on %s to tap' % (net, tap_layers))
            tap = best[1]
            layer, box = elements[tap]['shapes'][0]
            taps.append('%s %s %d %d %d %d' % ((net, layer) + box))
            report.append('%s: tap on %s %s, %.2f um from the new pins' % (net, layer, box, best[0] / 1000))

        # Shapes on a dropped pin go. From there a shape goes if it serves no
        # kept pin and the shapes around it still join one another without
        # it. Shapes on held layers stay, with their neighbours, whose
        # metal gives the held vias their area; such a stub may dangle.
        held_shapes = {index for index, element in enumerate(elements)
                       if any(layer in held for layer, _ in element['shapes'])}
        anchors = held_shapes | {index for index in held_shapes for index in neighbours[index]}
        anchors |= {index for index, element in enumerate(elements) if on(element, kept_pins)}
        if tap is not None:
            anchors.add(tap)
        removed = {index for index, element in enumerate(elements) if on(element, dropped_pins)}
        if removed & anchors:
            raise SystemExit('prune: %s has wire on a dropped pin that it must keep: %s' % (
                net, [elements[index]['text'] for index in removed & anchors][:3]))

        def spare(index):
            if index in anchors:
                return False
            around = list(neighbours[index] - removed)
            return all(second in neighbours[first] for first in around for second in around if first < second)
        work = [index for cut in removed for index in neighbours[cut] - removed]
        while work:
            index = work.pop()
            if index in removed or not spare(index):
                continue
            removed.add(index)
            work.extend(neighbours[index] - removed)
        left = [element for index, element in enumerate(elements) if index not in removed]
        shorts = [element['text'] for element in left if on(element, dropped_pins)]
        if shorts:
            raise SystemExit('prune: %s keeps wire on a pin that left it: %s' % (net, shorts[:3]))
        cut = collections.Counter(elements[index]['shapes'][0][0] if elements[index]['kind'] != 'via' else elements[index]['via']
                                  for index in removed)
        cut_layers = {layer for index in removed for layer, _ in elements[index]['shapes']}
        if cut_layers & set(held):
            raise SystemExit('prune: cutting %s back reaches held layers %s' % (net, sorted(cut_layers & set(held))))
        dangling = [element['text'] for index, element in enumerate(elements)
                     if index not in removed and len(neighbours[index] - removed) <= 1
                     and not on(element, kept_pins) and index != tap]
        report.append('%s: %d of %d wire elements kept, %s cut, %d open ends' % (
            net, len(left), len(elements), ', '.join('%d %s' % (count, name) for name, count in sorted(cut.items())) or 'none',
            len(dangling)))
        by_name[net] = wires.write_routing(by_name[net], left)


    body = ''.join(by_name[name] for name, _ in entries)
    with open(pruned_path, 'w') as out:
        out.write(head + body + tail)
    with open(taps_path, 'w') as out:
        out.write(''.join(line + '\n' for line in taps))
    print('\n'.join('prune: ' + line for line in report))


if __name__ == '__main__':
    main()
