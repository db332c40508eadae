r14: both levels from an empty build, the top routed on provisional slice views
===============================================================================

Flow commits 25b456f to the commit that lands this record (RTL frozen at
7a6f432). Built from an empty ``build/`` on a new machine: the slice on cores
7 to 13 and the top on cores 0 to 6, seven threads each.

Schedule
--------

The top no longer waits for the routed slice. ``make slice-early-views``
writes the slice's abstract and timing views from its clock-tree database, and
the top runs from synthesis to detailed routing on them while the slice
routes. The top's ECO, final and view stages read the routed slice's views.
Until this run the provisional views took the platform's clock-wire estimate
of 51 ohm/um and read the slice's internal latency about 40 ps over the
routed one. With the estimate at M5's 19 ohm/um, as the slice's tree and
router stages use, the two sets agreed closely:

.. list-table::
   :header-rows: 1

   * - Corner
     - Internal latency, provisional (ps)
     - Internal latency, routed (ps)
     - ``pkt_clk`` to ``get_data[16]``, provisional (ps)
     - ``pkt_clk`` to ``get_data[16]``, routed (ps)
   * - slow
     - 298.2
     - 295.8
     - 401.4
     - 405.6
   * - fast
     - 187.1
     - 184.9
     - 240.3
     - 241.3

``scripts/same_abstract.sh`` found the two abstracts equal (290 pins, the
same obstructions). It fails on a pin moved by 0.1 um and on a missing file.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice (s)
     - Top (s)
   * - synthesis
     - 139
     - 119
   * - floorplan, power grid, scan
     - 74
     - 138
   * - placement
     - 421
     - 125
   * - clock tree
     - 363
     - 583
   * - global route and repair
     - in the route stage
     - 896
   * - global and detailed route
     - 7,404 (0 violations)
     - 7,473 (0 violations)
   * - ECO
     - 486
     - 1,714 (third attempt)
   * - final
     - 228
     - 435

The slice started at 18:04 and had its views at 20:38 (154 min). The top
started its synthesis at 18:44, when the slice's clock tree was written, and
finished detailed routing at 20:56.

Detailed routing
----------------

Both routers ran to their own end, at seven threads. The slice took five
passes, as in r11 and r13. The top, whose router had never been let run to its
end before (r09 stopped it after one pass at 18,342), ended clean after eight
passes in 2 h 5 min with an 18.5 GB peak:

.. code-block:: text

   pass       0       1      2      3    4   5   6   7
   markers 14,346   9,528  2,066  1,143  29   5   5   0

Global route of the top
-----------------------

The global-route stage ended without overflow but read the skid entries'
hold at -17.9 ps on the global route's parasitics (RSZ-0064 after 1,430
iterations; the resizer reported 1 hold buffer inserted), and setup at -50.6 ps in the credit unit:

.. code-block:: text

   grt    slow WNS -50.6 TNS -681.2 hold -21.4, fast WNS 0.0 TNS 0.0 hold -16.9, overflow 0, cells 49029

The skid entries sit behind their clock gates on a three-level subtree, and
on these parasitics their clock arrived at 700 ps against a register mean of
538 ps at SS. On placement parasitics the same database read hold +17.5 ps
at SS, and after detailed routing the extracted hold was +8.2 ps at SS and
+3.6 ps at FF. The miss was an artefact of the global route's clock-wire
estimate, and the detailed route was started on it. The ECO stage now adds a
hold cell at each register input that the hold repair leaves below its
margin with 100 ps of setup to spare (``hold_at_load_pins`` in
``flow/rps_top/eco.tcl``). On the placed database with a 25 ps margin it
inserted 3,393 cells and raised the slow corner's hold from 17.5 to 35.7 ps.
In this run's ECO the repair left no such endpoint, so it inserted none.

Top ECO
-------

On the extracted routed wires the top read setup -50.1 ps at SS (TNS
-1,522.7 ps, in the credit unit) and hold +8.2 ps at SS and +3.6 ps at FF.
The repair sized 29 cells and put 48 buffers on 72 nets for slew, sized 57
cells for setup, and added 22 hold buffers for 31 endpoints:

.. code-block:: text

   routed: slow WNS -50.1 TNS -1522.7 hold 8.2, fast WNS 0.0 TNS 0.0 hold 3.6
   eco: 0 hold cells at register inputs
   after hold repair: slow WNS 0.0 TNS 0.0 hold 11.0, fast WNS 0.0 TNS 0.0 hold 10.1
   eco: 315 nets with changed pins

The scratch router then kept eleven M2 shorts between rerouted and held nets
from its seventh pass on (markers 2,651, 246, 139, 20, 18, 18, 11, 11, ...), at
one to three minutes a pass, and was stopped by hand after about ten passes. The
stage now lists the nets of every marker that is left
(``eco_conflicts.txt``) and clears their wires in the next attempt, and the
scratch router stops after pass 16. The second attempt, with ten more nets
cleared, kept one short from its seventh pass and was also stopped by hand after
thirteen passes; the third, with 24 nets listed, ended clean:

