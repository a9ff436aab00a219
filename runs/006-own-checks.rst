006: the project's own checks on the first routed design
=========================================================

The first design routed to GDS (commit 8d0d0df with the layout scripts of that
run, two butterfly units, 13,170 scan flip-flops in eight chains) was copied
from the final folder and put through the checks that sign-off does not make.
The four-state simulation runs on the RTL alone. Each check writes its report
beside this record.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured
     - Result
   * - ``make four-state``
     - no unknown control output after reset
     - ``pc_axis_tlast`` unknown in all 674 samples
     - miss
   * - ``make scan-shift``
     - every chain shifts with its length and polarity
     - 8 of 8 chains, 13,170 of 13,170 flip-flops, none inverting
     - pass
   * - ``make rc-fit``
     - positive fit on every layer, every routed net extracted
     - M2 to M7 and V1 to V6 fitted, M1 held
     - pass
   * - ``make correlation``
     - wire capacitance within 10% on 95% of nets over 20 um
     - 52.2% of 4,433 nets
     - miss
   * - ``make correlation``
     - worst 500 endpoint slacks within 30 ps
     - 500 of 500, largest difference +15.9 ps
     - pass
   * - ``make correlation``
     - global route loses less than its 30 ps margin
     - worst loss 8.8 ps
     - pass
   * - ``make utilization``
     - 53% within one point
     - 49.39%
     - miss

Four-state simulation
---------------------

The precoder egress loads ``pc_axis_tlast`` together with the beat data, only
when a beat is taken, and the register has no reset. From power-up it stays
unknown until the first beat of the first replay::

    four_state: pc_axis_tlast is x at 7143000 (core_clk edge)
    four_state: 163 clock gates probed, 674 samples, 1 misses

In a copy of the RTL, with ``pc_axis_tlast`` cleared in the reset branch of the
``pc_axis_tvalid`` register and loaded beside it when a beat is taken, every
output and all 163 clock gates are known from the end of reset.

Correlation of the estimates
----------------------------

The per-layer fit reproduces the extracted resistance within 10% on every net.
The capacitance per micron of the nets over 20 um ranges from 0.115 to
0.195 fF/um (5th to 95th percentile), while the fitted layer values lie
between 0.128 and 0.182 fF/um. The largest overestimates are nets of the
profile store (up to +86%).
Even with the routed lengths the fitted values put only 55.4% of those nets
within 10%, so a per-layer RC alone cannot come near the target on this block.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Nets within 10%
     - Median error
     - Slack difference, worst 500
   * - platform RC, from global routes
     - 47.7%
     - +9.0%
     - -16.7 to +7.6 ps
   * - fitted RC (``flow/layer_rc.tcl``), from global routes
     - 52.2%
     - -7.8%
     - -5.0 to +15.9 ps
   * - fitted wire RC, from placement (Steiner trees)
     - 43.9%
     - -5.6%
     - -8.8 to +19.9 ps
   * - the router's estimate from the extraction rules
     - 67.6%
     - -1.2%
     - -11.3 to +10.6 ps

The check itself uses the second row. The placement row was taken once on the
same database. The last row uses a command of the router's own, outside
OpenROAD's command set, and was tried only to see how far a coupling-aware
estimate from global routes gets.

Utilization
-----------

Cells with taps (9,359 um2) and macros (5,698 um2) fill 49.39% of the
30,484 um2 core less the keep-out. The outline allowed 16% for the clock tree
and timing repair, and the routed design needs less. At 53% the core less the
keep-out would be about 28,400 um2, about 7% smaller.

How each check was seen to fail
-------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - four-state
     - reg_clk gate enable ANDed with ``reg_rst_n`` in a copy of the RTL
     - five AXI4-Lite handshake outputs and ``irq`` unknown, 7 misses
   * - four-state
     - reset term removed from every clock gate in a copy of the RTL
     - 18 gates closed while their domain is in reset
   * - scan-shift
     - one scan input of chain 3 tied low in a copy of the netlist
     - chain 3 broken in the simulation and the trace, 910 flip-flops on no chain
   * - scan-shift
     - one scan enable of chain 5 tied low in a copy of the netlist
     - chain 5 broken in the simulation, although its trace is complete
   * - rc-fit
     - SPEF cut after its first half
     - 22,105 routed nets without parasitics, no file written
   * - correlation
     - estimated slack of the worst endpoint raised by 40 ps
     - 1 of 500 endpoints outside 30 ps
   * - utilization
     - the routed design itself
     - 49.39% against 53%, while a copy of the settings at 49.5% passes

Not checked
-----------

The scan shift runs without timing, with the kit's combinational models and
scan flip-flops that switch 20 ps after their clock. Capture, the functional
mode and the chains' hold margin are left to sign-off. The four-state run keeps
both streams idle and makes one register write and one read. Slacks are
compared at the slow corner with one extraction corner, and the estimates are
taken from global routes only, not from placement.
