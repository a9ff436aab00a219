Courante-BFR resampler: design specification
============================================

The resampler takes one compressed beamforming feedback report for one user and
one 80 MHz segment, rebuilds the 8x2 steering matrix V on each of the 64 grouped
tones, and interpolates it to all 1,024 tones of the segment. Interpolation runs
in the delay domain: a 64-point IFFT per matrix entry, truncation to a window of
32 taps, and a pruned 1,024-point FFT back to every tone. The 32-tap profiles of
four slots are kept in the profile store and can be replayed to the precoder as
often as it needs them. A 160 MHz user takes two reports and two slots. One
instance serves each radio. The block is flat on ASAP7, top module ``bfr_top``.

The ports, registers, report format and output order are given in the interface
document. This document gives the arithmetic, the units and
their schedule, the memories, clocks, resets, floorplan and budgets.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Feedback ingress
     - ``bfr_fb_ingress``, ``bfr_async_fifo``, ``bfr_sync``
     - mac_clk to core_clk
     - AXI4-Stream slave, 16-deep asynchronous FIFO of 73-bit beats (data, keep, last)
   * - Unpacker
     - ``bfr_unpack``
     - core_clk
     - header check, extraction of 13 phi and 13 psi fields per tone, length check
   * - Angle decoder
     - ``bfr_angle_decode``, ``bfr_sincos_rom``
     - core_clk
     - cos and sin from a quarter-wave table, Givens and phase rotations that rebuild V
   * - Phase aligner
     - ``bfr_phase_align``, ``bfr_cordic``, ``bfr_sincos_rom``
     - core_clk
     - column inner products with the previous tone, CORDIC angle, running phase sum, derotation
   * - Corner-turn
     - ``bfr_corner_turn``, 8 x ``bfr_sram_128x64``
     - core_clk
     - two buffers of four banks, written tone-major, read entry-major
   * - Transform control
     - ``bfr_xform_ctrl``
     - core_clk
     - job queue, per-slot window start and valid bit, kernel rounds, tap broadcast, profile write buffer
   * - Butterfly units
     - ``bfr_bfly_unit``, ``bfr_twiddle_rom``
     - core_clk
     - radix-2 butterfly and load-path twiddle multiplier, each with its own twiddle table, over two 32-sample halves
   * - Profile store
     - ``bfr_profile_store``, 4 x ``bfr_sram_256x64``
     - core_clk
     - one slot per bank, 16 entries x 32 taps
   * - Precoder egress
     - ``bfr_pc_egress``
     - core_clk
     - drains kernel results in order, packs two 14-bit I/Q samples a beat, AXI4-Stream master
   * - Registers
     - ``bfr_regs``
     - reg_clk
     - AXI4-Lite slave, control, replay command, window start per slot, status, counters, interrupt
   * - Clock and reset
     - ``bfr_clock_gate``, ``bfr_reset_ctrl``
     - all
     - ICG wrapper, reset pipelines, reg_clk phase

The number of butterfly units is the parameter ``BFLY_UNITS`` of ``bfr_top``
(accepted 2 to 6).

Numerics
--------

Every value below is an integer. A complex sample is a pair of 16-bit two's
complement integers (I, Q). Unless a step says otherwise, a sample of magnitude
one is 16384 (Q1.14). The reference model implements exactly these steps.

Rounding
~~~~~~~~

``rnd(p, k)`` is ``(p + 2**(k-1)) >> k`` with an arithmetic shift (round half
up). ``sat16(v)`` clips to -32768..32767 and ``sat14(v)`` to -8192..8191.

Complex multiply by a table value ``w = (wr, wi)``::

    re = rnd(xr*wr - xi*wi, 14)
    im = rnd(xr*wi + xi*wr, 14)

Both products of a part are summed exactly before the single rounding.

Sine table
~~~~~~~~~~

One quarter-wave table serves the decoder, the aligner and every twiddle table:
``T[j] = round(16384 * sin(pi * j / 512))`` for j = 0 to 256 (round half away
from zero; T[256] = 16384). For an index ``a`` on the grid of pi/512 (a full
turn is 1,024)::

    q = (a >> 8) & 3,  r = a & 255
    sin(a) = T[r], T[256 - r], -T[r], -T[256 - r]   for q = 0, 1, 2, 3
    cos(a) = sin(a + 256)

The twiddle ``W(j)`` = exp(-2 pi i j / 1024) is ``(cos(j), -sin(j))`` on the same
grid, with j taken modulo 1,024.

Angle fields
~~~~~~~~~~~~

A report uses one of four codebooks:

=========  ======  ======  ================
codebook   b_psi   b_phi   bits per tone
=========  ======  ======  ================
0          2       4       78
1          4       6       130
2          5       7       156
3          7       9       208
=========  ======  ======  ================

A field value k maps to a grid index (pi/512 units)::

    phi: a = (2k + 1) << (9 - b_phi)
    psi: a = (2k + 1) << (7 - b_psi)

so phi = pi (2k+1) / 2**b_phi and psi = pi (2k+1) / 2**(b_psi+2), as in IEEE
802.11 compressed beamforming.

Angle decoding
~~~~~~~~~~~~~~

Rows are r = 0 to 7 and columns c = 0, 1. The matrix is

    V = D1 G(1,0)' G(2,0)' ... G(7,0)' D2 G(2,1)' G(3,1)' ... G(7,1)' I

with I the first two columns of the 8x8 identity (16384 on the diagonal).
``G(l,i)'`` acts on rows i and l with angle psi(l,i), for every column, on the I
and Q parts alike::

    x_i' = rnd(cos * x_i - sin * x_l, 14)
    x_l' = rnd(sin * x_i + cos * x_l, 14)

``D1`` multiplies row r = 0 to 6 by exp(i phi(r,0)); ``D2`` multiplies rows
r = 1 to 6 by exp(i phi(r,1)) (complex multiply above with ``w = (cos, sin)``);
row 7 keeps its phase. The product is applied from the right: G(7,1)' first,
then G(6,1)' down to G(2,1)', D2, G(7,0)' down to G(1,0)', and D1 last.

The fields of a tone, in transmission order, are phi(0,0) ... phi(6,0),
psi(1,0) ... psi(7,0), phi(1,1) ... phi(6,1), psi(2,1) ... psi(7,1): 7 + 7 + 6
+ 6 = 26 fields.

Matrix entry e = 2r + c holds V[r][c].

Phase alignment
~~~~~~~~~~~~~~~

