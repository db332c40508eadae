r07: first pass of detailed routing, and the ECO round
======================================================

Both levels were taken from their global routes of r06 (RTL of commit 7a6f432)
through detailed routing and into an ECO round, with 7 threads each from the
detailed route on. The slice was routed globally again first,
with M2 and M3 derated harder. The top's tree, global route and ECO used the
slice's timing views from its clock-tree stage, because the routed slice's
views were not ready when the top's ECO started. The figures rest on the
macros' typical-only views and are estimates.

Global route of the slice
-------------------------

In r04 and r06 most of the first detailed pass's violations were end-of-line
keep-outs and shorts on M2 (8,432 of 20,542). Every cell pin is reached through
M2 in ASAP7, which the global router does not count, so its guides on M2 left
too little room. The slice now derates M2 by 0.5, M3 by 0.35 and M4 to M6 by
0.2, in place of a flat 0.25. Global routing still had no overflow and reached
every connected macro pin, and the guides moved from M2 and M3 to M4:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, flat 0.25 (r06)
     - Usage, 0.5 / 0.35 / 0.2
   * - M2
     - 133,852 of 318,257 (42.1%)
     - 100,184 of 210,915 (47.5%)
   * - M3
     - 203,727 of 440,397 (46.3%)
     - 182,482 of 367,348 (49.7%)

.. code-block:: text

   global route repaired: overflow 0 (horizontal 0, vertical 0), macro pins reached 793 of 793 (26 unread outputs left out)
   slow     setup WNS    17.6 TNS       0.0  hold WNS   18.4 TNS      0.0
   typical  setup WNS   129.4 TNS       0.0  hold WNS   -2.6 TNS     -4.0
   fast     setup WNS   177.8 TNS       0.0  hold WNS  -14.7 TNS   -176.2
   cells 44730, cell area 6312.7 um2, SLVT 549 (1.2%)

The hold repair at global route reached +10 ps on its own estimate, but the full
global route that follows it moved the nets at the context macros' write-data
pins, and fast hold read -14.7 ps afterwards. The ECO stage repairs it on the
routed wires.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - First pass
     - Second pass
   * - slice, flat 0.25 (r06)
     - 20,542 violations, 42 min, 6 threads
     - stopped at 40%
   * - slice, 0.5 / 0.35 / 0.2
     - 15,606, 32 min
     - 2,387, 60 min (lost, see below)
   * - top
     - 18,362, 35 min
     - 3,317, 58 min (lost, see below)

A first start with up to 20 passes was stopped in the second pass once the
pass times were known. The next runs went to the end of the second pass and
were then lost: their
scripts had been edited while they ran, and OpenROAD reads a script as it
executes it, so the command after the router was read from the middle of a
line (``invalid command name "ld/route.odb"``) and no database was written.
Each stage now runs a copy of the flow's scripts. With about two and a half hours
left in the session, the repeat stopped after the first pass
(``ROUTE_END_ITER=0``), so the routed databases carry the first pass's
violations.

The second pass takes the slice from 15,617 to 2,387 violations, of which 921
are end-of-line keep-outs on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0      0      0     58      0     28      0      4
   EOL                  0    180      0     36      0     32      0      2      0
   Metal Spacing        7     95      0    385      0     26      0      8      0
   Recheck              4     82      0     53      0      5      0      0      0
   Short                0    111      3     64      0     23      0      2      0
   eolKeepOut           0    921      0    129      0    120      0      9      0

The repeat on seven threads, beside other runs, took 44 minutes for the
slice's first pass and 50 for the top's, with the same counts. The slice's log
of the repeat was overwritten when make started the route stage again after
an edit of its script (stopped at once; the database was kept), so the slice's
count of the repeat comes from its summary report. Each pass is
held up by a few slow regions: the last 10% of the workers takes
a quarter of a pass. In the slice, 5 x 5 um bins in the channel's south half
(x 40 to 60 um, y 50 to 65 um) hold 94 to 95% cell area and 19 to 21 pins per
um2, against 15 to 18 in most of the channel. Spreading those cells
(placement padding, or a lower density there) is the next step for the slice.
The top's logic is spread thinner (mostly 7 to 11 pins per um2, at most 19),
so its violations have another cause, not yet found.

ECO
---

The ECO stage (``flow/rps_slice/eco.tcl``, ``flow/rps_top/eco.tcl``) extracts
the routed wires with the kit's rules, repairs setup by sizing and threshold
swaps and hold with buffers, legalises with every unchanged cell locked, and
removes the wires of each net whose pins changed before the router's pass.
On the routed slice, before the repair:

.. code-block:: text

   slow     setup WNS    20.5 TNS       0.0  hold WNS   11.0 TNS      0.0
   typical  setup WNS   120.5 TNS       0.0  hold WNS   -6.5 TNS    -24.5
   fast     setup WNS   158.5 TNS       0.0  hold WNS  -17.9 TNS   -212.1
   clock pin slew at typical 40.1 ps (u_desc.dropped[12]$_SDFFE_PN0P_/CLK)

The repair found no setup violation, inserted 158 hold buffers for 124
endpoints, and 311 nets were to be rerouted. On the routed top, with the slice's
tree-stage views:

.. code-block:: text

   routed: slow WNS -30.3 TNS -875.6 hold 25.4, fast WNS 0.0 TNS 0.0 hold 7.7

The worst paths are still the credit unit's update select through a bank to
the debit queue's request register. A first start of the top's ECO stopped in
setup repair on a buffer that the repair had just added, which had no global
route yet (``RSZ-0074``). Setup is now repaired by sizing and threshold swaps
alone, which brought the ECO's own estimate to +5.1 ps with 44 cells resized,
and hold repair added 7 buffers (+10.5 ps on its estimate); 189 nets were to
be rerouted.

Both ECO rounds then stopped in the router's pin access, 21 minutes in at the
slice, on pins of nets that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_calendar.occupied\[194\]$_SDFFE_PN0P_/D does not have access point
   [ERROR DRT-1231] Pin u_cfg_cross/request$_SDFFE_PN0P_/SI does not have access point

A second start removed the wires of the nets named in such errors and ran the
router again in the same session. The second attempt counted 786,655
violations at 40% of the slice and 1,614,310 at 50% of the top, against none
at those points of the first, so the router's state after a failed run is not
fit to route again, and both were stopped. The retry was taken out of the
flow. The next attempt clears those nets before a router run in a session of
its own. Neither level has an ECO database, a final database, a GDS or SPEF
from this run, and no sign-off check, flat timing, IR-drop analysis or target
check has been run on routed data.
