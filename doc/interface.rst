CORTES-MC interface
===================

CORTES-MC takes one command per prediction block on a valid/ready port, reads one reference window per pass on an AXI4-Stream input, and returns the predictions on an AXI4-Stream output in command order.
These three ports run on ``core_clk``.
The mode and status registers sit on a 16-bit daisy-chained register ring on ``ring_clk``, which is asynchronous to ``core_clk``.
The sub-block split, the window geometry and the arithmetic are given in *CORTES-MC specification*.

Ports
-----

====================  ===  =====  ========  ==========================================================
Port                  Dir  Width  Clock     Meaning
====================  ===  =====  ========  ==========================================================
``core_clk``          in   1                core clock, 1.1 GHz (0.909 ns)
``ring_clk``          in   1                ring clock, 200 MHz (5.0 ns), asynchronous to ``core_clk``
``core_rst_n``        in   1      async     core reset, active low
``ring_rst_n``        in   1      async     ring reset, active low
``cmd_valid``         in   1      core      command valid
``cmd_ready``         out  1      core      command ready
``cmd_data``          in   96     core      command word
``ref_tvalid``        in   1      core      reference beat valid
``ref_tready``        out  1      core      reference beat ready
``ref_tdata``         in   128    core      reference beat
``ref_tlast``         in   1      core      last beat of a window
``pred_tvalid``       out  1      core      prediction beat valid
``pred_tready``       in   1      core      prediction beat ready
``pred_tdata``        out  128    core      prediction beat
``pred_tlast``        out  1      core      last beat of a block
``pred_tuser``        out  8      core      tag of the block, on every beat
``ring_in_valid``     in   1      ring      ring input word valid
``ring_in_data``      in   16     ring      ring input word
``ring_out_valid``    out  1      ring      ring output word valid
``ring_out_data``     out  16     ring      ring output word
``scan_en``           in   1                scan shift enable, also the test enable of the clock gates
``scan_mode``         in   1                scan test mode, held at 0 in functional mode
``scan_in``           in   9                chain inputs, core chains [7:0] and ring chain [8]
``scan_out``          out  9                chain outputs in the same order, held at 0 while ``scan_mode`` is 0
====================  ===  =====  ========  ==========================================================

Handshakes
----------

A transfer takes place at a rising edge of ``core_clk`` at which valid and ready are both high.
The command port follows the same rules as the two AXI4-Stream ports:

* Once a valid is high it stays high, with its data, ``tlast`` and ``tuser`` stable, until the transfer.
* A ready may rise and fall at any time.
  The block's ready outputs come from registers and do not wait for a valid.
* The block raises ``pred_tvalid`` without waiting for ``pred_tready`` and never drops it without a transfer.
  The only exception is a core reset.
* The neighbours may drop a valid without a transfer only during a core reset.

The order between the ports is free.
A window may arrive before, with or after its command, and the block may hold ``ref_tready`` low until the command of the next window has been accepted.
The motion-vector unit and the reference cache must therefore each send without waiting for the other port.
With ``pred_tready`` held high and all windows sent, the block accepts all commands and beats.

Commands
--------

Command word
~~~~~~~~~~~~

=======  ==============  ===================================================================================
Bits     Field           Meaning
=======  ==============  ===================================================================================
7:0      ``tag``         returned on ``pred_tuser``
8        ``chroma``      0 luma, 1 chroma
9        ``bi``          1 bi-predicted (L0 and L1), 0 uni-predicted (L0 fields only)
10       ``weighted``    HEVC and H.264: explicit weighted prediction.
                         AV1: distance-weighted compound (bi only).
                         Ignored for VP9 and for AV1 uni
