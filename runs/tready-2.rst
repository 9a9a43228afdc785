Run tready-2: efw3's register mean, and every database measured again
======================================================================

Run tready-1's efw3 database missed the plan's register mean insertion in the
project's clock report::

    FAIL core_clk mean insertion 2.651 ns at the slow corner, limit 2.600 ns
    FAIL axil_clk mean insertion 2.651 ns at the slow corner, limit 2.600 ns

The run built every database again on a new machine (15 cores) in the
working checkout with an empty build folder: the frozen design, the
kit-update ECO and the metal ECO with ``make gds reports check_floorplan``,
``make eco`` and ``make metal metal_synth``, and ``efw120`` with
``make efw120``, all at commit 4d555fd. Their synthesized netlists and
placed databases match ``flow/digests.txt``, and their rebuilt LEF and
Liberty views equal the committed ones. Each then ran ``make signoff_*``
(``signoff run --record`` and the project checks) with ``SIGNOFF_JOBS=3``,
all four side by side and beside the efw3 flow, at a load of 18 to 24 on
15 cores. The figures of the integration notes come from these runs, from
``make power_figures``, ``make model_check`` and ``scripts/clock_census.tcl``
on the same databases.

=================  ==============================================================
database           sign-off in this run
=================  ==============================================================
frozen             SIGNOFF OPEN, 29 passed, mutants 24 of 30 (tready-1: 25);
                   setup +0.309 ns, hold +0.042 ns, 53.12 mW, drop 0.18%
kit-update ECO     stopped by the kernel's out-of-memory killer after its power
                   check (7.7 GB); started again, with routing, DRC, LVS and
                   drop (0.19%) passing before the session ended; project
                   checks pass
metal ECO          SIGNOFF FAIL, 29 passed: gate-level stream test with no
                   verdict after 20 minutes; mutants 24 of 30; drop 0.19%
``efw120``         SIGNOFF FAIL, 28 passed: gate-level stream test with no
                   verdict after 20 minutes; mutants 24 of 30; drop 0.19%
=================  ==============================================================

The kernel log::

    Out of memory: Killed process 23022 (python3) total-vm:12276280kB, anon-rss:7702628kB

The gate-level stream case takes about 750 s on an idle machine, and the
mutants proofs run under a fixed CPU limit, so both fall short under this
load. The register clock report passes on all four (frozen mean 2.345 ns,
ECO and metal ECO 2.385 ns, ``efw120`` 2.321 ns).

Cause
-----

The clock tree stage balances every register to 0.04 ns under the latest
one, so the latest path sets the mean. The rebuild's clock tree log::

    CTS 1 of 2 repeaters beside their driver dropped from late paths, latest register 2.812 to 2.718 ns
    CTS balance round 1: 741 delay buffers towards 2.678 ns
    CTS core_clk registers  7699  mean 2.586  min 2.521  max 2.730 ns
    CTS axil_clk registers  1198  mean 2.584  min 2.523  max 2.670 ns

The plan derived its mean from a latest register at 2.633 ns. The latest
register was ``col1_pixels[96]`` under ``u_gate_coarse`` in band B's west
end. Its path crosses the die from the root through six ``sg13g2_buf_16``
stages (1.65 ns at the region root), and then takes 1.07 ns through a
nested gate, its ``sg13g2_buf_8``, two ``sg13g2_buf_8`` nodes and a
``sg13g2_buf_4`` leaf::

    CTS   col1_pixels\[96\]$_DFF_P_   sg13g2_sdfrbpq_1   555.8   502.7  2.718 ns
    CTS   clock_leaf_1782             sg13g2_buf_4       554.9   536.8  2.529 ns
    CTS   clock_node_1813             sg13g2_buf_8       580.3   510.3  2.379 ns
    CTS   clock_node_1812             sg13g2_buf_8       576.0   551.9  2.207 ns
    CTS   clock_gate_1778             sg13g2_buf_8       774.7   653.9  1.975 ns
    CTS   _169469_                    sg13g2_slgcp_1     781.0   653.9  1.799 ns
    CTS   clock_node_221              sg13g2_buf_16      685.9   570.8  1.653 ns

The repeater that the keep-out change of commit 0c0633e moves is not on
this path. The input stage's new flop changed synthesis and so the
placement, and the plateau of late registers moved with it.

Fix
---

A new step of the clock tree stage tries each ``sg13g2_buf_2``, ``_4`` and
``_8`` of the tree on the path to the latest register one drive up, and
keeps the stronger cell where the latest arrival falls by at least 5 ps
(``cts_faster_rounds``, 60 tries for efw3 and none for the other levels).
With 500 um regions it kept none of four tries, because many registers
under the same nested gate arrive within 5 ps of each other. With 400 um
regions it kept 6 of 18 (commit b85bdea). Both settings are read by the
clock tree stage alone, so the placed database is unchanged.

=================================  ===============  ===============
clock tree stage, efw3             500 um regions   400 um regions,
                                                    stronger buffers
=================================  ===============  ===============
latest register before balancing   2.718 ns         2.646 ns
balance target                     2.678 ns         2.606 ns
balance buffers                    1,318            1,457
core_clk mean, min, max            2.586, 2.521,    2.514, 2.449,
                                   2.730 ns         2.672 ns
axil_clk mean                      2.584 ns         2.504 ns
SRAM leads                         0.625 to         0.644 to
                                   0.770 ns         0.769 ns
flow setup / hold, slow            +0.128 / +0.044  +0.077 / +0.044
=================================  ===============  ===============

The clock tree stage with 400 um regions was first run as a trial on the
placed database in a folder of its own, with the flow files of commit
b85bdea apart from two comments. Its database was taken into a build where
make had run synthesis to scan again with the new settings (the scan
database came out byte-equal to the one the trial read), and ``make efw3``
ran the later stages from global routing on.

After routing, the first route ECO pass read the registers on the first
extraction::

    TRIM registers 2.331 to 2.672 ns, median 2.477, first window 2.397 to 2.557 ns

where the trim of run tready-1 had read a median of 2.649 ns. Global routing
read -0.196 ns of setup and the routed database -0.311 ns before the first
pass (flow figures, slow corner).

The project's clock report (``scripts/clock_skew.tcl``) was run by hand on
the first pass's database and its extraction (``7_eco1.odb``,
``7_eco1.spef``), an intermediate database, not the final one::

    slow   core_clk     2.417    2.521    2.615    0.199      7699     0.145
    slow   axil_clk     2.442    2.531    2.626    0.184      1198     0.151
    CLOCK SKEW PASS

The second pass read the registers at 2.417 to 2.626 ns with a median of
2.520 ns, as the report does, and ended at +0.006 ns of setup and +0.040 ns
of hold (flow, slow and fast). The same report on its database and
extraction (``7_eco2.odb``, ``7_eco2.spef``)::

    slow   core_clk     2.446    2.531    2.626    0.180      7699     0.146
    slow   axil_clk     2.454    2.535    2.635    0.181      1198     0.151
    CLOCK SKEW PASS

Not finished here
-----------------

The three route ECO passes run about 35 minutes each beside four sign-off
runs, and the session ended before the efw3 database of the new tree reached
its final stage. The clock report on the final database, its views, sign-off
and project checks were not run, so the pending row ``efw3_clock_mean`` stays, and the committed
``views/efw3/`` and the README's efw3 column are of run tready-1's database.

