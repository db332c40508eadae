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
  free context R as the new reserve. X is then filled and waits.
* When the final get of a transfer is picked, its flow link N is checked. N is
  filled exactly when it is no longer the flow's reserve. If N is filled, or a
  descriptor fills it in that cycle, N is activated: its word is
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
     - context data of h; flow read; the joining descriptor's context written, with the successor of h as its calendar link; the reserve of the flow read and registered, for the lookup of h's next context at P3
   * - P3 flow
     - odd
     - inverse weight and finish time; unlink write of slot s (new head is the joining descriptor, else the successor of h); placement or get decided; base of the charge chosen; the get sent, or the credit returned for a placement pick; final get decided, with activation of a next transfer that is filled (it differs from the flow's reserve read at P2) or being filled; a fresh transfer in a higher macro, or an activation whose two contexts both lie in higher macros, given a context in the lowest macro
   * - P4 multiply
     - even
     - F' = B + c x w for a get, with B = T(s) when the flow's age is 2 or more, or when the transfer joined and has not been picked and F lies more than one slot behind T(s), else B = F; F' = F for a placement pick; the two advances 2 c x w of the lag limit
   * - P5 slot
     - odd
     - new slot t = F'[19:12], or V when F' lies behind V, parked at V + 255 if further; flow write of F' with the age cleared, raised to the lag limit 2 c x w + 4096 a behind V for a linked transfer, with the allowance a from the slots that V moved since P0 and the reach left by the earlier picks, or to the start of slot V - 1 for a flow that goes idle; the reach updated; slot-head read of word t/2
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
most 2 c w + 4096 a units behind V, two advances of the get and the allowance a,
and writes that distance behind V otherwise. A flow below the limit that V passed
thus keeps its lag, is linked into slot V at each pick and counts its next charge
from its own F until it has caught up. This gives the water-filling shares of the
interface specification for every get length and weight, because a flow at the
limit of one frame in three cannot hold V back, and the flows below the limit
advance V at their own pace instead of running ahead of it and being parked at
V + 255.

The allowance covers the picks of other flows while the transfer is away. It is
the larger of the slots that V moved from the pick's slot to P5 (``moved5``,
V[7:0] less the pick's slot, so a move of 256 slots or more reads short) and the
reach. When the flow's transfer is the only one in the slots below a group of
flows, the search passes to that group, and V moves by up to the group's own
advance. With inverse weight 1 beside twenty flows at 8, V moves 8 slots past
the transfer in flight, and the flow then needs several picks from slot V to
spend that lag while V waits at the group's slot. The reach keeps the move for
those picks. It is one 8-bit register (``reach`` in ``rps_pick_pipe``), written
at P5 of every pick with the pick's own move m when m is more than the reach less
m, and with the reach less m otherwise, so it stands while V stands and falls as
V moves on. Where every get advances its flow by less than a slot, V moves one
slot at a time, and the reach keeps that slot for the flows whose transfers were
away at the step.

P5 compares the lag beyond two advances with both terms of the allowance
(``excess5`` against the move and against the reach), so that the larger need
not be chosen ahead of the compare, and only the raised value subtracts the
chosen allowance.

A flow at the limit of one frame in three falls further behind V at each pick,
and a fixed allowance would let it gather all of it, to be spent at one frame in
three after other flows join and its share drops below the limit. With the
allowance, the lag it carries is never more than two of its advances and the
largest recent move of V. A flow that is seldom picked and advances far (inverse
weight 255 beside flows at 4) does not widen it, because its gets do not move V
by their advance. Rate cases 20 to 22 and 24 hold the flow to the pair bound after
such a join. The bound is not proven for every mix of weights.

When the final get leaves the flow idle, the flow write keeps at most one slot
and writes the start of slot V - 1 for a finish time further behind.

At P3 a transfer that joined while its flow was idle carries the joined bit of
its context word until its first pick. That pick's charge counts from F when F
lies at most one slot behind the pick's own slot and from T(s) when it lies
further behind, so a flow that restarts after being idle keeps at most one slot
of lag. Every later charge counts from F. A flow whose age is 2 or more counts
from T(s). A finish time ahead of the pick's slot makes a placement pick.

The serial comparison at P3 cannot read a lagging finish time as ahead. A linked
transfer's F is written no earlier than 766 slots behind V and is read by its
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
a flow without a waiting transfer needs no activation read. The flow's reserve
is read at P2, with the flow from the context data, and registered. At P3 it is
compared with the next context, and the join and the activation both take the
result, with the descriptor asked for or written at P2. A compare at P2 would
follow the macro's read data and the 256-way read in the same cycle.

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
session that holds every other net as fixed metal. Three gaps stay after that
route, and each is closed by a later step.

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

Slew on the changed nets is judged on placement estimates, in a session of
their own, with a margin of 15%. On r26's top those estimates read up to 1.75
times under the routed slew: a hold buffer (HB4xp67) driving 75 um read
259 ps estimated and 371 ps routed, and three pins of the top's own cells
reached sign-off over 320 ps at SS. The final stage therefore lists every pin
of the top's own cells and every port over 320 ps on the extracted wires
(``reports/final_summary.rpt``), and while it lists one, or reads negative
slack, a further ECO round starts from a copy of the last round's database;
its first slew step reads those nets on their routed wires. In r27 the second
round took the three pins' nets and one more (5 buffers, 2 drivers resized),
routed 75 nets clean in its second attempt, and its final stage listed no
pin.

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

Each change since, with its reason, the runs before and after it and what it
cost in cells and timing, is recorded in ``runs/rtl_changes.rst``. The sections
above describe the RTL as it stands.
