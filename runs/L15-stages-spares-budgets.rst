L15: release 2.0 layout with scan pin stages, spares and port budgets
=====================================================================

L15 lays out commit ``fe49963`` at both levels with the core clock at
7.143 ns, from synthesis to the timing ECO stage, in build b30 with 7
threads (``make pnr-eco pnr-check``). The clean sign-off build of the same
commit (SO27, SO28) repeats it. Synthesis gave 54,500 engine cells and
14,813 top cells, against ceilings of 56,000 and 44,000. Against L14 it
adds, each in its own commit:

- a scan pin stage at each end of the 16 ``core_clk`` chains through the
  engines, fixed 9 to 25 um from the notch pins (``5bd948c``);
- spare clusters in both levels, whose scan flip-flops the placement stitch
  takes into the ``core_clk`` chains (``66c077b``);
- chains that end on a flip-flop with a reset (``30b3cd4``);
- the engine's port budget splits in its constraints (``1f7f6b9``);
- SRAM clocks hung one stage further up the tree through a buffer of their
  own where one buffer's delay falls short of the 0.25 ns aim (``00e124b``);
- a top grid whose TopMetal1 pitch is the one nearest 50 um that fits a
  strap pair into both engine channels (``3895a5d``).

With the spares the engine first missed setup by 0.011 ns at the symbol
and extrinsic SRAM reads. The 58 new ``core_clk`` sinks had changed the
tree, and every net that the SRAM clocks could hang on gave 0.17 to
0.18 ns of advance. With the buffered choice the engine met setup by
+0.126 ns. With the port budget splits the engine synthesized smaller
(1,434 um wide), and no TopMetal1 offset at the 50 um pitch fitted both
channels, which the pitch search mends. The routed engine then sat at
63.44% (8 threads) and 61.10% (7 threads) against 62%. The growth was
measured again on the 7-thread layout (939,364 um2 of logic at the
floorplan, 1,037,782 um2 routed without the spares), which gives the final
outline.

The four-state check on the routed netlists (``make xcheck-netlists``)
first found ``scan_out`` unknown during the first ten core_clk cycles of
reset at both levels, because every chain ended on a flip-flop without a
reset. The stitch now ends each chain on one with a reset, and the check
passes (32,336 checks, 0 errors).

==========================================  ========================  ========================
Figure                                      L14                       L15
==========================================  ========================  ========================
engine setup / hold (route check)           +0.046 / +0.086 ns        +0.048 / +0.094 ns
top setup / hold (route check)              -0.272 / +0.075 ns        +0.089 / +0.076 ns
engine core                                 1,433.76 x 1,617.84 um    1,436.16 x 1,621.62 um
engine routed utilization                   61.98%                    62.12%
top box / outline                           4,407.2 x 3,385.9 um,     4,414.4 x 3,393.5 um,
                                            11.192 mm2                11.236 mm2
SRAM clock advance, engine / top            0.184-0.205 / n/a         0.187-0.218 / 0.250-0.252
spare clusters / flip-flops, engine         none                      29 / 58 (9,419 um2)
spare clusters / flip-flops, top            none                      9 / 18 (2,923 um2)
scan pin stages                             none                      32
==========================================  ========================  ========================

The route check's lines::

    route check: tdec_engine setup: PASS (worst slack 0.048 ns)
    route check: tdec_engine hold: PASS (worst slack 0.094 ns)
    route check: tdec_top setup: PASS (worst slack 0.089 ns)
    route check: tdec_top hold: PASS (worst slack 0.076 ns)
    check: utilization: pass (routed, 1051091 um2 of cells in 1692040 um2, 62.12% against 62%)

The engine's worst setup paths are again the 512-word SRAM reads. The
floorplan check passes at both levels on the placed and routed sets, with
the top's outline area failing as listed in ``signoff/pending``. The
sign-off, the own checks and the hand-off of this layout are runs SO27 to
SO30 and F6.
