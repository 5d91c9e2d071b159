# hsr: hit steering and road collection block

`hsr` is the hit steering and road collection block of a track-trigger
associative-memory chip, in IHP SG13G2 at 133 MHz. It takes four lanes of
detector hits, looks each hit up in its lane's superstrip table (eight
256x64 SRAMs, two per lane), drops hits outside the accepted regions and
copies the rest onto sixteen sector buses for the pattern banks. It merges the
roads that the sixteen banks return onto one road output. A register ring on
its own 25 MHz clock loads the tables and the configuration and reads the
status.

![Routed layout of the 50% outline, the flow of commit 856b5ef](runs/route_grid_final.png)

The block is **not signed off**, and no release has been made. The figures
below come from the sign-off of the final layout of the frozen 50% outline
(`flowC` in [tracks on the cells' grid, units where the plan puts
them](runs/route_grid.rst)), made by the flow of commit 856b5ef from the RTL of
commit c2ed024, unless a row names another run (later commits refactor the
placement and clock move scripts without changing a placed cell, which a
run of the old and new scripts on the same database showed, and change no
other stage). That flow lays the routing
tracks on the cells' grid, holds the ring, status and CDC registers at the
north beside the ring pins, moves cells that join two lane channels just out
of their channel's mouth, moves far clock gates and leaf clock buffers to
their loads after the tree, sizes the reset trees for delay, scales each
corner's capacitance in its estimates as the sign-off scales its extraction,
routes to zero router violations in seven passes and about twenty minutes,
and repairs the routed database by engineering change in two rounds. The
sign-off reads:

```
SIGNOFF FAIL hsr (not signed off): 26 passed; failed: antenna, record; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels
```

The antenna check failed there only on its pending row, which that run still
held and which no net then needed (`nothing fails under the pending row
hsr:antenna: remove the row`); the row is gone. The record check fails
because `runs/signoff.csv` holds the release run's figures (below), whose
setup differs by more than its 0.15 ns. Routing, DRC, LVS, IR drop, power,
equivalence, crossings, the benches, the gate-level bench, coverage and
mutants, the SDC, the exceptions and the antenna rule itself pass. Setup at the slow corner (the crossbar's write enables and
transport clock gate enables), hold at the fast corner on two crossbar skid
registers, a few slew and capacitance pins, the port skew and the clock slew
at the typical corner stay open, and so do two of the project's own checks:
the SRAM clock advance of lanes 1 to 3 and the views read-back's Liberty
tolerance. Each open item stands in `signoff/pending` with its figure, cause
and the attempts made.

