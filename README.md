# Courante-BFR resampler

Courante-BFR is the compressed beamforming-feedback resampler of a Wi-Fi 7
access point. It takes one 802.11 compressed beamforming report (an 8x2 steering
matrix on 64 grouped tones of an 80 MHz segment) from the MAC, rebuilds the
matrices, aligns their phase from tone to tone, and interpolates them to all
1,024 tones through a 32-tap delay profile. Four slots of profiles are kept and
replayed to the precoder on request. The block is flat on ASAP7 with twelve SRAM
macros and runs at 1.12 GHz.

![Routed design of release 1.2, run 020](doc/images/final.png)

## Releases

| Release | Commit | Design of record | Sign-off runs | Signed off |
|---|---|---|---|---|
| 1.0 | 336c631 | run 013 (RTL frozen at 1c9592d) | run 014 (`--record`), run 015 (`--release`, clean checkout) | no |
| 1.1 | 26cf622 | run 016 (ECO 1 on the routed database of run 013) | run 017 (`--record`), run 018 (`--release`, clean checkout) | no |
| 1.2 | 80bbef6 | run 020 (new layout of release 1.1's function, layout of commit c676bd0) | run 021 (`--record`), run 022 (`--release`, clean checkout) | no |
| 1.3 | 9b1c87f | run 023 (ECO 2 on the routed database of run 020, metal and via layers only) | run 024 (`--record`), run 025 (`--release`, clean checkout) | no |

No release is signed off. By the specification, a design is signed off
only when one `make signoff` gives SIGNOFF PASS at every level and the
project's own checks pass. `signoff` itself gives SIGNOFF PASS for every
release, but the project's own correlation check misses its target (see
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
| 1.2 | `git checkout 80bbef6 && make signoff` | release 1.2 from synthesis to GDS, its views, sign-off and own checks |
| 1.3 | `git checkout 9b1c87f && make signoff` | release 1.2 as above, then ECO 2 on its routed database (`build/eco2/final`) after the base-layer digest check, its views and the sign-off and own checks of both levels |

Release 1.2's figures come from runs 020 and 021. Run 022 rebuilt release
1.2 from a clean checkout of 80bbef6 with the release bars: SIGNOFF PASS with
31 checks passed and its record within 2%, every own check passing but the
listed correlation, the final DEF the same byte for byte as run 020's, and CI
passed on the same commit in 707 s.

## Release 1.3: ECO 2, the stored slot, metal-only

STATUS bits 9:8 (STORED_SLOT) give the slot of the latest profile store and
change at the reg_clk edge that sets REPORT for that store; ID reads version
0x03. SLOT_VALID leads STORED_SLOT by one or two reg_clk cycles, so STORED_SLOT
is current once REPORT reads 1 (interface, section Interrupt). The change is
made on release 1.2's routed database with its spare cells, on the metal and
via layers M1 to M5 and V1 to V4 alone, so a chip built from release 1.2's
base layers takes it with new masks for those layers. Release 1.2's RTL, bench
and scripts stay as they are; the RTL and bench changes are patches in `eco/`
that make applies to a copy, and `make eco2` changes the routed database by
the scripts in `flow/eco2/` (flow manual, section Metal-only ECO). Before the
ECO, `make signoff` checks the rebuilt release 1.2 against the committed
digest of its base layers (`signoff/bfr_release12_base.digest`). The run
records are 023 (layout), 024 and 025 (sign-off).

![ECO 2: used spares (yellow) and the 65 nets routed again (red), run 023](doc/images/eco2.png)

| Target of ECO 2 | Goal | Release 1.3 | Source |
|---|---|---|---|
| Cells added, removed, moved or resized, fill and decap included | 0 | 0, 0, 0, 0 | sign-off `frozen` (base layers, placement, clock tree), run 023 |
| Spare cells used | counted, with what remains | 29 of 583: 4 flip-flops, 6 AOI21, 3 OAI21, 7 NOR2, 3 NAND2, 6 INV, in 7 groups; 46 groups whole, 49 free flip-flops, farthest site 36.4 um from a free flip-flop and 28.6 um from a group with free gates | `make eco2-spares-check`, run 023 |
| Nets routed again | at most 150 | 65 | sign-off `frozen`, run 023 |
| Metal and via layers changed | none of M6 to M9 and their vias | M1 to M5 and V1 to V4; V5 and M6 to M9 unchanged | sign-off `frozen` layers, `make eco2-layers`, run 023 |
| Setup at SS and hold at FF, with crosstalk, in `func` and `shift` | at least 0 | func +27.2 and +8.1 ps, shift +332.9 and +7.7 ps | `make eco2-crosstalk`, run 023 |
| New flip-flops on a scan chain, scan shift through every chain | all | 4 of 4 on chain 2 (1,716 flip-flops), shift passes through all 8 chains | `make eco2-check-scan`, `make eco2-scan-shift`, run 023 |
| Power, IR drop, hold buffers | within 1% of release 1.2, no new hold buffer | 58.875 mW (+0.01%), 1.3196% (same), 1,063 (same) | sign-off goals `power_mw` and `ir_drop_pct`, `make eco2-hold-buffers`, run 023 |
| Standard cells' standby leakage at SS | at most 0.33 mW | 0.3269 mW | `make eco2-standby-leakage`, run 023 |
| Equivalence of the ECO netlist with the patched RTL | proved | proved, 6 of 6 items | sign-off `equiv`, run 023 |
| Sign-off of release 1.2 and of ECO 2 | SIGNOFF PASS in both modes | SIGNOFF PASS at both levels, 30 checks passed each; ECO 2 setup +51.4 ps and hold +8.5 ps | `make signoff SIGNOFF_FLAGS=--record`, run 024 |

The whole sign-off of run 024 (`--record`) gave the same figures at both
levels as run 023, and every own check of ECO 2 passed. Run 025 rebuilt
release 1.3 from a clean checkout of 9b1c87f with the release bars: SIGNOFF
PASS at both levels with 31 checks passed each and the records within 2%,
release 1.2's own checks passing but the listed correlation and ECO 2's all
passing, both final DEFs the same byte for byte as runs 020 and 023, in 81
minutes.

The patched bench checks STORED_SLOT after stores into each slot in both
reg_clk phases, reads STATUS at every reg_clk edge from the store to REPORT,
core and register resets with stores before and after, a read at the edge of
the update and ID's version; the report delay bench checks that STORED_SLOT
changes at REPORT's edge and fails with one register more on the slot's path
(`make eco2-report-delay-late`), and ten mutants of the new logic are caught
(`make eco2-mutants`). The scan checks, the scan chain file and the crosstalk
analysis take the used spares as registers, and each fails with a used spare's
clock tied low again (`make eco2-faults`).

## Release 1.2: power recovery

Release 1.2 is a new layout of release 1.1's function, from synthesis on,
in release 1.1's outline and with its ports, pins and pin order. Each SRAM
macro's clock passes only the edges of an access, and each read-data
register is clocked only in the cycle after a read (the rows "macro clock
pins" and "read-data registers" of the power report, run record 019). The
macro clock is scheduled ahead of the macros' input registers, leakage
recovery moves cells with slack to slower threshold voltages after the clock
tree, the scan chains keep the registers of one clock gate together, hold
repair pays one derived margin, and spare cells stand in 53 groups over the
block. The unit proofs show the changed units equal to release 1.1's at their
ports. The run records are 019 (power report), 020 (layout) and 021 and 022
(sign-off).

| Target | Release 1.1 | Goal | Release 1.2 | Source |
|---|---|---|---|---|
| Sign-off power at TT on the workload (`power.macro_mw` unchanged) | 94.85 mW | at most 64 mW | 58.87 mW | sign-off goal `power_mw`, run 021 |
| Standard cells' standby leakage at SS | 0.494 mW | at most 0.33 mW | 0.327 mW | `make standby-leakage`, run 021 |
| Hold buffers | 4,976 | at most 2,000 | 1,063 (none at macro inputs) | `make hold-buffers`, run 021 |
| Macro clock pin ahead of its input registers at FF | not planned | at least 30 ps | 48.2 to 66.8 ps (58.2 to 83.5 ps at SS) | `make clock-report`, run 021 |
| Spare cells | none | about 1% of the cells, every site within about 20 um of a group | 583 cells in 53 groups, 1.08% of the logic cells, farthest site 18.2 um | `make spares-check`, run 021 |
| Setup at SS and hold at FF with crosstalk timed | func only: +20.8 and +9.6 ps | at least 0 in `func` and `shift` | func +28.8 and +8.1 ps, shift +333.7 and +7.7 ps | `make crosstalk-check`, run 021 |
| Outline, ports, pin positions and order | as routed | unchanged | unchanged | sign-off `frozen` against release 1.1's pins, run 021 |
| Every other target of the specification | met | met, SIGNOFF PASS in both modes | SIGNOFF PASS | `signoff run`, run 021 |
| Changed units equal to release 1.1's at their ports | none set | proved, each proof failing on a dropped write | 4 of 4 proved, 4 of 4 failing on their mutant | `make unit-equiv`, `make unit-equiv-bad` |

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

Release 1.1's figures come from run 017 (commits a841780 to 277d632) and the
runs named in each row. Run 018 rebuilt release 1.1 from a clean checkout of
26cf622 with the release bars: SIGNOFF PASS at both levels, records within 2%,
release 1.0's final DEF the same byte for byte as before the ECO, and CI passed
on the same commit.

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

Closed for release 1.3: the release 1.2 review's findings (release 1.1's
sentence on its figures back in its section; covers that reach a written
word at the read-data port of the corner-turn and profile-store proofs, and
their dropped-write mutants failing at that port; the corner-turn double read
measured on release 1.2 and traced to a signed index in the bank read
request); ECO 2 with its patched benches, own mutants and late-slot fault, the
base-layer digest of release 1.2 and its check, the metal-only layout from
spare cells, the scan and clock-pin checks that take the used spares as
registers with their tied-clock faults, the ECO's views, and its sign-off.

Closed for release 1.2: ECO 1 folded into the mainline RTL, bench and
documents; the power report of release 1.1 (run record 019); the gated SRAM
clocks and read registers with their unit proofs and RTL assertions; the
report delay bench, which found that the earlier aim was one cycle off
because the top-level bench stamps an `irq` rise one core cycle late, with
RTL and interface in agreement; the new layout in release 1.1's outline and
pins with the early macro clock, leakage recovery, the derived hold margin,
chains grouped by clock gate and spare cells; crosstalk in both modes; the
hand-off views of release 1.2 and their checks, with the bad-netlist
demonstration of the views' equivalence deciding in 212 s of its 540 s budget
without the synthesis hints (418 s on release 1.0); and sign-off runs in which
`signoff` gives SIGNOFF PASS. The flow's own checks of release 1.2 rerun on
the new layout: stage margins, correlation, SLVT share, utilization,
floorplan, scan, scan shift, four-state and IR drop.

Open items stand in `signoff/pending`, which `make signoff` reads. Sign-off's
own rows are none. The project's own row is:

- `correlation`: wire capacitance at global route against extraction. The
  flow's own estimate puts 59.9% of the 4,393 nets over 20 um within 10% on
  release 1.2's layout, against 95% (run 020; 55.3% on release 1.0's layout,
  run 013). The best of three attempts, a factor for each net from
  global-route usage, pin access and its share of M2 and M3, reached 67.4% on
  release 1.0's layout, and it stays out of the flow because the router's
  estimator takes one value per layer (flow manual, section on correlation).
  Even routed lengths with each net's routed density reach only 67.1%, so the
  cause is the exact shape of each net's neighbours, which no estimate before
  detailed routing has. The slack part of the target is met: the worst 500
  endpoint slacks agree within 30 ps, the largest difference 6.8 ps.

