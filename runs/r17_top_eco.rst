r17: the top on the current RTL finished and signed off
=======================================================

r16's build continued at the commit that lands this record. The slice, the
flit revision's slice and the top's stages up to detailed routing are r16's
(``make signoff`` from an empty ``build/`` at 69b3412, on the RTL of today).
This run made the top's ECO, final stage and views, the revision's top, every
sign-off configuration with the current bench, and the project's own checks.
The slice ran on cores 7 to 13 and the top on cores 0 to 6, seven threads
each.

Slice sign-off with the current bench
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``rps_slice``, ``--record``
     - SIGNOFF PASS, 28 checks, 1,494 s; setup +9.5 ps at SS, hold +10.0 ps at FF, 36.4 mW (estimate); mutants: survivor 94 only
   * - ``rps_slice_flits``, ``--record``
     - SIGNOFF PASS, 29 checks with frozen, 1,335 s for mutants; setup +8.9 ps at SS, hold +10.0 ps at FF

Every recorded figure equals r16's, so ``runs/signoff.csv`` did not change.

Top ECO
-------

The ECO starts from r16's routed top (setup -28.1 ps at SS, TNS -514.7 ps,
hold +19.6 ps at SS and -0.9 ps at FF on the extracted wires). After its
repair it reads setup 0.0 ps and hold +27.0 ps at SS and +10.5 ps at FF in
every attempt below. The slew step on the extracted wires buffered 81 nets
(58 drivers resized, 92 buffers).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Nets routed again
     - Scratch route markers by pass
     - Outcome
   * - A0
     - flow of 97b0d05 (``repair_design`` on every net)
     - 614 (repair: 124 buffers on 126 nets)
     - 7,859, 1,038, 717, 323, 259, 206, 192, 187, 183, 157, 109, 105, 98, 98, 69, 63, 63
     - 63 left after pass 16 (about 6,860 s for the stage, 6,430 s of it in the scratch route)
   * - A1
     - as A0, with the 32 routed nets of A0's markers cleared
     - 646
     - 8,164, 1,340, 763, 376, 305, 264, 237, 212, 206, 205, 186, 179, 164, 141, 135, 123, 121
     - 121 left after pass 16 (about 4,000 s); the third attempt was stopped at its start
   * - B0
     - ``repair_design`` leaves the nets into the slices' pins alone, in a copy of the build on cores 7 to 13, 24 passes
     - 385 (repair: 8 buffers on 13 nets)
     - 3,633, 291, 134, 19, 7, 7, 7, 7, 7, 7, 7, 13, 10, ...
     - 10 left after pass 24, single M2 shorts spread over the hub
   * - B1
     - as B0, with the 14 nets of B0's markers cleared (7 of them not already changed), 16 passes, on cores 0 to 6 in the build itself
     - 392
     - 3,745, 277, 136, 9, 8, 8, 0
     - clean, 1,804 s for the stage

Of A0's 63 markers, 52 lay in one 10 um bin at (120, 180) um, the north-west
corner of slice 3. They were shorts and spacing errors between held wires of
the slice's configuration and descriptor pins and the new nets from
``repair_design``'s buffers (``wire15374`` and its kin, BUFx2 at x = 92 to
102 um driving ``u_slice3/desc_data`` pins 70 to 80 um east, round the slice's
corner). The design limit of 320 ps that the flow sets from placement on
(cd798dd) reaches the slices' pins here through the extracted wires, so
``repair_design`` found 127 slew violations and buffered 126 nets, against 6
in r15 before that limit. The slew step already leaves those pins out,
because the slices' views carry no limit and sign-off does not judge them.
B holds the nets into the slices' pins out of ``repair_design`` as well.

Final top
---------

The final stage (375 s) reads on its own extraction setup -19.0 ps at SS (TNS
-44.5 ps, four skid read pointers of slice 2), hold +27.3 ps at SS and +9.4 ps
at FF, and 49,206 cells without fill and taps. The worst path runs from
``u_credit/debit_ok[3]`` through a hold buffer, the merge's grant logic and
``gain631`` (a BUFx2 that the repair had turned to SLVT) over a 75 ps wire to
``g_skid[2]``. The ECO read 0.0 ps there before its route, on a timing in
which every net that it had changed had lost its extracted wire. The revision's top was written by
``make top-flits`` (views of the three corners and the GDS).

