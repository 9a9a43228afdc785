cts-4: a tree built to the derived target, and scan chains by clock leaf
=========================================================================

The flow of commit 66fb119 (``make cts clock_skew``) from synthesis on the
frozen RTL, 4 threads, with the clock skew report of commit 78b3dfe. Timing
uses the flow's SDC and placement parasitics; the clock figures come from
scripts/clock_skew.tcl. The "before" column is the tree of cts-3, rebuilt
in this worktree with the flow of commit f404003, which gave the cts-3
summary line to the last digit.

Cause
-----

The cts-3 tree was 3.7 ns deep. Of the 3.71 ns register mean at the slow
corner, 1.30 ns were our own ``sg13g2_buf_2`` chains that brought the other
root gate groups up to the interface gate's group, and 0.34 ns were the tree
builder's own delay buffers. The interface group was late because its gate,
placed at the middle of its loads, fed registers across the whole die. The
builder's H-tree from there ran unbuffered wires of up to 1.4 mm, one of
them 1.1 mm from a leaf buffer to the ``u_input.port_data`` registers,
whose clock pins read a 0.52 ns slew. A register spread of 0.57 ns left
about 1,700 hold buffers on paths into scan inputs.

Fix
---

The stage now builds the tree itself, as laid out in the plan's clock tree
section. The root gates sit under the ``clk`` pin, nodes sit at the near
corner of their part rather than at its middle, nested gates move to the
pin's side of their loads, and delay chains pad each early subtree once at
its top. The tree is then fixed in place, and the scan chains are stitched
again leaf by leaf. From the stage log::

  CTS 177 clock gates, 2680 tree buffers
  CTS core_clk registers  5450  mean 1.902  min 0.559  max 2.609 ns
  CTS balance round 1: 2110 delay buffers towards 2.609 ns
  ...
  CTS balance round 6: 10 delay buffers towards 2.609 ns
  CTS core_clk registers  5450  mean 2.513  min 2.452  max 2.672 ns
  CTS scan chains restitched: 4568 of 6616 hops under one leaf, 9 unloaded buffers removed
  [INFO RSZ-0032] Inserted 2471 hold buffers.
  CTS every clock net drives at most eight loads

Results
-------

==========================================  ===================  ===================
figure                                      cts-3                cts-4
==========================================  ===================  ===================
core_clk mean, slow (min to max)            3.713 (3.424-3.994)  2.513 (2.450-2.671)
core_clk mean, typical (min to max)         2.525 (2.309-2.807)  1.669 (1.556-1.811)
axil_clk mean, slow (min to max)            3.682 (3.511-3.792)  2.513 (2.449-2.605)
axil_clk mean, typical (min to max)         2.346 (2.241-2.409)  1.609 (1.552-1.692)
SRAM clock lead on the core mean, slow      0.682 to 0.784       0.618 to 0.768
SRAM clock lead, typical                    0.310 to 0.551       0.306 to 0.479
largest register clock pin slew, slow       0.521                0.108
largest register clock pin slew, typical    0.506                0.097
register clock pins over 150 ps, typical    45                   0
scan hops under one leaf buffer             1,976 of 6,616       4,568 of 6,616
clock tree cells (area)                     2,302 (92,696 um2)   5,815 (114,363 um2)
hold buffers                                12,982               2,473
cells after the stage                       58,247               51,283
``make cts clock_skew``                     5.3 minutes          3.5 minutes
==========================================  ===================  ===================

Times are in ns. The cts summary lines, before and after::

  cts  cells 58247  area 976330 um2  utilization 60.3%  core_clk WNS -0.097 TNS -0.097  axil_clk WNS -0.707 TNS -7.220  core_clk hold 0.031  axil_clk hold 0.046
  cts  cells 51283  area 903386 um2  utilization 59.0%  core_clk WNS  0.568 TNS  0.000  axil_clk WNS  0.128 TNS  0.000  core_clk hold 0.034  axil_clk hold 0.049

The clock skew report passes: the crossing paths' mean skew is -0.033 ns
(core to AXI4-Lite) and 0.000 ns (AXI4-Lite to core) at the slow corner,
with equal tree means, and every root gate is one buffer below the pin. The
same report fails on the cts-3 tree with four misses (spreads of 0.571 and
0.281 ns, means of 3.713 and 3.682 ns). The scan shift simulation passes on
the cts database with the rewritten chain list.

Hold buffers that remain
------------------------

Of the 2,473 hold buffers, 1,913 sit on paths from a register to a
register's D pin, and 1,817 of those run between registers behind different
clock gates. Their clock paths part at the root, so the 5% early and late
derates apply to about 1.1 ns of unshared tree at the fast corner, on top
of the 0.05 ns hold uncertainty and the 0.05 ns repair margin. Input ports
take 794 buffers on 405 inputs, since their minimum input delay of 0 counts
from the register mean, and paths into the SRAM data inputs take 184. Paths
into scan inputs take 3.

Open and unchecked
------------------

- The spread at the fast corner is 0.317 ns on ``core_clk``, against
  0.222 ns at the slow corner. The tree is balanced at the slow corner only,
  and the delay chains shrink more than the wire from slow to fast.
- The tree has 3,135 delay buffers, and the clock tree cells take 24% more
  area than before. Clock and idle power were not measured again.
- Global routing, detailed routing and sign-off were not run on this tree,
  so its slews and skews are known only with placement parasitics. The
  fixed tree cells have not yet been through the later stages' legalization.
- Hold is repaired at the fast corner only. The typical corner was not
  timed for hold.
