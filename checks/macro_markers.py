#!/usr/bin/env python3
import hashlib
import json
import os
import re
import sys

RULES = ('M4.S.2', 'M4.W.5')
LAYER = 'M4'
TOLERANCE = 0.0005


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 22), b''):
            sha.update(block)
    return sha.hexdigest()


def read_lef(path):
    # every M4 rectangle of every pin, signal and supply alike, in the macro's own frame
    macros = {}
    name = None
    layer = None
    in_pin = False
    in_definitions = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'PROPERTYDEFINITIONS':
                in_definitions = True
            elif words[:2] == ['END', 'PROPERTYDEFINITIONS']:
                in_definitions = False
            elif in_definitions:
                continue
            elif words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'size': None, 'shapes': []}
            elif name is None:
                continue
            elif words[0] == 'SIZE':
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                in_pin = True
            elif words[0] == 'OBS':
                in_pin = False
            elif words[0] == 'LAYER':
                layer = words[1]
            elif words[0] == 'RECT' and in_pin and layer == LAYER:
                macros[name]['shapes'].append(tuple(float(word) for word in words[1:5]))
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    for macro, view in macros.items():
        if view['size'] is None:
            raise ValueError(f'{path}: {macro} has no SIZE')
    return macros


def read_def(path):
    # placed components with their master, place and orientation, and the die's size
    components = []
    die = None
    units = None
    in_components = False
    pattern = re.compile(r'-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    with open(path) as stream:
        text = stream.read()
    match = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not match:
        raise ValueError(f'{path}: no UNITS line')
    units = float(match.group(1))
    match = re.search(r'DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
    if not match:
        raise ValueError(f'{path}: no DIEAREA line')
    die = tuple(int(value) / units for value in match.groups())
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        raise ValueError(f'{path}: no COMPONENTS section')
    for statement in section.group(1).split(';'):
        statement = ' '.join(statement.split())
        if not statement:
            continue
        match = pattern.match(statement)
        if not match:
            if '+ UNPLACED' in statement:
                raise ValueError(f'{path}: unplaced component in "{statement[:80]}"')
            raise ValueError(f'{path}: unparsed component "{statement[:80]}"')
        instance, master, x, y, orientation = match.groups()
        components.append((instance, master, int(x) / units, int(y) / units, orientation))
    return die, components


def place(rect, size, x, y, orientation):
    width, height = size
    left, bottom, right, top = rect
    if orientation == 'N':
        corners = [(left, bottom), (right, top)]
    elif orientation == 'FN':
        corners = [(width - left, bottom), (width - right, top)]
    elif orientation == 'S':
        corners = [(width - left, height - bottom), (width - right, height - top)]
    elif orientation == 'FS':
        corners = [(left, height - bottom), (right, height - top)]
    else:
        raise ValueError(f'orientation {orientation} is not handled')
    xs = [x + corner[0] for corner in corners]
    ys = [y + corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def macro_shapes(def_path, macros, blocks):
    # the macros' pin shapes in this layout's frame, through hardened blocks too
    die, components = read_def(def_path)
    shapes = []
    for instance, master, x, y, orientation in components:
        if master in macros:
            view = macros[master]
            for rect in view['shapes']:
                shapes.append((f'{instance} ({master})', place(rect, view['size'], x, y, orientation)))
        elif master in blocks:
            block_die, block_shapes = blocks[master]
            size = (block_die[2] - block_die[0], block_die[3] - block_die[1])
            for owner, rect in block_shapes:
                shapes.append((f'{instance}/{owner}', place(rect, size, x, y, orientation)))
    return die, shapes


def on_shape_edge(marker, shapes):
    # a marker edge is vertical and must lie on a vertical edge of one of the shapes
    x0, y0, x1, y1 = marker
    if abs(x0 - x1) > TOLERANCE:
        return None
    low, high = min(y0, y1), max(y0, y1)
    for owner, (left, bottom, right, top) in shapes:
        if low < bottom - TOLERANCE or high > top + TOLERANCE:
            continue
        if abs(x0 - left) <= TOLERANCE or abs(x0 - right) <= TOLERANCE:
            return owner, (left, bottom, right, top)
    return None


def main():
    if len(sys.argv) < 4:
        print('FAIL  macro_markers          usage: REPORT_DIR DEF LEF... [BLOCK=DEF]...')
        return 1
    report_dir, def_path = sys.argv[1], sys.argv[2]
    lefs = [argument for argument in sys.argv[3:] if '=' not in argument]
    block_arguments = [argument.split('=', 1) for argument in sys.argv[3:] if '=' in argument]
    try:
        with open(os.path.join(report_dir, 'report.json')) as stream:
            report = json.load(stream)
        check = report.get('checks', {}).get('drc')
        if not check:
            raise ValueError(f'{report_dir}/report.json has no drc check')
        for name, recorded in report.get('inputs', {}).items():
            if name.endswith('.gds') and (not os.path.exists(name) or digest(name) != recorded):
                raise ValueError(f'{report_dir}/report.json is stale: {name} has changed since')
        macros = {}
        for lef in lefs:
            macros.update(read_lef(lef))
        blocks = {}
        for master, block_def in block_arguments:
            blocks[master] = macro_shapes(block_def, macros, {})
        die, shapes = macro_shapes(def_path, macros, blocks)
        if not shapes:
            raise ValueError(f'{def_path} places no macro with M4 pins')
        markers = []
        with open(os.path.join(report_dir, 'drc', 'violations.txt')) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    raise ValueError(f'violations.txt line {number} unparsed: {line.strip()}')
                if words[0] in RULES:
                    markers.append((words[0], tuple(float(word) for word in words[1:])))
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f'FAIL  macro_markers          {error}')
        return 1

    foreign = []
    narrow = []
    for rule, marker in markers:
        found = on_shape_edge(marker, shapes)
        if found is None:
            foreign.append((rule, marker))
            continue
        left, _, right, _ = found[1]
        if rule == 'M4.W.5' and right - left >= 0.044 - TOLERANCE:
            narrow.append((rule, marker, found[0]))
    failed = bool(foreign or narrow)
    for rule, marker in foreign[:10]:
        print(f'FAIL  macro_markers          {rule} at {marker} lies on no macro pin edge')
    for rule, marker, owner in narrow[:10]:
        print(f'FAIL  macro_markers          {rule} at {marker} on {owner}, whose pin is wide enough')
    counts = ', '.join(f'{rule} {sum(1 for found, _ in markers if found == rule)}' for rule in RULES)
    verdict = 'FAIL' if failed else 'pass'
    print(f'{verdict:<5} macro_markers          {counts}; {len(foreign)} off the macros\' own pin shapes '
          f'({len(shapes)} shapes, drc {check.get("status")})')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
