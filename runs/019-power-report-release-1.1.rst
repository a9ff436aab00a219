019: power of release 1.1 on the workload, by part
==================================================

Release 1.1 draws 94.85 mW at TT on the bench's workload in sign-off's count
(run 017). This record splits that figure into the parts that the power
changes of release 1.2 act on. The design was rebuilt from commit 4ac654c, and
its ECO database is that of runs 017 and 018 (final DEF SHA-256
5fd8b336...). Sign-off's power group ran on it with its own output folder::

    signoff run signoff/bfr_eco1.toml --only power -j 3 --out build/signoff/power_b2

    PASS  power        4 of 4 items passed, 524 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_128x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=94.855

The figure equals that of run 017. Its activity is the workload run of the
bench on the final netlist (179.7 us, 201,246 core cycles), annotated on every
pin, and its table ``power/instances.tsv`` gives the internal, switching and
leakage power of each instance. ``analysis/power_split.tcl`` (``make
build/bfr/analysis/power_split.tsv`` on the current design) reads that table
with the final DEF in the open timer and adds the instances up by kind, unit
and threshold voltage. The macros' clock pins are separated by computing the
macros again with the same pin activity and a still clock. Standby leakage
at SS and the place of each hold buffer come from the same script, which ran
by hand on release 1.1's files with one thread in about 6 minutes.

Split of the sign-off figure
----------------------------

Sign-off adds the specification's SRAM current (``power.macro_mw``) to each
macro, whatever the macro does. The Liberty view of both macros charges
1.345 pJ on each edge of the clock pin, with or without an access, so the
macros' own power is their clock pins and their leakage. Clock-tree cells are
those that drive a clock net (163 clock gates, the rest buffers and
inverters). Hold buffers are the instances named ``hold<N>``, which is how
the repair names the buffers it inserts for hold (3,856 BUFx2 and 1,120
BUFx4).

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Power at TT
     - Share
   * - SRAM current of the specification (8 x 2.5 mW, 4 x 4.0 mW)
     - 12
     - 36.000 mW
     - 38.0%
   * - macro clock pins (corner-turn 24.103, profile store 12.051)
     - 12
     - 36.154 mW
     - 38.1%
   * - macro leakage (128.9 uW each, typical view)
     - 12
     - 1.547 mW
     - 1.6%
   * - macro data pins and outputs
     - 12
     - 0.005 mW
     - 0.0%
   * - clock tree
     - 673
     - 4.220 mW
     - 4.4%
   * - macro clock buffers (``sram_clock_buffer_*``)
     - 12
     - 0.231 mW
     - 0.2%
   * - flip-flops, less the read-data registers
     - 12,405
     - 10.186 mW
     - 10.7%
   * - read-data registers of the SRAM wrappers
     - 768
     - 0.993 mW
     - 1.0%
   * - combinational cells
     - 38,316
     - 5.387 mW
     - 5.7%
   * - hold buffers
     - 4,976
     - 0.132 mW
     - 0.1%
   * - total (each macro counted once)
     - 57,162
     - 94.855 mW
     - 100%

The clock pins' share equals 12 x 2 x 1.345 pJ x 1.12 GHz, and with the clock
still the macros' internal power is zero, so the data pins add nothing. The
clock tree and macro clock buffers give sign-off's ``clock_power_mw``
(4.451 mW), the flip-flops and read-data registers its
``sequential_power_mw`` (11.179 mW), and the combinational cells and hold
buffers its ``combinational_power_mw`` (5.519 mW).

The standard cells' 21.15 mW by unit (macros left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Read-data registers
     - Combinational
     - Hold buffers
     - Clock tree
     - Total
   * - butterfly units
     - 4.762
     - 0
     - 4.289
     - 0.083
     - 0.064
     - 9.199 mW
   * - corner-turn
     - 0.176
     - 0.644
     - 0.028
     - 0.012
     - 0.000
     - 0.860 mW
   * - profile store
     - 0.203
     - 0.350
     - 0.039
     - 0.010
     - 0
     - 0.602 mW
   * - others, with the clock trunk and macro clock buffers
     - 5.045
     - 0
     - 1.031
     - 0.027
     - 4.386
     - 10.489 mW

Most flip-flop power is internal power of the clock pin (9.58 of
10.19 mW), about 0.8 uW for each flip-flop at 1.12 GHz.

Macro access in the workload
----------------------------

The duty of each macro's ``ce`` was measured on the RTL of release 1.1 (the
ECO sources, ``+test=workload``, 201,248 core cycles) with the simulator's
toggle counts and ``analysis/saif_bits.py``. Every bank of a unit behaves
alike.

