#!/usr/bin/env python3
"""Count the global router's horizontal guides across vertical cut lines of a band

Reads a route.guide written by the flow's global route and, for each x given, counts the guides on the
horizontal layers, longer than one gcell, that cross it with their centre inside the band from ylo to yhi (um), by layer, and the nets
that own them, by the first level of their hierarchical names. A guide is one gcell row tall, so a net counts
once for each row and layer in which it crosses. Set against the band's tracks on each layer, the counts show
where a band is short of horizontal capacity before it is routed in detail. A line that is not understood is an
error, so that no count is made from a file that was not read in full.
"""
import argparse
import collections
import re
import sys

HORIZONTAL = ('M2', 'M4', 'M6', 'M8')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('guide')
    parser.add_argument('ylo', type=float)
    parser.add_argument('yhi', type=float)
    parser.add_argument('xs', help='comma-separated x positions in um')
    parser.add_argument('--owners', type=int, default=0, help='list the nets crossing each x by owner, this many')
    parser.add_argument('--dbu', type=int, default=1000)
    args = parser.parse_args()
    xs = [float(value) for value in args.xs.split(',')]
    if args.yhi <= args.ylo:
        sys.exit('cut_lines: the band is empty')

    crossings = {x: collections.Counter() for x in xs}
    owners = {x: set() for x in xs}
    name = None
    inside = False
    guides = 0
    with open(args.guide) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ['(']:
                if name is None or inside:
                    sys.exit(f'cut_lines: {args.guide}:{number}: "(" out of place')
                inside = True
            elif fields == [')']:
                if not inside:
                    sys.exit(f'cut_lines: {args.guide}:{number}: ")" out of place')
                inside = False
                name = None
            elif len(fields) == 1 and not inside:
                name = fields[0]
            elif len(fields) == 5 and inside and all(re.fullmatch(r'-?\d+', value) for value in fields[:4]):
                guides += 1
                x1, y1, x2, y2 = (int(value) / args.dbu for value in fields[:4])
                layer = fields[4]
                # A guide of one gcell, such as a pin's, lies on the line without running across it
                if layer not in HORIZONTAL or x2 - x1 <= y2 - y1 or not args.ylo <= (y1 + y2) / 2 < args.yhi:
                    continue
                for x in xs:
                    if x1 < x < x2:
                        crossings[x][layer] += 1
                        owners[x].add(name)
            else:
                sys.exit(f'cut_lines: {args.guide}:{number}: not understood: {line.rstrip()}')
    if inside or guides == 0:
        sys.exit(f'cut_lines: {args.guide} ends inside a net or holds no guide')

    print(f'{guides} guides in {args.guide}; band y {args.ylo} to {args.yhi} um')
    for x in xs:
        layers = ' '.join(f'{layer}:{crossings[x][layer]}' for layer in HORIZONTAL if crossings[x][layer])
        print(f'x {x:8.1f}  nets {len(owners[x]):6d}  {layers}')
        if args.owners:
            by_owner = collections.Counter()
            for net in owners[x]:
                owner = net.split('/')[0] if '/' in net else re.sub(r'\\?\[.*', '[]', re.sub(r'\d+', '#', net))
                by_owner[owner] += 1
            for owner, count in by_owner.most_common(args.owners):
                print(f'    {count:6d}  {owner}')


if __name__ == '__main__':
    main()
