Resets and the feedback FIFO handshake
======================================

Each reset port passes two registers of its own clock in ``bfr_reset_ctrl``, so
the logic behind it enters and leaves reset two edges after the port. Every reset
is synchronous. The reg_clk gate is enabled by ``reg_edge`` alone, and every other
gate is opened by its domain reset, so a register always sees clock edges while
its reset is applied.

Clock phase
-----------

``reg_edge`` is a core_clk register that samples ``reg_clk_en``. It drives the
enable of the reg_clk gate, so it is high in exactly the core cycles that end with
a reg_clk edge. The core cycle that follows a reg_clk edge is the one with
``reg_edge`` low. ``bfr_regs`` uses this in three ways:

- ``replay_cmd_valid`` is the register-side pulse ``replay_pending`` gated with
  the inverted ``reg_edge``. It is high only in the core cycle after the reg_clk
  edge that took the REPLAY write, which gives one command per write.
- Each core event is added into a two-bit core register. At the core edge that is
  also a reg_clk edge the counter takes that register and the register restarts
  from the event of that cycle. At most two events arrive between reg_clk edges,
  so none is lost or counted twice.
- The store event only sets the REPORT bit, so a one-bit core register holds
  it in the same way: it is cleared at the core edge that is also a reg_clk
  edge, where the register side takes it, and it takes no event while the core
  is in reset.

Paths from core_clk registers into reg_clk registers are timed as synchronous
paths of one core period.

Feedback FIFO handshake
-----------------------

The write side runs on mac_clk and is the only part that ``mac_rst_n`` resets.
The read side follows through a four-phase handshake. The request is a bit of the
write-side state register and the acknowledge is a read-side register, each
crossing through ``bfr_sync``.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - State
     - Request
     - Write side
   * - OPEN
     - 0
     - accepts beats while the FIFO has room
   * - REDO
     - 0
     - entered by a reset outside REQUEST and HELD, waits for the acknowledge to be low
   * - REQUEST
     - 1
     - waits for the acknowledge
   * - HELD
     - 1
     - write pointer cleared on entry, waits for the end of the reset
   * - DROP
     - 0
     - waits for the acknowledge to fall, returns to REDO on a new reset

The codes 011, 110 and 111 are unused and lead to REDO. The last two raise
the request, so they also clear the write pointer as they leave.

The read side raises its acknowledge in the core cycle after it sees the request,
and in the same cycle clears its pointer and drops ``beat_valid``. It holds the
read side (``fifo_resetting``) while it sees the request and for one more cycle
after it drops the acknowledge. ``fb_axis_tready`` is low in every state but OPEN
and while the write side's reset (``mac_rst_n`` after its two-register pipeline) is
low.

Three rules keep the pointers from jumping under the side that uses them:

- The write pointer is cleared on the edge that enters HELD, and the request can
  fall one mac_clk cycle later at the earliest. The read side then sees the cleared
  pointer no later than the falling request.
- The read side is held for one core cycle past its acknowledge, so the cleared
  write pointer has crossed before the first read even when the synchronizers
  resolve the two changes in opposite order.
- The request is raised only when the previous acknowledge is low (state REDO),
  so a stale acknowledge is never taken for a new one.

A core reset does not touch the FIFO, its pointers, the handshake,
``in_report`` or ``report_counted``. ``report_counted`` tells that the open
report has been counted as dropped. It is set one core cycle after the unpacker
counts the drop, from the same event that the register side's event register
takes, so a drop that a core reset keeps from the counters is not marked. It is
cleared when the report's ``tlast`` is read. Both registers are also cleared
while ``fifo_resetting`` is high. After a core reset the unpacker starts in
RESUME, which counts a dropped report only when ``in_report`` is set and
``report_counted`` is not, and discards the rest of an open report in either
case.

The FIFO array is written on mac_clk and read into the output register on core_clk.
An entry is written at least one mac_clk cycle before the write pointer that
covers it crosses, so this data path needs no synchronizer. It is bounded like the
pointer paths.

Handshake duration
------------------

The bound below uses M, the mac_clk period, C, the core_clk period, and d, the
maximum delay of a crossing path, which the constraints set to one core period
rounded down to 10 ps. A synchronizer output follows its input within d + 3
periods of its own clock: the next edge, one edge lost to metastability and
the second stage. Time is counted from the first mac_clk edge that samples the
reset port high, with the reset at its minimum length, so the request rises one
mac_clk cycle before it (REDO at the third edge of the reset, REQUEST at the
fourth).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Latest time
   * - request rises (REQUEST)
     - -M
   * - read side sees it, acknowledge rises
     - -M + d + 4C
   * - write side sees the acknowledge, enters HELD
     - -M + 2d + 4C + 4M
   * - request falls (DROP, the reset ended earlier)
     - 2d + 4C + 4M
   * - read side sees it, acknowledge falls
     - 3d + 8C + 4M
   * - write side sees it, OPEN, ``fb_axis_tready`` high
     - 4d + 8C + 8M

.. list-table::
   :header-rows: 1

   * - Level
     - M
     - C
     - d
     - 4d + 8C + 8M
     - 8C + 8M (no wire delay)
   * - ``bfr``, ``bfr-tri``
     - 1,562.5 ps
     - 892.857 ps
     - 0.89 ns
     - 23.2 ns, within 14 mac_clk cycles
     - 19.6 ns, within 12 cycles
   * - ``bfr-fast``
     - 1,562.5 ps
     - 781.25 ps
     - 0.78 ns
     - 21.9 ns, within 14 mac_clk cycles
     - 18.75 ns, within 12 cycles

