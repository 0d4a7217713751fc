F2: flat timing and own checks of L13
=====================================

F2 is the run of the own checks on the L13 hand-off set (build b13 as first
laid out, with the layout inputs that commit ``4b47061`` holds; the rebuild
at ``dff9c12`` gave the same DEFs), with ``make checks`` and ``BUILD`` set to that
build. Its logs and reports are in the build's ``checks/`` folder. The flat
session linked both ECO netlists (630,855 leaf cells) and read each level's
ECO SPEF of the corner, the engine's once for each instance. All 278,373 drivers had parasitics. The constraints are those
of commit ``cdd188c``, which bounds the clock-domain crossings to one core
period of each mode, 7.81 ns in ``func`` and 25 ns in ``scan_shift``.

Every check passed except ``scripts/ir_total.py``, which failed because no
sign-off report of either level existed for L13 yet. ``make checks`` therefore
ended with an error. Run again on the same build after the sign-off runs
SO11 and SO13 (the rebuilt build, with the same DEFs), ``make checks`` passed
every check, with the same figures and the summed drop:

.. code-block:: text

   ir total: VDD 0.0876% (1.051 mV) over 2 levels, limit 3.0%, met
   ir total: VSS 0.0878% (1.054 mV) over 2 levels, limit 3.0%, met
   ir total: PASS, 2 rails

Flat timing
-----------

.. list-table:: Flat timing, F1 on L8 against F2 on L13 (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS, F1
     - Setup WNS, F2
     - Hold WNS, F1
     - Hold WNS, F2
     - Result, F2
   * - func, slow
     - +0.178
     - +0.200
     - +0.218
     - +0.203
     - pass
   * - func, fast
     - +1.557
     - +1.638
     - +0.078
     - +0.070
     - pass
   * - scan_shift, slow
     - **-1.117**
     - +12.316
     - +0.272
     - +0.275
     - pass
   * - scan_shift, fast
     - +1.130
     - +16.645
     - +0.078
     - +0.070
     - pass

The total negative slack is 0 in every mode and corner. The worst setup path
in ``func`` at the slow corner lies inside ``u_engine3``, from the forward
branch-metric register to the normalization register of the forward
recursion. The worst hold path at the fast corner runs from ``scan_in[22]``
to the top's ring node (``u_ring_node.frame_data[12]``), and in the slow
corner from the burst store's write register to ``u_in.u_store1.u_macro``.

.. list-table:: Worst slack through each engine's ports, F2 (ns)
   :header-rows: 1

   * - Mode, corner, check
     - u_engine0
     - u_engine1
     - u_engine2
     - u_engine3
   * - func, slow, setup
     - +0.382
     - +0.728
     - +0.357
     - +0.352
   * - func, slow, hold
     - +0.851
     - +0.762
     - +0.662
     - +0.664
   * - func, fast, setup
     - +1.669
     - +1.812
     - +1.638
     - +1.654
   * - func, fast, hold
     - +0.292
     - +0.260
     - +0.251
     - +0.251
   * - scan_shift, slow, setup
     - +12.607
     - +12.934
     - +12.316
     - +12.319
   * - scan_shift, slow, hold
     - +0.851
     - +0.762
     - +0.662
     - +0.664
   * - scan_shift, fast, setup
     - +16.764
     - +16.916
     - +16.645
     - +16.646
   * - scan_shift, fast, hold
     - +0.292
     - +0.260
     - +0.251
     - +0.251

The scan-shift miss of F1 is gone. In F1 the crossing bound of 7.81 ns left
2.81 ns from ``ring_rst_n``, after its 5 ns of input delay, to each engine's
core-side ring reset synchronizer. Commit ``cdd188c`` sets the bound to the
core period of each mode, so the same paths now meet 25 ns in scan shift:

.. code-block:: text

   Startpoint: ring_rst_n (input port clocked by ring_clk)
   Endpoint: u_engine3/u_ring_node.u_ring_reset_sync.meta$_DFF_PP0_
      5.000    6.265 ^ input external delay
      0.252    6.890 ^ _12137_/X (sg13g2_mux2_2)
      0.224    8.928 ^ u_engine3/_049663_/X (sg13g2_mux2_2)
               9.119   data arrival time
     25.000   25.000   max_delay
     -0.335   24.665   library setup time
              15.546   slack (MET)

The slack of these paths is +15.546 ns at ``u_engine2`` and ``u_engine3``,
+15.673 ns at ``u_engine1`` and +16.101 ns at ``u_engine0``. The worst scan
shift path is now the recovery of ``core_rst_n`` at ``u_engine2``
(+12.316 ns).

Clock
-----

The two-level clock report (``clock_slow.rpt``, ``clock_fast.rpt``) met every
row at both corners.

.. list-table:: Two-level clock report, F2 (ns)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Allocation
   * - Insertion, latest sink
     - 2.464
     - 1.093
     - at most 5.1
   * - Skew over all 33,648 sinks
     - 0.317
     - 0.122
     - at most 0.7
   * - Flip-flops within the top
     - 0.084
     - 0.059
     - 0.25
   * - Flip-flops within each engine
     - 0.149
     - 0.079
     - 0.25
   * - Engine to engine and engines to the top
     - 0.046
     - 0.011
     - 0.10
   * - SRAM ahead of its registers, 30 SRAMs
     - 0.133 to 0.189
     - 0.055 to 0.080
     - 0 to 0.3
   * - Margin below the skew limit
     - 0.383
     - 0.578
     - at least 0.05

.. list-table:: ``core_clk`` at the engines' clock ports, F2 (ns, early to late)
   :header-rows: 1

   * - Corner
     - u_engine0
     - u_engine1
     - u_engine2
     - u_engine3
     - Spread of the means
   * - slow
     - 0.755 to 0.850
     - 0.762 to 0.859
     - 0.700 to 0.792
     - 0.703 to 0.796
     - 0.065
   * - fast
     - 0.331 to 0.376
     - 0.326 to 0.369
     - 0.318 to 0.363
     - 0.320 to 0.365
     - 0.013

In F1 the flip-flops within an engine spread over 0.456 ns and the share
between levels was 0.102 ns at the fast corner. The upright forward-metric
blocks of L13 removed the detours of the engine's clock nets (run L13).

Other checks
------------

.. list-table::
   :header-rows: 1

   * - Check
     - F1 (L8)
     - F2 (L13)
   * - Hold buffers, engine / top (limit 2%)
     - 1.37% / 1.77%
     - 1.29% / 1.98%
   * - Plain channels between engines (at most 40 um)
     - 40.0 um
     - 40.0 um
   * - Space markers between paired SRAMs
     - 201 M1.b, 2,576 M2.b an engine
     - 0 (three pairs, 3.84 um apart)
   * - Scan shift simulation, engine / top
     - 5 / 23 chains, 0 wrong bits
     - 5 / 23 chains, 0 wrong bits

The hold buffers of the top take 6,680.6 of 337,434.9 um2 (1.98%), close to
the limit. The channel check found the space between ``u_engine2`` and
``u_engine3`` (100 um along y) to be the band, not a plain channel.
``make pnr-check`` on the same build passed, with the outline of 11.149 mm2
listed as pending.

Not checked
-----------

- The hand-off SPEF carries one nominal extraction at both corners. Flat
  timing on the sign-off's own extraction was not run for L13.
- The typical corner, crosstalk, pulse width and scan capture are not timed
  by the script.
