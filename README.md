# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. It takes one 802.11 compressed beamforming report (an 8x2 steering
matrix on 64 grouped tones of an 80 MHz segment) from the MAC, rebuilds the
matrices, aligns their phase from tone to tone, and interpolates them to all
1,024 tones through a 32-tap delay profile. Four slots of profiles are kept and
replayed to the precoder on request. The block is flat on ASAP7 with twelve SRAM
macros and runs at 1.12 GHz.

![Placed design](doc/images/placed.png)

## Targets

Figures come from commit 4e4ceb9 (the RTL of record), built by `make ci` and
recorded in `runs/` (run 004). The design has not been routed yet, so it is
not signed off: no whole `signoff run` has been made.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 48,000 (ceiling 96,000) | 48,593 synthesized | run 004 |
| Butterfly units | 2 to 6, nearest 48,000 cells | 2 | bench `FIGURE butterfly_units` |
| Cycles per segment, scaled to 4 units | at most 16,000 | 12,071 (24,142 at 2 units) | bench run `test=workload` |
| Front end, cycles per report | at most 8,000 | 7,687 to 7,716 | front-end unit bench |
| Error vector against double precision | none set | -42.7 to -52.4 dB | `python3 model/bfr_double.py` |
| Setup at SS, 892.857 ps, OCV and 27 ps uncertainty | WNS >= 0 | +4.8 ps placed, +15.4 ps after a clock-tree trial | runs 004 |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +10.45 ps at FF after the clock-tree trial | run 004 |
| Utilization, routed | 53% | 47.9% placed (routed not measured) | floorplan check, run 004 |
| Keep-out, pin edges, macro orientation, layers | as planned | pass | floorplan check, run 004 |
| SLVT share of instances | at most 28% | 5.8% placed | `checks/slvt_share.py`, run 004 |
| Static IR drop per rail | at most 3% | not measured (no routed design) | |
| RC correlation, stage margins after routing | see the specification | not measured | |
| Stage margin, synthesis to placement | 120 ps | 145 ps lost (worst of 500) | run 004 |
| Stage margin, placement to clock tree | 60 ps | 44 ps lost | run 004 |
| Bench on the RTL | every run passes | 11 of 11 | `signoff run --only bench` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants` |
| Equivalence, placed netlist to RTL | proved | equivalent | `make equivalence` |

## Status

Closed: the specification and interface, the reference model, the whole RTL at
full size, the top-level testbench, constraints by mode, and the flow through
placement on the designed floorplan within the period at SS.

Open:

- Scan stitching, clock tree, routing, GDS and the whole sign-off run in both
  modes.
- The own checks that sign-off does not make: scan shift simulation, four-state
  simulation, RC fit, correlation, routed utilization.
- RTL freeze and the outline fixed from the first full pass.
- Two mutants survive, and neither can be seen at the ports: a profile bank's
  chip enable stuck at one (power only), and the word index of a corner-turn
  read lane that is unused at two units.
- At two units three of the corner-turn's four read lanes are unused logic; 32
  of their registers are removed at the floorplan. Sizing the lanes by
  `BFLY_UNITS` is open.
- The loss from synthesis to placement exceeds the synthesis margin.

## Documents

- `doc/plan.rst`: the specification (arithmetic, units, schedule, memories,
  clocks, size).
- `doc/interface.rst`: ports, registers, report and output formats, job order
  and resets.
- `doc/integration.rst`: what the SoC top must provide.
- `doc/design_review.rst`: the review table.
- `doc/model.rst`, `doc/verification.rst`, `doc/resets.rst`: the reference
  model, the test plan and the reset derivations.
- `runs/`: the table of runs and a record of each run that decided something.

## Tools

The project needs the sign-off command `signoff`, which judges the design
(only its SIGNOFF PASS is a sign-off), together with the team's synthesis,
place-and-route, simulation and equivalence tools, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator and Python 3 with NumPy. `tools/` holds everything
that is specific to the team's tools and says which tool runs each step.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the bench and the mutants through `signoff run --only
lock,design,bench,mutants`, the reference model's self-tests, synthesis,
floorplan, scan replacement and placement with their checks, the equivalence
check of the placed netlist against the RTL, and `signoff run --early` on the
placed DEF.
