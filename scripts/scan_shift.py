#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
COMBINATIONAL_MODELS = [CELL_DIR / name for name in (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)]
SEQUENTIAL_MODEL = CELL_DIR / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SRAM_MODEL = PROJECT / "sim/fakeram_256x64.v"

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SYNC_FIRST_STAGE = re.compile(r"sync[./]stage1")
SHIFT_HALF_PERIOD_NS = 2.5


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log, timeout, cwd=None):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # The compilers start their own children, so the whole group goes.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            fail(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        fail(f"{Path(command[0]).name} exited with {status}, see {log}\n" + "\n".join(tail))
    return time.monotonic() - started


# NETLISTS

def write_netlist(source, work, stem, timeout):
    source = Path(source)
    if not source.is_file():
        fail(f"no file {source}")
    if source.suffix == ".v":
        return source
    if source.suffix != ".odb":
        fail(f"{source} is neither a database (.odb) nor a netlist (.v)")
    netlist = work / f"{stem}.v"
    script = work / f"{stem}_write.tcl"
    script.write_text(f"read_db {{{source.resolve()}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_splash", "-exit", str(script)], work / f"{stem}_write.log", timeout)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"openroad wrote no netlist from {source}")
    return netlist


def simulation_text(text):
    # The kit has Verilog models for RVT only, so every Vt takes the RVT model
    # of the same function. Cells without pins (taps, fillers, decaps) are
    # dropped.
    text = re.sub(r"^(\s*\w+?)_ASAP7_75t_(?:SL|L)(?=\s)", r"\1_ASAP7_75t_R", text, flags=re.M)
    return re.sub(r"^\s*\w+_ASAP7_75t_R\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][0-9a-fA-F_]+|\d+|\S")
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\") and PLAIN_NAME.match(token[1:]):
            token = token[1:]
        yield token


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        direction, bounds = self.ports[name]
        if bounds is None:
            return [name]
        return [f"{name}[{index}]" for index in bit_range(*bounds)]

    def ref(self, tokens, i):
        token = tokens[i]
        if token == "{":
            bits = []
            i += 1
            while tokens[i] != "}":
                if tokens[i] == ",":
                    i += 1
                    continue
                part, i = self.ref(tokens, i)
                bits += part
            return bits, i + 1
        constant = re.match(r"(\d+)'([bBdDhHoO])([0-9a-fA-F_]+)$", token)
        if constant:
            width = int(constant.group(1))
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", ""), base)
            return [f"1'b{(value >> k) & 1}" for k in reversed(range(width))], i + 1
        i += 1
        if i < len(tokens) and tokens[i] == "[":
            msb = int(tokens[i + 1])
            if tokens[i + 2] == ":":
                lsb = int(tokens[i + 3])
                i += 5
            else:
                lsb = msb
                i += 3
            return [f"{token}[{k}]" for k in bit_range(msb, lsb)], i
        if token in self.vectors:
            return [f"{token}[{k}]" for k in bit_range(*self.vectors[token])], i
        return [token], i


def read_netlist(path):
    statements = []
    current = []
    for token in tokens_of(Path(path).read_text()):
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            statements.append(["endmodule"])
            current = []
        else:
            current.append(token)

    modules = {}
    module = None
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
        elif keyword == "endmodule":
            modules[module.name] = module
            module = None
        elif module is None:
            fail(f"{path}: text outside a module: {' '.join(statement[:6])}")
        elif keyword in ("input", "output", "inout", "wire"):
            i = 1
            bounds = None
            if statement[1] == "[":
                bounds = (int(statement[2]), int(statement[4]))
                i = 6
            for name in statement[i:]:
                if name == ",":
                    continue
                if bounds is not None:
                    module.vectors[name] = bounds
                if keyword != "wire":
                    module.ports[name] = (keyword, bounds)
        elif keyword == "assign":
            equals = statement.index("=")
            left, _ = module.ref(statement[1:equals], 0)
            right, _ = module.ref(statement[equals + 1:], 0)
            if len(left) != len(right):
                fail(f"{path}: assign of unequal widths in {module.name}")
            module.assigns += zip(left, right)
        else:
            i = 1
            if statement[i] == "#":
                depth = 0
                i += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(statement[i], 0)
                    i += 1
                    if depth == 0:
                        break
            name = statement[i].lstrip("\\")
            if statement[i + 1] != "(":
                fail(f"{path}: cannot read instance {name} in {module.name}")
            pins = {}
            i += 2
            while statement[i] != ")":
                if statement[i] == ",":
                    i += 1
                    continue
                if statement[i] != "." or statement[i + 2] != "(":
                    fail(f"{path}: cannot read the pins of {name} in {module.name}")
                pin = statement[i + 1]
                i += 3
                bits = []
                if statement[i] != ")":
                    bits, i = module.ref(statement, i)
                i += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                for k, bit in enumerate(bits if len(bits) > 1 else []):
                    pins[f"{pin}[{len(bits) - 1 - k}]"] = bit
            module.instances[name] = (keyword, pins)
    if not modules:
        fail(f"{path}: no module")
    return modules


