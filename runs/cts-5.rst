cts-5: delay chains on free sites, the reset synchronizer no longer late
=========================================================================

The cts stage of commit b2cf56d, run on the scan database of route-2, 4
threads. Timing uses the flow's SDC and placement parasitics, and the clock
figures come from the clock skew report on the cts database. The "before"
column is the stage of commit b2cc657 run on the same input, which gave the
route-2 cts summary line to the last digit.

Cause
-----

The four ``u_sync_core`` flops are the only registers on the ``clk`` pin net
outside the root gates, so they hang on their own root buffer and were 2.33 ns
early before balancing. Their chain went in front of the repeater beside that
root buffer, in the top row under the pin, where the root gates, their
buffers and the nested gates crowd every site. The chain's rows were stacked
upwards, clamped onto the top row, and spread by legalization over 60 um::

  clock_delay_2723   sg13g2_buf_2   2229  1912  in 0.159 out 0.309
  clock_delay_2741   sg13g2_buf_2   2059  1924  in 2.345 out 2.493
  clock_delay_2742   sg13g2_buf_2   2100  1882  in 2.495 out 2.665

The 20 buffers gave 2.51 ns against 2.07 ns by their count. In the same round
the repeater below the chain took one more buffer for the 8% that the chain
had held back, and the flops landed 0.35 ns after the latest register. The
chains behind ``u_gate_weight`` had the same fault on a smaller scale, with
0.15 to 0.18 ns per buffer and up to 0.09 ns of overshoot.

Fix
---

A chain is now placed on free sites within 150 um of its pin, up to eight
buffers abreast in a row, found from a map of the occupied sites that is
rebuilt every balance round. The pins below a new chain count it as closing
its whole gap, so that the held-back part is measured before it is topped up.
No instance or net name is involved. From the stage log::

  CTS balance round 1: 1801 delay buffers towards 2.920 ns
  ...
  CTS balance round 6: 22 delay buffers towards 2.920 ns
  CTS core_clk registers  5450  mean 2.824  min 2.755  max 2.930 ns
  CTS axil_clk registers  1189  mean 2.819  min 2.764  max 2.900 ns

Results
-------

==========================================  ===================  ===================
figure                                      before               cts-5
==========================================  ===================  ===================
core_clk, slow (min, mean, max)             2.761 2.850 3.274    2.755 2.824 2.930
core_clk spread, slow                       0.513                0.175
core_clk, typical (min, mean, max)          1.710 1.842 2.027    1.713 1.832 1.971
core_clk, fast (min, mean, max)             1.134 1.270 1.408    1.132 1.270 1.415
axil_clk, slow (min, mean, max)             2.765 2.828 2.913    2.764 2.819 2.900
axil_clk spread, slow                       0.148                0.136
axil_clk, typical (min, mean, max)          1.712 1.776 1.850    1.726 1.776 1.829
axil_clk, fast (min, mean, max)             1.142 1.203 1.263    1.158 1.208 1.263
SRAM clock lead on the core mean, slow      0.668 to 0.771       0.632 to 0.756
worst SRAM read path setup slack, slow      1.72                 1.72
delay buffers in the tree                   2,917                3,194
hold buffers                                1,558                1,603
hold violations before repair (worst)       736 (-0.147)         800 (-0.175)
cells after the stage                       43,752               44,071
stage run time                              3.1 minutes          3.3 minutes
==========================================  ===================  ===================

Times are in ns. The cts summary lines, before and after::

  cts  cells 43752  area 846361 um2  utilization 58.0%  core_clk WNS 0.189 TNS 0.000  axil_clk WNS 5.563 TNS 0.000  core_clk hold 0.046  axil_clk hold 0.055
  cts  cells 44071  area 849183 um2  utilization 58.0%  core_clk WNS 0.152 TNS 0.000  axil_clk WNS 5.608 TNS 0.000  core_clk hold 0.042  axil_clk hold 0.051

Open
----

The clock skew report still fails on the mean insertion of both clocks
(2.824 and 2.819 ns against 2.6 ns). Every register is balanced up to the
latest one, which before balancing is the far west corner of band B at
2.92 ns, 3.65 mm from the pin behind the coarse root gate and a nested gate.
The plan's clock tree section now derives this from the measured stage
delays. Reaching 2.6 ns needs about 0.3 ns off the far paths, for example
the repeaters beside the gate buffers (0.35 ns on the latest path), which
this run did not try. The 2.6 ns limit is unchanged.

The core spread fell from 0.317 to 0.258 ns at the typical corner and rose
from 0.274 to 0.283 ns at the fast one, where hold is repaired. Neither is
checked. Why hold repair needed 45 more buffers was not looked into. Routing
was not run, so the figures after extraction are not known.
