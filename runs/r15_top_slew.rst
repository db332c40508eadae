r15: the top's slew repaired on the extracted wires
===================================================

Flow of the commit that lands this record, RTL frozen at 7a6f432. The top's
ECO and final stages ran again on r14's routed database (``route.odb``), on
cores 0 to 6 at seven threads; every earlier stage and the slice are r14's.
The revision's top database was written by ``make top-flits``, and sign-off
ran on both top configurations and again on the slice.

Cause
-----

r14's top failed slew on 31 pins at SS (worst ``gain9587/A`` 0.385 ns and
``u_cfg_regs/_1160_/Y`` 0.384 ns against 0.32). The ECO's ``repair_design``
runs on a database whose parasitics were read from SPEF, so it has no
estimated parasitics (EST-0027): it found the violations on the extracted
wires but sized and buffered each net as if it had no wire, and a net that it
changed lost its extracted wire for the rest of the session. The failing
nets were of two kinds:

- the configuration registers' write data to the slices, each a BUFx2 driving
  about 200 um to one slice pin (0.384 ns at SS, under the limit at TT and FF);
- nets that the repair had itself buffered, such as ``net15279``, a BUFx3
  driving three BUFx24 up to 100 um apart (0.385 ns at SS and 0.362 at FF, so
  its wire dominates), and hold buffers driving 70 um.

The ECO stage now has a step of its own (``repair_slew_on_wires`` in
``flow/rps_top/eco.tcl``). It lists every pin over the limit less 8% on the
extracted wires, exchanges a small buffer or inverter that drives such a net
for a BUFx4f or INVx3, and where the loads reach farther than 40 um, puts a
BUFx4f towards the far loads, at most 120 um apart. It stops on a report
line that it cannot read. A trial on r14's final database, with the limit on
every pin, listed 299 nets and inserted 340 buffers.

The slices' own input pins have no limit in their timing views. Read with
the kit's 320 ps on every pin, r14's final top had up to 0.952 ns at SS on the
configuration and descriptor buses into the slices (356 pins over 0.294 ns).
Sign-off does not judge these pins.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Nets routed again
     - Scratch route markers by pass
     - Outcome
   * - A
     - SDC limit of 320 ps on every pin, slew step after ``repair_design``
     - 1,006 (repair: 338 buffers on 260 nets; slew step: 107 nets)
     - 15,509, 4,733, 2,977, 1,793, 1,602, 1,535
     - stopped by hand; the SDC line was withdrawn
   * - B0
     - slices' pins left out of the slew step, SDC as in r14
     - 457 (slew step: 59 nets, 54 drivers resized, 67 buffers)
     - 5,809, 607, 289, 41, 34, 34
     - stopped by hand after pass 6 with the same markers for three passes
   * - B1
     - as B0, with the 41 nets of those markers cleared as the stage does after pass 16
     - 477
     - 6,052, 580, 264, 15, 4, 4, 1, 1, 0
     - clean, 1,930 s for the route step; final: 18 pins over the limit
   * - C0
     - second round from B1's database (``ECO_FROM=eco1``), slew step ahead of ``repair_design``
     - 497 (slew step: 25 nets, 11 drivers resized, 27 buffers; repair: 237 buffers on 188 nets)
     - not started
     - stopped by hand: the step left the design's limit at 320 ps, which then held on the slices' pins too
   * - C
     - as C0, the design's limit lifted after the step (slew step: 25 nets; repair: 1 buffer on 6 nets; 2 hold buffers)
     - 76
     - 1,724, 122, 52, 26, 25, 25
     - stopped by hand after pass 6
   * - C1
     - as C, with the 31 nets of those markers cleared
     - 91
     - 2,143, 195, 61, 26, 26, 2, 2, 0
     - clean, 1,279 s for the route step; final: 2 pins over the limit, setup -0.8 ps at SS

After B1 the configuration write data met the limit, but the nets that
``repair_design`` had buffered in the same round did not (``gain9587/A``
0.418 ns at SS), since the slew step could not see their wires. The step
therefore runs ahead of ``repair_design``, and a second round started from
the first's routed database, where those nets have extracted wires.

The final stage's extraction read:

