L12 and L13: SRAMs apart, and the forward-metric blocks upright
===============================================================

L12 took the gaps of runs L10 and L11 (the extrinsic pair eight sites apart,
each forward-metric pair one row apart) onto the netlist of run S3, with the
blocks still lying across the engine as in L8. Global routing took 509 s, left
861 gcell edges over capacity and ended at -4.746 ns of setup, and detailed
routing at -1.385 ns. The run was stopped there.

Cause
-----

Over an SRAM the engine has only Metal5 for wires, because the macros block
Metal1 to Metal4 and the engine routes no higher, and Metal5 runs east and
west. Each forward-metric block (784.48 um wide) therefore left no way north or
south between the engine's bands except the 40 um channel at its west end and
the east column. The clock tree builder balances on wires that take no
detour, so it did not see this. In L8, whose flip-flops lay within 0.085 ns
after the tree (placement estimate), the routed clock nets around the blocks
ran at up to 3.7 times their span, and the spread grew to 0.456 ns. The
longest clock nets of the routed L8 engine:

.. code-block:: text

   net                        sinks  routed (um)  span (um)  ratio
   clknet_5_4_0_core_clk          8      1,917.4      519.3   3.69
   clknet_0__000390_              6      2,126.9      599.6   3.55
   clknet_6_15__f_core_clk        9      1,445.9      461.5   3.13
   clknet_6_13__f_core_clk        8      1,243.8      399.1   3.12
   clknet_2_0__f_core_clk         7      2,014.7      873.5   2.31

The latest flip-flops were those of the clock gates whose nets cross a block
(``scripts/clock_gate_groups.tcl`` on the L8 ECO set with its slow SPEF,
arrival from the engine's clock port):

.. code-block:: text

   group                                   flops     min     max    mean
   u_siso.u_bypass_gate.u_gate               128   1.709   1.883   1.748
   ungated                                  3002   1.427   1.879   1.538
   u_siso.u_backward.u_state_gate.u_gate     165   1.609   1.838   1.773
   u_siso.u_llr.u_second_gate.u_gate          88   1.773   1.806   1.797
   u_siso.u_llr.u_first_gate.u_gate          253   1.748   1.774   1.763

The same detours made the data nets long: a 182 fF net round a block in L10
and the LLR unit's path on a long Metal5 route in SO7.

Fix
---

L13 stands both forward-metric blocks upright (commit ``4705578``). Each block
is then 132.56 um wide and 784.48 um tall, halfway up the west part, and the
two blocks split it into three logic columns; vertical wires pass beside
them and horizontal ones cross them on Metal5. Every pair of SRAMs stands
eight sites (3.84 um) apart. On their side, the forward-metric macros' Metal4
supply pins run parallel to Metal5, so the TopMetal1 straps join them
directly: each net's straps stand 34.1 um apart, and each block is placed so
that a VDD strap crosses both the VDDARRAY! and the VDD! pins of its two
macros, which then stand exactly two pitches apart.

L13 was laid out from a clean build folder at commit ``3416e76`` with
``make synth-engine pnr-tdec_engine-eco`` at ``PNR_THREADS=7`` (build b13).

.. list-table::
   :header-rows: 1

   * - Figure (engine)
     - L8
     - L12 (stopped)
     - L13
   * - Die (um)
     - 1,447.2 x 1,636.7
     - 1,440.0 x 1,629.2
     - 1,440.0 x 1,629.2
   * - Global route: time, edges over capacity
     - n/a
     - 509 s, 861
     - 11 s, 34
   * - Setup after global route / detailed route (ns)
     - n/a / -0.155
     - -4.746 / -1.385
     - +0.208 / +0.200
   * - ECO setup / hold (ns)
     - +0.178 / +0.093
     - not reached
     - +0.199 / +0.090
   * - Cell area after the ECO (um2)
     - 1,063,556
     - not reached
     - 1,033,424
   * - Utilization, routed
     - 62.45%
     - not reached
     - 61.76%
   * - Flip-flop spread at the slow corner (ns)
     - 0.456
     - not reached
     - 0.150
   * - Space markers between SRAMs (``scripts/sram_gaps.py``)
     - 201 M1.b, 2,576 M2.b
     - not reached
     - 0

The flip-flop arrivals of L13, the same way as above:

.. code-block:: text

   group                                   flops     min     max    mean
   ungated                                  3002   1.411   1.561   1.456
   u_siso.u_backward.u_state_gate.u_gate     165   1.417   1.496   1.464
   u_siso.u_forward_bmu.u_gate.u_gate        135   1.435   1.494   1.468
   u_siso.u_llr.u_first_gate.u_gate          253   1.412   1.452   1.429

The top
-------

The top was laid out on L13's engine in the same build, with no change to
its own flow. Its ECO ended at +0.371 / +0.072 ns with 337,435 um2 of cells,
and its floorplan gives a box of 4,400.0 x 3,378.4 um (1.302:1), a notch of
2,267.0 x 1,639.2 um (25.0%) and an outline of 11.149 mm2 against 11.254 mm2
in L8.

Rebuilt from a clean checkout
-----------------------------

``make BUILD=build pnr-tdec_engine-eco pnr-tdec_top-eco`` in a clean
checkout of commit ``dff9c12``, whose ``build`` is a link to build b13, ran
every layout stage of both levels again (the stamps hold the build's path,
which had changed) and gave the same engine and top DEF as the first build
(content hashes ``a6075430446256bf`` and ``62c196dbeb5de4ba``). The CI run
on a clean clone of the same commit, with an empty home folder, built the
same two DEFs and passed 9 of 9 steps. The whole sign-off runs of L13 (SO11
and after) judged this rebuilt build.
