r22: layout of the RTL with the second lag rule and the credit bank's hold
=========================================================================

Both levels laid out from their first stage on the RTL and constraints of
1523197: the lag rule of design review D19, the credit bank of D18 and the
timing of ``fab_rst_n`` of D21, beside D14 to D17 of r21. The outline and the
floorplan rule are r21's. The stages ran as ``make signoff`` runs them, the
slice on cores 7 to 13 and the top on cores 0 to 6, seven threads each: the
slice's provisional views first, then the top to detailed routing beside the
slice's route, ECO, final stage and views. The run stopped there, before the top's
ECO, so that the RTL could land within the session.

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
   * - ECO, first round
     - 749
     - read setup -7.4 ps at SS (TNS -28.7 ps) and hold +7.4 ps at FF, 18 hold buffers, 63 nets routed again with 0 violations
   * - final, first round
     - 179
     - setup -6.4 ps at SS on ``u_pick.next_lookup[0]`` to ``u_ctx_alloc.free[328]``, hold +10.0 ps at FF
   * - ECO and final, second round
     - 475 and 167
     - 8 nets routed again; setup -4.4 ps at SS on ``u_pick.pick_flow[1]`` to ``u_ctx_alloc.filled[456]``
   * - ECO and final, third round
     - 444 and 266
     - 7 nets routed again; setup +6.4 ps at SS, hold +10.0 ps at FF; 44,125 cells, 1.1% SLVT; views written

Each ECO round met setup on its own timing, which judges the nets that it
changes without their wires, and their routed wires then cost up to 11 ps.
The second and third rounds ran from a copy of the previous round's database
(``ECO_FROM``) after the first final stage was made again (172 s), which the final stage now does by itself while it reads negative
setup or hold (153808c). The final stage now also swaps L cells on paths within
5 ps of failing setup for their SL twins on the extracted wires, as the top's
final stage does (b8fdf70). On a copy of the second round's database that
stage swapped 22 cells and read +6.3 ps at SS, and on the third round's it
swapped none and read +6.4 ps. The slice's final stage of this run predates
that change, so the next run makes it again from the third round's database.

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

Not run
-------

The top's ECO, final stage and views, the flit revision of either level, the
sign-off of all four configurations, ``make checks`` and ``make checks-flits``.
They follow from the routed databases above in the next run.
