Ternopil-EFW design review
==========================

The plan was reviewed before design work by three independent reads (ordinary
operation; limits, errors and mode changes; budgets), and a second read later
worked further cases through it. Each finding below is a concrete failing
case. The table gives its severity, the fix now in the specification, and the
test or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The skid buffer, output FIFO and ``advance`` sat behind a gate enabled
       by ``advance`` itself. After a flush or idle gap the first beat was
       never taken, the FIFO repeated its last beat, and a long sink stall
       deadlocked the block.
     - serious
     - Stream interfaces, ``advance`` control, FIFO and status on their own
       gate ``u_gate_if``, enabled by activity and occupancy; ``advance``
       gates the datapath only.
     - ``test=stalls`` (gaps between lines and frames, sink stalls longer than
       the FIFO, each beat checked once), ``test=workload`` throughput figure
   * - R2
     - Level-2 row 0 filtered level-1 rows -2 to 2 and its Laplacian read
       level-2 row -1. Only level 0 replicated edges, so those taps read the
       previous frame or random SRAM data.
     - serious
     - Every line buffer clamps rows and every window clamps columns at every
       level; no output depends on SRAM contents from before the frame.
     - back-to-back frames of different content in ``test=workload`` and
       ``test=stalls``; gate-level runs from random memory
   * - R3
     - Coarse rates were averages. Level 1 streams at one pixel per two clocks
       in even rows and level 2 at one per four in every fourth row, and
       ``u_lb2`` needs 15 accesses in 32 clocks.
     - serious
     - Units sized for peak rates; a fixed slot schedule for ``u_lb2``.
     - ``test=workload`` with no horizontal blanking over several frames;
       the assertion in ``efw_sram`` that read and write never coincide
   * - R4
     - Configuration was read live, so a 16-word curve update in mid-frame
       mixed old and new settings, and ``s_axil_aresetn`` alone changed
       ``FRAME_LINES`` in mid-frame so the flush never ran.
     - serious
     - The datapath reads a core copy loaded at frame start after a commit
       and after core reset.
     - ``test=config``, ``test=resets``
   * - R5
     - Yosys clock gates had their test pin tied low, so in shift a gate
       whose enable was 0 skipped shifts and broke the chain.
     - serious
     - Gates mapped to ``sg13g2_slgcp_1``; a query-based script ties every
       test pin to ``scan_en``; a netlist check fails on any other.
     - the clock-gate test-pin check in CI (seen to fail on a gate tied low);
       the scan shift simulation through all twelve chains of the stitched
       database
   * - R6
     - With ``rst_n`` asserted just before an edge, ``s_axis_tready`` cleared
       late, so the colour stage counted a beat that the skid buffer, already
       in reset, dropped.
     - serious
     - Reset assertion and release synchronized in each domain; port ready
       and valid outputs fall one edge before the logic enters reset and rise
       one edge after it leaves.
     - ``test=resets``: each reset alone in mid-traffic at minimum length,
       swept over every cycle of a transfer, access in the first cycle after
       release, handshake monitor in reset, resets in test mode; the
       four-state check of the control outputs after reset
   * - R7
     - The core register tree is about 1.5 ns deep against about 0.6 ns for
       the ``axil_clk`` tree, so every configuration path needed hold buffers
       and status reads lost setup.
     - medium
     - ``axil_clk`` tree matched to the core register mean within 150 ps at
       the slow corner.
     - inter-clock skew report at every corner after the clock tree (not
       built yet), sign-off hold slack
   * - R8
     - Ten SRAMs with 20 um halos and 40 um channels failed global route on
       this kit.
     - medium
     - 40 um halos, channels of 80 um or more, soft blockages at channel
       mouths.
     - global-route overflow of the placed floorplan (run record)
   * - R9
     - The ECO wrote the +8% capacitance rules but its sign-off extracted with
       the kit's own.
     - minor
     - The ``eco`` variant gives the new rules as ``rcx`` at all corners.
     - sign-off timing of the ``eco`` variant, whose ``corners`` check names
       the raised rules at all three corners (run eco-1); the rules check
       against the kit's own in CI
   * - R10
     - The throughput figure counted only cycles with ``tvalid`` high under
       the block's own blanking, and a bench that raised ``tvalid`` during
       the reset synchronizer's delay counted a false stall.
     - minor
     - Workload with no horizontal blanking, exactly the minimum vertical
       blanking, waiting for ``tready`` after reset.
     - ``test=workload`` figure ``pixels_per_kcycle``
   * - R11
     - The locked ``cells = 62000`` was read as relaxing the 31,000-cell
       estimate.
     - none
     - Not changed: it is the synthesis ceiling. The planned size stays
       31,000 and the README compares the placed count with it.
     - cell counts at both depths in the run records
   * - R12
     - Software commits curve A just after a frame starts, then writes half of
       curve B before the next frame. The core copied the live registers and
       loaded half of each; a core reset during an update loaded uncommitted
       words with no commit at all.
     - serious
     - A commit copies the whole live set into a committed set on one
       ``axil_clk`` edge; the core copy loads only from that set, at frame
       start and after core reset.
     - ``test=config`` (second curve half-written after a commit),
       ``test=resets`` (core reset during an update)
   * - R13
     - The camera stops after line 500 and resumes with ``tuser`` while the
       line counter stands at 500. The plan named framing checks but no
       action, so the model, RTL and blender could each read it differently.
     - serious
     - Beats before ``tuser`` are dropped; a ``tuser`` in mid-frame abandons
       the frame, discards work not yet in the output FIFO and starts row 0;
       a status bit reports it; the blender drops the partial frame.
     - ``test=framing``, ``test=resets`` (core reset in mid-frame), and the
       model's own framing self-checks
   * - R14
     - Both clocks are created at their ports, so sign-off assumed they
       arrive together. If ``clk`` arrives 200 ps after ``s_axil_aclk``, the
       512-bit curve copy can miss hold by about 150 ps at any frequency, and
       chip timing with the block's Liberty model does not see these paths.
     - serious
     - The integration notes give a maximum skew between the two clock pins,
       and the SDC adds it to the setup and hold uncertainty between the
       clocks in both directions at every corner.
     - sign-off setup and hold slack between the clocks; ``signoff run
       --early`` for the constraints
   * - R15
     - The interface gate opened for ``tvalid``, occupancy or a register
       access, but not for the flush. It closed in mid-flush with
       ``advance`` held at 1, and the next frame's first beat waited about
       1,200 clocks. In idle, a falling ``rst_n`` found no clock edge to
       lower ``tready`` or clear synchronously reset flops.
     - serious
     - Flush, ``advance``, output waiting for the FIFO and the reset window
       are in the interface gate's enable. Control flops are cleared through
       their reset pins, so a gated clock cannot keep old state.
     - ``test=workload`` (exact minimum blanking after each flush),
       ``test=resets`` (ready on the fifth edge after every core reset with
       the stream idle)

