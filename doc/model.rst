Reference model
===============

The reference model is the bit-exact description of the resampler's arithmetic.
It follows the Numerics section of the specification step by step, in Python
integers, and the report and precoder formats of the interface document. The
RTL must match it word for word at every unit boundary. A second path repeats the
algorithm in double precision and measures how far the integer path departs from
it.

Model
-----

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``model/bfr_model.py``
     - sine table, twiddles, complex multiply, report packing and unpacking with
       the drop rules, angle decoding, phase alignment with the CORDIC, ingest,
       replay, precoder beats, and the ``dump`` command
   * - ``model/channel.py``
     - seeded multipath channel, singular vectors, Givens compression,
       quantization, and the table of test cases
   * - ``model/bfr_double.py``
     - the same algorithm in double precision, the error vector of every case, and
       the window start checks
   * - ``model/approx_multiplier.py``
     - evaluation of approximate multipliers in the transform
   * - ``model/cycles.py``
     - cycles per segment for 2 to 6 butterfly units
   * - ``model/test_model.py``
     - self-tests
   * - ``scripts/gen_cases.py``
     - writes ``tests/cases/``

The transform kernels run the butterfly sequence of the specification, stage by
stage and word by word, with the bit-reversed load, so that every intermediate
word of the model is a word of the RTL. The unpacker splits the beat stream at
``tlast`` and drops a report for a wrong header field, a ``tkeep`` other than
0xFF, or a length other than the codebook's (an early ``tlast``, or a missing one,
which also swallows the report that follows up to its ``tlast``). The double path
takes the angles exactly from the quantized fields, aligns the phase with the
exact angle of each inner product, and interpolates with a direct 64-point IDFT,
truncation to the 32 taps from n0, and a direct 1,024-point DFT.

Test cases
----------

The channel has 8 transmit and 2 receive antennas and 3 to 6 taps with
exponentially falling power, the first at delay 0 and the rest within 200 ns (16
samples of the 1,024-point grid at 80 MHz). Every tap is a 2x8 matrix of complex
Gaussian gains. On each grouped tone 16m the two right singular vectors form V.
Each column is turned so that its last row is real and non-negative, and V is
compressed into the 26 angles in the order of the specification and quantized
for the codebook. The 160 MHz cases split one 2,048-point channel into its lower
and upper halves, so ``bw160a`` and ``bw160b`` carry tones 16m and 1,024 + 16m of
the same channel. The flat case has a single tap.

.. list-table::
   :header-rows: 1

   * - Case
     - Slot
     - Codebook
     - n0
     - Channel
   * - wl0
     - 0
     - 3
     - 0
     - multipath
   * - wl1
     - 1
     - 3
     - -8
     - multipath
   * - wl2
     - 2
     - 2
     - 4
     - multipath
   * - wl3
     - 3
     - 1
     - -3
     - multipath
   * - cb0
     - 1
     - 0
     - 0
     - multipath
   * - bw160a
     - 2
     - 3
     - -8
     - lower half of a 160 MHz channel
   * - bw160b
     - 3
     - 3
     - -8
     - upper half of the same channel
   * - flat
     - 0
     - 3
     - 0
     - one tap

