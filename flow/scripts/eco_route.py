import json
import os
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

# Exit status: 1 when a check fails, 2 when the stage could not run.
FAILED = 1
NOT_RUN = 2

stage = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("ECO_STAGE", "route")
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
edit_path = os.environ.get("ECO_EDIT_DB", f"{results}/7_1_eco_edit.odb")
routed_path = os.environ.get("ECO_ROUTED_DB", f"{results}/7_2_eco_route.odb")
checked_path = os.environ.get("ECO_CHECKED_DB", f"{results}/7_3_eco_fill.odb")
final_path = os.environ.get("ECO_FINAL_DB", f"{results}/6_1_fill.odb")
base_path = os.environ.get("ECO_BASE_DB", f"{results}/6_1_fill.odb")
released_path = os.path.splitext(routed_path)[0] + "_released.txt"
threads = int(os.environ.get("NUM_CORES", "8"))
start = time.time()


def log(message):
    print(f"eco_route: [{time.time() - start:7.1f} s] {message}", flush=True)


def open_nets(block):
    return [net for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None
            and net.getITermCount() + net.getBTermCount() >= 2]


def read_reference(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def wire_data(wire):
    if wire is None:
        return []
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def hold(net):
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()


def block_via(block, via):
    copy = block.findVia(via.getName())
    if copy is None:
        tech = block.getTech()
        copy = odb.dbVia_create(block, via.getName())
        for box in via.getBoxes():
            odb.dbBox_create(copy, tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def layer_rule(block, rule, layer):
    if rule is None:
        return None
    name = rule.getNonDefaultRule().getName()
    target = block.findNonDefaultRule(name) or block.getTech().findNonDefaultRule(name)
    return target.getLayerRule(layer)


def patches(wire):
    # The decoder gives no patch rectangle to Python, so they are read from the
    # wire's own data (opcode 14, then three operands of opcode 11).
    result = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1f == 14:
            operands = [wire.getOpcode(index + step) & 0x1f for step in (1, 2, 3)]
            if operands != [11, 11, 11]:
                raise RuntimeError(f"patch of {wire.getNet().getName()} not readable")
            result.append([wire.getData(index + step) for step in range(4)])
    return result


def copy_wire(source, target):
    block = target.getBlock()
    tech = block.getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    rectangles = patches(source.getWire())
    wire = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = tech.findLayer(decoder.getLayer().getName())
            kind = decoder.getWireType()
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = layer_rule(block, decoder.getRule(), layer)
            arguments = [kind] if rule is None else [kind, rule]
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, *arguments)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], *arguments)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, *arguments)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer,
                                           *arguments)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = block_via(block, decoder.getVia())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rectangles.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            instance = block.findInst(iterm.getInst().getName())
            encoder.addITerm(instance.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise RuntimeError(f"wire opcode {opcode} of {source.getName()} not copied")
    encoder.end()


def count_markers(path):
    with open(path) as report:
        return sum(1 for line in report if line.startswith("violation type"))


def read_markers(path):
    markers = []
    with open(path) as report:
        for line in report:
            if line.startswith("violation type"):
                markers.append([line.strip()])
            elif markers:
                markers[-1].append(line.strip())
    return markers


def net_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                shapes.append([(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                                box.xMax() + x, box.yMax() + y) for box in via.getBoxes()])
            else:
                shapes.append([(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                                shape.xMax(), shape.yMax())])
    return shapes


def term_shapes(net):
    terms = []
    for iterm in net.getITerms():
        terms.append([(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                      for layer, rect in iterm.getGeometries()])
    for bterm in net.getBTerms():
        terms.append([(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(),
                       box.yMax()) for pin in bterm.getBPins() for box in pin.getBoxes()])
    return terms


def touch(first, second):
    return any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
               for a in first for b in second)


def connected(net):
    terms = term_shapes(net)
    items = terms + net_shapes(net)
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if root(first) != root(second) and touch(items[first], items[second]):
                parent[root(first)] = root(second)
    return len({root(index) for index in range(len(terms))}) <= 1


def check_boxes(nets, halo, window):
    # Square windows on a fixed grid over the nets' shapes and pins, so that the
    # checker's memory stays bounded (one box over the die took 15 GB).
    cells = set()
    for net in nets:
        for item in term_shapes(net) + net_shapes(net):
            for _, x1, y1, x2, y2 in item:
                for i in range((x1 - halo) // window, (x2 + halo) // window + 1):
                    for j in range((y1 - halo) // window, (y2 + halo) // window + 1):
                        cells.add((i, j))
    return [[i * window, j * window, (i + 1) * window, (j + 1) * window]
            for i, j in sorted(cells)]


def tcl(design, command):
    # evalTclString returns a Tcl error as its result, so it is caught here.
    status = design.evalTclString(f"catch {{{command}}} ::eco_result")
    result = design.evalTclString("set ::eco_result")
    if status != "0":
        raise RuntimeError(f"{command.split()[0]}: {result}")
    return result


def clear_access_points(block):
    # Access points left in the database by the first route crash the router
    # when it writes its own back, so the copy starts without any.
    indexes = {inst.getPinAccessIdx() for inst in block.getInsts()}
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for index in indexes:
                    mpin.clearPinAccess(index)
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    for point in block.getAccessPoints():
        odb.dbAccessPoint_destroy(point)


def marker_class(marker):
    return marker[0].split(": ", 1)[1], marker[-1].split()[-1]


def marker_nets(markers):
    return {token.split(":", 1)[1] for marker in markers for line in marker
            if line.startswith("srcs:") for token in line.split()[1:] if token.startswith("net:")}


def check_drc(design, boxes, folder):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(f"{folder}/{name}")
    markers = {}
    for index, box in enumerate(boxes):
        drc_report = f"{folder}/box_{index}.rpt"
        tcl(design, f"drt::check_drc -box {{{' '.join(map(str, box))}}} "
                    f"-output_file {drc_report}")
        for marker in read_markers(drc_report):
            markers[tuple(marker)] = marker
    return list(markers.values())


def child(*arguments):
    # The router keeps its own copy of the design between commands, so every
    # route and every check of a round runs in a fresh session.
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-exit", "-no_splash", "-threads",
               str(threads), "-python", os.path.abspath(__file__), *arguments]
    status = subprocess.run(command).returncode
    if status != 0:
        raise RuntimeError(f"{arguments[0]} session ended with status {status}")


def router(scratch_in, scratch_out, drc_report):
    tech = Tech()
    design = Design(tech)
    design.readDb(scratch_in)
    tcl(design, f"set_thread_count {threads}")
    tcl(design, "source " + os.environ.get("PRE_GLOBAL_ROUTE_TCL",
                                           f"{os.environ['PLATFORM_DIR']}/fastroute.tcl"))
    tcl(design, "global_route -verbose")
    iterations = os.environ.get("ECO_ROUTE_ITERATIONS", "6")
    tcl(design, f"detailed_route -output_drc {drc_report} -droute_end_iter {iterations} "
                f"-verbose 1")
    design.writeDb(scratch_out)
    return 0


def checker(path, boxes_file, folder):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    tcl(design, f"set_thread_count {threads}")
    with open(boxes_file) as boxes:
        check_drc(design, json.load(boxes), folder)
    return 0


def route():
    real_db, real = read_reference(edit_path)
    pending = {net.getName() for net in open_nets(real)}
    changed = set(pending)
    restored = set()
    released = set()
    differ = []
    log(f"{len(pending)} nets to route")
    if not pending:
        # Nothing was edited: the router is not started, and the check stage
        # still compares the unchanged database with the routed one.
        odb.write_db(real_db, routed_path)
        with open(released_path, "w"):
            pass
        log(f"{routed_path} written unchanged, no net to route")
        return 0

    # ROUNDS
    # A changed net left in a violation is routed again in a further round.
    # A held net that the router itself named in a violation, mostly metal over
    # a new cell's pin, is released and routed again too. Other held nets named
    # in a violation stay routed nets in the copy, so that the router sees all
    # their rules and changes them only where it must. Either kind that comes
    # back changed counts as released. Clock, power and non-default-rule nets
    # are always held, because the tree was balanced on their wiring. The
    # rounds stop when a round leaves no fewer violations than the last.
    rounds = int(os.environ.get("ECO_ROUTE_ROUNDS", "4"))
    previous = None
    for round_number in range(1, rounds + 1):
        odb.write_db(real_db, routed_path)

        # SCRATCH COPY
        # Every other net that has wires becomes special, its shapes special
        # boxes, so the router keeps it as fixed metal and sees it as an
        # obstacle.
        scratch_db, scratch = read_reference(routed_path)
        held = 0
        for net in scratch.getNets():
            net.clearGuides()
            if net.isSpecial() or net.getWire() is None or net.getName() in restored:
                continue
            if net.getName() in pending:
                odb.dbWire_destroy(net.getWire())
            else:
                hold(net)
                held += 1
        clear_access_points(scratch)
        scratch_in = f"{results}/7_2_eco_scratch_{round_number}.odb"
        scratch_out = f"{results}/7_2_eco_scratch_{round_number}_routed.odb"
        odb.write_db(scratch_db, scratch_in)
        odb.dbDatabase.destroy(scratch_db)
        log(f"round {round_number}: {len(pending)} nets to route, {len(restored)} routed "
            f"neighbours, {held} nets held")

        # ROUTE
        drc_report = f"{reports}/7_eco_route_drc_{round_number}.rpt"
        child("router", scratch_in, scratch_out, drc_report)
        log(f"round {round_number}: {count_markers(drc_report)} violations in the copy")

        # SPLICE
        routed_db, routed = read_reference(scratch_out)
        moved = {name for name in restored if wire_data(routed.findNet(name).getWire())
                 != wire_data(real.findNet(name).getWire())}
        released |= moved
        for name in sorted(pending | moved):
            source = routed.findNet(name)
            copy = real.findNet(name)
            if copy.getWire() is not None:
                odb.dbWire_destroy(copy.getWire())
            if source.getWire() is None:
                continue
            copy_wire(source, copy)
            if wire_data(copy.getWire()) != wire_data(source.getWire()):
                differ.append(name)
        odb.dbDatabase.destroy(routed_db)
        odb.write_db(real_db, routed_path)
        log(f"round {round_number}: {len(moved)} of {len(restored)} routed neighbours changed")

        # CHECK AS ROUTED
        # The router checks no corner spacing against special metal, so the
        # spliced database itself is checked around the nets of the round.
        boxes = check_boxes([real.findNet(name) for name in pending | moved], 1000, 60000)
        boxes_file = f"{reports}/7_eco_route_check_{round_number}.json"
        with open(boxes_file, "w") as output:
            json.dump(boxes, output)
        folder = f"{reports}/7_eco_route_check_{round_number}"
        child("checker", routed_path, boxes_file, folder)
        markers = {tuple(marker) for name in os.listdir(folder)
                   for marker in read_markers(f"{folder}/{name}")}
        touched = changed | released
        markers = [marker for marker in markers if marker_nets([marker]) & touched]
        log(f"round {round_number}: {len(markers)} violations on changed nets in "
            f"{len(boxes)} boxes")
        if not markers or round_number == rounds \
                or (previous is not None and len(markers) >= previous):
            break
        previous = len(markers)

        named = {name for name in marker_nets(markers)
                 if name in touched or (real.findNet(name).getSigType() == "SIGNAL"
                                        and real.findNet(name).getNonDefaultRule() is None)}
        blocking = marker_nets(read_markers(drc_report)) & named
        released |= blocking - changed
        pending = named & (touched | blocking)
        restored = named - pending

    with open(released_path, "w") as names:
        names.write("".join(f"{name}\n" for name in sorted(released)))
    log(f"{routed_path} written, {len(released)} held nets released {sorted(released)[:10]}, "
        f"{len(differ)} copies not identical to the router's {differ[:10]}")
    return FAILED if differ else 0


def check():
    # FILL
    tech = Tech()
    design = Design(tech)
    design.readDb(routed_path)
    block = design.getBlock()
    tcl(design, f"set_thread_count {threads}")
    tcl(design, f"filler_placement {{{os.environ['FILL_CELLS']}}}")
    tcl(design, "global_connect")
    try:
        tcl(design, "check_placement -verbose")
        placed = True
    except RuntimeError as error:
        log(f"placement: {error}")
        placed = False
    odb.write_db(design.getDb(), checked_path)
    log(f"fill placed, legal: {placed}, {checked_path} written")

    # HELD NETS
    # Every net that kept its wires must come back bit for bit.
    reference_db, reference = read_reference(edit_path)
    with open(released_path) as names:
        released = set(names.read().split())
    changed = {net.getName() for net in open_nets(reference)} | released
    held = 0
    altered = []
    for net in reference.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in released:
            continue
        held += 1
        final = block.findNet(net.getName())
        if final is None or final.getWire() is None \
                or wire_data(final.getWire()) != wire_data(net.getWire()):
            altered.append(net.getName())
    log(f"held nets: {held} compared, {len(altered)} altered {altered[:10]}")

    # OPENS
    unrouted = []
    opens = []
    for name in sorted(changed):
        net = block.findNet(name)
        if net.getWire() is None:
            unrouted.append(name)
        elif not connected(net):
            opens.append(name)
    routed = block.designIsRouted(True)
    log(f"changed nets: {len(changed)}, unrouted {len(unrouted)} {unrouted[:10]}, "
        f"open {len(opens)} {opens[:10]}, every net routed: {routed}")

    # DRC
    # The router's own checker in windows over the changed nets, on this
    # database and on the stage's input. Markers found in both were there
    # before the ECO. A new marker fails the stage when its kind and layer have
    # no marker in the input's windows, so that the ECO adds no class of marker
    # that the routed top lacks there (it has no short, so any short fails).
    boxes = check_boxes([block.findNet(name) for name in changed], 1000, 60000)
    markers = check_drc(design, boxes, f"{reports}/7_eco_check_drc")
    boxes_file = f"{reports}/7_eco_check_drc.json"
    with open(boxes_file, "w") as output:
        json.dump(boxes, output)
    folder = f"{reports}/7_eco_check_drc_before"
    child("checker", base_path, boxes_file, folder)
    before = {tuple(marker) for name in os.listdir(folder)
              for marker in read_markers(f"{folder}/{name}")}
    classes = {marker_class(marker) for marker in before}
    caused = [marker for marker in markers if tuple(marker) not in before]
    unknown = [marker for marker in caused if marker_class(marker) not in classes]
    with open(f"{reports}/7_eco_check_drc.rpt", "w") as report:
        for marker in caused:
            report.write("\n".join(marker) + "\n")
    counts = {}
    for marker in caused:
        counts[marker_class(marker)] = counts.get(marker_class(marker), 0) + 1
    log(f"drc: {len(boxes)} boxes, {len(markers)} markers, {len(before)} in {base_path}, "
        f"new by class {sorted(counts.items())}")

    # RESULT
    # The stage's input is replaced only by a database that passed.
    summary = (f"{len(altered)} held nets altered, {len(unrouted)} unrouted, {len(opens)} open, "
               f"{len(caused)} new violations ({len(unknown)} of a class the input has none of), "
               f"placement legal {placed}, every net routed {routed}")
    if altered or unrouted or opens or unknown or not placed or not routed:
        log(f"FAIL: {summary}, {final_path} left as it was")
        return FAILED
    shutil.copyfile(checked_path, final_path)
    log(f"PASS: {summary}, {final_path} written")
    return 0


if __name__ == "__main__":
    try:
        stages = {"route": route, "check": check, "router": router, "checker": checker}
        status = stages[stage](*sys.argv[2:])
    except Exception as error:
        print(f"eco_route: {stage} could not run: {error}", flush=True)
        status = NOT_RUN
    sys.exit(status)
