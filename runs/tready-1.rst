Run tready-1: the interface gate's last-beat term in every database
=====================================================================

The interface gate closed while a frame's last beat was due, so
``s_axis_tready`` stopped toggling during a source pause just before the last
beat and the beat was taken a cycle late. The input stage now keeps the gate
open with a registered copy of ``last_due`` (commit 9576e16). The bench's
``lastbeat`` run holds each frame's last beat back for 40 clocks and checks
that ready alternates. On the RTL before the change it failed::

    fail run/test=lastbeat: BENCH FAIL: 72 errors, first: last beat of frame 0 due:
    s_axis_tready 0 in two cycles in a row with no beat offered, expected it to alternate

With the change the bench passes on revision 1 (14 of 14 runs) and on
revisions 2, 3 and 4 (15 of 15 each). The input stage is shared by every
revision, so all five laid-out databases were built again from synthesis: the
frozen design, its kit-update ECO and metal ECO, ``efw120`` and ``efw3``. The
two-megapixel derivative's sources take the change through ``rtl/``.

The run used the working checkout with an empty build folder on a new machine
(15 cores), from 22:14 to 04:15, with the make targets of each side
(``make gds``, ``make eco``, ``make metal``, ``make efw120``, ``make efw3``),
then the views, which were committed, and then ``make signoff_base``,
``signoff_eco``, ``signoff_metal`` and ``signoff_efw120`` (each ``signoff run
--record`` and the project checks). efw3's last sign-off ran the same two
commands that ``make signoff_efw3`` runs, side by side. It was not one
``make signoff`` from a clean clone.

Faults met on the way
---------------------

**Clock tree, efw3.** The clock tree stage stopped on legalization::

    [INFO DPL-0035]  clock_repeater_1320
    [ERROR DPL-0036] Detailed placement failed.

The repeater lay at (1373.09, 1042.06) um, in the 7.5 um gap between
``u_lb2`` (top edge 1039.54) and ``u_lb0_3`` (bottom edge 1047.06). The
keep-out step pushed it out of one SRAM's 5 um clearance into the other's,
and the nearest free row was beyond the legalizer's reach (100 rows, about
378 um). A point still on a macro after that step now goes to the nearest
keep-out edge on no macro (commit 0c0633e). The clock tree databases of the
frozen design and ``efw120`` rebuilt byte-equal with the change.

**Metal ECO.** On the new kit-update database the new DONE flop's scan
output reached ``u_recombine.fresh``, the scan successor of
``status_sticky[2]``, across the die, and broke the antenna ratio (359
against 200 on Metal2). The stage's antenna step moved the flop toward that
pin, which put its clock leaf over the ratio::

    METAL clock_leaf_320_out is over the antenna ratio and has no spare driver to move

Each new flop now enters the chain ahead of the register that it sits by and
takes over that register's scan input, so every new scan wire stays beside the
register (commit 9cc8f44). The stage then routed with no violation and no
antenna move.

**efw3 setup.** The three route ECO passes ended short of setup on level-2
curve paths in ``u_weight2`` (flow figures, slow corner)::

    TIMING 7_eco1 core_clk setup WNS -0.018 TNS -0.018
    TIMING 7_eco2 core_clk setup WNS -0.106 TNS -0.206
    TIMING 7_eco core_clk setup WNS -0.023 TNS -0.041

Each path ran through ``sg13g2_buf_2`` fanout buffers on long wires (0.387 pF
and 1.233 ns slew at ``fanout3357``), which the passes' repair left alone
while the clock trim moved the launch and capture leaves back and forth. A
fourth pass, tried on a copy, read -0.108 ns. ``flow/route_size.tcl`` (efw3
only, ``ECO_SIZE``) sizes every logic cell on a path under 0.05 ns whose
output slew is over 0.3 ns up one drive, legalizes it with all other cells
locked and routes the changed nets again (commit b27d71c)::

    SIZE 5 drivers sized up on paths under 0.05 ns
    TIMING 7_size core_clk setup WNS 0.027 TNS 0.000