.. code-block:: text

   reroute changed, nets with changed pins 326
   incremental route: 326 nets routed in a scratch session against 49644 held nets, 326 spliced
   router violations 0, unrouted nets 0, global route 3.3 s, detailed route 1308.7 s, stage step 1412.1 s
   splice check: held nets 49644 with 1080753 shapes, rerouted nets 326 with 30420 shapes, removed nets 0, differences 0
   markers by pass: 2,783, 309, 155, 8, 7, 7, 0

The attempts were run by hand from the routed database with the stage's own
commands (``ECO_END_ITER=16`` for the third), because the stage's loop
retried only on pins without access. The final stage read:

.. code-block:: text

   final  slow WNS 0.0 TNS 0.0 hold 17.9, fast WNS 0.0 TNS 0.0 hold 10.2 (extracted), cells 49099 without fill and taps

Slice, flit revision
--------------------

``make eco-tree eco-synth eco-patch eco-route eco-final`` on the base's ECO
database, on cores 7 to 13: synthesis 161 s (32,976 cells), the patch added
34 cells and moved none (``eco/check_patch.tcl``: PASS), and the changed nets
were routed against the held wiring:

.. code-block:: text

   revision patch, nets with changed pins 79
   incremental route: 79 nets routed in a scratch session against 43633 held nets, 79 spliced
   router violations 0, unrouted nets 0, global route 0.7 s, detailed route 400.9 s, stage step 485.3 s
   splice check: held nets 43633 with 908274 shapes, rerouted nets 79 with 10469 shapes, removed nets 0, differences 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
   * - ``rps_slice``, ``--record``
     - SIGNOFF PASS, 28 checks (21 min)
     - +10.9 ps
     - +10.1 ps
     - 36.6 mW
   * - ``rps_slice_flits``, ``--record``
     - SIGNOFF PASS, 29 checks with frozen (26 min)
     - +10.4 ps
     - +10.1 ps
     - 36.6 mW
   * - ``rps_top``, ``--record``
     - SIGNOFF FAIL, 27 passed (60 min); failed only on stale ``signoff/pending`` rows (drc), open on slew (31 pins at SS, worst 0.385 ns)
     - +3.8 ps
     - +8.9 ps
     - 171.7 mW
   * - ``rps_top_flits``, ``--record``
     - SIGNOFF FAIL, 28 passed (62 min); frozen stops on "frozen.start is the final layout itself", open on slew
     - +3.8 ps
     - +8.9 ps
     - 171.8 mW

A first run of ``rps_top`` failed on the pending rows for slack, lvs, clocks,
routing and ir, whose checks now pass, and was stopped; the rows were removed
and the run above followed, which failed only on the drc row. That row is
removed as well, so with the current ``signoff/pending`` the top stands open
on slew alone; no run has shown that verdict yet. Both top runs passed drc
(207 of 1,035 windows, 18 rules that stock blocks break not judged), lvs,
routing, IR drop (1.28% on VDD and 1.40% on VSS against 2.2), port skew and
clock slew. The top's mutants: 27 of 30 and 20 of 20 in control logic (#1, #7
and #18 left). The revision's top ran its bench and mutants on the patched
tree of the earlier bench, without the freed-context step, so its #28
survived there.

Power is an estimate, since the macros have typical-only views. The slice's
figures are those of r13 to within 0.1 ps, since the flow repeats exactly at
seven threads.

Own checks
----------

``make checks`` on cores 7 to 13 (scan, flat timing, targets), and the reset
simulation and rate check beside the slice's sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - every chain of the slice (4 chains, 5,619 flops) and of the top passes; the revision's slice passes with the base's chains
   * - reset simulation
     - passes on the base's and on the revision's RTL, in Icarus and on Yosys's elaboration
   * - flat timing
     - passes setup and hold in both modes at SS and FF; worst hold across the slices' edge +3.6 ps (SS, shift) and +5.3 ps (FF, func), at the skid entries; top ports +8.9 ps at FF
   * - target checks
     - every target passes but one bin of the north arm at (94, 426) um, 10.7 x 11.3 um beside the die's north edge, that holds no logic cell
   * - rate check
     - fails as in r11 (design review D1 to D3): 312.5 gets per 1,000 cycles with inverse weights 1, 2, 4, 8, 354.0 with 1, 1, 16, 16, and 373.3 with single-get joins at two of six offsets

Flat timing took its port reference from the mean clock arrival at the top's
6,921 ``pkt_clk`` registers: 504.3 ps at SS and 311.9 ps at FF (``fab_clk``,
109 registers: 107.7 and 62.6 ps). The hold miss of r09 across the slices'
edge (-13.7 ps at FF) is gone on this layout, with the slice view's early
derate of 0.92 in the top's SDC.

Not run
-------

- ``signoff run --release`` on any configuration, and a full ``rps_top`` run
  with the pending list as it now stands.
- ``make checks-flits`` had not finished when this record was written; its
  scan shift of the revision's slice passed.
- ``make handoff`` on the built views.
- ``make signoff`` as one command: r14 ran its steps by hand, in its order,
  and the top's ECO attempts by hand as the record says.
- The slice's sign-off with the bench's freed-context step.
