040: bfr-fast's routed recovery bounds against its standby leakage
==================================================================

Run 038's own checks found ``bfr-fast``'s standby leakage at SS over its
target on release 1.6's layout::

    standby leakage at SS: 0.5046 mW, limit 0.50 mW

Release 1.5's layout had 0.4405 mW. The tree stage's recovery of the new
layout left 8,430 SLVT cells where release 1.5's left 7,763, and the routed
recovery (``eco.tcl``, bounds ``BFR_ROUTED_RECOVERY_MARGIN`` 10 ps and
``BFR_ROUTED_RECOVERY_LOSS`` 10 ps) took them to 6,707::

    eco: threshold voltages before recovery L 12777 R 40828 SL 8430, 902 clock cells held
    eco: recovery moved 3071 cells, took 674 back, worst setup 4.1 ps
    eco: threshold voltages after recovery L 13713 R 41615 SL 6707

Three bounds were tried, each on a copy of run 038's ``bfr-fast`` build in a
separate work tree of 852a076, from the tree stage or the floorplan on (the
stages before the routed recovery came out as in run 038). None of them is
committed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - SLVT cells after the routed recovery
     - Standby leakage at SS
     - Other figures
   * - run 038 (margin 10 ps, loss 10 ps)
     - 6,707
     - 0.5046 mW
     - crosstalk setup +21.0 ps at SS, global route to routed loss 17.5 ps
   * - 1: loss bound only on cells whose worst path is under 200 ps, as the
       flow manual states the rule, instead of on every cell
     - 6,696
     - not measured
     - the change frees almost no cell, so the bound on critical cells binds
   * - 2: margin 5 ps, loss 10 ps
     - 6,653
     - 0.5017 mW
     - worst setup on the recovery's own timing 3.9 ps
   * - 3: margin 5 ps, loss 15 ps
     - 6,430
     - 0.4871 mW
     - crosstalk setup +20.2 ps and hold +8.1 ps at FF; global route to
       routed loss 21.0 ps against 25 ps; final DEF ``c89d3165...``

The third keeps the sign-off extraction's crosstalk setup 20 ps over zero and
the stage loss within its 25 ps margin, so it is the candidate for the next
layout of ``bfr-fast``. A sign-off run on the work tree's build passed every
check that it reached (25, slack, electrical, power, ir and coverage among
them; ``rebuilt`` compared run 038's views, which that build still held) and
was stopped before drc, gatesim, mutants and rtl to leave the machine to run
039. The layout was not made from a clean checkout, and its views and power
summary were not written. Release 1.6 keeps run 038's ``bfr-fast`` layout
with the leakage miss.