Clock tree change
-----------------

The region clock tree of release 1.3 changed the architecture of the clock
network, so its plan went to one more independent read with only the
requirements and the revised plan. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The trim moves a register clock pin only above 0.16 ns of slew at the
       slow corner, which at the measured typical-to-slow ratio of 0.971 is
       155 ps at the typical corner, over the 150 ps limit, and the kit
       update adds 8% of wire capacitance. No rule bounds the slew at chain,
       gate or SRAM pins.
     - minor
     - None in the tree. The requirement to measure every clock pin's slew
       at each corner applies where the SDC limits clock-path slew, and ours
       sets no such limit, so every pin is held to the Liberty slew limits
       and register clock pins to 150 ps at the typical corner by sign-off.
       The tree is built to 0.12 ns at the slow corner at its leaves.
     - sign-off electrical and clocks checks on both databases; the clock
       skew report's worst register clock slew at each corner
   * - C2
     - The power and area targets rested on no figure of the new tree, and
       the ECO database needs its own margin (release 1.2's ECO added
       0.83 mW).
     - serious
     - The plan gives the built tree's stage delays and delay buffer count,
       run cts-7 its power estimate and area, and sign-off judges both
       targets as goals on each database.
     - sign-off ``power_mw`` and ``cell_area_um2`` goals on the frozen and
       ECO databases
   * - C3
     - Every clock figure is at the slow corner, while the near regions take
       up to 1.9 ns of chain and the latest register none, so the two ends
       of the tree can scale differently to the fast corner, where hold is
       signed off with 50 ps of uncertainty.
     - medium
     - No new limit. Hold is repaired by the flow at the fast and slow
       corners and signed off at every corner and mode, and the clock skew
       report gives the spread and the ``axil_clk`` alignment at all three
       corners.
     - clock skew report at the fast corner; sign-off hold slack on both
       databases
   * - C4
     - The ECO's 8% capacitance moves the far branches by 0.03 to 0.04 ns
       against the spread limit of 0.25 ns, and the ECO does not trim again.
     - medium
     - None while the margin holds (release 1.2's ECO moved the core spread
       from 0.209 to 0.213 ns). A miss would be a failing clock skew report
       on the ECO database.
     - clock skew report on the ECO database
   * - C5
     - The worked latest path ran through a head of the gates' tree and a
       node before its nested gate, against the text that hung nested gates
       on the region's root.
     - minor
     - The text now states that eight or more gates in a region get a tree
       of their own, which is the case on that path (17 nested gates under
       the interface gate), and why the leaves' head takes the chain.
     - run cts-7 (latest path)
   * - C6
     - One root buffer seemed to drive the eight root gates and the ungated
       registers, which would be nine loads.
     - minor
     - The text now states the three root buffers: four gates each on two,
       the reset synchronizers on the third.
     - cts stage fanout check


