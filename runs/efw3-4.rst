Run efw3-4: the derivative rebuilt from one commit
==================================================

Run efw3-4 is the three-level derivative as released in release 1.7. It has
the settings, register guides and route ECO of run efw3-3, and it flips
cells about their vertical axis with a step of the project's own, in name
order, at detailed placement and at the clock tree stage (design review
F1), so that a clean checkout and a working copy build the same database.
It was built from synthesis to GDS and views in a clean clone of commit
260b15d with an empty ``HOME`` and build folder (20:31 to 22:00, four
threads and eight for routing, beside the working copy's build of the same
commit). The clean run of release 1.7 (run clean-8, commit 9d25e05) rebuilt
it byte for byte, all but its clock tree database (At the clock tree stage,
below), and gave it SIGNOFF PASS (release 1.7 record).

Its placement is the one that the working copy's builds have always made
(18,445 flips), so it is byte-equal to run efw3-2's through detailed
routing, and its route ECO is release 1.6's, whose first pass is the trial
on run efw3-2's routed database in the record of run efw3-3. Run efw3-3
was the clean run's other outcome of the installed mirroring step (18,446
flips).

.. image:: efw3-4.png

Where the builds parted
-----------------------

Run efw3-3's record found that a clean build and the working copy's builds
of the derivative part at detailed placement (design review E7). To find
the command, the detailed placement script was run with a dump after each
of its commands (every instance with its master, place, orientation and
status, and every net with its pins, each sorted by name) in three builds
of commit e76a6f8 with four threads: two clean clones, each with an empty
``HOME`` and build folder, and the working copy. All three were equal
through synthesis, floorplan and global placement, and the dumps were equal
after every command up to ``optimize_mirroring``:

=========================  ========  =====================================
after                      cells     clean clones against the working copy
=========================  ========  =====================================
start (global placement)   46,464    equal
tie sharing                47,770    equal
``buffer_ports``           47,943    equal
``insert_buffer``          47,944    equal
``repair_design``          52,383    equal
spare cells                53,463    equal
``detailed_placement``     53,463    equal
``repair_design``          53,479    equal
``detailed_placement``     53,479    equal
``optimize_mirroring``     53,479    18,446 flipped against 18,445
=========================  ========  =====================================

The two clean clones flipped the same 18,446 cells. The orientations
differ in one cell (``g_level2.u_normalize2.row[21]``), and every later stage
follows from it. Run clean-7 had flipped another set of 18,446 from the
same global placement (its placed database differs from both).

The installed ``optimize_mirroring`` keeps each net's box in a hash table
keyed on the net's address, builds its list of nets from that table, and
sorts it by box size with an unstable sort. Nets with boxes of equal size
therefore come in an order set by the process's memory layout, and so do
the candidate cells on their edges, and a flip changes the boxes that later
candidates are judged on. Nothing read from the checkout decides that
order: the same commit flipped 18,446 cells in a clean clone with its own
empty ``HOME``, and 18,445 in the same clone with ``HOME=/root``, in a
second clone with a path of another length, and in the working copy with
the clean clone's ``HOME``. Environment variables of 20 to 60 extra
characters and another working folder changed nothing in the working copy.
No order of the step's inputs fixes it, since the order comes from
addresses, not from the database.

The fix
-------

The derivative now flips its cells with ``mirror_cells`` (``mirror_by_name``
in its settings). It takes the same candidates (movable core cells with a
pin on an edge of a net's box, nets of over 100 pins and supply nets left
out), in order of net box size with ties by net name, and keeps a flip
unless the half-perimeter length of the cell's nets grows, as the
installed step does. On the placement above it flipped 18,445 of 49,858
candidates in 4.8 s, the same cells as the working copy's
``optimize_mirroring``, and the net length fell from 3,234,042 um to
3,194,749 um (1.2%), so the fix costs no wire length or slack against that
run. Its placed database is byte-equal to the working copy's earlier one,
in the working copy, in two clean clones and in a third clone with another
``HOME``.

The frozen design and the 120 MHz grade keep ``optimize_mirroring``, which
gave them placed databases byte-equal to run clean-7's in the working copy,
in a clean clone with an empty ``HOME`` (the environment in which the
derivative flipped one cell more) and in a third clone. They were not
rebuilt past placement, since no later step changed.
At the clock tree stage
-----------------------

The clock tree stage ends with the same installed step. In run clean-8 it
flipped 20,492 cells, against 20,493 in the two builds of commit 260b15d,
from equal databases: five registers differ in orientation. Global route
legalizes every cell to its row's orientation after its first repair, and
its database was byte-equal in all three, so the difference did not reach
the released database, but it could have. The stage now calls
``mirror_cells`` too (commit 27ee656). It flipped 20,492 of 53,533
candidates, net length 4,266,074 um before and 4,224,539 um after, and
global route then gave the same database as run efw3-4 (from a clone with
the change, through global route), so the rest of the flow and the views
are unchanged.

Two builds from one commit
--------------------------

Each database and file of the clean clone's build against the working
copy's, both of commit 260b15d and the GDS and views again at commit
4a2091c (SHA-256, first 16 digits):

