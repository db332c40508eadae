RTL changes after the freeze
============================

The RTL was frozen at commit 7a6f432 (design plan, section RTL freeze). This
record keeps each later change to ``rtl/`` in the order in which it was made,
with the reason and the runs before and after it. The design plan and the
interface specification describe only the result.

The design review's rows D1, D2 and D11 and the failing rate check gave such a
reason. On the frozen RTL ``make rate-check`` gave 312.5 and 354.0 gets per 1,000
cycles for weights 1, 2, 4, 8 and 1, 1, 16, 16 (D1) and 373.3 for single-get
transfers joining beside long ones (D2), against 500. The RTL was changed in
three places:

- V follows each pick, and a transfer whose finish time falls behind V is
  linked into slot V (design plan, sections Virtual time and Pick pipeline). The calendar
  no longer keeps the slots of picks in flight. This change raised such a
  finish time to V and counted every charge from T(s) or later, which the third
  change below replaced with a lag of up to one slot.
- An activation whose two contexts both lie above the lowest macro writes the
  activated word into the lowest macro and frees both (design plan, section One transfer per
  flow).
- ``hreadyout`` is high while ``fab_rst_n`` is low (design plan, section Configuration and
  reset).

The added logic is shallow and stays off the multiply. At P0 the new V is the
search's result with a lap increment selected by whether the search wrapped, one
multiplexer beside the slot that P1 already registers, and the quarter crossing
is decoded from the same group-level signals and reaches the flow ages in that
cycle. At P3 the activation's choice of context adds one AND-OR level in front
of the free-context bitmap, and its target is registered for P5. At P5 slot V is
a third input of the slot multiplexer and of the flow write data. P3 loses the
comparison of F with V.

After the change the rate check gives 500.0 gets per 1,000 cycles in all four
cases, with the water-filling shares to within one get. The bench at both levels
passes 10 of its 12 runs. ``directed`` fails on the idle-flow restart, whose
bound on the heavy flow's gets comes from a reference model that holds V at the
picks in flight. With the new rule the heavy flow takes the frames that the
restarted flow leaves while its transfer is in flight, up to 7 gets against the
model's 1, which are the water-filling shares of the interface specification.
``workload`` reads 996 gets per 1,000 cycles from two slices against 1,000. A
count of the pick starts in that run, by a probe bound into the pick pipeline,
found fewer placement picks than on the frozen RTL (one against three), no
activation hold, and three frames without a skid credit where the frozen RTL has
none, so the gets are lost in the top's credit path for the changed order of
gets. The full-slot drain in ``flows`` still gives 417 gets per 1,000 cycles in
each slice, because every context is in use there and no activation can move.
The engineering-change revision's bench, on the sources of ``make eco-tree``,
fails only ``directed``, in the same way. On the changed RTL the sign-off mutant
check stops before its first mutant, because ``workload`` fails with none
applied, and coverage was not run, so the mutant and coverage figures above are
those of the frozen RTL. The synthesis report of ``make slice-synth`` counts
33,426 cells, against 32,798 for the frozen RTL in r11. The changed slice's
placement (``make slice-place``) read a worst setup slack of -130.6 ps before
repair, at the free-context bitmap behind the activation decision, against -53.7
ps for the frozen RTL in r14, and the repair closed it to +3.7 ps with 0.6% of
the cells in SLVT (r14 -0.011 ps and 0.9%).

The bench's later cases, written from the interface specification, gave the
reason for a second change. On the RTL above, ``workload`` read 996 gets per
1,000 cycles from two slices, ``directed`` took descriptors for idle flows at 489
per 1,000 cycles against 500 within 2%, and the rate check's fifth case (16 flows
of 30 single-get transfers, taken while the skid credit is held) gave 436.8 gets
per 1,000 cycles against 500. The RTL was changed in two places:

- A skid credit in the slice's return register may start a pick in the same
  cycle (design plan, section Descriptor join and credit). The two slices' frames are
  aligned, so their gets reach the merge together, and the slice that lost the
  merge had one cycle of slack in the credit loop (design plan, section Top). In
  ``workload`` an urgent completion and then a bank without a clean line held
  both slices' debits to one bank for two cycles, which cost three frames
  without a skid credit and 4 gets in the window. The change gives each slice
  one more cycle of slack.