16:11    ``width_m1``    block width minus 1
22:17    ``height_m1``   block height minus 1
26:23    ``frac_x0``     L0 horizontal fraction
30:27    ``frac_y0``     L0 vertical fraction
34:31    ``frac_x1``     L1 horizontal fraction
38:35    ``frac_y1``     L1 vertical fraction
40:39    ``filt_x``      VP9 and AV1 horizontal filter (0 regular, 1 smooth, 2 sharp, 3 bilinear)
42:41    ``filt_y``      VP9 and AV1 vertical filter
45:43    ``denom``       HEVC and H.264 log2 weight denominator, 0 to 7
54:46    ``w0``          HEVC and H.264: signed 9-bit weight of L0. AV1: unsigned forward weight
63:55    ``w1``          HEVC and H.264: signed 9-bit weight of L1. AV1: unsigned backward weight
71:64    ``o0``          signed 8-bit offset of L0 in 8-bit units, scaled by << (bd - 8)
79:72    ``o1``          signed 8-bit offset of L1
95:80    reserved        ignored
=======  ==============  ===================================================================================

The decoder puts an L1-only prediction in the L0 fields with ``bi`` = 0.
The L1 fields are ignored when ``bi`` = 0, the filter fields for HEVC and H.264, and the weighting fields where the standard and flags do not use them.
The standard and the bit depth come from the MODE register as the core holds it when the command is accepted.
Fractions count in quarters for HEVC and H.264 luma, in eighths for HEVC and H.264 chroma, and in sixteenths for VP9 and AV1.
The weights are not checked. AV1 takes them as unsigned 9-bit values (0 to 511), of which its streams use 0 to 16.

Rejected commands
~~~~~~~~~~~~~~~~~

A command is accepted at the port and then rejected when:

* its width or height is odd, above 64, or below the minimum (4 for luma, 2 for chroma)
* a fraction is out of range for its standard and component (above 3 in quarters, above 7 in eighths), with the L1 fractions checked only when ``bi`` = 1

A rejected command counts in ERROR_COUNT, gets no window and gives no output, and later commands are not affected.
All other commands are legal and count in CMD_COUNT.
Legal sizes are therefore even sides from 4 to 64 for luma and from 2 to 64 for chroma, which covers the 2x2, 2x4, 4x2, 8x2 and 8x6 chroma blocks of small luma partitions.

Reference windows
-----------------

The reference cache sends one window per pass of each legal command, in pass order, and no window for a rejected command.
A window is sh + T - 1 rows of sw + T - 1 samples (*CORTES-MC specification*, section Sub-blocks and windows).

Every window row starts a new beat.
A beat carries S samples, in lanes from sample 0 upward:

==========  ====  ==========================  =========================================
Bit depth   S     Sample i                    Other bits
==========  ====  ==========================  =========================================
8           16    ``ref_tdata[8i+7:8i]``      none
10          8     ``ref_tdata[16i+9:16i]``    ``ref_tdata[16i+15:16i+10]`` ignored
==========  ====  ==========================  =========================================

Beat m of a row holds window columns mS to mS + S - 1, so a row takes ceil((sw + T - 1)/S) beats and the unused lanes of its last beat are ignored.
``ref_tlast`` is 1 on the last beat of each window and 0 on the others.
For example a 16x16 HEVC luma window at 10 bits is 23 rows of 3 beats, 69 beats, and the third beat of each row holds columns 16 to 22 in lanes 0 to 6.
A 6x8 HEVC chroma window at 8 bits is 11 rows of 9 samples, one beat a row.

The block frames windows by ``ref_tlast``.
A window is malformed when its beat count differs from sh + T - 1 rows of ceil((sw + T - 1)/S) beats, with T and S taken from the modes and the component of the window's command.
The block judges each window once, at its ``ref_tlast``, and counts each malformed one in WINDOW_ERROR_COUNT, whatever its length.
Every other length counts, including 256 beats or more and a length that equals the geometry's modulo a power of two.
The predictions of a block with a malformed window are undefined, but the block still sends that block's beat count with its tag and ``pred_tlast``, never hangs, and handles later windows normally.

For example a 16x16 HEVC luma window at 10 bits counts unless it has exactly 69 beats, so 68, 70, 66 (one row short), 325 and 581 beats all count once.
A 16x16 bi-predicted block whose L0 and L1 windows are both malformed counts twice.

