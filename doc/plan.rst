CORTES-MC specification
=======================

CORTES-MC interpolates inter-prediction blocks for HEVC, H.264, VP9 and AV1.
It takes one command per prediction block, reads the reference windows that the reference cache streams in, filters each window horizontally and then vertically through a transpose buffer, applies the bi-prediction weights and offsets, and streams the predictions to reconstruction.
Samples are 8 or 10 bits, and the outputs are bit-exact to the formulas below.

The block is one flat hard macro in ASAP7, closed at 1.1 GHz at the slow corner, with seven SRAM macros and about 52,400 placed standard cells at three filter lanes (section Size).
The SoC places one copy in each of its two decoder cores.
We keep it flat because one sign-off run covers it and a partition boundary would cut the scheduler's broadcast, which is the path that sets the clock.

The ports, the command word, both streams and the register ring are specified in *CORTES-MC interface*.
This document gives the arithmetic, the microarchitecture, the clocking and the floorplan.

Data flow
---------

::

   cmd_* --> command intake --> scheduler ==== registered broadcast ====+
                                                                         |
   ref_* --> window SRAMs 0..3 --> H lanes --> transpose bank 0 / 1 --> V lanes --> weighting --> packer --> pred_*
                                                                                  (256x64 SRAM)
   ring_in --> ring node and registers --> ring_out      modes and status cross by handshake

The units, in the order of the data:

* **Command intake** (``cmc_cmd_intake``) decodes the command word, checks its legality and snapshots the mode set.
  It holds a queue of ``CMDQ_DEPTH`` = 2 commands with two read ports, one for the scheduler and one for the window sequencer.
  An entry leaves when both have popped it.
* **Window buffer** (``cmc_window_buffer``) holds four 256x128 SRAMs, an A and a B slot for each list (list 0 in SRAM 0 and 1, list 1 in SRAM 2 and 3).
  One word is one reference beat.
  Its window sequencer walks the pass order of the queued commands and steers each window into the next slot of its list, so one slot fills while the H side reads the other.
  Its framing check (``cmc_window_check``) flags each window whose beat count differs from its geometry, and the core registers count the flags.
* **Scheduler** (``cmc_scheduler``) splits blocks into sub-blocks and passes, and runs the issue loop.
* **H side** (``cmc_hside``) reads a window row by row through the row aligner, which gives each of ``LANES`` eight-tap multiply-add lanes its eight samples.
  The lanes share one coefficient set.
  Staging registers gather four rows of intermediates (double-buffered) and write them as tiles.
* **Transpose buffer** (``cmc_tp_buffer``) holds two 64x256 SRAMs in ping-pong, bank 0 and bank 1.
  A word is a 4x4 tile of 16-bit signed intermediates.
* **V side** (``cmc_vside``) reads tiles down each 4-column strip into a window register and produces ``LANES`` predictions a cycle in row order, with a second fixed six-tap filter per lane for H.264 luma.
* **Weighting** (``cmc_weight``) weights, offsets, rounds and clips.
  One 256x64 SRAM holds the L0 pass of a bi-predicted sub-block until its L1 pass arrives.
* **Output packer** (``cmc_packer``) puts two rows of one strip, four predictions each, into each 128-bit beat.
* **Ring node and registers** (``cmc_ring_node``, ``cmc_ring_regs``) run on ``ring_clk``, and the core registers (``cmc_core_regs``) hold the mode copy and the counters on ``core_clk``.
  Modes cross to the core, and status crosses to the ring, by four-phase handshakes (``cmc_handshake``), each with its sending half in the sending domain.

Sub-blocks and windows
----------------------

The scheduler cuts a block into sub-blocks of at most 16x16 in raster order.
Along each axis the sides are 16, 16 and so on, followed by the remainder (the side modulo 16) when it is not 0.
For example 24x8 gives 16x8 and then 8x8, 18x2 gives 16x2 and then 2x2, and 64x64 gives sixteen 16x16 sub-blocks.

A uni-predicted sub-block has one pass (list 0).
A bi-predicted one has two, L0 and then L1, back to back.
The reference cache sends one window per pass, in pass order (sub-block 0 L0, sub-block 0 L1, sub-block 1 L0 and so on).

The tap count T and the fraction unit depend on the standard and the component:

==========  ===============  ========================
Standard    Luma             Chroma
==========  ===============  ========================
HEVC        8 taps, 1/4      4 taps, 1/8
H.264       6 taps, 1/4      2 taps, 1/8
VP9         8 taps, 1/16     8 taps, 1/16
AV1         8 taps, 1/16     8 taps, 1/16
==========  ===============  ========================

The window of a pass has sh + T - 1 rows of sw + T - 1 samples for a sub-block of sw x sh.
Window column 0 lies T/2 - 1 samples left of the sub-block's integer position and row 0 lies T/2 - 1 rows above it.
The reference cache computes the positions, so the block sees only windows.
A 16x16 luma window of HEVC, VP9 or AV1 is 23 x 23 samples, which takes 23 rows of 3 beats (69 beats) at 10 bits.

Arithmetic
----------

Notation
~~~~~~~~

``>>>`` is an arithmetic (floor) shift of a signed value.
clip(x) = min(max(x, 0), 2^bd - 1) with bd = 8 or 10, and avg(a, b) = (a + b + 1) >> 1.
The H pass makes intermediates I[r][c] for window row r (0 to sh + T - 2) and output column c (0 to sw - 1) from the window samples R[r][c] to R[r][c + T - 1].
The V pass makes the prediction P[y][c] for y from 0 to sh - 1 from I[y][c] to I[y + T - 1][c].
A coefficient vector k[0..7] applies as acc = sum of k[i] x R[r][c + i].
Taps beyond T have k = 0, and their samples are not read.

Coefficients
~~~~~~~~~~~~

HEVC luma, by quarter-sample fraction f:

=  ==  ==  ===  ==  ==  ===  ==  ==
f  k0  k1   k2  k3  k4   k5  k6  k7
=  ==  ==  ===  ==  ==  ===  ==  ==
0   0   0    0  64   0    0   0   0
1  -1   4  -10  58  17   -5   1   0
2  -1   4  -11  40  40  -11   4  -1
3   0   1   -5  17  58  -10   4  -1
=  ==  ==  ===  ==  ==  ===  ==  ==

HEVC chroma, by eighth-sample fraction f, in k[0..3]:

=  ==  ==  ==  ==
f  k0  k1  k2  k3
=  ==  ==  ==  ==
0   0  64   0   0
1  -2  58  10  -2
2  -4  54  16  -2
3  -6  46  28  -4
4  -4  36  36  -4
5  -4  28  46  -6
6  -2  16  54  -4
7  -2  10  58  -2
=  ==  ==  ==  ==

H.264 luma uses the six-tap [1, -5, 20, 20, -5, 1] in k[0..5] whatever the fraction.
H.264 chroma uses [8 - f, f] in k[0..1] for the eighth-sample fraction f.

VP9 and AV1 select a kernel by sixteenth-sample fraction f and the command's filter type (``filt_x`` for the H pass, ``filt_y`` for the V pass).
Bilinear is [0, 0, 0, 128 - 8f, 8f, 0, 0, 0] in both standards.
Regular, smooth and sharp come from each standard's own tables, which agree only at f = 0.

VP9 takes its tables from the VP9 Bitstream and Decoding Process Specification.

VP9 regular:

==  ==  ==  ===  ===  ===  ===  ==  ==
 f  k0  k1   k2   k3   k4   k5  k6  k7
==  ==  ==  ===  ===  ===  ===  ==  ==
 0   0   0    0  128    0    0   0   0
 1   0   1   -5  126    8   -3   1   0
 2  -1   3  -10  122   18   -6   2   0
 3  -1   4  -13  118   27   -9   3  -1
 4  -1   4  -16  112   37  -11   4  -1
 5  -1   5  -18  105   48  -14   4  -1
 6  -1   5  -19   97   58  -16   5  -1
 7  -1   6  -19   88   68  -18   5  -1
 8  -1   6  -19   78   78  -19   6  -1
 9  -1   5  -18   68   88  -19   6  -1
10  -1   5  -16   58   97  -19   5  -1
11  -1   4  -14   48  105  -18   5  -1
12  -1   4  -11   37  112  -16   4  -1
13  -1   3   -9   27  118  -13   4  -1
14   0   2   -6   18  122  -10   3  -1
15   0   1   -3    8  126   -5   1   0
==  ==  ==  ===  ===  ===  ===  ==  ==

VP9 smooth:

==  ==  ==  ==  ===  ==  ==  ==  ==
 f  k0  k1  k2   k3  k4  k5  k6  k7
==  ==  ==  ==  ===  ==  ==  ==  ==
 0   0   0   0  128   0   0   0   0
 1  -3  -1  32   64  38   1  -3   0
 2  -2  -2  29   63  41   2  -3   0
 3  -2  -2  26   63  43   4  -4   0
 4  -2  -3  24   62  46   5  -4   0
 5  -2  -3  21   60  49   7  -4   0
 6  -1  -4  18   59  51   9  -4   0
 7  -1  -4  16   57  53  12  -4  -1
 8  -1  -4  14   55  55  14  -4  -1
 9  -1  -4  12   53  57  16  -4  -1
10   0  -4   9   51  59  18  -4  -1
11   0  -4   7   49  60  21  -3  -2
12   0  -4   5   46  62  24  -3  -2
13   0  -4   4   43  63  26  -2  -2
14   0  -3   2   41  63  29  -2  -2
15   0  -3   1   38  64  32  -1  -3
==  ==  ==  ==  ===  ==  ==  ==  ==

VP9 sharp:

==  ==  ==  ===  ===  ===  ===  ==  ==
 f  k0  k1   k2   k3   k4   k5  k6  k7
==  ==  ==  ===  ===  ===  ===  ==  ==
 0   0   0    0  128    0    0   0   0
 1  -1   3   -7  127    8   -3   1   0
 2  -2   5  -13  125   17   -6   3  -1
 3  -3   7  -17  121   27  -10   5  -2
 4  -4   9  -20  115   37  -13   6  -2
 5  -4  10  -23  108   48  -16   8  -3
 6  -4  10  -24  100   59  -19   9  -3
 7  -4  11  -24   90   70  -21  10  -4
 8  -4  11  -23   80   80  -23  11  -4
 9  -4  10  -21   70   90  -24  11  -4
10  -3   9  -19   59  100  -24  10  -4
11  -3   8  -16   48  108  -23  10  -4
12  -2   6  -13   37  115  -20   9  -4
13  -2   5  -10   27  121  -17   7  -3
14  -1   3   -6   17  125  -13   5  -2
15   0   1   -3    8  127   -7   3  -1
==  ==  ==  ===  ===  ===  ===  ==  ==

AV1 regular:

==  ==  ==  ===  ===  ===  ===  ==  ==
 f  k0  k1   k2   k3   k4   k5  k6  k7
==  ==  ==  ===  ===  ===  ===  ==  ==
 0   0   0    0  128    0    0   0   0
 1   0   2   -6  126    8   -2   0   0
 2   0   2  -10  122   18   -4   0   0
 3   0   2  -12  116   28   -8   2   0
 4   0   2  -14  110   38  -10   2   0
 5   0   2  -14  102   48  -12   2   0
 6   0   2  -16   94   58  -12   2   0
 7   0   2  -14   84   66  -12   2   0
 8   0   2  -14   76   76  -14   2   0
 9   0   2  -12   66   84  -14   2   0
10   0   2  -12   58   94  -16   2   0
11   0   2  -12   48  102  -14   2   0
12   0   2  -10   38  110  -14   2   0
13   0   2   -8   28  116  -12   2   0
14   0   0   -4   18  122  -10   2   0
15   0   0   -2    8  126   -6   2   0
==  ==  ==  ===  ===  ===  ===  ==  ==

AV1 sharp:

==  ==  ==  ===  ===  ===  ===  ==  ==
 f  k0  k1   k2   k3   k4   k5  k6  k7
