cts-1: scan chains and the first clock tree
===========================================

The flow of commit ee46e4b (``make cts``) on the RTL of caab6f7, from the
placed database of place-3, 4 threads. Timing uses the flow's SDC at the
slow corner for setup and the fast corner for hold, with placement
parasitics.

==========  ======  =====  =====================  =====================  ======================
stage       cells   util.  core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold WNS (fast) ns
==========  ======  =====  =====================  =====================  ======================
place       41,741  56.3%  +0.849 / 0             +0.771 / 0             not timed
scan        43,052  56.6%  -1.640 / -1308.750     -0.228 / -2.604        not timed
cts         64,512  61.7%  -2.697 / -19.473       -1.624 / -12.832       core +0.030, axil +0.008
==========  ======  =====  =====================  =====================  ======================

Scan: an odb script stitched all 6,628 scan flops into ten core_clk chains of
545 and two axil_clk chains of 589, ordered in 40 um strips, on the RTL's
``scan_in[11:0]`` and ``scan_out[11:0]``, with no synchronizer first stage at
a chain end. The scan shift simulation returned every chain's pattern after
exactly its length. Most of the scan stage's TNS is the new ``scan_en`` tree,
timed in the flow's SDC where ``scan_en`` is left free.

Clock tree, from scripts/clock_skew.tcl (ns):

==========  ======================  ======================  ============================
corner      core register mean      axil register mean      crossing paths, mean skew
==========  ======================  ======================  ============================
slow        5.509                   5.497                   core to axil -0.089, axil
                                                            to core +0.020
typical     3.727                   3.477                   +0.276, -0.372
fast        2.728                   2.370                   +0.451, -0.546
==========  ======================  ======================  ============================

- All eight root gates sit two levels below their clock pin.
- The SRAM clock pins lead the core register mean by 0.69 to 0.79 ns at the
  slow corner; at the fast corner the two level-1 SRAMs lag by about 0.14 ns,
  because their delay chains are ``sg13g2_buf_2``.
- Hold repair inserted 18,519 buffers (``sg13g2_buf_2`` and larger), against
  about 2,000 planned.

Diagnosis: the register tree is about 5.5 ns deep at the slow corner, from the
builder's balancing buffers plus the group delay chains that bring every gate
group to the same mean. The root gates sit about 0.5 ns below the pin, so the
paths into their enables (``advance`` and ``scan_en``, launched 5.5 ns down
the tree) lose about 5 ns and miss setup by 2.0 to 2.7 ns. The same depth,
with 5% derate on each side of every crossing between groups, is why hold
needed nine times the planned buffers. The tree must be made shallow (about
1.5 ns at this size) before any routing, with the chains ordered by gate
group; the ``advance`` flop could also be clocked from an early branch.

Not done: global route on this tree (an earlier tree's global route was
stopped after 35 minutes still in overflow iterations), detailed route,
antennas, fill, the final database, netlist and GDS, and the sign-off run.
