F1: flat timing and IR drop of the assembled subsystem
======================================================

F1 is the first run of the own checks in both modes on the L8 hand-off set.
``scripts/flat_timing.tcl`` now takes the mode from ``MODE`` (``func`` by
default, with the report names as before) and writes the worst paths across
each engine's ports for setup and hold (``flat_CORNER.u_engineN.setup.rpt``,
with ``scan_shift_`` before the corner in the other mode), and ``make checks``
runs it in both modes at the slow and fast corners. ``scripts/ir_total.py``
adds the static IR drop of the two levels on each rail. ``make checks``, run
on the L8 build with its outputs in a folder of its own and 4 layout threads,
took 7.5 minutes.

The flat session links both ECO netlists (``build/tdec_top/eco/tdec_top.v``
and ``build/tdec_engine/eco/tdec_engine.v``, 640,663 leaf cells, 286,270 of
them without fill), reads each level's ECO SPEF of the corner (the engine's
once for each instance, with ``read_spef -path``) and the top's constraints
of the mode (``constraints/tdec_top_func.sdc`` or ``tdec_top_scan_shift.sdc``,
which bring the uncertainties, port delays and 5% derates). All 287,671
drivers had parasitics.

Results
-------

.. list-table:: Flat timing on the hand-off set (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Result
   * - func
     - slow
     - +0.178
     - 0
     - +0.218
     - 0
     - pass
   * - func
     - fast
     - +1.557
     - 0
     - +0.078
     - 0
     - pass
   * - scan_shift
     - slow
     - **-1.117**
     - **-4.191**
     - +0.272
     - 0
     - FAIL
   * - scan_shift
     - fast
     - +1.130
     - 0
     - +0.078
     - 0
     - pass

The functional figures equal those of L8's earlier run. A session on the
same inputs read the clock at the ``core_clk`` ports of the four engines at
0.746 to 0.843 ns at the slow corner and 0.339 to 0.388 ns at the fast one
(early to late arrival), and at the ``ring_clk`` ports at 0.681 to 0.814 ns
and 0.299 to 0.382 ns. Across each engine boundary, counting every path
through that engine's ports, the worst slack is:

.. list-table:: Worst slack through each engine's ports (ns)
   :header-rows: 1

   * - Mode, corner, check
     - u_engine0
     - u_engine1
     - u_engine2
     - u_engine3
   * - func, slow, setup
     - +0.364
     - +0.407
     - +0.251
     - +0.227
   * - func, slow, hold
     - +0.799
     - +0.640
     - +0.608
     - +0.613
   * - func, fast, setup
     - +1.650
     - +1.657
     - +1.575
     - +1.557
   * - func, fast, hold
     - +0.262
     - +0.225
     - +0.270
     - +0.272
   * - scan_shift, slow, setup
     - **-1.117**
     - **-0.969**
     - **-1.053**
     - **-1.053**
   * - scan_shift, slow, hold
     - +0.799
     - +0.640
     - +0.608
     - +0.613
   * - scan_shift, fast, setup
     - +1.130
     - +1.214
     - +1.130
     - +1.130
   * - scan_shift, fast, hold
     - +0.262
     - +0.225
     - +0.270
     - +0.272

The total negative slack through each boundary is 0 except in scan shift
setup at the slow corner, where one endpoint an engine fails and the total
equals the worst slack.

The IR drop was read from the ``ir`` check of each level's sign-off report,
the engine's from SO6 and the top's from SO5:

.. list-table:: Static IR drop (percent of 1.20 V)
   :header-rows: 1

   * - Rail
     - tdec_engine (SO6)
     - tdec_top (SO5)
     - Sum
     - Limit
   * - VDD
     - 0.0562% (0.674 mV)
     - 0.0408% (0.489 mV)
     - 0.0969%
     - 3%
   * - VSS
     - 0.0428% (0.513 mV)
     - 0.0504% (0.605 mV)
     - 0.0932%
     - 3%

The command judges the drop at the typical corner with ideal supplies on the
level's pins (29 TopMetal1 shapes a rail in the engine, 103 TopMetal2 shapes
at the top). SO5 gave each engine 0 W in the top's drop analysis, because the
engine's timing view holds no power and ``signoff/tdec_top.toml`` sets no
``power.macro_mw``, and the command marks the top's power and drop as
estimates. A copy of that configuration with ``macro_mw.tdec_engine =
102.75`` (SO6's engine power), run with ``--only power,ir`` into a folder of
its own, gave 435.78 mW for the top and the same drop, 0.0408% and 0.0504%.
The engines' current enters the ideal supplies on the TopMetal2 straps just
above their pins, so it adds no drop at the top under this model. The
configuration in the repository is unchanged.

The layout flow's own drop reports (``build/LEVEL/reports/ir_VDD.rpt`` and
``ir_VSS.rpt``) read higher, 0.43% and 0.27% in the engine and 1.25% and 1.08%
at the top, on the flow's own power estimate at 1.08 V. Their sums, 1.68% and
1.35%, are also under 3%.

