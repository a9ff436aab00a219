Courante-BFR resampler: verification
====================================

The top-level testbench ``bfr_tb`` (tb/bfr_tb.sv) drives ``bfr_top`` at its
ports and checks it against "Courante-BFR resampler: interface" and the
reference model's test cases. It was written from the specification, without
the RTL bodies. Its only view inside the block is the pins of the profile bank
macro models (see Profile bank enables). It instantiates the design once as
``dut`` with its default parameters, so with two butterfly units
(``BFLY_UNITS`` = 2), and runs in Verilator with ``--binary --timing``, as
sign-off builds it. One binary serves every run, and the plusarg
``+test=NAME`` selects the run. Findings R1 to R11 and S1 to S6 are those of the
design review.

The RTL is frozen at commit 1c9592d. Every figure below was measured on that
RTL and names the run that made it. The function runs are sign-off's bench,
coverage and mutant checks (``make ci-function``).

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
       ``reg_clk_en`` was high (interface, section Clocks), and falls at the
       next falling edge of ``core_clk``, as reg_clk does. This is the rule of
       finding S3, built independently of the block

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

Profile bank enables
~~~~~~~~~~~~~~~~~~~~

The power and IR figures budget 4 mW a profile bank on the rule that a bank is
enabled only in a cycle in which the transform schedule writes or reads it
(design specification, Memories). An enable in any other cycle need not show
at a port, so the pins are watched in the ``fakeram_256x64`` macro model, the
one that sign-off simulates. Each instance
takes its bank number from its instance path, which contains ``g_bank[b]`` in
the RTL and in the flattened netlists alike, and hands the chip enable and write
enable seen at each clock edge to the testbench through the package
``bfr_bank_pins``. The model's storage and read behaviour are unchanged, and a
synthesis front end (``SYNTHESIS`` defined) reads it without this part. The
testbench uses no bind or hierarchical name into the design, because sign-off's
design check refuses both. A run fails unless exactly one model instance is found for each of the
four banks.

The testbench groups the enabled cycles into jobs and holds them to its own
queue of reports and replays. A replay reads 32 words a round in 16 x ceil(32/U)
rounds, with U read from the ID register after the power-up reset, so 8,192
reads at two units.

.. list-table::
   :header-rows: 1

   * - Rule
     - Message of the first failure
   * - no bank is enabled while the transform is in reset, that is from the
       second ``core_clk`` edge after ``core_rst_n`` is sampled low until the
       second edge after it is sampled high
     - ``profile bank B enabled in a core reset``
   * - at most one bank is enabled in a cycle
     - ``N profile banks enabled in core cycle C``
   * - an ingest of slot b is exactly 256 writes of bank b, and a replay exactly
       32 reads a round of bank b, with no other bank and no other kind of
       access until the job is complete
     - ``profile bank B read in core cycle C, inside the ingest of slot b``
   * - an ingest belongs to a report for its slot that the MAC model has sent
       whole since the last core reset
     - ``profile bank B took 256 writes with no report for slot B``
   * - replays read the banks in the order in which the precoder receives them,
       and each replay's reads are complete before its last beat
     - ``profile bank B took R reads where replay X of slot S was next``
   * - at the end of the run no job is open and every replay that was read has
       reached the precoder
     - ``profile bank job left open at the end``

An enable in an idle cycle therefore opens a job that no report or replay
explains, or one that is still open when the next job or the end of the run
arrives. A core reset drops the job in progress with a note, as the scoreboard
drops the replays that it cuts. Each run ends with one line per bank that gives
its enabled cycles, writes, reads, ingests and replays.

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
     - R1 (wl1 and bw160 with n0 = -8), R3, R4, S1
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
       Last, a report is ingested into slot 2 without AUTO_REPLAY and slot 0
       is replayed once more, so its profile must have come through an ingest
       into another bank unchanged.
     - Registers, Jobs and their order
     - R2, S2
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
     - R5, R6, R7, S4, S5, S6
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
     - R5, R6, R7, S1

The run list in design.json repeats the three reset runs and the ordering run
with other seeds and MAC phases, eleven runs in all.

Interpretations
---------------

Where the specification leaves a detail open, or gives two answers, the
testbench takes the reading below.

- "Answered on B one cycle later" means that ``bvalid`` is high in the register
  cycle after the one in which the write is accepted. The same holds for R.
- Fields that a register does not define are masked before comparison.
- A replay reads 16 x ceil(32/U) rounds of 32 profile words, as the design
  specification's Memories and Transform schedule sections give, which is
  8,192 reads at two units.
- During a core reset the MAC port takes up to 17 beats. The testbench accepts
  16 or 17, and the RTL takes 17.
- A report whose header is still in the FIFO when a MAC reset arrives has not
  been opened, so it may vanish without a count. The header sweep accepts zero
  or one drop for it.
- After a register reset that coincides with a core or MAC reset, a report cut
  by the MAC reset may or may not be counted, because its drop event can fall
  inside the register reset.

Running
-------

``make ci-function`` runs the testbench through sign-off's bench, coverage and
mutant checks (``signoff run signoff/bfr.toml --only
lock,design,bench,coverage,mutants --out build/signoff/function``). Sign-off
builds the testbench from the sources and bench files in design.json, runs every
plusargs entry from the repository root with ``+period_ns`` appended, and passes
a run when its last line is ``BENCH PASS`` with no ``BENCH FAIL``, ``$error``,
failed assertion or crash. Each run's log in build/signoff/function/bench/ has a
``.cmd`` file beside it that repeats the run alone.

The eleven runs also pass in the team's simulator in four-state mode (tools/),
with the reset runs started from random register values in ``bfr_top`` in place
of ``+verilator+rand+reset+2``. No make target runs them there.

Results
-------