No locked limit misstates the specification, and no row starts with `tool:`.

Findings of release 1.2 that differ from the plan:

- About 4,400 of release 1.1's 4,976 hold buffers were thought to sit at the
  macro inputs. Measured, 553 did and 3,763 sat on scan links between two
  clock branches (run record 019), so the early macro clock alone could not
  reach 2,000, and the chains were grouped by clock gate.
- With sign-off's shift constraints the place-and-route timer still clocked
  every gated register and macro on release 1.1, so the failing case of
  review row P5 was not seen. The shift analysis leaves `scan_en` free
  anyway, and fails on any unclocked clock pin.
- Run 016's database of record was routed on 8 threads, not 4, because
  `make signoff` passed the layout's thread count to the ECO. Its run record
  now names the database and run of each figure.

Known weaknesses, not targets:

- ECO 2 took the spare flip-flops nearest the register block; the farthest
  row site from a free flip-flop is now 36.4 um (18.2 um in release 1.2), and
  no free spare flip-flop lies within 20 um of a reg_clk leaf.
- ECO 2's new registers keep the spare cells' names (`spare_g0_4_flop` and
  so on); the scan chain file and `runs/eco2/spares.tsv` map them to
  `u_regs.pending_slot` and `u_regs.stored_slot`.
- The ECO's `store_single` assertion waits four edges after the register
  block's core reset; a random start whose synchronized reset reads released
  for those edges before the port reset reaches it is not excluded (60 of 60
  seeds passed).