The first sign-off run of that database failed one check alone. The 25
other checks that had finished when it was stopped passed, LVS, DRC, slack
and corners among them::

    FAIL  parasitics   0 of 3 items passed, 782 s
      fail slow_1p08V_125C: 1 of 62089 loaded nets have no or partial parasitics
      (unrouted or open?): spare_g03_low_2

No resistor of the extracted tie net joined the tie's branch to five of its
eight loads, in the flow's own extraction of the third ECO pass as in
sign-off's. Routing the net again gave the same wires and the same open
network. The step now reads the pass's extraction, and the pins of an open
spare tie net that lie apart from the tie move to the group's tie of the same
kind with the fewest loads, at most 8 after the move (commit 65b7e94)::

    SIZE spare_g03_low_2: 5 pins apart from its tie move to spare_g03_low_4
    SIZE 9 nets to route again
    SIZE 0 violations after detailed routing
    TIMING 7_size core_clk setup WNS 0.028 TNS 0.000
    TIMING 7_size core_clk hold WNS 0.044 TNS 0.000

That run was stopped, and the database was built and signed off again.

The step was added after the passes had run. It was run by hand, twice, on this
build's pass-3 database with the build's own inputs, and make's stamp for
the route ECO was written for the new recipe. The three passes themselves
were not run again, so a make from scratch repeats them before the step.

Results
-------

Sign-off figures (``signoff run --record``), slow corner for setup and every
corner and mode for hold, against release 1.7 (run clean-8):

=================  ===============  ===============  ===============  =================  ======================
database           setup, before    setup, now       hold, now        power, now         cell area, now
=================  ===============  ===============  ===============  =================  ======================
frozen             +0.870 ns        +0.309 ns        +0.042 ns        53.12 mW           808,767 um2
kit-update ECO     +0.568 ns        +0.084 ns        +0.045 ns        53.78 mW           808,952 um2
metal ECO          +0.438 ns        +0.084 ns        +0.045 ns        53.79 mW           808,952 um2
``efw120``         +0.096 ns        +0.206 ns        +0.050 ns        62.13 mW           807,762 um2
``efw3``           +0.157 ns        +0.028 ns        +0.044 ns        62.65 mW           1,147,354 um2
=================  ===============  ===============  ===============  =================  ======================

Verdicts:

=================  ================================  ==============
database           verdict                           project checks
=================  ================================  ==============
frozen             SIGNOFF OPEN, 29 passed, mutants  PASS
kit-update ECO     SIGNOFF OPEN, 30 passed, mutants  PASS
metal ECO          SIGNOFF OPEN, 30 passed, mutants  PASS
``efw120``         SIGNOFF OPEN, 29 passed, mutants  PASS
``efw3``           SIGNOFF PASS, 30 passed           FAIL: clock report
=================  ================================  ==============

The two-level databases catch 25 of 30 mutants with the same five survivors
as before, under the pending rows ``efw:mutants`` and ``efw120:mutants``.
The new layouts spend their slack differently: the frozen design's worst path
is 0.56 ns nearer than route-7's, and the kit-update ECO keeps +0.084 ns after
its cell swaps. Every database meets every target of the specification. efw3 catches 26 of
30 mutants and meets its goals (at most 63.0 mW and 1,150,000 um2).

The project's clock report fails on efw3 alone::

    FAIL core_clk mean insertion 2.651 ns at the slow corner, limit 2.600 ns
    FAIL axil_clk mean insertion 2.651 ns at the slow corner, limit 2.600 ns

The trim of the route ECO read the registers at a median of 2.649 ns (efw3-4:
about 2.54 ns), so the rebuilt tree sits about 0.1 ns later throughout. The
plan's mean is the project's own figure, not a target of the specification,
and sign-off's clock and port skew checks pass. It stands in the pending list
as ``efw3_clock_mean``. Its cause in the clock tree stage was not looked
into.

Not run here: ``signoff run --release``, the power figures by corner
(``make power_figures``), the Liberty model check and the cell census by
cause. Those figures in the integration notes are of release 1.7's
databases.