- A join avoids the macro of a pending activation read only when the next
  context is filled or a descriptor requests to fill it (design plan, section Descriptor
  join and credit). Before, a final get of a flow without a waiting transfer,
  whose speculative read was not made at P2, kept the join out of the upper
  macro while P6 held the lower one, and that frame took no descriptor.

The first change adds one input to the zero test of the credit count at P0,
which starts from registers. The second adds a read of the filled bitmap at P2
from the context word's flow link, a 512-to-1 multiplexer (nine levels of 2:1)
behind the context macro's output, ORed with a 10-bit compare and registered.
At P1 the registered bit and a second 10-bit compare of registers add about
three levels to the join's choice of macro, which starts from registers and
does not pass the filled lookup of P3.

After the change the rate check (``scripts/rate_check.sh``) gives 500.0 gets per
1,000 cycles in cases 1 to 4 and 435.5 in case 5. The bench passes all of its runs at both levels
(``signoff run --only lock,design,bench``), with ``workload`` at 1,000 gets per
1,000 cycles, idle-flow descriptors in ``directed`` at 500 per 1,000 cycles, and
the idle-flow restart of ``directed`` against the reference model then present.
The full-slot drain in ``flows`` falls from 417 to 377 gets per 1,000 cycles in
each slice. A build with only the second change gives 377 there, and one with
only the first gives 417, so the cost comes from the joins that now enter the
upper macro while every context is in use. How they cost frames there was not
traced. Built with Verilator's ``--assert``, the top-level bench passes its 12
runs with every RTL assertion enabled. A new assertion checks that the waiting
bit registered at P2 covers the filled lookup at P3.

On this RTL the slice's sign-off mutant check (``signoff run --only
lock,design,bench,mutants``) catches 30 of 30 mutants, with one more found
equivalent (a padding bit of the new filled lookup), and 18 of 20 in control
logic. The bench's runs do not see the two survivors, the enable of the upper
context macro held high and the flag of the speculative read at P2 held low.
The top's mutant check and coverage were not run on it.

The synthesis report of ``make slice-synth`` counts 33,253 cells, against 33,426
after the first change. The slice's
placement (``make slice-place``) read a worst setup slack of -52.5 ps before
repair, at the counter of dropped descriptors, and the repair ended at +1.5 ps
at the free-context bitmap. The stage's final report then reads -2.1 ps, on
``scan_en`` to the scan enables of the filled-context bitmap, which the flow
times in ``func`` because its SDC leaves ``scan_en`` free there. With
``scan_en`` held low, as in sign-off's ``func`` mode, the same database reads
+6.3 ps, on the path from the next-transfer pointer through the filled lookup
into the free-context bitmap, with 0.6% of the cells in SLVT. The new lookup at
P2 reaches its register with 177.8 ps to spare.

Case 5 stays below the rate. Its 480 descriptors are taken while no pick starts,
so each flow's chain fills the upper macro and continues in the lowest one. Once
the chains reach the lowest macro, a final get finds both its calendar transfer
and its next context there. That macro carries a P1 read in every odd cycle and
a P6 write in every even cycle, so the activation read finds no free cycle from
P2 to P4, and the next pick start is held for the read at P5. A held frame leaves
no P6 write two frames later, which lets the next such pick read at P2. In the
measured window 98 of 331 final gets had both contexts in the lowest macro, 50
frames were held and 330 of 380 frames started a pick (counted by a probe bound
into the pick pipeline). The move of the design plan's section One transfer per flow does not
apply, because it needs both contexts above the lowest macro. Such a pick needs
three accesses to one macro in a frame of two cycles, so no choice of cycle
avoids the hold. In all 50 held starts a P6 write of the lowest macro took the
cycle at P2 and at P4, and the P3 cycle went to the next pick's P1 read in 25 of
them and to the P5 read of the previous held pick in the other 25.

