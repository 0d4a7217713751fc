T1: release 1.2 timed at 7.143 ns
=================================

T1 places release 1.2's synthesized netlists with this branch's flow and
constraints, the core clock at 7.143 ns, and groups every failing endpoint
by unit and cause. It also times release 1.2's routed sets flat at
7.143 ns, with the paths through every engine port. Every figure is at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.23 ns of setup uncertainty,
as ``constraints/environment.sdc`` sets them, unless a fast-corner figure is
named.

Placed levels
-------------

Both levels went through floorplan, power grid and the placement stage
(global placement, scan flip-flops swapped in and stitched, the RTL's clock
gates, port buffers, ``repair_design`` and ``repair_timing -setup``), with
ideal clocks. The groups below come from ``scripts/timing_profile.tcl`` on
each ``place.odb``, in ``func`` with ``test_mode`` and ``scan_en`` held at 0.
The engine has 375 failing endpoints (worst -0.420 ns, TNS -56.860 ns), the
top 131 (worst -0.219 ns, TNS -23.037 ns).

.. list-table:: Failing endpoints after placement at 7.143 ns, T1
   :header-rows: 1

   * - Level
     - Unit
     - Cause
     - Endpoints
     - Worst slack (ns)
   * - engine
     - ``u_siso.u_forward_bmu``
     - logic depth
     - 28
     - -0.420
   * - engine
     - ``u_siso.u_backward``
     - logic depth
     - 97
     - -0.405
   * - engine
     - ``u_siso.u_backward_bmu``
     - logic depth
     - 29
     - -0.332
   * - engine
     - ``u_siso.u_forward``
     - logic depth
     - 36
     - -0.327
   * - engine
     - ``u_siso.u_llr``
     - logic depth
     - 57
     - -0.248
   * - engine
     - ``u_load.u_sym_mem``
     - SRAM access
     - 64
     - -0.183
   * - engine
     - ``u_ctrl.u_ext_mem1``
     - SRAM access
     - 32
     - -0.147
   * - engine
     - ``u_ctrl.u_ext_mem0``
     - SRAM access
     - 32
     - -0.144
   * - top
     - ``u_in.u_store1``
     - SRAM access
     - 64
     - -0.180
   * - top
     - ``u_in.u_store0``
     - SRAM access
     - 64
     - -0.174
   * - top
     - ``u_engine2``, ``u_engine3``, ``u_engine0`` (``core_rst_n``)
     - port
     - 3
     - -0.219, -0.218, -0.138

No endpoint of either level fails for wire or for clock. A path is put down
to wire where net delay makes at least a quarter of its data path, and the
largest share among the failing paths is 1.0%. No failing path ends at a
clock gate or crosses between clocks. The cause of a path is taken in the
order port, SRAM access, clock, wire, logic depth.

Logic depth in the SISO. The worst engine path starts at the cycle counter
``u_siso.cycle[7]`` and runs 42 cells to the forward branch-metric register
(``u_siso.u_forward_bmu.held[89]``). The backward branch-metric unit has the
same path (40 cells, -0.332 ns). Both recursions miss by their loop, from a
branch-metric register through the add, the compare-select and the
subtraction of state 0's metric to ``g_normalize.held`` (39 cells backward,
36 forward). The LLR unit's paths start at the backward recursion's
normalized metrics and take 37 cells to ``u_siso.u_llr.group_q``. The
forward and backward groups are the loop that the recursion change of this
branch takes apart. The branch-metric groups start at control and can take
a register.

SRAM access. Every read data bit of the 512-word memories misses by the same
figure, since each is captured by a register beside the macro with no logic
in between. The 512x64 gives its data 6.761 ns after the clock with the late
derate, and a scan flip-flop's setup is 0.335 ns:

.. code-block:: text

   6.761    6.761 ^ u_load.u_sym_mem.u_macro/A_DOUT[63] (RM_IHPSG13_1P_512x64_c2_bm_bist)
  -0.230    6.913   clock uncertainty
  -0.335    6.578   library setup time
            -0.183   slack (VIOLATED)

Placement has ideal clocks, so these paths get none of the planned SRAM
clock advance of up to 0.3 ns. The burst store of the top (-0.180 ns) and
the extrinsic memories (-0.147 ns) miss for the same reason. An advance of
0.19 ns clears every one of these groups.

Ports of the top. The only port paths that fail are those from the top's
core reset synchronizer to the ``core_rst_n`` pins of engines 0, 2 and 3,
over 2,160 to 2,456 um and five or six buffers. At the capture side the
engine's view subtracts its own clock insertion (1.220 ns at the slow
corner) from the ideal clock, so these paths will move with the tree.

Flat timing of release 1.2 at 7.143 ns
--------------------------------------

