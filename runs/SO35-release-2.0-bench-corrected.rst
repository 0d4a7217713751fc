SO35 to SO38 and F8: release 2.0 signed off with the corrected top testbench
============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
``d4b6bc9`` beside the locked limits, with ``build`` linked to an empty
folder (build r21), at 7 layout threads. It synthesized and laid out the
engine, ran its whole sign-off (SO35), did the same for the top (SO36), and
then ran the floorplan checks and the own checks (F8). ``make pnr-check
checks`` and ``make handoff`` followed in the same checkout, and then the
release runs ``signoff run --release``, one at a time on the same build
(SO37, SO38).

What changed since SO31 to SO34 (``173b19f``): the top testbench's
``align_to_core`` and ``clear_sweep`` window follow the core period
(``666d1f5``, run V6), the pending rows ``tdec_top:coverage`` and
``tdec_top:mutants`` are gone, and documents, own checks and bad cases were
added. No change reaches synthesis or layout, and L15 repeated byte for
byte: ECO DEFs ``546f3a7a774b2322`` (engine) and ``5a80cbe20afa967c``
(top), top GDS ``3b18256f4cd21c00`` (first 16 digits of SHA-256). The
``--record`` runs left ``runs/signoff.csv`` unchanged.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 519 s
   PASS  mutants      2 of 2 items passed, 1170 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 1.498e+07 (at most 9.3333e+06) [open: 14,980,178 um2 ...]
   SIGNOFF OPEN tdec_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The top is open on the outline alone: the goal ``die_area_um2`` and, in
the floorplan checks, ``floorplan_tdec_top_outline_area``. Its coverage and
mutant builds now take all 17 runs of the top testbench, the twelve of the
design description and the five extra runs.

=====================================  ======================  ======================
Figure                                 Engine (SO35)           Top (SO36)
=====================================  ======================  ======================
period (goal at most 7.143 ns)         7.143, met              7.143, met
setup slack                            +0.069 ns               +0.100 ns
hold slack                             +0.068 ns               +0.076 ns
power on the workload, typical         107.05 mW               455.72 mW
IR drop, worst rail                    0.031%                  0.043%
coverage, lines / branches             99.2% / 97.3%           98.9% / 97.6%
mutants caught, all / control          28 of 30 / 19 of 20     26 of 30 / 19 of 20
gate simulation                        18 of 18                24 of 24
router violations, DRC, LVS            0, clean, clean         0, clean, clean
=====================================  ======================  ======================

The top's coverage is 1,513 of 1,530 lines (98.889%) and 697 of 714
branches (97.619%), release 1.2's figures (98.9% and 97.6%). Its mutant
survivors are 5, 10, 12 and 28 (all) and 104 (control), those of run V1,
which gives each one's reason; no new survivor appeared. The engine's
survivors are 3 and 27 (all) and 101 (control), as in SO27.

Own checks (F8) and hand-off
----------------------------

The figures equal F7's:

.. code-block:: text

   flat timing: slow setup WNS 0.048 TNS 0.000, hold WNS 0.183 TNS 0.000, engine ports setup 2.394 hold 0.835 ns
   flat timing: fast setup WNS 1.290 TNS 0.000, hold WNS 0.030 TNS 0.000, engine ports setup 5.110 hold 0.275 ns
   flat timing: scan_shift slow setup WNS 12.826 TNS 0.000, hold WNS 0.183 TNS 0.000
   flat timing: scan_shift fast setup WNS 16.886 TNS 0.000, hold WNS 0.030 TNS 0.000
   ir total: VDD 0.0681% (0.817 mV) over 2 levels, limit 3.0%, met
   hold buffers: PASS, every level under 2.0% of its cell area with and without spares
   channels: PASS, plain channels at most 40.0 um
   xcheck: 32336 checks, 0 errors
   floorplan top tests: 4 passed, 0 failed

``make handoff`` wrote 30 views (``manifest: PASS 30 views``). The
two-level clock report gives an insertion of 2.288 ns and a skew of 0.327 ns
at the slow corner, 1.042 and 0.179 ns at the fast corner, each met. The
engine port budgets' worst margins are +0.558 ns late and +0.148 ns early
at the slow corner, and +1.585 ns late and +0.056 ns early at the fast
corner, every port in every mode at least 0.

Release runs
------------

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  coverage     3 of 3 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 1005 s
   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL tdec_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The release run bars every open item, so the top's (SO38) fails on the
outline goal alone. Its coverage and mutant items pass with no pending row.
The engine's (SO37) passes and compares 19 figures with SO35's row.

Not run
-------

The kit's extra DRC rules are not part of these runs; run D1 ran them on
the same streams.
