SO19, SO20 and F3: release 1.1 from a clean ``make signoff``
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran end to end in a clean checkout of
commit ``e0da5c7``, with ``build`` linked to an empty folder (build b15), at
7 layout threads. The target removed both levels, synthesized and laid out
the engine to its patch stage, ran the engine's whole sign-off (SO19),
synthesized the top from the release 1.0 copy of its registers and the
changed RTL, laid the top out to its patch stage, ran the top's whole
sign-off (SO20), and then the floorplan checks and the own checks (F3). It
took 64 minutes and exited 0. The ``--record`` runs wrote
``runs/signoff.csv``.

The base came out as L13 and the patch as P1, byte for byte:

==========================  ==================  ==================
DEF, SHA-256 first 16       Build b15           Build b14 (P1)
==========================  ==================  ==================
engine, ECO set (L13)       a6075430446256bf    a6075430446256bf
engine, patched set         c0fa278d5424f71c    c0fa278d5424f71c
top, ECO set (L13)          62c196dbeb5de4ba    62c196dbeb5de4ba
top, patched set            771ea57b10f8e953    771ea57b10f8e953
==========================  ==================  ==================

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tdec_engine: 30 passed; not applicable: rebuilt, levels, faults, record
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.4865e+07 (at most 9.3333e+06) [open: 14,864,784 um2 ...]
   SIGNOFF OPEN tdec_top (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The record check is not applicable in a run that writes the record. The
figures equal those of SO16 and SO18:

=====================================  ======================  ======================
Figure                                 Engine (SO19)           Top (SO20)
=====================================  ======================  ======================
setup / hold slack                     +0.295 / +0.088 ns      +0.147 / +0.077 ns
power on the workload                  97.24 mW                413.97 mW
cell area                              1,043,810 um2           341,922 um2
static IR drop, VDD / VSS              0.037% / 0.027%         0.050% / 0.061%
lines / branches covered               99.2% / 97.2%           98.8% / 97.5%
mutants caught, all / control          28 of 30, 19 of 20      26 of 30, 19 of 20
frozen against the ECO set             8 of 8                  7 of 7
DRC, LVS                               clean, 12 of 12         clean, 11 of 11
=====================================  ======================  ======================

Own checks (F3)
---------------

``pnr-check`` passed both levels' placed and patched floorplans but the
outline, which is pending (11.149 mm2 against 7 mm2). On the patched sets it
reports the engine's utilization with spares, 62.38% against 62% (routed,
within half a point), and 72 and 24 spare flip-flops on no chain.
``make checks`` passed every check on the patched sets:

==========================================  ======================  ======================
Check                                       F2 (L13)                F3 (release 1.1)
==========================================  ======================  ======================
flat timing func, setup slow / hold fast    +0.200 / +0.070 ns      +0.195 / +0.071 ns
flat timing scan shift, setup / hold        +12.316 / +0.070 ns     +12.307 / +0.071 ns
clock insertion, slow / fast                2.464 / 1.093 ns        2.464 / 1.093 ns
clock skew, slow / fast                     0.317 / 0.122 ns        0.318 / 0.122 ns
engine flop spread, top spread (slow)       0.149 / 0.084 ns        0.150 / 0.084 ns
between levels, slow / fast                 0.046 / 0.011 ns        0.046 / 0.011 ns
hold buffers, engine / top                  1.29% / 1.98%           1.27% / 1.95%
IR sum of both levels, VDD / VSS            0.088% / 0.088%         0.088% / 0.088%
plain channels                              40.0 um                 40.0 um
markers between SRAMs                       0                       0
scan chains flushed, engine / top           5 / 23                  5 / 23
==========================================  ======================  ======================

The hold-buffer shares fell because the spares add to the cell area. The
flat setup slack follows the engine's, which lost 4 ps in P1.

Hand-off
--------

``make handoff`` then ran in the same checkout and build, at 4 layout
threads, and wrote the views of the patched sets with the patched engine's
views:

.. code-block:: text

   manifest: PASS 30 views in /work/rel11/build/handoff/manifest.tsv

The engine port budgets moved by at most 11 ps from those of L13. The scan
ports still miss their functional budgets (late margin down to -1.582 ns at
the slow corner), and ``scan_out``'s early margin at the fast corner is now
-0.003 ns against +0.001 ns; flat timing through these ports passes (F3).
Not run: the release runs (``signoff run --release``), whose bar the top's
open outline goal fails as at release 1.0.
