release-1.0: the release bars on both databases
===============================================

``signoff run --release`` holds every check to its bar with nothing pending,
and leaves out the extra benches. It ran on route-4's frozen database and on
its kit-update ECO, each after that database's recording run, so that the
record check compares against the figures just written:

- ``signoff run signoff/efw.toml --release --out build/signoff/release-base -j 6``
  at commit 5cec473, with the frozen run's recorded rows of ``runs/signoff.csv``
  (committed unchanged in 0e2c5cc),
- ``signoff run signoff/efw.toml -D variant=eco --release --out build/signoff/release-eco -j 8``
  at commit 1e61909.

Verdicts::

    SIGNOFF FAIL efw-base (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
    SIGNOFF FAIL efw-eco (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The one failing check is mutants, 24 of 30 caught over all modules against
the bar of 26, and 20 of 20 in control logic. The six survivors and the
reason each leaves the pins unchanged are in ``signoff/pending``. The record
check passes on both (figures within 2% of ``runs/signoff.csv``). No other
check changed between the recording and the release runs.

Release 1.0 is therefore handed off with both databases built, viewed and
judged, and signed off by neither. The project's own clock report fails on
both databases after routing (runs/route-4.rst).
