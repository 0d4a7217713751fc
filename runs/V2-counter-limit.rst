V2: the error counters at their limit
=====================================

V2 holds the runs that test release 1.1's counter change in simulation and
by proof, and the bad inputs on which each of them was seen to fail. No run
of the sign-off's bench can reach 0xFFFFFFFF, which takes 2^32 events
(33.6 s of ``core_clk``), so the limit runs preset the counters and the
table is also proved on the register block (DR-35).

Limit runs
----------

``make bench-limit`` builds the top bench with ``tb/tdec_top_preset.sv``
(define ``TDEC_TOP_PRESET``), which forces a counter to a value for one
cycle and, in ``counter_clear``, forces ``crc_fail_event`` into the cycle of
a clearing write, since no port can place a CRC failure on a chosen cycle.
DISCARDED's same-cycle case is driven at the ports alone, with a beat swept
one edge at a time across the write. The sign-off's bench holds no
reference inside the design (``signoff run --only design,bench``: design 14
of 14, bench 16 of 16).

==================  =======  ================================================
Run                 Checks   Result
==================  =======  ================================================
``counter_limit``   72       pass (the simulator, and Verilator with the
                             sign-off's build options)
``counter_clear``   276      pass (both)
either, without     7        BENCH FAIL, "needs the build with the counter
the define                   presets (TDEC_TOP_PRESET)"
==================  =======  ================================================

Each bad register block is a scratch copy of the RTL with one change. The
table gives the errors that each run reported:

====================================  ===============  ===============
Bad register block                    counter_limit    counter_clear
====================================  ===============  ===============
saturation removed (release 1.0)      4 errors         5 errors
reads and other writes clear          6                6
old ID 0x7DEC0100                     2                1
BURSTS_IN and BURSTS_OUT saturate     4                not run
a write at the maximum does not       pass             10
clear
the write's event is dropped          pass             4
core reset leaves the error counters  pass             2
ring reset clears the registers       pass             7
====================================  ===============  ===============

Not seen to fail: the checks that confirm the bench's own stimulus (that a
preset took, that both CRC-failing bursts failed their CRC, that the forced
access was seen, and the beat-taken checks). There is no same-cycle clear
and event check of BURSTS_IN or BURSTS_OUT in these runs; the proof below
covers it.

Counter proof
-------------

``make prove-counters`` proves 29 properties of the register block
(``tests/formal/tdec_regs_props.sv``): for each of the four counters the five
rows of the counter table, the clear by core reset and the value a read
returns, and the ID. Yosys's SAT-based induction proves them all at length 2
in 4 to 7 s. ``tests/cases/counter_proof_bad`` fails it on four bad blocks
(7 cases passed):

=============================  ===============================================
Bad block                      Properties not proved
=============================  ===============================================
release 1.0                    the ID, and the event at the maximum of
                               CRC_FAILURES and DISCARDED
a clear that drops the event   BURSTS_IN write and event
a clear blocked at the         CRC_FAILURES write alone, and write and event
maximum
BURSTS_OUT stops at its        BURSTS_OUT event at the maximum
maximum
=============================  ===============================================

A fault at the maximum shows as a failed induction step, not as a trace from
reset. The proof covers the register block alone, with free event inputs; it
reads the counters by their names in the RTL, and it has no cover
statements.

CI
--

CI on clean clones of ``68954fc``, ``e0da5c7`` and ``6cff3f9`` ran ``function``,
``prove-counters``, ``bench-limit``, the patch stage, ``equivalence-engine``
(the patched engine against its RTL), ``equivalence-top`` and
``equivalence-top-base`` with the rest of its steps: 12 passed, 0 failed
each time. ``make checks-test`` passed every case on build b14, the new
ones included (``counter_proof_bad``, ``def_compare_bad`` and
``equivalence_expected_bad``), and the route check's five patch cases
passed in the floorplan check tests of F3.