Rate case 6 (chains of 24 single-get transfers beside new flows) gives 500.0
gets per 1,000 cycles with a new flow every 8 cycles and 474.0 with one every 16,
and its loss has another cause. A busy flow's descriptor is written into the
upper macro, where an activation read at P4 outranks it, so the descriptor port
falls behind. A chain flow then runs out of waiting transfers while its
descriptors are still queued, and each restart one slot ahead of V costs a
placement pick. The design review (row D13) gives the counts.

Two placement rules were tried on this RTL, and neither was kept. The first
lifts such an activation into the top free context of the upper macro and frees
both contexts. Descriptors leave that context alone in the P3 cycle of a pick
whose head and next context both lie in the lowest macro and whose next context
is filled or being filled. Rate case 5 then gives 477.6 gets per 1,000 cycles
(``scripts/rate_check.sh``) with 17 held starts. Eight of them are activations of a lifted flow, whose
finished transfer lies in the upper macro and next context in the lowest, so the
word goes back to the lowest macro. The bench passes all of its runs at both
levels (``signoff run --only lock,design,bench``). The second rule adds that a
next context in the lowest macro leaves the activated word in the finished
transfer's context, wherever that lies. Case 5 then gives 498.7 with one held
start, but ``flows`` reads 497 gets per 1,000 cycles for eight flows beside
descriptors written into a freed context, against 500, at both levels. Read
from the step, its activation now keeps the upper context and frees the lower
one, so the upper macro stays full and the step's two descriptors are written
into the lowest macro. How the frames are lost there was not traced.
Case 6 gives 474.0 under both rules, as on this RTL.

Read from the RTL, neither rule adds a level to the path from the next-transfer
pointer through the filled lookup and the activation decision into the
free-context bitmap, because the activation meets only terms formed from
registers (the lift flag registered at P2 beside the small flag, and the upper
macro's registered free-context flags). The lift adds a 2:1 multiplexer ahead
of the move candidate's decoder, and two levels (the lift condition and its mask)
to the upper macro's free-context flags ahead of a descriptor's choice of
context. Neither rule was synthesized.

A third rule was traced first on the second rule's loss in ``flows``. There the
weight-16 flow's first transfer had joined in the last free context of the
upper macro with its next transfer in the lowest one, so the second rule kept
the word up and freed the lower context. The busy flow's next descriptor then
took that context as its reserve, and the following write into it found no
free cycle in the lowest macro for seven cycles and held a pick start. The word
that caused the loss had joined up there and was never lifted. The third rule
therefore marks a lifted word in bit 127 of the context word, which the
RTL now uses as the joined bit, and
only a marked word stays in its upper context while the flow's next context
lies in the lowest macro. Words that joined in the upper macro keep the rule
of this RTL. The lift itself is the first rule's, made only while the upper
macro has two free contexts and its top one was not allocated in the previous
cycle. In case 5 a probe counted 16 lifts, 131 activations that kept a marked
word and one held start. The rate check gives 500.0 in cases 1 to 4, 498.7 in
case 5 and 474.0 in case 6, and the bench passes at both levels, with ``flows``
at 500 in its freed-context step (``signoff run --only lock,design,bench``).
Slice synthesis counts 33,730 cells (4,691.2 um2 of cells, 61.0 um2 over this
RTL), and ``make slice-place`` ends its setup repair at +3.4 ps, against +1.5 ps
on this RTL. A marked word also stays up when the upper macro is full, which
could push a busy flow's reserve into the lowest macro as in ``flows``; no run
provokes it. The rule awaits a layout and is not yet in ``rtl/``.

Case 6 was traced in a probe bench of one slice with four chains and a new flow
every 16 cycles (478.5 gets per 1,000 cycles on this RTL). A descriptor for an
idle flow that waits to join stops every descriptor behind it, and 103 P1
cycles refused the join in both macros. In 101 of them P6 wrote the lowest
macro and the upper one was kept clear for the activation read at P4 of the
pick at P3. While a join waits no descriptor writes, so that read is made at
P3 and P4 is free for the join's write at P2 of the next pick. The rule in
the design plan's section Descriptor join and credit therefore keeps the macro clear only when
the P1 read of the head being picked takes the P3 cycle there. In the probe
bench the slice then sent 1,000 gets with no placement pick, and the upper
macro was busy in all 2,000 cycles, so the case has no margin there. The rate
check gives 500.0 in every run of case 6, and the bench passes at both levels.
The new term reads the slot-head regfile's data through the forwarding
multiplexer into the join's choice of macro, a path that did not exist
before. Two other rules missed: keeping the macro clear only for a held read
at P5 (case 6 at 499.5, ``directed`` at 490 gets per 1,000 cycles at both
levels), and taking a busy flow's reserve from the lowest macro (424.5, with
84 held starts for activation reads there, the cause of D3).

