Ternopil-EFW interface specification
====================================

The block has two AXI4-Stream ports on the core clock, one AXI4-Lite port on
its own clock, and test pins. Everything a user sees at these ports is given
here; the function behind them is in the design plan.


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
  high. A stalled sink fills the output FIFO and then stops the input. No beat
  is lost or repeated on either port.
- ``s_axis_tready`` is low from the cycle after a frame's last beat until
  the flush that follows it ends. While the last beat is due, ready is low for
  one cycle after each cycle in which it was high and no beat came, so a
  source that pauses just before the last beat can see ready toggle. A source
  that leaves at least 19,216 clocks between frames is not stalled.
- Output row ``r`` of a frame has left (its ``tlast`` beat transferred) before
  the last beat of input row ``r + 15`` is accepted.
- Beats before a frame's ``tuser`` are dropped. A ``tuser`` in mid-frame
  abandons the frame (plan, Framing). ``tlast`` errors are counted, never
  acted on.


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
0x000   ``ID``           ID        31:0   RO      0x45465701  block identifier
0x004   ``CTRL``         COMMIT    0      W1S     0           write 1 to commit the live set; reads 1
                                                              while the commit is pending
0x008   ``STATUS``       LINE_ERR  0      W1C     0           a ``tlast`` was missing or early
                         ABORT     1      W1C     0           a ``tuser`` arrived in mid-frame
                         DROPPED   2      W1C     0           beats dropped while waiting for ``tuser``
                         BUSY      8      RO      0           a frame or its flush is in progress
                         FLUSH     9      RO      0           the flush is in progress
0x00C   ``FRAME_LINES``  LINES     10:2   RW      240         frame height in units of 4 lines
0x010   ``GAINS``        G0        7:0    RW      86          level-0 gain, 6 fractional bits
                         G1        15:8   RW      85          level-1 gain
                         G2        23:16  RW      85          level-2 gain (no effect with two levels)
0x040   ``CURVE0``       P0..P3    31:0   RW      table       point 4k + b in bits [8b+7:8b] of ``CURVEk``
...     ...
0x07C   ``CURVE15``      P60..P63  31:0   RW      table
======  ===============  ========  =====  ======  ==========  ============================================

``FRAME_LINES`` reads as the height in lines with bits [1:0] zero, so the
register reads 960 (0x3C0) after reset. The core copy clamps the height to 8
to 1024. The reset curve is ``P[k] = max(0, 255 - 8 * |k - 32|)``, which gives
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
edge)                                         new commit stays pending for the next frame
commit in mid-frame                           the current frame keeps its settings; the next
                                                   frame's ``tuser`` loads the new set
writes after a commit, before the next frame  never reach the datapath without another commit
status clear in the cycle of a new event      the bit stays set
two commits before a frame start              the later committed set is loaded
``s_axil_aresetn`` while a commit is pending  the commit is cancelled; the datapath keeps
                                                   its copy
``rst_n`` while the register port is busy     the register port completes normally; the core
                                                   copy is reloaded from the committed set at the
                                                   core's release
============================================  ===============================================


Reset behaviour at the ports
----------------------------

Each reset pin must stay low for at least 5 rising edges of its own clock with
both clocks running. The outputs of a port fall one edge before its logic
enters reset and are released one edge after its logic leaves reset.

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
are released is accepted normally.