The decoder's columns carry an arbitrary phase per tone, which would spread the
delay profile. For tone m and column c (using the decoder outputs V of tones m-1
and m, before alignment)::

    p = sum over r of conj(V[m-1][r][c]) * V[m][r][c]     (exact, units of 2**-28)
    x0 = p.re >> 14,  y0 = p.im >> 14                     (arithmetic shifts)
    theta = cordic(x0, y0)                                (16 bits, a full turn is 65,536)
    phase[m][c] = (phase[m-1][c] + theta) mod 65536,  phase[0][c] = 0
    a = ((phase[m][c] + 32) >> 6) & 1023
    V'[m][r][c] = V[m][r][c] * (cos(a), -sin(a))          (complex multiply above)

Tone 0 is passed unrotated (a = 0 gives the exact unit factor).

``cordic(x, y)`` is a vectoring CORDIC on 20-bit signed values::

    if x < 0: x, y, z = -x, -y, 32768   else z = 0
    for i in 0 .. 13:
        if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    return z mod 65536

with ``A[i] = round(atan(2**-i) * 65536 / (2 pi))`` = 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

Transform
~~~~~~~~~

Notation: ``bitrev5(j)`` reverses the five bits of j. A radix-2 decimation-in-time
butterfly on stored words a and b with twiddle w and scale s (0 or 1)::

    t  = b * w                  (complex multiply above)
    a' = sat16(rnd(a + t, s))   (rnd(v, 0) is v)
    b' = sat16(rnd(a - t, s))

A 32-point kernel on a half stores its inputs at bitrev5 of their index, then
runs stages g = 0 to 4 in that order, 16 butterflies each, in butterfly order
u = 0 to 15: the pair is i = u with a zero inserted at bit g, and i + 2**g, and
the twiddle is W(d * (i mod 2**g) * 2**(9-g)) with d = +1 for the forward FFT and
-1 for the inverse. The result for index k then stands at word k.

Ingest of entry e into slot b with window start n0 (signed, -32 to 31, latched
for the slot when its ingest job starts):

1. For tone m = 0 to 63, x[m] = V'[m][e] * W(-16 m n0) (pre-rotation).
2. Even tones x[2j] are loaded into half 0 at word bitrev5(j), odd tones x[2j+1]
   into half 1 at word bitrev5(j).
3. Both halves run the inverse kernel (d = -1) with s = 1 on every stage.
4. Combine, for n = 0 to 31: ``h[n] = sat16(rnd(E[n] + O[n] * W(-16 n), 1))``,
   with E and O the words n of halves 0 and 1.

h[n] is the tap at delay n0 + n, scaled by 1/64 against the sum, so a flat matrix
gives h[0] equal to its entry.

Replay of entry e of slot b, for k1 = 0 to 31:

1. For tap n = 0 to 31, with t = n + n0, the word at bitrev5(t mod 32) is loaded
   with ``h[n] * W(t * k1)``.
2. The forward kernel (d = +1) runs with s = 1 on stages 0 and 1 and s = 0 on
   stages 2, 3 and 4.
3. Word k2 holds tone k = k1 + 32 k2, and the output sample is ``sat14`` of it
   (I and Q), in units of 2**-12.

The output is the tone value divided by 4 in the stored format, that is the
interpolated V in Q1.12. For a window that holds the whole profile the output at
tone 16m equals V'[m] within rounding.

Approximate multipliers
~~~~~~~~~~~~~~~~~~~~~~~

The multipliers are exact. The reference model evaluated approximate summing of
the low partial-product rows ("A High Speed Approximate Multiplier Design",
Computer Engineering, 2019, section 2) for the butterfly multipliers, with the
lowest L columns ORed instead of added. The worst output error vector against
exact arithmetic over the eight cases is -50.8 dB at L = 8, -46.2 dB at L = 10
and -39.8 dB at L = 12, which breaks the -40 dB limit. At L = 10 one registered
16x16 multiplier synthesizes to 825 cells against 951 exact. The saving is
small against the unit's working store, the error is biased, and the margin to
the limit is thin, so approximate summing is not adopted. The model's figures
are in the reference-model document.

Reference model
~~~~~~~~~~~~~~~

The model (``model/``) implements every step above in integers and the same
algorithm in double precision, and reports the error vector of the fixed-point
output against the double-precision one.

Unit interfaces
---------------

Every unit interface inside the core is a valid and ready handshake: a word moves
in a cycle in which both are high, and valid, once high, stays high with its
data until it moves.

Resets and clocks
~~~~~~~~~~~~~~~~~

``bfr_reset_ctrl`` passes each reset port through two registers of its own clock
(``core_rst_n``, ``reg_rst_n`` on reg_clk, ``mac_rst_n``). It also gives:

- ``reg_edge``: a core_clk register that samples ``reg_clk_en``. It is the enable
  of the reg_clk gate, so it is high in exactly the core cycles that end with a
  reg_clk edge.
- ``core_in_reset``: a core_clk register, high while the core reset port or either
  pipeline stage is low.
- ``fe_rst_n``: a core_clk register, low while the core is in reset or the FIFO's
  reset handshake holds the read side (``fifo_resetting``). It resets the decoder,
  the aligner and the corner-turn's write side.
- ``test_en`` = ``test_mode`` or ``scan_en``, the test enable of every clock gate.

``bfr_clock_gate`` ORs the inverted domain reset into its enable, so registers
behind a gate see clock edges during reset. The reg_clk gate ties that reset input
high, because reg_clk must keep its rate during every reset. The gates of the
butterfly units' working-store words and of the FIFO entries also tie it high:
those flip-flops have no reset, and a gate opened by a reset would overwrite
data that must survive it (FIFO beats that the core can still read, and words
of the working store).

Registers and core
~~~~~~~~~~~~~~~~~~

``bfr_regs`` holds both sides of the crossing between reg_clk and core_clk.

- ``replay_cmd_valid`` and ``replay_cmd_slot``: a one-cycle core pulse for each
  REPLAY write answered OKAY, in the core cycle after the reg_clk edge that took
  the write. So one write gives exactly one command.
- ``replay_queue_full``, ``slot_valid``, ``busy`` and ``fifo_resetting``: core
  levels, sampled at reg_clk edges.
- ``ev_report_ok``, ``ev_report_dropped``, ``ev_replay_done`` and
  ``ev_replay_refused``: one-cycle core pulses; two of one kind can come in
  consecutive cycles. They are accumulated in core registers and moved into the
  counters at the next reg_clk edge, so none is lost or counted twice.
