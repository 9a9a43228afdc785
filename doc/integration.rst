Ternopil-EFW integration notes
==============================

The weight generator ``efw`` is handed over as one flat hard block in IHP
SG13G2. It holds nine ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs and, in the
routed database of run tready-2, 43,874 standard cells (fill cells left out,
760 of them spares) on a die of 2914.38 x 1942.92 um (the outline is fixed at
RTL freeze). It runs on two related clocks, has two asynchronous resets and
full scan on twelve chains.
These notes give what the chip must provide so that the block's sign-off holds
in place, and what the hand-off views contain. Port functions and reset
behaviour are in the interface specification.

The same block is delivered in four other databases, which Databases and
products lists with the sections that cover their differences. None of the
five databases is signed off, and the open items at the end list what this
means for the chip.


Clocks
------

==============  ===============  ==================  ==============  ====================================
clock           pin              functional period   shift period    source
==============  ===============  ==================  ==============  ====================================
``core_clk``    ``clk``          9.708 ns (103 MHz)  40 ns (25 MHz)  chip clock controller
``axil_clk``    ``s_axil_aclk``  19.416 ns           40 ns (25 MHz)  ``core_clk`` divided by two
==============  ===============  ==================  ==============  ====================================

``s_axil_aclk`` must come from the same root as ``clk``, divided by two, with
its rising edges aligned to every other rising edge of ``clk``. The block
creates both clocks at their pins with exactly this ratio and times every path
between them as synchronous. The configuration copy (register port to core)
and the status reads (core to register port) therefore have no synchronizers,
and a clock that drifts in phase would break them.

The block's constraints carry 0.3 ns of setup and 0.05 ns of hold uncertainty
on every clock. Jitter and any other uncertainty of the chip's clocks must fit
within these. The block was timed with each clock pin driven by a cell as
strong as ``sg13g2_buf_8``.

In shift both pins run at 40 ns with their rising edges aligned.

Both clock pins are on Metal2 on the north edge, 2.4 um apart: ``clk`` at
x = 2123.52 um and ``s_axil_aclk`` at x = 2125.92 um in block coordinates.


Skew between the clock pins
---------------------------

``clk`` and ``s_axil_aclk`` are separate branches of the chip's clock tree.
The block's timing starts both clocks at their pins with no latency, so it
cannot see a skew between the pins, and any such skew would come straight out
of the margin of the paths between the two clocks.

We set the limit at **100 ps**: at every corner and in both modes, the rising
edges at the two pins must lie within 100 ps of each other, in either order.
The block adds these 100 ps to the uncertainty of every path between the two
clocks, in both directions, so those paths are timed with 0.4 ns of setup and
0.15 ns of hold uncertainty. The figure follows from what each side pays:

- On setup it costs almost nothing. A path between the clocks has one core
  period (9.708 ns), and the crossing logic is a load enable or a read
  multiplexer.
- On hold it costs about one ``sg13g2_buf_2`` per crossing bit where the path
  is short, since the kit's fast Liberty gives that buffer 40 to 120 ps at
  light load. The crossing bits are the 545-bit configuration copy (16 curve
  words, three gains and the frame height), the commit and clear toggles and
  the status bits. We estimate at most about 600 buffers from this, not from a
  repaired layout.
- For the chip, the two pins stand side by side on the north edge, so both
  branches can end at one point of its tree, and 100 ps is a usual matching
  target for two leaves of a chip-level tree.

The chip may hold the skew tighter. A looser skew needs the block's
constraints and sign-off to be redone.

The skew inside the block is not part of this figure. The block builds its
``axil_clk`` tree to the mean insertion delay of the core registers, and its
sign-off times both trees as built, with propagated clocks. After routing the
two trees no longer end level (see Clock latency).


Port timing
-----------

Each budget is the time that the chip may use outside the block, the same for
inputs and outputs, counted from the clock arrival at the block's reference
register, the one nearest the mean arrival of its clock (see Clock latency).
An input may arrive up to the budget after that clock edge, and the chip's
path from an output pin may take up to the budget before the next edge. The
minimum is 0 ns in every case, so the chip may change an input at the edge
itself.

=================  =====================================  ==============  ==================  ================
interface          ports                                  clock           functional budget   shift budget
=================  =====================================  ==============  ==================  ================
pixel stream       ``s_axis_*``                           ``core_clk``    3.9 ns              20 ns
weight stream      ``m_axis_*``                           ``core_clk``    4.4 ns              20 ns
register port      ``s_axil_*``                           ``axil_clk``    10.7 ns             20 ns
scan chains        ``scan_in``, ``scan_out``              its chain's     half the period     20 ns
test control       ``scan_en``, ``test_mode``             none            held low            held high
resets             ``rst_n``, ``s_axil_aresetn``          asynchronous    see Resets          held high
=================  =====================================  ==============  ==================  ================

Every input is assumed to be driven by ``sg13g2_buf_2`` or stronger. Outputs
are timed into 10 fF, and 20 fF on ``s_axil_*``. A chip net that is slower or
heavier than this must be timed against the block's Liberty model, not the
budget.

Every chain stays within one clock domain, and its two ports are timed against
that domain's clock. During layout ``scan_en`` is left free and timed with
half the core period, so that the shift paths are repaired with the rest.
``test_mode`` is static and is not timed.


Clock latency
-------------

The latency of each clock's reference register from its clock pin, with the
corner's extracted parasitics and no derates, is below. Early and late
latencies are equal, and the figures of the ECO and the metal ECO are their
own, under the raised capacitance (run tready-2).

=======  ============  ============  ============  ============  ============  ============
corner   frozen                      kit-update ECO              metal ECO
-------  --------------------------  --------------------------  --------------------------
\        ``core_clk``  ``axil_clk``  ``core_clk``  ``axil_clk``  ``core_clk``  ``axil_clk``
=======  ============  ============  ============  ============  ============  ============
slow     2.311 ns      2.340 ns      2.350 ns      2.376 ns      2.350 ns      2.378 ns
typ      1.467 ns      1.459 ns      1.491 ns      1.480 ns      1.491 ns      1.482 ns
fast     0.989 ns      0.976 ns      1.003 ns      0.988 ns      1.003 ns      0.989 ns
=======  ============  ============  ============  ============  ============  ============

