SO9: the engine's run found again by the top's levels and LVS checks
====================================================================

The top's ``levels`` check and its LVS item ``inside/tdec_engine`` look for
the engine's own run by the SHA-256 of the GDS file that the engine's
``[[macro]]`` entry names. They look for that hash among the ``inputs`` of
the engine's ``report.json``, and the sign-off writes there only files below
the project's root. Runs SO5, SO6 and SO8 were started with ``build`` set to
the absolute path of the build folder, which lies outside the checkout, so
no layout file of the engine entered its report. The SO6 report lists 24
inputs (RTL, bench, constraints and the design file) and no DEF or GDS, and
the scripts of that run name the build folder by its absolute path:

.. code-block:: text

   set ::so::def "/var/cache/tdec/build/tdec_engine/eco/tdec_engine.def"

An engine run with ``-D build=build``, as ``[vars]`` and the Makefile give
it, records both layout files (see below for the run). A ``build`` that is a
link out of the checkout serves, because the command compares the paths as
they are written:

.. code-block:: text

   "build/tdec_engine/eco/tdec_engine.def": "5bb1c58c50e55987041f08d6e63aadd475486f00c35b589dd186843a3c8cea9c",
   "build/tdec_engine/eco/tdec_engine.gds": "269e585885a505713832aa20f5a53c6b971d9ee76d55f47b86931c1e9d3a6644"

The merge was not at fault. A KLayout comparison found all 244 cells of the
engine's tree in the top's GDS under their own names, with the same shapes
and placements as in the engine's GDS. The 13 via cells that the top's DEF
shares by name with the engine are equal to the engine's. The merge did
stamp the time of writing into the GDS header and into every cell, so a GDS
merged again from the same layout got a new hash. The engine's GDS merged
again without the stamps differs from the file that SO6 judged in 3,430
bytes, which are the 14 nonzero stamp bytes of each of its 245 library and
cell headers. That is how the rebuild during SO5 lost the engine's earlier
run.

Fix
---

``flow/finish/merge_gds.py`` now writes no time stamps and prints the hash of
the file it wrote. Two merges of the engine's ECO DEF gave the same file
(sha256 ``25f0d66d1d8c7677...``), whose 244 cells equal those of the GDS
that SO6 judged. ``signoff/tdec_top.toml`` notes beside the engine's
``[[macro]]`` entry that the engine's run must read its GDS below the
project's root.

The merge script is an input of the finish stage, so the next build runs
finish and ECO again at both levels. The engine's GDS then gets a new hash
once, and its whole run must follow that rebuild.

Rerun
-----

The engine's drc and lvs ran with ``signoff run signoff/tdec_engine.toml
--only drc,lvs -D build=build -j 4`` on the L8 engine GDS that SO6 judged
(drc 1,475 s, lvs 1,975 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1475 s
   PASS  lvs          12 of 12 items passed, 1975 s
   SIGNOFF PARTIAL tdec_engine (not signed off): 2 passed; not run: ...

The top's two checks then ran with ``signoff run signoff/tdec_top.toml
--only lvs,levels -D build=COPY -j 4`` on a copy of the build. The copy
holds the top's ECO DEF, the engine's GDS (the file SO6 judged, byte for
byte), the engine's abstract and the report of the engine run above. The
top's GDS in it was merged again with the changed script.

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 940 s
           fail pending/inside/tdec_engine: nothing fails under the pending row tdec_top:lvs:inside/tdec_engine: remove the row
           note: black boxes, not checked inside: tdec_engine (passed in /var/cache/tdec/lvsdev/build/signoff/tdec_engine/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   OPEN  levels       0 of 1 items passed, 1 s
           fail tdec_engine: /var/cache/tdec/lvsdev/build/signoff/tdec_engine/report.json says PARTIAL [open: ...]

The same two checks on the same copy, with the SO6 report put back in place
of the new one, failed as SO8 did (lvs 826 s):

.. code-block:: text

   ERROR lvs          11 of 12 items passed, 826 s
           error inside/tdec_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 1 s
           fail tdec_engine: no run of its own has judged this GDS; see 'signoff help levels'

.. list-table::
   :header-rows: 1

   * - Item
     - SO8
     - SO9, SO6 report
     - SO9, new engine report
   * - lvs ``inside/tdec_engine``
     - error, nothing shows that this macro is clean
     - the same
     - passes, the engine is a black box that passed in its own run
   * - lvs, the other 11 items
     - pass
     - pass
     - pass
   * - levels ``tdec_engine``
     - no run of its own has judged this GDS
     - the same
     - the engine's run is found, and says PARTIAL

LVS now fails only on its pending row, under which nothing fails. levels
finds the engine's run but needs a whole run that says PASS, and no whole
run of the engine was made with ``build`` below the root. It stays open
until that run.

The top's DRC
-------------

The top's DRC of SO5 black-boxed only the SRAM that the top itself places:

.. code-block:: text

   note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)

All three SRAMs have a ``[[macro]]`` entry in both configurations, so none
is missing there. The 24,576 ``metal1_pin_Offgrid`` markers lie in the
SRAMs of the engines (4,096 in the 512x32 pairs, 4,096 in the 512x64 and
16,384 in the 64x64 ones) and none in the top's two burst stores. The
command takes for black boxes the kit's macros that the judged level places
itself, and a macro of the project's whose own run passed drc and lvs on the
same GDS file. The 512x64 SRAMs inside the engines were checked although the
top's own two were not.
In SO5 the engine was not found as such a macro, for the cause above, so the
top's DRC read the engine whole, its SRAMs included. The command is
therefore not at fault here. With the engine's run found, LVS takes the
engine for a black box (above), and DRC builds its black boxes from the same
list.

No DRC of the top was run after the fix, so it is not shown that the
off-grid markers are gone. By the same reasoning, the top's DRC will then no
longer see the M1.b and M2.b markers between the touching SRAMs inside the
engines either, and ``scripts/sram_gaps.py`` stays the check that counts
them.
