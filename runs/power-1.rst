power-1: where the power and the cells go
=========================================

We read release 1.2's frozen database (route-5's final database,
``build/final/efw.odb``, the file that sign-off read) with its extracted
SPEF at the typical corner, and sign-off's own per-instance power table of
that database (``build/signoff/base/power/instances.tsv``). Sign-off made
the table at the typical corner (1.20 V, 25 C), mode func, on the extracted
parasitics, with the activity of its gate-level simulation of the bench's
workload test. That activity covers the whole run, which is three frames of
61,440 beats in all and then an idle stretch with only the register port
busy, 121,796 clk cycles at 9.708 ns. The table adds up to sign-off's figure
of 66.123 mW. One single-threaded OpenROAD session ran the new census
script in about 20 seconds. ``FLOW_DIR`` only takes the copy of the SPEF
that the flow's loader writes for the corner::

  FLOW_DIR=/var/cache/efw/census ODB=build/final/efw.odb SPEF=build/final/efw.spef \
    POWER_TSV=build/signoff/base/power/instances.tsv REPORT=build/signoff/base/report.json \
    openroad -no_init -no_splash -exit -threads 1 scripts/clock_census.tcl

How we counted
--------------

- Each instance falls in one group by its name and cell, as the clock tree,
  the clock trim, repair, the route ECO, the port buffers, the tie sharing
  and the diode steps name them.
- Sign-off books a net's switching power on its driver. We split each clock
  cell's switching power by capacitance. The register clock pins take their
  Liberty pin capacitance over the net's total, and the wire takes the
  extracted wire capacitance over the total. These two rows are estimates.
  The rest of the net, the inputs of further clock cells and the SRAM clock
  pins, stays with the driving cell.
- With placement estimates in place of the SPEF, the clock wire row reads
  5.775 mW instead of 5.715 mW, and the register clock pins 1.078 mW
  instead of 1.098 mW.
- The two clock port nets have no driving instance, so the table holds no
  power for them.

Power
-----

=========================  ========  =========  ======  =====
group (mW)                 internal  switching  total   share
=========================  ========  =========  ======  =====
register clock pins (est)  0.000     1.098      1.098   1.7%
flops                      15.024    2.043      17.072  25.8%
clock gates                0.324     0.084      0.408   0.6%
gate buffers               0.553     0.158      0.711   1.1%
root buffers               0.052     0.009      0.061   0.1%
repeaters and nodes        7.811     1.354      9.166   13.9%
leaf buffers               4.156     0.019      4.176   6.3%
delay buffers              3.559     1.334      4.894   7.4%
clock wires (est)          0.000     5.715      5.715   8.6%
data-path cells            2.009     3.294      5.306   8.0%
repair buffers             1.038     2.449      3.488   5.3%
hold buffers               0.145     0.091      0.236   0.4%
port buffers               0.031     0.023      0.054   0.1%
ties and diodes            0.000     0.000      0.000   0.0%
SRAMs                      13.680    0.049      13.737  20.8%
total                      48.383    17.720     66.123  100%
=========================  ========  =========  ======  =====

The clock rows add up to 26.229 mW, which is sign-off's clock_power_mw. The
flops are its sequential_power_mw and the SRAMs its macro_power_mw.

Cells and area
--------------

============================  ======  ==========  =====
cause                         cells   area um2    share
============================  ======  ==========  =====
root buffers                  4       181         0.0%
gate buffers                  178     8,074       0.9%
nodes                         563     25,538      3.0%
repeaters                     442     20,049      2.3%
leaf buffers                  1,559   36,772      4.3%
SRAM leaf buffers             9       212         0.0%
delay buffers, CTS            2,621   23,778      2.8%
delay buffers, trim           779     7,067       0.8%
clock gates, root             8       247         0.0%
clock gates, nested           170     5,244       0.6%
**clock tree**                6,333   127,162     14.7%
fanout (max fanout)           3,465   31,456      3.6%
wire (long wire)              659     17,601      2.0%
load_slew (slew)              139     4,650       0.5%
rebuffer (setup)              5       96          0.0%
eco_slew (slew, capacitance)  16      232         0.0%
**repair buffers**            4,284   54,036      6.3%
hold (repair_timing)          1,373   12,456      1.4%
eco_hold (route ECO)          211     1,914       0.2%
**hold buffers**              1,584   14,370      1.7%
**ties**                      983     7,134       0.8%
SRAM input diodes             702     3,821       0.4%
antenna repair diodes         104     566         0.1%
**diodes**                    806     4,387       0.5%
**port buffers**              197     1,918       0.2%
data-path logic               24,356  232,653     26.9%
flops                         6,637   421,801     48.8%
**logic and flops**           30,993  654,454     75.8%
**total**                     45,180  863,462.07  100%
============================  ======  ==========  =====

The total equals sign-off's placed_cells and cell_area_um2. Sign-off counts
every instance whose LEF class is a core class and that has a signal pin,
so it leaves out the fill cells and the SRAMs and keeps the ties and the
diodes, and the area is the sum of the cells' LEF boxes.

