r08: both levels rebuilt to GDS and the first full sign-off runs
================================================================

Both levels were built again from synthesis on the RTL of commit 7a6f432, which
is unchanged since, with the flow of commit aad89e7 and the two changes to the
global-route stages described below. The slice ran on 7 threads (cores 0 to 6)
and the top on 6 (cores 7 to 12) side by side. The top was placed against the
slice's views from its placement stage and took the views from the slice's
clock-tree stage from its tree to its ECO, since the routed slice was not ready;
its final stage, views and sign-off run use the routed slice's views. Figures
rest on the macros' typical-only timing views and are estimates.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS, slow (ps)
     - Hold, slow / typical / fast (ps)
     - Cells
   * - synthesis
     - 224 s
     -
     -
     - 32,410
   * - placement
     - 519 s
     - 0 / 0 (ideal clock)
     -
     - 40,859
   * - clock tree
     - 341 s
     - -8.1 / -8.1
     - +30.4 / +15.9 / +9.1
     - 44,363
   * - global route, first repair
     -
     - +8.7 / 0
     - +21.4 / +2.5 / -11.4
     - 44,626
   * - global route, second hold repair
     - about 32 min with both repairs
     - +4.5 / 0
     - +30.5 / +16.5 / +8.0
     - 44,978

The first hold repair at global route met its 10 ps margin on its own
estimate, and the global route after it read -11.4 ps of fast hold, as in r07.
The second hold repair (``flow/rps_slice/route.tcl``) found 289 endpoints on
that route's parasitics and took the block to +8.0 ps with 352 more buffers,
and the last global route again had no overflow and reached every macro pin:

.. code-block:: text

   global route final: overflow 0 (horizontal 0, vertical 0), macro pins reached 793 of 793 (26 unread outputs left out)

A first start with a 30 ps margin in the first repair, in place of the second
repair, found 5,803 endpoints short of the margin and had added 750 buffers in
360 iterations for 11.5 ps when it was stopped.

Detailed routing ran three passes on 7 threads (19.3 GB peak):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 13,670
     - 45 min
   * - 1
     - 2,322
     - 69 min
   * - 2
     - 1,851
     - 57 min

Of the 1,851 left, 895 are end-of-line keep-outs, 393 metal spacing, 204
end-of-line spacing and 146 shorts; 951 lie on M2 and 526 on M3, spread along
the channel between x = 20 and 70 um, at most 89 in a 10 um bin. The routed
and extracted slice, before the ECO:

.. code-block:: text

   slow     setup WNS    16.2 TNS       0.0  hold WNS   22.6 TNS      0.0
   typical  setup WNS   125.3 TNS       0.0  hold WNS   12.8 TNS      0.0
   fast     setup WNS   163.1 TNS       0.0  hold WNS    4.5 TNS      0.0
   clock pin slew at typical 38.0 ps (u_slot_rf.u_macro/rclk)

The ECO with its 10 ps hold margin inserted 54 hold buffers for 57 endpoints,
and 108 nets had changed pins. Its router got through pin access without a
``DRT-1231`` stop this time, and was at 10% of its first pass after 2.6
minutes when it was stopped, to leave time for the sign-off runs in this
session. The ECO was run again with ``ECO_HOLD_MARGIN=0``: hold is met at every
corner on the routed wires, so the repair changed no pin and the routed wires
were kept.

The final stage (fillers, netlist, DEF, one SPEF per corner) and the GDS
followed, and the abstract and one timing view per corner, each in a session of
its own. The final database, timed with each corner's SPEF:

.. code-block:: text

   slow     setup WNS    16.2 TNS       0.0  hold WNS   28.0 TNS      0.0
   fast     setup WNS   171.6 TNS       0.0  hold WNS    7.0 TNS      0.0

Sign-off
--------

``signoff run signoff/rps_slice.toml --out build/signoff/rps_slice`` (7 jobs,
about 29 minutes) ended ``SIGNOFF FAIL``: 21 checks passed and 7 failed.
Setup and hold are met in both modes at every corner (setup +16.2 ps, hold
+7.0 ps at FF), with static IR drop 0.56% (limit 0.8%), port skew 39.3 ps and
clock slew 37.6 ps; power reads 36.5 mW, an estimate on the macros'
typical-only views. The failures, each now a row in ``signoff/pending``:

