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

![Routed bfr-fast, layout of release 1.7 (run 041)](doc/images/fast_final.png)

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
| 1.7 | f1cd635 | run 041, `bfr-fast` laid out anew with the routed leakage recovery's new bounds; release 1.6's `bfr` and `bfr-tri` | 041, 042 |

A release is rebuilt with `git checkout COMMIT && make signoff`. The release
history gives what changed in each release, why, and its runs.

`eco/` keeps the scripts, patches, make rules and sign-off configurations of
the two ECOs, each under the paths it had in its release: ECO 1 (report
interrupt, `eco/report_interrupt/`) runs at 26cf622, and ECO 2 (stored slot,
`eco/stored_slot/`) at 9b1c87f. Both changes are part of the RTL and the
layouts since, so neither make nor CI reads that folder.

## Targets and figures

Figures are release 1.7's. `bfr` and `bfr-tri` keep release 1.6's layouts
from run 038 (final DEFs `b58444e7...` and `5643ac50...`), and `bfr-fast` is
the layout of run 041 (`c89d3165...`), run through `signoff run` with the
record on the scripts of 65ddd87 and its own checks on the same build. Run
042, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of f1cd635,
rebuilt the same three DEFs and gave every figure of runs 038 and 041 again.
Power and IR drop rest on the SRAMs' typical-only views and sign-off's stated
SRAM current, so they are estimates. Each level's committed power summary (`views/`,
`views/bfr-fast/`, `views/bfr-tri/`) gives its power, the current and worst
drop of each rail and the current of each M9 strap; `make power-summary`
builds it from the level's own sign-off run.

| Target | Goal | `bfr` | `bfr-fast` | `bfr-tri` |
|---|---|---|---|---|
| Sign-off, modes func and shift | SIGNOFF PASS | PASS, 31 passed (run 042) | PASS, 31 passed (run 042) | PASS, 30 passed (run 042) |
| Setup / hold | at least 0 | +82.4 / +11.4 ps | +58.9 / +9.1 ps | +65.8 / +10.3 ps |
| Crosstalk, func setup SS / hold FF (own check) | at least 0 | +31.7 / +10.6 ps | +20.2 / +8.1 ps | +27.7 / +10.0 ps |
| Power at TT on the workload | 64, 65, 64 mW at most | 58.81 mW | 62.35 mW | 58.74 mW |
| Standby leakage at SS | 0.33, 0.50, 0.33 mW at most | 0.3136 mW | 0.4871 mW | 0.3138 mW |
| Utilization | 53 +/- 1%, 53 +/- 1%, 65 +/- 1% | 53.02% | 53.73% | 65.44% |
| SLVT share; static IR drop | at most 28%; at most 3% | 6.7%; 1.26% | 11.3%; 1.32% | 6.9%; 1.79% |
| Hold buffers; macro clock lead at FF | at most 2,000; at least 30 ps | 976; 41.4 ps | 1,153; 44.3 ps | 1,136; 36.0 ps |
| Spare cells, farthest site | about 1%, within about 20 um | 1.07%, 18.3 um | 1.04%, 18.2 um | 0.95%, 15.8 um |
| Cycles per 80 MHz segment, scaled to four butterfly units | at most 16,000 | 12,071 | 12,071 | 12,071 |
| Wire capacitance at global route within 10% of extraction | 95% of nets over 20 um | 57.9% (open) | 59.7% (open) | 63.7% (open) |
| Worst 500 endpoint slacks at global route within 30 ps of extraction | all | 500 of 500 | 500 of 500 | 500 of 500 |

The specification's targets table gives every target at each level, and the
verification plan's results table gives every check with its run.

## What is closed and what is open

Release 1.7 mends `bfr-fast`'s standby leakage, which release 1.6's layout
left at 0.5046 mW against its 0.50 mW target. The routed leakage recovery of
`bfr-fast` now keeps 5 ps at every endpoint and may take up to 15 ps from each
endpoint under 200 ps (flow manual, section Last repair). On the new layout it
takes the SLVT cells from the tree stage's 8,430 to 6,430, and the standby
leakage at SS to 0.4871 mW, while crosstalk setup at SS keeps +20.2 ps and the
stage from global route loses 21.0 ps of its 25 ps margin (run 041). The RTL
and the layouts of `bfr` and `bfr-tri` are release 1.6's, which mended three
faults at the ports (release history).

Open: the capacitance share of the correlation target,
`correlation-capacitance` at every level, stands in `signoff/pending`
(`correlation-capacitance`, `fast-correlation-capacitance`,
`tri-correlation-capacitance`). The flow's wire estimate before detailed
routing cannot follow the shape of each net's neighbours (flow manual, section
Wire RC). The slack part of that target, the own check `correlation`, passes
at every level.

Run 042 gave SIGNOFF PASS at every level (31, 31 and 30 passed, lock 3/3,
record 18/18, rebuilt 4/4), and every own check of every level ran to its end
there. They ended OPEN on the capacitance share alone (35 of 36, 27 of 28 and
24 of 25 passed), and each report equals that of runs 038 and 041 but for the
commit that it names.

A design is signed off only when one `make signoff` gives SIGNOFF PASS at every
level and the project's own checks pass, so no release is signed off, and the
blocks go to integration on that footing. No locked limit misstates the
specification, and no pending row starts with `tool:`. The known limitations,
each with its figure and run, are listed in the specification, section Known
limitations.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench, coverage and mutants through `signoff run --only`, with the port benches, the model's self-tests, and at each level the flow through placement with its checks, equivalence and `signoff run --early`; 1,024 s on a clean clone of 0c4bbf6, alone |
| `make signoff` | both syntheses, the three levels to GDS, their views, each level's whole `signoff run` and the project's own checks; 2 h 25 min to 3 h from a clean checkout (runs 037 and 042); `SIGNOFF_FLAGS=--record` or `--release` |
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
