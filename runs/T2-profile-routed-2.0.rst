T2: release 2.0 profiled on its routed set
==========================================

T2 groups the setup endpoints of release 2.0's final sets (layout L15) that
lie within +0.5 ns of failing, by unit and cause, and times on their own
the paths that DR-52 lists behind the state register of the normalized
recursions. Every figure is at the slow corner (1.08 V, 125 C) in ``func``,
with 5% OCV and 0.23 ns of setup uncertainty as
``constraints/environment.sdc`` sets them, ``test_mode`` and ``scan_en``
held at 0, propagated clocks and the set's own extraction
(``eco/tdec_engine_slow.spef``, ``eco/tdec_top_slow.spef``). The same script
on the placed sets gives the before-and-after figures against T1.

Engine, routed
--------------

The ECO set of the engine meets setup at every endpoint, worst +0.048 ns.
539 endpoints lie under +0.5 ns, all of them on ``core_clk``. The sign-off
run on the same set (SO27) reads +0.069 ns, because it extracts the wires
itself. The cause of a path is found as in T1 (port, SRAM access, clock,
wire, logic depth, the first that applies), and no path under +0.5 ns is put
down to wire. The largest wire share among them is 1.4% (0.072 ns of
5.036 ns, from ``u_ctrl.u_ext_mem0`` to the demapper over 1,266 um).

.. list-table:: Engine endpoints under +0.5 ns, ECO set of L15, T2
   :header-rows: 1

   * - Unit
     - Cause
     - Endpoints
     - Worst slack (ns)
   * - ``u_load.u_sym_mem``
     - SRAM access
     - 64
     - +0.048
   * - ``u_ctrl.u_ext_mem1``
     - SRAM access
     - 32
     - +0.084
   * - ``u_siso.u_llr``
     - logic depth
     - 163
     - +0.093
   * - ``u_ctrl.u_ext_mem0``
     - SRAM access
     - 32
     - +0.123
   * - ``u_siso.u_backward_bmu``
     - logic depth
     - 37
     - +0.157
   * - ``u_siso.u_forward_bmu``
     - logic depth
     - 38
     - +0.179
   * - ``u_input.u_demap0``
     - logic depth
     - 9
     - +0.228
   * - ``u_siso.u_backward``
     - logic depth
     - 121
     - +0.236
   * - ``u_siso.u_prologue``
     - logic depth
     - 20
     - +0.303
   * - ``u_siso.u_prologue_bmu``
     - logic depth
     - 3
     - +0.339
   * - ``u_input.u_demap1``
     - logic depth
     - 3
     - +0.354
   * - ``u_siso`` (``circular`` and the sequencer)
     - logic depth
     - 7
     - +0.439
   * - ``u_siso.u_forward``
     - logic depth
     - 9
     - +0.448
   * - ``u_siso.u_fwd_mem2``
     - logic depth
     - 1
     - +0.471

The 300 worst endpoints reach +0.284 ns. They are the three 512-word
memories' reads (128), the LLR unit (134), the two branch-metric units (31),
the demapper (3) and the backward recursion (4).

Paths behind the state register
-------------------------------

Both normalized recursions keep the lanes' metrics with a common offset in
``state`` and subtract ``state[0]`` after it. The netlist numbers the 176
bits of ``state`` flat, so bit 11s+b is bit b of ``state[s]``, and bits 0 to
10 are ``state[0]``. The table gives, for each path, the worst path from the
``state`` register to every endpoint's D pin, whatever the endpoint's own
worst path is.

