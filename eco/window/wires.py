"""Regular wiring of DEF nets as shapes, for the metal-only ECO's wire steps."""
import re


def read_lef(paths):
    """Routing layer widths, via shapes and cell pin shapes (nm) from LEF files."""
    widths, vias, macros = {}, {}, {}
    for path in paths:
        layer = via = macro = pin = None
        in_port = False
        port_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'LAYER' and len(words) == 2 and via is None and macro is None:
                layer = words[1]
                continue
            if layer and words[0] == 'WIDTH' and len(words) >= 3 and words[2] == ';':
                widths.setdefault(layer, round(float(words[1]) * 1000))
                continue
            if words[0] == 'END' and len(words) == 2 and words[1] == layer:
                layer = None
                continue
            if words[0] == 'VIA' and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
                continue
            if via is not None:
                if words[0] == 'END' and words[1:2] == [via]:
                    via = None
                elif words[0] == 'LAYER':
                    port_layer = words[1]
                elif words[0] == 'RECT':
                    x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
                    vias[via].append((port_layer, (x1, y1, x2, y2)))
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                macros[macro] = {'size': None, 'pins': {}}
                continue
            if macro is None:
                continue
            if words[0] == 'SIZE':
                macros[macro]['size'] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == 'PIN':
                pin = words[1]
                macros[macro]['pins'][pin] = []
            elif words[0] == 'PORT':
                in_port = True
            elif words[0] == 'LAYER' and in_port:
                port_layer = words[1]
            elif words[0] == 'RECT' and in_port and pin:
                x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:5])
                macros[macro]['pins'][pin].append((port_layer, (x1, y1, x2, y2)))
            elif words[0] == 'END':
                if in_port and words[1:] == []:
                    in_port = False
                elif words[1:2] == [pin]:
                    pin = None
                elif words[1:2] == [macro]:
                    macro = None
    return widths, vias, macros


