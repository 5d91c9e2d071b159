# hsr: hit steering and road collection block

`hsr` is the hit steering and road collection block of a track-trigger
associative-memory chip, in IHP SG13G2 at 133 MHz. It takes four lanes of
detector hits, looks each hit up in its lane's superstrip table (eight
256x64 SRAMs, two per lane), drops hits outside the accepted regions and
copies the rest onto sixteen sector buses for the pattern banks. It merges the
roads that the sixteen banks return onto one road output. A register ring on
its own 25 MHz clock loads the tables and the configuration and reads the
status.

![Routed layout of the first full pass](runs/route_final.png)

The block is **not signed off**. It has been taken to a routed GDS with
`make gds`, and the full sign-off has been run on it once
([first full sign-off](runs/signoff_first.rst)). Routing, antenna, DRC, LVS,
slack and electrical checks are open: detailed routing stopped after four
passes with 3,103 violations, nearly all over the SRAM stack, and the
extracted timing misses setup by 1.7 ns. Every open item stands in
`signoff/pending` with its figure and cause. The figures below come from the
runs named in the table: the layout of commit 0b802b4, built from the RTL of
commit c2ed024, which is still the RTL of the repository.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup, slow corner, extracted | 7.5 ns | WNS -1.701 ns in `func` (+0.003 ns at global route); +5.4 ns in `shift` | open | [first full sign-off](runs/signoff_first.rst) |
| Hold, every corner, extracted | no violation | -0.174 ns slow, -0.114 ns fast, in both modes | open | [first full sign-off](runs/signoff_first.rst) |
| Ring clock, setup, slow corner, extracted | 40 ns | +20.5 ns in `func` | met | [first full sign-off](runs/signoff_first.rst) |
| Slew and capacitance | Liberty and SDC limits | 39 slew and 5 capacitance pins over | open | [first full sign-off](runs/signoff_first.rst) |
| Hit-to-sector latency | at most 8 cycles | 6 cycles | met | bench `test=latency`, same sign-off run |
| Sustained hit rate | 4 per cycle | 4.0 | met | bench `test=workload`, same sign-off run |
| Road output rate, every sector or one alone | 1 per cycle | 1.0 and 1.0 | met | bench `test=workload`, `test=one_sector`, same sign-off run |
| Cells | 31,000 planned | 35,961 logic cells, 10,222 registers | within signoff's size bar, above the plan | [first full sign-off](runs/signoff_first.rst) |
| Utilization over the notched core | 50% | 55.6% routed | open | [final routing](runs/route_final.rst) |
| SRAM clock advance over the lane registers, slow corner | 0.35 to 0.65 ns | 0.49 ns lane 0, 0.24 to 0.28 ns lanes 1 to 3 | open | [first full sign-off](runs/signoff_first.rst) |
| Static IR drop per rail | 3% | 0.13% on the workload (73.5 mW) | met | [first full sign-off](runs/signoff_first.rst) |
| Routing, antenna | clean | 3,103 router violations, 22 antenna nets | open | [final routing](runs/route_final.rst) |
| DRC and LVS | clean | 642 DRC violations, 24 LVS shorts | open | [first full sign-off](runs/signoff_first.rst) |
| Equivalence, crossings, gate-level bench, scan shift, reset | pass | pass | met | [first full sign-off](runs/signoff_first.rst) |
| Bench, coverage and mutants through signoff | pass | 100% of lines, 99.6% of branches, 90% of mutants | met | [first full sign-off](runs/signoff_first.rst), and CI (`make ci`) |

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
a clean checkout.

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