Both ends of the count are mac_clk edges, so the handshake takes the whole
number of mac_clk cycles that fit in the time given (23.2 ns holds 14 cycles
of 1,562.5 ps, and 19.6 ns holds 12).

The handshake therefore completes within 14 mac_clk cycles after the reset
ends at every level, and within 12 with no wire delay on the crossing. The
specification's bound of 16 cycles holds with a margin of two cycles. The unit
testbench, which runs at ``bfr``'s clocks, measures at most 11 cycles, because
its synchronizers never lose an edge.

A reset in REQUEST or HELD extends the same handshake. A reset that falls in DROP
waits for the acknowledge to fall before it raises the next request, so the write
side then runs one more complete handshake.

Minimum reset lengths
---------------------

Each reset must be applied for at least one edge of its own clock to every register
behind it. The pipelines keep the length of the port pulse, so one cycle reaches
every register that a reset clears. The FIFO's read side, its write pointer,
``in_report`` and ``report_counted`` have no reset and are cleared by the
handshake, which runs on state registers and not on the length of the reset.
Power-up, below, covers the random state that they start from. The specified
minimum lengths are longer than one cycle and cover the following. They are counted
in cycles of the reset's own clock, and reg_clk is half of core_clk at every
level, so the lengths in cycles are the same at the three levels and only the
times differ. The lengths in nanoseconds at each level's clocks are given in
the interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Covered by the length
   * - core_rst_n
     - 4 core_clk cycles
     - ``core_in_reset`` is high for six core cycles, so the register port samples
       it at three reg_clk edges and refuses writes at the edge after each sample
   * - reg_rst_n
     - 3 reg_clk cycles (6 core_clk cycles)
     - the register file, both AXI4-Lite channels and ``irq`` see the reset at
       three edges, and the event registers in the core are emptied at each of
       them
   * - mac_rst_n
     - 4 mac_clk cycles
     - the write side enters REDO or REQUEST at the third edge and the MAC, reset
       by the same port, drops ``fb_axis_tvalid``. The handshake then runs to its
       end as derived above, also from a random state.

``reg_clk_en`` must keep its pattern through every reset, and core_clk must run
during ``mac_rst_n`` because the read side of the handshake runs on it.

Power-up
--------

At power-up the three resets are asserted together at their minimum lengths,
and every register starts at a random value. The core can leave reset after
about six core cycles, while the FIFO handshake ends up to 14 mac_clk cycles
after ``mac_rst_n`` (section Handshake duration). Until then the read side can
hold random pointers and ``in_report`` a random value, and an unpacker left
free would pop words between the pointers and count each as a dropped report.

The reset controller therefore takes the write side's first reset register
(``mac_rst_stage1_n``) into the core domain through ``bfr_sync`` and sets
``fifo_unsettled`` at a core edge at which it sees the MAC reset while
``core_in_reset`` is high. ``fifo_unsettled`` holds the unpacker in reset. It
is cleared at a core edge at which ``fifo_resetting`` is high and the MAC reset
is seen released, which is during the hold of the handshake that the MAC reset
started, after the read pointer, ``in_report`` and ``report_counted`` have been
cleared and the write pointer has been cleared in HELD. A core reset alone, or
a MAC reset alone, does not set it. The unpacker leaves every core reset one
core cycle after the rest of the core (``core_rst_late_n``), which gives the
synchronizer the time it needs at the minimum lengths.

The set is in time at the minimum lengths. Count core edges from e1, the
first that samples ``core_rst_n`` low, with C the core_clk period, M the
mac_clk period and d the bound of the crossing, at most C. Both ports fall
before e1. The first mac_clk edge takes the MAC reset into
``mac_rst_stage1_n`` by M, the crossing delivers it by M + d, and the
synchronizer shows it three core edges later at the latest (the next edge,
one edge lost to metastability and the second stage). With M = 2C and d = C at
``bfr-fast`` that is after e6, and earlier at ``bfr``, where M is 1.75C.
``core_in_reset`` is high after e1 to e6, so ``fifo_unsettled`` is set by e7.
``core_rst_n`` is low after e2 to e5 and ``core_rst_late_n`` after e3 to e6,
so the unpacker is in reset from e2 and stays there from e7 on. The last step
has no spare edge at ``bfr-fast`` with every delay at its bound.

A hold that the random state itself starts must not clear ``fifo_unsettled``
with the pointers still random:

- A random synchronizer value shows a request for at most two core cycles after
  power-up, and its hold ends by the fourth core edge, before the
  released MAC reset can be seen, at least 4M after e1.
- The unused codes 110 and 111, and HELD, clear the write pointer themselves,
  and the read side clears its own pointer in the hold, so the pointers agree
  when such a hold ends.
- A hold from REQUEST leads to HELD, which clears the write pointer.

After ``fifo_unsettled`` is cleared the unpacker starts in RESUME, finds
``in_report`` cleared and waits for a header. The handshake of the MAC reset
then runs to its end as for a MAC reset alone.

Writes at the start of a core reset
-----------------------------------

``axil_awready`` and ``axil_wready`` are reg_clk registers, so the register port
decides from ``core_in_reset`` sampled at the previous reg_clk edge. A core reset
that is first sampled on the core edge just before a reg_clk edge can therefore
meet a write that is accepted at that reg_clk edge and answered OKAY. Its command
arrives in the core cycle in which the core's own reset takes effect and is
discarded with the queue. From the next reg_clk edge on, no write is accepted until
the core has left reset.
