Release 1.5: the 120 MHz grade beside release 1.4
=================================================

Release 1.5 holds four databases. Three are release 1.4's at 103 MHz: the
frozen database of run route-7, its kit-update ECO and the metal ECO of run
metal-1 (revision 2). The fourth is the 120 MHz grade ``efw120``, revision 2
laid out from synthesis on the updated kit and closed at 8.333 ns (runs
efw120-1 and efw120-2). Run clean-6 built and judged all four with one
``make signoff``.

Run clean-6
-----------

One ``make signoff SIGNOFF_JOBS=4`` ran from a clean clone beside the
project, with an empty ``HOME``, started at commit 217b6d7, from 23:43 to
02:02 (2 hours 19 minutes). At 23:50, before any sign-off run had started,
the clone was moved by fast-forward to commit 7eea46b, which adds only the
``efw120:mutants`` row of ``signoff/pending``. The four sides ran side by
side: the grade's flow reached GDS at 00:41 with its four route ECO passes,
the frozen flow at 00:35, the kit-update ECO at 00:43 and the metal ECO at
00:52. The sign-off runs ended between 01:15 and 01:36 and the project
checks at 02:02.

=================  ===============  ========================  ==================
database           verdict          passed                    project checks
=================  ===============  ========================  ==================
frozen             SIGNOFF OPEN     29, open: mutants         PASS
kit-update ECO     SIGNOFF OPEN     30, open: mutants         PASS
metal ECO          SIGNOFF OPEN     30, open: mutants         PASS
``efw120``         SIGNOFF OPEN     29, open: mutants         PASS
=================  ===============  ========================  ==================

``make signoff`` failed on each side only because the verdict is OPEN.
Mutants caught 25 of 30 on each database (bar 26) and 20 of 20 in control
logic, with the same five survivors. On the grade the same survivors come
from the same lines of revision 2, which the timing patch does not touch.

The 103 MHz netlists, DEF files and scan chain lists of clean-6 equal
clean-5's, and its SPEF files differ only in their date line, so the three
release 1.4 databases are rebuilt exactly. The grade's netlist and DEF equal
those of run efw120-2 in the working copy. ``--record`` added the grade's 19
figures to ``runs/signoff.csv`` and left the others unchanged. Both goals
pass on the grade: power 62.31 mW (at most 69.9) and cell area 810,471 um2
(at most 870,000).

Timing by corner and mode
-------------------------

Worst slack in ns from sign-off. The 103 MHz databases are timed at 9.708 ns
(``axil_clk`` 19.416 ns), the grade at 8.333 ns (16.666 ns), all with their
own extraction under the raised capacitance except the frozen database,
which takes the kit's own rules.

=========================  =======  =======  =======  ========
check                      frozen   ECO      metal    efw120
=========================  =======  =======  =======  ========
setup, func, slow          +0.870   +0.568   +0.438   +0.096
setup, func, typical       +2.499   +2.396   +2.395   +1.672
setup, func, fast          +3.404   +3.344   +3.344   +2.351
output setup, func, slow   +2.333   +2.534   +2.534   +1.141
setup, shift, slow         +15.562  +15.387  +15.386  +16.124
hold, func, slow           +0.169   +0.180   +0.180   +0.182
hold, func, typical        +0.086   +0.093   +0.093   +0.099
hold, func, fast           +0.037   +0.044   +0.044   +0.051
hold, shift, fast          +0.044   +0.046   +0.044   +0.051
output hold, func, fast    +0.135   +0.134   +0.133   +0.153
=========================  =======  =======  =======  ========

The grade's worst setup path is the recombiner's row select from the input
stage's column counter (``pos_col[1]`` to ``rd_w1[31]``), its worst hold the
line buffer's pixel request from ``pos_pixel[13]``. On the 103 MHz
databases the worst setup paths are those of release 1.4.

Worst paths by class
--------------------

Worst setup slack in ns at the slow corner, timed by the flow on extracted
parasitics with the grade's functional constraints (8.333 ns) for the first
two columns. Release 1.4's kit-update database is the layout closed for
9.708 ns, so its column shows where the grade had to gain. The classes are
those of the plan's speed grade section.

=============================================  ===================  ========
path class                                     1.4 ECO at 8.333 ns  efw120
=============================================  ===================  ========
``pos_col`` to the row select (``rd_w1``)      -0.807               +0.096
``m_axis_tready`` to nested gate enables       -0.680               +0.455
``m_axis_tready`` to the output FIFO entries   -0.490               +0.606
``m_axis_tready`` to ``m_axis_tdata``          -0.293               +0.647
normalizer, level 0                            -0.465               +0.687
normalizer, level 1                            -0.045               +0.725
weight curve, level 1                          -0.239               +0.100
input stage to ``s_axis_tready``               -0.344               +0.776
``s_axis_tvalid`` to the interface root gate   -0.099               +0.521
SRAM reads                                     +0.459               +0.354
SRAM inputs                                    +0.609               +1.691
``axil_clk`` to ``core_clk``                   +2.436               +2.274
``core_clk`` to ``axil_clk``                   +4.737               +4.481
=============================================  ===================  ========

Two edits made the difference beyond the grade's own synthesis and repair at
8.333 ns. The input stage registers its column compare (``col_before_last``
in ``eco/efw120_timing.patch``), because the ready flop's path through the
counter's fanout and an 11-bit compare read -0.425 ns at the trial's clock
tree. The interface gate's enable driver is placed beside its root gate,
because the OR gate that joined ``s_axis_tvalid`` with the wake terms drove
the long wire from the west pins itself and read -0.420 ns. The route ECO's
fourth pass sized three late leaf buffers and brought the core spread from
0.258 to 0.204 ns (run efw120-2).