==  ==  ==  ===  ===  ===  ===  ==  ==
 0   0   0    0  128    0    0   0   0
 1  -2   2   -6  126    8   -2   2   0
 2  -2   6  -12  124   16   -6   4  -2
 3  -2   8  -18  120   26  -10   6  -2
 4  -4  10  -22  116   38  -14   6  -2
 5  -4  10  -22  108   48  -18   8  -2
 6  -4  10  -24  100   60  -20   8  -2
 7  -4  10  -24   90   70  -22  10  -2
 8  -4  12  -24   80   80  -24  12  -4
 9  -2  10  -22   70   90  -24  10  -4
10  -2   8  -20   60  100  -24  10  -4
11  -2   8  -18   48  108  -22  10  -4
12  -2   6  -14   38  116  -22  10  -4
13  -2   6  -10   26  120  -18   8  -2
14  -2   4   -6   16  124  -12   6  -2
15   0   2   -2    8  126   -6   2  -2
==  ==  ==  ===  ===  ===  ===  ==  ==

AV1 smooth:

==  ==  ==  ==  ===  ==  ==  ==  ==
 f  k0  k1  k2   k3  k4  k5  k6  k7
==  ==  ==  ==  ===  ==  ==  ==  ==
 0   0   0   0  128   0   0   0   0
 1   0   2  28   62  34   2   0   0
 2   0   0  26   62  36   4   0   0
 3   0   0  22   62  40   4   0   0
 4   0   0  20   60  42   6   0   0
 5   0   0  18   58  44   8   0   0
 6   0   0  16   56  46  10   0   0
 7   0  -2  16   54  48  12   0   0
 8   0  -2  14   52  52  14  -2   0
 9   0   0  12   48  54  16  -2   0
10   0   0  10   46  56  16   0   0
11   0   0   8   44  58  18   0   0
12   0   0   6   42  60  20   0   0
13   0   0   4   40  62  22   0   0
14   0   0   4   36  62  26   0   0
15   0   0   2   34  62  28   2   0
==  ==  ==  ==  ===  ==  ==  ==  ==

AV1 replaces its regular and sharp by the four-tap regular table, and its smooth by the four-tap smooth table, in the H pass when the block width is 4 or less and in the V pass when the block height is 4 or less.
The width and height are those of the command, not of the sub-block.
Bilinear stays bilinear, and VP9 never uses the four-tap tables.

AV1 four-tap regular:

==  ==  ==  ===  ===  ===  ===  ==  ==
 f  k0  k1   k2   k3   k4   k5  k6  k7
==  ==  ==  ===  ===  ===  ===  ==  ==
 0   0   0    0  128    0    0   0   0
 1   0   0   -4  126    8   -2   0   0
 2   0   0   -8  122   18   -4   0   0
 3   0   0  -10  116   28   -6   0   0
 4   0   0  -12  110   38   -8   0   0
 5   0   0  -12  102   48  -10   0   0
 6   0   0  -14   94   58  -10   0   0
 7   0   0  -12   84   66  -10   0   0
 8   0   0  -12   76   76  -12   0   0
 9   0   0  -10   66   84  -12   0   0
10   0   0  -10   58   94  -14   0   0
11   0   0  -10   48  102  -12   0   0
12   0   0   -8   38  110  -12   0   0
13   0   0   -6   28  116  -10   0   0
14   0   0   -4   18  122   -8   0   0
15   0   0   -2    8  126   -4   0   0
==  ==  ==  ===  ===  ===  ===  ==  ==

AV1 four-tap smooth:

==  ==  ==  ==  ===  ==  ==  ==  ==
 f  k0  k1  k2   k3  k4  k5  k6  k7
==  ==  ==  ==  ===  ==  ==  ==  ==
 0   0   0   0  128   0   0   0   0
 1   0   0  30   62  34   2   0   0
 2   0   0  26   62  36   4   0   0
 3   0   0  22   62  40   4   0   0
 4   0   0  20   60  42   6   0   0
 5   0   0  18   58  44   8   0   0
 6   0   0  16   56  46  10   0   0
 7   0   0  14   54  48  12   0   0
 8   0   0  12   52  52  12   0   0
 9   0   0  12   48  54  14   0   0
10   0   0  10   46  56  16   0   0
11   0   0   8   44  58  18   0   0
12   0   0   6   42  60  20   0   0
13   0   0   4   40  62  22   0   0
14   0   0   4   36  62  26   0   0
15   0   0   2   34  62  30   0   0
==  ==  ==  ==  ===  ==  ==  ==  ==

Horizontal pass
~~~~~~~~~~~~~~~

I[r][c] is 16-bit signed.

=============  ==============================================================================
Standard       I[r][c]
=============  ==============================================================================
HEVC           ``acc >>> (bd - 8)``
H.264 chroma   ``acc`` (coefficients 8 - f and f)
H.264 luma     plane 0: ``b1 - 16384`` with b1 the six-tap acc.
               Plane 1: the integer sample ``R[r][c + 2 + (frac_x == 3)]``
VP9            ``clip((acc + 64) >>> 7)``
AV1            ``(acc + 4) >>> 3``
=============  ==============================================================================

Vertical pass
~~~~~~~~~~~~~

=============  ==============================================================================
Standard       P[y][c]
=============  ==============================================================================
HEVC           ``acc >>> 6`` (14-bit precision, not clipped)
H.264 chroma   ``(acc + 32) >>> 6``
VP9            ``clip((acc + 64) >>> 7)``
AV1 uni        ``clip((acc + 1024) >>> 11)``
AV1 bi         ``(acc + 64) >>> 7`` (not clipped)
H.264 luma     from the two planes, below
=============  ==============================================================================

H.264 luma
~~~~~~~~~~

H.264 quarter positions average a half-sample with an integer sample or with another half-sample, and some of those half-samples are vertical filters of the integer samples.
The H pass therefore writes two planes.
Plane 0 holds the unrounded horizontal half-sample b1 less 16,384, and plane 1 holds the integer sample, taken one column to the right when frac_x = 3.
Each V lane has a second, fixed six-tap filter (h6 = [1, -5, 20, 20, -5, 1]) for plane 1, so these positions cost no lane cycles.

With B[r] = plane 0 + 16,384 and G[r] = plane 1 at column c:

* j = clip((sum over i = 0..5 of h6[i] x B[y + i] + 512) >>> 10)
* b = clip((B[y + 2] + 16) >>> 5) and s = clip((B[y + 3] + 16) >>> 5)
* h = clip((sum over i = 0..5 of h6[i] x G[y + i] + 16) >>> 5)
* g = G[y + 2] and m = G[y + 3]

P is selected by (frac_x, frac_y):

=========  =============  =============  =============  =============
           frac_y 0       frac_y 1       frac_y 2       frac_y 3
=========  =============  =============  =============  =============
frac_x 0   g              avg(g, h)      h              avg(m, h)
frac_x 1   avg(g, b)      avg(b, h)      avg(h, j)      avg(s, h)
frac_x 2   b              avg(b, j)      j              avg(j, s)
frac_x 3   avg(g, b)      avg(b, h)      avg(j, h)      avg(s, h)
=========  =============  =============  =============  =============

For frac_x = 3, plane 1 was taken one column to the right, so g and h here are the standard's integer sample to the right and its vertical half-sample m.

The bias keeps plane 0 inside 16 bits.
At 10 bits b1 reaches (20 + 20 + 1 + 1) x 1023 = 42,966 and falls to -(5 + 5) x 1023 = -10,230.
The maximum exceeds 32,767, but the span of 53,196 is below 65,536, so b1 - 16,384 (from -26,614 to 26,582) fits a signed 16-bit word.

Weighting
~~~~~~~~~