A chip register that talks to a block port sees the full budget when its clock
arrives this much later than the block's clock pin. The chip SDC of the views
(below) carries these figures, so the chip's own timing needs no inner names
of the block.

Note that the ``axil_clk`` reference register is clocked about 0.03 ns after
the ``core_clk`` one at the slow corner. This lies inside the block and is
part of its own timing of the paths between the clocks.


Resets
------

=====================  ===================  ========  ===========================================
pin                    domain               active    minimum length
=====================  ===================  ========  ===========================================
``rst_n``              ``core_clk``         low       5 rising edges of ``clk``
``s_axil_aresetn``     ``axil_clk``         low       5 rising edges of ``s_axil_aclk``
=====================  ===================  ========  ===========================================

Both pins are asynchronous and may change at any time. Each is synchronized
in its own domain for assertion and release, so the clocks must run while a
reset is held, and the minimum lengths above count with both clocks running
(interface specification, Reset behaviour at the ports).

In functional mode each pin reaches only the first stage of its synchronizer.
The block bounds that path to one period of the pin's clock (9.708 ns for
``rst_n``, 19.416 ns for ``s_axil_aresetn``), so a new level reaches the
synchronizer within one clock period of its arrival at the pin.

Either reset may be used alone:

- ``rst_n`` ends the weight stream at once, with ``m_axis_tvalid`` falling
  without a handshake. The blender must be reset with the block or drop the
  partial frame.
- ``s_axil_aresetn`` abandons a register transfer in progress without a
  response. The interconnect must be reset with it.


Test
----

In functional operation ``scan_en`` and ``test_mode`` must be held low. Scan
shift runs with:

- ``test_mode`` high, which bypasses both reset synchronizers and holds every
  SRAM's ``A_MEN`` low,
- ``scan_en`` high, which opens every clock gate through its test input,
- ``rst_n`` and ``s_axil_aresetn`` held high, because with the synchronizers
  bypassed either pin clears every flop of its domain at once,
- both clocks at 40 ns (25 MHz) with aligned rising edges.

``test_mode`` is set before the first scan clock and held for the whole test.

Every flop is on one of twelve chains, and each chain stays in one clock
domain. The chains of the routed database are:

=========  ===============  ================  ================  ===============
chains     input            output            clock pin         length (flops)
=========  ===============  ================  ================  ===============
0 to 9     ``scan_in[n]``   ``scan_out[n]``   ``clk``           544 or 545
10, 11     ``scan_in[n]``   ``scan_out[n]``   ``s_axil_aclk``   594 and 595
=========  ===============  ================  ================  ===============

A full load or unload takes 595 shift cycles, 23.8 us at 40 ns. The metal
ECO adds one flop to chain 0 (now 545) and one to chain 11 (now 596), so its
load takes 596 cycles (23.84 us). The flop order of each chain follows
placement and changes with every layout run.
The flow writes the first and last flop of each chain to ``scan_chains.txt``,
and the final netlist holds the whole order. The scan ports sit on Metal2 at
the north-east corner of the block.

The SRAMs are disabled in test mode, so the flops behind their data outputs
capture values that no scan load sets. Pattern generation must treat the
SRAM data outputs as unknown.


Power feed
----------

The block's supply pins are vertical TopMetal1 straps, 2.2 um wide, one
``VDD`` and one ``VSS`` strap every 75.6 um. In block coordinates the ``VSS``
straps lie at x = 23.68 + 75.6k um and the ``VDD`` straps at
x = 61.48 + 75.6k um, and run over the height of the core. The block draws
nothing on TopMetal2, which belongs to the chip.

We assume that the chip runs horizontal TopMetal2 straps over the whole block,
``VDD`` and ``VSS`` alternating, each net at a pitch of 200 um, with vias down
to every TopMetal1 strap of the same net that they cross. The block's drop
analysis feeds each net only at these crossings, with ``VDD`` straps at
y = 100 + 200k um and ``VSS`` straps at y = 200 + 200k um. On the present
die that gives 380 feed points on ``VDD`` (38 straps x 10) and 351 on ``VSS``
(39 straps x 9); ``make feed_points`` writes them for sign-off from the
floorplan, and CI fails when they no longer match it.
A finer chip grid only adds feed points. A coarser one, or one that leaves
out vias at some crossings, needs the drop analysis to be redone.

The block's static drop limit of 3% of the supply per rail counts from these
feed points. With this feed, sign-off of run tready-2 found 0.18% (2.16 mV)
on the worse rail at the workload's power (kit-update ECO: 0.19% (2.26 mV),
metal ECO: 0.19% (2.26 mV), ``efw120``: 0.19% (2.33 mV)). The chip's own drop down to its TopMetal2 straps comes on top and
belongs to the chip's budget.


Power figures by database
-------------------------

Power of each routed netlist with its extracted parasitics, in mW, from the
full-load and idle windows of the bench's workload run (each 24.8 us at
103 MHz). The typical corner is 1.20 V and 25 C, the slow one 1.08 V and
125 C. The figures come from ``make power_figures`` with ``VARIANT=base``,
``eco``, ``metal`` and ``efw120`` on the databases of run tready-2, and
with ``efw3`` on that of run tready-3. The ECO databases, the grade and
``efw3`` are extracted with the raised capacitance, the metal ECO's workload
runs on the revised bench, ``efw3``'s on its own bench at three levels, and
the grade's at 8.333 ns.

==============  =======  ===========  ===========  ==========  ===========  ===========  ===============
database        corner   cells, full  cells, idle  idle share  SRAMs, full  SRAMs, idle  SRAM data nets
                         load                                  load                      (estimate)
