Run route-6: the region clock tree through routing
==================================================

The region tree of run cts-7 (its version 11) went through the whole flow
with ``make final`` from synthesis, at commit 49c3375 and then at b1ed12c for
the route ECO, 4 threads up to global route and 8 in routing. Synthesis,
floorplan, placement and scan repeated route-5 exactly, since their inputs
changed only in the clock tree settings.

Global route and detailed route
-------------------------------

===========================  ==============  ==============
figure                       route-5         route-6
===========================  ==============  ==============
cells after global route     44,160          42,555
area after global route      854,267 um2     794,994 um2
global route overflow        0               0
core setup after global      +0.237 ns       +0.091 ns
route (placement estimate)
detailed route violations    0               0
core setup after detailed    n/a             +0.613 ns
route (extracted)
core hold after detailed     n/a             -0.045 ns
route (extracted)
===========================  ==============  ==============

The flow's power estimate on the global route database (typical corner,
every gate open) read 25.5 mW for the tree against route-5's 52.3 mW, and
105.5 mW for the whole block against 132.4 mW.

The trim missed with one pass
-----------------------------

After routing the registers arrived between 2.163 and 2.633 ns at the slow
corner. The route ECO's trim took 121 delay buffers out and put 261 in, and
read its result as 2.291 to 2.465 ns. The extraction after the ECO read 2.254
to 2.606 ns, a spread of 0.352 ns against the plan's 0.25 ns::

    CLOCK SKEW FAIL: core_clk spread 0.352 ns at the slow corner, limit 0.250 ns

Two branches ran against the trim's view. Two registers under
``clock_leaf_1084`` came out at 2.606 ns: the trim had taken a buffer out
above their nested gate and then put one in front of their leaf's chain,
450 um from its node, on an estimate that read the node's net 0.1 ns faster
than extraction. The 20 curve copy registers of the latest path at the clock
tree stage came out at 2.254 ns, 0.04 ns under the trim's window, after the
reroute of their neighbours.

We measured the estimate on the second pass's database. Its 86 changed clock
nets were taken out of the SPEF and estimated again from placement, as the
trim does: the 607 registers below them moved by 0.024 ns on average towards
early, and by up to 0.167 ns. A higher clock wire resistance (1.5 or 2.5 ohm
per um in place of 0.75) cut the worst case only to 0.150 and 0.128 ns, so
the wire value is not the cause. The node nets of a region carry several
loads over up to 800 um (``clock_node_1097``: 155 fF), and a buffer at the
far end of such a net sees the slew of the whole net.

Three passes
------------

The route ECO now runs three times, each pass on the database and SPEF that
the pass before wrote, read afresh (an extraction read into the session that
routes again leaves wires that the router misreads, run route-5). Each pass
trims, then repairs slew, hold and setup on the new extraction, so hold is
repaired against the trimmed tree:

=====  =======  =====  ======  =======  ========  =================  =======
pass   removed  added  hold    nets     cells     core registers,    spread
                       bufs    routed   changed   slow, extracted    ns
                                                  ns
=====  =======  =====  ======  =======  ========  =================  =======
1      121      261    204     755      476       2.254 to 2.606     0.352
2      19       64     88      267      154       2.281 to 2.555     0.274
3      22       114    4       174      118       2.290 to 2.481     0.191
=====  =======  =====  ======  =======  ========  =================  =======

Each pass was first run by hand on the pass before, outside the flow's
folder, and then ``make final`` ran all three at b1ed12c; the flow's
passes repeated the hand runs.
