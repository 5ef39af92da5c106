# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Layout of run route-d28: the previous 28-entry RTL after two detailed-routing iterations, with the supply grid pale](runs/layout-route-d28.png)

The block is **not signed off**. Run release-1 (`runs/release-1.rst`) took the RTL of commit
475e193 through placement, the clock tree and global routing; detailed routing had not
converged when it was stopped, so no GDS, views or whole sign-off run exist yet. The checks
that need no routing were run on its clock tree database. Run route-d28 found why the router
does not converge (a cell density of 72-89% in the centre) and a placement density that halves
its violations. Open items are in `signoff/pending`; the global-route usage of release-1 is in
`runs/congestion-release-1.png`.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained hits | 1.0 a cycle | 1.00 | function-d30, bench `workload` |
| tag-word updates | 1.0 a cycle | 1.00 | function-d30, bench `workload` |
| decision latency | at most 5 cycles | at most 5, checked on every transaction | function-d30 (11 of 11 runs pass) |
| coverage, lines and branches | 90% | 100%, 100% | function-d30 |
| mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | function-d30 |
| setup at SS | no violation | -18.1 ps placed (ideal clocks), -60.6 ps after the tree, -193.3 ps at global route | release-1 |
| hold at SS and FF | no violation | -7.2 ps after the tree; not routed | release-1 |
| clk_mem insertion delay | at most 350 ps | 434.0 ps at SS | release-1 |
| clk_mem skew outside offsets | at most 80 ps | 140.3 ps at SS | release-1 |
| scheduled offsets | at most 120 ps, routed within 20 ps of plan | -67.6 and -105.8 ps against -100 and -70 ps (after the tree, not routed) | release-1 |
| hold buffers | under 10% of cell area | 9.23% after the tree | release-1 |
| SLVT share | at most 25% | 3.86% after the tree | release-1 |
| static IR drop | 3% per rail | not measured (no routed database) | |
| outline and utilization | 1.5:1, 52% | 1.500:1, 51.94% at the floorplan | release-1 |
| placed instances | about 48,000 | 54,093 placed, 63,979 after the tree | release-1 |
| scan chains | every flop but the listed exceptions | 16 chains, flushed by `make scan-sim` on a placed database | place-d28 |
| equivalence, gate simulation, crossings | pass | pass on the clock tree database | release-1 |

## Documents

- `doc/plan.rst`: the specification (units, pipeline, tracker, memories, clocks, floorplan)
- `doc/interface.rst`: ports, messages, transactions, ordering and resets
- `doc/ring.rst`: the register ring
- `doc/integration.rst`: notes for the top-level owner
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table and a record of each deciding run

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3, KLayout's Python module (through `$PYTHON_EXE`, for the GDS
and the pictures) and, for `make model`, rumur. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

runs what CI runs: the unit and smoke tests, `signoff run --only lock,design,bench,mutants,coverage`,
the flow through global placement with its floorplan and scan checks, and `signoff run --early`
on the placed database. It ends with a count of passed and failed steps.

`make signoff` builds every stage to GDS and the hand-off views (`make views`), runs the
sign-off command on `signoff/lionfish_dcc.toml`, then the project's own checks: the floorplan
script, `make scan-sim` (a shift through all 16 chains of the routed netlist), `make four-state`
(no unknown control output after reset, in Icarus), `make check-cells` (instances, SLVT share,
hold-buffer area) and `make skew-report` (the skew schedule report for the top-level owner).
It takes hours and runs outside CI. `make model` runs the Murphi models, also outside CI.
The design is one flat level, so no flat-timing script across levels is needed.
