r10 and r11: why the routers did not converge, and the flow that followed
=========================================================================

Both levels' routers had been stopped after a fixed number of passes (three at
the slice, one at the top), with 45 to 69 minutes a pass on seven threads.
Before the next full route, the first pass's markers were binned and read
against the placed database. The RTL is that of commit 7a6f432 throughout.
Figures rest on the macros' typical-only views and are estimates.

Diagnosis
---------

The slice's first pass of r08 was not kept, so it was run again on r08's
``grt.odb`` (7 threads, 32 minutes, 14.8 GB peak). It left 13,669 markers
against r08's 13,670, with the same table by layer and rule to within four
markers an entry. ``scripts/route_markers.py`` binned them in 10 um bins, by
layer, rule and the masters of the cells under each marker, and
``scripts/route_density.tcl`` gave each bin's cell density, signal pins and
global-route load. The top's one pass of r08 (18,342 markers) was read the same
way.

In the slice the markers were spread over every placed row, 100 to 300 in a
bin, and neither the macro pin faces nor the hold buffers nor the tie cells
stood out (the slot-head regfile had 157 markers within 5 um of its pins in
pass 0 and 10 after pass 2; hold buffers 8.9 markers per 100 cells in pass 0).
Two causes did stand out:

.. list-table::
   :header-rows: 1

   * - Slice, r08
     - Pass 0
     - Pass 1
     - Pass 2
   * - markers
     - 13,669
     - 2,322
     - 1,851
   * - M2 end-of-line keep-outs
     - 4,479
     - 813
     - 639
   * - of them over one cell, naming two nets of that cell's pins
     - 3,600
     - 690
     - 561
   * - touching an AO221 (858 cells)
     - 1,746
     - 574
     - 476
   * - in the channel between the context macros
     - 4,422
     - 923
     - 903

- AO221 puts its five inputs in adjacent M1 columns 0.054 um apart, so all
  five must be reached on the same two or three M2 tracks. Its cells carried
  204 markers per 100 cells in pass 0 and 55 in pass 2, AO32 123 per 100 in
  pass 0, against 57 and 6 for the scan flops. 803 of the 858 AO221 cells lay
  in the channel, which kept its markers from pass 1 to pass 2 (923 to 903)
  while the rest of the block lost a third. Only 36 of pass 2's 639 M2
  keep-outs straddle two abutting cells.
- The middle rows between the flow RAM and the regfile were filled to 0.83
  with 16.8 signal pins per um2. Their markers, on flops, buffers and clock
  gates, cleared by about 85% in pass 1. Over all bins, pass 0's count
  followed the global route's M2 load (rank correlation 0.87), pin density
  (0.84) and cell density (0.76).

At the top the same masters led (AO221 256 markers per 100 cells), but the
markers gathered in the hub's corridors between the credit banks' ends and the
slices' pin edges, at a cell density of only 0.39 to 0.42. The global route
held back 0.15 of M2 there, against 0.5 in the slice, so its guides took about
0.6 of the M2 tracks that pin access needs (M2 load followed the top's markers
best, rank correlation 0.70 over 5 um bins). The 12 um gap in front of bank 3's
pins had 2,435 markers per 1000 um2, twice the same gap at bank 0.