The share rule of the interface specification (section Scheduling) gave the
reason for a third change. At P5 a finish time behind V was raised to V, and at
P3 the next charge started from T(s) whenever F lay behind it, so a flow could
not advance more slowly than V. The flows below the limit then took at most
about twice the gets of the flows that move V, and flows whose gets advance
them by much less than a slot took equal gets whatever their charge. The table
gives the gets per flow over 6,000 frames of one slice, under the previous rule
and in a frame-level model of the new one.

.. list-table::
   :header-rows: 1

   * - Flows
     - Water-filling share
     - Previous rule
     - Model of the new rule
   * - flow A at inverse weight 1 beside seven flows at 3, 4 KB gets
     - A 1,800, others 600
     - A 1,334, others 666 to 668
     - A 1,800, others 600
   * - flow A at inverse weight 1 beside five flows at 3, 4 KB gets
     - A 2,000, others 800
     - A 1,714, others 857
     - A 2,000, others 800
   * - one flow of 64-byte gets beside five of 128-byte gets, inverse weight 1
     - 1,714 and 857
     - about 1,000 each
     - 1,744 and 832 to 884

The RTL was changed in two places (design plan, sections Virtual time and Pick pipeline):

- At P5 a transfer whose F' lies behind V is still linked into slot V, but the
  flow write keeps F' unless it lies more than one slot behind V, in which case
  it writes the start of slot V - 1.
- At P3 the charge counts from F when F lies at most one slot behind the pick's
  slot, and from T(s) when it lies further behind or the flow's age marks it
  stale. A finish time ahead of the pick's slot still makes a placement pick.

A flow below the limit that V passed while its transfer was in flight now keeps
its lag and is served from slot V until it has caught up. A flow at the limit
kept at most one slot of lag, and a flow that restarts after being idle keeps at
most one slot as well. Every finish time is
written no earlier than the start of slot V - 1, so the age rule still keeps old
finish times from reading as ahead. The repick interval, the rates, the link
into slot V and the absence of parking for flows below the limit are unchanged.

Read from the RTL, the change adds a 12-bit all-ones test of the slot distance
that P3 already forms, beside its sign bit in the select of the base
multiplexer ahead of the P4 register, and the same test of the distance to V at
P5, whose flow write data takes V - 1, a decrement of the V register, in place
of V. Neither reaches the multiply.

The rate check's cases 7 and 8, which are the first two rows, give 1,800 and
600, and 2,000 and 800, in both loading orders. Case 9, the third row, still
fails. Every get there ends a single-get transfer, so every pick activates the
flow's next transfer, and each busy flow's descriptor costs the upper context
macro two accesses, its write and the later activation read. At one get per
frame that is every cycle the macro offers (design plan, section Descriptor join
and credit), so the slice takes these descriptors at one per frame, the rate at
which the chains are topped up, and the port's queue never drains. The flows
then run dry in the queue's order and take equal gets. A simulation copy whose
descriptor writes used a second macro port gave the 64-byte flow 1,744 gets in
both orders, but in one order two flows then lay 10,304 units of finish time
apart against a bound of 8,768, so the order of service within a slot is at
fault as well. Both causes are open (design review D14), and neither lies in
the share rule. In the slice's synthesis the change came with 46.8 um2 more of
cells than r18's, and the floorplan now rounds the core's width down to keep
the outline within its limit.

