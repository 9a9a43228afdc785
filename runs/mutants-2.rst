Run mutants-2: idle gating on RTL and netlists, and a frame of the largest height
==================================================================================

Release 1.1 caught 24 of 30 mutants over all modules against a bar of 26.
Two survivors asked for work on the bench. Survivor 11 (a root gate's test
pin stuck at 1) changes nothing but power, and only our idle clock-gate check
saw it. Survivor 18 (bit 6 of the height stuck at 1 in the W1 row guard) was
argued unobservable from heights of 8 and 16 lines. The RTL and the layout
are unchanged.

Close time of the root gates
----------------------------

The plan said which logic sees the clock when the stream is idle, but not how
soon the gates close. We defined a quiet edge from the ports alone: both
resets released for at least eight edges, ``s_axis_tvalid`` low,
``s_axis_tready`` high (so no flush is due or running), ``m_axis_tvalid`` low
and no register write under way. A probe then counted every rising edge of
each gate output and SRAM clock pin together with the length of the quiet run
before it. In the eight short runs on RTL the last edge came after these
quiet runs:

======================================  ==========================
gate                                    longest quiet run before an edge
======================================  ==========================
``u_gate_if``                           4 edges
datapath and SRAM gates (seven)         2 edges
SRAM clock pins                         2 edges
======================================  ==========================

Single later edges of ``u_gate_if`` turned out to be the cycle in which the
source raised ``s_axis_tvalid`` again, which the gate takes without a flop,
so the check clears its flag on that cycle. The plan (Clocks, gating and
scan) now states the rule: a root gate may still pass the fifth edge of a
quiet run, and none rises from the sixth on.

Where the check runs
--------------------

We first put the probes into the sign-off bench, bound by module name to
``sg13g2_slgcp_1`` and to the SRAM macro. Sign-off's design check refuses
that bench::

    fail bench/inside: 2 places where the bench reaches inside the design: tb/efw_tb_clocks.sv:100 bind sg13g2_slgcp_1, tb/efw_tb_clocks.sv:101 bind RM_IHPSG13_1P_1024x64_c2_bm_bist

Its help states the rule (the bench does not reach inside dut), so this is
not a fault of the command. Sign-off's gate-level simulation also writes the
gate cells of both netlists out as plain logic (its ``flatten -noscopeinfo``
step), so a probe bound to the gate cell finds it only in RTL there. That
bench was not kept. Its mutants run (kept apart as ``mutants-2-bind``)
caught 26 of 30, and that figure does not count, because its design check
failed.

The probes went instead into the project's idle gate check
(``tests/clock_gate_idle.sv``, ``scripts/gate_idle.sh``). It builds the
testbench with Verilator on the RTL, or on a netlist with cell models written
from the typical Liberty, and binds a probe to every gate cell and SRAM. The
netlist keeps the cells as instances and the root gates keep their names
(``u_gate_*``), so the same check runs on all three. It fails when a root
gate or SRAM clock rises from the sixth quiet edge on, or at all in the
workload's idle window, when a named gate or SRAM never rises in a run, and
when the counts of gates (8 in RTL) and SRAMs (9) are wrong. Gates that Yosys
adds below the root gates are only counted: 77 of the 170 sit on a clock that
runs while the root gates are closed, the register port's.

===================================  ============================  =======
input                                runs                          result
===================================  ============================  =======
RTL                                  8 short runs (not stream)     pass
synthesized netlist                  workload, regs                pass
final netlist, frozen                workload, regs                pass
final netlist, ECO                   workload, regs                pass
RTL, ``u_gate_out_mem`` test pin 1   8 short runs                  fail
final netlist, same pin tied to 1    workload, regs                fail
===================================  ============================  =======

The failing inputs print, for instance::

    GATE_IDLE .../workload.log: u_gate_out_mem rose 2562 times in the idle window
    GATE_IDLE .../regs.log: sram_out_mem rose 5271 times with every root gate due closed

