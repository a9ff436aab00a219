011: the design of record rebuilt on another machine
=====================================================

Commit 92afdcd (RTL frozen at 1c9592d) was built again from synthesis to GDS
on a new machine with the same tool versions and the same pinned thread
counts. The netlist came out the same (47,991 cells), but the layout did not:
the routed worst setup slack on the flow's own extraction was +30.16 ps,
against +22.60 ps in run 008. Results therefore repeat exactly on one machine
at a fixed thread count, and not across machines. Figures in this project name
the run that made them for that reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - Run 011
   * - synthesized cells
     - 47,991
     - 47,991
   * - routed worst setup slack (flow's extraction)
     - +22.60 ps
     - +30.16 ps

The correlation table of the capacitance error (``runs/correlation_table.txt``
as first written) was made on this build. The per-length part put 52% of the
nets over 20 um within 10%, nets in dense routing extracted 13% above the fit,
and nets in sparse routing routed about 10% longer than their global routes.
Its database was not kept, since the machine was replaced.
