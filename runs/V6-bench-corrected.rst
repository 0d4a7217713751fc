V6: the top testbench's period-bound routines corrected
=======================================================

V6 corrects the two routines of the top testbench that held the 7.81 ns
period, ``align_to_core`` and the sweep window of ``clear_sweep`` (run V5),
and runs the three extra runs that use them over ten ``core_clk`` periods from
7.0 to 8.0 ns. The RTL is not changed. The testbench change is commit
``666d1f5``. The tables were made by ``make bench-periods`` and ``make
bench-limit`` with the simulator on that testbench (the build folder's
``bench_periods`` and ``bench_limit`` subfolders), and the bad case by
``tests/cases/top_bench_bad`` on commit ``d4b6bc9``.

Cause
-----

``align_to_core`` waited up to 40 ``ring_clk`` falling edges for one that
falls 1.0 to 2.0 ns after a ``core_clk`` rise. Near 7.143 ns, 28 core
periods almost equal five ring periods, so the ring edges sit at five core
phases 1.43 ns apart that hardly drift, and a search that starts with them
outside the window never ends inside it. ``clear_sweep`` swept its CRC
failure over 31 to 37 core edges after the first byte of a clearing access.
The access crosses the ring in a fixed time, so its edge count grows as the
period shrinks, and below 7.15 ns the counter's step lies beyond 37.

Change
------

The ring is asynchronous to the core, so the testbench may move its phase.
When a falling edge misses the window, ``align_to_core`` computes the phase of
the next falling edge (the current phase plus one ring period, modulo the
core period) and stretches the next ``ring_clk`` low phase by the amount,
under one core period, that brings that edge to the middle of the window. The
clock generator adds the stretch before its next rise and then clears it.
Only ``align_to_core`` asks for a stretch, so every other ring period stays
40 ns, and a stretched one lies between 40 and 48 ns. The 40-edge limit, its
check and its message stay, so the search still fails where no edge can be
found.

``clear_sweep`` now derives the expected step from a 265 ns access time,
``ceil(265 / period)`` core edges, and sweeps three edges either side of it.
The sweep keeps seven steps at every period, and a note prints the window:

.. code-block:: text

   [13083000] clear_sweep: sweeping 35 to 41 edges after the first byte, the step expected at 38 for 7.143 ns
   [608260000] clear_sweep: clearing write and read keep the failure from 38 edges after the first byte

No run, check or message was removed. ``make bench-limit`` no longer lists
``counter_clear`` as a miss, and its miss handling in the Makefile is gone,
because no other run used it. ``scripts/bench_verdict.sh`` keeps its miss
mode and its bad case.

Results
-------

Every cell passes, on release 2.0's RTL (the working tree) and on release
1.2's (``rtl/`` of ``8a99f0f``):

==============  =========  ====  ====  ====  ====  =====  =====  =====  =====  ====  ====
Run             Precision  8.0   7.81  7.2   7.15  7.145  7.144  7.143  7.142  7.14  7.0
==============  =========  ====  ====  ====  ====  =====  =====  =====  =====  ====  ====
**2.0 RTL**
reset_commit    1 ps       pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
clear_on_read   1 ps       pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
clear_sweep     1 ps       pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
reset_commit    100 fs     pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
clear_on_read   100 fs     pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
clear_sweep     100 fs     pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
**1.2 RTL**
reset_commit    1 ps       pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
clear_on_read   1 ps       pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
clear_sweep     1 ps       pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
reset_commit    100 fs     pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
clear_on_read   100 fs     pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
clear_sweep     100 fs     pass  pass  pass  pass  pass   pass   pass   pass   pass  pass
==============  =========  ====  ====  ====  ====  =====  =====  =====  =====  ====  ====

The CSV files (``periods_tree.csv``, ``periods_8a99f0f.csv``) now give the
edge at which ``clear_sweep``'s counter steps. It is the same on both trees
and at both precisions:

================  ========  ========  ========  ============  ========
Period (ns)       8.0       7.81      7.2       7.15 to 7.14  7.0
================  ========  ========  ========  ============  ========
Step (edges)      33        34        37        38            39
Expected          34        34        37        38            38
Window            31 to 37  31 to 37  34 to 40  35 to 41      35 to 41
================  ========  ========  ========  ============  ========

The sweep sees a step from two edges below the expected one to three above.
At twelve more periods between 7.02 and 7.98 ns (1 ps, release 2.0's RTL,
``clear_sweep`` alone) the run passes and the step lies within one edge of
the expected one. The step is not monotonic in the period (35 at 7.5 ns, 36
at 7.6 ns), because the ring's synchronizers see the core edges at other
phases, so a closer formula would not hold better.

A copy of the testbench that measured every ``ring_clk`` period gave 40.000
to 47.008 ns over the five extra runs at 7.0, 7.143 and 8.0 ns. At most 31
periods of a run were stretched (``reset_commit`` at 7.143 ns), and
``ring_short`` and ``ring_long``, which do not align, stretched none.