Spare cells and the metal revision
----------------------------------

The spare cells, the revised block and its metal ECO went to one more
independent read, with the requirements, the plan's new sections, the RTL
patch and the spare script. The reviewer also replayed the ECO's spare picks
and a what-if of the new clock loads on the placed and clock-tree databases,
and simulated the patched input stage against its flush end. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Release 1.3 has no spares, so the revision cannot be a metal-only
       change on the released layout. Adding spares moved 889 cells of the
       clock-tree database (median 5.2 um) and changes every base layer.
     - serious
     - The plan now states that spares start a new frozen base, release
       1.4, whose frozen and kit-update databases are rebuilt and signed
       off again. The metal revision applies to that base's kit-update
       database.
     - ``make signoff`` of release 1.4 on all three databases; the metal
       variant's frozen check against the kit-update database
   * - S2
     - The unit groups are placed by instance names, and most ``u_input``
       cells are port and skid flops at the west pins, so the two input
       groups sit about 1,700 um from the framing state machine. The status,
       clear-mask and read-data flops carry top-level names and pull no
       group.
     - minor
     - Left as built for release 1.4, because the bin groups cover the
       change. Within 200 um of the framing flops lie 6 NAND2, 8 inverters,
       7 NOR2 and 7 spare flops, and the farthest spare that the ECO picks
       is 227 um from its logic. A later base should place the unit groups
       from the registers that a change is likely to touch.
     - the ECO's pick report (``build/metal/metal.log``)
   * - S3
     - The 78 unused spare flops are off the scan chains with no written
       reason, while the requirement is full scan.
     - minor
     - The plan now gives the reason: an unused spare drives nothing and is
       held in reset with its clock tied low, so no fault in it can be seen.
       Every flop in use is on a chain, and a spare that the ECO uses is
       stitched in.
     - floorplan check (count of unused spares); scan shift check on the
       metal database


Speed grade 120 MHz
-------------------

The 120 MHz grade went to one more independent read, with the requirements,
the plan's new section, the grade's limits, sign-off configuration,
constraints and settings, and its timing patch. The reviewer timed release
1.4's kit-update database and the clock tree and global route databases of
run efw120-2 at 8.333 ns with the grade's functional constraints.

