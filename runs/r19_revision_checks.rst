r19: the revision's checks and the rate cases
=============================================

Work on r18's layouts (no stage of the flow was run again) at the commit that
adds this record.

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
