Ternopil-EFW integration notes
==============================

The weight generator ``efw`` is handed over as one flat hard block in IHP
SG13G2. It holds nine ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` SRAMs and a
planned 31,000 standard cells on a die of 2914.38 x 1942.92 um in the present
floorplan (the outline is fixed at RTL freeze). It runs on two related clocks,
has two asynchronous resets and full scan on twelve chains. These notes give
what the chip must provide so that the block's sign-off holds in place. Port
functions and reset behaviour are in the interface specification.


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
within these. Each clock pin is assumed to be driven by a cell as strong as
``sg13g2_buf_8``.

In shift both pins run at 40 ns with their rising edges aligned.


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
sign-off times both trees as built, with propagated clocks.


Port timing
-----------

Each budget is the time that the chip may use outside the block, the same for
inputs and outputs, counted from the mean clock arrival at the block's
registers. An input may arrive up to the budget after the clock edge, and the
chip's path from an output pin may take up to the budget before the next edge.
The minimum is 0 ns in every case, so the chip may change an input at the edge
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
- both clocks at 40 ns with aligned rising edges.

``test_mode`` is set before the first scan clock and held for the whole test.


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
feed points. The chip's own drop down to its TopMetal2 straps comes on top and
belongs to the chip's budget.


What the chip provides
----------------------

- ``clk`` at 9.708 ns and ``s_axil_aclk`` at twice that from the same root,
  rising edges aligned, within 100 ps of each other at the pins, with jitter
  inside 0.3 ns setup and 0.05 ns hold uncertainty.
- Clocks that run through every reset, and resets held for at least 5 edges of
  their own clock.
- Port timing within the budgets above, with drivers and loads no worse than
  assumed.
- TopMetal2 ``VDD`` and ``VSS`` straps over the block at a pitch of 200 um or
  less for each net, with a via to each TopMetal1 strap of the same net that
  they cross.
- ``scan_en`` and ``test_mode`` low in operation, and the shift conditions
  above in test.
- A blender and an interconnect that are reset with the block, or that handle
  a stream or transfer cut short by a reset.
