016: ECO 1, the report interrupt, on the routed release 1.0 database
=====================================================================

Release 1.1 adds the REPORT interrupt (IRQ_STATUS bit 2, CTRL bit 3 and ID
version 0x02) as a functional ECO of the routed database of release 1.0 (run
013). The RTL change is the patch ``eco/report_irq_rtl.patch``, applied by
``make eco-sources`` to a copy, and synthesized as release 1.0 was (``make
eco-synth``, 47,650 cells). The layout script is ``flow/eco1/report_irq.tcl``
and ``make eco1`` runs it and then the flow's final report and GDS merge. The
script took 16 s on 8 threads and the whole ``make eco1`` 23 s. Its routing
depends on the thread count, so the script's count is now pinned at 4: a
remake on 4 threads routed the same 73 nets differently and gave +64.60 ps of
setup at the flow's slow corner on plain tables, against +64.47 ps on 8. The
database of record is the one that the whole sign-off runs 017 and 018 judge
(final DEF SHA-256 5fd8b336...). The tables below name the database and run
of each figure.

The patch and the gates
-----------------------

No tool computes a functional patch, so the script builds the new logic by
hand from the patched RTL, in 33 gates and three scan flip-flops named as
synthesis names them (``u_regs.irq_report``, ``u_regs.ctrl[3]`` and
``u_regs.pending_profile_stored``). The read data of IRQ_STATUS bit 2, CTRL
bit 3 and ID bits 8 and 9 are corrected at the D pins of their read registers
with one gate each, fed by a new decode of the read address, so the 32 read
multiplexers of release 1.0 stay as they were. ``irq`` takes the new term by
one AO21 at its D pin. The write select of CTRL and IRQ_STATUS is decoded
again from the port. Sign-off's equivalence proves the ECO netlist equal to
the synthesized patched RTL, register by register.

Each register signal that the patch reads is taken from the copy that the
layout buffered nearest the region. The first run tapped the core reset at
its flip-flop, whose net already ran 65 um away from the register block. That
wire added 120 ps to a path through the reset into the FIFO's read pointer, so
setup at the flow's slow corner fell from +4.4 to -20.0 ps at
``u_fb_ingress.u_fifo.rd_gray[3]``. Three rounds of repair added 44 cells and
made it worse (-24.2 ps). Taken from a buffer of the reset tree 10.7 um from
the region, the same logic left the worst setup at +4.4 ps and needed no
repair. Only the store event's source (the buffer release in the transform
controller) is far away, at 98.9 um, since it has a single flip-flop.

Region, placement and routing
-----------------------------

Every release 1.0 instance was locked first. The region ``eco1_report_irq``
is the box around the register block's interrupt, control and event
flip-flops with 1 um added, from (100.898, 5.480) to (107.650, 19.360) um. Its
347 fill and decap cells were removed, the new cells were placed there by the
detailed placer with everything else locked, and after routing the region was
filled again with 317 fill and decap cells (named ``ECO1_FILL_*``). Each new
flip-flop took the clock and scan enable nets of its neighbour, found by
query: ``irq_report`` follows ``irq_error`` and ``ctrl[3]`` follows ``ctrl[2]``
on the reg_clk leaves, and ``pending_profile_stored`` follows
``pending_replay_refused[0]`` on a core_clk leaf. All three join chain 2
beside those neighbours, which grows from 1,710 to 1,713 flip-flops and now
returns the complement of what is shifted in. Global routing ran
incrementally and detailed routing rerouted the 73 nets whose pins changed
(sign-off counts 78 nets whose wires differ).

Timing
------

The script timed the whole design at both corners on extracted wires, with
the flow's constraints (which leave ``scan_en`` and ``test_mode`` free, so
functional and shift paths are timed together) and the crosstalk aim that the
database keeps. No endpoint failed, so the repair loop did not run. Sign-off's
figures are those of ``signoff run signoff/bfr_eco1.toml --only`` with the
layout, logic and timing checks (out folder ``eco1_layout2``), and for release
1.0 those of run 014. The flow's figures for release 1.0 come from the same
script's timing of the unchanged database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 013 database; flow figures from the first ECO run, sign-off from run 014)
     - ECO 1, first database (8 threads, this run; sign-off ``eco1_layout2``)
     - ECO 1, database of record (flow figures from its ``eco1.log``, sign-off from run 017)
   * - setup at the flow's slow corner, crosstalk timed
     - +4.41 ps
     - +4.41 ps
     - +4.41 ps
   * - hold at the flow's fast corner, crosstalk timed
     - +8.98 ps
     - +4.71 ps (``u_regs.ctrl[3]`` D, a new endpoint)
     - +4.71 ps
   * - setup at the flow's slow corner, plain tables
     - not recorded
     - +64.47 ps
     - +64.60 ps
   * - setup, sign-off, func at SS
     - +69.7 ps
     - +69.7 ps
     - +69.7 ps
   * - setup, sign-off, shift at SS
     - +545.0 ps
     - +545.0 ps
     - +545.0 ps
   * - hold, sign-off, at SS
     - +31.2 ps
     - +31.2 ps
     - +31.2 ps
   * - hold, sign-off, at FF
     - +10.5 ps
     - +10.5 ps
     - +10.5 ps
   * - port skew, worst clock slew
     - 5.1 ps, 36.0 ps
     - 5.1 ps, 36.0 ps
     - not recorded

The frozen check
----------------

The ``[frozen]`` table of the ECO's configuration keeps ports, pins, pin
order, outline, placement and the clock tree against the release 1.0 final
DEF. The first run printed::

    FAIL  frozen       5 of 6 items passed, 301 s
            fail clock_tree: 3 changes: u_regs.ctrl[3]$_SDFF_PP0_ (added),
            u_regs.irq_report$_SDFF_PP0_ (added), u_regs.pending_profile_stored$_DFF_P_ (added)

The three new sinks are now its named exceptions. Sign-off's figures, which
run 017 gave again on the database of record:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured (first database, ``eco1_layout2``, and run 017)
   * - cells added (logic, fill, decap and taps not counted)
     - at most 120
     - 36
   * - placed cells moved
     - 0
     - 0
   * - cells removed or resized outside the new logic
     - at most 20
     - 0
   * - nets routed again
     - none set
     - 78

Not checked here
----------------

The bench, coverage, mutants, gate-level runs, power, IR drop, DRC, LVS and
the timing models were left out of this run, and are judged by the whole
sign-off runs of the ECO. Stage margins and correlation belong to the flow of
release 1.0 and are not run again for the ECO.

Correction
----------

The timing table first gave a single ECO 1 column, whose figures were those
of the first database, laid out on 8 threads and judged by ``eco1_layout2``.
That database was superseded. The table now gives the figures of the first
database and of the database of record in columns of their own, each named
by its run. The figures of the database of record come from its ECO log
(``after routing, setup 4.41 ps at slow, hold 27.88 ps at slow and 4.71 ps at
fast`` and ``final, setup 64.60 ps at slow``) and from run 017. Every
sign-off figure agrees at the resolution given, and the port skew was not
recorded for the database of record.

Note that the ECO log of the database of record reports 8 threads at its
start, although ``ECO_CORES`` is 4. ``make signoff`` makes the ECO
with ``NUM_CORES`` set on the command line of the inner make, which takes
precedence over the pin of the ECO's own rule. The database of record is
therefore named here by its runs and its DEF, not by a thread count.
