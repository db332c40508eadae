Sundance-RPS interface specification
====================================

Sundance-RPS schedules remote gets for one 800 Gb/s NIC port. Clear-to-send
descriptors enter on the descriptor port and are hashed by flow to one of four
slices. Each slice splits its transfers into gets of at most 4 KB and serves its
flows in order of weighted virtual finish time. The top holds each get until its
peer has credit, merges the slices onto the get port and takes credit back on the
completion port. Software reaches flow weights, peer credits and counters over
AHB-Lite.

This document gives everything that is seen at the ports and registers of
``rps_top``. The slice ``rps_slice`` is described by its ports at the end.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pkt_clk``
     - in
     - packet clock, 900 MHz (1.111 ns); every port except AHB-Lite is sampled on its rising edge
   * - ``pkt_rst_n``
     - in
     - packet-domain reset, asserted low, asynchronous assertion
   * - ``fab_clk``
     - in
     - fabric clock, 500 MHz (2.000 ns), asynchronous to ``pkt_clk``; AHB-Lite is sampled on its rising edge
   * - ``fab_rst_n``
     - in
     - fabric-domain reset (HRESETn), asserted low, asynchronous assertion, released synchronously to ``fab_clk``

Each reset is released inside the block through a two-stage synchronizer, so the
logic behind it leaves reset two or three cycles of its clock after the port rises.
The packet domain does not use ``fab_clk``, so ``fab_clk`` may stop while no
AHB-Lite access is in progress.

Descriptor port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - in
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - the block takes the offered descriptor in this cycle
   * - ``desc_data[127:0]``
     - in
     - the descriptor, fields below

A descriptor is taken in every cycle in which ``desc_valid`` and ``desc_ready``
are both high. ``desc_data`` is read only in that cycle. ``desc_ready`` does not
depend on ``desc_valid`` in the same cycle.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 55:0
     - remote address
     - byte address of the first byte to get
   * - 87:56
     - length
     - bytes to get, 0 to 2^32 - 1
   * - 97:88
     - peer
     - remote peer, 0 to 1023
   * - 107:98
     - flow
     - flow, 0 to 1023
   * - 127:108
     - reserved
     - ignored

The flow selects the slice and the slice's local flow index:

.. code-block:: text

   slice      = flow[1:0] ^ flow[3:2] ^ flow[5:4] ^ flow[7:6] ^ flow[9:8]
   local flow = flow[9:2]

The mapping is a bijection between flows and (slice, local flow) pairs.
A descriptor of length 0 is taken, produces no get and adds one to the
``DROPPED`` counter of its slice.

``desc_ready`` is low while the packet domain is in reset or sweeping its tables
after reset. Otherwise the block holds the last descriptor taken in a port
register until its slice's three-entry queue has room, and ``desc_ready`` is low
while that register is full. A slice whose queue stays full (its contexts are used
up) therefore stops descriptors for every slice until it frees a context. A slice
takes a descriptor from its queue while it has free transfer contexts. A slice
has ``CONTEXTS`` contexts (512); each transfer takes one, and each flow that has a
transfer in the slice holds one more in reserve, so a slice holds between
``CONTEXTS/2`` and ``CONTEXTS - 1`` transfers.
Besides its transfers, a slice holds up to six descriptors that wait for a
context, three in its queue and three in its own input registers, and the port
register holds one more.

Transfers and gets
------------------

A transfer of length L from remote address A to peer P produces gets of at most
4096 bytes, in order of address:

.. code-block:: text

   get k:  address = A + 4096 k,  length = min(4096, L - 4096 k),  k = 0, 1, ...

The last get of a transfer carries ``last``. The address is added modulo 2^56.
The transfers of one flow are served one at a time in the order in which their
descriptors were taken: every get of one transfer leaves before the first get of
the flow's next transfer. Transfers of different flows interleave.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``get_valid``
     - out
     - a get is offered
   * - ``get_ready``
     - in
     - the get is taken in this cycle
   * - ``get_data[95:0]``
     - out
     - the get, fields below

A get is taken in every cycle in which ``get_valid`` and ``get_ready`` are both
high. While ``get_valid`` is high and ``get_ready`` low, ``get_data`` holds and
``get_valid`` stays high.

