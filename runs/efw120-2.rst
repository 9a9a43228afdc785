Run efw120-2: the 120 MHz grade to GDS
======================================

Run efw120-1's two fixes went in (the input stage's registered column compare
in the grade's timing patch, and the interface gate's enable driver beside
its root gate), and the grade went from synthesis through the route ECO to
GDS with ``make efw120``. Hold repair at global route was left out, as the
plan's speed grade section sets out. The route ECO's three passes left the
core clock spread at 0.258 ns, so a fourth pass was added for the grade.

Clock tree and global route
---------------------------

At the clock tree both fixed endpoints had room, and no endpoint was under 0
with propagated clocks and placement parasitics::

    cts  cells 41742  area 791933 um2  core_clk WNS 0.072 TNS 0.000
         axil_clk WNS 3.828  core_clk hold 0.043  axil_clk hold 0.052
    CTS _60826_ beside u_gate_if.u_cell

The ready flop read +0.877 ns and the interface gate's enable +0.033 ns. The
smallest slacks were spread over the classes (nested gate enables from
``m_axis_tready`` +0.058 ns, the decimator +0.084 ns, the row select +0.093 ns,
normalizer level 1 +0.100 ns), so the run went on to routing. Global route
had no overflow in any of its three routes. Its estimate read setup at
-0.213 ns, from ``m_axis_tready`` to a nested gate, whose net detours round
the alignment SRAM ``u_al_1`` (finding G1 of the design review), and hold at
-0.427 ns at the fast corner on a clock net of 0.31 pF that the estimate
reads long::

    global_route  core_clk WNS -0.213 TNS -0.459  core_clk hold -0.427 TNS -13.670
    route         core_clk WNS -0.115 TNS -0.209  core_clk hold -0.041 TNS -0.117  drc 0

After detailed routing, on extracted parasitics, the same hold path read
-0.041 ns and the worst setup path was a weight curve lookup at level 1
(-0.115 ns). The ``m_axis_tready`` paths were no longer among the five
worst.

Route ECO
---------

==========  =====================  =======  =======  ============  ============
pass        clock trim             setup    hold     hold buffers  cells changed
==========  =====================  =======  =======  ============  ============
1           83 out, 416 in         +0.112   -0.113   286 + 59      778
2           31 out, 13 in          +0.106   -0.063   59            73
3           5 out, 385 in          +0.096   +0.029   134 + 8       527
4           8 out, 3 leaves sized  +0.096   +0.051   9 + 1         14
==========  =====================  =======  =======  ============  ============

Setup and hold are the flow's figures in ns after each pass's extraction
(slow corner for setup, fast for hold). Hold buffers are those set beside
endpoints on extracted parasitics plus those of ``repair_timing``.

After the third pass the clock report failed::

    slow   core_clk     2.460    2.559    2.718    0.258      5450     0.119
    FAIL core_clk spread 0.258 ns at the slow corner, limit 0.250 ns

Seven registers of ``u_linebuf0`` (the ``access_source`` and
``capture_source`` bits) sat on one leaf 0.08 ns above every other
register. Their path runs from ``clock_node_247`` (``sg13g2_buf_8``,
0.273 pF) through ``clock_repeater_248`` (0.265 pF) to ``clock_leaf_228``,
and holds no delay buffer, so the trim had nothing to take
out. The third pass's 385 new delay buffers had been placed on estimated
wires that extraction read up to 0.12 ns off, and had moved that leaf to the
top. Timed on the third pass's extraction, ``clock_leaf_228`` as
``sg13g2_buf_8`` took 0.054 ns off the leaf, ``sg13g2_buf_16`` 0.057 ns and
``clock_node_247`` as ``sg13g2_buf_16`` another 0.10 ns, which would have
moved the node's other four branches as well.

The fix is a fourth pass for the grade (``ECO_PASSES``, three at 103 MHz).
A pass after the third adds no delay chains. It sizes up each leaf buffer
whose registers all arrive above the first window (register median plus
0.08 ns) and takes delay out of wholly late branches as before::

    TRIM 3 late leaf buffers sized up, above 2.640 ns
    TRIM 8 delay buffers removed, registers 2.460 to 2.663 ns, second window 2.493 to 2.663 ns
    ECO 30 nets to route again, 14 cells new, resized or moved

==========================  ==================  ==================
figure, slow corner         after pass 3        after pass 4
==========================  ==================  ==================
core register mean          2.559 ns            2.559 ns
core spread                 0.258 ns            0.204 ns
``axil_clk`` spread         0.203 ns            0.178 ns
SRAM clock leads            0.588 to 0.700 ns   0.588 to 0.699 ns
SRAM clock pin slew         0.042 to 0.046 ns   0.042 to 0.046 ns
==========================  ==================  ==================

Worst paths by class
--------------------

Worst setup slack in ns at the slow corner with the grade's functional
constraints and extracted parasitics, on release 1.4's kit-update database
and on this run's final database (``build/efw120/final``):

=============================================  ==================  ========
path class                                     1.4 at 8.333 ns     efw120-2
=============================================  ==================  ========
``pos_col`` to the row select (``rd_w1``)      -0.807 (16 under)   +0.096
``m_axis_tready`` to nested gate enables       -0.680 (8 under)    +0.455
``m_axis_tready`` to the output FIFO entries   -0.490 (37 under)   +0.606
``m_axis_tready`` to ``m_axis_tdata``          -0.293 (7 under)    +0.647
normalizer, level 0                            -0.465 (35 under)   +0.687
normalizer, level 1                            -0.045 (4 under)    +0.725
weight curve, level 1                          -0.239 (1 under)    +0.100
weight curve, level 0                          -0.012 (1 under)    +0.614
input stage to ``pos_in_image``                -0.451              +0.705
input stage to ``s_axis_tready``               -0.344              +0.776
input stage to the framing state               -0.030              +1.091
``s_axis_tvalid`` to the interface root gate   -0.099              +0.521
SRAM reads                                     +0.459              +0.354
SRAM inputs                                    +0.609              +1.691
``axil_clk`` to ``core_clk``                   +2.436              +2.274
``core_clk`` to ``axil_clk``                   +4.737              +4.481
all ``core_clk`` endpoints                     -0.807 (123 under)  +0.096
=============================================  ==================  ========

The ``m_axis_tready`` net still routes round ``u_al_1``, but repair sized its
port buffer and the paths keep over 0.45 ns, so the output FIFO stayed where
placement put it. The SRAM reads keep +0.354 ns with leads of 0.588 to
0.699 ns, 0.1 ns less than on release 1.4, and the SRAM inputs keep
+1.691 ns.

Hold buffers
------------

With no hold repair at global route, the grade's hold buffers come from the
clock tree stage (1,484, on placement parasitics) and the route ECO (556 over
its four passes, on extracted parasitics), about 2,040 against release 1.4's
2,831. The census in the release record gives the exact counts by cause.

Final database::

    SUMMARY final  cells 43938  area 810471 um2  core_clk WNS 0.096 TNS 0.000
                   axil_clk WNS 3.796  core_clk hold 0.051  axil_clk hold 0.058  drc 0

The flow's electrical report listed one fanout of 9 after the third pass, an
inverter driving four cells and five antenna diodes, which sign-off counts as
capacitance and not as fanout. After the fourth pass it listed none.

Not run here: sign-off's own timing, power and the project checks, which the
release record gives.
