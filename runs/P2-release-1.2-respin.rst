P2: release 1.2's metal-only respin of the top
==============================================

P2 ran in build b14, which held release 1.1's sets (run P1), after the
repository moved each release's change into ``eco/``. Make first rebuilt the
release trees and both patch stages from the new layout of the repository,
then ran the new respin stage with ``make build/tdec_top/respin.odb`` at 7
threads. The stage took 42 to 48 s.

Rebuild of the earlier releases
-------------------------------

The top's synthesis ran again, since its RTL is now the frozen file in
``rtl/top/`` instead of the release 1.0 copy, and gave the same netlist
(``737cb2db8ffc808b``), so no layout stage up to the timing ECO ran again.
Both patch stages ran again, as their scripts had moved, and wrote the same
files as P1:

=========================  ==================  ==================
Patch set file             Engine              Top
=========================  ==================  ==================
DEF                        c0fa278d5424f71c    771ea57b10f8e953
GDS                        231c5b5851ca3cfc    0f1b0606be224c98
netlist                    8ca3c6ea7368d9d8    7d4edc2ae9705b54
=========================  ==================  ==================

Untouched nets
--------------

The first run held the wires within 30 um of a touched net, as the patch
stage does, and the DEF comparison failed:

.. code-block:: text

   def compare: FAIL 4 nets rerouted without a connection change: _09721_,
   clknet_10_51__f_core_clk, clknet_leaf_347_core_clk, u_regs.discarded\[27\]

``clknet_leaf_347_core_clk`` had gained a Metal3 jog about 60 um east of the
farthest touched net: the incremental global route had given it new guides,
and the detailed router followed them. The stage now holds every signal
net of the top but the touched ones (18,853 nets), at no cost in time.

Result
------

The stage used six spares of clusters c08 and c09 and rewired ten base pins
(``build/tdec_top/reports/respin_cells.rpt``; *Thuban-TDEC design
specification*, section Release 1.2). ``make build/tdec_top/respin.odb``,
the DEF and GDS comparisons and the equivalence steps gave:

.. code-block:: text

   def compare: PASS in 5.9 s with 44 changes listed: logic cells added 0, resized 0,
   removed as allowed 0, fill added 0, fill removed 0, nets added 6, removed 0,
   reconnected 19, rerouted 19
   gds compare: PASS 9 base layers unchanged over 261 cells, identical: engine, in 20 s
   equivalence: PASS for tdec_top, every compare point proved
   equivalence: differs at u_ring_node.answer_data[0]$_DFFE_PP_, as expected
   equivalence: differs at u_ring_node.answer_data[1]$_DFFE_PP_, as expected

=====================================  =================  =================
Top                                    Patch (P1)         Respin (P2)
=====================================  =================  =================
cells, cell area                       19,173, 341,922    19,173, 341,922
                                       um2                um2
cells added, removed, resized, moved   n/a                0, 0, 0, 0
fill cells added, removed, moved       n/a                0, 0, 0
nets added, rewired                    n/a                6, 19
other nets rerouted                    n/a                0
router violations, antenna             0, 0               0, 0
worst setup, hold slack (stage)        +0.370, +0.072 ns  +0.370, +0.072 ns
hold slack into CONTROL[2] (fast)      n/a                +0.26 ns
=====================================  =================  =================

The GDS comparison finds the nine base layers that the top's stream holds
(Activ, GatPoly, Cont, pSD, DigiBnd, SRAM, NWell, Recog.diode and
prBoundary) unchanged in all 261 cells and their instances, and changes on
Metal2 to Metal5 of ``tdec_top`` alone. The engine's stream is the same
file as release 1.1's: its SHA-256 equals that of the release build b15
(``231c5b5851ca3cfc7b523facfe50fef24d5cf7b2959d9c925cf7b7cde3430890``).

The respun top is proved equal to release 1.2's RTL, and release 1.1's top
equal to its own RTL and unequal to release 1.2's at the changed registers
alone (``make equivalence-top equivalence-top-base``). The own checks on the
release 1.2 sets (``make checks``) place the new flip-flop in the two-level
clock report at 2.240 ns mean insertion at the slow corner, and the top's
flip-flop spread rises from 0.084 to 0.097 ns against 0.25 ns.

Not checked here: the sign-off of the respun top, which ``make signoff``
runs on a clean build (runs SO21 and SO22).

Repeated after the stages' shared set writing
---------------------------------------------

Commit ``7bef623`` moved the writing of each stage's set (netlists, DEF,
SDC, merged stream) into one procedure of ``flow/common/stage.tcl`` and the
respin's release script into ``flow/respin/tdec_top.tcl``. ``make
pnr-respin`` in build b20 ran every stage of both levels again in 4.7
minutes and wrote the same files: ECO DEFs ``a6075430446256bf`` and
``62c196dbeb5de4ba``, patch DEFs ``c0fa278d5424f71c`` and
``771ea57b10f8e953``, patch GDS ``231c5b5851ca3cfc`` and
``0f1b0606be224c98``, respin DEF, GDS and netlist ``69da46e80412c5b8``,
``df137ca285aaa866`` and ``628a97a63e2e9346``, with the same route check,
DEF comparison and GDS comparison.
