SO21 to SO24 and F4: release 1.2 from a clean ``make signoff``
===============================================================

``make signoff SIGNOFF_ARGS=--record`` ran end to end in a clean checkout of
commit ``f0625cb``, with ``build`` linked to an empty folder (build b21), at
7 layout threads. ``RELEASE`` was left at its default, ``release_1_2``. The
target removed both levels and the release trees, synthesized and laid out
the engine to its patch stage, built the release trees, ran the engine's
whole sign-off with ``signoff/tdec_engine_1_2.toml`` (SO21), synthesized the
top from the frozen RTL and from each release tree, laid the top out to its
respin stage, ran the top's whole sign-off with ``signoff/tdec_top_1_2.toml``
(SO22), and then the floorplan checks and the own checks on the engine's
``patch`` set and the top's ``respin`` set (F4). It took 34 minutes and
exited 0. The ``--record`` runs wrote the rows ``tdec_engine_1_2`` and
``tdec_top_1_2`` of ``runs/signoff.csv``.

A first start on commit ``af0fcca`` stopped at the engine's frozen check
(``error run: frozen.start is the final layout itself``): release 1.2's
engine set is release 1.1's patch set, the same file, and its configuration
had named that file as the start. Commit ``f0625cb`` takes the base of the
engine's one ECO, release 1.0's ECO set, as release 1.1's configuration does,
and the run was started again from an empty folder.

The rebuilt sets came out as L13, P1 and P2, byte for byte:

==========================  ==================  ==================
File, SHA-256 first 16      Build b21           Builds b14 / b20
==========================  ==================  ==================
engine ECO DEF (L13)        a6075430446256bf    a6075430446256bf
engine patch DEF (P1)       c0fa278d5424f71c    c0fa278d5424f71c
engine patch GDS (P1)       231c5b5851ca3cfc    231c5b5851ca3cfc
top ECO DEF (L13)           62c196dbeb5de4ba    62c196dbeb5de4ba
top patch DEF (P1)          771ea57b10f8e953    771ea57b10f8e953
top respin DEF (P2)         69da46e80412c5b8    -- / 69da46e80412c5b8
top respin GDS (P2)         df137ca285aaa866    -- / df137ca285aaa866
top respin netlist (P2)     628a97a63e2e9346    -- / 628a97a63e2e9346
==========================  ==================  ==================

