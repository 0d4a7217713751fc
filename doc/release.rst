Thuban-TDEC releases
====================

Thuban-TDEC is the four-engine DVB-RCS2 turbo decoder of a satellite hub
burst receiver, drawn in IHP SG13G2 for a 128 MHz core clock as an L around
the burst demodulator. It goes to chip integration as one hard block,
``tdec_top``, with four placed copies of the hardened engine
``tdec_engine``. *Thuban-TDEC integration notes* describe its outline, pins,
clocks, power, test and spare cells for your chip.

Release 1.1
-----------

Release 1.1 is commit ``3e3c6c6``, which records the figures of its runs.
Its build inputs are those of commit ``e0da5c7``, on which ``make signoff``
ran end to end from an empty build folder (runs SO19, SO20 and F3) and ``make
handoff`` built the views (manifest PASS, 30 views). It is the layout of
release 1.0 (L13) with a functional ECO on the routed top and spare cells in
both levels, made by the patch stage (``flow/patch/``); the rebuilt base
equals L13 byte for byte. Commit ``16a7e67`` later shares the patch stage's
box tests between its scripts; run again on build b14, the stage gave the
same patched DEFs, netlists and GDS of both levels byte for byte.

============  ========================================================
Level         Whole run of ``make signoff``
============  ========================================================
tdec_engine   SIGNOFF PASS (SO19)
tdec_top      SIGNOFF OPEN, on the outline goal alone (SO20)
============  ========================================================

What changed from release 1.0:

- CRC_FAILURES and DISCARDED stop at 0xFFFFFFFF instead of wrapping to 0, and
  a write still clears them. BURSTS_IN and BURSTS_OUT keep wrapping. The top's
  ID reads 0x7DEC0101. The engine's logic and ID do not change.
  *Thuban-TDEC interface*, section Top registers, gives the counter table,
  and ``doc/design_review.rst`` (DR-22 to DR-35) the review of the change.
- The top's patch adds 107 cells (the saturation logic, the new ID bit and
  four fanout buffers). The DEF comparison of the base and the patched set
  counts, at the engine and the top: 756 and 359 cells added, no base cell
  moved, resized or removed, 180 and 167 nets added, 0 and 139 base nets
  rewired, no other net rerouted, and fill taken out and put back around the
  new cells (1,579 and 1,432 fill cells removed, 1,113 and 1,244 added).
- Spare cells: 36 clusters in each engine and 12 at the top, 1% of each
  level's logic area, beside the control logic and spread by logic area,
  every input tied low and every output open, on no scan chain. A later fix
  can be made in the metal and via layers alone.
- The engine's utilization with its spares is 62.38% against the
  specification's 62% (routed, within the floorplan check's half point).

Release 1.0
-----------

Release 1.0 is commit ``65ef68c``. Its build inputs are those of commit
``f6bba39``, from which layout L13 was laid out, its hand-off built and its
whole sign-off runs made; later commits change documents and run records,
and move two bench checks into the shared bench file with the same
assertions.

============  ========================  ===========================================
Level         Whole run                 Release run (``signoff run --release``)
============  ========================  ===========================================
tdec_engine   SIGNOFF PASS (SO11)       SIGNOFF PASS (SO14)
tdec_top      SIGNOFF OPEN (SO13)       SIGNOFF FAIL, on the outline goal alone, (SO15)
============  ========================  ===========================================

The release run bars every open item, so the top's outline goal fails it.

Contents
--------

The repository holds the sources, and ``make handoff`` builds the views from
them. The views are not committed, and the manifest of a hand-off names the
build, the commit and the command of every file.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Part
     - Where
     - Contains
   * - Hand-off views
     - the folder of ``make handoff`` (``build/handoff`` by default)
     - GDS of the engine and of the merged top, LEF and Liberty (slow,
       typical, fast) of the engine and of the subsystem, each level's
       netlist with and without supplies, the flat netlist with and without
       supplies, each level's SPEF at the slow and fast corners, each level's
       SDC in ``func`` and ``scan_shift``, the engine port budgets and the
       two-level clock report at both corners, and ``manifest.tsv``
   * - RTL
     - ``rtl/common``, ``rtl/engine``, ``rtl/top``, with the file lists in
       ``designs/``, and ``rtl/release_1_0`` with the release 1.0 copy of the
       top's registers, from which the layout's base is synthesized
     - the engine, the top and the wrappers of the SRAMs, clock gates and
       synchronizers
   * - Constraints
     - ``constraints/``
     - each level in each mode, the shared environment and the clock-domain
       crossings
   * - Flow
     - ``Makefile``, ``flow/``, ``scripts/``, ``tools/``
     - synthesis, floorplan, power grid, placement, clock tree, routing, ECO,
       patch and hand-off stages, the own checks, and the tool commands with
       their versions (``tools/README.rst``)
   * - Sign-off configuration
     - ``signoff/``
     - each level's configuration and locked limits, and ``signoff/pending``
       with every open miss
   * - Verification
     - ``tb/``, ``model/``, ``tests/``
     - the testbenches, the reference model, its test cases, and the bad
       inputs on which every own check must fail
   * - Documents
     - ``doc/``, ``runs/``
     - the specification, the interface, the design review, the integration
       notes and the record of every run

