r22: layout of the RTL with the second lag rule and the credit bank's hold
=========================================================================

Both levels laid out from their first stage on the RTL and constraints of
1523197: the lag rule of design review D19, the credit bank of D18 and the
timing of ``fab_rst_n`` of D21, beside D14 to D17 of r21. The outline and the
floorplan rule are r21's. The stages ran as ``make signoff`` runs them, the
slice on cores 7 to 13 and the top on cores 0 to 6, seven threads each: the
slice's provisional views first, then the top to detailed routing beside the
slice's route, ECO, final stage and views. A first session stopped before the
top's ECO; a second one made the slice's ECO again from its routed database
(below), then ran the top's ECO, final stage and views, both flit revisions,
the four sign-off configurations and the project's checks.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 162
     - 33,808 cells, 4,688.5 um2 of standard cells by the floorplan's reading (r21: 33,697 and 4,677.0)
   * - floorplan to placement
     - 548
     - core 88.02 x 176.04 um, die 90.18 x 180.36 um (16,265 um2), 52.5%; 42,282 cells after placement, setup met at placement
   * - clock tree
     - 383
     - setup -8.1 ps, hold +27.1 ps at SS, hold +9.3 ps at FF (the flow's reading); 44,003 cells
   * - global route and repair
     - 8,388 with the detailed route
     - overflow 0, 795 of 795 macro pins reached; setup -19.6 ps at SS (TNS -331.2 ps) after the second repair, hold +5.9 ps at FF
   * - detailed route
     - (above)
     - 0 violations after five passes (10,519, 1,276, 871, 5, 0), 17.6 GB peak
   * - ECO
     - 785
     - from the routed database: read setup -7.4 ps at SS (TNS -28.7 ps) and hold +7.4 ps at FF, 18 hold buffers; 68 nets routed again with 0 violations, 5 of them because their wiring lay in or within a via's reach (50 nm) of the margin west of the core
   * - final
     - 388
     - 88 threshold swaps (L to SL) on paths within 5 ps of failing setup; setup +8.6 ps at SS, hold +10.0 ps at FF by the flow's reading; 44,125 cells, 1.3% SLVT; the abstract equals the provisional one

The first session's ECO needed three rounds: its first final stage read
-6.4 ps at SS, and the second -4.4 ps, since each round judged the nets that
it changed without their wires; that final stage had no threshold swaps yet.
Its abstract then failed the top's ECO at its first step
(``scripts/same_abstract.sh``): the route stage had run three nets on M2 and
M3 in the 1.08 um margin between the die's west edge and the core, which holds
no pin, at x = 1.017 to 1.089 um (with a via's metal to 1.075 um), so the
final abstract's obstructions began at 1.003 um against the provisional
abstract's 1.08 um, on which the top had been placed and routed. The ECO now
clears the wires of nets that enter the margins west and north of the core
and keeps every rerouted wire out of them (568ca53, 201202a). The first
attempt of that change counted vias as points and left the via at 1.089 um
(abstract at 1.075 um); the second counts a via's metal. The slice's ECO and
final stage were then made again from the routed database, in one round.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 103
     - on the slice's provisional views
   * - floorplan to placement
     - 252
     - 43,589 standard cells, 6,577.4 um2 in 29,719.6 um2 of spine (22.1%); setup +6.3 ps at placement
   * - clock tree
     - 479
     - setup +2.1 ps at SS, hold +23.5 ps at SS and +14.0 ps at FF after repair
   * - global route and repair
     - 766
     - overflow 0; setup -56.2 ps at SS (TNS -2,528.8 ps) after repair, on the credit unit's path from ``update_select`` through bank 0 to a queue's request register, as in r21
   * - detailed route
     - 9,584
     - 0 violations after eight passes (14,015, 2,252, 1,398, 19, 3, 2, 2, 0), 21.9 GB peak
   * - ECO, first attempt
     - about 2,970
     - read setup -41.1 ps at SS (TNS -1,553.7 ps) and hold +9.9 ps at FF on the routed wires; 105 buffers and 69 resized drivers for slew, setup and hold repaired to 0 on the estimate, 6 hold buffers; 450 nets routed again, 13 markers against held metal still at pass 16, their 8 nets sent to the next attempt
   * - ECO, second attempt
     - 2,245
     - 458 nets routed again with 0 violations after seven passes, 0 shorts on rerouted nets in the router's check of the spliced wiring, 24.3 GB peak
   * - final and views
     - 540, then about 240
     - 46 threshold swaps (L to SL); setup met at SS, hold +28.9 ps at SS and +3.6 ps at FF by the flow's reading; one timing view a corner, each in a session of its own

The top's first passes ran beside the slice's and beside the function checks
below on core 14, with 40 GB of the machine's 47 in use at the peak.

The constraint of ``fab_rst_n`` now reaches the slave's hold flop as an
AHB-Lite input. ``make reset-pin`` on this top's synthesized netlist reads
+889.2 ps of setup and +4.5 ps of hold with ideal clocks, and the check fails
on the previous constraints.

Function checks
---------------

``signoff run --only lock,design,bench,mutants`` on this RTL, one job on
core 14: the top passed lock, design, the bench (all twelve runs) and the
mutants with the survivors of r18 (1, 7 and 18), and the slice the same with
survivor 94 (SIGNOFF PARTIAL, as these checks alone give).

Flit revision
-------------

``make eco-tree eco-synth eco-patch eco-route eco-final`` on cores 7 to 13
from the base slice's ECO database: the revision synthesizes to 34,310 cells
(sign-off's count), and the patch adds 36 cells and moves and removes none
(``eco/check_patch.tcl``: PASS, 92 nets changed). The first route of the
changed nets ended its 64 passes with one short on M2 between a new net and
a held wire of ``g_ctx[0].u_ctx.rdata[4]`` (1,162 s). Routing both nets again
met the same short, since the router is deterministic. The stage now runs
further attempts: each marker sends its nets and the signal nets of the
cells within 1 um of it, and the router stops after pass 16 (d1360d3,
06fd405). The second attempt routed 93 nets with 0 violations (557 s). The
final stage read setup +8.8 ps at SS and hold +10.0 ps at FF, 44,161 cells,
1.4% SLVT; the revision's abstract equals the base's. ``make top-flits``
then streamed and wrote the views of the frozen top with the revised slice.

Sign-off
--------

``signoff run --record`` on the four configurations, each on its own
``--out``: ``rps_slice`` on cores 7 to 14 beside the revision's ECO,
``rps_slice_flits`` on cores 7 to 13, ``rps_top`` on cores 0 to 6 beside
``make top-flits``, ``rps_top_flits`` on cores 7 to 12.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - Other figures
   * - rps_slice
     - SIGNOFF PASS, 28 checks
     - +8.6 (SS), +8.9 (FF)
     - 33,804 cells synthesized, 44,125 placed; clock slew 40.6 ps, port skew 31.3 ps; lines 99.29%, branches 98.75%; mutants 30 of 30 and 19 of 20; gate-level 24 of 24; IR drop 0.56%; drc and lvs pass
   * - rps_slice_flits
     - SIGNOFF PASS, 29 checks
     - +8.8 (SS), +9.0 (FF)
     - 34,310 cells synthesized, 44,161 placed; frozen ports, pins, outline and clock tree pass
   * - rps_top
     - SIGNOFF PASS, 29 checks
     - +6.9 (SS), +3.6 (FF); hold +28.9 at SS
     - 33,093 cells synthesized, 49,330 placed; clock slew 46.1 ps, port skew 34.2 ps; lines 98.55%, branches 97.77%; mutants 27 of 30 (survivors 1, 7, 18) and 20 of 20; gate-level 24 of 24; IR drop 1.39% (9.7 mV); drc and lvs pass
   * - rps_top_flits
     - SIGNOFF PASS, 30 checks
     - +6.9 (SS), +3.6 (FF); hold +28.9 at SS
     - frozen against the base top: 26 of 26 items pass (ports, pins, pin order, outline, netlist, logic, placement, base layers and clock tree); IR drop 1.39%

The slack, IR drop and power figures that touch the macros rest on their
typical-only views and are estimates.

Project checks
--------------

``make checks CHECKS_CPUS=13-14`` and ``make checks-flits CHECKS_CPUS=13-14``:

- passed: scan shift through all 24 chains (4 in the slice, 20 at the top),
  four-state reset simulation on the RTL and on Yosys's elaboration,
  ``make reset-pin`` (+889.2 ps setup, +4.5 ps hold), the slice's floorplan
  items (52.47% starting utilization, macro placement, pin sides, SLVT 1.3%),
  the top's edge margins (widest 4.03 um), keep-out, orientation and pin items,
  SLVT 0.6% at the top; flat setup and hold at both corners (setup +6.9 ps at
  SS, hold +17.0 ps at SS and +3.6 ps at FF, the worst inside the top).
- failed: flat slew at SS, 41 cell inputs inside slices 1 and 3 behind their
  ``desc_data`` pins (38 hold buffers, 3 input buffers), up to 401.6 ps
  against 320 ps, and one at FF (337.3 ps); the north arm's bins, one of 41
  empty at (94, 426) um, where no logic cell lies between x = 94.2 and about
  110 um above y = 421.7 um up to the slices' north edge (436.8 um), already so
  in r22's placement database; rate cases 5, 6, 9 and 15 with the figures of
  ``signoff/pending``.
- ``make checks-flits``: the same items with the revised slice, and the same
  figures, but for the starting utilization (52.48%, the patch +3.0 um2) and
  the slice's SLVT share (1.4%); it fails on the flat slew and the north arm's
  bin as ``make checks`` does.
