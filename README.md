# hsr: hit steering and road collection block

`hsr` is the hit steering and road collection block of a track-trigger
associative-memory chip, in IHP SG13G2 at 133 MHz. It takes four lanes of
detector hits, looks each hit up in its lane's superstrip table (eight
256x64 SRAMs, two per lane), drops hits outside the accepted regions and
copies the rest onto sixteen sector buses for the pattern banks. It merges the
roads that the sixteen banks return onto one road output. A register ring on
its own 25 MHz clock loads the tables and the configuration and reads the
status.

![Routed layout of the final layout, release 1.0 (release run of commit 85f7b3b)](runs/release_1_0.png)

**Release 1.0 is commit 85f7b3b.** Its release run (`make signoff
SIGNOFF_ARGS=--record` in a clean clone) signs the block off, and the same
build passes the release bars (`signoff run signoff/hsr.toml -D
flow=build/flow --release`):

```
SIGNOFF PASS hsr: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
SIGNOFF PASS hsr: 30 passed; not applicable: lock, frozen, rebuilt, levels
```

The first line is the recorded run, whose `record` wrote `runs/signoff.csv`;
the second is the `--release` run, whose `record` compared against it. `lock`
is not applicable in the clone, which has no locked limits beside it, and
passes in the working checkout. Nothing stands in `signoff/pending`. The
figures below come from that release run, on the RTL of commit c2ed024,
unless a row names another run (see [closure round after the repair
stage](runs/closure_eco.rst)). The repair stage ran end to end there at
commit 0374f9b, with the steps that it shares with the closure rounds in
`flow/routed_eco.tcl`, and rebuilt the earlier repaired database bit for
bit; the closure rounds, the final stage, the GDS, the sign-off and all of
the project's own checks ran at commit a4b652e, which differs from 85f7b3b
only in the emptied pending list. Later commits change documents, correct a
figure in a comment of `flow/closure_eco.tcl`, and add the proofs of the surviving
mutants (`make room-proofs`, `make reset-proofs`); the comment's change makes a
build at a later commit run the closure rounds again. The release run of
commit 398ae8d (`make signoff SIGNOFF_ARGS=--record` in a clean clone on a
new machine) rebuilt the layout through every stage and ended in `SIGNOFF
PASS hsr: 29 passed`, writing `runs/signoff.csv` again without a change to
any figure; its placed and final databases are bit for bit release 1.0's
(SHA-1 `8980149` of `3_place.odb`, `8384693` of `6_final.odb`). Its tool lines are in
`runs/release_398ae8d_signoff.txt`; its layout picture is release 1.0's. The
`--release` run was not repeated there. Commits from 4aa497f on also add the
sector row trials behind `HSR_SECTOR_ROW` (default `none`, which keeps the
release placement; see [sector row trials](runs/sector_row.rst)); the
`grant` trial is better than the release placement at global route and has
not been taken further.