The patch changes no port cycle, because its registered compare equals
``pos_col == 1278`` in every state reachable from reset.
``make prove_col_before_last`` proves this by k-induction (SymbiYosys,
smtbmc with Z3) on the grade's input stage as ``make efw120_src`` writes it,
with every input free after the first edge in reset. The induction closes
at a length of one clock, and the run takes under a second.
``make prove_col_before_last_bad`` runs the same proof on two copies with a
wrong compare, and neither passes. On a copy that compares with column 1 the
base case fails five clocks after reset. On a copy whose compare is one
column early the induction step fails and the result is UNKNOWN, because
column 1277 lies about 1,280 clocks after reset, far beyond the base case.
Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The weight stream's pins sit in band B under ``u_al_1``, which reaches
       the core's east edge, but placement puts the output FIFO, its port
       flops and its nested gates north of that SRAM (at y of 1,000 to
       1,070 um, against pins at 388 to 583 um). The ``m_axis_tready`` net
       must then route around the SRAM's west end. On release 1.4's
       kit-update database it reads 0.095 pF placed and 0.401 pF extracted
       (about 1.9 mm), and its port buffer takes 0.84 ns. Run efw120-2 read
       the path to the nested gate ``_62802_`` at +0.058 ns after the clock
       tree and at -0.213 ns after global route, its worst path, with the
       port buffer sized up to ``sg13g2_buf_8`` on 0.366 pF. The plan counts
       the class closed on placement estimates, which cannot see the detour.
     - serious
     - No class is counted closed before routing. The placement was left
       as it is, because after routing and the route ECO the class closed
       on extracted parasitics: +0.455 ns to the nested gates, +0.606 ns to
       the FIFO entries and +0.647 ns to ``m_axis_tdata`` at the slow
       corner, with repair's larger port buffer on the detour. Moving the
       FIFO beside the east pins, or a registered ready behind a two-entry
       buffer, stays the fix if a later change takes that room.
     - the trial record of run efw120-2 (routed length and slack of the
       ``m_axis_tready`` paths at the slow corner); the grade's sign-off run
   * - G2
     - The section takes the clock derate at about 0.1 ns and says that it
       and the 0.25 ns spread fit in the 7.63 ns core budget. On release
       1.4's kit-update database at 8.333 ns, taking the derate off the clock
       paths alone moves the worst path (``pos_col`` to ``rd_w1[12]``) from
       -0.807 to -0.556 ns, so the derate costs 0.25 ns, 5% of both unshared
       insertions. With the spread and 0.30 to 0.44 ns of scan flop setup, a
       stage keeps (8.333 - 0.3 - 0.25 - 0.25 - 0.35) / 1.05 = 6.84 ns of
       logic and wire, which leaves about 0.8 ns of wire beside 6 ns of
       logic, not 1.6 ns.
     - medium
     - The core budget is restated with the clock derate, the spread and the
       setup time, and the grade plans about 5.5 ns of logic per stage. The
       limits do not change.
     - the grade's sign-off run (setup at the slow corner with OCV); the
       trial record of run efw120-2
   * - G3
     - The SRAM clock slew must stay under 0.15 ns at the slow corner, but no
       check reads it. The clock skew report prints only the typical slew at
       each ``A_CLK`` and fails on none, and sign-off holds the pin to the
       Liberty's 0.595 ns, at which the clock-to-output rises from 7.29 to
       7.44 ns at light load. Release 1.4's kit-update database reads 0.041
       to 0.048 ns, so the rule holds today only by measurement.
     - minor
     - The clock skew report reads every ``A_CLK`` slew at the slow corner
       and fails above 0.15 ns. Sign-off timing still sees the effect on
       the read.
     - the clock skew report on ``efw120``
   * - G4
     - Three SRAM figures of the section do not match release 1.4's
       kit-update database. Its leads are 0.582 (``u_lb0_2``) to 0.728 ns
       (``u_lb0_1``) at the slow corner, with ``u_al_0`` at 0.643 ns, not
       0.77 ns. Address setup on ``u_lb1_0`` is +4.35 ns, not over 5 ns.
       The window check takes every SRAM at 0.62 ns, but read slack less
       lead is lowest on ``u_lb0_3`` (+0.504 ns at 0.726 ns), so the worst
       read keeps +0.28 ns at a 0.5 ns lead, not +0.34 ns. The Memories
       section still says that the SRAM inputs have over 7 ns of setup, while
       ``A_MEN`` of ``u_lb1_1`` keeps +0.61 ns at 8.333 ns.
     - minor
     - The figures are corrected. The conclusion stands, because the worst
       read keeps +0.28 ns at the floor of the window and ``A_MEN`` of
       ``u_lb1_1`` keeps +0.51 ns at its top.
     - the clock skew report on ``efw120``; the grade's sign-off run
   * - G5
     - The timing table's endpoint column adds up to 150 against the 123
       endpoints under 0 that the text gives, which split by class as 16, 8,
       40, 7, 35 and 4. The +3.91 ns quoted for the paths between the clocks
       is the ``axil_clk`` group, while the worst crossing path is +2.44 ns,
       from ``u_sync_axil.logic_n`` into the core gate ``_62516_``. The
       interface gate is clocked 2.46 ns before the reference register on
       run efw120-2's clock tree, not about 2.2 ns.
     - minor
     - The column states what it counts, and the section quotes the
       crossing paths and the gate's lead as measured. Both crossing
       directions keep over 2 ns of setup.
     - the trial record of run efw120-2; the clock skew report on
       ``efw120``
   * - G6
     - At the same energy per pixel, 60 mW at 103 MHz is 69.90 mW at
       120 MHz, but the grade's power goal is 70.0 mW, slightly looser than
       the rule that the section states.
     - minor
     - The goal is set to 69.9 mW, which is stricter than 70.0 mW. Release
       1.4's layout scales to at most 63.3 mW, so about 6.6 mW of room
       remains.
     - the ``power_mw`` goal of the grade's sign-off run


Three-level derivative
----------------------

The three-level derivative ``efw3`` (revision 3 at 103 MHz on the kit
update, with an outline of its own) went to one more independent read, with
the requirements and the derivative's plan. The reviewer worked the clock
and timing cases on the two-level block's records (the clock tree of runs
cts-7 and route-6, and release 1.4's kit-update database timed at 8.333 ns),
and the table marks every figure that comes from them. The level-2 storage
and the latency were found sound at three levels:

