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

![Routed bfr-fast, layout of record of run 031](doc/images/fast_final.png)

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

A release is rebuilt with `git checkout COMMIT && make signoff`. The release
history gives what changed in each release, why, and its runs.

## Targets and figures

Figures are release 1.5.2's, from run 037 (`make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of a536bf5), which rebuilt
release 1.5's three final DEFs (`22bf8611...`, `1be76ea2...`, `fcfac0da...`)
and gave every sign-off figure of run 035 again but the bench's simulation
time; both met run 032's recorded figures. Power and IR drop rest on the SRAMs'
typical-only views and sign-off's stated SRAM current, so they are estimates.
Each level's committed power summary (`views/`, `views/bfr-fast/`,
`views/bfr-tri/`) gives its power, the current and worst drop of each rail and
the current of each M9 strap; `make power-summary` builds it from the level's
own sign-off run. The committed ones come from run 035's reports (run 036),
and run 037 built them again byte for byte from its own.

| Target | Goal | `bfr` | `bfr-fast` | `bfr-tri` |
|---|---|---|---|---|
| Sign-off, modes func and shift | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed | PASS, 30 passed |
| Setup / hold | at least 0 | +52.8 / +12.4 ps | +53.2 / +11.6 ps | +72.2 / +11.1 ps |
| Crosstalk, func setup SS / hold FF (own check) | at least 0 | +28.4 / +10.4 ps | +18.5 / +6.9 ps | +35.8 / +10.9 ps |
| Power at TT on the workload | 64, 65, 64 mW at most | 58.79 mW | 62.52 mW | 59.03 mW |
| Standby leakage at SS | 0.33, 0.50, 0.33 mW at most | 0.3160 mW | 0.4405 mW | 0.3235 mW |
| Utilization | 53 +/- 1%, 53 +/- 1%, 65 +/- 1% | 53.07% | 53.65% | 65.73% |
| SLVT share; static IR drop | at most 28%; at most 3% | 6.8%; 1.30% | 10.7%; 1.36% | 6.9%; 1.80% |
| Hold buffers; macro clock lead at FF | at most 2,000; at least 30 ps | 1,179; 40.9 ps | 1,094; 55.5 ps | 1,240; 34.6 ps |
| Spare cells, farthest site | about 1%, within about 20 um | 1.07%, 18.4 um | 1.05%, 18.5 um | 0.95%, 15.8 um |
| Cycles per 80 MHz segment, scaled to four butterfly units | at most 16,000 | 12,071 | 12,071 | 12,071 |
| Wire capacitance at global route within 10% of extraction | 95% of nets over 20 um | 60.5% (open) | 59.4% (open) | 61.8% (open) |

The specification's targets table gives every target at each level, and the
verification plan's results table gives every check with its run.

## What is closed and what is open

Run 037 gave SIGNOFF PASS at every level, and every own check passed (the
mixed-corner timing-model check on its required MISS) but the three
correlation rows in `signoff/pending` (`correlation`, `fast-correlation`,
`tri-correlation`). The flow's wire estimate before detailed routing cannot
follow the shape of each net's neighbours (flow manual, section Wire RC),
while the slack part of the target is met. A design is
signed off only when one `make signoff` gives SIGNOFF PASS at every level and
the project's own checks pass, so no release is signed off, and the blocks go
to integration on that footing. Release 1.5.2 brings the own checks to 35, 27
and 24 at `bfr`, `bfr-fast` and `bfr-tri`: at every level the committed power
summary against the built one, with its bad copy, and `corner-hold` (its bad
inputs at `bfr`), which times hold
at FF with the SS and FF libraries loaded together, as the layout stages do,
against the FF libraries alone, as sign-off does. On release 1.5's layouts
(run 036) the endpoints whose worst hold path passes through the XOR2/XNOR2
arcs that the two-corner session passes by read up to 9.5 ps too well there,
but keep at least 24.7 ps routed; the worst routed FF hold alone is 10.38,
5.69 and 10.38 ps, and the hold margin derived from one corner a session is
still 5 ps. Run 036 ran the new checks on run 035's build, and run 037 ran
them in a whole `make signoff`, with the same figures: every own check passed
there but the correlation row of each level (34 of 35, 26 of 27, 23 of 24).
No locked limit misstates the specification, and no pending row starts with
`tool:`. The known limitations, each with its
figure and run, are listed in the specification, section Known limitations.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | what CI runs: bench, coverage and mutants through `signoff run --only`, the model's self-tests, and at each level the flow through placement with its checks, equivalence and `signoff run --early`; 1,026 s on a536bf5 (beside run 037) |
| `make signoff` | both syntheses, the three levels to GDS, their views, each level's whole `signoff run` and the project's own checks; about 2 h 25 min from a clean checkout (run 037, alone but for CI); `SIGNOFF_FLAGS=--record` or `--release` |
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
