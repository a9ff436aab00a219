031: the layouts of bfr-fast
============================

``bfr-fast`` is the shared RTL of release 1.4, synthesized at 781.25 ps and
laid out with ``bfr``'s floorplan, pins, macros, power grid and flow on 5
threads. Three layouts were made, which are one layout up to global route
(their tree-stage databases are byte-identical) and differ only in the ECO
stage's leakage recovery on the routed design. The third is the layout of
record: final DEF ``1be76ea2...``, from the scripts of commit 61b228a.

.. image:: ../doc/images/fast_final.png
   :width: 600

Synthesis and placement
-----------------------

Synthesis at 781.25 ps gave 48,938 cells (13,189 registers, 13,266.5 um2),
and estimated the clock missed by 81 ps with ideal clocks and by 4 ps with
the tree, its latest path in the phase aligner's CORDIC. ``bfr``'s netlist at
892.857 ps is 48,290 cells and was estimated 31 ps short. Placement with
repair met the flow's constraints with +3.7 ps at 11.7% SLVT (``bfr``: +21.8
ps, 8.9%).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed recovery
     - SLVT
     - Standby leakage at SS
     - Setup at SS, plain / crosstalk
     - Hold at FF, plain / crosstalk
     - Loss from global route
   * - first
     - none
     - 13.7%
     - 0.504 mW
     - +53.5 / +18.4 ps
     - +11.8 / +6.9 ps
     - 9.7 ps
   * - second
     - keeps 10 ps
     - 9.7%
     - 0.394 mW
     - +45.1 / +16.0 ps
     - +11.6 / +6.9 ps
     - 37.1 ps
   * - third (of record)
     - keeps 10 ps, each endpoint loses at most 10 ps
     - 10.7%
     - 0.441 mW
     - +49.6 / +18.5 ps
     - +11.7 / +6.9 ps
     - 18.7 ps

The first layout met every timing check of sign-off (``signoff run
signoff/bfr_fast.toml --only timing``: 8 passed, setup +55.0 ps, hold
+11.7 ps at 0.78125 ns), but its standby leakage was 0.504 mW against the
target of 0.50 mW. 5,750 of its 7,763 SLVT cells had 40 ps or more on the
extracted design under the flow's crosstalk aim, while the tree stage's
recovery had kept them on estimated wires. The second layout recovered again
in the ECO stage (``flow/recovery.tcl``), moving 5,423 cells and taking 296
back, which took one endpoint from 85.0 to 47.9 ps between global route and
the routed design, over that stage's 25 ps margin. The third bounds each
endpoint's loss to the recovery at 10 ps: 3,031 cells moved and 725 taken
back::

    eco: threshold voltages before recovery L 12579 R 41246 SL 7763, 909 clock cells held
    eco: recovery moved 3031 cells, took 725 back, worst setup 3.8 ps
    eco: threshold voltages after recovery L 13526 R 41982 SL 6080

Crosstalk of the third layout (``make LEVEL=bfr-fast crosstalk``)::

    mode   corner  setup_plain_ps  setup_crosstalk_ps  hold_plain_ps  hold_crosstalk_ps
    func   SS      49.6            18.5                34.5           31.8
    func   TT      158.4           139.2               21.5           18.1
    func   FF      214.2           199.9               11.7           6.9
    shift  SS      424.0           303.6               34.5           27.8
    shift  FF      608.0           545.0               11.7           5.7

Stage losses of the third layout (``make LEVEL=bfr-fast margins-all``)::

    synth to place: worst loss -22.6 ps at g_unit[0].u_unit.product_im_low_s3[23]
    place to cts:   worst loss   0.2 ps at g_unit[1].u_unit.load_product_re_high_s4[15]
    cts to route:   worst loss  22.5 ps at u_pc_egress.pc_axis_tdata[25]
    route to final: worst loss  18.7 ps at g_unit[0].u_unit.load_product_im_low_s4[17]

The faster grade's margins are derived from these in the flow manual, section
Stage margins.

Macro clock lead and hold margin
--------------------------------

The tree stage led every SRAM clock pin by 44.5 ps or more at FF, and the
routed design by 55.5 ps or more. Over 48 banks of release 1.2, both release
1.4 levels and this layout, the routed lead came out 4.5 to 13.4 ps over the
tree stage's estimate, under the 8.2 ps of release 1.2 that the guard of
24 ps rested on, so the guard is now 25.5 ps (``runs/macro_lead_gain.txt``).
The hold margin, derived again over five layouts with this one added, stays
5 ps: the worst loss at global route is 2.22 ps (release 1.0) and the spread
1.07 ps (``runs/hold_margin_layouts.txt``).

bfr and bfr-tri
---------------

With the RTL unchanged, ``bfr`` and ``bfr-tri`` were laid out again from the
scripts of commit 61b228a, whose constraints now set the core period of each
level, whose recovery is a procedure of its own and whose lead guard is
25.5 ps. Both final DEFs equal release 1.4's (``22bf8611...`` and
``fcfac0da...``) and both pass their base-layer digest checks, and the
netlist synthesized again at 892.857 ps equals release 1.4's.

Not checked here: sign-off as a whole, power and IR drop on the third
layout, which the record run of release 1.5 takes.
