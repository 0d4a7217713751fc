SO12 and SO13: the top's whole sign-off on L13
==============================================

Both runs judged the top of L13 in build b13 with ``signoff run
signoff/tdec_top.toml -D build=build --record``, from a clean checkout whose
``build`` is a link to the build folder, so that the engine's run SO11 is
found by the hash of the engine's GDS (run SO9).

SO12 (commit ``ead8af0``) was stopped after its LVS failed on the GDS
itself:

.. code-block:: text

   FAIL  lvs          1 of 3 items passed, 330 s
           fail gds/cells: 2 cells differ between the GDS and the database: u_engine3 (tdec_engine)
           is not at (3680.00, 824.59) in the GDS, only the GDS has a tdec_engine at (3680.00, -804.59)

The layout reader of the GDS merge takes relative LEF paths from the DEF's
folder. Given the build folder as ``build``, as ``make signoff`` gives it,
the merge found no engine LEF, so the mirrored engine 3 was placed without
its height (at y = 10 um with the mirror, so that it hung below the die).
The first build of L13, with an absolute build path, had placed it right.
Commit ``f6bba39`` passes absolute LEF and map paths, and ``make`` then
wrote both levels' GDS again. The engine's GDS came out byte for byte the
same (sha256 ``84c727a2f8d1...``), so SO11 still judges it, and the top's
GDS now holds engine 3 at (2,960.0, 10.0) to (4,400.0, 1,639.18) um.

SO13 (commit ``f6bba39``) then gave:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1450 s
           note: black boxes, not checked inside: tdec_engine (passed in build/signoff/tdec_engine/report.json)
   PASS  drc          3 of 3 items passed, 1458 s
           note: black boxes, not checked inside: tdec_engine (passed in build/signoff/tdec_engine/report.json)
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 1.4865e+07 (at most 9.3333e+06) [open: ...]
   SIGNOFF OPEN tdec_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The top's DRC and LVS now take each engine for a black box that passed in
its own run, as SO9 foresaw: the off-grid pin markers inside the engines'
SRAMs of SO5 are gone with the cause, and the SRAMs' own spacing is judged
by ``scripts/sram_gaps.py`` on the engine's GDS, where it passes. The whole
run took 33 minutes, against 2 h 15 min for SO5, which read the engines
whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - SO5 (L8)
     - SO13 (L13)
   * - Verdict
     - FAIL (drc, lvs, levels)
     - OPEN (goals: die_area_um2)
   * - Setup slack, worst mode and corner (ns)
     - +0.060
     - +0.147
   * - Hold slack, worst mode and corner (ns)
     - +0.086
     - +0.076
   * - Power on the workload, engines included (mW)
     - n/a (engines at 0 W)
     - 413.94
   * - Static IR drop, VDD / VSS
     - 0.050%
     - 0.050% / 0.061%
   * - Lines, branches covered
     - 98.6%, 97.2%
     - 98.8%, 97.5%
   * - Mutants caught, all / control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Burst interval, four engines (cycles)
     - 2,484
     - 2,484
   * - DRC, LVS
     - 35,684 markers, 11 of 12
     - clean, 11 of 11
   * - Die area (um2)
     - 15,004,611
     - 14,864,784

The survivors are those of run V1 (5, 10, 12, 28 and 104): 5, 10, 12 and
104 are equivalent by reasoning, and 28 stays without a test. ``make
checks`` on the same build then added both levels' drops: 0.088% on VDD and
0.088% on VSS against 3%.