Predictions
-----------

A beat holds eight samples of 16 bits, lane j in ``pred_tdata[16j+15:16j]``, each value zero-extended from bd bits.

Sub-blocks leave in raster order, each complete before the next.
Within a sub-block of sw x sh the beats run over 4-column strips from left to right, and within a strip over rows from top to bottom, two rows a beat.
The last strip of a side of 2, 6, 10 or 14 is 2 columns wide.
Beat b of a sub-block (from 0) belongs to strip s = floor(b / (sh/2)) and rows r = 2 (b mod (sh/2)) and r + 1:

* lanes 0 to 3 hold row r, columns 4s to 4s + 3
* lanes 4 to 7 hold row r + 1, the same columns
* lanes for columns at or beyond sw are 0.

A sub-block takes ceil(sw/4) x sh/2 beats, and a block the sum over its sub-blocks.
``pred_tuser`` carries the tag on all beats and ``pred_tlast`` is 1 on the last beat of the block only.
Blocks leave in command order.

For example a 6x8 block is one sub-block with two strips, eight beats in all.
P[y][x] is the prediction at row y and column x of the block:

====  ====================================  ====================================  ==============
Beat  Lanes 0 to 3                          Lanes 4 to 7                          ``pred_tlast``
====  ====================================  ====================================  ==============
0     P[0][0], P[0][1], P[0][2], P[0][3]    P[1][0], P[1][1], P[1][2], P[1][3]    0
1     P[2][0], P[2][1], P[2][2], P[2][3]    P[3][0], P[3][1], P[3][2], P[3][3]    0
2     P[4][0], P[4][1], P[4][2], P[4][3]    P[5][0], P[5][1], P[5][2], P[5][3]    0
3     P[6][0], P[6][1], P[6][2], P[6][3]    P[7][0], P[7][1], P[7][2], P[7][3]    0
4     P[0][4], P[0][5], 0, 0                P[1][4], P[1][5], 0, 0                0
5     P[2][4], P[2][5], 0, 0                P[3][4], P[3][5], 0, 0                0
6     P[4][4], P[4][5], 0, 0                P[5][4], P[5][5], 0, 0                0
7     P[6][4], P[6][5], 0, 0                P[7][4], P[7][5], 0, 0                1
====  ====================================  ====================================  ==============

A 24x8 block gives a 16x8 sub-block (16 beats) and then an 8x8 sub-block at columns 16 to 23 (8 beats), 24 beats in all.

Register ring
-------------

Frames
~~~~~~

A frame is a header word and a data word on consecutive cycles with ``ring_in_valid`` high, with at least one idle cycle (``ring_in_valid`` low) before and after it.

=======  ============  ================================================
Bits     Field         Meaning
=======  ============  ================================================
15       answered      0 request, 1 answered
14:11    hops          hop count
10       write         1 write, 0 read
9:8      reserved      sent as 0, forwarded unchanged
7:0      address       register address
=======  ============  ================================================

The block holds one node, and a request reaches it with a hop count of 0 when the master sets the count to the node's position on the ring.

Node rules
~~~~~~~~~~

* A run of exactly two valid words bounded by idle cycles is a frame.
  A run of one word, or of three or more, is discarded whole and nothing is forwarded for it.
* An answered frame is forwarded unchanged.
* A request with a hop count other than 0 is forwarded with the hop count less one, and has no other effect.
* A request with a hop count of 0 is answered and forwarded with answered = 1.
  A write stores the data word in the register and forwards the data unchanged.
  A read forwards the register value as data.
  An unknown address reads 0 and ignores writes.
  A write to a read-only register is ignored and its data forwarded unchanged.
* After its reset the node ignores its input until ``ring_in_valid`` has been low for a cycle.

