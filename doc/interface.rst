Ternopil-EFW interface specification
====================================

The block has two AXI4-Stream ports on the core clock, one AXI4-Lite port on
its own clock, and test pins. Everything a user sees at these ports is given
here; the function behind them is in the design plan.

Four revisions are specified, and the first three are released. Revision 1
is the first block. Revision 2 adds ``STATUS.DONE`` and reads another
``ID``. Revision 3, the three-level derivative, is revision 2 with a third
pyramid level, so ``GAINS.G2`` takes effect, and it reads its own ``ID``.
Revision 4, the two-megapixel derivative, is revision 3 with 1920-pixel
lines and frames of up to 1088 lines, and it reads its own ``ID``.
Revisions 1 to 3 take 1280-pixel lines and frames of up to 1024 lines. The
ports, their cycle timing and the register map are otherwise the same in all
four (see Revisions). The clock periods below are those of the 103 MHz
databases. The 120 MHz grade of revision 2 runs the same cycles at
8.333 ns.


Ports
-----

=====================  ===  ======  ========  ========================================
port                   dir  width   clock     function
=====================  ===  ======  ========  ========================================
``clk``                in   1                 core clock, 9.708 ns
``rst_n``              in   1       async     core reset, active low
``s_axis_tdata``       in   64      clk       pixel of both exposures
``s_axis_tvalid``      in   1       clk
``s_axis_tready``      out  1       clk       from a flop
``s_axis_tlast``       in   1       clk       last pixel of a line (checked only)
``s_axis_tuser``       in   1       clk       pixel (0, 0) of a frame
``m_axis_tdata``       out  16      clk       weight in [9:0], [15:10] zero
``m_axis_tvalid``      out  1       clk       from a flop
``m_axis_tready``      in   1       clk
``m_axis_tlast``       out  1       clk       last weight of a line
``m_axis_tuser``       out  1       clk       weight (0, 0) of a frame
``s_axil_aclk``        in   1                 register clock, 19.416 ns, ``clk`` / 2
``s_axil_aresetn``     in   1       async     register port reset, active low
``s_axil_awaddr``      in   12      aclk      byte address, bits [1:0] ignored
``s_axil_awvalid``     in   1       aclk
``s_axil_awready``     out  1       aclk
``s_axil_wdata``       in   32      aclk
``s_axil_wstrb``       in   4       aclk      byte enables
``s_axil_wvalid``      in   1       aclk
``s_axil_wready``      out  1       aclk
``s_axil_bresp``       out  2       aclk      OKAY (0) or SLVERR (2)
``s_axil_bvalid``      out  1       aclk
``s_axil_bready``      in   1       aclk
``s_axil_araddr``      in   12      aclk      byte address, bits [1:0] ignored
``s_axil_arvalid``     in   1       aclk
``s_axil_arready``     out  1       aclk
``s_axil_rdata``       out  32      aclk
``s_axil_rresp``       out  2       aclk      OKAY (0) or SLVERR (2)
``s_axil_rvalid``      out  1       aclk
``s_axil_rready``      in   1       aclk
``scan_en``            in   1                 scan shift enable, 0 in functional mode
``test_mode``          in   1                 test mode, 0 in functional mode
``scan_in``            in   12                scan chain inputs
``scan_out``           out  12                scan chain outputs
=====================  ===  ======  ========  ========================================

The AXI4-Lite port has no ``awprot`` or ``arprot``; every access is treated
alike. The pixel word and frame rules are in the plan (Formats, Framing).


Stream behaviour
----------------

- ``s_axis_tready`` is high whenever the input skid buffer has room, outside
  the flush and outside reset. In wait and frame states a beat is taken in the
  cycle it is offered while the datapath keeps up, also after an idle gap.
- The block takes one beat per clock inside a frame while ``m_axis_tready`` is
  high. A stalled sink fills the output FIFO and then stops the input. After
  a stall, ``s_axis_tready`` is high again after the second consecutive edge
  with ``m_axis_tready`` high. No beat is lost or repeated on either port.
- ``s_axis_tready`` is low from the cycle after a frame's last beat until
  the flush that follows it ends. While the last beat is due, ready is low for
  one cycle after each cycle in which it was high, whether or not a beat
  came, so a source that pauses just before the last beat sees ready toggle,
  and a ``tuser`` beat taken in place of the last beat is followed by one
  cycle with ready low. A source that leaves at least 19,216 clocks between
  frames (28,816 in revision 4) is not stalled.
- Output row ``r`` of a frame has left (its ``tlast`` beat transferred) before
  the last beat of input row ``r + 15`` is accepted.
- Beats before a frame's ``tuser`` are dropped. A ``tuser`` in mid-frame
  abandons the frame (plan, Framing). ``tlast`` errors set
  ``STATUS.LINE_ERR`` and are never acted on.

These rules hold in every revision. The third level adds no rows to the
latency or the flush, so revision 3 keeps the latency rule and the gap between
frames of the other two. Revision 4 keeps the latency rule, which is counted
in rows. Its flush of 15 lines takes 15 x 1920 = 28,800 advances, and with the
same 16 clocks for the handshake its minimum gap between frames is 28,816
clocks.


