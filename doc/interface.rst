Courante-BFR resampler: interface
=================================

The block has three AXI interfaces: the feedback stream from the MAC (AXI4-Stream
slave, ``fb_axis_``), the precoder stream (AXI4-Stream master, ``pc_axis_``) and
the register port (AXI4-Lite slave, ``axil_``). Each interface takes the reset of
its own clock domain as ARESETn, shared with its partner.

The interface is the same at the three sign-off levels (``bfr``, ``bfr-tri``
and ``bfr-fast``). Only the clock periods differ between them (section Clocks).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.12 GHz (``bfr``, ``bfr-tri``) or 1.28 GHz (``bfr-fast``)
   * - ``mac_clk``
     - in
     - 1
     -
     - MAC stream clock, 640 MHz, asynchronous to core_clk
   * - ``reg_clk_en``
     - in
     - 1
     - core_clk
     - register clock enable, high in alternate core_clk cycles
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - synchronous reset of the core domain, active low
   * - ``reg_rst_n``
     - in
     - 1
     - reg_clk
     - synchronous reset of the register domain, active low
   * - ``mac_rst_n``
     - in
     - 1
     - mac_clk
     - synchronous reset of the MAC domain, active low
   * - ``irq``
     - out
     - 1
     - reg_clk
     - interrupt, active high, level
   * - ``fb_axis_tdata``
     - in
     - 64
     - mac_clk
     - report data
   * - ``fb_axis_tkeep``
     - in
     - 8
     - mac_clk
     - byte enables, all ones on every beat of a valid report
   * - ``fb_axis_tlast``
     - in
     - 1
     - mac_clk
     - last beat of a report
   * - ``fb_axis_tvalid``
     - in
     - 1
     - mac_clk
     -
   * - ``fb_axis_tready``
     - out
     - 1
     - mac_clk
     -
   * - ``pc_axis_tdata``
     - out
     - 64
     - core_clk
     - two interpolated samples
   * - ``pc_axis_tuser``
     - out
     - 16
     - core_clk
     - slot, entry and tone of the lower sample
   * - ``pc_axis_tlast``
     - out
     - 1
     - core_clk
     - last beat of a replay
   * - ``pc_axis_tvalid``
     - out
     - 1
     - core_clk
     -
   * - ``pc_axis_tready``
     - in
     - 1
     - core_clk
     -
   * - ``axil_awaddr``
     - in
     - 8
     - reg_clk
     - byte address; bits 1:0 are ignored
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - reg_clk
     -
   * - ``axil_wdata``
     - in
     - 32
     - reg_clk
     -
   * - ``axil_wstrb``
     - in
     - 4
     - reg_clk
     - ignored: every write is a full-word write
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - reg_clk
     -
   * - ``axil_bresp``
     - out
     - 2
     - reg_clk
     - OKAY (0) or SLVERR (2)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - reg_clk
     -
   * - ``axil_araddr``
     - in
     - 8
     - reg_clk
     - byte address; bits 1:0 are ignored
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - reg_clk
     -
   * - ``axil_rdata``
     - out
     - 32
     - reg_clk
     -
   * - ``axil_rresp``
     - out
     - 2
     - reg_clk
     - always OKAY
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - reg_clk
     -
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode; 1 holds every clock gate open
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional mode; 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 8
     - shift clocks
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift clocks
     - chain outputs (driven low until the chains are stitched)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``bfr``, ``bfr-tri``
     - ``bfr-fast``
   * - core_clk
     - 892.857 ps (1.12 GHz)
     - 781.25 ps (1.28 GHz)
   * - reg_clk, core_clk through its gate every other cycle
     - 1,785.714 ps (560 MHz)
     - 1,562.5 ps (640 MHz)
   * - mac_clk, asynchronous to core_clk
     - 1,562.5 ps (640 MHz)
     - 1,562.5 ps (640 MHz)
   * - every clock in scan shift
     - 10 ns
     - 10 ns

