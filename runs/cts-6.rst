cts-6: stronger gate buffers and fewer repeaters on the latest path
===================================================================

The cts stage of commit e298da8, run on the scan database of route-2, 4
threads. Timing uses the flow's SDC and placement parasitics, and the clock
figures come from the clock skew report on the cts database. The "before"
column is cts-5 on the same input.

Cause
-----

Every register is balanced up to the latest one, so the mean insertion
follows the latest register before balancing. In cts-5 that was a group of
44 registers at the west end of band B, under the coarse root gate and the
nested gate ``_62776_``, at 2.92 ns. Its path had two ``sg13g2_buf_8`` gate
buffers, each driving eight stubs to repeaters placed beside it, and each
such repeater added a stage::

  clock_gate_121       sg13g2_buf_8   (2110, 1901)  in 0.339  loads 8
  clock_repeater_184   sg13g2_buf_16  (2117, 1927)  in 0.553  loads 1
  ...
  clock_gate_1591      sg13g2_buf_8   (800, 567)    in 2.002  loads 8
  clock_repeater_1628  sg13g2_buf_16  (797, 578)    in 2.259  loads 1
  clock_repeater_1629  sg13g2_buf_16  (490, 487)    in 2.489  loads 1

Trials on the unbalanced tree showed that each gate buffer of
``sg13g2_buf_16`` took 0.04 to 0.05 ns off that path and each dropped
repeater up to 0.09 ns, while the gate buffer then drove one stretch of
400 to 520 um itself.

Fix
---

- Every clock gate now drives an ``sg13g2_buf_16``.
- Before balancing, the repeaters beside their driver are taken out of the
  path to the latest register one at a time. A repeater stays out only if
  the latest arrival falls by at least 5 ps, otherwise it goes back. The loop
  ends when the latest path has no such repeater left, or after
  ``cts_shorten_rounds`` tries.

No instance or net name is involved. From the stage log::

  CTS 0 leaves upsized, worst register clock slew 0.157 ns at the slow corner
  CTS 3 of 3 repeaters beside their driver dropped from late paths, latest register 2.813 to 2.671 ns
  CTS balance round 1: 1759 delay buffers towards 2.671 ns
  ...
  CTS core_clk registers  5450  mean 2.571  min 2.491  max 2.687 ns
  CTS axil_clk registers  1189  mean 2.578  min 2.514  max 2.684 ns

The latest register before balancing went from 2.920 to 2.813 ns with the
stronger gate buffers and to 2.671 ns with the three repeaters dropped. It is
still in the same group. The next groups are under ``_62793_`` (coarse) at
2.567 ns and ``_62716_`` (front) at 2.548 ns.

Results
-------

==========================================  ===================  ===================
figure                                      cts-5                cts-6
==========================================  ===================  ===================
core_clk, slow (min, mean, max)             2.755 2.824 2.930    2.491 2.571 2.687
core_clk spread, slow                       0.175                0.196
core_clk, typical (min, mean, max)          1.713 1.832 1.971    1.571 1.685 1.806
core_clk, fast (min, mean, max)             1.132 1.270 1.415    1.060 1.175 1.331
axil_clk, slow (min, mean, max)             2.764 2.819 2.900    2.514 2.578 2.684
axil_clk spread, slow                       0.136                0.169
axil_clk, typical (min, mean, max)          1.726 1.776 1.829    1.575 1.634 1.714
axil_clk, fast (min, mean, max)             1.158 1.208 1.263    1.062 1.115 1.185
register clock pin slew, slow / typical     0.128 / 0.105        0.126 / 0.103
SRAM clock lead on the core mean, slow      0.632 to 0.756       0.566 to 0.764
worst SRAM read path setup slack, slow      1.72                 1.70
delay buffers in the tree                   3,194                2,990
hold buffers                                1,603                1,174
hold violations before repair (worst)       800 (-0.175)         657 (-0.144)
cells after the stage                       44,071               43,434
stage run time                              3.3 minutes          3.3 minutes
==========================================  ===================  ===================

Times are in ns. The clock skew report passes (``CLOCK SKEW PASS``), with
the mean insertion of both clocks under the 2.6 ns limit and both spreads
under 0.25 ns. The cts summary lines, before and after::

  cts  cells 44071  area 849183 um2  utilization 58.0%  core_clk WNS 0.152 TNS 0.000  axil_clk WNS 5.608 TNS 0.000  core_clk hold 0.042  axil_clk hold 0.051
  cts  cells 43434  area 845971 um2  utilization 58.0%  core_clk WNS 0.283 TNS 0.000  axil_clk WNS 5.861 TNS 0.000  core_clk hold 0.046  axil_clk hold 0.051

Open
----

The margin on the mean is 29 ps for core_clk and 22 ps for axil_clk, and it
is set by the one far group under ``_62776_``. A tree change that makes that
group later will fail the check again. The next step there would be to place
the nested gate nearer the middle of its registers, which this run did not
try.

Before balancing, the worst register clock slew was 0.157 ns at the slow
corner and no leaf was upsized, because the pins over 0.12 ns hang on
``sg13g2_buf_16`` drivers that have no stronger size. After balancing the
worst is 0.126 ns (slow) and 0.103 ns (typical). The slews on the nets that a
gate buffer now drives over its first stretch were not read on their own.

The core spread rose from 0.175 to 0.196 ns at the slow corner and fell from
0.258 to 0.235 ns at the typical one. The shortening loop adds about 45 s to
the stage, which still took 3.3 minutes in all. Routing was not run, so the
figures after extraction are not known.
