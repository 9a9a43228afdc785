route-1: the first routed database, GDS and full sign-off run
==============================================================

The flow of commit a9f0867 on the frozen RTL (2c1379d), from the clock tree of
cts-3: ``make global_route route final gds``, 4 threads up to global route and
8 in detailed routing, then ``signoff run signoff/efw.toml --record -j 8``
(build/signoff/full-2) and the project's own checks on the final database,
netlist and GDS, each run by hand with the command that ``make signoff``
uses. ``make signoff`` itself has not yet run end to end from a clean
checkout.

.. image:: route-1.png

Flow figures (the flow's SDC; setup at the slow corner, hold at the fast
corner; in-session extraction after routing):

============  ======  =====  =====================  =====================  =================  ========  ===
stage         cells   util.  core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold core / axil   overflow  DRC
============  ======  =====  =====================  =====================  =================  ========  ===
cts           58,247  60.3%  -0.097 / -0.097        -0.707 / -7.220        +0.031 / +0.046    n/a       n/a
global route  58,371  60.3%  -0.094 / -0.094        -1.826 / -9.657        -0.427 / +0.028    0         n/a
route         58,418  60.3%  +1.209 / 0             +5.505 / 0             -0.396 / -0.481    n/a       0
============  ======  =====  =====================  =====================  =================  ========  ===

Detailed routing went from 20,752 violations after the first pass to 0 after
the fifteenth, in about 35 minutes; two rounds of antenna repair left one net
over the ratio. The final netlist holds 58,418 cells besides the nine SRAMs:
about 12,970 hold buffers, 7,267 tie cells and 139 antenna diodes, and no
``sg13g2_buf_1``, ``sg13g2_inv_1`` or delay cell.

Sign-off
--------

The figures and items below are sign-off's, from build/signoff/full-2.

- Setup misses in func at the slow corner on 27 endpoints: by 5.035 ns on
  the AXI4-Lite read decode from ``s_axil_araddr`` to ``s_axil_rdata``,
  whose ``sg13g2_buf_2`` fanout buffers drive up to 435 fF with slopes over
  1 ns, and by 2.969 ns on core_clk in the curve lookup of ``u_weight0``
  (``even_index`` to ``point``), where a ``nand2_1`` and an ``o21ai_1``
  drive 167 and 220 fF with slopes of 1.6 and 3.3 ns. Both sit on nets that
  the fresh global route after repair lengthened round the SRAMs, after
  repair had last sized them. The flow read +5.505 ns on the same database; that gap is not yet
  explained, so the flow's post-route figures are not trusted for setup.
- Hold misses by 0.189 ns (slow), 0.113 ns (typical) and 0.099 ns (fast) on
  82 to 132 endpoints, mostly scan inputs (SCD) and ``scan_in``.
- Electrical: 42 pins over the slew limit at the slow corner (worst a clock
  gate's enable, 3.65 ns), SRAM data outputs over their 64 fF limit (15 at
  the slow corner, worst 88 fF), and 107 ports without a buffer.
- Clock slew: 4 of 6,628 register clock pins over 150 ps at the typical
  corner (worst 175 ps on ``u_input.port_data[4]``).
- Routing: one short between VDD and VSS on Metal5 at (99.28, 389.34) um,
  above the SRAM ``u_lb1_1``. No strap of the power grid lies there; the
  source is not yet traced. LVS reports one VDD to VSS short at a flop of
  ``u_linebuf1`` at (509.76, 527.31) um.
- The RTL check finds 13 registers of the final netlist unmatched to the
  RTL (three SRAM address bits of ``u_align`` and ``u_recombine.weight``).
  The final netlist equals the synthesized one (equiv passes) and the bench
  passes on it (gatesim), so the gap lies between the RTL and synthesis.
- Antenna: one net, ratio 292.9 against 200.
- DRC: the front-end, back-end and well rule sets and four of the six parts
  of the extra rules found no marker. The other two extra parts had run for
  70 minutes without a result when this record was written, so the run had
  not yet given its verdict, and runs/signoff.csv was not yet written.

The project's own checks on the final results all passed:

=========================  =================================================
check                      result
=========================  =================================================
scan shift (final odb)     every chain returns its pattern
four-state reset check     PASS on the final netlist
gated flops                6,614 of 6,628 (99.8%), target 92%
TopMetal2 in the GDS       no shape; no spacing marker
idle power share           4.98% (2.716 of 54.559 mW, typical corner, routed
                           netlist with extracted SPEF), limit 15%
=========================  =================================================

A timing ECO on the routed database (repair in the router's incremental
mode, then detailed routing) was tried and taken out: the incremental router
could not restore the guides of over a thousand nets from the routed
database and fell back to maze routing for each of the 2,840 hold endpoints
that the flow's SDC showed.
