Run cts-7: a clock tree balanced by its structure
=================================================

Run power-1 found that the clock network takes 26.2 of the 66.1 mW that
sign-off reads on release 1.2, with 3,400 delay buffers, 480 mm of clock wire
and 1,005 ``sg13g2_buf_16`` nodes and repeaters. Each node of that tree sat
at the point of its part's box nearest to its driver, so every register's
path was about as long as its distance from the pin, and every leaf was
padded up to the farthest register on its own. We rebuilt the tree at the
clock tree stage on route-5's scan database (same placement and netlist) and
judged each version there, with the clock skew report and the flow's power
estimate (``scripts/tree_power.tcl``: typical corner, every clock gate open,
data nets at an activity of 0.1). The estimate reads about twice sign-off's
clock power, since the workload keeps the gates shut part of the time, and
serves to compare trees.

Versions
--------

========  ======================================================================
version   change
========  ======================================================================
base      release 1.2's tree
1         one trunk from each gate to the middle of its loads, binary H-tree below
2         regions of 600 um with H-tree placement, shortest paths between them
3         2, with ``sg13g2_buf_8`` nodes inside regions and ``sg13g2_buf_4`` leaves
4         3, lone registers join a leaf, ``sg13g2_buf_8`` beside nested gates
5         4, regions of 1,000 um
6         4, regions of 1,500 um
7         5, about eight taps a node in place of eight parts
8         7, no region root where one region sits at its driver, short nodes smaller
9         8, leaves of 120 um
10        8, nested gates on the region root beside the leaves' tree
11        10, leaves of 100 um
========  ======================================================================

Figures at the slow corner after balancing, power from the flow's estimate:

=======  =====  ======  =====  =====  ======  ======  ======  =======  =======
version  delay  tree    mean   max    latest  tree    clock   area     core WNS
         bufs   bufs    ns     ns     ns      mW      mm      um2      ns
=======  =====  ======  =====  =====  ======  ======  ======  =======  =======
base     2,706  2,756   2.333  2.465  2.468   50.95   432.2   846,572  +0.108
1        2,070  2,454   3.153  3.314  3.283   n/a     n/a     834,903  +0.131
3        1,781  2,663   2.431  2.544  2.568   35.10   323.2   812,668  +0.212
4        1,190  2,638   2.353  2.446  2.489   31.84   320.2   803,445  +0.306
5        1,022  2,588   2.373  2.497  2.510   29.74   302.8   798,425  +0.247
6        861    2,448   2.474  2.574  2.606   27.44   294.5   792,731  +0.109
7        738    2,436   2.364  2.475  2.493   27.51   297.7   792,898  +0.235
8        854    2,292   2.368  2.479  2.495   25.66   294.1   786,528  +0.238
9        765    1,919   2.307  2.420  2.440   23.69   289.4   777,536  +0.323
10       810    2,288   2.357  2.459  2.492   25.51   293.4   785,844  +0.241
11       910    2,026   2.386  2.479  2.524   24.35   288.1   780,032  +0.231
=======  =====  ======  =====  =====  ======  ======  ======  =======  =======

"Tree bufs" counts root, gate, node, repeater and leaf buffers, "latest" is
the latest register before balancing, "clock mm" the half perimeter of every
clock net, and area is the placed cell area after the stage's repair. Version
2's session read its script while the script was being edited and stopped
after balancing, so it has no stage figures. It had balanced with 1,578 delay
buffers and 2,663 tree buffers to a mean of 2.405 ns and a maximum of
2.525 ns, from a latest register at 2.539 ns.

What each step showed
---------------------

- Version 1 sent one trunk to the middle of each gate's loads and halved them
  down to the leaves. Gates whose registers spread over the die then send
  their near registers out to the middle and back, and a binary split costs a
  full stage for every halving, even where the halves lie 100 um apart. Its
  latest register came out at 3.28 ns and the mean at 3.15 ns, over the limit
  of 2.6 ns.
- Regions keep the detour short. Inside a region of 1 mm the middle placement
  costs at most about 0.2 ns, and the regions are joined by the shortest
  paths, so the latest register stays at 2.5 ns as in the base tree.
- Delay buffers fell as the structure took over the balance: lone registers
  had hung a stage above their neighbours and took 650 buffers in version 3.
  Larger regions and fewer, fuller nodes cut the rest. Regions of 1,500 um
  pushed the latest register to 2.61 ns and the mean to 2.47 ns for little
  gain, so 1,000 um stays.
- Leaves of 120 um (version 9) gave the lowest power, but two upsizing rounds
  left a register clock pin at 0.146 ns of slew at the slow corner against
  the 0.12 ns that stands in for 150 ps at the typical one. Leaves of 100 um
  stay at 0.124 ns.
- Version 11 is the one built: 24.35 mW against 50.95 mW in the estimate,
  910 delay buffers in place of 2,706, 66,540 um2 less cell area, and core
  setup at +0.231 ns.

Version 11 in detail
--------------------

Clock skew report at the clock tree stage::

    corner clock          min     mean      max   spread registers  max slew
    slow   core_clk     2.327    2.386    2.479    0.152      5448     0.116
    typ    core_clk     1.452    1.501    1.565    0.114      5448     0.072
    fast   core_clk     0.955    1.003    1.066    0.111      5448     0.046
    slow   axil_clk     2.328    2.391    2.455    0.128      1189     0.118

SRAM clock pins lead the core mean by 0.632 to 0.769 ns at the slow corner.
Of the 910 delay buffers, 454 sit in chains in front of the root, nodes,
nested gates and repeaters, and the rest are mostly single buffers in front of
349 leaves and 84 registers. Flow estimate by kind:

==============  =====  ========  ========
kind            cells  base mW   new mW
==============  =====  ========  ========
clock gates     178    0.93      0.76
gate buffers    178    3.96      2.40
repeaters       126    12.51     3.78
nodes           267    11.08     5.11
leaf buffers    1,450  15.11     9.96
delay buffers   910    7.27      2.28
==============  =====  ========  ========

The base had 442 repeaters, 563 nodes and 1,568 leaves.