o' = o << (bd - 8) for both offsets.
P0 comes from the L0 pass and P1 from the L1 pass.
For HEVC, L = denom + 14 - bd.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - Standard
     - Uni, default
     - Uni, weighted
     - Bi, default
     - Bi, weighted
   * - HEVC
     - ``clip((P0 + 2^(13-bd)) >>> (14-bd))``
     - ``clip(((P0*w0 + 2^(L-1)) >>> L) + o0')``
     - ``clip((P0 + P1 + 2^(14-bd)) >>> (15-bd))``
     - ``clip((P0*w0 + P1*w1 + ((o0' + o1' + 1) << L)) >>> (L + 1))``
   * - H.264
     - ``P0``
     - denom >= 1: ``clip(((P0*w0 + 2^(denom-1)) >>> denom) + o0')``.
       denom 0: ``clip(P0*w0 + o0')``
     - ``avg(P0, P1)``
     - ``clip(((P0*w0 + P1*w1 + 2^denom) >>> (denom + 1)) + ((o0' + o1' + 1) >>> 1))``
   * - VP9
     - ``P0``
     - ``P0``
     - ``avg(P0, P1)``
     - ``avg(P0, P1)``
   * - AV1
     - ``P0``
     - ``P0``
     - ``clip((((P0 + P1) >>> 1) + 8) >>> 4)``
     - ``clip((((P0*w0 + P1*w1) >>> 4) + 8) >>> 4)``, w unsigned

For AV1 the weighted flag selects the distance-weighted compound, and it is ignored for uni-prediction.
VP9 ignores it.

HEVC and H.264 weights are signed 9-bit values (-256 to 255), and AV1 weights are unsigned 9-bit values (0 to 511).
The weighting therefore multiplies by 10-bit signed weights, extended by standard when the pass constants are prepared.
The products (16-bit stored P0, 17-bit P1) fit 26 bits and the sum with the rounding term fits 28 bits.
The largest case is AV1 at 10 bits with both weights at 511, where 511 x (36,956 + 36,956) + 128 = 37,769,160 (P0 and P1 at their maxima in section Storage of the first list) is below 2^27.

Storage of the first list
~~~~~~~~~~~~~~~~~~~~~~~~~

The weighting SRAM keeps P0 of a bi-predicted sub-block as 16 bits.
H.264 and VP9 store P0 as it is, since it is already a clipped sample.
HEVC and AV1 store P0 - 8,192 and the weighting adder adds 8,192 back, because their two-pass values exceed 32,767.
The extremes come from the fraction with the largest tap sums on both axes, with each input at its maximum under a positive tap and at its minimum under a negative one:

* HEVC at 10 bits, fraction 2 on both axes ([-1, 4, -11, 40, 40, -11, 4, -1], positive taps 88, negative taps -24).
  I ranges from (-24 x 1023) >>> 2 = -6,138 to (88 x 1023) >>> 2 = 22,506.
  P0 ranges from (-24 x 22,506 - 88 x 6,138) >>> 6 = -16,880 to (88 x 22,506 + 24 x 6,138) >>> 6 = 33,247.
  At 8 bits the same pattern gives 33,150.
* AV1 at 10 bits, sharp fraction 8 on both axes ([-4, 12, -24, 80, 80, -24, 12, -4], positive taps 184, negative taps -56).
  I ranges from (-56 x 1023 + 4) >>> 3 = -7,161 to (184 x 1023 + 4) >>> 3 = 23,529.
  P0 ranges from (-56 x 23,529 - 184 x 7,161 + 64) >>> 7 = -20,588 to (184 x 23,529 + 56 x 7,161 + 64) >>> 7 = 36,956.

Less 8,192, HEVC lies between -25,072 and 25,055 and AV1 between -28,780 and 28,764, so both fit a signed 16-bit word.

VP9 reaches its largest tap sums with sharp at f = 8 ([-4, 11, -23, 80, 80, -23, 11, -4], positive taps 182, negative taps -54), which lie inside AV1's.
At 10 bits its H accumulator therefore ranges from -55,242 to 186,186 (at 8 bits from -13,770 to 46,410), well inside the 20-bit sum of the H lane.
The H pass clips, so the V pass sees samples of at most 1,023 and its accumulator has the same range, and it clips again.
VP9's I and P0 are therefore samples, which fit their 16-bit containers as they are.

Window framing check
--------------------

The reference cache frames windows by ``ref_tlast`` alone, so a window with a beat too many or too few would shift every later row of its pass without a trace.
The framing check in the window buffer compares each window's beat count with its geometry and counts the mismatches in WINDOW_ERROR_COUNT (*CORTES-MC interface*, section Registers).
It only observes the stream: ``ref_tready``, the write address, the slots and the fill toggles work as before, so the check adds no cycle to any pass and a malformed window is stored and filtered as it was.

The check loads a command when the window sequencer pops it from its read port of the command queue, which happens only while the sequencer is idle, so never before the previous block's last ``ref_tlast``.
It latches the block's geometry: the width of the last sub-block column and the height of the last sub-block row (the side modulo 16, or 16), the numbers of sub-block columns and rows less one, T - 1 from the standard and the component, the bit depth and ``bi``.
A column and a row counter follow the sub-block of the next window.
They step on the edge that takes a sub-block's last window's ``ref_tlast``, which is its L0 window when uni-predicted and its L1 window when bi-predicted.
The check then runs in three register stages:

1. The expected index of the last beat, (sh + T - 1) x ceil((sw + T - 1)/S) - 1, at most 68, is computed from the geometry and position registers and registered in every cycle.
2. At ``ref_tlast`` the window's write address, which is the index of the beat and stops at 255, is compared with the expected index, and the mismatch is registered.
3. The core registers add the mismatch to WINDOW_ERROR_COUNT.

The expected index is ready two cycles after a pop or a position step.
The earliest ``ref_tlast`` that it serves comes later than that, because ``ref_tready`` rises only in the second cycle after a pop, falls for a cycle after every ``ref_tlast``, and the shortest legal window (H.264 chroma 2x2) has three beats.
Since the write address stops at 255 and a legal window has at most 69 beats, a window of any length other than its geometry's gives a mismatch, however long it is.

The count joins the status word in the core registers, which grows from 49 to 65 bits, and the ring side keeps a copy in the same status copy as the other counters, so it follows the same reset and latency rules.
The ring reads it at address 0x06, which was an unknown address that read 0.

The check holds 30 flops (geometry 18 with the latched ``bd10``, position 4, expected index 7, mismatch 1), the count 16, the status word 16 more and the ring copy 16, 78 scan flops in all.
In the ECO of release 1.2 they take 307 logic cells besides, of which 200 cells with the flops are the check's, and each bit of the ring node's answer word takes the read of 0x06 through one or two gates (record *Functional ECO, release 1.2*).

Issue loop
----------

The issue decision is the one path that must close in one cycle.
A second cycle would put a bubble on each pass switch, which small blocks cannot absorb.
Each cycle the scheduler does four things:

1. Takes the next pass's tile need, which the splitter computed one cycle earlier.
2. Checks that the pass's window slot is full, that a V credit (a free slot of the V descriptor queue) is free, and that the tiles fit the write bank, or the other bank when the write side moves in this cycle.
3. Moves the write bank if the bank rule below says so, then issues or holds, subtracts the tiles and the credit, and adds the tiles and credits returned in this cycle.
4. Advances the splitter.

Only registers leave the loop.
The decision goes out as one registered broadcast word (``bcast_t``), which carries a close event, the issue flag and the pass descriptor with its bank, epoch, tile base and tile count.
The word is registered at the scheduler and passes through one more ``cmc_pipe`` stage per 150 um or so of wire to each consumer (the window read controls and H descriptor queue, the transpose write controls and the V descriptor queue).
Inputs to the loop also arrive registered: the window fill toggles ``win_fill_tog[3:0]`` (one per list and slot, toggled each time a window completes), ``vq_credit_ret`` and the tile returns ``tile_ret_*``.
A tile or credit counts as free only once its return reaches the scheduler, so the counts are conservative.

The loop's registers sit in one region of about 20 um at the middle of the block, between the H lanes and the transpose buffer.
The H descriptor queue (``HQ_DEPTH`` = 4) lets the scheduler issue ahead of the H side, so the broadcast latency adds no cycles between passes.
The row aligner prefetches the first row of the next window for the same reason.

H side
------

Rows and groups
~~~~~~~~~~~~~~~

The H side takes the passes from its descriptor queue in broadcast order.
For each pass it reads the window rows top to bottom, each row as its beats per row consecutive window SRAM reads, so every beat is read exactly once.
The outputs of a pass are the positions (r, c) for window row r and column c from 0 to sw - 1, numbered p = r x sw + c.
The lanes take them in groups, lane j of a group taking its j-th position.

At L = 4 a group is four columns of one row, starting at a multiple of 4.
A row takes ceil(sw/4) groups, and the lanes for columns at or beyond sw compute values that the V side carries and the packer replaces by 0.

At L = 3 the groups are packed across row ends: group k of a pass takes positions 3k, 3k + 1 and 3k + 2.
A group can therefore hold the last one or two positions of row r and the first two or one of row r + 1, and we call it a straddling group.
It never spans three rows, because sw is at least 2.
Groups are not packed across passes.
The last group of a pass may hold only one or two positions, its other lanes idle, and the next pass starts again at lane 0.
A pass takes ceil((sh + T - 1) x sw / 3) groups, 123 for a 16x16 luma pass with 8 taps.

The group sequencer works in row jobs.
Job r holds the groups whose last position lies in row r, and the job of the last row of a pass also takes the final partial group.
With a_r = (r x sw) mod 3 positions of row r - 1 still waiting when row r begins, job r has floor((a_r + sw) / 3) groups (ceil for the last row of the pass), and its first group straddles when a_r is not 0.
For sw = 16 the jobs run 5, 5 and 6 groups, and for sw = 2 every third job is empty.

Row aligner
~~~~~~~~~~~

The row aligner holds two window rows in two entries that alternate row by row.
Each beat is written into its row's entry as it returns from the window SRAM, and job r starts in the cycle after the last beat of row r lands.
Row r starts its reads only when the lanes will have finished job r - 1 by the time its last beat lands, so a row takes max(groups of its job, beats per row) cycles and its job never waits for the lanes.
Row r + 1 then overwrites the entry of row r - 1 no earlier than the first group of job r, and that group is the last one that reads row r - 1.
A straddling group therefore finds both of its rows in the aligner, the older one in the other entry.

The aligner gives every lane its own eight samples, from a register in front of the lanes.
Lane j of a group starting at column c of row r takes samples c + j to c + j + 7 of row r.
In a straddling group with a = a_r positions from row r - 1, lanes 0 to a - 1 take samples from column sw - a + j of the other entry, and lanes a to 2 take them from column j - a of row r.
The selection lies before the register, so no mux stands between the register and the lane products.
At L = 3 the entries do the column selection themselves.
Row r is written a_r positions to the right, and its entry moves three positions to the left after each group of job r.
Every lane then reads positions j to j + 7, from the older entry for lanes below a_r in the first group of a job and from the newer entry otherwise, and the older entry has stopped exactly at column sw - a_r.
An entry holds 25 positions, since column 22 of a 23-sample row lands at position 24.
At L = 4 the groups start at multiples of 4, and the register holds one shared view of 11 samples as before.

The H.264 second plane takes its integer sample from each lane's own view (sample 2, or 3 when frac_x = 3), so a straddling lane takes it from its own row.
Plane 1 travels with plane 0 through the staging below.

A side of 6 is exactly two groups, so no group straddles.
A side of 2 makes every group straddle, and one job in three is empty.
Its rows are read-bound, since each takes at least one beat while its two positions take two thirds of a group.

Stripe staging
~~~~~~~~~~~~~~

Position (r, c) of a pass lands in stripe floor(r / 4), in row r mod 4 of that stripe and column c.
The stripes of a pass alternate between the two staging buffers.
At L = 4 a group fills columns 4t to 4t + 3 of one stripe row, which is row r mod 4 of tile column t.

At L = 3 the three positions of a group may fall into two stripe rows, and a group that straddles rows 4m + 3 and 4m + 4 falls into both buffers.
The lane values therefore pass through a chunk assembler in front of the staging.
A chunk is one row of one tile (columns 4t to 4t + 3 of one stripe row) in both planes, four 16-bit values of plane 0 and, for H.264 luma, four 10-bit values of plane 1.
The assembler writes it into the staging when its last column (4t + 3, or sw - 1 in the last tile column) has arrived.
Columns at or beyond sw in a chunk are written as 0.
The staging thus takes at most one tile row a cycle at either lane count, and the lanes feed no staging flop directly.

A group touches at most two chunks, and it ends two chunks only when one of them is the two-column last chunk of a side of 2, 6, 10 or 14.
The assembler then writes one of them and keeps the other in a holding register, and a held chunk is always written before a new one.
One holding register is enough, because a cycle in which no chunk ends follows every group that ends two chunks.
Inside a pass, with sides of 6, 10 and 14 the group after such a group begins a row and ends no chunk, and with a side of 2 the job after it is empty or ends the pass.
At a pass switch the first row of the next pass starts only when the lanes will be free for it, counted with its own beats per row, so its first group comes one cycle after the last group of the previous pass at the earliest.
That group holds columns 0 to 2 and ends no chunk when the side is 4 or more.
With a side of 2 the first job of the pass is empty, and its first group comes at least two cycles after the last group of the previous pass.

Tile column t of a stripe is written once chunk t of the stripe's last row is in, plane 0 tiles first and then plane 1, one tile a cycle.
At L = 3 the last chunk of a stripe may arrive with the first group of the next row's job, while the same group starts the next stripe in the other buffer.
A staging buffer is refilled only after its last tile write.
The first row of a stripe therefore starts only when the buffer it reuses will have written its last tile before the row's first chunk arrives, and at L = 3 that last tile is counted from the straddling group that brings the buffer's last chunk.
The tile word format and the tile addresses do not depend on L.

Transpose buffer
----------------

Tiles and lines
~~~~~~~~~~~~~~~

A tile is a 4x4 block of intermediates, and one SRAM word of 256 bits holds one tile.
Sample (row r, column q) of a tile lies at bits [16(4r + q) + 15 : 16(4r + q)].
A line is one 4-row stripe of a pass, ceil(sw/4) tiles wide, and we count lines in tiles.
A pass takes ceil((sh + T - 1)/4) stripes x ceil(sw/4) tile columns x planes, with two planes for H.264 luma and one otherwise.
At 16x16 that is 24 tiles for HEVC, VP9 and AV1 luma, 48 for H.264 luma, and 20 for HEVC and H.264 chroma, so any pass fits one bank of 64 tiles.
Sides of 2, 6, 10 and 14 leave the last tile column half used.

The tiles of a pass lie at tile_base + (stripe x planes + plane) x ceil(sw/4) + tile column, where tile_base is the number of tiles already charged to the bank in its current session.

Bank rule
~~~~~~~~~

The scheduler charges each pass to one bank when it issues it, so a pass never spans two banks.
One bank is the write bank.
The other bank is drained when all tiles charged to it have returned.
The write side moves to the other bank when that bank is drained and either of these holds:

* the next pass does not fit in the write bank
* the write bank holds at least one pass

The second condition matters at the end of a picture and for small passes.
Without it a lone pass would wait for a later pass that never comes, and many small passes (an H.264 4x4 chroma pass takes 2 tiles, so 32 fit one bank) could use up the four V credits while the bank still had room, with no credit able to return.
With it, the V side always receives the bank it needs.

A move closes the old bank.
The close event rides in the same broadcast word as a pass issued in that cycle and takes effect ahead of it, so that pass goes into the new bank.
A close can also go out alone, in a word without a pass.

Written flag
~~~~~~~~~~~~

The V side must not read a bank before its last tile write.
The H side toggles ``bank_written_tog[b]`` when it processes the close of bank b, after all tile writes of that bank.
The scheduler keeps an epoch bit for each bank, toggled at each close of that bank, and each pass carries the bank and epoch it was charged to.
The V side starts a pass of bank b and epoch e when its registered copy of ``bank_written_tog[b]`` differs from e.
Both bits start at 0, so the passes of the first session (epoch 0) start once the first close has toggled the flag to 1, and those of the second session (epoch 1) once the second close has toggled it back.

Returns
~~~~~~~

When the V side has read the last tile of a pass, it returns the pass's tile count with its bank on ``tile_ret_valid``, ``tile_ret_bank`` and ``tile_ret_count``.
A V credit returns on ``vq_credit_ret`` when the pass's descriptor leaves the V descriptor queue.
Tiles go back to the bank they were charged to.

A bank is written only in its write session and read only after its close has been written, and it becomes the write bank again only after all its tiles have returned through registers.
Neither SRAM therefore sees a read and a write in one cycle, and the buffer asserts this.

V side
------

The V descriptor queue holds ``VQ_DEPTH`` = 4 passes, one per V credit.
For each pass the V side waits for the written flag, then walks the 4-column strips left to right.
For each strip it reads the tiles of that column top to bottom (both planes for H.264 luma) into a window register.
A read returns its tile on ``tpr_data`` exactly 3 cycles after ``tpr_en``.

The outputs of a strip are its positions (y, q) for rows y from 0 to sh - 1 and columns q from 0 to 3, in row order, numbered 4y + q.
A strip of two columns (the last one of a side of 2, 6, 10 or 14) is walked as four columns too.
Lanes for columns at or beyond the sub-block width produce values that the packer replaces by 0.
The lanes take L consecutive positions a cycle, and groups are not packed across strips.

At L = 4 a group is one output row of four predictions, rows top to bottom.

At L = 3 group k of a strip takes positions 3k to 3k + 2, so a 4-column row splits over two cycles.
The first groups are (row 0, columns 0 to 2), (row 0 column 3, row 1 columns 0 and 1), (row 1 columns 2 and 3, row 2 column 0) and (row 2, columns 1 to 3), and the pattern repeats every three rows.
A strip takes ceil(4 sh / 3) groups, 22 for 16 rows, and its last group may hold one or two positions.
Each column of the window keeps its own eight rows of plane 0 (six of plane 1) and moves up one row after each use, so the columns of a strip are never more than one row apart.
Lane j of group k uses column (3k + j) mod 4.
The four column places of the window rotate by one place with each group, so that lane j always reads place j and place 3 rests, and no mux stands before the lane products.
A column takes its next rows from the tiles read ahead for the strip, as at four lanes.

The V side leaves three idle cycles between the L0 and L1 passes of a bi-predicted sub-block, for the weighting SRAM below.
It stalls when the output packer has no credit left.

Weighting SRAM
--------------

The L0 pass of a bi-predicted sub-block writes its P0 values into the 256x64 SRAM, one word per V output cycle and in V output order, the value of lane j in the 16-bit field j.
At L = 4 a word holds four values, and a 16x16 sub-block takes 64 words.
At L = 3 a word holds the three values of one group, field 3 is unused, and a 16x16 sub-block takes 88 words (22 groups in each of 4 strips).
The L1 pass reads the words back in the same order, so each L1 group meets the P0 values of its own positions lane by lane, and the weighting combines P0 with P1 by the formulas above.
Uni-predicted passes do not use the SRAM.

Because the SRAM's inputs and outputs are registered, the L1 pass requests its reads ahead of its outputs while the L0 writes trail the V outputs.
Without a gap, the first L1 reads would meet the last L0 writes (at L = 4 for a 16x16 pass, reads from cycle s + 62 of the L0 start s against writes from s + 62 to s + 64).
Three idle cycles between the passes separate them at either lane count.
The port is busy for 64 + 3 + 64 = 131 cycles per 16x16 bi-predicted sub-block at L = 4, and for 88 + 3 + 88 = 179 at L = 3.
The wrapper asserts that a read and a write are not requested together.

Output packer
-------------

The packer pairs two V output rows of one strip into one beat (lanes 0 to 3 from the even row, lanes 4 to 7 from the odd row) and zeroes lanes beyond the sub-block width.
Strip position 4y + q goes to lane 4 (y mod 2) + q of beat floor(y / 2) of the strip.
At L = 4 each V cycle fills one half of a beat.
At L = 3 a group can complete one beat and begin the next, so the packer gathers a beat over up to three cycles in an assembly register and moves it into its FIFO when lane 7 is written.
A strip always ends on a whole beat, because sh is even.
The V side starts a group only when it holds an output credit for every beat that the group completes.
This is the order of *CORTES-MC interface*, section Predictions, at either lane count, and it needs no reorder store.
The packer returns a credit to the V side for each beat that leaves, drives ``pred_tlast`` and ``pred_tuser`` from the pass descriptor, and pulses ``block_done`` for ``BLOCK_COUNT`` when a block's last beat leaves.
The flops behind ``pred_tvalid`` run on the ungated clock.

Lanes and throughput
--------------------

``LANES`` (L) is the number of samples per cycle per pass.
It is planned at 4, and 3 to 6 are accepted.
The RTL builds at L = 3 and at L = 4.
The package takes L from the macro ``CMC_LANES``, which is 3 when it is not defined, so the flow and the sign-off runs build 3 lanes, and a build at 4 defines it.
We built and placed both counts and keep the one whose placed cell count is nearer 50,000, provided both throughput figures meet their targets and placed timing is within about 5% of the period.
That is L = 3 (section Size).
Choosing L = 3 reopened the RTL freeze, and the outline was recomputed from the cell area at 3 lanes (section Outline).
At L = 4 all luma widths are multiples of 4, so no lane idles at a row end.
At L = 3 the H side packs positions across row ends (section H side).
The H side spends max(groups of its job, beats per row) cycles on a window row, since the aligner reads each beat once.

A 16x16 bi-predicted luma block with 8 taps needs the following:

===========================  ==============================================  ======  ======
Resource                     Work per block                                  L = 4   L = 3
===========================  ==============================================  ======  ======
H lanes                      2 passes x ceil(23 rows x 16 / L)               184     246
V lanes                      2 passes x 4 strips x ceil(64 / L)              128     176
Weighting SRAM port          writes, 3 idle, reads                           131     179
Reference stream, 10 bits    2 windows x 23 rows x 3 beats                   138     138
Reference stream, 8 bits     2 windows x 23 rows x 2 beats                   92      92
Prediction stream            256 predictions / 8 a beat                      32      32
===========================  ==============================================  ======  ======

The target is 190 x 4 / L cycles, 190 at L = 4 and 253.3 at L = 3.
The H lanes bind at both counts and at both bit depths.
At L = 4 they may lose at most 6 cycles per block, and at L = 3 at most 7.3, so at either count a pass switch may cost at most 3 cycles (252 cycles at L = 3).
The scheduler therefore issues a pass in the cycle after the previous one, and the H side starts the first row of the next pass as soon as the lanes will be free for it.
Without packing, L = 3 would need 6 groups a row and 2 x 23 x 6 = 276 cycles.

Other lane counts fail or run close:

* At L = 6 the 10-bit reference stream alone needs 138 beats against 190 x 4 / 6 = 127.
* At L = 5 the H lanes need ceil(736 / 5) = 148 cycles against 152, which leaves 2 per switch.

Small blocks bind on the reference stream, on window reads and, at L = 3, on the H lanes.
At 10 bits a 4x8 window is 15 rows of 11 samples and an 8x4 window 11 rows of 15, both 2 beats a row:

===================  ==========================================  ==========================================
Resource             4x8 bi                                      8x4 bi
===================  ==========================================  ==========================================
Reference stream     2 x 15 rows x 2 beats = 60                  2 x 11 rows x 2 beats = 44
H side, L = 4        2 x 15 rows x 2 reads = 60                  2 x 11 rows x 2 reads = 44
H side, L = 3        2 x 15 rows x 2 reads = 60                  2 x ceil(88 / 3) groups = 60
V lanes, L = 4       2 x 32 / 4 = 16                             16
V lanes, L = 3       2 x ceil(32 / 3) = 22                       2 x 2 strips x ceil(16 / 3) = 24
Weighting SRAM port  8 + 3 + 8 = 19, at L = 3 11 + 3 + 11 = 25   19, at L = 3 12 + 3 + 12 = 27
===================  ==========================================  ==========================================

Each block must take at most 72 cycles.
The 4x8 block binds with 60 cycles and two pass switches, and at L = 3 the 8x4 block binds at 60 cycles on its lanes as well.
Window intake must therefore overlap filtering completely, and a pass switch may cost at most (72 - 60) / 2 = 6 cycles.

Throughput figures
~~~~~~~~~~~~~~~~~~

The workload run of the testbench measures both throughput figures in each of eight luma cases, HEVC, H.264, VP9 and AV1 at 8 and at 10 bits, and prints three figures:

* ``FIGURE lanes L``, the value of ``LANES``.
* ``FIGURE large_block_cycles X``, the worst case of 16x16 bi-predicted luma blocks, back to back, with the reference stream always valid and ``pred_tready`` always 1.
  In each case X = (cycle of ``pred_tlast`` of block k + N - cycle of ``pred_tlast`` of block k) / N over N = 12 blocks after 3 blocks of warm-up.
  The target is 190 x 4 / ``LANES`` in every case.
* ``FIGURE small_block_cycles Y``, the worst case of alternating 4x8 and 8x4 bi-predicted luma blocks under the same conditions, Y per block over N = 24 blocks after 4 blocks of warm-up.
  The target is 72 in every case.

Fractions are not 0 on either axis in either list.
HEVC, VP9 and AV1 draw them at random, and VP9 and AV1 step through the four filter types, so AV1's four-tap kernels run on the 4x8 and 8x4 blocks.
H.264 steps through three classes of quarter positions, a third of the measured blocks each: the diagonal positions e, g, p and r, the positions i and k, which also read plane 1, and f, q and j, which read plane 0 alone.

Each case prints its figure, its floor with the resource that sets it, and the cycles lost per pass switch (``INFO hevc_10bit_large_block_cycles``, ``..._floor``, ``..._switch_cost``).
The floor is the largest of the H side's cycles, the weighting SRAM port's, the reference stream's and the prediction stream's for the block pair, and the H side sets it in every case.
A figure below its floor shows a broken measurement, and a figure above its target is a miss; either fails the run.
Eight more blocks follow the last measured one, so the H side still has work queued when the window closes and both ends of the window see the stream in steady state.

=============================  ================  ================
Workload run, worst case       L = 3             L = 4
=============================  ================  ================
16x16 bi, cycles per block     247.00 (224)      190.00 (168)
target                         253.3             190
4x8 and 8x4 bi, per block      68.83 (50)        55.00 (52)
target                         72                72
=============================  ================  ================

Floors are in parentheses. At L = 3 both worst cases are H.264 at 10 bits. At L = 4 the large one is H.264 at 10 bits and the small one HEVC, VP9 and AV1 at 10 bits.
Every case of both lane counts is listed in *Luma cases* (runs).

H.264 luma loses about 11 cycles at each pass switch, where the other standards lose none on the large blocks.
Its passes take 48 tiles, so a bank holds one pass, and the H side can start a pass only when the V side has returned the pass before the previous one.
The loop through one bank (H pass, close and written flag, V pass, tile return) then sets the rate instead of the H side alone.

Size
~~~~

The plan estimated about 50,000 placed cells and 6,500 um2 of standard cells, with no split by unit.
Measured at the three-lane freeze, synthesis gives 59,134 cells and 8,647 um2 of standard cells, and the routed layout of commit ``190125f`` 66,158 cells and 10,224 um2, after scan, the clock tree, port buffers and hold and timing repair.
At four lanes the same flow gave 61,506 synthesized and 68,383 routed cells.
The split by unit below comes from a synthesis that keeps every module as its own level, so its totals are about 7% above the flat netlist's.

=================================================  =================  =================
Unit                                               Cells, um2, L = 3  Cells, um2, L = 4
=================================================  =================  =================
H side: aligner, lanes, stripe staging             27,203  3,808      26,728  3,735
V side: window registers, lanes                    20,149  2,771      23,276  3,133
Weighting                                          4,763   653        5,965   816
Output packer                                      3,072   464        2,864   418
Window buffer control                              2,671   381        2,666   382
Transpose buffer control                           1,860   273        2,011   282
Scheduler                                          1,289   208        1,255   207
Command intake                                     935     137        938     137
Ring, registers, crossings, pipes, clock gates     1,447   199        1,472   200
Total                                              63,389  8,894      67,175  9,310
=================================================  =================  =================

The lanes are a smaller share than the plan assumed.
Each 8-tap lane costs about 320 cells on the H side and 550 on the V side, while the staging, window registers and SRAM channels are the same at both counts.
Three lanes save one lane on each side but add the two-row aligner and the chunk assembler, so the routed block shrinks by only 3% (68,383 to 66,158 cells).
Release 1.0 missed the requirement's figure of about 50,000 placed cells by 32% at three lanes.

In release 1.0, 8,508 of the synthesized cells were the hold multiplexers of registers with an enable, since the kit has no flip-flop with one.
Release 1.1 gates those registers' clocks instead (section Scan and clock gates), so synthesis gives 47,543 cells and the routed layout of commit ``83218fe`` 52,439, 5% above the estimate.
The record *Power and area recovery* gives the count by kind and unit of both releases.
Release 1.2 adds the window framing check to that layout by an ECO, 385 cells and 14 repair buffers less 20 removed gates, so its layout at commit ``c82aec1`` has 52,818 placed cells.

Timing targets
--------------

Timing closes at SS, 0.63 V, 100 C with 5% OCV, and hold also closes at FF.
Setup uncertainty is 3% of the period and hold uncertainty 8 ps.
LVT is the base flavour, SLVT is used only on critical paths and stays at or below 32% of cells, and RVT may be used for leakage.
The SRAM timing views are typical only, so each SRAM input comes straight from a register, each output is registered next to the macro, and SRAM arcs take a 10% derate.
Figures that rest on these views are estimates.

Speed grade at 1.2 GHz
----------------------

The SoC's faster bin runs ``core_clk`` at 1.2 GHz (833.3 ps).
It is the same block in the same slot, with the same outline, pins, abstract, ring and scan, so the integrator can place either part.
One layout serves both grades and is signed off against the 1.1 GHz limits (configuration ``cortes_mc``) and the 1.2 GHz limits (``cortes_mc_1g2``).

==================================================  ===================  ===================
Item                                                1.1 GHz              1.2 GHz
==================================================  ===================  ===================
core period, setup uncertainty (3%)                 909 ps, 27.3 ps      833.3 ps, 25.0 ps
crossing and reset bound in func                    909 ps               833.3 ps
port budgets of ``ref_*``, ``cmd_*``, ``pred_*``    364, 455, 410 ps     the same
power of each active SRAM in the IR drop            3.0 mW               3.3 mW
core-domain skew, own script                        80 ps                73 ps
power goal on the sustained workload                65.0 mW              71.0 mW
==================================================  ===================  ===================

The die, the ring clock, scan shift, hold uncertainty, the placed-cell goal of 60,000 and the throughput targets in core cycles are the same at both grades.
The neighbours and their wires stay, so the outside share of each port path stays in picoseconds and the block's own share shrinks by the 76 ps the period loses.
A command input keeps 833.3 - 455 - 25 = 353 ps inside the block, a reference input 444 ps and a prediction output 398 ps.
Shift mode is the same at both grades, so its crossing and reset bounds are the faster grade's 833.3 ps.

The functional constraints take the grade from ``CORE_GRADE`` (1.1 or 1.2), which sets the period, the setup uncertainty and the bounds.
The flow builds the layout at 1.2 GHz, so synthesis and every repair work against 833.3 ps, and sign-off reads the same layout at each grade.

Where the 833 ps go
~~~~~~~~~~~~~~~~~~~

Before any change we built the RTL of release 1.2 with the flow as it stands and the 1.2 GHz constraints (attempt 0, *Speed grade* in runs).
Setup at the slow corner, from the flow's own timer except the last row:

==========================================  ========  ==========  ===============================================
Stage                                       WNS (ps)  TNS (ps)    Endpoints below 0 and 25 ps
==========================================  ========  ==========  ===============================================
placement, ideal clocks                     +26.7     0           0 and 0
clock tree, repaired, placement wires       +9.9      0           0 and 82, V lanes, weighting, H lanes
global route, before its repair             -102.8    -128.6      7 and 200
global route, repaired                      +10.5     0           0
routed, extracted, after the ECO stage      +16.5     0           0 and 37, H and V lanes, H side, packer
sign-off at SS, func                        +21.2     0           hold at FF +3.2 ps
==========================================  ========  ==========  ===============================================

The paths fall into these groups:

* Lane arithmetic.
  Of the endpoints within 50 ps after routing, 372 of 409 are product or sum registers of the H and V lanes or weighting registers, and the H side's horizon and staging registers take most of the rest.
  The routed worst path runs from an aligner lane register through the 8-tap multiply-add of an H lane, about 20 cells deep and mostly full adders and majority gates, and has 16.5 ps.
  The V lane's worst starts at a coefficient register, whose value is decoded and fanned out to the partial products of every lane before the adders.
* Port paths and hold buffers.
  The one deep failure before the global route's repair is ``cmd_data[19]``: after the tree stage's hold repair its port buffer is a delay cell (``HB1xp67``), which drives the 100 um wire to the command intake alone (-102.8 ps).
  Repair on the global routes buffers that wire.
  After routing the worst port path, and at sign-off the worst path of the block (+21.2 ps), runs from ``pred_tready`` through the packer's beat count, a four-bit carry chain, and a hold cell into ``u_packer.count[4]``.
  The input's minimum delay of 0 ps asks for that hold cell, which costs 34 ps of the 398 ps the port leaves inside.
* The H side's aligner.
  Six aligner row registers fail by up to 7.1 ps on global-route wires before repair, through a read-select register with a fan-out of 23 behind a rebuffer.
  They have more than 50 ps after routing.
* SRAM access and setup, clock gating checks, crossings and the issue loop have 43 ps or more at every stage.
  The scheduler's worst endpoint has 49.5 ps after routing, so the issue loop keeps its one cycle with room.

Congestion is local.
The global route fills 13% of the tracks, and 3.9% of the die is above what the detailed router can fill.
The tightest areas lie along macro edges: the channel between the second and third window SRAMs, the strip east of the window SRAMs and the channel between the two transpose SRAMs (the map in *Speed grade*).
The detailed route ends with no violation.

Plan
~~~~

The baseline closes setup at both grades with no change to the RTL, the floorplan or the clock tree, so none was made.
The candidates that the paths point to are listed with their cost in cycles, should a later layout need them.
The costs are estimates from the throughput model (section Lanes and throughput), not measured.

==========================================  ==================================================================
Candidate                                   Cycle cost in the eight luma cases
==========================================  ==================================================================
register copies of the V coefficients       none, since the copies load in the same cycle as the originals
a product stage in the H or V lanes         HEVC, VP9 and AV1 16x16: none (the H lanes bind, and a stage only
                                            adds latency). H.264 16x16: about +1 a pass switch, 247 to 249 at
                                            10 bits (bank loop). 4x8 and 8x4: about +1 a pass switch in every
                                            case, 68.83 to about 70.8 at H.264 10 bits, against 72
a shallower adder tree in the lanes         none
a split of the issue decision               none if the issue loop stays one cycle, which it must
``pred_tready`` after the count's adder     none, since the sum and the select take the same cycle
==========================================  ==================================================================

Floorplan, placement, clock and repair stay as in release 1.1.
SLVT is left to the repair, which chooses it on critical paths only, 10.1% of the cells at attempt 0 against the 32% allowed.
Release 2.0's routed layout has 2,732 hold cells, 1,496 of them in front of a scan input.
Of the 37 paths within 25 ps of setup after routing, one passes a hold cell, the ``pred_tready`` path above (19.0 ps in the flow's timer), and that cell serves a functional input, not a chain.
Release 2.0 therefore kept the chains in order by location, and release 2.1 orders them by clock gate (section Scan order) to remove most of the scan-input hold cells.

Clocks, resets and modes
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

============  ==========  ============  ============================================
Clock         func        shift         Reaches
============  ==========  ============  ============================================
``core_clk``  0.909 ns    10 ns         datapath, control and all SRAMs; 0.8333 ns at 1.2 GHz
``ring_clk``  5.0 ns      10 ns         ring node, ring registers, ring side of handshakes
============  ==========  ============  ============================================

The two clocks are asynchronous.
The modes are ``func`` and ``shift`` (scan shift with ``scan_en`` = 1 and ``scan_mode`` = 1, both clocks at 100 MHz).
Crossings use ``cmc_sync`` (two flops per bit) on single bits and handshakes.
Data that crosses is held stable in a register of the sending domain while the handshake runs.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` assert asynchronously and release through ``cmc_reset_sync`` in their own domain, two ``clk`` edges after they rise.
These are the only asynchronous flops, because no scan flop of the kit has an asynchronous reset.
All other flops use the active-high synchronous ``rst``, fanned out through two registered stages.
Each clock gate's enable includes the local reset, so gated flops see it, and the flops behind ``cmd_ready``, ``ref_tready`` and ``pred_tvalid`` run on the ungated clock.

A core reset alone clears the whole core, including its mode copy, its counters and all commands, windows and blocks in flight.
On leaving reset the core requests a mode set from the ring and holds ``cmd_ready`` and ``ref_tready`` low until that set has arrived, so the first command uses the modes that the ring holds.
The core takes as its set only a transfer that the ring started after the core's release (section Mode and status crossings).
The ring keeps running, and its status copy reads as cleared from the ring cycle after it sees the core not ready.

A ring reset alone returns the ring registers to their defaults and loses the frames on the ring.
The core keeps running.
The release passes the two synchronizer flops and the two fan-out stages, so the ring node is held in reset up to the fourth ``ring_clk`` edge after a release clear of any edge and takes its input from the fifth.
A release near an edge can be resolved one edge early or late, so the interface gives each header cycle as lost, either or answered.
The ring's copy of the counters is cleared by the reset, and the first copy after it can be a snapshot that the core took before the reset, because the core's request stays raised through the ring's reset.
Once the ring is out of reset and sees the core out of reset, it sends its default mode set.
Commands accepted before that set arrives keep the modes that the core held.

When both are reset, the release order is free.
The core waits for the ring to leave reset and send its defaults before it accepts a command.
A mode transfer cut by a reset of either side is abandoned, and the whole set is sent again once both sides are out of reset, so the two copies always agree in the end.
A status copy cut by a ring reset can still be delivered after it (*CORTES-MC interface*, section Ring reset).
The behaviour at the ports is given in *CORTES-MC interface*, section Resets.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Each reset must last long enough to pass its own synchronizer and fan-out stages, to give each gated flop one clock edge, and to be seen by the other domain through a two-flop synchronizer, which takes up to three periods of the other clock:

* The core reset needs 2 synchronizer + 2 fan-out + 1 gated edge = 5 core cycles, plus 3 ring periods = 15 ns, in total 21.5 core cycles at 1.1 GHz and 23 at 1.2 GHz.
  We require 24 core cycles (21.8 ns at 1.1 GHz, 20.0 ns at 1.2 GHz).
* The ring reset needs 2 synchronizer + 2 fan-out + 1 gated edge = 5 ring cycles, plus 3 core periods = 2.73 ns = 0.55 ring cycles, in total 5.55 ring cycles.
  We require 8 ring cycles (40 ns).

The core reset must also outlast a mode transfer that the ring starts before it sees the core in reset, so that the core drops that transfer as stale.
Its request has to be high at the core's request synchronizer before that synchronizer takes its first sample after the release.
With ``core_rst_n`` falling at time 0, core period Tc and ring period Tr = 5 ns, the latest such request arrives as follows:

========================================================================  ===========  =========  =========
Step                                                                      Bound        1.1 GHz    1.2 GHz
========================================================================  ===========  =========  =========
Reset synchronizer asserts, two fan-out stages, ``awake`` cleared         3 Tc         2.73 ns    2.50 ns
``awake`` to the ring's synchronizer (crossing bound)                     Tc           0.91 ns    0.83 ns
Ring's awake synchronizer, the last edge that can start a transfer        3 Tr         15.00 ns   15.00 ns
Request flop to the core's request synchronizer (crossing bound)          Tc           0.91 ns    0.83 ns
Request at the core's synchronizer, at the latest                         5 Tc + 3 Tr  19.55 ns   19.17 ns
========================================================================  ===========  =========  =========

The ring's synchronizer can resolve the falling ``awake`` one edge late, so a transfer can still start on the third ring edge after it arrives.
On the core side the release passes two synchronizer edges and two fan-out stages, and the request synchronizer takes its first sample on the fifth core edge after ``core_rst_n`` rises, at least 4 Tc after the rise.
A reset of length L therefore covers the transfer when L + 4 Tc >= 5 Tc + 3 Tr, that is L >= Tc + 3 Tr.
This is 15.91 ns (17.5 core cycles) at 1.1 GHz and 15.83 ns (19.0 core cycles) at 1.2 GHz with a 200 MHz ring clock.
The 24 core cycles leave 5.9 ns at 1.1 GHz and 4.2 ns at 1.2 GHz.
A transfer that the ring starts after it sees the core awake again raises its request at least two ring edges after the core's first sample, so it is always seen low first and delivered.

Mode and status crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

The ring sends the mode set (``standard`` and ``bd10``) by a four-phase handshake after each MODE write, after the ring leaves reset and on the core's request after a core reset.
A write during a running transfer is sent when that transfer completes, so the last value written always reaches the core.
After a core reset the core takes only a request that its synchronizer has seen low since the release.
Its request synchronizer reads 0 for two cycles after the reset, so the core judges the first real sample, one cycle after ``awake`` rises.
A request that is high there was raised before or during the core's reset and is acknowledged without being delivered, so the ring's sender completes it and is free to send the current MODE on the core's request.
The status crossing delivers a request raised before the ring's reset, since dropping it would delay the first copy after a ring reset beyond the times of *CORTES-MC interface*, section Ring reset.
The core applies a mode set only to commands accepted after it arrives, and a command keeps the modes it was accepted with.

Status (busy and the four counters, 65 bits, with WINDOW_ERROR_COUNT in the top 16) crosses the other way by a repeating four-phase handshake, the whole set at once from one core cycle.
One round trip takes four synchronized crossings, each at most 3 cycles of the receiving clock plus one register, which is 8 ring cycles and 8 core cycles (47 ns, under 10 ring cycles).
Adding the delivery of the newest snapshot (4 ring cycles) and the node's read gives about 16 ring cycles.
We specify 24 ring cycles as the bound for the crossings seen at the ports.
Core ready is one flop in the core, cleared by the core's reset and set when the mode set arrives.
It reaches the ring through a single two-flop synchronizer (``u_ring_regs.u_ready_sync``), whose inverse alone gives the STATUS bit core not ready.
The synchronizer resets to 0, so the ring reads the core as not ready until it has taken the core's level after a ring reset.
The ring's copy of busy and the counters is cleared on each ring edge at which the synchronized level is 0, so it reads as cleared from the cycle after the level falls, and a STATUS read never shows a ready, idle core while the core is in reset or waiting for its set.

After a ring reset alone the receiving half restarts from its reset, and the first status copy is taken once the ring's reset has passed its synchronizer and fan-out (4 ring cycles) and the ring sees the core awake again (3 more), with the core's request crossing in 3 ring cycles at most if it has to be raised again, about 10 ring cycles in all.
We specify that the first copy arrives within 24 ring cycles of the rise of ``ring_rst_n``.

Scan and clock gates
--------------------

All flops are scan flops except the asynchronous flops of the two reset synchronizers.
There are nine chains: eight on ``core_clk`` (``scan_in[7:0]``, ``scan_out[7:0]``), balanced in length, and one on ``ring_clk`` (``scan_in[8]``, ``scan_out[8]``).
The RTL ties ``scan_out`` to 0.
The flops are swapped for scan flops after the floorplan and stitched after the first global placement, in the order given below under Scan order.
Each chain's end reaches its ``scan_out`` through an AND with ``scan_mode``, so the scan outputs stay 0 in functional mode, as in the RTL, although the last register of a chain may hold data that no reset clears.
``scan_en`` is also the test enable of the clock gates, and ``scan_mode`` is held at 0 in functional mode.

Clock gates are instantiated in the RTL through ``cmc_icg`` for five groups: the H lanes, the transpose staging, the V lanes, the weighting datapath and the output packer.
Each enable includes the local reset.
SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrapper modules.

Each SRAM wrapper also gates its macro's clock through ``cmc_icg``, enabled by the registered chip enable, so an SRAM sees a clock edge only in a cycle in which it reads or writes.
The SRAM views charge their clock-pin power on every edge, and in the testbench's sustained workload the chip enables are high in 22% of cycles for each transpose bank, 23% for each window SRAM and 58% for the weighting SRAM.
An SRAM's read data therefore holds its last word through idle cycles, where the views leave it undefined, and every reader takes the read data only in the cycle after its read, as before.
The chip-enable registers clear on the third core edge of a reset, so from then on no SRAM sees an edge until the reset ends.
The gate of each SRAM is an ICGx4, which the clock tree stage places at the macro's clock pin (section Clock tree).

Inside the gated groups and elsewhere, synthesis turns each enable that four or more register bits share into a clock gate of the kit (ICGx1), in place of a hold multiplexer for each bit, because the kit has no flip-flop with an enable.
Such an enable holds the synchronous reset of its registers, so they see the reset on one gated edge, as the RTL's gates give it.
The flops behind ``cmd_ready``, ``ref_tready`` and ``pred_tvalid`` are kept out of this gating.
The scan swap connects the test enable of each inferred gate to ``scan_en``.
An inferred gate's enable is timed as a clock-gating check against the gate's clock pin, which arrives earlier than the registers behind it, so the enables from the issue loop and from ``cmd_valid`` and ``ref_tvalid`` lose that lead against the flip-flops' data pins they fed before.
The tree builder buffers each gated net, and the gated branches are balanced with the rest of the tree.
The equivalence check reads synthesis's hints for the gates and takes each as a load enable.

Scan order
~~~~~~~~~~

In shift mode each chain hop is a hold path from one flop's QN to the next flop's SI.
Where the two flops hang on different branches of the tree, the timer's 0.95 and 1.05 derates on the unshared part of the two clock paths give about 16 ps of skew at FF, which is more than the clock-to-QN leaves over the SI hold time and the 10 ps hold margin of the flow.
In release 2.0 the chains ran through the flops in placement order, and 6,244 of the 12,734 hops crossed from one clock gate to another or between gated and ungated flops.
Such hops carried 1,405 of the 1,496 hold cells in front of scan inputs, against 27 on the 6,222 hops that stayed under one gate (``make scan-hold`` on release 2.0's layout).

So the flops behind one clock gate follow each other in their chain.
The gate groups are taken in placement order along four stripes of the core, the lowest run east to west from the scan ports at the east edge and the next back again.
Inside a group the flops follow 6 um sub-stripes in alternate directions.
Ungated flops share no gate and are taken as tiles 25 um wide in their stripe.
The order is cut into eight chains of equal length, within one flop.
A chain that would end on a synchronizer's first stage runs the other way, and if both ends are such stages, the stages at the end go ahead of the gate run before them, which keeps every gate run whole.

Spare cells
-----------

A metal-only change keeps every cell, fill and tie cell where it is and changes only wires and vias.
It cannot add, remove, resize, move or change the threshold of a cell, so everything such a change may use must already be placed.
The layout therefore holds clusters of spare cells of the kinds that small fixes use, in sizes that the kit has.

Kinds
~~~~~

The kit has no multiplexer cell and one full adder size.
A multiplexer is therefore an AO22 with an inverter, and an adder bit a FAx1, or a MAJ with an XOR2.
Buffers and delay cells serve the change's own slew and hold repair.

=============  ==========================================  ==========================================  ======================
Kind           Full cluster                                Strong cluster (lanes, weighting)           Small cluster (channels)
=============  ==========================================  ==========================================  ======================
tie            TIEHIx1, TIELOx1                            TIEHIx1, TIELOx1                            TIEHIx1, TIELOx1
delay          HB1xp67, HB2xp67                            HB1xp67, HB2xp67                            HB1xp67
buffer         BUFx2, BUFx4                                BUFx4, BUFx6f (SLVT)                        BUFx2
inverter       2 INVx2, INVx4                              2 INVx4, INVx6 (SLVT)                       2 INVx2
NAND2, NOR2    2 NAND2x1, 2 NOR2x1                         2 NAND2x2, 2 NOR2x2 (SLVT)                  NAND2x1, NOR2x1
complex        NAND3x1, AOI22x1, OAI22x1, AO22x1           NAND3x2, AOI22x1, OAI22x1, AO22x2 (SLVT)    none
arithmetic     XOR2x1, FAx1                                XOR2x2, FAx1 (SLVT)                         none
flip-flop      SDFHx1 ungated, SDFHx1 gated                SDFHx1 ungated, SDFHx1 gated                one SDFHx1
cells, area    21, 2.64 um2                                21, 3.16 um2                                9, 0.88 um2
=============  ==========================================  ==========================================  ======================

The cells are LVT unless marked.
The open cluster nearest the ring registers also holds an SDFHx1 on ``ring_clk``.
The cells of each cluster and kind are listed in ``flow/spare_mix.txt``, which both the flow and the floorplan check read.

The lanes and the weighting end within about 25 ps of the period at 1.2 GHz, and a spare NAND2 25 um from its cone costs 75 to 80 ps at SS, so a rounding fix there would miss setup at the faster grade with any cell.
Their clusters still hold the larger drives in SLVT, because no later change can resize a spare or swap its threshold, and the integration notes give per unit the slack that such a change works with and the grade at which it would be signed off.

Ties and flip-flops
~~~~~~~~~~~~~~~~~~~

Every spare logic input is tied through the cluster's own TIEHI or TIELO, half to each, because the router wires no signal pin to a supply net and an input netlisted to a rail would be open at LVS.
The outputs float.
A change that uses a spare lifts its inputs off the tie nets.

Spare flip-flops are scan flops with D on the cluster's TIELO and SE on ``scan_en``.
SI and QN are stitched into the chains like every other flop, so chain lengths and the shift simulation count them, and a change that uses one keeps full scan and adds no chain hop.
CLK is connected before the tree is built, so each spare flop is a sink of the tree and sits on a leaf, balanced with the registers around it.
The ungated flop hangs on ``core_clk``, the gated one on the gate of the nearest gated register, and the flop of a small cluster on the clock of the nearest register.
Using one adds no clock wiring and moves no skew.

Sites and reach
~~~~~~~~~~~~~~~

Every standard cell must lie within 25 um of a cluster.
``flow/spare_sites.py`` samples the rows of the floorplan every 2 um along each fourth row and covers every sample within 22 um of a site by a greedy cover, after which two sites are merged wherever one site reaches all that only those two reach.
The 3 um left over covers the spread of a cluster around its site and the distance from a sample to a cell.
The rows give 41 sites.
Seven lie in the congested channels of release 2.0's routing map, between the second and third window SRAMs, east of the window SRAMs and between the transpose SRAMs, or in the thin band of rows above the window SRAMs.
These get small clusters, because the reach needs them there but the channels have little room for cells or wires.

A cluster takes the unit of most registers within 22 um of its site after the first placement.
Sites in the H side, the V side and the weighting get strong clusters, and the rest full ones.
The spares are created after the first global placement, legalized around their sites and then fixed, and the chains are stitched with them.
They are dont_touch through every repair step, found by their names (``spare_*``), and the fill goes around them.
The spare flip-flops are released during the tree stage, because the tree builder cannot connect a dont_touch sink, and during hold repair, which buffers in front of their scan inputs and resizes nothing.

========================  ==================  ================  ==============  =======
Unit of the cluster       Clusters            Logic cells       Flip-flops      Ties
========================  ==================  ================  ==============  =======
H side                    13 strong, 2 small  233               28              30
V side                    9 strong            153               18              18
Weighting                 2 strong            34                4               4
Window buffer             4 full, 5 small     98                13              18
Output packer             2 full              34                4               4
Scheduler                 1 full              17                2               2
Ring and status           2 full              34                5               4
East edge (no unit)       1 full              17                2               2
Total                     41                  620               76              82
========================  ==================  ================  ==============  =======

The 778 spares take 108.8 um2, 1.2% of the placed standard-cell area.
Release 1.2's window check, as a metal-only change, would have needed 78 flip-flops and about 300 logic cells, a large change in one unit, which these spares do not cover.
They cover several small fixes per unit, such as a missed term of an enable, a wrong constant or a saturating bit, in the order of ten gates and two flip-flops at any one place.

Metal-only changes
------------------

A change after tape-out is made with the spares in the metal and via layers alone, on the released final database.
Its plan finds the nets that the change touches by query from the registers it concerns, picks one cluster within reach of them, and writes a change table of spare pins and the nets they join (``eco/metal_change.txt``) with the spares it uses (``eco/spares_used.txt``).
It estimates each new path's setup at SS at both grades from the cluster's distance before the change is routed, since a spare cannot be resized and a path that does not close at 1.2 GHz signs off at 1.1 GHz only.
Each changed net is routed again whole, so the masks that a change costs are those of every layer that the changed nets used before and after it.
Release 2.2 was made this way on release 2.1, and its plan is this section in the specification of commit ``786a6ab`` (record *Release 2.2*).

Floorplan
---------

Outline
~~~~~~~

The 256x128 SRAMs are 84.0 um tall and stand upright, because their pins are on M4 along one side edge and their supply stripes run on M4.
The core is therefore at least ceil(84.0 / 0.27) = 312 rows tall, 84.24 um, which leaves 0.24 um above the macros, less than one row.

Utilization counts cells and macros over the core area, and the starting utilization of 53% binds.
At 312 rows the core width is (cell area + 9,432 um2) / (0.53 x 84.24 um).
With the planning estimate of 6,500 um2 of cells that is about 357 um, a ratio of about 4.2:1, and the ratio reaches 4.5:1 at about 7,500 um2.
If 4.5:1 at 53% gives a core taller than 312 rows, we take that height.
Below about 5,800 um2 of cells the ratio at 312 rows falls under 4.05.
We read "about 4.5:1" as 4.05 to 4.95 and report the measured ratio of the die.

The cell area and the final outline are set at RTL freeze from the measured area, and a change of ``LANES`` makes a new freeze.
At the three-lane freeze the floorplan reads 8,647 um2 of standard cells from the synthesized netlist's cell sizes, so the core needs (8,647 + 9,432) / 0.53 = 34,113 um2.
A 4.5:1 die with 1.08 um margins is then 86.2 um tall, more than 312 rows, so the core takes ceil(86.23 / 0.27) = 320 rows (86.40 um) and ceil(34,113 / 86.40 / 0.054) = 7,312 sites (394.848 um).
The die is 397.008 x 88.560 um, 35,159 um2, with an aspect of 4.483, inside the specification's ceiling of 35,160 um2.
The floorplan script holds these rows and sites as fixed numbers and stops when a netlist no longer fits them at 53%.

The outline stays frozen after release 1.0, because the integrator has placed the block in its slot between the reference cache and reconstruction.
Release 1.1 needs fewer cells (7,807 um2 at the floorplan), so the same core starts at 50.5% and ends lower than 1.0's.
Shrinking the outline would move the pins and the supply straps that the integrator has already connected, and the power and area recovery is not a reason to ask for that.
The floorplan check holds the frozen rows and sites and reports the utilization that results.

The 2:1 derivative takes its own outline from release 3.0's netlist (section Derivative for a 2:1 slot, Outline of the derivative), and the 4.5:1 outline above stays as it is.

Macros
~~~~~~

===================  =====  =====================  ==========  ===========
Macro                Count  Size (um)              Each (um2)  Total (um2)
===================  =====  =====================  ==========  ===========
``fakeram_256x128``  4      16.72 x 84.0           1,404.48    5,617.92
``fakeram7_64x256``  2      33.25 x 46.8           1,556.10    3,112.20
``fakeram_256x64``   1      16.72 x 42.0           702.24      702.24
Total                7                                         9,432.36
===================  =====  =====================  ==========  ===========

The macros have their signal pins on M4 along the west edge in R0, so a macro whose pins face east is placed MY.
The macros obstruct M1 to M4.

West to east
~~~~~~~~~~~~

1. Command intake, under the ``cmd_*`` pins.
2. The four window SRAMs as two back-to-back pairs (SRAM 0 in R0 against SRAM 1 in MY, then SRAM 2 in R0 against SRAM 3 in MY), with the ``ref_*`` pins above them.
   Each pin edge faces a channel of about 8 um that holds that SRAM's address, write-data and read-data registers, their hold buffers, and a VDD and VSS strap pair.
   The middle channel serves SRAM 1 and SRAM 2.
3. The row aligner and the H lanes.
4. The scheduler, at the middle of the die.
5. The transpose buffer.
   Its SRAMs are 46.8 um tall, so two cannot stack in 84.24 um.
   They face one channel from either side, bank 0 in MY flush with the south edge and bank 1 in R0 flush with the north edge, and their pin edges overlap over only 9.36 um of height, so the two pin groups mostly use different tracks.
   The channel holds the tile staging registers and the V window registers, and the space beside each SRAM takes standard cells.
6. The V lanes.
7. The weighting SRAM flush with the south edge, pins facing west (R0), with the weighting logic and the output packer under the ``pred_*`` pins.
8. The ring node, the reset synchronizers and the clock entry at the east edge.

The macros form walls across the block, so only M6 runs east-west over them (M1 to M4 are obstructed and M7 runs north-south).
The broadcast and the transpose read buses compete for tracks beside the transpose buffer, so the broadcast runs on M6 and M7 there.
The typical-only SRAM views put 50 ps of hold on each SRAM input at FF, about 15 ps beyond a scan flop's clock-to-output, so we count one hold buffer for each of the 1,154 SRAM inputs (4 x 138 + 2 x 264 + 74) in the channel widths and the cell estimate.

Pins
~~~~

===========  ======================================================  ====
Edge         Ports                                                   Pins
===========  ======================================================  ====
North        ``ref_*``                                               131
South        ``pred_*``                                              139
West         ``cmd_*``                                               98
East         ``ring_*``, clocks, resets, ``scan_*``                  58
===========  ======================================================  ====

North and south pins are on M5, east and west pins on M4.
The pin placer set the positions for release 1.0, and from release 1.1 on the floorplan places every signal pin exactly there from a table written from release 1.0's layout, since the placer follows the netlist and would move them.
The floorplan check compares each pin with that table.
The block routes signals on M2 to M7, inside the specification's M1 to M7. M1 holds only the cells' own pins, because a router wire on M1 across a pin breaks the kit's rule V0.M1.AUX.3.

Clock tree
----------

``core_clk`` enters at the east edge, and the tree builder grows one balanced tree from the port.
A root buffer stands next to the pin, and buffered levels of BUFx12 and BUFx12f cells spread across the block down to leaf clusters at most 30 um across, with a skew limit of 30 ps.
The nets of the first levels below the root are routed with a non-default rule of double spacing.
The clock gates are sinks of this tree, and their branches are balanced against the ungated ones.
``ring_clk`` enters at the east edge and feeds a small local tree under the ring node.

The targets are core-domain skew within 80 ps at 1.1 GHz and 73 ps at 1.2 GHz, SRAM clock pins included, every port register within 40 ps of the core mean arrival at SS and FF, inside sign-off's bar of 45 ps, and every SRAM clock pin within 10 ps of its target offset below.
The port registers need no taps of their own, because the balanced tree already puts them within a few ps of the core mean arrival.

We also built the structure first planned here: a buffered M6 and M7 trunk from the east pin to a root buffer in the middle of the die, a spine to four quarter taps, and early taps for the port registers and the clock gates.
The tree builder balances each tap's tree alone, so the early trees were evened out with delay buffers.
Routed, it met both targets but had about 70 ps more insertion delay at SS, more skew at SS and less setup slack than the single tree, so the single tree is used.
The run record *Clock structure* compares the two.

SRAM clock taps
~~~~~~~~~~~~~~~

The clock pins of the SRAMs' gates are taken off ``core_clk`` before the tree is built, because the tree builder would otherwise give them a macro tree of their own, clocked far from the registers around them.
Once the tree stands, each SRAM's clock gate is placed at the macro's clock pin and sized to ICGx4.
It is then fed from a tree net through a buffer of its own, and the net and a trim are chosen together by the arrival they give.

The offset of an SRAM is the latency of its clock pin less the mean latency of its write registers, the registers that drive its input pins.
Latencies are taken midway between early and late arrival, as sign-off takes them.
The tree stage tries, for each SRAM, the two tree nets of each level nearest to its gate, with the buffer at the net's pin nearest to the gate:

* the buffer as BUFx12f, BUFx8, BUFx6f, BUFx4f, BUFx4, BUFx3 or BUFx2,
* a delay cell (HB1xp67 to HB4xp67) beside the gate, after a BUFx12f or a BUFx4 buffer.

A net comes in steps of about one tree stage, 31 ps at SS, so the net alone cannot reach a 10 ps window.
The buffer sizes span about 12 ps and each delay cell adds 20 to 60 ps, so together with the net they reach the target in steps of a few ps.
Every trial is timed with placement wires, and the trim nearest the target at SS among those within 5 ps of it at FF is kept.
Each buffer loads the tree and moves the other SRAMs' registers by a few ps, so the choice is made again for every SRAM that the later taps moved more than 2 ps away.
The stage prints, for each SRAM, the tap net, the trim and the predicted offset at SS and FF.

Routing has moved the SRAM clocks later against their registers than the placement estimate shows, by 3 ps at SS and 2 ps at FF on average over three builds and by 5 to 10 ps at SS for the transpose banks.
The tree stage therefore aims 3 ps earlier at SS and 2 ps earlier at FF than the targets.

The tree stage's repair then moves the registers' arrivals and the taps' loads, by up to 5 ps at single SRAMs, and routing has moved single SRAM clocks by up to 24 ps where the tap hangs on a long upper-level tree net (window SRAM 0 in both parts).
So each layout's settings give a window of 5 ps.
After the tree stage's repair, and again on the extracted wires after routing, an SRAM that lies further than that from its target at SS or FF gets its tap buffer sized again among the seven sizes, keeping the size whose larger error of the two corners is least.
After routing, the repair then legalises the buffer and routes its nets again.

The skew script (``make clock-skew`` on the routed layout with extracted parasitics, ``make clock-skew-tree`` on the tree stage's database with placement wires) prints every SRAM's offset and its distance from the target at both corners.
It fails when one SRAM lies more than 10 ps from its target at either corner.
It also counts the SRAM input bits driven by a hold cell, that is an instance that hold repair named ``hold<n>``, or one of the kit's delay cells (``HB*xp67``) that is not an SRAM clock trim.

Target offset
~~~~~~~~~~~~~

The target is -25 ps at SS and -22 ps at FF, so every SRAM is clocked ahead of its write registers.
The offsets of the taps at FF are 0.85 to 0.88 of those at SS, which gives the FF figure.

An early SRAM clock works on the four SRAM checks as follows, one ps for each ps of lead:

* write hold at FF gains, which is where the hold cells on SRAM inputs come from,
* read setup at SS gains,
* write setup at SS loses, and so does the enable check of the SRAM's gate,
* read hold at FF loses.

The SRAM's hold time is 50 ps in its typical view, and with the 8 ps hold uncertainty and the 10 ps margin of hold repair a write path must cover 68 ps at FF.
A register's clock-to-output and a short wire cover much less, so the hold cells on the SRAM inputs shrink with every ps of lead.
We estimated this from two routed layouts of release 3.0 (the tap by level and the tap by arrival).
For each SRAM input bit we took its hold slack at FF less the delay of the hold cells on the path, moved it by the SRAM's offset, and counted the bits under 10 ps:

==================  =====================================
Offset at FF (ps)   SRAM input bits that need a hold cell
==================  =====================================
0                   654 to 659
-10                 311 to 422
-18                 172 to 214
-20                 153 to 187
-25                 108 to 157
-30                 67 to 79
-40                 9 to 21
==================  =====================================

The count falls by 12 to 20 bits for each ps down to -30 ps and by about 5 beyond.
The estimate ignores that one hold cell can serve several bits and that hold repair works on placement wires, so it runs about twice the count of the skew script.
The script's counts on the routed layouts fall with the lead in the same way:

=======================================  ===================  ==============================
Layout                                   Mean offset at FF    SRAM input bits on a hold cell
=======================================  ===================  ==============================
release 2.0                              -4.8 ps              371 of 1,154
release 3.0, tap by level                -13.5 ps             321
release 2.1                              -16.5 ps             271
release 3.0, tap by arrival              -22.2 ps             188
=======================================  ===================  ==============================

The worst slack of each SRAM check on the release 3.0 layout with the taps by arrival, whose SRAMs lie 18 to 26 ps ahead at FF, is well clear of zero at both grades:

=============================  ======  ===========  ===========
Check                          Corner  1.1 GHz      1.2 GHz
=============================  ======  ===========  ===========
write hold, after hold repair  FF      +12.6 ps     +12.6 ps
write setup                    SS      +470.5 ps    +397.1 ps
read hold                      FF      +146.0 ps    +146.0 ps
read setup                     SS      +478.4 ps    +405.0 ps
enable check of the SRAM gate  SS      +502.8 ps    +429.4 ps
=============================  ======  ===========  ===========

The read hold and write setup slacks would allow a lead of over 100 ps, so the limit comes from the skew, which counts the SRAM clock pins.
The skew with an SRAM as the earliest sink is the latest register's latency less the mean of that SRAM's registers, plus the lead.
On the tree stage's estimate the latest register lies 12 to 28 ps after an SRAM's registers' mean in four builds, and about 18 ps on the routed layouts.
An SRAM at the early edge of its window, 35 ps ahead at SS, then gives up to 63 ps against the 73 ps limit of the faster grade.
A target of -30 ps would leave 5 ps, less than the tree-to-route change of a single SRAM, so we take -25 ps.

Moving the SRAMs onto their registers (offset 0) would put hold cells back on a few hundred SRAM input bits, at the SRAM pins along the tightest channels of the floorplan, for no setup gain, because every SRAM path has hundreds of ps.

The SRAM timing views are typical only, so the slacks above are estimates.
Sign-off does not check the SRAM offsets. They are the skew script's check.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 straps north-south, M6 straps east-west across the whole block (over the macros too), and M7 straps north-south that are the block's supply pins.
The macros' M4 supply stripes connect to the M5 straps above them.
Each channel walled by macros on both sides gets a VDD and VSS M5 strap pair of its own, found by query, because the 0.24 um above the macros leaves no other path into it.
The static drop stays within 3% per rail, counting 3 mW for each active SRAM.
The sources of the drop analysis sit on the M7 straps, where the SoC grid's vias land, so the limit applies whole at this one level.

Derivative for a 2:1 slot
-------------------------

The second SoC of the family has one decoder core and a slot of about 2:1 for the block, between its reference cache on the north and reconstruction on the south, with the motion-vector unit on the west and the ring and clocks on the east.
The derivative ``cortes_mc_2x1`` is release 3.0's RTL, bench and synthesized netlist in that slot at 1.1 GHz; it is not offered at 1.2 GHz.
Function, clocks, modes, ports, port budgets, ring, scan ports and every limit other than the outline are those of ``cortes_mc``.
Its layout is its own: outline, macro and pin places, power grid, clock tree, spare sites, scan order and hand-off views.
Like the 4.5:1 part, it is built for the 1.2 GHz grade's constraints and signed off at 1.1 GHz, so that it keeps the 4.5:1 part's setup room at 1.1 GHz for a later metal-only change, where a spare gate 25 um from its cone costs 75 to 80 ps at SS.
A first build for 1.1 GHz signed off at +21.0 ps at SS, too little for such a change in the lanes (record *Derivative for a 2:1 slot*).
Release 3.0's layout stays the released 4.5:1 part at both grades, built from the same checkout.

=============================  ===================================  ===================================
Item                           4.5:1 part (``cortes_mc``,           2:1 derivative (``cortes_mc_2x1``)
                               ``cortes_mc_1g2``)
=============================  ===================================  ===================================
RTL, bench, netlist            release 3.0                          the same files and the same netlist,
                                                                    synthesized for the 1.2 GHz grade
layout built for               1.2 GHz, signed off at 1.1 and 1.2   1.2 GHz, signed off at 1.1
die                            397.008 x 88.560 um, 4.483:1         259.254 x 129.600 um, 2.000:1
pins                           release 1.0's places (``flow/        ordered groups over their consumers,
                               pins.tcl``)                          in release 3.0's order along each edge
settings                       ``flow/layouts/cortes_mc.tcl``       ``flow/layouts/cortes_mc_2x1.tcl``
build folder                   ``build/cortes_mc``                  ``build/cortes_mc_2x1``
=============================  ===================================  ===================================

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's synthesized netlist places 17,364.8 um2 of instances at the floorplan, 7,932.4 um2 of cells and 9,432.4 um2 of macros, which is 50.90% of the 4.5:1 core.
At the starting utilization of 53% the 2:1 core needs 17,364.8 / 0.53 = 32,763.8 um2.
We take 472 rows (127.44 um), which puts the die at 2:1, and ceil(32,763.8 / 127.44 / 0.054) = 4,761 sites (257.094 um).
The core then holds 32,764.1 um2 and starts at 53.00%.
With the 1.08 um margins the die is 259.254 x 129.600 um, 33,599 um2, with an aspect of 2.000.
The specification's limits hold the height at 472 rows and the width within two sites of 4,761, since another thread count can move the synthesized area by a few um2.
The slot and the specification's limits fix this die.
The netlist with VP9's kernels, AV1's unsigned weights and the mode crossing's receiver rule places 17,419.8 um2 of instances at the floorplan stage, 53.17% of the same core.
The derivative's settings hold the rows and sites as fixed numbers, and the floorplan stage stops when a netlist no longer fits them at 53.2%.
The floorplan check holds the rows and sites and reports the starting utilization of the floorplan's cells and macros (53.14%) and the aspect (2.000).

Arrangement
~~~~~~~~~~~

The data still flows west to east: commands in at the west, the issue loop in the middle, the ring and the clock entry at the east.
The core is 127.44 um tall, so a window SRAM (84.0 um) leaves a band of 43.4 um beside it, and the two transpose banks (46.8 um each) stack in one column with 33.8 um between them.
Places are in um from the die's lower-left corner; the core runs from 1.08 to 258.174 in x and from 1.08 to 128.52 in y.
A macro's y is a multiple of 0.048 um, so that its M4 pins meet the M4 tracks, and "flush" means within one track of the core edge.

1. The four window SRAMs as two back-to-back pairs flush with the north edge (y = 44.496, top at 128.496), under the ``ref_*`` pins: SRAM 0 in R0 at x = 9.072, SRAM 1 in MY at 25.792, SRAM 2 in R0 at 50.512 and SRAM 3 in MY at 67.232.
   Each pin edge faces a channel of 8.0 um, as in the 4.5:1 part: west of SRAM 0 (from the core edge), between the pairs (SRAM 1 and SRAM 2), and east of SRAM 3.
   The channel width is the 4.5:1 part's, since each channel serves the same SRAM pins (138 inputs and 128 outputs) with the same registers and hold cells over the same 84 um of height.
2. The command intake and its queue in the band of 43.4 um south of the window SRAMs, beside the ``cmd_*`` pins.
3. The row aligner and the H lanes east of the window SRAMs and in the rest of the band.
4. The scheduler at the middle, with the splitter and every register that the issue decision reads or updates inside the loop's region of 20 x 20 um (x 113.0 to 133.0, y 54.8 to 74.8; below).
5. The transpose column at x = 135.0, bank 1 flush north (y = 81.696) and bank 0 flush south (y = 1.104), both in MY so that both pin edges face east, the V side.
   The tile staging and the V window registers lie between the banks and east of them.
   The column's west edge splits the free core about 11,460 um2 west (H side, scheduler, intake) against 10,760 um2 east (V side, weighting, packer, ring), near the two sides' shares of cell area.
6. The V lanes east of the transpose column.
7. The weighting SRAM flush south (x = 217.458, y = 1.104) with its pins facing west (R0), 24 um from the east core edge as in the 4.5:1 part, with the weighting logic and the output packer west of it under the ``pred_*`` pins.
8. The ring node, the reset synchronizers and the clock entry at the east edge.

Macros take about 141 um of the 257 um width with their channels, so the logic columns are narrower and taller than in the 4.5:1 part.
The arrangement was judged at global placement from the layout picture, the congestion map and the worst paths, the issue loop's among them, before routing (record *Derivative for a 2:1 slot*).

Issue loop region
~~~~~~~~~~~~~~~~~

The loop takes the line need that the splitter registered one cycle earlier and advances the splitter in the issue cycle, so the splitter's registers are loop registers.
The loop's registers are every register of the scheduler: the splitter (``block``, ``row``, ``col``, ``list``), the next pass, the issue state, the command register that the splitter takes from, the first broadcast stage and the returns' registers, 433 in all.
The placement stage puts them into a region of the database from the first placement on, and global and detailed placement keep every one inside the box; the scheduler's logic and the repair buffers are free.
Its farthest targets lie about 130 um east or west and 64 um north or south of it, against about 200 um in the 4.5:1 part, and the broadcast keeps its RTL stages.
The floorplan check holds every loop register inside the box, and ``make loop-paths`` gives the loop's worst paths on the placed and the final layout.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pin script (``flow/pin_groups.tcl``) places each interface as an ordered group from the first floorplan on, rather than leaving the order to the pin placer.
It reads release 3.0's pin table for each pin's edge, layer and size and for the order along the edge, and puts each group's pins at equal steps over the group's span, each on a track of its layer.
The east edge keeps 3.0's places stretched by 127.44 / 86.40, so the ring, clock, reset and scan pins keep both their order and their relative spacing.
The script writes its result into the floorplan stage's folder (``pins.tcl``), and the floorplan check holds the layout's pins to that result, each group on its edge, in release 3.0's order and inside its span.

=====  ===================================  ====  ==================================================
Edge   Ports                                Pins  Span (um along the edge)
=====  ===================================  ====  ==================================================
North  ``ref_*``                            131   4.0 to 88.0, over the window pairs and their write channels
South  ``pred_*``                           139   177.5 to 234.0, over the weighting logic, the packer and the weighting SRAM
West   ``cmd_*``                            98    2.0 to 42.0, beside the command intake in the band south of the window SRAMs
East   ``ring_*``, clocks, resets,          58    release 3.0's places times 127.44 / 86.40 (2.6 to 127.1)
       ``scan_*``
=====  ===================================  ====  ==================================================

Grid, clock, spares and scan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid is the 4.5:1 part's, laid out for the new width and height: M1 and M2 rails, M5 and M6 straps at 5.4 um, and M7 straps at 21.6 um that are the supply pins.
The query for channels walled by macros on both sides finds one, between the window pairs, and gives it its own M5 strap pair at x = 47.28 um.
The channels west of SRAM 0 and east of SRAM 3 are open on one side, and the transpose column has no channel between walls.

``core_clk`` enters at the east edge (y = 35.2 um) and the tree builder grows one tree as in the 4.5:1 part, with the SRAM taps chosen by arrival.
The targets are those of the 4.5:1 part at 1.1 GHz: core skew within 80 ps with the SRAM clock pins, every port register within 40 ps of the core mean at SS and FF, every SRAM clock within 10 ps of its target offset, and hold repaired after routing toward 10 ps.
We keep the target offset of -25 ps at SS and -22 ps at FF (section Target offset): the SRAMs, their channels and their registers are those of the 4.5:1 part, and the derivation rests on their hold and setup checks and on the skew bar, which at 1.1 GHz is 80 ps.
The derivative's taps are sized again after the tree stage's repair and after routing, with the same 5 ps window as the 4.5:1 part's (section SRAM clock taps).

Spares use the same mix and the same cover of the rows within 22 um, found on the derivative's floorplan.
The small cluster goes to the sites in the channel between the window pairs and the channel east of them, over the window SRAMs' height only, since the band south of them is open.
The scan order is the 4.5:1 part's rule (section Scan order) on the derivative's placement: nine balanced chains on the same scan ports, gate groups along four stripes.

One flow for both layouts
~~~~~~~~~~~~~~~~~~~~~~~~~

The stage scripts are shared.
Each layout's settings file in ``flow/layouts`` gives its grades, outline, macro places, pin rule and groups, grid straps, spare channels, scan stripes, SRAM tap targets and issue loop region, and the scripts find macros, channels and registers by query.
``make LAYOUT=cortes_mc_2x1 ...`` runs any stage or check on the derivative in ``build/cortes_mc_2x1``, and both layouts start from the one synthesized netlist in ``build/cortes_mc/synth``.
Release 3.0's settings hold the numbers that its layout was built with, and ``make gds`` for the 4.5:1 part fails unless the final DEF has the digest recorded in ``eco/release_3_0.txt``, because the next metal-only change on 3.0 needs the base layers that are in silicon.
Nothing of the derivative enters the 4.5:1 part's DEF.
