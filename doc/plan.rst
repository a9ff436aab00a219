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

One RTL is laid out at three sign-off levels. ``bfr`` is the single-radio
block at 1.12 GHz. ``bfr-fast`` is its faster grade at 1.28 GHz, laid out in
``bfr``'s outline with its pins and pin order, so that it takes ``bfr``'s place
on the single-radio chip. ``bfr-tri`` is the tri-band derivative at 1.12 GHz in
a square outline, which the tri-band chip places three times, once per radio.
``bfr`` and ``bfr-tri`` are one synthesized netlist, and ``bfr-fast`` is the
same RTL synthesized at its own clock. Where the levels differ, they are given
side by side.

The ports, registers, report format, output order and minimum reset lengths
are given in the interface document, and the reset lengths are derived in
"Resets and the feedback FIFO handshake". This document gives the arithmetic,
the units and their schedule, the memories, clocks, floorplans, budgets and
targets.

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
     - AXI4-Lite slave, control, replay command, window start per slot, status with the stored slot, counters, interrupt
   * - Clock and reset
     - ``bfr_clock_gate``, ``bfr_reset_ctrl``
     - all
     - ICG wrapper, reset pipelines, reg_clk phase

The number of butterfly units is the parameter ``BFLY_UNITS`` of ``bfr_top``
(section Size).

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

``bfr_regs`` holds both sides of the crossing between reg_clk and core_clk. Its
register map, with the report interrupt (IRQ_STATUS.REPORT and
CTRL.REPORT_IRQ_EN), the stored slot (STATUS.STORED_SLOT) and the version that
ID reads, is given in the interface, section Registers. The report interrupt
is ECO 1, made after the RTL freeze and folded into the RTL since (release
history, section Release 1.1: ECO 1, the report interrupt). The stored slot,
with ID version 0x03, is ECO 2, likewise (release history, section
Release 1.3: ECO 2, the stored slot, metal-only).

- ``replay_cmd_valid`` and ``replay_cmd_slot``: a one-cycle core pulse for each
  REPLAY write answered OKAY, in the core cycle after the reg_clk edge that took
  the write. So one write gives exactly one command.
- ``replay_queue_full``, ``slot_valid``, ``busy`` and ``fifo_resetting``: core
  levels, sampled at reg_clk edges.
- ``ev_report_ok``, ``ev_report_dropped``, ``ev_replay_done`` and
  ``ev_replay_refused``: one-cycle core pulses; two of one kind can come in
  consecutive cycles. They are accumulated in core registers and moved into the
  counters at the next reg_clk edge, so none is lost or counted twice.
- ``ev_profile_stored``: a one-cycle core pulse when an ingest job has stored
  its profile. It is the transform control's buffer release
  (``release_valid``), which is high in the first core cycle in which the
  stored slot's valid bit reads 1. The pulse sets the one-bit core register
  ``pending_profile_stored`` beside the event accumulators. Like them, it is
  cleared at the core edge that is also a reg_clk edge, where the register side
  takes its old value and sets REPORT. REPORT therefore never comes before the
  slot's valid bit, and its delay after it is the one given in the interface,
  section Interrupt. Two stores are at least an ingest job apart, so one bit
  holds every store until it is taken. ``ev_report_ok`` is not the source of
  REPORT, because it comes when the ingest job is queued, which can be several
  replay jobs before the store.
- ``ev_profile_slot``: the slot of the store, which is the transform control's
  active slot in the cycle of ``ev_profile_stored``. It changes at the next
  queue pop at the earliest, the edge that ends that cycle. The core register
  ``pending_slot`` takes it in the cycle of the event and holds it. At the
  reg_clk edge that takes ``pending_profile_stored`` and sets REPORT, the
  register ``stored_slot`` (STATUS.STORED_SLOT) loads ``pending_slot``, so
  STORED_SLOT changes with REPORT and lags SLOT_VALID as the interface, section
  Interrupt, gives. The assertion ``store_single`` checks that no store event
  meets one that a reg_clk edge has not taken yet.
- ``auto_replay`` and ``window_start`` (slot s at bits 6s+5 to 6s): register
  outputs, read by the core when it queues or starts a job.

The store event passes each reset as the other events do. A core reset holds
the transform control, whose release then stays low, and
``pending_profile_stored`` takes a pulse only while the core is out of reset.
``pending_profile_stored`` is cleared at every reg_clk edge whether or not the
register side takes it, so a store during a register reset is dropped.
``pending_slot`` has no reset, because only a store that
sets ``pending_profile_stored`` makes it visible. What each reset does to
REPORT and STORED_SLOT at the ports is given in the interface, section Resets.
The flag is emptied at the same edges as the event accumulators, so it adds
nothing to the minimum reset lengths.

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

