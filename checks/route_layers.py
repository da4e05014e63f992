#!/usr/bin/env python3
"""Routing layers of the signal nets in a routed DEF."""

import argparse
import re
import sys
from fractions import Fraction


class FormatError(Exception):
    pass


QUOTED = re.compile(r'"[^"]*"|\S+')


def lef_tokens(path):
    with open(path) as stream:
        for line in stream:
            if '"' in line:
                parts = QUOTED.findall(line)
            else:
                parts = line.split()
            for part in parts:
                if part.startswith('#'):
                    break
                yield part


def skip_statement(tokens, index):
    while tokens[index] != ';':
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while not (tokens[index] == 'END' and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_rect(tokens, index, where):
    if tokens[index] == 'MASK':
        index += 2
    try:
        values = [Fraction(value) for value in tokens[index:index + 4]]
    except ValueError:
        raise FormatError(f'{where}: bad RECT {" ".join(tokens[index:index + 5])}')
    if tokens[index + 4] != ';':
        raise FormatError(f'{where}: RECT without its ";"')
    x1, y1, x2, y2 = values
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), index + 5


def read_shapes(tokens, index, where):
    """LAYER and RECT statements up to the next END, by layer."""
    shapes = {}
    layer = None
    while tokens[index] != 'END':
        keyword = tokens[index]
        if keyword == 'LAYER':
            layer = tokens[index + 1]
            shapes.setdefault(layer, [])
            index = skip_statement(tokens, index)
        elif keyword == 'RECT':
            if layer is None:
                raise FormatError(f'{where}: RECT before any LAYER')
            rect, index = read_rect(tokens, index + 1, where)
            shapes[layer].append(rect)
        elif keyword in ('POLYGON', 'VIA', 'PATH'):
            raise FormatError(f'{where}: {keyword} shapes are not handled')
        else:
            index = skip_statement(tokens, index)
    return shapes, index


class Library:
    def __init__(self):
        self.layers = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = list(lef_tokens(path))
        tokens.extend(['END', 'LIBRARY'])
        index = 0
        while True:
            keyword = tokens[index]
            if keyword == 'END' and tokens[index + 1] == 'LIBRARY':
                return
            if keyword == 'LAYER':
                index = self.read_layer(tokens, index + 1)
            elif keyword == 'VIA':
                index = self.read_via(tokens, index + 1, path)
            elif keyword == 'MACRO':
                index = self.read_macro(tokens, index + 1, path)
            elif keyword in ('VIARULE', 'SITE', 'NONDEFAULTRULE'):
                index = skip_block(tokens, index + 2, tokens[index + 1])
            elif keyword in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING'):
                index = skip_block(tokens, index + 1, keyword)
            else:
                index = skip_statement(tokens, index)

    def read_layer(self, tokens, index):
        name = tokens[index]
        end = skip_block(tokens, index + 1, name)
        body = tokens[index + 1:end - 2]
        if 'TYPE' in body:
            kind = body[body.index('TYPE') + 1]
            if kind in ('ROUTING', 'CUT') and name not in self.layers:
                self.layers.append(name)
        return end

    def read_via(self, tokens, index, path):
        name = tokens[index]
        index += 1
        while tokens[index] != ';' and tokens[index] not in ('LAYER', 'VIARULE', 'RESISTANCE', 'PROPERTY'):
            index += 1
        if tokens[index] == ';':
            index += 1
        if tokens[index] == 'VIARULE':
            raise FormatError(f'{path}: via {name} from a rule is not handled')
        shapes, index = read_shapes(tokens, index, f'{path}: via {name}')
        if tokens[index + 1] != name:
            raise FormatError(f'{path}: via {name} ends as {tokens[index + 1]}')
        self.vias[name] = shapes
        return index + 2

    def read_macro(self, tokens, index, path):
        name = tokens[index]
        macro = {'size': None, 'origin': (0, 0), 'pins': {}}
        index += 1
        while True:
            keyword = tokens[index]
            if keyword == 'END':
                if tokens[index + 1] != name:
                    raise FormatError(f'{path}: macro {name} ends as {tokens[index + 1]}')
                break
            if keyword == 'SIZE':
                macro['size'] = (Fraction(tokens[index + 1]), Fraction(tokens[index + 3]))
                index = skip_statement(tokens, index)
            elif keyword == 'ORIGIN':
                macro['origin'] = (Fraction(tokens[index + 1]), Fraction(tokens[index + 2]))
                index = skip_statement(tokens, index)
            elif keyword == 'PIN':
                index = self.read_pin(tokens, index + 1, macro, f'{path}: {name}')
            elif keyword == 'OBS':
                while tokens[index] != 'END':
                    index += 1
                index += 1
            else:
                index = skip_statement(tokens, index)
        if macro['size'] is None:
            raise FormatError(f'{path}: macro {name} has no SIZE')
        self.macros[name] = macro
        return index + 2

    def read_pin(self, tokens, index, macro, where):
        name = tokens[index]
        shapes = macro['pins'].setdefault(name, {})
        index += 1
        while True:
            keyword = tokens[index]
            if keyword == 'END':
                if tokens[index + 1] != name:
                    raise FormatError(f'{where}: pin {name} ends as {tokens[index + 1]}')
                return index + 2
            if keyword == 'PORT':
                port, index = read_shapes(tokens, index + 1, f'{where}: pin {name}')
                for layer, rects in port.items():
                    shapes.setdefault(layer, []).extend(rects)
                index += 1
            else:
                index = skip_statement(tokens, index)


