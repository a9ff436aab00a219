009: whole sign-off of the routed design
========================================

The routed design of run 008 (pass 3, RTL of commit 0f9eaec with the FIFO
crossings of commit c67db86 in the sign-off configuration) was put through
``signoff run signoff/bfr.toml --out build/signoff/full``, both modes and
every corner. The run took 23 minutes of wall time.

Verdict and failing items of the first run::

  FAIL  structure    4 of 6 items passed, 48 s
          fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axil_rresp[0], axil_rresp[1]
          fail unread_input: 34 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wdata[10] and 29 more
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for bfr: run once with --record, and commit it
  SIGNOFF FAIL bfr (not signed off): 27 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing and deck check passed::

  PASS  slack        36 of 36 items passed, 221 s
  PASS  clocks       22 of 22 items passed, 614 s
  PASS  routing      6 of 6 items passed, 460 s
  PASS  drc          3 of 3 items passed, 983 s
  PASS  lvs          7 of 7 items passed, 284 s
  PASS  ir           2 of 2 items passed, 1085 s
  PASS  gatesim      22 of 22 items passed, 1314 s
  PASS  rtl          7 of 7 items passed, 1378 s

Both structure items are inputs and outputs that the interface document
leaves unused (byte-address bits 1:0, the write strobes, write data above bit
5, and a read response that is always OKAY).

A second whole run with ``--record`` wrote the first rows of
``runs/signoff.csv``, in 22 minutes, with the same figures. The structure
items were then on the pending list, and the record failed only because its
own pending row had nothing left under it::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row bfr:record: remove the row
          note: 16 figures were written to runs/signoff.csv, not compared

The structure items were then listed under ``[[allow]]`` in the sign-off
configuration, the pending list emptied, and a third whole run (19 minutes)
passed with the same figures::

  PASS  structure    7 of 7 items passed
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup slack, SS
     - +31.4 ps
     - +551.7 ps
   * - setup slack, TT and FF
     - +245.9, +298.9 ps
     - +664.4, +723.7 ps
   * - hold slack, SS, TT and FF
     - +29.2, +20.2, +9.1 ps
     - +29.2, +20.2, +9.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 216.00 x 143.64 um (31,026 um2)
   * - placed cells, cell area without taps and fill
     - 54,303, 9,155 um2
   * - utilization, cells, taps and macros over the core (sign-off's measure)
     - 50.9%
   * - utilization over the core less the keep-out (``make check-floorplan``)
     - 52.2%
   * - router markers, DRC violations
     - 0, 0 (33,058 markers in rules that stock blocks break too)
   * - wire length
     - 323,058 um
   * - clock latency, skew, port skew, worst clock slew
     - 218 ps, 16.8 ps, 5.4 ps, 34.7 ps
   * - power, IR drop
     - 94.6 mW, 2.40%

The deck ran on 66 of the die's 330 windows, so the other windows were not
checked. The SRAMs have no layout and were taken as their LEF pins by drc and
lvs, and their power is only what their Liberty states. Paths through the
SRAMs are timed on typical views with the 10% derate.

The last repair (``flow/eco.tcl``) had nothing to do on this design. Its
repair branch was tried once on a copy of the routed database with the setup
uncertainty raised to 60 ps: it started at -10.4 ps at SS, resized 54 cells,
added 12 hold buffers, rerouted 29 nets without a router marker and ended at
+0.2 ps.
