r19: revision checks, slew into the slices, rate cases
======================================================

On r18's layouts, at the commits of this record: the revision's target check,
a flat check of slew, two attempts to mend that slew at the top (one a rebuild
of the top from placement, not kept), and rules for rate cases 5 and 6 laid
out in a scratch build of the slice. The top ran on cores 0 to 6 with seven
threads; the rest is named where it ran.

Starting utilization of the revision
------------------------------------

In r18, ``make checks-flits`` read the revision's starting utilization from
its own synthesis (4,754.0 um2 of cells, 52.89%). That netlist serves only the
revision's equivalence check. The revision's layout starts from the base's
routed database, whose floorplan was sized from the base's synthesis, and the
patch adds 39 cells to it. ``scripts/check_floorplan.tcl`` therefore takes the
base's synthesized netlist and adds the area of the standard cells that the
patch database holds beyond the base database (fill, taps and decaps aside),
when both databases are named (``ECO_BASE``, ``ECO_PATCHED``).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells (um2)
     - Utilization
   * - base synthesis (r18, ``make checks``)
     - 4,630.2
     - 52.09%
   * - revision's own synthesis (r18, ``make checks-flits``)
     - 4,754.0
     - 52.89%, fails 52 +- 0.5
   * - base synthesis and the patch's +3.3 um2 (r19, ``make checks-flits``)
     - 4,633.5
     - 52.11%

Three inputs were seen to fail: the base's floorplan database against its
final one as the patch (+2,033.2 um2, 65.21%), a missing patch database, and
no patch database named beside ``ECO_BASE``.

``make checks-flits`` (cores 0 to 2, 14 min 36 s) then passes every check:
scan shift through the 4 chains of the revision's slice and the 20 of the
top, reset simulation on the revision's RTL, flat timing in both modes at
both corners, and every target check of both levels.

Slew into the slices' pins
--------------------------

Flat timing (``scripts/flat_timing.tcl``) now also reports every cell pin over
its Liberty limit. On r18's layouts at SS in ``func`` it fails on 44 pins, all
inside slices 1 and 3: the input buffers and hold buffers behind their
descriptor pins, at up to 386.2 ps against 320 (``u_slice1/input3560/A``).
Sign-off does not see them, since the slice's view gives its pins no limit and
the slice's own sign-off drives them from a BUFx2 at the pin. The nets are
driven by BUFx2 cells of the descriptor port, 140 to 170 um away. Of the 75
slice pins over 320 ps in r18's final report, the other 33 are configuration
write data above bit 7, which the view gives no capacitance and the slice does
not read.

Two fixes were tried on the top, and neither is kept.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - A: the ECO's slew step on r18's route takes slice pins with a load
     - 178 nets buffered (189 buffers), 714 nets routed again; the scratch route
       fell from 6,931 to 295 violations in seven passes, 252 of them in the
       20 um at slice 3's north-west corner, where the new buffers crowd its
       pins. Stopped; r18's top restored.
   * - B: the placement stage buffers nets into loaded slice pins over 200 ps
       on placement parasitics (every pin over 290 ps on r18's route read at
       least 225 ps there), the top rebuilt from placement
     - 213 nets, 214 buffers; setup and hold at placement as in r18. Detailed
       routing 4,434 s, 0 violations (first pass 14,125 against 14,935). The
       ECO found one loaded slice pin over 294 ps (``u_slice0/rst_n``, 301.8 ps)
       and 96 nets in all, its second attempt routed clean, and the final stage
       swapped 130 cells. Sign-off then failed only its electrical check: two
       inputs of the configuration registers at 351.2 and 321.7 ps at SS,
       160 and 175 um from their drivers (a BUFx16f, and slice 3's
       ``cfg_rdata[25]``), under 294 ps before the ECO. A second ECO round
       from that database buffered four nets and routed 44 to 46 nets, and
       each of its four attempts ended with one short at slice 3's
       north-west corner (126.0, 184.7 um, M2 and M3).

The flow is back at r18's, and r18's top, which passes sign-off, stays the
release. The flat check stands and fails on it; the item is listed in
``signoff/pending``. A fix needs the placement step of B and the same
treatment for long nets from the slices' outputs to the configuration
registers, before routing.

Rate cases 5 and 6
------------------

