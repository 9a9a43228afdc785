release-1.2: one make signoff from a clean checkout, and the release bars
=========================================================================

Release 1.2 is run route-5's design with the testbench and own checks of run
mutants-2: the stream run's frame has the largest height (1024 lines), and
the idle gate check runs on the RTL and on both netlists. The RTL, the flow
and the sign-off configuration are those of release 1.1.

First attempt (clean-2)
-----------------------

We cloned commit 1889eb2 into an empty folder and ran ``make signoff
SIGNOFF_JOBS=6`` there, with an empty ``HOME``. At that commit the stream
run sent a 1024-line frame after its 960-line frame. The flow repeated
route-5: the final netlist and DEF were identical to route-5's and the SPEF
differed only in its ``*DATE`` line. Sign-off of the frozen database then
failed on one gate-level run::

    FAIL  gatesim      17 of 18 items passed, 2731 s
            fail final/test=stream: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    SIGNOFF FAIL efw-base (not signed off): 27 passed; failed: gatesim; open: mutants

Release 1.1's stream run of the final netlist took 525 s for 960 lines. Two
frames took over 20 minutes, the limit of the check. We stopped the run, and
commit 7f2d171 sends one 1024-line frame instead. The same gate-level build
ran that case in 673 s on a loaded machine, and it passes.

Second attempt (clean-3)
------------------------

We cloned commit 7f2d171 into an empty folder and ran ``make signoff
SIGNOFF_JOBS=6`` there, with an empty ``HOME`` and no ``build`` folder. The
two release runs below shared the machine with it from the start::

    05:48  start, synthesis done within a minute
    06:23  detailed route (7_route.odb)
    06:47  route ECO (7_eco.odb)
    06:51  final database and GDS
    07:29  kit-update ECO and its GDS
    07:31  sign-off of the frozen database ends
    08:08  sign-off of the ECO ends
    08:37  project checks of both end

The flow repeated route-5 exactly: the final and ECO netlists and DEF files
equal those of route-5, the SPEF files differ only in their ``*DATE`` line,
and the rebuilt LEF and Liberty views equal the committed ones. Of
sign-off's 102 figures for the frozen database, three differ from route-5's
release 1.1 run: the bench's longest run (1,332,645 cycles, before
1,250,725, from the 1024-line stream frame), the RTL simulation time, and
the mutant score (83.3%, before 80%). ``--record`` left ``runs/signoff.csv``
unchanged. The ECO's 107 figures differ in the same three.

Its verdicts::

    SIGNOFF OPEN efw-base (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN efw-eco (not signed off): 29 passed; open: mutants; not applicable: lock, levels, faults, record
    PROJECT CHECKS PASS (base)
    MAKE SIGNOFF FAIL (base): signoff-verdict
    PROJECT CHECKS PASS (eco)
    MAKE SIGNOFF FAIL (eco): signoff-verdict

``make signoff`` took 2 hours 49 minutes (release 1.1: 2 hours 21 minutes),
sharing the machine with the release runs. It fails only because the verdicts are OPEN
and not PASS. Every project check passes on both databases, the idle gate
check on both final netlists and on the frozen RTL and synthesized netlist
included::

    PASS gate_idle: GATE_IDLE PASS netlist: every root gate and SRAM clock closed from the sixth quiet edge on and through the idle window

As in clean-1, the lock and record checks have nothing to compare in a
clone outside the project's folder. The gate-level stream runs of the final
netlist passed within the check's limit (gatesim 18 of 18 on both
databases). Mutants stay open at 25 of 30 caught over all modules, 20 of 20
in control logic, with survivors 1, 11, 12, 25 and 30.

Release bars
------------

``signoff run --release`` ran in the working copy at commit 7f2d171, on
route-5's stage-by-stage databases, which both clean builds showed to be
identical to what ``make signoff`` builds:

- ``signoff run signoff/efw.toml --release --out build/signoff/release6-base -j 3``
- ``signoff run signoff/efw.toml -D variant=eco --release --out build/signoff/release6-eco -j 3``

::

    FAIL  mutants      1 of 2 items passed, 4039 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL efw-base (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

    FAIL  mutants      1 of 2 items passed, 4171 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL efw-eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Both fail on mutants alone, and the lock, record (21 figures) and gatesim
(18 of 18) checks pass. The frozen run caught one mutant fewer than every
other run of this RTL. Its equivalence proof of mutant 24 (a reset removed
from ``u_input.clear_seen``), which took 3.6 s in mutants-2 and passed in
the other runs, stopped unfinished with the machine fully loaded::

    No output failed in 7 frames.  Time =     0.02 sec
    Reached limit on the number of timeframes (8).

so 24 stayed a survivor instead of being replaced. The verdict is FAIL
either way. The pending row now notes that the check's score depends on the
load.

Against release 1.1
-------------------

=====================================  ==================  ==================
figure                                 release 1.1         release 1.2
=====================================  ==================  ==================
setup, core (frozen / ECO)             +0.850 / +0.680 ns  same
setup, axil_clk                        +6.034 / +5.887 ns  same
hold                                   +0.026 / +0.030 ns  same
sign-off power                         66.12 / 66.95 mW    same
mutants over all modules               24 of 30            25 of 30
mutants in control logic               20 of 20            20 of 20
survivors                              1 11 12 18 25 30    1 11 12 25 30
bench, longest run                     1,250,725 cycles    1,332,645 cycles
idle gate check                        frozen RTL          RTL, synthesized
                                                           and final netlists
=====================================  ==================  ==================

Release 1.2 is handed off with both databases built, viewed and judged from
one clean ``make signoff``, and signed off by neither. The one open check is
mutants, a 'tool:' row in ``signoff/pending``.

CI (``.ci/run``) on a fresh clone of commit 7f2d171 with an empty ``HOME``
passed 24 of 24 steps in 17 minutes, the idle gate check on the RTL, on the
synthesized netlist and on the bad RTL copy included.
