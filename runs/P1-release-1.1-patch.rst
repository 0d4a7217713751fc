P1: release 1.1's patch and spare cells on L13
==============================================

P1 ran the new patch stage on a copy of build b13 (L13) in build b14,
with ``make pnr-tdec_engine-patch pnr-tdec_top-patch`` at 7 threads. Make
first synthesized the top again from the release 1.0 copy of
``tdec_regs.sv``: the netlist came out with the same hash as L13's
(``737cb2db8ffc808b``), so no layout stage ran again, and the engine's
views, written again, equal b13's byte for byte. The stage took about
50 s a level.

Wires of the untouched nets
---------------------------

The first run held every net near the patch as special wires and
stopped in the router's pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for spare_c01_tie0/L_LO (sg13g2_tielo). 148 pins have none
   (...). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The spares had gone to free sites under base wires: Metal2 runs
north-south over the rows, and where it covered every track above a pin
the held wires left no via. Leaving free the nets whose lower wires
crossed a new cell let the router finish, but the DEF comparison then
showed 107 nets with the same connections and new wires in the engine.
The cells now go to sites clear of the base wires instead: no base
Metal1 or Via1 inside the cell and a free Metal2 track over each pin
(0.45 um from other Metal2), searched within 40 um and then 120 um. 146
of 756 engine cells moved for it (3 of them beyond 40 um, in cluster c04),
72 of 359 at the top, and no net was left free.

============================  ==============  ==============
Engine                        Nets held only  Clear sites
============================  ==============  ==============
router's pin access           148 pins shut   all reached
nets left free                334             0
untouched nets rerouted       107             0
router violations             0               0
============================  ==============  ==============

The sign-off's frozen check then failed to read the patched netlist, as
each patch cell and its output net had one name:

.. code-block:: text

   ERROR: Cannot add cell `\spare_c00_tie0' because a signal with the same name was already
   created at .../layout/final.v:57198.7-57198.21!

The nets are now named ``spare_CLUSTER_tieN_low`` and ``CELL_out``.

The top's first sign-off on this build (SO17) then failed its fanout
check, since the patch's address decode loaded four address registers
that already drove the cells' limit of 8. The stage now buffers such nets
(four buffers, two base loads moved), and the figures below are those of
the stage after that change.

Result
------

======================================  ================  ================
Patch (``reports/patch*.rpt``)          Engine            Top
======================================  ================  ================
patch cells                             0                 107, 1,025 um2
spare clusters, area                    36, 10,386 um2    12, 3,462 um2
cells added                             756               359
base cells moved, resized, removed      0                 0
nets added                              180               167
nets rewired (and so rerouted)          0                 139
other nets rerouted                     0                 0
fill removed, added                     1,579, 1,113      1,432, 1,244
router violations, unrouted nets        0, 0              0, 0
setup, hold before (ECO set)            +0.199, +0.095    +0.371, +0.073
setup, hold after                       +0.195, +0.095    +0.370, +0.072
utilization, floorplan check            62.38% (62%)      not judged
======================================  ================  ================

The 4 ps of setup that the engine lost are in the new extraction, which
now sees the spares' tie wires beside base nets; no path runs through a
spare. The worst paths through the top's patch cells
(``reports/patch_paths.rpt``) have +2.13 ns of setup slack (into
``u_ring_node.answer_data[0]``) and +0.28 ns of hold slack (into
``u_regs.crc_failures[0]``), so no repair was needed.

Equivalence
-----------

``tools/equivalence.sh`` proved the patched top equal to the changed RTL
(``Verdict: EQUIVALENT (exit 0)``, hints from ``make resynth-top``). The
same step on the base (the ECO set of L13) against the changed RTL found a
difference, with ``u_ring_node.answer_data[0]`` as the failing register.
The sign-off's own register comparison on the base
(``signoff run signoff/tdec_top.toml --only equiv -D set=eco``) names all
that differ, and they are exactly the changed registers:

.. code-block:: text

   fail registers: 65 of 3045 registers' next states differ from the synthesised netlist:
   u_regs.crc_failures[0], u_regs.crc_failures[10], ... and 60 more
   (points.txt: 32 u_regs.crc_failures, 32 u_regs.discarded, 1 u_ring_node.answer_data[0])

On the patched set the same checks gave ``PASS equiv 6 of 6``,
``PASS rtl`` and ``PASS frozen 7 of 7`` at the top, and ``PASS frozen 8 of
8`` in the engine, once the spare flip-flops were excepted as added cells
of the logic and the clock tree.

Not run here: the whole sign-off of both levels, which SO16 and SO17 do on
this build.