The repair buffers carry OpenROAD's reason in their names. The ``wire``
buffers come from repair_design splitting one long wire for its length,
capacitance or slew. The ``load_slew`` ones isolate a branch for slew, and
``rebuffer`` is setup repair. No max_cap, max_length, split or clone
buffers are in the database.

The 3,400 delay buffers form 1,539 chains. We walked up from each chain to
the first root gate, and looked at what the chain's last buffer drives.

=================  ======  ===  ====  =====
root gate          chains  CTS  trim  total
=================  ======  ===  ====  =====
u_gate_if          200     312  101   413
u_gate_front       204     472  126   598
u_gate_front_mem   5       9    3     12
u_gate_coarse      98      261  52    313
u_gate_coarse_mem  1       0    1     1
u_gate_weight      375     528  184   712
u_gate_out         208     316  102   418
u_gate_out_mem     4       6    1     7
axil tree          443     699  209   908
clk, ungated       1       18   0     18
=================  ======  ===  ====  =====

==================  ======  ===  ====  =====
in front of         chains  CTS  trim  total
==================  ======  ===  ====  =====
gate buffer         5       9    1     10
node                334     524  178   702
repeater            196     445  114   559
leaf buffer         426     589  241   830
SRAM leaf           0       0    0     0
register clock pin  499     901  207   1,108
nested gate         78      145  38    183
root buffer (axil)  1       8    0     8
==================  ======  ===  ====  =====

Of the chains, 836 have one buffer, 282 two, 211 three and 210 four or
more, up to 18 in front of the ungated clk registers. Of the 1,539, 769
hold CTS buffers only, 373 trim buffers only and 397 both.

Clock wires
-----------

Lengths are the routed wires of the 6,335 nets of type CLOCK in the
database. Wire power is the estimate above.

===================  =====  =========  =========  =======  =======
driver               nets   length mm  registers  wire pF  wire mW
===================  =====  =========  =========  =======  =======
clock ports          2      0.15       0          0.019    n/a
root buffers         4      0.94       0          0.147    0.014
root gates           8      0.29       0          0.049    0.007
nested gates         170    2.36       0          0.399    0.008
gate buffers         178    64.60      24         10.682   0.288
nodes                563    74.02      21         12.016   0.823
repeaters            442    216.37     31         33.565   3.447
leaf buffers         1,559  86.01      6,062      14.261   0.722
SRAM leaves          9      0.47       0          0.077    0.011
delay buffers, CTS   2,621  26.03      417        4.423    0.326
delay buffers, trim  779    8.51       82         1.469    0.069
total                6,335  479.76     6,637      77.107   5.715
===================  =====  =========  =========  =======  =======

Registers under the gates
-------------------------

=================  ======  ======  =====  ==================  =====================
root gate          direct  nested  gates  registers per gate  half perimeter um
                                          (min/median/max)    (min/median/max)
=================  ======  ======  =====  ==================  =====================
u_gate_if          73      876     17     1/12/539            0/89/1718
u_gate_front       380     615     6      1/67/256            0/916/2028
u_gate_coarse      244     381     5      11/82/128           84/595/1391
u_gate_weight      20      1,739   26     1/76/99             0/724/2023
u_gate_out         31      1,085   39     1/12/76             0/189/778
axil tree          11      1,178   77     1/8/537             0/392/1338
clk, ungated       4       0       0
total              763     5,874   170    1/8/539             0/379/2028
=================  ======  ======  =====  ==================  =====================

The three ``_mem`` root gates clock only SRAMs.

What dominates
--------------

The clock network takes 26.229 mW, 39.7% of the total, more than the flops
(17.072 mW) or the SRAMs (13.737 mW). Within it the 1,005 repeaters and
nodes take 9.166 mW, and 7.811 mW of that is their own internal power. On
average a repeater draws 10.3 uW of internal power and a node 5.8 uW,
against 2.7 uW for a leaf buffer. The clock wires come next at an estimated 5.715 mW, and
the 216 mm of wire behind the 442 repeaters carry 3.447 mW of it. The 3,400
delay buffers take 4.894 mW, nearly as much as the 24,356 data-path cells
(5.306 mW). The register clock pins themselves take an estimated 1.098 mW.

In area the flops dominate, with 48.8% of the cell area in 6,637 cells. The
clock tree holds 14.7% in 6,333 cells. The delay buffers are over half of its
cells at 3,400 but a quarter of its area (30,845 um2). The repair buffers are
4,284 cells, and 3,465 of them fix fanout.

Open
----

- ``clock_repeater_352`` drives nothing, and its output net has no wire. In
  route-5's route database it drove the clock pin of
  ``u_linebuf0.capture_col[0]`` alone, and the clock trim moved that pin to
  ``clock_leaf_301`` for slew. The repeater stayed and draws 0.014 mW.
- The cells row of the project overview (Ternopil-EFW, "Targets and
  results") splits the 45,180 cells into 4,275 repair buffers and 31,180
  logic cells and flops, among others. We count 4,284 repair buffers, and
  31,171 logic cells, flops and clock gates, which is sign-off's
  logic_cells. The overview's 31,180 is that figure plus the nine SRAMs. We
  did not find where its nine fewer repair buffers come from.
