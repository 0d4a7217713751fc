L14: first layout of both levels at 7.143 ns
============================================

L14 lays out main's RTL (commit ``5357c5b`` and later) at both levels with
the core clock at 7.143 ns, from synthesis to the timing ECO stage, in build
b24 (``make pnr-eco``, 7 threads). Synthesis gave 55,636 engine cells against
the ceiling of 56,000. The engine's outline came again from its cell area at
the plan's utilization (core 1,441.44 x 1,625.40 um).

The first routed engine failed only at the 512-word SRAM reads: 114
endpoints (64 symbol memory bits, 50 extrinsic memory bits), worst -0.21 ns,
with the SRAM clocks 0.15 to 0.18 ns ahead of their registers. The
capturing scan flip-flop's setup was 0.32 ns of the path. Two changes were
made and the engine laid out again: the 384 read capture registers take
``sg13g2_sdfbbp_1``, whose setup is about 0.1 ns shorter at the same area,
and the SRAM clock pins aim at 0.25 ns ahead (at most 0.28 ns when hung).

==========================================  =============  =============
Engine, routed ECO set                      First layout   L14
==========================================  =============  =============
setup, slow corner (flow's extraction)      -0.210 ns      +0.014 ns
failing endpoints                           114            0
hold                                        +0.088 ns      +0.089 ns
SRAM clock advance after the ECO            0.146-0.182    0.184-0.205
cells / cell area                           n/a            66,019 / 1,042,669 um2
==========================================  =============  =============

The top, laid out on this engine's views, misses setup by 0.185 ns at 7
endpoints: three ``scan_out`` pins, the ``scan_in`` pins of engines 0, 2 and
3, and one burst store read bit (-0.01 ns). The scan paths cross about
2.5 mm from the notch pins with no register, the cause that the planned scan pin
stages remove. Hold passes at both levels (route check, fast
corner). The route check's lines::

    route check: tdec_engine setup: PASS (worst slack 0.014 ns)
    route check: tdec_engine hold: PASS (worst slack 0.089 ns)
    route check: tdec_top setup: FAIL (worst slack -0.185 ns)
    route check: tdec_top hold: PASS (worst slack 0.074 ns)

The routed engine then sat at 61.12% of its core against the plan's 62%,
which the floorplan check fails (routed utilization within half a point).
The outline's growth factor was measured again on this layout (954,237 um2
of cells at the floorplan, 1,041,885 um2 at the finish stage), and both
levels were laid out once more. That final L14 engine has a core of
1,433.76 x 1,617.84 um, sits at 61.98% routed, and meets setup by
+0.046 ns and hold by +0.086 ns. The top's outline follows at 11.192 mm2
(box 4,407.2 x 3,385.9 um), and it misses setup by 0.272 ns on the same
scan paths, with hold at +0.075 ns. ``make pnr-eco pnr-check`` ended with
exit code 0, every listed miss pending.

Not run on L14: the sign-off, the own checks (flat timing, clock report,
scan flush), the hand-off and the pictures. The top's setup miss stands in
``signoff/pending`` as ``tdec_top_layout_setup``.