The transform reads the other buffer through (U + 1) div 2 read lanes for U
butterfly units, so one lane at the two units of the design. Lane w reads tone
c + 2w of the cycle's tone c, so the lanes of one cycle always fall in
different banks. Each bank's read request takes its lane as an unsigned
two-bit index (the bank less the rotation ``rd_tone[2:1]``, modulo 4), so no
rotation reads past the end of the lane enables. A read cycle therefore
enables exactly one bank for each enabled lane, in the RTL and in the netlist
alike. The unsigned index is the corner-turn read fix of release 1.4 (release
history, section Release 1.4: bfr and bfr-tri from one synthesis).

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
drops every request in flight, and the working store has no reset. Every word
of the working store is clocked through its own clock gate, enabled only in the
cycle in which its write lands. A drain read never comes in the same cycle as a
combine, or as a butterfly on the same half, because the drain shares the
halves' read ports with them. Each half is held as two banks of 16 words split
by word parity, so the two words of a butterfly always fall in different banks,
and every complex multiply uses three real multiplies.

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
that is 256 rounds and 8,192 reads. No other bank is enabled during either job,
and every bank is disabled while the transform is idle or in reset. The power
and IR figures budget each bank's stated current (section Floorplan) on this
rule, so a bank that is enabled in any other cycle is a fault even though no
output shows it. A corner-turn read
cycle enables one bank for each enabled lane (section Decoder, aligner and
corner-turn), and the netlist must enable the same banks as the RTL (section
Targets).

All macros are single-port, and each macro's read data is registered beside its
pins by its wrapper, so a read takes two cycles. The wrapper passes the macro's
clock through a clock gate of its own, opened for the edge of an access
(``ce``), and clocks the read-data register through a second gate, opened only
in the cycle after a read (``ce`` without ``we``). The logic behind the
register takes its data only in that cycle. The corner turn and the profile
store register ``ce`` one cycle ahead, so the gate's enable comes from a
register. The test enable and the domain reset open both gates, as for every
other gate, so in shift every macro clock and read register runs.

The macro clock is scheduled early. Each macro's gate and its drive buffer
hang on a trunk net of the clock tree, so that the macro clock pin leads the
macro's input registers (the lead at FF is a target, section Targets). The
input paths are one register and a wire and pay the lead in setup, and the
read paths gain it. The clock-tree stage moves the gate, never the pin, and
stops if a macro pin is not behind its gate (flow manual, section Clock tree).

The platform gives the macros typical-only Liberty views, so figures that rest
on them are estimates, and the macros carry a 10% timing derate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - Clock
     - Source
     - Domain
     - ``bfr``, ``bfr-tri``
     - ``bfr-fast``
   * - core_clk
     - port
     - every processing unit, the FIFO's read side
     - 892.857 ps (1.12 GHz)
     - 781.25 ps (1.28 GHz)
   * - reg_clk
     - clock gate on core_clk, enabled by ``reg_edge``
     - register port and register file
     - 1,785.714 ps (560 MHz)
     - 1,562.5 ps (640 MHz)
   * - mac_clk
     - port, asynchronous
     - the FIFO's write side
     - 1,562.5 ps (640 MHz)
     - 1,562.5 ps (640 MHz)
   * - every clock in ``shift``
     -
     -
     - 10 ns
     - 10 ns
   * - crossing bound of the feedback FIFO
     -
     -
     - 890 ps
     - 780 ps

core_clk is seven times the 160 MHz sample rate at ``bfr`` and ``bfr-tri`` and
eight times at ``bfr-fast``. A segment takes the same number of cycles at
every level, so at ``bfr-fast`` it takes 12.5% less time.

reg_clk is a generated clock of core_clk, so paths between the register file and
the core are timed as synchronous, across a 2:1 phase. The gate passes one high
phase of core_clk in every other cycle, so reg_clk is high for half a core
period (446.4 ps at 1.12 GHz, 390.6 ps at 1.28 GHz) and low for the rest of
its period. The constraints give it as edges 1, 2 and 5 of core_clk rather
than a division by two, which would give it a 50% duty cycle. reg_clk is half
of core_clk at every level, so the register side's command and event
handshakes and the reset lengths in cycles are the same at every level. At
``bfr-fast`` the SoC's register bus to the block therefore runs at 640 MHz
(integration notes, section Replacing bfr by bfr-fast).

The only asynchronous crossing is the feedback FIFO: Gray pointers and the
reset handshake pass two-stage synchronizers (``bfr_sync``), and the
constraints bound each crossing by a maximum delay of one core period, rounded
down to 10 ps (the table above).

Each level has its own constraint mode files, which set the core period before
the shared constraints (``constraints/bfr_func.sdc``, ``_shift`` and ``_flow``
for ``bfr`` and ``bfr-tri``, ``constraints/bfr_fast_func.sdc``, ``_shift`` and
``_flow`` for ``bfr-fast``), and its own design description (``design.json``,
``design_fast.json``), whose core period every bench run of the level drives.
The workload that gives the power of ``bfr-fast`` therefore runs at 781.25 ps
with mac_clk at 1,562.5 ps, so its activity and its ratio of core to MAC clock
are those of the faster grade, and the power analysis stops unless the
workload's core period equals the constraints'.

The reset rules seen at the ports are those of the interface document. Inside,
each reset passes a two-register pipeline of its own clock, and the
register-to-core command and event paths follow the Unit interfaces section.

