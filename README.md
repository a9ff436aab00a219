# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. It takes one 802.11 compressed beamforming report (an 8x2 steering
matrix on 64 grouped tones of an 80 MHz segment) from the MAC, rebuilds the
matrices, aligns their phase from tone to tone, and interpolates them to all
1,024 tones through a 32-tap delay profile. Four slots of profiles are kept and
replayed to the precoder on request. The block is flat on ASAP7 with twelve SRAM
macros and runs at 1.12 GHz.

![Routed design, run 013](doc/images/final.png)

## Release 1.0

Release 1.0 is the commit tagged `release-1.0` (336c631). Its design of record is
run 013: the RTL
frozen at commit 1c9592d, laid out with the crosstalk of switching neighbours
timed and repaired at every layout stage (commit fb8d3f6 and later, which
rebuild the same layout). Its whole sign-off run, `make signoff
SIGNOFF_FLAGS=--record` (run 014), gave SIGNOFF PASS in both modes at every
corner with the outline goal. The hand-off views are built and checked by
make, and the abstract and timing models are committed in `views/`. Two of the
project's own checks stand open (see Status), so the block is signed off by
`signoff` but not every target of the specification is met.

`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of the tag
(commit 336c631, run 015) rebuilt the same layout, byte for byte, and gave
SIGNOFF PASS with the release bars, its figures within 2% of run 014's record.

## Targets

Figures come from the whole sign-off run 014 (commit 7ac1bc2) on the design of
record (run 013), reproduced by run 015 at the release commit,
unless a row names another source.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Standard cells | about 48,000 (ceiling 96,000) | 48,146 synthesized, 57,114 routed | run 014, run 013 |
| Butterfly units | 2 to 6, nearest 48,000 cells | 2 | bench `FIGURE butterfly_units` |
| Cycles per segment, scaled to 4 units | at most 16,000 | 12,071 (24,142 at 2 units) | bench run `test=workload`, run 014 |
| Front end, cycles per report | at most 8,000 | 7,687 to 7,716 | front-end unit bench |
| Setup with OCV and 27 ps uncertainty | WNS >= 0 | +69.7 ps func at SS, +545.0 ps shift, TNS 0 | run 014 |
| Hold, 8 ps uncertainty | >= 0 | +31.2 ps at SS, +10.5 ps at FF | run 014 |
| Setup and hold with crosstalk timed (not a sign-off check) | >= 0 | +20.8 ps setup at SS, +9.6 ps hold at FF, no endpoint failing | `make analyses`, run 013 |
| Port budgets (700, 360, 890 ps) and clocks | as specified | pass; port skew at most 5.1 ps, worst clock slew 36.0 ps | run 014 |
| SLVT share of instances | at most 28% | 12.8% of the routed standard cells | `make slvt-routed`, run 013 |
| Static IR drop per rail | at most 3% | 2.29% VDD, 2.40% VSS | run 014 |
| Power, workload at TT | none set | 94.85 mW (SRAMs at their stated power, an estimate) | run 014 |
| Outline, utilization (routed) | 3:2, 53% | 216.00 x 143.64 um (31,026 um2, goal 31,020 to 31,030), 53.2% | run 014, `make utilization` |
| Keep-out, pin edges, macro orientation, layers | as planned | pass | `make check-floorplan` |
| DRC, LVS, routing | clean | pass, 0 router markers | run 014 |
| Scan chains | every flip-flop, per domain | 8 chains, 13,170 flip-flops, shift simulation passes | `make scan-shift` |
| Four-state simulation | no unknown control output after reset | pass | `make four-state` |
| Wire capacitance against extraction | within 10% on 95% of nets over 20 um | 55.3% of 4,401 nets (open) | `make correlation`, run 013 |
| Worst 500 endpoint slacks against extraction | within 30 ps | 500 of 500, largest 7.1 ps | `make correlation`, run 013 |
| Stage losses: synthesis, placement, clock tree, global route | 120, 60, 35, 30 ps | -5.8, 33.9, 17.4, 11.0 ps | `make margins-all`, run 013 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 11 of 11 runs, 99.8% of lines and 99.6% of branches, 30 of 30 and 20 of 20 | run 014 |
| Hand-off views against the block | as stated in the views manual | abstract, final netlist and scan chains pass; timing models pass at TT and FF, SS 16.3 ps pessimistic on one arc (open) | `make check-views`, run 013 |
| Error vector against double precision | none set | -42.7 to -52.4 dB | `python3 model/bfr_double.py` |

## Status

Closed: the specification and interface, the reference model, the RTL at full
size (frozen), the top-level testbench with coverage, mutants and the profile
bank enable check, constraints by mode with the register clock's true
waveform, the layout to GDS with scan, clock tree, routing and crosstalk
repair, the stage margins, the hand-off views, the flow manual, the analyses of
the known risks, the integration notes, and a whole sign-off run with SIGNOFF
PASS.

Open, in the project's own list of open items (`checks/open_items.tsv`, read
by `make signoff`):

- Correlation of wire capacitance at global route with extraction: 55.3% of
  nets over 20 um within 10%, against 95% (run 013). Three estimates were
  tried and reach 46.1%, 65.2% and 67.4%. Even routed lengths with each net's
  routed density reach only 67.1%, so the rest is the exact shape of each
  net's neighbours, which no estimate before detailed routing has.
- The SS timing model of the hand-off views is 16.3 ps pessimistic on the
  setup arc of `axil_arvalid`, against 12 ps allowed. Every other arc agrees
  within 8.5 ps and the TT and FF models pass. The cause lies in the model's
  clock of the register-clock domain and was not found.

Sign-off's own list (`signoff/pending`) is empty. No locked limit misstates
the specification.

Known weaknesses, not targets:

- Crosstalk was timed in mode `func` at SS and FF only, and with the
  place-and-route tool's own extraction.
- The equivalence check of the views was seen to fail on a changed netlist
  only by running out of its budget, not with a counterexample.
- The bench checks the profile bank enables at two butterfly units only, and
  the corner-turn banks have no enable rule.
- The layout repeats exactly on one machine at the pinned thread counts, but
  not from one machine to another (run 011).

## Documents

The documents are in `doc/`, written as a reference manual:

- the design specification (arithmetic, units, schedule, memories, clocks,
  floorplan, timing, size and RTL freeze);
- the interface (ports, registers, report and output formats, job order and
  resets);
- the integration notes, for the SoC top;
- the flow manual, for rebuilding this block and bringing up the next ASAP7
  block;
- the hand-off views and their checks;
- the analyses of the known risks (phase loop, butterfly multipliers,
  corner-turn banks, east edge, crosstalk, power and IR drop);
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

`make signoff` rebuilds the design from a clean checkout to GDS, builds the
abstract and timing models that sign-off compares with the committed ones,
runs the whole `signoff run signoff/bfr.toml`, and then each of the project's
own checks, judged against `checks/open_items.tsv`. It runs outside CI and
takes about 50 minutes (run 014). `SIGNOFF_FLAGS=--record` writes the run's
figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the
release bars.

Other targets:

| Command | What it does |
|---|---|
| `make views VIEWS_RUN='run N'` | hand-off views of the routed design into `build/bfr/views` (GDS, DEF, abstract, timing models at SS, TT and FF, netlist, SPEF, SDC of each mode, scan chains, power and IR summary, manifest) |
| `make check-views` | each view against the design it came from |
| `make commit-views` | copies the abstract and timing models into `views/` with their manifest |
| `make analyses` | the known risks, crosstalk, power, IR drop and layout pictures |
| `make margins-all`, `make correlation`, `make slvt-routed` | stage losses, estimates against extraction, SLVT share |

The flow, its settings and how to rebuild the block are in the flow manual,
the views in the views manual.
