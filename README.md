# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. From one 802.11 compressed beamforming report of the MAC (an 8x2
steering matrix on 64 grouped tones of an 80 MHz segment) it rebuilds the
matrices, aligns their phase from tone to tone, interpolates them to all 1,024
tones through a 32-tap delay profile, and keeps four slots of profiles that are
replayed to the precoder on request. The block is flat on ASAP7 with twelve
SRAM macros. One RTL is laid out at three levels: `bfr`, the single-radio block
at 1.12 GHz; `bfr-fast`, its faster grade at 1.28 GHz in the same outline and
pins; and `bfr-tri`, the tri-band derivative in a square outline at 1.12 GHz.

![Routed bfr-fast, layout of release 1.6 (run 038)](doc/images/fast_final.png)

## Releases

| Release | Commit | Design of record | Sign-off runs |
|---|---|---|---|
| 1.0 | 336c631 | run 013 | 014, 015 |
| 1.1 | 26cf622 | run 016, ECO 1 (report interrupt) on release 1.0 | 017, 018 |
| 1.2 | 80bbef6 | run 020, power recovery, new layout | 021, 022 |
| 1.3 | 9b1c87f | run 023, ECO 2 (stored slot) on release 1.2, metal only | 024, 025 |
| 1.4 | 8b72b3b | run 026, `bfr` and `bfr-tri` from one synthesis | 027, 028 |
| 1.4.1 | 973a9b4 | release 1.4's layouts, spare list fix, the faster grade's limits | 029 |
| 1.5 | c47d8ee | run 031, `bfr-fast`; release 1.4's `bfr` and `bfr-tri` | 032, 033 |
| 1.5.1 | cc06d6b | release 1.5's layouts, with the mixed-corner timing-model check and the documents rewritten | 035 |
| 1.5.2 | a536bf5 | release 1.5's layouts; supply figures from a run; the fast-corner hold measured | 037 |
| 1.6 | 852a076 | run 038, new layouts: AXI4-Lite channels apart, a dropped report counted once, power-up from random state | 038, 039 |

A release is rebuilt with `git checkout COMMIT && make signoff`. The release
history gives what changed in each release, why, and its runs.

`eco/` keeps the scripts, patches, make rules and sign-off configurations of
the two ECOs, each under the paths it had in its release: ECO 1 (report
interrupt, `eco/report_interrupt/`) runs at 26cf622, and ECO 2 (stored slot,
`eco/stored_slot/`) at 9b1c87f. Both changes are part of the RTL and the
layouts since, so neither make nor CI reads that folder.

## Targets and figures

