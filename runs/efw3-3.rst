Run efw3-3: the derivative's release database
==============================================

Run efw3-3 is the three-level derivative as released in release 1.6. It
was built from synthesis to GDS by the clean run of the release (run
clean-7, from commit 864d7b0), with the settings of run efw3-2 and a route
ECO whose clock trim slows a branch by one drive size before it adds a
chain. Two faults of that ECO came to light in the clean run and were fixed
(commits 0eb62f4 and df1115d, below), and the derivative's route ECO, final
database, GDS, views and sign-off were then run again in the same checkout
from its routed database. Two questions of the first full pass were worked
before it: whether the level-2 and FIFO registers should be placed by their
connections inside their boxes, and why the trim added 751 delay buffers.

.. image:: efw3-3.png

Register guides
---------------

In runs efw3-1 and efw3-2 the registers of ``u_decimate2``, ``u_weight2``
and ``u_normalize2`` are held in a grid of 16 columns in name order for the
whole of global placement, and the output FIFO's in two columns at the east
edge. They stay in those columns after legalization (the stripes in the
picture of run efw3-2), and their places follow their names. Five other
methods were tried from the same floorplan, each in a folder of its own,
through scan, the clock tree and global route:

- ordered slots: after a first global placement with the grid held, each
  box's registers take the same slots again in the order of their
  connections (columns by the x of the middle of the cells that share a
  net with the register, then rows by y), and global placement runs again,
  twice
- ordered slots by clock net: the same, with the registers of one clock net
  kept together at their common middle
- free: after the first global placement the held registers are unplaced
  and an incremental global placement places them and moves every cell
- scattered: each register held at the middle of its connections, in the
  nearest free cell of a 12 um grid inside its box, then global placement
  again, twice
- scattered by clock net: the same, with each clock net's registers at
  their common middle

Slow corner, flow constraints at placement and scan (ideal clocks), the
clock tree stage's own report for the tree (placement parasitics), and
global-route wire length:

=========================  ==========  ==========  ===========  ==========  ========  ============
method                     placement   scan        latest reg.  balance     register  wire length
                           WNS (ns)    WNS (ns)    before (ns)  buffers     mean (ns) (um)
=========================  ==========  ==========  ===========  ==========  ========  ============
name grid (efw3-2)         -0.591      -0.663      2.633        1,361       2.495     5,833,684
ordered slots              +0.006      -0.046      2.721        1,510       2.586     5,766,472
ordered slots by clock     -0.484      -0.563      2.663        1,485       2.526     5,793,559
free                       -4.228      -4.316      not built
free after ordered slots   -2.381      -2.440      not built
scattered                  -0.198      -0.522      2.793        1,414       2.654     5,757,696
scattered by clock net     -1.013      -1.119      2.835        1,513       2.693     not built
=========================  ==========  ==========  ===========  ==========  ========  ============

The incremental placement of the free method reported ``GPL-0156`` (every
instance placed, incremental mode skipped) until the registers were
unplaced, and then let them drift out of their boxes, so it was not taken
further. The ordered slots first stopped in the clock tree stage on
``DPL-0036``: a repeater moved off one SRAM of the back-to-back middle rows
landed in the other's keep-out. The trial copy of the tree script checked
the new point against every SRAM; the released script is unchanged (see
below).

Worst paths by class with propagated clocks (functional constraints, slow
corner), at the clock tree and at global route, against run efw3-1's
figures for the name grid:

===================================  ===================  ===================  ===========
class                                name grid (efw3-1)   ordered slots        by clock
===================================  ===================  ===================  ===========
level-2 weight unit                  +0.700 / +0.626      +0.327 / +0.536      +0.457 / -
level-2 normalizer                   +0.768 / +0.888      +0.992 / +0.498      +1.134 / -
level-2 line buffer                  +0.578 / +0.553      +0.856 / +0.882      +1.576 / -
level-2 decimator                    +3.179 / +3.181      +2.379 / +2.037      +2.533 / -
position stream to ``rd_w0/1``       +0.355 / +0.542      +0.353 / +0.490      +0.609 / -
position stream to ``u_align``       +0.347 / +0.741      +0.476 / +0.824      +0.230 / -
``m_axis_tready``                    +1.180 / +1.136      +1.099 / +1.454      +1.040 / -
all ``core_clk``                     +0.020 / +0.049      +0.100 / +0.362      +0.073 / -
===================================  ===================  ===================  ===========

