Release 1.3: the region clock tree
==================================

Release 1.3 is run route-6's design: the clock tree of run cts-7, built in
regions of 1 mm from their middles and joined by the shortest paths, and a
route ECO that trims the tree in three passes. The RTL, the testbench and its
cases are those of release 1.2, and the bench and cases are locked
(``signoff lock``: 0 of 50 locked files missing or changed). The release adds
the long sink stall check (run stalls-1).

The clean run
-------------

We cloned commit b1ed12c into a folder beside the project's and ran ``make
signoff SIGNOFF_JOBS=6`` there with an empty ``HOME`` and no ``build``
folder (run clean-4). That commit still held release 1.2's Liberty views,
which sign-off's rebuilt check compares with the views that the run builds.
We built the views from the working copy's identical databases, committed
them (560e580 for the frozen database, 5d82959 for the ECO) and moved the
clone's checkout to each commit with a fast-forward pull before the run built
that database's views: at 12:54, while the route ECO ran, and at 13:07,
during the kit-update ECO. Those commits change committed views and a run
record only, which no stage of the flow reads, so the flow ran on the files
of b1ed12c throughout, and each sign-off judged a clean checkout of the
commit that holds its views. The working copy ran the same flow from the
same inputs: clean-4's final and ECO netlists and DEF files and the last
route ECO database equal the working copy's, its SPEF differs only in the
``*DATE`` line, and the working copy's last ECO pass equals its hand run::

    11:48  start, synthesis within a minute
    11:55  clock tree (5_cts.odb)
    12:03  global route
    12:24  detailed route
    12:38  route ECO pass 1, 12:46 pass 2, 12:59 pass 3
    13:03  final database, GDS and views
    13:13  kit-update ECO, 13:15 its views
    13:43  sign-off of the frozen database ends
    13:54  sign-off of the ECO ends
    14:32  project checks of both end (2 hours 44 minutes)

