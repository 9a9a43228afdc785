Run stalls-1: the stalls run on taller frames
=============================================

Run mutants-2 saw the bench's stalls run stop at its watchdog, with no
mutant, on taller cases at some seeds: seed 3 of the cases of heights 72, 24,
72, 16 and 136, 40, 28, 20 and 44, 60, 36, 52, and seeds 2 and 4 of one
1024-line frame. It left the budget as it was without showing that it was
the budget and not a hang. We ran those cases again on the RTL to their end.

How we ran it
-------------

We rebuilt the four cases from the definitions that run mutants-2 used (JSON
seeds 41, 43, 44 and 45) with the reference model's vector generator. Each
hex file equals the earlier one apart from its header line. The bench was a
copy outside ``tb/`` whose only change reads the stalls run's slowdown factor
from a plusarg (``budget = run_budget(stalls_slowdown)``, 4 in the bench). It
was built with Verilator 5.046 as sign-off builds its bench, and a small
counting module bound into the bench split every cycle of a run. At a factor
of 4 the copy repeats sign-off's run exactly (the committed stalls case at
seed 1 takes 140,499 cycles in both) and stops at the same cycles as the
earlier watchdog runs. Then every case ran at a factor of 40.

Results
-------

Every run ended with every output beat matched against the model and every
beat of the case in and out. No run stalled in any state. The slowdown is
the cycles used, less the fixed part of the budget (40,000 and 3,000 a
frame), over the beat part (the beats and 19,216 a frame):

=====================  ====  =====  ==========  ==========  ========  ===========
case (lines)           seed  gap %  cycles      budget(4)   slowdown  at factor 4
=====================  ====  =====  ==========  ==========  ========  ===========
72, 24, 72, 16         1     17     841,629     1,301,536   2.53      pass
72, 24, 72, 16         3     31     1,475,213   1,301,536   4.56      watchdog
136, 40, 28, 20        1     17     1,008,397   1,506,336   2.63      pass
136, 40, 28, 20        3     31     1,772,421   1,506,336   4.73      watchdog
44, 60, 36, 52         1     17     874,563     1,342,496   2.55      pass
44, 60, 36, 52         3     31     1,536,751   1,342,496   4.60      watchdog
1024                   1     17     4,247,737   5,362,744   3.16      pass
1024                   2     24     5,811,023   5,362,744   4.34      watchdog
1024                   4     38     10,059,717  5,362,744   7.53      watchdog
committed (16, 8)      1     17     140,499     322,608     1.37      pass
committed (16, 8)      4     38     277,169     322,608     3.34      not run
=====================  ====  =====  ==========  ==========  ========  ===========

The watchdog was the budget. Almost every extra cycle is a source gap with
the input port open: in the 72-line case at seed 3, 1,152,218 gap cycles
against 235,520 beats taken, 65,530 cycles of beats held during the flushes
and 21,707 after the last beat. The source gaps before a beat with the seed's
percent p, for 10.81 cycles on average, so it costs p / (1 - p) x 10.81
cycles a beat (2.21, 3.41, 4.86 and 6.63 at seeds 1 to 4), and the measured
figures lie within 2% of these. From a gap of 24% on the source offers less
than one beat in four cycles, which the budget's factor of 4 cannot hold for
tall frames. A flush between frames took 21,600 to 21,950 cycles at every
seed, against the 19,216 of the budget.

The sink's stalls never grow long
---------------------------------

The sink draws the class of each stall (short, 20 to 99 cycles, or 200 to
699 cycles) from a variable declared with an initializer inside the sink's
``initial ... forever`` block::

    int unsigned draw = next_random(sink_random) % 100;

Such a declaration is static, so the initializer runs once and ``draw``
keeps its first value. Verilator warns (IMPLICITSTATIC), and the bench build
hides the warning. In every run ``draw`` stayed below 70, no stall exceeded 8
cycles and ``m_axis_tready`` was high 87.5% of the time. The stall longer than
the output FIFO that the design review asks for has therefore never run in
the stalls run. With the declaration made ``automatic`` in a second copy,
the sink was ready 37% to 38% of the time with stalls up to 700 cycles, and
all 17 runs of the table's cases and seeds still passed every check with no
hang, at slowdowns of 4.19 to 11.56. With that change the committed case at
seed 4 would need 331,701 cycles, over its budget of 322,608.

The bench is fixed for this release, so neither the budget nor the sink was
changed. Both copies and the cases stay outside the repository.