.. code-block:: text

   B1  final  slow WNS 0.0 TNS 0.0 hold 19.0, fast WNS 0.0 TNS 0.0 hold 10.2 (extracted), cells 49166 without fill and taps
   B1  slew over 0.32 ns at SS: 18 pins, worst gain9587/A 418.0 ps, gain9588/A 409.1 ps, u_credit/_5556_/B 346.6 ps
   C1  extracted: slow WNS -0.8 TNS -0.8 hold 18.4, fast WNS 0.0 TNS 0.0 hold 10.1
   C1  slew over 0.32 ns at SS: 2 pins, wire15410/A 395.8 ps, hold15412/Y 379.1 ps

Both pins left after C1 belong to cells that the same round added after the
slew step (a buffer of ``repair_design`` and a hold buffer), so one round of
the stage cannot see them. C1 ran its final stage in a folder of its own and
was not signed off; ``build/rps_top`` holds B1, which the sign-off below
judged. The committed stage is C1's: the slew step ahead of
``repair_design``, run once from the routed database. A layout made by that
stage in one round has not been built.

The attempts were started by hand from the stage's own commands, as in r14:
A and B0 through ``make top-eco``, B1 and C1 with the conflict list of the
attempt before them, C0, C and C1 with ``ECO_FROM=eco1`` on a copy of B1's
database.

Own checks
----------

``make checks CHECKS_CPUS=0-6 CHECKS_THREADS=7`` on B1, beside the top's
sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - every chain of the slice (4 chains, 5,619 flops) and of the top passes
   * - reset simulation
     - passes, in Icarus and on Yosys's elaboration
   * - flat timing
     - passes setup and hold in both modes at SS and FF: setup +3.8 ps at SS (func), hold +4.8 ps at SS and +5.3 ps at FF, worst across the slices' edge (``u_slice1/u_pick.get_data[9]`` into a skid entry at FF); top ports +8.0 ps at FF
   * - target checks
     - every target passes but the bin of the north arm at (94, 426) um, as in r14
   * - rate check
     - fails on the laid-out RTL as in r14: 312.5, 354.0 and 373.3 gets per 1,000 cycles in cases 2 to 4

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Power
   * - ``rps_top``, ``--record``, on B1
     - SIGNOFF OPEN, 28 passed (58 min on cores 7 to 14); open on slew alone: 18 pins at SS, 3 at TT and 3 at FF, worst ``gain9587/A`` 0.418 ns
     - +4.0 ps
     - +8.0 ps
     - 171.7 mW
   * - ``rps_top_flits``, ``--only frozen``
     - PASS, 26 of 26 items; 0 cells added, removed, resized or moved, 0 nets rerouted
     -
     -
     -
   * - ``rps_slice``, ``--record``
     - SIGNOFF PASS, 28 checks, the figures of r14
     - +10.9 ps
     - +10.1 ps
     - 36.6 mW
   * - ``rps_slice``, ``--release``
     - SIGNOFF PASS, 29 passed (record among them)
     - +10.9 ps
     - +10.1 ps
     - 36.6 mW
   * - ``rps_slice_flits``, ``--release``, on r14's revised slice and its source tree in ``build/eco/src``
     - SIGNOFF PASS, 30 passed (frozen and record among them, 27 min on cores 0 to 6)
     -
     -
     -

The top's run passed drc (258 rules), lvs, routing, IR drop (1.28% on VDD and
1.40% on VSS against 2.2), port skew (40.0 ps at SS against 55.6) and clock
slew (51.0 ps at TT against 60), equiv, rtl, crossings, the bench, the
gate-level bench, coverage and the mutants (27 of 30, and 20 of 20 in control
logic; #1, #7 and #18 left as in r14). It is the first run of the top whose
verdict is OPEN rather than FAIL. Power and IR drop are estimates, since the
macros have typical-only views.

Not run
-------

- A full sign-off of ``rps_top_flits``: its GDS and views in ``build/eco``
  are still r14's, streamed from r14's base top, and were not built again
  from r15's. ``make handoff`` was not run for the same reason.
- ``signoff run --release`` on the top configurations, which fail on any
  open item.
- A sign-off of C1, the second ECO round, and an ECO of the committed stage
  in one round from the routed database.
- ``make checks-flits``.
