V4: proof of the recursions against release 1.2
===============================================

V4 proves the forward, backward and prologue instances of ``tdec_recursion``
with 16 lanes equal to release 1.2's at their outputs for every input
sequence (DR-53). ``make prove-recursion`` runs it in CI after the lane
offset lemma, and ``tests/cases/recursion_miter_bad`` holds its bad inputs.
Release 1.2's recursion and lane are copied from ``f670d9b``, the parent of
``5357c5b``, by ``scripts/recursion_reference.sh``.

Cause and fix
-------------

A miter of the two recursions with their lanes in place was not decided.
Each induction step asks the solver to find the lane offset lemma on 16 lanes
of each release at once, through the multiplexers in front of the state
register. Proving the lane facts apart and cutting the lanes made the step
small. ``tests/formal/tdec_acs_link.sv`` proves on two lanes of each release
that metrics raised by one offset over release 1.2's give release 1.2's
winner plus that offset, and that the two lanes keep release 1.2's spread.
The miter then cuts every lane output of both recursions (32 ``$anyseq``
cells) and assumes the two facts wherever a lane's inputs are release 1.2's
plus ``state[0]``. Its assertions are ``metrics`` equal and ``acs_metrics``
equal to release 1.2's plus ``state[0]`` (plus 0 in the prologue), from the
first clear or load on. The clock gate cell is a latch model
(``tests/formal/sg13g2_slgcp_1.sv``), so sby runs with multiclock.

Tries on the forward instance (sby's depth), some side by side, on a machine
that was running a sign-off beside them:

================================================  =======  ====================
Miter                                             Solver   Result
================================================  =======  ====================
lanes in place, depth 3                           Yices    time-out at 600 s,
                                                           base case open too
new lanes cut, offset fact assumed, depth 3       Yices    pass, 255 s
both cut, offset fact, depth 3                    Yices    pass, 178 s
new lanes cut, offset and spread facts, depth 2   Yices    pass, 58 s
both cut, offset and spread facts, depth 2        Yices    pass, 13 to 33 s
both cut, offset and spread facts, depth 1 and 2  Z3       time-out at 250 s
both cut, offset and spread facts                 abc pdr  time-out at 250 s
both cut, offset and spread facts, depth 1        Yices    pass, 20 s
================================================  =======  ====================

The kept proof is the last row, so the miter runs with Yices alone, and the
lane facts with Yices and Z3.

Figures
-------

From ``make prove-recursion`` (``build/prove_recursion``):

.. code-block:: text

   offset lemma: PASS with yices, z3 on rtl/engine/tdec_acs.sv in 2 s
   recursion proof: lane link yices PASS
   recursion proof: lane link z3 PASS
   recursion proof: forward PASS by induction of depth 1 in 21 s
   recursion proof: forward reaches a lane step after a start in step 3
   recursion proof: backward PASS by induction of depth 1 in 19 s
   recursion proof: prologue PASS by induction of depth 1 in 2 s
   recursion proof: PASS, forward, backward and prologue equal to release 1.2 in 64 s

The target took 67 s, of which the lane facts took 0 s with Yices and 13 s
with Z3. A second run beside the Z3 try of depth 1 took 82 s (forward 27 s,
backward 26 s). ``tests/cases/recursion_miter_bad/run.sh`` gave 7 of 7 expected
outcomes in about 2.5 minutes: the real recursion passes, release 1.2's
recursion with state 5's subtraction off by one fails ``metrics_equal`` in a
trace from reset, a crossed input of lane 5 fails ``acs_offset`` of state 5,
a signed compare fails the lane fact, the miter with its assumptions turned
into covers fails (the cut lanes are free), and a missing file and a 5 s
limit fail.

Not covered
-----------

4 and 8 lanes are not proved. There the partial registers hold lane results
of earlier phases, and the equality needs ``state`` to hold between the
phases of a step, which the SISO's control ensures. No build uses those
widths. The miter reads the lanes' inputs and outputs by hierarchical name,
so a renamed signal in ``tdec_recursion`` stops it with an error, which
fails the target.
