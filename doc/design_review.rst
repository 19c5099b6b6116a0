==========================
Fantail-L1D design review
==========================

The plan was reviewed against the requirements by reviewers who had no part in it. They worked concrete cases
through it step by step, recomputed its budgets and reported only faults they could show. The plan was fixed
before design work started, and a second review of the fixed plan found three more cases, entered as R12 to R14.
The specification changed the architecture in a few places (one request buffer for skid and replay, parity checked
one stage after the compare, one waiting load for each miss entry), so it was reviewed again in the same way by one
reviewer who had only the requirements and the specification. That review found R15 to R19.
Store-to-load forwarding, the final RTL drop, changes the architecture, so its rules were reviewed the same way
before the model and the RTL were written. That review found R20 to R24.
For release 1.1 the outline was derived again from the routed final, 359 rows in place of 367. One reviewer who had
only the requirements and the changed floorplan section worked its cases while the first layout in that outline
ran, and found R25 to R32. None of them called for a change to that layout.
After release 1.1 the final gains a switch that turns forwarding off, made in metal only with spare cells that a
release of their own places first. One reviewer who had the requirements and the plan of that change worked its
cases and found R33 to R37. A second reviewer who had only the interface description and the specification of the
change, as written after that review, worked six cases through them and found R38 to R50.
The 1 GHz speed grade lays the shipping function out again as a new mask set, so its plan was reviewed the same
way. One reviewer who had the requirements, the plan, the draft limits and the design as released at 800 MHz
worked the budgets through it and found R51 to R55. The speed grade's first sign-off run then found a case that this
review had missed, entered as R56.
The derivative with 256-bit data SRAMs changes the data ways and the array's write path. One reviewer who had the
requirements, the plan with its section on the derivative, the design as released, the kit's views of the three
SRAMs and the testbench worked ordinary traffic, limits and budgets through it and found R57 to R59. The macro
figures, the room left for four way channels, the S2 read path and the IR drop per M5 strap were found sound.
Severity is high where a function or a target breaks, medium where a redesign or a missed closure is likely, and
low where a rule of the PDK or the flow is broken without a functional effect.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Stores A and B to one chunk on consecutive cycles both hit. B reads the chunk in S2 while A's merge is still
       in S3, merges onto the old data and overwrites A's bytes. A load one or two cycles behind a store reads the
       stale chunk the same way, and its queue compare misses the store still in S3.
     - high
     - S2 compares set, chunk and way with the store in S3 and the merge being written. A store merges onto the
       newest merged chunk in flight, and a load counts both as queued stores.
     - ``test=store_chunk``, pipeline model
   * - R2
     - With no credits left, store S to line L waits in the queue. A younger load misses on L and its request waits
       for S, while S at the head waits for that miss. Nothing moves and the queue fills. Reading "open" as "sent"
       instead lets a younger store reach the L2 ahead of an older miss, so the older load gets the younger value.
     - high
     - Both waits are ordered by age. A miss waits only for older stores to its line, and a younger store marks
       the miss no-install and waits for its refill.
     - L2 link model (deadlock, load value), ``test=ordering``
   * - R3
     - A store hits the victim way of a refill, and its merge lands after beat 0 has written the new line, so the
       new line holds the old line's bytes. A store that reads the tags one cycle before the install misses,
       finds no open miss to mark, and the line is installed without its bytes.
     - high
     - Every tag write (victim clear, install, invalidation) replays the requests of that set in S2 and S3.
     - ``test=refill_race``, pipeline model
   * - R4
     - With a load hit every cycle, a refill that is not installed takes no array cycle, so the waiting load's
       answer and a hit need the response register in the same cycle and one is lost.
     - medium
     - Every refill beat takes an array cycle, installed or not, and the beat that answers the waiting load goes
       down the pipeline in the slot that its array cycle keeps free.
     - ``test=refill_race``, ``test=ordering`` (every accepted ID answered exactly once), pipeline model
   * - R5
     - A store hits and is answered, then waits for credits. ``rst_n`` alone empties the queue, so the L2 never
       gets the store, but the tag still marks the line valid and a later load returns the lost value. At power-up
       the tag words are random and half of them pass parity.
     - high
     - After ``rst_n`` the block writes an invalid tag word into every set of every way (128 cycles) and counts as
       in reset until then.
     - ``test=reset_core``, gate-level runs of the testbench from random flop values
   * - R6
     - An acknowledge already in the ``clk_mnt`` synchronizer reaches ``mnt_ack`` after ``rst_n`` asserts, with
       reset read data. A request still high when the reset ends is performed again.
     - medium
     - The read-data holding register has no reset, so a crossing acknowledge completes with the data read
       before the reset. A request not yet performed waits for the end of the sweep and is performed once.
     - ``test=reset_core``, ``test=reset_mnt``
   * - R7
     - An outline of 105 by 430 um leaves 19,789 um² beside the macros, so 8,100 um² of final cells is 40.9%, and
       no outline in the quoted range reaches 48%.
     - high
     - The macro row sets the width, and the height follows as H = (25,361 + A/0.48)/W, about 98 um for
       A = 8,100 um², recomputed from the first placement before the outline is frozen.
     - floorplan check (utilization) on every placement; outline computed at RTL freeze in run ``route_02``
   * - R8
     - The spine holds about 80% of the logic in 44% of the free area: 5,300 um² of cells in about 8,000 um² is
       over 60% at synthesis and near 80% with forwarding and repair.
     - medium
     - Only the S1 to S3 logic stays in the spine. The pseudo-LRU, refill buffer, store data, maintenance
       registers and counters go into the bands and channels over the inner ways, no region above about 60%.
     - density and congestion of the first placement and global route, recorded in the runs
   * - R9
     - Four columns of two tag SRAMs abut at 67 by 43 um, but each facing pair needs room for 552 pins, the
       comparators, the parity trees and hold buffers.
     - medium
     - Two channels of about 5 um between facing columns, a block of about 77 by 43 um.
     - first floorplan and placement (legal macros, pin access, no overflow at the block)
   * - R10
     - Maintenance address, data and read data cross straight into ``clk`` registers, so every path from those
       73 pins is cut as asynchronous and the 4.5 ns budget measures nothing.
     - medium
     - Every maintenance pin is registered on ``clk_mnt``, and ``mnt_rdata`` comes from a ``clk_mnt`` register.
     - sign-off constraint checks and the port budget in ``func``
   * - R11
     - ASAP7's only flop with an asynchronous clear has no scan input, so asynchronous reset synchronizers
       contradict full scan.
     - low
     - Each reset is synchronized by two plain flops, assertion and release both on the clock, so every flop can
       be a scan flop.
     - scan shift simulation through every chain, ``test=reset_core``, ``test=reset_mnt``
   * - R12
     - A load misses on X and its refill is delayed. An invalidation of X marks the miss no-install and is
       acknowledged. A second load of X, accepted after the acknowledge, joins the open miss and returns the
       data from before the other core's write.
     - high
     - A load never joins an open miss. It replays until the miss has closed, then looks up again and sends a new
       miss.
     - ``test=ordering``, L2 link model
   * - R13
     - Store credits carry no ID. If the L2 completes stores out of order, a credit frees the wrong store-queue
       entry, and a load that waits for a store may go ahead before that store is performed.
     - high
     - The port rules require the L2 to perform stores and return credits in the order sent.
     - ``test=ordering`` (the testbench's L2 checks its own completions are in order), L2 link model
   * - R14
     - A maintenance request held high through a ``clk_mnt`` reset is seen as a new request when the reset ends
       and is performed a second time.
     - medium
     - The master drops ``mnt_req`` during ``rst_mnt_n``. After the reset the block accepts a request only once it
       has sampled ``mnt_req`` low.
     - ``test=reset_mnt``
   * - R15
     - A store hits chunk C and the L2 holds its credit back. Loads follow one per cycle, and the third overlaps
       the store. The merge write takes the arrays in cycle 4, the overlapping load replays in cycle 7, and if
       ready counted only the requests still to issue, the request taken in cycle 7 would be a fifth request for
       four buffer entries. The loads behind the replayed one then miss the 4-cycle latency that the interface
       promised.
     - high
     - No change to the design: ready counts the request that S1 reads in the cycle as waiting, so ready falls
       in cycle 5 and at most three entries are held when a replay can start. The latency rule now excludes a
       request accepted while an earlier one still waits for the arrays.
     - ``test=store_chunk`` (this trace, every response checked), the request-buffer assertion of the RTL
   * - R16
     - Sequential 8-byte loads through a line that is not cached. The first misses, the second finds the open miss
       and replays, and the port stays closed until the last beat, so each line costs about *T* + 16 cycles
       for 8 loads, with *T* the L2's latency.
     - medium
     - None in the base. Answering several loads from one beat needs a response cycle for each, and the refill port
       has no flow control, so the refill buffer could not be bounded. The cost is stated in the specification,
       section Throughput, and the throughput target is measured on the workload it describes.
     - ``test=workload`` (hit-dominated traffic), ``test=refill_race`` (replay on an open miss)
   * - R17
     - The outline is sized at 48% after placement, but the clock tree and the hold buffers at the SRAM inputs
       add roughly 150 to 400 um² later, so the routed final lands at about 49 to 50%.
     - medium
     - The 48% is defined on the routed final. The outline is recomputed at RTL freeze from the routed base, scaled
       by 1.08 for the final's logic.
     - the layout check (utilization) on the routed base at RTL freeze, run ``route_02`` (44.3%)
   * - R18
     - The block reads 2.6% of IR drop from its M7 pins and the tile's grid 1.0% above them. The block passes a 3%
       limit of its own while the supply sees 3.6%.
     - low
     - The 3% is split as 2% for the block from its M7 pins and 1% for the tile's grid. The block's sign-off
       configuration holds its drop to 2%.
     - sign-off ``ir`` and its goal on ``ir_drop_pct``
   * - R19
     - Way 7's east SRAM reaches the east edge, and its obstruction covers M1 to M4 over 84 um, so east pins on M4
       fit only in the two narrow bands.
     - low
     - The east pins are placed on M6, above the macro.
     - the layout check (pin sides and layers)
   * - R20
     - Final revision. Store A (bytes 0 to 7 of a chunk) is written to the L2 and performed, another core then
       writes the same bytes and the L2 invalidates the line, which the block acknowledges, while A's credit is
       still held. A load accepted after the acknowledge is covered by A and returns A's bytes, although it must
       observe the other core's later write.
     - high
     - Every entry already written to the L2 when an invalidation is accepted is marked and no longer forwards. A
       load that matches a marked entry is handled as partly covered. "What a load returns" now orders this block's
       stores where the L2 performs them, between the write and the credit.
     - final bench run of this sequence, forwarding model
   * - R21
     - Final revision. A load misses and a younger store to the same chunk enters the queue during the refill. If
       the fill answer were compared with the queue in S2 it would be covered and return the younger store's bytes.
     - medium
     - Only a load's own lookup is compared. Fill answers and invalidation lookups are never covered.
     - final bench run of this sequence, forwarding model
   * - R22
     - Final revision. With 8 valid entries, a credit frees the head in the same cycle in which a store in S3 would
       enter the tail, which is the same slot. The load in S2 could not tell the two stores apart in its select.
     - medium
     - Stated as built: the store in S3 sees the queue as at the start of its cycle and replays when it finds 8
       valid entries, so it never takes the slot of a valid entry.
     - final bench runs with a full queue, forwarding model
   * - R23
     - Final revision. The S2 forwarding path (queue compare, youngest pick, byte mux) had no budget, and the
       store data lay away from the S2 paths in the floorplan.
     - low
     - The byte mux moves to S3, where the select registered in S2 picks the queue data. The specification gives
       the budget of both parts and places the select and the AND-OR between the store queue and the response
       registers.
     - sign-off ``slack`` on the routed final
   * - R24
     - A partly covered load whose matching entries have all left by its S3 cycle had no stated outcome, and
       ``CONFIG`` was given for 32 segment entries while the block is built with 40.
     - low
     - Stated: such a load completes from the arrays as in the base. ``CONFIG`` is given as 0x04080828.
     - final bench runs, ``test=maint``
   * - R25
     - Outline of 359 rows. The final's routed cell area is 1.016 times the base's (7,792 against 7,668 um²), while
       48% and about 44% need 1.091, so no outline meets both. At 359 rows the final takes 47.7% and the base
       47.0%, and at 367 rows the base 44.4% and the final 45.2%. The floorplan section still said that the two
       targets agree.
     - high
     - No change to the outline, which follows the requirements' sizing by the final RTL. The section now states
       the conflict and both options, and the base's figure stands as a listed miss (``base_utilization``) for the
       block owner to decide.
     - the layout check (utilization against 48% and 44%) on both routed revisions in ``make signoff``
   * - R26
     - The plan puts the segment buffer north of the tag block, where the shorter north band takes 8% of the
       area, and 40 entries of scan flops and comparators need at least 1,760 um² there (62%). In release 1.0 the
       final's worst path already started east of the tag block and ended in way 5's channel.
     - medium
     - No region is added. The section now says where the placer puts the buffer (a third east of the tag block, a
       third over ways 4 to 6, the rest north and south of it), and its paths are timed in the new outline.
     - sign-off ``slack`` of both revisions in the outline of 359 rows, run ``signoff_06``
   * - R27
     - No keep-out around the SRAMs was stated, and the free area of 16,324 um² holds only if the keep-out counts
       as free. With a 1 um keep-out the cells fill about 57% of what can be placed.
     - medium
     - Stated: rows stop 1.0 um short of an SRAM at the sides and 1.08 um above and below, utilization counts the
       keep-out as free as the requirements define it, and the rows hold 13,413 um² (the final at about 58%).
     - the layout check (keep-outs, utilization), global and detailed routing of both revisions, run ``route_03``
   * - R28
     - The clocks at y = 20 um were said to be level with the south end of the tag block, which is at y = 28 um,
       8 pin pitches further north.
     - low
     - Corrected: ``clk`` at y = 19.7 um and ``clk_mnt`` at 20.8 um, over way 7's east SRAM, with the first
       buffers in way 7's channel and the south band.
     - the clock report (port registers and SRAM clock pins against the mean arrival) on both revisions
   * - R29
     - The region table still gave the free areas of a 98 um outline (8,400 um² in the spine, 1,060 um² a way).
     - low
     - Recomputed for 96.93 um: 8,190 um² in the spine and 1,015 um² a way, 35% on average outside the spine.
     - global-route congestion of both revisions, run ``route_03``
   * - R30
     - The history of the 363-row outline gave 41.8% for the base, which does not follow from 7,173 um², and did
       not say that the row count was rounded down.
     - low
     - Corrected: 41.8% was the base placed at 7,013 um² in that outline, and the count was rounded down.
     - run ``place_04`` (figures of that outline)
   * - R31
     - The cell ceiling of 77,000 was called twice the planned size of the final, which is neither the
       requirements' 51,000 nor the 37,016 cells synthesized.
     - low
     - Named: twice the corrected plan of about 38,500 cells for the final.
     - sign-off ``size``
   * - R32
     - The floorplan section gave no IR-drop figure for its 2% share, and the same cell power in 5.4% less free
       area raises the current on each rail between straps.
     - low
     - The power-grid section gives the strap layout, and the drop of each rail is read again in the new outline.
     - sign-off ``ir`` and its goal on ``ir_drop_pct`` for both revisions, run ``signoff_06``
   * - R33
     - Forward disable. The plan let the bit gate a signal one stage ahead of completion because the bit was
       static, yet a write to ``MODE`` takes effect in mid-traffic. A covered load decides twice, on the byte
       select at the end of S2 and on completion or replay in S3. A write that clears the bit between them leaves
       a load that took the cache's bytes (the select saw the bit set) and was not replayed (completion saw it
       clear), so it returns the chunk from before its covering store.
     - high
     - Exactly one term is gated, ``s3_covered`` in S3, the one that lets a covered load complete without replay.
       The byte select is not gated, since a replayed load is never answered. The bit carries no timing exception
       and is an input of the pipeline model that may change in any cycle. If timing moves the term to another
       stage, the patch, the stated window and the tests move with it.
     - pipeline model with the bit free, ECO bench writes from 0 to 1 and from 1 to 0 with a covered load in each
       of S1, S2 and S3
   * - R34
     - Forward disable. A forwarded load and a replayed one return the same bytes, so a patch that inverts the
       gate passes the scoreboard, the throughput run and equivalence, and a mutant that drops the gate survives.
       The write reaches the core domain through a synchronizer, so its cycle against the pins moves by one with
       the phase of the clocks.
     - medium
     - The interface description gives the effect at the ports in cycles, with the bit set and clear, and a
       window of free order around ``mnt_ack``. The reference model predicts it, and the testbench holds credits
       back and varies the phase of ``clk_mnt``.
     - ECO bench runs and their mutants
   * - R35
     - Forward disable. With a reset value of 0, the maintenance side sets the bit because the ordering proof
       failed, ``rst_n`` then asserts alone and clears it, the maintenance side gets no sign of this, and after the
       tag sweep the next covered load is forwarded.
     - medium
     - The bit resets to 1, so forwarding is off after every core reset until the maintenance side clears it. The
       forwarding tests clear it first.
     - ECO bench run with ``rst_n`` alone in mid-traffic after the bit was cleared, and a covered load in the first
       cycle after the sweep
   * - R36
     - Spare cells change every base layer against release 1.1, and a frozen reference built from the final in the
       same run compares the fix with a copy of itself. A later change to the final's placement moves both sides
       together, and the base-layer check still passes.
     - medium
     - The spare cells are released on their own as 1.2, with new base layers. The fix is release 1.3, and its
       frozen reference is the final built by make from the release 1.2 tag in a tree of its own.
     - the ECO revision's frozen check in ``make signoff`` on a clean clone
   * - R37
     - One spare cluster at mid-height of an 84 um way channel is 42 um from its ends, so a reach of 20 um needs
       two per channel. With the band and spine clusters that is 40 to 45 clusters, 0.7 to 0.85% of the cell
       area rather than 0.5%. The maintenance registers of the ``clk`` domain sit over the inner ways, not at the
       east edge.
     - low
     - Two clusters per channel, 40 to 45 in all, under 1% of the cell area, and the maintenance spares placed
       beside those registers wherever the placer puts them.
     - the layout check's spare count by region, and the utilization of both routed revisions
   * - R38
     - Forward disable, scan. The gated term was to be an OR2 between the QN pin of the ``s3_covered`` flop and the
       whole net it drove. That net also feeds the scan input of the next flop in the chain, so during shift
       every cycle in which the bit holds 1 forces a 1 into the chain after ``s3_covered``, and the chain shift of
       that ``clk`` chain fails. Equivalence with ``scan_en`` held at 0 does not see it.
     - high
     - The OR2 drives only the functional loads. The change takes them by query as the loads of the QN net minus
       scan-input pins and buffers that feed only scan inputs, and checks afterwards that the QN net drives the
       OR2 and scan inputs alone (specification, section The cone).
     - scan shift simulation of the ECO revision's routed netlist through every chain, the ECO script's check of
       the loads of the ``s3_covered`` flop
   * - R39
     - Forward disable. The specification listed the gated readers twice, differently, and neither list was
       complete. Take the bit set and a covered load whose covering entries are freed by a credit in its S2
       cycle. A patch that followed the first list, which leaves out ``load_allocate``, gives a load that misses and
       is neither answered nor replayed, so its ID is lost, while the netlist edit gates every reader. The two
       would differ in exactly this case.
     - medium
     - One rule: every reader of ``s3_covered`` reads ``s3_forward``. The specification lists all readers.
       ``load_hit_done`` reads none, and the two assertions on what S2 registered keep the ungated bit. The ECO
       script checks that one flop carries ``s3_covered``, and equivalence holds the ECO netlist to the patched
       RTL.
     - ECO bench ``test=forward_disable`` (this case answered from the cache in cycle *a* + 4, and with an open
       miss on the line replayed with no second miss request), pipeline model copy
       ``pipeline_final_replay_ungated``, equivalence of the ECO revision
   * - R40
     - Maintenance crossing. The window of a ``MODE`` write rested on 12.5 ns from the capture of ``mnt_req`` to
       the change of the bit, which holds only with a launch register one ``clk_mnt`` cycle after the pin
       register. The handshake section described no request path, and its window began when ``mnt_req`` rises.
       A design built without the launch register changes the bit about 2.5 ns after the capture edge, and a hit
       accepted just before it sees the new value.
     - medium
     - The interface description gives the request path once, in Handshake (pin registers, launch register,
       two-flop synchronizer, access cycle), derives the 11.25 ns and 12.5 ns from it, and the window of bit 2
       refers to it. The RTL has the launch register, so the design is unchanged.
     - ECO bench ``test=forward_disable`` (a clearing write raised at each phase of ``clk_mnt`` against ``clk``
       just after a covered load is accepted, every pass through S3 up to cycle *a* + 10 replays)
   * - R41
     - Forward disable, scan. Neither document said which chain holds the new flop, its clock, its scan enable,
       or that the bit holds shifted data after shift, so forwarding may be on until ``rst_n``.
     - medium
     - The flop is a spare of release 1.2, already clocked from the tree, on ``scan_en`` and stitched into a
       ``clk`` chain, so the chain lengths stay those of release 1.2 and the run record of the change names its
       chain and position. Every register holds shifted data after shift, and both resets must follow. Not
       adopted: clocking the flop from the leaf of ``s3_covered``, since a change in metal only leaves the clock
       tree alone. Sign-off times the skew it has.
     - scan shift simulation of the ECO netlist with the chains of release 1.2, sign-off ``slack`` of the ECO
       revision in both modes
   * - R42
     - Maintenance reset. The documents said that after ``rst_mnt_n`` the block takes a request only once it has
       sampled ``mnt_req`` low. A master that lowers it during the reset and raises it in the first cycle after
       the release could then be ignored for good, and ``mnt_ack`` would never rise.
     - medium
     - Text only. The ``mnt_req`` pin register and the flag that records the low sample have no reset and keep
       sampling through the reset, so the request is taken. The interface description now says so, with the
       condition that ``mnt_req`` was low at one ``clk_mnt`` edge.
     - ``test=reset_mnt`` (a request raised in the first ``clk_mnt`` cycle after the release)
   * - R43
     - Forwarding. The argument that entry data can't change between S2 and S3 said that the tail holds no
       valid store, while the same paragraph said that in a full queue the tail is the head. A full queue, a
       credit freeing the head in the load's S2 cycle and the store in S3 entering that slot would give the load
       the new store's bytes.
     - medium
     - Text only, the case cannot occur. The store in S3 enters only a tail entry that was invalid at the start
       of the cycle. With all 8 valid it replays whatever credit returns, and the load behind it is squashed.
       The pipeline section states the rule, and the table row of a credit during the load's S2 or S3 says that
       the bytes are read in S3 from an entry that no store can rewrite.
     - final bench ``test=store_chunk`` (full queue, as for R22), the RTL assertion that a store enters a free
       slot, pipeline model of the final
   * - R44
     - Maintenance crossing. The cone kept a "one-period bound" on the path from ``write_data_held[2]`` to the
       new flop without naming the period or saying whether the bound is written from start points. The
       maintenance unit description gave 10 ns, where the constraint has 1.25 ns.
     - medium
     - The bound is a maximum delay of 1.25 ns from the held registers as start points to every ``clk`` endpoint,
       so the new endpoints are covered and no constraint is added. Below 2.5 ns is enough, since the first
       ``clk`` edge that can use a held field is at least two ``clk`` periods after the launch. Both documents give
       the figure. Not adopted: a new constraint, since the existing one already reaches both new paths.
     - sign-off ``crossings`` and ``slack`` of the ECO revision, both paths in its run record
   * - R45
     - Forward disable, timing. The cone claimed one gate and little wire on the gated term, and most of a
       cycle for the others, without figures, and did not say why the gated term must stay single-cycle. An
       exception on the bit would let one S3 reader see the old value while another sees the new one, so a load
       is answered and replayed at once, or neither.
     - low
     - The specification names the three paths and states that the gated term must meet one cycle with no
       exception. As built, the bit's flop sits with the rest of the cone at the east end and reaches the OR2 in
       the spine over about 250 um through two buffers, and the specification gives why.
     - sign-off ``slack`` of the ECO revision at SS and FF (the gated term's worst end, ``ready_q``, at +196.6 ps
       at SS), and run ``eco1_01`` listing every endpoint the change reaches before and after
   * - R46
     - Maintenance access. The interface description said a ``MODE`` write "takes effect in the cycle of the
       access", while the flop takes the new value at the end of that cycle, so a load in S3 in the access cycle
       had two answers.
     - low
     - A written register changes at the end of the access cycle, and a load in S3 in that cycle acts on the old
       value. Both bits of ``MODE`` are described that way.
     - ECO bench ``test=forward_disable`` (writes that meet a covered load's S3 cycle, checked against the window)
   * - R47
     - Forward disable. The stage cycles of a load and the cycle in which a credit frees its entry were given
       nowhere, so a test could not place a covered load in S1, S2 or S3 at the moment of a write, or build the
       case of a credit during S2.
     - low
     - Latency in the interface description gives a table of the stages against the cycles after acceptance,
       and when the S2 compare and the S3 check stop seeing a credited store.
     - ``test=basic`` (4-cycle hits), ``test=ordering`` (answers after a wait), ECO bench
       ``test=forward_disable``
   * - R48
     - Forward disable. With the bit set and several covering stores, the answer was given as a range of three
       cycles with no rule, although the design decides it.
     - low
     - The interface description gives the rule. Each wait ends with the credit of the oldest overlapping store
       still queued (cycle *d*), the load is in S3 again in *d* + 4, replays again if a store credited in
       *d* + 3 or later overlaps, and is answered in *d* + 5 otherwise. Two examples are worked.
     - ECO bench ``test=forward_disable`` (two and three covering stores, credits 1 to 4 cycles apart)
   * - R49
     - Maintenance reset. A write waits for the end of a core reset's tag sweep, and ``rst_mnt_n`` clears the
       launch register, and with it the held fields, within one ``clk`` period before the sweep ends. The
       synchronized request is still high for two or three ``clk`` edges, so the write is performed with fields
       that clear bit by bit. A partly cleared address writes another register, which a read-back of the intended
       one does not show. A write of ``STORES`` (0x0A) with data bit 0 set can become one of ``FAULT_STATUS``
       (0x02) and clear the fault log.
     - high
     - The held write enable, address and data have no reset and load only at a ``clk_mnt`` edge at which the
       ``mnt_req`` pin register and the launch register were both low. They keep the master's values from the
       edge that samples ``mnt_req`` high until the request has fallen, so an abandoned request is performed with
       those values or not at all.
     - ``test=reset_mnt`` of the repair revisions (``rst_mnt_n`` asserted in the ``clk_mnt`` cycle in which
       ``mnt_req`` rises, for a read and a write and behind the previous handshake, every RW register read back,
       and a write held back by the sweep cut off at each ``clk`` cycle of its end), and the assertion
       ``a_held_steady`` of the maintenance unit, checked in every run, that the held fields do not change while
       the synchronized request is high
   * - R50
     - Wording. "The bit changes only when a load is answered" read as if the bit changed value. "A reset of
       ``clk_mnt`` alone" named a clock. It was unclear whether ``mnt_rdata`` carries the value at the access or
       at the acknowledge, and "cross to the maintenance registers" suggested a clock crossing on a ``clk`` path.
     - low
     - Reworded in both documents.
     - ``test=maint`` (read data of the access cycle at the acknowledge), ``test=reset_mnt``. The other two are
       wording only.
   * - R51
     - Speed grade, utilization. The plan allowed the speed grade up to 50% of the free area, while the
       requirements give the final RTL 48% and the layout check holds a routed revision to it within a point. The
       final is at 48.6% (7,926 um² of cells in 16,324 um²), so about 70 um² are left to spend, not the 245 um²
       that 1.5 points would give, and 48.6% plus 1.5 points is itself over 50%. A layout at 49.5% would meet the
       plan's bound and fail the target.
     - high
     - 48% within a point, the final's target. The levers that cost no area come first (Vt swaps on shared
       footprints, placement, skew), and hold padding stays on short-path branches.
     - the layout check's utilization item on the routed speed grade (48% within a point)
   * - R52
     - Speed grade, port budgets. The plan gave the LSU and the L2 slice 40% and 50% of the 1.0 ns cycle, where
       the requirements give fixed times of 500 and 625 ps. The neighbours' clock-to-output, buffers and boundary
       wire do not shrink with our clock, and their owners have agreed to no new budget. With the fixed times the
       final's worst LSU and L2 input paths (+167 and +169 ps at 800 MHz) come to about -80 ps at 1.0 ns, and its
       worst output path (+214 ps) to about -35 ps.
     - high
     - The limits keep 500, 625 and 4,500 ps, and the specification names the port paths as the first class of
       path to close.
     - sign-off's port budgets (``sdc``) and setup (``slack``) on the speed grade
   * - R53
     - Speed grade, ``scan_en``. The flow leaves ``scan_en`` free so that the chains get their hold repair, and
       times it against ``clk`` with the scan ports' 500 ps budget. At 800 MHz it already started at -68.9 ps
       after global placement. At 1.0 ns repair would spend buffers and SLVT cells on a net of about 10,900 loads
       that sign-off holds low in ``func`` and times at 10 ns in ``shift``, and would take them out of the 70 um²
       of R51.
     - medium
     - The speed grade's flow spends no setup repair on ``scan_en`` at the core period, and hold on the chains is
       still repaired.
     - the speed grade's sign-off run record (its ``scan_en`` tree has 278 nets, the final's 623) and its
       utilization, 48.6%
   * - R54
     - Speed grade, shared files. The constraints shared by the three released configurations hold 1,250 ps as
       literals (period, reset and crossing bounds), the clock report fixes its period at 1,250 ps, and the
       testbench computes ``load_gbps`` at 800 MHz. Setting the new period in these files would change the
       released revisions, whose layouts would then no longer come out as released.
     - low
     - The speed grade's constraints and own checks that depend on the period live in files of its own, so the
       released layouts come out byte for byte as released. Its GB/s is derived from its access rate and period.
     - the DEF comparison of the released revisions in ``make signoff`` (``make released_layouts``)
   * - R55
     - Speed grade, verification. New logic added for timing draws new mutants and coverage that the testbench,
       locked as released, cannot be improved to catch, and the plan left the speed grade's equivalence proof out
       of CI.
     - low
     - Tests of new logic go into files of the speed grade's own (an extra bench in its configuration), never into
       the locked files. CI proves the speed grade's placed netlist equal to its RTL.
     - the speed grade needed no timing patch, so no new logic. Its mutants and coverage run in sign-off on the
       testbench itself at 1.0 ns since its stream under ``test=maint`` was lengthened (R56); before that they ran
       on a stand-in copy. CI runs them and proves its placed netlist equal to its RTL.
   * - R56
     - Speed grade, a test sized for 800 MHz. ``test=maint`` checks that its stream of 512 hits is still going when
       the last of six reads of ``LOADS`` on the 100 MHz maintenance port ends, so that the counter moves during
       every handshake. Each read takes ten maintenance cycles at either core period, so the six end 600 ns after
       the stream starts (610 ns at 1.25 ns). The stream lasts 640 ns at 1.25 ns and 512 ns at 1.0 ns, where the
       test failed its own check with every value read right.
     - medium
     - The stream in the testbench is 1,024 hits, which outlast the six reads at any core period above about
       0.59 ns. No check and no other stimulus changes, and the final's and the ECO revision's patches apply to it
       unchanged. The speed grade's stand-in copy of the testbench is retired.
     - ``test=maint`` in the bench, gate-level, coverage and mutant checks of all four configurations (run record
       "Release 1.4"); the six reads' times with the longer stream (``make ghz-maint_read_times``: 424 hits still
       queued after the last read at 1.0 ns, 536 at 1.25 ns)
   * - R57
     - Derivative, merge write. The capture registers hold a request's data only in its S3 cycle, while the merge
       write comes a cycle later. Store A to set 9 chunk 0 hits way 3 with its S3 in cycle 13, and store B, one
       cycle behind, goes to set 5 chunk 2. At the end of cycle 13 every way's other-chunk register loads B's other
       chunk, so a merge word taken from way 3's registers in cycle 14 puts set 5's data into set 9's row.
     - high
     - At the end of S3 the hit way's whole word goes into the merge register over a way-select chain 256 bits wide,
       and the merge-write bypass reads that register. S2 takes both halves of its word from the newest copy in
       flight.
     - ``test=store_chunk`` with the derivative's bench patch: 120 pairs of store hits in every way (both chunks
       of one word in both orders, one and two cycles apart, different sets of one way, the other word of the
       line), each followed by loads of every chunk involved; the derivative's pipeline model and its broken copy
       without the other chunk in the merge register (``make model-broken-pipeline_w256_merge_other``)
   * - R58
     - Derivative, refill buffer. For a refill to take two array cycles, reads must go on while an even beat waits
       alone. With merges in cycles 22 to 24, refill A's beats in cycles 20 to 23 and refill B's beat 0 in cycle 24,
       A's first pair waits from cycle 22 to 25, so a four-beat buffer must take a fifth beat in cycle 24 and B's
       beat 0 overwrites A's chunk 0. Blocking reads while a lone beat waits avoids it but gives back two cycles a
       refill.
     - high
     - The buffer holds five beats, the worst case with word writes, and its bound is restated in the
       specification and in its assertion.
     - ``test=refill_race`` with the derivative's bench patch: two refills back to back behind three store hits
       placed around the first beat, five beats waiting, with the buffer's assertion on; the derivative's pipeline
       model with a buffer of five beats and its broken copy of four (``make
       model-broken-pipeline_w256_fill_depth4``)
   * - R59
     - Derivative, throughput figure. The testbench's ``access_rate_pct`` counts four array cycles a refill. In the
       final's window (6,000 cycles, 4,363 accepted, 272 beats, 1,364 store hits) a derivative that used every free
       cycle would print up to 103.1, and one that lost up to 157 cycles would still print 99.5 or more.
     - medium
     - The derivative's own bench patch prints ``word_access_rate_pct``, with the refill counted as the word writes
       that it takes, and the derivative's limits hold it to at least 99.5 beside the testbench's figure.
     - ``test=workload`` with the derivative's bench patch (``word_access_rate_pct`` 99.98, ``access_rate_pct``
       103.17); the planted fault ``lone_beat_blocks`` of the derivative's configuration, which stops reads while
       an odd beat arrives to a lone even one and gives 97.8 against the goal, while ``access_rate_pct`` still
       passes at 100.9