The miss in scan shift
----------------------

All four failing paths start at ``ring_rst_n`` and end at the core-side
synchronizer of the ring reset inside an engine:

.. code-block:: text

   Startpoint: ring_rst_n (input port clocked by ring_clk)
   Endpoint: u_engine0/u_ring_node.u_ring_reset_sync.meta$_DFF_PP0_
                               5.000    6.187 ^ input external delay
        8    0.040    0.148    0.286    6.841 ^ _12430_/X (sg13g2_mux2_2)
        2    0.241    0.769    0.669    7.510 ^ rebuffer1576/X (sg13g2_buf_2)
        6    0.037    0.140    0.292    8.365 ^ u_engine0/_048966_/X (sg13g2_mux2_2)
                                        8.589   data arrival time
                               7.810    7.810   max_delay
                              -0.338    7.472   library setup time
                                       -1.117   slack (VIOLATED)

In ``scan_shift`` the port gets an input delay of 5 ns on ``ring_clk``,
counted from the mean ``ring_clk`` arrival (1.19 ns here), and
``constraints/crossings.sdc`` bounds every ``ring_clk`` to ``core_clk`` path
by 7.81 ns with clock latency ignored. Because ``test_mode`` bypasses the
reset synchronizers, the pin runs through the top's bypass multiplexer, a
0.24 pF net and the engine's own bypass multiplexer to the data pin of the
engine's synchronizer. That leaves 1.62 ns for 2.40 ns of path and 0.34 ns of
setup. The top's own synchronizer on the same pin passes flat at +0.394 ns.

Each level passes alone because the top's sign-off ends the path at the
engine's pin. There the engine's slow view gives a setup of -0.29 to
+0.15 ns against ``core_clk``, which is consistent with the engine's own
clock insertion (1.77 ns in SO6) being taken off the arc. The bound ignores
clock latency, and flat the engine's insertion is latency too, so that
credit is gone. The miss needs ``signoff/pending`` to list it. It can be
closed in the constraints (the shift-mode budget of ``ring_rst_n`` at both
levels, with a written reason, since the tester holds the resets still
while it shifts), or by a shorter path. Neither was tried here.

Parasitics
----------

The ECO stage writes one nominal extraction into both corner files, because
the kit's rules hold one model, so the figures above lack the sign-off's RC
corners. The same script was run once more on the sign-off's own netlists and
extractions (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/CORNER.spef`` of SO5 and SO6, with capacitance scaled at the
slow corner):

.. list-table:: Flat timing on the hand-off SPEF and on the sign-off extraction (ns)
   :header-rows: 1

   * - Figure
     - Hand-off SPEF
     - Sign-off extraction
   * - func, slow, setup WNS
     - +0.178
     - +0.072
   * - func, fast, hold WNS
     - +0.078
     - +0.004
   * - scan_shift, slow, setup WNS / TNS
     - -1.117 / -4.191
     - -1.364 / -4.967
   * - scan_shift, fast, hold WNS
     - +0.078
     - +0.004

On the sign-off extraction the worst hold path at the fast corner runs from
the burst store's read register ``u_in.u_store1.rdata[0]`` to ``scan_out[21]``,
and the outputs ``sym_ready`` and ``pay_tuser`` follow at +0.011 and
+0.017 ns.

What was not checked
--------------------

- The typical corner, crosstalk and pulse width are not timed by the script.
- In the flat session, the constraints count port budgets from a reference
  register that ``at_mean_arrival`` picks over the registers of both levels. In
  this run it lies inside an engine for ``core_clk`` at both corners and for
  ``ring_clk`` at the slow corner, while the top's own sign-off counts from
  the top's registers alone. The mean ``core_clk`` arrival over both levels
  is 2.314 ns at the slow corner and 1.064 ns at the fast one, against 2.273
  and 0.972 ns for the top's registers, so the flat port paths count from a
  clock 0.04 to 0.09 ns later.
- The IR drop of each level is the command's figure, with ideal supplies on
  the level's pins. No drop was computed across both levels at once, nor
  from the chip's grid, and current density was not judged.
- The two-level clock report failed as before (4 of 39 rows at the slow
  corner and 5 at the fast one), on the misses that ``signoff/pending``
  lists. The space between touching SRAMs (``scripts/sram_gaps.py``) failed
  too, also listed. Hold buffers, channels and both scan shift simulations
  passed.

``make checks-test`` passed every case folder. The new
``tests/cases/ir_total_bad/`` shows the IR script failing on each of nine bad
reports and passing one good pair. An unknown ``MODE`` stops the flat session
with ``flat: FAIL unknown mode``.