- ``u_lb2`` uses 15 of its 32 slots and 440 of its 1,024 words.
- Three ``W2`` lines suffice. Row ``l`` is live from input row ``4l + 10``
  to ``4l + 18``, and its slot is reused at ``4l + 22``.
- The alignment SRAMs hold 2,720 of their 3,072 words.
- The latency rule (output row ``r`` gone before the last beat of input row
  ``r + 15``) holds at 8 and at 1,024 lines.

Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The plan balanced the region trees by their structure alone, with no
       delay buffers. On the two-level die (run cts-7) the registers arrive
       between 0.55 and 2.52 ns before balancing, and the region tree met
       the spread limit only with 910 ``sg13g2_buf_2`` balance buffers,
       1,026 after the route ECO of run route-6. Without them the spread
       would be about 2.0 ns against 0.25 ns, and short paths would miss
       hold by up to 1.9 ns, with no delay cell left in the kit after its
       update.
     - serious
     - The derivative keeps the region method with its ``sg13g2_buf_2``
       balance chains and the route ECO's trim. The plan budgets about
       1,100 balance buffers, no more per register than the two-level
       block.
     - the clock skew report and the cell census by cause of the first full
       pass (run efw3-2), where the budget was missed with 1,759 balance
       buffers in the census of the time (2,005 in the database, finding
       E8). Outcome in run efw3-3: 1,321 (0.148 a register), within the
       bound per register (``efw``: 0.242 on the corrected count) and 221
       over the budget of about 1,100, all in the clock tree stage
   * - D2
     - The plan named ``m_axis_tready`` as the worst path at 103 MHz. The
       port budgets are in ns, so every slack of the 8.333 ns timing table
       (design plan, Speed grade 120 MHz) moves by +1.375 ns at 9.708 ns. On the two-level kit-update database (release
       1.4) the worst class is then the position stream from ``pos_col`` in
       the input stage to the ``W1`` row select (``rd_w1``) at +0.568 ns,
       and ``m_axis_tready`` reads about +0.70 ns. The position nets run
       through a channel into both bands, and at three levels they gain a
       branch to the ``W2`` reader. Placing the output FIFO at the east pins
       does nothing for them.
     - medium
     - The position stream to the readers in ``u_align``, ``u_linebuf2``
       and ``u_recombine`` is the class to watch, and it is judged at the
       clock tree with propagated clocks.
     - the trial record of run efw3-1 (worst path of each class at the
       clock tree and at global route)
   * - D3
     - Sign-off's locked ``cells = 93000`` is the planned size, and
       synthesis may hold 1.5 times that, so the check admits 139,500 cells
       against the estimate of 46,400. The plan also called for a study of the
       47,000 buffers and ties in the synthesized count before the die was
       sized, which needs none. The floorplan's buffer removal takes ABC's
       buffers out first, and each flop without a reset gets a tie.
     - medium
     - The lock is not changed, since it follows the rule of twice the
       estimate used for ``efw``. The plan holds the count against 46,400
       and sizes the outline from the floorplan's own count after buffer
       removal.
     - the trial record of run efw3-1 (counts before and after buffer
       removal, against the estimate)
   * - D4
     - The plan put all level-2 logic on the coarse gates, while the RTL
       clocks ``u_decimate2`` from ``u_gate_front`` and ``u_weight2`` and
       ``u_normalize2`` from ``u_gate_weight``. With the level-2 decimator
       in band B, the front gate's loads lie in both bands, about 1 mm
       apart.
     - minor
     - The plan follows the RTL's grouping, and the tree's regions follow
       placement.
     - the clock skew report of run efw3-2 (regions and spread); the idle
       gate check at three levels
   * - D5
     - The plan gave level 2 as one pixel in 16, which is only the average.
       Level-2 pixels come one per four advances in every fourth input row,
       and the ``W2`` reader and the recombiner's level-2 term load on every
       advance, so no multicycle path of 16 can be proved.
     - minor
     - The plan gives the peak rate, and every level-2 path is timed in one
       cycle.
     - sign-off timing of ``efw3`` with no exception for level 2
   * - D6
     - The plan gave 12 scan chains of 733 flops, but chains stay within one
       clock domain.
     - minor
     - About ten core chains and two ``axil_clk`` chains, each within 800
       flops.
     - the chain counts and lengths in the record of run efw3-2

First full pass
^^^^^^^^^^^^^^^

