Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second reading of the plan and the requirements
added the cases S1 to S5, and running the testbench on the RTL found S6 to S8.
These changed the architecture, and their review (D1 to D10) worked cases
through the requirements, this plan and the interface specification alone,
before the RTL was read; a probe bench around one slice then showed which
faults the RTL has. Each row gives the failing case, its severity, the fix
that the plan and the specification now carry, and the bench run that covers it
(``+test=NAME`` in the verification document).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back picks write the flow macro at P4 while the next pick reads it at P2, and the P6 link and P2 unlink both write slot heads on even cycles; a 1RW macro and a one-write-port regfile lose an access every frame.
     - high
     - Flow write at P5, unlink write at P3, link write at P6; every macro port has one access per cycle.
     - RTL assertions of one access per macro port per cycle; ``multi``, ``workload``
   * - R2
     - A pick relinks into slot V while a younger pick unlinks V's last entry in the same cycle; the relinked transfer is lost or listed twice.
     - high
     - A link into a slot that a younger pick is unlinking takes that pick's successor, and the two head updates merge into one write, unlink first.
     - ``directed``
   * - R3
     - Two slices pulling from one peer need one bank read-modify-write per cycle; a single-port bank gives one per two cycles.
     - high
     - Eight-entry write-back peer cache per bank; gets and completions for one peer combine; two slices streaming distinct peers of one bank are a stated structural limit.
     - ``hotpeer``, ``bankpeers``
   * - R4
     - A 12-bit inverse weight and a 4 KB charge wrap a 20-bit finish time into the slot being picked; an idle flow a lap behind reads as ahead.
     - high
     - Inverse weight 8 bits, finish time 24 bits with serial comparison, slot = F[19:12], parking at V + 255, flow age for lagging finish times (S5).
     - ``shares``, ``directed``
   * - R5
     - A burst of new single-get transfers joins slot V at its head and starves transfers in later slots.
     - high
     - Placement pick: a pick whose flow's finish slot is ahead sends no get and relinks there.
     - ``shares``
   * - R6
     - A skid credit returns 8 to 10 cycles after P0; four entries give about 900 gets per 1,000 cycles from two slices.
     - high
     - Six skid entries per slice.
     - ``workload``
   * - R7
     - After a packet reset a head waiting for credit retries only on a completion, so a credit written over AHB-Lite never releases it.
     - high
     - A waiting head retries after any write to its peer's balance.
     - ``pktreset``, ``credit``
   * - R8
     - ``fab_rst_n`` pulses while the packet side serves a read; the next access takes the old acknowledge as its own.
     - high
     - Busy level synchronized into ``fab_clk``; after its reset the slave holds ``hreadyout`` low until busy is low.
     - ``fabreset``
   * - R9
     - V moves past a transfer in flight, which then relinks behind the search and waits a lap.
     - high
     - V advances only to the earliest occupied slot or slot of a pick in flight (S2). Since D1, V follows each pick and a transfer whose finish time lies behind V is linked into slot V, so no transfer is linked behind the search.
     - ``directed``
   * - R10
     - Slice port budgets of 45% of the period per side exceed the period once both levels are timed flat.
     - medium
     - At most 0.40 ns a side, 0.31 ns held back.
     - flat timing across both levels
   * - R11
     - The north arm above the keep-out and most of the south arm carry only wires, giving plain channels 32 um wide.
     - medium
     - Each arm holds the skid buffers of the slices whose get pins face it.
     - top floorplan check
   * - R12
     - A slice stalled on peer credit fills its queue and stops descriptors for every slice.
     - medium
     - A descriptor takes any frame in which no pick starts; the head-of-line stop at the port register is stated in the specification.
     - ``credit``
   * - R13
     - A weight write lands between a pick's flow read and its write-back, which overwrites it.
     - medium
     - A flow-table access waits until no pick is in flight and takes a frame of its own.
     - ``ahb``
   * - R14
     - After a packet-only reset, completions for gets issued before it add to the zeroed balance.
     - medium
     - The restore rule is stated in the specification and the integration notes.
     - ``pktreset``
   * - R15
     - A descriptor of length 0 gives a get of length 0.
     - low
     - Dropped and counted in ``DROPPED``.
     - ``ahb``, ``directed``, ``random``
   * - S1
     - Slot 20 holds C, D; A relinks into 20 while C is picked and descriptor X joins in C's place. The merged write drops X, or the unlink write drops A.
     - high
     - The joining descriptor is chosen at P1 and written at P2, and it is the pick's successor in every forward and merge; the slot reads A, X, D.
     - ``directed``
   * - S2
     - A lone transfer relinks into slot 11 while V has moved to 12 behind the oldest pick in flight; it waits a whole revolution.
     - high
     - F' counts from the pick's own slot, and V advances only to the earliest occupied slot or slot of a pick in flight; since D1, a transfer whose finish time lies behind V is linked into slot V.
     - ``directed``
   * - S3
     - Flows with several transfers spend most frames on placement picks: 8 frames per get with 16 flows of 8 transfers.
     - high
     - One transfer per flow on the calendar; the others wait in a chain of reserved flow links and the next is activated when the current one ends.
     - ``multi``
   * - S4
     - Random peers miss the peer caches, so each get and each completion costs a bank read and a write-back: about 97% bank load at one get per cycle.
     - high
     - Completions return credit in aggregate (at most one per four gets, stated in the specification); credit is looked up for every skid entry as it enters.
     - ``workload``
   * - S5
     - A 24-bit finish time cannot tell an idle flow's old finish time from a new one once V has moved by half the range.
     - high
     - A two-bit age per flow, cleared by its write-back and incremented when V crosses a quarter of the range; at 2 or more the finish time reads as behind.
     - ``directed``
   * - S6
     - Picks more than one slot ahead of an older pick in flight were dropped to keep service in finish-time order. With flows of different weights or gets under 4 KB a slice lost frames: 876 gets per 1,000 cycles with two slices busy.
     - high
     - No pick is dropped. The specification states that a flow takes at most one frame in three, since its transfer is away from the calendar for three frames, and defines the shares by water-filling under that limit.
     - ``workload``, ``shares``
   * - S7
     - When a flow's transfer ended, the activation read of its next transfer met P1 reads and P6 writes in the same macro and held the next pick start, a loss of 4 to 6 cycles per transfer end (multi: 484 and 446 gets per 1,000 cycles).
     - high
     - The activated word is written into the lower macro of the two contexts; calendar transfers collect in the lowest macro and waiting transfers in the higher ones.
     - ``multi``, ``workload``
   * - S8
     - A slice took at most one descriptor every 2 cycles and the two-entry queue passed two in three, so flows with short transfers ran dry while their next descriptors waited behind a full queue, and each restart cost a placement pick (993 gets per 1,000 cycles).
     - medium
     - A spare input register and per-macro allocation flags let a slice take one descriptor per cycle; the queue per slice has three entries.
     - ``workload``
   * - D1
     - One slice, four flows backlogged with 4 KB gets, inverse weights 1, 2, 4 and 8, credit and ``get_ready`` high. Flow A (weight 1) is away from the calendar two frames in three, and V cannot pass its slot in flight, so B, C and D run ahead of V, are parked at V + 255, and spend their picks placing without a get. The slice serves 311 to 314 gets per 1,000 cycles (167, 83, 42 and 21 per flow) against 500 and the water-filling shares 166.7, 166.7, 111.1 and 55.6; weights 1, 2, 3 and 5 give 339. The RTL has the fault.
     - high
     - Fixed in the RTL after the freeze: V follows the slot of each pick, and a transfer whose finish time lies behind V is linked into slot V, and its flow keeps its lag (D14, D19). The reference model follows the same rule. The rate check gives 500 gets per 1,000 cycles with the water-filling shares to within one get.
     - ``tb/rps_rate_tb.sv`` cases 2 and 3 (``make rate-check``); ``shares`` missed it because its window ends before the flows are parked
   * - D2
     - Single-get transfers that join in context macro 1 beside long transfers in macro 0 are never moved, and activation keeps their successors in macro 1. Once the long transfers end, every pick puts a P1 read, a P6 write and an activation read on macro 1 and holds pick starts: three such flows got 265 gets per 1,000 cycles where 500 is due. The RTL has the fault.
     - high
     - Fixed in the RTL after the freeze, not yet laid out: an activation whose two contexts both lie above the lowest macro writes the word into the lowest macro and frees both. Rate case 4 gives 500 at every offset. The full-slot drain in ``flows``, where every context is in use and no word can move, gives 377 gets per 1,000 cycles in every slice (417 on the frozen RTL); the drop comes with the join rule of D6 and was not traced further. That figure is printed, not checked.
     - ``tb/rps_rate_tb.sv`` case 4
   * - D3
     - 16 flows with 30 transfers each, posted while ``get_ready`` is low, fill macro 1 with waiting transfers and reserves, and the last 13 transfers of each flow wait in macro 0. Their activations then meet P6 and P1 in macro 0 and hold pick starts: 310 to 340 gets per 1,000 cycles. The RTL has the fault.
     - medium
     - Open. Rate case 5 gives 436.8 gets per 1,000 cycles on the frozen RTL and 435.5 on the changed one. Once the chains reach the lowest macro, a final get finds its calendar transfer and its next context both there. A probe bound into the pick pipeline counted 50 held starts in the case's 760 cycles (66 per 1,000 cycles), all of such activations. In every one a P6 write of the lowest macro took the cycle at P2 and at P4, and the P3 cycle went to the next pick's P1 read in 25 and to the P5 read of the previous held pick in the other 25. Two placement rules were tried and not kept. Lifting these activations into the upper macro gave 477.6 and passed the bench at both levels. Adding that a next context in the lowest macro leaves the word in the finished transfer's upper context gave 498.7, but ``flows`` then missed 500 (497) at both levels. A third rule keeps only lifted words up, marked in the context word's spare bit: 498.7, and the bench passes at both levels with ``flows`` at 500. It is not yet laid out or in ``rtl/``. The plan (section RTL freeze) gives all three.
     - ``tb/rps_rate_tb.sv`` case 5, failing
   * - D4
     - As the plan was written, an idle flow's descriptor that finds no usable macro (macro 1 full, P6 writing macro 0 in every frame) waits until an activation frees a context, about 2,000 cycles, and stops descriptors for every slice. The RTL does not have the fault: an idle flow's descriptor counts towards the seven-cycle hold, and the held frame takes the join in any macro.
     - high (plan text)
     - The plan states the RTL's rule: any descriptor that has waited seven cycles holds the next pick start.
     - ``credit`` (held join): 16 new flows with no usable macro taken at most 20 cycles apart; on a copy of the RTL with the plan's old rule the gap was 38 cycles and the check failed
   * - D5
     - As the plan was written, a new flow's transfer and its reserve could be given the same context when the transfer's macro offers one free context. The RTL does not have the fault: the reserve comes from another macro, and an idle flow needs two free contexts.
     - high (plan text)
     - The plan states the RTL's rule. No assertion checks that transfer and reserve differ yet.
     - ``credit`` (transfer and reserve): a second descriptor written into the reserve leaves the first transfer whole; a copy of the RTL that took the reserve from the transfer's macro failed it
   * - D6
     - Descriptors for idle flows join only at a pick's P1 or in a frame alone, one per frame: 40 taken in 100 cycles against the rate table's one per cycle.
     - low
     - The rate table gives one per cycle for busy flows and zero-length descriptors, and one per frame for idle flows.
     - ``directed`` (descriptor rates). The frozen RTL took idle flows' descriptors at 489 per 1,000 cycles: in some P1 cycles a final get without a waiting transfer kept the join out of the upper macro while P6 held the lower one. The changed RTL keeps the join out only when the next context is filled or being filled, and gives 500.
   * - D7
     - Since the context moves of S7, a get's ``context`` field is chosen by the allocator, and the specification did not say what it may be.
     - low
     - The specification states that the value is free within the contexts, that every get of one transfer carries the same value, and that two transfers with gets outstanding never share one.
     - the bench's context check, in every run
   * - D8
     - The plan gave no floorplan, pin plan, power grid, split of the IR budget or port budgets.
     - medium
     - The plan's section Physical design gives the sizes, the routing and clocking rules and the power grid derivation; the floorplan and budgets stand in the flow scripts and the SDC.
     - top floorplan check, flat timing, both levels' IR drop in sign-off
   * - D9
     - ``pkt_rst_n`` asserted between edges: with synchronous reset behind the synchronizers, a handshake could complete at the next edge while the domain is in reset. The RTL gates ``desc_ready``, ``cpl_ready`` and ``hreadyout`` with the synchronizers' asynchronously asserted outputs; the plan did not say so.
     - low
     - The plan states that the handshakes close when the reset is asserted.
     - ``pktreset`` (reset edge): no handshake at any edge while ``pkt_rst_n`` is low, the first included; a copy of the RTL without the gating failed it
   * - D10
     - The specification gave only the base's charge, so the revision's shares could not be checked from it.
     - low
     - The specification states both revisions' charges.
     - the revision's bench cases at lengths 1 to 4,096
   * - D11
     - The top holds ``hreadyout`` low while ``fab_rst_n`` is low. AMBA AHB-Lite requires a slave to drive HREADYOUT high during reset, so a master that leaves reset before the fabric domain would see its first transfer stretched. Found while reading the RTL for D9.
     - medium
     - Fixed in the RTL after the freeze, not yet laid out: ``hreadyout`` is high while ``fab_rst_n`` is low, and the interface specification says so.
     - ``fabreset`` (fabric reset ready), which fails on the frozen RTL at 51 of 51 edges
   * - D12
     - Two busy slices have aligned frames, so their gets reach the merge together, and the slice that loses the tie has one cycle of slack in its skid credit loop (pick at P0 in cycle t, get out of the skid at t + 8, credit able to start a pick at t + 11). A stall of two cycles at one credit bank then costs frames: ``workload`` read 996 gets per 1,000 cycles on the RTL with the fixes of D1 and D2. The frozen RTL has the same loop, and its order of gets did not meet such a stall in that run.
     - medium
     - A skid credit in the slice's return register may start a pick in the same cycle, one more cycle of slack. ``workload`` reads 1,000.
     - ``workload``; a longer bank stall would still cost frames, and no run provokes one
   * - D13
     - Chains of 24 single-get transfers in four to eight flows of one slice, while new flows join. Every pick of a chain flow activates a waiting transfer, and the slice sent 340, 380 and 410 gets per 1,000 cycles over 100 cycles with four, six and eight chains, against 500 in the rate table. Found by scratch runs of ``directed`` while mutant survivors were answered.
     - medium
     - Open, with a cause other than D3's. The scratch figures come from a window that outlasts the work. A copy of ``directed`` with four, six and eight chains of 24 gave the same 340, 380 and 410 from 34, 38 and 41 gets, and a window of 200 cycles held the same 34 and 41 gets for four and eight chains. In the 100-cycle window a probe counted no activation and no held start, and the calendar was empty in 21, 17 and 14 of 51 frames, so the chains had ended and the 32 new flows of one get each were nearly all that was left. Rate case 6 keeps the chains backlogged and gives 500.0 with a new flow every 8 cycles, but 474.0, 474.0 and 476.0 with one every 16. There the descriptor port falls behind. In a probe run of four chains with a new flow every 16 cycles (478.5), the port took 956 descriptors in 2,001 cycles with ``desc_valid`` high throughout, where the rate table's one per cycle for busy flows and one per frame for idle flows would take them in 1,126. A busy flow's descriptor write into the upper macro was refused in 525 cycles, 413 times by an activation read at P4, which outranks it, and 110 times by the P1 read of a joined transfer there. Chain flows then run out of waiting transfers while their descriptors are still queued, and each restart one slot ahead of V costs a placement pick (43 in the 2,000 cycles, all of chain flows). Every one of the 786 activations had its next context in the upper macro, and no start was held. Neither of the placement rules tried for D3 changed case 6. Traced further, the port falls behind because a waiting join stops every descriptor behind it: 103 P1 cycles refused the join in both macros, 101 of them because the upper macro was kept clear for an activation read at P4, which a waiting join leaves free, since with no descriptor writing the read is made at P3. Three rules were tried. Keeping the upper macro clear only for a held read at P5 gave 499.5 but ``directed`` read 490 at both levels. Keeping it clear only when the P1 read of the picked head takes the P3 cycle gave 500.0 in every run of case 6, and the bench passes at both levels; it adds a path from the slot-head regfile into the join's choice of macro. Taking a busy flow's reserve from the lowest macro gave 424.5. The second rule is not yet laid out or in ``rtl/``.
     - ``tb/rps_rate_tb.sv`` case 6, failing. ``directed`` (chains beside new flows) checks a chain length of eight only

   * - D14
     - One slice, 4 KB gets, flow A at inverse weight 1 beside seven flows at 3: A took 1,334 of 6,000 frames and each other flow 666 to 668, against 1,800 and 600. Beside five flows at 3, A took 1,714 against 2,000. One flow of 64-byte gets beside five of 128-byte gets took equal gets, against 1,714 and 857. A finish time behind V was raised to V at P5, and P3 counted the next charge from T(s), so a flow below the limit could not advance more slowly than V.
     - high
     - A transfer whose finish time lies behind V is linked into slot V, and its flow keeps its lag (D19, interface specification, section Scheduling). The first two cases pass. The third still fails, because each busy flow's descriptor there costs the context macros two accesses beside the two of its transfer's pick, so the port's queue never drains (D20). In a probe copy whose descriptor writes used a second macro port the 64-byte flow took 1,744 gets in both orders (the frame-level model's figure), and in a probe copy of D20's kept links 1,744 in both orders too, but the pair bound was then missed by 384 units loaded first and 1,536 loaded last. The loaded-last miss comes from the order of service within a slot, while transfers relinked at the heads of two slots took every pick for about 590 cycles, and was not traced further.
     - ``tb/rps_rate_tb.sv`` cases 7 and 8; case 9, failing; the model's self-test
   * - D15
     - A ``PEER_CREDIT`` write that reaches the credit bank in the cycle in which the first debit of a waiting get's peer is evaluated: the debit fails on the old balance, its failure and the write's wake are registered together while the get is not yet waiting, and the get is never tried again.
     - high
     - The wake is also matched against the oldest entry of the slice's queue, the get whose debit failed.
     - ``credit`` (write meets debit), which failed on the earlier RTL at leads of 3 to 5 packet cycles
   * - D16
     - An access to a packet-domain register while ``pkt_rst_n`` is held low kept ``hreadyout`` low until about 19 packet cycles after the release, because the slave waited for the crossing, whose packet side is held in reset.
     - high
     - The slave answers ERROR while the synchronized packet-ready level is low, and an access already handed to the crossing when the reset falls ends in ERROR; the crossing completes that request on its own and takes no new one until it is idle.
     - ``pktreset`` (access during a packet reset), which failed on the earlier RTL with up to 108 wait states
   * - D17
     - On a bus whose ``hready`` comes from a default slave, an access whose address phase came in the first four fabric cycles after the release of ``fab_rst_n`` was lost: the slave sampled only with its own ``hreadyout`` high and was held by the reset synchronizer.
     - high
     - The slave samples with the bus's ``hready`` from the first edge after the release, holds such an access in a flop cleared by ``fab_rst_n`` itself, and serves it once the synchronizer lets go. ``fab_rst_n`` is released synchronously to ``fab_clk``, as AMBA AHB-Lite requires of HRESETn.
     - ``fabreset`` (access at the release), which lost accesses at cycles 0 to 3 on the earlier RTL
   * - D18
     - A completion or ``PEER_CREDIT`` access whose peer misses the cache waits for a clean line, and a debit that hit the line it would take held the fill back by one cycle. Found by reading the credit bank, then shown by a probe bench at the ports: four slices stream gets to four cached peers of bank 0 (32 flows), the write-back pointer cleans each of lines 0 to 3 one cycle before it is hit again, so the only clean line is always the victim and a hit on it is granted in every cycle. A completion for an uncached peer of bank 0 was held 2,391 cycles and applied 2,394 cycles after it was taken, against 10, and a read of its ``PEER_CREDIT`` took 1,334 wait states. The hold ended only when the slices stopped requesting the bank. Urgency stopped only debits that miss (``debit_may_allocate``), and the allocation was blocked by any request that hits the victim. Debits that land on each line as the write-back pointer reaches it can also keep all eight lines dirty, and then no victim exists at all. Every later completion and ``PEER_CREDIT`` access waits behind the held one.
     - high
     - Fixed in the RTL after the freeze, not yet laid out. An urgent access that misses also holds back a debit that hits its victim, and every debit while the bank has no clean line (``hit_held``). A completion turns urgent after 4 cycles and a ``PEER_CREDIT`` access at once, and either then takes a line within 3 cycles, because with debits held the write-back pointer cleans a line that stays clean. A completion's credit is added at most 10 cycles after it is taken with none ahead, and each access holds the register for at most 8 cycles, so the credit timing and the 16 wait states of section Configuration hold without the exception, which the interface specification no longer states. The two rows for a released get (32 + 8 n and 16) were not derived again. An urgent access that comes after the counted one can now hold the released get's debit for up to 3 cycles, and no run covers that case.
     - ``credit`` (cache miss under hits), whose read in round 5 was not answered on the earlier RTL. A scratch bench at the ports ran the case above with eight other peers of bank 0 cached first and 8 flows a slice. Before the change the completion was still held when the run ended, 5,448 cycles after it was taken. After it the completion was held 4 cycles, its credit was added 8 cycles after it was taken, and the read returned 4096 after 8 wait states. A scratch bench of one bank whose debits follow the write-back pointer left an urgent access unserved for 500 cycles, and after the change served it in 2 cycles and a completion in 6. The bank's assertions ``a_claim_fills`` and ``a_claim_bounded`` check the two rules.
   * - D19
     - One slice, 4 KB gets, flow A at inverse weight 4 beside eight flows at 13: A took 1,200 of 6,000 frames and each other flow 600, against 1,733 and 533. Beside six flows at 13, A took 1,500 against 2,000. Weights 4, 8, 2, 16, 8, 2 gave the flows at 2 1,714 gets each against 1,920, and a flow at 27 beside 2, 151, 120, 86 and 120 took 1,736 against 2,000. A flow away from the calendar for three frames falls behind V by about its own advance per get, and the lag it kept was capped at one slot at P3 and at P5, so a flow whose get advances it by more than a slot again advanced no more slowly than V. With the limit of 2 c w + 4096 units at P5, inverse weight 1 beside twenty flows at 8 took 1,200 gets against 1,714: the twenty wait in one slot, and once they are picked V moves 8 slots past A's transfer in flight, so A's lag was cut by 3 of every 8 slots.
     - high
     - A flow that stays backlogged counts every charge from its own finish time, and P5 raises a linked transfer's finish time only when it lies more than 2 c w + 4096 r units behind V, two advances and the reach r of the recent gets, which covers the move of V by the advance of the flows picked meanwhile (D22). A transfer that joined an idle flow keeps the one-slot rule at its first pick, marked by bit 127 of its context word, and so does a flow that goes idle.
     - ``tb/rps_rate_tb.sv`` cases 10 to 14 and 16 to 19, which failed on the earlier RTL; the model's self-test
   * - D20
     - One slice, a peer without credit, six idle flows each given 40 single-get 4 KB transfers. Once the credit is written every pick ends a transfer and activates the flow's next one, and 100 descriptors for the same six flows take 195 cycles, against one per cycle in the rate table, while 98 gets leave. Each activated single-get transfer costs four context-macro accesses, the descriptor write and the activation read in the upper macro and the link write at P6 and the P1 read in the lower one, and the two single-port macros offer four accesses per frame.
     - medium
     - Open. No change of priority helps, because every access cycle is used: a probe copy in which busy flows' descriptor writes take precedence over the activation read at P4 took the 100 descriptors in 171 cycles and lowered rate case 6 to 437.0. An access per transfer must be saved, which needs the calendar links of some contexts outside the context words. A probe copy kept the links of activated transfers in a 16-entry table and activated them in place, wrote a descriptor that met a P1 read one cycle later, and alternated the reserves of busy single-get flows between the macros. It took the 100 descriptors in 105 cycles with 6 flows and 109 with 16, but 174 with 20 flows and 192 with 24 or more, and rate cases 5 and 6 gave 500.0 (D3, D13). ``workload`` then read 998 gets per 1,000 cycles against 1,000, from one frame without a skid credit that was not traced. The probe added 2,187 cells and 393 um2 of cell area (8.4%), and an 8-entry table about 250 um2, which took 138 to 145 cycles with 12 flows. The slice's outline, a die of at most 16,300 um2, and its starting utilization of 52% (held to 52.5% by the floorplan check) leave 32.8 um2 of cell area on the current RTL (4,661.1 um2 of cells at b826c28 against 4,693.9 um2; 36.0 um2 on 7a85688), after the filled-context bitmap was dropped for the reserve compare at P2 to make room for the reach of D22. The mend has to fit there, with area taken from the slice's present logic or with a mechanism that needs less, and no such mend has been found. The five accesses that an activated single-get transfer and one descriptor need per frame (head read, activation read, link write and two descriptor writes) cannot be cut to four without the link of the activated word held outside the context macros, which have no write mask. A link kept in the spare 12 bits of the slot's entry in the slot-head register file serves only one relinked transfer per slot, and with equal weights the busy flows relink into the same slot. The slice's synthesized cell area also moves with the form of the RTL by tens of um2: three equivalent forms of the earlier lag limit at P5 gave 4,682.5, 4,759.6 and 4,780.5 um2, and five forms of the reach gave 4,694.9 to 4,753.1 um2 with the bitmap.
     - ``tb/rps_rate_tb.sv`` case 15, failing
   * - D21
     - The AHB-Lite slave's hold flop takes ``fab_rst_n`` as a synchronous reset, because only the pin is high at the first edge after the release, but the top's constraints gave the pin a maximum delay of one fabric period with no input delay and no hold check. A layout could meet them and still lose the first access after a fabric reset.
     - high
     - The pin takes the AHB-Lite budget on ``fab_clk``, 1.0 ns late and 0 early, for setup and hold. Only its paths into the reset synchronizer (one period) and through the force of ``hreadyout`` (one period plus 1.0 ns) keep a maximum delay with no hold check (integration notes, section Port timing).
     - ``make reset-pin``, which failed on the earlier constraints
   * - D22
     - One slice, 4 KB gets, flow A at inverse weight 1 and flows B1 and B2 at 3 start together, so each takes one frame in three, and B3 to B7 join 3,000 cycles later, which puts every share below the limit (0.3 and 0.1). From 3,600 cycles on A took 1,000 of 3,000 frames and each B 285 or 286, and the pair A, B1 drew 602,112 finish-time units apart against the pair bound of 57,344. A flow held at one frame in three falls further behind V at each pick, and the limit of 2 c w + 2^20 units at P5 let it keep 256 slots of that lag, which it then spent at one frame in three for about 10,000 cycles after the join. The same appears when the other flows are loaded one by one: 1 beside twenty at 8, started 27 cycles apart, gave A 1,782 gets of 6,000 frames against 1,714, and 1 beside forty at 16 gave 1,871.
     - high
     - The 256 slots became the reach: an 8-bit register that takes the advance of each get in whole slots when that is not less and falls by one slot otherwise, so it stays at the largest advance among the flows being served. The limit at P5 is 2 c w + 4096 r with the reach left by the earlier gets. A flow below the limit keeps the lag that V makes while its transfer is away, and a flow at the limit no more than two advances and the reach. The area came from the filled-context bitmap, which repeats the reserve table: the next context of a pick is filled exactly when it differs from its flow's reserve, read at P2 and compared at P3. The rate-check lines are the same with and without the bitmap, case for case. The pair bound after such a join is not proven for every mix of weights, since the reach can come from a third flow whose advance exceeds both of the pair's.
     - ``tb/rps_rate_tb.sv`` cases 20 to 22, which failed on the earlier RTL; the model's self-test
   * - D23
     - One slice, four flows at inverse weights 240, 242, 240 and 223, each kept with 12 single-get transfers of 1 byte. The flow at 223 took 1,116 gets of 4,000 frames and the others 982, 956 and 946, so the pair of 223 and 240 drew 21,828 finish-time units apart against the bound of 9,581. Every get advances its flow by less than a slot, so a reach counted from the gets' own advances in whole slots stayed 0 and the lag limit at P5 was two advances (480 units), while V moves a slot (4,096 units) at a time. A flow whose transfer was away when V moved was raised to 480 units behind slot V and lost the rest of its lag.
     - high
     - The reach is taken from the moves of V (D24): each pick measures the slots that V moved while its transfer was away, and a flow keeps the lag of the step of V that passed it while V stands.
     - ``tb/rps_rate_tb.sv`` case 23, which failed on the earlier RTL; the model's self-test
   * - D24
     - One slice, 4 KB gets, flow A at inverse weight 1, B1 and B2 at 4 and W at 255 start together, so A takes one frame in three, and B3 to B20 at 4 join 3,000 cycles later, which puts every share below the limit. Over 3,000 cycles from 104 cycles after the join A took 266 gets against 250, and A and B1 drew 94,208 units apart against the pair bound of 69,632. W's gets set the reach to 255 slots and W is picked about once in 200 frames, so the reach stayed near 255 and A, held at the limit, kept a lag of some 255 slots to spend after the join. With flows at 8 in place of those at 4, A took 275 against 250.
     - high
     - The allowance of a linked transfer at P5 is the larger of the slots that V moved since its pick and the reach. The reach is set at P5 of each pick to the pick's own move when that is more than the reach less the move, and otherwise falls by the move, so it follows the moves of V and not the advance of a flow that is seldom picked. It costs one 8-bit register of the pick's slot at P5.
     - ``tb/rps_rate_tb.sv`` case 24, which failed on the earlier RTL; the model's self-test