Modes are ``func`` and ``shift``. In ``shift`` both ``test_mode`` and ``scan_en``
are 1, every clock gate is held open through its test enable, core_clk and mac_clk
shift at 100 MHz, and reg_clk is core_clk passed through its gate. Every
flip-flop is a scan flip-flop, apart from the unused spare flip-flops (section
Spare cells). Chains never mix the core_clk and mac_clk domains, a link between
gated branches gets hold margin for their skew, and no chain ends on a
synchronizer's first stage. Chains 0 to 6 hold the core_clk flip-flops and
chain 7 those of mac_clk, and the scan stitching places every flip-flop by
location. The flow's own constraints leave ``scan_en`` and ``test_mode`` free,
so shift paths through the open gates are timed and hold-repaired during
layout, and the sign-off modes set them by case analysis.

Transform schedule
------------------

A replay runs in periods. In each period the units compute round q in one half,
while the other half is drained of round q - 1 and loaded with the taps of round
q + 1. Unit u is drained in drain steps 16u to 16u + 31, in two streams 16 steps
apart, and the egress holds 16 beats, one per beat of a kernel. A word is loaded
again only after the last unit has read it, in the drain's word order, so each
tap load reads its own profile word (32 profile reads a round). A period takes at
least 85 cycles, and at least 16U + 26 cycles plus egress stalls.

An ingest round loads 64 tones in 64 cycles through the corner-turn read
lanes. Both inverse kernels then run back to back, and unit pairs combine one
cycle apart so that the profile bank takes one word a cycle.

Cycles per segment, measured on the transform's unit bench with auto-replay and
no back-pressure (commit 0b71a76, no run recorded; the reference model,
section Cycle estimate, gives the estimate from the schedule):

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
missed, so the design is built for two to four units. The top-level workload
gives 24,142 cycles a segment at two units (12,071 scaled) at every level, in
each level's own clocks (run 032).

The front end takes 7,687 to 7,716 cycles a report on its unit bench, with
report beats at 640/1120 of the core rate and no back-pressure, within its
budget of 8,000, so it never limits (commit ce1f73f, no run recorded). Alone
on their benches, the decoder takes 97 cycles a tone and the aligner 104. A
report takes more than its 64 tones at the aligner's rate (6,656 cycles),
because the unpacker takes the next header only when the last tone of the
report before it is written. Each report therefore also waits for its header,
its first beats and the decoder's first tone. How the remaining 1,000 cycles
or so divide among these was not measured.

Size
----

``BFLY_UNITS`` is set to 2, the count of butterfly units that brings the block
nearest the 48,000 standard cells of the requirements. A butterfly unit
synthesizes to about 11,400 cells and the rest of the block to about 25,700
(run 004):

==============================  ======
Unit (run 004)                  Cells
==============================  ======
butterfly unit 0                11,421
butterfly unit 1                11,469
rest of the block               25,703
total                           48,593
==============================  ======

A third unit would bring the block to about 60,000 cells. The released
netlists count 48,278 standard cells at 1.12 GHz (``bfr`` and ``bfr-tri``) and
48,926 at 1.28 GHz (``bfr-fast``) in sign-off's count (run 032).

Floorplan
---------

The die of ``bfr`` is a rectangle, 3 wide by 2 high, sized for 53% utilization
of the core less the keep-out (standard cells with taps, without fill and
decap, plus the macros), as measured on the routed design. The outline was
sized from the synthesized netlist:

- standard cells as synthesized (7,523 um2 at 48,593 cells, run 004);
- scan replacement at 0.073 um2 for each of the 13,244 flip-flops;
- five hold buffers for each of the 880 SRAM inputs;
- 5% for the clock tree, hold buffers and timing repair, as measured on the
  first routed design (4.8%, runs 005 and 008);
- taps at a 25 um pitch, the macros (5,698 um2) and the 30 x 30 um keep-out.

The outline is fixed at 216.00 x 143.64 um (31,026 um2), with a core of
29,491 um2 (run 032), 28,716 um2 of it outside the keep-out. ``bfr-fast`` has the same
outline, pins, pin order, macro places, power grid and spare groups as
``bfr``, so the SoC floorplan and the abstract's footprint do not change when
it replaces ``bfr``. At the same utilization target, the fixed outline leaves
``bfr-fast`` about 268 um2 (2.8%) more standard-cell area than ``bfr``'s
53.07% (run 027), so upsizing at the faster clock is spent only where the
paths need it, and threshold-voltage swaps keep a cell's footprint.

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
  are on the south edge. Every level has the same signal pins at the same
  offsets from the south-west end of each edge, in the same order (integration
  notes, section Pins and budgets by edge).
- The keep-out is a hard placement blockage and a routing blockage on M1 to M4,
  with the rails cut there.
- Macros sit on the placement grid in R0 or MY with a halo; rows beside them are
  at least 14 um high or blocked.

Signals and clocks route on M2 to M7. The power grid has M1 and M2 rails, M5 and
M6 straps, sparse M7 straps that join M6 to M8 (both horizontal), a strap grid
over each macro that reaches its M4 supply pins, and M8 and M9 straps that carry
the block's supply pins. The via arrays between M6, M7 and M8 use a cut pitch
that keeps the deck's via spacing. The static IR analysis takes each 128x64
macro at 2.5 mW and each 256x64 macro at 4 mW.

Floorplan of bfr-tri
~~~~~~~~~~~~~~~~~~~~

