# hsr: hit steering and road collection block

`hsr` is the hit steering and road collection block of a track-trigger
associative-memory chip, in IHP SG13G2 at 133 MHz. It takes four lanes of
detector hits, looks each hit up in its lane's superstrip table (eight
256x64 SRAMs, two per lane), drops hits outside the accepted regions and
copies the rest onto sixteen sector buses for the pattern banks. It merges the
roads that the sixteen banks return onto one road output. A register ring on
its own 25 MHz clock loads the tables and the configuration and reads the
status.

![Routed layout of the 50% outline, flow of commit b01c4e0](runs/route_repair.png)

The block is **not signed off**, and no release has been made. The latest
layout of the frozen 50% outline ([repair before and after detailed
routing](runs/route_repair.rst), flow of commit b01c4e0) repairs slew,
capacitance, setup and hold on a first global route and antennas on the
global routes, and is routed to zero router violations in fifteen passes. A
sign-off of that routed database without the repair stage (`make
gds-route-only`) found routing, DRC, LVS, IR drop, equivalence and the
benches passing, and left setup
(-1.985 ns, 132 endpoints), hold (-0.511 ns at the slow corner, on the table
read-back registers), recovery, slew and capacitance, antennas (169 nets)
and the clock slew at the typical corner open. The repair stage now works by
engineering change on the routed database: it extracts in a session of its
own, since the detailed router misreads the wires that extraction orders
(the cause of DRT-1010, found in three trials), repairs, and routes only the
nets that it touched. On this layout it took the flow's extraction from
-1.185 ns setup and -0.392 ns hold to -0.522 ns and +0.050 ns in its own
estimate and its detailed route to two violations, then stopped on DRT-0352
in its antenna pass, so no repaired layout exists, and `make gds` stops
there; `make gds-route-only` writes the routed layout without repair that
the sign-off read. The release run from a
clean checkout repeated the flow line for line through pass 7 of detailed
routing and was stopped. Every open item stands in `signoff/pending` with its
figure, cause and the attempts made; the figures below come from the sign-off
of the flow of commit b01c4e0 without repair unless the row names another
run. The RTL is that of commit c2ed024. `make write-views` wrote the hand-off
views from this layout and `make check-views` read them back (0 failed); the
integration notes' figures were regenerated from them.

The setup and hold losses have causes found in the routed paths: the stray
move after the clock tree (`flow/channel_strays.tcl`) mirrors gates up to
1,500 um away from the channel pins that they join, the placer puts status
counter registers at the far end of lane 2's channel, and the clock gates of
the table read-back registers sit 345 and 465 um from their trees' roots, so
those registers are clocked late (hold) and their gates' outputs switch
slowly.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup, slow corner, extracted | 7.5 ns | WNS -1.985 ns in `func` (u_lane_2.token_word[33] to u_lane_2.credits[1]), 132 endpoints, TNS -43.7 ns; recovery -0.172 ns (lane reset into the crossbar, 16 endpoints); typical +1.254 ns, fast +2.433 ns; `shift` +5.398 ns; routed without repair (the repair stage's own estimate reached -0.522 ns before it stopped) | open | [repair before and after detailed routing](runs/route_repair.rst) |
| Hold, every corner, extracted | no violation | -0.511 ns slow, -0.301 ns typical, -0.175 ns fast (about 31 endpoints, the table read-back registers), routed without repair (+0.050 ns in the repair stage's estimate) | open | [repair before and after detailed routing](runs/route_repair.rst) |
| Ring clock, setup, slow corner, extracted | 40 ns | +20.5 ns in `func` on the layout of 0b802b4; not read separately on the 50% outline | met there | [first full sign-off](runs/signoff_first.rst) |
| Slew and capacitance | Liberty and SDC limits | 286 slew pins (worst `_44739_/B` 4.884 ns against 2.507 ns) and 127 capacitance pins (worst 499.7 fF) at the slow corner, routed without repair; clock slew at the typical corner 314.6 ps against 150 ps on 61 pins | open | [repair before and after detailed routing](runs/route_repair.rst) |
| Hit-to-sector latency | at most 8 cycles | 6 cycles | met | bench `test=latency`, first full sign-off |
| Sustained hit rate | 4 per cycle | 4.0 | met | bench `test=workload`, first full sign-off |
| Road output rate, every sector or one alone | 1 per cycle | 1.0 and 1.0 | met | bench `test=workload`, `test=one_sector`, first full sign-off |
| Cells | about 31,000 (sign-off size bar 93,000) | 35,961 logic cells, 10,222 registers; the plan now states the measured count | within the size bar, above the estimate | [first full sign-off](runs/signoff_first.rst) |
| Die area | 4.560 to 4.606 mm2 (the 50% outline) | 4.606 mm2 (2707.68 by 1701.00 um) | met | [closure placement](runs/closure_placement.rst) |
| Utilization over the notched core | 50% +- 5% | 50.9% routed (1,228,182 um2 of cells and 745,444 um2 of SRAMs over 3,877,511 um2) | met | [repair before and after detailed routing](runs/route_repair.rst) |
| SRAM clock advance over the lane registers, slow corner | 0.35 to 0.65 ns | lanes 0, 2, 3 at 0.469, 0.499 and 0.377 ns; lane 1 at 0.259 ns (extracted, routed, `func`) | open for lane 1 | [repair before and after detailed routing](runs/route_repair.rst) |
| Static IR drop per rail | 3% | 0.22% (2.68 mV), on the workload (81.2 mW) | met | [repair before and after detailed routing](runs/route_repair.rst) |
| Routing, antenna | clean | 0 router violations after fifteen passes; 169 antenna nets without the repair stage (worst ratio 382 on Metal3) | routing met, antenna open | [repair before and after detailed routing](runs/route_repair.rst) |
| Signal nets over the SRAMs, each with a reason | every one | 138 nets cross, all on TopMetal1 between the straps; 137 with a reason, one status clock net without | open | [repair before and after detailed routing](runs/route_repair.rst) |
| DRC and LVS | clean | 0 DRC violations, LVS clean (SRAMs as black boxes; the kit's extra rules and the density rules were not run, as the sign-off notes for a design of this size) | met | [repair before and after detailed routing](runs/route_repair.rst) |
| Equivalence, crossings, gate-level bench, faults | pass | pass (equivalence, the size check and the gate-level bench rerun alone with the synthesized netlist that the copied flow folder lacked) | met | [repair before and after detailed routing](runs/route_repair.rst) |
| Scan shift and reset simulations | pass | pass on the routed netlist without repair (9 chains, 10,222 flops; no control output unknown after reset) and on the placed netlist (CI) | met | [repair before and after detailed routing](runs/route_repair.rst); CI (`make ci`) |
| Reset paths into the SRAMs (`make reset-paths`) | no SRAM input behind a clear; reset into clock gate enables met | no SRAM input reached; the lane reset reaches the table capture gate's enable 2.532 ns late at the slow corner (3.215 ns of slack at the fast corner), routed without repair | open | [repair before and after detailed routing](runs/route_repair.rst) |
| Bench, coverage and mutants through signoff | pass | 100% of lines, 99.6% of branches, 90% of mutants (27 of 30) | met | [repair before and after detailed routing](runs/route_repair.rst); CI (`make ci`) |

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