================================  ================  ==========
file                              clean clone       working copy
================================  ================  ==========
synthesized netlist               e0cf22dc7e84c9bd  equal
floorplan database                36906abb3b7c8120  equal
global placement database         07293462c7e02353  equal
placed database                   2eccf0c6f21262ea  equal
scan database                     47468a6b5ea35d27  equal
scan chain list                   f96e48616d2d00c1  equal
clock tree database               051c667fbb1a1cab  equal
global route database             b01eec7117e1e8de  equal
routed database                   ce36b9109c603db2  equal
route ECO, passes 1, 2 and 3      9911752043989486, equal
                                  18430e03d2a7add0,
                                  cd092462c14e3cdb
trim's resize and skip lists      f3e0d7661a0ecc75  equal
final database                    6302ab5192e66417  equal
final netlist                     0b96a46c5a4eb418  equal
final DEF                         6d3d867f3f5b151c  equal
GDS                               bb3cf1ce4d54520e  equal
LEF                               a56be8e0252ea620  equal
Liberty, slow / typical / fast    93fd37f3a1a89a48  equal
                                  0487116106a137b3
                                  ed1729e252449a99
SPEF, slow / typical / fast       0e4bf9c3173c91ff  equal
                                  220c66d2f6b5765b
                                  dac389bd640b3abc
chip SDC, func / shift            c5afcc45922227f7  equal
                                  4bffa82e9e4a025e
================================  ================  ==========

At commit 260b15d the GDS and the three SPEF files differed, in their
timestamps alone: KLayout writes the time into the GDS library and cell
records, and the SPEF header carries a ``*DATE`` line. The GDS is now
written without timestamps, and the views' SPEF files take the commit's
date (commit 4a2091c). The route ECO's SPEF files of each pass differ in
the ``*DATE`` line alone; they are not hand-off views.

The route ECO's trim and resize steps, which run on the derivative alone,
were read for the same kind of fault. The trim walks the clock pins from
the root down, level by level, and within a level in the order in which
the sign-off command's clock measure lists the sinks (that order was not
read). The resize step times each change on the pin's own branch in that
walk, and both keep their tables in Tcl dictionaries, which iterate in
insertion order. Neither step orders anything by an address, a folder
listing or the time, and all three passes gave equal databases and equal
resize and skip lists in both builds and in run clean-8.

Route ECO
---------

Global route had no overflow and detailed routing no violation. Each pass
of the route ECO, with the flow's setup and hold after the pass's
extraction:

====  ======================================  =======  =======  ============  =============
pass  clock trim                              setup    hold     hold buffers  cells changed
====  ======================================  =======  =======  ============  =============
1     54 out, 35 in, 95 smaller               +0.226   +0.018   367 + 66      610
2     21 out, 14 in, 10 back, 32 smaller      +0.200   +0.036   74 + 1        127
3     7 out, 4 in, 6 back, 26 smaller         +0.157   +0.046   5 + 0         41
====  ======================================  =======  =======  ============  =============

The first pass equals the trial of the new trim on run efw3-2's routed
database in the record of run efw3-3. Before it the core registers spanned
2.330 to 2.697 ns at the slow corner, and the third pass read 2.434 to
2.629 ns.

Sign-off
--------

``signoff run signoff/efw3.toml`` on the clean clone's build, with the
views of that build in place of the committed ones, every check but the
bench, coverage and mutants (which depend on the RTL alone, unchanged since
run efw3-3) and beside the clean run at a load near 20, passed 24 checks.
Gate-level simulation failed on its time limit alone: the four runs of the
stream test on the final netlist gave no verdict in 20 minutes, where they
take 750 s on an idle machine. The goals check had no bench figure, since
the bench was left out. The clean run of the release judged the whole
database (release 1.7 record). Sign-off's figures, against run efw3-3's:

=====================  ==================  ==================
mode and corner        setup (ns)          hold (ns)
=====================  ==================  ==================
func, slow             +0.157 (+0.196)     +0.207 (+0.181)
func, typical          +2.784 (+2.823)     +0.116 (+0.098)
func, fast             +3.628 (+3.652)     +0.046 (+0.040)
shift, slow            +15.498 (+15.545)   +0.207 (+0.206)
shift, typical         +17.096 (+17.121)   +0.116 (+0.109)
shift, fast            +17.988 (+18.001)   +0.049 (+0.040)
=====================  ==================  ==================

Power 61.95 mW (62.16), cell area 1,143,114 um2 (1,143,128), IR drop
0.156% (1.87 mV), routed wire length 4,646,524 um (4,645,048).

Against run efw3-3 the placement is 24 um longer in half-perimeter (of
3.21 m), global route 5,551 um longer (of 5.83 m) and the routed wires
1,476 um longer, and the worst setup path is 0.039 ns nearer. These are
the differences between two outcomes of the installed step, not a cost of
the fix, whose flips equal the working copy's outcome of that step.

Worst paths by class
--------------------

Slow corner, functional constraints, propagated clocks, from
``scripts/timing_classes.tcl``, in ns. The clock tree column equals run
efw3-3's, whose tree stage began from the same register places.

