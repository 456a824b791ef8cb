#!/usr/bin/env python3
import argparse
import re
import sys
import time
import traceback
from pathlib import Path

from scan_shift import (COMBINATIONAL_MODELS, SEQUENTIAL_MODEL, SRAM_MODEL, CheckError, edit_pin, fail,
                        read_netlist, run, simulation_text, write_netlist)

CLOCK_PERIOD_NS = {"clk": 0.9375, "pclk": 4.0}
PCLK_PHASE_NS = 0.3

# Both resets are held above the plan's least low times: rst_n 16 clk cycles
# and 12 ns, presetn 3 pclk cycles and 16 clk cycles (15 ns).
RESETS = {"rst_n": ("clk", 40), "presetn": ("pclk", 10)}
SETTLE_CYCLES = 64
WINDOW_CYCLES = 256

# The plan has the DAC lanes at zero from the sixth clk cycle after rst_n
# falls, and rst_n is low from time zero.
DAC_ZERO_CYCLE = 6

# Outputs held to 0 or 1, and to zero where marked, with the clock they are
# sampled on and the event that opens their window. The window closes
# WINDOW_CYCLES after the reads. scan_out is printed but not held, because in
# func mode it carries the last flop of each chain, which need not be reset.
# The scan shift simulation covers it with scan_en high.
CHECKS = {
    "txdfe_top": [
        ("dac_sample", "clk", "dac_zero", True),
        ("apb_pready", "pclk", "presetn", False),
        ("apb_pslverr", "pclk", "presetn", False),
        ("apb_prdata", "pclk", "presetn", False),
    ],
    "txdfe_tile": [
        ("lane_out", "clk", "rst_n", True),
        ("stream_error", "clk", "rst_n", True),
    ],
}
REPORTED = ("scan_out",)

# CONFIG, and STATUS, which brings every tile's stream error and both loaders'
# bits across the crossing.
READS = (0x0000, 0x0004)
APB_WAIT_LIMIT = 64

APB_READ_TASK = """  task automatic apb_read(input logic [15:0] address);
    integer waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited = waited + 1;
    end while (apb_pready !== 1'b1 && waited < {limit});
    $fdisplay(log, "read %h %0d %b %b", address, waited, apb_pslverr, apb_prdata);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask
"""


def delayed_sequential_model(work):
    # The kit's flops and latches get 10 ps from clock to output in a copy.
    # Without it a flop behind a deeper clock branch may take its neighbour's
    # new value in a zero-delay simulation.
    text = SEQUENTIAL_MODEL.read_text(errors="replace")
    text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
    if count == 0:
        fail(f"no flop outputs in {SEQUENTIAL_MODEL}")
    path = work / "sequential_delayed.v"
    path.write_text(text)
    return path


def read_case(path):
    ties = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "tie":
            ties.append(words[1:])
        elif words:
            fail(f"{path}: cannot read '{line}'")
    return ties


def testbench(module):
    ports = module.ports
    declarations = []
    connections = []
    for port, (direction, bounds) in sorted(ports.items()):
        width = "" if bounds is None else f"[{bounds[0]}:{bounds[1]}] "
        if direction == "output":
            declarations.append(f"  wire {width}{port};")
        elif port in RESETS:
            declarations.append(f"  logic {port} = 1'b0;")
        elif port.startswith("apb_"):
            declarations.append(f"  logic {width}{port} = '0;")
        elif port not in CLOCK_PERIOD_NS:
            connections.append(f"    .{port} ('0)")
            continue
        connections.append(f"    .{port} ({port})")

    samples = []
    for clock in CLOCK_PERIOD_NS:
        names = [name for name, domain, _, _ in CHECKS[module.name] if domain == clock]
        if clock == "clk":
            names += [name for name in REPORTED if name in ports]
        if names:
            lines = [f'    $fdisplay(log, "{clock} %0d {name} %b", {clock}_cycle, {name});' for name in names]
            samples.append(f"  always @(negedge {clock}) begin\n" + "\n".join(lines) + "\n  end\n")

    releases = []
    for port, (clock, cycles) in RESETS.items():
        if port in ports:
            releases.append(f"""      begin
        repeat ({cycles}) @(negedge {clock});
        {port} = 1'b1;
        $fdisplay(log, "event {port} %0d %0d", clk_cycle, pclk_cycle);
      end""")

    task = ""
    reads = ""
    if "apb_psel" in ports:
        task = APB_READ_TASK.format(limit=APB_WAIT_LIMIT)
        reads = "\n".join(f"    apb_read(16'h{address:04x});" for address in READS)

    return f"""`timescale 1ns/1fs
module x_check_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  integer clk_cycle = 0;
  integer pclk_cycle = 0;
  integer log;
{chr(10).join(declarations)}

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  always #{CLOCK_PERIOD_NS['clk'] / 2} clk = ~clk;

  initial begin
    #{PCLK_PHASE_NS};
    forever #{CLOCK_PERIOD_NS['pclk'] / 2} pclk = ~pclk;
  end

  always @(posedge clk) clk_cycle = clk_cycle + 1;
  always @(posedge pclk) pclk_cycle = pclk_cycle + 1;

{chr(10).join(samples)}
{task}
  initial begin
    log = $fopen("x_check.log", "w");
    fork
{chr(10).join(releases)}
    join
    repeat ({SETTLE_CYCLES}) @(negedge clk);
{reads}
    repeat ({WINDOW_CYCLES}) @(negedge clk);
    $fdisplay(log, "event end %0d %0d", clk_cycle, pclk_cycle);
    $fclose(log);
    $finish;
  end
endmodule
"""


