L16 to L18: a spare pair on the ring_clk chains, not landed
===========================================================

L16 to L18 are three layouts of both levels that add review row DR-51's fix
to release 2.0: one spare flip-flop pair on each level's ``ring_clk`` scan
chain. None closed, so main keeps L15, and DR-51 stays open. The code of
each run is a commit of its own on branch ``ring-spare-trial`` (``e8df12c``
for L16, ``22a5955`` for L17, ``06618bc`` for L18, on top of ``e907e33``).
Both were laid out with ``make pnr-eco pnr-check PNR_THREADS=4`` (builds
h_ring), against L15's seven threads. A control layout of unchanged code at
four threads gave L15's engine DEF byte for byte, so the differences below
come from the changes alone.

L16: the pair
-------------

The pair is two spare flip-flops of the clusters' cell, clocked by
``ring_clk``, with SCE on ``scan_en``, RESET_B tied high and the other inputs
tied low. It is set down beside the centroid of ``u_ring_node``'s cells,
after the clusters, and the stitch, which groups flops by the clock port that
reaches them, puts it on engine chain 4 (92 flops) and top chain 22 (101
flops). The engine's outline counts its 141.5 um2 with the clusters and
stays 1,444.80 x 1,636.74 um, since the core snaps to whole sites and rows.
The floorplan check now wants a spare pair on each clock's chains; L15's
engine DEF fails that rule, and a new bad copy of the top
(``ring_pair_renamed``) fails it too.

The pair enters before the first global placement, so every cell moves and
the clock tree is built anew:

=======================================  =================  =================
Figure                                   L15                L16
=======================================  =================  =================
engine sign-off timing, setup / hold     +0.069 / +0.068    -0.0006 / +0.066
engine route check, setup                +0.048             -0.004
top sign-off timing, setup / hold        +0.100 / +0.076    +0.088 / +0.082,
                                                            min_period -0.0045
flat func, slow setup / fast hold        +0.048 / +0.030    -0.004 / +0.049
hold buffers, top (with / without        1.66% / 1.67%      2.04% / 2.06%
spares)
scan flush                               250 spares         260 spares, 0 wrong
=======================================  =================  =================

The engine's miss is the symbol memory's read into
``u_load.u_sym_mem.rdata[63]``, bound by the memory's access time. The tree
splits the core into quadrants two stages below its root. In L15 the memory
and that register share 0.94 ns of tree, down to one leaf buffer, and
reconvergence gives back 0.11 ns. In L16 ``rdata[61]`` to ``rdata[63]`` hang
in another quadrant than the memory and its other read registers, share
0.44 ns, and get back 0.05 ns. The top's min_period miss is the same path
carried by the engine's view. The top's extra hold buffers stand on the
paths from the engines: the engine's mean insertion fell from 1.476 to
1.413 ns, the top's tree came out 0.22 ns deeper, and three of four engine
clock ports stayed 0.03 to 0.04 ns short of their aim, because every delay
cell overshoots it and the port then gets none. The engine's clock ran up to
0.065 ns early against the top's flops.

L17: captures on the SRAM's branch
----------------------------------

After the tree is built, and before the SRAMs are hung on it, each SRAM's
read-capture registers are gathered on the quadrant branch that holds most
of them: a register elsewhere swaps its clock net with the nearest flop of
that branch that no SRAM uses, so no leaf's load changes. Without a distance
limit the swaps broke the clock slew limit at the typical corner (178.6 ps
against 150 ps on 13 pins), so a swap reaches at most one cluster diameter
(100 um). Eight capture registers of ``ext_mem1`` and 16 of ``fwd_mem3`` then
stay outside; their reads are not bound by the access time.

The first L17 layout failed the top's reset path by 0.371 ns at sign-off
(``u_core_reset_sync.sync`` to ``u_engine*/core_rst_n``). The flow times with
``scan_en`` and ``test_mode`` free, so the engine's view carries the
test-mode reset bypass to every RESET_B pin under the 7.143 ns bound of
``core_rst_n``, which leaves the top no room for its own 3.1 ns. In L15 that
input's setup in the view is 3.295 ns, and the top's route check passed. L17
bounds the engine's ``core_rst_n`` at 4.5 ns, which changes synthesis, so
both levels were synthesized and laid out again:

=======================================  =================  =================
Figure                                   L15                L17
=======================================  =================  =================
engine sign-off timing, setup / hold     +0.069 / +0.068    +0.016 / +0.050
engine route check, setup                +0.048             -0.003
top sign-off timing, setup / hold        +0.100 / +0.076    +0.034 / +0.082,
                                                            min_period -0.0029
flat func, slow setup / fast hold        +0.048 / +0.030    -0.003 / +0.056
hold buffers, engine / top (with         1.25% / 1.66%      1.26% / 1.90%
spares)
clock report, insertion / skew, slow     2.288 / 0.327 ns   2.223 / 0.378 ns
=======================================  =================  =================

