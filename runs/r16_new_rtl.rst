r16: the RTL changed after the freeze, laid out from an empty build
====================================================================

``make signoff`` from an empty ``build/`` at 69b3412, with the top's flow at
cd798dd and 496f8fa (committed before the top's placement and ECO stages
started). The slice ran on cores 7 to 13 and the top on cores 0 to 6, seven
threads each.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - synthesis
     - 164
     - 144
   * - floorplan, power grid, scan
     - 112
     - 228
   * - placement
     - 646
     - 177
   * - clock tree
     - 497
     - 537
   * - global route and repair
     - in the route stage
     - 811
   * - global and detailed route
     - 7,160 (0 violations after seven passes)
     - 8,229 (0 violations)
   * - ECO
     - 403
     - stopped, see below
   * - final
     - 168
     - not run

The slice's router passes read 10,210, 1,358, 760, 11, 1, 1 and 0 markers.
The slice ends with 45,618 cells without fillers (33,249 synthesized).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``rps_slice``, ``--record``
     - SIGNOFF PASS, 28 checks; setup +9.5 ps at SS, hold +10.0 ps at FF, 36.4 mW (estimate); old bench
   * - ``rps_slice_flits``, ``--record``
     - SIGNOFF PASS, 29 checks with frozen; setup +8.9 ps at SS, hold +10.0 ps at FF; old bench

Both slice runs used the bench before the two steps added to ``directed`` in
this commit (chains beside new flows, busy and new flows).

Top ECO
-------

After placement 48 slice input pins (``cfg_wdata`` of slices 0 and 1) and
two other pins stood over 0.32 ns at SS, up to 0.485 ns: ``repair_design``
does not see the design limit that the flow sets for the slices' pins. The
ECO's slew step, which included those pins in this run, buffered 225 nets and
changed 804. The scratch route kept 302 violations after its 16 passes
(10,155, 1,643, 1,307, 714 and then slowly down), and its second attempt,
with the 71 nets of the first's shorts cleared, followed the same course and
was stopped at its third pass. The step again leaves the slices' pins out.
The top was not finished on this RTL, and no sign-off of it was run.

On the extracted routed wires the top read setup -28.1 ps at SS (TNS
-514.7 ps) and hold +19.6 ps at SS and -0.9 ps at FF. The second slew pass on
the changed nets' placement estimates found 24 nets over 272 ps, none of them
changed in the round.

Not run
-------

- The top's ECO, final, views, both top sign-offs, ``make checks`` and
  ``make checks-flits`` on this RTL.
