V1: review cases DR-15 and DR-17, mutant survivors, undecided equivalence
=========================================================================

V1 added the bench runs that the design review left open, answered the mutant survivors of
SO6 (engine) and SO5 (top), and showed that the equivalence step of CI fails on a proof that does
not finish. The RTL was not changed. Every figure below comes from
``signoff run signoff/LEVEL.toml --only lock,design,bench[,mutants] -D build=BUILD`` with its own
``--out`` folder, from the case script named, or from the probe for top mutant 28, which was run
outside the repository on a changed copy of the input stage and is not kept.

New bench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Review case
     - What it does and checks
   * - ``tdec_top_tb.sv +test=reset_commit``
     - DR-15
     - Starts every COMMIT frame at the same phase of ``core_clk`` and pulses ``ring_rst_n`` alone
       (2 ``ring_clk`` cycles), then ``core_rst_n`` alone (2 ``core_clk`` cycles), 42 to 58
       ``core_clk`` edges after the frame's first byte, one step an edge. Bursts of 512 couples
       that name the entry stream in during the ring steps. After a ring reset the frame must be
       lost, the entry must read back whole old or whole new, and the shadow must be unchanged.
       After a core reset the frame must come back done or refused, and WAVE_SEL, the shadow and
       the entry must read 0. Each sweep must see the commit both lost and made.
   * - ``tdec_top_tb.sv +test=ring_short``
     - DR-17
     - For each node, a write cut after 1 to 6 bytes and followed by a good frame after one idle
       cycle, the same cut frame left to the 64-cycle time-out, and a frame split by one idle cycle
       into two short runs. Nothing may come back from a cut frame, no register may change, and
       the next frame must be served within 54 or 55 cycles.
   * - ``tdec_top_tb.sv +test=ring_long``
     - DR-17
     - For each node, a write followed by 1, 2, 6, 7, 20 and 60 more bytes that form frames setting
       both top holds. Exactly one 7-byte frame must come back done in 54 or 55 cycles, the
       register must hold the first frame's value, and top CONTROL must stay 0.
   * - ``tdec_engine_tb.sv +test=ring_short``, ``+test=ring_long``
     - DR-17
     - The same cases at the engine's own ring port, where the node meets the broken frames
       itself (13 or 14 cycles for an executed frame), then a burst decoded.

At the top level only the top node ever receives a broken frame, because it forwards whole
7-byte frames only. The engine bench covers the engine node directly.

The ring sweep found the commit lost up to 44 edges and made from 45 edges. The core sweep found
the frame refused up to 49 edges and done from 50 edges, so the commit is made at about the 50th
edge after the first byte and both sweeps step across it. Every entry read back whole, 3 bursts
took the entry they were sent for and 5 the other one, and no step failed (927 checks).

The top's design description already holds twelve runs, the most that the design check allows, so
the new runs of both benches stand under ``[[extra_bench]]`` in ``signoff/tdec_top.toml`` and
``signoff/tdec_engine.toml``. The mutants and coverage checks run them, but the bench check does
not. They passed in the mutants check's runs with no mutant on.

Mutant survivors
----------------