def model_directions(paths):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*"
                             r"([\w\s,]+?)(?=;|\)|\binput\b|\boutput\b|\binout\b)")
    for path in paths:
        if not Path(path).is_file():
            fail(f"no cell model {path}")
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text(errors="replace"))
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = directions.setdefault(match.group(1), {})
            for found in declaration.finditer(match.group(2)):
                for name in found.group(2).split(","):
                    if name.strip():
                        pins[name.strip()] = found.group(1)
    return directions


class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if self.find(left) != self.find(right):
                self.parent[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            cell_pins = directions.get(cell)
            if cell_pins is None:
                fail(f"{module.name}: no model for cell {cell} of {name}")
            self.pins[name] = {}
            for pin, net in pins.items():
                net = self.find(net)
                self.pins[name][pin] = net
                direction = cell_pins.get(pin.split("[")[0])
                if direction is None:
                    fail(f"{module.name}: {cell} has no pin {pin} ({name})")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.input_port = {}
        self.output_ports = defaultdict(list)
        for port, (direction, _) in module.ports.items():
            for bit in module.port_bits(port):
                if direction == "input":
                    self.input_port[self.find(bit)] = bit
                else:
                    self.output_ports[self.find(bit)].append(bit)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pins[instance].get(pin)

    def port_net(self, bit):
        return self.find(bit)


# CHAIN TRACING

class Segment:
    def __init__(self, start, end, length, parity, elements, clocks):
        self.start = start
        self.end = end
        self.length = length
        self.parity = parity
        self.elements = elements
        self.clocks = clocks


def scan_inputs(module):
    if "scan_in" not in module.ports:
        return []
    return module.port_bits("scan_in")[::-1]


def clock_root(netlist, instance, pin):
    net = netlist.net(instance, pin)
    for _ in range(64):
        if net is None:
            return None
        if net in netlist.input_port:
            return netlist.input_port[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        cell = netlist.cell(driver[0])
        if CLOCK_GATE.match(cell):
            net = netlist.net(driver[0], "CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.net(driver[0], "A")
        else:
            return None
    return None


def follow(netlist, blocks, net, parity, depth=0):
    # Scan inputs behind buffers and inverters
    if net is None or depth > 64:
        return []
    reached = []
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cell(instance)
        if SCAN_FLOP.match(cell) and pin == "SI":
            reached.append(("flop", instance, pin, parity))
        elif cell in blocks and pin.startswith("scan_in["):
            reached.append(("block", instance, pin, parity))
        elif BUFFER.match(cell) and pin == "A":
            reached += follow(netlist, blocks, netlist.net(instance, "Y"), parity, depth + 1)
        elif INVERTER.match(cell) and pin == "A":
            reached += follow(netlist, blocks, netlist.net(instance, "Y"), parity ^ 1, depth + 1)
    for port in netlist.output_ports.get(net, []):
        if port.startswith("scan_out["):
            reached.append(("port", None, port, parity))
    return reached


def walk(netlist, blocks, start):
    net = netlist.port_net(start)
    if net not in netlist.input_port:
        fail(f"{netlist.module.name}: {start} is not an input port")
    length = 0
    parity = 0
    elements = []
    clocks = set()
    visited = set()
    last = start
    while True:
        reached = follow(netlist, blocks, net, parity)
        if len(reached) != 1:
            what = "reaches no scan input" if not reached else \
                "forks to " + ", ".join(f"{item[1] or item[2]}" for item in reached[:4])
            fail(f"{netlist.module.name}: chain from {start} {what} after {last}")
        kind, instance, pin, parity = reached[0]
        if kind == "port":
            return Segment(start, pin, length, parity, elements, clocks)
        if (instance, pin) in visited:
            fail(f"{netlist.module.name}: chain from {start} loops at {instance}")
        visited.add((instance, pin))
        if kind == "flop":
            length += 1
            parity ^= 1
            elements.append(instance)
            clocks.add(clock_root(netlist, instance, "CLK"))
            net = netlist.net(instance, "QN")
        else:
            segment = blocks[netlist.cell(instance)][pin]
            length += segment.length
            parity ^= segment.parity
            elements.append((instance, pin, segment.end))
            clocks |= {clock_root(netlist, instance, clock) for clock in segment.clocks}
            net = netlist.net(instance, segment.end)
        last = instance


def trace(netlist, blocks):
    # Every scan flop and every block chain must be on exactly one chain, and
    # chain k must end at scan_out[k].
    module = netlist.module
    segments = {}
    faults = []
    for start in scan_inputs(module):
        try:
            segment = walk(netlist, blocks, start)
        except CheckError as error:
            faults.append(str(error))
            continue
        if segment.end != start.replace("scan_in", "scan_out"):
            faults.append(f"{module.name}: chain from {start} ends at {segment.end}")
        segments[start] = segment

    on_chain = defaultdict(int)
    for segment in segments.values():
        for element in segment.elements:
            on_chain[element if isinstance(element, str) else element[:2]] += 1
    expected = set()
    for name, (cell, _) in module.instances.items():
        if SCAN_FLOP.match(cell):
            expected.add(name)
        elif cell in blocks:
            expected |= {(name, pin) for pin in blocks[cell]}
    missing = sorted(str(element) for element in expected if on_chain[element] == 0)
    if missing:
        faults.append(f"{module.name}: {len(missing)} scan elements on no chain, for example {missing[0]}")
    repeated = sorted(str(element) for element, count in on_chain.items() if count > 1)
    if repeated:
        faults.append(f"{module.name}: {len(repeated)} scan elements on more than one chain, "
                      f"for example {repeated[0]}")
    for start, segment in segments.items():
        if len(segment.clocks) != 1 or None in segment.clocks:
            faults.append(f"{module.name}: chain from {start} has clocks {sorted(map(str, segment.clocks))}")
        if segment.elements and isinstance(segment.elements[-1], str) and \
                SYNC_FIRST_STAGE.search(segment.elements[-1]):
            faults.append(f"{module.name}: chain from {start} ends on synchroniser stage {segment.elements[-1]}")
    return segments, faults


def non_scan_flops(modules, sequential_cells):
    found = []
    for module in modules.values():
        for name, (cell, _) in module.instances.items():
            if cell in sequential_cells and not SCAN_FLOP.match(cell) and not CLOCK_GATE.match(cell):
                found.append(f"{module.name}/{name} ({cell})")
    return found


def tile_order_faults(segments):
    # Chain t passes tile t, entering it at scan_in[0] and leaving at its last
    # scan_out, its own chains joined in a row.
    faults = []
    for start, segment in segments.items():
        chain = int(re.search(r"\[(\d+)\]", start).group(1))
        tiles = [element for element in segment.elements if not isinstance(element, str)]
        names = sorted({element[0] for element in tiles})
        if len(names) > 1:
            faults.append(f"chain {chain} passes {len(names)} blocks: {', '.join(names)}")
            continue
        if not names:
            continue
        index = re.search(r"g_chain\[(\d+)\]", names[0])
        if index is None or int(index.group(1)) != chain:
            faults.append(f"chain {chain} passes {names[0]}")
        pins = [element[1] for element in tiles]
        if pins != sorted(pins, key=lambda pin: int(re.search(r"\[(\d+)\]", pin).group(1))):
            faults.append(f"chain {chain} enters {names[0]} in the order {', '.join(pins)}")
        positions = [segment.elements.index(element) for element in tiles]
        if positions != list(range(positions[0], positions[0] + len(positions))):
            faults.append(f"chain {chain} leaves {names[0]} between its chains")
    return faults


def stitch_report_faults(path, segments):
    # Flops, and each block as one element
    counts = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain\s+(\d+):\s+(\d+) elements", line)
        if match:
            counts[int(match.group(1))] = int(match.group(2))
    if not counts:
        fail(f"{path}: no chain lines")
    faults = []
    for start, segment in segments.items():
        chain = int(re.search(r"\[(\d+)\]", start).group(1))
        elements = sum(1 for element in segment.elements if isinstance(element, str))
        elements += len({element[0] for element in segment.elements if not isinstance(element, str)})
        if counts.get(chain) != elements:
            faults.append(f"chain {chain}: {elements} elements in the netlist, {counts.get(chain)} in {path}")
    if len(counts) != len(segments):
        faults.append(f"{len(segments)} chains in the netlist, {len(counts)} in {path}")
    return faults


# FAULT CASES

def read_case(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, value = line.partition(" ")
            settings[key] = value.strip()
    for key in ("fault", "chain", "position"):
        if key not in settings:
            fail(f"{path}: no '{key}' line")
    return settings


def edit_pin(text, instance, pin, net):
    escaped = re.escape(instance)
    pattern = re.compile(r"(^\s*\w+\s+\\?" + escaped + r"\s*\((?:[^;])*?\." + pin + r"\()([^()]*)(\))",
                         flags=re.M)
    edited, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        fail(f"cannot edit pin {pin} of {instance}")
    return edited


def net_name(net):
    return net + " " if net.startswith("\\") else net


def apply_case(text, case, segments, netlist):
    # 'loop' ties a flop's scan input to its own output, which drops it from
    # the chain. 'scan_enable' ties a flop's scan enable low, so that it loads
    # functional data during shift.
    chain = int(case["chain"])
    position = int(case["position"])
    start = f"scan_in[{chain}]"
    flops = [element for element in segments[start].elements if isinstance(element, str)]
    if not 0 <= position < len(flops):
        fail(f"chain {chain} has {len(flops)} flops, no position {position}")
    flop = flops[position]
    if case["fault"] == "loop":
        text = edit_pin(text, flop, "SI", net_name(netlist.net(flop, "QN")))
    elif case["fault"] == "scan_enable":
        text = edit_pin(text, flop, "SE", "1'b0")
    else:
        fail(f"unknown fault {case['fault']}")
    print(f"fault: {case['fault']} at {flop}, chain {chain}, flop {position}")
    return text


# SIMULATION

def sequential_models(cells, sequential_cells):
    # Flops load on a non-blocking assignment, so that a flop behind a deeper
    # clock branch or a clock gate still takes its neighbour's old value in a
    # zero-delay simulation.
    lines = []
    for cell in sorted(cells & sequential_cells):
        if SCAN_FLOP.match(cell):
            lines += [f"module {cell} (QN, D, SE, SI, CLK);",
                      "  output reg QN;",
                      "  input D, SE, SI, CLK;",
                      "  always @(posedge CLK) QN <= ~(SE ? SI : D);",
                      "endmodule"]
        elif CLOCK_GATE.match(cell):
            lines += [f"module {cell} (GCLK, ENA, SE, CLK);",
                      "  output GCLK;",
                      "  input ENA, SE, CLK;",
                      "  reg enable;",
                      "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;",
                      "  assign GCLK = CLK & enable;",
                      "endmodule"]
        else:
            fail(f"no shift model for {cell}")
    return "\n".join(lines) + "\n"


def testbench(module, chains, cycles):
    connections = []
    for port, (direction, bounds) in sorted(module.ports.items()):
        if direction == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in ("clk", "pclk"):
            value = "shift_clock"
        elif port in ("scan_en", "scan_mode", "rst_n", "presetn"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    return f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic shift_clock = 1'b0;
  logic [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  always #{SHIFT_HALF_PERIOD_NS} shift_clock = ~shift_clock;

  initial begin
    $readmemh("pattern.hex", pattern);
    log = $fopen("scan_out.hex", "w");
    for (cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge shift_clock);
      $fdisplay(log, "%h", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(log);
    $finish;
  end
endmodule
"""


def compare(segments, pattern, observed):
    # Bit t of scan_out[k] must equal bit t - L of scan_in[k], inverted on a
    # chain of odd parity. A failing chain also gets its closest delay.
    results = []
    cycles = len(pattern)
    for start, segment in sorted(segments.items(), key=lambda item: int(item[0][8:-1])):
        chain = int(start[8:-1])
        length = segment.length
        sent = [(word >> chain) & 1 for word in pattern]
        seen = [(word >> chain) & 1 for word in observed]
        errors = sum(1 for t in range(length, cycles) if seen[t] != sent[t - length] ^ segment.parity)
        best = None
        if errors:
            for delay in range(max(0, length - 16), min(cycles - 1, length + 17)):
                for inversion in (0, 1):
                    count = sum(1 for t in range(delay, cycles) if seen[t] != sent[t - delay] ^ inversion)
                    if best is None or count < best[0]:
                        best = (count, delay, inversion)
        results.append((chain, length, segment.parity, cycles - length, errors, best))
    return results


def simulate(level, files, module, segments, work, seed, timeout):
    chains = len(segments)
    longest = max(segment.length for segment in segments.values())
    cycles = 2 * longest + 64
    generator = random.Random(seed)
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:x}\n" for word in pattern))
    (work / "scan_shift_tb.sv").write_text(testbench(module, chains, cycles))

    build_seconds = run(["verilator", "--binary", "-j", "3", "--top-module", "scan_shift_tb",
                         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                         "--x-assign", "unique", "--x-initial", "unique",
                         "-Mdir", str(work / "obj"), "-o", "scan_shift_sim",
                         str(work / "scan_shift_tb.sv"), *map(str, files)],
                        work / "verilator.log", timeout)
    output = work / "scan_out.hex"
    output.unlink(missing_ok=True)
    run_seconds = run([str(work / "obj/scan_shift_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                      work / "simulation.log", timeout, cwd=work)
    if not output.is_file():
        fail(f"the simulation wrote no {output}")
    lines = output.read_text().split()
    if len(lines) != cycles:
        fail(f"{output} has {len(lines)} cycles, {cycles} expected")
    try:
        observed = [int(line, 16) for line in lines]
    except ValueError:
        fail(f"{output} holds a value that is not 0 or 1")
    print(f"{level}: {chains} chains, {cycles} shift cycles, build {build_seconds:.0f} s, "
          f"simulation {run_seconds:.0f} s")
    return compare(segments, pattern, observed)


# MAIN

def analyse(texts, work, directions):
    # The tile first, so that the top can enter its chains
    modules = {}
    for level, text in texts.items():
        path = work / f"{level}_sim.v"
        path.write_text(text)
        modules.update(read_netlist(path))
        if level not in modules:
            fail(f"no module {level} in {path}")
    directions = dict(directions)
    for module in modules.values():
        directions[module.name] = {port: direction for port, (direction, _) in module.ports.items()}
    netlists = {}
    segments = {}
    faults = []
    for level in ("txdfe_tile", "txdfe_top"):
        if level in texts:
            netlists[level] = Connectivity(modules[level], directions)
            segments[level], found = trace(netlists[level], dict(segments))
            faults += found
    return modules, netlists, segments, faults


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level")
    parser.add_argument("--level", choices=("txdfe_tile", "txdfe_top"), required=True)
    parser.add_argument("--tile", required=True, help="tile database (.odb) or netlist (.v)")
    parser.add_argument("--top", help="top database (.odb) or netlist (.v)")
    parser.add_argument("--stitch-report", help="the level's scan_chains.txt, whose counts must match")
    parser.add_argument("--case", help="fault to apply to the level's netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.monotonic()
    level = arguments.level
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if level == "txdfe_top" and not arguments.top:
        fail("the top needs --top")

    # NETLISTS
    sources = {"txdfe_tile": arguments.tile}
    if level == "txdfe_top":
        sources["txdfe_top"] = arguments.top
    texts = {name: simulation_text(write_netlist(source, work, name, arguments.timeout).read_text())
             for name, source in sources.items()}
    sequential_cells = set(model_directions([SEQUENTIAL_MODEL]))
    directions = model_directions(COMBINATIONAL_MODELS + [SEQUENTIAL_MODEL, SRAM_MODEL])
    modules, netlists, segments, faults = analyse(texts, work, directions)

    if arguments.case:
        case = read_case(arguments.case)
        target = case.get("level", level)
        if faults:
            fail("the netlist fails before the fault is applied:\n  " + "\n  ".join(faults))
        texts[target] = apply_case(texts[target], case, segments[target], netlists[target])
        modules, netlists, segments, faults = analyse(texts, work, directions)

    # STRUCTURE
    chains = segments[level]
    faults += non_scan_flops(modules, sequential_cells)
    if level == "txdfe_top":
        faults += tile_order_faults(chains)
    if arguments.stitch_report:
        if not Path(arguments.stitch_report).is_file():
            fail(f"no stitch report {arguments.stitch_report}")
        faults += stitch_report_faults(arguments.stitch_report, chains)

    flops = {name: sum(1 for cell, _ in modules[name].instances.values() if SCAN_FLOP.match(cell)) for name in texts}
    total = flops[level]
    if level == "txdfe_top":
        tiles = sum(1 for cell, _ in modules[level].instances.values() if cell == "txdfe_tile")
        total += tiles * flops["txdfe_tile"]
        print(f"{level}: {flops[level]} scan flops of its own and {tiles} tiles of {flops['txdfe_tile']}, "
              f"{total} in all")
    else:
        print(f"{level}: {total} scan flops")
    with open(work / "chains.txt", "w") as listing:
        for start, segment in chains.items():
            listing.write(f"{start} to {segment.end}: {segment.length} flops\n")
            for element in segment.elements:
                if isinstance(element, str):
                    listing.write(f"  {element}\n")
                else:
                    inner = segments["txdfe_tile"][element[1]].length
                    listing.write(f"  {element[0]} {element[1]} to {element[2]}, {inner} flops\n")

    chained = sum(segment.length for segment in chains.values())
    if chained != total:
        faults.append(f"the chains hold {chained} flops, the netlist has {total}")
    if faults:
        print("structure: FAIL")
        for fault in faults:
            print(f"  {fault}")
        print("shift: not simulated, because the chains as traced are wrong")
        return 1
    print(f"structure: PASS, {len(chains)} chains hold all {total} scan flops once")

    # SHIFT
    files = [work / "txdfe_tile_sim.v"]
    if level == "txdfe_top":
        files = [work / "txdfe_top_sim.v"] + files + [SRAM_MODEL]
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    (work / "sequential_models.v").write_text(sequential_models(used, sequential_cells))
    files += COMBINATIONAL_MODELS + [work / "sequential_models.v"]
    results = simulate(level, files, modules[level], chains, work, arguments.seed, arguments.timeout)

    print(f"{'chain':>5} {'clock':>5} {'length':>6} {'inverts':>7} {'bits':>6} {'errors':>6}  result")
    failed = 0
    for chain, length, parity, checked, errors, best in results:
        clock = next(iter(chains[f"scan_in[{chain}]"].clocks))
        verdict = "PASS" if errors == 0 and checked > length else "FAIL"
        note = ""
        if best is not None:
            note = f"  (closest: delay {best[1]}, {'inverted' if best[2] else 'not inverted'}, {best[0]} errors)"
        print(f"{chain:>5} {clock:>5} {length:>6} {'yes' if parity else 'no':>7} {checked:>6} {errors:>6}  "
              f"{verdict}{note}")
        failed += verdict == "FAIL"
    print(f"{level}: {len(results) - failed} of {len(results)} chains pass, {time.monotonic() - started:.0f} s in all")
    return 1 if failed else 0


# Exit 1 is a failed check and 2 a check that could not run, so that a
# test of a bad case can tell the two apart.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL, not checked: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
