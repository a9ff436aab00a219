ECO 2: scan and clock pin checks with the used spares
======================================================

The scan checks and the clock pin count of the crosstalk analysis were run on
ECO 2's final design from ``make eco2`` (database, DEF, netlist, SPEF, scan
files and ``spares_used.tsv``), the layout of commit f4f48ea with its 61
changed nets, with ``USED_SPARES`` naming its list and the scripts of commit
8a35d7b. The list holds 32 cells, of which four are flip-flops
(``spare_g0_3_flop``, ``spare_g0_4_flop``, ``spare_g0_5_flop`` and
``spare_g1_4_flop``) and 28 gates. The reports are the files of this folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - Result
   * - ``make eco2-check-scan``
     - pass: 13,189 of 13,189 scan flip-flops on a chain, chain 2 of 1,716 on
       core_clk, 4 used spares on a chain and its clock, 49 spares left out
   * - ``make eco2-scan-shift``
     - pass: 8 of 8 chains shift with their stitched length and polarity
   * - ``make eco2-check-views-scan``
     - pass: 13,189 of 13,189 flip-flops in the scan file, 49 spares listed as
       unchained
   * - ``make eco2-crosstalk``
     - fails: every clock pin is clocked, but setup with crosstalk in func at
       SS is -254.4 ps

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, plain
     - Setup, with crosstalk
     - Hold, plain
     - Hold, with crosstalk
     - Clock pins without a clock
   * - func at SS
     - +44.3 ps
     - -254.4 ps
     - +23.5 ps
     - +22.1 ps
     - 0
   * - func at FF
     - +271.1 ps
     - +262.2 ps
     - +8.7 ps
     - +4.5 ps
     - 0
   * - shift at SS
     - +487.8 ps
     - +333.1 ps
     - +23.5 ps
     - +21.4 ps
     - 0
   * - shift at FF
     - +697.4 ps
     - +619.1 ps
     - +8.7 ps
     - +4.1 ps
     - 0

Setup miss in func at SS
------------------------

Two endpoints fail once neighbours are timed, both STATUS read-data bits that
the ECO added (``crosstalk_func_SS_failing.tsv`` of the analysis folder):

.. code-block:: text

   setup  u_regs.axil_rdata[9]$_DFFE_PP_/D  -254.4  44.3
   setup  u_regs.axil_rdata[8]$_DFFE_PP_/D  -167.5  97.6

The path runs from ``axil_araddr[4]`` through seven x1 spare gates, which
go back and forth between groups g0_3, g0_4 and g1_4, each about 23 um from
the next. Three of their output nets
carry 9 to 15 fF, and with neighbours timed each of those stages takes 200 to
236 ps:

.. code-block:: text

   14.7  233.0  235.7 1723.8 ^ spare_g0_4_nand2_0/Y (NAND2x1_ASAP7_75t_R)
   14.5  206.3  213.2 1937.0 v spare_g0_3_nor2_0/Y (NOR2x1_ASAP7_75t_R)
    9.0  184.0  200.8 2137.8 ^ spare_g1_4_nand2_1/Y (NAND2x1_ASAP7_75t_R)

This is a fault of the ECO's layout, not of the checks: the release 1.2
scripts give the same -254.4 ps on the same database. The ECO's own timing
step reported plain tables only (+44.3 ps), and its target of no negative
slack with crosstalk in either mode is missed. ``make eco2-crosstalk`` fails
on it and stays failing until the read path is rebuilt, for example from spare
gates of one group with shorter nets.

Faults
------

Each fault rule moves the clock pin of ``spare_g0_4_flop``, the first flip-flop
of the list, from ``clknet_leaf_129_core_clk`` back to ``spare_g0_4_low``, and
passes only when the check fails on that flip-flop.

.. list-table::
   :header-rows: 1

   * - Rule
     - Lines of the failing check
   * - ``make eco2-check-scan-tied``
     - ``chain_2 MISS 1716 flip-flops on core_clk/none ... not on core_clk:
       spare_g0_4_flop (none)`` and ``used_spares MISS ... spare_g0_4_flop
       (clock none on chain 2)``
   * - ``make eco2-scan-shift-tied``
     - ``chain 2: the pattern does not come out`` and ``1 scan flip-flops
       without a clock: spare_g0_4_flop (net spare_g0_4_low tied by
       spare_g0_4_tielo (TIELOx1_ASAP7_75t_R))``
   * - ``make eco2-check-views-scan-tied``
     - ``chain 2: 1 flip-flops not clocked by core_clk: spare_g0_4_flop``
   * - ``make eco2-crosstalk-tied`` (shift at SS)
     - ``clock pins: register 13189, 1 without a clock`` and ``crosstalk:
       FAIL, 1 register, gate or SRAM macro clock pins have no clock in mode
       shift at SS (... first spare_g0_4_flop/CLK)``

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 scripts on ECO 2
     - Release 1.2 scripts on the tied copy
     - With the used spares, on ECO 2
     - With the used spares, on the tied copy
   * - scan chains (check_scan.tcl)
     - fail: 13,189 of 13,185 on a chain, four spares with a clock
     - fail, as before
     - pass
     - fail on ``spare_g0_4_flop``
   * - clock pins (crosstalk, shift at SS)
     - pass, 53 spares left out
     - pass, 53 spares left out
     - pass, 4 used spares counted, 49 left out
     - fail on ``spare_g0_4_flop/CLK``

The release 1.2 clock pin count passed the tied copy, which is the case that
these changes close. A list with a name that is no spare cell
(``spare_g0_4_flp``) stopped each of the five scripts.

On release 1.2 with ``USED_SPARES`` empty, ``make check-scan``, ``make
scan-shift``, ``make crosstalk`` (both modes at SS and FF) and the views' scan
file and check gave the same reports as release 1.2's build of record
(``runs/scan_shift.txt``, and the crosstalk figures of run 020), except for the
paths of the inputs, and ``make check-scan-unlisted``, ``make scan-shift-unlisted``
and ``make crosstalk-bad`` still fail as they must. The unlisted spare of
``make scan-shift-unlisted`` is now also named as a flip-flop without a clock.

Not checked
-----------

- TT, and the crosstalk fault in func mode and at FF.
- The ECO's hand-off views as built by ``make views``. The scan file was
  written and checked from the final files alone.
- The check of the placed design's constraints (``make check-constraints``)
  still leaves every spare clock pin out by name. It runs before the ECO.
