023: ECO 2, the stored slot, on release 1.2's routed database
==============================================================

ECO 2 adds STATUS.STORED_SLOT and ID version 0x03 (release 1.3) on the metal
and via layers of release 1.2's routed database, with its spare cells. The
patched RTL (``eco/stored_slot_rtl.patch``) adds two core_clk registers that
take the slot in the cycle of the store event and two reg_clk registers that
load it with REPORT's event. ``make eco2`` builds the layout in about a
minute on 4 threads (``flow/eco2/``, release history, Release 1.3, section Metal-only ECO procedure).
The layout of record is that of commit 6bf24ff. Its sign-off runs are 024
and 025.

Attempts
--------

Each attempt was judged with sign-off's ``frozen``, ``electrical``,
``slack`` and ``clocks`` checks and the project's crosstalk analysis
(``make eco2-crosstalk``), whose setup at SS in ``func`` the ECO's plain
timing does not show.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - f4f48ea
     - nearest free spare of each kind to the mean of the pins that a gate
       joins, taken in the script's order; 4 flops, 28 gates, 61 nets
     - sign-off ``electrical``: 9 pins over the 0.32 ns slew limit at SS, all
       on ``u_regs.pending_profile_stored``'s QN net, which now ran to groups
       84 and 137 um along the row (worst ``spare_g0_5_aoi21/A1`` 0.325 ns)
   * - 352ee0a
     - the register side takes the store event through a spare inverter on
       the register's true copy
     - slew met; crosstalk: setup -246.1 ps in func at SS on
       ``u_regs.axil_rdata[9]``, from ``axil_araddr[4]`` through seven x1
       spare gates in four groups, with nets of 14 to 17 fF at 220 to 265 ps
       a stage (plain tables: +44.3 ps)
   * - 7427681
     - spares chosen for the whole logic at once by the least weighted wire,
       the read path weighted three times, with moves and swaps; the read
       data in five gate stages instead of seven
     - crosstalk met in both modes; sign-off ``clocks``: 63.8 ps slew at TT on
       ``spare_g1_5_flop/CLK`` (limit 60), a leaf of core_clk stretched about
       40 um to the spare
   * - 6bf24ff
     - each new flop on the nearest leaf of its branch, and no spare flop
       more than 20 um from a leaf pin of its branch
     - every check above passes

Result
------

The whole ECO sign-off of the layout of record (``build/signoff/eco2_trial3``
of this run, before its views were committed) passed every check but
``rebuilt``, which had no committed views yet, and ``record``, which had no
row yet: 29 passed, antenna, levels and faults not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 021)
     - ECO 2
     - Source
   * - Cells added, removed, moved, resized
     - not applicable
     - 0, 0, 0, 0
     - sign-off ``frozen``
   * - Nets routed again
     - not applicable
     - 65
     - sign-off ``frozen``
   * - Spare cells used
     - not applicable
     - 29: 4 flops, 6 AOI21, 3 OAI21, 7 NOR2, 3 NAND2, 6 INV
     - ``make eco2-spares-check``
   * - Layers changed
     - not applicable
     - M1 to M5, V1 to V4; V5 and M6 to M9 unchanged
     - ``make eco2-layers``, sign-off ``frozen`` layers
   * - Setup at SS / hold at FF
     - +51.9 / +8.5 ps
     - +51.4 / +8.5 ps
     - sign-off ``slack``
   * - With crosstalk, func: setup at SS / hold at FF
     - +28.8 / +8.1 ps
     - +27.2 / +8.1 ps
     - ``make eco2-crosstalk``
   * - With crosstalk, shift: setup at SS / hold at FF
     - +333.7 / +7.7 ps
     - +332.9 / +7.7 ps
     - ``make eco2-crosstalk``
   * - Power at TT on the workload
     - 58.868 mW
     - 58.875 mW
     - sign-off ``power``
   * - Static IR drop
     - 1.3196%
     - 1.3196%
     - sign-off ``ir``
   * - Hold buffers
     - 1,063
     - 1,063
     - ``make eco2-hold-buffers``
   * - Standby leakage at SS
     - 0.3269 mW
     - 0.3269 mW
     - ``make eco2-standby-leakage``
   * - Scan: flip-flops on a chain, chain 2
     - 13,185, 1,712
     - 13,189, 1,716
     - ``make eco2-check-scan``, ``make eco2-scan-shift``

The critical setup path of the design is release 1.2's; the new read path
to ``u_regs.axil_rdata[9]`` has +44.3 ps on plain tables at SS in the ECO's
own timing and does not bind with neighbours timed. The new clock sinks are
0.6 to 17.7 um from the nearest pin of their leaf; sign-off's clock slew
passed. The base-layer digest of release 1.2 matched the rebuilt database
(``make eco2-base-digest``).

Not done: TT with crosstalk, and the reuse of existing decode logic of the
register block, which would need fewer gates but a search of the netlist's
cones.