==============  =======  ===========  ===========  ==========  ===========  ===========  ===============
frozen          typical  44.802       1.326        2.96%       19.335       0.007        0.053
frozen          slow     37.396       1.139        3.05%       14.584       0.047        0.046
kit-update ECO  typical  45.564       1.348        2.96%       19.335       0.007        0.056
kit-update ECO  slow     38.082       1.159        3.04%       14.584       0.047        0.048
metal ECO       typical  45.575       1.350        2.96%       19.335       0.007        0.056
metal ECO       slow     38.092       1.160        3.05%       14.584       0.047        0.048
``efw120``      typical  52.566       1.397        2.66%       22.527       0.007        0.066
``efw120``      slow     43.941       1.204        2.74%       16.985       0.047        0.057
``efw3``        typical  57.218       1.282        2.24%       20.355       0.008        0.063
``efw3``        slow     47.813       1.127        2.36%       15.362       0.052        0.054
==============  =======  ===========  ===========  ==========  ===========  ===========  ===============

The idle share is the idle standard-cell power over the full-load one.

Sign-off's own power check reads the whole workload run at the typical
corner. Its figure and the clock network's part of it (tree cells, clock
gates, their wires and the register clock pins, from the cell census) are:

==============  ============  ================  ==========
database        sign-off mW   clock network mW  run
==============  ============  ================  ==========
frozen          53.12         13.29             tready-2
kit-update ECO  53.78         13.60             tready-2
metal ECO       53.79         13.60             tready-2
``efw120``      62.13         15.36             tready-2
``efw3``        62.92         18.08             tready-3
==============  ============  ================  ==========

The clock network figure comes from ``scripts/clock_census.tcl`` on the final
database with sign-off's per-instance power, which also gives the split by
group (flops, tree, data path, repair and hold buffers, SRAMs).

The SRAM figures come from the SRAM's own Liberty. It has ``internal_power``
groups on its pins, with the access energy on ``A_CLK`` by the state of
``A_MEN``, ``A_WEN`` and ``A_REN``, and a ``cell_leakage_power``. The timer
weights each state by the duty of those pins in the dump, taken as
independent. In the idle window the SRAMs see no access, so their figure is
their leakage.

The timer gives no activity to the SRAM data outputs, nor to the 216
buffers behind them, so the switching of those 792 nets is not in the
table's other columns. The estimate column gives it from each output bit's
toggles in the dump and the nets' extracted capacitance. The internal power
of those buffers and of the capture flops' data pins is in no column. The
estimate is zero in the idle window, so it could only lower the idle share.
``make power_figures`` repeats the table.


Views
-----

``make views`` writes the views of the final database to ``build/views``. The
LEF and the three Liberty models are also committed under ``views/``, and
sign-off checks that they equal the rebuilt ones.

=======================  ======================================================  ===================================
view                     contents                                                corner
=======================  ======================================================  ===================================
``efw.gds``              the block's layout                                      all
``efw.v``                netlist of the final database, fill cells left out,     all
                         no supply ports
``efw.lef``              abstract: signal pins on Metal2 and Metal3 at the       all
                         edges, ``VDD`` and ``VSS`` as the TopMetal1 straps,
                         Metal1 to TopMetal1 obstructed from y = 10.71 um up
``efw_slow.lib``         timing model, functional mode                           slow, 1.08 V, 125 C (setup)
``efw_typ.lib``          timing model, functional mode                           typical, 1.20 V, 25 C
``efw_fast.lib``         timing model, functional mode                           fast, 1.32 V, -40 C (hold)
``efw_{corner}.spef``    parasitics, extracted once and scaled in capacitance    1.12 slow, 1.0 typical, 0.88 fast
``efw_func.sdc``         chip constraints in functional mode                     all, by ``efw_corner``
``efw_shift.sdc``        chip constraints in shift                               all, by ``efw_corner``
=======================  ======================================================  ===================================

The fast model uses the SRAM's fast Liberty, which the kit gives at -55 C
rather than at the cells' -40 C.

Each model is written in an OpenROAD session with only its corner loaded,
from the block's functional SDC read without its driving cells, since
``write_timing_model`` would add a port driver's delay to every arc that the
chip then adds again. Each input is given the slope of its assumed driver
instead. The models have these properties:

- Their arcs carry no derates. The chip applies its own, and in the block's
  own timing the 5% derates take up to 0.38 ns of port slack at the slow
  corner.
- Each clock-to-output arc has a twin with the earliest arrival, which hold
  checks take. The twin carries an ``sdf_cond`` only to keep OpenSTA from
  merging it with the latest arc.
- An input pin's capacitance is the whole port net as the block sees it. At
  the slow corner it is 0.063 pF on ``scan_en``, 0.061 pF on ``clk`` and at
  most 0.025 pF on every other input.
- The clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path``
  arcs with the block's insertion delay.
- ``scan_en`` and ``test_mode`` have no arcs, since functional mode holds
  them at 0.

The chip SDC is the block's own SDC with each port delay moved from the
reference register to the clock pin, so it names only the block's ports. The
chip sets ``efw_corner`` to ``slow``, ``typ`` or ``fast`` before reading it,
and the file picks the latencies of that corner. It keeps the block's clocks,
uncertainty, pin skew, case analysis and reset bounds, and lists the drivers
and loads that the block was timed with. The reset bounds are cut by the
synchronizer's latency, because the model folds that latency into the reset's
check.

``make model_check`` times each model with the chip SDC in a wrapper of one
instance, and compares every port's setup and hold slack with the flat block
(netlist and SPEF, without derates on either side). The tolerance is the
0.05 ns hold uncertainty. On the views of run tready-2 the check passes at
every corner for both databases: of 390 port checks at each, the worst
difference is 2.1 ps at the slow corner, 1.6 ps at typical and 1.5 ps at
fast for the frozen views, and 2.4, 2.1 and 1.2 ps for the ECO's. On
route-1's views it failed by up to 0.168 ns on nine long inputs that had no
port buffer, which every switching port has had since route-2.
``make model_check_bad`` moves one setup arc of ``s_axil_wdata[0]`` by
0.2 ns, and the check then fails at that port.

``make views VARIANT=eco`` writes the same views of the ECO database to
``build/views-eco``, extracted with the raised capacitance, and its LEF and
models are committed under ``views/eco/``. The ECO's LEF equals the frozen
one.


