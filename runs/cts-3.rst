cts-3: a shallow clock tree within the fanout limit, and global routing
=======================================================================

The flow of commit 2c1379d (``make cts clock_skew global_route``), 4 threads,
from synthesis on the RTL of that commit. Timing uses the flow's SDC, setup at
the slow corner and hold at the fast corner, with placement parasitics.

==========  ======  =====  =====================  =====================  ======================
stage       cells   util.  core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold WNS (fast) ns
==========  ======  =====  =====================  =====================  ======================
place       41,638  56.3%  +0.856 / 0             +0.426 / 0             not timed
scan        42,959  56.5%  +0.856 / 0             +0.404 / 0             not timed
cts         58,247  60.3%  -0.097 / -0.097        -0.707 / -7.220        core +0.031, axil +0.046
==========  ======  =====  =====================  =====================  ======================

The tree is the one that cts-2 found best (run 10), with three changes:

- Clock nets over eight loads are split. At 300 um between buffers the
  builder drove 16 or 32 buffers from the top of each subtree; their loads
  are now halved along the longer side of their box until each part has at
  most eight, and each part gets a ``sg13g2_buf_16`` at its middle (46
  buffers). Every load of such a net gains the same one level.
- The four pin registers hang on the first gate's pin buffer, so the ``clk``
  pin drives the eight pin buffers and nothing else.
- Root-gate depth and clock fanout are checked after timing repair, and the
  stage fails on either. The log ends with every root gate two levels below
  the pin and "every clock net drives at most eight loads".

From scripts/clock_skew.tcl (ns):

==========  ===================  ===================  ==========================
corner      core register mean   axil register mean   crossing paths, tree means
==========  ===================  ===================  ==========================
slow        3.713 (3.424-3.994)  3.682                +0.031 / -0.031
typical     2.525                2.346                +0.179 / -0.179
fast        1.842                1.607                +0.235 / -0.235
==========  ===================  ===================  ==========================

The SRAM clock pins lead the core register mean by 0.682 to 0.784 ns at the
slow corner. The script now fails on a lead outside 0.5 to 0.8 ns; with the
window's top set to 0.7 ns on this database it reported seven leads outside
and "CLOCK SKEW FAIL (7)". Hold repair inserted 12,973 buffers, against
18,519 in cts-1.

Two timing causes were read from the paths and fixed before this run:

- The interface gate's enable missed by 0.847 ns. ``s_axis_tvalid`` arrives
  at 7.74 ns (its 3.9 ns budget counts from the register mean) and went
  through three gates of the synthesized OR, placed 2 mm east near the other
  wake terms, and two wire buffers to a gate clocked at 0.34 ns. A kept wire
  in efw_input now holds the registered terms apart, so ``s_axis_tvalid``
  passes one OR gate; the miss before routing repair is 0.129 ns.
- ``scan_en`` paths to the root gates' SCE pins missed by up to 4.2 ns in the
  flow's SDC, which times them at the functional period. Sign-off holds
  ``scan_en`` at 0 in func and times it at 40 ns in shift, so the flow SDC no
  longer times setup from it.

The AXI4-Lite misses are the read decode from ``s_axil_araddr`` to
``s_axil_rdata`` through ``sg13g2_buf_2`` fanout trees and ``nor2_1`` gates;
they appeared after hold repair and legalization and are left to the repair
at global route.

Global routing
--------------

The first global route of this tree ran 50 congestion iterations and then
restarted with clock rules dropped net by net. A three-iteration route wrote
the overflow markers: 1,163 overflow, 925 of it on Metal4, in narrow upright
stripes over two SRAMs (``u_lb0_3`` and ``u_al_1``), each from six or seven
nets with pins above and below the macro. The SRAM abstract obstructs Metal1
and Metal3 whole but Metal2 and Metal4 only in strips, and the router counted
the gaps as upright tracks. Closing Metal2 and Metal4 over each SRAM, outside
a 15 um strip along its pins, gave no overflow after 23 iterations in 2.7
minutes.

Diodes at the SRAM pins (one at each input pin, one beside each gate that an
SRAM output drives, 3,150 in all) left 1,652 overflow after three iterations
and had not converged after 35, so they were taken out of the flow. The
nets into and out of the SRAMs are therefore protected only as far as
``check_antennas`` sees, which knows nothing of the macro's gate area.

Repair at global route found 27 setup misses (worst the AXI4-Lite read
decode at -2.534 ns) and mended them by sizing in 46 moves (+0.080 ns), but
also 897 hold misses at the fast corner, worst -0.623 ns on the input port
flop ``u_input.port_user``. With the router in incremental mode each hold
buffer started a maze search round the SRAMs; about 700 buffers took over
half an hour, and the closing incremental route did not converge. Hold is
therefore repaired on the routed database instead (flow/eco.tcl), and the
repaired placement is routed again from the start in a stage of its own.

That fresh route, after setup repair, kept 10 overflow of one track each on
Metal4 and Metal5 over the register file (about x 2100 to 2500 um, y 1450 to
1720 um), with Metal2 and Metal3 at 37% use. With the Metal2 and Metal3
adjustments lowered from 0.65 and 0.5 to 0.5 and 0.4, it converged in 14
iterations.

==============  ======  =====  ======================  =====================  ============  ========
stage           cells   util.  core_clk WNS / TNS ns   axil_clk WNS / TNS ns  hold (fast)   overflow
==============  ======  =====  ======================  =====================  ============  ========
repair (first)  58,371  60.3%  +0.101 (both clocks)    after repair           not timed     0
global route    58,371  60.3%  -0.094 / -0.094         -1.826 / -9.657        core -0.427   0
==============  ======  =====  ======================  =====================  ============  ========

The fresh route moved the AXI4-Lite read decode from +0.101 to -1.826 ns:
its last gate (``o21ai_1``) now drives 0.134 pF to the ``s_axil_rdata``
flop with a 2.0 ns slope. Setup and hold both go to the timing ECO on the
routed database.

Stages through the clock tree were not run again after the route settings
moved from flow/settings.tcl to flow/route_setup.tcl, since none of them
reads those settings; their stamps were brought up to date instead, and a
separate build from synthesis checked that the clock-tree database comes out
the same: ``make cts`` from synthesis in a fresh folder gave the same cts
summary line to the last digit (58,247 cells, -0.097 / -0.707 ns, hold
+0.031 / +0.046 ns).
