#!/usr/bin/env python3

import argparse
import json
import sys
from pathlib import Path

# OpenROAD's own Python: openroad -python -exit scripts/utilization.py ...
import odb


def read_block(path, lefs):
    db = odb.dbDatabase.create()
    if path.suffix == ".def":
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        db = odb.read_db(db, str(path))
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise ValueError(f"no design in {path}")
    return db.getChip().getBlock()


def has_signal_pin(master):
    return any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


def overlap(box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return max(width, 0) * max(height, 0)


# Utilization is the area of the standard cells that have a signal pin over the
# core area less the macros inside it (SRAMs, tiles). Taps, endcaps, fill and
# decap are physical only and are left out, as in the Vt count.
def measure(block):
    failures = []
    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale
    if core_area <= 0:
        raise ValueError(f"{block.getName()} has no core area")

    cells = physical = 0
    cell_area = physical_area = macro_area = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macro_area += overlap(inst.getBBox(), core) / scale
        elif has_signal_pin(master):
            cells += 1
            cell_area += area
            if not inst.isPlaced():
                unplaced.append(inst.getName())
        else:
            physical += 1
            physical_area += area
    if not cells:
        raise ValueError(f"{block.getName()} has no standard cell")
    if unplaced:
        failures.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    free_area = core_area - macro_area
    if free_area <= 0:
        raise ValueError(f"the macros of {block.getName()} fill its core")
    utilization = 100.0 * cell_area / free_area
    if utilization > 100.0:
        failures.append(f"cells take {utilization:.1f}% of the free core area")

    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    return {
        "die_um": [die.dx() / dbu, die.dy() / dbu],
        "core_um2": round(core_area, 2),
        "macro_um2": round(macro_area, 2),
        "cells": cells,
        "cell_um2": round(cell_area, 2),
        "physical_cells": physical,
        "physical_um2": round(physical_area, 2),
        "utilization_pct": round(utilization, 2),
        "failures": failures,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DATABASE", help="an odb, or a DEF with --lef")
    parser.add_argument("--lef", action="append", type=Path, default=[], help="for a DEF, once for each LEF")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    results = {}
    failures = []
    for pair in args.levels:
        level, _, path = pair.partition("=")
        path = Path(path)
        if not path.is_file():
            failures.append(f"{level}: {path} is missing")
            continue
        try:
            block = read_block(path, args.lef)
            result = measure(block)
        except ValueError as error:
            failures.append(f"{level}: {error}")
            continue
        if block.getName() != level:
            failures.append(f"{level}: {path} holds {block.getName()}")
        result["database"] = str(path)
        results[level] = result
        failures.extend(f"{level}: {failure}" for failure in result["failures"])

    verdict = "FAIL" if failures else "PASS"
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "utilization.json").write_text(
        json.dumps({"levels": results, "failures": failures, "verdict": verdict}, indent=2) + "\n")

    lines = [f"{'level':<12} {'core um2':>10} {'macros um2':>11} {'cells':>8} {'cells um2':>10} {'utilization':>12}"]
    for level, result in results.items():
        lines.append(f"{level:<12} {result['core_um2']:>10.1f} {result['macro_um2']:>11.1f} {result['cells']:>8d} "
                     f"{result['cell_um2']:>10.1f} {result['utilization_pct']:>11.1f}%")
    lines += [f"FAIL {failure}" for failure in failures] + [verdict]
    (args.out / "utilization.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(f"utilization: {line}" for line in lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