The ordered slots help the data paths at placement (+0.006 against
-0.591 ns) and shorten the wires by 1.2%, but the level-2 weight unit, the
class that the guides are for, reads worse, and the tree reads worse in
every figure. Every method that places registers by their connections takes
the registers of one clock gate apart, since a gate's bank shares names but
not nets, and its gate is then placed at the middle of a wider box. The
latest register before balancing came 0.03 to 0.20 ns later, behind such a
gate (the ordered slots: a ``u_weight2`` register 230 um from its nested gate
in band B; scattered: a ``u_weight1`` register in band A behind a gate that
the level-2 registers had pulled into band B). The balance target follows the
latest register, so the mean rose to 2.526 to 2.693 ns against the plan's
2.6 ns, and the balance buffers by 53 to 152. The scattered layouts, which
have no stripes, missed the mean at the clock tree stage already.

We keep the name grid, because the clock tree is the figure that binds the
derivative (mean 2.495 ns against 2.6 ns) and the name order keeps each
gate's bank in one run of a column. The stripes stay. Holding the boxes with
the registers placed by connection would need the tree to place nested
gates by their registers' regions first.

With the trial's SRAM check in the tree script, the name grid's own tree
changed as well. Run efw3-2's tree has one repeater that legalization moved
408 um, out from between two back-to-back SRAMs. With the check it moved
82 um at most, but the tree then took 1,469 balance buffers against 1,361
and left a register at 2.687 ns against a balance target of 2.592 ns. The
check was therefore left out of the released script.

Clock trim
----------

