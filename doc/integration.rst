Thuban-TDEC integration notes
=============================

Thuban-TDEC comes to chip integration as one hard block, ``tdec_top``. It holds
four placed copies of the hardened decoder engine ``tdec_engine`` and 30 SRAMs
of the kit, and it is drawn in IHP SG13G2 as an L around the burst
demodulator, which you place in its notch. Symbols, descriptors, the register
ring, the resets, the clocks and the test ports enter on the notch edge, and
the payload leaves at the west end of the long leg, toward the packet
processor. The block runs on one supply pair, VDD and VSS, which you connect on
TopMetal2.

The hand-off layout is release 1.2: layout L13 of release 1.0 with a
functional patch of the top's registers and spare cells in both levels
(release 1.1, run P1), and a respin of the top in the metal and via layers
alone that adds clear on read of the error counters (run P2). Neither moved a
cell or a wire of L13 outside the nets that they changed, so the outline,
pins, grid and clock figures of L13 stand, and each figure here names the
run that measured it. The record of each run is in ``runs/``. The block is
not signed off. The engine's whole sign-off of release 1.2 gave SIGNOFF PASS
(SO21). The top's (SO22) gave SIGNOFF OPEN, with the outline goal as its only
open item.
The section `What was not checked`_ lists every open item that concerns you.

Outline
-------

The L is the bounding box less the notch at its lower left. Its corners, in
um, counter-clockwise from the notch's lower right:

=====  ============  ============
Point  x (um)        y (um)
=====  ============  ============
1      2,267.04      0.00
2      4,400.00      0.00
3      4,400.00      3,378.36
4      0.00          3,378.36
5      0.00          1,639.18
6      2,267.04      1,639.18
=====  ============  ============

=====================  ===========================  ==================
Figure                 Value                        Run
=====================  ===========================  ==================
bounding box           4,400.0 x 3,378.36 um,       L13
                       14.865 mm2, 1.302:1
notch                  2,267.04 x 1,639.18 um,      L13
                       3.716 mm2, 25.0% of the box
outline                11.149 mm2                   L13
=====================  ===========================  ==================

The outline misses the specification's 7 mm2, because each engine is
2.346 mm2 (1,440.0 x 1,629.18 um) against a budget of 1.452 mm2. This stands
open for review under DR-9 (``doc/design_review.rst``), so the figures may
still change.

The block's own DEF and GDS take the whole bounding box as their outline
(``DIEAREA`` and the boundary layer 189/4). In the DEF the notch is closed to
placement and obstructed on Metal1 to TopMetal2. The subsystem LEF of the
hand-off (``tdec_top.lef``) keeps the box as its size and draws the L on the
OVERLAP layer and in the blockage of Metal1 to TopMetal2, with the notch open.
The GDS extends from (-0.24, -0.63) to (4,400.0, 3,378.36). The cells along
the west edge of the band and along the notch's east edge, above the burst
store, draw their wells up to 0.24 um beyond those edges, so NWell and pSD
shapes of L13 lie in the notch between x = 2,266.80 and 2,267.04 um, from
y = 804.75 to 1,638.77 um. The top block's supply stubs on its south edge
reach 0.63 um below y = 0 on TopMetal1, and the subsystem LEF's blockages
include them. Keep your own shapes clear of these by the layer spacing.

The block is arranged as follows.

==================  ========================  ========================  ==========================================
Region              x (um)                    y (um)                    Contents
==================  ========================  ========================  ==========================================
engines 0, 1, 2     0.0, 1,480.0, 2,960.0,    1,739.18 to 3,368.36      ``u_engine0`` to ``u_engine2``, R0, ports
                    each 1,440.0 wide                                   on their south edges
top band            0.0 to 4,400.0            1,639.18 to 1,739.18      dispatch and result buses, ring, clock
                                                                        trunk, payload output registers
top block           2,267.04 to 2,920.0       0.0 to 1,639.18           input, normalization, dispatch, merge,
                                                                        registers, burst store
burst store         2,267.04 to 2,458.38 and  0.0 to 784.48             two 512x64 SRAMs, R90 and R90 mirrored
                    2,728.66 to 2,920.0
engine 3            2,960.0 to 4,400.0        10.0 to 1,639.18          ``u_engine3``, MX, ports on its north edge
channels, long leg  1,440.0 to 1,480.0 and    1,739.18 to 3,378.36      40 um wide, no cells
                    2,920.0 to 2,960.0
channel, short leg  2,920.0 to 2,960.0        0.0 to 1,639.18           40 um wide, no cells
notch               0.0 to 2,267.04           0.0 to 1,639.18           the demodulator
==================  ========================  ========================  ==========================================

Pins
----

Every signal pin is a Metal3 rectangle. 139 pins stand in one column on the
notch's east edge, and the 40 payload pins stand on the block's west edge, in
the band (L13).

The notch pins are 2.0 x 0.42 um with their centres at x = 2,268.28 um, so
they begin 0.24 um east of the notch edge, because the router takes the
notch's obstruction for metal. They follow each other at a pitch of 2.52 um
from the inner corner down, in the order below. Each bus runs from bit 0 at
the north end to its highest bit at the south end.

