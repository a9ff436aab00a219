Courante-BFR resampler: verification
====================================

The top-level testbench ``bfr_tb`` (tb/bfr_tb.sv) drives ``bfr_top`` at its
ports only and checks it against "Courante-BFR resampler: interface" and the
reference model's test cases. It was written from the specification, without
the RTL bodies. Findings R1 to R11 are those of the design review. It instantiates the design once as ``dut`` with its default parameters
and runs in Verilator with ``--binary --timing``, as sign-off builds it. One
binary serves every run, and the plusarg ``+test=NAME`` selects the run.

Testbench
---------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Source in the testbench
   * - ``core_clk``
     - period from ``+period_ns`` (0.892857 ns), each edge placed at an absolute
       time so that the mean period is exact at 1 ps resolution
   * - ``mac_clk``
     - 1.5625 ns lengthened by 0.03%, started at ``+mac_start_ns`` (2.3713 ns by
       default)
   * - ``reg_clk_en``
     - toggled on every ``core_clk`` edge, during resets too
   * - register master clock
     - rises on the ``core_clk`` edges that follow an edge at which
       ``reg_clk_en`` was high (interface, section Clocks)

The nominal MAC and core periods are in the ratio 7:4, which would show the
crossing only four phase alignments. The small stretch lets the MAC phase drift
through every alignment in about 500 MAC cycles, while the period stays well
inside sign-off's 1% tolerance.

Every testbench output changes a quarter period after the rising edge of its
clock, and every design output is sampled at the falling edge before the next
rising edge. On the register port the sample is taken on the ``core_clk``
falling edge just before the register clock edge, because outputs of the
register domain may follow core signals that change on the core edge in between.

Partner models
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Interface
     - Behaviour
   * - MAC
     - ``fb_axis_`` master on ``mac_clk``
     - sends queued reports beat by beat, with optional idle cycles. Variants
       carry a bad format, column or row field, a ``tkeep`` of 0xF7 on one beat,
       an early ``tlast``, no ``tlast``, or random reserved header bits
   * - Precoder
     - ``pc_axis_`` slave on ``core_clk``
     - ``tready`` always high, random with a given share, or stalled
   * - Register master
     - ``axil_`` master on the register master clock
     - one write (AW and W together) or one read at a time, ``bready`` and
       ``rready`` high except where a test holds a response