Every pin of the top's own cells meets the slew limit on the final stage's
extraction. 75 of the slices' input pins stand over 0.32 ns at SS (up to
0.519 ns, ``cfg_wdata`` of all four slices and ``desc_data`` of slices 1 and
3). The slices' views carry no limit there, and sign-off does not judge them.

Top sign-off
------------

``signoff run signoff/rps_top.toml`` (cores 0 to 6, seven jobs, without
``--record``, 4,307 s to its last check), with rows for slack, routing and lvs
entered in ``signoff/pending`` while it ran. Its verdict is ``SIGNOFF FAIL``:
26 checks pass, slack is open, and routing, lvs and record fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: setup -19.0 ps at SS in ``func`` on 71 of 14,891 endpoints (TNS -343 ps), the four skid read pointers of slice 2 from ``u_credit/debit_ok[3]`` and input paths from ``get_ready`` (up to -14.3 ps) and ``desc_data[101]`` (-17.4 ps); hold +27.3 ps at SS and +10.9 ps at FF; setup at FF +229.5 ps; ``shift`` passes
   * - routing, lvs
     - fail: one short on V2 at (141.45, 218.24) um between ``u_credit/g_bank[2].u_bank/_0973_`` and ``_3343_``
   * - electrical
     - pass (13 items), the pending row of r15's slew removed
   * - every other check run
     - pass: design, bench (16 items), coverage (99.06% of lines, 98.18% of branches), mutants (27 of 30, 20 of 20 in control logic), gatesim (24 runs), equiv, rtl, structure, crossings, clocks, sdc, constrained, exceptions, corners, parasitics, placement, size, grid, macros, power (171 mW, estimate), ir (1.27% on VDD, 1.39% on VSS, estimates), drc, levels, goals
   * - record
     - fail, as a run without ``--record`` does after a change: four new bench figures are not in ``runs/signoff.csv``, and setup slack (-19.0 ps) is not within 2% of the period of r15's +4.0 ps

The input paths count from ``u_cfg_regs/g_answer[1].answer[7]``, whose clock
arrives at 0.574 ns at SS, the mean of the top's registers as sign-off reads
it, and the clock of ``u_desc_port/desc_ready`` arrives 59 ps earlier. The
ECO read its SDC before it read the extracted wires, so its reference pin was
chosen on other delays, and it read these paths as met. The ECO and final
stages now read the SDC again once the wires are loaded. A run of the ECO with
that change (on a copy of the build, cores 7 to 13) read setup -28.1 ps and
TNS -760.7 ps on the routed wires, where the earlier order read -514.7 ps,
repaired to 0.0 ps, and changed 423 nets. Its scratch route kept 7 markers
after 16 passes, and the second attempt, with those nets cleared, stood at 8
after its fourth pass when this record was written; it is not part of these
figures.

The short lies inside the footprint of ``u_credit/g_bank[2].u_bank/_7454_``,
which the ECO upsized (NAND3x1 to NAND3x2) and detailed placement moved by
1.5 um. ``_0973_``, on that cell's pin A, was routed again, and ``_3343_`` was
held. The scratch route ended with no marker there; why was not traced.

Own checks
----------

``make checks`` (core 14, one thread) fails on two of its checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - pass: 4 chains of the slice, 20 chains of the top on the final netlists
   * - reset simulation
     - pass, on the RTL and on Yosys's elaboration
   * - flat timing
     - fail at SS in ``func``: setup -19.0 ps (TNS -343.0 ps), the top's paths above; hold +12.4 ps at SS and +4.3 ps at FF; ``shift`` and FF pass
   * - target checks
     - pass at both levels; the north arm's 41 bins all hold logic cells (r14 left one empty)
   * - rate check
     - fail: cases 5 (435.5) and 6 (474.0), design review D3 and D13


Not run
-------

- ``signoff run`` on ``rps_top_flits``, ``make checks-flits``, ``make
  handoff`` and the ``--release`` runs.