Clock tree
----------

At the slow corner, from the clock report on each final database with its
SPEF.

===========================  ==============  ==============  ==============  ==============
figure                       frozen          ECO             metal           efw120
===========================  ==============  ==============  ==============  ==============
core register mean           2.453 ns        2.496 ns        2.496 ns        2.559 ns
core spread                  0.209 ns        0.228 ns        0.228 ns        0.204 ns
``axil_clk`` spread          0.172 ns        0.188 ns        0.188 ns        0.178 ns
SRAM clock leads             within 0.5      within 0.5      within 0.5      0.588 to
                             to 0.8 ns       to 0.8 ns       to 0.8 ns       0.699 ns
SRAM clock pin slew          not checked     not checked     not checked     0.042 to
                                                                             0.046 ns
register clock slew, typ     74.7 ps         78.5 ps         81.9 ps         73.5 ps
clock network power          13.20 mW        13.50 mW        13.51 mW        15.12 mW
===========================  ==============  ==============  ==============  ==============

The SRAM clock pin slew joined the clock report in this release. The
103 MHz databases are checked by the same report in run clean-6.

Power by group
--------------

Sign-off's power at the typical corner over the workload, split by the
census (``scripts/clock_census.tcl``) in mW. The grade's clock runs 17%
faster.

=====================  =======  =======  =======  =======
group                  frozen   ECO      metal    efw120
=====================  =======  =======  =======  =======
register clock pins    1.086    1.086    1.086    1.275
flops                  16.899   16.995   16.994   19.765
clock gates            0.368    0.369    0.369    0.432
gate buffers           0.448    0.448    0.448    0.502
root buffers           0.060    0.060    0.060    0.070
repeaters and nodes    3.777    3.781    3.781    4.149
leaf buffers           2.007    2.008    2.009    2.240
delay buffers          1.833    1.833    1.833    2.106
clock wires            3.617    3.912    3.919    4.349
data-path cells        5.817    5.924    5.924    6.770
repair buffers         3.462    3.602    3.602    4.326
hold buffers           0.492    0.503    0.503    0.247
port buffers           0.049    0.050    0.050    0.074
spare cells            0.000    0.000    0.003    0.000
SRAMs                  13.736   13.739   13.737   16.001
total                  53.652   54.311   54.319   62.305
=====================  =======  =======  =======  =======

Release 1.4's kit-update database scaled by 120/103 would read 63.27 mW.
The grade reads 62.31 mW, under the goal of 69.9 mW, with fewer hold
buffers and a slightly smaller tree.

Cells by cause
--------------

=====================  ==============  ==============  ==============
cause                  frozen          metal           efw120
=====================  ==============  ==============  ==============
logic and flops        31,395          31,395          31,484
clock tree             3,404           3,404           3,317
repair buffers         4,287           4,289           4,450
hold buffers           2,913           2,913           2,040
ties                   983             983             976
diodes                 829             829             814
port buffers           197             197             197
spares                 780             780             660
placed cells           44,788          44,790          43,938
cell area              819,272 um2     819,327 um2     810,471 um2
=====================  ==============  ==============  ==============

The kit-update database has the metal database's cells. The census now
counts the route ECO's later passes as hold and slew buffers
(``eco_hold_p2_*`` and on, ``eco_slew_p2_*`` and on), which release 1.4's
count left among the logic. With that, release 1.4's databases hold 2,913
hold buffers, not the 2,831 that its record gave. The grade holds 2,040:
1,552 from the clock tree stage on placement parasitics and 488 from the
route ECO on extracted ones, with none from global route, where release
1.4's repair answered a skew of the region tree that routing removes
(run route-7).

The grade places 33 spare groups of 20 cells against release 1.4's 39: the
unit groups are the same (4 in the register block, 2 at the input stage, 2
at the output stream), and 25 of the grade's 200 um bins are filled to a
quarter by logic, against 31.

IR drop
-------

=====  ==================  ==================  ==================  ==================
rail   frozen              ECO                 metal               efw120
=====  ==================  ==================  ==================  ==================
VDD    0.175% (2.11 mV)    0.183% (2.20 mV)    0.183% (2.20 mV)    0.279% (3.34 mV)
VSS    0.122% (1.47 mV)    0.125% (1.50 mV)    0.125% (1.50 mV)    0.148% (1.77 mV)
=====  ==================  ==================  ==================  ==================

Release runs
------------

``signoff run --release`` ran on each of clean-6's databases in the clean
checkout, moved to commit 768d7ad (which adds the recorded figures), one at
a time with nothing heavy beside it and ``-j 12``:

===============  =================  =========================================
database         time               result
===============  =================  =========================================
``efw120``       02:03 to 02:20     SIGNOFF FAIL, 30 passed, failed: mutants
metal ECO        02:22 to 02:39     SIGNOFF FAIL, 31 passed, failed: mutants
frozen           02:40 to 02:57     SIGNOFF FAIL, 30 passed, failed: mutants
kit-update ECO   02:57 to 03:14     SIGNOFF FAIL, 31 passed, failed: mutants
===============  =================  =========================================

In each, mutants caught 25 of 30, and the lock, the rebuilt views and the
record of 21 figures pass, as do the gate-level runs (20 of 20) and the
goals. Mutants is the one check that fails, as in release 1.4.

Not checked
-----------

The metal ECO of revision 2 was not made again on a kit-update database of
the grade: the grade holds revision 2 from synthesis on. The long sink stall
check ran on the frozen RTL and on the grade's RTL, not on the metal ECO's
copy, which has the same input stage and output FIFO as the grade's apart
from the registered compare.
