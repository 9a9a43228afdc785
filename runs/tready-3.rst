Run tready-3: efw3's database of the 400 um tree, finished and measured
=======================================================================

Run tready-2 left efw3's build of the 400 um clock tree after its third
route ECO pass, with the sizing step cut off in detailed routing. This run
finished that build, measured it with sign-off, the project checks, the
power figures, the model check and the cell census, and built efw3 once
more from synthesis with ``make efw3`` at commit 6ab00ba to see that make
repeats it. It also ran the project checks of the frozen database, the
metal ECO and ``efw120`` again on run tready-2's databases, since their
first runs had stopped. The machine has 15 cores.

Finishing the build
-------------------

The build of run tready-2 was made in a second working copy whose flow
files differ from commit 6ab00ba in two comments (``flow/cts.tcl`` and
``flow/settings.tcl``). Its third ECO pass had written ``7_eco.odb`` at
+0.081 ns setup and +0.048 ns hold (flow, slow and fast). The sizing step
(``flow/route_size.tcl``) was run on it by hand with the environment that
``make efw3`` gives, and ``make efw3`` then ran the final stage, GDS, the
reports, the floorplan check and the banned-cell check::

    SIZE 0 drivers sized up on paths under 0.05 ns
    SIZE spare_g03_low_2: 5 pins apart from its tie move to spare_g03_low_4
    SIZE 0 violations after detailed routing
    TIMING 8 core_clk setup WNS 0.081 TNS 0.000
    TIMING 8 core_clk hold WNS 0.048 TNS 0.000
    FLOORPLAN CHECK PASS
    BANNED PASS: none of 62874 instances in build/efw3/final/efw.v is one of the 5 banned cells

The project's clock report on the final database and its extraction::

    slow   core_clk     2.464    2.538    2.639    0.175      7699     0.146
    slow   axil_clk     2.466    2.551    2.631    0.164      1198     0.151
    CLOCK SKEW PASS

with SRAM leads of 0.623 to 0.710 ns and SRAM clock slews of 0.043 to
0.051 ns at the slow corner. The pending row ``efw3_clock_mean`` is removed.

=============================  =====================  =====================
efw3 final database            run tready-1           this run
=============================  =====================  =====================
clock regions                  500 um                 400 um, stronger
                                                      buffers on the latest
                                                      path
latest register, tree stage    2.718 ns               2.646 ns
register mean, slow            2.651 / 2.651 ns       2.538 / 2.551 ns
(``core_clk`` / ``axil_clk``)
project clock report           FAIL                   PASS
setup / hold (sign-off)        +0.028 / +0.044 ns     +0.081 / +0.048 ns
power (sign-off)               62.65 mW               62.92 mW
placed cell area               1,147,354 um2          1,146,000 um2
placed cells                   63,100                 62,864
static drop, worse rail        0.15%                  0.15% (1.79 mV)
mutants caught                 26 of 30               25 of 30
=============================  =====================  =====================

The cell census by cause on the final database, with sign-off's power by
instance: 1,418 balance buffers (1,355 from the clock tree stage, 63 from
the trim), 1,787 hold buffers (1,333 and 454), and a clock network of
18.08 mW out of 62.92 mW.

Sign-off
--------

The first sign-off run (``signoff run signoff/efw3.toml --record -j 4``) ran
beside the rebuild's detailed routing and route ECO and two runs of the
project checks, at a load of 11 to 15 on 15 cores. Every check passed but
the mutants::

    FAIL  mutants      1 of 2 items passed, 5148 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 28 (all): ../wt3build/efw3/src/rtl/efw_input.sv:263: u_input.clear_seen is never reset
    SIGNOFF FAIL efw3 (not signed off): 29 passed; failed: mutants

The proof that replaces a mutant which changes no output left an empty log
for mutant 28 under its 20 s CPU limit, so 28 stayed a survivor. In run
tready-1 efw3 caught 26 of 30. This
is the fault of the command that the ``efw:mutants`` row describes, a fixed
CPU limit that ``patience`` does not lengthen, and it is listed for efw3 in
the new ``tool:`` row ``efw3:mutants``. The other four survivors (2, 13, 21
and 29) are of the kinds that the ``efw2mp:mutants`` row argues for.

A second sign-off run, with the row in place, started when the rebuild was
in its route ECO passes and reached the mutants when the machine was nearly
idle (load under 5). It gave the same figures and the same survivors, and
the proof for mutant 28 again left an empty log::

    OPEN  mutants      1 of 2 items passed, 4460 s
    SIGNOFF OPEN efw3 (not signed off): 29 passed; open: mutants

So load does not explain it, and why run tready-1 caught 26 was not found.

The project checks on the final database pass: clock report, scan shift
through 12 chains, four-state reset, gated flops (8,882 of 8,897, 99.8%),
banned cells, TopMetal2, the stricter antenna reading, the idle power share
(2.24% at the typical corner), and the idle gate check on the RTL, the
synthesized and the final netlist, and the long sink stalls.

``make power_figures VARIANT=efw3`` gives 57.218 mW of standard cells at
full load and 1.282 mW idle at the typical corner (2.24%), 47.813 and
1.127 mW at the slow corner (2.36%). ``make model_check VARIANT=efw3``
passes at every corner, with a worst difference of 1.5 ps between model and
flat block.

Rebuild by make
---------------

``make efw3`` at commit 6ab00ba, in the main checkout with a build folder
of its own, ran every stage from synthesis in about 3.5 hours beside the
other runs. Its clock tree, global route, detailed route and route ECO
databases, and its final database, DEF, GDS and netlist, are byte-equal to
those of the finished build (``cmp``), and its SPEF differs only in the
``*DATE`` line. ``make views VARIANT=efw3`` on it writes LEF and Liberty
views equal to the committed ones, so the sign-off above holds for make's
database.

Two-level project checks
------------------------

The project checks of run tready-2 had stopped partway on the frozen
database, the metal ECO and ``efw120``. Run again on the same databases:

==============  ======================================================
database        project checks
==============  ======================================================
frozen          PASS, idle gate check on the RTL and both netlists, long
                sink stalls (longest 699 cycles, 1,012 stalls over the
                8-beat FIFO)
metal ECO       PASS, idle gate check on the revised RTL and both netlists
``efw120``      PASS, idle gate check on the grade's RTL and both
                netlists, long sink stalls as for the frozen database
==============  ======================================================

The kit-update ECO's second sign-off run of run tready-2 had finished after
that run's record was written: SIGNOFF OPEN with 30 checks passing and
mutants at 24 of 30 (one more proved equivalent), the frozen check's counts
4 cells added, 1 resized and 12 nets routed again, and register clock slew
79.1 ps at typical.

Not run
-------

No ``signoff run --release`` and no clean-clone ``make signoff``. The metal
ECO's and ``efw120``'s sign-off runs, which failed in run tready-2 on their
gate-level stream tests under load, were not run again. The sign-off runs
were made in the second working copy, on the database that make's build
equals.
