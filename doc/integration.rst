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

Every figure here comes from the hand-off layout, run L8, and names the run
that measured it. The record of each run is in ``runs/``. The block is not
signed off. The top's sign-off (SO5) failed its DRC, LVS and levels checks, and the
section `What was not checked`_ lists every open item that concerns you.

Outline
-------

The L is the bounding box less the notch at its lower left. Its corners, in
um, counter-clockwise from the notch's lower right:

=====  ============  ============
Point  x (um)        y (um)
=====  ============  ============
1      2,277.60      0.00
2      4,421.60      0.00
3      4,421.60      3,393.48
4      0.00          3,393.48
5      0.00          1,646.74
6      2,277.60      1,646.74
=====  ============  ============

=====================  ===========================  ==================
Figure                 Value                        Run
=====================  ===========================  ==================
bounding box           4,421.6 x 3,393.48 um,       L8
                       15.005 mm2, 1.303:1
notch                  2,277.6 x 1,646.74 um,       L8
                       3.751 mm2, 25.0% of the box
outline                11.254 mm2                   L8
=====================  ===========================  ==================

The outline misses the specification's 7 mm2, because each engine is
2.37 mm2 against the 1.45 mm2 planned. This stands open for review under DR-9
(``doc/design_review.rst``), so the figures may still change.

The block's own DEF and GDS take the whole bounding box as their outline
(``DIEAREA`` and the boundary layer 189/4). In the DEF the notch is closed to
placement and obstructed on Metal1 to TopMetal2, and no shape of the L8 GDS
lies in it. The subsystem LEF of the hand-off (``tdec_top.lef``) keeps the
box as its size and draws the L on the OVERLAP layer and in the blockage of
every layer, with the notch open. The cells in the rows along the south and
west edges draw their wells and rails, and the top block its TopMetal1 stubs,
up to 0.24 um west of x = 0 and 0.63 um south of y = 0, so the GDS extends
from (-0.24, -0.63) to (4,421.6, 3,393.48). Keep your own shapes clear of
that box by the layer spacing.

The block is arranged as follows.

==================  ========================  ========================  ==========================================
Region              x (um)                    y (um)                    Contents
==================  ========================  ========================  ==========================================
engines 0, 1, 2     0.0, 1,487.2, 2,974.4,    1,746.74 to 3,383.48      ``u_engine0`` to ``u_engine2``, R0, ports
                    each 1,447.2 wide                                   on their south edges
top band            0.0 to 4,421.6            1,646.74 to 1,746.74      dispatch and result buses, ring, clock
                                                                        trunk, payload output registers
top block           2,277.6 to 2,934.4        0.0 to 1,646.74           input, normalization, dispatch, merge,
                                                                        registers, burst store
burst store         2,277.6 and 2,743.06      0.0 to 784.48             two 512x64 SRAMs, R90 and R90 mirrored
engine 3            2,974.4 to 4,421.6        10.0 to 1,646.74          ``u_engine3``, MX, ports on its north edge
channels, long leg  1,447.2 to 1,487.2 and    1,746.74 to 3,393.48      40 um wide, no cells
                    2,934.4 to 2,974.4
channel, short leg  2,934.4 to 2,974.4        0.0 to 1,646.74           40 um wide, no cells
notch               0.0 to 2,277.6            0.0 to 1,646.74           the demodulator
==================  ========================  ========================  ==========================================

Pins
----

Every signal pin is a Metal3 rectangle. 139 pins stand in one column on the
notch's east edge, and the 40 payload pins stand on the block's west edge, in
the band.

The notch pins are 2.0 x 0.42 um with their centres at x = 2,278.84 um, so
they begin 0.24 um east of the notch edge, because the router takes the
notch's obstruction for metal. They follow each other at a pitch of 2.52 um
from the inner corner down, in the order below. Each bus runs from bit 0 at
the north end to its highest bit at the south end.

