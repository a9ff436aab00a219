Integration notes
=================

The resampler is delivered as a hard block with its GDS, LEF abstract, Liberty
timing views, netlist, SPEF and constraints. One instance serves each radio.

Clocks
------

``core_clk`` (1.12 GHz) and ``mac_clk`` (640 MHz) are independent inputs. The
block makes reg_clk itself from core_clk. ``reg_clk_en`` must be high in alternate
core_clk cycles at all times, including every reset, and the register master
must be clocked on the core_clk edges that follow a cycle in which
``reg_clk_en`` was high (see the Clocks section of the interface document). The
register port's delays in the block's constraints are given against that clock.

No clock may stop while its domain is out of reset. core_clk must run during a
MAC reset, because the FIFO's read side follows the MAC reset by a handshake on
core_clk.

Resets
------

The three resets are synchronous and active low, each in its own clock domain,
and may be asserted together or alone. At power-up all three are asserted
together for at least the longest minimum length of the interface document, with
both clocks running. Each AXI partner shares the reset of its domain as
ARESETn: the MAC with ``mac_rst_n``, the precoder with ``core_rst_n`` and the
register master with ``reg_rst_n``.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget outside the block
   * - MAC feedback (``fb_axis_``)
     - west
     - mac_clk
     - 700 ps
   * - precoder (``pc_axis_``)
     - east, below the keep-out
     - core_clk
     - 360 ps
   * - register port (``axil_``)
     - south
     - reg_clk
     - 890 ps
   * - clocks, resets, ``reg_clk_en``, ``irq``
     - south
     - own clock
     - half a period
   * - test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - south
     - shift clocks at 100 MHz
     - 3 ns

Delays count from the mean clock arrival at the block's registers. Every port
is characterized with a BUFx4_ASAP7_75t_R driver and a 5 fF load.

Physical
--------

The block keeps a 30 x 30 um area at its northeast corner free of cells and of
M1 to M4 for the process and thermal monitor. Signals use M2 to M7; M8 and M9
carry the block's supply pins. The block's static IR drop is held to 3% of the
supply on each rail; the SoC top must budget its own drop on top of that, since
the drops of the levels add.

Test
----

Every flip-flop is on one of eight scan chains, ``scan_in[i]`` to
``scan_out[i]``, with the core_clk and mac_clk domains on separate chains. In
shift mode ``test_mode`` and ``scan_en`` are 1, both clocks run at 100 MHz and
every clock gate is open. In functional mode both must be 0.
