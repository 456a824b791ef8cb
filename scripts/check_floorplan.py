#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

# OpenROAD's own Python: openroad -python -exit scripts/check_floorplan.py ...
import odb

ROOT = Path(__file__).resolve().parent.parent

# FLOORPLAN AND SCAN TARGETS
TILE_UTILISATION_PCT = 58.0
UTILISATION_TOLERANCE_PCT = 1.5
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}
TILE_PIN_SIDES = [
    (r"sample_in\[", "north"),
    (r"lane_out\[", "south"),
    (r"(clk|rst_n|cfg_\w+|chain_index|stream_error)(\[|$)", "west"),
    (r"scan_(en|in|out)(\[|$)", "east"),
]
TOP_PIN_SIDES = [
    (r"mdm_\w+\[", "north"),
    (r"dac_sample\[", "south"),
    (r"clk$", "south"),
    (r"(rst_n|pclk|presetn|apb_\w+)(\[|$)", "west"),
    (r"scan_\w+(\[|$)", "east"),
]
MAX_CHANNEL_UM = 12.0
COLUMN_CHANNEL_UM = 10.0
TOP_REGIONS_UM = {"north strip": 8.0, "south strip": 10.0, "west end": 40.0, "east end": 30.0}
REGION_TOLERANCE_UM = 3.0
ASPECT_RANGE = (3.5, 4.5)


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, str(path))
    if db is None or db.getChip() is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name or "") else -1


def pin_side(block, bterm):
    die = block.getDieArea()
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None, None
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {
        "west": x - die.xMin(),
        "east": die.xMax() - x,
        "south": y - die.yMin(),
        "north": die.yMax() - y,
    }
    side = min(distances, key=distances.get)
    return side, box.getTechLayer().getName(), (x, y)


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getName().startswith("TAPCELL")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_successors(net, depth=0):
    """Scan inputs, block scan inputs and scan output ports that a net reaches through buffers."""
    found = []
    if net is None or depth > 64:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if master.getName().startswith("SDFH") and pin == "SI":
            found.append(("flop", inst.getName()))
        elif master.isBlock() and pin.startswith("scan_in"):
            found.append(("block", inst.getName(), pin))
        elif re.match(r"(BUF|HB)", master.getName()) and pin == "A":
            found += scan_successors(inst.findITerm("Y").getNet(), depth + 1)
    return found


def data_loads(net, depth=0):
    """Flops whose D a net reaches through buffers and inverters."""
    loads = []
    if net is None or depth > 8:
        return loads
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "D":
            loads.append(inst.getName())
        elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
            loads += data_loads(inst.findITerm("Y").getNet(), depth + 1)
    return loads


def trace_chain(block, index, sync_first):
    """The elements of chain index from its scan_in port, or an error text."""
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None:
        return None, f"no port scan_in[{index}]"
    net = start.getNet()
    elements = []
    for _ in range(200000):
        successors = scan_successors(net)
        if len(successors) != 1:
            return elements, f"chain {index}: {len(successors)} scan loads after {elements[-1] if elements else 'scan_in'}"
        element = successors[0]
        if element[0] == "port":
            if element[1] != f"scan_out[{index}]":
                return elements, f"chain {index} ends at {element[1]}"
            return elements, None
        if element[0] == "flop":
            inst = block.findInst(element[1])
            elements.append(element)
            net = inst.findITerm("QN").getNet()
        else:
            inst = block.findInst(element[1])
            elements.append(element)
            net = inst.findITerm(element[2].replace("scan_in", "scan_out")).getNet()
    return elements, f"chain {index} does not end"


def check_settings(check, level, settings, limits):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the level routes to {top_layer}")
    check.expect(layer_number(settings.get("MIN_ROUTING_LAYER")) >= 2,
                 f"settings: MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, M1 carries only the rails")
    if level == "txdfe_tile":
        check.expect(float(settings.get("TILE_UTILISATION", "nan")) == TILE_UTILISATION_PCT,
                     f"settings: TILE_UTILISATION is {settings.get('TILE_UTILISATION')}, the plan starts at {TILE_UTILISATION_PCT}")
        for name, layer in (("TILE_PIN_HOR_LAYER", "M4"), ("TILE_PIN_VER_LAYER", "M5")):
            check.expect(settings.get(name) == layer, f"settings: {name} is {settings.get(name)}, not {layer}")
    check.expect(int(settings.get("SCAN_CHAINS", "0")) == {"txdfe_tile": 2, "txdfe_top": 18}[level],
                 f"settings: SCAN_CHAINS is {settings.get('SCAN_CHAINS')}")


