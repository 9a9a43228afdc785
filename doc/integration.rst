Ternopil-EFW integration notes
==============================

The weight generator ``efw`` is handed over as one flat hard block in IHP
SG13G2. It holds nine ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs and, in the
routed database of run route-7, 44,788 standard cells (780 of them spares) on a die of
2914.38 x 1942.92 um (the outline is fixed at RTL freeze). It runs on two
related clocks, has two asynchronous resets and full scan on twelve chains.
These notes give what the chip must provide so that the block's sign-off holds
in place, and what the hand-off views contain. Port functions and reset
behaviour are in the interface specification.

The block is not signed off yet. The open items at the end list what this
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
latencies are equal, and the ECO's figures are its own, under the raised
capacitance. The metal ECO's views give the same figures as the ECO's.

=======  ========================  ========================  ========================  ========================
corner   frozen ``core_clk``       frozen ``axil_clk``       ECO ``core_clk``          ECO ``axil_clk``
=======  ========================  ========================  ========================  ========================
slow     2.419 ns                  2.437 ns                  2.461 ns                  2.473 ns
typ      1.529 ns                  1.521 ns                  1.555 ns                  1.542 ns
fast     1.031 ns                  1.019 ns                  1.046 ns                  1.031 ns
=======  ========================  ========================  ========================  ========================

A chip register that talks to a block port sees the full budget when its clock
arrives this much later than the block's clock pin. The chip SDC of the views
(below) carries these figures, so the chip's own timing needs no inner names
of the block.

Note that the ``axil_clk`` reference register is clocked about 0.02 ns after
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

The metal ECO adds one flop to chain 0 (now 545) and one to chain 10 (now
595). A full load or unload therefore takes 595 shift cycles, 23.8 us at
40 ns. The
flop order of each chain follows placement and changes with every layout run.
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
feed points. With this feed, sign-off of run clean-6 found 0.18% (2.11 mV)
on the worse rail at the workload's power (ECO: 0.18% (2.20 mV), metal ECO:
0.18% (2.20 mV), ``efw120``: 0.28% (3.34 mV)). The chip's own drop down to its
TopMetal2 straps comes on top and belongs to the chip's budget.


Power
-----

Power of the routed netlist with its extracted parasitics, from the
workload's full-load and idle windows (each 24.8 us of the bench's workload
run), at 103 MHz:

========================================  ============  ============  ============  ============  ============  ============
figure (mW)                               frozen typ    frozen slow   ECO typ       ECO slow      metal typ     metal slow
========================================  ============  ============  ============  ============  ============  ============
standard cells, full load                 45.373        37.840        46.134        38.526        46.147        38.537
SRAMs, full load                          19.335        14.584        19.335        14.584        19.335        14.584
standard cells, idle                      1.322         1.136         1.344         1.156         1.344         1.157
SRAMs, idle                               0.007         0.047         0.007         0.047         0.007         0.047
SRAM data nets, full load (estimate)      0.053         0.046         0.056         0.048         0.056         0.048
idle share of standard-cell power         2.91%         3.00%         2.91%         3.00%         2.91%         3.00%
========================================  ============  ============  ============  ============  ============  ============

The typical corner is 1.20 V and 25 C, the slow one 1.08 V and 125 C. The
figures are from route-7's databases, which equal clean-6's (``make
power_figures`` with ``VARIANT=base``, ``eco`` and ``metal``; the ECOs'
parasitics come from the raised rules, and the metal ECO's workload runs on
the revised bench).

At 120 MHz the ``efw120`` database draws 52.728 mW in its standard cells
at full load and 1.457 mW idle at the typical corner (2.76%), and 44.048
and 1.252 mW at the slow one (2.84%). Its SRAMs draw 22.527 and 16.985 mW
at full load (``make power_figures VARIANT=efw120``, workload at 8.333 ns).

The SRAM figures come from the SRAM's own Liberty. It has ``internal_power``
groups on its pins, with the access energy on ``A_CLK`` by the state of
``A_MEN``, ``A_WEN`` and ``A_REN``, and a ``cell_leakage_power``. The timer
weights each state by the duty of those pins in the dump, taken as
independent. In the idle window the SRAMs see no access, so their figure is
their leakage.

The timer gives no activity to the SRAM data outputs, nor to the 216
buffers behind them, so the switching of those 792 nets is not in the table's
other rows. The estimate row gives it from each output bit's toggles in the
dump and the nets' extracted capacitance. The internal power of those buffers
and of the capture flops' data pins is in no row. The estimate is zero in the
idle window, so it could only lower the idle share. ``make power_figures``
repeats the table.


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
  own timing the 5% derates take up to 0.98 ns of port slack at the slow
  corner.
- Each clock-to-output arc has a twin with the earliest arrival, which hold
  checks take. The twin carries an ``sdf_cond`` only to keep OpenSTA from
  merging it with the latest arc.
