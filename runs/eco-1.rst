eco-1: the kit update closed on route-1 by ECO
==============================================

The ECO stage of commit 72fa36c on a copy of route-1's final database (flow
of commit a9f0867, RTL frozen at 2c1379d), 4 threads throughout::

    make eco ECO_START=<absolute path of the copied build/final/efw.odb>

An absolute ``ECO_START`` keeps make from rebuilding the copy through the
flow's own targets. Sign-off timing of the result ran as
``signoff run signoff/efw.toml -D variant=eco --only timing
--out build/signoff/eco-timing -j 4``. The full sign-off run was not made.

The kit update
--------------

``eco/kit_update.py`` read the installed kit and banned one cell in each
family of one-input cells. A family is a Liberty footprint. Drive is the
slope of delay against load at the sharpest input edge, and a delay family
is one whose unloaded delay is at least 1.5 times that of the buffer with the
nearest drive.

========================  ==========  ============  ========  ================
banned cell               class       drive (kohm)  unloaded  replacement
========================  ==========  ============  ========  ================
``sg13g2_buf_1``          buffer      2.50          51 ps     ``sg13g2_buf_2``
``sg13g2_inv_1``          inverter    2.48          20 ps     ``sg13g2_inv_2``
``sg13g2_dlygate4sd1_1``  delay       2.49          125 ps    ``sg13g2_buf_2``
``sg13g2_dlygate4sd2_1``  delay       2.49          178 ps    ``sg13g2_buf_2``
``sg13g2_dlygate4sd3_1``  delay       2.49          352 ps    ``sg13g2_buf_2``
========================  ==========  ============  ========  ================

In the OpenRCX rules, every distance table of Metal2 to Metal5 had its
coupling and fringe columns scaled by 1.08, which is 865 rows in 71 tables.
Spacing and resistance columns, the resistance-only RESOVER tables and the
tables of Metal1, TopMetal1 and TopMetal2 are as the kit ships them. The
rules check reported::

    RULES PASS: capacitance values x1.08 (Metal2 156, Metal3 195, Metal4 208, Metal5 195), 1402 other lines unchanged

The flow's per-layer wire capacitance of Metal2 to Metal5 and its average
signal and clock values rose by the same 8%.

Route-1's netlist holds none of the banned cells, since the flow's
``dont_use_cells`` already named all five, so the ECO swapped nothing and
became a timing ECO under the raised capacitance. The banned-cell check
passes on the ECO netlist (58,918 instances).

Timing
------

The stage times the flow's SDC with both corners in one session, on
parasitics extracted with the raised rules and read at sign-off's
capacitance scales (1.12 slow, 0.88 fast). Its own figures, in ns:

=========  ======  ===============  ================  ===============  ================
clock      corner  setup before     setup after       hold before      hold after
=========  ======  ===============  ================  ===============  ================
core_clk   slow    -3.871 / -10.72  -0.345 / -0.659   -0.465 / -17.77  -0.066 / -0.139
core_clk   fast    +3.417           +3.276            -0.189 / -16.69  -0.127 / -1.285
axil_clk   slow    -6.161 / -81.47  -1.581 / -15.87   +0.199           +0.177
axil_clk   fast    +3.357           +4.763            +0.024           +0.011
=========  ======  ===============  ================  ===============  ================

Each entry is WNS / TNS. The same session finds 83 slew, capacitance and
fanout violators before and 18 after. With the kit's own rules, route-1
read -3.064 ns on core_clk and -5.295 ns on axil_clk at the slow corner in
such a session, against sign-off's -2.969 and -5.035, so the session is
0.1 to 0.3 ns more pessimistic than sign-off.

Sign-off timing of the eco variant, with the raised rules at all three
corners:

=====================  ==============================  ========================================
check                  route-1 (kit rules)             eco-1 (raised rules)
=====================  ==============================  ========================================
setup, func, slow      -5.035 ns, 27 endpoints         -0.580 ns, 10 endpoints, all
                                                       ``s_axil_araddr`` to ``s_axil_rdata``
hold, worst            -0.189 ns on 82 to 132          -0.056 ns (fast), one endpoint,
                       endpoints                       ``nw0_row[7]`` SCD, in both modes
Liberty slew           42 pins (slow)                  none
SRAM output load       15 pins over 64 fF (slow)       3 pins, worst 71.9 fF
ports without buffer   107                             103
clock slew, typical    4 pins over 150 ps              8 pins, worst 189.9 ps
=====================  ==============================  ========================================

core_clk meets setup with +0.312 ns at the slow corner. Parasitics,
constraints, exceptions and sdc pass. The ``corners`` check
names ``build/eco/rcx_raised.rules`` at every corner, and fails only on the
pending row that said the variant had no corners yet, which is now removed.
The clock tree is not touched by the ECO, so its slew rises with the
capacitance. Port buffers were never in the flow.

Changes and run time
--------------------

=========================  ======  ===========================================
change                     count   what
=========================  ======  ===========================================
cells added                491     437 hold buffers, 31 from electrical repair,
                                   7 from setup repair, 16 antenna diodes
