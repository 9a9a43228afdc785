route-5: clock wire from routed nets, and a clock trim after routing
======================================================================

Route-4's tree met the plan as built (spread 0.213 ns at the slow corner) and
missed it after routing (0.600 ns), with the west pixel input registers
0.38 ns early and three SRAM clock pins leading by up to 1.03 ns. This run
finds the cause, corrects the flow's clock wire, and adds a trim of the tree
on the extracted parasitics to the route ECO. The whole flow was rebuilt from
the floorplan (``make gds`` at commit 6807cb3, 4 threads up to global route
and 8 in detailed routing), the route ECO was run again three times as it was
corrected, and the last database (commit afe38c6) went through
``make signoff``.

Cause
-----

The register arrivals of route-4's routed database were read three ways at
the slow corner: with its SPEF, with global-route estimates and with
placement estimates. Against the SPEF, both estimates had the same error
(standard deviation 0.084 ns over the core registers, worst -0.39 ns), and
the worst registers sat at the end of long repeater hops::

    clock_repeater_462 -> clock_repeater_463   1,116 um   wire 101.6 fF (SPEF)  181.0 fF (placement)
    clock_repeater_219 -> clock_repeater_220   1,035 um   wire 160.4 fF (SPEF)  167.8 fF (placement)

Over the 416 two-pin clock nets longer than 300 um, the SPEF gives 0.73 to
0.75 ohm per um of half-perimeter, the resistance of Metal4 and Metal5, where
the router puts long nets. The flow's clock wire was 2.49 ohm per um, an
average over all clock nets, which the vias of the 3,132 two-pin clock nets under 50 um set
(8.5 ohm per um of half-perimeter). Resistance hardly moves a short net's
delay, but on a hop of 1 mm it added about 0.14 ns, so the tree builder
compensated the far branches with too little delay, and they came out early.

With 0.75 ohm and 0.17 fF per um on the same database, the placement
estimate's error fell to 0.040 ns (worst -0.18 ns, the same west group); its
mean insertion then read 2.459 ns against the SPEF's 2.451 ns. A residual of
0.1 to 0.18 ns on some branches stays, more than the spread limit leaves, so
the route ECO now trims the tree on the extracted parasitics (see the plan,
"Clock trim after routing").

Trial of the trim on route-4's database
---------------------------------------

The route ECO with the trim was run on route-4's routed database (old tree,
old wire value). The first version judged every change at fixed delays and
left the changed nets with no wire parasitics at all: reading a SPEF drops
every estimate, so a net left out of it was timed as pin load only. Its
result was a spread of 0.391 ns, with a branch 0.19 ns later than the trim
believed. The changed nets are now estimated one at a time after the SPEF is
read, removals count at the delay that each buffer measures, and the chains
are placed in up to three rounds:

================================  ===========  ===========
figure, slow corner               before       after trim
================================  ===========  ===========
core_clk min / mean / max         2.037 /      2.421 /
                                  2.405 /      2.505 /
                                  2.637        2.625
core_clk spread                   0.600        0.204
axil_clk spread                   0.218        0.171
SRAM leads                        0.612 to     0.497 to
                                  1.034        0.660
core setup, flow, slow            +0.249       +0.437
================================  ===========  ===========

One SRAM lead fell 3 ps under its window, so an SRAM pin now counts as a
register 0.66 ns later (the middle of its window) in place of the tree's
0.62 ns.

The rebuild
-----------

From build/flow/summary.txt (the flow's SDC, setup at the slow corner, hold
at the fast one):

============  ======  =====  =====================  =====================  =================  ========  ===
stage         cells   util.  core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold core / axil   overflow  DRC
============  ======  =====  =====================  =====================  =================  ========  ===
cts           43,085  58.0%  +0.108 / 0             +5.670 / 0             +0.046 / +0.049    n/a       n/a
global route  44,160  58.1%  +0.237 / 0             +5.894 / 0             +0.030 / +0.042    0         n/a
route         44,191  58.1%  +0.825 / 0             +6.150 / 0             -0.030 / +0.036    n/a       0
ECO, final    45,180  58.3%  +0.807 / 0             +6.034 / 0             +0.026 / +0.033    n/a       0
============  ======  =====  =====================  =====================  =================  ========  ===

