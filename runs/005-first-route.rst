005: scan chains, clock tree and the first routed design
========================================================

The design of record (commit 8d0d0df) was taken through scan stitching, the
clock tree, global and detailed routing, the last repair and fill with
``make route`` on 8 threads. Every stage together took under four minutes.

Scan ports timed against the wrong clock
----------------------------------------

The first pass stitched eight chains and reached global route with a setup miss
of 145 ps at ``u_phase_align.part_4[3]$_DFF_P_/SI``::

  Startpoint: scan_in[1] (input port clocked by mac_clk)
  Endpoint: u_phase_align.part_4[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
                        781.25  993.29 ^ input external delay
                        890.00  890.00   max_delay
                               -145.09   slack (VIOLATED)

The constraints gave every scan input and output a delay against both
core_clk and mac_clk, so a core_clk chain was also timed as a mac_clk
crossing and held to the 890 ps bound of the FIFO. In shift mode, with 3 ns
of port delay, every chain would have failed the same way. The chains are now
assigned by clock when they are stitched (chains 0 to 6 on core_clk, chain 7
on mac_clk), and the constraints time each chain's ports against its own clock
only. The test enables keep delays against both clocks.

Spacing markers at the corner-turn columns
------------------------------------------

The second pass routed with six M4 spacing markers, all at the top pin of a
corner-turn bank that abutted the bank above it::

  violation type: Metal Spacing
    srcs: net:u_transform.u_corner_turn._0838_ inst:u_transform.u_corner_turn.g_bank\[3\].u_bank.u_macro
    bbox = (62.3800, 79.9200) - (62.4040, 79.9680) on Layer M4

The router had no room between the pin's wire and the obstruction of the next
bank. The banks of each column now stand one macro step (2.16 um) apart, and
the third pass routed without a marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 1
     - Pass 2
     - Pass 3
   * - setup WNS at global route, SS
     - -145.1 ps
     - +10.1 ps
     - +13.6 ps
   * - routed, before the last repair: setup SS, hold SS, hold FF
     - not reached
     - +10.2, +22.0, +5.9 ps
     - +13.7, +21.5, +7.4 ps
   * - global route overflow after its extra passes
     - 0
     - 0
     - 0
   * - router markers
     - not reached
     - 6
     - 0
   * - cell area, flow report
     - not reached
     - 15,061 um2
     - 15,057 um2

The first pass also stopped in the last repair, on a command that the
place-and-route tool does not have, and the repair script was corrected.
