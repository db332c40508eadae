Sundance-RPS integration notes
==============================

Sundance-RPS is delivered as one hard block, ``rps_top``, which contains four
instances of the hardened slice ``rps_slice``. The NIC places one block per port,
two in all. This note gives what chip integration needs beyond the interface
specification.

Revisions
---------

Two revisions of the block ship together. The base charges each get its exact
length in the finish-time update, and the flit revision rounds the charge up to
whole 64-byte flits (interface specification, section Revisions). The flit
revision awaits the customer's qualification of the bandwidth shares that it
gives, so the chip is built to take either, and one can be exchanged for the
other without further changes to the chip.

The flit revision is an engineering change of the slice alone. Its macros,
clock tree and pins are those of the base slice, and the top is frozen. The
revised top is the base top's database, streamed with the revised slice's
layout and timed with the revised slice's views. Both revisions therefore
share the outline, pins, abstract, netlist, parasitics, constraints and scan
chains of ``rps_top``, and differ in the slices' layout inside the GDS and in
the slice's timing arcs that the top's views were written with. ``ID`` reads
the same value in both, so the revision in a chip is known from the delivered
files and their manifest alone.

Views
-----

``make handoff`` copies both revisions into ``build/handoff/``, in the folders
``base/rps_top``, ``base/rps_slice``, ``flits/rps_top`` and
``flits/rps_slice``. It builds nothing. It stops with the list of missing
files, and copies nothing, unless every file of the four folders is present (an
empty file counts as missing). Each folder holds these files, here for
``rps_top`` (the slice's folders name them ``rps_slice``):

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - layout
     - ``rps_top.gds``
     - the final DEF streamed with the cells' layout, and at the top the slice's
   * - abstract
     - ``rps_top.lef``
     - written with the slow view
   * - timing, per corner
     - ``rps_top_slow.lib``, ``rps_top_typical.lib``, ``rps_top_fast.lib``
     - one session for each corner
   * - netlist
     - ``rps_top.v``
     - the final netlist, without fill, decap and tap cells
   * - parasitics, per corner
     - ``rps_top_slow.spef``, ``rps_top_typical.spef``, ``rps_top_fast.spef``
     - extraction of the final database
   * - constraints, per mode
     - ``rps_top_func.sdc``, ``rps_top_shift.sdc``
     - the flow's SDC with the mode set
   * - scan chains
     - ``rps_top_scan_chains.txt``
     - the scan stage's chain order
   * - manifest
     - ``manifest.txt``
     - sha256, size in bytes and name of every other file

In ``flits/rps_top`` the layout, abstract and timing views are the revision's
(``make top-flits``), and the netlist, parasitics, constraints and scan chains
are the frozen top's. Every file in ``flits/rps_slice`` comes from the revised
slice (``make eco-final``), except its scan chains, which are the base's
because the change adds no flip-flop.

The corners are the kit's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Kit library
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The kit has one set of extraction rules, so the three SPEF files of a level hold
the same extraction under each corner's name.

The two modes are the ones that sign-off times. In ``func`` both clocks run at
their operating periods with ``test_mode`` and ``scan_en`` held at 0. In
``shift`` both clocks are 10 ns and both pins are held at 1. Each SDC is the
flow's constraint file with its mode set in the first line. The file sources
the ``sdc.tcl`` of the installed ``signoff`` command, which places the port
budgets at the mean clock arrival in the loaded layout, so it is read with the
level's netlist and parasitics loaded and ``clock_tree_built`` set to 1, as the
flow and sign-off read it.

Pins and outline
----------------

The block is a 2:1 rectangle standing upright, 220.37 x 440.75 um (r06), set by
the slice's outline. Descriptor and completion pins, ``pkt_clk`` and
``pkt_rst_n`` are on the west edge at the hub (the horizontal arm of the
spine). The get port leaves the east edge at the hub. AHB-Lite, ``fab_clk`` and
``fab_rst_n`` are on the south edge at the end of the south arm. Scan and test
pins sit at the ends of the spine's arms. Pins on the west and east edges are on
M4, and those on the south and north edges on M5. Signal routing uses M1 to
M7, and M8 and M9 carry the supply meshes.

Sensor keep-out
---------------

A 25 x 25 um area in the north arm of the spine is kept free for the die's
process and voltage monitor, as the chip's sensor plan places it. Its lower-left
corner lies 6 um east of the arm's west side and 4 um above the hub, which puts
it at (100.21, 260.42) to (125.21, 285.42) um in the final
top of run r27 (``make checks``). The block has no cells and no routing
below M5 there, and its wires on M5 to M9 cross it. The abstract does not show
the keep-out (see Left out of the views), so the chip opens the block's
obstructions below M5 over this area to place the monitor.

Power
-----

VDD and VSS enter at micro-bump pads of 16 um on M9. Each rail's bumps lie on a
50 um grid, and the VSS grid is offset by 25 um from the VDD grid in both
directions:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, um from the block's lower-left corner
     - Bumps on the outline
   * - VDD
     - x = 25 + 50 i, y = 25 + 50 j
     - 36 (4 columns of 9)
   * - VSS
     - x = 50 + 50 i, y = 50 + 50 j
     - 32 (4 columns of 8)

The block's supply pins are its M9 straps, 2 um wide, one strap of each rail
every 10 um and centred on the rail's bumps, and M8 carries the same mesh
across them. Sign-off feeds each rail at the points of the M9 strap under each
pad, 4 um apart (``signoff/rps_top.toml``).

The static drop limit of 3% per rail is shared as 0.8% inside the slice and
2.2% at the top. The analysis takes 6 mW for each fakeram_256x128 and 2 mW for
each smaller macro. In run r27 the top's sign-off read a
drop of 1.26% on VDD and 1.38% on VSS. The block's power on the testbench's
sustained workload at 900 MHz, as sign-off computes it, is 169.4 mW for the
base and for the flit revision, each slice counted with its own run's power
(r27). Both power figures and the drop are estimates, because the
memories have typical views only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``pkt_clk``
     - west edge, at the hub
     - 1.111 ns (900 MHz)
     - 10 ns
     - 30 ps
     - 10 ps
   * - ``fab_clk``
     - south edge
     - 2.000 ns (500 MHz)
     - 10 ns
     - 60 ps
     - 10 ps

The two clocks are asynchronous. They meet only in the configuration crossing,
a four-phase request and acknowledge whose levels pass two-stage synchronizers
while the request and response fields are held. The SDC bounds each crossing by
one period of the receiving clock.

The port budgets count from the mean clock arrival at the top's own registers,
with the slices and memories left out. Sign-off holds the registers on port
paths close to that mean (within 55.6 ps for ``pkt_clk``, 5% of its period). The
insertion delay from each clock pin to that mean, in the final top of run
r27 as the top's sign-off reads it (its clock arrival figures, with the
slices as their views), is below; flat timing (``make checks``) of the same
run reads the same at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Clock
     - slow
     - typical
     - fast
   * - ``pkt_clk``
     - 490.3 ps
     - 371.2 ps
     - 303.7 ps
   * - ``fab_clk``
     - 106.8 ps
     - 78.3 ps
     - 61.8 ps

