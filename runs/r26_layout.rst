r26: layout of the current RTL to sign-off
==========================================

Both levels of both revisions laid out from their first stage on the RTL of
7a85688 (the reach of V and the next-context lookup at P3), with the flow of
c2bafbe (further attempts after a slice ECO round's leftover markers), in a
clean clone. ``make signoff`` ran the stages, the slice on cores 7 to 13 and
the top on cores 0 to 6, seven threads each. Its first start, on 2bae9f2,
took the flow's changes before the slice's stages after the provisional
views began, and was restarted after the slice's views as
``make signoff SIGNOFF_ARGS=--record`` (a7b5597), so that the four sign-off
runs wrote their figures to ``runs/signoff.csv``; every stage that had ended
stood. The two top sign-off runs ran as ``make signoff`` runs them, side by
side on cores 0 to 6 and 7 to 13; ``make signoff`` was then stopped, and
``make checks`` (core 14, started once the top's views stood) and
``make checks-flits`` (core 14, once the top's revision stood) ran by hand
beside them, with one sta thread each, so that the checks overlapped the
sign-off runs.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 130
     - 34,651 cells (34,647 by sign-off's count)
   * - floorplan to placement
     - 496
     - core 88.02 x 176.04 um, die 90.18 x 180.36 um (16,265 um2); 42,597 cells, setup met at placement
   * - clock tree
     - 483
     - setup -21.6 ps, hold -40.1 ps at SS (the flow's reading); 44,502 cells
   * - global and detailed route
     - 5,688
     - overflow 0, 795 of 795 macro pins reached; setup +2.6 ps and hold -39.5 ps at SS after repair, the hold misses on two inputs from ``desc_data`` into ``u_desc.spare_desc``; detailed route 0 violations after seven passes (10,227, 1,497, 845, 6, 1, 1, 0), 18.1 GB peak
   * - ECO, first round
     - 533
     - from the routed database: setup +1.8 ps, hold -29.0 ps at SS and -30.6 ps at FF on the extracted wires; 44 hold buffers; 100 nets routed again with 0 violations, 3 of them because their wiring entered the margins west and north of the core
   * - final, first round
     - 432
     - 7 threshold swaps; setup -4.4 ps at SS, so a second round followed
   * - ECO, second round
     - 453 and 521
     - from the first round's database: setup -14.5 ps at SS before repair (the final stage's swaps are not in it); 7 cells resized, 2 hold buffers. First attempt: 27 nets routed, one short on M2 between ``_29652_`` and ``_31119_`` left after pass 16; its nets and those of the cells within 1 um went to the second attempt (75 names, 62 wires cleared), which routed 89 nets with 0 violations
   * - final, second round
     - 425
     - 3 threshold swaps; setup +11.8 ps at SS, hold +24.4 ps at SS and +8.2 ps at FF by the flow's reading; 44,660 cells, 0.8% SLVT; the abstract equals the provisional one

The second round's first attempt is the failure that ``make signoff`` met on
2bae9f2, where a round after the first ran the ECO once, without further
attempts: the same 27 nets and one router violation.

Flit revision
-------------

``make eco-tree eco-synth eco-patch eco-route eco-final`` from the base
slice's ECO database: the revision synthesizes to 34,010 cells; the patch adds
38 cells and moves, resizes and removes none (``eco/check_patch.tcl``: PASS,
89 nets changed). Its route routed the 89 nets with 0 violations in its first
attempt (329 s). The final stage read setup +11.0 ps at SS and hold +8.3 ps at
FF, 44,698 cells.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 95
     - on the slice's provisional views
   * - floorplan to placement
     - 260
     - 43,594 standard cells, 6,578.7 um2 in 29,719.6 um2 of spine (22.1%); setup +4.7 ps at placement
   * - clock tree
     - 342
     - setup met at SS, hold -20.6 ps at SS and -2.3 ps at FF (the flow's reading)
   * - global route and repair
     - 599
     - overflow 0; setup -35.5 ps at SS (TNS -401.4 ps) after repair, hold +11.0 ps at FF
   * - detailed route
     - 6,105
     - 0 violations after seven passes (14,136, 2,173, 1,474, 43, 4, 4, 0), 21.6 GB peak
   * - ECO, first attempt
     - about 1,900
     - read setup -45.6 ps at SS (TNS -1,065.5 ps) and hold +7.6 ps at FF on the routed wires; 94 buffers and 61 resized drivers for slew, 9 more buffers on 12 nets, 15 hold buffers; setup and hold met on the estimate (hold +10.0 ps at FF); 398 nets routed again, 4 markers left at pass 16, whose nets went to the next attempt
   * - ECO, second attempt
     - about 1,565
     - 402 nets routed with 0 violations; the router's checker of the spliced wiring found 1 short on a rerouted net among its 583 markers, whose nets went to the next attempt
   * - ECO, third attempt
     - 1,568
     - 403 nets routed with 0 violations after its passes, 0 shorts on rerouted nets among the checker's 586 markers, 24.0 GB peak
   * - final and views
     - about 480, then about 240
     - 97 threshold swaps (L to SL); setup met at SS, hold +31.8 ps at SS and +10.4 ps at FF by the flow's reading; 49,270 cells without fill and taps; one timing view a corner, each in a session of its own

``make top-flits`` then streamed and wrote the views of the frozen top with
the revised slice (about 600 s).

Sign-off
--------

``signoff run --record`` on the four configurations, each on its own
``--out``. The clone lies outside the project's workplace, so ``lock`` had
nothing to compare there (N/A); ``signoff lock`` and ``make ci`` passed on the
same commit in the checkout.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - Other figures
   * - rps_slice
     - SIGNOFF PASS, 27 checks passed, 7 N/A
     - +11.8 (SS), +9.1 (FF); hold +24.4 at SS
     - 34,647 cells synthesized, 44,660 placed; clock slew 33.9 ps, port skew 20.6 ps; lines 99.30%, branches 98.79%; mutants 30 of 30 and 19 of 20 (survivor 94); gate-level 24 of 24; IR drop 0.56% (3.9 mV); drc and lvs pass
   * - rps_slice_flits
     - SIGNOFF PASS, 28 checks passed, 6 N/A
     - +11.0 (SS), +8.4 (FF)
     - 34,006 cells synthesized, 44,698 placed; frozen ports, pins, outline and clock tree pass (5 items)
   * - rps_top
     - SIGNOFF FAIL: ``electrical`` fails, 27 checks passed, 6 N/A
     - +5.5 (SS), +10.4 (FF); hold +31.8 at SS
     - slew at SS over the kit's 320 ps on 3 pins of the top's own cells in func and in shift: ``wire15046/A`` 379.8 ps, ``hold15050/Y`` 371.1 ps and ``u_cfg_regs/g_answer[3].answer[13]$_DFF_P_/D`` (353.0 ps in the final stage's report); 33,093 cells synthesized, 49,275 placed; clock slew 48.9 ps, port skew 36.2 ps; lines 98.55%, branches 97.79%; mutants 27 of 30 (survivors 1, 7, 18) and 20 of 20; gate-level 24 of 24; IR drop 1.38% (9.6 mV); drc and lvs pass
   * - rps_top_flits
     - SIGNOFF FAIL: ``electrical`` fails as in rps_top, 28 checks passed, 5 N/A
     - +5.5 (SS), +10.4 (FF); hold +31.8 at SS
     - the same 3 pins over the slew limit; frozen against the base top: 26 of 26 items pass; IR drop 1.38%

Two of the pins lie on one chain from a slice's configuration read data
(``slice_cfg_rdata[100]``) in the final netlist: ``hold15050`` (HB4xp67)
drives ``wire15046`` (BUFx2, SL), whose output feeds the hold buffer
``hold15051`` ahead of ``u_cfg_regs/g_answer[3].answer[4]``. The third is the
data input of ``answer[13]`` of the same answer register. The top's ECO judges slew on the estimate of the nets that it
changed, before they are routed: its check after the repair
(``reports/eco_slew_changed.rpt``) counted 10 nets over the limit, none of
them changed in that round, and these pins were not among them. On the
routed and extracted wires they are over the limit, as the final stage's
report (``reports/final_electrical.rpt``) also shows. Mending them needs the
top's ECO again (a stronger driver or a split of that net); it was not run.

The slack, IR drop and power figures that touch the macros rest on their
typical-only views and are estimates.

Project checks
--------------

``make checks CHECKS_CPUS=14 CHECKS_THREADS=1`` and, for the revision,
``make checks-flits CHECKS_CPUS=14 CHECKS_THREADS=1``:

- passed: scan shift through all 24 chains (4 in the slice of 1,285 flops
  each, 20 at the top), four-state reset simulation on the RTL and on Yosys's
  elaboration, ``make reset-pin`` (+889.2 ps setup, +4.5 ps hold), the
  slice's floorplan items (52.27% starting utilization, 4,657.8 um2 of cells;
  macro placement, pin sides, SLVT 0.8%), the top's edge margins (widest
  4.03 um), keep-out, orientation and pin items, SLVT 0.8% at the top (376 of
  49,275 cells); flat setup and hold (setup +5.5 ps at SS, hold +14.3 ps at
  SS and +8.9 ps at FF) and flat slew at FF.
- failed: flat slew at SS, 54 pins over the kit's 320 ps, up to 379.8 ps:
  51 inside slices 1 and 3 behind their ``desc_data`` pins (48 hold buffers
  and 3 input buffers) and the 3 pins of the top that its sign-off also
  fails; the north arm's bins, one of 41 empty at (94, 426) um; rate cases
  5, 6, 9 and 15 with the figures of ``signoff/pending``, the other 18 cases
  passing.
- ``make checks-flits``: the same items with the revised slice and the same
  figures (setup +5.5 ps and hold +14.2 ps at SS; 54 pins over the slew limit
  at SS, worst 379.8 ps), but for the starting utilization (52.29%, the patch
  +3.3 um2) and the slice's SLVT count (375 of 44,698 cells); it fails on the
  flat slew and the north arm's bin as ``make checks`` does.
