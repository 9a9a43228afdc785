Run route-7: the flow with spare cells
======================================

Release 1.3's flow went through again with the spare cells of the plan's
Spare cells section, placed by ``flow/spare_cells.tcl`` after the first
electrical repair of the placement stage and locked once legal. Synthesis
and the floorplan repeated route-6. The placement stage reported::

    SPARES spread: 31 groups
    SPARES regs: 4 groups
    SPARES input: 2 groups
    SPARES output: 2 groups
    SPARES 39 groups, 11110 um2

Three fixes to the flow came out of this run before its final database was
kept: one to the spare cells' names and supplies, and two to the clock trim
of the route ECO.

Spare cells in the flow
-----------------------

- ``global_connect`` passes over a ``dont_touch`` cell (ODB-0383), and the
  first placement stopped on 1,404 open supply pins of the spares. Only the
  tie nets are ``dont_touch`` now.
- The global route stage stopped on 195 tie nets named like their tie cells
  (a SPEF reader and Verilator misread such names). The nets are
  ``spare_gNN_low_K`` now.
- The CTS stage's sweep of buffers without a load, the scan stage and the
  floorplan, constraint and gated-flop checks each leave unused spares out.
  The constraint check lists the 78 tied spare clocks apart::

      CONSTRAINTS 78 unused spare flops with a tied clock

Global route and detailed route
-------------------------------

===========================  ==============  ==============
figure                       route-6         route-7
===========================  ==============  ==============
cells after global route     42,555          43,566
area after global route      794,994 um2     808,377 um2
global route overflow        0               0
core setup after global      +0.091 ns       +0.162 ns
route (placement estimate)
detailed route violations    0               0
===========================  ==============  ==============

Both route-7 figures include the 780 spare cells and their 11,110 um2.

The trim climbed behind one branch
----------------------------------

The first final database read a register mean of 2.569 ns at the slow
corner, and its kit-update ECO 2.614 ns, against the plan's 2.6 ns::

    FAIL core_clk mean insertion 2.614 ns at the slow corner, limit 2.600 ns

The route ECO's first pass had put ``clock_trim_49`` in front of the read
gate ``_62456_`` of alignment SRAM 1, whose read-data registers then came
out 0.13 ns later than the trim's estimate, at 2.657 ns. The second pass
could not take the buffer out again. Its parent ``clock_node_44`` had picked
up four antenna diodes in the first pass's antenna repair, and the trim
counted them against the fanout limit of 8 (11 loads). Each later pass then
put the top of its window at that branch and raised the rest of the tree
behind it (pass medians 2.350, 2.420 and 2.558 ns). Sign-off counts an
antenna diode as capacitance and not as fanout, so the trim now counts the
same way, and the second pass took the buffer out (registers 2.321 to 2.522
ns after its removals, against 2.657 before).

The third pass then put a buffer in front of the same gate again
(``clock_trim_p3_326``), and the final database read that branch at 2.680 ns
and a spread of 0.305 ns (kit-update ECO 0.352 ns) against 0.25 ns. A pin
whose trim buffer a later pass took out now gets no new chain in the passes
that follow, and neither does any pin below it. With the pin alone held the
third pass added buffers in the same numbers as before (325, 40 and 7), so
the run was stopped and the branch below was held as well. The third pass
then added 319, 37 and 7 buffers and left the latest branch as it was.

====================================  ==========  ==========  ==========
slow corner, final database           first       second      kept
====================================  ==========  ==========  ==========
core register mean                    2.569 ns    2.454 ns    2.453 ns
core register spread                  0.176 ns    0.305 ns    0.209 ns
core latest register                  2.688 ns    2.680 ns    2.584 ns
kit-update ECO mean                   2.614 ns    2.497 ns
kit-update ECO spread                 0.205 ns    0.352 ns
====================================  ==========  ==========  ==========

The kept final database reads core setup +0.871 ns and hold +0.037 ns in
the flow (slow and fast corners, worst of both clocks), with 44,788 cells
and 819,272 um2.

Hold buffers of release 1.3
---------------------------

We traced every hold buffer of release 1.2's and release 1.3's final
databases to the register that it delays and to the path's launch register,
and timed both clock pins at the fast corner. Release 1.3 holds 2,511 hold
buffers, not 2,422, because the 89 ``eco_hold_p2_`` and ``eco_hold_p3_``
cells of the second and third ECO passes had been left out of the earlier
count, so the rise over release 1.2's 1,584 is 927. Of these, 772 came from
the hold repair at global route (290 in 1.2, 1,062 in 1.3) and 115 from the
repair at the clock tree stage. Most sit on the same paths as in 1.2, from
``u_regs.committed_*`` (``axil_clk``) to the top-level ``cfg_*`` registers
(``core_clk``), which now carry a median of three buffers instead of two
(axil to core: 994 buffers in 1.2, 1,639 in 1.3). Their skew at the fast
corner after routing hardly moved (median 0.099 to 0.104 ns), but at global
route the region tree read 0.200 ns on the same pairs against 0.117 ns in
1.2, because the placement estimate puts the region tree's core registers
0.182 ns later than extraction does (0.093 ns in 1.2). Repair therefore
answered a skew that the routed tree does not have, and the final slack of
those paths rose from a median of 0.096 to 0.138 ns. Scan hops are not the
cause: no hold buffer sits on a flop-to-flop scan path in either release.
The growth that the routed tree does need is smaller: 86 buffers at the
alignment SRAM inputs, whose clocks lead by 0.03 ns less, and 121 into
``u_weight0``, whose capture clocks arrive 0.06 ns later. Removing the
surplus would take a hold repair at global route against an estimate
corrected for the region tree, which this rebuild does not touch, so it was
left as it is. The slack without buffers is estimated from cell delays, and
no path was timed again with buffers removed.

Not checked here
----------------

Sign-off figures of the kept databases are in the release record
(release-1.4.rst).
