# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. From one 802.11 compressed beamforming report that the MAC sends
(an 8x2 steering matrix on 64 grouped tones of an 80 MHz segment), it rebuilds
the matrices, aligns their phase from tone to tone, interpolates them to all
1,024 tones through a 32-tap delay profile, and keeps four slots of profiles
that are replayed to the precoder on request. The block is flat on ASAP7 with
twelve SRAM macros. One RTL is laid out at three sign-off levels: `bfr`, the
single-radio block at 1.12 GHz, `bfr-tri`, the tri-band derivative in a
square outline at 1.12 GHz, and, from release 1.5, `bfr-fast`, the
single-radio block's faster grade at 1.28 GHz in `bfr`'s outline and pins.

![Routed bfr-fast, layout of record of run 031](doc/images/fast_final.png)

## Releases

| Release | Commit | Design of record | Sign-off runs | Rebuild |
|---|---|---|---|---|
| 1.0 | 336c631 | run 013 | 014, 015 | `git checkout 336c631 && make signoff` |
| 1.1 | 26cf622 | run 016, ECO 1 (report interrupt) on release 1.0 | 017, 018 | `git checkout 26cf622 && make signoff` |
| 1.2 | 80bbef6 | run 020, power recovery, new layout | 021, 022 | `git checkout 80bbef6 && make signoff` |
| 1.3 | 9b1c87f | run 023, ECO 2 (stored slot) on release 1.2, metal only | 024, 025 | `git checkout 9b1c87f && make signoff` |
| 1.4 | 8b72b3b | run 026, `bfr` and `bfr-tri` from one synthesis | 027, 028 | `git checkout 8b72b3b && make signoff` |
| 1.4.1 | 973a9b4 | release 1.4's layouts, with the spare list's empty-set fix (3cb5803) and the faster grade's locked limits | 029 | `git checkout 973a9b4 && make signoff` |
| 1.5 | c47d8ee | run 031, `bfr-fast` at 1.28 GHz; release 1.4's layouts of `bfr` and `bfr-tri`, unchanged | 032, 033 | `git checkout c47d8ee && make signoff` |

Each level's stage losses against its margins are excerpted in the run
records: release 1.4.1's (`bfr`, `bfr-tri`) in run 029's, release 1.5's
(all three levels) in run 032's and in the table below.

No release is signed off. A design is signed off only when one `make signoff`
gives SIGNOFF PASS at every level and the project's own checks pass.
`signoff` gives SIGNOFF PASS for every release and level, but the project's
own correlation checks miss their target at every level (see Status), so the
blocks go to integration as not signed off. The targets, figures, runs and
weaknesses of releases 1.0 to 1.4.1 are kept in the release history.

## Release 1.5

Release 1.5 adds `bfr-fast`: core_clk at 781.25 ps (1.28 GHz), reg_clk at
1,562.5 ps, mac_clk and shift as `bfr`'s, in `bfr`'s outline, pins and pin
order, so that it takes `bfr`'s place on the single-radio chip. Release 1.4's
routed `bfr`, timed at those clocks with crosstalk, missed setup by up to
134 ps on 1,413 endpoints (run 030); the shared RTL synthesized and laid out
at the faster clock met them all, so the RTL is release 1.4's, and `bfr` and
`bfr-tri` rebuild release 1.4's layouts unchanged. Figures are from run 032
(`make signoff SIGNOFF_FLAGS=--record` at all three levels from an empty
build folder, commit 62e9c5e; final DEFs `1be76ea2...`, `22bf8611...` and
`fcfac0da...`, as runs 031 and 028). Release 1.5 is commit c47d8ee, and
run 033 rebuilt it from a clean checkout with the release bars: the same
three final DEFs, SIGNOFF PASS at each level (31, 31 and 30 passed, record
18 of 18), and own checks open on the correlation rows alone.