# Orientation about the origin
ORIENT = {
    'N': lambda x, y: (x, y),
    'S': lambda x, y: (-x, -y),
    'W': lambda x, y: (-y, x),
    'E': lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),
    'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),
    'FE': lambda x, y: (-y, -x),
}


def exact(value):
    """An integer where the value is whole, so that the common case stays fast."""
    return int(value) if value.denominator == 1 else value


def turn_rect(rect, orient):
    turn = ORIENT[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def covered(rect, cover):
    """True when the union of the rectangles in cover holds rect."""
    pieces = [rect]
    for cx1, cy1, cx2, cy2 in cover:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if x1 < cx1:
                remaining.append((x1, y1, cx1, y2))
            if cx2 < x2:
                remaining.append((cx2, y1, x2, y2))
            left, right = max(x1, cx1), min(x2, cx2)
            if y1 < cy1:
                remaining.append((left, y1, right, cy1))
            if cy2 < y2:
                remaining.append((left, cy2, right, y2))
        pieces = remaining
        if not pieces:
            return True
    return not pieces


def def_statements(path):
    """Statements of a DEF as token lists, with END lines as their own."""
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.lstrip()
            if not stripped or stripped.startswith('#'):
                continue
            parts = QUOTED.findall(line) if '"' in line else line.split()
            for part in parts:
                if not statement and part == 'END':
                    statement = ['END']
                    continue
                if statement == ['END']:
                    yield number, ['END', part]
                    statement = []
                    continue
                if part == ';':
                    yield number, statement
                    statement = []
                else:
                    statement.append(part)
    if statement:
        raise FormatError(f'{path}: file ends inside a statement')


def parse_point(tokens, index, last, where):
    """A point ( x y [extension] ), where * repeats the last coordinate."""
    if tokens[index] != '(':
        raise FormatError(f'{where}: expected "(" at {tokens[index]}')
    end = tokens.index(')', index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise FormatError(f'{where}: bad point ( {" ".join(values)} )')
    coordinates = []
    for axis in range(2):
        if values[axis] == '*':
            if last is None:
                raise FormatError(f'{where}: "*" with no point before it')
            coordinates.append(last[axis])
        else:
            coordinates.append(int(values[axis]))
    return tuple(coordinates), end + 1


class Design:
    def __init__(self, library):
        self.library = library
        self.units = None
        self.vias = {}
        self.components = {}
        self.nets_declared = None
        self.nets = []

    def read(self, path):
        section = None
        for number, tokens in def_statements(path):
            where = f'{path}:{number}'
            if tokens[0] == 'END':
                if section is not None and tokens[1] == section:
                    section = None
                continue
            if section is None:
                if tokens[0] == 'UNITS':
                    self.units = int(tokens[3])
                elif tokens[0] in ('VIAS', 'COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS', 'BLOCKAGES',
                                   'REGIONS', 'GROUPS', 'NONDEFAULTRULES', 'FILLS', 'SLOTS', 'STYLES',
                                   'PINPROPERTIES', 'SCANCHAINS', 'PROPERTYDEFINITIONS'):
                    section = tokens[0]
                    if section == 'NETS':
                        self.nets_declared = int(tokens[1])
                continue
            if section == 'VIAS':
                self.read_via(tokens, where)
            elif section == 'COMPONENTS':
                self.read_component(tokens, where)
            elif section == 'NETS':
                self.nets.append(self.read_net(tokens, where))
        if self.units is None:
            raise FormatError(f'{path}: no UNITS DISTANCE MICRONS')
        if self.nets_declared is None:
            raise FormatError(f'{path}: no NETS section')
        if self.nets_declared != len(self.nets):
            raise FormatError(f'{path}: NETS declares {self.nets_declared} nets, {len(self.nets)} read')

    def read_via(self, tokens, where):
        if tokens[0] != '-':
            raise FormatError(f'{where}: bad via statement')
        name = tokens[1]
        options = {}
        shapes = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != '+':
                raise FormatError(f'{where}: via {name}: unexpected {tokens[index]}')
            keyword = tokens[index + 1]
            index += 2
            if keyword == 'RECT':
                layer = tokens[index]
                if tokens[index + 1] == '+':
                    index += 3
                else:
                    index += 1
                first, index = parse_point(tokens, index, None, where)
                second, index = parse_point(tokens, index, None, where)
                shapes.setdefault(layer, []).append(
                    (min(first[0], second[0]), min(first[1], second[1]),
                     max(first[0], second[0]), max(first[1], second[1])))
            elif keyword == 'POLYGON':
                raise FormatError(f'{where}: via {name}: POLYGON is not handled')
            else:
                start = index
                while index < len(tokens) and tokens[index] != '+':
                    index += 1
                options[keyword] = tokens[start:index]
        if 'VIARULE' in options:
            shapes = self.generated_via(name, options, where)
        self.vias[name] = shapes

    def generated_via(self, name, options, where):
        try:
            cut_width, cut_height = (int(value) for value in options['CUTSIZE'])
            bottom, cut, top = options['LAYERS']
            spacing_x, spacing_y = (int(value) for value in options['CUTSPACING'])
            enclosure = [int(value) for value in options['ENCLOSURE']]
            rows, columns = (int(value) for value in options.get('ROWCOL', ['1', '1']))
            origin = [int(value) for value in options.get('ORIGIN', ['0', '0'])]
            offset = [int(value) for value in options.get('OFFSET', ['0', '0', '0', '0'])]
        except (KeyError, ValueError):
            raise FormatError(f'{where}: via {name}: incomplete via rule parameters')
        if 'PATTERN' in options:
            raise FormatError(f'{where}: via {name}: cut PATTERN is not handled')
        width = columns * cut_width + (columns - 1) * spacing_x
        height = rows * cut_height + (rows - 1) * spacing_y

        def box(grow_x, grow_y, shift_x, shift_y):
            x0 = origin[0] + shift_x
            y0 = origin[1] + shift_y
            return tuple(exact(value) for value in (
                Fraction(-width, 2) - grow_x + x0, Fraction(-height, 2) - grow_y + y0,
                Fraction(width, 2) + grow_x + x0, Fraction(height, 2) + grow_y + y0))

        return {
            bottom: [box(enclosure[0], enclosure[1], offset[0], offset[1])],
            cut: [box(0, 0, 0, 0)],
            top: [box(enclosure[2], enclosure[3], offset[2], offset[3])],
        }

    def read_component(self, tokens, where):
        if tokens[0] != '-' or len(tokens) < 3:
            raise FormatError(f'{where}: bad component statement')
        name, master = tokens[1], tokens[2]
        placement = None
        for index, token in enumerate(tokens):
            if token in ('PLACED', 'FIXED', 'COVER') and tokens[index - 1] == '+':
                location, after = parse_point(tokens, index + 1, None, where)
                placement = (location, tokens[after])
        self.components[name] = (master, placement)

    def read_net(self, tokens, where):
        if tokens[0] != '-':
            raise FormatError(f'{where}: bad net statement')
        net = {'name': tokens[1], 'pins': [], 'wires': [], 'vias': []}
        index = 2
        while index < len(tokens) and tokens[index] == '(':
            end = tokens.index(')', index)
            if end - index < 3:
                raise FormatError(f'{where}: net {net["name"]}: bad connection')
            net['pins'].append((tokens[index + 1], tokens[index + 2]))
            index = end + 1
        while index < len(tokens):
            if tokens[index] != '+':
                raise FormatError(f'{where}: net {net["name"]}: unexpected {tokens[index]}')
            keyword = tokens[index + 1]
            index += 2
            if keyword in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                index = self.read_wiring(tokens, index, net, where)
            elif keyword in ('SUBNET', 'VPIN', 'SHIELDNET'):
                raise FormatError(f'{where}: net {net["name"]}: {keyword} is not handled')
            else:
                while index < len(tokens) and tokens[index] != '+':
                    index += 1
        return net

    def read_wiring(self, tokens, index, net, where):
        name = net['name']
        while True:
            layer = tokens[index]
            index += 1
            last = None
            points = 0
            shapes = 0
            while index < len(tokens) and tokens[index] in ('TAPER', 'TAPERRULE', 'STYLE'):
                index += 1 if tokens[index] == 'TAPER' else 2
            while index < len(tokens) and tokens[index] not in ('NEW', '+'):
                token = tokens[index]
                if token == '(':
                    point, index = parse_point(tokens, index, last, where)
                    if last is not None:
                        net['wires'].append((layer, 'wire', last, point))
                        shapes += 1
                    last = point
                    points += 1
                elif token == 'MASK':
                    index += 2
                elif token == 'VIRTUAL':
                    last, index = parse_point(tokens, index + 1, last, where)
                elif token == 'RECT':
                    if last is None:
                        raise FormatError(f'{where}: net {name}: RECT with no point before it')
                    if tokens[index + 1] != '(' or tokens[index + 6] != ')':
                        raise FormatError(f'{where}: net {name}: bad RECT')
                    offsets = [int(value) for value in tokens[index + 2:index + 6]]
                    net['wires'].append((layer, 'patch', last, offsets))
                    shapes += 1
                    index += 7
                else:
                    via = token
                    if via not in self.vias and via not in self.library.vias:
                        raise FormatError(f'{where}: net {name}: unknown via or keyword {via}')
                    if last is None:
                        raise FormatError(f'{where}: net {name}: via {via} with no point')
                    index += 1
                    orient = 'N'
                    if index < len(tokens) and tokens[index] in ORIENT:
                        orient = tokens[index]
                        index += 1
                    net['vias'].append((layer, via, last, orient))
                    shapes += 1
                    layer = self.other_layer(via, layer, where, name)
            if points == 1 and shapes == 0:
                net['wires'].append((layer, 'wire', last, last))
            if index >= len(tokens) or tokens[index] == '+':
                return index
            index += 1

    def via_shapes(self, via):
        if via not in self.vias:
            self.vias[via] = {layer: [tuple(exact(value * self.units) for value in rect) for rect in rects]
                              for layer, rects in self.library.vias[via].items()}
        return self.vias[via]

    def other_layer(self, via, layer, where, net):
        order = self.library.layers
        routing = sorted((order.index(name) for name in self.via_shapes(via) if name in order))
        if len(routing) < 2:
            raise FormatError(f'{where}: net {net}: via {via} has unknown layers')
        bottom, top = order[routing[0]], order[routing[-1]]
        if layer == bottom:
            return top
        if layer == top:
            return bottom
        raise FormatError(f'{where}: net {net}: via {via} does not touch {layer}')


def microns(point, units):
    return '(' + ' '.join(f'{float(value) / units:.3f}' for value in point) + ')'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--pin-layer', default='M1')
    parser.add_argument('--top-layer', default='M7')
    parser.add_argument('--examples', type=int, default=5)
    args = parser.parse_args()

    library = Library()
    for path in args.lef:
        library.read(path)
    order = library.layers
    for name in (args.pin_layer, args.top_layer):
        if name not in order:
            raise FormatError(f'layer {name} is in none of the LEFs')
    pin_level = order.index(args.pin_layer)
    top_level = order.index(args.top_layer)
    for via, shapes in library.vias.items():
        for layer in shapes:
            if layer not in order:
                raise FormatError(f'via {via} uses layer {layer}, which no LEF defines')

    design = Design(library)
    design.read(args.def_file)
    units = design.units
    for name, (master, placement) in design.components.items():
        if master not in library.macros:
            raise FormatError(f'component {name}: master {master} is in none of the LEFs')

    classes = {
        'pin_layer': f'{args.pin_layer} or below, other than a landing via',
        'above_top': f'above {args.top_layer}',
        'off_pin': f'landing on {args.pin_layer} outside the own pins',
    }
    counts = dict.fromkeys(classes, 0)
    examples = {name: [] for name in classes}

    def fault(kind, text):
        counts[kind] += 1
        if len(examples[kind]) < args.examples:
            examples[kind].append(text)

    pin_cache = {}

    def pin_rects(instance, pin):
        key = (instance, pin)
        if key not in pin_cache:
            master_name, placement = design.components[instance]
            if placement is None:
                raise FormatError(f'instance {instance} is not placed')
            (x, y), orient = placement
            macro = library.macros[master_name]
            if pin not in macro['pins']:
                raise FormatError(f'instance {instance} ({master_name}) has no pin {pin}')
            width, height = macro['size']
            frame = turn_rect((0, 0, exact(width * units), exact(height * units)), orient)
            shift_x, shift_y = x - frame[0], y - frame[1]
            origin_x, origin_y = macro['origin']
            rects = []
            for rect in macro['pins'][pin].get(args.pin_layer, []):
                moved = tuple(exact(value * units) for value in
                              (rect[0] + origin_x, rect[1] + origin_y, rect[2] + origin_x, rect[3] + origin_y))
                turned = turn_rect(moved, orient)
                rects.append((turned[0] + shift_x, turned[1] + shift_y, turned[2] + shift_x, turned[3] + shift_y))
            pin_cache[key] = rects
        return pin_cache[key]

    level_cache = {}

    def via_levels(via):
        if via not in level_cache:
            shapes = design.via_shapes(via)
            unknown = [layer for layer in shapes if layer not in order]
            if unknown:
                raise FormatError(f'via {via} uses layer {unknown[0]}, which no LEF defines')
            level_cache[via] = sorted(order.index(layer) for layer in shapes)
        return level_cache[via]

    landings = 0
    routed = 0
    for net in design.nets:
        name = net['name']
        for instance, pin in net['pins']:
            if instance != 'PIN' and instance not in design.components:
                raise FormatError(f'net {name}: no component {instance}')
        if net['wires'] or net['vias']:
            routed += 1
        for layer, kind, point, _ in net['wires']:
            if layer not in order:
                raise FormatError(f'net {name}: unknown layer {layer}')
            level = order.index(layer)
            if level <= pin_level:
                fault('pin_layer', f'{name}: {kind} on {layer} at {microns(point, units)}')
            elif level > top_level:
                fault('above_top', f'{name}: {kind} on {layer} at {microns(point, units)}')
        for layer, via, point, orient in net['vias']:
            levels = via_levels(via)
            if levels[-1] > top_level:
                fault('above_top', f'{name}: via {via} at {microns(point, units)}')
            if levels[0] > pin_level:
                continue
            if levels[0] < pin_level or levels[1] <= pin_level:
                fault('pin_layer', f'{name}: via {via} at {microns(point, units)}')
                continue
            landings += 1
            for rect in design.via_shapes(via)[args.pin_layer]:
                turned = turn_rect(rect, orient)
                placed = (turned[0] + point[0], turned[1] + point[1], turned[2] + point[0], turned[3] + point[1])
                if not any(covered(placed, pin_rects(instance, pin))
                           for instance, pin in net['pins'] if instance != 'PIN'):
                    fault('off_pin', f'{name}: via {via} at {microns(point, units)}')
                    break

    print(f'route layers of {args.def_file}')
    print(f'nets {len(design.nets)}, routed {routed}, landings on {args.pin_layer} {landings}')
    for kind, title in classes.items():
        print(f'{kind:10} {counts[kind]:8}  {title}')
    for kind in classes:
        for text in examples[kind]:
            print(f'  {kind}: {text}')
    failed = any(counts.values()) or landings == 0
    if landings == 0:
        print(f'no via lands on {args.pin_layer}, so the DEF is not a routed one')
    print('route layers: FAIL' if failed else 'route layers: PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (FormatError, OSError, ValueError, IndexError) as error:
        print(f'route layers: error: {error}')
        print('route layers: FAIL')
        sys.exit(1)