======================  ====  ================  ================
Pins                    Bits  First y (um)      Last y (um)
======================  ====  ================  ================
``core_clk``            1     1,636.66
``ring_clk``            1     1,634.14
``core_rst_n``          1     1,631.62
``ring_rst_n``          1     1,629.10
``sym_valid``           1     1,626.58
``sym_ready``           1     1,624.06
``sym_last``            1     1,621.54
``sym_data[31:0]``      32    1,619.02          1,540.90
``desc_valid``          1     1,538.38
``desc_ready``          1     1,535.86
``desc_data[31:0]``     32    1,533.34          1,455.22
``ring_in_valid``       1     1,452.70
``ring_in_data[7:0]``   8     1,450.18          1,432.54
``ring_out_valid``      1     1,430.02
``ring_out_data[7:0]``  8     1,427.50          1,409.86
``test_mode``           1     1,407.34
``scan_en``             1     1,404.82
``scan_in[22:0]``       23    1,402.30          1,346.86
``scan_out[22:0]``      23    1,344.34          1,288.90
======================  ====  ================  ================

The payload pins are 0.72 x 0.20 um, from x = 0 to 0.72 um, at a pitch of
0.84 um from y = 1,669.50 to 1,703.94 um, with one gap of 2.52 um between
1,671.18 and 1,673.70 um. The pin placer chose their order, which is the
following, from north to south, read from the DEF of L13:

========  ===================  ========  ===================  ========  ===================  ========  ===================
y (um)    Pin                  y (um)    Pin                  y (um)    Pin                  y (um)    Pin
========  ===================  ========  ===================  ========  ===================  ========  ===================
1,703.94  ``pay_tdata[13]``    1,695.54  ``pay_tdata[5]``     1,687.14  ``pay_tdata[26]``    1,678.74  ``pay_tdata[3]``
1,703.10  ``pay_tdata[7]``     1,694.70  ``pay_tdata[15]``    1,686.30  ``pay_tdata[30]``    1,677.90  ``pay_tdata[0]``
1,702.26  ``pay_tdata[9]``     1,693.86  ``pay_tdata[14]``    1,685.46  ``pay_tlast``        1,677.06  ``pay_tdata[4]``
1,701.42  ``pay_tdata[1]``     1,693.02  ``pay_tvalid``       1,684.62  ``pay_tdata[27]``    1,676.22  ``pay_tdata[8]``
1,700.58  ``pay_tdata[11]``    1,692.18  ``pay_tready``       1,683.78  ``pay_tdata[16]``    1,675.38  ``pay_tdata[23]``
1,699.74  ``pay_tdata[22]``    1,691.34  ``pay_tkeep[3]``     1,682.94  ``pay_tkeep[1]``     1,674.54  ``pay_tdata[18]``
1,698.90  ``pay_tdata[24]``    1,690.50  ``pay_tkeep[2]``     1,682.10  ``pay_tdata[25]``    1,673.70  ``pay_tdata[17]``
1,698.06  ``pay_tdata[21]``    1,689.66  ``pay_tuser``        1,681.26  ``pay_tdata[20]``    1,671.18  ``pay_tdata[28]``
1,697.22  ``pay_tdata[10]``    1,688.82  ``pay_tkeep[0]``     1,680.42  ``pay_tdata[2]``     1,670.34  ``pay_tdata[31]``
1,696.38  ``pay_tdata[6]``     1,687.98  ``pay_tdata[29]``    1,679.58  ``pay_tdata[19]``    1,669.50  ``pay_tdata[12]``
========  ===================  ========  ===================  ========  ===================  ========  ===================

The supply pins are listed under `Power`_.

The ports, their protocols and their registers are specified in
*Thuban-TDEC interface*. Every output comes from a register, and every input
except ``pay_tready`` is registered on entry. The constraints
(``constraints/tdec_top_func.sdc``) give each port the budgets below, with a
minimum delay of 0 ns. They assume that an ``sg13g2_buf_4`` drives each input
and that each output sees 20 fF.

==========================================================  =========  ==========  ==================
Ports                                                       Clock      Max delay   Mode
==========================================================  =========  ==========  ==================
``sym_valid``, ``sym_last``, ``sym_data``, ``desc_valid``,  core_clk   2.8 ns in   func
``desc_data``
``sym_ready``, ``desc_ready``                               core_clk   2.8 ns out  func
``pay_tvalid``, ``pay_tlast``, ``pay_tuser``,               core_clk   3.9 ns out  func
``pay_tdata``, ``pay_tkeep``
``pay_tready``                                              core_clk   3.9 ns in   func
``ring_in_valid``, ``ring_in_data``                         ring_clk   18 ns in    func
``ring_out_valid``, ``ring_out_data``                       ring_clk   18 ns out   func
``scan_in``, ``scan_out``                                   either     5 ns        both
every other port                                            either     5 ns        scan_shift
==========================================================  =========  ==========  ==================

The resets are asynchronous inputs. In functional mode the path from each
reset pin to the synchronizers of every level is bounded to 7.143 ns and has no
hold check.

