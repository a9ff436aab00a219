030: release 1.4's layout timed at the faster clocks
=====================================================

Before any layout of ``bfr-fast``, the routed database of ``bfr`` from
release 1.4 (final DEF ``22bf8611...``, runs 026 to 028) was timed at the
faster grade's clocks: core_clk at 781.25 ps, reg_clk at 1,562.5 ps, mac_clk
at 1,562.5 ps and the crossing bound at 780 ps. The constraints are the
faster grade's mode files (``constraints/bfr_fast_func.sdc`` and, for shift,
``analysis/fast_shift_timing.sdc``), and the timing is sign-off's plain
tables at SS, then the same tables with switching neighbours, as the
crosstalk analysis times them. ``analysis/failing_paths.tcl`` lists every
setup endpoint under zero with crosstalk, with its launch point, the cells
between them and the capturing clock::

    BFR_ODB=.../bfr_top.odb BFR_SPEF=.../bfr_top.spef BFR_SDC=constraints/bfr_fast_func.sdc \
      BFR_MODE=func BFR_CORNER=SS BFR_SLACK_PS=0 BFR_OUT=crosstalk_func_SS.tsv \
      BFR_PATHS_OUT=failing_func_SS.tsv <place-and-route tool> analysis/failing_paths.tcl

.. list-table:: Release 1.4's ``bfr`` at 1.28 GHz, SS
   :header-rows: 1

   * - Mode, analysis
     - Worst setup
     - Failing endpoints
     - Worst hold
   * - ``func``, plain tables
     - -102.0 ps
     - 645
     - +33.8 ps
   * - ``func``, with crosstalk
     - -134.0 ps
     - 1,413
     - +32.9 ps
   * - ``shift``, with crosstalk
     - +291.1 ps
     - 0
     - +31.4 ps

Of the 1,413 endpoints, 21 miss by more than 80 ps, 662 by 40 to 80 ps,
342 by 20 to 40 ps and 388 by less than 20 ps. Grouped by the unit that
launches and the unit that captures:

.. list-table:: Failing setup endpoints with crosstalk, ``func`` at SS
   :header-rows: 1

   * - Launch, capture
     - Endpoints
     - Worst
     - Depth
     - Worst path and cause
   * - register port, register block (reg_clk)
     - 8
     - -134.0 ps
     - 17 to 22
     - ``axil_awvalid`` to ``replays_refused[15]``: a refused replay write
       enters the 16-bit counter as a carry, so the port's decode ripples
       through the adder; 645 ps remain after the 890 ps port budget
   * - butterfly unit 1
     - 318
     - -89.0 ps
     - 7 to 27
     - twiddle table to the load product's partial products (stage 4)
   * - ``pc_axis_tready``, egress
     - 109
     - -86.1 ps
     - 8 to 13
     - the ready input enables the output register, beat counter and busy
       bits, 394 ps after the 360 ps port budget
   * - butterfly unit 0
     - 314
     - -84.8 ps
     - 7 to 24
     - twiddle table to the butterfly's twiddle sum (stage 2)
   * - phase aligner
     - 175
     - -77.8 ps
     - 10 to 28
     - column sums into the first product stage; running phase sum loop
       -60.3 ps at depth 23
   * - angle decoder
     - 360
     - -72.1 ps
     - 7 to 25
     - the rotation multiply's partial products
   * - transform control, itself and into the units
     - 71
     - -66.7 ps
     - 7 to 16
     - load exponent and the broadcast of the butterfly index to both
       twiddle tables
   * - unpack, itself and into the feedback FIFO
     - 16
     - -56.8 ps
     - 12 to 20
     - field position to the tone angles
   * - corner turn
     - 24
     - -40.4 ps
     - 3 to 6
     - the read buffer select into the bank clock gates' enables
   * - reset control, feedback ingress, egress, register block and the
       rest
     - 18
     - -28.3 ps
     - 9 to 18
     - ``reg_edge`` into the job queue count, the FIFO's read data select,
       the egress beat counter (-18.3 ps)

Shift mode passes at the faster crossing bound, and hold keeps at least
+31.4 ps at SS.

Every group is a path that a netlist synthesized and repaired for 892.857 ps
carries at 781.25 ps. Whether sizing, threshold voltage and placement can
close it is a question for a layout at the faster clock, so before any RTL
change the shared RTL was synthesized at 781.25 ps and laid out with
``bfr``'s flow (run 031). That layout meets every path above with crosstalk
at SS (worst +18.4 ps): the register port's counter, the ready input and the
butterfly stages close by synthesis and repair at the faster clock, so no
change of the RTL is needed for timing, and the RTL stays as release 1.4's.
The egress's registered-ready form and the counter's late select remain
the first changes to make if a later, faster grade needs them.

Nothing was left unchecked in this timing. Hold at FF and TT was not timed
on this database, since it keeps release 1.4's clock tree and only the
periods changed.