The symbol memory's read now meets at +0.016 ns, and the top's hold buffers
fall under 2%, since the top's tree needs no port delay cells with this
engine. The engine misses its route check by 0.003 ns on a logic path,
``u_siso.cycle[6]`` to ``u_siso.u_backward_bmu.held[62]``, which no SRAM
touches; the top's min_period follows from it.

L18: no size-down in the timing ECO
-----------------------------------

L17's miss came from its timing ECO. On the finish set the path to
``held[62]`` had +0.281 ns. The ECO's setup repair could not raise the worst
slack (+0.002 ns, the symbol memory's read) to its 0.03 ns margin, but it
still sized 398 cells down for area, nine of them on this path, which took
it to +0.042 ns on the old wires. Routing the 1,247 nets of changed cells
again added 0.045 ns, and the path ended at -0.003 ns. L18 gives the ECO's
setup repair ``-skip_size_down``, so that it still sizes up, buffers and
repairs hold. The engine's ECO then changed 153 cells and routed 302 nets
again, and the path kept +0.281 ns:

=======================================  =================  =================
Figure                                   L17                L18
=======================================  =================  =================
engine route check, setup / hold         -0.003 / +0.085    +0.002 / +0.085
engine sign-off timing, setup / hold     +0.016 / +0.050    +0.016 / +0.051
top sign-off timing, setup / hold        +0.034 / +0.082,   +0.048 / +0.077,
                                         min_period         min_period
                                         -0.0029            +0.0022
flat func, slow setup / fast hold        -0.003 / +0.056    +0.002 / +0.009
hold buffers, engine / top (with         1.26% / 1.90%      1.26% / 1.80%
spares)
engine routed utilization                62.4999%           62.60%, FAIL
=======================================  =================  =================

Every timing group of both sign-offs passes, but the floorplan check fails
the engine's routed utilization (at most 62.5%). L18's finish set stands at
62.54% before the ECO; L17 passed by 2 um2 only because the size-down gave
area back. Against L15, the finish set holds 176 more clock buffers and
8,009 um2 more cells, and the repair after the tree sized 795 cells down
against 3,531 in L15. The gathering of SRAM captures and the re-synthesis
under the new reset bound both came before that step, and they were not
separated. Raising the ECO's setup margin by the measured 0.045 ns instead
of skipping the size-down passed the route check at +0.002 ns and left
62.57%.

What grew L18's engine
----------------------

Two engine-only trials from ``06618bc`` separate L18's two earlier changes,
at four threads: L18a without the gathering (``set sram_homes {}`` in place
of the ``gather_sram_captures`` call in ``flow/cts/cts.tcl``) and L18b with
the ``core_rst_n`` bound back at 7.143 ns. The synthesized engine is the same
file in L15, L18, L18a and L18b; the bound acts only on the layout's timing,
from placement on.

=======================================  =========  =========  =========  =========
Figure                                   L15        L18        L18a       L18b
=======================================  =========  =========  =========  =========
cell area at finish (um2)                1,050,140  1,058,149  1,059,036  1,048,313
routed utilization, eco set              62.12%     62.60%     62.65%     62.01%
symbol memory read, eco set (ns)         +0.05      0.00       0.00       +0.06
its clock advance at finish (ns)         0.193      0.179      0.182      0.214
repair after the tree, final WNS (ns)    +0.056     +0.006     +0.006     +0.057
repair after global route, area          -0.2%      -0.1%      0.0%       -0.5%
engine route check, setup (ns)           +0.048     +0.002     +0.000     +0.056
=======================================  =========  =========  =========  =========

The gathering is not the cause: L18a repeats L18's tree and its growth. The
symbol memory's read, bound by its access time, is. Where the hang leaves
it at about zero slack, the repairs after the tree and after global routing
stop short of their setup target and keep area; with 0.05 to 0.06 ns they
give area back. The reset bound moved the placement and with it the read's
clock advance, which every layout leaves 0.04 to 0.07 ns under the hang's
aim of 0.25 ns. L18b is no candidate, since its engine view gives the top's
reset path too little room again (``core_rst_n`` to RESET_B 5.65 ns), and
its top was not laid out. L16 had the old bound and still missed the read.

Open
----

- DR-51 stays open in release 2.0 (L15 has no spare flip-flop on a
  ``ring_clk`` chain).
- L18's utilization: more margin on the symbol memory's read before the
  repairs run (the hang's clock advance), with the 4.5 ns reset bound kept,
  and a port rule that keeps the least overshooting delay cell, are the
  next steps. L18's flat fast hold of +0.009 ns (the
  top's ``scan_out[0]``) is thin.
- Whole sign-off, pictures, equivalence, DRC and LVS were not run on any of
  the three layouts; the timing groups of the sign-off, the route checks,
  the floorplan checks and ``make checks`` were.
- In L15 the view's setup at ``core_rst_n`` is 3.295 ns, which leaves the
  top 3.85 ns for a path of about 3.1 ns. It holds there (SO32), but the
  bound of 7.143 ns does not guard it, as L17's first layout showed.