def judge(level, log):
    samples = {}
    events = {}
    reads = []
    for line in log.read_text().splitlines():
        words = line.split()
        if words[0] in CLOCK_PERIOD_NS:
            samples.setdefault((words[0], words[2]), []).append((int(words[1]), words[3]))
        elif words[0] == "event":
            events[words[1]] = {"clk": int(words[2]), "pclk": int(words[3])}
        elif words[0] == "read":
            reads.append(words[1:])
    if "end" not in events:
        fail(f"{log} ends before the window closes")

    failed = False
    print(f"{'output':<14} {'clock':<5} {'window':>11} {'samples':>7} {'unknown':>7} {'nonzero':>7}  result")
    for name, clock, opening, zero in CHECKS[level]:
        start = DAC_ZERO_CYCLE if opening == "dac_zero" else events[opening][clock]
        end = events["end"][clock]
        history = samples.get((clock, name), [])
        window = [(cycle, bits) for cycle, bits in history if start <= cycle <= end]
        if not window:
            fail(f"no samples of {name} in {clock} cycles {start} to {end}")
        unknown = [(cycle, bits) for cycle, bits in window if re.search("[xzXZ]", bits)]
        nonzero = [(cycle, bits) for cycle, bits in window if zero and "1" in bits]
        verdict = "FAIL" if unknown or nonzero else "PASS"
        failed |= verdict == "FAIL"
        print(f"{name:<14} {clock:<5} {start:>5}-{end:<5} {len(window):>7} {len(unknown):>7} "
              f"{len(nonzero) if zero else '-':>7}  {verdict}")

        for kind, found, values in (("unknown", unknown, "xzXZ"), ("nonzero", nonzero, "1")):
            if found:
                cycle, bits = found[0]
                positions = [len(bits) - 1 - i for i, bit in enumerate(bits) if bit in values]
                print(f"  first {kind} in {clock} cycle {cycle}: {len(positions)} bits, "
                      f"for example {name}[{positions[-1]}]")
        unknown_cycles = [cycle for cycle, bits in history if re.search("[xzXZ]", bits)]
        if not unknown_cycles:
            print(f"  known in every {clock} cycle")
        elif unknown_cycles[-1] == history[-1][0]:
            print("  unknown at the end")
        else:
            print(f"  known from {clock} cycle {unknown_cycles[-1] + 1} on")

    for name in REPORTED:
        if ("clk", name) in samples:
            print(f"{name} at the end (not held): {samples[('clk', name)][-1][1]}")

    if level == "txdfe_top" and len(reads) != len(READS):
        fail(f"{len(reads)} of {len(READS)} reads in {log}")
    for address, waited, error, data in reads:
        stalled = int(waited) >= APB_WAIT_LIMIT
        outcome = "no apb_pready" if stalled else f"apb_pready after {waited} pclk cycles"
        print(f"read 0x{address}: {outcome}, apb_pslverr {error}, apb_prdata {data}")
        failed |= stalled or bool(re.search("[xzXZ]", error + data))
    return failed


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no output is unknown after reset")
    parser.add_argument("--level", choices=("txdfe_tile", "txdfe_top"), required=True)
    parser.add_argument("--tile", required=True, help="tile database (.odb) or netlist (.v)")
    parser.add_argument("--top", help="top database (.odb) or netlist (.v)")
    parser.add_argument("--case", help="bad case: pins of the level's netlist to tie")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    started = time.monotonic()
    level = arguments.level
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if level == "txdfe_top" and not arguments.top:
        fail("the top needs --top")
    ties = read_case(arguments.case) if arguments.case else []

    # NETLISTS
    sources = {"txdfe_tile": arguments.tile}
    if level == "txdfe_top":
        sources["txdfe_top"] = arguments.top
    files = {}
    for name, source in sources.items():
        text = simulation_text(write_netlist(source, work, name, arguments.timeout).read_text())
        if name == level:
            for instance, pin, value in ties:
                text = edit_pin(text, instance, pin, value)
                print(f"case: pin {pin} of {instance} tied to {value}")
        files[name] = work / f"{name}_sim.v"
        files[name].write_text(text)
    module = read_netlist(files[level])[level]
    for name, _, _, _ in CHECKS[level]:
        if name not in module.ports:
            fail(f"{level} has no output {name}")
    (work / "x_check_tb.sv").write_text(testbench(module))

    # SIMULATION
    models = COMBINATIONAL_MODELS + [delayed_sequential_model(work)]
    if level == "txdfe_top":
        models.append(SRAM_MODEL)
    compile_seconds = run(["iverilog", "-g2012", "-s", "x_check_tb", "-o", str(work / "x_check.vvp"),
                           str(work / "x_check_tb.sv"), *map(str, files.values()), *map(str, models)],
                          work / "iverilog.log", arguments.timeout)
    log = work / "x_check.log"
    log.unlink(missing_ok=True)
    run_seconds = run(["vvp", "-n", str(work / "x_check.vvp")], work / "vvp.log", arguments.timeout, cwd=work)
    if not log.is_file():
        fail(f"the simulation wrote no {log}")
    held = ", ".join(f"{port} low {cycles} {clock} cycles" for port, (clock, cycles) in RESETS.items()
                     if port in module.ports)
    print(f"{level}: {held}; compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")

    failed = judge(level, log)
    print(f"{level}: {'FAIL' if failed else 'PASS'}, {time.monotonic() - started:.0f} s in all")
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
