Ternopil-EFW design plan
========================

Ternopil-EFW computes a fusion weight for every pixel of a dual-exposure
camera. Each 64-bit input beat carries one pixel of both exposures. The block
filters the input into a pyramid of luma and saturation, weights each level by
contrast, saturation and well-exposedness, normalizes the long-exposure weight
against the sum of both, and recombines the levels into one 10-bit weight per
pixel. It is one flat block in IHP SG13G2 at 103 MHz.

The block is built with ``LEVELS = 2``: the input (level 0) and one filtered
level (level 1), with nine 1024x64 single-port SRAMs. The RTL also holds a
third level (level 2, ten SRAMs), which the depth study of the first
synthesis left out for area (see Pyramid depth). This note describes both
depths, and the level-2 parts below apply only at ``LEVELS = 3``. It is the
specification: the reference model and the testbench are written from it,
and where the RTL and this note disagree, the RTL is wrong.

Ports and registers are listed in the interface specification, and the review
of this plan in the design review.


Formats
-------

Pixel beat (``s_axis_tdata``):

========  =====================
bits      field
========  =====================
[9:0]     long-exposure Y
[17:10]   long-exposure Cb
[25:18]   long-exposure Cr
[35:26]   short-exposure Y
[43:36]   short-exposure Cb
[51:44]   short-exposure Cr
[63:52]   ignored
========  =====================

Weight beat (``m_axis_tdata``): the weight in ``[9:0]``, ``[15:10]`` zero.
``tuser`` marks pixel (0, 0) of a frame and ``tlast`` the last pixel of each
line on both streams. A line is always 1280 pixels wide. The frame height
``H`` comes from the ``FRAME_LINES`` register (8 to 1024, a multiple of 4).

Inside the block a pyramid pixel is a 32-bit word, the same at every level:

========  ====================================
bits      field
========  ====================================
[31:22]   ``y_long``, 10-bit luma
[21:12]   ``y_short``, 10-bit luma
[11:6]    ``sat_long``, 6-bit saturation term
[5:0]     ``sat_short``, 6-bit saturation term
========  ====================================

A level-0 SRAM word holds two such pixels, the even column in ``[31:0]`` and
the odd one in ``[63:32]``. Weight words hold eight 8-bit weights, column
``8k + b`` in bits ``[8b+7:8b]``.


Arithmetic
----------

All operations are on unsigned integers. ``>>`` is a right shift that drops
bits, ``clamp(v, lo, hi)`` limits a value to a range, and ``|v|`` is the
magnitude.

Saturation term
  For each exposure,
  ``sat = min(63, (|Cb - 128| + |Cr - 128|) >> 2)``.

Pyramid
  Level 0 is the input: 1280 x H pixels of ``(y_long, y_short, sat_long,
  sat_short)``. Level 1 is 640 x H/2 and level 2 is 320 x H/4. Each channel of
  level ``k+1`` is filtered from level ``k`` with the binomial kernel
  ``f = [1, 4, 6, 4, 1]`` in both directions and sampled at even rows and
  columns::

    L[k+1](i, j) = (sum over a, b in -2..2 of
                    f[a+2] * f[b+2] * L[k](rc(2i + a), cc(2j + b)) + 128) >> 8

  where ``rc`` and ``cc`` clamp the row and column into the level's image
  (edge replication). The sum is exact, so a vertical pass followed by a
  horizontal pass with no rounding in between gives the same result. The
  vertical sum of a 10-bit channel needs 14 bits, the full sum 18 bits.

Contrast term
  On each exposure's luma ``Y`` of a level, with clamped neighbours,
  ``lap = |4 Y(r, c) - Y(r-1, c) - Y(r+1, c) - Y(r, c-1) - Y(r, c+1)|``
  (0 to 4092), and ``C = min(255, lap >> 2) + 1`` (1 to 256).

Saturation factor
  ``S = sat + 1`` (1 to 64), with the level's own saturation term.

Well-exposedness
  A 64-point curve ``P[0..63]`` of 8-bit values, point ``k`` at luma
  ``16k``. With ``k = Y >> 4`` and ``t = Y & 15``, ``Q = P[k+1]`` for
  ``k < 63`` and ``Q = P[63]`` for ``k = 63``, so the last segment (luma 1008
  to 1023) is flat::

    E = ((16 - t) * P[k] + t * Q + 8) >> 4          (0 to 255)

  The reset curve is the tent ``P[k] = max(0, 255 - 8 * |k - 32|)``.

Weight
  ``w = C * S * E`` for each exposure, at most 4,177,920, so 22 bits.

Normalized weight
  With ``s = w_long + w_short`` (23 bits),
  ``W = 128`` when ``s = 0``, else ``W = min(255, (256 * w_long) / s)`` with
  integer division that drops the remainder. ``W`` is 8 bits. Level 0 gives
  ``W0`` (1280 x H), level 1 ``W1`` (640 x H/2), level 2 ``W2``
  (320 x H/4).

Upsampling
  For output pixel ``(y, x)``, level 1 is read at ``i0 = y >> 1``,
  ``fy = y & 1``, ``j0 = x >> 1``, ``fx = x & 1``,
  ``i1 = min(i0 + 1, H/2 - 1)``, ``j1 = min(j0 + 1, 639)``, except that
  ``i1 = i0`` when ``fy = 0`` and ``j1 = j0`` when ``fx = 0``::

    U1 = ((2-fy)(2-fx) W1(i0,j0) + (2-fy) fx W1(i0,j1)
          + fy (2-fx) W1(i1,j0) + fy fx W1(i1,j1) + 2) >> 2

  and level 2 at ``l0 = y >> 2``, ``py = y & 3``, ``m0 = x >> 2``,
  ``px = x & 3``, ``l1 = min(l0 + 1, H/4 - 1)``, ``m1 = min(m0 + 1, 319)``,
  except that ``l1 = l0`` when ``py = 0`` and ``m1 = m0`` when ``px = 0``::

    U2 = ((4-py)(4-px) W2(l0,m0) + (4-py) px W2(l0,m1)
          + py (4-px) W2(l1,m0) + py px W2(l1,m1) + 8) >> 4

  Level-``k`` sample ``(i, j)`` sits on level-0 pixel ``(2^k i, 2^k j)``, so
  these are the bilinear phases of a 2x and a 4x interpolation. A neighbour
  whose factor is zero is taken at the nearer sample, so no output reads a
  row that it does not need.

Recombination
  With 8-bit gains ``g0``, ``g1``, ``g2`` (6 fractional bits),
  ``out = min(1023, (g0 W0 + g1 U1 + g2 U2 + 32) >> 6)``.
  The reset gains are 86, 85 and 85. With three levels their sum of 256 maps
  the 8-bit weight range onto 10 bits. With ``LEVELS = 2`` there is no level 2
  and the ``g2`` term is zero. At two levels the reset gains map 0..255 onto
  0..681, and firmware sets ``GAINS`` for the full range.


Edges
-----

Every level replicates its edges on all four sides. Rows above row 0 read row
0 and rows below the last row read the last row, and columns likewise, in the
decimation filters, the Laplacians and the upsampling. Each line buffer
applies the row rule by choosing among its stored rows, and each window
applies the column rule. No output depends on SRAM contents written before the
frame's first pixel, so power-up contents and the previous frame cannot reach
the output.


Framing
-------

The input stage counts the position ``(R, C)`` of every pixel that the
datapath takes in. A frame runs through three states.

- **Wait.** After reset and after each frame the block waits for a beat with
  ``tuser``. Beats without ``tuser`` are accepted and dropped, and set
  ``STATUS.DROPPED``.
- **Frame.** The ``tuser`` beat is pixel (0, 0), and each later beat is the
  next pixel in raster order, ``C`` from 0 to 1279 and ``R`` from 0 to
  ``H - 1``. The counters define the geometry; ``tlast`` is only checked.
- **Flush.** After pixel ``(H - 1, 1279)`` the block takes no beats and runs
  15 more rows (``R = H`` to ``H + 14``) through the datapath without input,
  so that the last output rows can be formed. It then returns to wait.

Framing errors and their outcome:

===================================  =========================================
case                                 outcome
===================================  =========================================
short line (``tlast`` before 1279)   beat used at its counted position,
                                     ``LINE_ERR`` set; geometry unchanged
long line (no ``tlast`` at 1279)     beat used, ``LINE_ERR`` set; the next
                                     beat is column 0 of the next row
``tuser`` in mid-frame               old frame abandoned, ``FRAME_ABORT``
                                     set, the beat starts a new frame at
                                     (0, 0)
missing ``tuser``                    beats dropped in wait, ``DROPPED`` set
input stopped in mid-frame           the block waits; the next ``tuser``
                                     beat abandons the old frame as above
core reset in mid-frame              frame abandoned; beats dropped until
                                     the next ``tuser``
===================================  =========================================

