# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. It takes one 802.11 compressed beamforming report (an 8x2 steering
matrix on 64 grouped tones of an 80 MHz segment) from the MAC, rebuilds the
matrices, aligns their phase from tone to tone, and interpolates them to all
1,024 tones through a 32-tap delay profile. Four slots of profiles are kept and
replayed to the precoder on request. The block is flat on ASAP7 with twelve SRAM
macros and runs at 1.12 GHz.

![Routed design, run 013](doc/images/final.png)

## Releases

| Release | Commit | Design of record | Sign-off runs | Signed off |
|---|---|---|---|---|
| 1.0 | 336c631 | run 013 (RTL frozen at 1c9592d) | run 014 (`--record`), run 015 (`--release`, clean checkout) | no |
| 1.1 | 26cf622 | run 016 (ECO 1 on the routed database of run 013) | run 017 (`--record`), run 018 (`--release`, clean checkout) | no |

Neither release is signed off. By the specification, a design is signed off
only when one `make signoff` gives SIGNOFF PASS at every level and the
project's own checks pass. `signoff` itself gives SIGNOFF PASS for both
releases, but the project's own correlation check misses its target (see
Status), so the block goes to integration as not signed off.

Release 1.1 is release 1.0 with ECO 1, the report interrupt, made on the
routed database of release 1.0 (see its section below). Since release 1.1,
ECO 1 is folded into the mainline RTL, bench and design list, and the files
that served only the ECO on release 1.0's database (its patches, layout
script, sign-off configuration and make rules) are retired from the mainline;
the run records stay. Each earlier release is rebuilt from its own commit:

| Release | Rebuild | What it builds |
|---|---|---|
| 1.0 | `git checkout 336c631 && make signoff` | release 1.0 from synthesis to GDS, its views and sign-off |
| 1.1 | `git checkout 26cf622 && make signoff` | release 1.0 as above, then ECO 1 on its routed database (`build/eco1/final`), its views and the sign-off of both levels |
 Its figures come from
run 017 (commits a841780 to 277d632) and the runs named in each row. Run 018
rebuilt release 1.1 from a clean checkout of 26cf622 with the release bars:
SIGNOFF PASS at both levels, records within 2%, release 1.0's final DEF the
same byte for byte as before the ECO, and CI passed on the same commit.

## Release 1.1: ECO 1, the report interrupt

IRQ_STATUS bit 2 (REPORT) is set when an ingest job stores a profile in its
slot, CTRL bit 3 (REPORT_IRQ_EN) lets it raise `irq`, and the ID version is
0x02. At release 1.1's commit the RTL and bench of release 1.0 stay as they
are; the changes are patches in `eco/` that make applies to a copy, and
`make eco1` changes the
routed release 1.0 database by the script `flow/eco1/report_irq.tcl`. Ports,
pins, the outline, the placement of every release 1.0 cell and the clock tree
are kept. The run records are `runs/016-eco1-report-interrupt.rst` and
`runs/017-record-release-1.1.rst`.

| Target of ECO 1 | Goal | Measured | Source |
|---|---|---|---|
| Logic cells added, hold buffers included | at most 120 | 36 (33 gates, 3 scan flip-flops, no hold buffer) | ECO sign-off `frozen`, run 017 |
| Placed logic cells moved | 0 | 0 | run 017 |
| Cells removed or resized outside the new logic | at most 20 | 0 | run 017 |
| Nets routed again | none set | 78 | run 017 |
| Sign-off in both modes | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | `signoff run signoff/bfr_eco1.toml`, run 017 |
| Setup, func at SS / shift at SS | >= 0 | +69.7 / +545.0 ps, as release 1.0 | run 017 |
| Hold at SS / FF | >= 0 | +31.2 / +10.5 ps, as release 1.0 | run 017 |
| Equivalence of the ECO netlist with the patched RTL | proved | proved, 6 of 6 items | run 017 |
| Bench on the patched design, coverage, mutants | pass, 90%, 85% and 70% | 12 of 12 runs on RTL, 24 of 24 gate-level items, 99.8% of lines and 99.6% of branches, 30 of 30 and 20 of 20 | run 017 |
| Static IR drop, power at TT | 3% per rail, none set | 2.29% VDD and 2.40% VSS, 94.85 mW | run 017, views of run 016 |
| Scan shift, four-state, floorplan, utilization, SLVT share, views | pass | pass: chain 2 at 1,713 flip-flops shifts inverted as stitched, 12.8% SLVT, every timing model within 2 ps of the block | `make eco1-own-verdict`, run 017 |