Verdicts::

    SIGNOFF OPEN efw-base (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN efw-eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    PROJECT CHECKS PASS (base)
    MAKE SIGNOFF FAIL (base): signoff-verdict
    PROJECT CHECKS PASS (eco)
    MAKE SIGNOFF FAIL (eco): signoff-verdict

``make signoff`` fails on each side only because the verdict is OPEN and not
PASS. The lock passes in this run, since the clone sits beside the project.
The goals pass on both databases::

    goals power_mw 52.895 (at most 60)
    goals cell_area_um2 8.0076e+05 (at most 8.45e+05)
    goals power_mw 53.545 (at most 60)          [ECO]
    goals cell_area_um2 8.0081e+05 (at most 8.45e+05)   [ECO]

Mutants are 25 of 30 on both (20 of 20 in control logic), with the same
survivors as release 1.2 (1, 11, 12, 25, 30).

Against release 1.2
-------------------

Release 1.2 figures are route-5's, which run clean-3 repeated. Sign-off's
power at the typical corner over the workload, by group, from its
per-instance table (``scripts/clock_census.tcl``, frozen database; the two
rows marked as estimates split switching power by capacitance):

=================================  ===========  ===========
group (mW)                         release 1.2  release 1.3
=================================  ===========  ===========
register clock pins (estimate)     1.098        1.093
clock gates                        0.408        0.371
gate buffers                       0.711        0.464
root buffers                       0.061        0.060
repeaters and nodes                9.166        3.810
leaf buffers                       4.176        2.006
delay buffers                      4.894        1.615
clock wires (estimate)             5.715        3.652
flops                              17.072       16.891
data-path cells                    5.306        5.399
repair buffers                     3.488        3.469
hold buffers                       0.236        0.275
port buffers                       0.054        0.054
SRAMs                              13.737       13.736
total (sign-off power_mw)          66.123       52.895
ECO database                       66.954       53.545
=================================  ===========  ===========

Placed cells by cause (frozen database):

=========================  ================  ================
cause                      release 1.2       release 1.3
=========================  ================  ================
root buffers               4                 4
gate buffers               178 (8,074 um2)   178 (4,373 um2)
nodes                      563 (25,538)      267 (7,778)
repeaters                  442 (20,049)      126 (5,715)
leaf buffers               1,559 (36,772)    1,441 (21,069)
SRAM leaf buffers          9                 9
delay buffers, tree        2,621 (23,778)    781 (7,085)
delay buffers, trim        779 (7,067)       245 (2,223)
clock gates                178               178
clock tree                 6,333 (127,162)   3,229 (54,127)
repair buffers             4,284 (54,036)    4,290 (54,249)
hold buffers               1,584 (14,370)    2,422 (21,972)
ties                       983               983
diodes                     806 (4,387)       849 (4,621)
port buffers               197               197
logic and flops            30,993 (654,454)  31,244 (656,740)
total                      45,180 (863,462)  43,214 (800,762)
ECO database               45,188 (863,513)  43,215 (800,807)
=========================  ================  ================

The clock tree's routed wire fell from 479.8 to 325.8 mm, 216.4 mm of it on
repeaters before and 67.2 mm now. The delay buffers sit in 695 chains, 572
of one buffer. The hold buffers rose by 838 and the logic cells by 251; we did
not analyse why.

Clock figures at the slow corner (project clock report on the final
databases, sign-off for slew and port skew):

================================  ============  ============  ============  ============
figure                            1.2 frozen    1.2 ECO       1.3 frozen    1.3 ECO
================================  ============  ============  ============  ============
core register mean                2.391 ns      2.425 ns      2.367 ns      2.409 ns
core register spread              0.209 ns      0.213 ns      0.191 ns      0.213 ns
axil_clk spread                   0.194 ns      0.205 ns      0.138 ns      0.149 ns
SRAM leads                        0.625-0.696   0.625-0.704   0.615-0.718   0.632-0.742
register clock slew, typical      96.1 ps       103.2 ps      78.5 ps       82.6 ps
port register skew                0.091 ns      0.089 ns      0.075 ns      0.086 ns
================================  ============  ============  ============  ============

Sign-off slack in ns by mode and corner:

=====================  ==========  ==========  ==========  ==========
check                  1.2 frozen  1.2 ECO     1.3 frozen  1.3 ECO
=====================  ==========  ==========  ==========  ==========
func setup, slow       +0.850      +0.680      +0.498      +0.281
func setup, typical    +2.497      +2.395      +2.317      +2.192
func setup, fast       +3.419      +3.363      +3.329      +3.256
func hold, slow        +0.094      +0.100      +0.148      +0.163
func hold, typical     +0.056      +0.063      +0.090      +0.099
func hold, fast        +0.026      +0.030      +0.048      +0.051
shift setup, slow      +15.542     +15.372     +15.190     +14.973
shift hold, fast       +0.040      +0.039      +0.048      +0.051
axil_clk setup, slow   +6.034      +5.887      +6.522      +6.406
=====================  ==========  ==========  ==========  ==========

The worst setup path is the same in both releases, ``m_axis_tready`` into
the enable of a nested clock gate (``_62434_/GATE``). The frozen database
keeps the margin of +0.30 ns.

Other figures:

===========================  =================  =================
figure                       release 1.2        release 1.3
===========================  =================  =================
static IR drop, VDD          2.86 mV (0.24%)    1.80 mV (0.15%)
ECO                          2.98 mV (0.25%)    1.87 mV (0.16%)
ECO change count             2 added, 7 nets    1 added, 2 nets
                             (and 6 diodes)     rerouted
idle share, typical / slow   2.40% / 2.49%      2.50% / 2.61%
ECO                          2.40% / 2.49%      2.50% / 2.60%
signal wire                  3,213,570 um       3,037,940 um
===========================  =================  =================

The idle share rises a little because full-load power fell by more than
idle power (standard cells at the typical corner 44.594 mW full and
1.117 mW idle, against 58.887 and 1.415).

The release bars
----------------

After ``make signoff`` ended we committed the figures that its ``--record``
wrote (commit 10bfdcf), moved the clone to that commit and ran ``signoff run
--release`` on clean-4's databases, first the frozen one and then the ECO,
each with ``-j 8`` and nothing else running on the machine (14:35 to 15:25)::

    SIGNOFF FAIL efw-base (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
    SIGNOFF FAIL efw-eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Both fail on mutants alone, at 25 of 30 (in release 1.2, under load, the
frozen run lost mutant 24's proof and read 24 of 30). Lock, rebuilt, record
(21 figures), gatesim (18 of 18) and the goals pass in both. The frozen run
took 25 minutes and the ECO 22 minutes.

CI
--

CI (``.ci/run``) on a fresh clone of commit b1ed12c with an empty ``HOME``
passed 26 of 26 steps in 23 minutes (11:48 to 12:11, beside the clean run's
first stages), the long sink stall check and its bad input among them. The
later commits change views, records and documents only.
