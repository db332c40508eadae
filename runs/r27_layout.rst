r27: the top's second ECO round, and sign-off of all four configurations
=======================================================================

The layout of r26 (RTL of 7a85688) taken on with the flow of c3a27c0, in
which the top's final stage writes ``reports/final_summary.rpt`` and a
further top ECO round follows while it reads negative slack at a corner or a
pin of the top's own cells or a port over 320 ps on the extracted wires.
``make signoff SIGNOFF_ARGS=--record`` ran in r26's clone, at that commit,
with r26's stage databases in place, the slice on cores 7 to 13 and the top
on cores 0 to 6, seven threads each. Make rebuilt what the new flow's
files changed: the top's final stage and what follows it. Every earlier
stage of both levels stood as r26 left it (:doc:`r26_layout`), and so did
the flit revision's databases; the revision's source copy was made again,
since it holds the flow, and its stages found nothing to do. The four
sign-off runs, ``make checks`` and ``make checks-flits`` ran as
``make signoff`` runs them.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - final, first round
     - 512
     - from r26's ECO database, as in r26: 97 threshold swaps, setup +5.5 ps
       at SS, hold +31.8 ps at SS and +10.4 ps at FF; 3 pins over 320 ps on
       the extracted wires (``wire15046/A`` 379.8 ps, ``hold15050/Y``
       371.1 ps, ``u_cfg_regs/g_answer[3].answer[13]$_DFF_P_/D``
       353.0 ps), so a second round followed
   * - ECO, second round, first attempt
     - about 900
     - from a copy of the first round's database: setup -22.8 ps at SS
       (TNS -27.1 ps) on the routed wires, since the final stage's swaps are
       not in it; the slew step on the extracted wires took 4 nets (2
       drivers resized, 5 buffers); repair_design 1 resized and 1 buffer;
       setup 18 cells resized (17 of them threshold swaps) and 5 pin swaps;
       1 hold buffer; 73 nets with changed pins, one short on M2 between
       ``u_credit/_2741_`` and ``eco_slew_net15066`` left after pass 16
   * - ECO, second round, second attempt
     - 1,089
     - with the short's nets cleared as well: 75 nets routed with 0
       violations, 0 shorts on rerouted nets among the checker's 581
       markers, 0 antenna violations, 23.6 GB peak
   * - final, second round
     - 550
     - 18 threshold swaps; setup +5.9 ps at SS, hold +31.8 ps at SS and
       +10.4 ps at FF by the flow's reading; no pin of the top's own cells
       or port over 320 ps; 49,277 cells without fill and taps
   * - views, GDS, ``make top-flits``
     - about 1,000 in all
     - one timing view a corner, each in a session of its own; the frozen
       top with the revised slice

Sign-off
--------

``signoff run --record`` on the four configurations, each on its own
``--out``. The clone lies outside the project's workplace, so ``lock`` had
nothing to compare there (N/A); ``signoff lock`` passes in the checkout.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - Other figures
   * - rps_slice
     - SIGNOFF PASS, 27 checks passed, 7 N/A
     - +11.8 (SS), +9.1 (FF); hold +24.4 at SS
     - 34,647 cells synthesized, 44,660 placed; clock slew 33.9 ps, port
       skew 20.6 ps; lines 99.30%, branches 98.79%; mutants 30 of 30 and 19
       of 20 (survivor 94); gate-level 24 of 24; IR drop 0.56% (3.9 mV);
       drc and lvs pass
   * - rps_slice_flits
     - SIGNOFF PASS, 28 checks passed, 6 N/A
     - +11.0 (SS), +8.4 (FF)
     - 34,006 cells synthesized, 44,698 placed; the frozen items pass
   * - rps_top
     - SIGNOFF PASS, 28 checks passed, 6 N/A
     - +5.9 (SS), +10.4 (FF); hold +31.8 at SS
     - ``electrical`` passes; 33,093 cells synthesized, 49,282 placed; clock
       slew 48.9 ps, port skew 36.1 ps; lines 98.55%, branches 97.79%;
       mutants 27 of 30 (survivors 1, 7, 18) and 20 of 20; gate-level 24 of
       24; IR drop 1.38% (9.6 mV); power 169.4 mW; drc (3,449 s) and lvs
       pass
   * - rps_top_flits
     - SIGNOFF PASS, 29 checks passed, 5 N/A
     - +5.9 (SS), +10.4 (FF); hold +31.8 at SS
     - the frozen items against the base top pass; IR drop 1.38%; power
       169.4 mW

The slack, IR drop and power figures that touch the macros rest on their
typical-only views and are estimates.

Project checks
--------------

``make checks`` and ``make checks-flits``, as ``make signoff`` runs them
after the four sign-off runs:

- passed: scan shift through all 24 chains (4 in the slice of 1,285 flops
  each, 20 at the top), four-state reset simulation on the RTL and on Yosys's
  elaboration, ``make reset-pin`` (+889.2 ps setup, +4.5 ps hold), the
  slice's floorplan items (52.27% starting utilization; macro placement, pin
  sides, SLVT 0.8%), the top's edge margins (widest 4.03 um), keep-out
  (placement blockage at (100.212, 260.416) to (125.212, 285.416) um, no
  cell and no wire below M5 inside), orientation and pin items, SLVT 0.6% at
  the top (315 of 49,282 cells); flat setup and hold (setup +5.9 ps at SS,
  hold +14.4 ps at SS and +8.9 ps at FF) and flat slew at FF.
- failed: flat slew at SS, 51 pins over the kit's 320 ps, up to 376.3 ps, all
  inside slices 1 and 3 behind their ``desc_data`` pins (48 hold buffers and
  3 input buffers); the top's own pins, which r26 failed, are no longer
  among them. The north arm's bins, one of 41 empty at (94, 426) um. Rate
  cases 5, 6, 9 and 15 with the figures of ``signoff/pending``, the other
  18 cases passing.
- ``make checks-flits``: the same items with the revised slice (setup
  +5.9 ps and hold +14.3 ps at SS, hold +8.8 ps at FF; 51 pins over the slew
  limit at SS, worst 376.3 ps), the starting utilization 52.29% (the patch
  +3.3 um2) and the slice's SLVT count 375 of 44,698 cells; it fails on the
  flat slew and the north arm's bin as ``make checks`` does.

``make signoff`` ended with status 1 on the two check targets; its summary
(``build/signoff/summary.txt``) gave PASS for every layout part and for the
four sign-off runs, and FAIL for ``make checks`` and ``make checks-flits``.

The final stage's list of slew violators stops on a line of the report that it
cannot read: given a report whose violator line lacks the parentheses round
``VIOLATED``, it failed with "unparsed line". The Makefile's condition for a
further round held on the first round's summary (3 violators), as the second
round shows.