``scripts/flat_timing.tcl`` timed the routed release 1.2 sets (the engine's
``patch`` and the top's ``respin`` set) with this branch's
``constraints/tdec_top_func.sdc``, with each level's SPEF of the corner, the
engine's once for each instance. All 281,756 drivers had parasitics.

.. code-block:: text

   flat timing: slow setup WNS -0.472 TNS -456.893, hold WNS 0.203 TNS 0.000, engine ports setup -0.317 hold 0.662 ns
   flat timing: fast setup WNS 0.973 TNS 0.000, hold WNS 0.070 TNS 0.000, engine ports setup 0.973 hold 0.251 ns

The worst path lies in every engine alike, from
``u_siso.u_forward_bmu.held[10]`` to ``u_siso.u_forward.g_normalize.held[131]``,
the forward recursion's loop with its normalization. Hold passes at both
corners, and setup passes at the fast corner. At 7.81 ns the same sets gave
+0.195 ns (run F4).

``scripts/port_profile.tcl`` gives the worst slack through each group of
engine ports:

.. list-table:: Flat slack through the engine ports, func, slow corner, T1 (ns)
   :header-rows: 1

   * - Group
     - u_engine0
     - u_engine1
     - u_engine2
     - u_engine3
   * - dispatch, setup
     - +2.625
     - +2.720
     - +2.593
     - +2.597
   * - result, setup
     - +3.865
     - +5.197
     - +4.074
     - +3.788
   * - ring, setup
     - +36.631
     - +36.631
     - +36.874
     - +36.523
   * - scan, setup
     - **-0.287**
     - +0.082
     - **-0.311**
     - **-0.317**
   * - resets, setup
     - +4.907
     - +5.234
     - +4.644
     - +4.647
   * - every group, hold
     - +0.849
     - +0.761
     - +0.662
     - +0.664

At the fast corner every group meets setup by at least +0.973 ns and hold
by at least +0.251 ns.

The scan paths are timed in ``func`` as well, because the scan flip-flop's
``SCD`` setup arc does not depend on its enable. The worst one enters at
``scan_in[17]`` and reaches the first flip-flop of chain 2 in engine 3:

.. code-block:: text

   5.000    7.338 ^ input external delay
   0.688    8.030 ^ input4410/X (sg13g2_buf_2)
   0.776    8.806 ^ u_engine3/input16369/X (sg13g2_buf_1)
   0.009    8.815 ^ u_engine3/u_load.data_q[28]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
           -0.317   slack (VIOLATED)

The top's port buffer drives 0.286 pF to engine 3's pin without a
repeater, and the engine's input buffer takes a 0.908 ns slew.
Of the top's scan pins, 8 ``scan_in`` pins (0, 1, 11, 12, 13, 15, 16 and 17,
down to -0.317 ns) and 9 ``scan_out`` pins (0 to 3, 10 to 12, 16 and 18,
down to -0.286 ns) fail setup. The ring chains (4, 9, 14, 19 and 22) pass by more than 32 ns, and the
scan ports of engine 1 pass by +0.082 ns.

The engine-port figures of F2
-----------------------------

F2 gave the worst setup slack through each engine's ports as +0.382,
+0.728, +0.357 and +0.352 ns at 7.81 ns. Timed with release 1.2's own
constraints (commit ``4a4a6fa``, 7.81 ns), the scan group of the release 1.2
sets gives +0.380, +0.749, +0.356 and +0.350 ns, and every other group is
at least +3.26 ns (dispatch +3.260 to +3.387, result +4.455 to +5.864). The
F2 figures were therefore the scan paths, not the dispatch or result buses.
They differ from these by up to 0.021 ns because F2 timed the L13 set
before the patches of releases 1.1 and 1.2.

How it was made
---------------

Inputs: release 1.2's build from commit ``4a4a6fa`` (``make pnr-respin`` on
an empty build folder), its engine netlist ``tdec_engine/synth/tdec_engine.v``
(54,075 cells, SHA-256 ``75021bb760dbbb6f``), its top netlist
``tdec_top/synth/tdec_top.v`` (14,881 cells, ``737cb2db8ffc808b``, as in run
P2), the engine views in ``tdec_engine/abstract/`` that the top was
synthesized and laid out with, and its routed sets ``tdec_engine/patch/``
and ``tdec_top/respin/``. The flow and the constraints are those of this
branch at commit ``60bbc0a``, with the two new scripts, at 4 threads.

.. code-block:: text

   BUILD=BUILD_DIR PNR_THREADS=4 bash scripts/timing_profile.sh RELEASE_BUILD RELEASE_TREE/constraints/tdec_top_func.sdc

The script copies the netlists and the engine views into ``BUILD_DIR``,
runs ``make pnr-tdec_engine-place`` and ``make pnr-tdec_top-place`` with
``PNR_NETLIST_tdec_engine`` and ``PNR_NETLIST_tdec_top`` set to the copies
(the views marked with ``-o`` so that make does not lay out an engine to
rebuild them), runs ``scripts/timing_profile.tcl`` on both levels, then
``scripts/flat_timing.tcl`` and ``scripts/port_profile.tcl`` in ``func`` at
both corners on the routed release sets, and ``scripts/port_profile.tcl``
again with release 1.2's constraints. The placed levels, the profiles
(``reports/profile_place.tsv``, ``.groups``, ``.paths.rpt``) and the flat
reports are in that build folder. The engine's placement stage took 42 s and
the top's 10 s. A second run of the script into an empty folder gave the
same placed DEFs, byte for byte, and the same figures.

Not run, and open
-----------------

- The placement stage's own report reads -0.299 ns for the engine and
  -0.179 ns for the top. A new session on the same ``place.odb`` reads
  -0.420 and -0.219 ns, with or without the case analysis on ``scan_en``
  and ``test_mode``. T1 takes the figures of the written database, which
  the next stage reads. The cause of the difference was not found.
- Neither placed level went on to the clock tree or routing, so the SRAM
  clock advance, the engines' clock insertion at the top and the routed
  wire are not in the placed figures.
- The flat run covers ``func`` only. ``scan_shift``, whose constraints are
  unchanged at 25 ns, the typical corner and crosstalk were not timed.
- The top was placed with release 1.2's engine views, written for 7.81 ns
  constraints. The engine's arcs do not depend on the period, but views at
  7.143 ns were not written.
