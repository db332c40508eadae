r09: ECO rounds on r08's routed databases and the first recorded sign-off runs
==============================================================================

r09 starts from r08's routed databases (RTL of commit 7a6f432, unchanged) and
changes no stage before the ECO. It mends four faults that r08's sign-off runs
and reports showed, runs both levels' sign-off in full with ``--record``, and
runs the project's own checks on the new final data. The slice ran on cores 0
to 6 and the top on cores 7 to 12 (sign-off on 7 to 14). Figures rest on the
macros' typical-only timing views and are estimates.

Patches lost in the ECO
-----------------------

Sign-off's routing check of r08's slice counted 14,213 minimum-area markers
(12,698 on M2) where the router had left 1,851 violations in all, and its
note named the cause:

.. code-block:: text

   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO extracted the routed wires in the session that later wrote
``eco.odb``. r08's slice ECO changed no pin and kept the routing, so the final
slice had no patch left. The extraction now runs on the saved database in a
session of its own (``flow/eco_extract.tcl``), and the ECO reads its SPEF. The
slice's ECO was run again from r08's ``route.odb`` with ``ECO_HOLD_MARGIN=0``
as in r08 (no pin changed, routing kept; 200 s), followed by the final stage,
GDS, abstract and views. The top's r08 and r09 ECOs routed every wire again
after the extraction, so the router made new patches there.

.. list-table::
   :header-rows: 1

   * - Slice, sign-off
     - r08
     - r09
   * - routing markers
     - 21,203, 14,213 of them minimum area (counted again on r08's data in this run)
     - 1,669, none minimum area
   * - drc, judged rules failing
     - 11 of 13 (V1.M2.EN.2 12,706, M3.S.6 1,019, ...)
     - 6 of 9, 54 markers
   * - lvs
     - 75 shorts, 10 database shapes missing from the GDS
     - 84 shorts, no shape missing

The 1,669 markers match the router's own count after its third pass (1,851)
closely. Timing is as in r08: setup +16.2 ps at SS, hold +7.0 ps at FF.

Gate-level bench
----------------

In r08 every gate-level item failed, each at the first packet clock edge of
one or more of its starts. From a
random start the bench's ``pkt_rst_n`` can begin at 0, so driving it to 0 at
time 0 is no event and the RTL synchronizers keep their random value until the
first edge (the slice's runs, from the third start). At the top, the netlist's
synchronizers are cleared at time 0, but two registers on the slices' reset
path have no reset (``slice_running`` in the top and ``reset_n`` in the slice),
and the slices, which reset synchronously, run from random state for up to two
edges. Ten assertions fail on those first edges, and nothing fails later: every
run still ended ``BENCH PASS``. This is the bench judging state that the reset
has not yet reached, as sign-off's gatesim says it must not. The bench now
switches assertions off for the first ten cycles of the reset hold
(``$assertoff``), which changes no RTL. A trial build of sign-off's gatesim
commands with the new bench passed all 96 runs (12 tests, all ones and three
seeds, both netlists), and sign-off's gatesim now passes at both levels (24 of
24 items each).

Top ECO with the routed slice's views
-------------------------------------

The top's ECO ran again from r08's ``route.odb``, this time with the routed
slice's views, after ``repair_design`` had been added ahead of timing repair
for the slew misses that r08's sign-off found in the credit unit and the
configuration registers. With ``ECO_REROUTE=all`` and ``ECO_END_ITER=0``:

.. code-block:: text

   routed: slow WNS -102.9 TNS -7926.8 hold 10.5, fast WNS 0.0 TNS 0.0 hold -1.3
   repair_design: 127 slew and 1 capacitance misses, 27 cells resized, 67 buffers in 103 nets
   setup repair: 74 cells resized (49 threshold swaps), WNS +5.4 ps on the repair's estimate
   hold repair: 384 endpoints, 274 hold buffers, +10.1 ps on the repair's estimate
   eco: 756 nets with changed pins, every signal wire routed again, one pass
   eco: 3,297 s, 20.7 GB peak, router violations 18,390

The final database, timed by the flow with the routed slice's views: setup met
at SS, hold +20.8 ps slow and +1.2 ps fast, 53,717 cells. The hold repair's
10 ps margin was spent by routing every wire again after it.

A later run of the top's ECO stage, started by mistake through make after the
extraction change (default ``ECO_REROUTE=changed``), stopped again on two pins
without an access point (``DRT-1231``) after 17 minutes. It deleted r09's
``eco.odb`` and log; ``final.odb`` and everything after it were kept, and the
ECO's figures above come from its log as read during the run.

Sign-off configuration
----------------------

* ``[[allow]]`` entries, each with its reason from the interface
  specification: the slice's ``cfg_wdata[31:8]`` (the weight register holds
  bits 7:0), the top's ``desc_data[127:108]`` (reserved), ``htrans[0]`` and
  ``get_data[95:92]`` (reserved, zero). structure passes at both levels.
