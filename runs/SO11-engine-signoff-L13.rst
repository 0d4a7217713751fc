SO10 and SO11: the engine's whole sign-off on L13
=================================================

Both runs judged the engine of L13 in build b13. SO10 was started with
``build`` at the absolute path of the build folder, like SO5 to SO8, and
ended in SIGNOFF FAIL on its record check alone: 29 checks passed, but five
figures of ``runs/signoff.csv`` were still L8's (cell area, power, the
synthesized cells, wire length, and the longest ``set_max_delay``, 32.81 ns
against 7.81 ns since commit ``cdd188c`` gives scan shift its own bound).
Its report also held no layout file, for the cause that run SO9 found.

Before SO11 every layout stage of both levels ran again with ``make
BUILD=build`` in a clean checkout of commit ``dff9c12`` whose ``build`` is a
link to build b13 (synthesis, with the same inputs, was kept). The engine's and the top's DEF came out the same as in the
first build of b13 (content hashes ``a6075430446256bf`` and
``62c196dbeb5de4ba`` without the header lines), and the CI run on a clean
clone of the same commit built the same two DEFs. SO11 then ran
``signoff run signoff/tdec_engine.toml -D build=build --record``, which
wrote the engine's figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 53 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 324 s
   PASS  ir           2 of 2 items passed, 972 s
   PASS  lvs          12 of 12 items passed, 1448 s
   PASS  drc          3 of 3 items passed, 1652 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdec_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its report now lists the engine's ECO DEF and GDS among its inputs, so the
top can find it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SO6 (L8)
     - SO11 (L13)
   * - Setup slack, worst mode and corner (ns)
     - +0.270
     - +0.295
   * - Hold slack, worst mode and corner (ns)
     - +0.076
     - +0.088
   * - Clock skew to the engine's registers, latency (ns)
     - n/a
     - 0.159, 1.588
   * - Power on the workload (mW)
     - 102.75
     - 97.23
   * - Static IR drop, VDD / VSS
     - 0.056%
     - 0.037% / 0.027%
   * - Cell area (um2), die (um)
     - 1,063,556, 1,447.2 x 1,636.7
     - 1,033,424, 1,440.0 x 1,629.2
   * - Lines, branches covered
     - 99.2%, 97.2%
     - 99.2%, 97.2%
   * - Mutants caught, all / control
     - 28 of 30, 19 of 20
     - 28 of 30 (1 proved equivalent), 19 of 20
   * - DRC, LVS
     - clean
     - clean (the kit's SRAMs taken as black boxes)

The bench check now runs the engine's nine runs, ``ring_short`` and
``ring_long`` included (run V1). The survivors are those of V1 (3, 27 and
101), which V1 gives as equivalent by reasoning.
