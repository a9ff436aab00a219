# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. From one 802.11 compressed beamforming report that the MAC sends
(an 8x2 steering matrix on 64 grouped tones of an 80 MHz segment), it rebuilds
the matrices, aligns their phase from tone to tone, interpolates them to all
1,024 tones through a 32-tap delay profile, and keeps four slots of profiles
that are replayed to the precoder on request. The block is flat on ASAP7 with
twelve SRAM macros and runs at 1.12 GHz. From release 1.4 one RTL is laid out
at two sign-off levels: `bfr`, the single-radio block, and `bfr-tri`, the
tri-band derivative in a square outline.

![Routed bfr-tri of release 1.4, run 026](doc/images/tri_final.png)

## Releases

| Release | Commit | Design of record | Sign-off runs | Rebuild |
|---|---|---|---|---|
| 1.0 | 336c631 | run 013 | 014, 015 | `git checkout 336c631 && make signoff` |
| 1.1 | 26cf622 | run 016, ECO 1 (report interrupt) on release 1.0 | 017, 018 | `git checkout 26cf622 && make signoff` |
| 1.2 | 80bbef6 | run 020, power recovery, new layout | 021, 022 | `git checkout 80bbef6 && make signoff` |
| 1.3 | 9b1c87f | run 023, ECO 2 (stored slot) on release 1.2, metal only | 024, 025 | `git checkout 9b1c87f && make signoff` |
| 1.4 | 8b72b3b | run 026, `bfr` and `bfr-tri` from one synthesis | 027, 028 | `git checkout 8b72b3b && make signoff` |

Release 1.4.1 is release 1.4's design with the spare list's empty-set fix
(3cb5803) and the locked limits of the faster grade `bfr-fast` copied in. It
changes no layout, and run 029 rebuilds it from a clean checkout.

No release is signed off. A design is signed off only when one `make signoff`
gives SIGNOFF PASS at every level and the project's own checks pass.
`signoff` gives SIGNOFF PASS for every release and, at release 1.4, for both levels, but the project's own correlation checks miss their target at both levels (see Status), so the blocks go to integration as not signed off. The targets, figures, runs and weaknesses of releases 1.0 to
1.3 are kept in the release history.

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
starts with `tool:`. The project's own rows are `correlation` and
`tri-correlation`: wire capacitance at global route against extraction puts
60.5% of `bfr`'s nets over 20 um and 61.8% of `bfr-tri`'s within 10%,
against 95%. The slack part is met at both levels. In run 027 the own
check `spares-register-bad` of `bfr` stopped with an error on an empty list
instead of failing by its rule; commit 3cb5803, after the release commit,
mends the spare list, and the run then fails as it must. Run 028 ran the
release commit from a clean checkout: SIGNOFF PASS at both levels with the
release bars (31 and 30 passed, record 18 of 18), the same final DEFs, and the
own checks as in run 027 (`bfr` fails on that error, `bfr-tri` is open on
correlation). `bfr-tri`'s flow reads an
RC fit to its own extraction, which misses as `bfr`'s does; the cause is the
shape of each net's neighbours, which no estimate before detailed routing has
(flow manual, section Wire RC).

Known weaknesses, not targets:

- `bfr-tri`'s placer puts butterfly unit 1 in the west, below the front end,
  and part of the phase aligner north-east of the corner-turn columns, not in
  the zones of the zone budget. A density of 0.70 kept the zones and shortened
  the corner-turn reads and the broadcast, but left the top corner-turn bank's
  clock under the tree stage's lead guard, so the layout keeps bfr's density
  (run 026).
- The top corner-turn bank of `bfr-tri` has the smallest macro clock lead
  (34.6 ps at FF), and the tree stage accepts 24 ps on the strength of
  release 1.2's routed gain of 8.2 to 13.4 ps.
- The hold margin (5 ps) now rests on four layouts, whose worst losses spread
  by 1.05 ps and stand for 3.27 ps. An earlier `bfr` layout of this release,
  not released, lost 3.50 ps, and with it the rule would have asked 10 ps.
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
| `make ci` | what CI runs: bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the model's self-tests, and at each level the flow through placement with its checks, equivalence and `signoff run --early` |
| `make signoff` | outside CI: the shared synthesis, then both levels side by side from a clean checkout to GDS, their abstracts and timing models, the whole `signoff run` of each and the project's own checks against `signoff/pending`. `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make LEVEL=bfr-tri ...` | any target at the derivative's level (build folder `build/bfr-tri`, reports in `runs/bfr-tri`) |
| `make views VIEWS_RUN='run N'`, `make check-views` | hand-off views of the level's routed design, and each view against its design |
| `make analyses` | the known risks, crosstalk, power, IR drop and layout pictures |

The other targets are listed in the flow manual, section Building the block.

Every figure names its run, and `runs/runs.csv` gives the commit of each run.
The picture is `bfr-tri`'s layout of run 026 (commit 2177449).