- ``ev_profile_stored`` (release 1.1): a one-cycle core pulse when an ingest
  job has stored its profile. It is the transform control's buffer release
  (``release_valid``), which is high in the first core cycle in which the
  stored slot's valid bit reads 1. The pulse sets the one-bit core register
  ``pending_profile_stored`` beside the event accumulators. Like them, it is
  cleared at the core edge that is also a reg_clk edge, where the register side
  takes its old value and sets REPORT. REPORT is therefore set two or three
  core cycles after the slot's valid bit is set, never before it. Two stores
  are at least an ingest job apart, so one bit holds every store until it is
  taken.
  ``ev_report_ok`` is not the source of REPORT, because it comes when the
  ingest job is queued, which can be several replay jobs before the store.
- ``ev_profile_slot`` (release 1.3): the slot of the store, which is the
  transform control's active slot in the cycle of ``ev_profile_stored``; it
  changes at the next queue pop at the earliest, the edge that ends that
  cycle. The core register ``pending_slot`` takes it in the cycle of the event
  and holds it. At the reg_clk edge that takes ``pending_profile_stored`` and
  sets REPORT, STORED_SLOT loads ``pending_slot``, so STORED_SLOT changes with
  REPORT, two or three core cycles after the slot's valid bit, and follows
  SLOT_VALID by up to two reg_clk cycles (interface, section Interrupt). A
  register reset clears STORED_SLOT and a core reset keeps it. An assertion
  checks that no store event meets one that a reg_clk edge has not taken yet.
- ``auto_replay`` and ``window_start`` (slot s at bits 6s+5 to 6s): register
  outputs, read by the core when it queues or starts a job.

Feedback ingress and unpacker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bfr_fb_ingress`` gives the FIFO's read side as a stream of beats (``beat_data``,
``beat_keep``, ``beat_last``). ``in_report`` is set by a popped beat without last
and cleared by a popped beat with last; only the FIFO's reset handshake clears it.
``fifo_resetting`` is high while the handshake holds the read side, and
``beat_valid`` is low then.

``bfr_unpack`` accepts a header only when no report is open and the transform
shows a free corner-turn buffer (``ct_free``). A report stays open from its header
until the transform reports its last tone written (``ct_report_done``), or until
it is dropped. It sends one transfer per tone (``tone_index`` 0 to 63, the 26
fields as grid indices of 10 bits, field f at bits 10f+9 to 10f in transmission
order, ``tone_slot``, and ``tone_last`` on tone 63). Tone 63 is sent only after
its report's last beat has been checked. When a report is dropped after some of
its tones were sent, it sends one abort transfer (``tone_abort``). It pulses
``ev_report_ok`` on ``ct_report_done`` and ``ev_report_dropped`` once for each
dropped report, including a report that a FIFO reset cuts while it is open. After
a core reset it drops beats up to and including the next ``tlast`` if
``in_report`` is set.

Decoder, aligner and corner-turn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder and the aligner pass tones and abort transfers in order. A matrix is
512 bits, entry e at bits 32e+31 to 32e as {Q, I}. The aligner restarts its phase
sums at tone 0. The corner-turn writes each tone into the current write buffer;
on the last tone it queues the buffer's ingest job and pulses ``ct_report_done``;
on an abort it frees the buffer.

Butterfly unit
~~~~~~~~~~~~~~

``bfr_bfly_unit`` holds two halves of 32 words ({Q, I}, 16 bits each) and three
ports, all driven by the transform control. Its kernel index is
k1 = ``k1_base`` + ``UNIT`` (modulo 32).

- Load: ``load_data`` goes through the load-path multiplier into word
  bitrev5(``load_index``) of ``load_half``. The twiddle exponent is
  ``load_exponent``, or ``load_exponent`` times k1 modulo 1,024 when
  ``load_by_k1`` is set. The word is visible to a read issued 5 cycles later.
- Butterfly: ``bf_stage`` g, ``bf_index`` u, ``bf_inverse`` (d = -1) and
  ``bf_scale`` s select the butterfly of the Numerics section on ``bf_half``.
  Both results are visible to a read issued 6 cycles later. Issuing stages in
  order with butterflies u = 0 to 15 back to back is always safe, because a word
  of stage g + 1 is read at least 8 cycles after the stage-g butterfly that wrote it.
- Combine: ``cb_index`` n reads word n of both halves and gives h[n] of the
  Numerics section on ``cb_out_data`` 5 cycles later, with ``cb_out_valid``.
- Drain: ``rd_index`` and ``rd_half`` give the word on ``rd_data`` 2 cycles later.

A half takes loads or butterfly results in a cycle, never both. A butterfly and a
combine share one datapath, so ``bf_valid`` and ``cb_valid`` are never high in the
same cycle. The load product keeps the low 16 bits of I and Q without saturation;
its inputs stay below 23,170 in magnitude, so it cannot overflow. A core reset
drops every request in flight, and the working store has no reset. Every word of the working store
is clocked through its own clock gate, enabled only in the cycle in which its
write lands. A drain read
never comes in the same cycle as a combine, or as a butterfly on the same half,
because the drain shares the halves' read ports with them. Each half is held as
two banks of 16 words split by word parity, so the two words of a butterfly
always fall in different banks, and every complex multiply uses three real
multiplies.
``bfr_twiddle_rom`` gives W(exponent) one cycle after the exponent; every
multiplier of the unit has its own table.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Words x bits
     - Use
   * - ``u_transform.u_corner_turn.g_bank[0..3]``
     - fakeram7_128x64
     - 128 x 64
     - corner-turn buffer 0
   * - ``u_transform.u_corner_turn.g_bank[4..7]``
     - fakeram7_128x64
     - 128 x 64
     - corner-turn buffer 1
   * - ``u_transform.u_profile_store.g_bank[0..3]``
     - fakeram_256x64
     - 256 x 64
     - profile of slot 0 to 3

Tone k of a corner-turn buffer is held in bank (k div 2) mod 4 at address
16 (k div 8) + 8 (k mod 2) + m, word m holding entries 2m (bits 31:0) and 2m + 1
(bits 63:32). Even and odd tones therefore spread over all four banks of a
buffer. The front end writes one buffer while the transform reads the other, so
writer and reader never share a bank. Profile bank b holds slot b, word
16 e + n/2 holding taps n (bits 31:0) and n + 1 of entry e.