Up to scan the database is route-4's. The tree builder, with the measured
wire, placed 2,706 delay buffers (route-4: 2,983) and gave a mean of
2.333 ns, a spread of 0.194 ns and SRAM leads of 0.627 to 0.771 ns. After
routing the registers spread from 2.127 to 2.487 ns (0.360 ns), against
route-4's 0.600 ns. The trim's log::

    TRIM 1 register clock pins over 0.160 ns: 0 drivers sized up, 1 buffers halfway
    TRIM registers 2.127 to 2.487 ns, median 2.319, first window 2.239 to 2.399 ns
    TRIM 85 delay buffers removed, registers 2.127 to 2.495 ns, second window 2.325 to 2.495 ns
    TRIM round 1: 532 delay buffers added, registers 2.253 to 2.495 ns, wires of changed nets estimated
    TRIM round 2: 200 delay buffers added, registers 2.280 to 2.495 ns, wires of changed nets estimated
    TRIM round 3: 47 delay buffers added, registers 2.293 to 2.495 ns, wires of changed nets estimated

The route ECO ran four times on this route.

- First pass (commit 6807cb3, trim only). The clock report passed (core
  spread 0.209 ns, ``axil_clk`` 0.194 ns, SRAM leads 0.625 to 0.695 ns), but
  one register clock pin read 168 ps at the typical corner against
  sign-off's 150 ps, the lone register ``u_linebuf0.capture_col[0]`` 450 um
  south of its repeater, and the flop of ``m_axis_tdata[8]`` drove 310 fF
  against 300 fF after the ECO's reroute (263 fF of wire before it).
- Second pass. A buffer halfway to each slow register clock pin before the
  trim, and a second round of electrical buffers on a new extraction. The
  halfway point lay on an SRAM, so the buffer was legalized 206 um south,
  beside the register, which then arrived at 2.667 ns, 0.22 ns later than
  the trim had timed it (core spread 0.365 ns). The database was also
  written after that extraction, which drops the wires' patches (sign-off:
  "no wire has a patch: extract_parasitics drops them") and leaves wires
  that the router misreads: the kit-update ECO found 629 such nets on it, and
  its detailed routing stood at 459,458 violations after two passes. Neither
  was signed off.
- Third pass (commit b9e044b). The slow register pin moves to a nearby leaf
  buffer of the same clock gates (``clock_leaf_301``), nets within 5% of a
  slew or capacitance limit get the ECO's buffer in its one round (16
  buffers), and the database is written before extraction. The kit-update
  ECO's router then met 42 violations on its first pass and none after four.
  Sign-off of this database failed two checks: one antenna net
  (``u_recombine.u1_sum[6]``, ratio 216.86 against 200), left by the ECO's
  single round of antenna repair after 9 nets and 17 diodes, and the
  committed Liberty models, which were copied in only after sign-off had
  compared them. Every other check passed, mutants aside.
- Fourth pass (commit afe38c6). The antenna check runs again after each
  repair round. The views of both databases are built and committed before
  ``make signoff`` compares them.

================================  ============  ============  ==============
figure, slow corner, final SPEF   first pass    second pass   third, fourth
================================  ============  ============  ==============
core_clk min / mean / max         2.301 /       2.302 /       2.301 /
                                  2.391 /       2.391 /       2.391 /
                                  2.510         2.667         2.510
core_clk spread                   0.209         0.365         0.209
axil_clk spread                   0.194         0.197         0.194
axil_clk mean on the core mean    +0.008        +0.014        +0.008
SRAM leads                        0.625 to      0.625 to      0.625 to
                                  0.695         0.696         0.696
worst register clock slew, typ    0.168         0.096         0.096
core setup, flow                  +0.876        +0.800        +0.848, +0.807
hold, flow, fast                  +0.026        +0.025        +0.026
================================  ============  ============  ==============

The fourth pass's antenna loop found 9 nets after detailed routing, one
after the first repair round and none after the second.

Cells of the final database, by the names the flow gives them, with the
repair buffers as the rest:

=================================  ======
logic and flops (synthesis)        31,180
clock tree (3,400 delay buffers,    6,155
779 of them from the trim)
repair buffers (fanout, wire,       4,275
16 from the ECO)
hold buffers (global route, ECO)    1,584
tie cells                             983
antenna diodes (702 at SRAMs)         806
port buffers (24 on scan ports)       197
=================================  ======

Sign-off
--------

``make signoff SIGNOFF_JOBS=6`` at commit afe38c6, after ``make gds``,
``make eco`` and ``make views`` of both databases, whose LEF and Liberty were
then committed (build/signoff/base and build/signoff/eco, ``--record``)::

    SIGNOFF OPEN efw-base (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN efw-eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

===========================  ==================  ==================  ==================
figure                       route-4 frozen      route-5 frozen      route-5 ECO
===========================  ==================  ==================  ==================
setup core_clk, slow         +0.266 ns           +0.850 ns           +0.680 ns
setup axil_clk, slow         +6.399 ns           +6.034 ns           +5.887 ns
hold, fast                   +0.035 ns           +0.026 ns           +0.030 ns
register clock slew, typ     140.6 ps            96.1 ps             103.2 ps
port register skew, slow     0.379 ns            0.091 ns            0.089 ns
IR drop, VDD                 2.47 mV             2.86 mV             2.98 mV
power, typical, workload     65.86 mW            66.12 mW            66.95 mW
placed cells                 44,907              45,180              45,188
mutants                      24 of 30            24 of 30            24 of 30
===========================  ==================  ==================  ==================

The kit-update ECO added two repair buffers and six antenna diodes (sign-off's
frozen check: 2 cells added, none removed, resized or moved, 7 nets routed
again, with ports, logic, pins, pin order and outline unchanged). The third
pass's sign-off, on the same route, had read the same timing within 0.05 ns
and failed only its antenna net and the stale Liberty models.

The project's own checks (``scripts/project_checks.sh`` from
``make signoff``) pass on both databases: clock report (frozen core spread
0.209 ns, ECO 0.213 ns), scan shift of the 12 chains, four-state reset,
gated flops, TopMetal2, the stricter antenna reading (no marker; route-4 left
2 gates at 201.3), idle power share and, on the frozen RTL, the idle
clock-gate check. ``make signoff`` ends in ``MAKE SIGNOFF FAIL`` on both
sides only because the verdict is OPEN rather than PASS. ``make model_check``
passes on both sets of views (worst difference 1.7 ps against 50 ps).
``signoff run --release`` was not run on this route.

Flow against sign-off
---------------------

``make timing_table`` ran after the sign-off on the same frozen database and
SPEF, one OpenROAD session for each mode and corner with 2 threads. Sign-off
reports one worst slack for each mode and corner, which is compared with the
lower of the flow's two clocks. Slacks are in ns. The flow prints three
decimals, and that rounding is the whole difference (at most 0.5 ps, against
2% of the core period, 194 ps).

======  ======  =======  ==========  ==========  ==========  ==========
mode    check   corner   flow        flow        sign-off    difference
                         core_clk    axil_clk
======  ======  =======  ==========  ==========  ==========  ==========
func    setup   slow     +0.850      +6.034      +0.850      -0.5 ps
func    setup   typ      +2.497      +7.429      +2.497      +0.1 ps
func    setup   fast     +3.419      +7.798      +3.419      -0.1 ps
func    hold    slow     +0.094      +0.139      +0.094      -0.4 ps
func    hold    typ      +0.056      +0.077      +0.056      +0.3 ps
func    hold    fast     +0.026      +0.041      +0.026      +0.4 ps
shift   setup   slow     +15.542     +18.175     +15.542     0.0 ps
shift   setup   typ      +17.113     +18.766     +17.113     0.0 ps
shift   setup   fast     +17.991     +19.082     +17.991     0.0 ps
shift   hold    slow     +0.203      +0.139      +0.139      -0.2 ps
shift   hold    typ      +0.102      +0.077      +0.077      +0.5 ps
shift   hold    fast     +0.040      +0.041      +0.040      +0.2 ps
======  ======  =======  ==========  ==========  ==========  ==========