======================  ====  ================  ================
Pins                    Bits  First y (um)      Last y (um)
======================  ====  ================  ================
``core_clk``            1     1,644.22
``ring_clk``            1     1,641.70
``core_rst_n``          1     1,639.18
``ring_rst_n``          1     1,636.66
``sym_valid``           1     1,634.14
``sym_ready``           1     1,631.62
``sym_last``            1     1,629.10
``sym_data[31:0]``      32    1,626.58          1,548.46
``desc_valid``          1     1,545.94
``desc_ready``          1     1,543.42
``desc_data[31:0]``     32    1,540.90          1,462.78
``ring_in_valid``       1     1,460.26
``ring_in_data[7:0]``   8     1,457.74          1,440.10
``ring_out_valid``      1     1,437.58
``ring_out_data[7:0]``  8     1,435.06          1,417.42
``test_mode``           1     1,414.90
``scan_en``             1     1,412.38
``scan_in[22:0]``       23    1,409.86          1,354.42
``scan_out[22:0]``      23    1,351.90          1,296.46
======================  ====  ================  ================

The payload pins are 0.72 x 0.20 um, from x = 0 to 0.72 um, at a pitch of
0.84 um from y = 1,674.54 to 1,714.02 um, with one gap of 7.56 um between
1,687.14 and 1,694.70 um. The pin placer chose their order, which is the
following, from north to south, read from the DEF of L8:

========  ===================  ========  ===================  ========  ===================  ========  ===================
y (um)    Pin                  y (um)    Pin                  y (um)    Pin                  y (um)    Pin
========  ===================  ========  ===================  ========  ===================  ========  ===================
1,714.02  ``pay_tdata[14]``    1,705.62  ``pay_tdata[15]``    1,697.22  ``pay_tdata[22]``    1,682.10  ``pay_tdata[17]``
1,713.18  ``pay_tdata[29]``    1,704.78  ``pay_tdata[30]``    1,696.38  ``pay_tkeep[1]``     1,681.26  ``pay_tdata[5]``
1,712.34  ``pay_tdata[10]``    1,703.94  ``pay_tkeep[0]``     1,695.54  ``pay_tdata[23]``    1,680.42  ``pay_tdata[31]``
1,711.50  ``pay_tdata[26]``    1,703.10  ``pay_tvalid``       1,694.70  ``pay_tdata[7]``     1,679.58  ``pay_tdata[1]``
1,710.66  ``pay_tdata[25]``    1,702.26  ``pay_tlast``        1,687.14  ``pay_tdata[13]``    1,678.74  ``pay_tdata[18]``
1,709.82  ``pay_tdata[20]``    1,701.42  ``pay_tready``       1,686.30  ``pay_tdata[3]``     1,677.90  ``pay_tdata[11]``
1,708.98  ``pay_tdata[4]``     1,700.58  ``pay_tdata[24]``    1,685.46  ``pay_tdata[2]``     1,677.06  ``pay_tdata[27]``
1,708.14  ``pay_tdata[9]``     1,699.74  ``pay_tuser``        1,684.62  ``pay_tdata[0]``     1,676.22  ``pay_tdata[19]``
1,707.30  ``pay_tdata[8]``     1,698.90  ``pay_tkeep[3]``     1,683.78  ``pay_tdata[6]``     1,675.38  ``pay_tdata[28]``
1,706.46  ``pay_tdata[12]``    1,698.06  ``pay_tkeep[2]``     1,682.94  ``pay_tdata[16]``    1,674.54  ``pay_tdata[21]``
========  ===================  ========  ===================  ========  ===================  ========  ===================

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
reset pin to the synchronizers of every level is bounded to 7.81 ns and has no
hold check.

Clocks
------

``core_clk`` (128 MHz, 7.81 ns) enters at the northernmost pin of the notch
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

=============================================  =========  =========  =========  ===============
Figure                                         Slow       Typical    Fast       Run
=============================================  =========  =========  =========  ===============
mean ``core_clk`` arrival, top's registers     2.406 ns   1.510 ns   1.006 ns   SO5
mean ``ring_clk`` arrival, top's registers     1.234 ns   0.786 ns   0.530 ns   SO5
mean ``core_clk`` arrival, top's flip-flops,   2.273 ns              0.972 ns   F1
hand-off SPEF
``core_clk`` at the engines' clock ports       0.746 to              0.339 to   F1
                                               0.843 ns              0.388 ns
``core_clk`` insertion, latest sink            2.789 ns              1.356 ns   F1
(limit 5.1 ns)
``core_clk`` skew over all flip-flops and      0.603 ns              0.368 ns   F1
SRAM clock pins (limit 0.7 ns)
=============================================  =========  =========  =========  ===============