In run efw3-2 the first trim pass read the core registers between 2.330 and
2.697 ns on the first extraction, against 2.437 to 2.631 ns at the clock
tree stage. A dump of every clock pin at the clock tree stage and on the
first extraction, matched by name, shows that whole regions move together
(the spread of the region means of the shift is 0.046 ns, and the registers
of a region lie within 0.004 ns of their region's mean), so the move is made
above the region roots. 81% of the spread of the shift follows the sum along
the path of each long clock net's extracted capacitance less its estimate,
about 8.8 ps for each 10 fF. The long trunk nets extract at 0.12 to
0.26 fF/um against the single clock value of 0.1836 fF/um. The earliest
registers sit behind up to seven long ``sg13g2_buf_16`` hops whose nets
extract light (``clock_repeater_1295_out``, 105 fF against 163 fF), and the
latest behind nets that the router took round an SRAM
(``clock_repeater_20_out``, 643 um of half perimeter routed as 1,390 um).
Per-layer wire values fitted to the extraction did not remove the scatter
(a deviation of 0.044 ns against 0.048 ns), because the error is one of
each net's neighbours and detours.

The trim's buffer count, however, came from its own step. A chain's first
``sg13g2_buf_2`` adds 0.17 ns on extracted wires, as much as the trim's
whole window. A region whose registers already spanned part of the window
had no room for a chain at its head, so the chains went in front of the
leaves below it, one for each leaf: 518 of the trim's 702 buffers drive
leaf buffers (census with the later passes' names, Clock tree below). The trim now first gives the tree buffer at the head of an early
branch the next smaller drive (``trim_resize``, on for this level only). The
change is timed at the branch's latest register on the extracted wires,
which keep their values, and it is kept only where that register stays
under the window's top and every load of the buffer stays under the
register slew limit. A later pass that finds such a branch wholly late gives
the buffer its first size back.

The first pass of the route ECO in three runs: run efw3-2 with the
chains alone; a trial of the new trim on run efw3-2's own routed database
(the same start, in a folder of its own); and run efw3-3 on its own routed
database, which differs from run efw3-2's (Reproducibility, below):

=========================================  ==============  ==============  ==============
first pass of the route ECO                efw3-2          trial on        efw3-3
                                                           efw3-2's route
=========================================  ==============  ==============  ==============
registers before the trim (ns)             2.330 to 2.697  2.330 to 2.697  2.326 to 2.706
delay buffers removed                      54              54              56
delay buffers added                        476             35              22
tree buffers one drive smaller             0               95              77
registers after, on the trim's estimate    2.440 to 2.610  2.440 to 2.608  2.431 to 2.600
registers at the next pass's extraction    2.401 to 2.643  2.427 to 2.624  2.412 to 2.627
delay buffers added by the second pass     272             11              6
=========================================  ==============  ==============  ==============

The smaller drives land as well as the chains did: the next extraction
reads a spread of 0.215 ns against 0.242 ns.

Route ECO
---------

Global route had no overflow and detailed routing no violation (setup
+0.255 ns, hold -0.130 ns in the flow's reading on extracted parasitics).
Each pass of the route ECO, with setup and hold at the slow and fast
corners after the pass's extraction, hold buffers as those beside endpoints
plus those of ``repair_timing``, and the cells that the pass placed or
changed:

====  ======================================  =======  =======  ============  =============
pass  clock trim                              setup    hold     hold buffers  cells changed
====  ======================================  =======  =======  ============  =============
1     56 out, 22 in, 77 smaller               +0.229   +0.015   381 + 55      576
2     12 out, 6 in, 11 back, 12 smaller       +0.176   +0.042   34 + 2        67
3     1 out, 1 in, 3 back, 4 smaller          +0.196   +0.042   3 + 1         10
====  ======================================  =======  =======  ============  =============

Run efw3-2's three passes changed 1,026, 365 and 17 cells and put in 751
delay buffers. Before the first pass the core registers spanned 2.326 to
2.706 ns at the slow corner, and the third pass read 2.390 to 2.603 ns.

Two faults of the ECO showed in the clean run and were fixed before this
database was made:

- The step that gives a tree buffer its first size back, which runs only
  from the second pass and only where ``trim_resize`` is on, kept its
  arrival in a global variable of the same name as the ECO's table of the
  layout before the change. In the clean run's first build of the
  derivative, passes 2 and 3 therefore locked no cell for legalization and
  routed all 61,744 and 61,779 nets again. That database routed without
  violation and was signed off apart from its views (below), but it was not
  the ECO that the flow describes. The step's value now has its own name,
  and the ECO stops if the table is not one of cells and nets
  (commit 0eb62f4).
- With the cells locked again, pass 3 stopped on ``DPL-0033``: a fixed
  repeater given back its ``sg13g2_buf_16`` overlapped two new hold buffers.
  A fixed cell that the trim resized is now legalized with the new cells
  and fixed again after (commit df1115d). The passes above legalized 75, 19
  and 3 such cells.

The frozen design's and the 120 MHz grade's route ECO were run again from
the clean run's routed databases with each fix, in a separate checkout,
and gave the same final netlists, DEF files and chain lists as the
clean run: neither turns ``trim_resize`` on, and neither resized a fixed
cell (0 in every pass).

Sign-off
--------

``make signoff_efw3`` in the clean checkout, after the fixes (sign-off with
``-j 8``, nothing else beside it but the project's own runs), gave::

    FAIL  rebuilt      1 of 4 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1682 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL efw3 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

The committed Liberty views were still those of the clean run's first
build; the LEF was equal. Every other check passed, with the bench,
coverage (100% of lines, 99.6% of branches), mutants (26 of 30, 20 of 20 in
control logic; mutant 28's proof took 2.77 s), gate-level runs,
equivalence, DRC, LVS, IR drop (0.154%, 1.85 mV) and both goals among them.
The run recorded its 19 figures. The views that it built were then
committed (commit b12c622), and the derivative's ``--release`` run judged
the same database with them (release 1.6 record). The project checks on
the final database all passed (``PROJECT CHECKS PASS (efw3)``).

=====================  ==========  ==========
mode and corner        setup (ns)  hold (ns)
=====================  ==========  ==========
func, slow             +0.196      +0.181
func, typical          +2.823      +0.098
func, fast             +3.652      +0.040
shift, slow            +15.545     +0.206
shift, typical         +17.121     +0.109
shift, fast            +18.001     +0.040
=====================  ==========  ==========

Worst paths by class
--------------------

Slow corner, functional constraints, propagated clocks, from
``scripts/timing_classes.tcl``: at the clock tree on placement parasitics
and on the final database's extraction, beside run efw3-2's final figures
(its record), in ns:

==============================================  ==========  ==========  ==========
class                                           clock tree  final       efw3-2
                                                                        final
==============================================  ==========  ==========  ==========
position stream to ``rd_w0``, ``rd_w1``         +0.355      +0.196      +0.179
position stream to ``u_align``                  +0.347      +0.779      +0.579
position stream to ``u_linebuf2``               +2.722      +2.559      +2.767
position stream to ``u_recombine``              +3.741      +3.745      +3.785
``m_axis_tready`` to nested gate enables        +1.295      +1.492      +1.521
``m_axis_tready`` to FIFO entries               +1.180      +1.271      +1.228
level-2 weight unit                             +0.700      +0.808      +0.955
level-2 normalizer                              +0.768      +0.723      +0.724
level-2 line buffer                             +0.578      +0.615      +0.664
level-0 and level-1 weight units                +0.020      +1.015      +0.706
level-0 and level-1 normalizers                 +0.578      +0.446      +0.702
``s_axis_tvalid`` to the interface root gate    +0.204      +1.349      +1.367
SRAM reads                                      +1.753      +1.771      +1.758
SRAM inputs                                     +0.183      +0.510      +0.422
==============================================  ==========  ==========  ==========

The worst setup path is again the position stream to the ``W1`` row select
(endpoint ``rd_w1[24]``). No class is under 0 at any stage.

Clock tree
----------

The project's clock report on the final database:

=================  ========  ========  ========  ==========  ==========
clock, slow        min (ns)  mean      max       spread      efw3-2
                                                             mean, spread
=================  ========  ========  ========  ==========  ==========
``core_clk``       2.403     2.501     2.597     0.194       2.510, 0.166
``axil_clk``       2.436     2.512     2.603     0.167       2.525, 0.176
=================  ========  ========  ========  ==========  ==========

The SRAM clock pins lead the register mean by 0.630 to 0.719 ns at the slow
corner, with a slew of 0.042 to 0.049 ns. Every figure is inside the plan's
limits (mean at most 2.6 ns, spread at most 0.25 ns, leads 0.5 to 0.8 ns,
SRAM slew at most 0.15 ns).

Balance buffers, counted by name on each database (``clock_delay_*`` from
the clock tree stage, ``clock_trim_*`` from the trim, all passes):

==========================  ==========  ==========  ==========  =========
database                    tree stage  trim        total       per
                                                                register
==========================  ==========  ==========  ==========  =========
efw3-3                      1,292       29          1,321       0.148
efw3-2                      1,303       702         2,005       0.225
frozen and both ECOs        752         851         1,603       0.242
``efw120``                  725         790         1,515       0.228
==========================  ==========  ==========  ==========  =========

The clock tree stage places 1,361 in both runs. In run efw3-3 the trim
took out 56, 12 and 1 over its three passes, all of them the tree stage's,
and put in 22, 6 and 1, which all remain: 1,361 - 69 + 29 = 1,321. In run
efw3-2 it put in 751 and took out 107, of which 58 were the tree stage's and
49 its own: 1,361 - 58 + 751 - 49 = 2,005.

The cell census had counted only the first pass's trim buffers: those of
the later passes are named ``clock_trim_p2_*`` and ``clock_trim_p3_*`` and
fell to logic. Run efw3-2's record therefore gave 1,759 (456 from the trim)
where the database holds 2,005, and the release 1.5 and plan figures of the
two-level databases were low in the same way (the metal ECO's 1,201 is
1,603). The census now counts them and stops on any tree or ECO cell that it
cannot name. The plan's bound per register, taken from ``efw``, is met with
room on the corrected count; its budget of about 1,100 is missed by 221,
all of it in the tree stage's 1,361, which balance to a target 0.04 ns under
the latest register (2.633 ns, Register guides).

Clock network power (typical corner, census with sign-off's per-instance
power): 17.42 mW against 18.48 mW in run efw3-2 (the census's corrected
reading of run efw3-2; its record gave 18.25 mW with the later passes' trim
buffers in the data path). Sign-off's own ``clock_power_mw`` reads 17.42
and 18.48 mW.

Cells, hold buffers, power and area
-----------------------------------

From ``scripts/clock_census.tcl`` on the final databases with sign-off's
per-instance power. The efw3-2 and metal ECO columns are the census run
again with the corrected names on those databases (the metal ECO from run
clean-7, equal to clean-6):

====================  ==========  ==========  ==========  ============  ============  ============
cause                 efw3-3      efw3-2      metal       efw3-3 um2    efw3-2 um2    metal um2
                      cells       cells       cells
====================  ==========  ==========  ==========  ============  ============  ============
logic and flops       46,234      46,234      30,993      927,445       927,447       654,458
clock tree            4,462       5,146       3,806       78,382        85,872        59,362
repair buffers        6,427       6,427       4,289       86,667        86,890        54,407
hold buffers          2,055       2,182       2,913       18,643        19,795        26,427
ties                  1,296       1,296       983         9,406         9,406         7,134
diodes                971         979         829         5,285         5,329         4,512
port buffers          197         197         197         1,918         1,918         1,918
spares                1,080       1,080       780         15,382        15,382        11,110
total                 62,722      63,541      44,790      1,143,128     1,152,039     819,327
====================  ==========  ==========  ==========  ============  ============  ============

The hold buffers are 1,637 from the clock tree stage's repair on placement
parasitics and 418 from the route ECO (run efw3-2: 1,652 and 530).

======================  =========  =========  =========
group, mW (typical)     efw3-3     efw3-2     metal
======================  =========  =========  =========
flops                   19.26      19.24      16.99
clock network           17.42      18.48      14.04
SRAMs                   14.15      14.15      13.74
data-path cells         6.52       6.53       5.39
repair buffers          4.56       4.58       3.60
hold buffers            0.20       0.25       0.50
total                   62.16      63.27      54.32
======================  =========  =========  =========

Against the goals of release 1.6: power 62.16 mW (at most 63.0) and cell
area 1,143,128 um2 (at most 1,150,000).

Views and power figures
-----------------------

``make model_check VARIANT=efw3`` passed on the views of this database:
390 port checks at each corner, the worst difference 1.8 ps (setup, slow).
``make power_figures VARIANT=efw3`` gave, in mW over the workload's
full-load and idle windows:

=======  ===========  ===========  ==========  ===========  ===========
corner   cells, full  cells, idle  idle share  SRAMs, full  SRAMs, idle
=======  ===========  ===========  ==========  ===========  ===========
typical  56.408       1.214        2.15%       20.355       0.008
slow     47.114       1.066        2.26%       15.362       0.052
=======  ===========  ===========  ==========  ===========  ===========

Reproducibility
---------------

The derivative's global placement is byte-equal between the clean run and
two runs in the working copy, but detailed placement's mirroring step
(``optimize_mirroring`` of the installed OpenROAD) turned 18,446 cells in
the clean run and 18,445 in the other two, so every later stage differs
(design review E7). Run efw3-2 and this run therefore differ from placement
on, and a later rebuild of the derivative may differ from this database and
fail sign-off's comparison of the committed views. The four other databases
rebuilt byte-equal in the same clean run.

Misses and other checks
-----------------------

- The balance budget of about 1,100 is missed with 1,321; the bound per
  register is met (0.148 against 0.242 for ``efw`` on the corrected count).
- The flow's own electrical report counts one fanout of 10 after the last
  pass: ``fanout8714`` drives eight scan enables and two antenna diodes
  that the antenna repair hung on the net. Sign-off's electrical check
  passes it at 8.
- Sign-off in the clean checkout failed on the committed views alone, twice:
  first those of run efw3-2, then those of the clean run's first build.