Both cases were traced with probes bound into the pick pipeline, in copies of
the rate bench outside the repository, and one rule for each passed. The two
rules together are ``runs/r19_rate_rules.patch`` (``git apply`` on ``rtl/`` at
this commit). They are not in ``rtl/`` yet, because every layout, sign-off and
check of this repository rests on the RTL as it stands, and a new layout of
both levels takes longer than the rest of this run allowed. The plan (section
RTL freeze) and the design review (rows D3 and D13) give the causes and every
rule tried.

.. list-table:: ``scripts/rate_check.sh``, gets per 1,000 cycles
   :header-rows: 1

   * - Case
     - ``rtl/``
     - D3 rule 3
     - D13 rule 2
     - both rules
   * - 1 to 4
     - 500.0
     - 500.0
     - 500.0
     - 500.0
   * - 5
     - 435.5
     - 498.7
     - 435.5
     - 498.7
   * - 6 (lowest run)
     - 474.0
     - 474.0
     - 500.0
     - 500.0

The other D13 rules gave 499.5 in case 6, with ``directed`` at 490 at both
levels (the macro kept clear only for a held read at P5), and 424.5 (a busy
flow's reserve taken from the lowest macro). The second D3 rule of the earlier
record gave 498.7 in case 5 and 497 in ``flows``.

With both rules, ``signoff run --only lock,design,bench,mutants`` (cores 11
to 14) passes the bench at both levels (slice 15 of 15 items, top 16 of 16)
and both mutant checks: the slice catches 28 of 30 (one more proved
equivalent) and 18 of 20 in control logic, the top 26 of 30 and 19 of 20.
Three survivors lie in the new logic: at the slice the compare of the move
index with a macro's candidate in ``rps_ctx_alloc`` held at 0 and the reset
value of the lifted flag at P4 held at 1, at the top the lift condition held
at 0. The bench never lifts a word, since no run of it fills the upper macro
with waiting transfers. Only the rate bench does, and it checks rates, not the
gets against the reference model. The bench needs such a run before the rules
go into ``rtl/``.

Slice synthesis with both rules counts 33,754 cells (4,669.1 um2 of cells,
38.9 um2 over ``rtl/``), and the floorplan sizes the core to 88.56 x 177.12 um
at 51.7%. The placement stage (``make slice-place``, cores 7 to 10, four
threads) read -173.4 ps before repair, into the filled-context bitmap through
the join's new term, and its repair ended at +0.02 ps, with the stage's report
at +3.3 ps from the flow macro into the filled-context bitmap.

The slice with both rules was then laid out to its final stage in a scratch
build (``make slice-final``, cores 7 to 10, four threads, 127 min): detailed
routing ended with no violation after five passes (6,315 s), and the ECO
rerouted 148 nets clean. Setup misses at SS.

.. list-table:: slice with both rules, scratch build (ps at SS unless noted)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (FF)
     - Cells
   * - clock tree
     - -6.2
     - +7.8
     - 44,043
   * - routed, before the ECO's repair
     - -37.9
     - -4.5
     - 44,144
   * - final
     - -1.1 (TNS -2.2)
     - +9.4
     - 44,189
   * - final of ``rtl/`` (r18)
     - +10.9
     - +10.0
     - 43,559

The worst path runs from ``u_pick.next_lookup[1]`` through the filled lookup
and the activation decision into the free-context and filled-context bitmaps,
the path that bounded this RTL as well (plan, section RTL freeze). The rules
cost about 12 ps there, and the slice needs a repair of its own on that path
before they can go into ``rtl/``.

Release runs and checks with this bench
---------------------------------------

The bench's new held backlog changes what sign-off runs, so every
configuration was signed off again with ``--release`` on r18's layouts (the
slices on cores 11 to 14, four jobs; the top on cores 0 to 6, seven jobs; its
revision on cores 7 to 10, four jobs). ``rps_slice`` and ``rps_slice_flits``
end ``SIGNOFF PASS`` (29 and 30 checks), and so does ``rps_top`` (30 checks,
setup +5.2 ps at SS, hold +10.9 ps at FF, 171.0 mW, the figures of r18).
``rps_top_flits`` had passed 26 checks and was still running drc, mutants and
record when this record was written; its last full release run is r18's. Flat timing (``make flat-timing`` for
each revision, two threads each) meets setup and hold as in r18 and fails the
slew at SS in both modes on the 44 cells above; at FF every pin is within its
limit.