- An input pin's capacitance is the whole port net as the block sees it, up
  to 0.38 pF on ``m_axis_tready`` at the slow corner.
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
0.05 ns hold uncertainty. On the views of run route-6 (release 1.3; not
repeated on release 1.4's views) the check passes at
every corner for both databases: of 390 port checks at each, the worst
difference is 1.5 ps at the slow corner, 1.1 ps at typical and 1.2 ps at
fast for the frozen views, and 1.9, 1.2 and 0.8 ps for the ECO's. On
route-1's views it failed by up to 0.168 ns on nine long inputs that had no
port buffer, which every switching port has had since route-2.
``make model_check_bad`` moves one setup arc of ``s_axil_wdata[0]`` by
0.2 ns, and the check then fails at that port.

``make views VARIANT=eco`` writes the same views of the ECO database to
``build/views-eco``, extracted with the raised capacitance, and its LEF and
models are committed under ``views/eco/``. The ECO's LEF equals the frozen
one.


Frozen, ECO and metal ECO databases
-----------------------------------

The views in ``views/`` and the figures in these notes come from the final
database of run route-7 (the flow of release 1.4, with spare cells), as runs
clean-5 and clean-6 rebuilt it from a clean checkout. That database is the frozen one.

The ECO database applies the announced kit update to it. The update bans the
lowest-drive buffer and inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``) and the
three delay cells of drive 1 (``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
and ``sg13g2_dlygate4sd3_1``), and it raises the capacitance of Metal2 to
Metal5 by 8%. The flow has kept the banned cells out from synthesis on, so
the frozen netlist holds none of them and the ECO swaps none. What the ECO
changes answers the raised capacitance: by sign-off's frozen check it adds 2
cells, removes, resizes and moves none, and routes 4 nets again. The ports,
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
base layers and the layers above Metal5 held). The change routes 51 nets
again, with 2,951 um of wire more than before. Two scan chains are one flop
longer (chains 0 and 10), the LEF is unchanged, and the models and SDC come
from ``views/metal/`` and ``build/views-metal``.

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

=========================  ==============  ==============  ==============  ===========================
database                   ``core_clk``    ``axil_clk``    ``ID``          views
=========================  ==============  ==============  ==============  ===========================
frozen (route-7)           9.708 ns        19.416 ns       0x45465701      ``views/``
kit-update ECO             9.708 ns        19.416 ns       0x45465701      ``views/eco/``
metal ECO                  9.708 ns        19.416 ns       0x45465702      ``views/metal/``
``efw120`` (efw120-2)      8.333 ns        16.666 ns       0x45465702      ``views/efw120/``
=========================  ==============  ==============  ==============  ===========================

``make views VARIANT=efw120`` writes its views to ``build/efw120/views``
from ``build/efw120/final``. Its LEF equals the 103 MHz one, and a chip
that takes the grade must take its models and chip SDC from
``views/efw120/`` and ``build/efw120/views``. The grade's reference register
latencies,
with extracted parasitics and no derates, are:

=======  ==================  ==================
corner   ``core_clk``        ``axil_clk``
=======  ==================  ==================
slow     2.524 ns            2.558 ns
typ      1.598 ns            1.594 ns
fast     1.079 ns            1.066 ns
=======  ==================  ==================

``make model_check VARIANT=efw120`` passes on these views at every
corner: of 390 port checks at each, the worst difference between model and
flat block is 2.0 ps at the slow corner and 1.3 ps at typical and fast.

Its reset bounds are one period of the grade's clocks (8.333 ns for
``rst_n`` and 16.666 ns for ``s_axil_aresetn``), and everything else in
these notes holds for it, with the period of the table above in place of
9.708 ns.

Three-level derivative
----------------------

The ``efw3`` database is the block at three pyramid levels with ten SRAMs,
revision 3 (``ID`` 0x45465703, ``GAINS.G2`` in effect), at 103 MHz on the
kit update from synthesis on. It has had a first full pass (run efw3-2) and
is not released. Its die is 3152.52 x 2101.68 um, larger than the others,
with the same pin sides, pin layers and port budgets, its own supply
straps and its own feed points (``signoff/efw3.feed.toml``, at the strap
pitch assumed above). Its scan has twelve chains, as the other databases.
``make views VARIANT=efw3`` writes its views to ``build/efw3/views``, and
its LEF and Liberty models are in ``views/efw3/``. The reference register
latencies of its chip SDC, with extracted parasitics and no derates, are:

=======  ==================  ==================
corner   ``core_clk``        ``axil_clk``
=======  ==================  ==================
slow     2.477 ns            2.519 ns
typ      1.569 ns            1.569 ns
fast     1.059 ns            1.045 ns
=======  ==================  ==================

``make model_check VARIANT=efw3`` passes on these views at every corner: of
390 port checks at each, the worst difference between model and flat block
is 1.8 ps at the slow corner, 1.7 ps at typical and 1.2 ps at fast.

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


Open items
----------

- No database is signed off. The frozen, kit-update, metal ECO and
  ``efw120`` databases give SIGNOFF OPEN with mutants as the one open check
  (25 of 30 against a bar of 26 on each). Setup, hold, the electrical and
  clock limits, antennas, DRC, LVS and IR drop pass on all four (run
  clean-6). ``signoff run --release`` fails on that check alone (release
  1.3, run clean-4; release 1.4's metal ECO, run clean-5; release 1.5, see
  its record). The check is listed as
  a fault of the sign-off command, whose set-aside analysis stops undecided
  on two survivors of the kinds that it sets aside, after a fixed CPU time
  that its ``patience`` does not lengthen (runs/mutants-1.rst,
  runs/mutants-2.rst).
- The idle gating of the root gates and SRAM clocks is checked by the
  project's idle gate check on the RTL and on the netlists, not by the
  sign-off bench, which may not reach inside the design.
- No mode times a capture cycle with ``test_mode`` high and ``scan_en`` low.
  Sign-off covers functional operation and shift.
- The power figures leave out the internal power of the SRAM data-path
  buffers and of the capture flops' data pins.