From the function run of commit 340807d (run record "Profile bank enables in
the testbench"). Run times are the CPU seconds that Verilator reports for each
run on one thread, build excluded, with the runs started one after another on a
quiet machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Checks
     - Core cycles
     - Run time (s)
   * - workload
     - pass
     - 20
     - 201,246
     - 4.9
   * - ordering (two seeds)
     - pass
     - 87
     - 237,171 and 237,173
     - 4.6 and 4.7
   * - backpressure
     - pass
     - 11
     - 67,195
     - 1.7
   * - malformed
     - pass
     - 17
     - 81,135
     - 2.2
   * - resets_core (two seeds)
     - pass
     - 36
     - 67,851 and 67,853
     - 1.5 and 1.4
   * - resets_mac (two seeds)
     - pass
     - 58
     - 179,029 and 179,033
     - 3.6 and 3.9
   * - resets_reg (two seeds)
     - pass
     - 40
     - 145,433 and 145,435
     - 3.0 and 3.0

The eleven runs take 34.4 s together, against 33.3 s for the testbench before
the bank check and the last ordering step, measured the same way. Inside the
function run, where the runs share the machine with sign-off's other work, they
took 50 s, and sign-off notes that more than 40 s slows its gatesim and mutant
checks. The workload gives ``segment_cycles`` 24,142 at two units, which is
12,071 when scaled to four units against the limit of 16,000. The spacing of
replay ends lies between 24,138 and 24,143 cycles.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Function run of 7c6625c
     - Function run of 340807d
     - Sign-off's bar
   * - bench runs passed
     - 11 of 11
     - 11 of 11
     - all
   * - lines reached
     - 99.8% (1,541 of 1,544)
     - 99.8% (1,541 of 1,544)
     - 90%
   * - branches reached
     - 99.6% (817 of 820)
     - 99.6% (817 of 820)
     - 90%
   * - mutants caught over all modules
     - 29 of 30
     - 30 of 30
     - 85%
   * - mutants caught in control logic
     - 20 of 20
     - 20 of 20 (one more proved equivalent)
     - 70%

The one survivor on 7c6625c was the chip enable of profile bank 0
(``u_transform.u_profile_store.g_bank[0].u_bank``) stuck at 1. Two checks now
catch it. The bank check fails every run from the first cycle that it watches,
because the bank is enabled in the power-up reset, and again at every idle
cycle and at every ingest into another slot. The scoreboard also fails both
ordering runs. The bank's write enable is the profile store's common write
request, so with its chip enable stuck the bank takes every word written into
another slot, and the last replay of slot 0 in the ordering run sends the
profile of slot 2. The workload never replays a slot after an ingest into
another one, which is why no run saw this before. One control mutant (the core
reset stuck at 0 on the tap-valid pipeline of the transform control) was proved
to change no output, and sign-off drew another in its place.

The lines and branches not reached are the default of the sine table's case
statement (no index above 256), the default of the transform control's ingest
state machine (no unused state code is entered) and the branch for an ingest
group other than the last, which two butterfly units, forming one group, never
take.

Netlist and other simulations
-----------------------------

.. list-table::
   :header-rows: 1

   * - Simulation
     - What it checks
     - Result
     - Run
   * - bench on the netlists (sign-off's gatesim check)
     - every bench run on the synthesized and on the routed netlist, from three
       random starts and from all ones
     - not run with this testbench
     - run 010 passed it with the testbench before the last ordering step and
       the bank check
   * - four-state simulation (``make four-state``)
     - no unknown control output and no unknown or closed clock-gate enable after
       the power-up reset, with both streams idle
     - pass, 163 clock gates, 674 samples, no unknown
     - run 010
   * - scan shift (``make scan-shift``)
     - every chain of the routed netlist shifts with its length and polarity,
       with the kit's cell models and no timing
     - pass, 8 of 8 chains, 13,170 flip-flops
     - run 010

The placed netlist is also proved equal to the RTL in CI (``make
equivalence``), which this plan does not cover.

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - scoreboard
     - one bit of a replay beat changed in an expect file
     - the run fails
   * - case table
     - a report header with the wrong slot
     - the run fails before any stimulus
   * - case files
     - a missing case file, and a truncated expect file
     - the run fails before any stimulus
   * - test selection
     - an unknown test name
     - the run fails
   * - protocol assertions
     - a register port that answered out of turn
     - the assertions fail
   * - profile bank enables
     - chip enable of profile bank 0 tied to 1 in a copy of the RTL
     - all eleven runs fail, in Verilator and in the four-state simulator, each
       first with ``profile bank 0 enabled in a core reset (core cycle 4)``
       and then with enables inside jobs, two banks in one cycle and reads
       that no replay explains
   * - profile bank macro models found
     - the bank number looked for under another name in a copy of the model
     - the run fails with ``profile bank macro models found per bank`` and
       four zeros
   * - profile kept over an ingest into another slot (ordering)
     - the same copy of the RTL
     - both ordering runs fail with all 8,192 beats of the last wl0 replay
       wrong

The four-state and scan shift checks were seen to fail in run 006.

Not checked
-----------

- Only two butterfly units were simulated, so the read count of a replay at
  other unit numbers is derived, not seen.
- The bank check observes the pins of the RTL's macro models. Power itself is
  measured only by sign-off's power check, and the corner-turn banks have no
  enable rule in the specification and are not checked.
- A job that a core reset cuts is dropped with a note, so a stray enable just
  before a core reset is not counted.
- Ingests are matched to reports that the MAC model sent whole. A report that
  the block drops after a core or MAC reset stays available as a match, so a
  stray ingest into that slot would pass until the next core reset.
- The bank check was not run on the netlists (sign-off's gatesim check). In the
  synthesized netlist the macro instances keep ``g_bank[b]`` in their escaped
  names, which is what the macro model looks for, but no netlist run has
  confirmed it.

Release 1.1 (ECO 1)
-------------------

Release 1.1 adds the report interrupt of the design specification, section
ECO 1. This section describes release 1.1's commit (26cf622). Since then the
patches below are folded into the mainline testbench, run list and four-state
bench, and the mainline bench is release 1.1's. At that commit, the testbench
and run list of release 1.0 stay as they are. Their
changes are the patches ``eco/report_irq_tb.patch`` and
``eco/report_irq_design.patch``, which ``make eco-sources`` applies with the RTL
patch to a copy in build/eco1/src, and ``signoff/bfr_eco1.toml`` runs that copy.
The copy's design.json names the copied RTL and testbench by their path from the
repository root (``build/eco1/src/rtl/...``), because sign-off reads every path
in design.json from the root. With the release 1.0 names it simulated the
release 1.0 RTL and testbench, and passed.

Changes to the eleven runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - ID bits 15:8 (every run, and ordering's reads at 0x00 and 0x02)
     - 0x01
     - 0x02
   * - CTRL
     - bits 2:0, with 0xFFFFFFF8 as the upper-bits write
     - bits 3:0, with 0xFFFFFFF0 as the upper-bits write
   * - IRQ_STATUS
     - bits 1:0
     - bits 2:0, with REPORT expected after a store: workload 0x5, ordering
       0x7 and 0x5, resets_core 0x6 and 0x7. REPORT is expected clear in
       malformed (drops only, 0x2) and after the register reset of
       resets_reg (0x1)

The run report_irq
~~~~~~~~~~~~~~~~~~

The run sends cb0 (slot 1) for every store unless the table names another
report. While REPORT_IRQ_EN is the only enable, a monitor holds ``irq`` to the
profile stores seen at the bank macro models (section Profile bank enables):
``irq`` may rise only 1 to 12 core cycles after the last profile write of an
ingest, and it must be high within 12 cycles of every store. A store is watched
by reading REPORTS_OK, IRQ_STATUS and STATUS in turn until REPORT and the slot's
SLOT_VALID both read 1. Because IRQ_STATUS is read before STATUS, a REPORT read
as 1 with SLOT_VALID read 0 afterwards is a failure, and REPORT must read 1 in
the first IRQ_STATUS read after SLOT_VALID reads 1.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Step
     - Stimulus
     - Checks
   * - register fields
     - power-up reset, then REPORT_IRQ_EN written
     - ID bits 31:8 read 0x424602, CTRL and IRQ_STATUS read 0 after reset,
       CTRL reads 0x8 after the write, ``irq`` low without REPORT
   * - first store
     - one report
     - REPORT with SLOT_VALID[1], REPORTS_OK read ahead of the store while
       REPORT reads 0, ``irq`` low after a write of 1 to bit 2
   * - ingest behind a replay (E1)
     - a replay of slot 1, and wl3 (slot 3) sent once it runs
     - REPORTS_OK counts wl3 during the replay while REPORT and SLOT_VALID[3]
       read 0, and REPORT comes with SLOT_VALID[3] after the replay
   * - RW1C and enables
     - DONE from the replay, ERROR from a refused replay of slot 2
     - writes of 0 and of bits 31:3 clear nothing, bit 2 alone clears REPORT
       and keeps DONE and ERROR, ``irq`` for all eight settings of the three
       enables with IRQ_STATUS at 0x7, 0x3 and 0x4
   * - clear at the store event
     - three stores with REPORT at 1, each with a write of 1 to bit 2 aimed
       one register cycle before, at, and one cycle after the edge that takes
       the store event
     - ``irq`` in every register cycle, then REPORT. In turn, ``irq`` is low
       for one cycle and REPORT reads 1, ``irq`` stays high and REPORT reads
       1, and ``irq`` is low from the clear on and REPORT reads 0
   * - register reset in mid-traffic
     - minimum-length register reset 300 cycles into an ingest, REPORT and
       REPORT_IRQ_EN set
     - the first read, issued in the first cycle after the release, is
       accepted within 8 core cycles and gives CTRL 0, then IRQ_STATUS 0 and
       ``irq`` low. The ingest goes on, and its store sets REPORT again
   * - register reset over a store
     - register reset from 200 cycles before the expected store to 40 after it
     - the store falls inside the reset, IRQ_STATUS reads 0 after it and
       SLOT_VALID[1] reads 1
   * - core reset before the store (E1)
     - minimum-length core reset 1,000 cycles into an ingest
     - no store, REPORTS_OK has counted the report, REPORT and STATUS read 0
   * - MAC reset after ``tlast`` (E1)
     - the last beat held until the front end waits for it, then a
       minimum-length MAC reset 60 mac_clk cycles after ``tlast``
     - no store, one more drop, ERROR set, REPORT 0, SLOT_VALID[1] 0
   * - store after the resets
     - one report
     - REPORT with SLOT_VALID[1]
   * - core reset at the store
     - the same report twice, each with a minimum-length core reset sampled
       low one edge before the edge that sets SLOT_VALID[1], then at that edge
     - the last profile write in the predicted cycle, then IRQ_STATUS 0x0 and
       ``irq`` low, then IRQ_STATUS 0x4 and ``irq`` high, STATUS 0 after both

The clear is aimed from what the bench sees at the bank pins. An ingest's last
profile write comes a fixed span after its first (2,012 core cycles at two
units), and ``irq`` shows the store event a fixed offset after the last write
for each core phase of that write. Both are measured on earlier stores, as is
the delay from a clear's accept edge to ``irq``. When the next ingest starts,
its first write fixes the expected edge of the store event, and the clear is
held back so that its accept edge makes the two take effect in one register
cycle, or one cycle apart. A case counts as hit only if the clear was accepted
at the aimed edge and the last write came in the expected cycle. Otherwise the
store only measures the offset and the next store is tried, and the run fails
if the three cases are not hit within five stores. The judgment rests on the
ports (``irq`` and IRQ_STATUS), and the bank pins give only the timing.

The core reset at the store is aimed in the same way. Each of its ingests
repeats the one before from the same state, so its last profile write comes the
measured span after its first, and SLOT_VALID is set two core cycles after the
core edge at which the bank pins show that write. The two cycles were measured
once by reading the slot valid bits inside the block. Sign-off does not let the
committed bench do that, so the bench holds the lag as a constant
(``STORE_LAG``). A case counts as hit only if the last write came in the
predicted cycle, and otherwise the run fails.

A sweep in the patched RTL showed that the unpacker counts a report in the
cycle its corner-turn buffer completes. A MAC reset up to 126 mac_clk cycles
after ``tlast`` cut the report, and from 127 cycles on it was counted and
stored, so no delay gives a report that is counted but not stored. The MAC
step therefore checks only that a report cut after its ``tlast`` sets nothing.
The replay and core reset steps are the ones that tell a REPORT taken from the
store from one taken at the unpacker's count.

Interpretations for release 1.1:

- "REPORT reads 1 at most about two reg_clk cycles after SLOT_VALID" is taken
  as REPORT read 1 in the IRQ_STATUS read after the STATUS read that shows
  SLOT_VALID (six register cycles later), and ``irq`` high within 12 core
  cycles of the last profile write.
- A store event that arrives while the register domain is in reset is dropped,
  so REPORT stays 0 after the reset.
- A report cut by a MAC reset after its ``tlast`` counts in REPORTS_DROPPED and
  sets ERROR, as a report cut after its header does.

Results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

From the function run ``build/signoff/eco1_function2`` (run record "Testbench
of the report interrupt"). CPU seconds are Verilator's own figure for each run
on one thread, with the runs repeated one after another from their ``.cmd``
files on a quiet machine. The report_irq row is from the later bench run
``build/signoff/bench2_bench``, after the core reset at the store was added.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Checks
     - Core cycles
     - CPU (s)
   * - workload
     - pass
     - 20
     - 201,246
     - 3.3
   * - ordering (two seeds)
     - pass
     - 87
     - 237,173 and 237,171
     - 4.0 and 4.1
   * - backpressure
     - pass
     - 11
     - 67,195
     - 1.2
   * - malformed
     - pass
     - 17
     - 81,135
     - 1.4
   * - resets_core (two seeds)
     - pass
     - 36
     - 67,851 and 67,853
     - 1.3 and 1.2
   * - resets_mac (two seeds)
     - pass
     - 58
     - 179,029 and 179,033
     - 3.0 and 3.0
   * - resets_reg (two seeds)
     - pass
     - 40
     - 145,433 and 145,435
     - 2.5 and 2.6
   * - report_irq
     - pass
     - 62
     - 146,578
     - 2.8

The twelve runs took 29.8 s together on one thread before the core reset at
the store was added. Sign-off runs four at a time and adds their times, which
gave ``rtl_simulation_s`` 37.7 s in the function run, 50.2 s in a later bench
run and 30.7 s in bench2_bench, against the budget of 40 s. The three were
measured at different times on a machine shared with other work, so their
spread is not a measured change of the bench.
Lines reached are 1,547 of 1,550 (99.8%) and branches 819 of 822 (99.6%), the
same three items as in release 1.0.

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
``--seed`` gives another draw. Mutants on the patched lines of bfr_regs.sv,
bfr_top.sv and bfr_transform.sv are few in each draw, so seven more draws
were run (``build/signoff/eco1_mutants_seedN``).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Mutants on the patched lines
   * - default
     - 30 of 30
     - 20 of 20
     - bfr_regs.sv:207, REPORT's hold term stuck at 0 and its clear term
       stuck at 0, both caught first by resets_core through its IRQ_STATUS
       reads
   * - seed 2
     - 29 of 30
     - 16 of 20
     - bfr_regs.sv:229, DONE_IRQ_EN inverted in the ``irq`` term, caught
       by report_irq
   * - seed 3
     - 27 of 30
     - 18 of 20
     - none
   * - seed 4
     - 29 of 30
     - 19 of 20
     - none
   * - seed 5
     - 29 of 30
     - 18 of 20
     - bfr_regs.sv:146, the CTRL write condition inverted, caught by
       report_irq. bfr_regs.sv:80, the core reset term of the store event's
       pending flag stuck at 1, survived, and is caught by report_irq since
       the core reset at the store was added
   * - seed 6
     - 29 of 30
     - 18 of 20
     - none
   * - seed 7
     - 28 of 30
     - 19 of 20
     - bfr_regs.sv:206, the clear of ERROR stuck at 0, caught by report_irq
   * - seed 8
     - 26 of 30
     - 17 of 20
     - none

Every draw passes both bars. Six of the seven mutants on the patched lines were
caught in these draws. The survivors of the other draws are in release 1.0
logic.

The survivor on bfr_regs.sv:80 lets a store event through in the one core cycle
in which the core's reset has reached the register block but not yet the
transform. The interface now fixes that cycle's outcome, and the core reset at
the store catches the mutant. In the seed 5 draw with the current bench
(``build/signoff/bench2_mutants_seed5``) it fails the case aimed one edge before
the store::

  check core reset sampled low one edge before the store: IRQ_STATUS = 0x00000004, expected 0x00000000: FAIL
  check core reset sampled low one edge before the store: irq = 1, expected 0: FAIL

That draw now catches 29 of 30 mutants over all modules and 19 of 20 in control
logic, and its two survivors are in release 1.0 logic (bfr_profile_store.sv:38
and bfr_angle_decode.sv:157). The default draw still catches 30 of 30 and 20 of
20 (``build/signoff/bench2_mutants_default``).

The bench was also run on copies of the patched RTL with REPORT fed from
REPORTS_OK's event (the fault of finding E1) and with a clear that wins over a
store event in the same cycle. report_irq fails 24 of 65 checks on the first,
from the first store on, and on the second it fails the aimed same-cycle case
and the case after it. On the release 1.0 RTL it fails 28 of 61 checks, the
first of them::

  check ID identifier and version = 0x42460100, expected 0x42460200: FAIL
  check CTRL with REPORT_IRQ_EN = 0x00000000, expected 0x00000008: FAIL
  check irq low 12 core cycles after the profile store in core cycle 10102: FAIL
  check cb0: REPORT still 0 one read after SLOT_VALID[1] read 1: FAIL

Not checked in release 1.1:

- The lag of two core cycles from the last profile write at the bank pins to
  the edge that sets SLOT_VALID, which was measured once by reading the slot
  valid bits inside the block and is held as a constant.
- The edge at which REPORT is set after a store. The monitor allows 1 to 12
  cycles after the last write. The edge is now checked by the report delay
  bench (section Report delay bench), which also shows that the reading of the
  earlier offset as t + 3 was one core cycle late.
- Two store events in one register cycle. Ingests are at least 2,012 cycles
  apart at two units, so the event's pending count never exceeds one.
- The testbench on the ECO netlists (sign-off's gatesim check) and in the
  team's simulator.

Report delay bench
------------------

The testbench ``bfr_report_delay_tb`` (tb_extra/bfr_report_delay_tb.sv) checks
the rule of "Courante-BFR resampler: interface", section Interrupt: if
SLOT_VALID is set at core_clk edge t, REPORT and ``irq`` are set at whichever
of edges t + 2 and t + 3 is a reg_clk edge. It drives ``bfr_top`` at its ports,
with the clocks, register master and MAC model built as in the top-level
testbench, and sends cb0 (slot 1) again and again with REPORT_IRQ_EN as the
only enable, so that ``irq`` follows REPORT. After each store it clears REPORT
and checks that ``irq`` falls. Like the top-level testbench, its only view
inside the block is the pins of the profile bank macro models.

Edge t is found through the register port. A STATUS read taken at reg_clk edge
e shows SLOT_VALID[1] as 1 exactly when the bit was set at an edge before e.
Every reg_clk edge has the same core parity, so one store can place t only
within two core cycles. The bench therefore times its reads from the first
profile write of each ingest, which the bank pins show to the core cycle, and
takes the lag from that write to t as fixed. The first store polls STATUS to
bracket the lag within four cycles, and each later store reads at one offset
inside the bracket until it is one cycle wide. Stores whose first write falls
in either core phase are needed for that. The rest is judged at the ports:

- ``irq`` is sampled in every core cycle, and the edge at which it rises must be
  exactly t + 2 or t + 3 as the rule gives. It must also change only at reg_clk
  edges.
- Once the lag is known, one IRQ_STATUS read per store is taken either at the
  expected edge of REPORT, where it must still read 0, or one reg_clk cycle
  later, where it must read 1. Together the reads fix the edge at which bit 2
  is set, through the register port.
- STATUS then reads SLOT_VALID[1] as 1, and every ingest takes as many cycles
  from its first profile write to its last as the first one.

The store falls on either side of a reg_clk edge as the MAC clock drifts. The
run goes on until the lag is fixed and each phase has had both IRQ_STATUS
reads, at most 24 stores, and fails otherwise. The plusarg ``+reg_phase``
chooses whether ``reg_clk_en`` starts low (0) or high (1). A failed check
prints FAIL, and the run ends with BENCH FAIL and ``$error``, so the simulator
exits with a nonzero status.

Measured delays
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Stores
     - Delay, t + 2 a reg_clk edge
     - Delay, t + 3 a reg_clk edge
     - Checks
     - Core cycles
   * - ``+reg_phase=0``
     - 12
     - 2 (4 stores)
     - 3 (8 stores)
     - 75 passed
     - 120,229
   * - ``+reg_phase=1``
     - 8
     - 2 (4 stores)
     - 3 (4 stores)
     - 51 passed
     - 80,168

Delays are in core cycles from edge t. In both runs SLOT_VALID[1] was set
2,014 core cycles after the first profile write of the ingest and 2 after the
last. ``make report-delay`` (the simulator) and the coverage run
``build/signoff/a1_function`` (Verilator) printed the same figures. The RTL
meets the interface, and neither the interface nor the RTL was changed.

Cause of the earlier one-cycle error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``release_valid`` is high in the first core cycle in which SLOT_VALID reads 1.
It sets ``pending_profile_stored`` at edge t + 1, and the register side takes
that flag at the next reg_clk edge, which is t + 2 or t + 3. The error lay in
how the report_irq run's monitor was read. It samples ``irq`` at the falling
core edge before each reg_clk edge and stamps a rise with that core cycle,
which is one cycle after the reg_clk edge that set ``irq``. Its offset of 5
cycles from the last profile write W was taken as the edge. With the lag of two
cycles that put REPORT at t + 3, and in the second version of the core reset
at the store it gave a lag of three cycles. Two stores of the ``+reg_phase=0``
run show both cases. A copy of the bench (in build/, not committed) that
also reads the net ``slot_valid`` inside the block and stamps ``irq`` as that
monitor does gave the stamps below, and the same edge t as the register reads
for every store.

.. list-table::
   :header-rows: 1

   * - Last write W
     - SLOT_VALID set, t
     - ``irq`` set
     - report_irq's stamp
   * - 10028
     - 10030
     - 10033 (t + 3)
     - 10034 (W + 6)
   * - 20043
     - 20045
     - 20047 (t + 2)
     - 20048 (W + 5)

So t = W + 2, as the constant ``STORE_LAG`` of the top-level testbench
assumes, and the monitor's offsets are 5 and 6 cycles for delays of 2 and 3.

Failing run
~~~~~~~~~~~

``make report-delay-late`` copies rtl/ into build/report_delay/late, applies
tests/faults/report_store_late.patch, which puts one more register on
``ev_profile_stored`` in bfr_transform.sv, and runs the bench with
``+reg_phase=0``. The target passes only if the run exits nonzero with the
delay check failed. It did::

  check store 7: IRQ_STATUS read taken at t + 4 gives REPORT = 0, expected 1: FAIL
  check store 1: first write 18031, last write 20043, SLOT_VALID[1] set at 20045, reg_clk edge at t + 2, irq set at t + 4, expected t + 2: FAIL
  check store 4: first write 48073, last write 50085, SLOT_VALID[1] set at 50087, reg_clk edge at t + 2, irq set at t + 4, expected t + 2: FAIL
  check store 6: first write 68105, last write 70117, SLOT_VALID[1] set at 70119, reg_clk edge at t + 2, irq set at t + 4, expected t + 2: FAIL
  check store 7: first write 78119, last write 80131, SLOT_VALID[1] set at 80133, reg_clk edge at t + 2, irq set at t + 4, expected t + 2: FAIL
  report delay, reg_clk edge at t + 2: 4 4 4 4 core cycles
  report delay, reg_clk edge at t + 3: 3 3 3 3 3 core cycles
  test report_delay: 56 checks, 5 failed, 9 stores, 90175 core cycles
  BENCH FAIL

The five stores with a reg_clk edge at t + 3 still pass, because the late flag
reaches that same edge. A delay one cycle too long shows only in the other
phase, which is why the run must see both.

Sign-off
~~~~~~~~

The bench is an ``[[extra_bench]]`` of signoff/bfr.toml with the runs
``+reg_phase=0`` and ``+reg_phase=1``. Sign-off runs an extra bench in its
coverage and mutant checks, not in its bench check, so
``signoff run signoff/bfr.toml --only lock,design,bench --out
build/signoff/a1`` ran the twelve runs of the top-level testbench only (the
lock check had no locked copy to compare with in that working folder)::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 45 s

``signoff run signoff/bfr.toml --only design,coverage,mutants --out
build/signoff/a1_function`` ran both benches, and both new runs ended with
BENCH PASS, also on the mutant check's flattened design with no mutant on::

  PASS  coverage     3 of 3 items passed, 117 s
  PASS  mutants      2 of 2 items passed, 342 s

Lines reached were 1,551 of 1,554 and branches 819 of 822, and 30 of 30 and 20
of 20 mutants were caught. No mutant was caught first by the new bench. A first
version that took t from the net ``slot_valid`` inside the block did not build
on that flattened design, which is why the bench finds t through the register
port.

Not checked:

- The lock check, which found no locked files beside the checkout it ran in.
- The bench on the synthesized and final netlists (sign-off's gatesim check).
- The assumption that the lag from the first profile write to the store is
  the same in every ingest. The bench checks only that the span from the first
  write to the last is.
- Other slots than slot 1, and store events closer together than one ingest.

Release 1.2: unit proofs and assertions
---------------------------------------

Release 1.2 gates the clock of every SRAM macro with its chip enable ``ce``,
and the clock of the macro's 64-bit read-data register with ``read_done``, a
flop that is set in the cycle after a read (``ce & ~we``). The domain reset and
``test_en`` open both gates. The gates sit in the SRAM wrappers
(``bfr_sram_128x64``, ``bfr_sram_256x64``), and the corner-turn and profile
store pass ``rst_n`` and ``test_en`` to them. Register-matching equivalence
cannot compare these units with release 1.1's, because the macro clock pins and
the read registers gain enables. Each of the four units is therefore proved
sequentially equal to its release 1.1 version (commit ac7018b) at its own
ports, and assertions in the RTL check the gating in every bench run.

Unit proofs
~~~~~~~~~~~

Each proof is a miter in ``checks/unit_equiv/``. It holds both releases of the
unit with the locked macro and clock-gate models (tb/models), drives them with
the same inputs and compares their outputs in every solver step. ``make
unit-equiv-sources`` writes release 1.1's units from commit ac7018b into
build/unit_equiv/src, with ``_release11`` appended to their module names, so
that both releases stand in one design. SymbiYosys runs each miter with
``multiclock on``, so the latch of the clock-gate model and the gated macro and
read clocks are simulated edge by edge. The clock toggles in every solver step,
and every unit input comes from a register of the miter on the unit clock, so
it changes only after a rising edge, as the core registers that drive these
units do.

The engine is k-induction (``smtbmc`` with Yices) at a depth of eight steps,
which is four clock cycles. The induction holds the equality of every register
that both releases have, and of the macro word, macro output and read register
of every bank where they came from the same word.

The start state was chosen as follows:

- Every register that both releases have, and every macro word, starts equal in
  the two releases and otherwise arbitrary. Unreset registers and macro
  contents power up arbitrary, and the claim is that release 1.2 does what
  release 1.1 does from the same power-up.
- The registers that only release 1.2 has (``read_done`` and the gate latches)
  start arbitrary.
- The domain reset (``rst_n``, and ``fe_rst_n`` in the corner-turn) is low for
  the first four edges, since only the reset opens release 1.2's gates on an
  unknown state. After that the resets and ``test_en`` are free inputs, so
  resets in mid-traffic and shift cycles are covered.

Each macro is compared at one address that the solver chooses. It is a miter
register with no reset that holds its value, so its power-up value is the free
choice, and a pass covers every address. The macro output and the read
registers are compared when their word came from that address. With every
address compared at once, the proof of ``bfr_sram_128x64`` took 23 minutes,
most of it in the base case.

.. list-table::
   :header-rows: 1

   * - Unit
     - Compared outputs
     - Condition
   * - ``bfr_sram_128x64``, ``bfr_sram_256x64``
     - ``rdata``
     - every cycle except from the edge after a write until the read register
       loads again (the edge after a read, or an edge with the domain reset low
       or ``test_en`` high)
   * - ``bfr_profile_store``
     - ``rd_data``
     - whenever the word that it last captured came from the chosen address
   * - ``bfr_corner_turn`` (``LANES`` = 1)
     - ``ct_wr_ready``, ``ct_free``, ``ct_report_done``, ``job_valid``,
       ``job_buffer``, ``job_slot``, ``job_auto``
     - every cycle
   * - ``bfr_corner_turn``
     - ``rd_lane_data``
     - from the capture of a lane that was enabled at its request
       (``rd_valid`` and ``rd_lane_enable``) until the lane register captures
       again, with the constraint ``lane_read`` below assumed

The locked macro model returns the old word on a write. Release 1.1's read
register took that word in the next cycle, and release 1.2's keeps the last
read word instead. Both users take a bank's read data only in the second cycle
after a read of that bank: the corner-turn in the cycle that ``select_valid[2]``
marks, and the profile store in the cycle that ``select_valid[1]`` marks, both
of which follow the request through the same pipeline as the read. The
assertions ``lane_read`` and ``slot_read`` check this in every bench run.

In the corner-turn, a lane whose enable was low is not read, and its register
still captures a bank's read data. The transform control loads a unit's data
only while that unit is active (``ingest_active``), which is the same condition
that sets the lane's enable (``lane_used``), so the data of a disabled lane is
never used. Its assertion ``lane_enabled`` checks this in every bench run. The
lane gate also opens in reset and in shift, and those captures are not used
either. The corner-turn proof assumes the corner-turn's own
assertion ``lane_read`` (turned into an assumption by ``chformal``): an
enabled lane's bank was read, and not written, at the read edge. A write to that
bank in the same cycle would mean that the write side fills the buffer that the
transform is reading. The write side picks a buffer that is not full and the
transform reads a full one, and the assertion checks the outcome in every bench
run. The proofs are made with ``LANES`` = 1, the value of the configured design
(``BFLY_UNITS`` = 2).

The equivalence checker of the flow was tried first on the profile store. It
reads the candidate as a synthesized netlist and refused release 1.2's RTL in
the reference form (tools/excerpts/unit_equiv.txt), and with the macros as
black boxes it compares them at their pins, which cannot show that a gated
macro clock drops no write.

Covers
~~~~~~

A pass says nothing about the traces that the assumptions exclude, so the
miters of the corner-turn and the profile store each have a cover
``written_read``, which ``make unit-equiv`` runs as the task ``cover`` with
the assumptions of the proof. For this task the miter is read with ``COVER``
defined, which adds a bank (the slot, in the profile store) chosen by the
solver and held like the address, and the word that this location held at
power-up. The cover is reached when a read of the location, taken at the
unit's read port after a write to it was taken at the write port, brings the
written word to the read-data port of both releases (``rd_data``, or
``rd_lane_data`` of an enabled lane), and that word differs from the one held
at power-up. The task runs to 18 steps and fails if the cover is not reached.

.. list-table::
   :header-rows: 1

   * - Unit
     - Reached
     - Trace
   * - ``bfr_profile_store``
     - step 17
     - write taken at the fifth rising edge (step 9), read of that word at the
       sixth (step 11), ``rd_data`` of both releases equal to it from the
       ninth (step 17)
   * - ``bfr_corner_turn``
     - step 17
     - word 0 of tone 58 written into bank 1 at the fifth rising edge, read on
       the enabled lane at the sixth, ``rd_lane_data`` of both releases equal
       to it from the ninth

Step 17 is the earliest possible. The reset is low for the first four edges, a
write taken at the fifth reaches the macro at the sixth, and a read taken at
the sixth reaches the read-data port three edges later. The proofs' base case
of eight steps therefore ends in the reset and reaches no such read. The
induction step holds for any eight steps that start in a state where the
assertions hold, so the pass also covers these traces, but the depth does not
reach them from reset. The profile-store proof with a depth of 18 steps passed,
and its base case took 11 min 26 s (the induction step 33 s), which is more
than ``make unit-equiv`` may take. At eight steps the corner-turn's base case
takes 3 min 5 s against the profile store's 36 s, and each further step costs
it more, so both proofs stay at eight steps.

The check was seen to fail once. Run by the same make rule with its depth cut
to 17 steps, the profile-store cover task ended with ``DONE (FAIL, rc=2)`` and
``written_read`` unreached, and make stopped with an error.

Dropped-write mutants
~~~~~~~~~~~~~~~~~~~~~

``make unit-equiv-bad`` runs every proof on a wrapper whose macro gate enable is
``ce & ~(we & addr == 0)``, which drops every write to address 0, as a bounded
check of 30 steps. The target passes only if each proof fails. The reset holds
the macro gate open, so the mutant can drop a write only from the fifth rising
edge on, which is step 9.

The wrapper checks go on after the first failure (``--keep-going``), so that
the failure of ``rdata`` at the port is also seen. In the corner-turn and the
profile store the mutant sits in every bank, and their checks keep only the
comparisons of the unit's outputs (the assertions named ``port_*``). The
equality of internal registers and macro words, and the wrappers' own
assertions, are removed from these runs, because they fail first
(``macro_edge`` at step 10, the macro word at step 11) and end the check
before the dropped word can reach a port. The corner-turn's ``lane_read``
remains an assumption. Each run then fails at step 17, the step at which the
cover is reached, on the read-data port.

The corner-turn run checks its assertions from step 17 on (the option
``skip``). In this mutant no output can differ earlier, for the reason given
with the covers. A trial that checked every step took 6 min to reach step 14,
each step taking longer than the one before, so it would have overrun the time
of the target.

Results
~~~~~~~

The runs below were made on commit dfae44f, on a machine with a load of about
20 on 15 cores. ``make unit-equiv`` runs the corner-turn proof beside the other
tasks (four solver processes at most).

.. list-table::
   :header-rows: 1

   * - Unit
     - ``make unit-equiv``
     - Run time
     - ``make unit-equiv-bad``
     - Run time
   * - ``bfr_sram_128x64``
     - pass, k-induction
     - 1 s
     - fail, macro word and output at step 9, ``macro_edge`` at step 10,
       ``rdata`` at step 11
     - 3 s
   * - ``bfr_sram_256x64``
     - pass, k-induction
     - 1 s
     - fail, macro word and output at step 9, ``macro_edge`` at step 10,
       ``rdata`` at step 11
     - 4 s
   * - ``bfr_profile_store``
     - pass, k-induction; cover reached at step 17
     - 70 s; 21 s
     - fail, ``port_rd_data`` at step 17
     - 81 s
   * - ``bfr_corner_turn``
     - pass, k-induction; cover reached at step 17
     - 8 min 53 s; 7 min 14 s
     - fail, ``port_rd_lane_data`` at step 17 (checked from step 17)
     - 10 min 6 s

``make unit-equiv`` took 8 min 54 s in all, and ``make unit-equiv-bad`` 11 min
37 s. The times are wall-clock times. Each proof runs its base case and its
induction in two processes, and each cover and bounded check in one. A step is
half a clock cycle. On a lightly loaded machine, the corner-turn proof took
7 min 12 s and its cover 6 min 34 s.

Assertions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Assertion
     - Unit
     - Checks
   * - ``macro_edge``
     - both SRAM wrappers
     - the macro clock passes every rising edge at which ``ce`` is high
   * - ``read_edge``
     - both SRAM wrappers
     - the read-data clock passes every rising edge at which ``read_done`` is
       high, so the register loads in the cycle after each read
   * - ``lane_read``
     - ``bfr_corner_turn``
     - the bank that an enabled lane captures from was read, not written, two
       edges before the capture
   * - ``slot_read``
     - ``bfr_profile_store``
     - the bank that the output captures from was read, not written, two edges
       before the capture
   * - ``lane_enabled``
     - ``bfr_xform_ctrl``
     - a unit loads corner-turn data only from a lane whose enable was set at
       its request

Together, the wrapper and user assertions show that read data is taken only
from a read at the edge before the read register loads. ``macro_edge`` and
``read_edge`` are clocked on the falling edge. There the sampled gated clock
shows whether the rising edge before it was passed, and the enable of one
falling edge before is the one that rising edge saw. They hold in shift too,
since ``test_en`` only opens the gates.

The assertions are written as plain boolean properties (``!a || b`` and no
implication), because Yosys's SystemVerilog front end, which reads the RTL for
the proofs, accepts no other form. The antecedents use
``!== 1'b1`` and the user checks wait until the domain was out of reset three
edges before, so that the unknown start of the four-state simulation and the
random start of the reset runs in Verilator raise no failure before the reset
has acted. A first version without that wait failed resets_reg
(``build/signoff/assert1``) in the third nanosecond, before the synchronized
reset had reached the profile store. Synthesis leaves the assertions out: the
netlists of the corner-turn, the profile store and the transform control,
synthesized with and without them, are the same files.

The bench passes with the assertions compiled in. Sign-off's bench gave 16 of
16 in 45 s (``build/signoff/assert3``), and the eight tests in the four-state
simulator (``make unit-bench``) end with BENCH PASS. A run of the workload in
Verilator on the mutant ``read_edge_128`` below stopped at ``read_edge``.

``make unit-assert-bad`` runs the workload test in the simulator on seven
mutants, listed in checks/unit_equiv/assert_mutants.txt. Each one stopped at
the assertion on the line that it targets:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Failed assertion
   * - ``macro_edge_128``, ``macro_edge_256``
     - macro gate enable ``ce & ~(we & addr == 0)``
     - ``macro_edge`` of that wrapper
   * - ``read_edge_128``, ``read_edge_256``
     - read gate enable ``read_done & ~(addr == 0)``
     - ``read_edge`` of that wrapper
   * - ``lane_read``
     - corner-turn bank read request also needs ``rd_tone != 5``
     - ``lane_read``
   * - ``slot_read``
     - profile store bank enable of a read also needs ``addr_q != 0``
     - ``slot_read``
   * - ``lane_enabled``
     - transform control lane enable also needs ``ingest_count != 5``
     - ``lane_enabled``

Not checked in release 1.2:

- The proofs with ``LANES`` other than 1.
- Sign-off's coverage and mutant checks with the new assertions.
- A base case of the corner-turn and profile-store proofs deep enough to reach
  a read of a written word at the read-data port (step 17, against a depth of
  8 steps). The covers show that their assumptions allow it.
- The corner-turn mutant's port comparisons in steps 0 to 16.
- The assertion mutants in the other bench tests, and in Verilator except for
  ``read_edge_128``.

ECO 2: used spare flip-flops
----------------------------

ECO 2 makes four of release 1.2's spare flip-flops into registers
(``u_regs.pending_slot`` and ``u_regs.stored_slot``), each clocked from a leaf
of the core_clk tree and stitched into chain 2. The scan checks and the clock
pin count of the crosstalk analysis leave the spare flip-flops out by their
prefix ``spare_``, so a used spare left with its clock tied low would pass
them unseen. They therefore read the ECO's list of used spares
(``spares_used.tsv``, given as ``USED_SPARES``, which is empty for release
1.2) and count the flip-flops in it as ordinary ones: each must lie on a chain
and be clocked from that chain's clock port. The spares that stay unused are
still left out, and each check fails if one of them is clocked. A name in the
list that is not a spare cell of the design stops the check. The scan shift
simulation and the views' scan check also trace the clock of every counted
flip-flop back through the tree's buffers and gates to its port. Release 1.2's
reports are unchanged by this.

.. list-table::
   :header-rows: 1

   * - Check on ECO 2 (report)
     - Result
     - The same with the first used spare's clock on its group's tie-low net
   * - scan chains against the stitch (``make eco2-check-scan``,
       ``runs/eco2/scan_check.txt``)
     - pass, 13,189 of 13,189 flip-flops on a chain, 4 used spares taken in,
       49 left out
     - ``make eco2-check-scan-tied``: chain 2 and the used spares fail on
       ``spare_g0_4_flop``
   * - scan shift (``make eco2-scan-shift``, ``runs/eco2/scan_shift.txt``)
     - pass, 8 of 8 chains, chain 2 of 1,716
     - ``make eco2-scan-shift-tied``: chain 2 does not shift, and the flip-flop
       is named without a clock
   * - scan file of the views (``make eco2-check-views-scan``,
       ``runs/eco2/views_scan.txt``)
     - pass
     - ``make eco2-check-views-scan-tied``: the flip-flop is named as not
       clocked by core_clk
   * - clock pins of the crosstalk analysis (``make eco2-crosstalk``,
       ``runs/eco2/crosstalk.tsv``)
     - 13,189 register, 12 macro and 187 gate clock pins clocked in both
       modes at SS and FF
     - ``make eco2-crosstalk-tied`` (shift at SS): fails on
       ``spare_g0_4_flop/CLK`` alone

Without the list, each of these checks fails on ECO 2's design, because its
four used spares are clocked and lie on chain 2. The clock pin count of release
1.2, which did not look at the spares that it left out, passed even the copy
with the tied clock.

Release 1.3 (ECO 2)
-------------------

Release 1.3 adds STATUS.STORED_SLOT (bits 9:8) and ID version 0x03, as given in
"Courante-BFR resampler: interface", sections Registers and Interrupt. The
testbench and run list of release 1.2 stay as they are. The changes are the
patches ``eco/stored_slot_tb.patch`` (the top-level testbench) and
``eco/stored_slot_report_delay.patch`` (the report delay bench), which ``make
eco2-sources`` applies with the RTL and four-state patches to a copy in
build/eco2/src. ``signoff/bfr_eco2.toml`` runs that copy. The run list is not
patched, because it already holds the twelve runs that sign-off allows, so the
new checks are placed in three existing runs. The checks were written from the
interface. The RTL patch was read for the mutants below and for the assertion
named under Not checked.

Changes to the twelve runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Check
     - Runs
     - Release 1.3
   * - ID bits 15:8
     - every run, and ordering's reads at 0x00 and 0x02
     - 0x03 in place of 0x02
   * - STORED_SLOT after the power-up reset from a random start
     - resets_reg (both seeds)
     - reads 0
   * - STORED_SLOT after a store inside a register reset
     - report_irq
     - reads 0, so the reset cleared the slot 1 of the store before it and the
       dropped store loaded nothing
   * - stored slot steps
     - report_irq, after its release 1.1 steps
     - described below

The stored slot steps
~~~~~~~~~~~~~~~~~~~~~

Each store is judged by reads of STATUS aimed around it. The bench predicts the
store edge t from the bank pins, as the core reset at the store does: t is
``STORE_LAG`` (2) core cycles after the last profile write, and the last write
comes the measured span after the first. REPORT is set at whichever of t + 2 and
t + 3 is a reg_clk edge. A read accepted at edge e returns the values from
before e, so it must show the new slot's SLOT_VALID bit exactly when e > t, and
STORED_SLOT must name the new slot exactly when e is later than REPORT's edge,
and the previous store's slot before it. This covers the lag that the design
review found for ECO 2: the read at REPORT's edge itself, and for REPORT at
t + 3 also the read at t + 1, show the new slot valid with the previous
STORED_SLOT. The bench also checks that ``irq``, with REPORT_IRQ_EN as the only
enable, rises at REPORT's edge.

The register port takes a read in every second reg_clk cycle only, so one store
is read at four edges 4 core cycles apart, from REPORT's edge - 8 to + 4 or from
- 6 to + 6. Each phase (REPORT at t + 2 or t + 3) must be read on both
alignments, which together cover every reg_clk edge from 8 core cycles before
REPORT's edge to 6 after it. Consecutive stores always go to different slots.

Stores one ingest apart are made behind a replay. A replay of a valid slot is
queued, then two reports, and both ingests wait until the replay ends. The
transform ends the replay a fixed number of cycles after the precoder takes
beats again, so the precoder stalls each replay from beat 7,168 for at least
400 cycles and releases it in the core phase that the pair's number gives.
Successive pairs therefore put their stores in opposite phases.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Step
     - Stimulus
     - Checks
   * - start
     - REPORT_IRQ_EN alone, IRQ_STATUS cleared
     - STORED_SLOT reads 1, the slot of the release 1.1 steps' last store
       that set REPORT
   * - first store
     - wl3 (slot 3)
     - reads around the store, then STORED_SLOT 3
   * - four pairs
     - replay of slot 3, 3, 0 and 0 in turn, each followed by stores into slots
       0 and 1, 0 and 1, 2 and 3, 2 and 3, one ingest apart
     - reads around every store, ``irq`` at REPORT's edge, STORED_SLOT after
       each store. Every slot is stored in both phases, and the second store of
       a pair comes from the ingest queued right behind the first
   * - core reset
     - four core_clk cycles after the last pair, with REPORT left at 1
     - STATUS bits 9:8 and 3:0 read 0x300 (STORED_SLOT kept, SLOT_VALID
       cleared), REPORT still 1
   * - store after the core reset
     - cb0 (slot 1) while REPORT reads 1
     - reads around the store, which must load STORED_SLOT although REPORT
       is already set
   * - register reset
     - three reg_clk cycles
     - STATUS bits 9:8 and 3:0 read 0x002 (STORED_SLOT 0, SLOT_VALID[1] kept)
   * - store after the register reset
     - wl2 (slot 2)
     - reads around the store, ``irq`` at REPORT's edge, STORED_SLOT 2
   * - coverage
     -
     - fails unless every slot was judged in both phases and each phase on
       both read alignments

Two lines of the function run, for REPORT at t + 3 on the two alignments::

  check slot 1 one ingest after slot 0: STATUS at t -3 +1 +5 +9, REPORT at t + 3, gives SLOT_VALID[1] 0 1 1 1 and STORED_SLOT 0 0 1 1: ok
  check slot 0 behind a replay: STATUS at t -5 -1 +3 +7, REPORT at t + 3, gives SLOT_VALID[0] 0 0 1 1 and STORED_SLOT 1 1 1 0: ok

The report delay bench
~~~~~~~~~~~~~~~~~~~~~~

The report delay bench now sets the header's slot field of cb0 to 1 and 2 in
turn, watches the bank of the store in progress, and checks STORED_SLOT after
each store. Once the store lag is known, each store takes one read at REPORT's
expected edge or one reg_clk cycle later, either of IRQ_STATUS as before or of
STATUS. A STATUS read must show the previous store's slot at REPORT's edge and
this store's one cycle later, with the new slot valid at both. Each store takes
the read of its phase that was taken least often, and the run goes on until
each phase has had all four reads, at most 24 stores. The ``+reg_phase=0`` run
took 16 stores and the ``+reg_phase=1`` run 12, against 12 and 8 before.

``make eco2-report-delay`` runs the patched bench on the patched RTL in the
simulator in both phases. ``make eco2-report-delay-late`` applies
``eco/faults/slot_late.patch`` to a copy of the patched RTL, which passes
STORED_SLOT through one more reg_clk register before the read multiplexer, and
passes only if both runs exit nonzero with a STATUS read one cycle after
REPORT's edge that gives the previous slot, and end with BENCH FAIL. They did::

  check store 8: STATUS read taken at t + 5 gives STORED_SLOT = 2, expected 1: FAIL
  check store 14: STATUS read taken at t + 5 gives STORED_SLOT = 2, expected 1: FAIL
  check store 15: STATUS read taken at t + 4 gives STORED_SLOT = 1, expected 2: FAIL
  test report_delay: 121 checks, 3 failed, 16 stores, 160297 core cycles
  check store 9: STATUS read taken at t + 5 gives STORED_SLOT = 1, expected 2: FAIL
  check store 11: STATUS read taken at t + 4 gives STORED_SLOT = 1, expected 2: FAIL
  test report_delay: 91 checks, 2 failed, 12 stores, 120234 core cycles

With ``ECO_LATE_PATCH=eco/mutants/id_version.patch``, a change that the report
delay bench does not read, both runs passed and the target failed, as it must.

Mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off draws its mutants over the whole design, and its default draw has
none on the new lines. ``make eco2-mutants`` applies each patch in
``eco/mutants/`` to a copy of the patched RTL and runs report_irq in the
simulator. A mutant counts as caught when the run reached the bench's checks
and did not pass. The target fails on a survivor, on a patch that does not
apply and on a run that reached no check. Each of the ten was caught, at the
first failing check below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Mutant
     - Change
     - First failing check
   * - ``id_version``
     - ID version 0x02
     - ID identifier and version
   * - ``reset_lost``
     - no register reset of STORED_SLOT
     - STORED_SLOT after a store inside a register reset reads 1
   * - ``read_bit_stuck``
     - STATUS bit 9 reads 0
     - reads around the first store into slot 3
   * - ``core_reset_clears``
     - a core reset also clears STORED_SLOT
     - STORED_SLOT reads 0 at the start of the steps
   * - ``load_always``
     - STORED_SLOT loads the core side's slot at every reg_clk edge
     - STORED_SLOT after a store inside a register reset reads 1
   * - ``capture_always``
     - the core side takes the transform's slot in every cycle
     - reads around the first store of the first pair, where the next ingest
       has already taken the transform
   * - ``capture_late``
     - the core side takes the slot one core cycle after the store event
     - reads around the first store of the first pair
   * - ``load_late``
     - STORED_SLOT loads one reg_clk cycle after the store event is taken
     - reads around the second store of the first pair, the first read one
       cycle after REPORT's edge
   * - ``slot_bits_swapped``
     - the slot leaves the transform with its bits swapped
     - STORED_SLOT reads 2 at the start of the steps
   * - ``release_bit_stuck``
     - bit 0 of the released slot stuck at 0
     - STORED_SLOT reads 0 at the start of the steps

The target was seen to fail once with ``ECO_MUTANTS`` set to a patch that only
rewords a comment, ``eco/stored_slot_four_state.patch`` (which does not apply
to rtl/) and ``id_version``::

  comment_only: survived
  stored_slot_four_state: no verdict, the patch does not apply
  id_version: caught, check ID identifier and version = 0x42460200, expected 0x42460300: FAIL
  eco2-mutants: 1 of 3 caught

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

From commit c785bd9. The function run is ``signoff run signoff/bfr_eco2.toml
--only lock,design,bench,coverage,mutants --out build/signoff/eco2_function``
(``make ci-eco2``), and the bench run, repeated on a quiet machine, ``--only
lock,design,bench --out build/signoff/eco2_bench``. The lock check found no
locked copy beside the working folder, so nothing was compared. CPU seconds are
Verilator's own figure for each run on one thread, with the runs of the
function run's binary repeated one after another from their ``.cmd`` files on
a quiet machine. The release 1.2 column is the unchanged testbench on the same
patched RTL, which fails only its ID checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Checks
     - Core cycles
     - CPU (s), release 1.2 bench
     - CPU (s)
   * - workload
     - pass
     - 20
     - 201,246
     - 2.8
     - 2.8
   * - ordering (two seeds)
     - pass
     - 87
     - 237,173 and 237,171
     - 3.4 and 3.3
     - 3.3 and 3.4
   * - backpressure
     - pass
     - 11
     - 67,195
     - 1.0
     - 1.0
   * - malformed
     - pass
     - 17
     - 81,135
     - 1.2
     - 1.2
   * - resets_core (two seeds)
     - pass
     - 36
     - 67,851 and 67,853
     - 1.0 and 1.0
     - 1.0 and 1.0
   * - resets_mac (two seeds)
     - pass
     - 58
     - 179,029 and 179,033
     - 2.5 and 2.5
     - 2.5 and 2.5
   * - resets_reg (two seeds)
     - pass
     - 41
     - 145,443 and 145,445
     - 2.0 and 2.1
     - 2.1 and 2.1
   * - report_irq
     - pass
     - 113
     - 283,747
     - 2.0
     - 4.0

The twelve runs take 26.8 s together against 24.8 s for the release 1.2 bench,
so the new checks add 2.0 s, all in report_irq, whose run grows from 146,578
to 283,747 core cycles. The bench run gave ``rtl_simulation_s`` 27.1 s and
passed 16 of 16 items in 43 s, and the function run, on a machine shared with
other work, 35.7 s. Both report delay runs passed in the function run's
coverage and mutant checks and in the simulator.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lines
     - 1,559 of 1,562 (99.8%), the same three not reached as in release 1.2
   * - branches
     - 824 of 827 (99.6%), the same three
   * - mutants, default draw
     - 30 of 30 over all modules and 20 of 20 in control logic, none on the
       new lines
   * - mutants, ``--seed 1``
     - 26 of 30 and 18 of 20, none on the new lines
   * - mutants, ``--seed 2``
     - 29 of 30 and 16 of 20. One mutant on the new lines (bit 0 of the value
       loaded into STORED_SLOT stuck at 1) was caught by resets_reg
   * - own mutants (``make eco2-mutants``, 15 s)
     - 10 of 10
   * - late slot (``make eco2-report-delay-late``)
     - fails as it must, in both phases

The survivors of the two extra draws are all in release 1.2 logic:
bfr_bfly_unit.sv:508 and :44, bfr_pc_egress.sv:27, bfr_profile_store.sv:25 and
:39 and bfr_phase_align.sv:58 with seed 1, and bfr_xform_ctrl.sv:186 (bit 2 of
slot 2's window start copy) and :640, bfr_corner_turn.sv:47,
bfr_bfly_unit.sv:261 and bfr_angle_decode.sv:127 with seed 2. No better test
was written for them in this release.

The twelve runs also pass in the team's simulator in four-state mode, with the
reset runs started from random register values in ``bfr_top``.

Not checked, and known weaknesses:

- The assertion ``store_single`` of the RTL patch is not held off until the
  reset has acted. From a random start it can fail at the first core_clk edge
  (2 ns), before the synchronized resets reach the register block: the
  function run's binary with ``+verilator+rand+reset+2`` failed there with
  seeds 27 and 58 of 1 to 60, and so did the release 1.2 bench on the patched
  RTL. The seeds in the run list do not hit it. An earlier state of the patched
  bench, with other bench variables and so another random draw, failed
  resets_mac with seed 22 this way.
- The bench on the synthesized and final netlists (sign-off's gatesim check).
- A store inside a core reset at the store edge with a slot other than the one
  STORED_SLOT already names. The release 1.1 steps do this with slot 1 only.
- The phases of the pairs rest on the transform being held by the stalled
  precoder. The coverage check fails if they do not alternate.
- ``STORE_LAG`` is the constant of the release 1.1 bench. A design whose lag
  differs fails the reads around every store, which does not tell that cause
  from a wrong SLOT_VALID.