cells resized              39      all upsized, 13 of them ``buf_2`` to ``buf_4``
cells moved                42      35 resized cells, and 7 cells that diode
                                   insertion pushed 2.4 um along their row
cells removed              0
pins swapped               16      setup repair
nets given new wires       955     by the stage, before routing
existing nets rerouted     2,097   of 58,917, wires that differ from route-1's
=========================  ======  ===========================================

The block now has 58,909 cells and 983,154 um2 of standard-cell area, 5,134
um2 (0.5%) more than route-1. The last row comes from ``eco/changes.tcl``, which compares the two
databases and agrees with the stage on the cell counts. Of the 955 nets,
475 are new, so about 480 existing nets lost their wires in the stage, and
the router rewrote the wires of some 1,600 more around them.

The stage took 6,691 s. Detailed routing took 75 minutes, from 5,300
violations after the first pass to none after the 22nd, and ended with
antenna violations on 12 nets. Two rounds of diodes and routing (9 and
6 minutes) left none, where route-1 had one. The GDS took 20 s and sign-off
timing 195 s.

Traps met on the way
--------------------

- Extraction rewrites the wires that it reads. After ``extract_parasitics``
  in the stage's own session, the detailed router stopped with DRT-1010 on
  wires it read as diagonal, and a read of every wire as the router reads it
  found 1,796 such nets. The start database is now extracted in a session of
  its own, and the stage checks every wire before each detailed route.
- In the first try, hold repair reported 1,262 buffers, on wire-load
  estimates for the changed nets. With the router's incremental mode as the estimate source,
  but no locked cells, ``repair_design`` moved cells while legalizing its
  buffers, 2,513 nets lost their wires, and the router still had 1,407
  violations after seven passes of about 10 minutes each. That run was
  stopped.
- With the flow's hold margin of 0.05 ns hold repair needed about 960
  buffers, and without it about 440. The stage repairs hold to zero slack,
  since its session read route-1's hold at the slow corner 0.27 ns worse
  than sign-off (-0.459 against -0.189 ns, kit rules).

A second round from eco-1's database (``ECO_DIR=build/eco-2``) stopped in
``repair_design`` with RSZ-0074 on ``net1668``, whose global route reached
five of its six pins. Legalization had moved the upsized ``_56174_`` 121 um
on that net, and the guides kept in the database do not show where the
detailed router took its wires, since the router does not write its guide
updates back. The detailed wires do reach the cell. A second round needs
fresh global routes for such nets first.

Banned-cell swaps
-----------------

Since route-1 has no banned cell, the swap step was run on its own on a copy
of route-1's database into which three ``sg13g2_buf_2``, two
``sg13g2_inv_2`` and one more ``sg13g2_buf_2`` had been turned into
``sg13g2_buf_1``, ``sg13g2_inv_1`` and ``sg13g2_dlygate4sd3_1``. The
banned-cell check failed on the netlist written from that copy ("6 of
517795 instances ... are banned cells", fill included), the swap loop
returned all six to ``buf_2`` and ``inv_2``, and the check then passed.
Routing and timing after swaps were not exercised.

The timing ECO
--------------

The same stage, as of commit b4d968a, ran on route-1 with
``ECO_KIND=timing``, the kit's own rules and no banned list
(``make eco ECO_KIND=timing``, 5,072 s including the GDS). Its own figures, WNS / TNS in ns:

=========  ======  ===============  ================  ===============  ================
clock      corner  setup before     setup after       hold before      hold after
=========  ======  ===============  ================  ===============  ================
core_clk   slow    -3.064 / -7.415  +0.319            -0.459 / -18.19  -0.475 / -0.719
core_clk   fast    +3.459           +3.326            -0.179 / -17.96  -0.159 / -1.701
axil_clk   slow    -5.295 / -64.20  -1.211 / -10.43   +0.199           +0.166
axil_clk   fast    +3.625           +4.968            -0.008           +0.007
=========  ======  ===============  ================  ===============  ================

It added 494 cells, resized 27, moved 25 and routed 931 nets again. The
router reached zero violations in ten passes, one antenna round of 10
diodes left no antenna violation, and electrical violators fell from 65 to
17. Sign-off was not run on this database.

A first run of the same kind had stopped in its antenna round on a Tcl
error (``Ambiguous command name "e"``) after inserting the same 10 diodes,
with no trace and no database. The second run passed that step with the
same router results, so the error was not reproduced. The stage now keeps
the routed database before antenna repair and prints the trace of any
failure there.

Open after eco-1
----------------

- Setup misses on 10 read-decode endpoints, where an ``o21ai_1`` now drives
  152 fF of routed wire, longer than its global route promised.
- The hold miss on ``nw0_row[7]`` SCD, which hold repair left at -0.103 ns
  in its own reading.
- Three SRAM data outputs over 64 fF, eight clock pins over 150 ps at the
  typical corner, and the port buffers.
- Not checked on the ECO database: the full sign-off run, so neither the
  ``[frozen]`` comparison with route-1 nor routing opens, antennas, DRC, LVS
  or equivalence.