- TT was not timed with crosstalk.
- The hold margin rests on two layouts (release 1.0's and 1.2's); the
  difference of their losses (0.1 ps) stands in for a rebuild spread of hold.
- The unit proofs cover the corner turn at one lane (two butterfly units).
  Their depth of eight steps ends inside the reset, while a written word
  first reaches the read-data port of the corner turn or the profile store at
  step 17, where the covers reach it. A base case that deep took 11 minutes
  for the profile store alone. The corner turn's dropped-write run checks its
  ports only from that step on.
- Release 1.2's netlist, as release 1.1's, reads two corner-turn banks in each
  read cycle where the RTL reads one (0.763% against 0.509% of cycles, `make
  macro-access`). The bank read request at `rtl/bfr_corner_turn.sv` line 140
  has a signed index that reads past the end of `lane_enable` for two of the
  four rotations, and synthesis took that unknown value as free. The outputs
  agree and sign-off's equivalence passed. The project's own equivalence check
  cannot see it, because its reference of the RTL makes the same choice. An
  unsigned index would save about 0.065 mW in sign-off's count and waits for
  the next layout (analysis of the routed design, section Macro access).
- The bench checks the profile bank enables at two butterfly units only.
- The clock-tree margin (35 ps) is 18 ps above its worst counted loss (16.6 ps
  in run 020).
