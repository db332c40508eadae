r20: layout of the repaired RTL
===============================

Both levels laid out again from an empty ``build/`` after the RTL changes of
design review D14 to D17: the slice at 64ac54f (the lag of up to one slot in
the pick pipeline), the top at 1823aef (credit wake, packet-reset access,
first access after a fabric reset). The slice ran ``make slice-early-views``
and ``make slice-final slice-abstract`` on cores 7 to 13, the top ``make
top-route`` on the slice's provisional views on cores 0 to 6, seven threads
each. Bench builds for the checks below shared cores 12 to 14 with the slice's
router for about two hours, which slowed it.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 180
     - 33,697 cells, 4,677.0 um2 of standard cells (r18: 4,630.2)
   * - floorplan to placement
     - 460
     - core 88.56 x 177.12 um, die 90.72 x 181.44 um (16,460 um2), 51.8%
   * - clock tree
     - 364
     - setup +4.5 ps, hold +22.7 ps at SS
   * - global and detailed route
     - 10,013
     - 0 violations after 13 passes (10,381, 1,344, 817, 6, then 1 for eight passes)
   * - ECO
     - 639
     - routed setup -10.6 ps at SS on one endpoint, repaired; 18 hold buffers; 41 nets routed again, 0 violations
   * - final
     - 194
     - setup +6.9 ps at SS, hold +4.2 ps at FF (the flow's own reading); 44,051 cells

The floorplan rounded the core's width up to the next 0.54 um step, and the die
passed the outline's limit of 16,300 um2 (the sign-off goal ``die_area_um2``).
The synthesized cells are 46.8 um2 larger than r18's. The floorplan now rounds
down (a007f42), which gives the same netlist r18's outline at 52.4%; a
floorplan made with the new rule read die 90.18 x 180.36 um. r20's slice and the
top built around its outline are therefore not the release, and both levels
must be laid out again.

Top
---

Synthesis to global route took about 30 minutes. At global route the top read
setup -48.5 ps at SS (TNS -2,171.7 ps), worst on a path from the credit
queue's ``held`` register of slice 1 through the bank 2 grant into its macro,
and hold -0.9 ps at FF, with overflow 0. The path starts at the register that
offers the slice's oldest get to the banks, whose input the credit repair
changed, but its own logic into the bank is unchanged. Detailed routing read
14,361 violations after its first pass and was stopped late in its second (4,880
at 80%), after 103 minutes, once the slice's outline was found over its limit.
The slice's revision and the sign-off of both slices were stopped with it.

Checks on the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, ``signoff run signoff/rps_top.toml --only lock,design,bench``
     - 12 of 12 runs pass (445 s with the build, cores 12 to 14)
   * - bench, ``signoff run signoff/rps_slice.toml --only lock,design,bench``, at 64ac54f
     - 12 of 12 runs pass
   * - the revision's bench, ``signoff run signoff/rps_top_flits.toml --only lock,design,bench``
     - at 3f9a0ce ``directed`` failed: the charge cases after the first read 1 reference get where at least 40 are due, because their new flows started within a slot behind V and kept that lag; with a filler flow that first moves V 255 slots on (3008fb6), 12 of 12 runs pass
   * - ``make rate-check`` (cores 14)
     - cases 1 to 4, 7 and 8 pass at 500.0; case 5 435.5 (411.5 over the whole backlog), case 6 473.0 (471.9), case 9 the 64-byte flow 1,005 and 988 gets against 1,714.3
   * - model self-test
     - 71 checks pass; the revision's model 88
   * - ``bash .ci/run`` in a clean clone at a98224f, with an empty ``HOME``
     - 10 steps pass in 24 minutes; the mutants catch slice 30 of 30 and 19 of 20 (survivor #94, argued equivalent in the verification document) and top 27 of 30 and 20 of 20 (survivors #1, #7 and #18, argued there); bench 603 s (slice) and 299 s (top) with their builds

The bench's main block held every test of every run, and Verilator turned it
into one coroutine of 610,000 lines, which one core had not compiled after 17
minutes. Each test now has an initial block of its own, and the largest
coroutine is 102,000 lines.

Case 9 of the rate check was traced in a probe copy. The slice's port queue
held about 105 descriptors throughout the window, so each chain kept only a
few transfers in its contexts. The flows went idle about once in 14 gets and
restarted in the port's order, which gives every flow the same gets. With a
lag of four slots in place of one the figures were the same, and with chains
of 48 the queue grew to 277. The limit is the slice's intake of busy flows'
descriptors while every pick activates a transfer (design review D13), not the
share rule.

Credit bank hold
----------------

While the credit timing of the interface specification was derived, reading
the credit bank suggested that debits hitting a completion's victim line could
hold it without bound. A probe bench at the ports (not kept in the project)
showed it. Four slices streamed gets of 32 flows to four cached peers of bank 0,
whose write-back pointer then cleaned each of lines 0 to 3 one cycle before it
was hit again, so the only clean line was always the victim and a hit on it was
granted in every cycle. Most other stream sizes settled with line 4 as the
victim and no hold.

.. list-table::
   :header-rows: 1

   * - Stream
     - Completion held (cycles)
     - Taken to applied (cycles, specification 10)
   * - 24 flows, four slices
     - 1
     - 4
   * - 12 flows, two slices
     - 9
     - 12
   * - 60 arrival times, two slices
     - up to 10
     - up to 14
   * - 32 flows, four slices
     - 2,391
     - 2,394, with a ``PEER_CREDIT`` read behind it at 1,334 wait states

The hold ended only when the slices stopped requesting the bank. It is design
review D18, open.

Not run
-------

Sign-off of either level, ``make checks`` and ``make checks-flits`` on r20's
layouts, the revision's ECO and the top's final stage, as far as this record
does not give them.