.. list-table:: Get fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 55:0
     - remote address
     - byte address of the first byte
   * - 68:56
     - length
     - bytes, 1 to 4096
   * - 78:69
     - peer
     - the transfer's peer
   * - 80:79
     - slice
     - the slice that scheduled the get
   * - 90:81
     - context
     - a context index of the transfer in its slice, 0 to ``CONTEXTS - 1``; the value is free, every get of one transfer carries the same value, and two transfers with gets outstanding never share one
   * - 91
     - last
     - this is the transfer's final get
   * - 95:92
     - reserved
     - zero

Scheduling
----------

Each slice serves its 256 local flows by weighted virtual finish time. Flow f has
an inverse weight w(f), 1 to 255 (1 after reset), and a finish time F(f) of
24 bits. Virtual time is kept in the same units, and a calendar slot is 4096
units (slot = time[19:12]). A slice keeps at most one transfer of each flow on its
calendar, in the slot of the flow's finish time.

A pick takes a transfer from the earliest occupied slot, counted from the slot
of the current virtual time V. Its get of c bytes advances the flow's finish time:

.. code-block:: text

   F(f) := B + c * w(f)

B is F(f) while the flow stays backlogged. For the first get of a transfer that
arrived while its flow was idle, B = F(f) if F(f) >= T(s) - 4096, else T(s),
where T(s) is the time of the slot s that the transfer was taken from. The
transfer then waits in the slot of the new F(f). V moves to the slot of each pick
as the pick starts, so it can pass the new F(f) while the transfer is away from
the calendar. When V has passed it by the time the transfer is linked again, the
transfer waits in slot V, and F(f) keeps its value unless it lies more than
2 c w(f) + 4096 a units behind V, in which case it is raised to that distance
behind V. The allowance a is the larger of m, the number of slots that V moved
from slot s while the transfer was away (counted modulo 256), and the slice's
reach r. Each pick, as its transfer is linked again or its flow goes idle, sets
r to m when m is more than r - m, and otherwise lowers r by m. The allowance of
a pick counts the reach left by the picks before it. A flow whose get leaves it
idle keeps at most one slot, and a finish time further behind is raised to the
start of slot V - 1. A flow that V passed while its transfer was in flight
therefore keeps its lag and is served from slot V until it has caught up. Every
finish time is written no earlier than 766 slots behind V.

Finish times are compared with wrap-around (serial) arithmetic over 2^24. Two
rules keep old finish times from reading as ahead:

* A flow whose finish time has not been written while virtual time crossed two
  or more boundaries of a quarter of the range (2^22 units) restarts at the
  current slot, as if F(f) lay more than one slot behind it.
* A transfer further ahead than 255 slots from V waits in slot V + 255 and is
  placed again from there.

When a flow's first transfer arrives while the flow's finish time is still ahead
of the current slot (the flow was served recently), the slice moves the transfer
to the flow's finish slot without a get (a placement pick). A finish time at most
one slot behind the pick's slot is kept as a lag, and an older one restarts at
T(s), so a flow gains at most one slot (4096 units) by ending a transfer and
starting another.

A pick takes the earliest slot that is occupied when the pick starts. A picked
transfer is linked again three frames later, so a flow is picked at most once in
three frames, and the two picks that start in the meantime can take later slots
than the one it returns to. Their gets are then served first, because a pick never
waits for a transfer in flight.

Shares follow from these two rules. Over any interval in which a set of flows of
one slice stays backlogged with gets of 4 KB, the frames are shared in proportion
to 1/w(f), except that no flow takes more than one frame in three. A flow whose
proportional share would exceed that takes one frame in three, and the frames it
leaves are shared by the other flows in the same way (water-filling). Among the
flows below the limit, the bytes served to each are proportional to 1/w(f), so
their gets are proportional to 1/(c w(f)). Over any interval in which two flows
f and g below the limit stay backlogged, the finish-time units of their gets
counted at the get port (c * w summed over the gets taken) differ by at most
2 x 4096 + 3 (c w(f) + c w(g)), where c w is the largest advance of one get of
that flow. The bound holds from the moment both flows are below the limit,
including after a flow held at the limit drops below it because other flows
joined. A flow below the limit needs the lag that V makes while its transfer is
away, and it spends that lag over its next picks while V waits for it. The
allowance gives it the move, and the reach keeps it while V stands, because the
reach falls only as V moves on. A flow held at the limit falls further behind V
with each pick, and the limit leaves it no more lag than two of its advances and
the allowance, which follows the moves of V rather than the advance of a flow
that is seldom picked.
The order of gets within one slot is free.

