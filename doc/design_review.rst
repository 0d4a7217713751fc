Thuban-TDEC design review
=========================

The plan was reviewed by reviewers who had no part in it and had only the
requirements and the plan. DR-1 to DR-12 come from that review and DR-13 to
DR-17 from a second review of the plan, DR-18 to DR-21 from a review of
the latch window buffers that run S5 tried, and DR-22 to DR-35 from a review
of the release 1.1 change to the error counters and the ID, which worked each
case through the specification and the RTL and names the ones that hold. Each finding was shown with a
concrete failing case, and each fix stands in the specification. Bench runs are named as ``tb/tdec_engine_tb.sv +test=NAME`` and
``tb/tdec_top_tb.sv +test=NAME``, and sign-off checks by the name that the
sign-off command gives them.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - In 8PSK one symbol holds B of couple 31 and A and B of couple 32, so
       demapping couple 31 with feedback needs extrinsic word 32 as well. In
       16QAM the second code would need word k and word pi(k) in one cycle.
       Both mean two reads of a single-port memory.
     - serious
     - Feedback only for the A and B bits of the couple that the first code
       is processing, from the word it reads anyway. All other bits, and the
       second code, take zero a-priori. Every SRAM wrapper asserts one
       access a cycle.
     - ``tb/tdec_engine_tb.sv +test=8psk`` and ``+test=16qam``, each with a
       512-couple burst and the wrapper assertions on. The model check of
       one extrinsic word per code step, run by ``make cases``.
   * - DR-2
     - An engine starts its next burst while its packer still reads the last
       one from the same extrinsic memory. With ``pay_tready`` low the next
       half-iteration overwrites decisions that have not been sent.
     - serious
     - An engine may load during output but decodes only after its packer
       has read the last word. The next burst's parameters have their own
       slot, and the first half-iteration reads no a-priori.
     - ``tb/tdec_top_tb.sv +test=stall`` (four engines busy, ``pay_tready``
       low for 2,000 cycles) and ``tb/tdec_engine_tb.sv +test=back_to_back``.
   * - DR-3
     - With ready registered at both ends, the engine presents a word in the
       cycle in which the merge drops ready, and the word is lost or sent
       twice.
     - serious
     - Dispatch is a grant of a whole burst with no back-pressure. The result
       channel has a ready latency of 2 and the merge a buffer for the round
       trip.
     - ``tb/tdec_engine_tb.sv +test=backpressure`` (random ``res_ready``) and
       ``tb/tdec_top_tb.sv +test=backpressure`` (random ``pay_tready``).
   * - DR-4
     - The plan used the 0.85 ns address hold for the SRAM data pins, which
       need 1.05 ns. A 0.4 to 0.6 ns clock advance left up to 0.35 ns of hold
       missing on 384 data pins an engine.
     - serious
     - No partial writes (``A_BM`` tied high), a clock advance of at most
       0.3 ns and one delay cell a data pin, or a falling-edge launch where
       the logic fits half a period.
     - Sign-off check ``slack`` at the slow and fast corners on the routed
       levels, and ``scripts/hold_buffers.py`` (hold buffers as a share of
       cell area at each level).
   * - DR-5
     - At the rated load some engine always decodes, so a table that may
       change only while engines are idle can never be written. A ring
       write of an entry takes 36 core cycles and tears a lookup.
     - serious
     - The table is on ``core_clk``. The ring fills a shadow, COMMIT copies
       the whole entry in one cycle between lookups, and each burst carries
       its own copy.
     - ``tb/tdec_top_tb.sv +test=rewrite`` (an entry rewritten while bursts
       that name it stream in, with a ring reset between shadow writes).
   * - DR-6
     - A frame that starts right after a ring reset is cut short by the
       synchronizer, and its next byte is taken as a header. A write during
       a core reset is lost unseen.
     - serious
     - Every frame has a response byte set to done, refused or no such
       register. Refused while the node's core logic is in reset. The idle
       rule after a ring reset is stated.
     - ``tb/tdec_top_tb.sv +test=ring_resets`` and
       ``tb/tdec_engine_tb.sv +test=ring``.
   * - DR-7
     - A ring reset alone clears a toggle request while the core side keeps
       its copy, so the core sees a new request and writes a register.
     - serious
     - Both halves of each handshake are cleared by either reset, the other
       domain's reset brought in through a synchronizer.
     - ``tb/tdec_top_tb.sv +test=reset_sweep`` (ring and core reset pulses
       stepped across a WAVE_LO write or a BURSTS_IN clear, each register
       checked against the response and every burst counted once) and
       sign-off check ``crossings``. An access made twice leaves the same
       value, so that case is not covered yet.
   * - DR-8
     - With a register stage only on long paths, engine 0's ``res_valid``
       reaches the merge a cycle after engine 1's when both finish together,
       and engine 1 goes first against the rule.
     - minor
     - Every engine has the same register stages on both channels.
     - ``tb/tdec_top_tb.sv +test=tie`` (engines 0 and 1 finish in the same
       cycle, then engine 1 a cycle earlier).
   * - DR-9
     - The planned registers of an engine came to about 4,970 scan
       flip-flops, 0.32 mm2, leaving under 8 um2 for each other cell in the
       engine outline at 62%.
     - serious
     - A budget of about 3,800 flip-flops an engine, two window buffers,
       widths from the model, regenerated addresses and one shared write
       register. The first synthesis and trial placement decide. They gave
       7,758 flip-flops and 55,539 cells (run S1) and an engine of
       1,447 x 1,637 um at 62% (run L7), so the outline is 11.25 mm2
       against 7 mm2. Fewer ACS lanes would not close it (4 lanes: about
       44,000 cells and more flip-flops, 6% less area, a quarter of the
       throughput), so ``ACS_LANES`` stays 16 and no function is cut. The
       miss stays open for review.
     - The engine synthesis report (``make synth-engine``), sign-off check
       ``size``, ``scripts/check_floorplan.tcl`` on the placed engine
       (utilization) and on the top (outline), and ``runs/S1-first-synthesis.rst``.
   * - DR-10
     - SRAM clocks 0.4 to 0.6 ns early left 0.1 to 0.3 ns of the 0.7 ns skew
       limit for every flip-flop of five blocks.
     - serious
     - A skew allocation of 0.25 ns within a level, 0.10 ns between levels,
       0.30 ns of SRAM advance and 0.05 ns margin.
     - ``scripts/clock_report.tcl`` (the two-level clock report, with each
       share of the skew allocation) and sign-off check ``clocks`` at each
       level.
   * - DR-11
     - With three engines in a row and the top in a 250 um band, the notch
       was 30.6% of the bounding box, not a quarter.
     - serious
     - The burst store and input logic move into a 500 um block beside the
       notch, with the SRAMs turned R90, and the band shrinks to 100 um.
     - ``scripts/check_floorplan.tcl`` on the top (notch share, outline
       area, box ratio).
   * - DR-12
     - An engine edge of about 1,150 to 1,280 um cannot hold two 784 um
       macros, so five macros cannot all sit at the edges.
     - minor
     - Symbol memory at the north edge, extrinsic memories at the south-west
       corner, forward-metric macros back to back inside, with four-sided
       halos.
     - ``scripts/check_floorplan.tcl`` on the engine (orientation, pin
       sides, keep-outs), run in CI.
   * - DR-13
     - The top is reset while the source is in the middle of a burst. The
       source goes on with that burst's beats, and a separate descriptor
       stream pairs the next descriptor with them, which shifts every later
       burst by one.
     - serious
     - The descriptor transfers with the first beat of its burst, and beats
       that arrive while no burst is open are dropped.
     - ``tb/tdec_top_tb.sv +test=core_reset`` (the rest of a cut burst
       offered from the first cycle after release, then bursts checked
       against their own descriptors).
   * - DR-14
     - A 56-couple burst sent after a 512-couple one leaves first, and the
       packet processor pairs its payload with the wrong descriptor.
     - serious
     - The status beat carries the burst tag from the descriptor and the
       engine index.
     - ``tb/tdec_top_tb.sv +test=mixed`` and ``+test=backpressure``, whose
       scoreboard pairs payloads by tag and fails if no burst overtakes
       another.
   * - DR-15
     - A ring reset arrives while the core side copies a committed entry.
       If the handshake or the shadow is cleared in the middle, the entry
       takes a mix of old and reset values, and later bursts decode with a
       wrong permutation.
     - serious
     - Each node synchronizes both edges of the ring reset into ``core_clk``
       and clears the core half only after an access in progress has
       completed. The shadow is on ``core_clk`` and no ring reset touches it.
       Reset widths are stated.
     - ``tb/tdec_top_tb.sv +test=reset_sweep`` (ring resets across a
       register write) and ``+test=rewrite`` (a ring reset between shadow
       writes, every burst checked for one whole entry), and
       ``+test=reset_commit`` (a ring reset and a core reset each stepped
       over the edges around the COMMIT frame, every entry read back whole
       old or whole new, run V1). A descriptor lookup in the very cycle of
       a commit is met only by chance.
   * - DR-16
     - Balanced to 5.1 ns of insertion, the payload output registers would
       launch too late if the 3.9 ns output delay counted from the clock
       pin. With about 0.8 ns of register and pin driver, nothing would be
       left of the 7.81 - 0.23 - 3.9 = 3.68 ns.
     - none (case does not hold)
     - Port budgets count from the mean arrival of ``core_clk`` at the
       level's registers, as the specification's sign-off defines them, so
       insertion does not add to the output delay. Chip integration clocks
       the neighbours with the same arrival. The insertion limit is split
       between the levels (top 2.6 ns to each engine port, engine 2.5 ns)
       in *Thuban-TDEC interface*, section Clock insertion budget.
     - ``scripts/clock_report.tcl`` (insertion at every flip-flop and SRAM
       clock pin, each level's share) and the sign-off timing checks, whose
       port budgets count from the mean arrival.
   * - DR-17
     - A node released from reset in the middle of a frame takes a data
       byte as a header and may execute a write of its own making. A master
       that waits for a lost frame stalls the ring.
     - serious
     - After its ring reset a node ignores its input until ``ring_in_valid``
       has been low for a cycle. A frame is one unbroken run of 7 bytes
       followed by a gap. The master gives up on a frame after 64
       ``ring_clk`` cycles.
     - ``tb/tdec_top_tb.sv +test=ring_resets`` and
       ``tb/tdec_engine_tb.sv +test=ring`` (a frame in the first cycle after
       the release), and ``+test=ring_short`` and ``+test=ring_long`` at
       both levels (frames broken short and run long, run V1).
   * - DR-18
     - With ``test_mode`` at 1 every window-buffer gate opens on every
       pulse, in shift and in capture alike, so after any pulse all 32
       entries of a buffer hold the same word. A stuck-at fault on a select
       input of the read multiplexer, or a latch gate stuck at 1, then
       changes no captured bit, and the 3,072 latches leave full scan with
       no test in its place.
     - serious
     - The latches are not taken. The buffers stay scan flip-flops.
     - Run S5 (area and timing of the trial, and the reason it was not
       taken).
   * - DR-19
     - The proposal's saving of 97,400 um2 at synthesis priced the buffers'
       flip-flops as scan flip-flops. Before the scan swap the saving is
       about 55,400 um2, and a write register in each of the two buffers is
       96 flip-flops, not 48.
     - minor
     - Run S5 states the saving at synthesis and with scan flip-flops, and
       counts both write registers.
     - Run S5 (unit table from synthesis).
   * - DR-20
     - The clock scripts collect sinks as edge-triggered clock pins, which
       leaves out a latch's ``GATE`` pin: the clock report, the engine
       view's mean insertion, the port matching and the clock trim would
       miss 3,072 of each engine's sinks.
     - minor
     - None needed while the buffers stay flip-flops. A latch store must
       add level-sensitive clock pins to each of these scripts.
     - Not covered: no layout with latches was built.
   * - DR-21
     - The sign-off's structure check fails every latch that the
       configuration does not list, and the specification counts the
       buffers as flip-flops.
     - minor
     - None needed while the buffers stay flip-flops.
     - Not covered: no latch netlist was signed off.
   * - DR-22
     - CRC_FAILURES stands at 0xFFFFFFFF, and the access cycle of a
       clearing write also carries ``crc_fail_event``. The write branch
       comes first and loads the event bit, so the counter reads 1. At
       n = 5 the same cycle also gives 1, and DISCARDED, BURSTS_IN and
       BURSTS_OUT do the same. The case holds, and the counter table (a
       write and an event) and the special case say so without doubt.
     - none, holds
     - None needed. The test for the maximum sits on the increment branch
       alone, so it never blocks a clear.
     - ``tb/tdec_top_tb.sv +test=counter_clear`` (DR-35) and
       ``make prove-counters``.
   * - DR-23
     - A clearing write with no event while CRC_FAILURES or DISCARDED
       stands at 0xFFFFFFFF. The write branch loads 0, and the next read
       returns 0. The case holds, as the table row (a write, no event, any
       value) gives it.
     - none, holds
     - None needed.
     - ``tb/tdec_top_tb.sv +test=counter_clear`` (DR-35) and ``make
       prove-counters``.
   * - DR-24
     - DISCARDED at 0xFFFFFFFE takes an event and counts to 0xFFFFFFFF,
       because the counter is not yet full. The next event finds all ones,
       the increment branch is not taken and the value stays 0xFFFFFFFF.
       A read then returns 0xFFFFFFFF and a write clears it. The same holds
       for CRC_FAILURES. The case holds, and the first two table rows give
       it.
     - none, holds
     - None needed.
     - ``tb/tdec_top_tb.sv +test=counter_limit`` (DR-35) and ``make
       prove-counters``.
   * - DR-25
     - ``core_rst_n`` falls while CRC_FAILURES stands at 0xFFFFFFFF. The
       core reset synchronizer clears its output at once, and that output
       is the asynchronous reset of the register block, so all four
       counters go to 0 in that cycle, also with an event or a write
       pending. The event flip-flops of the input stage and the merge are
       cleared by the same reset, and counting resumes from 0. The case
       holds, as the counter text and the table of what a reset alone does
       give it.
     - none, holds
     - None needed.
     - ``tb/tdec_top_tb.sv +test=counter_clear`` (DR-35) at the maximum,
       and ``+test=core_reset`` at small counts.
   * - DR-26
     - ``ring_rst_n`` falls while DISCARDED stands at 0xFFFFFFFF. The ring
       reset reaches the ring side of the nodes, the ring output register
       and, through the node's synchronizer, the core half of the
       handshake, which then issues no access. The counters are reset by
       the core reset alone, so DISCARDED keeps 0xFFFFFFFF, and an event
       during the ring reset leaves it there. A clearing write that the
       core side had already issued completes and clears it, as the reset
       table says. The case holds.
     - none, holds
     - None needed.
     - ``tb/tdec_top_tb.sv +test=counter_clear`` (DR-35) at the maximum,
       and ``+test=ring_resets`` and ``+test=reset_sweep`` at small counts.
   * - DR-27
     - Ring accesses while CRC_FAILURES stands at 0xFFFFFFFF. A read of
       CRC_FAILURES returns 0xFFFFFFFF and is no write, so the count stays.
       A read of STATUS changes nothing. A write of CONTROL or WAVE_LO has
       another address, so the counter takes its increment branch and
       stays at 0xFFFFFFFF with or without an event. A write of ID falls to
       the default of the write decode, is answered 0x01 because the
       address is known, and changes nothing. The case holds, and the
       specification gives every outcome (the counter text, each counter's
       own write rule and the read-only rule).
     - none, holds
     - None needed.
     - ``tb/tdec_top_tb.sv +test=counter_clear`` (DR-35) at the maximum,
       and ``+test=ring_resets`` (a write of the top ID) at small counts.
   * - DR-28
     - More than one event a cycle. ``discard_event`` is one flip-flop
       loaded with the beat taken at the port in that cycle when it is not
       kept, and ``crc_fail_event`` one flip-flop loaded when the single
       last word in the check stage fails. Neither carries two events, so
       an increment of 1 is enough and the test for all ones cannot be
       stepped over. BURSTS_IN and BURSTS_OUT also take one bit each. The
       case holds, and the reason that the specification gives is true of
       the RTL.
     - none, holds
     - None needed. The event inputs of the register block are one bit
       wide.
     - ``tb/tdec_top_tb.sv +test=mixed`` (DISCARDED equals the beats of a
       burst naming an entry with N = 0, CRC_FAILURES equals the failed
       bursts) and ``+test=backpressure``.
   * - DR-29
     - BURSTS_IN and BURSTS_OUT at 0xFFFFFFFF take an event and wrap to 0.
       A clearing write with an event gives 1, and 0xFFFFFFFE with two
       events gives 0xFFFFFFFF and then 0. The case holds, as the table
       gives it.
     - none, holds
     - None needed.
     - ``tb/tdec_top_tb.sv +test=counter_limit`` (DR-35) and ``make
       prove-counters``.
   * - DR-30
     - The top's ID reads 0x7DEC0101, with 0x7DEC, 0x01 and 0x01 in the
       fields that the table names, so the RTL holds. The top testbench
       still expects 0x7DEC0100, and the change does not touch it. Runs
       ``ring_resets``, ``noisy``, ``test_mode`` and ``ring_short`` read
       the top's ID and fail on the changed RTL. The first three are in the
       design's bench, so the bench check fails until the bench has the new
       value.
     - serious
     - ``TOP_ID`` in ``tb/tdec_top_tb.sv`` is 0x7DEC0101, landed with the
       bench runs of the change.
     - ``tb/tdec_top_tb.sv +test=ring_resets``, ``+test=noisy``,
       ``+test=test_mode`` and ``+test=ring_short`` with ``TOP_ID``
       updated, and ``+test=counter_limit`` (ID read).
   * - DR-31
     - The top's ID row gives the revision field as that of the block's
       logic, 0x00 in release 1.0 and 0x01 from release 1.1, in a text that
       also names the engine's block code 0x0E. The engine's row says only
       "Engine identifier" with 0x7DEC0E00. Software that reads an engine
       of a release 1.1 top finds revision 0x00 and, by that text, takes it
       for release 1.0.
     - minor
     - The top's row gives [7:0] as the top's revision, 0x00 in release
       1.0 and 0x01 from release 1.1. The engine's row names its fields
       ([31:16] 0x7DEC, [15:8] 0x0E, [7:0] the engine's revision, 0x00 in
       releases 1.0 and 1.1).
     - ``tb/tdec_top_tb.sv +test=ring_resets`` (each engine's ID reads
       0x7DEC0E00) and ``+test=counter_limit`` (top ID).
   * - DR-32
     - A read of CRC_FAILURES in the cycle of an event. The read data is
       taken from the counter register, and the node stores it at the edge
       that ends the access, the same edge at which the counter counts. At
       0xFFFFFFFE the read returns 0xFFFFFFFE and the next one 0xFFFFFFFF.
       At 0xFFFFFFFF both return 0xFFFFFFFF. The case holds, as the counter
       text and Core access give it.
     - none, holds
     - None needed.
     - ``make prove-counters`` and ``tb/tdec_top_tb.sv
       +test=counter_limit`` (DR-35).
   * - DR-33
     - A clearing write to DISCARDED and a stray symbol beat, swept one
       ``core_clk`` edge at a time across the write's access. The read-back
       steps from 0 to 1. A design that loses the event of the write's
       cycle gives the same step one edge later. The specification stated
       neither the edge at which a beat is counted nor that of the access,
       so a bench on the ports could not tell the two apart.
     - minor, closed
     - The specification first gave the edge at which DISCARDED counts a
       dropped beat (the second ``core_clk`` edge after the beat transfers),
       and the same-cycle rows of all four counters are proved on the
       register block by ``make prove-counters``. The edges at which
       BURSTS_OUT and CRC_FAILURES count were left open, and a port bench
       could not place their events on a chosen cycle. The finding is
       closed by *Thuban-TDEC interface*, section Top registers, which now
       gives the counting edge of all four counters. BURSTS_OUT and
       CRC_FAILURES count at the fourth edge after the status word
       transfers at the engine's result port. At the top's ports that is
       at least two edges before the status beat transfers, and exactly two
       while ``pay_tready`` has stayed at 1 since the last core reset.
     - ``tb/tdec_top_tb.sv +test=counter_clear`` (DR-35: the beat swept
       across a clearing write of DISCARDED steps once from 0 to 1) and
       ``make prove-counters``. No bench run sweeps a clearing access
       across the counting edge of BURSTS_OUT or CRC_FAILURES, so their
       edges are not covered by a test.
   * - DR-34
     - ``scan_en`` and ``test_mode`` held at 0 in functional mode. The
       register block has neither input. With ``test_mode`` at 0 the reset
       synchronizer gives its synchronized output, so the counters see the
       functional core reset, and none of the counter logic depends on
       either input. The case holds in the RTL.
     - none, holds
     - None needed.
     - Every run of ``tb/tdec_top_tb.sv`` but ``+test=test_mode`` holds
       both at 0, and ``+test=test_mode`` reads BURSTS_IN and BURSTS_OUT
       with ``test_mode`` at 1.
   * - DR-35
     - ``+test=counter_limit`` presets CRC_FAILURES by a hierarchical force
       on ``dut.u_regs.crc_failures``. The sign-off's rules for the bench
       say that it does not reach inside the design, and the force stood
       in ``tb/tdec_top_tb.sv``, the file of the design's bench. Without
       the force, the maximum takes 2^32 events, 33.6 s of ``core_clk`` at
       128 MHz, against 40 s of simulation for all runs together. No run
       within those rules reaches 0xFFFFFFFF, and a drawn mutant that holds
       the full test at 0 survives.
     - serious
     - The presets and the one-cycle force of ``crc_fail_event`` stand in
       ``tb/tdec_top_preset.sv``, which the top bench instantiates only in
       its preset build (define ``TDEC_TOP_PRESET``). ``make bench-limit``
       runs ``counter_limit`` and ``counter_clear`` in that build, and no
       sign-off run list names them; without the define both end in BENCH
       FAIL. ``make prove-counters`` proves the counter table, the reset,
       the read value and the ID on the register block by induction. A
       sign-off mutant of the full test can still survive, since no
       sign-off run reaches the maximum.
     - ``make bench-limit`` (``+test=counter_limit`` and
       ``+test=counter_clear`` with the preset build) and ``make
       prove-counters``.

**DR-30.** The changed RTL answers an ID read of the top with 0x7DEC0101,
while ``tb/tdec_top_tb.sv`` keeps ``TOP_ID = 32'h7DEC0100``. Run
``ring_resets`` compares the top's ID in its first ring read and again after
a write to ID. Run ``noisy`` compares the ID frame of node 0 while
``core_clk`` is held. Run ``test_mode`` compares every ID read that its
release sweep finds answered 0x01. Run ``ring_short`` compares node 0's ID
after every cut frame. Each of them fails on the first such read. The first
three are among the twelve runs of the design's bench and ``ring_short`` is
an extra run, so the bench check and the netlist runs fail until the
constant changes with the RTL.

**DR-31.** The revision rule "0x00 in release 1.0 and 0x01 from release 1.1"
is written for "the block's logic" in a text that defines the block field
for both the top and the engines. An engine of release 1.1 reads 0x7DEC0E00,
whose revision 0x00 that text assigns to release 1.0. The engine's ID row,
which gives the value, names no fields and no release.

**DR-33.** Take DISCARDED cleared by a ring write and one stray symbol beat
sent at the port. In the RTL the beat is registered at the port, marked in
the next cycle and counted at the second ``core_clk`` edge after it
transfers. The access of the write falls somewhere in the 3 or 4
``ring_clk`` cycles that the executing node adds to a frame. A bench that
moves the beat one edge at a time reads 0, 0, 1, 1. A design that drops the
event of the write's cycle reads 0, 0, 0, 1, which is the same picture one
edge later. The specification gave neither latency, so the ports alone
could not separate the two.

The specification now gives the counting edge of every counter in
*Thuban-TDEC interface*, section Top registers, which closes the finding.
The edges are those of the top's RTL. BURSTS_IN and DISCARDED are marked
from the port registers in the cycle after the transfer and count at the
second edge. A status word is taken by the merge's input register at the
edge at which it transfers at the engine port, and by the select and check
registers at the next two edges. The check stage marks the burst, with the
CRC result, in the event flip-flops at the third edge, and BURSTS_OUT and
CRC_FAILURES count at the fourth. The access edge of a ring frame is still
given only to within the 3 or 4 ``ring_clk`` cycles of the executing node,
so the same-cycle rows rest on ``make prove-counters``, as for DISCARDED.

**DR-35.** The counter table can only be reached at the maximum by
presetting a counter. The runs as first written forced ``dut.u_regs.crc_failures``
and its three neighbours for one ``core_clk`` cycle, from the file that also
holds the design's twelve runs, and they were listed as extra runs of the
top's sign-off configuration. The sign-off's rules for the bench exclude a
bench that reaches inside the design. Counting up instead takes
4,294,967,296 events, one a cycle at best, which is 33.6 s of ``core_clk``
at 128 MHz and far beyond the 40 s of simulation that all runs share. The
property check (``make prove-counters``) proves every row of the table for all four counters by induction
of length 1, and it fails on the release 1.0 RTL (wrapping error counters)
and on a copy whose clear drops the event.
