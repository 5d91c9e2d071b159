# hsr: hit steering and road collection block

`hsr` is the hit steering and road collection block of a track-trigger
associative-memory chip, in IHP SG13G2 at 133 MHz. It takes four lanes of
detector hits, looks each hit up in its lane's superstrip table (eight
256x64 SRAMs, two per lane), drops hits outside the accepted regions and
copies the rest onto sixteen sector buses for the pattern banks. It merges the
roads that the sixteen banks return onto one road output. A register ring on
its own 25 MHz clock loads the tables and the configuration and reads the
status.

![Routed layout of run rc12](runs/tree_aims_rc12.png)

The block is signed off at commit 1ad4f89 (run rc12). On run rc12's build at
that commit, with every stage up to date, `make signoff SIGNOFF_ARGS=--record`
ended in `SIGNOFF PASS hsr: 30 passed`, and every own check passed.
`signoff run signoff/hsr.toml --release` on the same build and commit ended in
`SIGNOFF PASS hsr: 31 passed`. The same
build's first `make signoff`, at the flow of that commit but before the
reasons file, failed one own check: a net that follows an SRAM's edge had no
reason, which `flow/macro_crossing_reasons.tsv` now gives. The run's
[record](runs/tree_aims.rst) gives the stages and figures. Run rc12 was built
in a copy of run rc10's build folder, so its synthesis to placement came from
run rc10, whose inputs had not changed. A clean checkout of commit 97893db,
which has the same flow, then ran `make gds` at 8 threads in 106 minutes
(run rc13). Its `6_final.odb` and `6_final.v` are identical byte for byte to
run rc12's, and its GDS differs only in the dates of its library and
structure records. Later commits change only comments in the flow scripts,
which makes `make` run the tree stage onward again on an existing build.

Run rc12 changes the tree stage over run rc10. The SRAM clock taps are aimed
at 0.41 ns on the tree stage's estimate. Run rc10 had aimed at 0.5 ns, and
on the slow corner's scaled extraction its lane 2 came out at 0.657 ns, over
the specification's 0.65 ns. The table read-back branch is held within
0.25 ns of the mean. A clock slew guard after the repair replaces run rc10's
clock edit stage. It buffers any register clock pin over 0.16 ns at the slow
corner, which on run rc12 were four, and it removes no delay cells.

Release 1.0 (commit 85f7b3b) was signed off before the status snapshot's
crossing was mended. You can rebuild it with `git checkout 85f7b3b` and
`make signoff` (see its [record](runs/release_1_0.rst)). Release 1.1 was to
close each class in the stage that causes it, and it is deferred. Its
targets stand in `signoff/hsr_targets.toml` (`make targets`), apart from the
block's sign-off, and the table gives run rc12 against them. On run rc12's
build, `make targets` met every goal but the hold (0.0417 against 0.050 ns)
and the port skew (0.470 against 0.40 ns). The SRAM clock advance of lanes 0
and 3 and the clock edits after routing miss their targets too. These misses
stand in `signoff/pending`.

The figures are extracted, at the slow corner unless the row names another,
and come from run rc12's `make signoff` unless the row says otherwise.

| Target | Specification | Release 1.1 target | Release 1.0, commit 85f7b3b ([record](runs/release_1_0.rst)) | Run rc12, commit 1ad4f89 ([record](runs/tree_aims.rst)) | Status |
|---|---|---|---|---|---|
| Core clock, setup | 7.5 ns | at least +0.075 ns, TNS 0 | +0.031 ns, TNS 0 | +0.1449 ns, TNS 0 | met |
| Hold, every corner | no violation | at least +0.050 ns | +0.061 ns (fast) | +0.0417 ns (fast) | met the specification, missed the target |
| Ring clock, setup | 40 ns |  | met | met | met |
| Slew and capacitance | Liberty and SDC limits |  | no pin over | no pin over | met |
| Clock slew, typical corner | 150 ps | at most 150 ps, from the tree stage | 105.6 ps | 95.3 ps, after the clock slew guard buffered 4 pins | met the specification, not from the tree stage |
| Port skew | 0.5 ns from the mean register arrival | at most 0.40 ns | 0.426 ns | 0.470 ns | met the specification, missed the target |
| SRAM clock advance over the lane registers (`make clock-report`) | 0.35 to 0.65 ns | 0.40 to 0.60 ns each lane | 0.388 to 0.465 ns (nominal extraction) | 0.391, 0.420, 0.511 and 0.397 ns (lanes 0 to 3), scaled extraction | met the specification, missed the target on lanes 0 and 3 |
| Hit-to-sector latency | at most 8 cycles |  | 6 cycles | 6 cycles | met |
| Sustained hit rate | 4 per cycle |  | 4.0 | 4.0 | met |
| Road output rate, every sector or one alone | 1 per cycle |  | 1.0 and 1.0 | 1.0 and 1.0 | met |
| Cells | about 31,000 (sign-off size bar 93,000) | at most 63,500 placed | 35,961 logic, 62,238 placed | 36,013 logic, 61,975 placed | met |
| Die area | 4.560 to 4.606 mm2 |  | 4.606 mm2 | 4.606 mm2 | met |
| Static IR drop per rail | 3% |  | 0.206% | 0.155% | met |
| Power on the workload | — | at most 80.2 mW | 80.2 mW | 78.21 mW | met |
| Clock edits after routing | — | none | two closure rounds | clock slew guard, 4 buffers | missed the target |
| Routing, antenna | clean |  | 0 violations | 0 router violations, no net over the antenna ratio | met |
| Signal nets over the SRAMs, each with a reason | every one |  | 101 | 113, every one with its reason, one of them from the reasons file | met after the reason was written |
| DRC and LVS | clean |  | 0 DRC (the kit's extra and density rules not run), LVS clean | 0 DRC (the kit's extra and density rules not run), LVS clean | met |
| Equivalence, crossings, gate-level bench, faults | pass |  | pass | pass | met |
| Scan shift and reset simulations | pass |  | pass | pass (9 chains; no control output unknown after reset) | met |
| Reset paths into the SRAMs and the snapshot hold registers (`make reset-paths`) | no SRAM input behind a clear; counter clear timed into the hold registers |  | pass | pass, counter clear +1.746 ns | met |
| Hand-off views read back (`make check-views`) | LEF, Liberty within 20 ps, SDC |  | pass | pass | met |
| Bench, coverage and mutants through signoff | pass |  | 27 of 30 mutants | pass (lines 100%, branches 99.6%, mutants 90%) | met |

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