In scan shift the crossings between the two clocks are bounded to one shift
period, 25 ns. That bound covers the path from ``ring_rst_n`` to each
engine's core-side ring reset synchronizer, which runs through the reset
bypass while ``test_mode`` is 1.

Clocks
------

``core_clk`` (140 MHz, 7.143 ns) enters at the northernmost pin of the notch
column, next to the inner corner, and ``ring_clk`` (25 MHz, 40 ns,
asynchronous to ``core_clk``) just below it. In scan shift both run at 25 ns.
The top builds one ``core_clk`` tree from the pin, matched so that all four
engines see the same arrival at their clock ports.

The port budgets count from the mean arrival of the clock at the top's own
registers, not from the pin. You must clock the demodulator's and the packet
processor's registers so that they see ``core_clk`` at that arrival after this
block's pin, within the skew limit. Otherwise the difference comes off the
2.8 ns and 3.9 ns budgets. The ring master's clock counts the same way from
the ``ring_clk`` arrival.

The figures below are from the two-level clock report of the hand-off
(``clock_slow.rpt`` and ``clock_fast.rpt``), which times both levels flat on
the hand-off SPEF (F4, release 1.2). Every row of the report is met at both
corners. The top's latest sink is the CONTROL[2] flip-flop of release 1.2
(``spare_c08_dff1``), at 2.240 ns at the slow corner and 1.014 ns at the
fast one.

=============================================  =========  =========  ===============
Figure                                         Slow       Fast       Run
=============================================  =========  =========  ===============
mean ``core_clk`` arrival, top's flip-flops    2.199 ns   0.994 ns   F4
``core_clk`` at the engines' clock ports       0.700 to   0.318 to   F4
(early to late)                                0.859 ns   0.376 ns
spread of the mean port arrivals               0.065 ns   0.013 ns   F4
``core_clk`` insertion, latest sink            2.464 ns   1.093 ns   F4
(limit 5.1 ns)
``core_clk`` skew over all 33,649 flip-flops   0.318 ns   0.122 ns   F4
and SRAM clock pins (limit 0.7 ns)
spread within the top (share 0.25 ns)          0.097 ns   0.066 ns   F4
spread within each engine (share 0.25 ns)      0.150 ns   0.079 ns   F4
engines against each other and the top         0.046 ns   0.011 ns   F4
(share 0.10 ns)
SRAM clock ahead of its registers              0.126 to   0.052 to   F4
(0 to 0.3 ns)                                  0.189 ns   0.080 ns
=============================================  =========  =========  ===============

The hand-off SPEF holds one nominal extraction, so these figures lack the
sign-off's RC corners. The typical corner was not reported.

Engine port budgets
-------------------

Every engine port runs straight into a register or out of one, so each port's
path is split between the engine and the top. The engine's constraints
(``constraints/tdec_engine_func.sdc`` and
``constraints/tdec_engine_scan_shift.sdc``) carry the split as input and
output delays, counted from the clock arrival at the engine's own reference
register. The top's share is what the top needs at the worst engine: its own
pin budget plus the wire from its pin, where the path passes straight from a
pin of the top, or the clock-to-output or setup of its flip-flop plus the
wire, where the top launches or captures the data. The engine keeps the rest
of the period less the 0.23 ns setup uncertainty, which must cover its path
from the pin to its first register or from its last register to the pin.

====================  =====  =========  ================  =========  ==========  ==========  ==========
Ports                 Dir    Clock      Top side          Top need   Engine      Max delay   Min delay
                                                                     need
====================  =====  =========  ================  =========  ==========  ==========  ==========
``disp_*``,           in     core_clk   band register     3.266 ns   1.626 ns    4.3 ns      -0.05 ns
``res_ready``
``disp_ready``,       out    core_clk   merge register    1.933 ns   0.877 ns    4.3 ns      -0.1 ns
``res_*``
``ring_in_*``         in     ring_clk   ring register     2.443 ns   0.638 ns    22 ns       -0.05 ns
``ring_out_*``        out    ring_clk   ring register     2.263 ns   0.946 ns    22 ns       -0.1 ns
``scan_in[3:0]``      in     core_clk   scan stage at     about      1.348 ns    2.4 ns      -0.05 ns
                                        the notch         1.3 ns
``scan_out[3:0]``     out    core_clk   scan stage at     about      1.380 ns    2.6 ns      -0.1 ns
                                        the notch         1.5 ns
``scan_in[4]``        in     ring_clk   top pin, 5 ns     6.504 ns   0.656 ns    8.6 ns      -0.05 ns
``scan_out[4]``       out    ring_clk   top pin, 5 ns     7.511 ns   0.952 ns    8.6 ns      -0.1 ns
``core_rst_n``        in     core_clk   top pin, 5 ns     6.833 ns   4.987 ns    8.6 ns      -0.05 ns
(scan shift)
``ring_rst_n``        in     ring_clk   top pin, 5 ns     6.876 ns   1.386 ns    8.6 ns      0 ns
(scan shift)
====================  =====  =========  ================  =========  ==========  ==========  ==========