A profile bank is enabled only in a cycle in which the schedule writes or reads
it. An ingest of slot b writes each of bank b's 256 words once, and a replay of
slot b reads 32 words a round in 16 ceil(32/U) rounds, since each round serves
U of the 32 values of k1 for one of the 16 entries. With two butterfly units
that is 256 rounds and 8,192 reads. No other bank is enabled during either job, and every bank
is disabled while the transform is idle or in reset. The power and IR figures
budget 4 mW a bank on this rule, so a bank that is enabled in any other cycle is
a fault even though no output shows it.

All macros are single-port, and each macro's read data is registered beside its
pins by its wrapper, so a read takes two cycles. From release 1.2 the wrapper
passes the macro's clock through a clock gate of its own, opened for the edge
of an access (``ce``), and clocks the read-data register through a second
gate, opened only in the cycle after a read (``ce`` without ``we``). The logic
behind the register takes its data only in that cycle. The test enable and
the domain reset open both gates, as for every other gate, so in shift every
macro clock and read register runs. The platform gives the macros
typical-only Liberty views, so figures that rest on them are estimates, and the
macros carry a 10% timing derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - core_clk
     - port, 1.12 GHz
     - 892.857 ps
     - every processing unit, the FIFO's read side
   * - reg_clk
     - clock gate on core_clk, enabled by ``reg_edge``
     - 1,785.714 ps
     - register port and register file
   * - mac_clk
     - port, 640 MHz, asynchronous
     - 1,562.5 ps
     - the FIFO's write side

reg_clk is a generated clock of core_clk, so paths between the register file and
the core are timed as synchronous, across a 2:1 phase. The gate passes one high
phase of core_clk in every other cycle, so reg_clk is high for 446.4 ps and low
for 1,339.3 ps. The constraints give it as edges 1, 2 and 5 of core_clk rather
than a division by two, which would give it a 50% duty cycle. The only asynchronous
crossing is the feedback FIFO: Gray pointers and the reset handshake pass
two-stage synchronizers (``bfr_sync``), and the constraints bound each crossing
by a maximum delay of one core period, rounded down to 10 ps (890 ps, and 780 ps
for the faster grade of release 1.5).

The reset rules seen at the ports are those of the interface document. Inside,
each reset passes a two-register pipeline of its own clock, and the
register-to-core command and event paths follow the Unit interfaces section.

The store event of release 1.1 passes each reset as the other events do.

- A core reset resets the transform control, whose release then stays low, and
  ``pending_profile_stored`` takes a pulse only while the core is out of reset.
  A report whose ingest job is queued or running is dropped with the queue, so
  nothing is stored and REPORT is not set.
- A register reset clears REPORT and REPORT_IRQ_EN. ``pending_profile_stored``
  is cleared at every reg_clk edge whether or not the register side takes it,
  so a store during the reset is dropped.
- A MAC reset aborts the front end and a partly written corner-turn buffer, and
  with them a report whose ingest job is not yet queued. It leaves a queued
  ingest job alone, which stores its profile and sets REPORT.

The flag is emptied at the same edges as the event accumulators, so the
minimum reset lengths are those of release 1.0. In release 1.3 ``pending_slot``
has no reset, since only a store that sets the flag makes it visible, and
STORED_SLOT takes the register reset alone.

Modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and ``scan_en``
are 1, every clock gate is held open through its test enable, core_clk and mac_clk
shift at 100 MHz, and reg_clk is core_clk passed through its gate. Every
flip-flop is a scan flip-flop. Chains never mix the core_clk and mac_clk domains,
a link between gated branches gets hold margin for their skew, and no chain ends
on a synchronizer's first stage. Chains 0 to 6 hold the core_clk flip-flops and
chain 7 those of mac_clk. In release 1.1 the three flip-flops that the ECO adds
(REPORT, REPORT_IRQ_EN and ``pending_profile_stored``) are stitched into
chain 2 beside the register block's own flip-flops, and in release 1.3 the
four spare flip-flops that hold ``pending_slot`` and STORED_SLOT join the same
chain (integration notes, section Release 1.3). The flow's own
constraints leave ``scan_en`` and ``test_mode`` free, so shift paths through
the open gates are timed and hold-repaired during layout; the sign-off modes set them by case analysis.

Transform schedule
------------------

A replay runs in periods. In each period the units compute round q in one half,
while the other half is drained of round q - 1 and loaded with the taps of round
q + 1. Unit u is drained in drain steps 16u to 16u + 31, in two streams 16 steps
apart, and the egress holds 16 beats, one per beat of a kernel. A word is loaded
again only after the last unit has read it, in the drain's word order, so each
tap load reads its own profile word (32 profile reads a round). A period takes at
least 85 cycles, and at least 16U + 26 cycles plus egress stalls.

An ingest round loads 64 tones in 64 cycles. The corner-turn reads four lanes a
cycle, lane w reading tone c + 2w, so one cycle's reads fall in four different
banks. Both inverse kernels then run back to back, and unit pairs combine one
cycle apart so that the profile bank takes one word a cycle.

Cycles per segment, measured on the transform's unit bench with auto-replay and
no back-pressure:

=====  =======  =======  ========  ==========================
Units  Ingest   Replay   Segment   Scaled to four units
=====  =======  =======  ========  ==========================
2      2,264    21,876   24,141    12,071
3      1,896    15,108   17,005    12,754
4      1,264    13,236   14,501    14,501
5      1,396    13,812   15,209    19,011
6      1,047    13,876   14,924    22,386
=====  =======  =======  ========  ==========================

The specification's limit is 16,000 cycles scaled to four units. At five and six
units the egress (16U + 26 cycles a period) sets the rate and the limit is
missed, so the design is built for two to four units. The front end takes about
7,700 cycles a report (97 cycles a tone in the decoder, 104 in the aligner),
within its budget of 8,000, so it never limits.

Size
----

The first synthesis at three butterfly units counted 86,796 cells:

==============================  ======  =====================
Unit                            Cells   Plan's estimate
==============================  ======  =====================
butterfly unit (each)           17,600  9,500
phase aligner                   10,184  4,500
angle decoder                    7,290  4,500
feedback ingress                 4,561  1,500
precoder egress                  4,348  1,500
transform control                2,577  2,500
corner-turn                      2,098  2,000
unpacker                         1,379  1,500
profile store                      903    800
registers, clocks, resets          722  2,000
==============================  ======  =====================

The plan underestimated the butterfly unit (its eight 16-bit multipliers and
three 64-word read ports) and the front end. ``BFLY_UNITS`` is set to 2, the
count nearest 48,000.

Three area passes followed, each leaving every output bit unchanged: three-real
multiply complex products and parity-banked halves in the butterfly unit,
shared two-multiplier datapaths in the decoder and the aligner, and a clock gate
per word of the working store and per FIFO entry in place of hold multiplexers.
At two butterfly units the block then synthesizes to 48,593 cells:

==============================  ======
Unit                            Cells
==============================  ======
butterfly unit 0                11,421
butterfly unit 1                11,469
rest of the block               25,703
total                           48,593
==============================  ======

Sizing the corner-turn's read lanes by the number of units then brought the
synthesized count to 48,284 cells, the count of the RTL at freeze.

Floorplan
---------

The die is a rectangle, 3 wide by 2 high, sized for 53% utilization of the core
less the keep-out (standard cells with taps, without fill and decap, plus the
macros), as measured on the routed design. The outline was sized from the synthesized netlist:

- standard cells as synthesized (7,523 um2 at 48,593 cells);
- scan replacement at 0.073 um2 for each of the 13,244 flip-flops;
- five hold buffers for each of the 880 SRAM inputs;
- 5% for the clock tree, hold buffers and timing repair, as measured on the first
  routed pass (4.8%);
- taps at a 25 um pitch, the macros (5,698 um2) and the 30 x 30 um keep-out.

The outline is fixed at RTL freeze at 216.00 x 143.64 um (31,026 um2), which the
routed design fills to 52.2%.

.. code-block:: text

    N +-------------------------------------------------------------+
      |        | CT    |    | CT    |                     | keep-out|
    W | front  | buf 0 | ch | buf 1 |  butterfly units    | 30 x 30 | E
      | end    | 4 x   |    | 4 x   |  transform control  +---------+
   MAC|        | 128x64|    | 128x64|                     |  egress | precoder
      |        | (MY)  |    | (R0)  |  [PS0][PS1][PS2][PS3]         |
    S +-------------------------------------------------------------+
        register port, clocks, resets, scan

- The corner-turn stands in two columns of four banks between the front end and
  the butterfly units. Buffer 0 is mirrored (MY) so that both columns face their
  pins into one channel, which holds the bank multiplexers and read registers.
- The profile store is a row of four banks on the south edge under the butterfly
  units, each with a pin channel on its west side.
- The MAC stream enters on the west edge, the precoder stream leaves on the east
  edge below the keep-out, and the register port, clocks, resets and test pins
  are on the south edge.
- The keep-out is a hard placement blockage and a routing blockage on M1 to M4,
  with the rails cut there.
- Macros sit on the placement grid in R0 or MY with a halo; rows beside them are
  at least 14 um high or blocked.

Signals and clocks route on M2 to M7. The power grid has M1 and M2 rails, M5 and
M6 straps, sparse M7 straps that join M6 to M8 (both horizontal), a strap grid
over each macro that reaches its M4 supply pins, and M8 and M9 straps that carry
the block's supply pins. The via arrays between M6, M7 and M8 use a cut pitch
that keeps the deck's via spacing. The static IR drop is at most 3% on each rail,
with each 128x64 macro drawing 2.5 mW and each 256x64 macro 4 mW.

Timing
------