The node must see the idle cycle that ends a run before it forwards anything.
A frame whose header is on ``ring_in`` in cycle n (data in n + 1, idle in n + 2) therefore leaves with its header on ``ring_out`` in cycle n + 3 and its data word in n + 4.
The latency is the same for every frame, so idle gaps are kept.
``ring_out_valid`` is low in all other cycles.

Registers
~~~~~~~~~

=======  ==================  ======  ==========  ================================================================
Address  Name                Access  Reset       Fields
=======  ==================  ======  ==========  ================================================================
0x00     MODE                rw      0x0000      [1:0] standard (0 HEVC, 1 H.264, 2 VP9, 3 AV1),
                                                 [2] bit depth (0 8 bits, 1 10 bits)
0x01     STATUS              ro      0x0002      [0] busy, [1] core not ready, [2] mode transfer pending
0x02     CMD_COUNT           ro      0x0000      legal commands accepted, modulo 2^16
0x03     ERROR_COUNT         ro      0x0000      rejected commands, held at 0xFFFF
0x04     BLOCK_COUNT         ro      0x0000      blocks whose last beat has left, modulo 2^16
0x05     ID                  ro      0x4D43      constant
0x06     WINDOW_ERROR_COUNT  ro      0x0000      malformed windows (section Reference windows), held at 0xFFFF
=======  ==================  ======  ==========  ================================================================

Bits not listed read 0, and a write to MODE stores bits [2:0] only.
All other addresses are unknown.

ERROR_COUNT and WINDOW_ERROR_COUNT saturate: at 0xFFFF a further error leaves the count at 0xFFFF, so that a
count that is read seldom never looks smaller than the number of errors. A core reset clears either counter, a
saturated one included, and it counts again from 0. CMD_COUNT and BLOCK_COUNT wrap to 0x0000 after 0xFFFF,
since busy compares those two.

STATUS bits:

* busy is 1 while a command is queued or in flight, or a beat is waiting to leave.
  A rejected command never sets busy.
* core not ready is 1 while the core is in reset or has not yet received its mode set after a reset, as seen by the ring.
* mode transfer pending is 1 from the MODE write, the end of a ring reset or the core request that starts a mode transfer, until the core holds the ring's current MODE value.
  It is kept in the ring domain and reads without delay.

Busy and the four counters live in the core and reach the ring as a copy of one core cycle, refreshed continuously.
Core not ready is formed in the core and reaches the ring as a single synchronized level.
From the ring cycle after it rises until it falls, busy and the four counters read 0.
A read returns the state that the port transfers had given the core no more than 24 ring cycles before the answered header leaves, so a read that starts 24 ring cycles after the last change returns the current value.
With the core out of reset, mode transfer pending falls within 24 ring cycles of the write's header on ``ring_in``.

Modes
~~~~~

A command uses the modes that the core holds when it accepts the command, and keeps them.
Once a STATUS read sent after a MODE write returns mode transfer pending = 0, the commands accepted after that answer has left ``ring_out`` use the written value.
A command accepted before the write's header reaches ``ring_in`` uses the old value.

Resets
------

Core reset
~~~~~~~~~~

``core_rst_n`` must stay low for at least 24 ``core_clk`` cycles.
Transfers may still complete on the first three ``core_clk`` edges after it falls.
From then until the core is ready, ``cmd_ready``, ``ref_tready`` and ``pred_tvalid`` are 0.

On a core reset the block discards all its state, including queued commands, windows, blocks and counters.
The reference cache, the motion-vector unit and reconstruction discard all transfers in flight as well, such as a window half sent, a command waiting at the port or a block half received, and they treat all transfers of the three ports from the fall of ``core_rst_n`` on as void.
The first reference beat accepted after the reset starts the first window of the first command accepted after the reset.

After ``core_rst_n`` rises the core requests a mode set from the ring and stays not ready until it arrives.
That set is the ring's current MODE value and applies to the first command.
If the ring is in reset, the core waits for the ring to leave reset and send its defaults.
The core is ready within 24 ring cycles of the rise of ``core_rst_n``, or of the rise of ``ring_rst_n`` if that comes later.