The first full pass (run efw3-2) was read again against the plan and its
records before release. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The level-2 and FIFO registers are held in a grid in name order for
       the whole of global placement and freed only for legalization, so
       they stay in 16 columns and their places follow their names, not
       their nets.
     - medium
     - Five methods that place the registers by their connections inside
       the same boxes were tried through global route. Each took the
       registers of a clock gate apart and raised the latest register
       before balancing by 0.03 to 0.20 ns, the register mean to 2.526 to
       2.693 ns (limit 2.6) and the balance buffers by 53 to 152. The name
       grid is kept for the tree, with the stripes.
     - the trials in the record of run efw3-3, against run efw3-1's
       classes
   * - E2
     - 1,759 balance buffers against the plan's budget of about 1,100.
       The trim added 751 and removed 107 over its three passes, 476 of
       them in the first, against a spread of 0.367 ns on the first
       extraction.
     - medium
     - The extraction moves whole regions by the per-net error of long
       trunk nets, which no wire value at the clock tree stage removed. The
       count came from the trim's step: a first chain buffer of 0.17 ns
       fits no region that already spans part of the window, so chains fell
       to the leaves. The trim now slows a branch head by one drive size
       first, timed on the extracted wires. Run efw3-3: the trim put in 29
       and took out 69 (run efw3-2: 751 and 107), 1,321 balance buffers in
       all against 2,005, clock network 17.42 mW against 18.48 mW.
     - the trim's counts by pass, the balance total and the clock network
       power in the record of run efw3-3
   * - E3
     - ``efw3`` has no power or cell area goal, so a change that loses what
       E1 and E2 gain would still pass sign-off.
     - medium
     - Goals for power and cell area in ``signoff/efw3.toml`` from the
       released database's figures, with their basis in the plan
       (Budgets).
     - sign-off of run efw3-3 and of release 1.6
   * - E4
     - The derivative catches 26 of 30 mutants, exactly the bar, and an
       equivalence proof that stops unfinished under load would fail it.
     - medium
     - The derivative's release sign-off runs with nothing beside it, and
       mutant 28's proof time is recorded.
     - the ``--release`` run of ``efw3`` in the release 1.6 record
   * - E5
     - The README was 292 lines with a heading twice, not a hand-off page.
     - medium
     - A short README with the block, one picture, one table of targets
       for the five databases and the open items; the detail moved to the
       integration notes and run records.
     - the README at release 1.6
   * - E6
     - Found in the clean run of release 1.6: the trim's step that gives a
       tree buffer its first size back, which runs only from the second
       pass of the route ECO and only on the derivative, stored its arrival
       under the name of the ECO's layout table. Passes 2 and 3 then locked
       no cell for legalization and routed every net again (61,744 and
       61,779 nets).
     - high
     - The step's value has a name of its own, and the ECO stops when the
       layout before it is not a table of cells and nets.
     - the derivative's route ECO in run efw3-3, and the frozen design's and
       the 120 MHz grade's route ECO run again with the fix, in the
       release 1.6 record
   * - E7
     - Found in the clean run of release 1.6: from a byte-equal global
       placement, detailed placement's mirroring step turned 18,446 cells
       of the derivative in the clean run and 18,445 in two runs in the
       working copy, so every later stage differs. The four other
       databases rebuilt byte-equal.
     - medium
     - None in release 1.6. Fixed in release 1.7 (F1): the derivative
       flips its cells in name order with a step of its own, and the other
       four databases keep the installed step.
     - the comparison of the placed databases in the record of run efw3-3
       (Reproducibility), and F1
   * - E8
     - Found while counting E2: the cell census named trim buffers by
       ``clock_trim_<n>`` alone, so those of the route ECO's later passes
       (``clock_trim_p2_<n>``, ``clock_trim_p3_<n>``) counted as logic.
       Every balance total taken from it since the three-pass ECO was low:
       run efw3-2 1,759 for 2,005, the two-level databases 1,201 for 1,603,
       and its clock network power low by their share.
     - medium
     - The census names them, and it stops on any tree or ECO cell that it
       cannot name (seen to stop on run efw3-3 with the trim pattern taken
       out of a copy).
     - the corrected counts of four databases in the record of run efw3-3

Release 1.6
^^^^^^^^^^^