The release run (`make signoff SIGNOFF_ARGS=--record` from a clean checkout
with an empty home folder) ran the flow of commit 748db85, one step before
856b5ef: it built every stage again and its routed and repaired databases
have the same SHA-1 as the trial's (`flowY` in the record), in about 90
minutes from synthesis to GDS; `runs/signoff.csv` holds its figures. The
flow of commit 856b5ef changes the tree stage, the reset trees and the repair
stage after it and has not had a release run of its own.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup, slow corner, extracted | 7.5 ns | WNS -0.330 ns in `func` (`u_crossbar.g_transport[0].word[33]` to `u_crossbar.fifo_write[57]`), 33 of 21,407 endpoints, -6.48 ns in all, all in the crossbar; recovery met; typical +1.764 ns, fast +2.489 ns; `shift` +5.905 ns | open | [tracks on the cells' grid](runs/route_grid.rst) |
| Hold, every corner, extracted | no violation | +0.110 ns slow, +0.012 ns typical, -0.049 ns fast (2 endpoints, `u_lane_3.token_word[0]` to `u_crossbar.g_transport[3].skid[0]`) | open at the fast corner | [tracks on the cells' grid](runs/route_grid.rst) |
| Ring clock, setup, slow corner, extracted | 40 ns | met (the ring clock's paths are not among the failing ones) | met | [tracks on the cells' grid](runs/route_grid.rst) |
| Slew and capacitance | Liberty and SDC limits | 7 slew pins at the slow corner (worst the write enables of lane 0's SRAMs, 0.780 ns against 0.595 ns) and 1 capacitance pin (307 fF against 300 fF); clock slew at the typical corner 218.2 ps against 150 ps on 10 pins; port skew 0.570 ns against 0.5 ns | open | [tracks on the cells' grid](runs/route_grid.rst) |
| Hit-to-sector latency | at most 8 cycles | 6 cycles | met | bench `test=latency`, [tracks on the cells' grid](runs/route_grid.rst) |
| Sustained hit rate | 4 per cycle | 4.0 | met | bench `test=workload`, [tracks on the cells' grid](runs/route_grid.rst) |
| Road output rate, every sector or one alone | 1 per cycle | 1.0 and 1.0 | met | bench `test=workload`, `test=one_sector`, [tracks on the cells' grid](runs/route_grid.rst) |
| Cells | about 31,000 (sign-off size bar 93,000) | 35,961 logic cells, 10,222 registers, 61,323 placed cells with the tree, repair, diodes and taps | within the size bar, above the estimate | [tracks on the cells' grid](runs/route_grid.rst) |
| Die area | 4.560 to 4.606 mm2 (the 50% outline) | 4.606 mm2 (2707.68 by 1701.00 um) | met | [tracks on the cells' grid](runs/route_grid.rst) |
| Utilization over the notched core | 50% +- 5% | 51.1% (1,237,116 um2 of cells and 745,444 um2 of SRAMs over 3,877,511 um2) | met | [tracks on the cells' grid](runs/route_grid.rst) |
| SRAM clock advance over the lane registers, slow corner | 0.35 to 0.65 ns | lane 0 at 0.387 ns; lanes 1, 2, 3 at 0.249, 0.169 and 0.317 ns (extracted, routed, `func`) | open for lanes 1 to 3 | [tracks on the cells' grid](runs/route_grid.rst) |
| Static IR drop per rail | 3% | 0.17% (2.06 mV), on the workload (79.2 mW) | met | [tracks on the cells' grid](runs/route_grid.rst) |
| Routing, antenna | clean | 0 router violations after seven passes of the routing stage and both repair rounds; no net over the antenna ratio | met | [tracks on the cells' grid](runs/route_grid.rst) |
| Signal nets over the SRAMs, each with a reason | every one | 96 nets cross, each with its reason ([list](runs/route_grid_macro_crossings.tsv)) | met | [tracks on the cells' grid](runs/route_grid.rst) |
| DRC and LVS | clean | 0 DRC violations, LVS clean (SRAMs as black boxes; the kit's extra rules and the density rules were not run, as the sign-off notes for a design of this size) | met | [tracks on the cells' grid](runs/route_grid.rst) |
| Equivalence, crossings, gate-level bench, faults | pass | pass | met | [tracks on the cells' grid](runs/route_grid.rst) |
| Scan shift and reset simulations | pass | pass on the routed netlist (9 chains, 10,222 flops; no control output unknown after reset) and on the placed netlist (CI) | met | [tracks on the cells' grid](runs/route_grid.rst); CI (`make ci`) |
| Reset paths into the SRAMs (`make reset-paths`) | no SRAM input behind a clear; reset into clock gate enables met | no SRAM input reached; the lane reset reaches the table capture gate's enable with 2.374 ns of setup slack at the slow corner | met | [tracks on the cells' grid](runs/route_grid.rst) |
| Hand-off views read back (`make check-views`) | LEF, Liberty within 20 ps, SDC | LEF, SDCs and inputs pass; one Liberty output arc at the fast corner 20.0 ps off the flat timing (`sector12_layer[1]`, hold) | open | [tracks on the cells' grid](runs/route_grid.rst) |
| Bench, coverage and mutants through signoff | pass | 100% of lines, 99.6% of branches, 90% of mutants (27 of 30) | met | [tracks on the cells' grid](runs/route_grid.rst); CI (`make ci`) |

## What you need

- The sign-off command `signoff` (on `PATH`), which is this project's sign-off:
  only its `SIGNOFF PASS` signs the block off.
- OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys (with `read_slang`),
  Verilator, Icarus Verilog, KLayout with its Python module in `$PYTHON_EXE`,
  and the IHP SG13G2 kit in `$PDK_ROOT`.
- `rumur` from Debian's packages for the protocol models (`make model`), which
  `scripts/install_deps.sh` installs.
- ImageMagick's `convert` only for `make runs-pictures`, which reduces the
  routed and congestion pictures for the run records.

## Test command

```
make ci
```

It runs `signoff run signoff/hsr.toml --only lock,design,bench,coverage,mutants`,
the protocol models (and the two that must fail), the flow through global
placement, `signoff run --early` on the placed database, the project's own
checks of the floorplan, the scan chains and the withdrawn 512x64 SRAM, the
comparison of the bench's SRAM model with the kit's (`make sram-model-compare`),
and the scan shift and four-state reset simulations on the placed netlist, each
with a selftest that must fail. The check of the reset paths into the SRAMs
reads the routed layout, so CI runs only its selftest. `.ci/run` calls it on
a clean checkout. The signoff bench and mutant runs need nothing from the flow,
so `scripts/ci.sh` runs them beside the other steps (signoff at 6 jobs, the
flow at 8 threads) and prints their log at the end.

The fault entries of the sign-off configuration (a withdrawn SRAM in the
netlist, a wrong bank select bit, a terminate without its event number and a
broken scan chain) run in the full sign-off, or alone with `make faults` once
the final netlist has been built.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking top-level testbench, its bank, ring and SRAM models, and the SRAM model comparison |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/cases/` | bench vectors written by the reference model, and inputs of the project's own checks |
| `tests/faults/` | patches and the netlist script of the sign-off fault entries |
| `constraints/` | timing constraints for the modes `func` and `shift` and the flow |
| `flow/` | ORFS settings and Tcl hooks, floorplan generator, pin order, power grid, scan stitching |
| `scripts/` | kit set-up and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | [specification](doc/plan.rst), [interface](doc/interface.rst), [verification](doc/verification.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst) |
| `runs/` | [table of runs](runs/index.rst) and their records |

`build/` holds every generated file. `make` rebuilds each result from the
committed files: `make place` for the placed database, `make gds` for the
layout, `make views` for the hand-off views of the
[integration notes](doc/integration.rst) (`make check-views` reads them back),
and `make signoff` for the full sign-off run.
