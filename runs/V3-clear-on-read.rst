V3: benches and proof of release 1.2's clear on read
====================================================

V3 holds the runs that test release 1.2's change (CONTROL[2], clear on read
of CRC_FAILURES and DISCARDED, ID 0x7DEC0102) and the bad inputs on which
each was seen to fail. The benches and the proof are release 1.2's test
patch (``eco/release_1_2/tb.patch``); make applies it to the release tree,
so every run below reads ``build/src/release_1_2/``. They were written from
*Thuban-TDEC interface*, section Top registers, apart from the RTL.

Bench runs
----------

Two runs join the sign-off's bench of release 1.2 as extra runs
(``[[extra_bench]]`` of ``signoff/tdec_top_1_2.toml``, since the design's
list holds its twelve). ``clear_on_read`` covers the read rows of the
counter table below the maximum: CONTROL[2] written and read back, reads of
both error counters with CONTROL[2] at 1 and at 0, with and without an event
in the read's cycle, reads of BURSTS_IN and BURSTS_OUT that never clear,
CONTROL[2] after a core reset and after a ring reset, and a refused read.
``clear_sweep`` sweeps a clearing write and then a clearing read of
CRC_FAILURES one ``core_clk`` edge at a time across a CRC failure, with no
preset; both step at the edge the specification gives, so the run reaches
the clearing line with its event at 1. The limit runs gain the clearing
reads at 0xFFFFFFFF.

==================  =======  =============================================
Run                 Checks   Result (the simulator)
==================  =======  =============================================
the 12 runs of the  59 to    pass, the ID now read as 0x7DEC0102
design, and         10,309
``reset_commit``,
``ring_short``,
``ring_long``
``clear_on_read``   883      pass, also in Verilator
``clear_sweep``     3,799    pass, also in Verilator (22 s)
``counter_limit``   94       pass (``make bench-limit``)
``counter_clear``   358      pass (``make bench-limit``)
==================  =======  =============================================

The sign-off's bench of release 1.2 passes 16 of 16 items, and its coverage
lists no line or branch of ``tdec_regs.sv`` as not reached (lines 98.9%,
branches 97.6%, ``signoff run signoff/tdec_top_1_2.toml --only
lock,design,bench`` and ``--only coverage`` on build b14). The frozen
design's coverage still lists the clearing write of CRC_FAILURES
(``tdec_regs.sv:113``, the ``elsif``) as not reached, as at release 1.1.

Bad inputs
----------

On release 1.1's RTL the new runs fail: ``clear_on_read`` with 23 errors
(the ID, CONTROL reads 0 after a write of 4, CRC_FAILURES not cleared by a
read), ``clear_sweep`` with 10 (the two reads add up to 2 instead of 1),
``counter_limit`` with 4 and ``counter_clear`` with 11. On scratch copies of
the 1.2 block with one change each:

=========================================  ==================================
Bad register block                         Runs that fail
=========================================  ==================================
a clearing write drops its event           ``clear_sweep``, ``counter_clear``
a clearing read drops its event            ``clear_on_read``, ``clear_sweep``,
                                           ``counter_clear``
a read also clears the burst counts        ``clear_on_read``
a clearing read blocked at the maximum     ``counter_limit``, ``counter_clear``
=========================================  ==================================

Proof
-----

``make prove-counters`` proves 53 properties on release 1.2's register
block in 4 s: the 29 of release 1.1 with the new ID, five read rows for
each counter (a clearing read with and without an event, below and at the
maximum, and a plain read with CONTROL[2] at 0, which for BURSTS_IN and
BURSTS_OUT never clears), and CONTROL[2]'s reset, write, hold and read.
``tests/cases/counter_proof_bad`` fails it on release 1.1's block and on
five bad blocks (``make checks-test``).

Not checked: what a refused read leaves in the counters, since a refusal
happens only around a core reset, which clears CONTROL[2] and the counters
too (the run checks the refused answer alone; the specification now says
that such a read may have made its access just before the reset, DR-39); the counting-edge
bound of CRC_FAILURES against the status beat at the payload output; and
the assumption of ``clear_sweep`` that a read and a write frame sent at the
same ``core_clk`` phase reach the registers at the same edge.

Repeated
--------

After the test patch was committed (``2d15200``), build b20 ran the same
steps from an empty folder: ``make bench-limit`` passed with 94 and 358
checks, ``make prove-counters`` proved the 53 properties in 3 s, and
``tests/cases/counter_proof_bad`` gave 8 of 8 expected outcomes. ``make
function`` passed the lock, design, bench, coverage and mutant checks of
``signoff/tdec_engine.toml``, ``tdec_top.toml`` and ``tdec_top_1_2.toml``
(16 of 16 bench items for release 1.2) in 9.7 minutes.
