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

A core reset does not touch the FIFO, its pointers, the handshake or
``in_report``. ``in_report`` is cleared only while ``fifo_resetting`` is high.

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
behind it. The pipelines keep the length of the port pulse, so one cycle would
reach every register of every domain, also from a random power-up state, because
the handshake runs on state registers and not on the length of the reset. The
specified minimum lengths are longer and cover the following. They are counted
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

Writes at the start of a core reset
-----------------------------------

``axil_awready`` and ``axil_wready`` are reg_clk registers, so the register port
decides from ``core_in_reset`` sampled at the previous reg_clk edge. A core reset
that is first sampled on the core edge just before a reg_clk edge can therefore
meet a write that is accepted at that reg_clk edge and answered OKAY. Its command
arrives in the core cycle in which the core's own reset takes effect and is
discarded with the queue. From the next reg_clk edge on, no write is accepted until
the core has left reset.
