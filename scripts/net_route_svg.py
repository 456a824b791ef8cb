#!/usr/bin/env python3
"""Draws the routed wires of a few nets of a database as an SVG picture.

    openroad -python -no_splash -exit scripts/net_route_svg.py DB OUT.svg TITLE NET [NET ...]

The picture covers the box of the named nets' wires and pins, grown by 10 um,
with the outlines of the hard macros (tiles, SRAMs) that cross it, each wire
segment coloured by its layer and each pin marked. It fails if a named net is
missing or has no wires.
"""
import sys

import odb

COLOURS = {"M1": "#888888", "M2": "#1f77b4", "M3": "#d62728", "M4": "#2ca02c",
           "M5": "#9467bd", "M6": "#ff7f0e", "M7": "#8c564b"}
PATH_OPS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
            odb.dbWireDecoder.VWIRE)
POINT_OPS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)


def segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous, found = None, []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        if op in PATH_OPS:
            previous = None
        elif op in POINT_OPS:
            point = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if previous is not None and point != previous:
                found.append((layer, previous, point))
            previous = point


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    db_path, out_path, title, names = argv[1], argv[2], argv[3], argv[4:]
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    nets, pins = {}, []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"net_route_svg: net {name} missing or without wires in {db_path}")
        nets[name] = segments(net.getWire())
        for iterm in net.getITerms():
            box = iterm.getBBox()
            pins.append((name, f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                         ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)))
    xs = [p[0] for segs in nets.values() for _, a, b in segs for p in (a, b)] + [p[2][0] for p in pins]
    ys = [p[1] for segs in nets.values() for _, a, b in segs for p in (a, b)] + [p[2][1] for p in pins]
    grow = 10 * dbu
    x0, y0, x1, y1 = min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow
    scale = 900.0 / max(x1 - x0, y1 - y0)
    width, height = (x1 - x0) * scale, (y1 - y0) * scale

    def sx(x):
        return (x - x0) * scale

    def sy(y):
        return height - (y - y0) * scale

    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + 20:.0f}" height="{height + 60:.0f}" '
           f'viewBox="-10 -40 {width + 20:.0f} {height + 60:.0f}" font-family="sans-serif" font-size="11">',
           f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black"/>',
           f'<text x="0" y="-24" font-size="13">{title}</text>',
           f'<text x="0" y="-8">window ({x0 / dbu:.1f}, {y0 / dbu:.1f}) to ({x1 / dbu:.1f}, {y1 / dbu:.1f}) um; '
           'grey boxes are tiles and SRAMs</text>']
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        if box.xMax() < x0 or box.xMin() > x1 or box.yMax() < y0 or box.yMin() > y1:
            continue
        bx0, by0 = max(box.xMin(), x0), max(box.yMin(), y0)
        bx1, by1 = min(box.xMax(), x1), min(box.yMax(), y1)
        out.append(f'<rect x="{sx(bx0):.1f}" y="{sy(by1):.1f}" width="{(bx1 - bx0) * scale:.1f}" '
                   f'height="{(by1 - by0) * scale:.1f}" fill="#eeeeee" stroke="#999999"/>')
        out.append(f'<text x="{sx(bx0) + 4:.1f}" y="{sy(by1) + 14:.1f}" fill="#666666">{inst.getName()}</text>')
    for name, segs in nets.items():
        for layer, a, b in segs:
            out.append(f'<line x1="{sx(a[0]):.1f}" y1="{sy(a[1]):.1f}" x2="{sx(b[0]):.1f}" y2="{sy(b[1]):.1f}" '
                       f'stroke="{COLOURS.get(layer, "black")}" stroke-width="2"/>')
    for name, pin, (x, y) in pins:
        out.append(f'<circle cx="{sx(x):.1f}" cy="{sy(y):.1f}" r="3" fill="black"/>')
        out.append(f'<text x="{sx(x) + 4:.1f}" y="{sy(y) - 4:.1f}">{pin}</text>')
    legend_x = 10
    for layer, colour in COLOURS.items():
        out.append(f'<line x1="{legend_x}" y1="{height - 10:.1f}" x2="{legend_x + 16}" y2="{height - 10:.1f}" '
                   f'stroke="{colour}" stroke-width="3"/>')
        out.append(f'<text x="{legend_x + 20}" y="{height - 6:.1f}">{layer}</text>')
        legend_x += 55
    out.append('</svg>')
    with open(out_path, "w") as stream:
        stream.write("\n".join(out) + "\n")
    for name, segs in nets.items():
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for _, a, b in segs) / dbu
        print(f"net_route_svg: {name}: {len(segs)} segments, {length:.1f} um")


main(sys.argv)
