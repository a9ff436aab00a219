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

![Routed bfr-fast, run 031](doc/images/fast_final.png)

## Releases

| Release | Commit | Design of record | Sign-off runs | Rebuild |
|---|---|---|---|---|
| 1.0 | 336c631 | run 013 | 014, 015 | `git checkout 336c631 && make signoff` |
| 1.1 | 26cf622 | run 016, ECO 1 (report interrupt) on release 1.0 | 017, 018 | `git checkout 26cf622 && make signoff` |
| 1.2 | 80bbef6 | run 020, power recovery, new layout | 021, 022 | `git checkout 80bbef6 && make signoff` |
| 1.3 | 9b1c87f | run 023, ECO 2 (stored slot) on release 1.2, metal only | 024, 025 | `git checkout 9b1c87f && make signoff` |
| 1.4 | 8b72b3b | run 026, `bfr` and `bfr-tri` from one synthesis | 027, 028 | `git checkout 8b72b3b && make signoff` |
| 1.4.1 | 973a9b4 | release 1.4's layouts, with the spare list's empty-set fix (3cb5803) and the faster grade's locked limits | 029 | `git checkout 973a9b4 && make signoff` |

Release 1.5 is in progress: `bfr-fast` is laid out (run 031), and its record
and release runs are still to come.

No release is signed off. A design is signed off only when one `make signoff`
gives SIGNOFF PASS at every level and the project's own checks pass.
`signoff` gives SIGNOFF PASS for every release and, at release 1.4, for both levels, but the project's own correlation checks miss their target at both levels (see Status), so the blocks go to integration as not signed off. The targets, figures, runs and weaknesses of releases 1.0 to
1.3 are kept in the release history.

## Release 1.5

Release 1.5 adds `bfr-fast`: core_clk at 781.25 ps (1.28 GHz), reg_clk at
1,562.5 ps, mac_clk and shift as `bfr`'s, in `bfr`'s outline, pins and pin
order, so that it takes `bfr`'s place on the single-radio chip. Release 1.4's
routed `bfr`, timed at those clocks with crosstalk, missed setup by up to
134 ps on 1,413 endpoints (run 030); the shared RTL synthesized and laid out
at the faster clock met them all, so the RTL is release 1.4's, and `bfr` and
`bfr-tri` rebuild release 1.4's layouts unchanged (same final DEFs and
base-layer digests, run 031). The figures of `bfr-fast` below are from its
layout of record in run 031 (scripts of commit 61b228a), timed and analysed
by the project's own checks; sign-off as a whole has not yet run on it.

| Target | Goal | `bfr-fast` (run 031) |
|---|---|---|
| Clocks | core_clk 781.25 ps, reg_clk 1,562.5 ps, mac_clk 1,562.5 ps, shift 10 ns | constraints and design description of the level; every bench run drives 781.25 ps |
| Outline, pins, utilization | `bfr`'s outline, pins and pin order, 53 +/- 1% | `bfr`'s floorplan and pins, 53.65%; the abstract's footprint is judged in the record run |
| Every target of the specification, SIGNOFF PASS in `func` and `shift` | met | sign-off's timing groups pass on the first layout (setup +55.0 ps, hold +11.7 ps); the whole run is open |
| Setup and hold with crosstalk, `func` and `shift` | at least 0 at SS and FF, TT timed | func +18.5 / +6.9 ps, shift +303.6 / +5.7 ps (setup SS / hold FF); TT func +139.2 / +18.1 |
| Sign-off power at TT on the workload | at most 65 mW (estimate 62.1 mW) | open, record run |
| Standard cells' standby leakage at SS | at most 0.50 mW | 0.4405 mW at 10.7% SLVT |
| Hold buffers; macro clock lead at FF | at most 2,000; at least 30 ps | 1,094; 55.5 ps |
| Stage losses | under the level's margins (5, 15, 35, 25 ps) | -22.6, 0.2, 22.5 and 18.7 ps |
| Correlation | both parts with `bfr`'s RC fit, or a listed miss | 59.4% (open, `fast-correlation`), 500 of 500 |
| `bfr` and `bfr-tri` | release 1.4's layouts and digests | DEFs `22bf8611...` and `fcfac0da...` rebuilt, digests pass |

## Release 1.4

Release 1.4 folds ECO 2 (the stored slot, ID 0x03) into the RTL, reads the
corner-turn lane enable by an unsigned index, and lays the design out twice:
`bfr` gets new base layers in release 1.1's outline, pins and pin order, and
`bfr-tri` is the same netlist in a 159.30 um square at 65%, which the tri-band
chip places three times. Figures are from run 027 (`make signoff
SIGNOFF_FLAGS=--record` on the layouts of run 026, commit e679e1f, recorded
in 32bae6d). Release 1.4 is commit 8b72b3b, which holds that record, and run
028 rebuilds it from a clean checkout with the release bars (see its record).