Each model takes the reset of its own domain as ARESETn. Its VALID outputs
(and the precoder's ``tready``) are gated by the reset port, and a transfer that
is pending when the reset arrives is abandoned. The MAC model then starts its
next report from the header.

Scoreboard
~~~~~~~~~~

Every ``pc_axis`` beat is compared in full (``tdata``, ``tuser`` and ``tlast``)
with the next line of ``NAME.expect.hex`` for the replay that the test expects
next. A beat with no expected replay is an error, and a run ends with an error
if an expected replay never arrived. A core reset drops the expected replays,
because it clears the job queue. Register reads are compared with exact values
on the defined fields, and the four counters are checked against the testbench's
own count of reports, drops, replays and refusals.

The case table (name, slot, codebook, n0) is part of the testbench. Each report
file's header is checked against it when it is loaded, as is the length of every
case file. A missing or short case file fails the run before any stimulus.

Protocol assertions
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Source
   * - ``pc_axis_tvalid``, ``tdata``, ``tuser`` and ``tlast`` are held until
       ``tready``
     - interface, Precoder stream
   * - ``pc_axis_tvalid`` is low from the second ``core_clk`` edge after
       ``core_rst_n`` is sampled low
     - interface, Resets
   * - ``fb_axis_tready`` is low while the MAC domain's logic is in reset
     - interface, Resets
   * - ``fb_axis_tready`` is high again within 16 ``mac_clk`` cycles after a MAC
       reset ends
     - interface, Resets
   * - AW and W are accepted in the same cycle, B follows one cycle after the
       write and R one cycle after the read, each held until taken
     - interface, Registers
   * - ``rresp`` is OKAY and ``bresp`` is OKAY or SLVERR
     - interface, Ports
   * - no response without a request
     - AXI4-Lite
   * - ``bvalid`` and ``rvalid`` are low, and nothing is accepted, while the
       register domain's logic is in reset
     - interface, Resets
   * - no write is accepted at a register clock edge if ``core_rst_n`` was low
       at any of the three ``core_clk`` edges before it
     - interface, Registers and Resets

The reset windows follow from the two-stage reset pipelines. A reset port
sampled low at edge k resets its logic at edge k + 2, so an output of that logic
is checked from edge k + 2 on. The core is in reset for the register port
(STATUS.CORE_RESET) from the edge that first samples ``core_rst_n`` low until
three edges have sampled it high.

Runs
----

Each run starts with all three resets asserted together, with every clock
running and ``reg_clk_en`` toggling, for 12 MAC cycles. The reset runs add
``+verilator+rand+reset+2`` so that every design register starts from a random
value, and each outcome is checked after reset alone.

.. list-table::
   :header-rows: 1
   :widths: 14 46 22 18

   * - Run
     - What it does and checks
     - Interface rules
     - Design review
   * - workload
     - Eight reports back to back (wl0 to wl3, cb0, bw160a, bw160b, flat) with
       AUTO_REPLAY, ``tready`` high 97% of cycles and MAC idle 5%. Every beat of
       the eight replays, the counters, STATUS, IRQ_STATUS and ``irq``. The
       window start of a reused slot is rewritten once its earlier profile is
       replaying. Prints ``FIGURE butterfly_units`` from the ID register and
       ``FIGURE segment_cycles``, the largest spacing of replay ends from the
       third segment on, and fails if it exceeds 64,000 / U cycles.
     - Feedback report, Precoder stream, Jobs and their order
     - R1 (wl1 and bw160 with n0 = -8), R3, R4
   * - ordering
     - Register map (ID at 0x00 and 0x02, CTRL through 0x07 and with
       ``wstrb`` = 0, WINDOW_START, writes to read-only and undefined
       addresses). A replay of an empty slot is refused, with ERROR and
       ``irq`` per enable and RW1C clearing. A replay written while a report for
       its slot is arriving sends the old profile, and one written after the
       report is complete sends the new one. One running replay and four
       commands back to back (two for an empty slot) give QUEUE_FULL, and a
       fifth write gets SLVERR. The last beat of each replay is steered to
       alternate core phases, so that job ends and the refusals behind them
       fall in both phases, together with drops of back-to-back one-beat
       reports. Then three reports for one slot with AUTO_REPLAY arrive
       faster than the transform and must be replayed once each, in order.
     - Registers, Jobs and their order
     - R2
   * - backpressure
     - ``tready`` low for 3,000 cycles before the first beat and for 2,500 and
       4,000 cycles inside replays, otherwise 20% to 95% random, while a second
       report waits. A background reader checks STATUS.BUSY during replays and
       REPLAYS_DONE against the stream.
     - Precoder stream
     - R1 (wl1)
   * - malformed
     - Reports with a bad format, column or row field, ``tkeep`` bad on the
       header, a middle and the last beat, ``tlast`` early or on the header,
       and a report without ``tlast`` that takes the next report with it as
       one drop. Each drop is counted once, ERROR is set, and the next good
       report (with random reserved header bits) is processed.
     - Feedback report
     -
   * - resets_core
     - A minimum-length core reset in mid-replay clears the slot valid bits, so
       a later replay is refused. STATUS.CORE_RESET is read during a reset. A
       REPLAY write held through a core reset is not accepted during it and is
       accepted 4 to 7 core cycles after the release, then refused. During a
       long core reset between reports the MAC port takes 16 or 17 beats
       (see Interpretations) and the report is then processed. A core reset
       inside a report drops its tail once. A core reset with the precoder
       stalled drops ``tvalid`` without a transfer.
     - Resets (``core_rst_n``)
     - R5, R6, R7
   * - resets_mac
     - A minimum-length MAC reset in mid-report while a replay runs, which
       continues unharmed. STATUS.FIFO_RESET is read during a long MAC reset.
       A minimum-length MAC reset is swept over eight cycles of a mid-report
       beat's transfer across the FIFO (one drop each, and the next report is
       processed) and over four cycles of the header's transfer (at most one
       drop).
     - Resets (``mac_rst_n``)
     - R5
   * - resets_reg
     - Registers after a random start. A minimum-length register reset with a
       write response and read data pending, in mid-replay with a second
       replay queued: both finish, the registers and counters restart from
       zero, and the first write after the reset is accepted within 8 core
       cycles of the release. WINDOW_START written after the ingest and reset
       does not change a later replay. All three resets together at their
       minimum lengths in mid-traffic, then core and MAC resets together in
       mid-report, each followed by a processed report.
     - Resets (``reg_rst_n``, all together)
     - R5, R6, R7

