034: timing models from a session of two corners
=================================================

The sign-off command's notes on closing (``signoff help closing``, section
asap7) say that a block's fast timing view, written in a session with
several corners loaded, can carry the slow corner's delays and hide hold
misses at the top. The views of record are
written one corner a session (hand-off views, section Timing models). This
run asks whether the model check, ``make check-views-liberty``, misses such a
model.

``make check-views-liberty-mixed`` writes the FF model from
``checks/views/mixed_corner_model.tcl``: the model writer's session, with
the SS and FF libraries loaded as two corners (``define_corners SS FF``,
``read_liberty -corner``), the registers' clock arrivals read as the writer
reads them and the helper's mean arrival taken at FF, and the model written
with ``-corner FF``. The check then compares it with the block's own FF
timing, as for the model of record, and the target passes only where the
check's result is MISS. It ran on the layouts of record in run 032's build
(final DEFs ``1be76ea2...``, ``22bf8611...``, ``fcfac0da...``), in about
12 s a level on 4 threads:

    make LEVEL=bfr-fast check-views-liberty-mixed
    make LEVEL=bfr check-views-liberty-mixed
    make LEVEL=bfr-tri check-views-liberty-mixed

Each ended with exit 0, that is, with the check's MISS.

``bfr-fast`` (``build/bfr-fast/views/mixed_corners/liberty_FF.txt``)::

    Liberty model against the block at FF: at most 2 ps optimistic, 2 ps pessimistic

    kind           arcs   most optimistic (ps)   most pessimistic (ps)
    setup           110      -7.23 fb_axis_tvalid     0.33 axil_araddr[4]
    hold            110      -0.11 fb_axis_tdata[17]     0.07 fb_axis_tdata[24]
    output_late     131      -0.11 pc_axis_tdata[49]     0.44 fb_axis_tready
    output_early    131      -0.03 axil_bvalid        0.29 pc_axis_tdata[54]

    clock port     early (ps)  late (ps)  mean, helper (ps)
    core_clk          126.70     240.58       137.46
    mac_clk            94.16     181.63       102.60

    fb_axis_tvalid setup: model 155.29, block 162.52
    core_clk: mean of early and late 183.64, helper's mean arrival 137.46
    reg_clk: mean of early and late 186.59, helper's mean arrival 137.67
    mac_clk: mean of early and late 137.90, helper's mean arrival 102.60
    result: MISS

``bfr``::

    Liberty model against the block at FF: at most 2 ps optimistic, 2 ps pessimistic

    kind           arcs   most optimistic (ps)   most pessimistic (ps)
    setup           110      -0.06 mac_rst_n          0.25 axil_araddr[5]
    hold            110      -0.07 fb_axis_tkeep[4]     0.11 fb_axis_tdata[53]
    output_late     131       0.00 pc_axis_tdata[16]     0.40 scan_out[2]
    output_early    131      -0.02 scan_out[7]        0.14 scan_out[2]

    clock port     early (ps)  late (ps)  mean, helper (ps)
    core_clk          120.10     229.92       130.41
    mac_clk            96.83     192.18       105.77

    core_clk: mean of early and late 175.01, helper's mean arrival 130.41
    reg_clk: mean of early and late 174.04, helper's mean arrival 126.36
    mac_clk: mean of early and late 144.50, helper's mean arrival 105.77
    result: MISS

``bfr-tri``::

    Liberty model against the block at FF: at most 2 ps optimistic, 2 ps pessimistic

    kind           arcs   most optimistic (ps)   most pessimistic (ps)
    setup           110      -0.06 axil_wdata[5]      0.44 axil_araddr[5]
    hold            110      -0.13 fb_axis_tdata[5]     0.09 axil_araddr[3]
    output_late     131      -0.13 scan_out[7]        0.49 pc_axis_tdata[41]
    output_early    131      -0.09 pc_axis_tdata[43]     0.36 scan_out[7]

    clock port     early (ps)  late (ps)  mean, helper (ps)
    core_clk          124.17     227.54       135.96
    mac_clk           104.53     197.63       113.61

    core_clk: mean of early and late 175.86, helper's mean arrival 135.96
    reg_clk: mean of early and late 177.91, helper's mean arrival 136.12
    mac_clk: mean of early and late 151.08, helper's mean arrival 113.61
    result: MISS

What the session did
--------------------

- The registers' latest clock arrival in a session of two corners is the
  latest over both, so the model's late clock tree path at FF is the SS one,
  71 to 92 ps over FF's (core_clk 92.4, 89.3 and 79.8 ps, mac_clk 70.6,
  77.5 and 74.9 ps at ``bfr-fast``, ``bfr`` and ``bfr-tri``); the early
  path and every output arc stay FF's. The check finds it where the mean of the model's early and late
  insertion departs from the helper's FF mean arrival.
- At ``bfr-fast`` the setup of ``fb_axis_tvalid`` came out 7.23 ps
  optimistic (model 155.29 ps, block 162.52 ps). Its path in the block at
  FF runs through ``u_fb_ingress._2248_`` and ``_2250_`` (XOR2x2, RVT) and
  ``_3008_`` (XNOR2x2, RVT) to ``u_fb_ingress.u_fifo.wr_open``, and the
  place-and-route tool's log of the session says that it leaves out the
  A-to-Y arcs of the FF libraries' XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 RVT
  cells (excerpt in the tools' notes). The session of record has no such
  lines, and its model's arc is 162.54 ps.
- The bfr-fast model of record passes the same check with at most 0.44 ps
  (``build/bfr-fast/views/checks/liberty_FF.txt``); ``bfr``'s at most
  0.40 ps and ``bfr-tri``'s at most 0.49 ps.

The target is one of each level's own checks from this run on; runs 032
and 033 of release 1.5 did not include it. Not run
here: a session with all three corners loaded, and a model written without
``-corner``.