* ``[[crossing]]`` entries for the top: the two resets (func mode), the
  configuration handshake's levels and the packet domain's ready
  (synchronisers), the request fields and the response (qualified by the
  synchronized request and acknowledge). crossings passes.
* Chain 19, the fabric domain's, had its ``scan_out`` budgeted against
  ``pkt_clk``, an unlisted crossing. Its ports now count from ``fab_clk``.
  The ECO ran before this change, and sign-off now reads 5 ps of hold miss
  at FF from ``scan_in[19]`` into the chain's first flop.

Sign-off
--------

``signoff run signoff/rps_slice.toml -j 7 --record`` (26 minutes):

.. code-block:: text

   SIGNOFF OPEN rps_slice (not signed off): 23 passed; open: routing, drc, lvs, electrical

Setup +16.2 ps and hold +7.0 ps (FF) at every corner and mode, IR drop 0.56%,
port skew 39.3 ps, clock slew 37.6 ps, power 36.5 mW (estimate), coverage
99.6% of lines and 99.4% of branches, mutants 29 of 30 and 18 of 20 (control),
gatesim 24 of 24. Its figures are in ``runs/signoff.csv``.

``signoff run signoff/rps_top.toml -j 8 --record`` was first started beside
the slice's run. It ended ``SIGNOFF FAIL`` on levels alone: it had taken the
slice's sign-off folder at its start, while the slice's run was emptying it,
and so found no run that had judged the slice's GDS. ``--only levels`` after
the slice's run read ``OPEN`` (listed at the block's level). That run also
read the slices' power from their Liberty views, which state none, and its IR
drop (1.80%) left the slices out; r08's top run (1.74%) had done the same:

.. code-block:: text

   note: the power of fakeram7_256x32, rps_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Run again on its own (``-j 12``), the top counted each slice with its own
run's power, and ir failed:

.. code-block:: text

   note: each rps_slice counts with the 36.52 mW of its own run
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.9054 % (at most 2.2), 20.3 mV at u_slice2 (49.122, 94.935)
         fail drop/VSS: 3.223 % (at most 2.2), 22.6 mV at u_slice3 (171.318, 95.319)

The slice alone, fed at its M6 pins, drops 0.56%, so most of the drop lies in
the top's grid between the bumps and the slices' pins. That run was stopped,
the miss was listed in ``signoff/pending``, and the top's run was repeated a
third time:

.. code-block:: text

   SIGNOFF OPEN rps_top (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks, electrical, levels

The third run took about 39 minutes on 12 jobs, and drc was the last check to
end. levels is open because the slice's own run is open. Its open items:

.. code-block:: text

   OPEN  slack        hold/func/FF -5.0 ps, scan_in[19] into u_cfg_cross/u_acknowledge_sync/stages[1] SI; 14 of 14,839 endpoints
   OPEN  electrical   slew over 0.32 ns on 38 pins at SS, worst u_credit/_5719_/B 0.427 ns
   OPEN  clocks       port skew 161.2 ps at SS against 55.6; clock slew 109.4 ps at TT on g_skid[0].u_skid/read_pointer[5]
   OPEN  ir           2.91% on VDD, 3.22% on VSS
   OPEN  lvs          1,263 shorts
   OPEN  routing      37 of 41 rule items, 14,177 markers
   OPEN  drc          18 of 21 items, 1,069 judged markers (92,749 more in rules that stock blocks break too)

Setup is met at every corner and mode (+3.7 ps at SS), power reads 171.6 mW
with the four slices (an estimate), coverage reads 99.25%
of lines and 98.45% of branches, and mutants 26 of 30 (the bar) and 18 of 20
in control logic. Against r08, the ECO's ``repair_design`` took the slew misses
at SS from 99 pins to 38 and the worst from 0.468 to 0.427 ns; the misses left
are on wires that were routed again after it. The hold misses moved from the
slices' get port (r08, -2.2 ps) to the descriptor port and the fabric chain's
scan input. Port skew and clock slew at the top are as in r08: the tree was not
rebuilt.

Flat timing and the own checks
------------------------------

``scripts/flat_timing.tcl`` now reads one SPEF per corner, written by
``scripts/spef_stitch.py``. Read per level, the half of a net that crosses a
slice's edge that was read last replaced the other, because OpenSTA keeps one
parasitic network per top net, so 1,051 drivers were partly annotated and the
top's wires out of the slices read 0 ps (78.5 ps on one of them in the top's
own timing). The stitcher joins 1,147 nets at 1,056 slice pins (54 s a corner)
and fails on any boundary node that it cannot match; it was seen to fail on a
top SPEF with one slice pin renamed, a missing or truncated file, a dropped
pin and a malformed capacitance line. Drivers without a load (125: unused
inputs and spare macro outputs) are counted apart. On r09's data:

.. code-block:: text

   flat slow  func  setup WNS      3.7 ps TNS        0.0 ps, hold WNS   -29.9 ps TNS   -3137.2 ps
   flat slow  shift setup WNS   7541.5 ps TNS        0.0 ps, hold WNS    -1.7 ps TNS      -1.7 ps
   flat fast  func  setup WNS    260.0 ps TNS        0.0 ps, hold WNS   -33.4 ps TNS   -6512.9 ps
   flat fast  shift setup WNS   7735.5 ps TNS        0.0 ps, hold WNS    -6.3 ps TNS      -7.3 ps
   parasitics: 0 drivers unannotated, 0 partially (125 drivers without a load left out)

The worst hold paths start at the descriptor and completion ports
(``desc_data[49]`` into ``u_desc_port/port_data[49]`` at the fast corner),
whose budgets count from the mean clock arrival; in the flat session that mean
includes the slices' registers, whose clock wires are now annotated, so it is
later than at the top alone. Across the slices' edge hold reads -13.7 ps
(fast) and -7.0 ps (slow), from ``u_slice3/u_pick.get_data[72]`` into the
top's credit queue. The top's sign-off reads the slice through views that
carry one delay per arc, so it does not see these misses.

``make checks`` stopped after flat timing's failure, and ``check_targets``
was run on its own (``make checks`` now runs every check and fails at the end).
Every item passed at both levels, the seven top items that r08 could not
report among them: plain channels in the hub and both arms, no signal wire
below M5 in the keep-out (0 of 54,588 routed nets), pins placed, grouped and on
their sides, and SLVT at 0.6% (297 of 53,722 cells). ``keepout_probe.tcl``
wrote a copy of r08's final top with one M2 wire across the keep-out, and the
check failed on it (1 of 54,253 nets inside). The scan shift simulation passed
on every chain of the final netlists at both levels, and the four-state reset
simulation passed.

Left open
---------

* Hold at the top: 5 ps at FF in sign-off and up to 33 ps in flat timing,
  at the input ports and across the slices' edge. A hold ECO against flat
  timing is the next step; the views cannot show it.
* Static IR drop at the top, 2.91% on VDD and 3.22% on VSS against 2.2%. A
  re-solve of the exported grid network, outside sign-off, put about two
  thirds of the worst path's drop on the 1.6 um M8 straps, which carry each
  slice's current sideways to the nearest bump column of its net (up to 25 um),
  and only 0.2 mV on doubling the M6 to M7 cuts. M8 straps of 8 um gave 12.4
  and 14.6 mV there against the limit of 15.4; that change has not been built.
* Routing at both levels, and with it drc, lvs and the routing check.
* Slew in the credit unit, skew at the top's port registers and one clock pin's
  slew at the top.
* The slice's one capacitance miss at FF.
* ``make signoff`` with its defaults, end to end.