| Target | Goal | `bfr-fast` | `bfr` | `bfr-tri` |
|---|---|---|---|---|
| Clocks (core, register, MAC) | `bfr-fast` 781.25, 1,562.5, 1,562.5 ps; the others 892.857, 1,785.7, 1,562.5 ps; shift 10 ns | every bench run applied 0.7812 and 1.563 ns; the power report names 0.78125 ns | release 1.4's | release 1.4's |
| Outline, pins, utilization | `bfr` and `bfr-fast`: release 1.1's outline, pins and pin order, 53 +/- 1%; `bfr-tri`: its square at 65 +/- 1% | sign-off `frozen` passes, 53.65%, abstract footprint and 283 pins as `bfr`'s | `frozen` passes, 53.07% | 159.30 um square, 65.73% |
| Every target of the specification at the level's clocks | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS, 30 passed; setup +53.2 ps, hold +11.6 ps; SLVT 10.7%; IR 1.36% | SIGNOFF PASS, 30 passed; setup +52.8 ps, hold +12.4 ps; SLVT 6.8%; IR 1.30% | SIGNOFF PASS, 29 passed; setup +72.2 ps, hold +11.1 ps; SLVT 6.9%; IR 1.80% |
| Setup and hold with crosstalk (setup SS / hold FF) | at least 0, TT timed | func +18.5 / +6.9 ps, shift +303.6 / +5.7 ps; TT func +139.2 / +18.1 | func +28.4 / +10.4 ps, shift +401.1 / +10.4 ps; TT func +176.4 / +19.8 | func +35.8 / +10.9 ps, shift +402.7 / +9.9 ps; TT func +194.9 / +18.0 |
| Sign-off power at TT on the workload | `bfr-fast` at most 65 mW, the others 64 mW | 62.52 mW | 58.79 mW | 59.03 mW |
| Standard cells' standby leakage at SS | `bfr-fast` at most 0.50 mW, the others 0.33 mW | 0.4405 mW | 0.3160 mW | 0.3235 mW |
| Hold buffers; macro clock lead at FF | at most 2,000; at least 30 ps | 1,094; 55.5 ps | 1,179; 40.9 ps | 1,240; 34.6 ps |
| Stage losses (synthesis, placement, tree, global route) | under the level's margins: `bfr-fast` 5, 15, 35, 25 ps; the others 55, 60, 35, 25 ps | -22.6, 0.2, 22.5, 18.7 ps | 3.3, 22.6, 14.3, 12.8 ps | -18.3, 41.6, 11.7, 11.3 ps |
| Spare cells | about 1%, every site within about 20 um; `bfr` and `bfr-fast` four free flip-flops within 20 um of the register block's reg_clk and ungated core_clk leaf pins | 1.05%, 18.5 um, 10 and 10 flip-flops | 1.07%, 18.4 um, 10 and 11 flip-flops | 0.95%, 15.8 um |
| Correlation: wire capacitance within 10% on 95% of nets over 20 um, worst 500 slacks within 30 ps | both parts, or a listed miss | 59.4% (open), 500 of 500 | 60.5% (open), 500 of 500 | 61.8% (open), 500 of 500 |
| Cycles per segment on the workload | at most `bfr`'s, segment goal met | 24,142 at two units (12,071 at four) | 24,142 (12,071) | 24,142 (12,071) |
| Corner-turn reads per read cycle, RTL against netlist | equal | 0.03562 and 0.03566 bank accesses per core cycle, every bank equal | 0.04071 and 0.04075, every bank equal | 0.04071 and 0.04075, every bank equal |

## Status

Open items stand in `signoff/pending`, which `make signoff` reads. Sign-off's
own rows are none, no locked limit misstates the specification, and no row
starts with `tool:`. The project's own rows are `correlation`,
`tri-correlation` and `fast-correlation`: wire capacitance at global route
against extraction puts 60.5% of `bfr`'s nets over 20 um, 61.8% of
`bfr-tri`'s and 59.4% of `bfr-fast`'s within 10%, against 95%. The slack part
is met at every level. The cause is the shape of each net's neighbours, which
no estimate before detailed routing has (flow manual, section Wire RC).

Run 032 gave SIGNOFF PASS at all three levels: `bfr` in the run itself,
`bfr-fast` and `bfr-tri` in their sign-off runs made again on the same build,
after the first ones had a process killed and a netlist run timed out when a
second `make signoff` beside them took the machine's memory (see its
record). The own checks of each level gave OWN CHECKS OPEN, on its
correlation row alone.

