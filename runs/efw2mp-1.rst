Run efw2mp-1: first trial of the two-megapixel derivative
=========================================================

The derivative's sources (revision 4, ``make efw2mp_src``) were synthesized
at 9.708 ns on the kit update and taken through the floorplan, placement,
scan, the clock tree and global route (``make efw2mp_global_route``, commit
1699a48). The trial was judged at the clock tree and global route with
propagated clocks, the functional constraints and the raised capacitance.

.. image:: efw2mp-1.png

Sources and bench
-----------------

Revision 4 passed sign-off's lock, design and bench checks on the RTL in
29 s with every case at 1,920 pixels, the stream case a frame of 1,088
lines (2,088,960 beats, 9.5 s in Verilator). The workload run printed
``FIGURE pixels_per_kcycle 1000``. Coverage is 100% of lines and 99.4% of
branches. Mutants are 24 of 30 against a bar of 26 (pending row
``efw2mp:mutants``). The four-state reset check and the idle gate check pass
on the RTL and the synthesized netlist, and the long sink stall check on the
RTL. The released cases regenerate byte-identical with the model's new
width and height options.

Each case that cuts a frame or injects a line error gives its points in rows
and columns, and reaches this outcome at 1,920 pixels:

==============  ============================================  ==========================
case            cut or error                                  outcome
==============  ============================================  ==========================
config          tuser at row 14, column 280                   partial weight frame, 264 weights
framing         early tlast at (1, 500), long line at         line errors, then a long line
                (3, 1919) and (7, 1919)                       at column 1,919
framing         tuser at row 14, column 480                   partial weight frame, 464 weights
framing         tuser at row 0, column 700                    silent abort
model_framing   tuser at row 15, column 800                   first weight row and part of the second
resets          core reset at row 14, columns 480 and 680     partial weight frames, 464 and 664 weights
resets          core resets before row 14                     no weights
stream          none, 1,088 lines                             whole frame
==============  ============================================  ==========================

Size and outline
----------------

==============================================  ===========  =============
count                                           efw2mp       estimate
==============================================  ===========  =============
cells after synthesis, SRAMs included           93,145
standard cells that are neither buffer nor tie  46,372       46,600
ABC buffers taken out by the floorplan          46,762
instances after buffer removal, SRAMs included  46,374
flops                                           8,829
standard-cell area after buffer removal         802,121 um2  0.815 mm2
==============================================  ===========  =============

The count is 0.5% under the plan's estimate, so the estimate stands::

    FLOORPLAN cell area 802121 um2, SRAM area 2830890 um2 (9 macros)
    FLOORPLAN core target 6854738 um2 at 53%, die 3237.57 x 2158.38 um, core 3217.41 x 2135.70 um
    FLOORPLAN channels 431.36 and 431.84 um, band A 393.08 um, band B 385.52 um
    FLOORPLAN east band 881.52 um from 638.04 to 1519.56 um, 801.52 um inside the halos

``u_al_1`` stands in R0 at the north edge and ``u_al_0`` in MX at the south
edge of the east column. The power grid has a macro grid for each SRAM
group, and the floorplan check's new supply item finds all 1,800 Metal4
supply pins of the nine SRAMs joined to a Metal5 strap. With the grid of the
default group alone, 400 pins of the two 2048x64 stay bare and the flow's
supply check stops (``PSM-0069``).

Placement and scan
------------------

Global placement ended at an overflow of 0.10 with the output FIFO held at
the east pins and the level-2 units in band B. Holding the alignment logic
and the recombiner in the east band as well raised the global wire length
from 2.475e6 to 2.822e6 um, so they stay free. Legalization gave
3,098,340 um, and the name-order flips took 18,798 of 49,811 candidates
(3,083,190 to 3,042,493 um). Scan put 7,631 core flops in ten chains of 763
or 764 and 1,198 ``axil_clk`` flops in two of 599.

Clock tree
----------

With the plan's regions of 500 um the register mean came at 2.641 ns,
over the 2.6 ns target. The regions were made smaller until the mean met the
target: 2.834, 2.641, 2.614 and 2.598 ns at 700, 500, 400 and 300 um. The
trial keeps 300 um, at the cost of 266 more delay buffers than at 500 um.
In the tree as built, the latest register is a ``u_weight1`` curve flop in
band A at (1642, 1467) um, at 2.736 ns. It is clocked through a nested gate
placed in the channel between the west and middle columns at (1165,
1089) um, whose loads lie in both places, so its path runs down to the
channel and back. The stages of that path:

==============================================  ========
stage                                           ns
==============================================  ========
pin, root buffer, ``u_gate_weight`` and buffer  0.392
two repeaters to band A, node                   0.529
node, nested gate and its buffer                0.655
node and repeater to the channel                0.454
repeater back to band A, node and leaf          0.706
==============================================  ========

The clock report on the clock tree database, slow corner::

    corner clock          min     mean      max   spread registers  max slew
    slow   core_clk     2.538    2.598    2.743    0.205      7631     0.118
    slow   axil_clk     2.539    2.593    2.683    0.144      1198     0.120
    CLOCK SKEW PASS

The 1024x64 leads are 0.669 to 0.776 ns and the 2048x64 leads 1.236 and
1.261 ns, with SRAM clock slews of at most 0.050 ns. The tree stage put in
1,587 balance buffers (``efw3``: 1,281) and 1,081 hold buffers (1,646).

Global route first stopped in the SRAM diode step: five input pins of
``u_lb0_3`` found no site within 10 um along the row, because eight region
root repeaters (``sg13g2_buf_16``) stand in band A's first rows above that
SRAM's pins. The derivative lets its diodes sit up to 24 um along the row.
Global route then ended with no overflow and 5,655 mm of wire.

Timing by class
---------------

Worst setup slack by class at the slow corner with propagated clocks (ns),
on placement parasitics at the clock tree stage and on a new global route of
the global route database:

==============================================  ===========  ============
class                                           clock tree   global route
==============================================  ===========  ============
SRAM reads 2048x64 (leads 1.236 and 1.261 ns)   +0.622       +0.647
SRAM reads 1024x64                              +1.782       +1.809
SRAM inputs and enables 1024x64                 +0.366       +0.756
SRAM inputs and enables 2048x64                 +5.664       +5.505
position stream to ``rd_w0``, ``rd_w1``         +0.438       +0.523
position stream to ``u_align``                  +0.917       +0.724
position stream to ``u_linebuf2``               +2.856       +2.556
position stream to ``u_recombine``              +3.523       +3.261
``m_axis_tready`` to gate enables               +1.506       +1.387
level-0 weight                                  +0.083       -0.277
level-1 weight                                  +0.465       -0.113
level-1 normalizer                              +0.694       +0.103
level-2 weight, normalizer, line buffer         +0.574       +0.064
``axil_clk`` to ``core_clk``                    +2.152       +1.823
all ``core_clk``                                +0.083       -0.277
==============================================  ===========  ============

The flow's own report at global route reads -0.084 ns on one level-0
weight endpoint (the curve lookup into ``exposedness``) and hold -0.114 ns,
which the route ECO repairs on extracted parasitics. Both the worst class and
the flow's reading are well within 5% of the period (0.485 ns).

The 2048x64 reads keep +0.62 to +0.65 ns at leads of 1.24 to 1.26 ns, so
their capture stays single-cycle and no multicycle path is added. The
estimate of the plan (L - 0.66 ns) was pessimistic by about 0.04 ns. The
position stream, ``efw3``'s worst class, keeps more than +0.4 ns, since its
readers now sit together at the west end of the east band.

Not run in this trial: detailed routing and sign-off (run efw2mp-2).