def def_vias(text):
    """Shapes of the vias that a DEF's VIAS section defines."""
    vias = {}
    match = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', text, re.M | re.S)
    if not match:
        return vias
    for entry in match.group(1).split(';'):
        words = entry.split()
        if not words or words[0] != '-':
            continue
        name, rest = words[1], ' '.join(words[2:])
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r'\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', rest):
            shapes.append((layer, (int(x1), int(y1), int(x2), int(y2))))
        rule = re.search(r'\+ CUTSIZE (\d+) (\d+).*\+ LAYERS (\S+) (\S+) (\S+).*\+ CUTSPACING (\d+) (\d+)'
                         r'.*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)', rest)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rows, cols = 1, 1
            rowcol = re.search(r'\+ ROWCOL (\d+) (\d+)', rest)
            if rowcol:
                rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
            width = cols * int(cut_x) + (cols - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            shapes.append((bottom, (-width // 2 - int(bx), -height // 2 - int(by), width // 2 + int(bx), height // 2 + int(by))))
            shapes.append((cut, (-width // 2, -height // 2, width // 2, height // 2)))
            shapes.append((top, (-width // 2 - int(tx), -height // 2 - int(ty), width // 2 + int(tx), height // 2 + int(ty))))
        vias[name] = shapes
    return vias


def split_nets(text):
    """The NETS section as (head, [(name, entry text)], tail)."""
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = text.index('\nEND NETS', start.end())
    body = text[start.end():end + 1]
    entries = []
    for match in re.finditer(r'^    - (\S+)(.*?;)\n', body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return text[:start.end()], entries, text[end + 1:]


def parse_routing(entry, widths, vias):
    """Elements of a net's regular wiring: segments, vias and patches.

    Each element is a dict with its layer, the DEF text that draws it alone,
    and its shapes as (layer, box)."""
    match = re.search(r'\+ ROUTED (.*?)(?=\s\+ (?!ROUTED)|;\s*$)', entry, re.S)
    if not match:
        return []
    words = match.group(1).replace('(', ' ( ').replace(')', ' ) ').split()
    elements = []
    index = 0
    layer = None
    point = None
    while index < len(words):
        word = words[index]
        if word == 'NEW':
            layer, point = words[index + 1], None
            index += 2
            continue
        if layer is None:
            layer, point = word, None
            index += 1
            continue
        if word in ('TAPER', 'MASK', 'STYLE', 'TAPERRULE'):
            raise ValueError('unsupported wiring keyword %s' % word)
        if word == '(':
            close = words.index(')', index)
            values = words[index + 1:close]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            if point is not None:
                elements.append(segment(layer, point, (x, y, ext), widths))
            point = (x, y, ext)
            index = close + 1
            continue
        if word == 'RECT':
            close = words.index(')', index + 2)
            dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:close] if v not in ('(', ')'))
            box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            elements.append({'kind': 'rect', 'layer': layer, 'shapes': [(layer, box)], 'points': [point[:2]],
                             'text': 'NEW %s ( %d %d ) RECT ( %d %d %d %d )' % (layer, point[0], point[1], dx1, dy1, dx2, dy2)})
            index = close + 1
            continue
        if word == 'VIRTUAL':
            raise ValueError('virtual wiring in a changed net')
        if word in vias:
            shapes = [(name, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)) for name, (x1, y1, x2, y2) in vias[word]]
            metals = [name for name, _ in vias[word] if name in widths]
            elements.append({'kind': 'via', 'layer': layer, 'via': word, 'shapes': shapes, 'points': [point[:2]],
                             'text': 'NEW %s ( %d %d ) %s' % (layer, point[0], point[1], word)})
            others = [name for name in metals if name != layer]
            layer = others[0] if others else layer
            point = (point[0], point[1], None)
            index += 1
            continue
        raise ValueError('unread wiring word %s' % word)
    return elements


def segment(layer, start, end, widths):
    width = widths[layer]
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = half if e1 is None else e1
    e2 = half if e2 is None else e2
    if (x1, y1) > (x2, y2):
        (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
    if y1 == y2:
        box = (x1 - e1, y1 - half, x2 + e2, y2 + half)
    elif x1 == x2:
        box = (x1 - half, y1 - e1, x2 + half, y2 + e2)
    else:
        raise ValueError('diagonal wire on %s' % layer)

    def point(x, y, ext):
        return '( %d %d )' % (x, y) if ext is None else '( %d %d %d )' % (x, y, ext)
    return {'kind': 'segment', 'layer': layer, 'shapes': [(layer, box)], 'points': [(x1, y1), (x2, y2)],
            'text': 'NEW %s %s %s' % (layer, point(*start), point(*end))}


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(first, second, metals):
    for layer, box in first['shapes']:
        if layer not in metals:
            continue
        for other_layer, other_box in second['shapes']:
            if other_layer == layer and touches(box, other_box):
                return True
    return False


def write_routing(entry, elements):
    """The net's entry with its wiring replaced by the given elements."""
    head = re.sub(r'\s*\+ ROUTED .*?(?=\s\+ (?!ROUTED)|\s*;\s*$)', '', entry, flags=re.S).rstrip()
    head = head[:-1].rstrip() if head.endswith(';') else head
    if not elements:
        return head + ' ;\n'
    lines = [elements[0]['text'].replace('NEW ', '+ ROUTED ', 1)] + [element['text'] for element in elements[1:]]
    return head + '\n      ' + '\n      '.join(lines) + ' ;\n'


def components(text):
    """Placed components as name -> (master, x, y, orientation)."""
    found = {}
    section = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for match in re.finditer(r'^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)', section, re.M):
        name, master, x, y, orient = match.groups()
        found[name] = (master, int(x), int(y), orient)
    return found


def pin_shapes(component, pin, macros):
    """The pin's shapes placed as the component is."""
    master, x, y, orient = component
    width, height = macros[master]['size']
    shapes = []
    for layer, (x1, y1, x2, y2) in macros[master]['pins'][pin]:
        if orient == 'N':
            box = (x1, y1, x2, y2)
        elif orient == 'FS':
            box = (x1, height - y2, x2, height - y1)
        elif orient == 'S':
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == 'FN':
            box = (width - x2, y1, width - x1, y2)
        else:
            raise ValueError('orientation %s' % orient)
        shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
    return shapes
