RTL freeze
==========

The RTL is frozen at commit 2c1379d. From this commit on, an RTL change needs
a reason from a report, a review finding or a failing test, and its commit
states the reason.

The last change before the freeze came from the clock-tree timing report
(run cts-3): ``s_axis_tvalid`` now reaches the interface gate's enable through
one OR gate, held apart from the registered wake terms by a kept wire.

Figures at the freeze, from ``make synth`` (flow/synth.tcl, slow Liberty,
ABC's buffers and tie cells not counted):

==============================  ==========================================
item                            value
==============================  ==========================================
cells                           31,225, of which 9 SRAMs
flops                           6,628
area, SRAMs included            2,935,963 um2
area of the nine SRAMs          2,375,514 um2
standard-cell area              560,449 um2
core at 53% utilization         5,539,622 um2 asked, 5,557,021 um2 drawn
                                (2894.22 x 1920.24 um, 1.51:1)
die                             2914.38 x 1942.92 um
==============================  ==========================================

The core is drawn from the synthesized area divided by 0.53, at 1.5:1, and
then rounded up to whole rows and sites, which puts the effective
utilization at 52.8%.

Checks on the frozen RTL: the bench passes 13 of 13 items through
``signoff run --only lock,design,bench`` (about 25 s), and the four-state
reset check passes on the RTL and on the synthesized netlist
(``make xcheck``). Coverage and mutants run in CI on every commit.
