Thuban-TDEC design review
=========================

The plan was reviewed by reviewers who had no part in it and had only the
requirements and the plan. DR-1 to DR-12 come from that review and DR-13 to
DR-17 from a second review of the plan, and DR-18 to DR-21 from a review of
the latch window buffers that run S5 tried. Each finding was shown with a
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
