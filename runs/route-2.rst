route-2: the closure run, from the registered register port to the timing ECO
============================================================================

The whole flow from synthesis on the RTL of commit 03f79cd (AXI4-Lite requests
registered at the port), with the placement changes of place-4, the clock tree
of cts-4, the single repaired global route of timing-1 and the timing ECO
stage, ``make gds`` with 4 threads up to global route and 8 in detailed
routing. Sign-off ran three times on the way, each on the database of that
moment: build/signoff/int1 (routed, no ECO), build/signoff/full (first ECO)
and the closing ``make signoff`` on the final database (figures in the
README, ``runs/signoff.csv``).

Flow
----

From build/flow/summary.txt (the flow's SDC; setup at the slow corner, hold
at the fast one; extracted parasitics from the route stage on, read for each
corner as sign-off reads them):

============  ======  =====  =====================  =====================  =================  ========  ===
stage         cells   util.  core_clk WNS / TNS ns  axil_clk WNS / TNS ns  hold core / axil   overflow  DRC
============  ======  =====  =====================  =====================  =================  ========  ===
place         35,231  55.5%  +0.140 / 0             +6.326 / 0             not timed          n/a       n/a
cts           43,752  58.0%  +0.189 / 0             +5.563 / 0             +0.046 / +0.055    n/a       n/a
global route  44,130  58.0%  +0.101 / 0             +5.751 / 0             +0.030 / +0.034    0         n/a
route         44,197  58.1%  +0.415 / 0             +5.802 / 0             -0.080 / +0.018    n/a       0
ECO, final    44,612  58.1%  +0.439 / 0             +5.818 / 0             +0.029 / +0.050    n/a       0
============  ======  =====  =====================  =====================  =================  ========  ===

Registering the AXI4-Lite address and write channels at the port took the
register read decode from -5.035 ns (route-1) to +5.8 ns. The curve lookup of
``u_weight0``, -2.969 ns in route-1, is no longer among the worst paths: with
repair on the routes that detailed routing follows, core_clk ends at +0.4 ns,
and extraction read setup 0.3 ns better than the global route.

Detailed routing took about 20 minutes (route-1: about 35), with 44,197 cells
against 58,418. Cells of the final database, by the names the flow gives them:

=================================  ======
logic and flops (synthesis)        31,348
clock tree (2,917 delay buffers)    5,626
repair buffers (fanout, wire)       4,111
hold buffers (tree stage, ECO)      2,201
tie cells                             980
port buffers                          173
antenna diodes                        173
=================================  ======

Sign-off on the way
-------------------

The routed database without an ECO (build/signoff/int1) passed the checks
that route-1 failed for the grid: no VDD to VSS short in routing or LVS, so
the grid fix of place-4 holds. It missed hold by 0.217 ns at the slow corner
(``scan_in[0]`` into the core reset synchronizer, whose four flops the tree
clocks 0.42 ns after the register mean), had 4 slew and 3 load misses, and
one antenna net (ratio 390.6 at ``pix1_data[1]``).

The first ECO (build/signoff/full) left a hold miss of 6 ps and the same 4
slew misses. Its repair had estimated every net that it touched from
placement, which read the detoured net ``u_recombine.u1_sum[8]`` at 100 fF
where extraction gives 218 fF, and a hold buffer's new wires shorter than
routed. The stage now takes those nets and endpoints from the extracted
timing first: a buffer a quarter of the way from a weak driver, and one hold
buffer for every 60 ps that an endpoint lacks below 0.05 ns.

The next ECO database passed timing and electrical but failed sign-off's
parasitics check: 58 new hold-buffer nets had no wire. They were made before
the router's incremental mode started, so they got no guide, and detailed
routing counts an unrouted net as no violation. The incremental mode now
starts before the first edit, and the stage fails on any signal net without
a wire (seen failing on that database with 58 nets).

Closing sign-off
----------------

``signoff run signoff/efw.toml --record`` at commit 634e93b
(build/signoff/closing), on the final database that the flow of 9ade755
built: SIGNOFF OPEN, 28 checks pass, mutants (24 of 30 over all modules, 20
of 20 in control logic) and rtl (13 registers that read registers tied to
constants) open. Among its figures: setup +0.439 ns and hold +0.029 ns,
IR drop 0.27% (3.29 mV), no DRC marker in the main rules, LVS clean, 65.73
mW on the workload (typical), register clock slew 138 ps at typical.

Worst slack in ns of each clock, mode and corner on that database: the
flow's ``make timing_table`` against the closing run's reports (setup.rpt
and hold.rpt by path group). They differ by at most 1 ps of rounding.

=====  ======  ========  =====  =======  ========
mode   corner  clock     check  flow     sign-off
=====  ======  ========  =====  =======  ========
func   slow    core_clk  setup   +0.439    +0.439
func   slow    core_clk  hold    +0.037    +0.037
func   slow    axil_clk  setup   +5.818    +5.818
func   slow    axil_clk  hold    +0.184    +0.184
func   typ     core_clk  setup   +2.543    +2.543
func   typ     core_clk  hold    +0.041    +0.041
func   typ     axil_clk  setup   +7.287    +7.287
func   typ     axil_clk  hold    +0.097    +0.097
func   fast    core_clk  setup   +3.465    +3.465
func   fast    core_clk  hold    +0.029    +0.029
func   fast    axil_clk  setup   +7.712    +7.712
func   fast    axil_clk  hold    +0.054    +0.054
shift  slow    core_clk  setup  +15.084   +15.084
shift  slow    core_clk  hold    +0.119    +0.119
shift  slow    axil_clk  setup  +17.927   +17.927
shift  slow    axil_clk  hold    +0.184    +0.184
shift  typ     core_clk  setup  +16.876   +16.875
shift  typ     core_clk  hold    +0.073    +0.073
shift  typ     axil_clk  setup  +18.626   +18.626
shift  typ     axil_clk  hold    +0.097    +0.097
shift  fast    core_clk  setup  +17.883   +17.883
shift  fast    core_clk  hold    +0.044    +0.044
shift  fast    axil_clk  setup  +18.996   +18.996
shift  fast    axil_clk  hold    +0.054    +0.054
=====  ======  ========  =====  =======  ========

The project's own checks on the same database, from ``make signoff``:
scan shift, four-state reset, gated flops (6,624 of 6,639), TopMetal2 and
the idle clock-gate check pass, and the idle power share is 2.42% at the
typical corner (``make power_figures``). The clock report fails (see
below), and so does the stricter antenna reading.

Left open
---------

- The clock skew script fails: the core reset synchronizer's four flops sit
  0.42 ns after the register mean (spread 0.513 ns against 0.25) and the
  register mean is 2.85 ns at the slow corner against the 2.6 ns that the
  plan derives. The tree was built and measured with sign-off's Liberty files
  and corner capacitance, which the derivation predates.
- The strict antenna reading flags 7 SRAM inputs (14 gate shapes) over 220,
  worst 234.1, on the database of the first ECO; the diodes that it asks for
  were not placed.
- Mutants and the RTL registers that synthesis ties off stay open, with
  their causes in signoff/pending.