Register port behaviour
-----------------------

The port captures the address, data and strobes of every request in flops
before decoding them, so each response comes one ``s_axil_aclk`` edge after
its handshake. The edges below are rising edges of ``s_axil_aclk``, counted
from the edge on which a handshake completes (edge 0).

- Read. With the ``arvalid``/``arready`` handshake on edge 0, ``rdata`` and
  ``rresp`` are loaded and ``rvalid`` rises on edge 1. They are held until
  ``rready``.
- Write. With the later of the ``awvalid``/``awready`` and
  ``wvalid``/``wready`` handshakes on edge 0, the register is written and
  ``bvalid`` and ``bresp`` rise on edge 1. They are held until ``bready``.
- One read and one write can be outstanding at a time. ``arready`` is low
  from the read's address handshake until the edge of its ``rready``
  handshake, and ``awready`` and ``wready`` are each low from their own
  handshake until the edge of the ``bready`` handshake.

With ``rready`` and ``bready`` held high, the port takes a new read every
third edge, and a new write likewise.


Registers
---------

Addresses are byte offsets of 32-bit registers. Bits not listed read 0 and
ignore writes.

======  ===============  ========  =====  ======  ==========  ============================================
offset  register         field     bits   access  reset       meaning
======  ===============  ========  =====  ======  ==========  ============================================
0x000   ``ID``           ID        31:0   RO      revision    block identifier, one value per revision
0x004   ``CTRL``         COMMIT    0      W1S     0           write 1 to commit the live set; reads 1
                                                              while the commit is pending
0x008   ``STATUS``       LINE_ERR  0      W1C     0           a ``tlast`` was missing or early
                         ABORT     1      W1C     0           a ``tuser`` arrived in mid-frame
                         DROPPED   2      W1C     0           beats dropped while waiting for ``tuser``
                         DONE      3      W1C     0           a frame's flush has ended (revisions 2
                                                              to 4; reads 0 and ignores writes in
                                                              revision 1)
                         BUSY      8      RO      0           a frame or its flush is in progress.
                                                              Rises on the core edge after the edge
                                                              that takes a frame's ``tuser`` beat
                         FLUSH     9      RO      0           the flush is in progress. Rises on the
                                                              core edge after the edge that takes the
                                                              frame's last beat
0x00C   ``FRAME_LINES``  LINES     10:2   RW      240         frame height in units of 4 lines (reset
                                                              270 in revision 4)
0x010   ``GAINS``        G0        7:0    RW      86          level-0 gain, 6 fractional bits
                         G1        15:8   RW      85          level-1 gain
                         G2        23:16  RW      85          level-2 gain (revisions 3 and 4; no
                                                              effect in revisions 1 and 2)
0x040   ``CURVE0``       P0..P3    31:0   RW      table       point 4k + b in bits [8b+7:8b] of ``CURVEk``
...     ...
0x07C   ``CURVE15``      P60..P63  31:0   RW      table
======  ===============  ========  =====  ======  ==========  ============================================

``FRAME_LINES`` reads as the height in lines with bits [1:0] zero, so the
register reads 960 (0x3C0) after reset, or 1080 (0x438) in revision 4. The
core copy clamps the height to 8 to 1024, or 8 to 1088 in revision 4. The
reset curve is ``P[k] = max(0, 255 - 8 * |k - 32|)``, which gives
the ``CURVE`` reset words:

=========  ==========  =========  ==========  =========  ==========  =========  ==========
register   reset       register   reset       register   reset       register   reset
=========  ==========  =========  ==========  =========  ==========  =========  ==========
CURVE0     0x170F0700  CURVE4     0x978F877F  CURVE8     0xE7EFF7FF  CURVE12    0x676F777F
CURVE1     0x372F271F  CURVE5     0xB7AFA79F  CURVE9     0xC7CFD7DF  CURVE13    0x474F575F
CURVE2     0x574F473F  CURVE6     0xD7CFC7BF  CURVE10    0xA7AFB7BF  CURVE14    0x272F373F
CURVE3     0x776F675F  CURVE7     0xF7EFE7DF  CURVE11    0x878F979F  CURVE15    0x070F171F
=========  ==========  =========  ==========  =========  ==========  =========  ==========

The live registers read back what was written, not the copy in use. Reads of
an address outside the map return 0 with SLVERR, and writes there are ignored
with SLVERR. Writes to read-only bits are ignored with OKAY.

The status bits are read as they stand before the ``s_axil_aclk`` edge that
loads ``rdata`` (edge 1 of the read). A write to ``STATUS`` acts on the
sticky bits on the first core edge after the ``s_axil_aclk`` edge on which
its ``bvalid`` rises. A beat sets ``LINE_ERR``, ``ABORT`` or ``DROPPED`` on
the core edge after the edge that takes it.


Frame completion (revisions 2 to 4)
-----------------------------------

