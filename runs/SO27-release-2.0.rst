SO27 to SO30 and F6: release 2.0 from a clean ``make signoff``
================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
``fe49963`` in the project folder, where the lock check finds the locked
limits, with ``build`` linked to an
empty folder (build so31), at 7 layout threads. It removed both levels,
synthesized and laid out the engine to its ECO stage, ran the engine's whole
sign-off (SO27), synthesized and laid out the top, and ran the top's whole
sign-off (SO28). The ``--record`` runs wrote the rows ``tdec_engine`` and
``tdec_top`` of ``runs/signoff.csv``, after release 1.0's rows had been
renamed ``tdec_engine_1_0`` and ``tdec_top_1_0``. The top's verdict stopped
the target before its last step, so the floorplan checks and the own checks
(F6) were run by hand in the same checkout with ``make pnr-check checks``,
and ``make handoff`` wrote the views (manifest PASS, 30 views). The release
runs ``signoff run --release`` followed one at a time on the same build
(SO29, SO30).

A first start in a checkout outside the project folder gave ``N/A lock``
and was stopped after the engine's layout; the recorded run passes
the lock check at both levels (3 of 3 items), so ``tb/`` is release 1.2's
bench.

The clean build repeated layout L15 of build b30 byte for byte: the ECO DEFs
are ``546f3a7a774b2322`` (engine) and ``5a80cbe20afa967c`` (top) in both, and
the port budget tables of the two hand-offs are the same files.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  gatesim      12 of 24 items passed, 393 s
           fail final/test=workload: fails from seed2: %Error: tdec_load.sv:116: Assertion failed in
           tdec_top_tb.dut.u_u_engine0.u_load.header_allowed: 'assert' failed.
   OPEN  coverage     1 of 2 items passed, 167 s
   OPEN  mutants      0 of 1 items passed, 490 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL tdec_top (not signed off): 26 passed; failed: gatesim; open: coverage, mutants, goals;
   not applicable: frozen, rebuilt, faults, record

=====================================  ======================  ======================
Figure                                 Engine (SO27)           Top (SO28)
=====================================  ======================  ======================
period_ns (goal at most 7.143)         7.143, met              7.143, met
setup slack                            +0.069 ns               +0.100 ns
hold slack                             +0.068 ns               +0.076 ns
worst setup path                       symbol SRAM read        burst store read
synthesis cells                        54,493                  14,807
cell area                              1.0511e+06 um2          3.4003e+05 um2
die area                               2.3648e+06 um2          1.498e+07 um2 (goal
                                                               9,333,334, open)
power on the workload, typical         107.05 mW               455.72 mW
IR drop, VDD / VSS                     0.025% / 0.031%         0.043% / 0.033%
coverage, lines / branches             99.2% / 97.3%           98.6% / 97.2% (SO30)
mutants caught, all / control          28 of 30 / 19 of 20     26 of 30 / 19 of 20 (SO30)
router violations, DRC, LVS            0, clean, clean         0, clean, clean
=====================================  ======================  ======================

The top's gate simulation passes on the synthesized netlist from every
start and on the final netlist from random starts 1 and 3 and from all ones,
and fails every run from random start 2 at 4 ns, inside the bench's reset.
The top's simulation runs the engines as RTL. Where the top's reset
synchronizer starts at 0, the engines' asynchronous clears, which it drives,
see no falling edge, so the engines' synchronizers keep their random start
until a clock edge, and the engine's assertion is judged before reset has
acted. The kit's flip-flops clear on the level. A trace of the same build
(the sign-off's own build command with a dump added, seed 2, run
``workload``) shows it: engine 0's ``core_rst_n`` is 0 from time 0, since the
top's synchronizer started at 0, the drop of the bench's ``core_rst_n`` at
1 ns changes nothing at the engines, and engine 0's synchronizer holds its
random start of 1 with ``header`` and ``loaded`` at 1 until the first
``core_clk`` edge. The simulation's netlist model takes each cell's clear
level at power-on, which the engines' RTL does not get. The item
stands in ``signoff/pending`` as ``tdec_top:gatesim`` with a reason that
starts with ``tool:``, and the four-state check on the final netlists stands
in for it (F6). The coverage and mutant items fail on the locked bench's run
``reset_commit`` as at L14, and the goal ``die_area_um2`` on the outline.
Engine mutants 3 and 27 (all) and 101 (control) survive.

Own checks (F6)
---------------

.. code-block:: text

   flat timing: slow setup WNS 0.048 TNS 0.000, hold WNS 0.183 TNS 0.000, engine ports setup 2.394 hold 0.835 ns
   flat timing: fast setup WNS 1.290 TNS 0.000, hold WNS 0.030 TNS 0.000, engine ports setup 5.110 hold 0.275 ns
   flat timing: scan_shift slow setup WNS 12.826 TNS 0.000, hold WNS 0.183 TNS 0.000
   flat timing: scan_shift fast setup WNS 16.886 TNS 0.000, hold WNS 0.030 TNS 0.000
   insertion, late arrival  2.288 (slow) 1.042 (fast), limit 5.100; skew 0.327 / 0.179, limit 0.700
   ir total: VDD 0.0681% (0.817 mV) over 2 levels, limit 3.0%, met
   hold buffers: PASS, every level under 2.0% of its cell area with and without spares
   channels: PASS, plain channels at most 40.0 um
   sram gaps: PASS, 3 pairs of SRAMs, no space marker between them
   scan shift: PASS, 23 chains, 32 stages, 34448 flip-flops shifted, 250 of them spares
   xcheck: 32336 checks, 0 errors

The hold-buffer shares are 1.25% (engine) and 1.66% (top) with the spares,
and 1.26% and 1.67% without. Every SRAM clock runs ahead of its registers,
0.187 to 0.252 ns at the slow corner and 0.077 to 0.107 ns at the fast one.
The hand-off's port budget tables give every engine port a positive margin,
at least +0.558 ns late (slow) and +0.056 ns early (fast).

Release runs
------------

.. code-block:: text

   SIGNOFF PASS tdec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   SIGNOFF FAIL tdec_top (not signed off): 27 passed; failed: coverage, mutants, gatesim, goals;
   not applicable: frozen, rebuilt, faults

The engine's release run (SO29) also compares its figures with the row that
SO27 recorded (record, 19 of 19 items). The top's release run (SO30) bars
every open item: gatesim fails as in SO28, and the goal ``die_area_um2`` on
the outline. Its coverage and mutant builds ran only the bench's twelve main
runs, not the extra run ``reset_commit``, so both measured their figures
(lines 98.6%, branches 97.2%, mutants 26 of 30 and 19 of 20 in the control
logic, each above its bar) and failed only because the pending rows
``tdec_top:coverage`` and ``tdec_top:mutants`` named nothing that failed in
that run. In the whole run SO28 both builds ran ``reset_commit`` and it
failed, so the rows stay. The top's figures equal SO28's (record, 16 of 16
items).
