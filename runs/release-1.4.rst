Release 1.4: spare cells, and revision 2 as a metal-only ECO
============================================================

Release 1.4 is run route-7's design: release 1.3's flow with 39 groups of
spare cells placed in the layout (the plan's Spare cells section) and two
fixes to the route ECO's clock trim (runs/route-7.rst). Its frozen database
and kit-update ECO are rebuilt and judged as before, and a third database,
the metal ECO of run metal-1 (runs/metal-1.rst), makes revision 2 of the
interface (``STATUS.DONE``, ``ID`` 0x45465702) on the kit-update database in
the metal layers alone. The RTL, the testbench and its cases are release
1.3's and locked (``signoff lock``: 0 of 50 locked files missing or
changed). Revision 2's RTL, bench and case changes are patches in ``eco/``,
and make applies them to copies under ``build/metal/src``.

The clean run
-------------

We cloned commit 97990ba into a folder beside the project's and ran ``make
signoff SIGNOFF_JOBS=4`` there with an empty ``HOME`` and no ``build``
folder (run clean-5). That commit held release 1.3's Liberty views, which
sign-off's rebuilt check compares with the views that the run builds. As in
release 1.3, we built the views from the working copy's databases, which
came from the same inputs a few minutes ahead, committed them and moved the
clone's checkout to each commit by a fast-forward pull before the run built
that database's views:

- 18:58, commit 9525f86: the frozen database's Liberty views and the route-7
  record;
- 19:09, commit 80d2e22: the kit-update and metal ECO views and the
  integration notes;
- 19:36, commit 97d968b: ``scripts/idle_power.sh`` and
  ``scripts/project_checks.sh`` run the idle power check on the metal
  database with the revised bench and cases (the locked bench reads
  ``STATUS`` bit 3 as reserved and had failed the workload run on the
  revised netlist in the working copy), and the metal-1 record.

None of these commits changes a file that a flow or ECO stage reads. The
third changes a project check before any project check had run (the first
began at about 20:15). clean-5's final, kit-update and metal netlists, DEF
files and scan chain lists equal the working copy's, and its SPEF files
differ only in the ``*DATE`` line::

    18:45  start, synthesis
    18:49  clock tree (5_cts.odb)
    18:56  global route
    19:11  detailed route
    19:20  route ECO pass 1, 19:25 pass 2, 19:31 pass 3
    19:34  final database and GDS, then its views and sign-off
    19:41  kit-update ECO, then its views and sign-off
    19:49  metal ECO, then its views and sign-off
    20:12  sign-off of the frozen database ends
    20:20  sign-off of the kit-update ECO ends
    20:32  sign-off of the metal ECO ends
    20:57  project checks of all three end (2 hours 12 minutes)