Rebuilding
----------

You need the tools that ``README.rst`` names, the IHP SG13G2 PDK under
``$PDK_ROOT`` and the machine's ``signoff`` command. From a clean checkout of
the release commit, with ``build/`` as the output folder unless you set
``BUILD``, the same commands build either release. At release 1.1 they lay
out the base of release 1.0 from ``rtl/release_1_0/tdec_regs.sv`` and then
run the patch stage, so ``make pnr-patch`` gives the set of release 1.1 and
``make pnr-eco`` that of release 1.0. A checkout of ``65ef68c`` builds
release 1.0 alone, as before: ``make pnr-eco`` in a clean checkout of it gave
the DEFs of L13 byte for byte (engine ``a6075430446256bf``, top
``62c196dbeb5de4ba``, the first 16 digits of their SHA-256) in 9.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Result
   * - ``make synth``
     - synthesizes the engine, lays it out to its ECO stage for the timing
       view that the top reads, and synthesizes the top
   * - ``make pnr-eco``
     - lays out both levels to the routed ECO set, with the route check
       (release 1.0's final set)
   * - ``make pnr-patch``
     - adds the patch stage to both levels, with the route check and the DEF
       comparison against the ECO set (release 1.1's final set)
   * - ``make equivalence-engine equivalence-top equivalence-top-base``
     - proves each final netlist equal to its RTL, and the top's base equal to
       release 1.0's RTL and unequal to the changed RTL
   * - ``make bench-limit prove-counters``
     - runs the two limit runs of the top bench with their counter presets,
       and proves the counter table on the register block
   * - ``make handoff``
     - writes the hand-off views and checks the manifest
   * - ``make signoff``
     - rebuilds every level from nothing, runs the whole sign-off of each
       level and then the floorplan checks and the own checks

The layout runs at a fixed thread count (``PNR_THREADS``, 7) so that a run
repeats exactly. The hand-off steps only read and time finished databases and
run at ``HANDOFF_THREADS`` (4). ``make signoff`` removes both levels from the
build folder before it starts, so give it a folder of its own if you want to
keep an earlier build.

Known misses
------------

The design is not signed off. ``signoff/pending`` lists every miss with its
figure, in two rows with one cause:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Figure
     - Cause
   * - Outline (``floorplan_tdec_top_outline_area``)
     - 11.149 mm2 against 7 mm2 (run L13)
     - The engine is 2.346 mm2 (1,440.0 x 1,629.2 um) against a budget of
       1.452 mm2, because its fixed storage and 48 ACS lanes take 2.1 times
       the 444,149 um2 that the outline leaves for its cells. Three attempts
       (runs S3 to S5) recovered at most 9.6% without cutting a requirement.
   * - Die area goal of the top (``tdec_top:goals:die_area_um2``)
     - 14,864,784 um2 (box 4,400.0 x 3,378.4 um, run L13) against
       9,333,334 um2
     - the same cause as the outline

These weaknesses fail no check and are not entries of ``signoff/pending``:

- No run of the sign-off's bench reaches 0xFFFFFFFF, since that takes 2^32
  events. The limit runs preset the counters inside the design and therefore
  run apart (``make bench-limit``), and ``make prove-counters`` proves the
  counter table on the register block alone. The sign-off's coverage and
  mutants do not count them, so a mutant of the full test would survive
  there, and the clearing write of CRC_FAILURES with its event
  (``rtl/top/tdec_regs.sv``, line 120) is listed as not reached (DR-35).
- The specification gives the edge at which DISCARDED counts a beat, but not
  the edges at which BURSTS_OUT and CRC_FAILURES count (DR-33).
- Three spare cells of engine cluster c04 found a site clear of the base
  wires only up to 120 um from their cluster, which spreads c04 over
  89 x 151 um; c08 spans 30 x 79 um.

- Mutant 28 of the top (an inverted bit of the input stage's span register
  at a burst's start) survives, and no test was found that reaches it
  (run V1). The other survivors of both levels are equivalent by reasoning,
  which V1 gives.
- The engines' scan ports miss their functional port budgets in the
  hand-off's budget tables, by up to 1.582 ns at the slow corner, and
  ``scan_out`` keeps 0.003 ns less than its early budget at the fast corner,
  because the top's 5 ns of external delay on its scan ports takes the whole
  top share. Flat timing through these ports passes in both modes (F3).
- The hand-off SPEF carries one nominal extraction at both corners, and the
  subsystem's Liberty rests on the engines' own views, so its figures are
  estimates.
- The kit's extra DRC rules and density were not run at either level
  (``decks.extra_rules`` is false above 10,000 cells), and the kit's SRAMs
  are black boxes in both levels' DRC and LVS.
