SO14 and SO15: release runs of release 1.0
==========================================

Both levels were run with ``signoff run --release``, which bars every open
item of ``signoff/pending``, from a clean checkout of commit ``65ef68c``
whose ``build`` is a link to build b13 (layout L13), each into an output
folder of its own so that the whole runs SO11 and SO13 stay where the top's
levels check finds them.

The engine (SO14, 24 minutes):

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tdec_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check, which the whole run SO11 did not compare because it
wrote the figures, now finds every figure within its band of
``runs/signoff.csv``.

The top (SO15):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 1198 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
      fail die_area_um2: 1.4865e+07 (at most 9.3333e+06) [open: 14,864,784 um2 (box 4,400.0 x 3,378.4 um, run L13) against 9,333,334 um2; the same cause as floorplan_tdec_top_outline_area]
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL tdec_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top passed every check but the goals, where the outline goal fails: the
release bar takes no open item, so its row in ``signoff/pending`` no longer
holds the run open. Every other figure of the top lay within its band of
``runs/signoff.csv``. Release 1.0 is therefore not signed off at the top,
for the outline alone (``doc/release.rst``, section "Known misses").
