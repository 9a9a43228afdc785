Release 1.7: the derivative rebuilt from one commit
===================================================

Release 1.7 holds the five databases of release 1.6, with the three-level
derivative ``efw3`` rebuilt as run efw3-4. The derivative now flips cells
in name order (design review F1), so a clean checkout and a working copy
build the same database, and the release's one clean ``make signoff``
rebuilt all five to what is committed. The four release 1.5 databases are
unchanged. Hand-off views, clocks and ports are in the integration notes.

Run clean-8
-----------

One ``make signoff`` ran from a clean clone of commit 9d25e05 beside the
project, with an empty ``HOME`` and an empty build folder, from 22:08 to
01:31 (3 hours 23 minutes), without moving the clone. The five sides ran side by
side, each sign-off run with ``-j 4``, with the machine's load near 20 until
the two-level sign-off runs ended (00:04 to 00:26). From 00:05 the
derivative's sign-off run and its children ran at nice -5, because a
pre-release run of its gate-level stream test (750 s of CPU each) had run
out of its 20-minute limit beside the clean run (record of run efw3-4).

=================  ===============  ===================================  ==============
database           verdict          passed                               project checks
=================  ===============  ===================================  ==============
frozen             SIGNOFF OPEN     28, open: mutants                    PASS
kit-update ECO     SIGNOFF OPEN     29, open: mutants                    PASS
metal ECO          SIGNOFF OPEN     29, open: mutants                    PASS
``efw120``         SIGNOFF OPEN     28, open: mutants                    PASS
``efw3``           SIGNOFF PASS     29                                   PASS
=================  ===============  ===================================  ==============

``make signoff`` ended::

    MAKE SIGNOFF FAIL (base): signoff-verdict
    MAKE SIGNOFF FAIL (eco): signoff-verdict
    MAKE SIGNOFF FAIL (efw120): signoff-verdict
    MAKE SIGNOFF FAIL (metal): signoff-verdict
    PROJECT CHECKS PASS (efw3)
    MAKE SIGNOFF PASS (efw3)

On the derivative every check passed in the run itself, the committed views
among them (rebuilt, 4 of 4), with coverage of 100% of lines and 99.6% of
branches, mutants 26 of 30 (20 of 20 in control logic; mutant 28 proved
equivalent in 2.62 s), gate-level runs 20 of 20 (the stream test on the
final netlist 748 to 751 s each) and both goals: power 61.95 mW (at most
63.0) and cell area 1,143,114 um2 (at most 1,150,000). Lock, frozen, levels,
faults and record were not applicable in the clone. On the four release 1.5
databases mutants caught 25 of 30, with the same five survivors, as in
releases 1.5 and 1.6, and ``make signoff`` failed on them only because the
verdict is OPEN (``signoff-verdict``).

Rebuilt as released
-------------------

- ``efw3`` against run efw3-4 (the clean clone of commit 260b15d): the
  synthesized netlist, placed database, scan database and chain list,
  global route, routed and route ECO databases, the trim's lists, final
  database, netlist, DEF and GDS, and the views (GDS, netlist, LEF, three
  Liberty models, chip SDC of both modes) are byte-equal. The views' SPEF
  files are equal but for their ``*DATE`` line, which now carries the date
  of the commit built (9d25e05 here, 4a2091c there). The clock tree
  database differs: the installed mirroring step at the end of that stage
  flipped 20,492 cells here against 20,493 there (five registers), which
  global route's legalization then undid. The stage now uses the project's
  own step on the derivative (commit 27ee656), checked through global
  route (record of run efw3-4).
- The four release 1.5 databases against run clean-7: 30 files are
  byte-equal (the synthesized netlists of the frozen design, the revised
  block and the grade; the final netlists, DEF files and chain lists of the
  frozen design, both ECOs and the grade; the LEF and three Liberty models
  of each). Their GDS files are equal but for the timestamps, which the
  GDS writer no longer writes, and their views' SPEF files are equal but for
  the date line. Their placed and clock tree databases are byte-equal too.
- ``scripts/digests.sh check`` on clean-8's build folder passed (6 files),
  so the digests that CI compares are those of this build.

``--release``
-------------

``signoff run signoff/efw3.toml --release --out build/signoff/release-efw3 -j 12``
ran from the project checkout at commit 8c9a711 (the recorded figures of
run clean-8) with its build folder pointed at clean-8's, so that the lock is
judged, from 01:34 to 01:58 with nothing beside it::

    SIGNOFF PASS efw3: 31 passed; not applicable: frozen, levels, faults

Lock, the rebuilt views (4 of 4), mutants (26 of 30; mutant 28 proved
equivalent in 2.58 s), gate-level runs (20 of 20), both goals and the
record (21 of 21) passed. The four release 1.5 databases were not judged
by ``--release`` again, since they are byte-equal to release 1.6's.

Commits of the release
----------------------

============  ===========================================================
commit        change
============  ===========================================================
260b15d       the derivative flips cells in name order at detailed placement
214e821       CI places the derivative and compares digests
4a2091c       GDS without timestamps, views' SPEF dated by the commit
9d25e05       the derivative's views of run efw3-4 (release commit)
27ee656       the name-order flips at the clock tree stage as well
============  ===========================================================

Commit 27ee656 came after the clean run. It changes the derivative's clock
tree stage only, and a clone with it gave a global route database
byte-equal to run efw3-4's, so the database and views are unchanged; it was
not run through a second clean ``make signoff``.

CI
--

``.ci/run`` on a fresh clone of commit 214e821 with an empty ``HOME``
passed 35 of 35 steps in 23 minutes 50 seconds, beside two builds of the
derivative at a load near 11, the new ``efw3_flow``, ``digests`` and
``bad_digests`` steps among them. Later commits change the derivative's
views, its clock tree stage, the GDS and SPEF writers, documents and
records, none of which CI runs, and CI was not run again on them, nor on
an idle machine, so its time on its own at this release was not measured.

Not checked
-----------

- The clean run was at commit 9d25e05, before the clock tree stage's fix.
  The fixed stage was run through global route only.
- The frozen design and the 120 MHz grade keep the installed mirroring
  step at both stages. They rebuilt exactly in runs clean-5 to clean-8 and
  CI compares their placed databases, but the step can in principle order
  its candidates differently in another environment.