.. code-block:: text

   FAIL  structure    5 of 6 items passed   24 unread inputs not under [[allow]]
   FAIL  electrical   11 of 13 items passed one pin 23.25 fF against 23.04 at FF
   FAIL  lvs          5 of 7 items passed   75 shorts, 10 shapes missing from the GDS
   FAIL  gatesim      0 of 24 items passed  assertion a_spare_behind_output, from the third initial state
   FAIL  drc          2 of 13 items passed  V1.M2.EN.2 12,706, M3.S.6 1,019, M2.S.6 161 and others
   FAIL  routing      4 of 36 items passed  the router's violations, by rule and layer
   FAIL  record       runs/signoff.csv has no row for rps_slice

DRC, LVS and routing fail on the routing that the router left unfinished.
The gate-level runs fail in the top's merge unit, whose RTL surrounds the
synthesized slice there; the same bench passes on the RTL, and the cause has
not been looked into yet.

The project's own checks on the final data (``make checks`` on cores 13 and
14): the scan shift simulation passed on every chain of the final netlists (4
in the slice, 1,404 or 1,405 flops each; 20 at the top), the four-state reset
simulation passed, and ``check_targets.tcl`` passed every slice item: starting
utilization 51.88%, the four macros' orientation and place, pins on the south
(196) and east (92) edges, SLVT 1.2% (549 of 44,978 cells).


Top
---

The top was synthesized (168 s), placed against the slice's placement-stage
views (242 s, 43,422 cells at 21.9% of the spine) and given its tree against
the slice's tree-stage views (530 s; setup met, hold -1.6 ps slow and -29.6 ps
fast, 51,720 cells), as in r06. Global routing took 1,408 s with no overflow on
M2 to M7. Its setup repair reached +0.03 ps on its own estimate, with 155 cells
resized and 26 buffers, but the 724 hold buffers, their legalisation and the
incremental route after them took the credit unit back:

.. code-block:: text

   at global route: slow WNS -188.6 TNS -19239.8 hold -27.7, fast WNS 0.0 TNS 0.0 hold -40.9
   after repair: slow WNS -101.3 TNS -5284.9 hold 16.9, fast WNS 0.0 TNS 0.0 hold 11.3

The worst paths run from a debit queue's request register through a credit
bank's arbitration to the access register's wait count (``access_wait``) and to
the queues' request registers. In a trial on this ``grt.odb``, in a session of
its own, one more setup repair by sizing and threshold swaps alone (as in the
ECO) met setup with 68 cells resized, 47 of them to SLVT, and fast hold at
+8.3 ps. That pass now ends the top's global-route stage
(``flow/rps_top/route.tcl``); this run's database was made before it.

The first detailed pass took 56 minutes on 6 threads (19.4 GB) and left 18,342
violations, most of them on M2 (9,423) and M3 (4,413): end-of-line keep-outs
(6,675), shorts (3,584), rechecks (3,290) and spacing (2,517). In 20 um bins
they lie in the hub, across the full width between y = 180 and 280 um, up to
1,012 a bin beside the credit banks; the arms hold at most 205 a bin.

The ECO read the routed wires:

.. code-block:: text

   routed: slow WNS -102.9 TNS -7926.8 hold 26.0, fast WNS 0.0 TNS 0.0 hold 8.5

Sizing and threshold swaps alone (124 cells, 97 of them swaps) reached +5.6 ps
on the repair's estimate, and hold repair added 5 buffers; 299 nets had
changed pins. The router, keeping the other wires, stopped after its pin
access on two pins (``DRT-1231``) of nets that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_cfg_cross/request$_SDFFE_PN0P_/SI does not have access point
   [ERROR DRT-1231] Pin g_skid\[1\].u_skid/g_entry\[4\].entry_data\[59\]$_DFF_P_/D does not have access point

``eco_retry.tcl`` then cleared the wires of the 100 nets of the cells within a
micron and a row of those pins, in a session of its own from the saved state,
and routed again. It counted 1,123,829 violations at 30% of its first pass,
after 16 minutes, against none at 10% of the first attempt, and was stopped.
So the router's broken state after such a stop is not a matter of the session,
and the retry is now opt-in (``ECO_RETRY=1``). The ECO was started again with
``ECO_REROUTE=all``: every signal wire cleared and the block routed once more
from its guides, for one pass.

