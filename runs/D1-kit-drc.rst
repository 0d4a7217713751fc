D1: the kit's extra DRC rules and density on release 2.0
========================================================

The sign-off runs the kit's main DRC rules (``extra_rules = false``) and no
density rules. D1 runs the rest with the kit's own ``run_drc.py``, through
``scripts/kit_drc.sh`` as ``make kit-drc`` does, on release 2.0's final
streams of build r20b (clean ``make signoff`` of ``173b19f``, layout L15):
the whole deck but density (``full``, the extra rules included, in four
parts) and the density rules alone (``density``, two threads). The four
runs went side by side with other work on the machine.

==========  =======  =========================  ==================  ===================================
Level       Mode     Rules                      Time                Markers
==========  =======  =========================  ==================  ===================================
engine      full     862 rule categories        7,324 s             5,632, all ``metal1_pin_Offgrid``
                                                                    inside the kit's SRAMs
engine      density  density                    944 s               52 in 12 rules, no fill
top         density  density                    5,986 s             406 in 14 rules, no fill
top         full     862 rule categories        13,878 s            26,624, all ``metal1_pin_Offgrid``
                                                                    inside the kit's SRAMs
==========  =======  =========================  ==================  ===================================

Engine
------

Every marker of the whole deck is the off-grid rule on the Metal1 pin layer
(``3.1 metal1_pin_Offgrid``, a 5 nm drawing grid): 1,536 inside the cells of
the kit's 512x64 and 512x32 SRAMs and 4,096 at the engine's level, at pin
edges such as (609.08, 1161.409). The engine-level markers were read against
the seven SRAMs' placed outlines from the engine's DEF and the SRAMs' LEF
sizes, a one-off reading that is not a committed check: all 4,096 lie inside
an SRAM. They are the kit's SRAM pin shapes, whose edges stand on a 1 nm
grid, and no shape that the flow draws is off grid.

Top
---

The top's off-grid table, which reads the four engines' streams as placed,
gives 26,624 markers of the same rule. ``scripts/drc_in_macros.py`` places
every one inside an SRAM, of an engine or of the top's two burst stores:

.. code-block:: text

   drc in macros: 26624 markers, 4 engines, 7 SRAMs in each, 2 at the top
   drc in macros: metal1_pin_Offgrid: 26624 inside SRAMs, 0 outside
   drc in macros: PASS, every marker lies inside a kit SRAM of an engine or of the top

Before this run the script took no account of an SRAM's own orientation,
so the engine's four 64x64 SRAMs, placed W and FW, were measured unturned,
and it knew no SRAM of the top; on this report it failed 16,960 markers that
lie inside those SRAMs. It now swaps width and height for a quarter turn and
adds the top's SRAMs, and ``tests/cases/drc_in_macros_bad`` gains a turned
SRAM and a top SRAM (11 of 11 as expected). No other table of the top has a
marker. The extra rules (the ``sg13g2_maximal`` table, 292 rules) ran for
13,868 s and ended with none:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 13867.93 seconds
   Violated rules are : {'metal1_pin_Offgrid'}

So every marker of the top's whole deck lies inside an SRAM, and no marker
lies outside one. The stream read is that of build r20b, whose GDS equals
L15's in build b30 (SHA-256 ``3b18256f4cd21c00``).

Density
-------

The streams carry no metal fill and no Activ or poly filler, so every global
density rule fails at both levels. The top's figures are over its bounding
box of 4,414.6 x 3,394.1 um, which includes the notch of the L, and the
engine carries no TopMetal2:

==========  =========  ===========  ===========
Rule        Minimum    Engine       Top
==========  =========  ===========  ===========
AFil.g      35%        34.7%        25.0%
M1.j        35%        30.1%        21.3%
M2.j        35%        16.6%        11.6%
M3.j        35%        18.3%        13.1%
M4.j        35%        19.8%        13.9%
M5.j        35%        12.6%        8.8%
TM1.c       25%        23.1%        16.7%
TM2.c       25%        0%           24.0%
==========  =========  ===========  ===========

The engine's local windows fail 12, 12, 8 and 12 times on Metal2 to Metal5.

The local rules (at least 25% in every 800 x 800 um window) fail in 23
windows for Activ and 27, 88, 87, 85 and 88 windows for Metal1 to Metal5,
from 0% in the notch and the channels up to 24.8%. No maximum density rule
and no slit rule fails. The integration notes leave fill to the chip.

Open
----

- No fill was drawn, so density stays failed on both levels until the chip
  is filled.