The ring keeps running through a core reset alone.
STATUS reads core not ready = 1 from the time the ring sees the reset until the ring sees the mode set arrive, with busy and the counters at 0 from the next ring cycle (section Registers).
Commands and blocks taken on the first three edges after ``core_rst_n`` falls may still show in a read answered before the ring sees the reset.
The counters then follow the core's fresh counters, which start from 0.

Ring reset
~~~~~~~~~~

``ring_rst_n`` must stay low for at least 8 ``ring_clk`` cycles.
``ring_out_valid`` is 0 after the third ``ring_clk`` edge after ``ring_rst_n`` falls until the node forwards its first frame after the reset.
A frame cut by the reset can leave as a single word, which the next node discards.
Frames on the ring during the reset are lost.
A frame whose idle cycle comes on the first two ``ring_clk`` edges after ``ring_rst_n`` falls may still be answered, and a MODE write so answered may reach the core before the defaults.

A ring reset alone returns MODE to 0x0000 (HEVC, 8 bits) and does not stop the core.
Once the ring is out of reset and sees the core out of reset it sends the default mode set.
Commands accepted before that set arrives keep the modes that the core held, and later commands use the defaults.
The core's counters are not cleared.

Cycles after the release are counted in rising ``ring_clk`` edges.
Edge 1 is the first rising edge after ``ring_rst_n`` rises, and a frame is in cycle n when its header is on ``ring_in`` at edge n, so cycle 0 is the last edge before the rise.
The release passes the two flops of the ring's reset synchronizer and two fan-out stages.
With a rise clear of any edge (a nominal release) the node is held in reset up to edge 4 and takes its input from edge 5.
A rise close to an edge can be taken by the synchronizer one edge early or one edge late, which moves the first answered cycle by one either way.

=============  ========  =====================  ====================  ===========
Header cycle   Nominal   Taken one edge early   Taken one edge late   Any release
=============  ========  =====================  ====================  ===========
0 to 3         lost      lost                   lost                  lost
4              lost      answered               lost                  either
5              answered  answered               lost                  either
6 to 12        answered  answered               answered              answered
=============  ========  =====================  ====================  ===========

A lost frame is neither answered nor forwarded.
A frame in an answered cycle still needs the idle cycle before it (section Node rules).

The ring's copy of busy and the four counters is cleared by the reset and refilled by the first status copy after it.
That copy can be a snapshot that the core took before the reset, no earlier than 24 ring cycles before ``ring_rst_n`` fell, because a copy that the core has started stays requested through the ring's reset and is delivered after it.
The copy lands two edges after the first answered cycle at the earliest and three edges after it at the latest.
An answered read takes its value two edges after its header, so with the core out of reset and holding its modes it returns:

==================  ==============================================================================
Register            Answered read after a ring reset
==================  ==============================================================================
MODE                0x0000, until MODE is written
ID                  0x4D43
STATUS              busy from the copy (0 before the first copy), core not ready 0, and mode
                    transfer pending 1 from the first answered cycle to the fifth after it
                    (cycles 5 to 10 after a nominal release). Pending then falls within 24 ring cycles of
                    the rise of ``ring_rst_n``.
Counters            0 in the first answered cycle, 0 or the first copy in the next, and the copy
                    from the cycle after that
==================  ==============================================================================

For the counters this gives, by header cycle:

=============  ===============  ==================
Header cycle   Nominal release  Any release
=============  ===============  ==================
4              lost             0
5              0                0 or the first copy
6              0 or the copy    0 or the first copy
7              the first copy   0 or the first copy
8 to 12        a copy           a copy
=============  ===============  ==================

A counter that has stood still since before the reset reads its current value in every copy.
Later reads follow the rule of section Registers.

Both resets
~~~~~~~~~~~

With both resets asserted, each must meet its own minimum length, and they may rise in either order.
The core then becomes ready only after the ring has left reset and sent its defaults.

