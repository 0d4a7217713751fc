V5: the locked top testbench over periods and precisions
========================================================

V5 runs the three extra runs of the top testbench that the sign-off's
coverage and mutants add (``reset_commit``, ``clear_on_read`` and
``clear_sweep``) over eight ``core_clk`` periods, on release 2.0's RTL and on
release 1.2's (``rtl/`` of the fold commit ``8a99f0f``), with the same locked
testbench. It was made by ``make bench-periods`` on ``520073f`` plus the
changes of this run's commit (build bp1), with the simulator. Each run is
made twice, with every time precision forced to 1 ps, as in the sign-off's
bench build (its logged command line gives ``--timescale 1ns/1ps``), and to
100 fs, at which every period of the table is exact.

Why
---

The sign-off's coverage and mutant items stop at the first run that fails,
and in SO28 and SO32 that was ``reset_commit``. Run in the sign-off's own
bench build (SO32, build r20b) at 7.143 ns, ``clear_on_read`` and
``clear_sweep`` fail too, which the pending rows did not say.

Results
-------

Both RTL trees give the same verdict and the same first error line in every
one of the 48 cells of each tree:

==============  =========  ====  ====  ====  =====  =====  =====  =====  ====
Run             Precision  7.81  7.2   7.15  7.145  7.144  7.143  7.142  7.14
==============  =========  ====  ====  ====  =====  =====  =====  =====  ====
reset_commit    1 ps       pass  pass  pass  pass   FAIL   FAIL   FAIL   pass
clear_on_read   1 ps       pass  pass  pass  pass   FAIL   FAIL   FAIL   pass
clear_sweep     1 ps       pass  pass  FAIL  FAIL   FAIL   FAIL   FAIL   FAIL
reset_commit    100 fs     pass  pass  pass  pass   FAIL   FAIL   FAIL   pass
clear_on_read   100 fs     pass  pass  pass  pass   FAIL   FAIL   FAIL   pass
clear_sweep     100 fs     pass  pass  FAIL  FAIL   FAIL   FAIL   FAIL   FAIL
==============  =========  ====  ====  ====  =====  =====  =====  =====  ====

Two causes lie in the testbench, and neither in the design:

- ``align_to_core`` waits for a ``ring_clk`` falling edge 1.0 to 2.0 ns after
  a ``core_clk`` rise and gives up after 40 edges (1.6 us). Near 7.143 ns,
  28 core periods almost equal five ring periods (200.004 ns at 7.143 ns,
  200.032 ns at 7.144 ns), so the ring edges fall at five core phases
  1.43 ns apart that drift by 0.02 to 0.16 ns per us. A search that starts
  with the phases in the 0.43 ns gap beyond the window finds no edge.
  ``reset_commit`` and ``clear_on_read`` fail only on this ("no ring_clk
  edge found at the chosen core_clk phase"), at 7.142 to 7.144 ns, at both
  precisions.
- ``clear_sweep`` sweeps the release of a CRC failure over 31 to 37
  ``core_clk`` edges after a clearing access's first byte, and expects the
  counter's read-back to step inside that range. The access reaches the
  core domain after a fixed time on the ring, so its edge count grows as the
  period shrinks: 34 edges at 7.81 ns, 37 at 7.2 ns, and beyond 37 from
  7.15 ns on, where neither sweep steps ("the sweep from 31 to 37 edges did
  not cross the access"). The range was set for 7.81 ns. At 7.143 ns the run
  also meets the first cause.

.. code-block:: text

   [6562430000] clear_sweep: clearing write and read keep the failure from 34 edges after the first byte   (7.81 ns)
   [6151630000] clear_sweep: clearing write and read keep the failure from 37 edges after the first byte   (7.2 ns)
   [6136830000] ERROR (clear_sweep): the sweep from 31 to 37 edges did not cross the access (write step -1, read step -1)   (7.143 ns)

So no RTL with release 1.2's function passes the sign-off's coverage and
mutant items at 7.143 ns with this testbench, and no period between 7.14
and 7.15 ns passes all three runs. The testbench is locked in this job. The
pending rows ``tdec_top:coverage`` and ``tdec_top:mutants`` now give both
causes.

Limit runs
----------

The limit runs (``make bench-limit``) and the four-state check (``make
xcheck``) had been run at ``+period_ns=7.143`` without a forced precision.
The testbench has no time scale of its own and takes the 10 ps precision of
the kit's cell models that are read before it, so half a period of 3.5715 ns
became 3.57 ns and these runs ran at 7.14 ns. Both now force 100 fs. Then
``counter_clear`` fails at 7.143 ns on the first cause alone (two searches
without an edge, no other error), and passes at 7.14 ns:

.. code-block:: text

   bench verdict: PASS build/bench_limit/counter_limit_7.143.log
   bench verdict: listed miss build/bench_limit/counter_clear_7.143.log, 2 errors, each 'no ring_clk edge found at the chosen core_clk phase'
   bench verdict: PASS build/bench_limit/counter_clear_7.14.log

``make bench-limit`` lists ``counter_clear`` as a miss at 7.143 ns. It
passes only if the run still fails, and for that cause alone
(``scripts/bench_verdict.sh``), and if the same run passes at 7.14 ns.
``tests/cases/bench_verdict_bad`` holds the logs on which the verdict script
must fail (a miss that passes, another cause, a design assertion, no error
line, no verdict, no log). The four-state check passes at 100 fs on the RTL
and on build b30's final netlists (32,336 checks, 0 errors).

Not covered
-----------

The counters' clear in the cycle of a failure is shown at 7.14 ns and at
7.81 ns by the testbench, and at every period by the counter proof (``make
prove-counters``), since the register block works in ``core_clk`` cycles.
At 7.143 ns itself, ``clear_sweep`` and the other runs' searches show
nothing. The main twelve runs of the top's design description do not use
``align_to_core`` and pass at 7.143 ns in SO32.
