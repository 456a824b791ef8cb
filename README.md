# Borkum-TXDFE

Borkum-TXDFE is the Wi-Fi 7 transmit shaper for all 16 chains of an access-point chip. Each chain takes 640 MSps of
12-bit complex baseband from the modem, nulls punctured 20 MHz subchannels with a look-ahead complex notch, shifts it
with its own NCO, interpolates by 5 with a 30-tap filter fitted to the 320 MHz transmit mask, and hands the DAC
interface three 14-bit complex samples every cycle (3.2 GS/s per chain). It is built on ASAP7 at 1.0667 GHz
(937.5 ps) in two levels: `txdfe_tile`, hardened once and placed 16 times, and `txdfe_top` with the port register
strips, the APB slave, the NCO registers and two coefficient loaders with their SRAMs.

![Placed top level, run top-place-3](runs/2026-12-20-top-place-3.png)

The design is not signed off. It has been taken through placement at both levels; clock trees, routing, GDS and the
full sign-off run are the next work.

## Targets and results

Figures name the run in runs/ that made them and the commit of its RTL. Timing at placement is with ideal clocks,
placement parasitics, scan flops, clock gates, 5% OCV and 28 ps of setup uncertainty, at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold.

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| clock, setup at SS | 937.5 ps, WNS >= 0 | tile +54.7 ps, TNS 0 (placed) | tile-place-2, 902b6d1 |
| | | top -40.9 ps, TNS -55 ps (placed; two DAC port paths) | top-place-3, cf0e346 |
| hold at SS and FF | >= 0 | tile +1.0 ps at FF; top +0.5 ps at FF, +16.8 ps at SS (placed, before any tree) | tile-place-2, top-place-3 |
| output rate per chain | 3,200 MS/s | 3,200.0 MS/s | bench `workload`, cf0e346 |
| latency, strobe to DAC | <= 24 cycles, equal on all chains | 17 cycles at most, spread 0 (14 to 17 by strobe phase) | bench `workload`, `patterns`, cf0e346 |
| Vt mix, each level | SLVT <= 28%, RVT >= 30% | tile 18.8% SLVT, 75.6% RVT; top 8.4% SLVT, 62.2% RVT (placed) | tile-place-2, top-place-3 |
| insertion delay and skew | <= 590 ps, <= 100 ps over both levels | not built yet | |
| static IR drop | <= 3% (1.0% tile, 2.0% top) | not analysed yet | |
| tile size | about 28,000 cells | 39,057 cells, 5,134 um2 (one notch section) | notch-sizing, bd01104 |
| top's own logic | about 13,000 cells | 11,792 cells and 2 SRAMs | top-place-3, cf0e346 |
| outline | about 4:1, tiles in two rows of eight | 936.8 x 232.2 um, 99.09 um tiles | tile-place-2, top-place-3 |

Function figures come from `signoff run signoff/txdfe_top.toml --only lock,design,bench` at cf0e346 (all ten bench runs
pass). Coverage at dde2981: 100% of lines and 98.6% of branches. Mutants at dde2981: 30 of 30 and 20 of 20 caught.

## What is closed and what is open

Closed:

* The specification with formats, rounding points, latency, stream rules, packet lead and budgets (doc/plan.rst), the
  interface (doc/interface.rst) and the review table (doc/design_review.rst).
* The interpolator's taps, fitted to the IEEE Std 802.11be 320 MHz mask with 6.7 dB of margin, and the bit-accurate
  reference model with its own checks and golden vectors, which the tile's RTL matches on every lane digit.
* The RTL of both levels at full size, one notch section (the count nearer 28,000 cells per tile).
* The testbench, written from the specification: ten runs, every DAC sample of all 16 chains checked.
* Constraints by mode and level, and the flow through placement at both levels within 47 ps of the period.
* Rebuilds that follow the content of the flow's inputs: a restored build folder is kept in a fresh checkout when
  every output was built from the inputs as they stand (flow/scripts/stage_stamps.py).

Open:

* Clock trees, routing, GDS, the tile views from a routed tile and the full `signoff run` at both levels. A trial on
  an earlier tile (run tile-route-trial, not a run of record) routed with no overflow and no DRC marker, but its stock
  clock tree reached 441 ps of insertion against the tile's budget of 230 ps.
* The top's two DAC port paths at -40.9 ps: the port strips have no placement region yet, so the placer puts the DAC
  registers away from their pins. The APB slave, NCO registers and loaders also sit in the middle channel rather than in
  the west and east ends.
* No item is in signoff/pending or tb/pending yet, because no full sign-off run has been made; the misses above are
  listed here until it is.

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

On a clean clone with an empty HOME, `.ci/run` passed in 22 minutes 59 seconds at commit 76f809d (8 cores for the
flow and 6 for signoff, side by side).

Other targets: `make tile` and `make top` (each level through placement, with its layout picture), `make tile-sizing`
(the notch section count), `make model-check`, `make tile-vectors`.

## Documents

* doc/plan.rst: the implementation plan, which is the specification with its formats, latency, floorplan, clocking
  and budgets.
* doc/interface.rst: ports, configuration bus, register map and the outcome of every case where requests meet.
* doc/design_review.rst: the review findings and what covers each.
* runs/: the table of runs (runs.csv), a record of each run that decided something, and layout pictures.