When a frame is abandoned, every piece of work that has not yet entered the
output FIFO is discarded at the advance that takes the new ``tuser`` beat. The
old frame's output therefore ends early: the weight stream carries a prefix of
that frame's beats, without its last ``tlast``, followed by the new frame
starting with ``tuser``. The blender drops the partial frame.


Throughput, blanking and latency
--------------------------------

The datapath moves on one registered enable, ``advance``. Each advance takes
one position: an input pixel in the frame state, or a flush position. An
advance needs a pixel waiting in the input skid buffer (or a flush position
due) and room in the output FIFO. With the sink always ready, the block takes
one pixel per clock with no stall inside a frame, with or without horizontal
blanking.

Each flush takes 15 x 1280 = 19,200 advances. We allow 16 more clocks for the
handshake, so the minimum vertical blanking is **19,216 clocks**: a source that
leaves at least that many clocks between the last beat of a frame and the
first beat of the next is never stalled by the block while the sink is ready.
A 1280 x 960 frame then takes 1,228,800 + 19,216 = 1,248,016 clocks, against
the 60 frames/s budget of 103,000,000 / 60 = 1,716,666 clocks.

Output pixel ``(y, x)`` leaves the datapath at the advance of position
``(y + 14, x + D)`` in the same frame's position count, where ``D`` is a
fixed lag under 64. Its inputs are ready by then:

- ``W0`` row ``r`` needs input row ``r + 1`` (Laplacian),
- ``W1`` row ``j`` needs level-1 row ``j + 1``, which needs input row
  ``2j + 4``,
- ``W2`` row ``l`` needs level-2 row ``l + 1``, which needs input row
  ``4l + 10``, and output row ``y`` needs ``W2`` row ``ceil(y/4)``, at the
  latest from input row ``y + 13``.

So output row ``r`` leaves during input row ``r + 14``, and its last beat is
transferred **before the last beat of input row r + 15 is accepted** (the
latency rule). Output rows ``H - 15`` to ``H - 1`` leave during the flush.
The rule holds under sink stalls too, because a full output FIFO stops
``advance`` and so the input.

The throughput figure of the testbench is
``1000 x accepted beats / cycles with s_axis_tvalid high`` over the workload
run, which has the sink always ready, no horizontal blanking, exactly the
minimum vertical blanking, and waits for ``s_axis_tready`` after reset. The
goal is 1000.


Configuration
-------------

The registers ``FRAME_LINES``, ``GAINS`` and ``CURVE0`` to ``CURVE15`` (the
live set) live in the ``axil_clk`` domain and are never read by the
datapath. Writing ``CTRL.COMMIT`` copies the whole live set into a committed
set on one ``axil_clk`` edge and marks it pending. The datapath reads only a
core-domain copy, loaded from the committed set on one ``core_clk`` edge:

- at the advance that takes a frame's ``tuser`` beat, if a commit is pending,
  and the frame then runs entirely on the new copy,
- at the first edge after the core reset ends, whether or not a commit is
  pending.

A commit is pending while a two-bit commit count in the ``axil_clk`` domain
differs from the core's copy of it, which is set equal to the count at each
load. Each commit moves the count to a value that differs from both the count
and the core's copy, so any number of commits before a frame start stays
pending, and a commit written on the edge of a load is left pending for the
next frame. The set and the count are sampled on the same edge, so a load
always takes one whole commit, the latest. A half-written update is never loaded, because
nothing reaches the committed set without a commit. ``CTRL.COMMIT`` reads 1
while a commit is pending.

``FRAME_LINES`` is stored with its two low bits zero. The core copy clamps it
to 8..1024.


Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
in its own domain for assertion and release (``efw_reset_sync``): two flops
sample the pin, their output blocks the domain's port handshakes, and one edge
later it resets the domain's logic. At release the logic leaves reset one edge
before the ports may handshake again. So no port takes a transfer while the
logic behind it is in reset, and control flops are cleared through their
reset pins even where their clock is gated.

``rst_n`` alone (core reset)
  Clears the input stage, the datapath's control state, status and the output
  FIFO. ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, without a
  handshake, so the blender must be reset with the block or drop the partial
  frame. The core copy of the configuration is reloaded from the committed set
  at release. The register port keeps working.

``s_axil_aresetn`` alone (register reset)
  Returns the live and committed sets to their reset values and clears a
  pending commit. The datapath keeps its copy until the next commit. Status
  bits live in the core domain and are kept. The AXI4-Lite ready and valid
  outputs are low during the reset.

Both together
  Each domain behaves as above. If the core leaves reset while the register
  domain is still in reset, the core copy takes the reset values.

Minimum length: each pin must be held low for at least 5 rising edges of its
own clock (two for the synchronizer and three for the logic), with both
clocks running.


Clocks, gating and scan
-----------------------

``core_clk`` (``clk``, 9.708 ns) clocks everything but the register port,
which runs on ``axil_clk`` (``s_axil_aclk``, 19.416 ns). The AXI4-Lite clock
is the core clock divided by two at the chip's clock controller with aligned
rising edges, so every path between the domains is timed as synchronous. A
core-domain flop that samples an ``axil_clk`` signal sees each value for two
core cycles, so requests from the register port are toggles, not pulses.
Status bits are levels or sticky bits.

Each clock has one root. The root-level gates (``efw_clock_gate`` on
``sg13g2_slgcp_1``) sit within two tree levels of the clock pin:

=====================  =========================================  ===========
gate                   clocks                                     enable
=====================  =========================================  ===========
``u_gate_if``          skid buffer, input counters, ``advance``,  see below
                       output FIFO, status, core copy
``u_gate_front``       level-0 line buffer logic, decimators      ``advance``
``u_gate_front_mem``   level-0 SRAMs                              ``advance``
``u_gate_coarse``      level-1 and level-2 line buffer logic      ``advance``
``u_gate_coarse_mem``  level-1 and level-2 SRAMs                  ``advance``
``u_gate_weight``      weight units and normalizers               ``advance``
``u_gate_out``         alignment buffer and recombiner logic      ``advance``
``u_gate_out_mem``     alignment SRAMs                            ``advance``
=====================  =========================================  ===========

The interface gate is enabled while any of these holds: ``s_axis_tvalid``,
a beat held in the port register or the skid buffer, the flush state,
``advance``, a datapath output waiting to enter the FIFO, a beat in the FIFO,
a status clear pending, the reset window (from the synchronized reset request
until the first edge after release, so that the ready outputs and the core
copy are updated), and the cycle after any cycle in which a frame's last beat
is due. The last term keeps the gate open while that beat is awaited, because
``s_axis_tready`` toggles on every edge in that state. It is registered like
the others, and in the first cycle in which the beat is due the beat that made
it due still holds the gate open from the port register or the skid buffer. A
beat offered after any idle gap is therefore taken at once, the FIFO drains
while the datapath stands, and the flush always runs to its end. With the
stream stalled and the FIFO empty, only the reset synchronizers, the gate
enables and the register port see the clock, unless the stall falls just
before a frame's last beat.

We call a core cycle quiet when both resets have been released for at least
eight edges of their clocks, no beat is offered, ``s_axis_tready`` is high,
the output FIFO is empty and no register write is under way. Because
``s_axis_tready`` stays low from a frame's last beat to the end of its flush,
a quiet run never starts inside a flush. A root gate may still pass the fifth
rising edge of a quiet run, and from the sixth edge on no root gate output and
no SRAM clock pin rises until the run ends. The interface gate reopens in the
cycle in which ``s_axis_tvalid`` rises. The idle gate check runs the
testbench with a probe on every gate cell's output and every SRAM's clock
pin, on the RTL and on the synthesized and final netlists, and fails on any
such edge, and on any edge of a root gate or SRAM in the workload run's idle
window. Gates that Yosys places below the root gates on the register port's
clock are left out, since the register port stays live.

Register banks with their own enables get gates from Yosys ``clockgate``
below the root gates. The SRAM clocks hang on their group's gate, and an SRAM
whose group is idle sees no clock; ``A_MEN`` is high only in cycles with an
access. The target is at least 92% of flops behind a gate and idle
standard-cell power at most 15% of full load.

Full scan: every flop is a scan flop, chains stay within one clock domain, at
most about 800 flops a chain, on ``scan_in[11:0]`` and ``scan_out[11:0]``.
``scan_en`` drives the test pin of every clock gate, so every gate is open
while shifting. ``test_mode`` bypasses the reset synchronizers (the pins then
reset directly) and holds every SRAM's ``A_MEN`` low.


Datapath
--------

Every stage between the skid buffer and the output FIFO is clocked only on
advances and is a fixed number of advances deep, so the latency in positions
is constant. Units pass each other streams with explicit positions: every
transfer carries its row and column at its own level, so a unit never depends
on another unit's depth, and a line buffer stores a row by its index.

=====================  ==========================================  ======================
unit                   function                                    rate at peak
=====================  ==========================================  ======================
``efw_input``          skid buffer, position counters, framing,    1 per clock
                       flush, ``advance``, saturation terms,
                       status
