Run efw3-1: first trial of the three-level derivative
=====================================================

The derivative's sources (revision 2 with ``LEVELS = 3`` and ``ID``
0x45465703, ``make efw3_src``) were synthesized at 9.708 ns on the kit
update and taken through the floorplan, placement, scan, the clock tree and
global route (``make efw3_global_route``). The trial was judged at the clock
tree and global route with propagated clocks, the functional constraints and
the raised capacitance, not at placement.

.. image:: efw3-1.png

Size and outline
----------------

==============================================  ===========  =============
count                                           efw3         estimate
==============================================  ===========  =============
cells after synthesis, SRAMs included           93,328
standard cells that are neither buffer nor tie  46,452       46,400
ABC buffers taken out by the floorplan          46,864
standard cells after buffer removal             46,454       46,400
flops                                           8,896        about 8,800
standard-cell area after buffer removal         804,131 um2  0.80 mm2
==============================================  ===========  =============

The count is 0.1% over the depth study's figure, so the estimate stands. The
floorplan sizes the core from it::

    FLOORPLAN cell area 804131 um2, SRAM area 2639461 um2 (10 macros)
    FLOORPLAN core target 6497345 um2 at 53%, die 3152.52 x 2101.68 um, core 3132.36 x 2079.00 um
    FLOORPLAN channels 389.12 and 389.12 um, band A 366.62 um, band B 355.28 um

The three SRAM columns leave channels of 389 um (270 um on the two-level
die) and the four rows leave bands of 367 and 355 um. ``u_lb2`` takes its
slot in the third row, middle column, in R0.

Placement
---------

Left free, the placer put the output FIFO and most of the level-2 weight
unit and normalizer into the open north-east, over ``u_al_1``, which reaches
the east edge of the core. The FIFO's path to the east pins then runs round
that SRAM, as on the 120 MHz grade. Medians of the register positions (um):

=====================  ================  ==================
registers              left free         with guides
=====================  ================  ==================
output FIFO (92)       3036, 1259        2941, 483
``u_weight2`` (406)    2210, 1288        1259, 514
``u_normalize2`` (429) 2589, 1125        1684, 521
``u_decimate2`` (275)  1007, 543         905, 517
``u_recombine`` (353)  2872, 1279        2706, 1091
=====================  ================  ==================

Band B lies between y = 388 and 663 um. The flow now holds two groups of
registers, found by name, in boxes during global placement
(``placement_guides``, a per-level setting that is empty for the released
databases): the FIFO's registers in the last 400 um of band B at the east
edge, and the level-2 decimator, weight unit and normalizer in band B from
the east edge of ``u_lb1_*`` to the east edge of ``u_lb2``. Their logic
follows them. The registers are released before legalization. Regions
(``dbRegion`` groups) were tried first. Global placement diverged on them
(``GPL-0305``), and its log counted the whole core's fixed area against each
region.

Two other guide layouts were judged at placement and at the clock tree and
dropped. Taking the recombiner's registers into the east box as well
placed it in band B (median 2902, 521) but read -1.06 ns at placement
against -0.59 ns. An even grid of the held registers over each box, in place
of columns and with the recombiner in the east box, read -1.60 ns at the
clock tree on the level-1 normalizer's inputs, where the adopted layout read
+0.02 ns. In the picture the held
level-2 registers still stand in their 16 columns.

Detailed placement first stopped on overlaps (``DPL-0033``): placement repair
had sized up fixed capture flops of ``u_al_0`` and ``u_lb2``, whose read data
runs to the level-2 units and the recombiner, into their fixed neighbours.
The capture flops now keep their size through placement repair on this level
(``capture_keep_size``). Scan put 7,698 core flops in ten chains of 769 or
770 and 1,198 ``axil_clk`` flops in two of 599.

Clock tree
----------

The first tree used the plan's 1 mm regions. Its latest register before
balancing came at 2.875 ns, behind a nested gate of ``u_weight1`` that sat at
the middle of its registers' box, 0.9 mm east of the region root that feeds
it, because a few of its registers (the curve index) sit near the register
file. The path ran east to the gate and back west. Balancing to that
register needed 1,475 delay buffers and left a mean of 2.735 ns. Smaller
regions keep each nested gate near its region's root:

===========  ==================  ============  ============  =======  ======
region span  latest before (ns)  balance bufs  tree buffers  mean     spread
===========  ==================  ============  ============  =======  ======
1000 um      2.875               1,475         2,788         2.735    0.284
1400 um      2.780               1,332         2,775         2.643    0.257
700 um       2.733               1,321         2,812         2.604    0.228
500 um       2.633               1,361         2,929         2.495    0.194
===========  ==================  ============  ============  =======  ======

Figures at the slow corner from the clock tree stage's own report
(placement parasitics). The derivative takes 500 um (``cts_region_span``),
the only span that keeps the plan's mean of 2.6 ns with room. It needs about
the same number of buffers in all as 700 um. The clock report on this tree::

    slow   core_clk     2.436    2.496    2.631    0.195      7698     0.117
    slow   axil_clk     2.436    2.492    2.592    0.155      1198     0.119
    CLOCK SKEW PASS

The SRAM clock pins lead the register mean by 0.601 to 0.761 ns, with a slew
of 0.044 to 0.048 ns at the slow corner.

Worst paths by class
--------------------

Slow corner, functional constraints, propagated clocks, placement
parasitics at the clock tree and global-route parasitics after it, scan flops
and clock gates in place, 5% derate and 0.3 ns uncertainty. Slack in ns,
none under 0:

==============================================  ==========  ============
class                                           clock tree  global route
==============================================  ==========  ============
position stream to ``u_align``                  +0.347      +0.741
position stream to ``rd_w0``, ``rd_w1``         +0.355      +0.542
position stream to ``u_linebuf2``               +2.722      +2.699
position stream to ``u_recombine``              +3.741      +3.573
``m_axis_tready`` to nested gate enables        +1.295      +1.283
``m_axis_tready`` to FIFO entries               +1.180      +1.136
FIFO room to ``advance``                        +3.389      +3.373
level-2 decimator                               +3.179      +3.181
level-2 weight unit                             +0.700      +0.626
level-2 normalizer                              +0.768      +0.888
level-2 line buffer                             +0.578      +0.553
level-0 weight unit                             +0.020      +0.388
level-0 and level-1 normalizers                 +0.578      +0.924
input stage                                     +0.595      +0.930
``s_axis_tvalid`` to the interface root gate    +0.204      +0.177
SRAM reads                                      +1.753      +1.753
SRAM inputs (``u_lb1_0`` ``A_MEN``)             +0.183      +0.049
``axil_clk`` to ``core_clk``                    +4.337      +4.310
all ``core_clk``                                +0.020      +0.049
==============================================  ==========  ============

The position stream starts at the input stage's ``pos_col`` and ``pos_row``
flops, which synthesis names after the ``u_linebuf2`` port they feed. Its
worst path at three levels ends at the alignment buffer's write strobe and the
``W1`` row select, not at the ``W2`` reader. The flow's own summaries, with
the flow SDC::

    cts           cells  61206  core_clk WNS 0.020  axil_clk WNS 5.729  core_clk hold 0.045
    global_route  cells  62162  core_clk WNS 0.061  axil_clk WNS 5.736  core_clk hold -0.258  overflow 0

Setup at the slow corner is within 5% of the period at both stages, with no
class under 0, so the trial goes on to routing unchanged. The hold estimate
at global route (-0.258 ns) is left to the route ECO's extracted parasitics,
as on the 120 MHz grade. Not checked in this run: timing at the typical and
fast corners, and hold on extracted parasitics.