Rate cases 10 to 14 then showed the same fault for gets that advance a flow by
more than one slot (design review D19), because the lag was still cut to one
slot at P3 and at P5. With weight 4 beside eight flows at 13 the first flow took
1,200 gets against 1,733. The RTL was changed again (design plan, sections Virtual time
and Pick pipeline). A flow that stays backlogged counts every charge from its own
F, and P5 keeps a linked transfer's F' unless it lies more than 2 c w + 4096
units behind V. Only the first pick of a transfer that joined an idle flow,
marked by the joined bit of its context word, and a flow that goes idle keep the
one-slot rule. A flow at the limit now keeps up to 2 c w + 4096 units of lag.
The cases pass in both loading orders, and cases 1 to 9 give the same lines as
before. The change adds the sum of the two product halves at P4 beside F', a
24-bit subtraction from V and a comparison at P5, and a 21-bit register. The
slice's synthesis in r22 counts 4,688.5 um2 of cells by the floorplan's reading,
11.5 um2 more than r21, which leaves 27 um2 below the next step of the outline.
In the same RTL the credit bank holds back the debits that keep an urgent access
from a line of its cache (D18), 150 cells more in the top's own logic by a plain
Yosys count.

Lag limit of linked flows
-------------------------

With the limit of 2 c w + 4096 units, a flow below the limit of one frame in
three still lost part of its share when the other flows' gets advance them by
more than its own. With inverse weight 1 beside twenty flows at 8, the twenty
wait in one slot while flow A is served up to it. Once they are picked, the
search passes A's transfer in flight and V moves 8 slots. A's new finish time
then lies 6 slots behind V and was raised to 3 slots behind, so A lost 3 of
every 8 slots and took 5 gets for each get of another flow instead of 8. The
limit rested on the reason that a flow's lag grows by up to two of its own
advances while its transfer is away, which does not hold when V moves by the
other flows' advance.

The limit is now 2 c w + 2^20 units, two advances of the get and 256 slots,
which covers one advance of any other flow (at most 255 slots). It is a 22-bit
register at P5 in place of a 21-bit one, and the comparison and subtraction
at P5 are unchanged. Every finish time is written no earlier than 766 slots
behind V, well within the serial comparison's 2,048. A flow at the limit can
now take up to 2 + 2^20/(c w) gets beyond its share after the flows around it
go idle, against 2 + 4096/(c w) before.

``make rate-check`` (commits 55f6875 and 44c78f6, the same lines), gets of flow A
over 6,000 frames:

.. list-table::
   :header-rows: 1

   * - Case
     - Water-filling share
     - Previous limit
     - New limit
   * - 16, inverse weight 1 beside twenty flows at 8
     - 1,714.3
     - 1,200
     - 1,715
   * - 17, inverse weight 1 beside fifteen flows at 8
     - 2,000 (at the limit)
     - 1,500
     - 2,000
   * - 18, inverse weight 2 beside seventeen flows at 16
     - 1,920
     - 1,363
     - 1,921
   * - 19, inverse weight 1 beside forty flows at 16
     - 1,714.3
     - 784
     - 1,716

The figures are for the loading order in which A is loaded first, and both
orders pass the pair bound. Cases 1 to 4, 7, 8 and 10 to 14 pass as before, and
cases 5, 6, 9 and 15 fail with the same figures (435.5, 473.0, 1,005 and 195
cycles). The reference model's self-test holds the four cases and the limit's
edge (258 slots of lag kept, 259 raised) and fails 12 of its checks with the
previous limit. The same bench on the revision's sources (the patches in
``eco/`` applied to a copy of ``rtl/``, ``tb/`` and ``model/``, then
``scripts/rate_check.sh`` there) gives the same verdict in every case, cases
16 to 19 with the same gets, since a 4 KB get is 64 whole flits in both
revisions.

