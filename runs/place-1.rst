place-1: first placed floorplan, three levels
=============================================

The first run of the flow through detailed placement, on the RTL of commit
79a0259 (``LEVELS = 3``, ten SRAMs) with the flow scripts as they were then,
before they were committed. Timing is at the slow corner with ideal clocks and
placement parasitics.

========  ========  ====================  ====================  ========
cells     area um2  core_clk WNS / TNS    axil_clk WNS / TNS    overflow
========  ========  ====================  ====================  ========
60,523    1,058,323 -1.769 / -32.970 ns   -0.025 / -0.025 ns    0
========  ========  ====================  ====================  ========

The worst paths, from report_checks::

    Startpoint: g_level2.u_linebuf2.pos_col[0]$_DFF_PN0_
    Endpoint: rd_w1[15]$_DFF_P_
         3    0.129    1.678    1.650    4.289 ^ _098702_/Y (sg13g2_nor2_1)
    -1.769   slack (VIOLATED)

    Startpoint: s_axis_tvalid (input port clocked by core_clk)
    Endpoint: s_axis_tready$_DFF_PN0_
     2    0.465    1.119    1.839    5.739 ^ s_axis_tvalid (in)
    -1.851   slack (VIOLATED)          (an earlier run of the same day)

Diagnosis:

- The reader of the alignment buffer decodes the position through weak
  single-drive gates loaded with up to 0.13 pF, since the flow ran only
  ``repair_design`` at placement and no timing repair. Synthesis had merged
  the equal position registers of the line buffer and the aligner, so one
  register fed both units across the die.
- ``s_axis_tvalid`` went through nine levels of framing logic before its flop
  (state, line counters, ready), against the plan's rule of one flop at each
  port and no logic beyond a gate.

Fixes that followed: every stream input now goes straight into a port flop
and the skid buffer holds three beats (commit a2c33d6), and the depth moved
to two levels (depth-1), which removed the level-2 line buffer from the
aligner's neighbourhood. place-2 gives the result.