``reg_clk`` is made inside the block from ``core_clk`` by a clock gate. The gate's
enable is a core_clk register that samples ``reg_clk_en``. If ``reg_clk_en`` is
sampled high at core_clk edge k, reg_clk rises at core_clk edge k + 1. The
register port is timed against reg_clk, so a master on the register port must
clock itself on exactly those core_clk edges. A master that uses the edge at
which ``reg_clk_en`` is sampled high runs on the opposite phase and loses
transfers. ``reg_clk_en`` must keep its pattern (high in alternate cycles) at all
times, also while any reset is asserted.

In test mode (``test_mode`` = 1) every clock gate is open and reg_clk equals
core_clk.

Feedback report
---------------

A report is a packet of 64-bit beats. Beat 0 is the header; the angle data
follows. ``fb_axis_tkeep`` must be 0xFF on every beat and ``fb_axis_tlast`` is set
on the last beat only.

Header (beat 0):

=======  =============  ==========================================
Bits     Field          Rule
=======  =============  ==========================================
7:0      format         0xBF
9:8      slot           profile slot 0 to 3
11:10    codebook       0 to 3
14:12    columns - 1    1
17:15    rows - 1       7
63:18    reserved       ignored
=======  =============  ==========================================

The angle data is one bit stream: bit i of beat b (b >= 1) is stream bit
64 (b - 1) + i. Tone m = 0 to 63 occupies stream bits T m to T m + T - 1, with T
the bits per tone of the codebook. Within a tone the 26 fields follow in this
order, each with its least significant bit first: phi(0,0) to phi(6,0),
psi(1,0) to psi(7,0), phi(1,1) to phi(6,1), psi(2,1) to psi(7,1). A phi field
has b_phi bits and a psi field b_psi bits.

=========  ======  ======  =============  ==================
Codebook   b_psi   b_phi   Bits per tone  Beats in a report
=========  ======  ======  =============  ==================
0          2       4       78             79
1          4       6       130            131
2          5       7       156            157
3          7       9       208            209
=========  ======  ======  =============  ==================

A report with a wrong header field, a ``tkeep`` other than 0xFF on any beat, a
``tlast`` before its last beat, or no ``tlast`` on its last beat is dropped. A
dropped report ends at its ``tlast``, so beats are discarded up to and including
the next ``tlast``. It counts once in REPORTS_DROPPED and raises the error
interrupt. The count is made when the core reads the first beat that breaks a
rule (for a missing ``tlast``, the report's last beat). A complete report counts
in REPORTS_OK and queues an ingest job for its slot.

The feedback port accepts beats whenever the 16-beat FIFO has room. The core reads
a report's header only once a corner-turn buffer is free, so a MAC that sends
faster than the transform runs sees ``fb_axis_tready`` low for long stretches.

Precoder stream
---------------

A replay job of slot s sends 8,192 beats, entry-major. Each beat carries two
samples of one entry, each 28 bits wide:

=======  ===============================
Bits     Field
=======  ===============================
13:0     I of tone k
27:14    Q of tone k
31:28    zero
45:32    I of tone k + 32
59:46    Q of tone k + 32
63:60    zero
=======  ===============================

Samples are two's complement in units of 2**-12 (a matrix entry of magnitude one
is 4096), saturated to -8192..8191.

``pc_axis_tuser`` = {slot (15:14), entry (13:10), tone k (9:0)}. The order is
entry e = 0 to 15, then k1 = 0 to 31, then k2 = 0, 2, ... 30, with k = k1 + 32 k2.
``pc_axis_tlast`` is set on the last beat of the job (entry 15, tone 991). The
stream follows AXI4-Stream: once ``pc_axis_tvalid`` is high it stays high with
stable data until ``pc_axis_tready`` is high. Back-pressure of any length only
stalls the transform.

Registers
---------