The first form of the change wrote the limit as 2 x advance + 2^20 with an
adder. Its synthesis read 4,759.6 um2 of cells at the floorplan, 71.1 um2 more
than the previous RTL's 4,688.5 um2 for a change of one register bit, and the
floorplan then took a core of 88.56 um and a die of 16,460 um2, over the
outline's 16,300 um2. The run (r23's first start) was stopped at placement.
The cell mix had moved as a whole (712 cells more, among them 446 more OAI21
and 474 fewer NOR2), so the change of mapping, not the added logic, made the
difference. Two other forms of the same sum gave 4,682.5 um2 (the carry into
bits 20 and 21 written out) and 4,780.5 um2 (the constant added at P5). The
RTL uses the first of these, which puts the slice at 52.43% of its core
(``make slice-floorplan``). The outline then leaves 11 um2 of cell area below
the floorplan check's 52.5%, and a later change can move the area by as much
again.

Reach of V
----------

With the limit of 2 c w + 2^20 units, a flow held at one frame in three kept
256 slots of lag to spend once its share dropped below the limit. Flow A at
inverse weight 1 beside B1 and B2 at 3 is held at one frame in three, and its
finish time falls about two slots further behind V at every pick, up to the 256
slots. When B3 to B7 join, every share is below the limit (A 0.3, each B 0.1),
but A is served from slot V at one frame in three until that lag is spent,
about 10,000 cycles. A flow below the limit needs only the lag that V makes
while its transfer is away, which the picks of other flows move by about their
own advance.

The 256 slots are now the reach, an 8-bit register (``reach``) written at P4 of
every get: the get's advance in whole slots when that is not less than the
reach, and the reach less one otherwise. The limit of a get is 2 c w + 4096 r
with the reach left by the gets before it, added at P4 into the 22-bit limit
register. The reach stays at the largest advance among the flows being served,
so a flow below the limit keeps the lag that their picks make, and a flow at the
limit carries no more than two of its advances and that advance into the
interval after a join. Every finish time is still written no earlier than 766
slots behind V (2 x 255 + 255 slots at most).

The change alone synthesized to 4,717.5 um2 of cells, 35.0 um2 more than the
previous RTL's 4,682.5 um2, so the floorplan took the next core step and a die of
16,460 um2, over the outline's limit. Four other forms of it (the adder on the
upper bits only, the larger of the two terms instead of their sum, the last
get's advance without the decay, and both) gave 4,694.9 to 4,753.1 um2. The
area came from the filled-context bitmap instead: a flow's next context is
filled exactly when it is no longer the flow's reserve, so P2 reads the reserve
of the picked transfer's flow, and the 512 filled flops and their two 512-way
lookups go. With both, and the compare at P2, the slice had 4,644.3 um2 of cells
(``make slice-floorplan``), 52.18% of the same core of 88.02 um as before.

That form failed setup in layout. r24 (``make signoff`` on a20a3bb) routed the
slice with no violation, but its final stage read -61.3 ps at SS after the first
ECO round and -26.5 ps after the threshold swaps, on ``p3_next_waiting`` and
``p3_next_filled`` only, the next endpoint lying at +5.4 ps. The path ran from
the context macro's read data (605 ps) through the 256-way reserve read, the
10-bit compare and the OR with the descriptor's match into the flop. The ECO's
own timing read +5.2 ps on the same netlist, so further rounds would not have
closed it, and the run was stopped in its second round. Commit 7a85688 registers
the reserve at P2 and compares it at P3 (``p3_reserve``), where the join and the
activation take the result beside the descriptor's match registered at P2. The
function is the same, and the rate lines and both levels' benches are unchanged.
Three forms of it gave 4,657.8 um2 (the compare as an OR of the XOR, used),
4,666.1 and 4,679.6 um2 of cells, and a fourth 4,690.3 um2, which leaves the
outline 36.0 um2 below the floorplan check's 52.5% with the form used.

``make rate-check`` (commits a20a3bb and 7a85688; the rate lines are the same,
case for case, with the bitmap and without it), gets of flow A:

