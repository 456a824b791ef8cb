# Borkum-TXDFE

Borkum-TXDFE is the Wi-Fi 7 transmit shaper for all 16 chains of an access-point chip. Each chain takes 640 MSps of
12-bit complex baseband from the modem, nulls punctured 20 MHz subchannels with a look-ahead complex notch, shifts it
with its own NCO, interpolates by 5 with a 30-tap filter fitted to the 320 MHz transmit mask, and hands the DAC
interface three 14-bit complex samples every cycle (3.2 GS/s per chain). It is built on ASAP7 at 1.0667 GHz
(937.5 ps) in two levels: `txdfe_tile`, hardened once and placed 16 times, and `txdfe_top` with the port register
strips, the APB slave, the NCO registers and two coefficient loaders with their SRAMs.

![Placed top level](runs/2026-12-20-top-place-1.png)

The design is not signed off. It has been taken through placement at both levels; clock trees, routing, GDS and the
full sign-off run are the next work.

## Targets and results

TABLE

## What is closed and what is open

STATUS

## Tools

The project needs these installed tools, used where they lie:

* `signoff` (1.6d), the project's sign-off command. Only its verdict SIGNOFF PASS counts as signed off.
* OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys with its slang front end.
* Verilator 5 for the testbench and the vector replay.
* Python 3 with NumPy for the reference model and the filter generator.

## Test command

```
make ci
```

`make ci` is what continuous integration runs (`.ci/run` installs the packages first). It runs the model's own
checks and the filter's mask check (and shows both failing on a bad input), replays the model's golden vectors on the
tile's RTL, runs `signoff run --only lock,design,bench` at both levels and coverage and mutants at the top, takes the
tile through global placement in its CI variant, holds it to the floorplan and scan targets, and runs
`signoff run --early` on the placed tile and on the top's synthesized netlist.

Other targets: `make tile` and `make top` (each level through placement, with its layout picture), `make tile-sizing`
(the notch section count), `make model-check`, `make tile-vectors`.

## Documents

* doc/plan.rst: the implementation plan, which is the specification with its formats, latency, floorplan, clocking
  and budgets.
* doc/interface.rst: ports, configuration bus, register map and the outcome of every case where requests meet.
* doc/design_review.rst: the review findings and what covers each.
* runs/: the table of runs (runs.csv), a record of each run that decided something, and layout pictures.