.. list-table::
   :header-rows: 1

   * - Macros
     - Cycles with ``ce`` high, each
     - Writes
     - Reads
     - Duty, RTL
     - Duty, final netlist
   * - corner-turn banks 0 to 7
     - 1,024
     - 512
     - 512
     - 0.509%
     - 0.763%
   * - profile store banks 0 to 3
     - 16,896
     - 512
     - 16,384
     - 8.40%
     - 8.40%

The netlist column is the ``ce_in`` pin's duty in sign-off's run. In the
final netlist the corner-turn's ``bank_read[0]`` and ``bank_read[2]`` share
one D net, as do ``bank_read[1]`` and ``bank_read[3]``, and the net depends on
``rd_tone[1]`` alone, so two banks of the read buffer are read in each read
cycle where the RTL reads one. Outputs do not change, because the lane select
takes only the addressed bank. Both simulations agree on every other
flip-flop. The cause in synthesis was not looked into.

Standby leakage at SS
---------------------

The project's own standby analysis (``analysis/power.tcl`` with no activity,
in the place-and-route tool's timer) gives release 1.1's 0.494 mW. The open
timer gives 0.548 mW for the same cells and libraries, the whole difference
in the SLVT cells, so the unit split below is that timer's.

.. list-table::
   :header-rows: 1

   * - Threshold voltage
     - Instances
     - Standby at SS
     - Share
     - Open timer, butterfly units / others / corner-turn and profile store
   * - LVT
     - 10,762
     - 0.087 mW
     - 18%
     - 0.049 / 0.038 / 0.001 mW
   * - RVT
     - 39,080
     - 0.070 mW
     - 14%
     - 0.030 / 0.034 / 0.007 mW
   * - SLVT
     - 7,308
     - 0.337 mW
     - 68%
     - 0.256 / 0.125 / 0.008 mW
   * - all standard cells
     - 57,150
     - 0.494 mW
     - 100%
     - 0.336 / 0.197 / 0.016 mW

At TT on the workload the cells' leakage is only 0.097 mW, so leakage
recovery is a standby matter. The butterfly units hold 5,207 of the 7,308
SLVT cells and two thirds of their leakage.

Hold buffers
------------

Each hold buffer's chain of buffers was followed to the first pin of a
macro, flip-flop or gate that it delays.

.. list-table::
   :header-rows: 1

   * - Delayed pin
     - Hold buffers
     - Pins
   * - macro inputs (``wd_in`` 500, ``addr_in`` 34, ``ce_in`` 14, ``we_in`` 5)
     - 553
     - 290
   * - scan input (SI) of the next flip-flop in a chain
     - 3,763
     - 3,455
   * - functional D input (and one SE)
     - 417
     - 213
   * - gate inputs (177 in the corner-turn)
     - 243
     - 142
   * - total
     - 4,976
     -

Three quarters of the hold buffers delay scan connections, which the layout's
constraints time together with the functional paths. Only 553 sit at the
macros' inputs, against the 4,400 that the plan for release 1.2 assumed.

What each planned change acts on
--------------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Row of this report
     - Expected saving at TT on the workload
   * - a clock gate for each macro, opened for the edge of an access
     - macro clock pins, 36.154 mW, with the duties above
     - 35.2 mW: 23.98 mW in the corner-turn, 11.04 mW in the profile store
       and 0.22 mW of the macro clock buffers behind the gates, less about
       0.02 mW for twelve gates clocked in every cycle
   * - the read-data register loaded only in the cycle after a read
     - read-data registers, 0.993 mW (reads in 0.25% of cycles in the
       corner-turn and 8.14% in the profile store)
     - 0.96 mW in the registers, plus the share of the clock leaves that
       drive only them, which was not separated
   * - early macro clock and hold margin paid once
     - hold buffers, 4,976, of which 553 at the macro inputs
     - below 0.02 mW; the count falls by about 550 at most, and 3,763
       buffers on scan connections stay
   * - leakage recovery after the clock tree
     - SLVT standby, 0.337 of 0.494 mW
     - none at TT (0.08 mW of SLVT leakage); at SS about 38 nW for each cell
       moved from SLVT to LVT, so the 0.33 mW target needs about 4,300 moves

With the two gates, release 1.2 would draw about 58.7 mW on the same
workload, the SRAM current of the specification (36.0 mW) being most of it.

Not run
-------

- The gate savings are computed from this report's rows and the RTL duty,
  not measured on a gated layout. With the netlist's corner-turn reads the
  macro gate saves 0.06 mW less.
- The macros' power rests on their typical Liberty view, so every macro
  figure here is an estimate.
- The clock-tree leaves that drive only read-data registers were not split
  from the rest of the tree.
- The difference between the two timers' SLVT standby leakage was not
  explained.
- Power at SS and FF, and glitch power.
- ``make build/bfr/analysis/power_split.tsv`` on the current design. The
  script's own checks were seen to stop it on a table with another header
  and on one with the last 100 instances missing.