The die of ``bfr-tri`` is square and sized for 65% utilization by the measure
of the Floorplan section, with the core inset of ``bfr`` (2.16 um). From
release 1.2's routed areas (run 021):

- standard cells 9,274 um2, taps 144 um2 and macros 5,698 um2, 15,116 um2 in
  all;
- at 65%, 23,255 um2 of core less the keep-out, and 24,030 um2 of core with the
  775 um2 (27.84 x 27.84 um) of the keep-out that lies inside it;
- a core side of 155.0 um and a die side of about 159.3 um.

``flow/die_area.tcl``, which grows the synthesized netlist to its routed area
as for ``bfr``, gives 159.30 um on the 0.54 um grid. The die is 159.30 x 159.30
um (25,376.49 um2) and the core 154.98 um square. The macros take 24% of the
core (19% in ``bfr``), and the standard cells about 54% of what the macros and
the keep-out leave (41% in ``bfr``). The instance takes 18% less area than
``bfr`` (25,376 against 31,026 um2).

The edges are those of ``bfr``: the MAC stream on the west edge, the
precoder stream on the east edge below the keep-out, and the register port,
clocks, resets and scan on the south edge. Every pin keeps ``bfr``'s layer
(M4 on the west and east edges, M5 on the south edge) and size, its offset
from the south-west end of its edge and ``bfr``'s order on each edge. The west
and south pins therefore stand at the same coordinates as in ``bfr``, and the
east pins at the same heights on the east edge at x = 159.30 um (2.22 to
87.95 um, below the keep-out), so the SoC
wires each instance as it would wire ``bfr``.

The keep-out is 30 x 30 um at the north-east corner of the die (x and y from
129.30 to 159.30 um): a hard placement blockage with obstructions on M1 to
M4, and rows cut at its edges. Signals and clocks route on M2 to M7, and M8
and M9 carry power. The power grid is that of ``bfr``, with the same layers,
widths and pitches, laid on the new outline.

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
  x = 36.13 to 131.04 um. With the row there rather than in the south-east,
  the butterfly units and the egress get the east part of the die below the
  keep-out, next to the precoder pins (design review, finding T1).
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
growth from floorplan to routing (8,622 to 9,274 um2, a factor of 1.0756,
run 021), against the free rows of its zone. Every zone must stay under 70%.
The table is that of the floorplan of run 026.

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
estimates. Each row gives the worst setup slack of the group and the longest
path among its worst 100, on the placements of the layouts of record of run
026. Every group keeps at least +85 ps at placement. The placer does not keep
every unit in its zone (section Known limitations).

.. list-table::
   :header-rows: 1

   * - Paths (run 026)
     - ``bfr-tri``
     - ``bfr``
   * - corner-turn read to the transform control and the butterfly units
     - +229.0 ps, 108.9 um
     - +224.0 ps, 82.2 um
   * - broadcast from the transform control to the butterfly units
     - +85.4 ps, 96.7 um
     - +108.0 ps, 67.6 um
   * - profile replay to the transform control and the egress
     - +471.8 ps, 88.2 um
     - +439.9 ps, 147.0 um
   * - egress feed from the transform control
     - +659.4 ps, 27.1 um
     - +673.5 ps, 26.6 um

Outline of bfr-tri
~~~~~~~~~~~~~~~~~~

The outline is fixed once, after the first placement and its static IR drop
and before the first full route, and it does not change after that. It was
fixed in run 026:

1. The first placement used the outline that ``flow/die_area.tcl`` estimated
   from the netlist at 65% and an aspect of 1: 159.30 um square, 65.0% at
   routing by release 1.2's growth.
2. Static IR was run on that placement (``make LEVEL=bfr-tri placed-ir``).
   The worst drop was 7.77% on VDD and 7.18% on VSS, against 5.77% and 6.54%
   for ``bfr``'s placement by the same analysis. That analysis times the
   placement's estimated wires with the workload's activity and is pessimistic
   against the routed one. The ratio on VDD, 1.35, applied to release 1.2's
   sign-off drop of 1.32% (run 021) gives about 1.78%, under the 3% limit.
3. The outline was then fixed in ``flow/config_tri.mk`` (``BFR_DIE_WIDTH`` and
   ``BFR_DIE_HEIGHT``, 159.30 um), and the sign-off configuration of
   ``bfr-tri`` took its goal on the exact die area.

The floorplan check holds each level to its aspect and its fixed outline, and
the utilization check to its target. The three instances on the tri-band chip
are one layout, so the SoC gets one outline.

Timing
------

Setup is met at SS (0.63 V, 100 C) with 5% derates and 27 ps of setup
uncertainty, hold at SS and FF with 8 ps, in ``func`` and ``shift``, at every
level and at its own clocks. The SRAM read paths end in a register beside each
macro. Long paths are pipelined in the RTL: every multiplier has two stages,
the sine and twiddle tables one, and the CORDIC runs one iteration a cycle.
The running phase sum is one adder and one register, so its loop closes in one
cycle. SLVT cells are at most 28% of instances.

