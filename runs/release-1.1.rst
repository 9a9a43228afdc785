release-1.1: one make signoff from a clean checkout, and the release bars
=========================================================================

Release 1.1 is run route-5's design. We cloned commit 436fffd (flow and RTL
as at afe38c6) into an empty folder and ran ``make signoff SIGNOFF_JOBS=6``
there, with an empty ``HOME`` and no ``build`` folder. It ran from synthesis
to both GDS files, both sets of views, sign-off on both variants and the
project's own checks, in 2 hours 21 minutes::

    23:40  start, synthesis done one minute later
    00:10  detailed route (7_route.odb)
    00:29  route ECO (7_eco.odb)
    00:32  final database and GDS
    01:01  kit-update ECO and its GDS
    01:05  sign-off of the frozen database ends
    01:34  sign-off of the ECO ends
    02:01  project checks of both end

Its verdicts::

    SIGNOFF OPEN efw-base (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN efw-eco (not signed off): 29 passed; open: mutants; not applicable: lock, levels, faults, record
    PROJECT CHECKS PASS (base)
    MAKE SIGNOFF FAIL (base): signoff-verdict
    PROJECT CHECKS PASS (eco)
    MAKE SIGNOFF FAIL (eco): signoff-verdict

The lock check has nothing to compare in a clone outside the project's own
folder, and counts as not applicable there. It passes in the working copy
(below). ``make signoff`` fails only because the verdict is OPEN and not
PASS. Every project check passes on both databases.

The clean build repeats run route-5 exactly. Against the databases that the
stage-by-stage run built at afe38c6, the final and ECO netlists and DEF files
are identical, the SPEF files differ only in their ``*DATE`` line, and the two
GDS files of each database, compared record by record, differ in 205 of about
8.46 million records, every one a library or structure header with its time
stamp. The rebuilt LEF and
Liberty views equal the committed ones. Of sign-off's 102 figures for the
frozen database and 107 for the ECO, only the bench's run time differs, and
``--record`` left ``runs/signoff.csv`` unchanged.

Release bars
------------

``signoff run --release`` ran on the stage-by-stage databases in the working
copy, started at commit 436fffd, which the clean build showed to be the same:

- ``signoff run signoff/efw.toml --release --out build/signoff/release5-base -j 3``
- ``signoff run signoff/efw.toml -D variant=eco --release --out build/signoff/release5-eco -j 3``

::

    SIGNOFF FAIL efw-base (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
    SIGNOFF FAIL efw-eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The lock and record checks pass in both (the record check compares 21
figures with ``runs/signoff.csv``). Mutants are the one failing check, as in
release 1.0: 24 of 30 caught over all modules against a bar of 26, 20 of 20
in control logic, with the same six survivors. Their arguments are in
``signoff/pending``.

Release 1.1 is handed off with both databases built, viewed and judged from
one clean ``make signoff``, and signed off by neither.