On RTL the eight runs take about 8 s after an 85 s build; a netlist build
takes about 2.5 minutes and its workload run 21 s. ``make signoff`` runs the
check on the final netlist of both databases and on the RTL and synthesized
netlist of the frozen one, and CI on the RTL, the synthesized netlist and
the bad RTL copy. Mutant 11 makes exactly the change of the bad input, so
this check stands in for it, but the mutants check cannot count it.

Survivor 18 and the largest frame
---------------------------------

The pending row argued that survivor 18 lets flush rows past the level-1
height into the W1 line slots only where that does no harm, and rested on
heights of 8 and 16 lines. We ran it with the check's own mutated bench
(``+signoff_mutant=18``, all-ones start) on new cases of other heights, in
the stalls run:

=======================  =====================================
heights                  mutant 18
=======================  =====================================
72, 24, 72, 16           passes
20, 24, 28, 40, 20       passes
136, 40, 28, 20          passes
44, 60, 36, 52           passes
1024                     caught (6,328 beats differ)
=======================  =====================================

Each case passes with no mutant at seeds 1 and 2 (1024 lines: seeds 1 and
5), and the table gives those runs. At other seeds the stalls run ran into
the bench's watchdog on these taller cases with no mutant too (seed 3 of the
first, third and fourth case, seeds 2 and 4 of 1024 lines). The stalls run's
cycle budget is sized for its own case of 16 and 8 lines, and we left it as
it is. With bit 6 of the height set (72) the mutant
changes nothing. The slot of a W1 row is ``mod6`` of row bits 8 to 0, which
holds for every row of an image of up to 1024 lines. With the mutant, a
1024-line frame also writes flush row 512, whose bit 9 the slot function
drops, so it lands in slot 0 over row 510, which output rows 1019 to 1021
still read::

    ERROR 41153935.2 ns, cycle 4239178: frame 0 output beat 1304320 (row 1019, column 0): expected tuser 0 tlast 0 data 0x0125, seen tuser 0 tlast 0 data 0x00e4

The argument in the row was wrong for the largest height, which no run used.
A frame of the largest height is a case worth running for its own sake. We
first added a 1024-line frame after the stream run's 960-line frame, which
took the RTL run from 6 s to 11 s, but the gate-level run of the final
netlist then had no verdict within sign-off's 20 minutes (first attempt of
release 1.2, runs/release-1.2.rst). The stream run now sends one 1024-line
frame in place of the 960-line one, which runs about as long as before and
catches mutant 18 in the same way.

Survivor 30 changes the commit count only in a commit that finds the count
one below the load count with the load count odd, which takes a load at an
odd count and then four commits without a load. A probe on the RTL (not
kept) saw that state in none of the nine runs. We ran the case once in a copy
of the bench (not kept) with one added test: a commit, frame 0 of the
workload case (loaded at count 1), four commits with CTRL read after each,
then frames 1 and 2. The probe saw the state once. On the check's mutated RTL
with its command line, the run passes with ``+signoff_mutant=30`` as it does
with no mutant, so 30 is not caught there either, as its argument says.

The other survivors rest on nothing that the bench leaves out in the same
way: 1 on the line width and the first word of a frame, which the
specification fixes, 12 on the all-ones start of the check (the all-zeros
start was run in mutants-1), and 25 on a permutation that every access
shares.

Result
------

``signoff run signoff/efw.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants-2 -j 8``
at commit 1889eb2 (stream run with both frames)::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        13 of 13 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 52 s
    OPEN  mutants      1 of 2 items passed, 265 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

Survivor 18 is caught by the stream run. The survivors are 1, 11, 12, 25 and
30, and 20 of 20 are caught in control logic. The pending row keeps the
'tool:' reason for 11 and 25, which the set-aside analysis of the check does
not decide on this design. Had it set both aside, the draw's next mutants
(32, which changes only dropped bits, then 33 and 34, which its bench
catches) would give 26 or 27 of 30. That is an estimate from the draw's
numbering, not a sign-off figure.