Port delays count from the mean clock arrival at the registers, and every port
is driven by BUFx4_ASAP7_75t_R and loaded with 5 fF. The budgets outside the
block are the same at every level, so the time left inside the block depends
on the level's clocks:

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Interface
     - Clock
     - Budget outside
     - Left inside, ``bfr`` and ``bfr-tri``
     - Left inside, ``bfr-fast``
   * - MAC feedback stream (``fb_axis_``)
     - mac_clk
     - 700 ps
     - 835.5 ps
     - 835.5 ps
   * - precoder stream (``pc_axis_``)
     - core_clk
     - 360 ps
     - 505.9 ps
     - 394.3 ps
   * - register port (``axil_``)
     - reg_clk
     - 890 ps
     - 868.7 ps
     - 645.5 ps
   * - resets, ``reg_clk_en``, ``irq``
     - own clock
     - half its period
     - half the period less 27 ps
     - half the period less 27 ps
   * - every port in ``shift``
     - shift clocks
     - 3 ns
     - 6,973 ps
     - 6,973 ps

The time left is the period less the budget and the 27 ps of setup
uncertainty. The integration notes give the budget of each pin (section Pins
and budgets by edge).

At ``bfr-fast`` the period is 111.6 ps shorter, and two targets bind before the
specification's caps. Standby leakage at SS may reach 0.50 mW. An SLVT instance
leaks about 46 nW at SS against 2 nW for RVT (analysis of the routed design,
section Standby leakage), so each 1% of the cells moved from RVT to SLVT adds
about 0.024 mW. From ``bfr``'s 0.316 mW at 6.8% SLVT (run 027), the target
allows about 14% SLVT cells, fewer where upsized cells leak more, well under
the cap of 28%. The utilization target in the fixed outline limits upsizing
(section Floorplan). The flow therefore recovers leakage twice at
``bfr-fast``, at the tree stage as for the other levels and again on the
routed and extracted design, with each endpoint's loss to that recovery
bounded (flow manual, section Last repair).

Stage margins
~~~~~~~~~~~~~

Each stage margin is the slack that the worst 500 endpoints may lose into the
next stage. The synthesis stage is timed with a wire load by fanout, fitted to
the estimated wires of the placed design, and synthesis takes the same fit as
its wire load per sink and per micron. The repair after global route keeps
every cell on its threshold voltage, because moving cells of paths that had met
to slower thresholds there cost up to 43.5 ps. Every layout stage times the
crosstalk of switching neighbours and repairs for it, while the losses are
measured on plain tables, as sign-off times. A negative loss is a gain, since
the placement repair aims at crosstalk timing, which is stricter than the
synthesis estimate.

The margins of ``bfr`` and ``bfr-tri`` are derived from the losses measured in
runs 009 to 015. A stage's margin is its worst measured loss plus the spread of
that loss from one layout to the next, rounded up to a multiple of 5 ps. A
margin can come down from the first estimate (120, 60, 35 and 30 ps) but is
never raised above it, so a loss over the first estimate stays a miss. Two
groups of losses are listed but not counted, because a later change of the
flow removed their cause. These are the synthesis losses of the netlist timed
without wires, before the wire load, and the clock tree losses before the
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
record "Stage margins: a wire load for synthesis, thresholds kept at global
route", made on the build of run 011 with the wire load and the repair that
keeps threshold voltages. Run 013 is its variant 013b. Runs 010, 012 and 013a
did not measure the stage losses, and runs 014 and 015 passed their stage
checks without recording the losses apart. The clock tree margin leaves only
9 ps above its worst counted loss, less than the spread, and only two runs
count for it.

``bfr-fast`` has margins of its own, 5, 15, 35 and 25 ps, derived by the same
rule from its three layouts of run 031, at least 5 ps and never above
``bfr``'s (flow manual, section Stage margins).

Wire RC
~~~~~~~

The per-layer RC of M1 to M7 is fitted to OpenRCX extraction of this block.
``bfr`` and ``bfr-fast`` read ``bfr``'s fit (``flow/layer_rc.tcl``), and
``bfr-tri`` reads a fit to its own extraction (``flow/layer_rc_tri.tcl``),
which differs from ``bfr``'s by at most 5.1% in capacitance (M3) and 0.1% in
resistance (run 026). The estimates before detailed routing must agree with
extraction as section Targets gives.

Spare cells
-----------

Every level carries groups of eleven spare cells on a lattice of about 25 um,
each group with one spare flip-flop, for metal-only ECOs (flow manual, section
Spare cells). The gates are tied and dont_touch. The spare flip-flops have
their clock, D, SE and SI tied low and join no chain, and the scan checks
leave them out by name.

``bfr`` and ``bfr-fast`` also keep spare flip-flops by the register block, for
a metal-only ECO that adds registers there: one group of four at the nearest
free place to the median of the register block's reg_clk registers, and one at
the median of its ungated core_clk registers. reg_clk is taken as the output
of the clock gate ``u_reset_ctrl.u_reg_clk_gate.u_icg``. A spare flip-flop
more than 20 um from every leaf pin of its clock cannot be used, since a leaf
stretched about 40 um broke the clock slew limit (run 023). ``bfr-tri`` has
the lattice groups alone. The share and reach of the spares are targets
(section Targets).

RTL freeze
----------