- The bench's runs take 45 s in sign-off's count (ECO 2's patched bench 41.3 s
  in run 024), over the 40 s that keeps gate-level runs and mutants quick.
- Power and IR drop rest on the SRAMs' typical-only Liberty views and
  sign-off's stated SRAM current, so they are estimates.
- Releases 1.0 and 1.1 rebuilt byte for byte on a new machine of the same
  kind (final DEFs 2e842b61... and 5fd8b336...); other kinds of machine were
  not tried.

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
RTL, and the report delay bench as an extra bench of coverage and mutants),
the same for ECO 2's patched sources with `signoff/bfr_eco2.toml`, the
reference model's self-tests, synthesis,
floorplan, scan replacement and placement with their checks, the equivalence
check of the placed netlist against the RTL, and `signoff run --early` on the
placed DEF.

`make signoff` rebuilds the mainline design from a clean checkout to GDS,
builds the abstract and timing models that sign-off compares with the
committed ones, runs the whole `signoff run signoff/bfr.toml`, and then each
of the project's own checks, judged against the rows of `signoff/pending`.
It then checks the rebuilt database against release 1.2's base-layer digest,
builds ECO 2 on it and runs `signoff run signoff/bfr_eco2.toml` and the ECO's
own checks (`make eco2-signoff`).
It runs outside CI and took 54 minutes from a clean checkout of release 1.2
(run 022). At release 1.1's commit it also built ECO 1 and took about 85
minutes (run 017). `SIGNOFF_FLAGS=--record` writes the run's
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
| `make eco2`, `make eco2-views`, `make eco2-own-checks`, `make eco2-faults`, `make eco2-mutants`, `make eco2-report-delay-late`, `make eco2-picture` | ECO 2's layout into `build/eco2/final`, its views, own checks, tied-clock faults, own mutants, late-slot fault and picture |
| `make base-digest-check`, `make base-digest-bad` | release 1.2's rebuilt database against its committed digest, and the check failing on one cell moved |
| `make clock-report`, `make hold-buffers`, `make hold-margin`, `make standby-leakage`, `make spares-check` | release 1.2's own targets: macro clock leads at SS and FF, hold buffers, the hold margin against extraction, standby leakage at SS, spare cells |
| `make crosstalk-check`, `make crosstalk-bad` | setup and hold with neighbours timed in both modes, and the shift analysis seen to fail with one gate unclocked |
| `make unit-equiv`, `make unit-equiv-bad` | sequential proofs of the SRAM wrappers, corner turn and profile store against release 1.1's, and the same proofs failing on a gate that drops one write |
| `make report-delay`, `make report-delay-late` | the report delay bench, and the same bench failing on one more register in the store event's path |
| `make frozen-pins RELEASE11_ODB=...` | writes release 1.1's outline and pins from its final database, built at release 1.1's commit |

The flow, its settings and how to rebuild the block are in the flow manual,
the views in the views manual.