SO5's figures rest on the sign-off's own extraction at each corner, and F1's
on the hand-off SPEF, which holds one nominal extraction. The two-level clock
report (``scripts/clock_report.tcl``) gives every share of the skew. Two
shares miss their allocation: the flip-flops within an engine spread over
0.456 ns at the slow corner against 0.25 ns, and the engines and the top
differ by 0.102 ns at the fast corner against 0.10 ns.

Power
-----

The block has one supply domain. VDD also feeds the SRAMs' ``VDD!`` and
``VDDARRAY!`` pins, and VSS their ``VSS!``. The supply is 1.20 V nominal, with
the slow corner at 1.08 V and the fast one at 1.32 V.

=======  ===================  =============================================================
Level    Signals              Grid
=======  ===================  =============================================================
engine   Metal1 to Metal5     Metal1 rails, TopMetal1 straps 4 um wide at a 50 um pitch,
                              which are its supply pins, and Metal5 straps over every SRAM
top      Metal1 to TopMetal1  Metal1 rails, TopMetal1 strap pairs at a 50 um pitch in the
                              band, the channels and the top block, TopMetal1 straps at a
                              25 um pitch over the burst store, and TopMetal2 straps over
                              the whole L
=======  ===================  =============================================================

You connect the chip's grid to the block's TopMetal2 straps. They run east to
west, 8 um wide, 68 a rail at a pitch of 50 um. Over the short leg they span
x = 2,282.6 to 4,421.28 um, and from the band up they span the full width.

=====  ==================================  ==========================================
Rail   Strap centres in the short leg (y)  Strap centres in the band and long leg (y)
=====  ==================================  ==========================================
VDD    10 to 1,610 um, 33 straps           1,660 to 3,360 um, 35 straps
VSS    35 to 1,635 um, 33 straps           1,685 to 3,385 um, 35 straps
=====  ==================================  ==========================================

The DEF also lists TopMetal1 stubs on the south edge of the top block and
Metal1 rail ends on the west edge of the band as supply pins. The
sign-off fed each rail at its 103 TopMetal2 pin shapes alone, so connect on
TopMetal2 and reach every strap. Inside the block the straps land on each
engine's TopMetal1 straps over the engine, on the top's TopMetal1 straps and
from there on the Metal1 rails elsewhere, and over the burst store on the
TopMetal1 straps that cross the SRAMs' Metal4 supply pins.

The specification limits static IR drop to 3% per rail and shares it, 1.5%
an engine and 1.5% the top, because the drops of the two levels add. Your
chip grid's own drop to the straps is outside these figures, which the
sign-off measured at the typical corner with ideal supplies on the straps.

=============  ======  =============================  ========
Level          Share   Measured, VDD / VSS            Run
=============  ======  =============================  ========
engine         1.5%    0.056% / 0.043%                SO6
top            1.5%    0.041% / 0.050%                SO5
both levels    3%      0.097% / 0.093%                F1
=============  ======  =============================  ========

SO5's drop analysis gave each engine 0 W, because the engine's timing view
holds no power. With each engine's 102.75 mW added, the top's drop stayed at
0.041% and 0.050% (F1), because that current enters the ideal supplies on the
TopMetal2 straps just above the engines' pins. The drop that the engines'
current causes in your grid is therefore yours to budget. The workload power
is 102.75 mW an engine (SO6) and 24.78 mW for the top's own cells (SO5),
435.78 mW in all at the typical corner, and the sign-off marks the top's
power and drop as estimates.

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
output delay, and the SRAM enables are held off. Every flip-flop is a scan
flip-flop, and no chain mixes clocks.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, both on the notch edge.
The lengths are from the layout's chain report
(``build/tdec_top/reports/scan_chains.txt``, L8).

==========================  =========  ======================  ==========  ============
Chains                      Clock      Through                 Length      Flip-flops
==========================  =========  ======================  ==========  ============
0-3, 5-8, 10-13, 15-18      core_clk   engines 0, 1, 2, 3      1,917 each  30,672
4, 9, 14, 19                ring_clk   engines 0, 1, 2, 3      90 each     360
20, 21                      core_clk   top                     1,473 each  2,946
22                          ring_clk   top                     99          99
==========================  =========  ======================  ==========  ============

