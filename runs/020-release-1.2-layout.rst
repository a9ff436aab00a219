020: release 1.2, a new layout of release 1.1's function
=========================================================

Release 1.2 recovers power on a new layout of release 1.1's function, from
synthesis on, in release 1.1's outline and with its pins. The RTL changes are
the clock gates of the SRAM wrappers (commit 4629e36): each macro's clock
passes only the edges of an access, for the row "macro clock pins" of run
record 019 (36.2 mW), and each read-data register is clocked only in the cycle
after a read, for the row "read-data registers" (1.0 mW). The layout changes
are in the clock-tree stage (the macro clock scheduled early, leakage
recovery, a hold margin of 5 ps), the scan stitching (registers of one clock
gate together), the pin placement (release 1.1's pins) and the spare cells.
The layout of record is that of commit c676bd0, built on 8 threads; its
whole sign-off without the committed views of release 1.2 is
``build/signoff/full`` of this run, and runs 021 and 022 judge it again.

Attempts
--------

The first layout with the gated macros and the early macro clock (commit
96c548d) kept hold at every macro input without a buffer, but had 3,891 hold
buffers, 3,396 of them on scan links, against the target of 2,000. Read
from the netlist, nearly every buffered link joined two clock branches
(2,067 of 2,210), so the repair padded the skew between gated and free
branches. Three changes followed, each with its reason:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Hold buffers (tree + global route)
     - SLVT cells after recovery
     - Standby leakage at SS
   * - 96c548d
     - gated macros, early macro clock, hold margin 10 ps, recovery in passes
     - 2,688 + 1,203 = 3,891
     - 4,251
     - not measured
   * - hold margin 5 ps
     - margin derived by ``make hold-margin``: endpoints under 30 ps at global
       route lose at most 2.3 ps into the routed design
     - 1,410 + 1,215 = 2,625
     - 4,352
     - not measured
   * - 8750018
     - chains keep the registers of one clock gate together
     - 631 + 446 = 1,077
     - 5,411 (passes taken back too widely)
     - 0.3760 mW
   * - c676bd0
     - recovery one cell and one step at a time, each step kept only while
       the cell's slack holds the 35 ps margin
     - 631 + 432 = 1,063
     - 3,965
     - 0.3269 mW

The recovery in passes swapped every cell above a floor of slack at once, so
that a path of many cells lost far more than its slack and had to be taken
back whole. One step at a time, timed on its own, kept 9,916 cells moved of
which 970 came back in the final pass, in about four minutes of the stage.

Figures of the layout of record
-------------------------------

From the stage logs and the own checks of this run::

  post_cts: threshold voltages before recovery L 15167 R 36168 SL 7348, 908 clock cells held
  post_cts: recovery took 12259 steps on 9916 cells and refused 7837
  post_cts: threshold voltages after recovery L 10849 R 43869 SL 3965
  eco: before, setup 16.76 ps at slow, hold 21.40 ps at slow and 7.70 ps at fast
  eco: nothing to repair

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs 017, 019)
     - Release 1.2 (this run)
     - Source
   * - sign-off power at TT on the workload
     - 94.85 mW
     - 58.87 mW
     - ``signoff run``, ``build/signoff/full``
   * - setup at SS, hold
     - +69.7 ps, +10.5 ps
     - +51.9 ps, +8.5 ps
     - same
   * - cells' standby leakage at SS
     - 0.4937 mW
     - 0.3269 mW
     - ``make standby-leakage``
   * - hold buffers
     - 4,976 (553 at macro inputs, 3,763 on scan links)
     - 1,063 (none at macro inputs)
     - ``make hold-buffers``
   * - macro pin ahead of its input registers
     - not planned
     - 48.2 to 66.8 ps at FF, 58.2 to 83.5 ps at SS
     - ``make clock-report``
   * - crosstalk: setup at SS, hold at FF
     - func +20.8 ps, +9.6 ps (run 013)
     - func +28.8, +8.1 ps; shift +333.7, +7.7 ps
     - ``make crosstalk-check``
   * - spare cells
     - none
     - 53 groups, 583 cells, 1.08% of the logic cells, 18.2 um reach
     - ``make spares-check``
   * - wire capacitance within 10% of extraction
     - 55.3% (run 013)
     - 59.9% of 4,393 nets
     - ``make correlation``
   * - stage losses: clock tree, global route
     - 17.4, 11.0 ps (run 013)
     - 16.6, 13.7 ps
     - ``make margins-all``

Sign-off in this run passed every check but two. ``rebuilt`` failed because
the committed views were still those of release 1.1, and ``record`` because
the figures differ from release 1.1's record. Neither is a fault of the
layout. ``frozen`` passed with ports, pins, pin order and outline kept
against release 1.1's file.

Not checked here
----------------

- TT was not timed with crosstalk.
- The hold margin rests on two layouts (release 1.0's and this one), and the
  difference between them (0.1 ps) stands in for a rebuild spread of hold.
- The corner-turn's netlist reads two banks in some read cycles where the RTL
  reads one (run record 019, found on release 1.1's netlist); it was not
  checked on this netlist.