Release 1.6 was read again against its records before the next release.
Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - E7 is a fault of the released derivative. Two builds of ``efw3``
       from one commit with four threads, one in a clean checkout with an
       empty ``HOME`` and build folder and one in the working copy, are
       equal after every command of detailed placement up to
       ``optimize_mirroring`` (instances with place, orientation and
       master, and nets with their pins), which then flips 18,446 cells in
       the first and 18,445 in the second. The installed step takes its
       candidates from a hash table keyed on net addresses and sorts them
       by net length with an unstable sort, so nets of equal length come in
       an order set by the process's memory layout. The same database and
       commands gave 18,446 or 18,445 with only the checkout's folder and
       ``HOME`` changed, and run clean-7 flipped another set of 18,446.
     - high
     - The derivative flips its cells with ``mirror_cells``
       (``flow/mirror_cells.tcl``), which applies the same test (a flip is
       kept unless the half-perimeter length of the cell's nets grows) to
       the same candidates, in net length order with ties by net name. It
       flips the same 18,445 cells as the working copy's run of the
       installed step, in 4.8 s, so it costs no wire length or slack. The
       frozen design and the 120 MHz grade keep the installed step, which
       placed them byte-equal to run clean-7 in three environments.
     - two builds of ``efw3`` compared stage by stage in the record of run
       efw3-4, the clean ``make signoff`` of release 1.7, and the digests
       of F2
   * - F2
     - Nothing caught E7 before a four-hour release run. CI placed the
       frozen design and the 120 MHz grade but did not compare them with
       the released databases, and it did not place the derivative.
     - medium
     - CI places ``efw3`` and compares the synthesized netlists and placed
       databases of ``efw``, ``efw120`` and ``efw3`` with SHA-256 digests of
       the release build (``flow/digests.txt``, written by ``make
       digests``). It fails on the first file that differs and names it.
     - CI's ``digests`` step, and its bad input (a build folder whose
       derivative netlist has one line more); a placement with
       ``tie_share_radius`` at 79 um failed the check on
       ``efw3/flow/3_place.odb``
   * - F3
     - The integration notes opened their open items with "No released
       database is signed off", which release 1.6 made untrue, and the
       README, plan, integration notes and interface specification kept
       figures that later runs or the census correction of E8 had
       overtaken (route-6's 1,026 balance buffers and the bound of 0.155 a
       register taken from it, run efw3-2's 1,759, 2,831 hold buffers, the
       released block as revision 1 alone).
     - medium
     - Each statement corrected, with plan history kept and marked with
       its run and, where E8 changed it, the corrected figure.
     - the documents at release 1.7



Two-megapixel derivative
------------------------

The derivative ``efw2mp`` (revision 4: 1920-pixel lines, frames of up to
1,088 lines, the alignment buffer on two 2048x64 SRAMs, 103 MHz on the kit
update, with an outline of its own) went to one more independent read, with
the requirements, the derivative's plan and locked limits, the released
specification, interface and RTL of the alignment buffer, line buffers and
input stage, the record of run efw3-4 and the SRAM Liberty and LEF files.
These were found sound:

- The nine SRAMs take 2.831 mm2. Each alignment SRAM uses 2,040 of its
  2,048 words (seven ``W0`` lines of 240 words and three ``W1`` lines of
  120 words).
- The alignment schedule keeps every access on an even phase, so each SRAM
  is accessed at most once in two advances, also across aborts.
- ``pos_col`` and the level-0 address are wide enough for 1,920 pixels.
- The latency rule holds, since slots are counted in rows.
- A frame at the minimum blanking takes 2,102,416 clocks (49 frames/s).
- The core and band arithmetic (6.88 mm2, bands of about 398 um, an east
  band of 888 um gross, channels near 390 um), the pin sides, and the
  2048x64's input hold constraints, which equal the 1024x64's.

