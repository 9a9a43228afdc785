place-2: placed floorplan at two levels
=======================================

The flow of commit e1cf4c1 (``make flow``) on the RTL of commit feb7d8a
(``LEVELS = 2``, nine SRAMs), 4 threads. Timing is at the slow corner with
the functional SDC (0.3 ns setup uncertainty, 5% derates), ideal clocks and
placement parasitics.

=====================  ===========================================
item                   result
=====================  ===========================================
die                    2914.38 x 1942.92 um (1.5:1)
core                   2894.22 x 1920.24 um, margins 10.08 / 11.34 um
utilization            53.0% as sized, 54.6% after scan flops,
                       56.3% after placement and repair
cells                  41,702 (7,254 tie cells, about 3,150 repair
                       buffers), 753,344 um2
core_clk               WNS +0.874 ns, TNS 0
axil_clk               WNS +1.284 ns, TNS 0
global route           overflow 0; Metal2 29.9%, Metal3 26.2% used
slew, cap, fanout      no violation
floorplan check        PASS (chains skipped: not stitched yet)
=====================  ===========================================

The worst core path is an SRAM read into its capture flop, the path that the
plan meets by construction::

    Startpoint: u_align.g_sram[0].u_al.u_macro
    Endpoint: u_align.g_sram[0].u_al.read_data[2]$_DFF_P_
    0.874   slack (MET)

The worst register-port path runs from ``s_axil_araddr`` through the read
multiplexer into ``s_axil_rdata`` (+1.284 ns). ``signoff run --early`` on this
database passed lock, constrained (19 of 19), sdc (21 of 21) and exceptions
(3 of 3) in both modes, with 13,206 scan pins still open as an early run
allows.

Picture: place-2.png (SRAMs blue, cells grey, soft blockages hatched, pins
red).

Not done in this run: scan stitching, clock tree, routing, hold and the fast
corner. Timing with ideal clocks leaves out the early SRAM clocks and the
tree's skew, which the plan budgets at about 0.5 ns on the SRAM read path.
