#!/usr/bin/env python3
#------------------------------------------------------------------------------
# abstract_compare.py
# Compares a block's abstract with a kept one
#------------------------------------------------------------------------------
"""Compares the outline, signal pins, supply pins and obstructions of a
block's LEF abstract with a kept abstract, and prints PASS or each
difference. Antenna figures are the layout's own and are not compared.

With --splice, NEW is the layout's own abstract: every obstruction of it
must lie inside the kept obstructions or pins of its layer, and the kept
obstructions then replace its own in the abstract written to OUT, which is
compared in turn. A top keeps its wires the layer's spacing away from the
kept obstructions, and the router measures that spacing as a distance at
corners, so an own obstruction may pass a kept one by a few nanometres at an
inner corner of the kept ones. Such a piece is listed, and stands only if it
is the layer's spacing, measured so, away from every place that lies the
spacing or more outside the kept obstructions and pins, where the top may
route; any other piece outside fails."""

import argparse
import sys

import klayout.db as db

# Least spacing per layer, in nm (the kit's technology LEF)
SPACING_NM = {'Metal1': 180, 'Metal2': 210, 'Metal3': 210, 'Metal4': 210, 'Metal5': 210,
              'TopMetal1': 1640, 'TopMetal2': 2000}


def read(path):
    abstract = {'header': {}, 'pins': {}, 'obs': {}, 'lines': []}
    pin = None
    section = None
    layer = None
    with open(path) as lef:
        lines = lef.readlines()
    abstract['lines'] = lines
    for number, line in enumerate(lines, 1):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        key = words[0]
        if key == 'MACRO':
            abstract['header']['MACRO'] = words[1]
        elif key in ('CLASS', 'FOREIGN', 'ORIGIN', 'SIZE', 'SYMMETRY') and section is None:
            abstract['header'][key] = ' '.join(words[1:])
        elif key == 'PIN':
            pin = {'DIRECTION': None, 'USE': None, 'shapes': set()}
            abstract['pins'][words[1]] = pin
            section = 'pin'
        elif key in ('DIRECTION', 'USE') and section == 'pin':
            pin[key] = words[1]
        elif key == 'OBS':
            section = 'obs'
            abstract['obs_start'] = number - 1
        elif key == 'LAYER':
            layer = words[1]
        elif key == 'RECT':
            box = tuple(round(float(value) * 1000) for value in words[1:5])
            if section == 'pin':
                pin['shapes'].add((layer, box))
            elif section == 'obs':
                abstract['obs'].setdefault(layer, db.Region()).insert(db.Box(*box))
            else:
                sys.exit(f'abstract_compare: {path}:{number}: RECT outside a pin or OBS')
        elif key == 'END':
            if section == 'obs' and len(words) == 1:
                section = None
                abstract['obs_end'] = number
            elif section == 'pin' and len(words) == 2 and abstract['pins'].get(words[1]) is pin:
                section = None
    for region in abstract['obs'].values():
        region.merge()
    for needed in ('MACRO', 'SIZE'):
        if needed not in abstract['header']:
            sys.exit(f'abstract_compare: {path} has no {needed}')
    if not abstract['pins'] or 'obs_start' not in abstract or 'obs_end' not in abstract:
        sys.exit(f'abstract_compare: {path} has no pins or no obstructions')
    return abstract


def compare(kept, new):
    faults = []
    for key in sorted(set(kept['header']) | set(new['header'])):
        if kept['header'].get(key) != new['header'].get(key):
            faults.append(f'{key}: {kept["header"].get(key)} against {new["header"].get(key)}')
    for name in sorted(set(kept['pins']) | set(new['pins'])):
        if name not in new['pins']:
            faults.append(f'pin {name} missing')
            continue
        if name not in kept['pins']:
            faults.append(f'pin {name} added')
            continue
        for key in ('DIRECTION', 'USE', 'shapes'):
            if kept['pins'][name][key] != new['pins'][name][key]:
                faults.append(f'pin {name}: {key.lower()} not equal')
    for layer in sorted(set(kept['obs']) | set(new['obs'])):
        a = kept['obs'].get(layer, db.Region())
        b = new['obs'].get(layer, db.Region())
        extra = (b - a).area() / 1e6
        lost = (a - b).area() / 1e6
        if extra or lost:
            faults.append(f'obstructions on {layer}: {extra:.3f} um2 added, {lost:.3f} um2 removed')
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('kept')
    parser.add_argument('new')
    parser.add_argument('--splice', metavar='OUT')
    arguments = parser.parse_args()

    kept = read(arguments.kept)
    new = read(arguments.new)

    if arguments.splice:
        outside = []
        for layer, region in sorted(new['obs'].items()):
            allowed = kept['obs'].get(layer, db.Region()).dup()
            for pin in kept['pins'].values():
                for pin_layer, box in pin['shapes']:
                    if pin_layer == layer:
                        allowed.insert(db.Box(*box))
            pieces = region - allowed
            area = pieces.area() / 1e6
            print(f'{layer:10s} own obstructions outside the kept ones: {area:.3f} um2 in {pieces.count()} pieces')
            if pieces.is_empty():
                continue
            if layer not in SPACING_NM:
                sys.exit(f'abstract_compare: no spacing known for {layer}')
            width, height = (round(float(value) * 1000) for value in new['header']['SIZE'].replace('BY', ' ').split())
            spacing = SPACING_NM[layer]
            top = db.Region(db.Box(0, 0, width, height)) - allowed.sized(spacing)
            near = pieces.separation_check(top, spacing)
            for piece in pieces.each():
                box = piece.bbox()
                print(f'           piece ({box.left / 1000:.3f} {box.bottom / 1000:.3f}) - '
                      f'({box.right / 1000:.3f} {box.top / 1000:.3f}), {piece.area()} nm2')
            if not (pieces & top).is_empty() or not near.is_empty():
                print(f'           {near.count()} pieces nearer than {spacing} nm to where the top may route')
                outside.append(layer)
            else:
                print(f'           each piece {spacing} nm or more from where the top may route')
        if outside:
            print(f'FAIL  splice: own obstructions outside the kept ones and near where the top may route on {" ".join(outside)}')
            sys.exit(1)
        lines = new['lines']
        spliced = lines[:new['obs_start']] + kept['lines'][kept['obs_start']:kept['obs_end']] + lines[new['obs_end']:]
        with open(arguments.splice, 'w') as out:
            out.writelines(spliced)
        new = read(arguments.splice)

    faults = compare(kept, new)
    for fault in faults:
        print(f'FAIL  {fault}')
    if faults:
        sys.exit(1)
    print(f'PASS  abstract: outline, {len(kept["pins"])} pins and obstructions on '
          f'{len(kept["obs"])} layers equal to {arguments.kept}')


if __name__ == '__main__':
    main()