Stage margins and correlation belong to the flow of release 1.0 and were not
run again for the ECO.

## Release 1.0: targets

Figures come from the whole sign-off run 014 (commit 7ac1bc2) on the design of
record (run 013), reproduced by run 015 at the release commit and by
run 017, unless a row names another source.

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
| Stage losses: synthesis, placement, clock tree, global route | 55, 60, 35, 25 ps, derived from runs 009 to 015 | -5.8, 33.9, 17.4, 11.0 ps | `make margins-all`, run 013 |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | 11 of 11 runs, 99.8% of lines and 99.6% of branches, 30 of 30 and 20 of 20 | run 014 |
| Hand-off views against the block | as stated in the views manual | pass: abstract, final netlist, scan chains; timing models within 0.5 ps of the block at SS, TT and FF (16.3 ps at SS in release 1.0's own views) | `make check-views`, views of run 013 rebuilt |
| Error vector against double precision | none set | -42.7 to -52.4 dB | `python3 model/bfr_double.py` |

## Status

Closed: the specification and interface of release 1.1, the reference model,
the RTL at full size (frozen), the top-level testbench with coverage, mutants
and the profile bank enable check, constraints by mode with the register
clock's true waveform, the layout to GDS with scan, clock tree, routing and
crosstalk repair, the stage margins derived from the runs, the hand-off views
of both releases and their checks, the flow manual, the analyses of the known
risks, the integration notes, ECO 1 with its own sign-off configuration, and
whole sign-off runs in which `signoff` gives SIGNOFF PASS.

Open items stand in `signoff/pending`, which `make signoff` reads. Sign-off's
own rows are none. The project's own row is:

- `correlation`: wire capacitance at global route against extraction. The
  flow's own estimate puts 55.3% of the 4,401 nets over 20 um within 10%,
  against 95% (run 013). The best of three attempts, a factor for each net
  from global-route usage, pin access and its share of M2 and M3, reaches
  67.4%, and it stays out of the flow because the router's estimator takes one
  value per layer (flow manual, section on correlation). Even routed lengths
  with each net's routed density reach only 67.1%, so the cause is the exact
  shape of each net's neighbours, which no estimate before detailed routing
  has. The slack part of the target is met: the worst 500 endpoint slacks
  agree within 30 ps, the largest difference 7.1 ps.

With that row present, `signoff run signoff/bfr.toml --release` on release
1.0's build gave SIGNOFF PASS with 30 checks passed and its record within 2%
(out folder `release_a1`, commit 3d8243d), since the command judges only its
own checks.

No locked limit misstates the specification.

Known weaknesses, not targets:

- Crosstalk was timed in mode `func` at SS and FF only, and with the
  place-and-route tool's own extraction.
- The views' equivalence check finds the difference in a changed register
  cone in 418 s of its 540 s budget, so a slower machine could run out of time
  first.
- The bench checks the profile bank enables at two butterfly units only, and
  the corner-turn banks have no enable rule.
- The layout repeats exactly on one machine at the pinned thread counts, but
  not from one machine to another (run 011).
- The clock-tree margin is 9 ps above its worst counted loss, and the spread
  between layouts rests on one pair of builds.
- The store event's source in the transform controller lies 99 um from the
  ECO's region, so its net is the one long wire that ECO 1 adds.
- The bench does not check REPORT's delay after SLOT_VALID against the two or
  three core cycles that the interface gives. An aim that the bench derived
  from that delay came out one cycle off, and the cause was not found.
- The bench's runs take 46 s in sign-off's count for release 1.1 (42 s for
  release 1.0), over the 40 s that keeps gate-level runs and mutants quick.
- Crosstalk was not timed on the ECO design.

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
lock,design,bench,coverage,mutants` (the bench of release 1.1 on the mainline
RTL, which holds ECO 1), the reference model's self-tests, synthesis,
floorplan, scan replacement and placement with their checks, the equivalence
check of the placed netlist against the RTL, and `signoff run --early` on the
placed DEF.

`make signoff` rebuilds the mainline design from a clean checkout to GDS,
builds the abstract and timing models that sign-off compares with the
committed ones, runs the whole `signoff run signoff/bfr.toml`, and then each
of the project's own checks, judged against the rows of `signoff/pending`.
It runs outside CI. At release 1.1's commit it also built ECO 1 and took
about 85 minutes (run 017). `SIGNOFF_FLAGS=--record` writes the run's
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