``efw_linebuf0``       4 SRAMs, 5-row columns of level 0, row      1 per clock
                       clamp
``efw_decimate``       5 x 5 binomial filter, even rows and        level 1: 1 per 2
                       columns (one for level 1, one for level 2)  clocks in even input
                                                                   rows; level 2: 1 per 4
                                                                   in every fourth row
``efw_linebuf1``       2 SRAMs, 4 level-1 lines, 5-row columns     level 1
``efw_linebuf2``       1 SRAM, 2 level-2 lines and 3 ``W2``        level 2
                       lines, 3-row columns, ``W2`` reader
``efw_weight``         3 x 3 Laplacian, curve, ``C x S x E`` for   its level's
                       both exposures (one per level)
``efw_normalize``      ``W = 256 w_long / s`` (one per level)      its level's
``efw_align``          3 SRAMs, 14 ``W0`` and 6 ``W1`` lines,      1 per clock
                       ``W0`` and ``W1`` reader
``efw_recombine``      bilinear phases, gains, clamp, output FIFO  1 per clock
``efw_regs``           AXI4-Lite slave, live and committed sets,
                       core copy
=====================  ==========================================  ======================

Common signals of the datapath units:

- ``clk`` is the unit's gated clock and ``clk_mem`` its SRAM group's; both
  tick only on advances.
- ``rst_n`` is the synchronized core reset. Control flops (valid bits,
  counters, state) are cleared through it. Data flops have no reset.
- ``frame_start`` is high in the advance that takes pixel (0, 0). At that
  edge every unit clears its valid bits, so no work of an earlier frame
  survives, and processes the new pixel normally.
- ``cfg_lines`` is the frame height ``H`` of the core copy. Level ``k`` has
  ``H >> k`` rows.

Position stream
  ``efw_input`` gives each advance its position ``pos_row`` (0 to ``H + 14``)
  and ``pos_col`` (0 to 1279), with ``pos_pixel`` (32-bit pyramid pixel,
  don't care in flush rows) and ``pos_in_image`` (``pos_row < H``). These are
  stable in the cycle of the advance and taken at its edge.

Column stream (line buffer to filter and weight unit)
  ``col_valid``, ``col_row``, ``col_col`` and ``col_pixels[N-1:0]`` with
  ``N = 5`` at levels 0 and 1 and ``N = 3`` at level 2. Index ``N - 1`` is the
  newest row, whose number is ``col_row``, and index 0 the oldest, with the
  row clamp already applied. Rows at or beyond the level's height are
  replaced by its last row and are never written to an SRAM. At levels 1 and
  2 each row ends with two tail strobes, ``col_col`` = width and width + 1,
  whose pixels are don't care. At level 0 rows follow without a gap, so the
  first strobes of the next row (or the first flush row) serve instead. A
  consumer that needs ``k`` columns to the right of a centre (2 for the
  decimator, 1 for the weight unit) emits centre ``c`` at the strobe that
  brings column ``c + k``. At a tail strobe, or a strobe of a new row, it
  emits the previous row's remaining centres, one per strobe, with the taps
  beyond the edge clamped to the last column.

  Level 0 serves both consumers from one 5-row column. The decimator takes all
  five rows, centre ``col_row - 2``, and produces a level-1 pixel when that
  centre is an even row at or above 0 and the centre column is even. The
  level-0 weight unit takes rows 2 to 4 (``col_pixels[4:2]``), centre
  ``col_row - 1``. Level 1 serves the level-2 decimator and the level-1
  weight unit the same way. At level 2 the weight unit takes all three rows,
  centre ``col_row - 1``.

Pixel stream (decimator to line buffer)
  ``pix_valid``, ``pix_row``, ``pix_col``, ``pix_data`` in raster order, at
  most one per two strobes. Rows continue past the level's height during the
  flush; line buffers use them only for their timing.

Weight stream (weight unit to normalizer)
  ``wt_valid``, ``wt_row``, ``wt_col``, ``wt_long[21:0]``, ``wt_short[21:0]``
  at the centre position, for every centre row at or above 0.

Normalized stream (normalizer to alignment buffer or ``efw_linebuf2``)
  ``nw_valid``, ``nw_row``, ``nw_col``, ``nw_weight[7:0]``. Rows at or beyond
  the level's height are not stored.

Readers
  ``efw_align`` (``W0`` and ``W1``) and ``efw_linebuf2`` (``W2``) take the
  position stream. At the advance of position ``P = 1280 pos_row + pos_col``,
  with ``n = P - 17,936`` (14 rows and 16 columns), if
  ``0 <= n < 1280 H`` the reader's output registers load the values for
  output pixel ``y = n / 1280``, ``x = n mod 1280``: ``rd_w0`` is
  ``W0(y, x)``, and ``rd_w1[3:0]`` and ``rd_w2[3:0]`` are the four neighbours
  ``(i0, j0)``, ``(i0, j1)``, ``(i1, j0)``, ``(i1, j1)`` in that index
  order. ``efw_recombine`` registers ``(y, x)`` on the same edge and forms the
  output a fixed number of advances later.

SRAM access
  ``efw_sram`` has separate ``read`` and ``write`` requests for one address
  and asserts that they never come together. The macro is clocked by
  ``clk_mem``. Every ``A_DOUT`` bit goes straight into a capture flop on
  ``clk`` with no logic in between, loaded at the first edge after a read;
  ``read_data`` holds it until the next read has been captured. ``A_DLY`` is
  tied to 1, the bit mask to all ones and the BIST inputs off.


Memories
--------

==============  =============================================  ===================================
instance        contents                                       access at peak
==============  =============================================  ===================================
``u_lb0_0..3``  one level-0 line each, 640 words               every SRAM read on even positions,
                                                               the oldest line's SRAM written on
                                                               odd ones
``u_lb1_0..1``  two level-1 lines each, 320 words a line       per level-1 word (4 clocks) 2
                                                               reads per SRAM and 1 write
``u_lb2``       two level-2 lines (160 words each) and three   per 32 clocks 8 reads and 4 writes
                ``W2`` lines (40 words each)                   of level 2, 1 ``W2`` write and 2
                                                               ``W2`` reads: a fixed slot schedule
``u_al_0..2``   14 ``W0`` lines (160 words each) and 6 ``W1``  under 1 access in 2 clocks per SRAM
                lines (80 words each), 2720 of 3072 words
==============  =============================================  ===================================

Storage follows from the latency. ``W0`` row ``r`` is written during input
row ``r + 1`` and read during row ``r + 14``, so 14 lines are live. ``W1`` row
``j`` is written during row ``2j + 4`` and last read during row ``2j + 15``,
six lines. ``W2`` row ``l`` is written during row ``4l + 10`` and last read
during row ``4l + 18``, three lines.

The SRAM's clock-to-output is 7.27 ns at the slow corner, which leaves about
1.4 ns to the capture flop with a balanced clock. The SRAM clock pins are
taken off the tree 0.5 to 0.8 ns ahead of the register mean to ease hold on
their inputs. The address and data inputs keep over 4 ns of setup at either
grade, while the level-1 line buffers' enables, decoded from the
configuration copy ``cfg_lines``, keep about 2 ns at 103 MHz and 0.6 ns at
120 MHz.


Pyramid depth
-------------

``LEVELS`` (top-level parameter, 3 or 2) sets the depth. With 2 levels the
level-2 decimator, line buffer, weight unit and normalizer are absent, the
block has nine SRAMs, and ``g2`` has no effect. The latency rule and the
minimum blanking stay as above. The frozen database, its two ECOs and the
120 MHz grade have 2 levels. The three-level derivative below has 3 and has
been released since release 1.6.


Floorplan
---------

The die is a rectangle of 1.5:1 sized at 53% utilization with the SRAMs
counted::

    core area = (standard-cell area + N x 784.48 um x 336.46 um) / 0.53

with N = 9 SRAMs at two levels (2.376 mm2) and 10 at three (2.639 mm2). The
first synthesis at two levels gave 0.561 mm2 of cells, so the core is
5.54 mm2: 2894.22 x 1920.24 um on a die of 2914.38 x 1942.92 um, with
10.08 um and 11.34 um margins. The outline is fixed at RTL freeze. The SRAMs (signal pins
along the bottom edge on Metal2 in R0, supply pins on Metal4) stay horizontal
in four rows of up to three:

::

    north: AXI4-Lite, clocks, test
    +------------------------------------------------------------+
    | lb0_0 (R0)        | lb0_1 (R0)        | register file,     |
    |   band A: level-0 window, Laplacian, weight, normalizer    |
    | lb0_2 (MX)        | lb0_3 (MX)        | clock root         |
    | lb1_0 (R0)        | lb2 (R0), 3 levels| al_1 (R0)          |
    |   band B: levels 1 and 2, alignment, recombiner   -> east  |
    | lb1_1 (MX)        | al_0  (MX)        | al_2 (MX)          |
    +------------------------------------------------------------+
    west: pixel input at band A        east: weight output at band B

R0 puts the pin edge at the bottom and MX at the top, so every SRAM faces a
logic band and the two middle rows stand back to back. Band A carries the
heaviest traffic, four 64-bit reads per two clocks and one write into the
vertical filter, with all four level-0 SRAMs facing it. Signals cross between
the bands through the channels between columns and the open north-east
corner. Halos are 40 um, since 20 um halos with ten SRAMs failed global route
on this kit, so the channels between columns are at least 80 um, with soft
placement blockages at their mouths. Three columns and two channels of the
minimum width take 2.51 mm of the 2.89 mm core, and the flow widens the
channels to 270 um with the rest. Four rows take 1.35 mm of the 1.92 mm core
and leave bands of 287 um (A) and 276 um (B). With two levels the slot of
``u_lb2`` is left to logic.

Pins: the pixel input on the west edge at the height of band A, the weight
output on the east edge at band B (both on Metal3), and the register port,
clocks, resets and test pins on the north edge over the north-east corner (on
Metal2 and Metal4).

Power: Metal1 followpins, Metal5 horizontal straps over the logic and across
each SRAM's Metal4 supply pins, and TopMetal1 vertical straps as the block's
supply pins. Nothing is drawn on TopMetal2, which belongs to the chip. The
static drop is analyzed with feed points where the chip's TopMetal2 straps
cross our TopMetal1 straps, at the pitch that the integration notes assume.


Clock tree
----------

Each clock has its own tree, built by the flow from the clock pin down. The
eight root gates sit in a row just under the ``clk`` pin, one buffer below
it: two root buffers drive four gates each, and a third drives the ungated
registers (the reset synchronizers). A gate's output is too weak for any
length of wire, so every root gate drives an ``sg13g2_buf_16`` beside it and
every nested gate an ``sg13g2_buf_8``, and the gate's own tree hangs on that
buffer. A nested gate
is moved to the middle of its loads' box.

Below a gate, registers are clustered into leaves of at most eight within a
half perimeter of 100 um, each driven by an ``sg13g2_buf_4``. A register left
alone joins the nearest leaf with room within 200 um, so that it does not
hang a stage higher than its neighbours. Each SRAM clock pin gets an
``sg13g2_buf_8`` of its own.

The leaves, SRAM buffers and nested gates under a gate are then halved into
regions of at most 1 mm half perimeter. Each region has a root
``sg13g2_buf_16`` at the middle of its box, and its tree grows from there.
The leaves are halved into parts of about eight, and each node sits at the
middle of its part's box, as in an H-tree, so that the paths to the far
edges of sibling parts are of about equal length. These nodes are
``sg13g2_buf_8``. The region roots, the heads of their trees and the nodes
between regions are ``sg13g2_buf_16``, unless all their loads lie within
200 um of each other, where they take ``sg13g2_buf_8``. Up to seven nested gates of a region hang on the
region's root beside the head of the leaves' tree, and eight or more get a
tree of their own beside it. A gate and its buffer take about 0.45 ns and
the head and one node 0.30 to 0.35 ns, so the balance delays the leaves'
head, once for the region.

The region roots are joined to the gate's buffer by the shortest paths: a
node sits at the point of its part's box nearest to the driver, so that no
path turns back. A connection longer than 450 um gets ``sg13g2_buf_16``
repeaters, the first beside the driver and no stretch over 600 um. The
repeater beside the driver keeps the long stubs off it, but costs a stage on
the way to the far registers, so before balancing such repeaters are taken
out of the path to the latest register one at a time, and each stays out
only if the latest arrival falls by at least 5 ps. A gate whose loads make a
single region near it drives that region's tree directly.

The split between the two kinds of tree follows from where the delay goes.
Release 1.2 placed every node at the point nearest to its driver, down to
the leaves. Every register's path was then about as long as its Manhattan
distance from the pin, so every leaf needed a delay of its own up to the
farthest register's arrival. That tree had 3,400 delay buffers (1,108 of
them in front of single register clock pins and 830 in front of leaf
buffers), 480 mm of clock wire, 216 mm of it on 442 repeaters, and took
26.2 of the 66.1 mW at sign-off (run power-1). Inside a region the middle
placement costs a detour of at most half the region, about 0.2 ns, and in
exchange every leaf of a region sits at about the same wire length from its
root.
The delay that a region still needs is then added once, in front of its
root, where one buffer serves a few hundred registers.