The full reroute's one pass took 37 minutes and left 18,103 violations, about
as many as the route stage's first pass. The final database, timed by the
flow with the slice's tree-stage views:

.. code-block:: text

   extracted: slow WNS 0.0 TNS 0.0 hold 30.5, fast WNS 0.0 TNS 0.0 hold 10.5

with the worst setup path at +1.15 ps and the worst fast hold at +10.48 ps.
The top's GDS merges the slice's GDS of this run, and its views were written
with the routed slice's views.

Sign-off
--------

``signoff run signoff/rps_top.toml --out build/signoff/rps_top`` (6 jobs) reads
the routed slice's views. It had not ended when this record was written:
15 checks had passed, among them setup at every corner and mode, design,
equiv, sdc, constrained, exceptions, corners, macros, power, coverage and the
bench, and 6 had failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed   get_data[95:92] constant, 21 unread inputs, not under [[allow]]
   FAIL  crossings    1 of 2 items passed   92 crossings in func mode without a [[crossing]] entry
   FAIL  electrical   7 of 13 items passed  slew over 0.32 ns on 99 pins at SS, worst 0.468 ns in the credit unit
   FAIL  slack        40 of 42 items passed hold at FF -2.2 ps, 26 endpoints from u_slice2/get_data into the skid buffers
   FAIL  lvs          6 of 7 items passed   1,240 shorts
   FAIL  clocks       11 of 16 items passed port-register skew 160.7 ps at SS (limit 55.6); one clock pin at 105.4 ps of slew at TT

Later in the same run ir passed (static drop 1.74% on VDD, limit 2.2%), and rtl
passed. Routing failed 38 of 42 rule items from the router's violations.
Gatesim failed all 24 items: on the top's synthesized netlist, with the slices
as RTL, the assertion ``single_flow_access`` in slice 1's configuration unit
fails from every initial state, while the slice's own gate-level runs fail in
the top's merge unit (above). So in gate-level runs the two levels disagree at
their edge; the cause is open.

Drc (a windowed KLayout run over the whole top) and mutants had not ended
after about 62 minutes, when this session's work had to be landed. The top's
verdict is therefore not recorded, and its drc has not been judged. With 1,240
shorts in lvs, drc is expected to fail as well, but that is an expectation, not
a result.

Flat timing and the top's own checks
------------------------------------

``make checks`` ran ``scripts/flat_timing.tcl`` on both levels' final
netlists and SPEF in one session per corner and mode. It fails in every case:

.. code-block:: text

   flat slow  func  setup WNS      1.1 ps, hold WNS   -70.3 ps
   flat slow  shift setup WNS   7491.4 ps, hold WNS    14.5 ps
   flat fast  func  setup WNS    246.1 ps, hold WNS   -67.0 ps
   flat fast  shift setup WNS   7692.1 ps, hold WNS   -13.6 ps
   parasitics: 125 drivers unannotated, 1051 partially

The worst hold path in func mode runs from a slice's get register
(``u_slice3/u_pick.get_data[72]``, clocked at 362 ps) into the top's skid buffer
(``g_skid[3].u_skid/g_entry[4].entry_data[72]``, clocked at 552 ps). The
top's own run and sign-off, which read the slice through its timing view, see
at most 2.2 ps of hold miss there, and 1,176 drivers lack full parasitics in
the flat session, so the flat figure is not yet to be trusted either way. Both
are open. The script was also seen to fail on a missing SPEF.

``check_targets.tcl`` on the top's final database passed the edge margins,
the keep-out's blockage, obstructions and supply wires, the slices'
orientation and pin sides, every macro upright and SLVT at 0.5% (278 of
53,386 cells). Seven items failed because ``check_top_floorplan.tcl`` stopped
on the routed wires: this OpenROAD's Tcl binding of the wire decoder's
``getRect`` takes no output arguments, so the keep-out's signal-wire item, the
plain channels and the top's pin items were not reported. They passed on the
placed database in r06.