The timing-model check is seen to miss an FF model written in one session
with the SS and FF libraries loaded, at every level: its late clock
insertion is the slow corner's, and at `bfr-fast` one input's setup arc is
7.23 ps optimistic (run 034, on run 032's layouts). Since then
`check-views-liberty-mixed` is one of each level's own checks; runs 032 and
033 did not include it.

Known weaknesses, not targets:

- `bfr-fast`'s worst setup with crosstalk is +18.5 ps at SS, against
  +28.4 ps for `bfr` at its clock. Its leakage is recovered a second time on
  the routed design, which takes up to 10 ps from endpoints that the repair
  had closed.
- `bfr-tri`'s placer puts butterfly unit 1 in the west, below the front end,
  and part of the phase aligner north-east of the corner-turn columns, not in
  the zones of the zone budget. A density of 0.70 kept the zones and shortened
  the corner-turn reads and the broadcast, but left the top corner-turn bank's
  clock under the tree stage's lead guard, so the layout keeps bfr's density
  (run 026).
- The top corner-turn bank of `bfr-tri` has the smallest macro clock lead
  (34.6 ps at FF). The tree stage accepts 25.5 ps on the strength of the
  least routed gain seen, 4.5 ps over 48 banks of four layouts; a layout with
  a smaller gain would miss 30 ps only at `make clock-report`.
- The hold margin (5 ps) rests on five layouts, whose worst losses spread
  by 1.07 ps and stand for 3.29 ps. An unreleased `bfr` layout of release 1.4
  lost 3.50 ps, and with it the rule would have asked 10 ps.
- Sign-off runs of the three levels side by side with a second `make
  signoff` on the same machine ran out of its 47 GB of memory (run 032): the
  router's process was killed and a netlist run timed out. One `make
  signoff` at a time fits.
- The `store_single` assertion is held off by the design's own reset state,
  but its first core_clk edge, where every register still holds its power-up
  value, is left out only by the simulator's start value of `$past`.
- The macro access check allows a bank up to eight access cycles more on the
  netlist, for an enable pulse before the reset reaches its registers.
- The unit proofs cover the corner turn at one lane, and their base case does
  not reach the covers at step 17.
- The bench's runs take 36 to 45 s of simulation in sign-off's count (41.3,
  35.9 and 37.5 s at `bfr`, `bfr-tri` and `bfr-fast` in run 032, 45 s in
  run 027), around the 40 s that keeps gate-level runs and mutants quick; the
  figure moves with the machine's load.
- Power and IR drop rest on the SRAMs' typical-only Liberty views and
  sign-off's stated SRAM current, so they are estimates.
- Rebuilds were tried on one kind of machine only, and the machine was
  replaced once between runs 031 and 032 with the same final DEFs.

## Documents

The documents in `doc/` are written as a reference manual: the design
specification (with the floorplan and zone budget of `bfr-tri`), the
interface, the integration notes for both chips, the flow manual for
rebuilding both levels and bringing up the next ASAP7 block, the hand-off
views and their checks, the analyses of the known risks (crosstalk at SS, TT
and FF, power, IR drop, macro access), the design review table, the reference
model, the verification plan, the reset derivations, the layout and the release
history. `runs/` holds the table of runs and a record of each run that decided
something.

## Tools

The project needs the sign-off command `signoff`, which judges the design
(only its SIGNOFF PASS is a sign-off), together with the team's synthesis,
place-and-route, simulation and equivalence tools, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator and Python 3 with NumPy. `tools/` holds everything
that is specific to the team's tools and says which tool runs each step.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the model's self-tests, and at each of the three levels the flow through placement with its checks, equivalence and `signoff run --early` |
| `make signoff` | outside CI: both syntheses, then the three levels side by side from a clean checkout to GDS, their abstracts and timing models, the whole `signoff run` of each and the project's own checks against `signoff/pending`. `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make LEVEL=bfr-tri ...` | any target at the derivative's level (build folder `build/bfr-tri`, reports in `runs/bfr-tri`) |
| `make LEVEL=bfr-fast ...` | any target at the faster grade's level (its own synthesis at 1.28 GHz, build folder `build/bfr-fast`, reports in `runs/bfr-fast`) |
| `make views VIEWS_RUN='run N'`, `make check-views` | hand-off views of the level's routed design, and each view against its design |
| `make analyses` | the known risks, crosstalk, power, IR drop and layout pictures |

The other targets are listed in the flow manual, section Building the block.

Every figure names its run, and `runs/runs.csv` gives the commit of each run.
The picture is `bfr-fast`'s layout of record of run 031 (scripts of commit 61b228a), which run 032 rebuilt with the same final DEF. The README's figures come from the runs named beside them. CI (`.ci/run` with an empty HOME on a clean clone of the release commit c47d8ee) passed in 927 s (15.5 minutes), beside run 033's layouts.