Addresses are byte addresses. Reads of an undefined address return zero, and
writes to it or to a read-only register are ignored; both answer OKAY. Bits
outside the listed fields read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 31:16 0x4246, 15:8 version 0x03, 7:0 number of butterfly units (2)
   * - 0x04
     - CTRL
     - RW
     - 0 AUTO_REPLAY, 1 DONE_IRQ_EN, 2 ERROR_IRQ_EN, 3 REPORT_IRQ_EN, all
       reset to 0
   * - 0x08
     - REPLAY
     - WO
     - 1:0 slot. Each accepted write queues one replay job; reads return zero
   * - 0x0C
     - STATUS
     - RO
     - 3:0 SLOT_VALID, 4 BUSY (a job runs or waits), 5 QUEUE_FULL (four replay
       commands wait), 6 CORE_RESET (the core is in reset), 7 FIFO_RESET (the
       feedback FIFO's reset handshake is in progress), 9:8 STORED_SLOT (the
       slot of the latest profile store, reset to 0 by a register reset and
       kept by a core reset, as given in section Interrupt)
   * - 0x10
     - IRQ_STATUS
     - RW1C
     - 0 DONE, 1 ERROR, 2 REPORT, as given in section Interrupt
   * - 0x14
     - REPORTS_OK
     - RO
     - 15:0 complete reports, wrapping
   * - 0x18
     - REPORTS_DROPPED
     - RO
     - 15:0 dropped reports, wrapping
   * - 0x1C
     - REPLAYS_DONE
     - RO
     - 15:0 finished replay jobs, wrapping
   * - 0x20
     - REPLAYS_REFUSED
     - RO
     - 15:0 refused replays, wrapping
   * - 0x24 to 0x30
     - WINDOW_START0 to 3
     - RW
     - 5:0 window start n0 of the slot, two's complement, -32 to 31; reset 0

The four counters count events since the last register reset and wrap from
65,535 to 0.

The port handles one write and one read at a time. The write address and write
data channels are independent: each transfers at the reg_clk edge at which its
own VALID and READY are both high, and AW may come before W, after it or in the
same cycle. The port keeps the channel that transfers first and holds its READY
low. The write is accepted at the reg_clk edge at which the second channel
transfers, or both together, and answered on B in the reg_clk cycle after that
edge. Both READY signals are low from then until the B handshake. A read is
answered on R in the reg_clk cycle after it is accepted.

No write is accepted while the core is in reset (STATUS.CORE_RESET), because
both READY signals are low then; reads are. A channel that transferred before
the core entered reset is kept, and the write is accepted when the other
channel transfers after the reset. A register reset discards a channel that
transferred alone. A write accepted at the reg_clk edge at which the core
enters reset is answered OKAY and has no effect on the core.

Jobs and their order
--------------------

The core runs one job at a time from a queue, in the order in which jobs were
queued.

- An ingest job is queued when a report is complete in its corner-turn buffer.
  With AUTO_REPLAY set at that moment, a replay of the same slot belongs to the
  same queue item and runs directly after the ingest, with no other job between.
- A replay job is queued by each accepted write to REPLAY. If four replay
  commands already wait, the write is answered SLVERR, counts in
  REPLAYS_REFUSED and sets ERROR. An auto-replay does not count against the four.
- If an ingest and a replay command are queued in the same cycle, the ingest is
  queued first.

The window start of a slot is copied from WINDOW_START when the slot's ingest job
starts, and that copy serves the ingest and every later replay of the slot. A
write to WINDOW_START during a job, or a register reset, affects only the next
ingest of the slot.

Each slot has a valid bit (STATUS.SLOT_VALID). It is cleared by a core reset and
when an ingest into the slot starts, and set when that ingest has written its last
tap. A replay job of a slot that is not valid when the job starts sends nothing,
counts in REPLAYS_REFUSED and sets ERROR; it does not count in REPLAYS_DONE and
does not set DONE. A replay of a slot whose ingest is queued ahead of it sends
the new profile.