The delays are the same in both revisions, since the top and the slice's clock
tree are frozen. The chip's tree drives each clock pin early by this delay, so
that the block's registers are clocked together with the chip's, as the top
does for the slices' clock pins. The port budgets below then hold as stated.

Port timing
-----------

Each budget is the time that the outside of the block may take, counted from
the mean clock arrival above, for an input up to the pin and for an output
from the pin. Every minimum delay is 0, so the block meets hold with data that
changes at the clock edge. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and
outputs load 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - ``pkt_clk``
     - 500 ps each way
   * - ``cpl_valid``, ``cpl_data``, ``cpl_ready``
     - ``pkt_clk``
     - 440 ps each way
   * - ``get_valid``, ``get_data``, ``get_ready``
     - ``pkt_clk``
     - 550 ps each way
   * - AHB-Lite (``h*``), and the release of ``fab_rst_n``
     - ``fab_clk``
     - 1.0 ns each way
   * - ``test_mode``, ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``pkt_clk``
     - 500 ps each way
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``fab_clk``
     - 500 ps each way

In ``shift`` every port has 2 ns each way. ``pkt_rst_n`` is an asynchronous
input, and every path from it is bounded by one period of ``pkt_clk``, with no
hold check. ``fab_rst_n`` is asserted asynchronously but released on a
``fab_clk`` edge, and its path into the AHB-Lite slave is timed like ``hsel``,
for setup and for hold. Only its paths into the fabric reset synchronizer and
through the force of ``hreadyout`` are asynchronous, with no hold check. The
first is bounded by one period of ``fab_clk``, the pin's 1.0 ns included. The
second, which also carries the output budget of ``hreadyout``, is bounded by one
period plus 1.0 ns. No slave owns the data phase at the first edge after the
release, so ``hreadyout`` is next sampled at the second.

Resets
------

