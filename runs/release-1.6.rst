Release 1.6: the three-level derivative beside release 1.5
==========================================================

Release 1.6 holds five databases: the four of release 1.5 (the frozen
database of run route-7, its kit-update ECO, the metal ECO of run metal-1
and the 120 MHz grade of run efw120-2) and the three-level derivative
``efw3`` of run efw3-3 (revision 3, ``ID`` 0x45465703, 103 MHz, ten SRAMs,
die 3152.52 x 2101.68 um). Run clean-7 built and judged all five with one
``make signoff`` from a clean checkout. Hand-off views, clocks and ports are
in the integration notes (revision 3).

Run clean-7
-----------

One ``make signoff`` ran from a clean clone of commit 864d7b0 beside the
project, with an empty ``HOME`` and an empty build folder, from 09:42 to
13:39 (3 hours 57 minutes). The five sides ran side by side, each sign-off
run with ``-j 4``, with the machine's load near 20 on 15 cores.

=================  ===============  ===================================  ==============
database           verdict          passed                               project checks
=================  ===============  ===================================  ==============
frozen             SIGNOFF OPEN     28, open: mutants                    PASS
kit-update ECO     SIGNOFF OPEN     29, open: mutants                    PASS
metal ECO          SIGNOFF OPEN     29, open: mutants                    PASS
``efw120``         SIGNOFF OPEN     28, open: mutants                    PASS
``efw3``           SIGNOFF FAIL     28, failed: rebuilt                  PASS
=================  ===============  ===================================  ==============

``make signoff`` failed on each side: on the four release 1.5 databases
only because the verdict is OPEN (``signoff-verdict``), and on the
derivative because sign-off failed. Lock, levels, faults and record were
not applicable in the clone, which has no locked limits beside it; the
``--release`` runs below judge the lock. Mutants caught 25 of 30 on each
release 1.5 database, as in release 1.5.

The four release 1.5 databases rebuilt exactly: the synthesized and final
netlists, the final DEF files, the scan chain lists and the power netlists
of clean-7 equal those of run clean-6, byte for byte (28 files).

The derivative's sign-off failed on its committed views alone: the
Liberty models of run efw3-2 differ from those of the rebuilt database in
627 to 799 entries, while the LEF is equal. Its other 28 checks passed,
mutants with 26 of 30 (mutant 28's proof took 2.69 s under the clean run's
load). Reading that build showed a fault of the route ECO, and its fix a
second (both in the record of run efw3-3, fixed by commits 0eb62f4 and
df1115d). The clone was moved to each commit by fast-forward and
``make signoff_efw3`` was run again in it, which redid the derivative's
route ECO from the clean run's routed database, then the final database,
GDS, views, sign-off and project checks.

``make signoff_efw3`` ran three more times in the clone: from 14:50 at
commit 726c9dc, which committed the first build's views, stopped by hand
during sign-off once the first fault was read; from 14:59 at commit
0eb62f4, which failed at 15:31 in the third ECO pass on the second fault
(``DPL-0033``); and from 15:54 to 17:50 at commit df1115d, which rebuilt the
derivative from its routed database as run efw3-3 and ended::

    SIGNOFF FAIL efw3 (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record
    PROJECT CHECKS PASS (efw3)
    MAKE SIGNOFF FAIL (efw3): signoff signoff-verdict

It failed again on the committed views alone, which were now those of the
first build (commit 726c9dc). Mutants caught 26 of 30 (mutant 28's proof
2.77 s), and both new goals passed: power 62.16 mW (at most 63.0) and cell
area 1,143,128 um2 (at most 1,150,000). Its ``--record`` wrote the
derivative's 19 figures, and the views that it built were committed with
them (commit b12c622). The ``--release`` run below judges the same database
with those views.

The derivative's figures by corner, its classes, clock tree, balance
buffers, cells, power and area are in the record of run efw3-3.

Rebuilt as released
-------------------

- The four release 1.5 databases: clean-7's netlists, DEF files and chain
  lists equal clean-6's (above).
- The route ECO fixes of this release touch the frozen design and the
  120 MHz grade, which run the same ECO with ``trim_resize`` off. Their ECO
  was run again from clean-7's routed databases with each fix, in a
  separate checkout: the final netlists, DEF files and chain lists equal
  clean-7's both times. Their synthesis and placement are unchanged by the
  release (clean-7 equals clean-6 there).
- ``efw3``: the released database is the one that run clean-7 built. Its
  global placement is byte-equal to two runs in the working copy, but
  detailed placement's mirroring step turned one cell more in the clean run
  (18,446 against 18,445), so it differs from run efw3-2 from placement on
  (design review E7).

``--release``
-------------

``signoff run --release`` ran on each database of run clean-7 at commit
b12c622, one at a time with no flow, sign-off or CI run beside it and
``-j 12``, from the project checkout with its build folder pointed at
clean-7's (so that the lock is judged), on the recorded figures:

=================  ==============  ===============================================
database           time            result
=================  ==============  ===============================================
``efw3``           18:17 to 18:40  SIGNOFF PASS, 31 passed
``efw120``         18:40 to 18:57  SIGNOFF FAIL, 30 passed, failed: mutants
metal ECO          18:57 to 19:14  SIGNOFF FAIL, 31 passed, failed: mutants
frozen             19:14 to 19:31  SIGNOFF FAIL, 30 passed, failed: mutants
kit-update ECO     19:31 to 19:48  SIGNOFF FAIL, 31 passed, failed: mutants
=================  ==============  ===============================================

On ``efw3`` every check passed: lock, the rebuilt views (4 of 4), mutants
(26 of 30, 20 of 20 in control logic; mutant 28 proved equivalent in
2.68 s), both goals and the record of 21 figures among them; frozen,
levels and faults were not applicable. On the four release 1.5 databases
mutants caught 25 of 30 with the same five survivors as in release 1.5,
and it is the one check that fails; the lock, rebuilt views, gate-level
runs (20 of 20), goals and record pass.

Long sink stall check on the metal ECO
--------------------------------------

Release 1.5 ran the long sink stall check (``make long_stalls``) on the
frozen RTL and on the grade's RTL, not on the metal ECO's copy of
revision 2. It ran on that copy (the sources that ``make metal_src``
writes, given to ``scripts/long_stalls.sh`` as ``DESIGN_JSON``) and passed
at three seeds: 3,058 stalls, the longest 699 cycles, 1,012 longer than the
output FIFO's 8 beats and 275 longer than 200 cycles.

Not checked
-----------

- The derivative was not rebuilt a second time from a clean checkout after
  the ECO fixes: its route ECO onward was redone in clean-7's checkout from
  clean-7's routed database. A full rebuild may differ from placement on
  (E7).
- The derivative's sign-off with its final views committed is the
  ``--release`` run; ``make signoff_efw3`` was not run a third time.
- ``signoff lock`` and the lock check ran only in the ``--release`` runs
  (the clean clone has no locked limits beside it).