.. list-table::
   :header-rows: 1

   * - Case
     - Water-filling share
     - Limit of 256 slots (44c78f6)
     - Reach (a20a3bb)
   * - 20, inverse weight 1 beside two flows at 3, then five more
     - 900 of 3,000 frames
     - 1,000
     - 900
   * - 21, inverse weight 1 beside twenty flows at 8, started 27 cycles apart
     - 1,714.3 of 6,000 frames
     - 1,782
     - 1,715
   * - 22, inverse weight 1 beside forty flows at 16, started 27 cycles apart
     - 1,714.3 of 6,000 frames
     - 1,871
     - 1,715

With the reach the widest pair drew 20,480, 61,440 and 126,976 finish-time
units apart in cases 20 to 22, against bounds of 57,344, 118,784 and 217,088
(602,112, 446,464 and 1,019,904 on 44c78f6). Cases 1 to 4, 7, 8, 10 to
14 and 16 to 19 pass as before, and cases 5, 6, 9 and 15 fail as before
(435.5, 473.0, 195 cycles, and in case 9 the 64-byte flow took 1,001 and 1,005
gets in its two loading orders against 1,714.3). The reference model follows
the rule. Its self-test adds the limit's edge (7 slots of lag kept and 8 raised
with a reach of 5), the reach over a sequence of gets, and the three cases, and
fails 7 of its checks with the limit of 256 slots. On the revision's sources
at a20a3bb (the patches in ``eco/`` applied to a copy of ``rtl/``, ``tb/`` and
``model/``) the rate bench gives the same lines, case for case, and the model's self-test
with ``--flits`` passes its 115 checks.

Allowance from the moves of V
-----------------------------

The reach of the section above followed the advance of each get, which failed
in two ways (design review D23 and D24). Where every get advances its flow by
less than a slot, as with 1-byte gets at inverse weights near 240, the reach
stayed 0 and the limit was two advances (480 units), while V moves a slot
(4,096 units) at a time, so a flow whose transfer was away when V moved lost
that lag at its link. Beside a flow at inverse weight 255 that is picked once
in some 200 frames, the reach stayed near 255 slots, and a flow held at one
frame in three kept that much lag to spend once more flows joined.

Commit b826c28 measures the move itself. Each pick carries its slot to P5
(``p5_slot``), where ``moved5`` is V[7:0] less that slot. A linked transfer
keeps a lag of two advances and the allowance, the larger of ``moved5`` and the
reach, and the reach is set at P5 of every pick to ``moved5`` when that is more
than the reach less ``moved5``, and falls by ``moved5`` otherwise. P5 compares the
lag beyond the two advances with each term on its own, so only the raised value
needs the larger one. The 22-bit limit register becomes the register of the two
advances, and the reach's update moves from P4 to P5. Every finish time is still
written no earlier than 766 slots behind V.

``make rate-check`` at b826c28, against 1e8bc94 (the bench of b826c28 on the
earlier RTL):

.. list-table::
   :header-rows: 1

   * - Case
     - Water-filling share
     - Reach from the gets' advances
     - Allowance from the moves of V
   * - 23, four flows of 1-byte gets at 240, 242, 240, 223, flow at 223 (two orders)
     - 1,058.3 of 4,000 frames
     - 1,117 and 1,133, up to 17,415 units over the pair bound
     - 1,056 and 1,054, every pair within the bound
   * - 24, inverse weight 1 beside flows at 4 and one at 255, eighteen more at 4 joining
     - 249.8 of 1,500 frames
     - 266, widest pair 94,208 units apart against 69,632
     - 250, widest pair 28,672 units apart

Cases 1 to 8 and 10 to 22 print the same lines as on the earlier RTL. Case 9
moved by a few gets (the 64-byte flow took 1,005 and 988 against 1,001 and
1,005) and fails as before, and cases 5, 6 and 15 fail as before. The
reference model follows the rule, and its self-test adds the allowance's edge
for four pairs of move and reach, the reach over a sequence of moves, and both
cases, which fail on the earlier rule (3 of 101 checks). The generated case
files are the same. The patched model of the revision passes its self-test
with ``--flits`` (124 checks).

The slice placed at b826c28 by ``make ci-place`` (local CI, six threads)
counted 4,661.1 um2 of cells, 52.29% of the core, against 4,657.8 um2 on
7a85688, and its setup repair at placement ended at +3.0 ps.
