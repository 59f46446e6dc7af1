#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# clock_net_layers.py : clock wire by layer on guides and routes
# ---------------------------------------------------------------------------
"""Wire by layer of the clock nets that reach no register.

The nets are the DEF's USE CLOCK nets with no clock pin of a flop or latch
among their pins, as the global-route stages find them. A guide counts its box's long side less one gcell
(the box holds its ends), and a routed segment its length, so the guide
figures are estimates of the wire that global routing planned.
"""

import argparse
import collections
import re
import sys

REGISTER = re.compile(r'^(DFF|SDF|DHL|DLL|ASYNC)')


def read_def(path):
    """Masters, clock nets with their pins, routed length by layer, DEF units."""
    units = None
    masters = {}
    nets = {}
    lengths = {}
    section = None
    name = None
    head = ''
    point = re.compile(r'(?:NEW|ROUTED|FIXED) (M\d+)(?: \S+)? \( (\S+) (\S+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)')
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                units = int(text.split()[3])
            elif text.startswith('COMPONENTS'):
                section = 'components'
            elif text.startswith('NETS'):
                section = 'nets'
            elif text.startswith('END '):
                section = None
            elif section == 'components' and text.startswith('- '):
                fields = text.split()
                masters[fields[1]] = fields[2]
            elif section == 'nets':
                if text.startswith('- '):
                    name = text.split()[1]
                    head = text
                    lengths[name] = collections.Counter()
                    continue
                if name is None:
                    continue
                if '+' not in head and not head.endswith(';'):
                    head += ' ' + text
                    if '+' not in text and not text.endswith(';'):
                        continue
                if 'USE CLOCK' in text or 'USE CLOCK' in head:
                    pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+')[0])
                    nets[name] = pins
                match = point.search(text)
                if match:
                    layer, x1, y1, x2, y2 = match.groups()
                    if x2 == '*':
                        x2 = x1
                    if y2 == '*':
                        y2 = y1
                    lengths[name][layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    if units is None:
        sys.exit(f'clock_net_layers: no UNITS line in {path}')
    return masters, nets, lengths, units


def read_guides(path, names, units):
    """Planned length by layer of the named nets from a guide file."""
    result = {}
    name = None
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in '()':
                name = fields[0]
                continue
            if len(fields) != 5 or name not in names:
                continue
            x1, y1, x2, y2 = map(int, fields[:4])
            side = min(x2 - x1, y2 - y1)
            extent = max(x2 - x1, y2 - y1) - side
            if extent > 0:
                result.setdefault(name, collections.Counter())[fields[4]] += extent / units
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='deffile', required=True, help='routed DEF')
    parser.add_argument('--guide', required=True, help='global-route guide file')
    parser.add_argument('--nets', type=int, default=8, help='largest nets to list')
    args = parser.parse_args()

    masters, nets, lengths, units = read_def(args.deffile)
    if not nets:
        sys.exit(f'clock_net_layers: no clock net in {args.deffile}')
    upper = []
    for name, pins in nets.items():
        leaf = any(pin == 'CLK' and REGISTER.match(masters.get(inst, '')) for inst, pin in pins)
        if not leaf:
            upper.append(name)
    gates = [name for name in upper
             if any(masters.get(inst, '').startswith('ICG') and pin == 'CLK' for inst, pin in nets[name])]
    guides = read_guides(args.guide, set(upper), units)
    routed = {name: {layer: length / units for layer, length in lengths[name].items()} for name in upper}

    def total(source, group):
        counter = collections.Counter()
        for name in group:
            counter.update(source.get(name, {}))
        return counter

    layers = sorted(set(total(guides, upper)) | set(total(routed, upper)), key=lambda layer: int(layer[1:]))
    print(f'{len(nets)} clock nets, {len(upper)} reach no register, {len(gates)} of them feed clock gates')
    print(f'{"nets":<28} {"source":<8}' + ''.join(f' {layer:>9}' for layer in layers) + f' {"total":>9}')
    for title, group in (('reaching no register', upper), ('feeding clock gates', gates)):
        for label, source in (('guides', guides), ('routes', routed)):
            counter = total(source, group)
            print(f'{title:<28} {label:<8}' + ''.join(f' {counter[layer]:9.1f}' for layer in layers)
                  + f' {sum(counter.values()):9.1f}')
    print()
    print(f'largest {args.nets} nets, um by layer')
    for name in sorted(upper, key=lambda net: -sum(routed[net].values()))[:args.nets]:
        planned = ' '.join(f'{layer}:{length:.0f}' for layer, length in sorted(guides.get(name, {}).items()))
        wired = ' '.join(f'{layer}:{length:.0f}' for layer, length in sorted(routed[name].items()))
        print(f'  {name:<34} guides {planned:<34} routes {wired}')


if __name__ == '__main__':
    main()
