Runs
====

Each row is one run of the flow or of a trial that decided something. Timing
is at the slow corner (SS, 0.63 V, 100 C) with the project's SDC, 5% derate and
10% on the macros, ideal clocks and placement parasitics unless the record says
otherwise. Figures from the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - rps_slice
     - synthesis, CONTEXTS 256, 512, 768
     -
     -
     -
     -
     -
     - 24,790 / 31,703 / 38,861 cells
     - :doc:`r01_contexts`
   * - r02
     - rps_slice
     - global and detailed placement
     - 0
     - 0
     - +9.9
     - not routed
     - not routed
     - 40,162 cells, 9,156 um2 with macros, die 89.64 x 179.28 um
     - :doc:`r02_slice_place`
   * - r03
     - rps_top
     - global and detailed placement
     - 0
     - 0
     - +4.83
     - not routed
     - not routed
     - 31,163 cells, die 217.13 x 434.27 um
     - :doc:`r03_top_place`
   * - r04
     - rps_slice
     - clock tree and global route (commits 4961400 and 697324b); detailed route stopped
     - +5.8 / +16.0
     - 0
     - +7.1 / +8.5 (fast)
     - 0
     - not finished
     - 43,408 / 44,946 cells
     - :doc:`r04_slice_tree_route`
   * - r05
     - rps_top
     - clock tree and global route (4961400); scan stage and placement (7a6f432)
     - -26.2 (global route); 0 (placement)
     - -48.8; 0
     - +7.6 (fast); +10.6
     - 0
     - not finished
     - 36,117 / 43,413 cells
     - :doc:`r05_top_tree_route`
   * - r06
     - rps_slice, rps_top
     - both rebuilt on 7a6f432 to global route; detailed route unfinished
     - slice +15.2; top -34.7
     - slice 0; top -631.0
     - slice -2.1 (fast); top +2.3 (fast)
     - 0 at both levels
     - not finished
     - slice 44,553; top 53,470 cells
     - :doc:`r06_rtl_7a6f432`
   * - r07
     - rps_slice, rps_top
     - detailed route (first pass); ECO round not finished
     - slice +20.5 routed; top -30.3 routed
     - slice 0; top -875.6 routed
     - slice -17.9 (fast) routed; top +7.7 (fast)
     - 0 at both levels
     - slice 15,606, top 18,362 router violations after the first pass
     - slice 44,730 cells before the ECO
     - :doc:`r07_first_full_pass`
   * - r08
     - rps_slice, rps_top
     - both rebuilt from synthesis to GDS; first full ``signoff run`` at each level
     - slice +16.2 routed; top +1.2 final
     - 0 at both levels
     - slice +4.5 (fast) routed; top +10.5 (fast) final
     - 0 at both levels
     - slice 1,851 and top 18,103 router violations in the final databases
     - slice 44,978 cells; top 53,381 cells
     - :doc:`r08_signoff_pass`
   * - r09
     - rps_slice, rps_top
     - ECO rounds on r08's routed databases; full ``signoff run`` at each level recorded
     - slice +16.2; top +3.7 (sign-off)
     - 0 at both levels
     - slice +7.0 (FF); top -5.0 (FF, sign-off), -33.4 (FF, flat)
     - 0 at both levels
     - sign-off's markers: slice 1,669 routing, 54 drc; top 14,177 routing, 1,069 drc
     - slice 44,978 cells; top 53,722 cells
     - :doc:`r09_signoff_record`
   * - r10
     - rps_slice, rps_top
     - slice: placement with padding, macro clock lead and hold cells, first router pass (stopped after it); top: rebuilt with the dense mesh, port-register balancing and held-back M2 to global route, whose hold repair was stopped
     - slice -1.3 (global route); top -1.4 (tree)
     - slice -1.3; top -1.4 (tree)
     - slice +8.6 (fast, global route); top -2.0 (tree)
     - 0 at both levels
     - slice 11,135 router violations after pass 0
     - slice 42,735 cells; top 48,467 cells after the tree
     - :doc:`r10_routing`
   * - r11
     - rps_slice
     - rebuilt from synthesis without AO221 and AO32; detailed route to its end; final, GDS, views; full ``signoff run``
     - +12.7 (sign-off)
     - 0
     - +4.6 (FF, sign-off)
     - 0
     - 0 router violations after five passes; sign-off's routing, drc and lvs pass
     - 45,257 cells; die 16,265 um2
     - :doc:`r10_routing`
   * - r13
     - rps_slice, rps_slice_flits
     - slice rebuilt from synthesis; ECO routing only the changed nets, hold margin 10 ps inside the slice; flit revision as an ECO on it
     - base +10.9, revision +10.4 (sign-off)
     - 0
     - base and revision +10.1 (FF, sign-off)
     - 0
     - 0 router violations; ECO 38 and 79 nets rerouted against the held wiring
     - revision: 34 cells added, 0 moved
     - :doc:`r13_eco`
   * - r14
     - rps_slice, rps_slice_flits, rps_top, rps_top_flits
     - both levels of both revisions from an empty build; top placed and routed on the slice's provisional views while the slice routed; top detailed route to its end; top ECO against the held wiring; full ``signoff run`` of all four
     - slice +10.9 (sign-off); top +3.8 (sign-off)
     - 0
     - slice +10.1 (FF, sign-off); top +8.9 (FF, sign-off)
     - 0 at both levels
     - 0 router violations at both levels (top: eight passes); sign-off drc and lvs pass at both levels
     - slice 43,251 cells; top 49,099 cells without fill and taps
     - :doc:`r14_both_levels`
   * - r15
     - rps_top, rps_top_flits, rps_slice
     - top ECO and final again on r14's routed top, with a slew step on the extracted wires (attempts A to C1); revision's top database from the frozen DEF; sign-off of the top, the slice and its ``--release``
     - top +4.0 (sign-off)
     - 0
     - top +8.0 (FF, sign-off)
     - not rerun (r14's route)
     - 0 router violations in the ECO's scratch route; sign-off drc pass, lvs pass
     - top 49,166 cells without fill and taps
     - :doc:`r15_top_slew`
   * - r16
     - rps_slice, rps_slice_flits, rps_top
     - both levels from an empty build on the RTL changed after the freeze; the slice and its revision signed off; the top routed, its ECO stopped
     - slice +9.5 (sign-off); top -28.1 (routed, before ECO)
     - 0
     - slice +10.0 (FF, sign-off)
     - 0 at both levels
     - slice 0 after seven passes; top 0 after detailed route
     - slice 45,618 cells
     - :doc:`r16_new_rtl`
   * - r17
     - rps_top, rps_slice, rps_slice_flits
     - r16's build continued: the top's ECO (repair_design off the slices' pins), final stage, views and revision's top; sign-off of both slices with the current bench and of the top
     - top -19.0 (sign-off, 71 endpoints)
     - top -343
     - top +10.9 (FF, sign-off)
     - not rerun (r16's route)
     - 0 in the ECO's scratch route; sign-off routing and lvs find one short
     - top 49,206 cells without fill and taps
     - :doc:`r17_top_eco`
   * - r18
     - rps_slice, rps_slice_flits, rps_top, rps_top_flits
     - every level of both revisions from an empty build; the top's ECO checks the spliced wiring for shorts and its final stage swaps thresholds; all four configurations signed off, then released on the top's final stage made again
     - slice +9.5; top +0.5, then +5.2 with the corrected threshold step (sign-off)
     - 0
     - slice +10.0, top +10.9 (FF, sign-off)
     - 0 at both levels
     - slice 0 after seven passes; top 0 after detailed route and in the ECO; sign-off routing, drc and lvs pass at both levels
     - slice 43,559 placed cells; top 49,216
     - :doc:`r18_clean_build`
   * - r19
     - rps_top, rps_slice (scratch), rps_slice_flits, rps_top_flits
     - r18's layouts with the revision's checks and a flat slew check; the top rebuilt from placement with slice pins buffered, routed and signed off but for two slew pins, and not kept; the slice with the rate rules laid out in a scratch build
     - top 0.0 (final stage, not kept); scratch slice -1.1
     - scratch slice -2.2
     - top +10.3 (FF, final stage, not kept)
     - not read
     - top 0 after detailed route (4,434 s) and in the ECO; its second ECO round left one short
     - revision's starting utilization 52.11%
     - :doc:`r19_revision_checks`
   * - r20
     - both
     - the repaired RTL: slice to its final stage, with a die over the outline's limit (the floorplan rule is mended); the top to detailed routing
     - slice +6.9 (final stage, flow's reading); top -48.5 at global route
     - top -2,171.7 at global route
     - slice +4.2 (FF, final stage)
     - 0 at both levels
     - slice 0 after 13 passes (10,013 s)
     - slice die 16,460 um2
     - :doc:`r20_rtl_repairs`
   * - r21
     - both
     - r20's RTL on r18's outline: both slices to sign-off; the top to detailed routing (0 violations, 9,833 s) after a first attempt was killed for memory
     - slice +7.9, revision +7.8 (sign-off); top -57.4 at global route
     - top -3,649.6 at global route
     - slice +10.0 (FF, sign-off)
     - 0 at both levels
     - slice 0 after seven passes (10,485 s); top 0 after seven passes (9,833 s)
     - slice die 16,265 um2, 44,066 cells
     - :doc:`r21_layout`
   * - r22
     - both
     - the RTL of D18, D19 and D21: both levels of both revisions to sign-off: both slices SIGNOFF PASS, both tops SIGNOFF FAIL on the slew of three of the top's own pins at SS (up to 379.8 ps); make checks fails the flat slew, one plain-channel bin and rate cases 5, 6, 9 and 15
     - slice +8.6, revision +8.8, top +6.9 (sign-off)
     - 0 at both levels (sign-off)
     - slice +8.9, top +3.6 (FF, sign-off)
     - 0 at both levels
     - slice 0 after five passes (8,388 s); top 0 after eight passes (9,584 s); 0 in every ECO
     - slice die 16,265 um2, 44,125 cells; top 49,330 cells
     - :doc:`r22_layout`
   * - r23
     - both
     - the RTL of the lag limit (44c78f6): the slice to sign-off (SIGNOFF PASS); the revision's slice passes 28 checks and fails the record (33,433 synthesized cells against r22's 34,310); the top through detailed routing, its ECO's first route attempt left 7 violations; not continued, because its stage databases did not outlast the session and the RTL changed again (a20a3bb). A first start on 55f6875 was stopped at the slice's floorplan, whose die came to 16,460 um2
     - slice +10.8 (sign-off)
     - slice 0 (sign-off)
     - slice +10.0 (FF, sign-off)
     - 0 at both levels
     - slice 0 after seven passes (8,537 s); top 0 after its detailed route
     - slice die 16,265 um2, 43,815 cells
     - :doc:`rtl_changes`
   * - r24
     - both
     - the RTL of the reach (a20a3bb): the slice through detailed routing and its final stage, the top through detailed routing on the slice's provisional views; stopped in the slice's second ECO round, because the final stage read setup -26.5 ps at SS on the next-context lookup at P2, which the ECO's own timing read as met
     - slice -26.5 (final stage, after the first ECO round); top -79.3 (global route, after repair)
     - slice -52.9
     - slice +9.5 (FF, final stage)
     - 0 at both levels
     - slice 0 after seven passes; top 0 after its detailed route
     - slice die 16,265 um2, 45,146 cells (final stage)
     - :doc:`rtl_changes`
   * - r25
     - both
     - the RTL of 7a85688, the lookup compared at P3: stopped with the session in detailed routing at both levels (slice 845 violations after three passes, top 14,136 after its first); the slice's global route left hold at -39.5 ps at SS on input paths from ``desc_data`` to ``spare_desc``, which the flow's repair could not meet within its margin
     - slice +2.6, top -35.5 (global route, after repair)
     - slice 0.0, top -401.4
     - slice -39.5 (SS), -37.7 (FF); top +11.0 (FF)
     - 0 at both levels
     - not finished
     - slice 4,657.8 um2 of cells (52.27%)
     - :doc:`rtl_changes`
   * - r26
     - both
     - the RTL of 7a85688 with the flow of c2bafbe: both levels of both revisions to sign-off: both slices SIGNOFF PASS, both tops SIGNOFF FAIL on the slew of three of the top's own pins at SS (up to 379.8 ps); the slice's second ECO round met one short in its scratch route and routed clean in its second attempt; make checks and make checks-flits fail the flat slew, one plain-channel bin and, in make checks, rate cases 5, 6, 9 and 15
     - slice +11.8, revision +11.0, top +5.5 (sign-off)
     - 0 at both levels (sign-off)
     - slice +9.1, top +10.4 (FF, sign-off)
     - 0 at both levels
     - slice 0 after seven passes (5,688 s); top 0 after seven passes (6,105 s); 0 in every ECO's last attempt
     - slice die 16,265 um2, 44,660 cells; top 49,275 cells
     - :doc:`r26_layout`
   * - r27
     - both
     - r26's layout taken on with the flow of c3a27c0 in the same clone: the top's final stage read 3 of its own pins over 320 ps at SS, and a second top ECO round, from the first round's database, mended them on the extracted wires (4 nets, 5 buffers, 2 drivers resized; 75 nets routed with 0 violations in its second attempt); all four configurations SIGNOFF PASS; make checks and make checks-flits fail the flat slew (51 pins inside slices 1 and 3), one plain-channel bin and, in make checks, rate cases 5, 6, 9 and 15
     - slice +11.8, revision +11.0, top +5.9 (sign-off)
     - 0 at both levels (sign-off)
     - slice +9.1, top +10.4 (FF, sign-off)
     - 0 at both levels
     - top's second ECO round 0 in its second attempt; every other stage as in r26
     - slice die 16,265 um2, 44,660 cells; top 49,282 cells
     - :doc:`r27_layout`
   * - r28
     - both
     - the RTL of b826c28 with the flow of 56aa75b, from a clean clone: both levels of both revisions to sign-off; both slices SIGNOFF FAIL on electrical (8 pins up to 377.0 ps, 3 outputs up to 28.3 fF at SS), both tops SIGNOFF FAIL on clocks (one register clock pin 120.4 ps at TT) and levels; the top's bin fill at placement filled the north arm's empty bin
     - slice +9.2, revision +9.8, top +5.4 (sign-off)
     - 0 at both levels (sign-off)
     - slice +7.3, top +8.7 (FF, sign-off)
     - 0 at both levels
     - slice 0 after seven passes (5,504 s); top 0 after seven passes (5,639 s); 0 in every ECO's last attempt
     - slice die 16,265 um2, 44,748 cells; top 33,093 cells synthesized
     - :doc:`r28_layout`