The top's needs are the hand-off budget step's latest arrivals (inputs) and
the period less the earliest required times (outputs) at the slow corner on
the routed sets of layout L14, the worst of the four engines. The engine's
needs come from the engine's own routed timing of L14 with the earlier
constraints, as the period less the uncertainty, the earlier delay and the
port path's slack. The figures of both modes are the same except for the
resets, which have input delays in scan shift alone. In functional mode a
reset is bounded to 7.143 ns from the top's pin to each synchronizer
instead. Ports that the top drives from its own registers keep the
functional split in scan shift. At 25 ns it leaves the engine at least
1.8 ns beyond its need on the ring ports.

The ``core_clk`` scan splits assume the top's scan stages: each
``core_clk`` chain that passes through an engine gets a flip-flop of the top
beside the notch pins at its head and at its tail, so the engine's
``scan_in[3:0]`` are launched and its ``scan_out[3:0]`` captured by top
flip-flops near the notch. On L14 the wire from the notch pins to the engines
takes 0.52 to 0.65 ns in and 0.64 to 0.74 ns out at the slow corner, and a
stage's clock-to-output (about 0.4 ns) or setup (about 0.3 ns), the 0.23 ns
uncertainty on outputs and up to 0.25 ns of skew within the top bring the top
to the needs above. The ``ring_clk`` chain (``scan_in[4]``, ``scan_out[4]``)
and both resets pass straight from the top's pins, which keep 5 ns of the
period outside the block, so their split is the pin's 5 ns, the wire (up to
2.28 ns from engine 0 to its ``scan_out`` pin) and about 1.1 ns of margin.

A minimum delay is negative where the engine's own path from its pin holds
the data: at the fast corner the engine's hold slack on its port paths was at
least 0.103 ns on inputs and 0.150 ns on outputs with minimum delays of 0
(L14). The top then may change an input up to 0.05 ns before the engine's
reference clock and may capture an output up to 0.1 ns after it. The ring
reset keeps 0, because its path to the ring synchronizer's clear held only
0.086 ns.

``signoff/tdec_engine.toml`` holds each bus's least top share, as the
sign-off's port budget check wants it. That check holds a whole bus to one
table, so ``scan_in`` and ``scan_out`` carry the ``core_clk`` chains' figures
there, and bit 4's larger delays in the constraints keep within it. The
hand-off's budget step (``flow/handoff/budgets.tcl``) fails when a delay of
the engine's written constraints leaves the top less than that share, when a
port with a budget has no delay, when a clock period differs from the
specification's limit, or, in functional mode, from the goal
``period_core_clk_ns`` of 7.143 ns, and when a port group is untimed at any
engine. It then measures every port that a mode's constraints give a delay,
in that mode, at each engine on flat timing of both levels
(``port_budgets_slow.txt`` and ``port_budgets_fast.txt``). For an input the
late budget is the maximum input delay and the early budget the minimum. For
an output the late budget is the period less the maximum output delay, the
earliest time at which the top may require the data, and the early budget
the negative minimum delay. A margin is positive where the layout keeps
within the budget.

The table below gives the worst margin of the four engines. It comes from
``make handoff`` with these constraints on the routed sets of layout L14,
which were laid out with the earlier engine constraints, so it judges the
top's side of L14 against the new split. The rows are alike in both modes
except where noted.

====================  =====  =========  ===========  ======================  ======================
Port group            Dir    Clock      Mode         Late margin,            Early margin,
                                                     slow / fast             slow / fast
====================  =====  =========  ===========  ======================  ======================
``disp_data``         in     core_clk   both         1.034 / 3.024           0.716 / 0.286
``disp_last``         in     core_clk   both         2.138 / 3.483           0.893 / 0.323
``disp_valid``        in     core_clk   both         2.222 / 3.461           0.236 / 0.093
``res_ready``         in     core_clk   both         2.557 / 3.607           0.318 / 0.137
``ring_in_data``      in     ring_clk   both         19.557 / 21.048         0.485 / 0.224
``ring_in_valid``     in     ring_clk   both         20.076 / 21.209         0.485 / 0.223
``scan_in[3:0]``      in     core_clk   both         **-3.249 / -2.909**     0.128 / 0.079
``scan_in[4]``        in     ring_clk   both         2.096 / 2.961           0.457 / 0.255
``core_rst_n``        in     core_clk   scan_shift   1.767 / 2.815           0.499 / 0.226
``ring_rst_n``        in     ring_clk   scan_shift   1.724 / 2.786           0.784 / 0.362
``disp_ready``        out    core_clk   both         2.457 / 3.375           0.297 / 0.171
``res_data``          out    core_clk   both         2.480 / 3.417           0.228 / 0.129
``res_last``          out    core_clk   both         2.842 / 3.570           0.327 / 0.187
``res_status``        out    core_clk   both         2.604 / 3.475           0.340 / 0.202
``res_valid``         out    core_clk   both         2.367 / 3.343           0.334 / 0.189
``ring_out_data``     out    ring_clk   both         19.737 / 20.959         0.515 / 0.238
``ring_out_valid``    out    ring_clk   both         20.113 / 21.116         0.518 / 0.238
``scan_out[3:0]``     out    core_clk   both         **-3.370 / -2.986**     0.223 / 0.119
``scan_out[4]``       out    ring_clk   both         1.089 / 2.483           0.290 / 0.104
====================  =====  =========  ===========  ======================  ======================