Its findings, and the three medium findings of the review of release 1.7:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Revision 3's row fields are sized for 1,024 lines. The level-1 slot
       of the alignment buffer drops row bit 9, and the level-2 line buffer
       keeps 8-bit rows. At ``FRAME_LINES`` = 1080, the reset value of
       revision 4, ``W1`` row 512 takes row 510's slot from input row 1,028
       while row 510 is read until row 1,035, ``W2`` row 256 takes row
       255's in row 1,034 while 255 is read until 1,038, and the bottom-edge
       test of output row 1,079 wraps and reads a stale slot. No case
       reaches those rows.
     - serious
     - Every row field is sized for 1,088 lines at its level (11, 10 and 9
       bits), ``FRAME_LINES`` runs from 8 to 1,088, and ``pos_row`` keeps
       11 bits.
     - the stream case, one frame of 1,088 lines, on the RTL and both
       netlists
   * - W2
     - ``efw3``'s stream case (1,024 lines of 1,280 pixels) takes 750 s per
       gate-level run against the sign-off command's limit of 20 minutes,
       and ran out of time under load in run efw3-4. A frame of 1,088 lines
       of 1,920 pixels is 1.59 times as many clocks, about 1,190 s. The
       command's ``patience`` left the bench's time-outs unchanged in run
       mutants-1, and its effect on the gate-level limit was not known.
     - serious
     - Both are measured on the first synthesized netlist. If ``patience``
       lengthens the limit, the derivative's sign-off configuration sets it
       with that reason. If not, the stream case stays a full frame of
       1,088 lines, the gate-level item stays open as a fault of the
       command with the measured times, and the same run repeated from its
       command file without the limit stands in.
     - the trial's ``--only gatesim`` runs on the synthesized netlist, with
       and without ``patience``, and their times
   * - W3
     - The flow has one SRAM clock lead (0.62 ns, window 0.5 to 0.8 ns) and
       one macro name per level, which the clock tree, the clock report,
       the power grid, the timing classes and the gate idle, scan,
       four-state and idle power checks use. At 0.62 ns the 2048x64 reads
       fail. At 1.15 ns the level-1 line buffers' enables (+0.375 ns at
       about 0.69 ns in run efw3-4) drop to about -0.11 ns. With one macro
       name the other macro's Metal4 supply pins get no grid.
     - serious
     - The lead, its window, the macro's LEF, Liberty and GDS, and the
       supply grid are set per SRAM group, each group found by querying its
       macro, with the released values as the default group.
     - the trial's clock report with both groups' leads, the power grid's
       connectivity check, and the SRAM reads and enables by group at the
       clock tree
   * - W4
     - The plan's one-cycle read of the 2048x64 with +0.3 ns left out the
       5% derate on the unshared clock paths. Scaled from release 1.4's
       measured level-0 reads, a read into a capture flop at the pin keeps
       about L - 0.66 ns for a lead L of the SRAM clock ahead of the
       register mean: +0.14 ns at 0.8 ns, +0.49 ns at 1.15 ns.
     - medium
     - The 2048x64 group's lead window is 1.0 to 1.3 ns with a target of
       1.15 ns, both estimates. If the trial's clock tree cannot hold
       +0.3 ns on these reads, their capture moves to the second advance
       with a multicycle of 2 (hold 1) in ``func`` only and a bench
       assertion that no access to the same SRAM falls between an access
       and its capture.
     - the trial's SRAM read class at the clock tree and global route
   * - W5
     - The cases cut frames and inject line errors at beat counts and
       columns chosen for 1,280 pixels. At 1,920 pixels the first output
       leaves at beat 26,896, so the abort and reset cuts at beats 18,200 to
       18,600 fall before any output, and the long-line error at column
       1,279 falls mid-line. Regenerating the vectors keeps those numbers.
     - medium
     - The derivative's cases give their cut points and line errors in rows
       and columns derived from the line width.
     - each regenerated case reaching the outcome that it names (a partial
       weight frame, a long line at column 1,919)
   * - H1
     - Release 1.7's clean run was made at the release commit. A later
       commit moved ``efw3``'s clock tree stage to name-order flips and was
       checked through global route only, so the flow at the head of the
       branch has not been through one clean ``make signoff``.
     - medium
     - None before release 1.8.
     - release 1.8's clean run; open until then
   * - H2
     - ``efw`` and ``efw120`` keep ``optimize_mirroring``, whose ties
       follow object addresses. They have repeated so far, and CI watches
       their placed databases but not the clock tree stage's flips.
     - medium
     - ``mirror_cells`` tried on both levels at both stages. If every placed
       and clock tree database of the released databases stays byte-equal
       to run clean-7's, the two levels switch. If not, the installed step
       stays and the number of cells whose flips differ is given.
       ``efw2mp`` flips in name order at both stages from its first run.
     - see the outcome below the table
   * - H3
     - ``efw3``'s stream case takes 750 s of the sign-off command's
       20-minute limit per gate-level run and ran out of time under load
       (run efw3-4). Release 1.7's clean run needed its sign-off run
       reniced.
     - medium
     - One ``--only gatesim`` run with and without ``patience`` measures
       whether it lengthens the gate-level limit. If it does, the setting
       goes into ``efw3``'s sign-off configuration with that reason.
     - see the outcome below the table

H2 outcome. We built ``efw`` and ``efw120`` through the clock tree stage
with ``mirror_by_name`` set, in a clean clone with an empty ``HOME`` and
build folder (four threads each). Both levels' synthesized netlists, global
placements, placed, scan and clock tree databases are byte-equal to run
clean-7's. ``mirror_cells`` flipped 12,820 and 14,611 cells on ``efw`` at
placement and at the clock tree, and 12,612 and 14,573 on ``efw120``, the
same counts that ``optimize_mirroring`` gave in run clean-7. Both levels
therefore flip in name order from this release on. The stages after the
clock tree were not rebuilt, since they start from an equal database.
