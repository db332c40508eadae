# Sundance-RPS

Sundance-RPS is the receive-side pull scheduler of one 800 Gb/s NIC port, in
ASAP7 at 900 MHz. Clear-to-send descriptors enter on a 128-bit port and are
hashed by flow to four identical slices. Each slice serves its flows by weighted
virtual finish time on a 256-slot calendar and issues one remote get of at most
4 KB per pick. The top holds each get until its peer has credit, merges the
slices onto one 96-bit get port, takes credit back on a 32-bit completion port
and carries AHB-Lite configuration. The slice (`rps_slice`) is hardened once and
placed four times in the top (`rps_top`).

<img src="doc/images/rps_slice_placed.png" alt="placed rps_slice" width="140"> <img src="doc/images/rps_top_placed.png" alt="placed rps_top" width="140">

Left, the placed slice (run r06): two context macros at the north end with their
pins facing the channel, the flow-table macro (west) and the slot-head regfile
(east) below them, and the pick pipeline in the channel. Right, the placed top
(run r06): four slices around the spine, the credit banks in the hub and the
sensor keep-out in the north arm.

## Status

The design is not signed off. The RTL of both levels is complete at full size
and every bench run passes, with both throughput goals met. Both levels have
been routed in detail, with one pass of the router that left thousands of
violations at each level (run r07). The ECO round on the routed wires stops in
the router on pins that lose their access point (DRT-1231) at both levels, so
there is no final database, GDS or SPEF. The mutant check
misses its bar at both levels and stands in `signoff/pending`. All figures
below come from the RTL of commit 7a6f432, which is unchanged since, unless the
run says otherwise.

| Target | Requirement | Measured | Run |
| --- | --- | --- | --- |
| packet clock, slice, slow corner | 1.111 ns, WNS >= 0 | routed and extracted: WNS +20.5 ps; hold +11.0 ps slow, -17.9 ps fast | r07 |
| packet clock, top, slow corner | 1.111 ns, WNS >= 0 | routed and extracted: WNS -30.3 ps, hold +25.4 ps slow, +7.7 ps fast | r07 |
| slice global route | zero overflow, every macro pin reached | overflow 0, 793 of 793 connected macro pins | r07 |
| detailed route | no violation | slice 15,606 and top 18,362 after the first pass; 2,387 and 3,317 after the second, in runs whose databases were lost | r07 |
| slice starting utilization | 52% | 51.9% | r06 |
| slice outline | 2:1 upright | core 88.02 x 176.04 um | r06 |
| slice cells | about 22,000 | 32,410 synthesized, 40,859 placed, 44,730 after global-route repair | r07 |
| top's own cells | about 14,000 | 32,579 synthesized, 43,420 placed with scan | r06 |
| top outline | 2:1 upright, edge margins at most 12 um | 220.37 x 440.75 um, widest margin 4.03 um | r06 |
| SLVT share | at most 28% | 1.2% (slice, global route) | r07 |
| clock slew at registers, typical | at most 60 ps | 40.1 ps (slice, routed and extracted) | r07 |
| get port, two slices busy | 1,000 gets per 1,000 cycles | 1,000 | bench `workload` |
| one slice busy | 500 gets per 1,000 cycles | 500 | bench `workload` |
| repick interval | at most 9 cycles | 6 cycles | bench `workload` |
| coverage | 90% of lines and branches | top 99.25% of lines and 98.45% of branches, slice 99.64% and 99.37% | `signoff run --only coverage`, bench of bd53f02 |
| mutants | 26 of 30 over all modules, 14 of 20 in control logic | top 26 and 18, slice 29 and 18 | `signoff run --only lock,design,bench,mutants`, bench of bd53f02 |
| scan shift through every chain | 4 chains per slice, 20 at the top | all pass (zero-delay gate simulation) | r06 |
| four-state reset simulation | no control output unknown after reset | passes (Icarus, on Yosys's elaboration of the RTL) | `make reset-sim` |
| static IR drop | 0.8% slice, 2.2% top | not analysed yet | |

Figures that rest on the macros' typical-only timing views are estimates. The
top's figures rest on the slice's timing views from its clock-tree stage.

Open items, besides those in `signoff/pending`:

- Detailed routing takes 35 to 60 minutes a pass on seven threads at either
  level and has not been run to convergence. The slice's channel holds
  5 x 5 um bins at 94% cell area, which is the first thing to spread.
- `signoff run` has not yet run in full on either level, nor have the flat
  timing script, IR drop and the target checks on routed data.
- The top's timing uses the slice's views from its clock-tree stage, not from
  the routed slice.
- RTL freeze is not declared.

## Using it

The tools are the ones installed on the chip machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3, and the `signoff` command, which is the
project's sign-off.

| Command | Does |
| --- | --- |
| `make ci` | the test command: lock check, model self-test, four-state reset simulation, `signoff run --only lock,design,bench,mutants` on both levels, the slice through placement with its floorplan check and scan shift simulation, and `signoff run --early` on both levels |
| `make slice-place` | the slice through synthesis, floorplan, power grid, scan and placement |
| `make slice-cts`, `slice-route`, `slice-eco`, `slice-final` | clock tree, global and detailed routing, setup and hold repair on the routed wires, then fillers, netlist, SPEF and GDS of the slice |
| `make slice-abstract` | the slice's LEF abstract and one timing view per corner, from the final database |
| `make top-place` | the top through synthesis, floorplan, power grid, scan and placement |
| `make top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`, `top-views` | the same stages for the top, and its views |
| `make top-check` | the top floorplan check |
| `make checks` | the project's own checks: scan shift through every chain, four-state reset simulation, flat timing across both levels, and the targets that `signoff` does not measure |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on both levels and `make checks`; it takes hours |

Each stage writes `build/<level>/<stage>.odb` and restarts from the stage whose
inputs changed. `build/` is not committed. Detailed routing stops after the pass
that `ROUTE_END_ITER` names, counted from 0 (default 0).

## Documents

- `doc/interface.rst`: the specification of every port and register
- `doc/plan.rst`: the design plan, pipeline, floorplan and clocking
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review table
- `doc/verification.rst`: the testbench, its runs and figures
- `runs/index.rst`: the table of runs and their records