Setup is met at SS (0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, hold at SS and FF with 8 ps. The SRAM read paths end in a register
beside each macro. Long paths are pipelined in the RTL: every multiplier has two
stages, the sine and twiddle tables one, and the CORDIC runs one iteration a cycle.
The running phase sum is one adder and one register, so its loop closes in one
cycle. SLVT cells are at most 28% of instances.

Each stage margin is the slack that the worst 500 endpoints may lose into the
next stage. The synthesis stage is timed with a wire load by fanout, fitted to
the estimated wires of the placed design, and synthesis takes the same fit as
its wire load per sink and per micron. The repair after global route keeps
every cell on its threshold voltage, because moving cells of paths that had met
to slower thresholds there cost up to 43.5 ps. Every layout stage times the
crosstalk of switching neighbours and repairs for it, while the losses below
are measured on plain tables, as sign-off times.

The margins that the flow's first release hands on are derived from the
losses measured in runs 009 to 015. A stage's margin is its worst measured loss
plus the spread of that loss from one layout to the next, rounded up to a
multiple of 5 ps. A margin can come down from the first estimate (120, 60, 35
and 30 ps) but is never raised above it, so a loss over the first estimate stays
a miss. Two groups of losses are listed but not counted, because a later change
of the flow removed their cause. These are the synthesis losses of the netlist
timed without wires, before the wire load, and the clock tree losses before the
repair at global route kept threshold voltages.

The spread is 11.5 ps. Run 011 built the design of run 009 again on another
machine, and the worst loss of the four stages moved by 9.5, 11.5, 1.5 and
4.4 ps between the two. One pair of layouts cannot tell the stages apart, so
the largest move is used for every stage. The two builds were timed with the
constraints and slack tables of their day, so part of the move comes from the
measurement.

.. list-table::
   :header-rows: 1

   * - Stage
     - First estimate
     - Losses measured
     - Worst counted
     - Spread
     - Margin
     - Rule
   * - synthesis
     - 120 ps
     - - 127.3 ps without wires (run 009)
       - 136.8 ps without wires, 39.2 ps with the wire load (run 011)
       - 28.1 ps (stage-margin run)
       - -5.8 ps (run 013)
     - 39.2 ps
     - 11.5 ps
     - 55 ps
     - 50.7 ps rounded up. The losses without wires exceed 120 ps and stand
       as misses of runs 009 and 011.
   * - placement
     - 60 ps
     - - 40.4 ps (run 009)
       - 28.9 ps (run 011)
       - 43.9 ps (stage-margin run)
       - 33.9 ps (run 013)
     - 43.9 ps
     - 11.5 ps
     - 60 ps
     - 55.4 ps rounded up, which is the first estimate
   * - clock tree
     - 35 ps
     - - 45.0 ps (run 009)
       - 43.5 ps (run 011)
       - 26.0 ps (stage-margin run)
       - 17.4 ps (run 013)
     - 26.0 ps
     - 11.5 ps
     - 35 ps
     - 37.5 ps is above the first estimate, which stays. The losses of runs
       009 and 011 exceed 35 ps and stand as misses of those runs.
   * - global route
     - 30 ps
     - - 11.2 ps (run 009)
       - 6.8 ps (run 011)
       - 10.4 ps (stage-margin run)
       - 11.0 ps (run 013)
     - 11.2 ps
     - 11.5 ps
     - 25 ps
     - 22.7 ps rounded up

Each loss runs from that stage into the next. The stage-margin run is the run
record "Stage margins" (``runs/margins.rst``), made on the build of run 011 with
the wire load and the repair that keeps threshold voltages. Run 013 is its
variant 013b, the design of record and the layout of release 1.0. Runs 010, 012
and 013a did not measure the stage losses. Runs 014 and 015 signed off the
layout of 013b, which run 015 rebuilt byte for byte from a clean checkout.
Their stage checks passed, and their losses were not recorded apart.

On the layout of release 1.0, ``make margins-all`` measures losses of -5.8,
33.9, 17.4 and 11.0 ps against margins of 55, 60, 35 and 25 ps, so every stage
is within its margin (``runs/stage_margins.txt``). A negative loss is a gain,
since the placement repair aims at crosstalk timing, which is stricter than the
synthesis estimate. The clock tree margin leaves only 9 ps above its worst
counted loss, less than the spread, and only two runs count for it. The
per-layer RC of M1 to M7 is fitted to OpenRCX extraction of this block, and
estimates must agree with extraction: wire capacitance within 10% on 95% of
nets over 20 um, and the worst 500 endpoint slacks within 30 ps.

RTL freeze
----------

The RTL is frozen at commit 1c9592d (two butterfly units, 48,284 cells
synthesized). The outline is fixed at 216.00 x 143.64 um. A later RTL change
needs a reason from a report, a review or a failing test, and is recorded in
``runs/``.

Release 1.1 adds the report interrupt as a functional ECO on the routed
database of release 1.0. The frozen RTL and scripts stay as they are and
rebuild that database. The RTL change is a patch that make applies to a copy,
and the ECO's run record gives its figures.

Release 1.4
-----------

Release 1.4 lays out one RTL and one synthesized netlist as two sign-off
levels. ``bfr`` is the single-radio block: a new layout from synthesis with
release 1.2's flow, in release 1.1's outline (216.00 x 143.64 um) with its
pins and pin order, at 53% utilization. Its base layers are new masks for the
single-radio chip's next revision. ``bfr-tri`` is the derivative for the
tri-band chip, which carries three instances, one per radio, and gives each a
square slot. It is the same netlist in a square outline at 65% utilization,
which takes 18% less area than ``bfr`` (25,376 against 31,026 um2 an
instance).

The RTL differs from release 1.2's in two places.

- ECO 2 is folded in. STATUS bits 9:8 hold STORED_SLOT and ID reads version
  0x03, as in release 1.3. ``pending_slot`` and ``stored_slot`` are
  synthesized registers under their own names (see Registers and core), and
  the scan stitching places them by location like every other flip-flop.
- The corner-turn's bank read request indexes ``lane_enable`` with an
  unsigned value, so no rotation reads past its end. Each read cycle then
  enables one bank for each lane, in the RTL and in the netlist alike.

Floorplan of bfr-tri
~~~~~~~~~~~~~~~~~~~~

The die is square and sized for 65 +/- 1% utilization by the measure of the
Floorplan section (standard cells with taps, without fill and decap, plus the
macros, over the core less the keep-out), with the core inset of ``bfr``
(2.16 um). From release 1.2's routed areas:

- standard cells 9,274 um2, taps 144 um2 and macros 5,698 um2, 15,116 um2 in
  all;
- at 65%, 23,255 um2 of core less the keep-out, and 24,030 um2 of core with the
  775 um2 (27.84 x 27.84 um) of the keep-out that lies inside it;
- a core side of 155.0 um and a die side of about 159.3 um.

``flow/die_area.tcl``, which grows the synthesized netlist to its routed area
as for ``bfr``, gave 159.30 um on the 0.54 um grid. The die is 159.30 x 159.30
um (25,376.49 um2) and the core 154.98 um square, which release 1.2's routed
cells would fill to 65.0%.
The macros take 24% of the core (19% in ``bfr``), and the standard cells
about 54% of what the macros and the keep-out leave (41% in ``bfr``). The
locked limits hold the die area between 24,580 and 26,220 um2, which is 64 to
66% at release 1.2's cell area +/- 3%. Once the outline was fixed (see Outline
of bfr-tri), the sign-off configuration of ``bfr-tri`` added a goal of
25,376.48 to 25,376.50 um2.

The edges are those of ``bfr``: the MAC stream on the west edge, the
precoder stream on the east edge below the keep-out, and the register port,
clocks, resets and scan on the south edge. Every pin keeps release 1.1's layer
(M4 on the west and east edges, M5 on the south edge) and size, and its offset
from the south-west end of its edge. The west and south pins therefore stand
at the same coordinates as in ``bfr``, and the east pins at the same heights
on the east edge at x = 159.30 um (2.22 to 87.95 um, below the keep-out).
Each edge keeps ``bfr``'s pin order (west 75 pins, south 123, east 83), so the
SoC wires each instance as it would wire ``bfr``.

The keep-out is 30 x 30 um at the north-east corner of the die (x and y from
129.30 to 159.30 um): a hard placement blockage with obstructions on M1 to
M4, and rows cut at its edges. Signals and clocks route on M2 to M7, and M8
and M9 carry power. The power grid is that of ``bfr`` (the Floorplan section),
with the same layers, widths and pitches, laid on the new outline.

.. code-block:: text

        N +------------------------------------------------------------+
          |            | CT A |       | CT B |             | keep-out  |
          |            |bank 0|       |bank 4|             | 30 x 30   |
          |            |      |       |      |             +-----------+
        W |  front     |bank 1|       |bank 5|                         |
       MAC|  end       |      |channel|      |  butterfly units,       |
          |            |bank 2|       |bank 6|  twiddle tables         |
          |            |      |       |      |                         |
          |            |bank 3|       |bank 7|                         | E
          |            | (MY) |       | (R0) |                  egress | precoder
          |            +------+-------+------+                         |
          |              transform control                             |
          |            +--+-----+--+-----+--+-----+--+-----+           |
          |            |ch| PS0 |ch| PS1 |ch| PS2 |ch| PS3 |           |
          |            |  |     |  |     |  |     |  |     |           |
        S +------------------------------------------------------------+
            register port, clocks, resets, scan

The places of the macros (``flow/macros_tri.tcl``):

- The front end stands in the west, beside the MAC stream pins, so corner-turn
  column A (banks 0 to 3, MY) starts 34 um east of the core's west edge, at
  x = 36.13 um.
- The corner turn stands between the front end and the butterfly units, so
  that writes come from the west and reads leave to the east over the macros,
  as in ``bfr``. Column B (banks 4 to 7, R0) stands 20 um east of column A
  across the bank channel. Both columns hang from the top of the core with the
  banks one macro step apart (pitch 23.76 um), exactly as in ``bfr``, from
  y = 62.64 to 155.52 um.