Databases and products
----------------------

The block is delivered in five databases. The four two-level databases are
those of run tready-2, and ``efw3`` is that of run tready-3. All
five have the same port list, pin edges, pin layers and pin order, and the
same port budgets in ns. They share the constraint files, with the 120 MHz
grade's periods in a set of its own. Firmware tells the revisions apart by
``ID``.

==================  ======================================  ========  ==========  ========  =================
database            product                                 revision  ``ID``      core_clk  models
==================  ======================================  ========  ==========  ========  =================
frozen              two levels at 103 MHz, kit as released  1         0x45465701  9.708 ns  ``views/``
kit-update ECO      two levels at 103 MHz, updated kit      1         0x45465701  9.708 ns  ``views/eco/``
metal ECO           two levels at 103 MHz, updated kit,     2         0x45465702  9.708 ns  ``views/metal/``
                    with ``STATUS.DONE``
``efw120``          two levels at 120 MHz, updated kit      2         0x45465702  8.333 ns  ``views/efw120/``
``efw3``            three levels at 103 MHz, updated kit    3         0x45465703  9.708 ns  ``views/efw3/``
==================  ======================================  ========  ==========  ========  =================

``axil_clk`` is half the core clock in every database. A chip must take the
LEF, Liberty models and chip SDC of the database that it integrates,
because the clock latencies and port timing differ between databases.
The sections from Clocks to Views are written for the frozen database, and
the sections below give what differs on each of the others.


Frozen, ECO and metal ECO databases
-----------------------------------

The views in ``views/`` and the figures from Clocks to Views come from the
final database of the flow with spare cells, as built in run tready-2. That
database is the frozen one.

The ECO database applies the announced kit update to it. The update bans the
lowest-drive buffer and inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``) and the
three delay cells of drive 1 (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
and ``sg13g2_dlygate4sd3_1``), and it raises the capacitance of Metal2 to
Metal5 by 8%. The flow has kept the banned cells out from synthesis on, so
the frozen netlist holds none of them and the ECO replaces none. What the ECO
changes answers the raised capacitance, which left one slew and six
capacitance violations: it adds 4 buffers, resizes 1 cell, removes and moves
none, and routes 11 nets again by its own count (12 by sign-off's frozen
check, run tready-2). The ports,
pins, outline, logic and clock structure are as frozen, and the LEF of both
databases is the same. The ECO's Liberty models differ from the frozen ones
by the slightly longer clock latency and port timing under the raised
capacitance, so a chip that takes the ECO database must take its models and
SDC from ``views/eco/`` and ``build/views-eco``.

The metal ECO database is the revised block (revision 2 of the interface
specification) made on the kit-update database in the metal layers alone.
Firmware tells the two revisions apart by ``ID``: 0x45465701 for the frozen
and kit-update databases, 0x45465702 for the metal ECO. Revision 2 adds
``STATUS.DONE`` (bit 3, W1C), a sticky bit set once for every frame whose
flush ends, so that a poll cannot miss the end of a frame, which it can with
``BUSY`` alone. Everything else at the ports is unchanged.