Chains of ``sg13g2_buf_2`` then bring every register up to a target 0.04 ns
below the latest register's arrival at the slow corner, and every SRAM clock
pin to 0.62 ns ahead of the core register mean. The few registers above the
target stay that much late, which the spread limit allows. A chain goes in
front of the highest pin whose whole subtree is early, and never above a root
gate. Its buffers are placed on free sites within 150 um of that pin, because
a chain left for legalization in the crowded rows under the pin is spread out
and runs up to 80% slower than its count. The ``axil_clk`` tree is built and
balanced to the same arrival in the same way. The tree's cells are then fixed
in place, so that hold repair and later stages do not move them.

After the tree is built, the scan chains are stitched again in tree order,
leaf by leaf, with their counts and lengths unchanged. Most scan hops then
stay under one leaf buffer, and the others reach a neighbouring leaf.

Targets, all at the slow corner unless stated:

=====================================  ===================  ===================
figure                                 target               checked by
=====================================  ===================  ===================
register mean insertion, each clock    at most 2.6 ns       clock skew report
register spread in a clock             at most 0.25 ns      clock skew report
SRAM clock lead on the core mean       0.5 to 0.8 ns        clock skew report
SRAM clock pin slew                    at most 0.15 ns      clock skew report
``axil_clk`` mean on the core mean     within 0.15 ns       clock skew report
register clock pin slew, typical       at most 150 ps       sign-off
fanout of a clock net                  at most 8            cts stage, sign-off
root gate depth below the pin          at most two buffers  cts stage
=====================================  ===================  ===================

Stage delays were measured at the slow corner with the Liberty files that
sign-off reads, the flow's clock wire of 0.75 ohm and 0.17 fF per um, and
sign-off's capacitance scale of 1.12 for that corner, each buffer driving one
of its kind at the end of the wire (``make buffer_delays``):

==================  ======  ======  ======  ============
buffer              300 um  500 um  700 um  best, per mm
==================  ======  ======  ======  ============
``sg13g2_buf_4``    246 ps  329 ps  407 ps  0.58 ns
``sg13g2_buf_8``    159 ps  203 ps  255 ps  0.36 ns
``sg13g2_buf_16``   136 ps  165 ps  201 ps  0.29 ns
==================  ======  ======  ======  ============

So long stretches use ``sg13g2_buf_16`` every 500 to 600 um at 0.29 ns per
mm. The wire value is that of the long clock nets after routing, which run
on Metal4 and Metal5 at 0.73 to 0.75 ohm per um (run route-5).

The ``clk`` pin is at (2124, 1943) um on the north edge. Before balancing,
the latest register of the region tree is a curve copy register at (2818,
1576) um under the interface gate. Its path runs through a nested gate whose
loads spread over 1.3 mm, so it has two regions' trees and two gates on the
way. The stages read at the clock tree stage are:

=====================================================  ========
stage                                                  ns
=====================================================  ========
pin, root buffer                                       0.159
root gate and its buffer                               0.411
two repeaters, 0.9 mm, to the region's root            0.309
region root, head of the gates' tree and a node        0.457
nested gate and its ``sg13g2_buf_8``                   0.448
repeater beside it and its region's root               0.360
node                                                   0.166
leaf                                                   0.214
=====================================================  ========

The sum is 2.524 ns, after one repeater beside a driver was taken out of the
path (2.616 ns before, run cts-7). The balance target sat 0.04 ns below it, and the tree
as built read a mean of 2.386 ns (``axil_clk`` 2.391 ns), a spread of
0.152 ns and SRAM leads of 0.632 to 0.769 ns at the slow corner, with 910
delay buffers.

Before balancing, the registers arrive between 0.55 and 2.52 ns, so the near
regions need up to about 1.9 ns. Half of the 910 delay buffers (454) sit in
chains in front of the root, nodes, nested gates and repeaters, each serving a
region or more. The rest are mostly single buffers in front of 349 leaves and
84 registers, which close gaps of 0.15 to 0.3 ns between siblings of unequal
load or distance (run cts-7).

The smallest delay that a chain adds is one ``sg13g2_buf_2``, 0.10 ns within
a chain and about 0.17 ns for the first one in front of a buffer, so a
subtree that is early by less than about 0.15 ns keeps its gap. With 20 ps
across a leaf, the spread is expected at about 0.2 ns, and the check allows
0.25 ns. By the same step, an SRAM clock pin aimed at 0.62 ns lands between
0.62 and about 0.78 ns ahead of the mean, inside its window.

