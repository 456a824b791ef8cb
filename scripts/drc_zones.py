#!/usr/bin/env python3
"""Where the detailed router's violations lie on the top.

Reads a detailed-route DRC report (detailed_route -output_drc, one file per
reported pass) and the top's database, and counts the markers by zone of the
floorplan, by layer and by type, and names the nets and instances met most
often. A diagnostic for choosing a floorplan or grid change, not a check.

    openroad -python -no_splash -exit scripts/drc_zones.py ODB REPORT [--near 5]

Zones: over a tile, near an SRAM (its outline and --near um round it), the
west and east ends, the middle channel between the tile rows, the channels
between tile columns, and the north and south strips outside the tile rows.
Every marker lands in exactly one zone, in that order of precedence. A line of
the report that fits none of its known forms stops the script.
"""
import argparse
import collections
import re
import sys

import odb

BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
TYPE = re.compile(r"^\s*violation type: (.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:(.*)$")
COMMENT = re.compile(r"^\s*(comment|congestion information|cong|obj):?.*$", re.IGNORECASE)


def read_report(path):
    markers = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                current = {"type": match.group(1), "srcs": [], "box": None, "layer": None}
                markers.append(current)
                continue
            match = SRCS.match(line)
            if match and current is not None:
                current["srcs"] = match.group(1).split()
                continue
            match = BBOX.match(line)
            if match and current is not None:
                current["box"] = tuple(float(v) for v in match.group(1, 2, 3, 4))
                current["layer"] = match.group(5)
                continue
            if COMMENT.match(line) and current is not None:
                continue
            sys.exit(f"drc_zones: {path}:{number}: line not understood: {line.rstrip()}")
    for marker in markers:
        if marker["box"] is None:
            sys.exit(f"drc_zones: {path}: a marker of type {marker['type']} has no bbox")
    return markers


def floorplan(db_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(b):
        return (b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu)

    tiles, srams = [], []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "txdfe_tile":
            tiles.append((inst.getName(), box(inst.getBBox())))
        elif master.startswith("fakeram"):
            srams.append((inst.getName(), box(inst.getBBox())))
    if not tiles:
        sys.exit("drc_zones: no txdfe_tile instance in the database")
    die = box(block.getDieArea())
    return block, dbu, die, tiles, srams


def zone_of(x, y, die, tiles, srams, near):
    for name, (x0, y0, x1, y1) in tiles:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "over tile"
    for name, (x0, y0, x1, y1) in srams:
        if x0 - near <= x <= x1 + near and y0 - near <= y <= y1 + near:
            return "near SRAM"
    west = min(b[0] for _, b in tiles)
    east = max(b[2] for _, b in tiles)
    if x < west:
        return "west end"
    if x > east:
        return "east end"
    bottoms = sorted({b[1] for _, b in tiles})
    tops = sorted({b[3] for _, b in tiles})
    south_top, north_bottom = tops[0], bottoms[-1]
    if south_top <= y <= north_bottom:
        return "middle channel"
    if y < bottoms[0]:
        return "south strip"
    if y > tops[-1]:
        return "north strip"
    return "column channel"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("report", nargs="+")
    parser.add_argument("--near", type=float, default=5.0)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    block, dbu, die, tiles, srams = floorplan(args.odb)
    for report in args.report:
        markers = read_report(report)
        zones = collections.Counter()
        layers = collections.Counter()
        types = collections.Counter()
        by_zone_layer = collections.Counter()
        nets = collections.Counter()
        insts = collections.Counter()
        for marker in markers:
            x0, y0, x1, y1 = marker["box"]
            zone = zone_of((x0 + x1) / 2, (y0 + y1) / 2, die, tiles, srams, args.near)
            zones[zone] += 1
            layers[marker["layer"]] += 1
            types[marker["type"]] += 1
            by_zone_layer[(zone, marker["layer"])] += 1
            for src in marker["srcs"]:
                kind, _, name = src.partition(":")
                if kind == "net":
                    nets[name] += 1
                elif kind in ("inst", "iterm", "bterm"):
                    insts[f"{kind}:{name}"] += 1
                elif kind in ("obstruction", "blockage", "pdn", "special"):
                    nets[f"({kind})"] += 1
                else:
                    nets[f"({kind}) {name}"] += 1
        print(f"== {report}: {len(markers)} markers")
        print("zones:")
        for zone, count in zones.most_common():
            per_layer = ", ".join(f"{layer} {n}" for (z, layer), n in sorted(by_zone_layer.items()) if z == zone)
            print(f"  {zone:16s} {count:7d}   {per_layer}")
        print("types:", ", ".join(f"{t} {n}" for t, n in types.most_common()))
        print("layers:", ", ".join(f"{t} {n}" for t, n in layers.most_common()))
        print(f"most met nets (of {len(nets)}):")
        for net, count in nets.most_common(args.top):
            print(f"  {count:6d} {net}")
        if insts:
            print("most met instances:")
            for inst, count in insts.most_common(args.top):
                print(f"  {count:6d} {inst}")


if __name__ == "__main__":
    main()