Register writes during a job change CTRL and WINDOW_START at once. AUTO_REPLAY is
read when an ingest job is queued.

Interrupt
---------

``irq`` is high while (DONE and DONE_IRQ_EN) or (ERROR and ERROR_IRQ_EN) or
(REPORT and REPORT_IRQ_EN). ``irq`` is a reg_clk register. It changes at the
reg_clk edge at which a bit of IRQ_STATUS is set or cleared or an enable in
CTRL is written, not one cycle later.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - Bit
     - Field
     - Set when
     - Number of events in
   * - 0
     - DONE
     - the last beat of a replay job (``pc_axis_tlast``) has been taken
     - REPLAYS_DONE
   * - 1
     - ERROR
     - a report is dropped or a replay is refused
     - REPORTS_DROPPED, REPLAYS_REFUSED
   * - 2
     - REPORT
     - an ingest job has stored a profile in its slot
     - REPORTS_OK, as explained below

Each bit of IRQ_STATUS stays 1 until a write of 1 to that bit or a register
reset clears it. A write of 0 leaves a bit unchanged. An event that reaches the
register side at the reg_clk edge that takes a write of 1 to its bit wins over
the write, and the bit stays 1, so an event that arrives while software clears
the bit is not lost. A bit does not count events. After two events and no
clear it reads 1, and the number of events is in the counter given above.

REPORT is set by the store of a profile, not by the arrival of its report. The
store event is the first core cycle in which the stored slot's SLOT_VALID
bit is 1. If that bit is set at core_clk edge t, REPORT (and ``irq`` when
REPORT_IRQ_EN is 1) is set at whichever of core_clk edges t + 2 and t + 3 is a
reg_clk edge. A read returns the register values from before the reg_clk edge
that accepts it, so REPORT reads 1 one or two reg_clk cycles after SLOT_VALID
first reads 1, and never before it. Software that reads REPORT as 1 and then
reads STATUS therefore finds the slot valid, unless a core reset or a later
ingest job into the same slot has cleared the bit since. REPORT does not name
the slot; STATUS.STORED_SLOT does.

STORED_SLOT holds the slot of the latest profile store. It changes at the
reg_clk edge that sets REPORT for the same store, never earlier or later, and a
store whose event reaches the register side loads it even when REPORT is already
1. A read that returns REPORT as 1 is therefore followed by reads of STATUS that
name the slot of that store or of a later one. SLOT_VALID leads: it is a core
register, set at core_clk edge t, while STORED_SLOT changes at t + 2 or t + 3
with REPORT. For one or two reg_clk cycles a read of STATUS can show the new
slot valid while STORED_SLOT still names the previous store. STORED_SLOT is
current once REPORT reads 1; software that orders stores by STORED_SLOT reads it
after REPORT, not from the same STATUS word that first shows the new valid bit.
A register reset sets STORED_SLOT to 0. A core reset leaves it as it is;
SLOT_VALID then tells whether that slot still holds a profile. Stores are at
least one ingest job (thousands of core_clk cycles) apart, so at most one store
reaches the register side at a reg_clk edge.

REPORTS_OK counts a report when its ingest job is queued, which is earlier than
the store. The ingest job runs only after the jobs queued ahead of it, so the
count can precede the store by several whole replay jobs. REPORTS_OK is
therefore not the source of REPORT. Every report counted in REPORTS_OK is
stored and sets REPORT, except one whose ingest job is still queued or running
and one that a core reset has dropped.

Resets
------

Resets are synchronous and active low. Each passes a two-stage register pipeline
in its own domain, so the logic behind it enters and leaves reset two clock edges
after the port. Each reset must be held low for at least the length below,
given in cycles of the clock named and in nanoseconds at each level's clocks.
The lengths are derived in the document Resets and the feedback FIFO
handshake, section Minimum reset lengths.