``STATUS.DONE`` tells the host that a frame has been taken in whole. It is set
on the core edge on which the frame's flush ends, the same edge on which
``BUSY`` and ``FLUSH`` fall and ``s_axis_tready`` rises again. It is set once
for every frame whose flush ends, and it stays set until a write of 1 to bit 3
with byte 0 enabled, or a core reset, clears it.

DONE covers the input side only. With ``m_axis_tready`` held high, the
frame's last weight beat has been transferred before DONE rises. A stalled
sink can leave the last weight beats of the frame, its final ``tlast`` among
them, in the output FIFO after DONE has risen, so a host that needs the whole
weight frame also waits for that ``tlast``. The output FIFO holds 8 weight
beats, so at most 8 remain after DONE.

When frames follow each other with no gap, the next ``tuser`` beat is taken on
the core edge after the DONE edge and ``BUSY`` rises one edge later. ``BUSY``
is then low for two core cycles (one ``s_axil_aclk`` cycle), the shortest gap
the block allows. Reads follow each other at best every third ``s_axil_aclk``
edge, six core cycles apart, so at most one read of a poll can fall into the
gap and a poll of ``BUSY`` can miss the end of a frame. DONE holds until it is
cleared, so a poll cannot miss it.

A core reset clears DONE whether or not the host has read it, and a host that
needs the bit reads ``STATUS`` before it resets the core. Software written for
revision 1 that clears ``STATUS`` by writing all ones clears DONE as well.


Ordering where requests meet
----------------------------

============================================  ===============================================
case                                          outcome
============================================  ===============================================
write address before, with or after data      all accepted; ``awready`` and ``wready`` are
                                                   independent and the register changes on the
                                                   edge after the one that completes the later
                                                   handshake
read and write of one register completing     the read returns the value from before the
on the same edge                              write
a second write before ``bready``              not accepted until the response is taken
byte strobes                                  only enabled bytes of RW fields change; W1S and
                                                   W1C bits act only with their byte enabled
commit while a load takes place (both on one  the load takes the earlier committed set; the
edge)                                         new commit stays pending for the next frame.
                                              The load is on the third core edge after the
                                              edge that takes the ``tuser`` beat, later
                                              while a stalled sink holds the datapath
commit in mid-frame                           the current frame keeps its settings; the next
                                                   frame's ``tuser`` loads the new set
writes after a commit, before the next frame  never reach the datapath without another commit
status clear on the core edge of a new event  the bit stays set
(for DONE, the end of a flush)
``STATUS`` read whose data is loaded on the   DONE reads 0, with ``BUSY`` and ``FLUSH`` 1; a
edge on which DONE rises                           read loaded on a later edge reads DONE 1
frames back to back with no gap               DONE is set at the end of each frame's flush,
                                                   once per frame, and a poll of ``BUSY`` can miss
                                                   the gap between them
``tuser`` in mid-frame                        the abandoned frame has no flush and sets no
                                                   DONE; the frame that the ``tuser`` beat starts
                                                   sets it at the end of its own flush
two commits before a frame start              the later committed set is loaded
``s_axil_aresetn`` while a commit is pending  the commit is cancelled; the datapath keeps
                                                   its copy
``rst_n`` while the register port is busy     the register port completes normally; the core
                                                   copy is reloaded from the committed set on the
                                                   fourth core edge that sees ``rst_n`` high
``rst_n`` alone in mid-frame or in a flush    DONE is cleared with the other sticky bits as
                                                   the core logic enters reset, and the cut frame
                                                   sets none; the next whole frame after the
                                                   release sets it
``s_axil_aresetn`` alone in mid-frame         the sticky bits, DONE among them, are kept; the
                                                   frame runs on and sets DONE at the end of its
                                                   flush
============================================  ===============================================


Reset behaviour at the ports
----------------------------

Each reset pin must stay low for at least 5 rising edges of its own clock with
both clocks running. A port's outputs fall after the second edge of its clock
that sees the pin low, and its logic enters reset on the third. At release
the logic leaves reset on the third edge that sees the pin high, and the
outputs may rise on the fourth.

===================  ========================================================================
reset                ports
===================  ========================================================================
``rst_n``            ``s_axis_tready`` and ``m_axis_tvalid`` low; the output FIFO is emptied
                     and the frame in progress is abandoned. After release, beats are
                     dropped until a ``tuser`` beat
``s_axil_aresetn``   ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low; a
                     transfer in progress is abandoned without a response
===================  ========================================================================

The first transfer offered in the first cycle after either port's outputs
are released is accepted normally. While the core logic is in reset,
``CTRL.COMMIT`` may read either value.


Revisions
---------

========  ==========  ==================================================================
revision  ``ID``      change
========  ==========  ==================================================================
1         0x45465701  first block
2         0x45465702  ``STATUS.DONE`` in bit 3 (Frame completion)
3         0x45465703  revision 2 with three pyramid levels, so ``GAINS.G2`` takes effect
                      (the three-level derivative)
4         0x45465704  revision 3 with 1920-pixel lines and ``FRAME_LINES`` from 8 to 1088,
                      1080 at reset (the two-megapixel derivative)
========  ==========  ==================================================================