The RTL was frozen at commit 1c9592d, and the outline of ``bfr`` was fixed
then and joined the locked limits as a goal on the die area. The outline of
``bfr-tri`` is fixed in the same way once, after its first placement (section
Outline of bfr-tri), and its own sign-off configuration holds it. A later
change of the RTL needs a reason from a report, a review or a failing test,
and is recorded in ``runs/``. One RTL serves all three levels, so a change of
the RTL gives every level a new layout, held to every target below, with a
new base-layer digest. The changes made since the freeze are part of the
units as specified above, and the release history gives each with its reason
and runs.

Targets
-------

Each level has its own sign-off configuration with locked limits:
``signoff/bfr.toml`` with ``bfr.limits.toml``; ``signoff/bfr_fast.toml`` (name
``bfr-fast``) with ``bfr_fast.limits.toml``, which is ``bfr``'s limits with the
faster clocks, the 0.78 ns crossing bound and ``bfr``'s die area; and
``signoff/bfr_tri.toml`` (name ``bfr-tri``) with ``bfr_tri.limits.toml``, which
is ``bfr``'s limits with the derivative's die area. ``make signoff`` runs both
syntheses and then the three levels, each signed off with its own
configuration and the project's own checks, which are judged against
``signoff/pending``. The checks of the shared RTL (the four-state simulation,
the unit proofs, the report delay benches, the random starts and their
faults) run at ``bfr``'s level. Release 1.5's figures against these targets are
those of runs 032 and 033.

.. list-table::
   :header-rows: 1
   :widths: 19 20 20 20 21

   * - Target
     - ``bfr``
     - ``bfr-fast``
     - ``bfr-tri``
     - Checked by
   * - clocks
     - the level's clocks (section Clocks, resets and modes) in sign-off's
       modes and in every bench run
     - the same; the power report names the period, and the power analysis
       stops on a workload at another period
     - as ``bfr``
     - sign-off ``sdc`` and bench; ``power-period-bad``
   * - outline and pins
     - the outline of section Floorplan (die area 31,020 to 31,030 um2) with
       release 1.1's pins and pin order
     - as ``bfr``, and the abstract's footprint and pins equal to ``bfr``'s
     - 159.30 um square (die area 24,580 to 26,220 um2 in the locked limits,
       25,376.48 to 25,376.50 um2 in its own configuration), ``bfr``'s pin
       order and offsets on each edge
     - sign-off goal ``die_area_um2`` and ``frozen`` (``bfr``, ``bfr-fast``),
       ``pin-order``, ``abstract-footprint`` (``bfr-fast``)
   * - utilization
     - 53 +/- 1%
     - 53 +/- 1%
     - 65 +/- 1%
     - ``utilization``
   * - keep-out, pin edges, macro orientation, routing layers
     - as section Floorplan gives
     - as ``bfr``
     - as section Floorplan of bfr-tri gives
     - ``check-floorplan``, sign-off ``routing``
   * - size
     - at most 96,000 standard cells, ``BFLY_UNITS`` 2 to 6
     - the same
     - the same
     - sign-off ``cells`` and goal ``bench_butterfly_units``
   * - throughput
     - at most 16,000 cycles a segment, scaled to four units, on the workload
     - the same, and at most ``bfr``'s cycles
     - as ``bfr``
     - sign-off goal ``segment_cycles_at_4_units``
   * - sign-off: setup at SS with 5% OCV and 27 ps, hold at SS and FF with
       8 ps, port budgets (section Timing) and crossing bound (section
       Clocks, resets and modes), slew,
       capacitance, fanout, bench on RTL and netlists, coverage, mutants,
       equivalence, DRC and LVS
     - SIGNOFF PASS in ``func`` and ``shift``
     - the same, at its clocks
     - the same
     - ``signoff run``
   * - setup and hold with crosstalk in ``func`` and ``shift``
     - at least 0 at SS and FF, TT timed
     - the same
     - the same
     - ``crosstalk-check``
   * - SLVT share of instances
     - at most 28%
     - at most 28% (the leakage target binds first, section Timing)
     - at most 28%
     - ``slvt-routed``
   * - static IR drop
     - at most 3% per rail
     - the same
     - the same
     - sign-off ``ir``
   * - stage losses (synthesis, placement, clock tree, global route)
     - under 55, 60, 35 and 25 ps
     - under 5, 15, 35 and 25 ps
     - under 55, 60, 35 and 25 ps
     - ``margins-all``
   * - hold repair margin
     - the margin derived from the level's hold losses within the flow's 5 ps
     - the same
     - the same
     - ``hold-margin``
   * - sign-off power at TT on the workload
     - at most 64 mW
     - at most 65 mW, with the workload at 781.25 ps
     - at most 64 mW
     - sign-off goal ``power_mw``
   * - standard cells' standby leakage at SS
     - at most 0.33 mW
     - at most 0.50 mW
     - at most 0.33 mW
     - ``standby-leakage``
   * - hold buffers
     - at most 2,000
     - the same
     - the same
     - ``hold-buffers``
   * - macro clock pin ahead of its input registers at FF
     - at least 30 ps
     - the same
     - the same
     - ``clock-report``
   * - spare cells
     - 0.8 to 1.2% of the logic cells, every row site within 20.5 um of a
       group, at least four free spare flip-flops within 20 um of the register
       block's reg_clk leaf pins and four within 20 um of its ungated core_clk
       leaf pins
     - as ``bfr``
     - 0.8 to 1.2% of the logic cells, every row site within 20.5 um of a
       group
     - ``spares-check`` (and ``spares-register-bad`` at ``bfr``)
   * - scan and reset
     - every flip-flop but the unused spares on a chain of its own domain,
       shift through every chain; no unknown control output after reset
     - the same
     - the same
     - ``check-scan``, ``scan-shift``, ``four-state`` (at ``bfr``)
   * - correlation of the estimates at global route with extraction
     - wire capacitance within 10% on 95% of nets over 20 um, and the worst
       500 endpoint slacks within 30 ps, with ``bfr``'s RC fit
     - the same, with ``bfr``'s RC fit
     - the same, with its own RC fit
     - ``correlation`` for the slacks, ``correlation-capacitance`` for the
       capacitance share (open items ``correlation-capacitance``,
       ``fast-correlation-capacitance``, ``tri-correlation-capacitance``)
   * - macro accesses, RTL against netlist
     - equal for every macro, within eight power-up cycles a bank
     - the same
     - the same
     - ``macro-access-check`` (and ``macro-access-bad`` at ``bfr``)
   * - base layers
     - the final database equal to its committed digest
     - the same
     - the same
     - ``base-digest-check``, ``base-digest-bad``
   * - hand-off views
     - each view against its design as "Hand-off views" states, and the
       timing-model check seen to miss an FF model written with the SS and FF
       libraries loaded in one session
     - the same
     - the same
     - ``check-views``, ``check-views-liberty-mixed``

