038: release 1.6 layouts
========================

The RTL of fb88b25 mends three faults at the ports: AXI4-Lite writes whose AW
and W channels arrive apart, a dropped report counted again after a core
reset during its discard, and dropped reports counted at a power-up from a
random state at the minimum reset lengths. ``make signoff
SIGNOFF_FLAGS=--record OWN_CHECKS=`` laid out the three levels anew from one
synthesis at each clock, wrote their views and ran each level's sign-off with
the record, without the own checks, in the main checkout on an empty build
folder (00:14 to 01:36, ``bfr-tri`` again from its tree stage 00:47 to 02:05).

Two earlier starts were stopped. The first took the MAC reset into the core
domain from the write side's first reset register and was replaced before it
had routed. The second synchronized the ``mac_rst_n`` port itself, which
needs a bound from the port into core_clk. Sign-off's sdc check failed it at
``bfr`` and ``bfr-fast``::

    FAIL  sdc          21 of 23 items passed, 1750 s
            fail limits/func: set_max_delay: 1.67125 (at most 0.89)
            fail limits/shift: set_max_delay: 5.89 (at most 0.89)

The port's delay is half a mac_clk period (781 ps), so no bound within the
locked 0.89 ns (0.78 ns at ``bfr-fast``) leaves room for the wire. The RTL
went back to the first reset register, and the unpacker now leaves a core
reset one cycle after the rest of the core, which the resets document derives.

``bfr-tri``'s tree stage then stopped::

    post_cts: u_transform.u_corner_turn.g_bank\[0\].u_bank.u_macro     120.4     142.6      22.3      42.9
    Error: cts.tcl, 90 post_cts: u_transform.u_corner_turn.g_bank\[0\].u_bank.u_macro is short of its lead

Bank 0's buffer had been placed along its line with its pin at 111.0 ps. The
buffers placed after it moved along their own lines and loaded the root net,
which left bank 0's pin at 121.6 ps before legalization. f33a711 sends every
buffer through its line again while a macro is short, with the others in
place. Two passes gave 27.3 ps, and ``bfr-tri`` was built again from the tree
stage (``make LEVEL=bfr-tri signoff-level``). ``bfr`` and ``bfr-fast`` had no
short macro, and the new passes do not run for them.

Result
------

Final DEFs::

    b58444e75338e69f...  bfr
    1ccf553b4b1d1963...  bfr-fast
    5643ac503f644f27...  bfr-tri

Each level failed only ``rebuilt``, on the committed views of release 1.5.2,
which 852a076 replaces with these::

    SIGNOFF FAIL bfr (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL bfr-fast (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
    SIGNOFF FAIL bfr-tri (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bfr`` 1.5.2 / 1.6
     - ``bfr-fast`` 1.5.2 / 1.6
     - ``bfr-tri`` 1.5.2 / 1.6
   * - setup, hold (ps)
     - +52.8, +12.4 / +82.4, +11.4
     - +53.2, +11.6 / +59.4, +9.1
     - +72.2, +11.1 / +65.8, +10.3
   * - power at TT (mW)
     - 58.79 / 58.81
     - 62.52 / 62.38
     - 59.03 / 58.74
   * - cells in synthesis (``synth_cells``)
     - 48,278 / 48,170
     - 48,926 / 48,763
     - as ``bfr``
   * - global-route overflow before the extra passes, final
     - 10 / 12 tracks, 0
     - 14 / 17 tracks, 0
     - 13 / 20 tracks, 0

The three port benches ran in each level's coverage, mutant and gate-level
checks, which passed. The own checks ``rc-fit``, ``correlation`` and
``correlation-capacitance`` ran on each layout afterwards. ``correlation``
passed at every level (500 of 500 endpoints within 30 ps, the stage margin
met), and the capacitance share was 57.9%, 59.7% and 63.7%, the open item.
The other own checks were not run on these layouts here; the release run
runs them.

Port benches
------------

On release 1.5.2's RTL every run of the three benches fails at both core
periods (REPORTS_DROPPED 2 or 3 after the discard; IRQ_STATUS 0x2 and
REPORTS_DROPPED 1 to 3 after power-up; no B and CTRL 0 for AW and W apart).
On fb88b25 every run passes. A sweep of the power-up bench over seeds 1 to
100, 16 MAC clock phases, both ``reg_clk_en`` phases and both core periods
(6,400 runs, Verilator) failed 777 times on release 1.5.2's RTL and passed
every time on fb88b25.