What could not be determined: which RTL the channel's AO221 cells come from
(the slice's cell names are flat); the router's Recheck markers (3,382 in the
slice's pass 0), which match no rule of the kit's LEF; and which of the top's
markers later passes would clear.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - AO221 and AO32 in the dont-use list at both levels, synthesis included
     - pin access inside the cell
   * - every cell padded by a site each side, in placement and each later
       legalization; the slice placed for routability as well as timing
     - dense rows; M2 end-of-line keep-outs where pins are reached
   * - each slice macro clocked 40 to 80 ps ahead of the registers' mean, and
       hold repaired with the kit's hold cells HB1xp67 to HB4xp67
     - 2,367 hold buffers at the macros' inputs in r08's tree stage
   * - the top holds back M2 0.35 and M3 0.25 at global route (was 0.15); the
       outer banks' pin channels widened from 12 to 20 um; the even spacing
       of cells along each fence box dropped
     - M2 guides in the hub corridors; markers in front of bank 3
   * - the routers run to their own end
     - a flow that stops the router is not a closure flow

Judged at placement, gain buffering stays: two trial placements without it
ended 48 ps and 180 ps short of setup (TNS -51 ns and -480 ns) with 14% SLVT,
against a met placement with 1.5% SLVT with it. Timing- and routability-driven
placement diverged at the top (GPL-0307), and timing-driven placement alone
left a repair buffer that no row could take (DPL-0036), so the top keeps plain
placement with its fences. Global route of the placed top with M2 0.5 and M3
0.35 held back still overflowed after 17 of the router's extra iterations;
0.35 and 0.25 ended without overflow after 10.

Slice
-----

r10 carried every slice change but the dont-use list, r11 all of them. Both
ran on seven threads (cores 7 to 13) beside other work; r10 was stopped once
its first pass had been measured, to free its cores for r11.

.. list-table::
   :header-rows: 1

   * - Slice
     - r08
     - r10
     - r11
   * - synthesized cells
     - 32,410
     - 32,410
     - 32,798
   * - cells after placement
     - 40,859
     - 40,889
     - 41,272
   * - hold buffers at the tree stage
     - 2,367
     - 625
     - 626
   * - cells after global route
     - 44,978
     - 42,735
     - 43,198
   * - global route (final): setup WNS at SS, hold at FF
     - +4.5, +8.0 ps
     - -1.3, +8.6 ps
     - -1.0, +5.6 ps
   * - detailed route, pass 0
     - 13,669 (re-run, 32 min)
     - 11,135 (34 min)
     - 9,528 (37 min)
   * - pass 1
     - 2,322 (69 min)
     - stopped
     - 1,107 (21 min)
   * - pass 2
     - 1,851 (57 min)
     -
     - 734 (34 min)
   * - pass 3, pass 4
     - stopped
     -
     - 16, then 0
   * - detailed route to its end
     -
     -
     - 2 h 29 min, 18.8 GB peak, no violation, no antenna violation

The router's own line at the end of r11:

.. code-block:: text

   [INFO DRT-0267] cpu time = 14:52:52, elapsed time = 02:28:38, memory = 16624.62 (MB), peak = 18823.14 (MB)
   router violations 0 after pass 64 (from 0), antenna violations 0

In r11's first pass the M2 end-of-line keep-outs fell to 2,715 (4,479 in r08)
and the M2 shorts to 745 (926). The padding and the dont-use list cost no
timing that the repairs could not win back: the routed and extracted slice
reads setup +14.6 ps at SS and hold +3.3 ps at FF before its ECO.

ECO, final stage and sign-off of the slice
------------------------------------------

The ECO with the default hold margin of 10 ps inserted 32 hold buffers and
changed the pins of 70 nets. Its router, keeping every other wire, ran its
first pass over the whole block: 39 minutes on seven threads and 1,321
violations, then 1,321 at 10% of its second pass, when it was stopped to
leave time for sign-off. So the router does not route an ECO incrementally
here, and an ECO that reroutes only what it changed is still open. The
slice that went on was the routed database itself: the ECO stage with a
margin of 0 found no endpoint to repair, changed no pin and kept every wire
(``eco: no net has changed pins, routing kept``), hold at FF being +3.3 ps on
the routed wires. The final stage, GDS and the three timing views, each in a
session of its own, followed.

.. code-block:: text

   final, flow's extraction:
   slow     setup WNS    10.2 TNS       0.0  hold WNS   28.6 TNS      0.0
   fast     setup WNS   179.4 TNS       0.0  hold WNS    4.6 TNS      0.0
   clock pin slew at typical 53.1 ps (u_flow_state.busy[145]$_SDFF_PN0_/CLK)

Cells by class (``scripts/cell_classes.py``), r09 against r11:

.. list-table::
   :header-rows: 1

   * - Class
     - r09 final
     - r11 synthesis
     - r11 final
   * - logic
     - 20,544
     - 21,174
     - 21,174
   * - buffers and inverters from synthesis
     - 5,973
     - 5,731
     - 5,731
   * - flops and clock gates
     - 5,888
     - 5,888
     - 5,888
   * - ties, taps
     - 26, 2,059
     - 1, 0
     - 26, 2,059
   * - port, repair, hold buffers
     - 262, 8,183, 2,979
     -
     - 262, 8,224, 761
   * - clock tree
     - 1,123
     -
     - 1,132
   * - total
     - 47,037
     - 32,794
     - 45,257

The first ``signoff run signoff/rps_slice.toml -j 7`` on r11 passed every
check but two kinds: the four rows of ``signoff/pending`` for routing, drc,
lvs and electrical, under which nothing failed any more, and the record,
whose wire length had moved. Its last lines:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 1236 s
           fail pending/*: nothing fails under the pending row rps_slice:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1368 s
           fail pending/*: nothing fails under the pending row rps_slice:drc: remove the row
           note: the deck ran on 38 of the die's 190 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1486 s
   figures: ... setup_slack_ns=0.01265 hold_slack_ns=0.004572 ... power_mw=36.569 ...
   SIGNOFF FAIL rps_slice (not signed off): 24 passed; failed: routing, drc, lvs, electrical, record

The four rows were removed and the run was repeated in full,
``signoff run signoff/rps_slice.toml -j 7 --record`` (about 26 minutes beside
the CI run):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1246 s
   PASS  gatesim      24 of 24 items passed, 1261 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rps_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +12.65 ps (SS), hold +4.57 ps (FF), port skew 16.3 ps,
clock slew 53.1 ps at TT, IR drop 0.56% (3.9 mV), power 36.6 mW (an estimate
on the macros' typical-only views), 0 drc violations in the 38 windows that
the deck ran on (11,609 markers in 14 rules that stock blocks break too, not
judged), lines 99.64% and branches 99.37%, mutants 30 of 30 and 18 of 20 in
control logic. Its bench does not check the rate with unequal weights, which
``make rate-check`` shows missed (design review D1 and D2). The project's own checks on r11's final data: the scan shift
simulation passes all four chains (5,619 flops), and ``check_targets.tcl``
passes every slice item.

Top
---

The top was rebuilt from synthesis with the new flow in ``build/rps_top_r10``
(cores 0 to 6, seven threads), against r09's slice views: synthesis 139 s,
power grid 92 s (every strap connected), scan 64 s, placement 300 s (43,543
cells, 22.0% of the spine, setup met on placement parasitics), tree 438 s.
After the tree and its repair the port registers stood within the limit:

.. code-block:: text

   slow (max) pkt_clk: 348 port registers, mean 546.2 ps, worst +31.2 ps at g_skid\[1\].u_skid/g_entry\[0\].entry_data\[12\]$_DFF_P_/CLK
   slow (max) fab_clk: 84 port registers, mean 129.6 ps, worst +18.1 ps at u_cfg_cross/request_wdata\[10\]$_DFF_P_/CLK
   fast (min) pkt_clk: 348 port registers, mean 285.6 ps, worst +24.5 ps at g_skid\[1\].u_skid/g_entry\[0\].entry_data\[12\]$_DFF_P_/CLK
   cts: slow WNS -1.4 TNS -1.4 hold -2.0, fast WNS 0.0 TNS 0.0 hold -1.5, cells 48,467

Global route with M2 and M3 held back ended without overflow, at setup
-138.2 ps and hold -32.6 ps on its parasitics. The hold repair on those
parasitics then found 987 endpoints and was still working (hold -1.0 ps at
SS) after about three hours, when the run was stopped to land this work; the
incremental global route after each of its moves makes it slow. The top was
not routed in detail, so whether the new derating clears the hub is not
known, nor the dense mesh's IR drop.

Not run or not finished
-----------------------

- The top's detailed route, ECO, final stage and sign-off with the new flow.
- Flat timing with r11's slice (the top was not rebuilt on it).
- The slice's ECO with a 10 ps hold margin (stopped after its first pass).