Limit runs
----------

.. code-block:: text

   bench verdict: PASS build/bench_limit/counter_limit_7.143.log
   bench verdict: PASS build/bench_limit/counter_clear_7.143.log

``counter_limit`` makes 95 checks and ``counter_clear`` 359, the same counts
as before, when ``counter_clear`` failed with two searches that found no
edge.

Check counts
------------

The twelve runs of the design description and the five extra runs, at 1 ps
on release 2.0's RTL, with the testbench before and after the change:

==============  ==============  ==============  ==============  ==============
Run             7.143 before    7.143 after     7.81 before     7.81 after
==============  ==============  ==============  ==============  ==============
workload        60              60              59              59
mixed           117             117             116             116
backpressure    245             245             244             244
stall           4,289           4,289           4,165           4,165
rewrite         186             186             193             193
ring_resets     3,571           3,571           3,278           3,278
tie             75              75              74              74
core_reset      72              72              71              71
reset_sweep     507             507             504             504
engines         4,244           4,244           4,243           4,243
noisy           176             176             175             175
test_mode       11,313          11,313          10,324          10,324
reset_commit    928 (FAIL)      928             927             927
ring_short      402             402             401             401
ring_long       249             249             248             248
clear_on_read   911 (FAIL)      911             883             879
clear_sweep     4,586 (FAIL)    3,699           3,614           3,597
==============  ==============  ==============  ==============  ==============

Three totals fall, and the cause is the same in each. The testbench checks
a held payload beat once in every ``core_clk`` cycle, so that count grows
with the time spent waiting while a beat is held, and ``clear_sweep`` holds
a failing burst during every search. A shorter search makes fewer of these
cycle checks. A copy of the testbench that counted the cycle checks apart
gave the same count of all other checks before and after in every run at
both periods (156 for ``clear_sweep`` and 544 for ``clear_on_read``), and
cycle checks of 4,430 to 3,543 (7.143 ns), 3,458 to 3,441 and 339 to 335
(7.81 ns).

Bad inputs
----------

Each corrected routine was seen to fail on a bad input. With ``core_clk``
held during every search (a copy of the testbench), ``clear_on_read`` fails
at 7.143 ns with 14 errors, each "no ring_clk edge found at the chosen
core_clk phase". ``tests/cases/top_bench_bad``, which ``make checks-test``
runs, changes one line of a copy of ``rtl/`` for each fault and runs the
run aimed at it at 7.81 and 7.143 ns (18 rows as expected, 37 s):

==============================  ==============  ==============  ===============
Fault                           Run             7.81 ns         7.143 ns
==============================  ==============  ==============  ===============
none (control)                  all three       pass            pass
clearing access of              clear_sweep     caught at 34    caught at 38
CRC_FAILURES loses a failure                    edges           edges
of its own cycle
clearing access of DISCARDED    clear_on_read   caught          caught
loses a beat of its own cycle
core-side ring reset copy       reset_commit    caught          caught
reset by ``ring_rst_n``, so a
COMMIT passes a core reset
``core_ready`` rearmed without  reset_commit    missed          missed
the idle handshake
``core_ready`` rearmed while    reset_commit    missed          missed
the old request is raised
``serve`` without               reset_commit    missed          missed
``core_ready``
==============================  ==============  ==============  ===============

.. code-block:: text

   ERROR (clear_sweep): CRC_FAILURES read with the failure released 38 edges after the first byte: 0x00000000 then 0x00000000, expected 1 in all
   ERROR (clear_on_read): DISCARDED from 0x00000000, clearing read with the event 0 cycles from its access: read 0x00000000 then 0x00000000, expected 0x00000000 then 0x00000001
   ERROR (reset_commit): core resets from 42 to 58 edges never came before the commit

The three missed faults serve, after a core reset, a COMMIT that was waiting
when the reset fell. At 7.81 ns they answer 0x01 at six or seven of the
offsets 42 to 49 that the real RTL refuses with 0x02, as the interface
requires, and refuse only one or two. The run's core reset
sweep only asks that some offset is refused and the last one is done, and a
commit made after the reset writes the cleared shadow, which reads 0 like
the entry it replaces. This weakness lies in ``test_reset_commit``, outside
the two routines, and is listed (DR-56). The case keeps the three faults as
listed misses, which fail it once the testbench catches them.

Verilator, which the sign-off builds the testbench with, built the changed
testbench with the RTL at 1 ns/1 ps (``--binary --timing``). The five extra
runs pass in it at 7.143 and 7.81 ns with the check counts and step edges of
the table above.

Sign-off
--------

The sign-off's coverage and mutant checks, which build the testbench with
their own simulator and run the five extra runs besides the twelve, pass at
the top with this testbench (run SO36): lines 98.9%, branches 97.6%, and
mutants 26 of 30 and 19 of 20 in the control logic, with the survivors of
run V1.
