# hsr: hit steering and road collection block

`hsr` is the hit steering and road collection block of a track-trigger
associative-memory chip, in IHP SG13G2 at 133 MHz. It takes four lanes of
detector hits, looks each hit up in its lane's superstrip table (eight
256x64 SRAMs, two per lane), drops hits outside the accepted regions and
copies the rest onto sixteen sector buses for the pattern banks. It merges the
roads that the sixteen banks return onto one road output. A register ring on
its own 25 MHz clock loads the tables and the configuration and reads the
status.

![Placement of the 50% outline by unit, lanes in their own channels](runs/closure_units_held.png)

The block is **not signed off**, and no release has been made. The full
sign-off was last run on the layout of commit 0b802b4
([first full sign-off](runs/signoff_first.rst)), which ended SIGNOFF OPEN
with routing, antenna, DRC, LVS, slack and electrical checks open. That
layout let 404 signal nets cross the SRAM stack, where 95% of its 3,103
router violations sat. The layout was then taken again on the frozen 50%
outline, with the lane logic held in its own channels, routing kept off the
SRAMs but for the nets that join two lanes, a repair stage after detailed
routing and the other fixes recorded in
[closure placement](runs/closure_placement.rst) and
[closure routing](runs/route_closure.rst). That layout has not been routed in
detail yet: global routing leaves 67 overflowed edges at the mouth of lane 2's
channel, and the full sign-off has not been run on it. Figures of the 50%
outline come from the flow of commit 25427b6 (global routing) and c43306d
(clock tree); the others from the layout of commit 0b802b4. Closed: the
bench, throughput, latency, coverage and mutants, the ring clock, the die
area, and, on the old layout, IR drop, equivalence, crossings and the scan
and reset simulations. Open: everything that needs the routed layout. Every
open item stands in `signoff/pending` with its figure, the run that measured
it, and its cause. The RTL is that of commit c2ed024.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup, slow corner, extracted | 7.5 ns | WNS -1.701 ns in `func` on the layout of 0b802b4; -0.100 ns after the tree and repair on the 50% outline (flow estimate, not routed) | open | [first full sign-off](runs/signoff_first.rst), [closure routing](runs/route_closure.rst) |
| Hold, every corner, extracted | no violation | -0.174 ns slow, -0.114 ns fast on the layout of 0b802b4; +0.027 ns after the tree on the 50% outline (flow estimate, not routed) | open | [first full sign-off](runs/signoff_first.rst), [closure routing](runs/route_closure.rst) |
| Ring clock, setup, slow corner, extracted | 40 ns | +20.5 ns in `func` | met | [first full sign-off](runs/signoff_first.rst) |
| Slew and capacitance | Liberty and SDC limits | 39 slew and 5 capacitance pins over on the layout of 0b802b4; not measured on the 50% outline | open | [first full sign-off](runs/signoff_first.rst), [closure routing](runs/route_closure.rst) |
| Hit-to-sector latency | at most 8 cycles | 6 cycles | met | bench `test=latency`, first full sign-off |
| Sustained hit rate | 4 per cycle | 4.0 | met | bench `test=workload`, first full sign-off |
| Road output rate, every sector or one alone | 1 per cycle | 1.0 and 1.0 | met | bench `test=workload`, `test=one_sector`, first full sign-off |
| Cells | about 31,000 (sign-off size bar 93,000) | 35,961 logic cells, 10,222 registers; the plan now states the measured count | within the size bar, above the estimate | [first full sign-off](runs/signoff_first.rst) |
| Die area | 4.560 to 4.606 mm2 (the 50% outline) | 4.606 mm2 (2707.68 by 1701.00 um) | met | [closure placement](runs/closure_placement.rst) |
| Utilization over the notched core | 50% +- 5% | 50.3% after the tree on the 50% outline (55.6% routed on the first outline) | met after the tree, routed figure open | [closure routing](runs/route_closure.rst) |
| SRAM clock advance over the lane registers, slow corner | 0.35 to 0.65 ns | 0.44 to 0.49 ns after the tree on the 50% outline (flow estimate); 0.24 to 0.49 ns extracted on the layout of 0b802b4 | open | [closure routing](runs/route_closure.rst) |
| Static IR drop per rail | 3% | 0.13% on the workload (73.5 mW), layout of 0b802b4 | met there, not rerun | [first full sign-off](runs/signoff_first.rst) |
| Routing, antenna | clean | 67 overflowed global routing edges at lane 2's channel mouth on the 50% outline, detailed routing not reached; 3,103 router violations and 22 antenna nets on the layout of 0b802b4 | open | [closure routing](runs/route_closure.rst) |
| Signal nets over the SRAMs, each with a reason | every one | 404 nets with no reason on the layout of 0b802b4; not measured on the 50% outline | open | [closure routing](runs/route_closure.rst) |
| DRC and LVS | clean | 642 DRC violations, 24 LVS shorts on the layout of 0b802b4; not run on the new layout | open | [first full sign-off](runs/signoff_first.rst) |
| Equivalence, crossings, gate-level bench, scan shift, reset | pass | pass on the layout of 0b802b4 | met there, not rerun | [first full sign-off](runs/signoff_first.rst) |
| Bench, coverage and mutants through signoff | pass | 100% of lines, 99.6% of branches, 90% of mutants (27 of 30) | met | CI (`make ci`) on commit f3a8801 |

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
