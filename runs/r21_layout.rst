r21: layout of the repaired RTL on r18's outline
================================================

Both levels of both revisions laid out from an empty ``build/`` on the RTL of
r20 (slice at 64ac54f, top at 1823aef) with the floorplan rule of a007f42,
which rounds the slice's core down and gives r18's outline. ``make signoff``
ran the slice on cores 7 to 13 and the top on cores 0 to 6, seven threads
each.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 233
     - 33,697 cells, 4,677.0 um2 of standard cells (as r20)
   * - floorplan to placement
     - 535
     - core 88.02 x 176.04 um, die 90.18 x 180.36 um (16,265 um2), 52.4%
   * - clock tree
     - 369
     - setup -31.6 ps, hold +28.2 ps at SS (the flow's reading)
   * - global and detailed route
     - 10,485
     - overflow 0; 0 violations after seven passes (9,653, 1,041, 759, 25, 5, 5, 0); setup +1.2 ps at SS, hold +8.9 ps at FF
   * - ECO, first
     - 462
     - read setup +17.0 ps at SS and hold -3.1 ps at FF, 26 hold buffers, 58 nets routed again with 0 violations
   * - final, first
     - 199
     - setup -31.5 ps at SS (TNS -45.4 ps), hold +10.0 ps at FF; 44,078 cells
   * - ECO, second
     - 498
     - read setup +7.6 ps at SS and hold +6.7 ps at FF, 16 hold buffers, 32 nets routed again with 0 violations, no held shape moved
   * - final, second
     - 168
     - setup +7.6 ps at SS, hold +10.0 ps at FF; 44,066 cells, 0.8% SLVT; clock slew at the registers 53.9 ps at TT

For 26 minutes of its later passes the revision's top sign-off ran on the
same cores (below), so the stage time is not comparable with r18's 4,098 s.

``signoff run signoff/rps_slice.toml --only slack`` on the first final
database failed by -31.2 ps at SS on ``desc_data[56]`` to
``u_desc.input_zero$_DFF_P_/D``, two endpoints in all. The first ECO had put a
hold buffer (``HB4xp67``, 99 ps) on that input. The ECO read the constraints
before it read the extracted wires, and the port budgets count from the
register whose clock arrival lies nearest the mean, chosen when the
constraints are read. On the placement estimate the ECO therefore timed the
ports against other budgets than the final stage and sign-off, which read the
wires first. The slice's ECO now reads the constraints after the extracted
wires, as the top's ECO already did (3ed61d3), and the stage ran again.

Sign-off of the slices
----------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``rps_slice``
     - SIGNOFF PASS, 29 checks, 30 minutes on cores 7 to 13: setup +7.9 ps at SS, hold +10.0 ps at FF; clock slew 53.9 ps at TT; port skew 35.8 ps at SS; IR drop 0.56% on VDD and VSS, 36.5 mW (estimates); coverage 99.29% of lines and 98.72% of branches; mutants 30 of 30 and 19 of 20 in control logic (survivor 94, as in r18)
   * - ``rps_slice_flits``
     - every check passed but ``record``: the revision's synthesis gave 34,616 cells against 33,656 recorded in r18 (within 673). Setup +7.8 ps at SS, hold +10.0 ps at FF; mutants 30 of 30 and 19 of 20
   * - ``rps_slice_flits``, again with ``--record``
     - SIGNOFF PASS, 29 checks, 32 minutes; the same figures, written to ``runs/signoff.csv``

The base slice's sign-off ran without ``--record``, so its rows of
``runs/signoff.csv`` still hold r18's figures, within the record's bounds.

The revision's patch added 38 cells and moved none (``eco/check_patch.tcl``),
and its route touched 84 nets with no held shape moved. Its first final
stage was a stale one: ``make eco-final`` takes the revision's ``eco.odb`` as
old, so after that database was made again on the second slice ECO the sub-make
kept the final stage made from the first, which read setup -31.6 ps at SS. It
was removed and made again (setup +7.5 ps at SS, hold +10.0 ps at FF, the
flow's reading), and ``eco-final`` now removes a final stage older than the
revision's ``eco.odb`` (bb16baf).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 124
     -
   * - floorplan, power grid, scan, placement
     - 302
     -
   * - clock tree
     - 567
     - setup -0.6 ps at SS, hold +13.6 ps at FF; 48,936 cells
   * - global route and repair
     - 1,073
     - overflow 0; setup -57.4 ps at SS (TNS -3,649.6 ps), hold +13.3 ps at FF; 49,602 cells

At global route the worst path runs from ``u_credit/update_select[2]``
through bank 3 into the credit queue's request register of slice 1. Its
widest step is a BUFx24 whose net of 13 loads reaches bank 3 with 102 ps of
wire delay. Before the repair at that stage setup read -178.1 ps, where the
clock tree stage had read -0.6 ps on the placement estimate. The stage left 67
pins over the slew limit. 16 of them are inputs of slice 3's answer registers
in the configuration block, up to 1,642 ps, on nets from repair buffers that
stand about 180 um from their loads. The top's ECO buffers such nets on the
extracted wires.

The first detailed route was killed by the kernel's out-of-memory handler
after 6,147 s (21.7 GB peak), late in its second pass (5,484 violations at
80%). Beside the two routers, ``make -pn signoff`` had started both tops'
sign-off runs: GNU make runs every recipe line that names ``$(MAKE)`` even
under ``-n``, and prints the database of ``-p`` only at its exit. The detailed
route ran again from the global route's database and ended with 0 violations
after seven passes (15,162, 2,301, 1,504, 31, 5, 5, 0) in 9,833 s, 21.8 GB at
its peak. Its first pass read the same count as the first attempt's.

The top's ECO started on the slice's final views when the route ended. On
the extracted wires it read setup -68.3 ps at SS (TNS -4,056.4 ps) and hold
+10.8 ps at FF. Its slew step buffered 103 nets (108 buffers, 66 drivers
resized), and its repair reached setup 0.0 ps and hold +10.1 ps at FF on its
own estimate with 503 nets to route again. It was stopped there, before the
reroute, to close this run. The top's ECO, final stage and views, the flit
revision's top, the sign-off of both tops, ``make checks`` and ``make
checks-flits`` have not run on this RTL. The top's route database is the
starting point of the next run.

The ``signoff`` target's order had a second hazard. Had the top's route ended
before the slice's, the top's make would have started the slice's stages a
second time beside the running ones. The top's ECO now waits for the slice's
views (b84fe1d).

Rate case 9
-----------

Case 9 was traced further in a probe copy of the rate bench and the RTL
outside the repository (design review D14). Every get ends a single-get
transfer, so every pick activates the next transfer, and each busy flow's
descriptor costs the upper context macro a write and a later activation read.
At one get per frame the macro has no spare cycle.

.. list-table:: Case 9, 12,000 cycles after 600, 64-byte flow loaded first and last
   :header-rows: 1

   * - RTL in the probe copy
     - Gets of the 64-byte flow
     - Mean length of the port's queue
   * - ``rtl/``
     - 1,005 and 988
     - 128.3 and 129.9
   * - P4 read of a descriptor that fills the next context at P3 replaced by a kept copy
     - 1,016 and 999
     - 126.6 and 132.0
   * - D13's join rule
     - 1,100 and 1,084
     - 107.4 and 99.1
   * - second write port of each macro model (simulation only)
     - 1,744 and 1,744
     - 1.0 and 1.0

In ``rtl/`` the descriptor write was refused by the P4 activation read in
4,842 of 6,000 even cycles. With the second port the first order passes the
pair bound, but in the second two flows lay 10,304 units of finish time apart
against 8,768, which was not traced further. None of these rules is in
``rtl/``.