- The profile store is a row of four 256x64 banks (R0) on the south edge,
  starting under column A's west edge, each bank with a 7 um pin channel on its
  west side (pitch 23.72 um, ``ch`` in the drawing), so the row reaches from
  x = 36.13 to 131.04 um. With the row there rather than in the south-east, the butterfly units and
  the egress get the east part of the die below the keep-out, next to the
  precoder pins (review finding T1).
- The transform control sits in the band between the row and the columns
  (y = 44.2 to 62.6 um), next to the profile banks that it writes and reads and
  below the corner turn.

The south pins keep ``bfr``'s places (x = 0.78 to 114.64 um), so most of them
lie under the profile row. The banks obstruct M1 to M4 only, and the wires
from these pins cross them on the layers above.

Zone budget
~~~~~~~~~~~

The arrangement is chosen from a zone budget, because the average fill hides
the zones. With the profile banks as a 2 x 2 block in the south-east, beside a
front-end column and the corner-turn columns, the butterfly units would fill
about 90% of what is left east of the columns, and the placer would spread
them under the columns. ``make LEVEL=bfr-tri zone-budget``
(``analysis/zone_budget.tcl``) reads the floorplan database and gives each
unit's area in the netlist with its scan flip-flops, grown by release 1.2's
growth from floorplan to routing (8,622 to 9,274 um2, a factor of 1.0756),
against the free rows of its zone. Every zone must stay under 70%.

.. list-table::
   :header-rows: 1

   * - Zone
     - Units
     - Box x, y (um)
     - Cells (um2)
     - At routing (um2)
     - Free rows (um2)
     - Fill
   * - front_end
     - ingress, unpacker, decoder, aligner
     - 2.2 to 36.1, 2.2 to 157.1
     - 2,843
     - 3,058
     - 5,066
     - 60.4%
   * - corner_turn
     - corner turn
     - 36.1 to 89.6, 62.6 to 157.1
     - 374
     - 402
     - 1,505
     - 26.7%
   * - control
     - transform control, profile store, registers, reset control
     - 36.1 to 89.6, 2.2 to 62.6
     - 643
     - 691
     - 1,274
     - 54.2%
   * - butterflies
     - two butterfly units, egress
     - 89.6 to 157.1, 2.2 to 157.1, less the keep-out
     - 4,758
     - 5,118
     - 7,712
     - 66.4%

The free rows are cut around the macros and the keep-out, so profile banks 2
and 3, which lie in the box of the butterflies, are not counted as free.

Against ``bfr``, the arrangement lengthens the corner-turn read and the
broadcast to the butterfly units and shortens the profile replay. These paths
are timed at placement at their placed lengths (``make placed-paths``,
``analysis/placed_paths.tcl``), at SS on plain tables with the fitted wire
estimates, on the placements of run 026. Each row gives the worst setup slack
of the group and the longest path among its worst 100. Every group keeps at
least +94 ps at placement.

.. list-table::
   :header-rows: 1

   * - Paths (run 026)
     - ``bfr-tri``
     - ``bfr``
   * - corner-turn read to the transform control and the butterfly units
     - +255.4 ps, 119.8 um
     - +224.0 ps, 82.2 um
   * - broadcast from the transform control to the butterfly units
     - +94.4 ps, 127.1 um
     - +108.0 ps, 67.6 um
   * - profile replay to the transform control and the egress
     - +470.0 ps, 90.7 um
     - +439.9 ps, 147.0 um
   * - egress feed from the transform control
     - +671.4 ps, 27.5 um
     - +673.5 ps, 26.6 um

Outline of bfr-tri
~~~~~~~~~~~~~~~~~~

The outline is fixed once, after the first placement and its static IR drop
and before the first full route, and it does not change after that.

1. The first placement used the outline that ``flow/die_area.tcl`` estimated
   from the netlist at 65% and an aspect of 1: 159.30 um square, 65.0% at
   routing by release 1.2's growth.
2. Static IR was run on that placement (``make LEVEL=bfr-tri placed-ir``).
   The worst drop was 7.77% on VDD and 7.18% on VSS, against 5.77% and 6.54%
   for ``bfr``'s placement by the same analysis. That analysis times the
   placement's estimated wires with the workload's activity and is pessimistic
   against the routed one. The ratio on VDD, 1.35, applied to release 1.2's
   sign-off drop of 1.32% gives about 1.78%, under the 3% limit.
3. The outline was then fixed in ``flow/config_tri.mk`` (``BFR_DIE_WIDTH`` and
   ``BFR_DIE_HEIGHT``, 159.30 um), and the sign-off configuration of
   ``bfr-tri`` took its goal on the exact die area.

The floorplan check holds each level to its aspect and its fixed outline, and
the utilization check to its target +/- 1%. The three instances on the
tri-band chip are one layout, so the SoC gets one outline.

Spare cells
~~~~~~~~~~~

Both levels carry groups of eleven spare cells on a lattice of about 25 um,
each with one spare flip-flop, as in release 1.2 (flow manual, section Spare
cells). Spares are 0.8 to 1.2% of the logic cells, and every row site lies
within 20.5 um of a group's centre.