==============================================  ==========  ==========  ==========
class                                           clock tree  final       efw3-3
                                                                        final
==============================================  ==========  ==========  ==========
position stream to ``rd_w0``, ``rd_w1``         +0.355      +0.157      +0.196
position stream to ``u_align``                  +0.347      +0.705      +0.779
position stream to ``u_linebuf2``               +2.722      +2.839      +2.559
position stream to ``u_recombine``              +3.741      +3.837      +3.745
``m_axis_tready`` to nested gate enables        +1.295      +1.541      +1.492
``m_axis_tready`` to FIFO entries               +1.180      +1.275      +1.271
level-2 weight unit                             +0.700      +0.970      +0.808
level-2 normalizer                              +0.768      +0.643      +0.723
level-2 line buffer                             +0.578      +0.708      +0.615
level-0 and level-1 weight units                +0.020      +0.655      +1.015
level-0 and level-1 normalizers                 +0.578      +0.719      +0.446
``s_axis_tvalid`` to the interface root gate    +0.204      +1.376      +1.349
SRAM reads                                      +1.753      +1.806      +1.771
SRAM inputs                                     +0.183      +0.375      +0.510
==============================================  ==========  ==========  ==========

The worst setup path is the position stream to the ``W1`` row select
(endpoint ``rd_w1[24]``), as in every earlier run. No class is under 0.

Clock tree
----------

The project's clock report on the final database:

=================  ========  ========  ========  ==========  ==========
clock, slow        min (ns)  mean      max       spread      efw3-3
                                                             mean, spread
=================  ========  ========  ========  ==========  ==========
``core_clk``       2.422     2.536     2.626     0.204       2.501, 0.194
``axil_clk``       2.456     2.529     2.623     0.166       2.512, 0.167
=================  ========  ========  ========  ==========  ==========

The SRAM clock pins lead the register mean by 0.648 to 0.737 ns at the slow
corner (run efw3-3: 0.630 to 0.719 ns), with a slew of 0.042 to 0.051 ns.
Every figure is inside the plan's limits (mean at most 2.6 ns, spread at
most 0.25 ns, leads 0.5 to 0.8 ns, SRAM slew at most 0.15 ns).

Balance buffers, counted by name on each database:

==========================  ==========  ==========  ==========  =========
database                    tree stage  trim        total       per
                                                                register
==========================  ==========  ==========  ==========  =========
efw3-4                      1,281       51          1,332       0.150
efw3-3                      1,292       29          1,321       0.148
==========================  ==========  ==========  ==========  =========

The clock tree stage places 1,361. The trim took out 82 over its three
passes, 80 of them the tree stage's, and put in 53, of which 51 remain:
1,361 - 80 + 53 - 2 = 1,332. The budget of about 1,100 is missed by 232,
all in the tree stage's 1,361, and the bound per register (0.242) is met.

Cells, hold buffers, power and area
-----------------------------------

From ``scripts/clock_census.tcl`` on the final database with sign-off's
per-instance power, beside run efw3-3:

====================  ==========  ==========  ============  ============
cause                 efw3-4      efw3-3      efw3-4 um2    efw3-3 um2
                      cells       cells
====================  ==========  ==========  ============  ============
logic and flops       46,234      46,234      927,451       927,445
clock tree            4,473       4,462       77,571        78,382
repair buffers        6,431       6,427       86,932        86,667
hold buffers          2,092       2,055       18,979        18,643
ties                  1,296       1,296       9,406         9,406
diodes                1,006       971         5,476         5,285
port buffers          197         197         1,918         1,918
spares                1,080       1,080       15,382        15,382
total                 62,809      62,722      1,143,114     1,143,128
====================  ==========  ==========  ============  ============

The hold buffers are 1,646 from the clock tree stage's repair and 446 from
the route ECO (run efw3-3: 1,637 and 418).

======================  =========  =========
group, mW (typical)     efw3-4     efw3-3
======================  =========  =========
flops                   19.23      19.26
clock network           17.20      17.42
SRAMs                   14.15      14.15
data-path cells         6.53       6.52
repair buffers          4.58       4.56
hold buffers            0.21       0.20
total                   61.95      62.16
======================  =========  =========

Against the goals, which are unchanged: power 61.95 mW (at most 63.0) and
cell area 1,143,114 um2 (at most 1,150,000).

Misses and other checks
-----------------------

- The balance budget of about 1,100 is missed with 1,332, within the bound
  per register.
- The flow's own electrical report counts one fanout of 15 after the last
  pass: ``fanout8756`` drives five logic pins and ten antenna diodes that
  the antenna repair hung on the net. Sign-off's electrical check counts a
  diode as capacitance and passes it.
- The frozen design and the 120 MHz grade keep ``optimize_mirroring`` at
  both stages, with the same fault in principle. Their placed databases
  were equal in three environments, their clock tree databases equal in
  runs clean-7 and clean-8 (14,611 and 14,573 flips), and CI now compares
  their placed databases with the release build's.
- The pre-release sign-off above ran without the bench, coverage and
  mutants, and its gate-level runs of the stream test ran out of time under
  load. The release record gives the whole run.
