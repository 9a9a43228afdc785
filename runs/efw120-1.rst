Run efw120-1: first trial of the 120 MHz grade
==============================================

Before the grade's own layout, release 1.4's kit-update database was timed at
8.333 ns with its extracted parasitics (``build/eco/efw.odb`` and its SPEF,
slow corner, the grade's ``func`` constraints). Then the grade's sources,
revision 2 without a timing patch, were synthesized at 8.333 ns with the
banned cells excluded and taken through the floorplan, placement, scan and
the clock tree on the kit update's wire values (``make efw120_cts``).

Release 1.4's layout at 8.333 ns
--------------------------------

That layout was repaired until its slack was positive at 9.708 ns, so it
shows which classes lack margin, not what the grade's own repair reaches::

    CLOCK core_clk setup wns -0.806592 tns -36.74002799999999
    CLOCK axil_clk setup wns 3.913329 tns 0.0

123 endpoints were under 0. The classes, with their worst slack in ns and the
number of endpoints within 0.3 ns of failing:

=============================================  =========  ======
path class                                     endpoints  worst
=============================================  =========  ======
``pos_col`` to the row select (``rd_w1``)      16         -0.807
``m_axis_tready`` to nested gate enables       8          -0.680
``m_axis_tready`` to the output FIFO entries   50         -0.490
normalizer divider stages, level 0             43         -0.465
input counters to ``pos_in_image``             1          -0.451
input counters to ``s_axis_tready``            1          -0.344
``m_axis_tready`` to ``m_axis_tdata``          10         -0.293
normalizer divider stages, level 1             23         -0.045
``s_axis_tvalid`` to the interface root gate   1          -0.099
SRAM reads (nine SRAMs)                                   +0.459
=============================================  =========  ======

The SRAM reads have room. The worst, from ``u_lb0_2``, reads the SRAM's
clock-to-output as 7.70 ns with the late derate, and the alignment SRAM 0's
clock pin leads its capture register by 0.44 ns on this path. The worst SRAM
inputs are the enables of the level-1 line buffers from the configuration
copy ``cfg_lines`` (``u_lb1_1`` ``A_MEN`` +0.609 ns, ``u_lb1_0`` +0.887 ns).
The lead target of 0.62 ns therefore stays.

Trial at the clock tree
-----------------------

Synthesis at 8.333 ns gave 31,244 cells (31,180 at 9.708 ns) and about the
same area. With ideal clocks the scan stage read -1.873 ns, the input
stage's ready flop from its column counter, because placement repairs only
slew and load. The clock tree stage's setup repair, with propagated clocks,
then closed all but two endpoints::

    cts  cells 41718  area 794012 um2  core_clk WNS -0.425 TNS -0.845
         axil_clk WNS 3.826  core_clk hold 0.046  axil_clk hold 0.052

=================================================  ======================
endpoint and cause                                 slack (ns)
=================================================  ======================
``s_axis_tready`` flop from ``pos_col``            -0.425
interface root gate enable from ``s_axis_tvalid``  -0.420
normalizer level 1, remainder and stages           +0.051 to +0.070
normalizer level 0 stages                          +0.087
=================================================  ======================

The ready flop's path starts at ``pos_col[1]`` and runs through three fanout
buffers of the counter, the compare ``pos_col == LAST_COLUMN - 1`` (about
4.6 ns to its last NAND4), three ``sg13g2_buf_8`` along a long wire and the
state machine's next state into ``s_axis_tready``::

    pos_col[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)     3.02
    _43570_/Y (sg13g2_nand4_1)                     8.04
    wire336/X (sg13g2_buf_8)                       8.80
    _60818_/Y (sg13g2_a221oi_1)                   10.33
    slack (VIOLATED)                              -0.43

The interface gate is a root gate under the ``clk`` pin, clocked at
0.16 ns, while ``s_axis_tvalid`` counts from the reference register at
2.52 ns and enters at the west edge. The repeaters took the wire to 7.28 ns,
and the OR gate that joins ``s_axis_tvalid`` with the registered wake terms
sat between the pins and the gate and drove the rest itself::

    wire3173/X (sg13g2_buf_16)                     7.28
    _60776_/X (sg13g2_or2_2)    0.16 pF            8.12
    u_gate_if.u_cell/GATE                          8.25
    slack (VIOLATED)                              -0.42

Fixes for run efw120-2
----------------------

- Grade timing patch: the input stage keeps the compare as a flag,
  ``col_before_last``, loaded from ``next_col`` whenever ``pos_col`` loads
  and reset with it, and ``last_pixel`` and ``flush_end`` read the flag. The
  flag equals ``pos_col == LAST_COLUMN - 1`` after every edge, since both
  load on the same enable and reset together, so no cycle at the ports
  changes.
- Clock tree stage: the enable driver of each gate in
  ``enable_beside_gates`` (the interface gate in this grade) is placed one
  row under its root gate before the tree is built, so the repeaters carry
  ``s_axis_tvalid`` to the OR gate and the OR gate drives a short net.

Not checked in this run: hold at global route and after routing, the clock
report and power.