``scripts/scan_shift.py`` shifted through all 23 chains of the routed netlist
in simulation with no wrong bit (F1). Only shift is constrained. Capture with
``scan_en`` at 0 and ``test_mode`` at 1 is not timed, and no test patterns
were made.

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

Keep-outs
---------

The block routes signals on Metal1 to TopMetal1 over the whole L, and each
engine obstructs Metal1 to TopMetal1 over its full outline. Route none of your
wires over the block on these layers. TopMetal2 over the L carries the
block's supply straps, so use it only to connect them. The notch is free for
the demodulator, and the notch pins stand 0.24 um inside the block, so your
wires to them cross the notch edge on Metal3.

Hand-off files
--------------

``make handoff`` collects the views of a build's ECO sets into one folder
(``$(BUILD)/handoff`` by default) with a manifest that names, for each file,
the build it came from, the commit and the command that made it
(``flow/handoff.mk`` and ``flow/handoff/``).

===================================  ===============================================  ==============================================================
View                                 Files                                            How it is made
===================================  ===============================================  ==============================================================
GDS of the engine                    ``tdec_engine.gds``                              the engine's ECO stage
GDS of the top, merged               ``tdec_top.gds``                                 the top's ECO stage, which merges the four engines' and the
                                                                                      SRAMs' GDS into it (``flow/finish/merge_gds.py``)
LEF of the engine                    ``tdec_engine.lef``                              ``flow/abstract/abstract.tcl`` on the engine's ECO database
LEF of the subsystem                 ``tdec_top.lef``                                 an abstract of the top's ECO database: the L, the pins and the
                                                                                      blockages by layer
Liberty of the engine                ``tdec_engine_slow.lib``, ``_typ``, ``_fast``    ``flow/abstract/abstract.tcl``, one session a corner
Liberty of the subsystem             ``tdec_top_slow.lib``, ``_typ``, ``_fast``       one session a corner on the top's ECO database, with the
                                                                                      engine's view and the top's SPEF of that corner
flat netlist                         ``tdec_top_flat.v``, ``tdec_top_flat_power.v``   the top's ECO netlist with the engine module once, without
                                                                                      and with supply pins
netlists of each level               ``LEVEL.v``, ``LEVEL_power.v``                   the ECO stage of each level
SPEF of each level                   ``LEVEL_slow.spef``, ``LEVEL_fast.spef``         the ECO stage of each level, one nominal extraction in both
SDC of each level and mode           ``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``     written from ``constraints/`` in a session of each mode
engine port budgets                  ``port_budgets_slow.txt``, ``_fast``             derived from both levels' constraints and measured at the
                                                                                      engine ports by flat timing
two-level clock report               ``clock_slow.rpt``, ``clock_fast.rpt``, and      ``scripts/clock_report.tcl`` on both levels flat
                                     ``clock_slow_sinks.rpt``, ``_fast``
===================================  ===============================================  ==============================================================

The subsystem's Liberty rests on the engine's timing view, an abstract, so its
figures are estimates. Time the block flat where you can, with the netlists
and SPEF above and each engine's SPEF read at its instance, as
``scripts/flat_session.tcl`` does.

What was not checked
--------------------

- The top's sign-off (SO5) failed DRC on Metal1 and Metal2 spaces between
  touching SRAMs inside each engine (201 M1.b and 2,576 M2.b markers an
  engine), and its LVS and levels checks found no engine run on the engine's
  GDS. The engine alone passes (SO6). Every open item stands in
  ``signoff/pending`` with its figure.
- Flat timing passes in functional mode at both corners and in scan shift at
  the fast one, and fails scan shift setup at the slow corner by 1.117 ns, on
  the path from ``ring_rst_n`` to each engine's ring reset synchronizer (F1).
- The hand-off SPEF carries one nominal extraction at both corners. On the
  sign-off's own extraction the flat functional setup slack falls from
  +0.178 to +0.072 ns at the slow corner, and the hold slack from +0.078 to
  +0.004 ns at the fast one (F1).
- The typical corner, crosstalk and scan capture were not timed flat.
- IR drop was computed for each level with ideal supplies on its pins, not
  over both levels at once and not from your grid. Current density was not
  judged.
- The kit's extra DRC rules were left out of sign-off, and the GDS holds no
  metal fill.
- The outline is 11.254 mm2 against the specification's 7 mm2 (DR-9).