.. list-table:: Paths from the normalized state registers, ECO set of L15, T2
   :header-rows: 1

   * - Path
     - Endpoints
     - Under +0.5 ns
     - Worst from ``state[0]``
     - Worst slack (ns)
     - Worst path, cells
   * - LLR first stage, ``u_backward.state`` to ``u_llr.group_q``
     - 192
     - 156
     - 147
     - +0.104
     - ``state[1]`` to ``group_q[74]``, 37
   * - write data, ``u_forward.state`` to ``u_fwd_mem0.wdata_q``
     - 64
     - 0
     - 37
     - +0.524
     - ``state[67]`` to ``wdata_q[48]``, 19
   * - write data, to ``u_fwd_mem1.wdata_q``
     - 64
     - 0
     - 40
     - +0.873
     - ``state[99]`` to ``wdata_q[11]``, 17
   * - write data, to ``u_fwd_mem2.wdata_q``
     - 64
     - 1
     - 37
     - +0.471
     - ``state[67]`` to ``wdata_q[48]``, 19
   * - write data, to ``u_fwd_mem3.wdata_q``
     - 64
     - 0
     - 40
     - +0.883
     - ``state[99]`` to ``wdata_q[12]``, 20
   * - bypass register, ``u_forward.state`` to ``u_siso.bypass``
     - 120
     - 0
     - 74
     - +0.967
     - ``state[67]`` to ``bypass[48]``, 22
   * - forward loop, ``u_forward.state`` to itself
     - 176
     - 8
     - 27
     - +0.462
     - ``state[89]`` to ``state[22]``, 29
   * - backward loop, ``u_backward.state`` to itself
     - 176
     - 14
     - 1
     - +0.303
     - ``state[122]`` to ``state[80]``, 25

Eight bits of ``bypass`` (those of ``state[0]``'s own clamp, a constant 0)
take only the stored alpha_N and have no path from ``state``. Every path in
the table is logic depth, with at most 0.034 ns of wire.

Only the LLR unit's first stage comes near the limit. Its worst path starts
at bit 1 of ``state[0]``, the subtrahend of every metric, which drives the
fifteen subtractions in front of the ``bbar`` sums, here through a buffer
that the repair added:

.. code-block:: text

                            1.634    1.634   clock network delay (propagated)
     3    0.017    0.097    0.398    2.032 ^ u_siso.u_backward.state[1]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1    0.013    0.059    0.165    2.197 ^ rebuffer13568/X (sg13g2_buf_2)
     6    0.037    0.060    0.077    2.274 v _053981_/Y (sg13g2_inv_4)
   ...
                   0.096    0.000    7.954 v u_siso.u_llr.group_q[74]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                            1.428    8.571   clock network delay (propagated)
                           -0.230    8.341   clock uncertainty
                            0.070    8.410   clock reconvergence pessimism
                           -0.352    8.058   library setup time
                                     0.104   slack (MET)

The same endpoint's own worst path, +0.093 ns, comes from the ``abar``
select ``u_siso.llr_bypass_q`` and not from ``bbar``, and so do 121 of the
163 LLR endpoints under +0.5 ns. The launch clock arrives 0.206 ns after
the capture clock. About 0.15 ns of that is the 5% late and early derate on
a latency of about 1.5 ns, and the reconvergence credit gives 0.070 ns back.
The write data and the bypass register keep at least +0.471 ns, and none of
their endpoints is among the 300 worst. In both loops the worst path starts
at another state than ``state[0]`` (worst from ``state[0]`` +0.725 ns
forward and +0.760 ns backward), so the subtractors that ``state[0]`` also
drives do not set the loop.

Before and after
----------------

T1 placed release 1.2's netlist at 7.143 ns. T2 runs the same script on
L15's placed engine (``place.odb``, ideal clocks, placement estimates), and
on its ECO set. The placed figures come from a new session on the written
database, as in T1. The placement stage's own report reads -0.103 ns for the
2.0 engine against -0.304 ns here, the difference that T1 left open. T1's
flow was that of commit ``60bbc0a``, without the spares, the new engine
outline and the port budgets of 2.0, so the placed figures differ by more
than the RTL change.

.. list-table:: Engine paths of the recursion change, slow corner, worst slack (ns)
   :header-rows: 1

   * - Path
     - 1.2 placed (T1)
     - 2.0 placed (T2)
     - 2.0 routed (T2)
   * - LLR unit, every path (``u_siso.u_llr``)
     - -0.248, 57 failing
     - -0.304, 109 failing
     - +0.093
   * - LLR first stage from ``u_backward.state``
     - in the group above
     - -0.304, 48 of 192 failing
     - +0.104
   * - write data to the four ``wdata_q``
     - not failing
     - +0.341
     - +0.471
   * - bypass register
     - not failing
     - +1.027
     - +0.967
   * - forward recursion (``u_siso.u_forward``)
     - -0.327, 36 failing
     - +0.271
     - +0.448
   * - backward recursion (``u_siso.u_backward``)
     - -0.405, 97 failing
     - -0.190, 4 failing
     - +0.236
   * - whole engine
     - -0.420, 375 failing
     - -0.304, 285 failing
     - +0.048, none failing

At placement the recursion change took the loops from -0.327 and -0.405 ns
to +0.271 and -0.190 ns, and the LLR unit's first stage, now with the
subtraction in front of it, became the engine's worst path. The later
stages close it, and on the routed set it keeps +0.104 ns. The other failing
groups of the placed 2.0 engine are the branch-metric units from the cycle
counter (-0.194 and -0.157 ns), the three 512-word memories' reads (-0.071,
-0.037 and -0.035 ns, with ideal clocks and so without the SRAM clock
advance) and one prologue endpoint (-0.062 ns).