Slews on the short leaf nets are set by the wire as much as by the buffer,
and they hardly fall from the slow corner to the typical one (the worst
register clock pin of the earlier tree read 521 ps at the slow corner and
506 ps at the typical one). A leaf whose pins pass 0.12 ns at the slow corner
therefore gets a stronger buffer.

Clock trim after routing
------------------------

The tree is balanced on placement estimates, and extraction still moves
whole branches against each other. On route-4's database the west pixel input
registers arrived 0.38 ns before the core mean after routing, and three SRAM
clock pins led by up to 1.03 ns. With the measured wire value the error of a
register's arrival against extraction falls from 0.084 to 0.040 ns (standard
deviation), but its tails still reach 0.1 to 0.18 ns, more than the spread
limit leaves.

The flow's route ECO therefore trims the tree on the route's extracted
parasitics, ahead of its other repairs:

- A register clock pin over 0.16 ns of slew at the slow corner, which stands
  in for 150 ps at the typical one, moves to the nearest leaf buffer within
  150 um that has a free load, the same clock gates above it and an arrival
  within 0.15 ns below or 0.05 ns above its own. Failing that, its driver
  takes the next drive up, or, at the strongest drive, a buffer beside the
  register.
- Delay buffers come out of branches whose latest register is over the
  register median plus 0.08 ns, where every register of the branch then
  stays above the median less 0.08 ns. Each counts at the delay that it
  measures, and no removal takes a driver past the fanout limit of 8.
- The latest register then sets the top of a 0.17 ns window. A chain of
  ``sg13g2_buf_2`` goes in front of the highest pin whose whole branch is
  under the window and fits in it with the chain, in up to three rounds that
  time the chains already placed. An SRAM clock pin counts as a register
  0.66 ns later, which puts it near the middle of its lead window.
- On the derivative (``trim_resize``), a round first tries the tree buffer
  at the head of such a branch (a leaf, node or repeater) at its next
  smaller drive, before any chain. A chain's first ``sg13g2_buf_2`` adds
  about 0.17 ns on extracted wires, the whole window, so a branch whose
  registers already span part of it takes no chain at its head, and the
  chains fell apart into one in front of each leaf below it (518 of run
  efw3-2's 702 trim buffers). The smaller drive is timed at the branch's latest
  register on the extracted wires, which keep their values, and kept only
  where that register stays under the window's top and every load of the
  buffer under the register slew limit. A later pass that finds such a
  branch wholly over the window gives the buffer its first size back.

Between rounds the changed clock nets are estimated from placement and every
other net keeps its extracted values. The 0.08 ns left under the spread limit
covers the error of those estimates, which measured 0.02 ns on route-4's
database.

On the region tree the trim changes longer nets inside regions, whose
estimates miss by up to 0.17 ns. After one pass the trim read its registers
between 2.291 and 2.465 ns, and the extraction after the ECO between 2.254
and 2.606 ns, a spread of 0.352 ns (run route-6). The route ECO therefore
runs three times. Each later pass reads the database and extraction of the
pass before afresh, trims again with the same windows (its removals may take
out earlier chains), and repeats the slew, hold and timing repairs that
follow, so that hold is repaired against the trimmed tree. The spread after
the three passes was 0.352, 0.274 and 0.191 ns.

On route-6 the three passes took 162 delay buffers out and put 439 in.
Route-6's record gave 1,026 delay buffers in the final database (781 from
the tree, 245 from the trim) against route-5's 3,400, from a cell census
that missed the trim buffers of the second and third passes (design review
E8). Counted by name, the released frozen database holds 1,603 (752 from
the tree, 851 from the trim). Route-6 reads a core register spread of
0.191 ns at the slow corner (``axil_clk`` 0.138 ns), means of 2.367 and
2.381 ns, and SRAM leads of 0.615 to 0.718 ns.


Spare cells
-----------

A late functional change after sign-off is made in the metal layers alone,
so the layout carries spare cells from placement on. They are placed right
after the first electrical repair, ahead of legalization, and are locked in
place once legal. Release 1.3 has no spares, so adding them starts a new
frozen base (release 1.4): both its databases are rebuilt and signed off
again, and a metal revision applies to that base's kit-update database. Each group sits in one spot and holds enough for a small
state machine with its hold repair:

====================  =========  =====  =======================================
cell                  per group  area   use
====================  =========  =====  =======================================
``sg13g2_sdfrbpq_1``  2          63.50  scan flop with reset, as every register
``sg13g2_nand2_1``    2          7.26
``sg13g2_nor2_1``     2          7.26
``sg13g2_a21oi_1``    1          9.07   AOI
``sg13g2_o21ai_1``    1          9.07   OAI
``sg13g2_mux2_1``     1          18.14
``sg13g2_xor2_1``     1          14.52
``sg13g2_inv_2``      2          7.26
``sg13g2_buf_2``      3          9.07   hold and slew repair
``sg13g2_tielo``      5          7.26   the group's constants
====================  =========  =====  =======================================

A group is 284.9 um2. The kit update bans the smallest buffer and inverter
and every delay cell, so the spares use ``sg13g2_buf_2`` and
``sg13g2_inv_2``, and hold is fixed with buffer chains.

Groups are placed by query on the placed logic. The core is cut into
200 um bins, and every bin whose cells fill at least a quarter of it gets a
group at the area centroid of those cells (31 groups on this floorplan). The
register block gets four more groups, at the medians of its quarters, and the
framing logic (``u_input``) and the output stream control
(``u_recombine``) two each, at the medians of their halves. The 39 groups
hold 585 cells and 195 tie cells in 11,110 um2, 1.4% of the standard-cell
area. The released frozen database reads 819,272 um2 with them, 25,728 um2
under the area goal.

- Names are ``spare_gNN_KIND_K`` for the cells, ``spare_gNN_tie_K`` for
  the tie cells and ``spare_gNN_low_K`` for their nets, so a script finds a
  group by name.