Every port keeps within its budget at both corners in both modes except the
``core_clk`` scan ports. L14's top passes those chains from its pins with no
stage, so their late margins miss by up to 3.370 ns, and they will keep within
the split only once the top has its scan stages. Take the engine's side of
the split from its own sign-off. The engine laid out again with these
constraints meets every port path in both modes at both corners, but its
symbol memory read misses setup by 0.007 ns (*Thuban-TDEC design
specification*, section SRAM read limit).

Power
-----

The block has one supply domain. VDD also feeds the SRAMs' ``VDD!`` and
``VDDARRAY!`` pins, and VSS their ``VSS!``. The supply is 1.20 V nominal, with
the slow corner at 1.08 V and the fast one at 1.32 V.

=======  ===================  =============================================================
Level    Signals              Grid
=======  ===================  =============================================================
engine   Metal1 to Metal5     Metal1 rails, TopMetal1 straps 4 um wide, 34.1 um apart on
                              each rail (42 a rail), which are its supply pins, Metal5
                              straps over the symbol and extrinsic SRAMs, and the
                              forward-metric SRAMs joined to the TopMetal1 straps directly
top      Metal1 to TopMetal1  Metal1 rails, TopMetal1 strap pairs at a 50 um pitch in the
                              band, the channels and the top block, TopMetal1 straps at a
                              25 um pitch over the burst store, and TopMetal2 straps over
                              the whole L
=======  ===================  =============================================================

You connect the chip's grid to the block's TopMetal2 straps. They run east to
west, 8 um wide, at a pitch of 50 um. Over the short leg they span
x = 2,272.04 to 4,399.68 um, and from the band up they span x = 0 to
4,399.68 um (L13).

=====  ==================================  ==========================================  ===========
Rail   Strap centres in the short leg (y)  Strap centres in the band and long leg (y)  Pin shapes
=====  ==================================  ==========================================  ===========
VDD    10 to 1,610 um, 33 straps           1,660 to 3,360 um, 35 straps                103
VSS    35 to 1,635 um, 33 straps           1,685 to 3,335 um, 34 straps                101
=====  ==================================  ==========================================  ===========

The DEF also lists TopMetal1 stubs on the south edge of the top block (15 for
VDD, 16 for VSS) and Metal1 rail ends on the west edge of the band (12 and 11)
as supply pins. Connect on TopMetal2 and reach every strap, because the
top's sign-off on L8 (SO5) fed each rail at its TopMetal2 pin shapes alone. Inside the
block the straps land on each engine's TopMetal1 straps over the engine, on
the top's TopMetal1 straps and from there on the Metal1 rails elsewhere, and
over the burst store on the TopMetal1 straps that cross the SRAMs' Metal4
supply pins.

The specification limits static IR drop to 3% per rail and shares it, 1.5%
an engine and 1.5% the top, because the drops of the two levels add. Your
chip grid's own drop to the straps is outside these figures, which the
sign-off measures at the typical corner with ideal supplies on the level's
pins.

=============  ======  =============================  ========
Level          Share   Measured, VDD / VSS            Run
=============  ======  =============================  ========
engine         1.5%    0.037% / 0.027%                SO11
top            1.5%    0.050% / 0.061%                SO13
both levels    3%      0.088% / 0.088%                ``make checks``
=============  ======  =============================  ========

The sum over both levels comes from ``scripts/ir_total.py`` on the two
sign-off reports. The workload power is 97.23 mW an engine at the typical
corner (SO11), and 413.94 mW for the whole block with its four engines
(SO13).

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in every level,
so the engines leave reset two ``core_clk`` edges after the top. A reset of
one domain acts on all levels at once.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Reset alone
     - Effect
     - Shortest pulse
   * - ``core_rst_n``
     - Discards every burst, in the input, the burst store, the engines and
       the merge, and clears the counters, the control registers and the
       whole waveform table. ``pay_tvalid`` falls at once, so a payload cut
       in mid-burst has no status beat. ``sym_ready`` and ``desc_ready`` rise
       again at the third ``core_clk`` edge after the pin rises. The ring
       keeps forwarding frames and refuses those addressed to the core
       registers.
     - 2 ``core_clk`` cycles (15.6 ns), with both clocks running
   * - ``ring_rst_n``
     - Loses the frames in the five ring nodes, with ``ring_out_valid`` at 0.
       The registers, the waveform table and all symbol, dispatch and payload
       traffic go on. Wait 4 ``ring_clk`` cycles (160 ns) after the pin rises
       before you send the first frame.
     - 2 ``ring_clk`` cycles (80 ns), with both clocks running

After a core reset you must write and commit every waveform entry again.
*Thuban-TDEC interface*, section Resets, gives the outcome of a frame that
meets a reset, and the first accesses after each reset.


Test
----

