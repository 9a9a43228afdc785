route-4: the frozen database of release 1.0 and its kit-update ECO
===================================================================

The whole flow from synthesis, ``make gds`` at commit 8f77f13 with 4 threads
up to global route and 8 in detailed routing, then ``make eco`` (kit-update
ECO, 4 threads) and ``make signoff_base`` and ``make signoff_eco`` with
``SIGNOFF_JOBS=6``. Against route-2 the database has four changes:

- RTL: no register holds an address bit that the slot mapping fixes, and the
  coarse sum is a constant with two pyramid levels (commit 1970707), so
  synthesis ties no register to a constant.
- Clock tree: delay chains placed within 150 um of their pin (cts-5), gate
  buffers of ``sg13g2_buf_16`` and repeaters dropped from the latest path
  (cts-6), and balancing to 0.04 ns below the latest register.
- Global route: a diode in line with every SRAM input on logic (route-3,
  702 diodes).
- Timing ECO: nets over the capacitance limit are buffered on the extracted
  parasitics, as nets over the slew limit were.

Flow
----

From build/flow/summary.txt (the flow's SDC, both corners in one session;
setup at the slow corner, hold at the fast one):

============  ======  =====  =====================  =====================  =================  ========  ===
stage         cells   util.  core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold core / axil   overflow  DRC
============  ======  =====  =====================  =====================  =================  ========  ===
place         35,245  55.5%  +0.906 / 0             +6.644 / 0             not timed          n/a       n/a
cts           43,679  58.1%  +0.215 / 0             +6.116 / 0             +0.044 / +0.055    n/a       n/a
global route  44,704  58.2%  +0.069 / 0             +6.058 / 0             +0.030 / +0.052    0         n/a
route         44,727  58.2%  +0.249 / 0             +6.413 / 0             -0.020 / +0.028    n/a       0
ECO, final    44,907  58.2%  +0.235 / 0             +6.399 / 0             +0.035 / +0.049    n/a       0
============  ======  =====  =====================  =====================  =================  ========  ===