``bfr`` also keeps spare flip-flops by the register block, for a later
metal-only ECO that adds registers there. ECO 2 took the spare flip-flops nearest the
register block, and a flip-flop more than 20 um from every leaf pin of its
clock cannot be used, since a leaf stretched about 40 um broke the clock slew
limit (run 023). ``bfr`` therefore has one group of four spare flip-flops at
the nearest free place to the median of the register block's reg_clk
registers, and one at the median of its ungated core_clk registers. reg_clk
is taken as the output of the clock gate ``u_reset_ctrl.u_reg_clk_gate.u_icg``.
At least four free spare flip-flops must lie within 20 um of the register
block's reg_clk leaf pins, and four within 20 um of its ungated core_clk leaf
pins. ``bfr-tri`` has the lattice groups alone.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Each level has its own sign-off configuration: ``signoff/bfr.toml`` with the
locked ``bfr.limits.toml``, and ``signoff/bfr_tri.toml`` (name ``bfr-tri``)
with the locked ``bfr_tri.limits.toml``, which is ``bfr``'s limits with the
derivative's die area. Both levels are held to the targets below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 28 18

   * - Target
     - ``bfr``
     - ``bfr-tri``
     - Checked by
   * - outline and utilization
     - release 1.1's outline, pins and pin order, 53 +/- 1%
     - 159.30 um square, 65 +/- 1%, die area 25,376.48 to 25,376.50 um2,
       ``bfr``'s pin order on each edge
     - sign-off ``frozen`` (``bfr``) and goal (``bfr-tri``), make
       ``check-floorplan``, ``utilization``, ``pin-order``
   * - every target of the specification: setup at SS with OCV and 27 ps,
       hold at SS and FF with 8 ps, port budgets, SLVT at most 28%, static IR
       drop at most 3% per rail, stage losses under their margins
     - met, SIGNOFF PASS in ``func`` and ``shift``
     - the same
     - sign-off, ``slvt-routed``, ``margins-all``
   * - setup and hold with crosstalk in ``func`` and ``shift``
     - at least 0 at SS and FF, TT timed
     - the same
     - ``crosstalk-check``
   * - sign-off power at TT on the workload
     - at most 64 mW
     - at most 64 mW
     - sign-off goal
   * - standard cells' standby leakage at SS
     - at most 0.33 mW
     - the same
     - ``standby-leakage``
   * - hold buffers
     - at most 2,000
     - the same
     - ``hold-buffers``
   * - macro clock pin ahead of its input registers at FF
     - at least 30 ps
     - the same
     - ``clock-report``
   * - spare cells
     - about 1%, every site within about 20 um of a group, at least four
       free flip-flops within 20 um of the register block's reg_clk leaf pins
       and four of its ungated core_clk leaf pins
     - about 1%, every site within about 20 um of a group
     - ``spares-check``
   * - wire capacitance and worst 500 endpoint slacks against extraction
     - within 10% on 95% of nets over 20 um, and within 30 ps, with ``bfr``'s
       RC fit
     - the same, with an RC fit to ``bfr-tri``'s own extraction where
       ``bfr``'s misses
     - ``correlation``
   * - macro accesses, RTL against netlist
     - equal for every macro
     - the same
     - ``macro-access-check``
   * - base layers
     - the final database equal to its committed digest
     - the same
     - ``base-digest-check``

Release 1.5
-----------

Release 1.5 adds a faster grade of the single-radio block, sign-off level
``bfr-fast``, which runs core_clk at 1.28 GHz, eight times the 160 MHz sample
rate. It is the same RTL as ``bfr`` and ``bfr-tri``, synthesized at its own
clock and laid out with ``bfr``'s flow in ``bfr``'s outline, pins and pin
order, so it takes ``bfr``'s place on the single-radio chip. A segment takes
the same number of cycles as on ``bfr`` and so 12.5% less time.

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
   * - mac_clk, asynchronous
     - 1,562.5 ps
     - 1,562.5 ps
   * - every clock in ``shift``
     - 10 ns
     - 10 ns
   * - crossing bound of the feedback FIFO
     - 890 ps
     - 780 ps

reg_clk stays half of core_clk, so the register side's handshakes and the
reset lengths in cycles are those of ``bfr``. Port budgets, uncertainty,
derates, the SLVT cap, IR drop, layers and the keep-out are ``bfr``'s. With
the 890 ps register-port budget, 645 ps remain inside the block on each
register-port path, and with the 360 ps precoder budget 394 ps remain on each
egress output and on ``pc_axis_tready``.

The RTL is release 1.4's. Release 1.4's routed ``bfr``, timed at the faster
clocks with crosstalk at SS, missed setup by up to 134 ps on 1,413 endpoints
(run 030): the register port into the refused-replay counter, ``tready`` into
the egress, the butterfly and decoder multiplies and the phase aligner. The
shared RTL synthesized at 781.25 ps and laid out with ``bfr``'s flow met every
one of them with crosstalk (run 031), so none needed a change of the RTL, and
``bfr`` and ``bfr-tri`` keep their release 1.4 layouts.

Each level has its own constraint mode files, which set the core period before
the shared constraints (``constraints/bfr_fast_func.sdc``, ``_shift`` and
``_flow``), and its own design description, whose core period every bench run
of the level drives (``design_fast.json``). The workload that gives the power
of ``bfr-fast`` therefore runs at 781.25 ps with mac_clk at 1,562.5 ps, and the
power analysis stops unless the workload's core period equals the
constraints'.

Two targets bind before the specification's caps. Standby leakage at SS may
reach 0.50 mW, which allows about 14% SLVT cells at 46 nW each against 2 nW for
RVT, fewer with upsized cells; and utilization stays 53 +/- 1% in the fixed
outline, about 268 um2 of cells more than ``bfr``'s. The flow therefore
recovers leakage twice, at the tree stage as for ``bfr`` and again on the routed
and extracted design (flow manual, section Faster grade).


Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

``bfr-fast`` has its own sign-off configuration, ``signoff/bfr_fast.toml``
(name ``bfr-fast``), with the locked ``bfr_fast.limits.toml``, which is
``bfr``'s limits with the faster clocks, the 0.78 ns crossing bound and
``bfr``'s die area. ``bfr`` and ``bfr-tri`` keep every target of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - ``bfr-fast``
     - Checked by
   * - outline, pins and utilization
     - release 1.1's outline, pins and pin order, 53 +/- 1%, abstract equal
       to ``bfr``'s footprint and pins
     - sign-off ``frozen``, make ``utilization``, ``pin-order``,
       ``abstract-footprint``
   * - every target of the specification at the faster clocks
     - met, SIGNOFF PASS in ``func`` and ``shift``, stage losses under the
       level's own margins (5, 15, 35 and 25 ps)
     - sign-off, ``slvt-routed``, ``margins-all``
   * - setup and hold with crosstalk in ``func`` and ``shift``
     - at least 0 at SS and FF, TT timed
     - ``crosstalk-check``
   * - sign-off power at TT on the workload at 781.25 ps
     - at most 65 mW
     - sign-off goal; the power analysis's period check
       (``power-period-bad``)
   * - standard cells' standby leakage at SS
     - at most 0.50 mW
     - ``standby-leakage``
   * - hold buffers; macro clock pin ahead of its input registers at FF
     - at most 2,000; at least 30 ps
     - ``hold-buffers``, ``clock-report``
   * - spare cells
     - as ``bfr``'s
     - ``spares-check``
   * - correlation
     - both parts with ``bfr``'s RC fit, or a listed miss
     - ``correlation``
   * - cycles per segment on the workload at 781.25 ps
     - at most ``bfr``'s, and the segment goal met
     - sign-off's bench figures and goal
   * - corner-turn reads, RTL against netlist
     - equal
     - ``macro-access-check``
   * - base layers
     - the final database equal to its committed digest
     - ``base-digest-check``
