r13: the slice rebuilt with the incremental ECO, and the flit revision as an ECO on it
=====================================================================================

Commit of the flow: 4c70267 (RTL frozen at 7a6f432). Built from an empty
``build/`` on a new machine, slice on cores 7 to 13 with seven threads.

Slice, base revision
--------------------

Stage times (``build/rps_slice/logs``): synthesis 156 s, floorplan 8 s, power
grid 31 s, scan 34 s, placement 373 s, tree 304 s, global and detailed route
8,312 s (detailed route 2 h 10 min, 18.3 GB peak, 0 violations), ECO 503 s,
final 167 s.

The ECO with a 10 ps hold margin on every path (the first r13 ECO) put 32
hold buffers in, among them an HB4xp67 on ``desc_data[75]``, and the final
stage read setup -26.5 ps at SS (``desc_data[75]`` into
``u_desc.input_zero``, 124 ps in the two buffers); the sizing round after the
hold repair saw no violation on the unrouted estimate. With the margin kept
between the slice's own registers and macros, and port paths repaired to 0
(their hold rests on the port budget and on the top's repair against the
slice's views), the ECO inserted 19 hold buffers and rerouted 38 nets:

.. code-block:: text

   reroute changed, nets with changed pins 38
   incremental route: 38 nets routed in a scratch session against 43640 held nets, 38 spliced
   router violations 0, unrouted nets 0, global route 1.1 s, detailed route 183.2 s, stage step 277.6 s
   splice check: held nets 43640 with 910614 shapes, rerouted nets 38 with 448 shapes, removed nets 0, differences 0
   final, flow's extraction:
   slow     setup WNS    10.2 TNS       0.0  hold WNS   31.2 TNS      0.0
   fast     setup WNS   179.4 TNS       0.0  hold WNS   10.1 TNS      0.0

The same routed database with a margin of 0 found no endpoint to repair and
read hold +4.6 ps at FF, as r11 did.

``signoff run signoff/rps_slice.toml -j 7`` on it (about 25 minutes):

.. code-block:: text

   SIGNOFF PASS rps_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.01094 hold_slack_ns=0.010063 ... power_mw=36.569 die_area_um2=16265 ...

This run was not made with ``--record``, so ``runs/signoff.csv`` still holds
r11's figures.

Slice, flit revision
--------------------

``make eco-final ECO_CPUS=0-6`` on the base's ``eco.odb``: the patch added 34
cells and reconnected 134 multiplier pins from 34 nets, moved no cell
(``eco/check_patch.tcl``: 34 added, 0 moved, 0 removed, largest move 0 um);
the changed nets were routed against the held wiring:

.. code-block:: text

   revision patch, nets with changed pins 79
   incremental route: 79 nets routed in a scratch session against 43633 held nets, 79 spliced
   router violations 0, unrouted nets 0, global route 1.0 s, detailed route 461.4 s, stage step 544.6 s
   splice check: held nets 43633 with 908274 shapes, rerouted nets 79 with 10469 shapes, removed nets 0, differences 0

``signoff run signoff/rps_slice_flits.toml -j 7``: 29 checks pass, among them
frozen (ports, pins, pin order, outline and clock tree against the base's
final database), equiv against the revision's own synthesis (32,976 cells),
rtl against the patched RTL, bench 15 of 15 with ``+flits``, gatesim, drc,
lvs, ir and mutants. Its figures: cells added 34, removed 0, resized 0,
moved 0, nets rerouted 79, setup +10.4 ps (SS), hold +10.1 ps (FF), power
36.6 mW (an estimate on the macros' typical-only views). The one failure is
``record``: ``runs/signoff.csv has no row for rps_slice_flits``; the run with
``--record`` is still to be made.

Not run
-------

- The top on r13's slice views (synthesis to sign-off), flat timing, and the
  top with the revised slice's views.
- ``signoff run --record`` and ``--release`` for either slice revision.
