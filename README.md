# hsr: hit steering and road collection block

`hsr` is the hit steering and road collection block of a track-trigger
associative-memory chip, in IHP SG13G2 at 133 MHz. It takes four lanes of
detector hits, looks each hit up in its lane's superstrip table (eight
256x64 SRAMs, two per lane), drops hits outside the accepted regions and
copies the rest onto sixteen sector buses for the pattern banks. It merges the
roads that the sixteen banks return onto one road output. A register ring on
its own 25 MHz clock loads the tables and the configuration and reads the
status.

![Routed layout of release 1.0](runs/release_1_0.png)

The layout of run rc7 is in its [record](runs/stage_closure.rst).

The block is signed off as release 1.0 (commit 85f7b3b). Its record,
[release 1.0](runs/release_1_0.rst), gives the release run and how to
rebuild it. Work toward release 1.1 moves each closure fix into the stage
that causes it (placement, clock tree or repair stage) and leaves out the
closure rounds after routing. The flow in this checkout is that work. Its
last full run (run rc7, clean clone of commit e427a99) ended in
`SIGNOFF FAIL`: setup and antenna passed, but one pin is over its
capacitance limit (305.9 against 300 fF) and one register clock pin over
the clock slew limit (151.97 against 150 ps), and the pending list still
named the setup and antenna misses of the run before. Run rc9 (commit 8763ce3, which adds a buffer for a driver with no larger
cell and holds the read-back selection in its lanes during placement) reached
+0.0821 ns setup, +0.0474 ns hold and 80.09 mW at sign-off with one clock
slew pin over the limit (162.4 ps), but was not a clean single run (see the
record); the slew check of the late port register move (commit 4ade617) has
had no flow run. Each miss stands in
`signoff/pending` with its figure and cause, and the
[record](runs/stage_closure.rst) gives the runs. Release 1.1 is not marked.

The figures are extracted, at the slow corner unless the row names another.
Status is that of run rc7 against the release 1.1 target where there is one,
else against the specification.

| Target | Specification | Release 1.1 target | Release 1.0 | Run rc7 (flow of e427a99) | Status | Run |
|---|---|---|---|---|---|---|
| Core clock, setup | 7.5 ns | at least +0.075 ns, TNS 0 | +0.031 ns, TNS 0 | +0.0727 ns, TNS 0 | met the specification, missed the target by 0.002 ns | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Hold, every corner | no violation | at least +0.050 ns | +0.061 ns (fast) | +0.0297 ns (fast) | missed the target, met the specification | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Ring clock, setup | 40 ns |  | met | met | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Slew and capacitance | Liberty and SDC limits |  | no pin over | no slew pin over; 1 capacitance pin over (hold21055/X, 305.9 fF) | missed | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Clock slew, typical corner | 150 ps | at most 150 ps, from the tree stage | 105.6 ps | 151.97 ps (u_lane_3.input_close/CLK, 1 of 10,222 pins) | missed | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Port skew | 0.5 ns from the mean register arrival | at most 0.40 ns | 0.426 ns | 0.444 ns (none of 1,027 registers over 0.5 ns) | missed the target, met the specification | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| SRAM clock advance over the lane registers | 0.35 to 0.65 ns | 0.40 to 0.60 ns each lane | 0.388 to 0.465 ns | 0.382, 0.495, 0.551 and 0.540 ns | missed on lane 0 | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Hit-to-sector latency | at most 8 cycles |  | 6 cycles | 6 cycles | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Sustained hit rate | 4 per cycle |  | 4.0 | 4.0 | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Road output rate, every sector or one alone | 1 per cycle |  | 1.0 and 1.0 | 1.0 and 1.0 | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Cells | about 31,000 (sign-off size bar 93,000) | at most 63,500 placed | 35,961 logic, 62,238 placed | 62,951 placed | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Die area | 4.560 to 4.606 mm2 |  | 4.606 mm2 | 4.606 mm2 | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Utilization over the notched core | 50% +- 5% |  | 51.5% | not read | not read | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Static IR drop per rail | 3% |  | 0.206% | 0.331% | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Power on the workload | — | at most 80.2 mW | 80.2 mW | 80.59 mW | missed | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Output and input port cells within 200 um of their pin (after placement) | — | every port | 400 of 455 outputs driven from over 200 um before the closure rounds; inputs not read | every port within 200 um on the final layout (worst 124.8 um) | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Clock edits after routing | — | none | two closure rounds | none | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Routing, antenna | clean |  | 0 violations | routing check passes; no net over the antenna ratio | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Signal nets over the SRAMs, each with a reason | every one |  | 101 ([list](runs/release_1_0_macro_crossings.tsv)) | every one has its reason | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| DRC and LVS | clean |  | 0 DRC (the kit's extra and density rules not run), LVS clean | 0 DRC, LVS clean | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Equivalence, crossings, gate-level bench, faults | pass |  | pass | pass | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Scan shift and reset simulations | pass |  | pass | pass (9 chains; no control output unknown after reset) | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Reset paths into the SRAMs (`make reset-paths`) | no SRAM input behind a clear |  | pass | pass (no SRAM input behind a clear) | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Hand-off views read back (`make check-views`) | LEF, Liberty within 20 ps, SDC |  | pass | pass | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |
| Bench, coverage and mutants through signoff | pass |  | 27 of 30 mutants | pass | met | [release 1.0](runs/release_1_0.rst), [rc7](runs/stage_closure.rst) |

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
the proofs of the surviving mutants (`make room-proofs`, `make reset-proofs`),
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
| `tests/proofs/` | the room invariant and the lane reset monitors bound into `hsr.sv`, and the kit cells' interfaces and clock gate function, for the mutant proofs (`make room-proofs`, `make reset-proofs`) |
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