The run list in design.json repeats the three reset runs and the ordering run
with other seeds and MAC phases, eleven runs in all.

Interpretations
---------------

Where the interface document leaves a detail open, the testbench takes the
reading below.

- A replay that is refused because its slot is not valid counts in
  REPLAYS_REFUSED and sets ERROR only. It does not count in REPLAYS_DONE and
  does not set DONE.
- "Answered on B one cycle later" means that ``bvalid`` is high in the register
  cycle after the one in which the write is accepted. The same holds for R.
- Fields that a register does not define are masked before comparison.
- During a core reset the MAC port takes 16 or 17 beats. The current RTL takes
  17, which points to one beat held at the FIFO's read side in addition to the
  16 beats of the FIFO.
- A report whose header is still in the FIFO when a MAC reset arrives has not
  been opened, so it may vanish without a count. The header sweep accepts zero
  or one drop for it.
- After a register reset that coincides with a core or MAC reset, a report cut
  by the MAC reset may or may not be counted, because its drop event can fall
  inside the register reset.

Running
-------

``tests/bench/run.sh`` builds the testbench from the sources and bench files in
design.json with the same Verilator options as sign-off, runs every plusargs
entry from the repository root with ``+period_ns`` appended, and prints a line
per run. A run passes when it exits normally, its last line is ``BENCH PASS`` and
it printed neither ``BENCH FAIL`` nor ``%Error``. Given plusargs on the command
line, it runs only those. Build output goes to build/bench/.

Results
-------

Measured on the RTL with ``BFLY_UNITS`` = 2. Run times are wall-clock seconds
of one run on one thread, build excluded.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Checks
     - Core cycles
     - Run time (s)
   * - workload
     - pass
     - 18
     - 199,430
     - 1.3
   * - ordering (two seeds)
     - pass
     - 79
     - 201,559
     - 1.0 and 1.9
   * - backpressure
     - pass
     - 9
     - 65,391
     - 0.4
   * - malformed
     - pass
     - 15
     - 74,199
     - 0.4
   * - resets_core (two seeds)
     - pass
     - 34
     - 61,951
     - 0.3 and 0.4
   * - resets_mac (two seeds)
     - pass
     - 56
     - 154,443
     - 0.7 and 0.7
   * - resets_reg (two seeds)
     - pass
     - 38
     - 139,407
     - 1.2 and 0.7

The eleven runs take 9.0 s together. The workload gives ``segment_cycles``
24,142 at two units, which is 12,071 when scaled to four units against the
limit of 16,000. The spacing of replay ends varies by two cycles from segment to
segment. An earlier build with three units gave 17,007 (12,755 at four).

Sign-off's mutant check, run on the three-unit build, caught 28 of 30 mutants
over all modules and 19 of 20 in control logic. The survivors are a profile bank
chip enable stuck at 1, one address constant of an ingest lane, and a tone
completion term in the corner-turn that no port sequence reaches. Its coverage
check gave 99.8% of lines and 99.6% of branches.

Each check was seen to fail on a bad input: a replay beat changed in one bit
of an expect file, a report header with the wrong slot, a missing case file, a
truncated expect file, an unknown test name, and the protocol assertions
against a register port that answered out of turn.

The netlist simulations from random starts were not run, because no netlist
was available.
