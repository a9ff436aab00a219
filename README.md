# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. It takes one 802.11 compressed beamforming report (an 8x2 steering
matrix on 64 grouped tones of an 80 MHz segment) from the MAC, rebuilds the
matrices, aligns their phase from tone to tone, and interpolates them to all
1,024 tones through a 32-tap delay profile. Four slots of profiles are kept and
replayed to the precoder on request. The block is flat on ASAP7 with twelve SRAM
macros and runs at 1.12 GHz.

![Routed design](doc/images/final.png)

## Targets

The RTL is frozen at commit 1c9592d. Figures come from the routed design of
record (run 008, pass 3, built from that RTL) and its whole sign-off run
(run 009), unless a row names another run. Sign-off gave SIGNOFF PASS in both
modes at every corner, and again in `make signoff` from a clean checkout of
commit 86e27e9 (run 010, the same figures). Three targets that the project's own scripts measure
are still missed (see Status), so the release is not yet complete.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 48,000 (ceiling 96,000) | 48,284 synthesized, 54,303 routed | run 008 |
| Butterfly units | 2 to 6, nearest 48,000 cells | 2 | bench `FIGURE butterfly_units` |
| Cycles per segment, scaled to 4 units | at most 16,000 | 12,071 (24,142 at 2 units) | bench run `test=workload` |
| Front end, cycles per report | at most 8,000 | 7,687 to 7,716 | front-end unit bench |
| Setup at SS with OCV and 27 ps uncertainty | WNS >= 0 | +31.4 ps (func), +551.7 ps (shift), TNS 0 | run 009 |
| Hold at SS and FF, 8 ps uncertainty | >= 0 | +29.2 ps SS, +9.1 ps FF | run 009 |
| Port budgets (700, 360, 890 ps) and clocks | as specified | pass; skew 16.8 ps, worst clock slew 34.7 ps | run 009 |
| SLVT share of instances | at most 28% | 5.8% placed | `checks/slvt_share.py`, run 004 |
| Static IR drop per rail | at most 3% | 2.40% | run 009 |
| Outline, utilization (routed) | 3:2, 53% | 216.00 x 143.64 um, 52.2% | `make utilization`, run 008 |
| Keep-out, pin edges, macro orientation, layers | as planned | pass | floorplan check |
| DRC, LVS, routing | clean | 0 router markers, DRC and LVS pass | run 009 |
| Scan chains | every flip-flop, per domain | 8 chains, 13,170 flip-flops, shift simulation passes | `make scan-shift` |
| Four-state simulation | no unknown control output after reset | pass | `make four-state` |
| Wire capacitance against extraction | within 10% on 95% of nets over 20 um | 51.3% | `make correlation`, run 010 |
| Worst 500 endpoint slacks against extraction | within 30 ps | 499 of 500 (one at +46.9 ps) | `make correlation`, run 010 |
| Stage losses, synthesis, placement, clock tree, global route | 120, 60, 35, 30 ps | 127.3, 40.4, 45.0, 11.2 ps | run 009 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 11 of 11 runs, 99.8% of lines and 99.6% of branches, 29 of 30 and 20 of 20 | sign-off run 009 |
| Error vector against double precision | none set | -42.7 to -52.4 dB | `python3 model/bfr_double.py` |

## Status

Closed: the specification and interface, the reference model, the RTL at full
size (frozen), the top-level testbench with coverage and mutants, constraints
by mode, the layout to GDS with scan, clock tree and routing, and a whole
sign-off run with SIGNOFF PASS.

Open (also in `signoff/pending`):

- Correlation of estimates with extraction: 51.3% of nets within 10% against
  95%, and one of the worst 500 endpoint slacks 46.9 ps off against 30 ps.
- Stage losses above their margins from synthesis to placement (127.3 ps
  against 120) and from the clock tree to global route (45.0 ps against 35).
- One mutant survives that no port can observe: a profile bank's chip enable
  stuck at one, which only costs power.
- Utilization is 52.2%, within one point of the 53% that sized the outline.

## Documents

The documents are in `doc/`, written as a reference manual:

- the design specification (arithmetic, units, schedule, memories, clocks,
  floorplan, timing, size and RTL freeze);
- the interface (ports, registers, report and output formats, job order and
  resets);
- the integration notes, for the SoC top;
- the design review table;
- the reference model, the verification plan, the reset derivations and the
  layout.

`runs/` holds the table of runs and a record of each run that decided
something.

## Tools

The project needs the sign-off command `signoff`, which judges the design
(only its SIGNOFF PASS is a sign-off), together with the team's synthesis,
place-and-route, simulation and equivalence tools, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator and Python 3 with NumPy. `tools/` holds everything
that is specific to the team's tools and says which tool runs each step.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the bench, coverage and mutants through `signoff run --only
lock,design,bench,coverage,mutants`, the reference model's self-tests, synthesis,
floorplan, scan replacement and placement with their checks, the equivalence
check of the placed netlist against the RTL, and `signoff run --early` on the
placed DEF.

`make signoff` rebuilds the design from a clean checkout to GDS and runs the
whole `signoff run signoff/bfr.toml` and the project's own checks
(`make own-checks`). It runs outside CI.