Slices schedule independently. The get port serves the slices round-robin among
those whose oldest get has credit.

Revisions
---------

The block is delivered in two revisions, the base and the engineering-change
revision. They differ only in the charge that a get adds to its flow's finish
time. Every port, field, register, rate and reset behaviour is the same in
both, and ``ID`` reads the same value in both.

.. list-table::
   :header-rows: 1

   * - Revision
     - Charge of a get of c bytes
     - Charge at c = 1, 63, 64, 65, 4095, 4096
   * - base
     - c
     - 1, 63, 64, 65, 4095, 4096
   * - engineering change
     - 64 * ceil(c / 64), whole 64-byte flits
     - 64, 64, 64, 128, 4096, 4096

In the engineering-change revision the finish-time update reads
F(f) := B + 64 * ceil(c / 64) * w(f). The get still carries its
exact length c, and the peer's balance is still debited by c. The two
revisions therefore differ only in the shares, and only through gets whose
length is not a multiple of 64 bytes. In the revision the charged bytes, rather
than the bytes served, are shared in proportion to 1/w(f), within the bound
above with c taken as the charge. For example, take two flows at inverse weight
32 whose gets are 65 and 128 bytes long, backlogged in one slice beside four
flows of 4 KB gets at inverse weight 1. The base advances them by 2,080 and
4,096 units per get, so they take 28.3% and 14.3% of the slice's gets and are
served equal bytes, and the 4 KB flows take 14.3% each. The revision charges
both 128 bytes (4,096 units), so each of the six flows takes 16.7% of the gets,
and the bytes of the two stand as 65 to 128. Neither flow reaches the limit of
one get in three in either revision.

Rates
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Rate
   * - one slice with four or more backlogged flows, credit and ``get_ready`` high
     - one get every 2 cycles (500 per 1,000 cycles)
   * - two or more slices so loaded
     - one get per cycle (1,000 per 1,000 cycles) at the get port
   * - a lone transfer, nothing else in its slice
     - one get every 6 cycles (repick interval, at most 9)
   * - two slices streaming different peers of one credit bank (peer p is held in bank p[1:0]), each get missing the peer cache
     - one get every 2 cycles in all (structural limit of single-port banks)
   * - descriptors for busy flows or of length 0, for one slice with free contexts, once no descriptor for an idle flow is ahead of them, ``desc_valid`` high
     - one per cycle at ``desc_ready``
   * - descriptors for idle flows of one slice
     - one every 2 cycles (one per frame)

A placement pick takes a frame without a get, so the rates above hold while
the backlogged flows keep a transfer waiting behind the one on the calendar. A
flow that runs out of transfers and receives a new one while its finish time is
still ahead costs its slice one frame.

A slice starts a pick only while it holds a credit for an entry of its skid
buffer at the top, so the full rate needs the get port to stay ready. The credit
banks keep up with one get per cycle and random peers when completions return
credit in aggregate, at most one completion per four gets on average. A completion
may return the credit of any number of gets of its peer.

Peer credit
-----------

Each peer p has a credit balance B(p) in bytes, 32 bits unsigned, zero after a
packet reset.

* A get of length c to peer p is offered on the get port only after it has been
  debited: the debit happens when B(p) >= c and sets B(p) := B(p) - c.
* A get whose peer lacks credit waits at the head of its slice's skid buffer and
  holds back the later gets of that slice. It is tried again after every change
  of B(p) by a completion or by a configuration write, and a get so released is
  offered within the bounds of the credit timing below.
* A completion for peer p with credit r sets B(p) := min(B(p) + r, 2^32 - 1).
* Gets of one slice are debited and offered in the order in which the slice
  picked them. Between slices the order of debits for one peer is free.
* A configuration write of ``PEER_CREDIT[p]`` sets B(p); a read returns it. When
  such an access meets debits or completions of peer p that are in flight, their
  order is free, and each is applied exactly once. A get is in flight from its
  debit until ``get_valid`` rises with it, and a completion from the edge that
  takes it until its credit is added to B(p).