A target that a release misses stands in ``signoff/pending`` with its figure,
and the design is signed off only when one ``make signoff`` gives SIGNOFF PASS
at every level and the project's own checks pass.

Known limitations
-----------------

No release is signed off. The project's own checks stay open at every level
on one check, ``correlation-capacitance``, the capacitance share of the
correlation target, which three rows of ``signoff/pending`` list. The other
part of the target, the worst 500 endpoint slacks within 30 ps, is the own
check ``correlation``, which must pass at every level, together with an
estimate for every net over 20 um and the global-route stage margin.

.. list-table::
   :header-rows: 1
   :widths: 14 30 24 32

   * - Level
     - Nets over 20 um within 10% (target 95%), open
     - Worst 500 endpoint slacks within 30 ps, ``correlation``
     - Run
   * - ``bfr``
     - 57.9% of 4,499
     - 500 of 500, -11.7 to +11.3 ps
     - 038, release 1.6's layout
   * - ``bfr-fast``
     - 59.7% of 4,460
     - 500 of 500, -4.5 to +23.9 ps
     - 041, release 1.7's layout
   * - ``bfr-tri``
     - 63.7% of 4,926, with its own RC fit
     - 500 of 500, -6.8 to +6.0 ps
     - 038

The cause of the capacitance miss is the shape of each net's neighbours, which
no estimate before detailed routing has. The best of three attempts, a factor
for each net from global-route usage, pin access and its share of M2 and M3,
reached 67.4% on release 1.0's layout, but the router's estimator takes one
value per layer. Even routed lengths with each net's routed density reach
only 67.1% (run 013; flow manual, section Wire RC).

The timing-model check on an FF model written in one session with the SS and
FF libraries loaded (``check-views-liberty-mixed``) joined every level's own
checks after run 033. It gave its MISS at every level, as it must, in run 034
on run 032's layouts and again in run 035, the first whole run to include
it.

Other weaknesses, which are not targets:

- ``bfr-fast``'s worst setup with crosstalk is +20.2 ps at SS, against
  +31.7 ps for ``bfr`` at its own clock (runs 041 and 038). Its leakage is
  recovered a second time on the routed design, which may take up to 15 ps
  from each endpoint under 200 ps, endpoints that the repair had closed, and
  leaves 5 ps under the flow's crosstalk aim. Its standby leakage at SS,
  0.4871 mW, is 2.6% under the target of 0.50 mW (run 041).
- ``bfr-tri``'s placer puts butterfly unit 1 in the west, below the front end,
  and part of the phase aligner north-east of the corner-turn columns, outside
  the zones of the zone budget (run 026, layout of record). A placement
  density of 0.70 kept the zones and shortened the corner-turn reads (at most
  40.1 um) and the broadcast (76.1 um), but the tree stage then left the top
  corner-turn bank's clock 21.8 ps ahead of its registers, under the stage's
  lead guard, so the layout keeps ``bfr``'s density of 0.62 (run 026).
- The top corner-turn bank of ``bfr-tri`` has the smallest macro clock lead,
  36.0 ps at FF (run 038), from 27.3 ps at the tree stage, which needed the
  macro clock step's second passes (flow manual). The tree stage accepts
  25.5 ps on the strength of the least routed gain seen, 4.5 ps over 48 banks
  of four layouts (run 031, ``runs/macro_lead_gain.txt``). A layout with a
  smaller gain would miss the 30 ps only at ``make clock-report``.
