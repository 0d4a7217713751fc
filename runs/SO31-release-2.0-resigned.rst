SO31 to SO34 and F7: release 2.0 signed again after the assertion change
========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
``173b19f`` in the project folder, where the lock check finds the locked
limits, with ``build`` linked to an empty folder (build r20b), at 7 layout
threads. It removed both levels, synthesized and laid out the engine to its
ECO stage, ran the engine's whole sign-off (SO31), synthesized and laid out
the top, ran the top's whole sign-off (SO32), and, since the top's verdict
let it go on, the floorplan checks and the own checks (F7). ``make
pnr-check checks`` and ``make handoff`` followed in the same checkout
(manifest PASS, 30 views), and then the release runs ``signoff run
--release``, one at a time on the same build (SO33, SO34).

What changed since SO27 to SO30 (``fe49963``): every concurrent assertion of
the RTL needs the reset released on the clock edge before (``8c97ee4``), the
engine's outline and spare count share one area walk (``2e4d87a``), and own
checks and bad cases were added (``a9e13a7``, ``173b19f``). Synthesis reads
no assertion, so the netlists, layouts and hand-off views are those of L15:
the synthesized engine netlist equals build b30's, the ECO DEFs are
``546f3a7a774b2322`` (engine) and ``5a80cbe20afa967c`` (top), the port
budget tables and the two-level clock reports equal those of SO27's build,
and the ``--record`` runs left ``runs/signoff.csv`` unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  gatesim      24 of 24 items passed, 507 s
   OPEN  coverage     1 of 2 items passed, 192 s
   OPEN  mutants      0 of 1 items passed, 545 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.498e+07 (at most 9.3333e+06)
   SIGNOFF OPEN tdec_top (not signed off): 27 passed; open: coverage, mutants, goals;
   not applicable: frozen, rebuilt, faults, record

=====================================  ======================  ======================
Figure                                 Engine (SO31)           Top (SO32)
=====================================  ======================  ======================
period_ns (goal at most 7.143)         7.143, met              7.143, met
setup slack                            +0.069 ns               +0.100 ns
hold slack                             +0.068 ns               +0.076 ns
synthesis cells                        54,493                  14,807
cell area                              1.0511e+06 um2          3.4003e+05 um2
die area                               2.3648e+06 um2          1.498e+07 um2 (goal
                                                               9,333,334, open)
power on the workload, typical         107.05 mW               455.72 mW
IR drop, worst rail                    0.031%                  0.043%
mutants caught, all / control          28 of 30 / 19 of 20     not measured (open)
gate simulation                        18 of 18                24 of 24
router violations, DRC, LVS            0, clean, clean         0, clean, clean
=====================================  ======================  ======================

The top's gate simulation, which SO28 failed from random start 2 at 4 ns on
the engine assertion ``header_allowed``, passes every run from every start.
The engines run as RTL there, and a reset that is low from time 0 has no
falling edge, so the engines' reset synchronizers keep their random start
until the first ``core_clk`` edge. Before ``8c97ee4`` the assertions judged
that first edge. A trace of seed 2 (run ``engines``, the sign-off's own build
command with a print added) shows engine 0's synchronized reset at 1 on the
first edge at 3.572 ns and at 0 from then on, and ``u_perm``'s
``stream_primed`` also failed on that edge once ``header_allowed`` had been
held off. A first form of the change, a state bit under ``ifndef
SYNTHESIS``, made the gate simulation pass but failed the design check
("one tool reads other code than another"), and was not kept. The pending
row ``tdec_top:gatesim`` (a ``tool:`` row) is removed: nothing failed under
it in a ``--only gatesim`` run on build b30's final top with the new RTL.

The coverage and mutant items fail on the locked bench's run
``reset_commit`` as in SO28, at 36.6 us: its search of 40 ``ring_clk``
falling edges finds none 1.0 to 2.0 ns after a ``core_clk`` rise. The
bench's own build from the sign-off's bench check (build b30) fails that run
with ``+period_ns`` at 7.142, 7.143 and 7.144 ns and passes at 7.145, 7.15,
7.2 and 7.81 ns. Near 7.143 ns, 28 core periods almost equal five ring
periods: the simulator's 1 ps step makes the half period 3.572 ns, the five
phases of the ring edges stand 1.43 ns apart and drift by 0.16 ns per us, so
a phase takes about 2.7 us to cross the 0.43 ns between the window and the
next phase, longer than the search. Engine mutants 3 and 27 (all) and 101
(control) survive, as in SO27.

Own checks (F7)
---------------

The figures equal F6's:

.. code-block:: text

   flat timing: slow setup WNS 0.048 TNS 0.000, hold WNS 0.183 TNS 0.000, engine ports setup 2.394 hold 0.835 ns
   flat timing: fast setup WNS 1.290 TNS 0.000, hold WNS 0.030 TNS 0.000, engine ports setup 5.110 hold 0.275 ns
   flat timing: scan_shift slow setup WNS 12.826 TNS 0.000, hold WNS 0.183 TNS 0.000
   flat timing: scan_shift fast setup WNS 16.886 TNS 0.000, hold WNS 0.030 TNS 0.000
   insertion, late arrival  2.288 (slow), limit 5.100; skew over all sinks 0.327, limit 0.700
   ir total: VDD 0.0681% (0.817 mV) over 2 levels, limit 3.0%, met
   hold buffers: PASS, every level under 2.0% of its cell area with and without spares
   channels: PASS, plain channels at most 40.0 um
   sram gaps: PASS, 3 pairs of SRAMs, no space marker between them
   scan shift: PASS, 23 chains, 32 stages, 34448 flip-flops shifted, 250 of them spares
   xcheck: 32336 checks, 0 errors
   floorplan top tests: 4 passed, 0 failed

The last line is the new bad-case test of the top's pin stages (DR-49) on
this build's routed top.

Release runs
------------

.. code-block:: text

   SIGNOFF PASS tdec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   FAIL  coverage     3 of 4 items passed, 198 s
           fail pending/*: nothing fails under the pending row tdec_top:coverage: remove the row
   FAIL  mutants      2 of 3 items passed, 967 s
           fail pending/*: nothing fails under the pending row tdec_top:mutants: remove the row
   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL tdec_top (not signed off): 28 passed; failed: coverage, mutants, goals;
   not applicable: frozen, rebuilt, faults

The engine's release run (SO33) also compares its figures with the row that
SO31 recorded (record, 19 of 19 items). The top's release run (SO34) bars every open item:
the goal ``die_area_um2`` on the outline, and the pending rows
``tdec_top:coverage`` and ``tdec_top:mutants``, under which nothing failed
because its builds ran only the bench's twelve main runs, not the extra run
``reset_commit``. It measured lines 98.6%, branches 97.2% and mutants 26 of
30 and 19 of 20 in the control logic, each above its bar, with survivors 5,
10, 12, 28 and 104 as in SO30 (run V1 gives each one's reason). Its gate
simulation passes 24 of 24, which SO30 failed, and its record item compares
16 of 16 figures with SO32's row.