Figures are release 1.6's, from run 038 (`make signoff SIGNOFF_FLAGS=--record`
on the RTL and scripts of 852a076, with the own checks run on its build
afterwards), which laid out the three levels anew: final DEFs `b58444e7...`,
`1ccf553b...` and `5643ac50...`. Run 039, `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of 852a076, rebuilt the same
three DEFs and gave every sign-off figure of run 038 again. Power and IR drop
rest on the SRAMs' typical-only views and sign-off's stated SRAM current, so
they are estimates. Each level's committed power summary (`views/`,
`views/bfr-fast/`, `views/bfr-tri/`) gives its power, the current and worst
drop of each rail and the current of each M9 strap; `make power-summary`
builds it from the level's own sign-off run.

| Target | Goal | `bfr` | `bfr-fast` | `bfr-tri` |
|---|---|---|---|---|
| Sign-off, modes func and shift | SIGNOFF PASS | PASS, 31 passed (run 039) | PASS, 31 passed (run 039) | PASS, 30 passed (run 039) |
| Setup / hold | at least 0 | +82.4 / +11.4 ps | +59.4 / +9.1 ps | +65.8 / +10.3 ps |
| Crosstalk, func setup SS / hold FF (own check) | at least 0 | +31.7 / +10.6 ps | +21.0 / +8.1 ps | +27.7 / +10.0 ps |
| Power at TT on the workload | 64, 65, 64 mW at most | 58.81 mW | 62.38 mW | 58.74 mW |
| Standby leakage at SS | 0.33, 0.50, 0.33 mW at most | 0.3136 mW | **0.5046 mW (missed)** | 0.3138 mW |
| Utilization | 53 +/- 1%, 53 +/- 1%, 65 +/- 1% | 53.02% | 53.73% | 65.44% |
| SLVT share; static IR drop | at most 28%; at most 3% | 6.7%; 1.26% | 11.7%; 1.32% | 6.9%; 1.79% |
| Hold buffers; macro clock lead at FF | at most 2,000; at least 30 ps | 976; 41.4 ps | 1,153; 44.3 ps | 1,136; 36.0 ps |
| Spare cells, farthest site | about 1%, within about 20 um | 1.07%, 18.3 um | 1.04%, 18.2 um | 0.95%, 15.8 um |
| Cycles per 80 MHz segment, scaled to four butterfly units | at most 16,000 | 12,071 | 12,071 | 12,071 |
| Wire capacitance at global route within 10% of extraction | 95% of nets over 20 um | 57.9% (open) | 59.7% (open) | 63.7% (open) |
| Worst 500 endpoint slacks at global route within 30 ps of extraction | all | 500 of 500 | 500 of 500 | 500 of 500 |

The specification's targets table gives every target at each level, and the
verification plan's results table gives every check with its run.

## What is closed and what is open

Release 1.6 mends three faults at the ports: the register port lost a write
whose AXI4-Lite address and data came in different cycles, a core reset
during the discard of a dropped report counted it again, and a power-up at
the minimum reset lengths from a random state could count dropped reports and
set ERROR. Three port benches, each seen to fail on release 1.5.2's RTL,
stand in every level's sign-off configuration (verification plan, section Port
benches). The own check `correlation` now holds the slack part of the
correlation target, and only the capacitance share, `correlation-capacitance`,
stands in `signoff/pending` (`correlation-capacitance`,
`fast-correlation-capacitance`, `tri-correlation-capacitance`). The flow's
wire estimate before detailed routing cannot follow the shape of each net's
neighbours (flow manual, section Wire RC).

Open, besides the capacitance share:

- `bfr-fast`'s standby leakage at SS is 0.5046 mW against 0.50 mW on release
  1.6's layout, so its own check `standby-leakage` fails (runs 038 and 039).
  The tree stage of this layout left 8,430 SLVT cells (7,763 on release 1.5's),
  more than the routed recovery moves off SLVT within its bounds. Of three
  bounds tried on the routed recovery (run 040), a loss bound only on cells
  under 200 ps and a margin of 5 ps both stayed over the target, and a margin
  of 5 ps with a loss of 15 ps gave 0.4871 mW with crosstalk setup +20.2 ps.
  That layout is not yet signed off or released, so the miss stands at release
  1.6. It is not in `signoff/pending`.

Run 039 gave SIGNOFF PASS at every level (31, 31 and 30 passed, lock 3/3,
record 18/18, rebuilt 4/4). Its own checks ended OPEN at `bfr` (35 of 36) and
`bfr-tri` (24 of 25) on the capacitance share alone. At `bfr-fast` they
failed on `fast-standby-leakage` besides the open capacitance share, and they
were stopped by mistake during their 20th check; the rest was run on the
run's build afterwards, but for `macro-access-check`, which passed on the same
final DEF in run 038 (run record of run 039).

A design is signed off only when one `make signoff` gives SIGNOFF PASS at every
level and the project's own checks pass, so no release is signed off, and the
blocks go to integration on that footing. No locked limit misstates the
specification, and no pending row starts with `tool:`. The known limitations,
each with its figure and run, are listed in the specification, section Known
limitations.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench, coverage and mutants through `signoff run --only`, with the port benches, the model's self-tests, and at each level the flow through placement with its checks, equivalence and `signoff run --early`; 1,215 s on a clean clone of 852a076 (beside run 039) |
| `make signoff` | both syntheses, the three levels to GDS, their views, each level's whole `signoff run` and the project's own checks; about 2 h 25 min from a clean checkout (run 037, alone but for CI); `SIGNOFF_FLAGS=--record` or `--release` |
| `make correlation`, `make correlation-capacitance` | the slack part of the correlation target with the estimates' coverage and the stage margin, then the capacitance share from the same tables |
| `make LEVEL=bfr-fast ...`, `make LEVEL=bfr-tri ...` | any target at another level (build folder `build/LEVEL`, reports in `runs/LEVEL`) |
| `make views`, `make check-views` | hand-off views of the level's routed design, and each view against its design |
| `make route-counts` | the level's global-route overflow and detailed-route violations from its layout logs |
| `make power-summary` | the level's power summary from its sign-off run, against the committed one |
| `make corner-hold` | hold at FF with SS and FF loaded together against FF alone, and the hold margin derived from each |
| `make analyses` | crosstalk, power, IR drop and the layout pictures |

Run one `make signoff` at a time: two side by side ran out of the machine's
47 GB (run 032). The flow manual, section Building the block, lists every
target. `runs/` holds the table of runs and a record of each run that decided
something. The figures of this file come from the runs named in it.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS is a
sign-off), the team's synthesis, place-and-route, simulation and equivalence
tools, OpenROAD-flow-scripts with the ASAP7 platform, Verilator, KLayout's
Python module, and Python 3 with NumPy. `tools/` holds all that is specific to
the team's tools and says which tool runs each step.