- The hold margin of the repair (5 ps) rests on five layouts, whose worst
  losses at global route spread by 1.07 ps, with 2.22 ps the largest, so
  3.29 ps in all (run 031, ``runs/hold_margin_layouts.txt``). An unreleased
  ``bfr`` layout made on the way to run 026 lost 3.50 ps, and with it the rule
  would have asked 10 ps (run record "Hold margin of the repair, measured on
  the layout of release 1.0"). Its databases are gone, so that figure cannot
  be timed again.
- Every layout stage loads the SS and FF libraries in one session, and the
  place-and-route tool then leaves out the FF libraries' A-to-Y arcs of the
  RVT XOR2x1, XOR2x2, XNOR2x1 and XNOR2x2 cells, 885 of ``bfr``'s cells,
  1,011 of ``bfr-fast``'s and 884 of ``bfr-tri``'s (run 033's layout logs
  and final netlists). The flow's own FF figures (the hold repair, the last
  repair's fast-corner hold) and ``make hold-margin`` therefore time those
  arcs on other tables. Measured on release 1.5's routed databases against a
  session of the FF libraries alone (run 036, ``make corner-hold``, flow
  manual, section Repair): 467, 465 and 462 endpoints at ``bfr``,
  ``bfr-fast`` and ``bfr-tri`` have their worst FF hold path through one of
  these cells, and the two-corner session reads them up to 8.0, 9.5 and
  9.2 ps too well, but the worst of them keeps 31.2, 30.7 and 24.7 ps with FF
  alone. The worst routed FF hold is the same in both sessions at ``bfr`` and
  ``bfr-tri`` (10.38 ps) and better with FF alone at ``bfr-fast`` (5.69
  against 4.40 ps), no endpoint is under zero with FF alone, and the hold
  margin derived from one corner a session is still 5 ps at every level. The
  flow keeps its sessions, and ``make corner-hold`` is one of every level's own
  checks. On release 1.6's layouts (run 038) the cells number 857 at ``bfr``,
  the endpoints through them read up to 7.85, 8.22 and 9.75 ps too well with
  both corners loaded and keep at least 26.4, 26.0 and 30.9 ps with FF alone,
  the worst routed FF hold is 9.20, 7.77 and 5.92 ps in both kinds of session,
  and the derived margin is 5 ps at every level.
- With SS and FF in one session the constraints also pick another core_clk
  reference pin for the port budgets than with either corner alone, so port
  and scan-enable paths time differently: at ``bfr-fast`` and ``bfr-tri`` by up
  to 16.7 ps at SS on output ports, and at FF the endpoints not through those
  cells differ by -4.08 to +8.26 ps (``bfr-tri``, run 036). The ports keep at
  least 25.7 ps of hold and the scan enable's endpoints 23.0 ps in every
  session. The differences were not traced endpoint by endpoint.
- Sign-off of the three levels side by side with a second ``make signoff`` on
  the same machine ran out of its 47 GB of memory in run 032: the router's
  process was killed and a gate-level workload timed out. Run again alone on
  the same build, both sign-off runs passed. One ``make signoff`` at a time
  fits, and run 033 used at most 19 GB at the times it was read.
- The ``store_single`` assertion is held off by the design's own reset state
  (``core_in_reset``), but its first core_clk edge, where every register still
  holds its power-up value, is left out only by the simulators' start value of
  ``$past``. The check also assumes that ``core_rst_n`` is low at the first
  edge after power-up, as in every bench run (verification plan, section The
  store_single assertion).
- The macro access check allows each bank up to eight access cycles more on
  the netlist than on the RTL, for enable pulses before the reset reaches its
  registers. On ``bfr``'s netlist of run 026 each corner-turn bank is accessed
  in 1,024 to 1,027 cycles against 1,024 on the RTL (analysis of the routed
  design, section Macro access).
- The unit proofs cover the corner turn at one lane (two butterfly units), and
  their base case of eight steps does not reach a read of a written word,
  which the covers reach at step 17 (verification plan, section Depth and its
  limits). The proofs passed so in runs 032 and 033. The corner turn is compared with release 1.2's RTL, not its
  netlist.
- The bench's twelve runs take about 30 to 41 s of RTL simulation in
  sign-off's count, around the 40 s that keeps gate-level runs and mutants
  quick, and the figure moves with the machine's load: 32.1 s at ``bfr``,
  31.3 s at ``bfr-fast`` and 29.7 s at ``bfr-tri`` in run 035, 33.2, 33.8 and
  30.7 s in run 033, and 41.3, 38.0 and 38.8 s in run 032's sign-off runs
  that passed (35.9 and 37.5 s at ``bfr-tri`` and ``bfr-fast`` in that run's
  first attempts), as each run's sign-off report gives them; run 035's record
  lists its own.
- Power and IR drop rest on the SRAMs' typical-only Liberty views and
  sign-off's stated SRAM current, so they are estimates. The macros give
  38.691 mW of ``bfr``'s 58.795 mW, 38.855 mW of ``bfr-fast``'s 62.516 mW and
  38.691 mW of ``bfr-tri``'s 59.027 mW (run 032).
- Rebuilds were tried on one kind of machine only. The machine was replaced
  once, between runs 031 and 032, and run 032 rebuilt the same three final
  DEFs.