Both resets are asserted low and asynchronously, and each is released inside
the block through a two-stage synchronizer, so the logic behind it leaves reset
two or three cycles of its clock after the pin rises. ``fab_rst_n`` must also be
released synchronously to ``fab_clk``, as AMBA AHB-Lite requires of HRESETn,
because the AHB-Lite slave takes the pin directly to keep an address phase that
comes at the first edge after the release. The handshakes close as
soon as a reset is asserted: ``desc_ready``, ``cpl_ready``, ``get_valid`` and
``hreadyout`` are gated by the synchronizers' asynchronously asserted outputs,
so no transfer completes at the next edge. Each reset can be applied alone. In
test mode the resets are taken straight from the pins.

A packet reset alone (``pkt_rst_n`` low while ``fab_rst_n`` stays high) clears
the slices, descriptor queues, skid buffers, peer caches and credit pipeline. It
drops every transfer and every get not yet taken, clears ``DROPPED``, sets
every inverse weight to 1 and every finish time to 0, and sweeps the credit
banks to zero. ``desc_ready``, ``cpl_ready`` and ``get_valid`` stay low, and
``STATUS`` bit 0 reads 0, until the sweep ends at most 300 cycles of
``pkt_clk`` after ``pkt_rst_n`` rises. An access to a packet-domain register
meanwhile ends with ERROR and changes nothing.
Completions offered during the reset and sweep wait at the port, and the
descriptors of dropped transfers must be offered again.

A fabric reset alone (``fab_rst_n`` low while ``pkt_rst_n`` stays high) resets
the AHB-Lite slave and nothing else. While ``fab_rst_n`` is low the slave
drives ``hreadyout`` high, as AHB-Lite requires. It takes an access whose
address phase comes at the first ``fab_clk`` edge after the release, whichever
slave drives ``hready``, and holds ``hreadyout`` low in its data phase. An
access that had crossed into the packet domain before the reset is completed
there, and its response is discarded. The first access after the reset waits
for it, and then completes with its own data and response after the wait
states that the interface specification gives (section Configuration).

Credit after a packet reset
---------------------------

After a packet reset every peer's balance is zero, so no get leaves the block
until software writes ``PEER_CREDIT`` for the peers in use. Software restores
the block in this order:

1. Poll ``STATUS`` until bit 0 reads 1.
2. Write ``FLOW_WEIGHT`` for every flow whose inverse weight is not 1.
3. Write ``PEER_CREDIT`` for every peer in use.

Completions that arrive after the reset for gets issued before it are added to
the new balance. Software therefore writes each balance less the credit still
owed by gets in flight at the reset, or waits for those completions before it
writes, since a write sets the balance and replaces what they added.

Completions
-----------

The credit banks sustain one get per cycle with random peers when completions
return credit in aggregate, at most one completion per four gets on average. The
returned-credit field is 22 bits, so one completion returns at most
2^22 - 1 bytes.

Test
----

In scan shift ``test_mode`` and ``scan_en`` are 1. Each slice has four chains,
and the top has three on ``pkt_clk`` and one on ``fab_clk``. ``scan_in`` and
``scan_out`` number them as the interface specification lists. The scan chain
files give each level's chains with their pins, clock and length, and their
flops from ``scan_in`` to ``scan_out``. Every flop takes its scan input from the
previous flop's inverted output, because ASAP7's scan flop has only that output,
so a chain of odd length inverts the shifted data. The memories are idle in
test mode.

Left out of the views
---------------------

- The memories (fakeram_256x128, fakeregfile_128x64 and fakeram7_256x32) have
  no layout in the kit. Their cells in the GDS are empty, and the chip's stream
  adds their layout.
- The memories' Liberty is typical only. Every corner's view times them with
  the typical figures, derated by 10% each way, so the views' timing and the
  power above are estimates.
- The abstract obstructs every layer that the block uses over its whole
  outline, so it shows neither the sensor keep-out nor room to route over the
  block.
- Each timing view carries one delay per arc, the late arrival without
  derates, and no driver delay at the ports (the views are written from the SDC
  without its driving cells). On the slice's worst path across its edge, flat
  timing read 0.934 of the view's delay at the fast corner (r09), so the top's
  SDC reads the slice's view with an early derate of 0.92. The top's view is written the same way, so the chip's hold
  analysis against it needs a like early derate.
- The views hold the two signed-off modes only. Capture with ``test_mode`` at 1
  and ``scan_en`` at 0 is timed in neither.
- The top was timed with the slices as their views, so the paths across a
  slice's edge are timed exactly only by flat timing, which reads both
  netlists with the top's SPEF and the slice's SPEF for each instance.