The same mutants survived again with the new runs, at 28 of 30 and 19 of 20 in the engine and 26
of 30 and 19 of 20 in the top. No better test was found. Seven of them change
nothing that a legal input can reach, and the eighth was reached by no legal
burst in a probe, as the table shows.
An entry's couple count N is a multiple of 4 from 56 to 512, and a window top is couple
32k + 31 or N - 1.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Change
     - Why no run sees it
   * - engine 3
     - ``u_input.u_demap1``, LLR position 2, bit 4 stuck at 1
     - Equivalent. The input stage takes a bit from the second symbol only at positions 0 and 1,
       for every modulation, rate, code and N, so position 2 of ``u_demap1`` is never selected.
   * - engine 27
     - ``high_read`` inverted into ``high_done``
     - Equivalent. A window top whose bits cross into the next symbol word never occurs for any
       legal N (the uncovered lines ``tdec_input.sv:294`` and ``295`` are this branch), so
       ``need_high`` is always 0 and ``high_done`` is never read as 1.
   * - engine 101
     - the packer's decision reads go on after couple N
     - Equivalent. The three extra reads fill lanes N mod 16 to N mod 16 + 2 of the gather
       register, which are never written out, because N mod 16 is 0, 4, 8 or 12, no lane 15 is
       reached and the final write comes before them. The next burst restarts at lane 0.
   * - top 5
     - ``u_engine3.u_input.u_demap1``, ``-q36`` changed by 2
     - Equivalent. It changes only the 16QAM metric of point 6 of the second symbol, which
       reaches LLR positions 2 and 3 only, and those are never selected (engine 3).
   * - top 10
     - ``men_q`` of a forward-metric SRAM without its reset
     - Equivalent. ``wen_q`` keeps its reset, so the macro can only read while the engine is in
       reset. Enables are 0 in reset, so ``men_q`` is 0 from the next edge, and read data taken
       in reset is never used.
   * - top 12
     - bit 5 of the scaled imaginary part stuck at 1 in the compare with 127
     - Equivalent. Setting bit 5 of an 11-bit signed value changes no result of ``> 127``.
   * - top 28
     - ``u_engine3.u_input.span[1]`` toggles every cycle after ``start``
     - Not reached. It matters only at a code-2 window top reached an odd number of cycles
       after ``start``. A copy of the input stage with this change printed each window top and
       each extra read. Over every legal N with every modulation and rate (963 bursts with random
       symbols, each run for its first three half-iterations), all 20,979 code-2 tops came with ``span`` at its
       own value and no extra read was made, and the same held in the engine runs workload,
       8psk, 16qam and backpressure. Were it reached, it would add one symbol read and one cycle
       of the input stage's lead over the SISO. It stays a survivor.
   * - top 104
     - the SISO's ``last_offset`` follows the couple count every cycle
     - Equivalent. The couple count changes only when a decode starts, with the SISO idle, and
       every use of ``last_offset`` is gated by ``busy_q`` or reaches only the forward-metric
       SRAM addresses with no enable.

Equivalence step
----------------

With a wall budget of 2 s on the engine's synthesized netlist, the step already exited 2 and
printed the checker's verdict, inconclusive because the budget ran out. Its exit status was its
only test, and it stopped with no message of its own when the verdict line was missing. It now
takes the budget from ``EQUIVALENCE_BUDGET_S`` and passes only on exit 0 with an equivalent
verdict, every compare point compared (more than none) and no difference. Otherwise it prints the
reason and fails. ``tests/cases/equivalence_undecided_bad/run.sh`` runs it with 2 s and 600 s:

::

   equivalence test undecided: ok, exit 2 (equivalence: FAIL for tdec_engine: checker exit 2; ...
     0 of 0 compare points compared)
   equivalence test proved: ok, exit 0 (equivalence: PASS for tdec_engine, every compare point proved)

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - engine bench (design description's runs)
     - 7 of 7 pass (SO6)
     - 7 of 7 pass, and 2 more runs pass under ``[[extra_bench]]``
   * - top bench (design description's runs)
     - 12 of 12 pass (SO5)
     - 12 of 12 pass, and 3 more runs pass under ``[[extra_bench]]``
   * - engine mutants, all / control
     - 28 of 30 (1 proved equivalent) / 19 of 20 (SO6)
     - 28 of 30 (1 proved equivalent) / 19 of 20, survivors 3, 27 and 101
   * - top mutants, all / control
     - 26 of 30 / 19 of 20 (SO5)
     - 26 of 30 / 19 of 20, survivors 5, 10, 12, 28 and 104
   * - equivalence step on an undecided proof
     - exit 2, verdict line only
     - exit 2, with the reason

Not done
--------

- The bench check does not run the new runs, because the top's design description is at twelve.
- Bursts in flight are covered by the ring-reset sweep only. A core reset discards them.
- The descriptor lookup in the very cycle of a commit is reached only by chance, as in
  ``+test=rewrite``.
- Mutant 28 of the top has no test, and the seven others are equivalent by the reasoning above,
  not by a proof of the sign-off command.
- The lock check failed in every run, because ``signoff/tdec_top.limits.toml`` differs from the
  locked copy (it lacks the ``die_area_um2`` goal).
