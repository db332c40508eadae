r28: layout of the allowance from the moves of V
===============================================

Both levels of both revisions laid out from their first stage on the RTL of
b826c28 (the lag allowance from the moves of V, design review D23 and D24), in
a clean clone, by ``make signoff SIGNOFF_ARGS=--record``. The clone took the
top's bin fill at placement (1bffea9) and the revision's model patch (0c31b18)
before the stages that read them began, so every stage ran the flow of
56aa75b. The slice ran on cores 7 to 13 and the top on cores 0 to 6, seven
threads each. Local CI ran beside the slice's first stages.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 119
     - 34,942 cells (34,938 by sign-off's count)
   * - floorplan to placement
     - 581
     - 42,866 cells, setup met at placement
   * - clock tree
     - 380
     - setup -33.0 ps at SS, hold +7.9 ps at FF (the flow's reading); 44,577 cells
   * - global and detailed route
     - 5,504
     - overflow 0, 795 of 795 macro pins reached; setup +0.3 ps, hold +29.5 ps at SS and +8.3 ps at FF after repair; detailed route 0 violations after seven passes (11,093, 1,384, 729, 9, 1, 1, 0), 18.0 GB peak
   * - ECO
     - 593
     - setup +4.5 ps at SS and hold +3.4 ps at FF on the extracted wires; 39 hold buffers; 121 nets routed again with 0 violations, one of them because its wiring entered the west margin
   * - final
     - 203
     - setup +9.4 ps at SS, hold +30.1 ps at SS and +7.1 ps at FF by the flow's reading, so no second round; 44,748 cells, 1.2% SLVT

The final stage's electrical report (``reports/final_electrical.rpt``) already
listed 8 pins over 320 ps at SS, up to 377.0 ps on ``_41548_/A2`` and
``_42285_/A2``, and two outputs over 23.04 fF (``_41543_/Y`` at 28.7 fF, an
AOI21x1 of the descriptor join logic, and ``_41535_/Y`` at 24.9 fF). The ECO's
report before repair read the same on the routed wires. Neither the ECO nor
the round condition of the final stage looks at slew or capacitance in the
slice, so the layout went on with them.

Flit revision
-------------

The revision synthesizes to 34,348 cells. The patch adds 40 cells and moves,
resizes and removes none (``eco/check_patch.tcl``: PASS, 93 nets changed). Its
route routed the 93 nets with 0 violations in the first attempt. The final
stage read setup +9.7 ps at SS and hold +6.8 ps at FF, 44,788 cells. The
base slice's electrical misses are in it unchanged.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 92
     - on the slice's provisional views
   * - floorplan to placement
     - 227
     - 43,586 standard cells, 6,576.9 um2 in 29,719.6 um2 of spine (22.1%); the bin fill moved ``g_skid[1].u_skid/write_pointer[5]`` 8.5 um into the empty bin at (94.2, 425.5) um; setup +5.5 ps at placement
   * - clock tree
     - 340
     -
   * - global route and repair
     - 577
     - overflow 0; setup -42.7 ps at SS (TNS -1,244.6 ps) after repair, hold +11.6 ps at FF
   * - detailed route
     - 5,639
     - 0 violations after seven passes (14,263, 2,209, 1,373, 24, 8, 8, 0), 21.6 GB peak
   * - ECO, first attempt
     - about 1,700
     - read setup -46.9 ps at SS (TNS -1,738.8 ps) and hold +1.0 ps at FF on the routed wires; 100 buffers and 64 resized drivers for slew on 91 nets, 2 more buffers on changed nets; met on the estimate (hold +10.0 ps at FF); 530 nets routed again, 3 markers left at pass 16 (shorts with held metal), whose nets went to the next attempt
   * - ECO, second attempt
     - 1,823
     - 533 nets routed with 0 violations, 0 shorts on rerouted nets among the checker's 514 markers, 23.7 GB peak
   * - final and views
     - 502, then about 240
     - 149 threshold swaps; setup +5.4 ps at SS, hold +23.8 ps at SS and +8.9 ps at FF by the flow's reading; no pin of the top's own cells or port over 320 ps, so no second round

``make top-flits`` then streamed and wrote the views of the frozen top with
the revised slice.

Sign-off
--------

``signoff run --record`` on the four configurations, each on its own
``--out``, as ``make signoff`` runs them. The clone lies outside the project's
workplace, so ``lock`` had nothing to compare there (N/A).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - Other figures
   * - rps_slice
     - SIGNOFF FAIL: ``electrical`` fails, 26 checks passed
     - +9.2 (SS), +7.3 (FF)
     - slew at SS over 320 ps on 8 pins, up to 377.0 ps (``_41548_/A2``, ``_42285_/A2``), capacitance over 23.04 fF on 3 outputs at every corner, up to 28.3 fF at SS (``_41543_/Y``), in func and in shift; 34,938 cells synthesized; clock slew 39.9 ps, port skew 11.3 ps; lines 99.30%, branches 98.82%; mutants 30 of 30 and 19 of 20 (survivor 94); gate-level 24 of 24; IR drop 0.56% (3.9 mV); drc and lvs pass
   * - rps_slice_flits
     - SIGNOFF FAIL: ``electrical`` fails as in rps_slice, 27 checks passed
     - +9.8 (SS), +6.9 (FF)
     - the same pins (up to 377.2 ps and 28.3 fF); 34,344 cells synthesized; frozen ports, pins, outline and clock tree pass (5 items)
   * - rps_top
     - SIGNOFF FAIL: ``clocks`` and ``levels`` fail, 26 checks passed
     - +5.4 (SS), +8.7 (FF); hold +23.8 at SS
     - clock slew at TT 120.4 ps against 60 ps on one pin, ``g_skid[0].u_skid/read_pointer[3]``; ``levels`` fails because rps_slice fails; data slew and capacitance pass (worst 299.8 ps); port skew 50.7 ps at SS; lines 98.56%, branches 97.82%; mutants 27 of 30 (survivors 1, 7, 18) and 20 of 20; gate-level 24 of 24; IR drop 1.38% (9.65 mV on VSS, 1.26% on VDD); power 169.6 mW (estimates); drc and lvs pass
   * - rps_top_flits
     - SIGNOFF FAIL: ``clocks`` and ``levels`` fail as in rps_top, 27 checks passed
     - +5.4 (SS), +8.7 (FF)
     - the same clock pin; the frozen items pass

The slice's misses sit on two nets of the descriptor join logic: an AOI21x1
(``_41543_``) drives two AOI21 inputs over a long routed wire. The route
stage's repair saw them on estimates only, and neither the slice's ECO nor its
final stage repairs slew or capacitance on the extracted wires, although the
final stage reports them.

The top's clock pin is a skid read pointer that the clock tree stage left on
``clknet_4_10__leaf_pkt_clk``, a net of the tree's fourth level that drives 11
leaf buffers, instead of a leaf net (in r26 the same flop sat on
``clknet_leaf_60_pkt_clk``). It is on that net from the clock tree database
on, so no later stage moved it there. Nothing in the top's flow reads the
clock slew at register pins against the 60 ps target.

Project checks
--------------

``make checks`` ran after the two top sign-off runs, as ``make signoff``
orders it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passes: the slice's 4 chains (5,148 flops) and the top's 20 chains on the final netlists
   * - four-state reset simulation, reset pin
     - pass (``fab_rst_n``: setup +889.2 ps, hold +4.5 ps on ``fab_clk``)
   * - flat timing
     - fails on slew: 80 pins over 320 ps at SS, up to 464.6 ps on ``u_slice3/hold12140/A``, and 5 at FF, up to 388.0 ps; setup +5.4 ps at SS, hold +7.1 ps at SS and +4.0 ps at FF
   * - targets
     - pass: starting utilization 52.29% (4,661.1 um2 of cells), SLVT 1.2% in the slice and 0.9% of the top's 49,312 cells, widest edge margin 4.03 um, every bin of the hub (110), the north arm (41) and the south arm (48) holds a cell, keep-out and pin sides
   * - rate check
     - fails cases 5, 6, 9 and 15, with the lines of ``make rate-check`` at b826c28; cases 1 to 4, 7, 8, 10 to 14 and 16 to 24 pass

Of the 80 flat slew pins, 32 are the slice's own misses, 8 in each of the four
slices. The other 48 are the inputs of 44 hold buffers and 4 input buffers
behind the descriptor pins of slices 1 and 3, as in r27 (51 pins, up to
376.3 ps), and the worst of them is now 464.6 ps. Read on r27's final top
with the slice's slow view, the slew at those slice pins was already up to
375.8 ps, and the slice adds less than 1 ps inside. With ``max_transition :
320`` on every input pin of a copy of that view, the same timing finds 88
slice pins over the limit, up to 455.3 ps on ``cfg_wdata``. A library
``default_max_transition`` in the view is not applied to the pins.

Slew step in the slice's ECO, after r28
---------------------------------------

Commit 70d67e0 runs the top's slew step (``flow/eco_slew.tcl``) first in the
slice's ECO, with capacitance violators read as well. It was run on a scratch
copy of r28's routed slice database with two threads. The step found the 6
nets of the violators and put 8 buffers on them, and the first attempt's
scratch route of 135 nets left one marker. The second attempt, with the nets
in and beside that marker cleared, routed 193 nets with 0 violations. The
final stage then read setup +9.4 ps at SS and hold +7.1 ps at FF, 44,756
cells, and its electrical report lists no pin over the slew or capacitance
limit. That database was not taken to sign-off, and r28's layout was not
made again with the step.

``make checks-flits`` then gave the same: scan and reset pass, flat timing
fails on the same 80 pins at SS and 5 at FF (setup +5.4 ps at SS, hold +7.0 ps
at SS and +4.2 ps at FF), and the targets pass, with a starting utilization
of 52.31% that counts the patch's 3.3 um2.