.. list-table::
   :header-rows: 1
   :widths: 14 26 14 14 32

   * - Reset
     - Minimum length
     - ``bfr``, ``bfr-tri``
     - ``bfr-fast``
     - Reason
   * - ``core_rst_n``
     - 4 core_clk cycles
     - 3.571 ns
     - 3.125 ns
     - two pipeline stages, then one reg_clk period so that the register port
       sees the core in reset
   * - ``reg_rst_n``
     - 3 reg_clk cycles (6 core_clk cycles)
     - 5.357 ns
     - 4.688 ns
     - two pipeline stages and one edge with the reset applied
   * - ``mac_rst_n``
     - 4 mac_clk cycles, with core_clk running
     - 6.25 ns
     - 6.25 ns
     - two pipeline stages and the crossing of the FIFO reset request into
       the core domain

``mac_rst_n`` alone resets the FIFO's write side. The FIFO's read side follows
through a request and acknowledge handshake with the write side frozen; the
handshake also aborts the unpacker, the decoder, the aligner and a partly written
corner-turn buffer. ``fb_axis_tready`` goes low after the second mac_clk edge
that samples ``mac_rst_n`` low, and stays low until the handshake has
completed, at most 16 mac_clk cycles after the reset ends. A report cut by the
reset after its header was read counts in REPORTS_DROPPED, unless it had
already been counted as dropped. A report whose header had not been read from
the FIFO is discarded without a count.

``core_rst_n`` alone clears the core's jobs, the queue, the slot valid bits, the
front end and the precoder stream, and leaves the FIFO and its contents intact, so
the MAC port keeps accepting beats until the FIFO is full (up to 17 beats: 16 in
the FIFO and one held in the read register). If the reset fell inside a report
(a beat without ``tlast`` had been read from the FIFO), the unpacker drops beats
up to and including the next ``tlast`` and counts a dropped report, unless that
report had already been counted as dropped. Otherwise the next report is
processed normally.
``pc_axis_tvalid`` and ``pc_axis_tlast`` are low from the second core_clk edge
after ``core_rst_n`` is sampled low.

``reg_rst_n`` alone clears the registers, counters and IRQ_STATUS; the core
finishes its current job and the queued ones. A register write during the reset
is not accepted.

The report interrupt behaves as follows in each reset applied alone.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Reset
     - REPORT and REPORT_IRQ_EN
     - Store during the reset
     - Report not yet stored
   * - ``reg_rst_n``
     - cleared
     - sets nothing, because a store event that comes while the register
       domain is in reset is dropped
     - sets REPORT if its store comes after the reset has ended
   * - ``core_rst_n``
     - kept
     - none, because the transform control is held in reset
     - sets nothing. Its ingest job, queued or running, is dropped with the
       queue and nothing is stored.
   * - ``mac_rst_n``
     - kept
     - sets REPORT as without the reset
     - sets nothing if its ingest job was not yet queued, because the reset
       aborts the front end and the partly written corner-turn buffer. Once
       the ingest job is queued, the store follows and sets REPORT.

A core reset clears SLOT_VALID but not REPORT, so after a core reset REPORT can
read 1 while the stored slot reads not valid. A store whose SLOT_VALID bit is
set at or before the core_clk edge at which ``core_rst_n`` is sampled low still
sets REPORT. A store whose bit is set at the next edge sets nothing, because its
store event falls in the cycle in which the core logic is in reset, and the
reset clears the bit at the edge after. A store event waits in the core domain
only until the next reg_clk edge, as the other events do, so the minimum reset
lengths above cover it.

At power-up all three resets are asserted together, with both clocks running and
``reg_clk_en`` toggling. When a MAC reset meets a core reset, as at power-up,
the unpacker stays in reset until the hold of that MAC reset's FIFO handshake
has cleared the read side, so the core reads no beat and counts no report
before the FIFO is cleared.