.. list-table:: Completion port
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cpl_valid``
     - in
     - a completion is offered
   * - ``cpl_ready``
     - out
     - the completion is taken in this cycle
   * - ``cpl_data[31:0]``
     - in
     - bits 9:0 peer, bits 31:10 returned credit in bytes

A completion is taken in every cycle in which ``cpl_valid`` and ``cpl_ready`` are
both high. ``cpl_ready`` is low while the packet domain is in reset or sweeping,
and while the four-entry completion queue is full. A completion waits in the
queue for at most 8 cycles while gets use the credit banks.

The credit timing is counted in ``pkt_clk`` cycles with ``get_ready`` high.
In it, n (0 to 4) is the number of completions ahead of the one counted, in the
completion queue and the credit pipeline.

.. list-table:: Credit timing
   :header-rows: 1

   * - Interval
     - Cycles, at most
   * - from the edge that takes a completion to the edge at which its credit is added to B(p)
     - 10 + 8 n
   * - from the edge that takes a completion to the edge that takes a get that it releases
     - 32 + 8 n
   * - from the last edge of a ``PEER_CREDIT`` write's data phase to the edge that takes a get that it releases (the get can also be taken before the write ends)
     - 16
   * - from the edge at which a get is debited to the edge at which ``get_valid`` rises with it
     - 24

Each access to ``PEER_CREDIT`` that reaches the credit banks during an interval
adds up to 5 cycles to it. The bounds hold for any pattern of debits on the same
bank, whether they hit or miss the peer cache. A completion whose peer misses the
cache gives way to debits for up to 4 cycles, and a ``PEER_CREDIT`` access does
not give way. After that the access holds back debits to its bank until it has
a line of the cache, which takes at most 3 cycles.

Configuration (AHB-Lite)
------------------------

The slave follows AMBA AHB-Lite on ``fab_clk``. It takes 32-bit accesses only
(``hsize`` = 2, ``haddr[1:0]`` = 0); ``hburst`` and ``hprot`` are not connected,
so bursts are served as single accesses.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``
     - in
     - slave select
   * - ``haddr[13:0]``
     - in
     - byte address
   * - ``htrans[1:0]``
     - in
     - transfer type; NONSEQ and SEQ start an access
   * - ``hwrite``
     - in
     - write
   * - ``hsize[2:0]``
     - in
     - transfer size
   * - ``hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``hready``
     - in
     - the bus's ready
   * - ``hreadyout``
     - out
     - the slave's ready
   * - ``hresp``
     - out
     - 0 OKAY, 1 ERROR
   * - ``hrdata[31:0]``
     - out
     - read data

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x5250_5301
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0: packet domain ready (out of reset and sweep), which follows the packet domain's ready state through a two-stage synchronizer, within three ``fab_clk`` cycles; other bits 0
   * - 0x0010 + 4 i
     - ``DROPPED[i]``, i = 0 to 3
     - RO
     - descriptors of length 0 dropped by slice i, wrapping at 2^32, zero after a packet reset
   * - 0x1000 + 4 f
     - ``FLOW_WEIGHT[f]``, f = 0 to 1023
     - RW
     - bits 7:0 inverse weight of flow f; a write whose bits 7:0 are 0 stores 1; bits 31:8 are ignored and read 0
   * - 0x2000 + 4 p
     - ``PEER_CREDIT[p]``, p = 0 to 1023
     - RW
     - credit balance of peer p in bytes

``ID`` and ``STATUS`` are answered in the fabric domain with no wait state.
Every other register lives in the packet domain, and an access to one inserts
wait states (``hreadyout`` low) while it crosses. At 900 MHz on ``pkt_clk`` and
500 MHz on ``fab_clk`` such an access completes as follows, at any phase of the
two clocks:

.. list-table:: Packet-domain register access
   :header-rows: 1

   * - Case
     - Wait states, at most
     - Response
   * - packet domain ready (``STATUS`` bit 0 reads 1)
     - 16
     - OKAY
   * - packet domain in reset or sweeping (``STATUS`` bit 0 reads 0)
     - 2
     - ERROR
   * - in progress when ``pkt_rst_n`` falls
     - 17
     - OKAY or ERROR
   * - first access after a fabric reset
     - 28
     - as in the rows above