In functional operation you hold ``test_mode`` and ``scan_en`` at 0.
``test_mode`` at 1 bypasses the reset synchronizers and forces the clock gates
on, and decoding then gives wrong payloads, so it serves scan alone. In scan
shift (``constraints/tdec_top_scan_shift.sdc``) ``test_mode`` and ``scan_en``
are 1, both clocks run at 25 ns (40 MHz), every port has 5 ns of input or
output delay, and the SRAM enables are held off. Every flip-flop but the
spares is a scan flip-flop, and no chain mixes clocks. The spare flip-flops,
72 in each engine and 24 in the top, are on no chain (see `Spare cells`_).
One of the top's, ``spare_c08_dff1``, holds CONTROL[2] from release 1.2: it
is the one functional flip-flop outside the chains, so scan can neither set
nor observe the clear-on-read bit, and faults on it and on the clear and
read gates that it feeds are outside the scan test (DR-47).

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, both on the notch edge.
Each ``core_clk`` chain through an engine also holds two scan pin stages of the
top, ``scan_head[15:0]`` after its ``scan_in`` pin and ``scan_tail[15:0]``
before its ``scan_out`` pin. In release 2.0 the top's 5 ns port budget on the
scan pins binds in ``func`` as well as in scan shift, which leaves about 1.9 ns
from the clock to a ``scan_out`` pin at 7.143 ns, and the wire between the far
engines and the notch pins alone takes 1.4 to 1.6 ns. The layout therefore
fixes every stage 9 to 25 um from its pin after the first global placement
(``flow/place/scan_stages.tcl``), so that the long wire lies between two
flip-flops. A stage takes its scan input from its own D, so it shifts with
``scan_en`` at 0 or 1, and the placement stitch of chains 20 to 22 leaves it
out. Stages are reset by ``core_rst_n`` and hold no function, so the
interface is unchanged. The ``ring_clk`` chains through the engines have no
stage, because their pin paths keep about 33 ns of slack, and a stage there
would leave ``scan_out`` unknown until the first ``ring_clk`` edge after reset.

The chain reports (``tdec_top/reports/scan_chains.txt`` and
``tdec_engine/reports/scan_chains.txt`` of the build) give a line
``chain I CLOCK LENGTH stages N spares N`` for each chain. LENGTH counts the
flip-flops of the chain less its stages, spares among them, and a chain shifts
LENGTH plus its stages bits from pin to pin. The lengths below are from the
first layout with the stages.

==========================  =========  ======================  ============  ======  ==================
Chains                      Clock      Through                 Length        Stages  Bits shifted
==========================  =========  ======================  ============  ======  ==================
0-3, 5-8, 10-13, 15-18      core_clk   engines 0, 1, 2, 3      1,922, 1,923  2       1,924, 1,925
4, 9, 14, 19                ring_clk   engines 0, 1, 2, 3      90 each       0       90
20, 21                      core_clk   top                     1,473, 1,474  0       1,473, 1,474
22                          ring_clk   top                     99            0       99
==========================  =========  ======================  ============  ======  ==================

``scripts/scan_shift.py`` shifted through all 23 chains of the routed
netlist, and through the 5 chains of one engine alone, in simulation with no
wrong bit (F4). It now also takes the chains that must hold stages
(``SCAN_STAGED_CHAINS`` in the Makefile) and fails when one of them has
other than two stages or another chain has any, since a missing stage also
leaves the chain report one bit shorter and the shift alone would pass.
Only shift is constrained. Capture with ``scan_en`` at 0 and
``test_mode`` at 1 is not timed, and no test patterns were made.

The SRAM wrappers (``rtl/common/tdec_sram_*.sv``) tie off the macros' test and
delay pins. No BIST pin of any SRAM reaches a port of the block, so the
memory arrays can be tested only through the decoder's function.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - SRAM pin
     - Tied to
     - Reason
   * - ``A_DLY``
     - 1
     - as the kit's datasheet requires
   * - ``A_BM``
     - all 1
     - no write is partial
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
     - BIST inactive
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
     - BIST inactive
   * - ``A_MEN``
     - its register, gated by ``scan_en``
     - held off while ``scan_en`` is 1


Spare cells
-----------

Release 1.1 adds spare cells to both levels for a later fix in metal alone.
A cluster holds two NAND2, a NAND3, two NOR2, a NOR3, an AOI21, an OAI21, an
AOI22, two inverters, two buffers, a two-input multiplexer and two
flip-flops with reset (``sg13g2_dfrbpq_1``), with every input tied low
through five tie cells, and its outputs open. The unused flip-flops sit in
reset with their clocks held low, take no part in scan and appear in no
timing view. Instance names are ``spare_CLUSTER_CELL`` (such as ``spare_c07_mux20``)
and tie nets ``spare_CLUSTER_tieN_low``. *Thuban-TDEC design
specification*, section Release 1.1, gives the derivation and the layers
that a metal-only fix may touch: Metal1 to TopMetal2 and their vias, with
signals on Metal2 to Metal5 in an engine and on Metal2 to TopMetal1 at the
top.

Each engine holds 36 clusters (10,386 um2, 1.00% of its logic area) and the
top 12 (3,462 um2, 1.02%). The boxes below enclose each cluster's cells, from
the patch stage's report (``LEVEL/reports/patch_cells.rpt``, run P1). A few
cells that found no free site clear of the base wires near their cluster
stand up to 120 um away, which widens clusters c04 and c08 of the engine.

