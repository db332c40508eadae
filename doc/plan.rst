Sundance-RPS design plan
========================

Sundance-RPS is the receive-side pull scheduler of one 800 Gb/s NIC port, built
in ASAP7 at 900 MHz. Descriptors are hashed by flow to four identical slices,
each slice schedules its transfers by virtual finish time on a 256-slot calendar
and issues one remote get of at most 4 KB per pick, and the top holds each get
until its peer has credit and merges the slices onto one get port. The behaviour
at the ports is specified in the interface specification; this plan gives the
structure that implements it, the floorplan and the clocking. The slice is
hardened once and placed four times in the top.

Names
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - levels
     - ``rps_slice`` (hardened partition), ``rps_top``
   * - slice instances
     - ``u_slice0`` (NW), ``u_slice1`` (NE), ``u_slice2`` (SW), ``u_slice3`` (SE)
   * - clocks
     - ``pkt_clk`` 1.111 ns, ``fab_clk`` 2.000 ns, asynchronous
   * - modes
     - ``func``, ``shift`` (both clocks at 10 ns)
   * - sizing parameter
     - ``CONTEXTS`` in ``rps_pkg``, 512

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Per slice
     - Top
     - Word
   * - transfer contexts
     - fakeram_256x128 (1RW)
     - 2
     -
     - address 56, remaining 32, peer 10, local flow 8, calendar link 10, flow link 10, fresh 1, joined 1
   * - slot heads
     - fakeregfile_128x64 (1R1W, bit mask)
     - 1
     -
     - two slots per word, each head 10 and count 10 in a 32-bit half
   * - flow weights and finish times
     - fakeram7_256x32 (1RW)
     - 1
     -
     - finish time 23:0, inverse weight 31:24
   * - peer credits
     - fakeram7_256x32 (1RW)
     -
     - 4
     - balance in bytes

Each macro is reached through a wrapper (``rps_ctx_ram``, ``rps_slot_rf``,
``rps_word_ram``) that holds its chip enable low in test mode. The simulation
models in ``models/`` replace the kit's, whose regfile model has the wrong ports
and whose RAM models OR a write into the old word. The macros' Liberty is typical
only, so their timing figures are estimates and sign-off derates them by 10%.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 55:0
     - remote address of the next get
   * - 87:56
     - remaining bytes
   * - 97:88
     - peer
   * - 105:98
     - local flow
   * - 115:106
     - calendar link: next transfer in the same slot
   * - 125:116
     - flow link: the context reserved for the flow's next transfer
   * - 126
     - fresh: written by a descriptor, cleared by the first P6 write of a pick
   * - 127
     - joined: written by a descriptor for an idle flow, cleared by the first P6 write of a pick

Slice
-----

