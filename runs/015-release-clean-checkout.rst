015: release 1.0 from a clean checkout, with the release bars
==============================================================

A fresh clone of commit 336c631 (release 1.0), with an empty
build folder, was built and judged by ``make signoff SIGNOFF_FLAGS=--release``.
This is the release run of sign-off and the clean-checkout rebuild in one. It
took 49 minutes 37 seconds of wall time, with CI running beside it for the
first 37. The final DEF came out byte for byte the same as that of run 013.

Sign-off::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  bench        15 of 15 items passed, 184 s
  PASS  slack        36 of 36 items passed, 490 s
  PASS  mutants      2 of 2 items passed, 1955 s
  PASS  drc          3 of 3 items passed, 1957 s
  PASS  ir           2 of 2 items passed, 2086 s
  PASS  gatesim      22 of 22 items passed, 2144 s
  PASS  rtl          7 of 7 items passed, 2323 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  figures: synth_cells=48146 die_area_um2=31026 cell_area_um2=9444.5 power_mw=94.85
           setup_slack_ns=0.069668 hold_slack_ns=0.010545
  SIGNOFF PASS bfr: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with those of run 014 in
``runs/signoff.csv`` and found them all within 2%, so the README's figures are
reproduced. The release bars passed, since sign-off's own list of open items
is empty.

The own checks gave the same verdict as in run 014: every check passes except
the two listed open items (correlation at 55.3% against 95%, and the SS timing
model's 16.3 ps of pessimism on ``axil_arvalid``), ``OWN CHECKS OPEN``.

CI (``.ci/run`` with an empty HOME, on another fresh clone of the same commit)
passed in 37 minutes 26 seconds, slowed by the release run beside it. Its early
sign-off on the placed design took most of that time while both shared the
cores.