The metal ECO rewires spare cells that the layout has carried since placement
(the plan's Spare cells section). It uses 19 of them: 2 scan flops (the fourth
clear-mask bit in the register block and DONE in the input stage, each on the
clock leaf, reset and scan enable of its neighbour and stitched into that
neighbour's scan chain), 6 NAND2, 7 inverters, 2 NOR2, an XOR2 and an AOI21.
No cell is added, removed, moved or resized, the fill stays, and only
Metal1 to Metal5 and their vias change (sign-off's frozen check with its
base layers and the layers above Metal5 held). The change routes 49 nets
again by its own count (59 by sign-off's frozen check), with 3,689 um of wire more than before. Two scan chains are one flop
longer (chains 0 and 11), the LEF is unchanged, and the models and SDC come
from ``views/metal/`` and ``build/views-metal``. ``make model_check
VARIANT=metal`` passes on these views at every corner, with a worst
difference of 2.2 ps at the slow corner, 2.0 ps at typical and 1.6 ps at
fast (run tready-2).

120 MHz grade
-------------

The ``efw120`` database is a fourth layout of the same block for a core
clock of 120 MHz. It is revision 2, as the metal ECO is, and reads ``ID``
0x45465702, so firmware treats it as the metal ECO. It was laid out from
synthesis on with the kit update applied (the banned cells never used, the
raised Metal2 to Metal5 capacitance in the flow, the extraction and
sign-off), so no kit ECO follows it. The outline, pins, pin order, supply
straps and feed points are those of the 103 MHz databases, and the port
budgets are the same in ns.

``make views VARIANT=efw120`` writes its views to ``build/efw120/views``
from ``build/efw120/final``. Its LEF equals the 103 MHz one, and a chip
that takes the grade must take its models and chip SDC from
``views/efw120/`` and ``build/efw120/views``. The grade's reference register
latencies, with extracted parasitics and no derates, are (run tready-2):

=======  ==================  ==================
corner   ``core_clk``        ``axil_clk``
=======  ==================  ==================
slow     2.286 ns            2.324 ns
typ      1.451 ns            1.448 ns
fast     0.978 ns            0.966 ns
=======  ==================  ==================

``make model_check VARIANT=efw120`` passes on these views at every
corner: of 390 port checks at each, the worst difference between model and
flat block is 1.9 ps at the slow corner, 1.6 ps at typical and 1.3 ps at
fast (run tready-2).

Its reset bounds are one period of the grade's clocks (8.333 ns for
``rst_n`` and 16.666 ns for ``s_axil_aresetn``), and everything else in
these notes holds for it, with the period of the table above in place of
9.708 ns.

Three-level derivative
----------------------

The ``efw3`` database is the block at three pyramid levels, for a product
that needs the third level at 103 MHz. It is revision 3 of the interface
specification: revision 2 built with ``LEVELS = 3``, so the level-2
decimator, line buffer, weight unit and normalizer are present and
``GAINS.G2`` takes effect. It holds ten ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
SRAMs (``u_lb2`` is the tenth). Like the 120 MHz grade it was laid out from
synthesis on with the kit update applied, so no kit ECO follows it.

The delivered database is that of run tready-3.

Registers
~~~~~~~~~

The register map is that of revision 2, and two fields differ:

======  ============  =====  ===========  ===============================  ===============================
offset  field         bits   reset        revision 2                       revision 3 (``efw3``)
======  ============  =====  ===========  ===============================  ===============================
0x000   ``ID``        31:0   revision     0x45465702                       0x45465703
0x010   ``GAINS.G2``  23:16  85           read and written, no effect      level-2 gain, in the format of
                                                                           G0 and G1
======  ============  =====  ===========  ===============================  ===============================

``STATUS.DONE`` and every other field work as in revision 2, and so do the
stream rules, the latency rule and the gap between frames, because the third
level adds no rows to the flush (interface specification, Stream behaviour).
Note that firmware written for revision 2 which writes ``GAINS`` as a whole
also sets G2, which now weights level 2.

Ports
~~~~~

The ports have the same names, widths, edges, layers and order as on the
other databases. The die is larger, so the pins stand elsewhere: every
north pin sits 237.6 um further east, and the west and east pins are spread
further apart. Pin centres in block coordinates, from the committed LEF
(every efw3 layout since the outline was fixed wrote the same file):

=================================  ====  =============  ===========================  ===========================
ports                              pins  edge, layer    ``efw3``                     two-level databases
=================================  ====  =============  ===========================  ===========================
``s_axis_*``                       68    west, Metal3   y = 1425.48 to 1708.98 um    y = 1345.68 to 1549.38 um
``m_axis_*``                       20    east, Metal3   y = 388.08 to 661.08 um      y = 388.08 to 583.38 um
``s_axil_*``, clocks, resets,      136   north, Metal2  x = 2358.72 to 3141.12 um    x = 2121.12 to 2903.52 um
test and scan ports
``clk``                            1     north, Metal2  x = 2361.12 um               x = 2123.52 um
``s_axil_aclk``                    1     north, Metal2  x = 2363.52 um               x = 2125.92 um
``scan_in[11:0]``                  12    north, Metal2  x = 3071.52 to 3097.92 um    x = 2833.92 to 2860.32 um
``scan_out[11:0]``                 12    north, Metal2  x = 3105.12 to 3131.52 um    x = 2867.52 to 2893.92 um
=================================  ====  =============  ===========================  ===========================

Clocks and timing
~~~~~~~~~~~~~~~~~

``efw3`` is timed with the constraint files of the 103 MHz databases:
``core_clk`` at 9.708 ns, ``axil_clk`` at 19.416 ns and both at 40 ns in
shift, with the same uncertainty, pin skew limit, port budgets, drivers,
loads and reset bounds. The Clocks, Skew between the clock pins, Port
timing and Resets sections hold for it as written. Only the reference
register latencies differ. With extracted parasitics and no derates they
are (run tready-3):

=======  ==================  ==================
corner   ``core_clk``        ``axil_clk``
=======  ==================  ==================
slow     2.505 ns            2.546 ns
typ      1.576 ns            1.584 ns
fast     1.054 ns            1.056 ns
=======  ==================  ==================

In sign-off of run tready-3 the worst setup slack is +0.081 ns (slow,
``func``) and the worst hold slack +0.048 ns (fast), and the flow reads
+5.741 ns of setup on ``axil_clk``.

Scan
~~~~

Scan has twelve chains on the same ports and follows the Test section. The
chain lengths differ:

=========  ===============  ================  ================  ===============
chains     input            output            clock pin         length (flops)
=========  ===============  ================  ================  ===============
0 to 9     ``scan_in[n]``   ``scan_out[n]``   ``clk``           769 or 770
10, 11     ``scan_in[n]``   ``scan_out[n]``   ``s_axil_aclk``   599
=========  ===============  ================  ================  ===============

The ten ``core_clk`` chains hold 7,698 flops and the two ``axil_clk`` chains
1,198, so a full load or unload takes 770 shift cycles.

Outline and power feed
~~~~~~~~~~~~~~~~~~~~~~

The outline was fixed at the derivative's RTL freeze:

==========================  ==============================================
item                        value
==========================  ==============================================
die                         3152.52 x 2101.68 um (6,625,588 um2)
core rows                   3132.00 x 2079.00 um
margins, die edge to core   10.08 um (x), 11.34 um (y)
supply straps               TopMetal1, ``VDD`` at x = 61.48 + 75.6k um,
                            ``VSS`` at x = 23.68 + 75.6k um
feed points                 410 on ``VDD``, 420 on ``VSS``
==========================  ==============================================

The chip feeds the block as the Power feed section sets out. On this die
the TopMetal2 straps assumed there cross 41 ``VDD`` and 42 ``VSS`` straps
ten times each, which gives the feed points of ``signoff/efw3.feed.toml``.
Sign-off of run tready-3 found a static drop of 0.15% (1.79 mV) on the
worse rail.

Hand-off views
~~~~~~~~~~~~~~

``make views VARIANT=efw3`` writes the views of ``build/efw3/final`` to
``build/efw3/views``, after ``make efw3`` and ``make eco_rules``, because
they are extracted with the kit update's rules. ``make signoff_efw3`` builds
them as part of its run. The files are those of the Views section:

===========================================================  ==================================  ================
view                                                         contents                            committed
===========================================================  ==================================  ================
``efw.gds``                                                  layout                              no
``efw.v``                                                    netlist of the final database       no
``efw.lef``                                                  abstract                            ``views/efw3/``
``efw_slow.lib``, ``efw_typ.lib``, ``efw_fast.lib``          timing models, functional mode      ``views/efw3/``
``efw_slow.spef``, ``efw_typ.spef``, ``efw_fast.spef``       parasitics at the three corners     no
``efw_func.sdc``, ``efw_shift.sdc``                          chip constraints of both modes      no
===========================================================  ==================================  ================

Sign-off checks that the committed LEF and models equal the rebuilt ones.
``make model_check VARIANT=efw3`` compares these views with the flat block
as for the other databases, and passes at every corner: of 390 port checks
at each, the worst difference between model and flat block is 1.5 ps at the
slow corner, 1.0 ps at typical and 1.1 ps at fast (run tready-3).


What the chip provides
----------------------

- ``clk`` at 9.708 ns (8.333 ns for ``efw120``) and ``s_axil_aclk`` at twice that from the same root,
  rising edges aligned, within 100 ps of each other at the pins, with jitter
  inside 0.3 ns setup and 0.05 ns hold uncertainty.
- Clocks that run through every reset, and resets held for at least 5 edges of
  their own clock.
- Port timing within the budgets above, with drivers and loads no worse than
  assumed, against the block's reference registers at the latencies given.
- TopMetal2 ``VDD`` and ``VSS`` straps over the block at a pitch of 200 um or
  less for each net, with a via to each TopMetal1 strap of the same net that
  they cross.
- ``scan_en`` and ``test_mode`` low in operation, and the shift conditions
  above in test, with the SRAM data outputs unknown to pattern generation.
- An antenna check on the chip's merged GDS, since the LEF abstract carries
  no antenna data for the block's pins.
- A blender and an interconnect that are reset with the block, or that handle
  a stream or transfer cut short by a reset.


Sign-off results by database
----------------------------

The project overview (Ternopil-EFW, Targets and results) sums up every
database against its targets. The other checks of the four two-level
databases of run tready-2 are below: sign-off's own figures, and the project
checks (``scripts/project_checks.sh``) on the same databases. The kit-update
ECO's figures are those of its second sign-off run, since the first ran out
of memory. The project checks of the frozen database, the metal ECO and
``efw120`` were run again on the same databases in run tready-3, after
their first runs had stopped at the end of run tready-2.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 14 14 16 10

   * - check
     - required
     - frozen
     - kit-update ECO
     - metal ECO
     - ``efw120``
     - checked by
   * - electrical
     - Liberty and SDC slew, capacitance, fanout
     - no miss (worst slew 0.4017 of 0.5952 ns at an SRAM data input, load 277.0 of 300 fF)
     - no miss (worst slew 0.4212 of 0.5952 ns at an SRAM data input, load 298.7 of 300 fF)
     - no miss (worst slew 0.4212 of 0.5952 ns at an SRAM data input, load 298.7 of 300 fF)
     - no miss (worst slew 0.4666 of 0.5952 ns at an SRAM enable, load 268.3 of 300 fF)
     - sign-off
   * - clock pins
     - register clock slew 150 ps at typical, port register skew 0.5 ns
     - 75.3 ps, 0.056 ns
     - 79.1 ps, 0.068 ns
     - 79.3 ps, 0.068 ns
     - 85.0 ps, 0.064 ns
     - sign-off
   * - clock tree (plan)
     - register mean at most 2.6 ns, spread at most 0.25 ns, SRAM clocks 0.5 to 0.8 ns early with slew at most 0.15 ns, at slow
     - mean 2.345 ns, spread 0.228 ns (axil_clk 0.143 ns), SRAM leads 0.623 to 0.748 ns, SRAM clock slew 0.042 to 0.050 ns
     - mean 2.385 ns, spread 0.242 ns (axil_clk 0.146 ns), SRAM leads 0.626 to 0.750 ns, SRAM clock slew 0.042 to 0.051 ns
     - mean 2.385 ns, spread 0.242 ns (axil_clk 0.145 ns), SRAM leads 0.626 to 0.750 ns, SRAM clock slew 0.042 to 0.051 ns
     - mean 2.321 ns, spread 0.156 ns (axil_clk 0.143 ns), SRAM leads 0.602 to 0.686 ns, SRAM clock slew 0.042 to 0.050 ns
     - scripts/clock_skew.tcl
   * - scan
     - full scan, 12 chains
     - shift simulation of 12 chains passes; the 76 unused spare flops are off the chains
     - passes
     - passes; chains 0 and 11 one flop longer
     - passes; the 68 unused spare flops are off the chains
     - scripts/scan_shift.sh
   * - throughput
     - 1000 pixels per 1000 clocks
     - 1000
     - same RTL
     - 1000 (revised bench)
     - 1000 (revised bench at 8.333 ns)
     - bench, workload run
   * - outline
     - rectangle 1.5:1, 53%, fixed at RTL freeze
     - die 2914.38 x 1942.92 um, 57.3%
     - unchanged
     - unchanged, 57.3%
     - same die, 57.3%
     - sign-off goal
   * - layers
     - signals Metal1 to Metal5, nothing on TopMetal2
     - no TopMetal2 shape
     - no TopMetal2 shape
     - no TopMetal2 shape
     - no TopMetal2 shape
     - scripts/check_topmetal2.py
   * - routing, antennas
     - no overflow, violation, short or antenna net
     - none
     - none
     - none
     - none
     - sign-off
   * - stricter antenna reading
     - ratio at most 220
     - passes
     - passes
     - passes
     - passes
     - scripts/antenna_strict.sh
   * - DRC, LVS
     - no marker, no error
     - none (main, back-end and well rules; extra rules left out, see Sign-off scope)
     - none
     - none
     - none
     - sign-off
   * - idle gating
     - root gates and SRAM clocks closed from the sixth quiet edge, and in the idle window
     - passes on the RTL, the synthesized and the final netlist
     - passes on the final netlist
     - passes on the revised RTL, synthesized and final netlist
     - passes on the grade's RTL, synthesized and final netlist
     - scripts/gate_idle.sh
   * - sink stalls
     - stalls longer than the output FIFO pass the bench
     - passes (longest stall 699 cycles, 1,012 stalls over the 8-beat FIFO)
     - same RTL
     - not run on the revised RTL
     - passes on the grade's RTL (the same stalls)
     - scripts/long_stalls.sh
   * - RTL against the final netlist
     - every register matches
     - passes
     - passes
     - passes (revised RTL)
     - passes (grade RTL)
     - sign-off
   * - kit update
     - no banned cell, every limit unchanged
     -
     - no banned cell; 4 cells added, 0 removed, 1 resized, 0 moved, 12 nets routed again (sign-off's frozen check, which passes; the ECO's own count is 11 nets)
     -
     - built on the update from synthesis on; no banned cell
     - eco/check_banned.py, sign-off frozen check
   * - metal ECO
     - revision 2 in Metal1 to Metal5 alone, on spare cells
     -
     -
     - 0 cells added, removed, resized or moved, 59 nets routed again (sign-off's frozen check, which passes; the stage's own count is 49 nets), 19 spares in use
     -
     - sign-off frozen check, eco/metal.tcl


Sign-off scope
--------------

Sign-off leaves out the IHP extra DRC rules (``[decks] extra_rules =
false`` in the configuration of every database), as its release does for
designs over 10,000 cells. On this die two parts of them did not finish within 90 minutes: the
Activ of the filler cells merges into rails thousands of micrometres long,
and Act.c and LU.c spend their time there. On route-1 the other four parts
found no marker. The main, back-end and well rules run in full.

The stricter antenna reading (``scripts/antenna_strict.sh``) is the kit's
antenna deck with two edits: a layer's area counts unless a diode is joined
at that layer, and the limit without a diode applies everywhere. Ratios up
to 220 are allowed against the limit of 200. It adds what sign-off's
antenna check cannot see, the Metal2 inside each SRAM behind its input pins,
which the router's own check leaves out (run route-3).

The design is flat, so sign-off times it whole and there is no hierarchy for
a flat-timing check to join.


Open items
----------

- The frozen, kit-update ECO, metal ECO and ``efw120`` databases are not
  signed off. In run tready-2 the frozen database gives SIGNOFF OPEN with
  mutants as the one open check (24 of 30 against a bar of 26, one more
  proved equivalent), and every other check passes. The metal ECO gives
  SIGNOFF FAIL: its gate-level stream test gave no verdict within its
  20-minute limit, beside three other sign-off runs and a flow, and it
  catches 24 of 30 mutants, with 29 other checks passing. ``efw120`` gives
  SIGNOFF FAIL on the same stream test, with 24 of 30 mutants and 28 other
  checks passing. The kit-update ECO gives SIGNOFF OPEN with mutants as
  the one open check (24 of 30, one more proved equivalent) and 30 checks
  passing. The mutants check is
  listed as a fault of the sign-off command, whose set-aside analysis stops
  undecided on two survivors of the kinds that it sets aside, after a fixed
  CPU time that its ``patience`` does not lengthen (run records mutants-1 and
  mutants-2).
- ``efw3`` is not signed off. In run tready-3 it gives SIGNOFF OPEN with
  mutants as the one open check: 25 of 30, where run tready-1 caught 26,
  because the proof for mutant 28 left no verdict within the command's CPU
  limit. This is listed as
  the same fault of the command as for the other databases.
- ``efw3``'s gate-level stream test takes about 750 s of its 20-minute
  limit on the final netlist on an idle machine, and runs out of time under
  heavy load.
- The idle gating of the root gates and SRAM clocks is checked by the
  project's idle gate check on the RTL and on the netlists, not by the
  sign-off bench, which may not reach inside the design.
- No mode times a capture cycle with ``test_mode`` high and ``scan_en`` low.
  Sign-off covers functional operation and shift.
- The power figures leave out the internal power of the SRAM data-path
  buffers and of the capture flops' data pins.


Build and check commands
------------------------

Every command runs from the repository's root. ``make`` alone runs
``make flow``. The full list:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make flow``
     - synthesis, floorplan, placement, reports, scan chains and the floorplan check
   * - ``make cts clock_skew``
     - the clock tree and the clock report on the tree database
   * - ``make global_route route eco_route final gds``
     - diodes at the SRAM inputs, one global route repaired in place, detailed route with antenna repair, the timing ECO on extracted parasitics in three passes (each trims the clock tree again; ``ECO_PASSES``), fill, and the final database, netlist, SPEF and GDS in ``build/final``
   * - ``make timing_table``
     - the flow's worst setup and hold of each clock, mode and corner on the final database, one session each, as sign-off times them
   * - ``make picture``
     - the final database drawn by unit into ``build/picture``
   * - ``make signoff``
     - all five databases from a clean checkout (frozen, kit-update ECO, metal ECO, the 120 MHz grade and the three-level derivative; ``make signoff_metal``, ``make signoff_efw120`` and ``make signoff_efw3`` run the last three sides): the flow to GDS and the kit-update ECO, the hand-off views of each, ``signoff`` on each variant (``--record``), and the project's own checks on each final database (``scripts/project_checks.sh``: clock report, scan shift, four-state reset, gated flops, TopMetal2, the stricter antenna reading, idle power share, the idle gate check on the final netlist, and on the frozen design and the grade also on its RTL and synthesized netlist and the long sink stall check); ``make signoff_base`` and ``make signoff_eco`` run one side
   * - ``make test``
     - the bench alone through ``signoff``
   * - ``make ci``
     - the test command: model self-checks, vector freshness, bench, coverage and mutants through ``signoff``, the revised block's bench on its patched copies, the flow through placement and scan, the early sign-off, the 120 MHz grade through placement and its early sign-off at 8.333 ns, the three-level derivative's bench on its own sources, its flow through placement and its early sign-off on its synthesized netlist, the digests of the three placed databases and synthesized netlists against the release build's, the four-state and scan shift simulations, the gated-flop share, the idle gate check on the RTL and the synthesized netlist, the long sink stall check, the strict antenna cases, the kit update and its rules check, and every own check on a bad input
   * - ``make views``
     - hand-off views of the final database in ``build/views``: GDS, netlist, LEF abstract, Liberty models and SPEF at the slow, typical and fast corners, and the chip SDC of each mode (``VARIANT=eco``, ``VARIANT=metal``, ``VARIANT=efw120`` or ``VARIANT=efw3`` for the other databases, into ``build/views-eco``, ``build/views-metal``, ``build/efw120/views`` and ``build/efw3/views``)
   * - ``make model_check``, ``make model_check_bad``
     - the Liberty models' port slacks against the flat block, and the same check on a model with one arc moved
   * - ``make power_figures``
     - full-load and idle power at the typical and slow corners, standard cells and SRAMs apart (``VARIANT=eco``, ``metal``, ``efw120`` or ``efw3`` for the other databases)
   * - ``make xcheck``, ``make scan_shift``, ``make idle_power``
     - the four-state reset check, the scan shift simulation and the idle power share
   * - ``make gate_idle``
     - the idle gate check on the RTL and the synthesized netlist: a probe on every gate cell output and SRAM clock pin, in eight runs of the testbench on RTL and two on the netlist
   * - ``make long_stalls``
     - the stalls run of a copy of the testbench whose sink draws its stall class on every stall (one declaration made automatic), at three seeds on the RTL; fails unless a stall longer than 200 cycles ran and the bench passed
   * - ``scripts/tree_power.tcl``, ``scripts/clock_census.tcl``
     - OpenROAD scripts, run with ``ODB`` (and the Makefile's ``FLOW_DIR``, ``SDC_FILE``, ``REPORT_SDC``): the flow's power estimate of a database (typical corner, every clock gate open) with the tree's power by kind; and sign-off's per-instance power (``POWER_TSV``, with ``SPEF``) by group, with the placed cells by cause (run power-1)
   * - ``make synth LEVELS=3``
     - the depth study at three levels, in a folder of its own
   * - ``python3 model/gen_vectors.py tests/cases/NAME.json``
     - regenerates a case's vectors from the reference model
   * - ``make eco_rules``
     - the kit update from the installed kit into ``build/eco``: banned cells, extraction rules and wire values with Metal2 to Metal5 capacitance +8%, and the check of the rules against the kit's
   * - ``make eco``
     - the kit-update ECO from ``build/final/efw.odb`` into ``build/eco`` (database, netlist, SPEF, DEF, GDS), then the banned-cell check on its netlist; ``ECO_START=/absolute/path.odb`` starts from a copy that make must not rebuild
   * - ``make eco ECO_KIND=timing``
     - the same stage with the kit's own rules and no banned cell, into ``build/eco-timing``
   * - ``make eco_bad_inputs``
     - the rules check and the banned-cell check, each on a bad input that it must fail
   * - ``make metal_src``, ``make metal_synth``
     - the revised block's sources (revision 2: ``STATUS.DONE``, ID 0x45465702) as copies with ``eco/done.patch`` and ``eco/done_bench.patch`` applied and the affected cases regenerated by the model, in ``build/metal/src``; and their synthesis in ``build/metal/synth``, the equivalence reference
   * - ``make metal_bench``
     - the revised bench on the revised RTL through ``signoff`` (variant ``metal``, lock, design and bench)
   * - ``make metal``
     - the metal-only ECO from ``build/eco/efw.odb`` into ``build/metal``: the change mapped onto spare cells by ``eco/metal.tcl``, routed on the signal layers, extracted with the kit update's rules, then the banned-cell check
   * - ``make efw120_src``, ``make efw120_synth``
     - the 120 MHz grade's sources in ``build/efw120/src`` (revision 2 as ``make metal_src`` writes it, then ``eco/efw120_timing.patch``, with the design description at 8.333 ns), and their synthesis at 8.333 ns on the kit update
   * - ``make efw120``, ``make efw120_STAGE``
     - the grade's flow to GDS in ``build/efw120`` (``GRADE=efw120``: the grade's settings, ``constraints/efw120/``, the kit update's wire values and rules from ``make eco_rules``, four route ECO passes), then the banned-cell check; ``make efw120_cts`` and the like run one stage
   * - ``make prove_col_before_last``, ``make prove_col_before_last_bad``
     - the 120 MHz grade's registered column compare proved equal to ``pos_col == 1278`` by k-induction (SymbiYosys, smtbmc with Z3), and the same proof on two copies with a wrong compare, which must not pass; outside CI
   * - ``make efw3_src``, ``make efw3``, ``make efw3_STAGE``
     - the three-level derivative's sources in ``build/efw3/src`` (revision 2 as ``make metal_src`` writes it, then ``eco/efw3.patch``, with every case regenerated by the model at three levels), and its flow to GDS in ``build/efw3`` (``GRADE=efw3``: its outline, register guides, 400 um clock regions and the kit update's wire values and rules), then the banned-cell check
   * - ``make signoff_efw3``
     - the derivative's views, its sign-off run (``signoff/efw3.toml``, ``--record``) and the project checks on its final database
   * - ``make digests_check``, ``make digests DIGEST_BUILD=folder``
     - the synthesized netlists and placed databases of ``efw``, ``efw120`` and ``efw3`` against ``flow/digests.txt``, naming the first that differs; and the list written again from a release build's folder, a flow change whose reason goes in its commit

``make ci`` stops after placement and scan. The idle power script needs
Verilator.

The repository holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - contents
   * - ``doc/``
     - the specification (design plan), the interface specification, the design review and the integration notes
   * - ``rtl/``
     - SystemVerilog, one module per file
   * - ``model/``
     - bit-exact reference model and vector generator
   * - ``tb/``, ``tests/``
     - testbench, scenario files and generated vectors, model self-checks
   * - ``constraints/``
     - SDC by clock and interface, modes ``func`` and ``shift``; the 120 MHz grade's periods in ``constraints/efw120/``
   * - ``flow/``, ``scripts/``
     - one Tcl script per flow stage, project checks
   * - ``eco/``
     - the kit update, the ECO stage and its checks; revision 2's RTL and bench patches, its added case, and the metal ECO stage; the 120 MHz grade's timing patch and source script; the three-level derivative's patch and source script
   * - ``signoff/``
     - sign-off configuration, locked limits, open items
   * - ``views/``
     - the committed LEF abstract and Liberty models of the frozen database, of the kit-update ECO in ``views/eco/``, of the metal ECO in ``views/metal/``, of the 120 MHz grade in ``views/efw120/`` and of the three-level derivative in ``views/efw3/``, generated by ``make views``
   * - ``formal/``
     - the proof of the 120 MHz grade's registered column compare
   * - ``runs/``
     - run table and run records