Top
---

The top was profiled in the same way, with the engines as their abstract
views of L15. Its ECO set meets setup with +0.089 ns (SO28 reads +0.100
ns), and 132 endpoints lie under +0.5 ns:

.. list-table:: Top endpoints under +0.5 ns, ECO set of L15, T2
   :header-rows: 1

   * - Unit
     - Cause
     - Endpoints
     - Worst slack (ns)
   * - ``u_in.u_store1``
     - SRAM access
     - 64
     - +0.089
   * - ``u_in.u_store0``
     - SRAM access
     - 64
     - +0.101
   * - ``u_engine0``, ``u_engine3``, ``u_engine2`` (``core_rst_n``)
     - port
     - 3
     - +0.285 each
   * - ``u_in.u_store1`` (``scan_in[21]`` to ``wdata_q[6]``, scan data pin)
     - port
     - 1
     - +0.457

Placed, the top fails on the burst store's reads alone (128 endpoints,
-0.072 ns, TNS -8.689 ns), against 131 endpoints and -0.219 ns in T1.

How it was made
---------------

Inputs: build b30, a complete build of commit ``2e4d87a`` (layout L15),
whose ECO DEFs are those of release 2.0 byte for byte (``546f3a7a774b2322``
and ``5a80cbe20afa967c``, the first 16 digits of their SHA-256). The build
was only read. The scripts and constraints are those of ``2e4d87a`` with this
run's change to ``scripts/timing_profile.tcl`` and the Makefile, at 4
threads. ``B30`` below stands for that build's folder.

.. code-block:: text

   make profile PROFILE_BUILD=B30 PNR_THREADS=4
   make profile PROFILE_BUILD=B30 PROFILE_SET=place PNR_THREADS=4
   make profile PROFILE_BUILD=B30 PROFILE_ENDPOINTS=300 PROFILE_LEVELS=tdec_engine PNR_THREADS=4

``make profile`` reads each level's database of the set (``eco.odb``
unless ``PROFILE_SET`` names another) and the slow SPEF from the set's
folder, keeps every endpoint
under ``PROFILE_SLACK`` (+0.5 ns) or the ``PROFILE_ENDPOINTS`` worst, and
writes ``build/profile/LEVEL/profile_SET.tsv`` (one line an endpoint),
``.groups``, ``.named`` and ``.named.tsv`` (the paths from the state
registers, engine only) and ``.paths.rpt`` (the worst path of each group and
each named path in full). Each level takes a few seconds. A second run into
another folder gave every report byte for byte. On the placed engine with
no margin the changed script gives the same endpoint list and groups as the
script of T1. The ``finish`` set, before the timing ECO, was also
profiled. It gives the same worst slack at both levels, one endpoint fewer
under +0.5 ns in the engine, and engine groups and paths within 0.006 ns of
the ECO set's. At the top
the ``core_rst_n`` paths to the engines lie at +0.45 ns or more there,
against +0.285 ns after the ECO.

The profile only reports and judges nothing. It stops with an error where an
input is missing (``profile: FAIL missing file .../tdec_engine/eco.odb`` on
an empty folder) or where a named path matches no register or no timed path.

Not run, and open
-----------------

- Hold, the fast corner, ``scan_shift`` and crosstalk were not profiled.
- The profile uses the layout's own extraction, not that of the sign-off
  run, which reads the engine 0.021 ns and the top 0.011 ns better.
- The top sees each engine through its abstract, so the engine's inner
  paths are profiled only at the engine level, and no flat profile of both
  levels was made. Flat timing of L15 is that of F6.
- The cause of the difference between the placement stage's report and a
  new session on ``place.odb`` is still not found.
- The clock skew of a path is not a cause of its own in the grouping. On the
  routed set the launch clock of the engine's paths under +0.5 ns arrives
  0.14 to 0.25 ns after the capture clock, counted with the derate.
