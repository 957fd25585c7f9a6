Marina-CSUM design review
=========================

The plan was reviewed against its requirements before design work began. Each fault below was
shown with a concrete failing case, and the plan was fixed. The specification and reference model
were then reviewed in the same way, which gave the cases R2-1 to R2-6, and the four-entry engine
store and the divider's phase gave R3-1 to R3-7. The last column names the test, run or check
that covers each case.

The model tests run and pass. All twelve testbench runs pass on the complete RTL at both levels,
and on the final netlists of both levels in the gate-level simulation of each full sign-off run.
The RTL assertions named in the table are compiled into those runs, and none fires. The
mutation check catches 28 of 30 mutants drawn over all modules and 20 of 20 in control logic at
the engine (runs 13 and 15), and 29 of 30 and 19 of 20 at the top (at commit 620d702), with the
engine's modules left to their own level. The floorplan check (utilization, pin sides, macro orientation,
channels and scan flops) passes on both placed levels.

Run 16 routed the engine to zero violations and signed it off. Run 20t rebuilt the top from its
scan stitching, routed it to zero violations after its ECO stages, and signed it off (sign-off
run 20p, SIGNOFF PASS); the top's layout figures below come from it. Where a
target is still missed, the row says so, and the miss stands in the project's list of open sign-off items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A 1,500-byte frame into an idle engine. A reader that takes one word a cycle from macro
       w mod 4 meets the writer one cycle in three and reads 21.3 bytes per cycle, so four engines
       give about 110, not 128, and at ``ENGINE_BYTES`` 24 the ports fall below 400G.
     - serious
     - The reader takes whole 64-byte pairs from the pair that the writer is not using, into a
       prefetch queue of at least four words.
     - ``+test=owner`` reading rate of a 1,500-byte frame, ``+test=latency``
       (``long_frame_latency_cycles`` 42, limit 46), ``+test=workload``
   * - DR-2
     - Port 0 sends 192, 128 and 64-byte frames to three engines whose last reads fall in one cycle.
       Three results meet a reorder buffer whose two banks take two writes, and one is lost.
     - serious
     - A holding register for each engine at each reorder buffer, a write arbiter for each bank and
       a ready back to the engine, paid for with one cycle of the latency spare.
     - ``+test=backpressure``, RTL assertions of one write per bank per cycle and one write per
       index
   * - DR-3
     - Port 0 streams segments of context 4 and port 1's head frame is context 8, both owned by
       engine 0. Port 0 wins at every frame boundary and port 1 carries nothing.
     - serious
     - Ports take a shared engine in turn, frame by frame, and a port that finds the engine's
       store entries full waits for the other port's frame only.
     - ``+test=owner``, RTL assertion that the wait stays below 600 cycles
   * - DR-4
     - Load was counted in bytes while the ring fills in whole beats. With 100-byte segments a full
       ring showed 1,792 bytes free and was overwritten. Counting 64 per beat and freeing per word
       leaked 32 bytes a frame.
     - serious
     - Load and space are counted in 64-byte staging slots, 128 for each engine, taken per beat and
       freed when both words are read or skipped.
     - ``+test=owner`` with the rings full, RTL assertion of no write onto an unread slot
   * - DR-5
     - NVMe/TCP PDUs of 4,124 bytes in 1,448-byte segments. The third segment ends one PDU and
       starts the next, and one region per frame spoils that digest and every later one.
     - serious
     - A frame has up to two regions, a closing one from the context and an opening one from the
       descriptor.
     - Model test ``test_nvme_stream``, ``nvme_stream.hex`` and PDU streams in ``+test=digest``
   * - DR-6
     - The AXI4-Lite port had no clock, and a core reset could stop the divider and restart it on
       the other phase. Requests were taken twice or never answered.
     - serious
     - ``s_axil_aclk`` is forwarded. The divider clears only while both resets are asserted, and
       the AXI4-Lite domain stays in reset two more cycles after a joint reset.
     - ``+test=reset_core`` released on both edges of ``s_axil_aclk``, ``+test=reset_both``
   * - DR-7
     - 64-byte frames of one context every cycle. A descriptor queue as deep as the ring costs about
       12,000 flops, and a shorter one overflowed because a full queue did not stop dispatch.
     - serious
     - Descriptor entries are credits counted in the top, 16 for each engine.
     - ``+test=small``, in which ``tready`` falls and every frame retires
   * - DR-8
     - Counters in ``clk_lite`` see every second ``clk`` event, so 1,000 failing frames count 500,
       and a one-cycle ``clk_lite`` strobe acts twice in ``clk`` logic. Timing and crossing checks
       pass both.
     - serious
     - Events are counted in ``clk``, and strobes from ``clk_lite`` are qualified by the divider's
       phase.
     - ``+test=lite`` with odd and even counts and ``CNT_CLEAR`` during traffic
   * - DR-9
     - At 190 x 80 um the engine's macros fill 45.6% of the outline, so 54% leaves 1,281 um2 for
       21,000 cells. The top sketch added up to 437 um, not 420.
     - serious
     - Utilization counts cells and macros. The engine is about 210 x 88 um and the top about
       480 x 240 um, both set again from the first synthesis.
     - Floorplan check of utilization, passing on both placed levels (run 14: 75.8% at the top,
       macros counted)
   * - DR-10
     - The trunk to an engine clock pin costs about 230 ps at SS, and a stock engine tree 400 to
       480 ps, 630 to 710 ps against 595.
     - serious
     - 240 ps to the engine pins, 300 ps inside the engine, 55 ps for derate and view error. The
       engine tree uses clock-wire RC for M5 and large buffers.
     - ``check-clock-tree`` on run 20t's routed top and run 16's routed engine, the two shares
       without derate, which has its own 55 ps: 232.3 ps to ``u_engine_0``'s pin (limit 240;
       244.0 ps derated), 224.2 ps inside the engine (limit 300; 235.4 ps derated); derated
       insertion 487.1 ps on ``clk`` (limit 595) and 495.1 ps on ``clk_lite`` (limit 710); skew
       87.5 ps on ``clk`` and 11.7 ps on ``clk_lite`` (limit 100). All met (trial 21)
   * - DR-11
     - One source point per bump at about 1.4 W/mm2 over an engine gives 2.4% at the top against a
       1.8% share, and 2.6% flat against 2.4%.
     - serious
     - Sources are points on the M9 straps under each bump's pad. The split is 0.4% engine and
       2.0% top.
     - Sign-off IR with the virus activity and the stated macro powers. Run 16's engine drops
       0.28% (share 0.4%), and run 17t's top 1.95% on VDD and 2.13% on VSS (share 2.0%, missed
       on VSS at ``u_engine_0``). Run 18t's top, with M7 pairs twice as dense, missed by far on
       VSS (65.9%) at one row beside ``u_engine_3``'s pin halo whose rail crossed no strap. Runs
       19t and 20t, whose M5 straps reach that row, drop 1.64% on VDD and 1.93% on VSS (met).
   * - DR-12
     - A checksum whose folded sum is 0xFFFF is inserted as 0x0000, which a UDP receiver takes as
       no checksum.
     - minor
     - 0x0000 is reported as 0xFFFF.
     - Model test ``test_ffff_rule``, the UDP/IPv6 frame of ``nvme_stream.hex``, ``+test=digest``
   * - DR-13
     - The latency table added to 18, not 19, and left out the aligner's wait for the next word.
     - minor
     - The table counts that wait and the reorder arbitration, 20 cycles with 4 spare.
     - ``+test=latency``, ``result_latency_cycles`` with and without digest words (24, limit 24)
   * - DR-14
     - With ``rst_n`` registered once, ``tready`` stays high across the first reset edge and a beat
       enters logic that is resetting.
     - minor
     - Port handshake registers take their reset straight from the reset port.
     - ``+test=reset_core`` with ``tvalid`` high through the reset edge
   * - DR-15
     - A seed write to row c between a frame's context read and its write-back is overwritten but
       answered OKAY.
     - minor
     - Seed writes are ordered between frames and replace the write-back of the frame before them.
       They wait at most one frame.
     - ``+test=lite``, seed writes racing frames of their context
   * - DR-16
     - The engine's IR run fed its M6 pins along their whole length, hiding about 0.64% of drop
       between M7 landings at a 50 um pitch.
     - minor
     - M7 straps at a pitch of at most 20 um over the engines, and the engine fed at the landings.
     - Engine IR in run 16's sign-off, fed at the M7 landing points (0.28%)
   * - DR-17
     - A fixed trunk with the tap nets built alone leaves gated branches unbalanced, about 84 ps
       with 72 gates.
     - minor
     - Clock gates sit at the taps and every gated net is listed. Skew is shared 40, 40 and 20 ps.
     - ``check-clock-tree`` on run 20t: 87.5 ps of ``clk`` skew (met; 134.9 ps in run 17t
       before every root chain lost two cells), and 11.7 ps on ``clk_lite`` (163.7 ps in run 18t,
       before its outlying registers were gathered).
       The divider's toggle register stays out of the ``clk`` group.
   * - DR-18
     - AXI4-Lite pins at the south centre faced the plain channel, 85 um from their registers.
     - minor
     - The pins are on the south edge under the west column, whose south end holds the slave.
     - Floorplan check of pin sides, passing on both placed levels (run 14: 1,698 of 1,698 top
       signal pins where planned)
   * - R2-1
     - A transmit frame inserts its digest inside the TCP checksum range. The checksum covered the
       received zero bytes, so the frame is sent with a wrong checksum and dropped.
     - serious
     - An insert frame is summed with each inserted digest byte in place of the received byte, at
       its own position.
     - Model test ``test_checksum_covers_inserted_digest``, receive frames of the vector files that
       verify the sent frames, checksum starts inside a digest field in ``+test=digest``
   * - R2-2
     - An opening region starts inside a 32-byte word. A second read pass from that word uses
       staging slots that were already freed and may hold the next frame.
     - serious
     - Frames are read once. The aligner keeps the boundary word and re-aligns from it.
     - Openings at eight byte offsets within a word in the vector files, mixed segment sizes in
       ``+test=digest``, ``+test=random``, RTL assertion of no write onto an unread slot
   * - R2-3
     - A digest's data ends within three bytes of the frame end, or exactly at it, so its field
       falls partly or wholly in the next segment, which the context could not hold.
     - serious
     - The context row keeps ``digest_left``, and the digest word gives the index of its first
       field byte and the byte count.
     - Model tests ``test_split_two_and_two`` and ``test_field_wholly_in_next_segment``,
       ``split_digest.hex``, fields split 0 to 4 bytes in ``+test=digest``
   * - R2-4
     - A joint reset stops ``s_axil_aclk``. If ``s_axil_aresetn`` rises with ``rst_n``, a write
       handshake at the first edge after the restart meets a slave that was never reset and is lost.
     - serious
     - ``s_axil_aresetn`` stays low at least 4 ``s_axil_aclk`` cycles after ``rst_n`` rises, and
       the ready outputs are 0 during the extended reset.
     - ``+test=reset_both``
   * - R2-5
     - Mode shift also held ``scan_en`` by case analysis, so capture paths between ``clk`` and
       ``clk_lite`` registers were never checked for hold.
     - serious
     - Mode shift holds only ``scan_mode`` by case analysis. ``scan_en`` is free, so shift and
       capture are both timed.
     - Sign-off hold checks in mode shift at SS and FF. Run 20t's top passes in mode shift
       at SS and FF after its routed ECO (sign-off runs 20e and 20p; run 19t missed by 6.8 ps at FF at two
       transmit ingress entry registers, run 18t by 56.3 ps at 12 AXI4-Lite address registers);
       ``check-flat-timing`` passes at FF in mode shift (+5.9 ps)
   * - R2-6
     - A segment closes one PDU and opens a short one that ends in the same frame. It finishes two
       digests, and with two entries reserved the second digest word has no place.
     - serious
     - A frame reserves up to three reorder entries and retires a second digest word after the
       closing one.
     - Model test ``test_frame_finishing_two_digests``, ``two_digests.hex`` in ``+test=digest``, RTL
       assertion of one write per index
   * - R3-1
     - Spread traffic was defined by how contexts fall on the engines, not by how many there are.
       With 2 contexts a port on each engine, frames wait for their rows' write-back and 75-byte
       frames reach about 0.6 of line rate, so a run could pass or fail on a number that the plan
       did not give.
     - serious
     - Spread traffic draws from a pool large enough that a frame seldom follows its own context
       within a row's write-back; the testbench uses 256 contexts a port.
     - ``+test=small``
   * - R3-2
     - The plan named the 65-byte frame as the engines' worst case at 3 of 4 read cycles. A 97-byte
       frame needs 3.22.
     - minor
     - The throughput section derives the worst case over frame sizes.
     - ``+test=small`` at 97 bytes
   * - R3-3
     - A port needs 0.991 beats a cycle for line rate at 75 bytes, so it has 0.9% of its cycles
       to spare, not 1%.
     - minor
     - Corrected, with the spare at 79 and 129 bytes.
     - ``+test=small`` at 75 bytes
   * - R3-4
     - All engines idle. In one cycle port 0 sends a 64-byte frame without a context region and
       port 1 a 64-byte owner frame of context 4. Port 0 took engine 0 on the tie, so port 1's
       result came 26 cycles after its last beat, against 24.
     - serious
     - Port 0's frame without an owner avoids the engine that port 1's owner frame wants while
       another engine is open to it.
     - ``+test=latency``
   * - R3-5
     - The assertion that bounds a waiting owner frame at 600 cycles could fire on legal traffic:
       the other port pausing inside a frame for 700 cycles, or a 16,383-byte frame behind a
       full ring (about 640 cycles).
     - minor
     - The wait counts only cycles in which the other port presents a beat, against a bound of
       1,024 cycles derived from the ring, the descriptor queue and the longest frame.
     - RTL assertion ``a_owner_wait`` in every run
   * - R3-6
     - Dispatch said that an engine without a free slot or descriptor entry is skipped, while
       grants need two of each. One reading sends a frame to an engine with one free entry.
     - minor
     - Both documents say two free slots and two free entries, and the interface names the
       engine taking the other port's frame as skipped too.
     - ``+test=workload``, ``+test=backpressure``
   * - R3-7
     - Power-on with one reset alone. The divider is cleared only by a joint reset, so in a
       four-state simulation ``s_axil_aclk`` and the AXI4-Lite outputs stay unknown.
     - serious
     - The interface states that ``s_axil_aclk`` runs from the first ``clk`` edge at the phase
       that the divider starts in, and that a four-state simulation sees it only after a joint
       reset. The phase comes from the toggle register, so in two-state simulation and silicon
       the outputs are 0 from the first ``s_axil_aclk`` edge that samples the reset low.
     - Power-on forms in every testbench run, and in the four-state check with a joint reset
