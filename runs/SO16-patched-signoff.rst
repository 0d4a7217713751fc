SO16 to SO18: whole sign-off of the patched set in build b14
============================================================

These runs judged the patch stage of run P1 in build b14 with ``signoff
run signoff/NAME.toml -D build=build`` from ``/work/main``, whose ``build``
links to the build folder, before the clean run of ``make signoff``. Both
configurations now read the patched set, hold it to its base with
``[frozen]``, and the top compares its netlist with the synthesis of the
changed RTL.

SO16, the engine (commit ``bcf54c4`` and the uncommitted sign-off
configuration of ``85fb5be``), gave SIGNOFF PASS with 31 checks, the new
frozen check among them, in 28 minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 689 s
           note: logic: frozen.except allows 72 changes
           note: clock_tree: frozen.except allows 72 changes
   PASS  lvs          12 of 12 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 1681 s
   SIGNOFF PASS tdec_engine: 31 passed; not applicable: rebuilt, levels, faults

The 72 changes are the engine's spare flip-flops, which the frozen check
counts as added registers of the logic and the clock tree. Its figures are
those of SO11 within the record's 2%: setup +0.295 ns, hold +0.088 ns,
97.24 mW, and a cell area of 1,043,810 um2 with the spares.

SO17, the top, was stopped after its electrical check failed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 352 s
           fail fanout/func/slow_1p08V_125C: 4 pins over; worst u_ring_node.reg_addr[0]$_DFFE_PP_/Q 11
           (at most 8), u_ring_node.reg_addr[3]$_DFFE_PP_/Q 11 (at most 8)

The patch's address decode had put three more loads on address registers
that already drove the cells' fanout limit. The patch stage now buffers a
base net that the patch drives over the limit (commit ``f38439e``), and the
top's patch was laid again in b14: 107 cells, the same slacks, and no other
net rerouted. SO18 (commit ``f38439e``) then gave SIGNOFF OPEN, with the
outline goal as its only open item, in 21 minutes:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  frozen       7 of 7 items passed, 276 s
   PASS  lvs          11 of 11 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1210 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN tdec_top (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

==========================  ===============  ===============
Top figure                  SO13 (L13)       SO18 (patched)
==========================  ===============  ===============
setup slack                 +0.147 ns        +0.147 ns
hold slack                  +0.076 ns        +0.077 ns
power, engines included     413.94 mW        413.97 mW
cell area                   337,435 um2      341,920 um2
checks passed               29               31
==========================  ===============  ===============

The two checks more are frozen and the record, which SO13 did not judge.
Not run here: the release runs (``--release``), and the floorplan and own
checks, which the clean ``make signoff`` runs after both levels.