State
~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Storage
     - Meaning
   * - slot occupancy
     - 256 flops
     - the slot's list is not empty
   * - slot head and count
     - slot-head regfile
     - first transfer of the slot's list and the list's length; valid only while the slot is occupied
   * - free contexts
     - ``CONTEXTS`` flops
     - the context is neither reserved nor holding a transfer
   * - filled contexts
     - ``CONTEXTS`` flops
     - the context holds a transfer
   * - flow busy
     - 256 flops
     - the flow has a transfer in the slice
   * - flow reserve
     - 256 x 10 flops
     - the context reserved for the flow's next descriptor
   * - flow age
     - 256 x 2 flops
     - quarter-range crossings of virtual time since the flow's finish time was written
   * - virtual time V
     - 12 flops
     - lap (4 bits) and slot (8 bits); its time is {lap, slot, 12'b0}
   * - skid credit
     - counter
     - skid entries at the top that no pick has claimed, 6 after reset

One transfer per flow
~~~~~~~~~~~~~~~~~~~~~

A flow keeps at most one transfer on the calendar. Its other transfers wait in
their contexts, chained through the flow link. Each transfer's flow link is
written with its own context word and points to a context reserved at that
moment, so that appending never rewrites an older word:

* A descriptor for an idle flow takes two free contexts, X for the transfer and
  R as the flow's reserve. X is written with flow link R and joins the calendar.
  The flow becomes busy with reserve R.
* A descriptor for a busy flow is written into the flow's reserve X and takes one
  free context R as the new reserve. X is marked filled and waits.
* When the final get of a transfer is picked, its flow link N is checked. If N
  is filled, or a descriptor fills it in that cycle, N is activated: its word is
  linked into the slot of the flow's new finish time at P6 in place of the
  finished transfer, in the same frame. Otherwise the flow becomes idle and both
  contexts are freed.

Activation writes N's word with a new calendar link, so N is read first. The read
is issued speculatively from the context data of every pick whose remaining bytes
are at most 4096, in the first cycle among P2, P3 and P4 in which N's macro has no
other access. When none is free, the next pick start is held and N is read at P5.
A descriptor that fills N in the cycle of the final get is read at P4, because the
read at P2 came before its write.

The activated word is written into whichever of the two contexts (the finished
transfer's or N) lies in the lower macro, and the other context is freed. When
both lie above the lowest macro, the word is written into the lowest macro's
move candidate (below) and both contexts are freed. The
calendar transfers therefore collect in the lowest macro, where the P1 reads and
P6 writes fall, and the waiting transfers in the higher macros, where the
activation reads and descriptor writes fall. A busy flow's new reserve and an
idle flow's reserve are taken from the highest macro that has a free context,
and an idle flow's transfer from the lowest macro that the join may use.

Each macro offers its lowest and its highest free context, registered one cycle
behind the free bitmap. A candidate allocated in the previous cycle is not
offered, so the other end of the macro serves the next allocation and a
descriptor can commit in every cycle. When the highest macro with a free context
offers none in a cycle, the reserve waits for it. When the transfer's macro
offers only one free context, the reserve is taken from another macro, so that a
transfer and its reserve never share a context, and an idle flow's descriptor
waits until the slice has two free contexts.

A transfer that joins in a higher macro (because P6 writes the lowest one in
that cycle) is moved at its first pick: when its word is still marked fresh and
it has more than one get, P3 takes the top free context of the lowest macro for
it, the get carries that context, P6 writes the word there and the old context
is freed. An activation whose finished and next transfers both lie in higher
macros (a single-get transfer is never moved) takes the same context at P3
instead, and its final get keeps the finished transfer's context. Either move is
made only while the lowest macro has two free contexts and a higher macro has
one, and descriptors leave the top free context of the lowest macro alone
meanwhile, so that no descriptor allocates the same context in that cycle. A
flow's state changes only in the cycle in which a descriptor commits its context
write or a pick decides its final get at P3, so a descriptor that has not yet
written re-reads the flow's state.

Pick pipeline
~~~~~~~~~~~~~

A slice runs in frames of two cycles and starts at most one pick per frame, on
even cycles. Each pick passes through seven stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - P0 pick
     - even
     - rotating find-first over the occupancy bits from slot V, with this cycle's insertions bypassed in; V set to the slot found; slot-head read of word s/2; a skid credit taken
   * - P1 head
     - odd
     - head h and count of slot s, forwarded from slot writes in flight; context read of h in macro h[9:8]; occupancy of s cleared when the count is 1 and no descriptor joins; a descriptor for an idle flow selected to join
   * - P2 context
     - even
     - context data of h; flow read; the joining descriptor's context written, with the successor of h as its calendar link; filled bit of h's next context looked up for the join at P1 of the next pick
   * - P3 flow
     - odd
     - inverse weight and finish time; unlink write of slot s (new head is the joining descriptor, else the successor of h); placement or get decided; base of the charge chosen; the get sent, or the credit returned for a placement pick; final get decided, with activation of a next transfer that is filled or being filled; a fresh transfer in a higher macro, or an activation whose two contexts both lie in higher macros, given a context in the lowest macro
   * - P4 multiply
     - even
     - F' = B + c x w for a get, with B = T(s) when the flow's age is 2 or more, or when the transfer joined and has not been picked and F lies more than one slot behind T(s), else B = F; F' = F for a placement pick; the lag limit 2 c x w + 4096
   * - P5 slot
     - odd
     - new slot t = F'[19:12], or V when F' lies behind V, parked at V + 255 if further; flow write of F' with the age cleared, raised to the lag limit behind V for a linked transfer, or to the start of slot V - 1 for a flow that goes idle; slot-head read of word t/2
   * - P6 link
     - even
     - context write of the calendar context (h, the activated word in the lower of h and N or in the lowest macro, or the context a fresh transfer moves to) with the head of t as calendar link and the address and remaining bytes advanced; slot-head write of t; occupancy of t set; a finished transfer's context freed

Port use per cycle:

.. list-table::
   :header-rows: 1

   * - Macro port
     - Even cycle
     - Odd cycle
   * - slot-head read
     - P0
     - P5
   * - slot-head write
     - P6
     - P3
   * - context macro m
     - P6 write, or joining descriptor write when P6 writes the other macro
     - P1 read of h when h[9:8] = m, else free
   * - flow macro
     - P2 read
     - P5 write

A waiting descriptor's write and an activation read take any cycle in which
their macro is otherwise idle. The link at P6 is bypassed into the find-first of
the same cycle, so a lone transfer is picked again 6 cycles after its pick,
within the limit of 9. The slot-head regfile is read on every even cycle and is
cleared during the reset sweep. The charge c is min(remaining, 4096), and the
engineering-change revision rounds it up to a multiple of 64. T(s) is the time of
slot s, which is V as the pick leaves P0.

Slot-head coherence
~~~~~~~~~~~~~~~~~~~

The head and count that P1 uses are the regfile's word corrected by every slot
write in flight: the unlink of an older pick at P3 and a link at P6. When the link
of pick k (P5 and P6) targets the slot that a younger pick j is unlinking (P1 to
P3), the link takes j's successor, which is the joining descriptor if one joined
at j, and the two head updates merge into one write, unlink first. A slot therefore
reads, in order: the linked transfer, the joined descriptor, then the rest of the
list.

Virtual time
~~~~~~~~~~~~

V follows the picks. In every even cycle in which the search finds an occupied
slot and no descriptor takes the frame alone, V moves to that slot, and to the
next lap when the search wrapped past slot 255. V therefore never moves back,
passes no occupied slot, and equals the slot of each pick as it leaves P0.

Transfers in flight do not hold V, so a pick two frames younger can move V past
the slot that an older pick came from, and that pick's F' can then lie behind V.
At P5 such a transfer is linked into slot V. The link is bypassed into the
search of the same cycle and V moves only after it, so no transfer is linked
behind the search. For a linked transfer the flow write keeps F' while it lies at
most 2 c w + 4096 units behind V, two advances of the get and one slot, and
writes that distance behind V otherwise. A flow below the limit that V passed
thus keeps its lag, is linked into slot V at each pick and counts its next charge
from its own F until it has caught up. This gives the water-filling shares of the
interface specification for every get length and weight, because a flow at the
limit of one frame in three cannot hold V back, and the flows below the limit
advance V at their own pace instead of running ahead of it and being parked at
V + 255. While its transfer is away, a flow just below the limit falls behind V
by up to two of its own advances, and the frame-level model misses case (a) of
the rate check with a limit of one and a half. A flow at the limit keeps the
same lag, which bounds what it can take beyond its share to 2 + 4096/(c w) gets.
When the final get leaves the flow idle, the flow write keeps at most one slot
and writes the start of slot V - 1 for a finish time further behind.

At P3 a transfer that joined while its flow was idle carries the joined bit of
its context word until its first pick. That pick's charge counts from F when F
lies at most one slot behind the pick's own slot and from T(s) when it lies
further behind, so a flow that restarts after being idle keeps at most one slot
of lag. Every later charge counts from F. A flow whose age is 2 or more counts
from T(s). A finish time ahead of the pick's slot makes a placement pick.

The serial comparison at P3 cannot read a lagging finish time as ahead. A linked
transfer's F is written no earlier than 511 slots behind V and is read by its
next pick, before V passes the slot it was linked to, so V moves by at most 255
slots in between. A flow that went idle wrote F no earlier than the start of slot
V - 1, and while its age is 0 or 1 V has moved by less than half the range.
A finish time more
than 255 slots ahead of V is parked at V + 255 and placed again when that slot
is picked. When V crosses a boundary of a quarter of the 24-bit range, every
flow's age increments, saturating at 3.

Descriptor join and credit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Descriptors pass two registers in the slice: the input register, and a decision
register that holds the flow's busy state and reserve. A spare register behind
the input register takes a descriptor when the input register cannot move, so
``desc_ready`` stays high while the input register moves, and a slice takes one
descriptor per cycle from its queue. A descriptor for an idle
flow joins the slot being picked, in the place of the transfer that P3 unlinks,
so it is served at the current virtual time. In a frame in which no pick starts
(calendar empty or no skid credit), it takes the frame alone: its context is
written at P1, it is linked at the head of slot V, and V holds for that frame. Any
descriptor, for an idle flow or a busy one, that has found no usable cycle for
seven cycles holds the next pick start, and the held frame takes it alone in any
macro. Waiting transfers sit in the higher macros, which carry no P1 read or P6
write once the flows have settled, so such a hold is rare while they fit there.
Descriptors for idle flows join at a pick's P1 or in a frame alone, so they are
taken at one per frame. A descriptor
of length 0 is dropped and counted.

A joining descriptor is written at P2, so at P1 it avoids the macro that P6
writes in that cycle. It also avoids the macro of the next context of a final
get whose activation read was not made at P2, because the read at P4 would
otherwise give way to the join and hold a pick start. This second rule applies
only when the next context is filled, or a descriptor requests to fill it, since
a flow without a waiting transfer needs no activation read. The filled bit is
looked up at P2 from the context data and registered, because the lookup at P3
comes too late for the join's choice of macro.

The slice starts a pick only while it holds a skid credit, so a pick in flight
never stalls. The top returns one credit each time a get leaves the slice's skid
buffer, and a placement pick returns its own at P3. The returned credit is
registered at the slice's pin and may start a pick in that same cycle, before it
is added to the count.

Configuration and reset
~~~~~~~~~~~~~~~~~~~~~~~

The packet handshakes close as soon as ``pkt_rst_n`` is asserted. ``desc_ready``,
``cpl_ready`` and ``get_valid`` are gated with the synchronizer's
asynchronously asserted output, so no transfer completes at the next edge while
the domain is in reset. AHB-Lite requires a slave to drive HREADYOUT high during
reset (AMBA 3 AHB-Lite Protocol Specification, section Clock and reset), so
``hreadyout`` is forced high while ``fab_rst_n`` is low. The slave samples an
address phase with the bus's ``hready`` from the first edge after the pin rises.
While the fabric synchronizer still holds the rest of the slave, a hold flop
keeps that address phase with ``hreadyout`` low, and the slave serves it once
the crossing is idle. The flop is cleared synchronously by the ``fab_rst_n``
pin, so the pin must be released synchronously to ``fab_clk``, as AHB-Lite
requires of HRESETn.

An access to a packet-domain register ends with the two-cycle ERROR at once
while the synchronized packet ready is low, in the packet reset and its sweep.
A request already handed to the crossing when ``pkt_rst_n`` falls is answered
ERROR as soon as packet ready is seen low. The crossing completes that request
alone, after the packet release, and it is answered ERROR during the sweep and
changes nothing. No later access starts on the crossing until it is idle.

A configuration access to the flow table holds pick starts until no pick is in
flight, then reads the flow word and, for a write, writes it back with the new
inverse weight in the next cycle. After ``rst_n`` the slice writes every flow
word to finish time 0 and inverse weight 1, one per cycle, and keeps
``desc_ready`` low until the sweep ends.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - descriptor input
     - port register at the west edge, hash, one three-entry queue per slice, written at the first free entry and shifted towards the head on a pop
   * - skid buffers
     - one six-entry FIFO per slice, in the spine arm beside the slice's get pins
   * - credit
     - four banks behind a 4x4 crossbar, each with an eight-entry write-back cache of peer balances; a four-entry completion queue with a bounded wait
   * - merge
     - round-robin over the slices' granted skid heads into the output register at the east edge
   * - configuration
     - AHB-Lite slave on ``fab_clk``, four-phase request and acknowledge crossing with a busy level, packet-side register file, flow-table and credit-table access

The skid depth follows from the credit loop. A get picked at P0 in cycle t leaves
the slice in cycle t + 4 and, when its bank grants the debit at once, leaves the
skid buffer in cycle t + 7, or in t + 8 when the other slice wins the merge. The
credit pulse and the slice's pin register add a cycle each, so the credit can
start a pick in cycle t + 10. Six entries cover 12 cycles, which leaves two
cycles of slack for a delayed debit, and three for the slice that won the merge.
While two slices fill the get port, a get delayed beyond the slack costs its
slice a frame, and the port cannot make it up.

Clocks, resets and test
-----------------------

``pkt_clk`` enters the west edge at the hub, and the top's tree drives the slices'
clock pins early by their insertion delay from the slice's Liberty view. Each
domain has a reset synchronizer (``rps_reset_sync``) with asynchronous assertion
and synchronous release; every other flop resets synchronously, so that it is a
scan flop. Clock gates are ICGs behind ``rps_clock_gate`` with their test enable
tied to ``test_mode``. In ``shift`` mode ``test_mode`` and ``scan_en`` are 1, the
gates are open, the synchronized resets follow the ports and the macros' chip
enables are low. Chains never mix clocks: each slice has four and the top adds
three on ``pkt_clk`` and one on ``fab_clk``.

Physical design
---------------

Size
~~~~

The plan estimated 22,000 cells a slice and 14,000 at the top. The frozen RTL
synthesizes to 32,794 cells a slice and 32,698 at the top, and the flow adds
the cells in the table (the slice of r14 and the top of r15, counted by
``scripts/cell_classes.py`` from the synthesized netlist and the final DEF,
fillers left out). The planned sizes are corrected to these figures; nothing
is padded or cut to meet the old ones.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice, synthesis
     - Slice, final
     - Top, synthesis
     - Top, final
   * - logic
     - 21,174
     - 21,174
     - 19,999
     - 19,999
   * - buffers and inverters from synthesis
     - 5,731
     - 5,731
     - 5,528
     - 5,506
   * - flops and clock gates
     - 5,888
     - 5,888
     - 7,165
     - 7,165
   * - ties
     - 1
     - 26
     - 6
     - 5
   * - taps
     -
     - 2,059
     -
     - 6,098
   * - port buffers
     -
     - 262
     -
     - 334
   * - repair buffers
     -
     - 8,224
     -
     - 10,679
   * - hold buffers
     -
     - 780
     -
     - 4,303
   * - clock tree
     -
     - 1,132
     -
     - 1,180
   * - macros
     - 4
     - 4
     - 8
     - 8
   * - total
     - 32,794
     - 45,276
     - 32,698
     - 55,269

Most repair buffers come from gain buffering before placement. Run r09 had
2,979 hold buffers a slice and 9,114 at the top; the flow has changed in many
ways since, and no single change is credited with the difference.

Gain buffering before placement is kept. Without it the slice's placement
ended 48 to 180 ps short of setup with 14% of its cells in SLVT (two trial
placements of r10), against a met placement with 1.5% SLVT with it.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The router's first pass on the slice of r08 left 13,669 markers spread over
every placed row, 100 to 300 in each 10 um bin, and none of the macro pin
faces, hold buffers or tie cells stood out. Two causes were found. AO221 and
AO32 cells put five inputs in adjacent M1 columns, whose access stubs on M2
conflict within the cell; they carried 214 and 123 markers per 100 cells, and
803 of the slice's 858 AO221 cells lay in the channel between the context
macros. Both are left out of synthesis and repair at both levels. Elsewhere
the markers followed the rows' fill and pin density, so every cell is padded
by a site on each side and the slice is placed for routability as well as
timing.

At the top the same cells led, but the markers gathered in the hub's
corridors between the credit banks' ends and the slices' pin edges. There the
global route held back only 0.15 of M2, so its guides took the tracks that pin
access needs. The top now holds back 0.35 of M2 and 0.25 of M3, the most that
the hub routes without overflow, and the outer banks' pin channels are 20 um
wide where 12 um left the worst bins in front of bank 3.

Clock trees
~~~~~~~~~~~

Each macro input needs 45 to 55 ps of hold at the fast corner, which took
2,367 hold buffers at the slice's macro pins in r08. Setup into the macros has
more to spare (86 ps into the context macros, 176 ps into the slot heads and
388 ps into the flow table at the slow corner), so each macro's clock buffer
is driven from the tree net that puts the macro ahead of the registers' mean:
40 ps for the contexts, 60 ps for the slot heads and 80 ps for the flow table.
The tree's steps are coarse, and r10 reached 19 and 31 ps for the two
contexts, 69 ps for the slot heads and 90 ps for the flow table. The tree stage
then inserted 625 hold buffers.

At the top, sign-off holds every register on a port path within 5% of the
period (55.6 ps) of its clock's mean arrival at every corner. The stock tree
balances gated branches coarsely, and in r09 the get port's registers came
out 162 ps early while the skid buffers' entries, behind their clock gates,
came out 95 ps late. After the tree is built, each group of early port
registers that shares a leaf and a 12 um tile is moved behind one buffer
stage at a time until its mean lies within 20 ps of the clock's mean, and
each clock gate whose port registers are late on average by more than 30 ps
is driven from the nearest ungated net whose arrival takes that lateness off.
The slices' clock pins are driven early by the internal latency that the
slice's views give.

The top runs from synthesis to detailed routing on provisional slice views,
written from the slice's clock-tree database, so that it is placed and routed
while the slice routes. Its ECO, final and view stages read the routed
slice's views, and the ECO's repair takes up what they change. The
provisional views estimate the slice's clock wires at M5's resistance, as the
slice's own tree and router stages do. With the platform's default estimate
they read the internal latency about 40 ps over the routed slice's, and a top
balanced to that misses hold on the final views. In r14 the latencies of the two
sets agreed within 2.4 ps and the output arcs within 4.2 ps (the first entry of
each table, at the smallest load):

.. list-table::
   :header-rows: 1

   * - Corner
     - Internal latency, provisional (ps)
     - Internal latency, routed (ps)
     - ``pkt_clk`` to ``get_data[16]``, provisional (ps)
     - ``pkt_clk`` to ``get_data[16]``, routed (ps)
   * - slow
     - 298.2
     - 295.8
     - 401.4
     - 405.6
   * - fast
     - 187.1
     - 184.9
     - 240.3
     - 241.3

The abstract does not change between the two, since its obstructions cover
M1 to M6 over the whole slice and the pins are fixed at the floorplan. The
top's ECO stage compares the two abstracts before it starts.

Power grid
~~~~~~~~~~

Each slice draws about 52 mA (36.5 mW at 0.7 V, r09) over 16,200 um2, and the
top's own logic about 37 mA. Each rail's bumps lie on a 50 um grid, so a bump
feeds 2,500 um2. In r09 each rail had one 1.6 um strap per bump row on M8 and
per bump column on M9, and a re-solve of that grid put two thirds of the
worst drop (20.3 mV, against 15.4 mV for 2.2%) on the M8 straps, where a
slice's current ran up to 25 um along M7 to its rail's M8 strap and up to
25 um along that strap to the bump. The deck allows M8 and M9 straps of at
most 2 um, so the mesh is made dense instead of wide: each rail has a 2 um
strap every 10 um on both layers, centred on its bumps. That gives each rail
6.25 times the M8 cross-section per unit width and shortens the run on M7 to
at most 5 um. The part of the drop that the re-solve put on M8 then falls to
about a sixth, which is expected to bring the worst drop to about 10 mV
(1.4%); this is an estimate until the top's sign-off measures it.

Timing across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing reads both levels' netlists and parasitics in one session with the
top's SDC, so that a path between a slice and the top is timed on the real clock
arrivals at both of its ends. The top's port budgets count from the mean clock
arrival at the top's own registers, as in the top's sign-off, where the slices
and the RAMs are macros and take no part in the mean. The slices' registers are
left out of the mean in the flat session as well, because their earlier clock
would move every port budget (by 32 ps at FF on r09's layout) and hold the ports
to a reference that the top's sign-off never uses.

The slice's timing view carries one delay per arc, the late arrival without
derates, and the top's early derate of 5% did not cover the gap to the early
arrival: from ``u_slice3/get_data[72]`` the view gave 219.2 ps to the pin at FF
where flat timing read 204.8 ps, so 290 endpoints across the edge missed hold
in flat timing (worst -13.7 ps) while the top's sign-off passed them. About
10.8 ps of the gap is the spread between the slice's early and late clock and
data paths. The top's SDC therefore gives the slice, when it is read as a view,
an early derate of 0.92 (the ratio is 0.934), and the top's hold repair sees
these paths. The slice's ECO keeps a 10 ps hold margin by default for the 4
to 6 ps by which its own hold reads worse in flat timing; in r11 that ECO's
router had not finished, and the signed-off slice took the ECO with no margin,
at +4.6 ps of hold at FF.

Slew across the slices' edges is judged in the flat session too. A slice's
timing view gives each input pin a capacitance but no slew limit, and each
level's sign-off judges only its own cells, so a top net that reaches a
slice's first cells slowly is seen nowhere else. On r18's layouts the flat
session reads 44 such cells over the kit's 320 ps at SS (up to 386 ps), all
behind the descriptor pins of slices 1 and 3, which lie 140 to 170 um from
the descriptor port's BUFx2 drivers. Every pin that r18's routed wires put
over 290 ps read at least 225 ps on placement parasitics, so a placement step
that buffers the nets into slice pins over 200 ps catches them. Pins to which
the view gives no capacitance (the configuration write data above bit 7, which
the slice does not read) have no cell behind them and need none. In r19 that
step cleared every slice pin, but the top's ECO then left two inputs of the
configuration registers, 160 to 175 um from their drivers, over the limit,
and a second ECO round could not route the buffers that mend them. The flow
is therefore still r18's (run record r19).

Repair on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~

The top's ECO repairs slew, setup and hold on the extracted wires of the
routed database and routes only the nets whose pins changed, in a scratch
session that holds every other net as fixed metal. Two gaps stay after that
route, and both are closed by later steps.

The scratch route does not see every short against held wiring. In r17 one
short on V2, between a rerouted net and a held net under a cell that the ECO
had resized and moved, reached sign-off although the scratch route ended
clean. The router's checker therefore reads the spliced wiring together with
the held wiring, and a short that touches a rerouted net sends both nets to
the next attempt, which clears their wires as well. The checker also reports
markers at its tiles' edges on a clean route (615 in r18, none of them a
short), so only shorts are acted on. In r18 it found the same short again
(M2 at 141.44, 218.24 um, ``u_credit/g_bank[2].u_bank/_0973_`` against
``_3343_``), and the next attempt ended with none.

The repair judges a net that it changes without its wire, because the
changed net loses its extracted parasitics and nothing estimates them in
their place. The ECO of r18 met setup at its own timing and read -15.4 ps at
SS (TNS -34.0 ps) once its routed wires were extracted. The final stage reads
those wires and gives each L cell on a path within 5 ps of failing setup its
SL twin, where the hold slack at the cell's output is at least 20 ps. The kit's
L and SL cells have the same layout apart from the threshold implants, so the
routed wires stand and only the GDS changes.

RTL freeze
----------

The RTL was frozen at commit 7a6f432. The freeze rested on these runs of that
RTL:

- the bench passes at both levels, and the sign-off mutant check catches 29 of
  30 at the slice and 26 of 30 at the top (bar 26), and 18 of 20 in control
  logic at each (bench of commit bd53f02, ``signoff run --only
  lock,design,bench,mutants``);
- line and branch coverage are 99.6 % and 99.4 % at the slice and 99.3 % and
  98.5 % at the top (``signoff run --only coverage`` on the same bench);
- in the layout runs r07 and r08 the worst paths, in the top's credit unit
  (-101.3 ps after the top's global route in r08), were met by sizing and
  threshold swaps alone: the top's setup passes at its sign-off run in r08, as
  does the slice's, so these paths call for no change to the RTL. What r08
  leaves open (routing, the slice's gate-level bench, the top's hold against
  the routed slice's views, flat timing) is in the runs' records and in
  ``signoff/pending``; none of it has been traced to the RTL so far.

A later change to ``rtl/`` needs a reason from a report, a review or a failing
test, named in its commit message and in the run that follows it.

The design review's rows D1, D2 and D11 and the failing rate check gave such a
reason. On the frozen RTL ``make rate-check`` gave 312.5 and 354.0 gets per 1,000
cycles for weights 1, 2, 4, 8 and 1, 1, 16, 16 (D1) and 373.3 for single-get
transfers joining beside long ones (D2), against 500. The RTL was changed in
three places:

- V follows each pick, and a transfer whose finish time falls behind V is
  linked into slot V (sections Virtual time and Pick pipeline). The calendar
  no longer keeps the slots of picks in flight. This change raised such a
  finish time to V and counted every charge from T(s) or later, which the third
  change below replaced with a lag of up to one slot.
- An activation whose two contexts both lie above the lowest macro writes the
  activated word into the lowest macro and frees both (section One transfer per
  flow).
- ``hreadyout`` is high while ``fab_rst_n`` is low (section Configuration and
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
  cycle (section Descriptor join and credit). The two slices' frames are
  aligned, so their gets reach the merge together, and the slice that lost the
  merge had one cycle of slack in the credit loop (section Top). In
  ``workload`` an urgent completion and then a bank without a clean line held
  both slices' debits to one bank for two cycles, which cost three frames
  without a skid credit and 4 gets in the window. The change gives each slice
  one more cycle of slack.
- A join avoids the macro of a pending activation read only when the next
  context is filled or a descriptor requests to fill it (section Descriptor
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
into the pick pipeline). The move of section One transfer per flow does not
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
P3 and P4 is free for the join's write at P2 of the next pick. The rule of
section Descriptor join and credit therefore keeps the macro clear only when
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

The RTL was changed in two places (sections Virtual time and Pick pipeline):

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
frame that is every cycle the macro offers (section Descriptor join and
credit), so the slice takes these descriptors at one per frame, the rate at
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
1,200 gets against 1,733. The RTL was changed again (sections Virtual time and
Pick pipeline). A flow that stays backlogged counts every charge from its own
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