The flow lays the routing tracks on the cells' grid, holds the ring, status
and CDC registers at the north, moves cells that join two lane channels just
out of their channel's mouth, moves far clock gates and leaf clock buffers
to their loads after the tree, sizes the reset trees for delay, routes to
zero router violations, repairs the routed database in two rounds, and then
runs two closure rounds (`make eco`), which mend each item that the repair
left with a direct edit judged on the extracted timing: SRAM clock taps
moved up the tree, clock buffers ahead of early port registers, copies of
the buffer above the leaf for late ones (placed beside the buffer that they
copy, so that the tree net above reads its new pin on its own wires), copies
of a clock net's driver for slow clock pins, buffers at output pins driven
from afar, at macro pins and drivers near their limits and at slow edges on
near-critical paths, and delay cells at hold misses read at the fast corner
alone. Setup, hold and recovery at every corner, slew, capacitance and
fanout, the clock slew and port skew, routing, DRC, LVS, the antenna rule,
IR drop, power, equivalence, crossings, the benches, the gate-level bench,
coverage, mutants and faults pass, and so do all of the project's own
checks on the final layout. `runs/signoff.csv` holds the release run's
figures.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup, slow corner, extracted | 7.5 ns | WNS +0.031 ns in `func` (`u_crossbar.g_transport[2].word[22]` to the transport 0 skid clock gate's enable); recovery +1.262 ns; typical +1.786 ns, fast +2.472 ns; `shift` +5.903 ns | met | [closure round](runs/closure_eco.rst) |
| Hold, every corner, extracted | no violation | +0.224 ns slow, +0.114 ns typical, +0.061 ns fast (`u_fifo_4.g_entry[3].word[18]` to `u_fifo_4.layer[2]`) | met | [closure round](runs/closure_eco.rst) |
| Ring clock, setup, slow corner, extracted | 40 ns | met | met | [closure round](runs/closure_eco.rst) |
| Slew and capacitance | Liberty and SDC limits | no pin over (worst slew `u_lane_3.u_bank_1.u_macro/A_REN` 0.527 ns against 0.595 ns); clock slew at the typical corner 105.6 ps against 150 ps | met | [closure round](runs/closure_eco.rst) |
| Port skew, slow corner | 0.5 ns from the mean register arrival | 0.426 ns (`u_lane_3.input_word[4]` at 3.106 ns against a mean of 3.532 ns), none of 1,027 port registers over; typical 0.261 ns, fast 0.178 ns; `ring_clk` 0.057 ns against 1.2 ns | met | [closure round](runs/closure_eco.rst) |
| Hit-to-sector latency | at most 8 cycles | 6 cycles | met | bench `test=latency`, [closure round](runs/closure_eco.rst) |
| Sustained hit rate | 4 per cycle | 4.0 | met | bench `test=workload`, [closure round](runs/closure_eco.rst) |
| Road output rate, every sector or one alone | 1 per cycle | 1.0 and 1.0 | met | bench `test=workload`, `test=one_sector`, [closure round](runs/closure_eco.rst) |
| Cells | about 31,000 (sign-off size bar 93,000) | 35,961 logic cells, 10,222 registers, 62,238 placed cells with the tree, repair, diodes and taps | within the size bar, above the estimate | [closure round](runs/closure_eco.rst) |
| Die area | 4.560 to 4.606 mm2 (the 50% outline) | 4.606 mm2 (2707.68 by 1701.00 um) | met | [closure round](runs/closure_eco.rst) |
| Utilization over the notched core | 50% +- 5% | 51.5% (1,249,771 um2 of cells and 745,444 um2 of SRAMs over 3,877,511 um2) | met | [closure round](runs/closure_eco.rst) |
| SRAM clock advance over the lane registers, slow corner | 0.35 to 0.65 ns | 0.388, 0.465, 0.446 and 0.412 ns for lanes 0 to 3 (extracted, routed, `func`) | met | [closure round](runs/closure_eco.rst) |
| Static IR drop per rail | 3% | 0.206% (2.47 mV, VSS) and 0.161% (VDD), on the workload (80.2 mW) | met | [closure round](runs/closure_eco.rst) |
| Routing, antenna | clean | 0 router violations after the routing stage, both repair rounds and both closure rounds; no net over the antenna ratio | met | [closure round](runs/closure_eco.rst) |
| Signal nets over the SRAMs, each with a reason | every one | 101 nets cross, each with its reason ([list](runs/release_1_0_macro_crossings.tsv)) | met | [closure round](runs/closure_eco.rst) |
| DRC and LVS | clean | 0 DRC violations, LVS clean (SRAMs as black boxes; the kit's extra rules and the density rules were not run, as the sign-off notes for a design of this size) | met | [closure round](runs/closure_eco.rst) |
| Equivalence, crossings, gate-level bench, faults | pass | pass | met | [closure round](runs/closure_eco.rst) |
| Scan shift and reset simulations | pass | pass on the routed netlist (9 chains, 10,222 flops; no control output unknown after reset) and on the placed netlist (CI) | met | [closure round](runs/closure_eco.rst); CI (`make ci`) |
| Reset paths into the SRAMs (`make reset-paths`) | no SRAM input behind a clear; reset into clock gate enables met | no SRAM input reached; the lane reset reaches the table capture gate's enable with 2.249 ns of setup slack at the slow corner | met | [closure round](runs/closure_eco.rst) |
| Hand-off views read back (`make check-views`) | LEF, Liberty within 20 ps, SDC | pass (outputs within 2.2 ps at both corners; each mode's SDC on the views within 1.4 ps of the block's worst slack) | met | [closure round](runs/closure_eco.rst) |
| Bench, coverage and mutants through signoff | pass | 100% of lines, 99.6% of branches, 90% of mutants (27 of 30); the three survivors (32, 5 and 27) are proved in Yosys to change no port, 27 under the interface's minimum core reset of 2 cycles (`make room-proofs`, `make reset-proofs`, CI) | met | [closure round](runs/closure_eco.rst); CI (`make ci`) |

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