Build b14 kept no hash of the respin set; build b20 is ``make pnr-respin``
in the working checkout on the same inputs.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS tdec_engine_1_2: 30 passed; not applicable: rebuilt, levels, faults, record
   OPEN  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 1.4865e+07 (at most 9.3333e+06) [open: 14,864,784 um2 ...]
   SIGNOFF OPEN tdec_top_1_2 (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The record check is not applicable in a run that writes the record. The
top's frozen check compares the respin with release 1.1's patched top
(``keep`` with ``base_layers``) and allows one clock-tree change, the
CONTROL[2] flip-flop joining a leaf; its goals ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` are all 0 and
pass. The engine's figures equal those of SO19, as its layout is the same:

=====================================  ======================  ======================
Figure                                 Engine (SO21)           Top (SO22)
=====================================  ======================  ======================
setup / hold slack                     +0.295 / +0.088 ns      +0.146 / +0.076 ns
power on the workload                  97.24 mW                413.98 mW
cell area                              1,043,810 um2           341,922 um2
static IR drop, VDD / VSS              0.037% / 0.027%         0.050% / 0.061%
lines / branches covered               99.2% / 97.2%           98.9% / 97.6%
mutants caught, all / control          28 of 30, 19 of 20      26 of 30, 19 of 20
frozen                                 8 of 8 (against L13)    8 of 8 (against P1)
cells added, removed, resized, moved   756, 0, 0, 0            0, 0, 0, 0
nets rerouted (sign-off's count)       180                     25
DRC, LVS                               clean, 12 of 12         clean, 11 of 11
=====================================  ======================  ======================

Against SO20 (release 1.1) the top lost 1 ps of setup and 1 ps of hold
slack. Its coverage rose from 98.8% / 97.5% with the two runs of release
1.2's test patch; by the design's own twelve runs alone, which bind at a
release, it is 98.6% / 97.2%. The sign-off counts 25 rerouted nets, the 6
new nets and the 19 reconnected ones of the DEF comparison.

Own checks (F4)
---------------

``pnr-check`` passed both levels' placed and patched floorplans and the
respin but the outline, which is pending (11.149 mm2 against 7 mm2). It
reports the engine's utilization with spares at 62.38% against 62% (routed,
within half a point), and at the respin ``24 spare flip-flops, on no chain,
1 of them in use (spare_c08_dff1, state that no chain reaches)``. The
respin's route check, DEF comparison (``--metal-only``) and GDS comparison
gave:

.. code-block:: text

   def compare: PASS in 3.4 s with 44 changes listed: logic cells added 0, resized 0,
   removed as allowed 0, fill added 0, fill removed 0, nets added 6, removed 0,
   reconnected 19, rerouted 19
   gds compare: PASS 9 base layers unchanged over 261 cells, in 14 s

``make checks RELEASE=release_1_2`` passed every check (``checks:
release_1_2, engine set patch, top set respin``):

==========================================  ======================  ======================
Check                                       F3 (release 1.1)        F4 (release 1.2)
==========================================  ======================  ======================
flat timing func, setup slow / hold fast    +0.195 / +0.071 ns      +0.195 / +0.070 ns
flat timing scan shift, setup / hold        +12.307 / +0.071 ns     +12.314 / +0.070 ns
clock insertion, slow / fast                2.464 / 1.093 ns        2.464 / 1.093 ns
clock skew, slow / fast                     0.318 / 0.122 ns        0.318 / 0.122 ns
engine flop spread, top spread (slow)       0.150 / 0.084 ns        0.150 / 0.097 ns
top spread (fast)                           0.059 ns                0.066 ns
between levels, slow / fast                 0.046 / 0.011 ns        0.046 / 0.011 ns
top sinks                                   2,946                   2,947
hold buffers with spares, engine / top      1.27% / 1.95%           1.27% / 1.95%
hold buffers without spares, engine / top   1.29% / 1.97%           1.29% / 1.97%
IR sum of both levels, VDD / VSS            0.088% / 0.088%         0.088% / 0.088%
plain channels                              40.0 um                 40.0 um
markers between SRAMs                       0                       0
scan chains flushed, engine / top           5 / 23                  5 / 23
==========================================  ======================  ======================

The two-level clock report holds the new flip-flop ``spare_c08_dff1``
(CONTROL[2]) among the top's sinks. It is the top's latest sink, at a mean
of 2.240 ns at the slow corner (2.108 early, 2.372 late) and 1.014 ns at the
fast one, on ``clknet_leaf_305_core_clk``, whose wire grew from 80.5 to
175.2 um. The top's spread rose from 0.084 to 0.097 ns, within its share
of 0.25 ns. The hold buffers are 340 cells of 6,681 um2 at the top and 677
of 13,294 um2 in the engine, the same as in release 1.1: the respin adds
no cell. The scan chains and their flush are those of release 1.1; the
CONTROL[2] flip-flop is on none of them.

Hand-off
--------

``make handoff`` then ran in the same checkout and build, at 4 layout
threads, and wrote the views of the engine's patch set and the top's respin
set, with the patched engine's views, in 1.5 minutes:

.. code-block:: text

   manifest: PASS 30 views in /work/rel12/build/handoff/manifest.tsv

The budget tables now judge the engines' scan ports in scan shift and every
other port in functional mode. The functional rows keep within their budgets
at both corners, with at least 0.029 ns of early margin. The scan ports miss
their late budgets by up to 1.576 ns at the slow corner. ``make handoff
RELEASE=release_1_1 HANDOFF_DIR=build/handoff_1_1`` on the same build gave
release 1.1's tables, equal to those of build b14: the core_clk scan rows of
release 1.2 differ from them by up to 0.147 ns, ``scan_out``'s early margin
at the fast corner going from -0.003 to +0.002 ns, with the functional rows
within 1 ps. The respin touched none of these paths. Timing the path of
engine 1's ``scan_out[5]`` in both sets showed the cause: the flat session
counts the ports' external delays from a register at the mean ``core_clk``
arrival, which the new sink moved from
``u_engine0/u_siso.g_buffer[0].u_winbuf.g_entry[16].data[9]`` to
``u_engine1/u_ring_node.ack``, and the clock reconvergence credit of that
path rose from 0.028 to 0.168 ns at the slow corner.

Release runs (SO23, SO24)
-------------------------

``signoff run --release`` then ran at each level on the same build, each
into its own folder (``--out build/release_runs/NAME``), one after the
other:

.. code-block:: text

   SIGNOFF PASS tdec_engine_1_2: 31 passed; not applicable: rebuilt, levels, faults
   FAIL  goals        5 of 6 items passed, 0 s
           fail die_area_um2: 1.4865e+07 (at most 9.3333e+06) [open: 14,864,784 um2 ...]
   SIGNOFF FAIL tdec_top_1_2 (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The release bar takes no open item, so the top's outline goal fails it, as
at release 1.0 (SO15). Every other check passed at both levels, the record
check among them, which compared each run's figures with the rows that SO21
and SO22 had written. At a release the coverage counts the design's own
bench alone: the top's lines and branches are then 98.6% and 97.2%, and its
mutants 86.7% (26 of 30), above their bars.