A mode transfer that a reset cuts is abandoned and sent again in full once both sides are out of reset.
A status copy cut by a ring reset can still be delivered after it (section Ring reset).
Whatever the cycle of the transfer in which either reset starts, MODE and the core's modes agree afterwards, and the status copy follows the core.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A command and its window arrive in either order
     - Free.
       The block takes both, and the window's beats go to the command's first pass.
   * - A reference beat arrives while no legal command is queued
     - Free.
       The block may take it as the first beat of the next window or hold ``ref_tready`` low.
   * - A rejected command between two legal commands
     - It gives no output and expects no window.
       The legal commands keep their order.
   * - Two commands carry the same tag
     - Allowed. Tags are returned as given.
   * - Two MODE writes close together
     - The last value written reaches the core.
       A command accepted between the two transfers may use the first value.
       Mode transfer pending stays 1 until the core holds the last value.
   * - A MODE write while a command is being accepted
     - Free.
       The command uses either the old or the new modes, never a mix of the two.
       The rule of section Modes bounds the choice.
       Its windows are judged against the modes it took, so a window sized for the other set counts in WINDOW_ERROR_COUNT and the block's predictions are undefined.
   * - A MODE write while the core is in reset
     - Stored in the ring.
       The core receives it with its mode set after the reset, and the first command uses it.
   * - A ring read of a counter or of STATUS during its update
     - Returns the old or the new value, never a mix of bits.
   * - Reads of two registers in consecutive frames
     - Each value comes from the copy of one core cycle, and the two need not come from the same one.
       Copies arrive in order, so a later read never returns an older copy than an earlier one, except after a reset.
   * - A window with more or fewer beats than its geometry gives
     - Counted once in WINDOW_ERROR_COUNT at its ``ref_tlast``.
       The block's predictions are undefined, its beat count, tag and ``pred_tlast`` are kept, and the next window is framed normally.
   * - A core reset in the middle of a malformed window
     - Void.
       A ``ref_tlast`` taken on the three edges after ``core_rst_n`` falls may still be counted, and a read answered before the ring sees the reset may include it.
       From then on WINDOW_ERROR_COUNT reads 0, and the cut window is never counted.
   * - A read of an unknown address
     - Answered with data 0.
   * - A write to an unknown address
     - Ignored.
       Answered with the data unchanged.
   * - A write to a read-only register
     - Ignored.
       Answered with the data unchanged.
   * - A request with a hop count other than 0
     - Forwarded with the hop count less one, with no effect on this block.
   * - An answered frame with a hop count of 0 and a known address
     - Forwarded unchanged, with no effect.
   * - A run of one or of three or more valid words
     - Discarded whole, nothing forwarded.
   * - A frame arriving during a ring reset, or with its header in cycles 0 to 3 after the release
     - Lost.
       In cycles 4 and 5 the frame is lost or answered (section Ring reset).
   * - A ring reset while a mode transfer runs
     - The transfer is abandoned.
       The core ends with the defaults.
   * - A core reset while a mode or status transfer runs
     - The transfer is abandoned.
       The core ends with the ring's current MODE value and the ring's copy follows the core.
   * - A command accepted just before a core reset
     - Discarded with the rest of the core's state.
       It gives no output, the reference cache sends no more of its windows, and the counters read 0 after the reset.
   * - A command waiting at the port when a core reset starts
     - Not accepted.
       The motion-vector unit discards it.
   * - A core reset in the middle of a window or of a block's output
     - The cache discards the rest of the window and reconstruction discards the beats it has taken.
       The next window starts with the first beat accepted after the reset.
   * - A command presented in the first cycle after ``core_rst_n`` rises
     - Not accepted.
       ``cmd_ready`` stays 0 until the mode set has arrived.
   * - A frame presented in the first cycle after ``ring_rst_n`` rises
     - Lost.
   * - ``pred_tready`` held low
     - The block stalls without loss and backs up into the command and reference ports.
