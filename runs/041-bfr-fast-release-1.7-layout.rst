041: bfr-fast's layout of release 1.7
=====================================

Release 1.6's ``bfr-fast`` leaked 0.5046 mW at SS against its target of
0.50 mW (runs 038 and 039). Its tree stage had left 8,430 SLVT cells, and the
routed leakage recovery, bounded at 10 ps kept at every endpoint and 10 ps
taken from each endpoint under 200 ps, moved them only to 6,707. 411f105 sets
the bounds to 5 ps and 15 ps, the third attempt of run 040. The change reaches
``flow/config_fast.mk`` alone, so ``bfr`` and ``bfr-tri`` keep their layouts.

The level was laid out again in the main checkout at 65ddd87 on its kept
build: the changed configuration restarted the flow at the floorplan, on the
same synthesis (``make LEVEL=bfr-fast place route finish final`` on 5
threads, 06:20 to 06:32). ``make LEVEL=bfr-fast views`` and ``base-digest``
followed, then ``signoff run signoff/bfr_fast.toml -j 4 --record`` (06:35 to
07:54) beside ``make LEVEL=bfr-fast own-verdict``.

Every stage before the routed recovery came out as in run 038. The recovery's
log::

    eco: threshold voltages before recovery L 12777 R 40828 SL 8430, 902 clock cells held
    eco: before recovery, worst setup 4.5 ps, hold 7.7 ps
    eco: recovery moved 4635 cells, took 1221 back, worst setup 3.3 ps
    eco: threshold voltages after recovery L 13060 R 42545 SL 6430
    eco: nothing to repair

The final DEF, ``c89d31651058003d...``, is that of run 040's third attempt.

Result
------

Sign-off failed ``rebuilt`` alone, on release 1.6's committed views, which
0d94339 replaces with this run's, with its power summary, base-layer digest
and recorded figures::

    SIGNOFF FAIL bfr-fast (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

A later ``signoff run --only rebuilt`` against the new views passed 4 of 4.
The DRC deck gave 33,025 markers, all of the stock classes.

.. list-table::
   :header-rows: 1

   * - Figure of ``bfr-fast``
     - release 1.6 (run 038)
     - release 1.7 (run 041)
   * - SLVT cells after the routed recovery (share)
     - 6,707 (11.7%)
     - 6,430 (11.3%)
   * - standby leakage at SS (limit 0.50 mW)
     - 0.5046 mW
     - 0.4871 mW
   * - sign-off setup, hold
     - +59.4, +9.1 ps
     - +58.9, +9.1 ps
   * - crosstalk setup at SS, hold at FF (``func``)
     - +21.0, +8.1 ps
     - +20.2, +8.1 ps
   * - loss from global route into the routed design (margin 25 ps)
     - 17.5 ps
     - 21.0 ps
   * - worst 500 endpoint slacks, estimate at global route less extraction
     - -8.0 to +14.3 ps
     - -4.5 to +23.9 ps
   * - power at TT on the workload (limit 65 mW)
     - 62.38 mW
     - 62.35 mW
   * - worst static drop, VSS
     - 1.32%
     - 1.32%
   * - global-route overflow before the extra passes, final
     - 17 tracks, 0
     - 17 tracks, 0

The recovery swaps threshold voltages only, so wires, hold buffers (1,153),
spare cells, scan chains, the clock tree and the macro clock lead (44.3 ps at
FF) are those of run 038, and the picture of the routed layout is byte for
byte the same. The correlation's slack difference widens because the
recovery slows cells after global route. The capacitance share stays at
59.7% of 4,460 nets, the open item.

Own checks
----------

``make LEVEL=bfr-fast own-verdict`` ran beside the sign-off on the same build
(06:36 to 08:05) and ended OPEN on ``fast-correlation-capacitance`` alone,
27 of 28 passed::

    standby leakage at SS: 0.4871 mW, limit 0.50 mW
    slvt_share: pass 11.3% of 57112 standard cells (SLVT 6430, LVT 8137, RVT 42545; limit 28%), ...
    crosstalk: setup    +20.2 ps in func  at SS (met)
    stage_margin: worst loss 21.0 ps at u_phase_align.second_low_3[19]$_DFF_P_/D (83.91 to 62.87 ps), median 8.2 ps, margin 25 ps
    macro_access: PASS, 0 of 12 macros differ

``base-digest-check`` and ``power-summary`` ran after the new digest and
summary were written, and both passed. ``abstract-footprint`` passed (283 pins
with 315 port rectangles equal to ``bfr``'s abstract) and its moved-pin fault
failed as it must. ``make LEVEL=bfr-fast analyses`` then gave the tables that
the analysis document cites (loop +34.5 ps with crosstalk at a depth of 20
cells, SLVT shares of 16.67% and 16.29% in the two butterfly units). Its
pictures were not committed.