Verdicts::

    SIGNOFF OPEN efw-base (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN efw-eco (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    SIGNOFF OPEN efw-metal (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    PROJECT CHECKS PASS (base)
    MAKE SIGNOFF FAIL (base): signoff-verdict
    PROJECT CHECKS PASS (eco)
    MAKE SIGNOFF FAIL (eco): signoff-verdict
    PROJECT CHECKS PASS (metal)
    MAKE SIGNOFF FAIL (metal): signoff-verdict

``make signoff`` fails on each side only because the verdict is OPEN and not
PASS. The lock passes in this run, since the clone sits beside the project.
Mutants are 25 of 30 on all three (20 of 20 in control logic). On the metal
ECO the frozen check passes 9 of 9 (ports, base layers, pins, pin order,
outline, and TopVia1 to TopMetal2 unchanged) and reads 0 cells added,
removed, resized or moved and 58 nets rerouted. Its equivalence check
proves 6,642 of 6,642 registers' next states equal to the revised RTL's
synthesis, and the revised bench passes its ten runs on the RTL and the
gate-level runs on both netlists.

The goals pass on all three databases::

    goals power_mw 53.652 (at most 60)
    goals cell_area_um2 8.1927e+05 (at most 8.45e+05)
    goals power_mw 54.311 (at most 60)           [ECO]
    goals cell_area_um2 8.1933e+05 (at most 8.45e+05)    [ECO]
    goals power_mw 54.319 (at most 60)           [metal]
    goals cell_area_um2 8.1933e+05 (at most 8.45e+05)    [metal]

Against release 1.3
-------------------

Sign-off's power at the typical corner over the workload, by group, from its
per-instance table (``scripts/clock_census.tcl``, frozen database; the two
rows marked as estimates split switching power by capacitance):

=================================  ===========  ===========
group (mW)                         release 1.3  release 1.4
=================================  ===========  ===========
register clock pins (estimate)     1.093        1.086
clock gates                        0.371        0.368
gate buffers                       0.464        0.448
root buffers                       0.060        0.060
repeaters and nodes                3.810        3.777
leaf buffers                       2.006        2.007
delay buffers                      1.615        1.833
clock wires (estimate)             3.652        3.617
flops                              16.891       16.899
data-path cells                    5.399        5.845
repair buffers                     3.469        3.461
hold buffers                       0.275        0.464
port buffers                       0.054        0.049
spare cells                        n/a          0.000
SRAMs                              13.736       13.736
total (sign-off power_mw)          52.895       53.652
ECO database                       53.545       54.311
metal ECO database                 n/a          54.32 mW
=================================  ===========  ===========

Placed cells by cause (frozen database):

=========================  ================  ================
cause                      release 1.3       release 1.4
=========================  ================  ================
root buffers               4                 4
gate buffers               178 (4,373 um2)   178 (4,373 um2)
nodes                      267 (7,778)       267 (7,778)
repeaters                  126 (5,715)       126 (5,715)
leaf buffers               1,441 (21,069)    1,441 (21,069)
SRAM leaf buffers          9                 9
delay buffers, tree        781 (7,085)       752 (6,822)
delay buffers, trim        245 (2,223)       449 (4,073)
clock gates                178               178
clock tree                 3,229 (54,127)    3,404 (55,715)
repair buffers             4,290 (54,249)    4,286 (54,338)
hold buffers               2,422 (21,972)    2,831 (25,683)
ties                       983               983
diodes                     849 (4,621)       829 (4,512)
port buffers               197               197
logic and flops            31,244 (656,740)  31,478 (658,863)
spare cells                n/a               780 (11,110)
total                      43,214 (800,762)  44,788 (819,272)
ECO database               43,215 (800,807)  44,790 (819,327)
=========================  ================  ================

Release 1.3's hold buffer count left out the 89 ``eco_hold`` cells of its
second and third ECO passes (2,511 in all); release 1.4's 2,831 includes its
298. Where the hold buffers sit and why is in runs/route-7.rst. The spares
cost 11,110 um2 and no measurable power (their inputs are tied and their
clocks off the tree). The rest of the growth, 7,400 um2, is mostly hold
buffers (+3,711 um2 against 1.3's count), trim delay buffers (+1,850 um2) and
logic and flops (+2,123 um2), less 263 um2 of the tree's own delay buffers and
109 um2 of diodes. We did not trace the logic growth further.

Clock figures at the slow corner (project clock report on the final
databases, sign-off for slew and port skew):

================================  ============  ============  ============  ============  ============
figure                            1.3 frozen    1.3 ECO       1.4 frozen    1.4 ECO       1.4 metal
================================  ============  ============  ============  ============  ============
core register mean                2.367 ns      2.409 ns      2.453 ns      2.496 ns      2.496 ns
core register spread              0.191 ns      0.213 ns      0.209 ns      0.228 ns      0.228 ns
axil_clk spread                   0.138 ns      0.149 ns      0.172 ns      0.188 ns      0.188 ns
register clock slew, typical      78.5 ps       82.6 ps       74.7 ps       78.5 ps       81.9 ps
port register skew                0.075 ns      0.086 ns      0.095 ns      0.084 ns      0.084 ns
================================  ============  ============  ============  ============  ============

Sign-off slack in ns by mode and corner:

=====================  ==========  ==========  ==========  ==========  ==========
check                  1.3 frozen  1.3 ECO     1.4 frozen  1.4 ECO     1.4 metal
=====================  ==========  ==========  ==========  ==========  ==========
func setup, slow       +0.498      +0.281      +0.870      +0.568      +0.438
func setup, typical    +2.317      +2.192      +2.499      +2.396      +2.395
func setup, fast       +3.329      +3.256      +3.404      +3.344      +3.344
func hold, slow        +0.148      +0.163      +0.169      +0.180      +0.180
func hold, typical     +0.090      +0.099      +0.086      +0.093      +0.093
func hold, fast        +0.048      +0.051      +0.037      +0.044      +0.044
shift setup, slow      +15.190     +14.973     +15.560     +15.390     +15.390
shift hold, fast       +0.048      +0.051      +0.044      +0.046      +0.044
=====================  ==========  ==========  ==========  ==========  ==========

The frozen database keeps the margin of +0.30 ns. Its worst setup path is
the same as before, ``m_axis_tready`` into the enable of a nested clock
gate. On the metal database the worst core path ends at the DONE flop.

Other figures:

===========================  =================  =================
figure                       release 1.3        release 1.4
===========================  =================  =================
static IR drop, VDD          1.80 mV (0.15%)    2.11 mV (0.18%)
ECO                          1.87 mV (0.16%)    2.20 mV (0.18%)
metal ECO                    n/a                2.20 mV (0.18%)
kit-update ECO change count  1 added, 2 nets    2 added, 4 nets
                             rerouted           rerouted
metal ECO change count       n/a                19 spares in use, 0 cells added; 58 nets rerouted (51 by the stage's own count), +2,951 um of wire
idle share, typical / slow   2.50% / 2.61%      2.91% / 3.00% (all three)
signal wire                  3,037,940 um       3,057,710 um
===========================  =================  =================

The release bars
----------------

After ``make signoff`` ended we committed the figures that its ``--record``
wrote (commit f18b08b), moved the clone to that commit and ran ``signoff run
--release`` on clean-5's metal ECO database with ``-j 8`` and nothing else
running on the machine (20:59 to 21:20)::

    SIGNOFF FAIL efw-metal (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

It fails on mutants alone, at 25 of 30. Lock, rebuilt, record (21 figures),
gatesim (20 of 20) and the goals pass.

What was not run
----------------

- ``signoff run --release`` ran on the metal ECO database only (below). It
  was not run on the frozen and kit-update databases of release 1.4, whose
  release 1.3 runs failed on mutants alone.
- ``make model_check`` (the Liberty models against the flat block) was not
  run on release 1.4's views.
- The long sink stall check ran on the locked RTL only, not on the revised
  one.