The first row includes an access that follows the previous one back to back,
with picks in flight in the slice (``FLOW_WEIGHT``) or a completion ahead of it
at the credit banks (``PEER_CREDIT``). For ``PEER_CREDIT`` it holds under the
conditions of the credit timing (section Peer credit). These also complete with
the two-cycle ERROR response: an address outside the map, a write to a read-only
register, and an access whose ``hsize`` is not 2 or whose ``haddr[1:0]`` is not 0.
An access that ends in ERROR changes nothing.

A write of ``FLOW_WEIGHT[f]`` waits until no pick is in flight in the flow's
slice and takes effect for every get picked after it; the flow's finish time is
kept. A read returns the weight in use.

Resets alone
------------

A packet reset alone (``pkt_rst_n`` low while ``fab_rst_n`` stays high) clears
the slices, the descriptor queues, the skid buffers, the peer caches and the
credit pipeline, drops every transfer and every get not yet taken, clears the
``DROPPED`` counters, sets every inverse weight to 1 and every finish time to 0,
and sweeps the credit banks to zero. ``desc_ready`` and ``cpl_ready`` stay low,
``get_valid`` stays low and ``STATUS`` bit 0 reads 0 until the sweep ends, at most
300 cycles of ``pkt_clk`` after ``pkt_rst_n`` rises. An access to a
packet-domain register meanwhile ends with ERROR. An access that is in progress
when ``pkt_rst_n`` falls completes with OKAY or ERROR, and after the sweep the
register holds its reset value unless a write to it completed with OKAY after
the sweep ended. The wait states of both are given in section Configuration.
Software then writes each peer's credit. Completions for gets issued before the
reset add to the new balance.

A fabric reset alone (``fab_rst_n`` low while ``pkt_rst_n`` stays high) resets the
AHB-Lite slave and nothing else. While ``fab_rst_n`` is low, ``hreadyout`` is
high, as AMBA AHB-Lite requires of a slave during reset. The slave takes an
access whose address phase comes at the first ``fab_clk`` edge after the
release. An access that had crossed into the packet domain
before the reset is completed there, and its response is discarded. The first
access after the reset waits for it with ``hreadyout`` low, and then completes
with its own data and response (wait states in section Configuration).

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 0 in operation; 1 in scan, which opens every clock gate, holds the memories idle and takes resets straight from the ports
   * - ``scan_en``
     - in
     - 0 in operation; 1 shifts the scan chains
   * - ``scan_in[19:0]``
     - in
     - chain inputs: 4 i to 4 i + 3 for slice i, 16 to 18 for the top's ``pkt_clk`` chains, 19 for its ``fab_clk`` chain
   * - ``scan_out[19:0]``
     - out
     - chain outputs, same numbering

Slice ports
-----------

``rps_slice`` runs on ``pkt_clk`` alone with the synchronous reset ``rst_n``.
Every port is registered inside the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pkt_clk``, ``rst_n``
     - in
     - clock, and reset asserted low and synchronous to ``pkt_clk``
   * - ``desc_valid``, ``desc_ready``, ``desc_data[105:0]``
     - in, out, in
     - descriptor: bits 55:0 address, 87:56 length, 97:88 peer, 105:98 local flow
   * - ``get_valid``, ``get_data[89:0]``
     - out
     - one get per cycle at most: bits 55:0 address, 68:56 length, 78:69 peer, 88:79 context, 89 last
   * - ``get_credit``
     - in
     - one pulse for each skid entry that the top frees; the slice holds 6 credits after reset
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[8:0]``, ``cfg_wdata[31:0]``
     - in
     - one-cycle request; a new request only after the previous ``cfg_ack``
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - one-cycle acknowledge with read data
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, in, out
     - test, as at the top

The slice's configuration space is ``cfg_addr`` 0x000 to 0x0FF for the inverse
weights of its local flows, 0x100 for ``DROPPED`` and 0x101 for a status word
(bit 0: sweep done). Other addresses read 0 and ignore writes. After ``rst_n``
the slice sweeps its flow table for 256 cycles with ``desc_ready`` low and does
not acknowledge configuration requests until the sweep ends.
