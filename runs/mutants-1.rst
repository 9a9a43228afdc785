Run mutants-1: the set-aside proof and the next mutants of the draw
==================================================================

The design and the bench are those of release 1.1 (commit 0725354). Mutants
stay at 24 of 30 over all modules against a bar of 26, with the same six
survivors. Two of them (11 and 25) are of the kinds that the mutants check
sets aside, but its set-aside proof stops undecided on this design. This run
asked whether more time would be given to that proof, and what the draw
would bring in their place.

Patience
--------

The help of the sign-off command (1.6d) says that ``patience = N`` at the top
level multiplies every tool's time-out. We ran the mutants check alone from a
configuration that includes ``signoff/efw.toml`` and adds ``patience = 10``
(not kept)::

    signoff run CONFIG --only mutants --out build/signoff/probe-patience -j 8
    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The check's own command lines show that none of its limits moved:

================================  ============  =============
limit (from the command lines)    patience 1    patience 10
================================  ============  =============
set-aside proof, ``pdr``          --cpu=14      --cpu=14
equivalence proof, ``dprove``     --cpu=20      --cpu=20
bench time-out, stream run        52 s          45 s
bench time-out, other runs        11 to 23 s    11 to 19 s
================================  ============  =============

The bench time-outs follow the measured run times of the unmutated bench, not
the patience. The set-aside proofs of 11 and 25 end where the CPU limit cuts
them, still climbing in depth::

    spread11:  20 : ... 46 84 109 135 169 194 155 189 149 150 132 104 102 116 995  32  401  12.96 sec
    spread25:   9 : 0 4 16 40 61 186 2086 429 9 2457                                607   85  12.78 sec

Whether a longer proof would decide them is not known. The item is a fault
of the command (its patience does not reach these limits) and stays open as a
``tool:`` row in ``signoff/pending``.

The next mutants of the draw
----------------------------

The draw numbers its mutants in order. In the release run and in this one it drew 0 to 31
over all modules, and 30 and 31 took the places of 22 and 24, which were
proved equivalent. Had 11 and 25 been set aside, 32 and 33 would have come
next. The check's mutated bench holds 150 mutants, so we ran it with
``+signoff_mutant=N`` for N from 32 to 37, from the same all-ones start and
with the same plusargs as the check (``mutants/runs/NUMBER.log.cmd``),
stopping at the first run that failed:

======  ==========================================  ======================
mutant  change                                      result
======  ==========================================  ======================
32      bit 1 of the Laplacian neighbour sum stuck  passes all nine runs
        at 1 in ``neighbours - {luma, 2'b00}``
33      a one-bit condition inverted                workload run fails
34      a one-bit register stuck at 0               workload run fails
35-37   not traced                                  workload run fails
======  ==========================================  ======================

Mutant 32 changes no output. The subtrahend has two zero low bits, so
setting bit 1 of the sum adds 2 only where bits 1 and 0 were 00 or 01, and
no carry reaches bit 2. ``lap_quarter`` takes bits 11 to 2 alone. The check
would try to prove it equivalent and draw again, and 33 and 34 are caught::

    ERROR 175622.6 ns, cycle 18091: frame 0 output beat 0 (row 0, column 0): expected tuser 1 tlast 0 data 0x0068, seen tuser 1 tlast 0 data 0x02a9
    ERROR watchdog: the run passed its budget of 173208 cycles

If 32 were proved equivalent, setting aside 11 and 25 would give 26 of 30, the
bar. This rests on the order of the draw as seen in its numbers and on a proof
that we did not run, so it is an estimate and not a result.

The mutants check starts every flop at 1 (``+verilator+rand+reset+1`` in its
command lines), not at random states as the pending row said before. The row
now says so, which does not change the argument for survivor 12. From an
all-zeros start (``+verilator+rand+reset+0``) the same bench build fails
mutant 12 in the workload and register runs, and passes both with no mutant::

    ERROR 237.8 ns, cycle 25: s_axis_tready low on edge 5 after the core reset released (tvalid 0), expected high

What was not done
-----------------

- No proof of 11 or 25 was run outside the command, and the command's
  limits were not changed.
- For 25 no project check stands in. For 11 the idle clock-gate check
  (``scripts/gate_idle.sh``) does, and CI sees it fail on an RTL copy with
  exactly that change.
- The draw was not changed and no ``mutants.keep`` entry was added.