| Target | Goal | `bfr` | `bfr-tri` |
|---|---|---|---|
| Outline, utilization | `bfr`: release 1.1's outline, pins and pin order, 53 +/- 1%; `bfr-tri`: square, 65 +/- 1%, die area within 24,580 to 26,220 um2, then its own goal, `bfr`'s pin order on each edge | 216.00 x 143.64 um, sign-off `frozen` passes, 53.07% | 159.30 um square, 25,376.49 um2 (goal), 65.73%, pin order as `bfr` on every edge |
| Every target of the specification (setup at SS with OCV and 27 ps, hold at SS and FF with 8 ps, port budgets, SLVT at most 28%, IR at most 3%, stage losses, keep-out, layers) | SIGNOFF PASS in `func` and `shift` | SIGNOFF PASS, 30 passed; setup +52.8 ps, hold +12.4 ps; SLVT 6.8%; IR 1.30% | SIGNOFF PASS, 29 passed; setup +72.2 ps, hold +11.1 ps; SLVT 6.9%; IR 1.80% |
| Setup and hold with crosstalk | at least 0 at SS and FF, TT timed | func +28.4 / +10.4 ps, shift +401.1 / +10.4 ps (setup SS / hold FF); TT func +176.4 / +19.8, shift +564.6 / +19.3 | func +35.8 / +10.9 ps, shift +402.7 / +9.9 ps; TT func +194.9 / +18.0, shift +561.9 / +17.7 |
| Sign-off power at TT on the workload | at most 64 mW | 58.79 mW | 59.03 mW |
| Standard cells' standby leakage at SS | at most 0.33 mW | 0.3160 mW | 0.3235 mW |
| Hold buffers | at most 2,000 | 1,179 | 1,240 |
| Macro clock pin ahead of its input registers at FF | at least 30 ps | 40.9 ps | 34.6 ps |
| Spare cells | about 1%, every site within about 20 um; `bfr` also four free flip-flops within 20 um of the register block's reg_clk and ungated core_clk leaf pins | 1.07%, 18.4 um, 10 and 11 flip-flops | 0.95%, 15.8 um |
| Correlation: wire capacitance within 10% on 95% of nets over 20 um, worst 500 slacks within 30 ps | both parts, or a listed miss | 60.5% (open), 500 of 500 | 61.8% (open), 500 of 500 |
| Corner-turn reads per read cycle, RTL against netlist | equal | 0.04071 and 0.04075 bank accesses per core cycle; every bank equal but for at most four power-up cycles | 0.04071 and 0.04075, as `bfr` |

## Status

Open items stand in `signoff/pending`, which `make signoff` reads. Sign-off's
own rows are none, no locked limit misstates the specification, and no row
starts with `tool:`. The project's own rows are `correlation`,
`tri-correlation` and `fast-correlation`: wire capacitance at global route
against extraction puts 60.5% of `bfr`'s nets over 20 um, 61.8% of
`bfr-tri`'s and 59.4% of `bfr-fast`'s within 10%, against 95%. The slack part
is met at every level. The cause is the shape of each net's neighbours, which
no estimate before detailed routing has (flow manual, section Wire RC).

Release 1.4.1 (run 029, a clean checkout of 973a9b4 with the release bars) is
recorded in its run record. Release 1.5's record run (`make signoff
SIGNOFF_FLAGS=--record` at all three levels) and its release run are still
to come, so `bfr-fast` has no SIGNOFF PASS yet, and its sign-off power, IR
drop, bench at 781.25 ps, abstract footprint and workload cycle count are
open.

Known weaknesses, not targets:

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
- `bfr-fast` recovers leakage again on the routed design, which takes up to
  10 ps from endpoints that the repair had closed; its worst setup with
  crosstalk is +18.5 ps at SS.
- The hold margin (5 ps) now rests on five layouts, whose worst losses spread
  by 1.07 ps and stand for 3.29 ps. An unreleased `bfr` layout of release 1.4
  lost 3.50 ps, and with it the rule would have asked 10 ps.
- The `store_single` assertion is held off by the design's own reset state,
  but its first core_clk edge, where every register still holds its power-up
  value, is left out only by the simulator's start value of `$past`.
- The macro access check allows a bank up to eight access cycles more on the
  netlist, for an enable pulse before the reset reaches its registers.
- The unit proofs cover the corner turn at one lane, and their base case does
  not reach the covers at step 17.
- The bench's runs take 45 s in sign-off's count, over the 40 s that keeps
  gate-level runs and mutants quick.
- Power and IR drop rest on the SRAMs' typical-only Liberty views and
  sign-off's stated SRAM current, so they are estimates.
- Rebuilds were tried on one kind of machine only.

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
The picture is `bfr-fast`'s layout of record of run 031 (scripts of commit 61b228a). The README's figures come from the runs named beside them; CI's time on this commit is not yet measured.