The first pass of this run (the timing ECO of 8f77f13's parent) left
``col0_valid`` driving 333.8 fF against 300 at the slow corner, which
sign-off's electrical check failed. The ECO had buffered only nets over the
slew limit. With capacitance violators taken as well it placed 6 buffers and
164 hold buffers, and sign-off's electrical check passed. Detailed routing
left no antenna net after its first repair round (route-2 left one).

Cells of the final database, by the names the flow gives them:

=================================  ======
logic and flops (synthesis)        31,180
clock tree (2,983 delay buffers)    5,736
repair buffers (fanout, wire)       4,273
hold buffers (global route, ECO)    1,772
tie cells                             983
antenna diodes (702 at SRAMs)         774
port buffers (24 on scan ports)       197
=================================  ======

Clock tree
----------

The clock report (scripts/clock_skew.tcl, slow corner) on the tree database
and on the final database with its extracted parasitics:

=====================  ===========================  ===========================
figure                 cts stage (placement RC)     final database (SPEF)
=====================  ===========================  ===========================
core_clk min / mean    2.497 / 2.564 / 2.710        2.037 / 2.405 / 2.637
/ max
core_clk spread        0.213                        0.600
axil_clk min / mean    2.500 / 2.563 / 2.661        2.403 / 2.522 / 2.621
/ max
axil_clk spread        0.161                        0.218
=====================  ===========================  ===========================

The tree meets the plan's targets as built, and the check passes on the tree
database. After routing, the 46 pixel input registers ``u_input.port_data``
at the west edge arrive 0.4 ns before the rest (2.04 to 2.16 ns against a
mean of 2.41 ns), while most registers sit between 2.2 and 2.6 ns. Their
branch was balanced on placement estimates, and its routed wire is faster
than estimated. Sign-off reads the same spread (clock skew 0.603 ns) and
passes its own clock checks: port register skew 0.379 ns against 0.5 ns,
register clock slew 140.6 ps against 150 ps at the typical corner. The
project's clock report judges the final database and fails on that spread,
and on three SRAM clock pins that lead the core mean by more than the
planned 0.5 to 0.8 ns (``u_lb0_0`` 1.034 ns, ``u_lb0_2`` 0.942 ns, ``u_lb1_0``
0.836 ns; the lead grows because the register mean fell by 0.16 ns after
extraction while the SRAM branches changed less). Sign-off's setup and hold
pass with those leads. Balancing the tree again on the routed parasitics
would be the fix, and was not done.

Sign-off of the frozen database
-------------------------------

``make signoff_base`` at commit b581a01 (build/signoff/base, ``--record``)::

    SIGNOFF OPEN efw-base (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

===========================  ==================================================
figure                       frozen database
===========================  ==================================================
setup, slow, func            +0.266 ns (``m_axis_tready`` to a clock gate)
hold, fast, func             +0.035 ns
electrical                   no miss; worst slew 2.491 of 2.507 ns, load
                             281.3 of 300 fF
register clock slew, typ     140.6 ps (at most 150)
port register skew, slow     0.379 ns (at most 0.5)
IR drop                      0.21% (2.47 mV, VDD)
power, typical, workload     65.86 mW (clock network 25.9 mW)
DRC, LVS, routing, antenna   pass (main, back-end and well rules)
rtl                          7 of 7 items (before: 13 registers unmatched)
mutants                      24 of 30 (open), 20 of 20 in control logic
===========================  ==================================================

The project's own checks on the frozen database (``scripts/project_checks.sh``
from ``make signoff_base``): scan shift (12 chains), four-state reset, gated
flops (6,622 of 6,637), TopMetal2, idle power share (2.55%), the idle
clock-gate check and the stricter antenna reading (2 gates at 201.3, none
over 220; route-2: 14 over 220) pass. The clock report fails, as above.

The kit-update ECO
------------------

``make eco`` on the frozen database, 4 threads, about 12 minutes. The kit
update banned ``sg13g2_buf_1``, ``sg13g2_inv_1`` and the three
``sg13g2_dlygate4sd*_1`` cells, none of which the frozen netlist holds, and
raised Metal2 to Metal5 capacitance by 8% (865 rows, rules check passes).
Under the raised capacitance the frozen database read 4 electrical misses in
the ECO's own session, and the stage fixed them::

    ECO u_linebuf0.request_row\[0\]$_DFF_P_ sized from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    ECO 1 buffers along nets whose driver has no stronger drive
    ECO u_linebuf0.capture_col\[0\]$_DFF_P_ clocked through eco_clock_1
    ECO u_weight0.row\[8\]$_DFF_P_ clocked through eco_clock_2
    ECO CHANGES cells added 5 removed 0 resized 2 moved 1 (banned swaps 0), nets routed again 18

The stage needed several tries to get there, on route-3's and route-4's
databases. A buffer inserted after ``remove_fillers`` stopped the session
with SIGFPE in the detailed placer's ``legalCellPos``, so fillers are now
deleted in the database. A sized cell then stopped repair_design with
EST-0104 (inconsistent parasitics state), whether swapped in the database or
through the timer, with estimates from global routes or from placement, and
with the global-route estimates read again. It passed once repair estimates
from placement, as the flow's timing ECO does, and the estimates and
extracted parasitics are read again after the swaps. The first
complete ECO left one register clock pin at 151.6 ps against 150 ps at the
typical corner (sign-off clocks check), a lone register on a 484 um repeater
stub, which the clock step now buffers halfway.

The first ECO sign-off then read the raised rules as given at every corner,
553.7 pF of wire at both the slow and the fast corner, against 574.8 pF at
the frozen run's slow corner. The kit update now writes slow and fast copies
scaled by sign-off's 1.12 and 0.88 (620.2 and 487.3 pF), and the run was
repeated. ``signoff run signoff/efw.toml -D variant=eco --record`` at
1e61909::

    SIGNOFF OPEN efw-eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

===========================  ==========================  ==========================
figure                       frozen                      ECO
===========================  ==========================  ==========================
setup core_clk, slow         +0.266 ns                   +0.733 ns
setup axil_clk, slow         +6.399 ns                   +6.291 ns
hold, fast                   +0.035 ns                   +0.038 ns
worst register clock slew    140.6 ps                    91.7 ps
port register skew, slow     0.379 ns                    0.387 ns
IR drop                      2.47 mV                     2.57 mV
power, typical, workload     65.86 mW                    66.70 mW
frozen check                 n/a                         ports, logic, pins, pin
                                                         order, outline unchanged;
                                                         5 added, 2 resized,
                                                         1 moved, 17 nets rerouted
===========================  ==========================  ==========================

The worst core path of the frozen run (``m_axis_tready`` into a clock gate)
gains under the raised capacitance, since the clock reaches the gate later,
so the ECO's worst core slack is higher. The project's own checks on the ECO
database pass but for the clock report (routed spread 0.611 ns, the same
three SRAM leads): scan shift, four-state reset, gated flops, TopMetal2,
stricter antenna reading (2 gates at 201.3), idle power share 2.54%.