``tests/cases/`` holds, for every case, the report (``NAME.report.hex``, one beat
a line as {3'b0, tlast, tkeep, tdata}) and one replay of its slot
(``NAME.expect.hex``, 8,192 beats as {3'b0, tlast, tuser, tdata}), with
``cases.txt`` listing name, slot, codebook, n0 and a description. The files are
generated and must not be edited by hand.

For unit tests, ``python3 model/bfr_model.py dump NAME OUTDIR`` writes the words
that cross each unit boundary for one case:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - File
     - Lines
     - Line contents
   * - ``fields.hex``
     - 64
     - the unpacker's ``tone_angles``, field f at bits 10f+9 to 10f as a grid index
   * - ``decoded.hex``
     - 64
     - the decoder's ``out_matrix``, entry e at bits 32e+31 to 32e as {Q, I}
   * - ``aligned.hex``
     - 64
     - the aligner's ``out_matrix``
   * - ``taps.hex``
     - 256
     - profile bank word 16e + n/2 = {tap n+1, tap n}, each tap {Q, I}
   * - ``expect.hex``
     - 8,192
     - precoder beats, as in ``tests/cases/``
   * - ``report.hex``
     - 79 to 209
     - the report beats, as in ``tests/cases/``

Accuracy
--------

The error vector is the power of the difference between the integer output and
the double-precision output, over all 16 entries and 1,024 tones, relative to the
power of the double-precision output. Both paths truncate to the same window,
so the figure measures word lengths and rounding alone.

.. list-table::
   :header-rows: 1

   * - Case
     - Error vector (dB)
     - Codebook alone (dB)
   * - wl0
     - -48.5
     - -41.3
   * - wl1
     - -52.4
     - -41.6
   * - wl2
     - -42.7
     - -28.9
   * - wl3
     - -50.7
     - -23.1
   * - cb0
     - -49.7
     - -11.2
   * - bw160a
     - -51.6
     - -41.2
   * - bw160b
     - -52.0
     - -41.2
   * - flat
     - -47.8
     - -40.4

The last column compares the double-precision decode of the quantized angles with
the channel's own V and is given for scale only. ``wl2`` is the weakest case
because its window starts at tap 4 and leaves small taps, which carry fewer
significant bits through the replay. In the flat case the CORDIC leaves a residue
of one unit for a zero angle (``cordic(x, 0)`` = 1), so the running phase sum
climbs by one unit a tone and turns the last tones by one grid step. No word
saturates in any case, and the aligned samples and taps stay below 23,170 in each
part, so the load-path products always fit 16 bits.

Window start checks
-------------------

The design review (finding R1) asks for proof that n0 enters both the load order
and the twiddle of the replay. The ingest is compared with a direct 64-point IDFT
of the aligned samples over taps n0 to n0 + 31, and the replay with a direct
1,024-point DFT of the integer taps placed at delays n0 + n, for n0 of 0 and -8
on every case channel.

.. list-table::
   :header-rows: 1

   * - Check
     - n0 = 0 (dB)
     - n0 = -8 (dB)
   * - ingest against direct IDFT, worst case
     - -57.1
     - -58.8
   * - replay against direct DFT, worst case
     - -53.3
     - -55.1
   * - replay that ignores n0 (``wl1``)
     - -53.9
     - +3.0
   * - replay with n0 in the load order only (``wl1``)
     - -53.9
     - -1.6

The self-tests require better than -50 dB for the correct replay and show that
both faulty replays fail the check at n0 = -8.

Approximate multipliers
-----------------------

"A High Speed Approximate Multiplier Design" (Computer Engineering, 2019, section
2) sums the low partial-product rows approximately, with a lower-part OR in place
of the adders. The model applies this to every 16x16 real product of the
transform (load path, butterfly and combine) as a Baugh-Wooley array whose lowest
L columns are ORed and give no carry. Every product of a complex multiply is
approximated on its own, and the two are then summed exactly. The error vector
below is measured against the exact integer path over the eight cases. Cells are
a one-off synthesis estimate for one registered 16x16 multiplier at 892.857 ps
on the slow RVT libraries (64 of the cells are registers). The synthesis tool's
own multiplier from ``a * b`` takes 951 cells (area 103.4 um2), and the exact
array written out row by row takes 1,014.

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Area (um2)
     - Worst error vector against exact (dB)
     - Worst error vector against double (dB)
   * - 0
     - 1,014
     - 113.3
     - exact
     - -42.7
   * - 4
     - 969
     - 109.3
     - -69.3
     - -42.7
   * - 8
     - 889
     - 100.6
     - -50.8
     - -42.6
   * - 10
     - 825
     - 94.0
     - -46.2
     - -42.4
   * - 11
     - 804
     - 91.5
     - -43.9
     - -41.5
   * - 12
     - 739
     - 85.1
     - -39.8
     - -38.9

The worst case is always ``wl2``. Up to L = 11 the outputs stay within -40 dB of
exact arithmetic, and L = 12 fails. Against the synthesis tool's own multiplier,
L = 10 saves about 126 cells a multiplier, about 1,000 cells in the eight real
multipliers of a butterfly unit. The multipliers stay exact. The saving, about
2,000 cells at the design's two units, does not change the choice of
``BFLY_UNITS`` (specification, section Size), the error is biased (the OR never exceeds the sum), and the margin to -40 dB at the
larger L is only 4 to 6 dB on the worst case. The model keeps the approximate
product for evaluation only. Every file in ``tests/cases/`` and every dump uses
exact arithmetic.

Cycle estimate
--------------

The schedule of the plan gives ceil(16/U) ingest rounds of 256 cycles and
16 ceil(32/U) replay rounds of max(88, 16U) cycles. The estimate adds the
latencies that an ingest round cannot hide (5 cycles load to read, 6 butterfly to
read, 5 combine), the first replay loads (37 cycles) and the drain of the last
round (8 cycles and 16U egress beats). The limit is 16,000 cycles scaled to four
units.

.. list-table::
   :header-rows: 1

   * - Units U
     - Ingest rounds
     - Replay rounds
     - Replay round
     - Plan segment
     - Estimated segment
     - Scaled to 4 units
     - Margin
   * - 2
     - 8
     - 256
     - 88
     - 24,576
     - 24,781
     - 12,390
     - 22.6%
   * - 3
     - 6
     - 176
     - 88
     - 17,024
     - 17,213
     - 12,910
     - 19.3%
   * - 4
     - 4
     - 128
     - 88
     - 12,288
     - 12,461
     - 12,461
     - 22.1%
   * - 5
     - 4
     - 112
     - 88
     - 10,880
     - 11,069
     - 13,836
     - 13.5%
   * - 6
     - 3
     - 96
     - 96
     - 9,984
     - 10,173
     - 15,260
     - 4.6%

At 6 units the egress sets the round, so the margin there depends on the
precoder never holding ``pc_axis_tready`` low. The design is built with two
units (specification, section Size). A segment takes the same number of cycles
at every level, since the levels differ only in their clock periods (run 032).

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Command
     - Result
   * - ``python3 scripts/gen_cases.py``
     - rewrites ``tests/cases/``
   * - ``python3 model/bfr_model.py dump NAME OUTDIR``
     - unit boundary files of one case
   * - ``python3 model/bfr_double.py``
     - error vector of every case
   * - ``python3 model/bfr_double.py checks``
     - window start checks
   * - ``python3 model/approx_multiplier.py [L ...]``
     - approximate multiplier table
   * - ``python3 model/cycles.py``
     - cycle table
   * - ``python3 model/test_model.py``
     - self-tests (``python3 -m pytest -q model`` where pytest is installed)