- Every input is tied low on a tie cell of its own group, at most 8 loads
  to a tie cell (the kit's fanout limit). Outputs stay open. A spare flop is
  held in reset with its clock tied low, off the tree.
- The tie nets are ``dont_touch``, so repair never buffers them. The cells
  themselves are not, because ``global_connect`` passes over a ``dont_touch``
  cell and leaves its supply pins open.
- An unused spare flop is recognised by its clock on a tie cell. It drives
  nothing and is held in reset, so no fault in it can be seen or can change
  the function, and the scan stage leaves it off the chains. The constraint
  check counts its clock pin apart from the unclocked registers, and the
  gated-flop share and the floorplan check leave it out with a count of its
  own.
- The census counts spares apart from logic, unused and in use.


Metal-only revision
-------------------

The revised block (revision 2 of the interface) adds ``STATUS.DONE`` and
reads ``ID`` 0x45465702. It is made on the kit-update database by a metal
ECO, so that the released layout stays and only wires change. The RTL and
bench changes are patches in ``eco/`` applied to copies under
``build/metal/src``, and the synthesis of the patched RTL is the
equivalence reference.

In RTL terms the change is:

- A fourth sticky bit in ``efw_input``, set by ``frame_done``, the edge that
  takes the framing state machine from its flush back to wait, and cleared
  by the existing clear toggle with a fourth mask bit.
- A fourth clear-mask flop in ``efw_regs``, loaded from write data bit 3 on
  a write of ``STATUS``.
- ``STATUS`` bit 3 and the new ``ID`` in the read mux.

``frame_done`` is written from the state and its next value rather than
from ``flush_end``, because the netlist keeps no net for ``flush_end``,
while the state flops' D pins carry the next state. The two are the same in
every reachable state, and equivalence compares next-state functions over
every state.

The ECO stage (``eco/metal.tcl``) starts from ``build/eco/efw.odb`` and:

- takes, for each new gate, the nearest unused spare of its kind to the
  logic it joins, and names each new net by its function;
- hangs each new flop on a leaf of the clock tree that clocks its
  neighbours in the RTL (the status flops' leaf in the core domain, the
  clear-mask flops' leaf in the register domain), on their reset net and on
  ``scan_en``;
- stitches each new flop into the scan chain of its domain between two
  flops of that chain nearby, which keeps full scan;
- reroutes only the touched nets incrementally on Metal2 to Metal5 and
  extracts with the kit update's rules;
- repairs hold with spare buffers only. A new net over the antenna ratio
  has its driving gate moved to the free spare of the same kind nearest to
  the violating pin, which shortens the net, because no diode may be added
  and the global router's jumpers did not see the violation. No cell is
  added, removed, moved or resized, and the fill stays.

Its own sign-off configuration (variant ``metal``) uses the kit update's
corners and a frozen table against the kit-update database that keeps the
ports, pins, outline and base layers and allows change only on Metal1 to
Metal5 and their vias.


Speed grade 120 MHz
-------------------

The grade ``efw120`` is revision 2 of the block (``STATUS.DONE``, ``ID``
0x45465702, as the metal-only revision defines it) laid out from synthesis on
and closed at a core clock of 120 MHz on the updated kit. It is a fourth
database, and the three 103 MHz databases of release 1.4 stay as released.

==============================  ===============  ===============
figure                          103 MHz          ``efw120``
==============================  ===============  ===============
``core_clk``                    9.708 ns         8.333 ns
``axil_clk``                    19.416 ns        16.666 ns
power in sign-off's check       at most 60.0 mW  at most 69.9 mW
placed cell area (um2)          at most 845,000  at most 870,000
==============================  ===============  ===============

``axil_clk`` is still the core clock divided by two with aligned rising
edges, and scan shifts at 40 ns. The uncertainty (0.3 ns setup, 50 ps hold,
0.1 ns more between the two clocks), the 5% OCV derate, the corners, hold at
every corner and mode, and the port budgets in ns (3.9 ns for the pixel
input, 4.4 ns for the weight stream, 10.7 ns each way for AXI4-Lite) stay as
at 103 MHz, and so does every other target of this plan.

The power goal is 60 mW at the same energy per pixel (60 x 120/103 =
69.9 mW). Release 1.4's kit-update database read 54.31 mW at 103 MHz in
sign-off's power check. Only the dynamic part scales with the clock, so that
layout would read at most 54.31 x 120/103 = 63.3 mW at 120 MHz. The grade
reads 62.31 mW (release 1.5), a little under that, with fewer hold buffers
and a slightly smaller tree. The area goal leaves 50,700 um2 above
that database's 819,327 um2.

The grade's RTL is revision 2 (the metal-only revision's patches to the RTL
and the bench) with a timing patch of its own applied after them, in copies
under ``build/efw120/src``. ``rtl/`` and the 103 MHz settings do not change,
so the 103 MHz databases still rebuild exactly. Each grade setting is a
per-grade value whose default is the 103 MHz one, and the flow reads the
grade's values with ``GRADE=efw120``: ``clock_period_ps`` 8333,
``enable_beside_gates`` ``u_gate_if.u_cell`` (empty at 103 MHz) and
``route_global_hold`` 0 (1 at 103 MHz). The kit update applies from
synthesis on, so the flow's wire values, its extraction and the sign-off
corners take the 8% higher capacitance of Metal2 to Metal5. The banned cells
(``sg13g2_buf_1``, ``sg13g2_inv_1`` and the three ``sg13g2_dlygate4sd*_1``)
are on the flow's do-not-use list, so no kit ECO follows. The spare cells
are placed as in the Spare cells section.

A core path loses the 0.3 ns uncertainty, up to 0.25 ns of spread, about
0.25 ns of derate on the unshared clock paths (5% of both insertions) and
0.30 to 0.44 ns of scan flop setup. It keeps (8.333 - 0.3 - 0.25 - 0.25 -
0.35) / 1.05 = 6.84 ns of logic and wire, so we plan about 5.5 ns of logic
per stage and leave the rest for wire. The ports
follow the method of the Budgets section, which takes the budget, 0.3 ns of
uncertainty and 0.5 ns of port-register spread off the period, then 5%. The
loss is against the same method at 103 MHz:

=============  =========  =======  ======================  =======
ports          period     budget   inside                  loss
=============  =========  =======  ======================  =======
``s_axis_*``   8.333 ns   3.9 ns   0.95 x 3.633 = 3.45 ns  1.31 ns
``m_axis_*``   8.333 ns   4.4 ns   0.95 x 3.133 = 2.98 ns  1.31 ns
``s_axil_*``   16.666 ns  10.7 ns  0.95 x 5.166 = 4.91 ns  2.61 ns
=============  =========  =======  ======================  =======

One flop near each pin and no logic beyond a gate still fit, but a port that
feeds a clock gate enable also loses the gate's early clock.

Release 1.4's kit-update database, timed at 8.333 ns with its extracted
parasitics at the slow corner, measured these SRAM figures:

=============================================  ===================
figure                                         value
=============================================  ===================
clock-to-output in the Liberty, slew and load  7.27 to 7.58 ns
clock-to-output, worst read, 5% late derate    7.70 ns
read slack, ``u_lb0_2`` to ``u_al_1``          +0.459 to +0.655 ns
``A_MEN`` setup, ``u_lb1_1`` and ``u_lb1_0``   +0.609 and +0.887 ns
``A_WEN`` setup                                +1.02 ns
address setup (``u_lb1_0``)                    +4.35 ns
leads, ``u_lb0_2`` to ``u_lb0_1``              0.582 to 0.728 ns
=============================================  ===================

The leads were built to 0.62 ns ahead of the core register mean, and each
0.1 ns of lead moves 0.1 ns of slack from the SRAM inputs to the read. The
read that keeps least for its lead is ``u_lb0_3`` (+0.504 ns at 0.726 ns), so
at the window's floor of 0.5 ns the worst read keeps about +0.28 ns. At its
top of 0.8 ns the ``A_MEN`` of ``u_lb1_1`` (from the copy ``cfg_lines``)
keeps about +0.51 ns. The lead therefore stays at 0.62 ns in the window of
0.5 to 0.8 ns. The read path has no logic, and each ``A_DOUT`` bit goes
straight into a capture flop placed within 6 um along the row. The
clock-to-output grows with the slew at the SRAM clock pin (from 7.29 to
7.44 ns at light load over the Liberty's range), so that slew must stay
under 0.15 ns at the slow corner. It reads 0.041 to 0.048 ns on release
1.4's kit-update database, on each pin's own ``sg13g2_buf_8``.

The clock tree keeps the targets of the Clock tree section. The insertion is
set by the tree's depth, not by the period, which only changes what the
insertion costs. The derate takes 5% of the unshared parts of the launch and
capture clock paths, about 0.25 ns with 2.4 ns of insertion on each side at
either period. The spread comes straight off every register-to-register
path, and 0.25 ns is 3% of 8.333 ns. The core budget above counts both. The
clock skew report checks the mean, spread, SRAM lead, SRAM clock slew and
``axil_clk`` mean on ``efw120``.

Without the banned cells, hold is repaired with ``sg13g2_buf_2`` and larger
buffers. Release 1.4's frozen database holds 2,913 hold buffers. Of those
that release 1.3 added over release 1.2, 772 came from the hold repair at
global route, most on the paths from ``u_regs.committed_*`` to ``cfg_*``.
That repair answered a skew that the placement estimate reads on the region
tree (core registers 0.182 ns later than extraction) and the routed tree
does not have (run route-7). The grade therefore repairs hold at the clock
tree on placement parasitics, as at 103 MHz, and after routing on extracted
parasitics in the route ECO, but not at global route.

The paths between ``core_clk`` and ``axil_clk`` are timed as synchronous,
as the Clocks, gating and scan section sets out, with no multicycle. Setup
falls on the next edge of the capturing clock, one core period (8.333 ns)
after launch, with 0.4 ns of uncertainty, and hold on the common edge with
0.15 ns. On release 1.4's database at 8.333 ns the worst crossing path keeps
+2.44 ns of setup (``u_sync_axil.logic_n`` into a core clock gate), and the
``axil_clk`` group keeps +3.91 ns.

Timed at 8.333 ns, release 1.4's kit-update database has 123 endpoints under
0, a core setup WNS of -0.807 ns and a TNS of -36.7 ns. That layout was
closed for 9.708 ns and its repair stopped at positive slack there, so these
figures bound the work and do not predict the grade's own layout. The first
trial (run efw120-1) ran from synthesis at 8.333 ns through placement, scan
and the clock tree. With propagated clocks, placement parasitics at the
raised capacitance, OCV and uncertainty, it read a core setup WNS of
-0.425 ns and a TNS of -0.845 ns on two endpoints. Worst slack in ns:

============================================  ========  ======  ===============
path class                                    under 0   1.4     efw120-1
============================================  ========  ======  ===============
``pos_col`` to row select (``rd_w1``)         16        -0.807  over +0.2
``m_axis_tready`` to nested gate enables      8         -0.680  over +0.2
``m_axis_tready`` to output FIFO entries      40        -0.490  over +0.2
``m_axis_tready`` to ``m_axis_tdata``         7         -0.293  over +0.2
normalizer divider stages, level 0            35        -0.465  +0.087
normalizer divider stages, level 1            4         -0.045  +0.051
input counters to ``pos_in_image``            1         -0.451  +0.095
input counters to ``s_axis_tready``           1         -0.344  -0.425
input counters to the framing state           2         -0.030  over +0.2
``s_axis_tvalid`` to the interface root gate  1         -0.099  -0.420
============================================  ========  ======  ===============

The nested gates, clocked about 0.85 ns before the reference register,
closed at the trial's tree by sizing and buffering. The column compare
``pos_col == 1278`` feeds ``flush_end``, the framing state's next value and
the ready flop through the counter's fanout buffers and a long wire. The
interface root gate sits under the ``clk`` pin, clocked 2.46 ns before
the reference register, and the OR gate that joins ``s_axis_tvalid`` with
the registered wake terms drove the long wire to it (0.84 ns). Run efw120-2
makes two fixes:

- The timing patch registers ``pos_col == LAST_COLUMN - 1`` beside
  ``pos_col`` as ``col_before_last``, loaded from ``next_col`` with the same
  enable and reset to 0 like ``pos_col``, so ``last_pixel`` and
  ``flush_end`` read a flop. The flag equals the compare in every reachable
  state, because both load on the same edges and reset together, and no
  port cycle changes.
- The clock tree stage places the enable driver of each gate in
  ``enable_beside_gates`` beside its root gate, so that repair buffers
  drive the long wire.

The route ECO runs four passes on the grade, three at 103 MHz. The fourth
adds no delay chains, since the third pass's chains, placed on estimated
wires, left one leaf 0.08 ns above the rest and a spread of 0.258 ns. It
sizes up each leaf buffer whose registers all arrive above the register
median plus 0.08 ns, and takes delay out of late branches as the earlier
passes do. Run efw120-2 closed every class at the slow corner on extracted
parasitics, with +0.096 ns on the row select and +0.455 ns from
``m_axis_tready`` to the nested gates, and a spread of 0.204 ns, as its run
record gives.


Three-level derivative
----------------------

The derivative ``efw3`` is the block at the pyramid depth first planned:
revision 3, which is revision 2 with ``LEVELS = 3`` (so ``g2`` takes effect)
and ``ID`` 0x45465703, laid out at 103 MHz on the updated kit as a database
of its own with ten SRAMs and an outline of its own. Its sources are made by
``make efw3_src``: the revision 2 copies with the derivative's patch, and
every case's vectors regenerated by the model at three levels. ``rtl/``, the
bench, the cases and every setting of ``efw`` and ``efw120`` stay as they
are. The flow reads the derivative's values with ``GRADE=efw3``, and each
one is a per-level setting whose default is the 103 MHz value.

==============================  ===================  ===================
figure                          ``efw``              ``efw3``
==============================  ===================  ===================
``LEVELS``, SRAMs               2, 9                 3, 10
``core_clk``, ``axil_clk``      9.708, 19.416 ns     9.708, 19.416 ns
kit                             update by ECO        update from synthesis
constraints                     ``func``, ``shift``  the same files
scan chains                     10 + 2               10 + 2, at most 800
region span of the clock tree   1000 um              400 um
==============================  ===================  ===================

Targets are those of the rest of this plan: the port budgets, uncertainty,
derates, corners, IR drop, the idle share and gated flops, and the clock
figures of the Clock tree section (register mean at most 2.6 ns and spread
at most 0.25 ns at the slow corner, SRAM leads of 0.5 to 0.8 ns, SRAM clock
slew at most 0.15 ns). Power and cell area have goals from release 1.6 on
(Budgets). The locked
``cells`` of 93,000 is twice the estimate, as for ``efw``, and the plan's own
check of size is the count against 46,400.

Outline. The first synthesis at three levels (run efw3-1) gave 93,328
cells, of which 46,452 standard cells are neither buffers nor ties, and
8,896 flops. The floorplan's buffer removal leaves 46,454 standard cells of
804,131 um2, 0.1% over the depth study's estimate. By the formula of the
Floorplan section::

    core area = (804,131 + 2,639,461) um2 / 0.53 = 6,497,345 um2

With the 1.5:1 ratio, the margins of 10.08 and 11.34 um and a whole number
of rows, the core is 3132.36 x 2079.00 um and the die 3152.52 x 2101.68 um
(6,625,588 um2). The rows take 3132.00 um of the core's width in whole
sites. The outline is fixed at the derivative's RTL freeze. The
three SRAM columns leave two channels of 389 um, and the four rows leave
band A 367 um and band B 355 um high.

Floorplan. ``u_lb2`` takes its slot in the third row, middle column, in R0,
with its pin edge on band B. The level-2 decimator, weight unit and
normalizer sit in band B between ``u_lb1_*`` and ``u_lb2``, on the way from
the level-1 line buffers to the level-2 SRAM, and the output FIFO with its
port flops sits in band B at the east pins. Left free, the placer takes the
FIFO and most of the level-2 weight unit and normalizer into the open
north-east over ``u_al_1``, which runs to the east edge, so the FIFO's port
nets would detour round that SRAM. The flow therefore holds their registers,
found by name, in two boxes during global placement (``placement_guides``):
band B from the east edge of ``u_lb1_*`` to the east edge of ``u_lb2``, and
the last 400 um of band B at the east edge. The registers are released for
legalization and repair, and their logic follows them. Halos, channels,
blockages, pins, SRAM clock pins, capture flops and the power grid follow
the ``efw`` rules on the larger die, and the feed points are written from
its own floorplan.

After legalization the derivative flips cells about their vertical axis in
name order (``mirror_cells``), not with ``optimize_mirroring``, whose
candidate order follows object addresses and gave a clean checkout and the
working copy different placements from one global placement (design review
F1). The test for each flip is the same, so the wire length is too.

Timing. Port budgets stay in ns, so the derivative keeps the ``efw``
budgets. The class to watch is the position stream from the input stage's
``pos_col`` and ``pos_row`` to the readers in ``u_align``, ``u_linebuf2``
and ``u_recombine``, whose nets cross both bands. Level-2 pixels come at
most one per four advances in every fourth input row, while the ``W2``
reader and the recombiner's level-2 term load on every advance, so every
level-2 path is timed single-cycle and no exception is added for level 2.
The trial is judged at the clock tree and global route with propagated
clocks. Run efw3-1 read no class under 0 at either stage, with the
position stream at +0.347 ns and the worst ``core_clk`` endpoint at
+0.020 ns at the clock tree.

Clock tree. The tree is the region tree of the Clock tree section with
``sg13g2_buf_2`` balance chains and the route ECO's trim. The balance target
sits 0.04 ns under the latest register, so the latest path sets the mean of
every register. With 1 mm regions a nested gate of ``u_weight1`` sits 0.9 mm
from its region's root, and the latest register before balancing comes at
2.875 ns. The derivative takes regions of 400 um, which keep each nested
gate near its region's root, and each tree buffer on the path to the latest
register is tried one drive up and keeps the stronger cell where that
register comes at least 5 ps earlier. In the delivered database the latest
register then comes at 2.646 ns (six of 18 buffers take the stronger cell),
and the tree balances to 2.606 ns with a register mean of 2.514 ns at the
clock tree stage (``axil_clk`` 2.504 ns). The trim after routing holds a
window of 0.16 ns below the latest register. The register guides keep the
name grid, because placing the registers by their connections split
clock-gate banks and raised the tree's mean. The SRAM lead window and slew
bound stand as derived for ``efw``, since each SRAM keeps its own
``sg13g2_buf_8`` and its lead is set by the balance, not by the die. The
budget is about 1,100 balance buffers and no more per register than
``efw``, which holds 1,603 for 6,637 registers (0.242) and so allows about
2,150. Hold is repaired at the clock tree on placement parasitics and in
the route ECO on extracted ones, not at global route, as on the 120 MHz
grade.

The delivered database (run tready-3) meets every clock figure on extracted
parasitics: a register mean of 2.538 ns and a spread of 0.175 ns
(``axil_clk`` 2.551 and 0.164 ns) at the slow corner, SRAM leads of 0.623
to 0.710 ns and SRAM clock slews of at most 0.051 ns. It holds 1,418
balance buffers (1,355 from the clock tree stage, 63 from the trim, 0.159 a
register), within the bound per register and 318 over the budget of about
1,100, and 1,787 hold buffers (1,333 from the clock tree stage, 454 from
the route ECO). Its clock network takes 18.08 mW of the sign-off power.

RTL freeze. The derivative's RTL is frozen as it stands at commit 9a01198:
the revision 2 patches and ``eco/efw3.patch``, which is unchanged since
commit ba5d3ac. The outline is fixed with it:

==============================  ======================================
item                            value
==============================  ======================================
die                             3152.52 x 2101.68 um, 6,625,588 um2
core rows                       3132.00 x 2079.00 um, 6,511,428 um2
margins, die edge to core       10.08 um (x), 11.34 um (y)
pins                            as ``efw``
==============================  ======================================

The delivered database (run tready-3) reads, in sign-off: setup
+0.081 ns and hold +0.048 ns (slow and fast, ``func``), 62.92 mW,
1,146,000 um2 of placed cells (62,864 cells), IR drop 0.15%, and 46,633
cells in its count.
From the freeze on, a change to the derivative's patches needs a reason
from a report, a review or a failing test.


Two-megapixel derivative
------------------------

The derivative ``efw2mp`` is the three-level block for a 1920 x 1080
sensor: revision 4, laid out at 103 MHz on the updated kit as a database of
its own with nine SRAMs and an outline of its own. Revision 4 is revision 3
with ``LINE_WIDTH = 1920``, ``FRAME_LINES`` from 8 to 1,088 with 1,080 at
reset, a minimum gap between frames of 15 x 1,920 + 16 = 28,816 clocks,
and ``ID`` 0x45465704. Its sources are made by ``make efw2mp_src``: the
revision 3 copies with the derivative's RTL and bench patches, and every
case's vectors regenerated by the model at 1,920 pixels. ``rtl/``, the
bench, the cases and every setting of ``efw``, ``efw120`` and ``efw3`` stay
as they are, and each new setting is per level with the released value as
its default. The flow reads the derivative's values with ``GRADE=efw2mp``.

==============================  =======================  ===========================
figure                          ``efw3``                 ``efw2mp``
==============================  =======================  ===========================
line width, largest height      1,280, 1,024             1,920, 1,088
SRAMs                           ten 1024x64              seven 1024x64, two 2048x64
``core_clk``, ``axil_clk``      9.708, 19.416 ns         9.708, 19.416 ns
kit                             update from synthesis    update from synthesis
scan chains                     10 + 2, at most 800      10 + 2, at most 800
region span of the clock tree   400 um                   300 um
==============================  =======================  ===========================

Frame height. Every row field is sized for 1,088 lines at its level (11,
10 and 9 bits): the alignment buffer's level-1 slot takes row bit 9, and the
level-2 line buffer keeps 9-bit rows (design review W1). ``pos_row``, which
reaches the height plus 14, keeps 11 bits. The stream case is one frame of
1,088 lines, and the cases that cut a frame or inject a line error give
their points in rows and columns, so each reaches the outcome that it tests
at 1,920 pixels (design review W5).

Memories. The alignment buffer holds fourteen ``W0`` lines of 240 words and
six ``W1`` lines of 120 words on two 2048x64 SRAMs. ``W0`` slot ``s`` lies
in SRAM ``s mod 2`` at word 240 (``s div 2``), and ``W1`` slot ``t`` in SRAM
``t mod 2`` at word 1,680 + 120 (``t div 2``), so each SRAM uses 2,040 of its
2,048 words. The access phases are those of revision 3, all even, so each
SRAM is accessed at most once in two advances, and the RTL asserts both.
The SRAM wrapper takes the macro and its address width as parameters. The
nine SRAMs take 2,830,890 um2.

SRAM groups. The 2048x64's clock-to-output is 8.99 to 9.19 ns at the slow
corner, against 7.27 to 7.41 ns for the 1024x64. A read into a capture flop
at the pin keeps about L - 0.66 ns for a lead L of the SRAM clock ahead of
the register mean (design review W4, an estimate scaled from release 1.4's
level-0 reads), so the 2048x64 group's clock runs 1.0 to 1.3 ns ahead, with
a target of 1.15 ns. The 1024x64 group keeps 0.5 to 0.8 ns and 0.62 ns, since
the level-1 line buffers' enables would fail at the larger lead. Each group
has its lead and window, its LEF, Liberty and GDS, and its own macro grid,
and every flow stage and project check finds the group by the macro's name
(``sram_groups`` in the flow settings).

Outline. The first synthesis of revision 4 gave 93,145 cells, of which
46,372 standard cells are neither buffers nor ties, and 8,829 flops. The
floorplan's buffer removal takes out 46,762 buffers and leaves 46,374
instances with the nine SRAMs, and 802,121 um2 of standard cells. The count
is 0.5% under the estimate of 46,600, so the estimate stands. By the formula of the Floorplan section::

    core area = (802,121 + 2,830,890) um2 / 0.53 = 6,854,738 um2

With the 1.5:1 ratio, the margins of 10.08 and 11.34 um and a whole number
of rows, the core is 3217.41 x 2135.70 um and the die 3237.57 x 2158.38 um
(6,987,906 um2). The rows take 3216.96 um of the core's width in whole
sites. The outline is fixed at the derivative's RTL freeze.

Floorplan. The west and middle columns keep ``efw3``'s grid: ``u_lb0_*``
around band A, and ``u_lb1_*`` and ``u_lb2`` around band B. The 2048x64 is
784.48 x 626.70 um, almost two rows tall, so the east column holds
``u_al_1`` in R0 at the north edge and ``u_al_0`` in MX at the south edge,
with their pin edges facing an east band of 881.52 um (801.52 um inside
the halos). That band meets band A at its lower end and band B at its upper
end. The two channels are 431 um wide, band A is 393 um high and band B
386 um. The weight output pins sit on the east edge over the east band, the
pixel input on the west edge at band A, and the register port, clocks and
test pins on the north edge over the channel between the middle and east
columns. The output FIFO and its port flops are held at the east pins during
global placement, and the level-2 units in band B as for ``efw3``. The
alignment logic and the recombiner are left free, since their capture flops
and the east pins pull them into the east band. Held there as well, they
came out in register columns with 14% more wire at global placement. The
register file lands at band A's east end, under the north pins. Halos,
channels, blockages, the pin layers, capture flops and the power grid
follow the ``efw`` rules, and the grid has a macro grid for each SRAM
group, so the 2048x64's Metal4 supply pins get Metal5 straps as well.

Clock tree. The region tree of the Clock tree section with its
``sg13g2_buf_2`` balance chains and the route ECO's trim, with regions of
300 um. On this die the register mean at the clock tree stage came at
2.834, 2.641, 2.614 and 2.598 ns with regions of 700, 500, 400 and 300 um,
because the latest path runs through a nested gate whose region root sits
far from it at the larger spans. The clock figures of the plan hold
unchanged for this die and are checked by the clock report on both
SRAM groups:

=====================================  ===================
figure, slow corner                    target
=====================================  ===================
register mean insertion, each clock    at most 2.6 ns
register spread in a clock             at most 0.25 ns
1024x64 clock lead on the core mean    0.5 to 0.8 ns
2048x64 clock lead on the core mean    1.0 to 1.3 ns
SRAM clock pin slew                    at most 0.15 ns
``axil_clk`` mean on the core mean     within 0.15 ns
=====================================  ===================

The SRAM clock slew bound stands as derived for ``efw``, since each SRAM
keeps its own ``sg13g2_buf_8`` at its pin.

Timing. Port budgets stay in ns. The trial (run efw2mp-1) was judged at the
clock tree and global route with propagated clocks. The 2048x64 reads kept
+0.62 ns at the clock tree and +0.65 ns at global route, with leads of
1.24 to 1.26 ns, so their capture stays single-cycle and no timing exception
is added. The position stream, ``efw3``'s worst class, kept at least
+0.44 ns, and the 1024x64 enables +0.37 ns at leads of 0.67 to 0.78 ns. The
worst class at global route was the level-0 weight's curve lookup at
-0.28 ns, within 5% of the period, which the route ECO repairs. Every
level-2 path stays single-cycle.


Budgets
-------

- Cells: about 31,000 as placed, with a synthesis ceiling of 62,000 (twice
  the estimate, because synthesis settings alone move the count by half).
  Scan adds about 12% of area, the clock tree and repair 15 to 20%.
- Core path: 9.708 ns less 0.3 ns uncertainty and 5% derate leaves about
  8.9 ns of logic and wire, of which we plan 6 ns of logic per stage.
- SRAM read path: the 7.27 ns clock-to-output leaves about 1.4 ns to the
  capture flop; no logic is allowed there.
- Ports: after uncertainty, derate and up to 500 ps of port-register spread,
  about 4.7 ns remain inside for ``s_axis_*``, 4.3 ns for ``m_axis_*`` and
  7.6 ns for ``s_axil_*``, so each port has one flop near its pin and no logic
  beyond a gate.
- Paths between the clocks carry the pin-to-pin skew of the integration notes
  as extra uncertainty.
- IR drop: 3% of the supply per rail at the typical corner.
- Idle: standard-cell power at most 15% of full load, and at least 92% of
  flops behind clock gates.
- Power and area, from release 1.3 on: at most 60.0 mW in sign-off's power
  check and at most 845,000 um2 of placed cell area, on the frozen database
  and on both ECO databases. The spare cells of release 1.4 take 11,110 um2
  of that area. The 120 MHz grade's goals are 69.9 mW and 870,000 um2. Release 1.2 read 66.12 and 66.95 mW and 863,462 and
  863,513 um2. Both are goals of the project's sign-off configuration.
- Power and area of the three-level derivative, from release 1.6 on: at most
  63.0 mW and at most 1,150,000 um2 of placed cell area. Run efw3-3 reads
  62.16 mW and 1,143,128 um2 in sign-off; run efw3-2, before the clock
  trim's smaller drives, read 63.27 mW and 1,152,039 um2. Each goal lies
  between the two, about 1.3% and 0.6% above run efw3-3, so a change
  that gives back the trim's savings fails sign-off, while a rebuild or a
  metal ECO of a few hundred cells does not. The delivered database (run
  tready-3) reads 62.92 mW and 1,146,000 um2.
- Timing margin of the power work: core setup at least +0.30 ns at the slow
  corner on the frozen database, and hold at least 0 at every corner and mode.
