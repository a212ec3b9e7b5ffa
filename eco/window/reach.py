#!/usr/bin/env python3
"""Metal-only ECO, step 0: which spare cells can leave their tie net in metal alone.

usage: reach.py DEF HELD_LAYERS REACH LEF...

For every input of every spare cell, the tie wire from the group's tie cell
to that pin is traced. A cell whose inputs are reached only through held
layers cannot leave the tie net without changing those layers; the table
marks it 'held' with the layers, and every other cell 'free'.
"""
import re
import sys

import wires


def main():
    path, held, reach_path = sys.argv[1:4]
    held = set(held.split(','))
    widths, vias, macros = wires.read_lef(sys.argv[4:])
    text = open(path).read()
    vias.update(wires.def_vias(text))
    placed = wires.components(text)
    metals = set(widths)
    _, entries, _ = wires.split_nets(text)
    rows = []
    for name, entry in entries:
        match = re.match(r'(spare_[a-z]+\d+)_low$', name)
        if not match:
            continue
        group = match.group(1)
        pins = re.findall(r'\( (\S+) (\w+) \)', entry.split('+')[0])
        elements = wires.parse_routing(entry, widths, vias)
        neighbours = [set() for _ in elements]
        for first in range(len(elements)):
            for second in range(first + 1, len(elements)):
                if wires.connected(elements[first], elements[second], metals):
                    neighbours[first].add(second)
                    neighbours[second].add(first)

        def on(element, shapes):
            return any(layer == pin_layer and wires.touches(box, pin_box)
                       for layer, box in element['shapes'] for pin_layer, pin_box in shapes)
        tie = wires.pin_shapes(placed[group + '_tie'], 'L', macros)
        start = [index for index, element in enumerate(elements) if on(element, tie)]
        parent = {index: None for index in start}
        queue = list(start)
        while queue:
            index = queue.pop(0)
            for other in sorted(neighbours[index]):
                if other not in parent:
                    parent[other] = index
                    queue.append(other)
        layers = {}
        for instance, pin in pins:
            if instance == group + '_tie':
                continue
            shapes = wires.pin_shapes(placed[instance], pin, macros)
            ends = [index for index, element in enumerate(elements) if on(element, shapes)]
            if not ends or not all(index in parent for index in ends):
                raise SystemExit('reach: %s/%s is not on the wire of %s' % (instance, pin, group))
            found = layers.setdefault(instance, set())
            for index in ends:
                while index is not None:
                    found |= {layer for layer, _ in elements[index]['shapes'] if layer in held}
                    index = parent[index]
        for instance in sorted(layers):
            rows.append('%s %s %s' % (instance, 'held' if layers[instance] else 'free', ','.join(sorted(layers[instance])) or '-'))
    with open(reach_path, 'w') as out:
        out.write(''.join(row + '\n' for row in rows))
    print('reach: %d spare cells, %d behind held layers' % (len(rows), sum(' held ' in row for row in rows)))


if __name__ == '__main__':
    main()
