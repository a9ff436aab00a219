# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. From one 802.11 compressed beamforming report that the MAC sends
(an 8x2 steering matrix on 64 grouped tones of an 80 MHz segment), it rebuilds
the matrices, aligns their phase from tone to tone, interpolates them to all
1,024 tones through a 32-tap delay profile, and keeps four slots of profiles
that are replayed to the precoder on request. The block is flat on ASAP7 with
twelve SRAM macros and runs at 1.12 GHz.

![Routed design of release 1.2, run 020](doc/images/final.png)

## Releases

| Release | Commit | Design of record | Sign-off runs | Rebuild |
|---|---|---|---|---|
| 1.0 | 336c631 | run 013 | 014, 015 | `git checkout 336c631 && make signoff` |
| 1.1 | 26cf622 | run 016, ECO 1 (report interrupt) on release 1.0 | 017, 018 | `git checkout 26cf622 && make signoff` |
| 1.2 | 80bbef6 | run 020, power recovery, new layout | 021, 022 | `git checkout 80bbef6 && make signoff` |
| 1.3 | 9b1c87f | run 023, ECO 2 (stored slot) on release 1.2, metal only | 024, 025 | `git checkout 9b1c87f && make signoff` |
| 1.4 | in progress | | | |

No release is signed off. By the specification, a design is signed off only
when one `make signoff` gives SIGNOFF PASS at every level and the project's own
checks pass. `signoff` itself gives SIGNOFF PASS for every release, but the
project's own correlation check misses its target (see Status), so the block
goes to integration as not signed off. The targets, figures, runs and
weaknesses of releases 1.0 to 1.3 are kept in the release history.

## Release 1.4

Release 1.4 adds the tri-band derivative, sign-off level `bfr-tri`. It is the
same RTL as the single-radio block `bfr`, laid out in a square outline at 65%
utilization, since the tri-band chip gives each of its three instances a
square slot. Both levels share one RTL, and `bfr` gets new base layers from
synthesis in release 1.1's outline.

| Target | Goal `bfr` | `bfr` | Goal `bfr-tri` | `bfr-tri` | Run |
|---|---|---|---|---|---|
| Outline, utilization | release 1.1's outline, pins and pin order, 53 +/- 1% | open | square, 65 +/- 1%, die area within the locked 24,580 to 26,220 um2 and then its own exact goal, `bfr`'s pin order on each edge | open | open |
| Every target of the specification: setup at SS with OCV and 27 ps, hold at SS and FF with 8 ps, port budgets, SLVT at most 28%, IR drop at most 3% per rail, stage losses under their margins, keep-out, layers | met, SIGNOFF PASS in `func` and `shift` | open | as `bfr` | open | open |
| Setup and hold with crosstalk, `func` and `shift` | at least 0 at SS and FF, and TT timed | open | as `bfr` | open | open |
| Sign-off power at TT on the workload | at most 64 mW (release 1.2: 58.87 mW) | open | at most 64 mW | open | open |
| Standard cells' standby leakage at SS | at most 0.33 mW | open | as `bfr` | open | open |
| Hold buffers | at most 2,000 | open | as `bfr` | open | open |
| Macro clock pin ahead of its input registers at FF | at least 30 ps | open | as `bfr` | open | open |
| Spare cells | about 1%, every site within about 20 um of a group, four free flip-flops within 20 um of the register block's reg_clk leaf pins and four of its ungated core_clk leaf pins | open | about 1%, every site within about 20 um of a group | open | open |
| Correlation: wire capacitance at global route within 10% of extraction on 95% of nets over 20 um, worst 500 endpoint slacks within 30 ps | both parts met, or a listed miss | open | as `bfr`, with an RC fit to its own extraction where `bfr`'s fit misses | open | open |
| Corner-turn reads per read cycle, RTL against netlist | equal | open | equal | open | open |

## Status

On the way to release 1.4, ECO 2 is folded into the mainline RTL and benches
(ID 0x03, release 1.3's bench as the bench of record), `bfr-tri`'s sign-off
limits are locked, and the corner turn's bank read request takes the lane as an
unsigned index, so no rotation reads past the end of `lane_enable`.

Open items stand in `signoff/pending`, which `make signoff` reads. Sign-off's
own rows are none, no locked limit misstates the specification, and no row
starts with `tool:`. The project's own row is `correlation`, wire capacitance
at global route against extraction. The flow's own estimate puts 59.9% of the
4,393 nets over 20 um within 10% on release 1.2's layout, against 95% (run
020). The best of three attempts reached 67.4%, and even routed lengths reach
only 67.1%, because the cause is the exact shape of each net's neighbours,
which no estimate before detailed routing has (flow manual, section Wire RC).
The slack part is met, the largest difference of the worst 500 endpoint slacks
being 6.8 ps.

Known weaknesses that still apply, not targets:

- The `store_single` assertion waits four edges after the register block's
  core reset, which does not exclude every random start (60 of 60 seeds pass).
- TT was not timed with crosstalk.
- The hold margin rests on two layouts (release 1.0's and 1.2's). The
  difference of their losses (0.1 ps) stands in for a rebuild spread of hold.
- The unit proofs cover the corner turn at one lane (two butterfly units), and
  their depth of eight steps ends inside the reset (covers reach step 17).
- The bench checks the profile bank enables at two butterfly units only.
- The clock-tree margin (35 ps) is 18 ps above its worst counted loss
  (16.6 ps in run 020).
- The bench's runs take 45 s in sign-off's count, over the 40 s that keeps
  gate-level runs and mutants quick.
- Power and IR drop rest on the SRAMs' typical-only Liberty views and
  sign-off's stated SRAM current, so they are estimates.
- Rebuilds were tried on one kind of machine only.

## Documents

The documents in `doc/` are written as a reference manual: the design
specification (arithmetic, units, schedule, memories, clocks, floorplan,
timing, size and RTL freeze), the interface (ports, registers, report and
output formats, job order and resets), the integration notes for the SoC top,
the flow manual for rebuilding this block and bringing up the next ASAP7 block,
the hand-off views and their checks, the analyses of the known risks (phase
loop, butterfly multipliers, corner-turn banks, east edge, crosstalk, power and
IR drop), the design review table, the reference model, the verification plan,
the reset derivations, the layout and the release history. `runs/` holds the
table of runs and a record of each run that decided something.

## Tools

The project needs the sign-off command `signoff`, which judges the design
(only its SIGNOFF PASS is a sign-off), together with the team's synthesis,
place-and-route, simulation and equivalence tools, OpenROAD-flow-scripts with
the ASAP7 platform, Verilator and Python 3 with NumPy. `tools/` holds everything
that is specific to the team's tools and says which tool runs each step.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the same for ECO 2's patched sources, the model's self-tests, and the flow through placement with its checks, equivalence and `signoff run --early` |
| `make signoff` | outside CI: the mainline design from a clean checkout to GDS, its abstract and timing models, the whole `signoff run signoff/bfr.toml` and the project's own checks against `signoff/pending`, then ECO 2 and its sign-off (`make eco2-signoff`). `SIGNOFF_FLAGS=--record` writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make views VIEWS_RUN='run N'`, `make check-views` | hand-off views of the routed design into `build/bfr/views`, and each view against its design |
| `make analyses` | the known risks, crosstalk, power, IR drop and layout pictures |

The other targets are listed in the flow manual, section Building the block.

Every figure names its run, and `runs/runs.csv` gives the commit of each run.
The picture is release 1.2's layout of commit c676bd0 (run 020).