Spare clusters of the engine (each of the four copies, in the engine's own coordinates):

========  ======================  ======================  ==========================
Cluster   x (um)                  y (um)                  Placed
========  ======================  ======================  ==========================
c00       648.0 to 675.4          257.0 to 275.9          beside u_ctrl
c01       678.7 to 712.8          253.3 to 275.9          beside u_ctrl
c02       1,409.3 to 1,435.7      83.2 to 105.8           beside u_ring_node
c03       91.7 to 122.4           423.4 to 446.0          logic bin 0,1
c04       30.2 to 119.0           706.9 to 858.1          logic bin 0,2
c05       7.2 to 41.3             1,168.0 to 1,186.9      logic bin 0,3
c06       74.9 to 107.0           1,209.6 to 1,236.1      logic bin 0,4
c07       409.4 to 440.2          415.8 to 434.7          logic bin 1,1
c08       457.0 to 487.2          710.6 to 790.0          logic bin 1,2
c09       443.0 to 480.0          948.8 to 979.0          logic bin 1,3
c10       410.9 to 438.2          1,194.5 to 1,213.4      logic bin 1,4
c11       649.9 to 679.7          336.4 to 351.5          logic bin 2,1
c12       671.0 to 697.9          1,134.0 to 1,152.9      logic bin 2,4
c13       829.9 to 859.2          234.4 to 257.0          logic bin 3,0
c14       930.2 to 960.5          400.7 to 419.6          logic bin 3,1
c15       766.6 to 827.0          706.9 to 744.7          logic bin 3,2
c16       790.1 to 815.0          1,005.5 to 1,024.4      logic bin 3,3
c17       796.3 to 828.0          1,171.8 to 1,198.3      logic bin 3,4
c18       941.8 to 969.6          1,515.8 to 1,534.7      logic bin 3,5
c19       923.0 to 955.7          11.3 to 37.8            logic bin 4,0
c20       1,276.8 to 1,304.2      189.0 to 215.5          logic bin 4,0
c21       851.5 to 880.3          551.9 to 574.6          logic bin 4,1
c22       1,290.2 to 1,320.0      415.8 to 438.5          logic bin 4,1
c23       948.0 to 980.2          740.9 to 763.6          logic bin 4,2
c24       1,215.8 to 1,244.6      756.0 to 790.0          logic bin 4,2
c25       960.5 to 987.4          895.9 to 914.8          logic bin 4,3
c26       1,159.2 to 1,184.6      873.2 to 892.1          logic bin 4,3
c27       988.8 to 1,019.5        1,277.6 to 1,292.8      logic bin 4,4
c28       1,000.8 to 1,027.7      1,304.1 to 1,323.0      logic bin 4,4
c29       1,021.0 to 1,051.7      1,459.1 to 1,489.3      logic bin 4,5
c30       1,317.6 to 1,345.0      151.2 to 170.1          logic bin 5,0
c31       1,309.0 to 1,338.2      434.7 to 453.6          logic bin 5,1
c32       1,301.3 to 1,336.8      676.6 to 695.5          logic bin 5,2
c33       1,389.6 to 1,419.8      1,035.7 to 1,054.6      logic bin 5,3
c34       1,413.1 to 1,435.2      1,103.8 to 1,126.4      logic bin 5,4
c35       1,276.8 to 1,307.5      1,425.1 to 1,444.0      logic bin 5,5
========  ======================  ======================  ==========================

Spare clusters of the top:

========  ======================  ======================  ==========================
Cluster   x (um)                  y (um)                  Placed
========  ======================  ======================  ==========================
c00       2,703.8 to 2,737.0      1,266.3 to 1,289.0      beside u_regs
c01       2,736.0 to 2,766.2      1,277.6 to 1,296.5      beside u_regs
c02       2,431.7 to 2,462.9      1,553.6 to 1,580.0      beside u_ring_node
c03       1,686.2 to 1,715.5      1,708.6 to 1,727.5      logic bin 2,3
c04       2,587.2 to 2,615.0      359.1 to 374.2          logic bin 4,0
c05       2,317.4 to 2,346.7      926.1 to 948.8          logic bin 4,1
c06       2,656.3 to 2,683.7      877.0 to 895.9          logic bin 4,1
c07       2,305.0 to 2,335.7      1,398.6 to 1,417.5      logic bin 4,2
c08       2,382.2 to 2,412.5      1,447.7 to 1,470.4      logic bin 4,2
c09       2,674.1 to 2,705.3      1,444.0 to 1,466.6      logic bin 4,2
c10       2,794.6 to 2,823.8      1,478.0 to 1,496.9      logic bin 4,2
c11       2,786.4 to 2,805.1      1,277.6 to 1,300.3      logic bin 5,2
========  ======================  ======================  ==========================

Release 1.2 uses six of the top's spares, in clusters c08 and c09:
``spare_c08_dff1`` (CONTROL[2]), ``spare_c08_mux20``, ``spare_c08_nand30``,
``spare_c08_nand20``, ``spare_c09_oai210`` and ``spare_c09_inv1``. Their tie
inputs are cut and they are wired into the register block in metal; the
others stay tied. The engines' spares are all unused. *Thuban-TDEC design
specification*, section Release 1.2, gives the mapping.

Keep-outs
---------

The block routes signals on Metal1 to TopMetal1 over the whole L, and each
engine obstructs Metal1 to TopMetal1 over its full outline. Route none of your
wires over the block on these layers. TopMetal2 over the L carries the
block's supply straps, so use it only to connect them. The notch is free for
the demodulator, apart from the well shapes within 0.24 um of its east edge
(see `Outline`_). The notch pins stand 0.24 um inside the block, so your
wires to them cross the notch edge on Metal3.

Hand-off files
--------------

``make handoff`` collects the views of a build's final sets of ``RELEASE``
(for release 1.2 the engine's patch set and the top's respin set) into one
folder (``$(BUILD)/handoff`` by default, or ``HANDOFF_DIR``) with a manifest,
``manifest.tsv``, that names for each file its size, its checksum, the build
it came from, the commit and the command that made it (``flow/handoff.mk``
and ``flow/handoff/``). The views of release 1.2 were made by ``make
handoff`` in the clean checkout of commit ``f0625cb`` in which ``make
signoff`` had built build b21, at 4 layout threads, and the manifest check
passed with 30 views.

===================================  ===============================================  ==============================================================
View                                 Files                                            How it is made
===================================  ===============================================  ==============================================================
GDS of the engine                    ``tdec_engine.gds``                              copied from the engine's patch stage
GDS of the top, merged               ``tdec_top.gds``                                 copied from the top's respin stage, which merges the four engines'
                                                                                      and the SRAMs' GDS into it (``flow/finish/merge_gds.py``)
LEF of the engine                    ``tdec_engine.lef``                              copied from the patched engine's abstract (``abstract_patch``)
LEF of the subsystem                 ``tdec_top.lef``                                 ``flow/handoff/lef.tcl`` on the top's final database: the L, the
                                                                                      pins and the blockages by layer
Liberty of the engine                ``tdec_engine_slow.lib``, ``_typ``, ``_fast``    copied from the patched engine's abstract, one session a corner
Liberty of the subsystem             ``tdec_top_slow.lib``, ``_typ``, ``_fast``       ``flow/handoff/liberty.tcl``, one session a corner on the top's
                                                                                      final database, with the engine's view and the top's SPEF of
                                                                                      that corner
netlists of each level               ``LEVEL.v``, ``LEVEL_power.v``                   copied from the final stage of each level
flat netlist                         ``tdec_top_flat.v``, ``tdec_top_flat_power.v``   ``flow/handoff/netlist.tcl``: the top's final netlist with the
                                                                                      engine module once, without and with supply pins
SPEF of each level                   ``LEVEL_slow.spef``, ``LEVEL_fast.spef``         copied from the final stage of each level, one nominal extraction
                                                                                      in both
SDC of each level and mode           ``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``     ``flow/handoff/sdc.tcl``, written from ``constraints/`` in a
                                                                                      session of each mode
engine port budgets                  ``port_budgets_slow.txt``, ``_fast``             ``flow/handoff/budgets.tcl``, derived from the engine's
                                                                                      constraints of each mode and measured at the engine ports by
                                                                                      flat timing in that mode
two-level clock report               ``clock_slow.rpt``, ``clock_fast.rpt``, and      ``scripts/clock_report.tcl`` on both levels flat
                                     ``clock_slow_sinks.rpt``, ``_fast``
===================================  ===============================================  ==============================================================

LEVEL is ``tdec_engine`` or ``tdec_top``. The logs of every step stand in
``logs/``, with ``logs/records.tsv`` as the manifest's source. The
subsystem's Liberty rests on the engine's timing view, an abstract, so its
figures are estimates. Time the block flat where you can, with the netlists
and SPEF above and each engine's SPEF read at its instance, as
``scripts/flat_session.tcl`` does.

What was not checked
--------------------

- The top's whole sign-off of release 1.2 (SO22) gave SIGNOFF OPEN: 30
  checks passed, DRC, LVS, levels and the frozen check against release 1.1's
  top (base layers included) among them, and the outline goal is open. The
  engine's run (SO21) gave SIGNOFF PASS. Both levels' DRC and LVS take the
  kit's SRAMs for black boxes, and the top's take each engine for the black
  box that passed in SO21; the space between neighbouring SRAMs is checked by
  ``scripts/sram_gaps.py`` on the engine's GDS (F4).
- No drop was computed from your grid, and current density was not judged.
- The engines' scan ports miss their late scan shift port budgets by up to
  1.576 ns at the slow corner, while flat timing through them passes in both
  modes (F4).
- CONTROL[2] (``spare_c08_dff1``) is on no scan chain, so scan does not test
  it or the gates that it feeds (DR-47).
- The hand-off SPEF carries one nominal extraction at both corners, and flat
  timing of release 1.2 on the sign-off's own extraction was not run. On L8 that
  extraction took 0.106 ns off the flat setup slack and 0.074 ns off the hold
  slack (F1).
- The typical corner, crosstalk, pulse width and scan capture were not timed
  flat.
- The kit's extra DRC rules are left out of sign-off, and the GDS holds no
  metal fill.
- The outline is 11.149 mm2 against the specification's 7 mm2 (DR-9).