def check_layers(check, block, limits):
    routing = limits.get("routing", {})
    signal_top = layer_number(routing.get("top_layer"))
    supply_top = layer_number(routing.get("top_supply_layer"))
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                limit = supply_top if bterm.getSigType() in ("POWER", "GROUND") else signal_top
                check.expect(layer_number(layer) <= limit, f"layers: pin {bterm.getName()} on {layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > 0:
                    check.expect(layer_number(layer.getName()) <= supply_top,
                                 f"layers: supply {net.getName()} on {layer.getName()}")


def check_pins(check, block, sides):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, layer, _ = pin_side(block, bterm)
        expected = next((edge for pattern, edge in sides if re.match(pattern, name)), None)
        if not check.expect(expected is not None, f"pins: {name} has no side in the plan"):
            continue
        check.expect(side == expected, f"pins: {name} on the {side} edge, planned {expected}")
        check.expect(layer == PIN_LAYERS[expected], f"pins: {name} on {layer}, planned {PIN_LAYERS[expected]}")


def utilisation(block):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if is_standard_cell(inst))
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    return 100.0 * cells / (core_area - macros)


def check_tile(check, floorplan, placed):
    die = placed.getDieArea()
    check.expect(die.dx() == die.dy(), f"tile: die is {microns(placed, die.dx())} x {microns(placed, die.dy())} um, not square")
    start = utilisation(floorplan)
    check.expect(abs(start - TILE_UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT,
                 f"tile: utilisation at floorplan is {start:.1f}%, planned {TILE_UTILISATION_PCT}%")
    print(f"check_floorplan: utilisation {start:.1f}% at floorplan, {utilisation(placed):.1f}% placed")
    clock = placed.findBTerm("clk")
    _, _, (x, y) = pin_side(placed, clock)
    check.expect(abs(y - (die.yMin() + die.yMax()) / 2) <= 0.02 * die.dy(), "tile: clk is not at the middle of the west edge")
    check.expect(not any(inst.getMaster().isBlock() for inst in placed.getInsts()), "tile: holds a macro")


def check_cells_inside(check, block, halo_um):
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    halo = halo_um * block.getDbUnitsPerMicron()
    outside = 0
    in_keepout = 0
    for inst in block.getInsts():
        if not is_standard_cell(inst) or inst.getPlacementStatus() == "NONE":
            continue
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside += 1
        for macro in macros:
            if (box.xMin() < macro.xMax() + halo and macro.xMin() - halo < box.xMax()
                    and box.yMin() < macro.yMax() + halo and macro.yMin() - halo < box.yMax()):
                in_keepout += 1
                break
    check.expect(outside == 0, f"keep-outs: {outside} cells outside the core")
    check.expect(in_keepout == 0, f"keep-outs: {in_keepout} cells within {halo_um} um of a macro")


def check_top(check, block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    check.expect(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"top: outline aspect {aspect:.2f}, planned about 4:1")
    tiles = {}
    srams = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "txdfe_tile":
            tiles[int(re.search(r"g_chain\\?\[(\d+)", inst.getName()).group(1))] = inst
        elif master == "fakeram_256x64":
            srams[int(re.search(r"g_radio\\?\[(\d+)", inst.getName()).group(1))] = inst
    check.expect(sorted(tiles) == list(range(16)), f"top: tiles for chains {sorted(tiles)}")
    check.expect(sorted(srams) == [0, 1], f"top: SRAMs for radios {sorted(srams)}")
    if len(tiles) != 16 or len(srams) != 2:
        return

    # Tiles: all R0, column c holds chain 2c to the north and 2c+1 to the south
    for chain, inst in tiles.items():
        check.expect(inst.getOrient() == "R0", f"macros: tile {chain} is {inst.getOrient()}")
    columns = [tiles[2 * c].getBBox() for c in range(8)]
    for c in range(8):
        north, south = tiles[2 * c].getBBox(), tiles[2 * c + 1].getBBox()
        check.expect(north.xMin() == south.xMin(), f"macros: column {c} is not aligned")
        check.expect(north.yMin() > south.yMax(), f"macros: chain {2 * c} is not north of chain {2 * c + 1}")
        middle = microns(block, north.yMin() - south.yMax())
        check.expect(middle <= MAX_CHANNEL_UM, f"macros: middle channel of column {c} is {middle:.2f} um")
        if c > 0:
            channel = microns(block, columns[c].xMin() - columns[c - 1].xMax())
            check.expect(COLUMN_CHANNEL_UM - 0.5 <= channel <= MAX_CHANNEL_UM,
                         f"macros: channel before column {c} is {channel:.2f} um")
    regions = {
        "north strip": microns(block, core.yMax() - columns[0].yMax()),
        "south strip": microns(block, tiles[1].getBBox().yMin() - core.yMin()),
        "west end": microns(block, columns[0].xMin() - core.xMin()),
        "east end": microns(block, core.xMax() - columns[7].xMax()),
    }
    for name, size in regions.items():
        check.expect(abs(size - TOP_REGIONS_UM[name]) <= REGION_TOLERANCE_UM,
                     f"floorplan: {name} is {size:.2f} um, planned {TOP_REGIONS_UM[name]}")

    # SRAMs flush with the core edges, pins towards the logic
    west, east = srams[0].getBBox(), srams[1].getBBox()
    check.expect(srams[0].getOrient() == "MY", f"macros: SRAM 0 is {srams[0].getOrient()}, planned MY")
    check.expect(srams[1].getOrient() == "R0", f"macros: SRAM 1 is {srams[1].getOrient()}, planned R0")
    check.expect(west.xMin() == core.xMin(), "macros: SRAM 0 is not flush with the west core edge")
    check.expect(east.xMax() == core.xMax(), "macros: SRAM 1 is not flush with the east core edge")
    for radio, inst, facing in ((0, srams[0], "east"), (1, srams[1], "west")):
        box = inst.getBBox()
        pin_x = [b.xMin() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"
                 for mpin in iterm.getMTerm().getMPins() for b in mpin.getGeometry()]
        local = min(pin_x) if pin_x else None
        faces = "west" if local is not None and local < (inst.getMaster().getWidth() / 2) else "east"
        if inst.getOrient() == "MY":
            faces = "east" if faces == "west" else "west"
        check.expect(faces == facing, f"macros: SRAM {radio} pins face {faces}, planned {facing}")

    # Modem chains above their column, DAC lanes below it
    for bterm in block.getBTerms():
        match = re.match(r"(mdm_sample|dac_sample)\[(\d+)\]", bterm.getName())
        if not match:
            continue
        chain = int(match.group(2)) // (25 if match.group(1) == "mdm_sample" else 84)
        column = columns[chain // 2]
        _, _, (x, _) = pin_side(block, bterm)
        check.expect(column.xMin() <= x <= column.xMax(), f"pins: {bterm.getName()} is not over column {chain // 2}")
    _, _, (x, _) = pin_side(block, block.findBTerm("clk"))
    centre = (columns[3].xMax() + columns[4].xMin()) / 2
    check.expect(abs(x - centre) <= 2 * dbu, "pins: clk is not in the channel between columns 3 and 4")


def check_scan(check, block, settings, level, stitched):
    chains = int(settings.get("SCAN_CHAINS", "0"))
    sync_first = settings.get("SCAN_SYNC_FIRST", "")
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check.expect(not plain, f"scan: {len(plain)} flops without scan, such as {plain[:3]}")
    check.expect(len(flops) > 0, "scan: no scan flops")
    scan_en = block.findBTerm("scan_en").getNet()
    if not stitched:
        # Before global placement every SI is looped to its own QN.
        for name, inst in flops.items():
            se = inst.findITerm("SE").getNet()
            check.expect(se == scan_en, f"scan: {name} SE is not on scan_en")
        print(f"check_floorplan: {len(flops)} scan flops, chains not stitched yet")
        return
    seen = {}
    blocks_seen = []
    for index in range(chains):
        elements, error = trace_chain(block, index, sync_first)
        if not check.expect(error is None, f"scan: {error}"):
            continue
        clocks = set()
        for position, element in enumerate(elements):
            if element[0] == "block":
                blocks_seen.append((element[1], element[2], index))
                continue
            inst = flops[element[1]]
            seen[element[1]] = seen.get(element[1], 0) + 1
            clocks.add(clock_root(inst.findITerm("CLK").getNet()))
            se = inst.findITerm("SE").getNet()
            check.expect(se is not None and (se == scan_en or behind_buffers(se, scan_en)),
                         f"scan: {element[1]} SE is not on scan_en")
            if sync_first and re.search(sync_first, element[1]):
                following = elements[position + 1] if position + 1 < len(elements) else None
                second = data_loads(inst.findITerm("QN").getNet())
                check.expect(following is not None and following[0] == "flop" and [following[1]] == second,
                             f"scan: synchroniser stage {element[1]} is not followed by its second stage")
        if level == "txdfe_top":
            tiles = [e for e in elements if e[0] == "block"]
            if index < 16:
                check.expect(all(re.search(rf"g_chain\\?\[{index}\\?\]", e[1]) for e in tiles) and len(tiles) == 2,
                             f"scan: chain {index} does not pass tile {index}'s two chains")
                check.expect(clocks <= {"clk"}, f"scan: chain {index} mixes clocks {clocks}")
            else:
                check.expect(not tiles, f"scan: chain {index} passes a tile")
                check.expect(clocks == {"clk" if index == 16 else "pclk"}, f"scan: chain {index} on clocks {clocks}")
        else:
            check.expect(clocks == {"clk"}, f"scan: chain {index} on clocks {clocks}")
        print(f"check_floorplan: chain {index}: {len(elements)} elements")
    if level == "txdfe_top":
        entered = sorted((name, pin) for name, pin, _ in blocks_seen)
        tiles = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "txdfe_tile"]
        expected = sorted((name, f"scan_in[{inner}]") for name in tiles for inner in range(2))
        check.expect(entered == expected, "scan: not every tile chain is entered exactly once")
    missing = [name for name in flops if name not in seen]
    doubled = [name for name, count in seen.items() if count > 1]
    check.expect(not missing, f"scan: {len(missing)} flops on no chain, such as {missing[:3]}")
    check.expect(not doubled, f"scan: flops on two chains: {doubled[:3]}")


def behind_buffers(net, target, depth=0):
    """Whether a net is the target net behind buffers."""
    if net == target:
        return True
    if depth > 64 or net is None:
        return False
    source = driver(net)
    if source is None or not re.match(r"(BUF|HB)", source.getInst().getMaster().getName()):
        return False
    return behind_buffers(source.getInst().findITerm("A").getNet(), target, depth + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["txdfe_tile", "txdfe_top"])
    parser.add_argument("--work", required=True, help="the level's ORFS work folder")
    parser.add_argument("--settings", action="append", default=[], help="settings that replace the config's")
    parser.add_argument("--variant", default="base", help="the flow variant (FLOW_VARIANT)")
    parser.add_argument("--stage", default="3_place", help="a database from 2_floorplan on")
    args = parser.parse_args()

    work = Path(args.work)
    results = work / "results" / "asap7" / args.level / args.variant
    setting_files = [ROOT / "flow" / args.level / "config.mk"]
    generated = work / f"floorplan_{args.variant}.mk"
    if generated.exists():
        setting_files.append(generated)
    settings = read_settings(setting_files + args.settings)
    limits = tomllib.loads((ROOT / "signoff" / f"{args.level}.limits.toml").read_text())

    check = Check()
    check_settings(check, args.level, settings, limits)
    placed = read_block(results / f"{args.stage}.odb")
    check_layers(check, placed, limits)
    stitched = not args.stage.startswith("2_")
    if args.level == "txdfe_tile":
        floorplan = read_block(results / "2_floorplan.odb")
        check_tile(check, floorplan, placed)
        check_pins(check, placed, TILE_PIN_SIDES)
        check_cells_inside(check, placed, 0.0)
    else:
        check_top(check, placed)
        check_pins(check, placed, TOP_PIN_SIDES)
        # Cells have their places from global placement on.
        if stitched:
            check_cells_inside(check, placed, float(settings.get("MACRO_ROWS_HALO_X", "1.0")) - 0.01)
    check_scan(check, placed, settings, args.level, stitched)

    for failure in check.failures[:60]:
        print(f"check_floorplan: FAIL {failure}")
    if len(check.failures) > 60:
        print(f"check_floorplan: {len(check.failures) - 60} more failures")
    print(f"check_floorplan: {args.level}: {check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
