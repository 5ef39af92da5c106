# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Layout of run release-2: the routed block with fill, the SRAM columns and the supply grid](runs/layout-release-2.png)

The block is **not signed off**. Run release-2 (`runs/release-2.rst`) took the RTL of commit
475e193 from synthesis to GDS, the hand-off views and a whole `make signoff`: the sign-off
command's verdict was SIGNOFF FAIL, with 22 checks passed and 6 failed (lock, routing, ir,
slack, electrical, sdc), and three of the project's six checks passed. Each miss is in
`signoff/pending` with its figure and cause. The fixes for four of them are committed (f8fcf2b)
and have not run yet. `runs/signoff.csv` holds that run's figures, written by `signoff run --record`.

**RTL freeze.** The RTL of commit 475e193 is frozen from run release-2 on. An RTL change now
needs a reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained hits | 1.0 a cycle | 1.00 | release-2, bench `workload` |
| tag-word updates | 1.0 a cycle | 1.00 | release-2, bench `workload` |
| decision latency | at most 5 cycles | at most 5, checked on every transaction | release-2 (12 of 12 runs pass) |
| coverage, lines and branches | 90% | 100%, 100% | release-2 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function-d31, release-2 |
| setup at SS | no violation | -6.8 ps after routing and the ECO (-115.9 ps before it) | release-2 |
| hold at SS and FF | no violation | -11.8 ps at SS, -20.5 ps at FF after routing | release-2 |
| clk_mem insertion delay | at most 350 ps | 346.0 ps after the tree, 386.7 ps routed, at SS | release-2 |
| clk_mem skew outside offsets | at most 80 ps | 33.4 ps after the tree, 66.6 ps routed, at SS | release-2 |
| scheduled offsets | at most 120 ps, routed within 20 ps of plan | routed: -100.5/-71.2, -74.5/-41.6 and 18.2/13.6 ps against -100/-60, -70/-42 and 0/0 at SS/FF | release-2 |
| hold buffers | under 10% of cell area | 7.90% after the tree, 7.18% routed | release-2 |
| SLVT share | at most 25% | 4.74% routed | release-2 |
| static IR drop | 3% per rail | VDD passes, VSS 3.04% | release-2 |
| outline and utilization | 1.5:1, 52% | 1.500:1, 52.06% at the floorplan, 56.30% routed | release-2 |
| placed instances | about 48,000 | 54,147 placed, 64,365 routed (without fill, decap and tap) | release-2 |
| detailed routing | no violation | 4 markers (M4 spacing at the abutted SRAM pairs) | release-2 |
| scan chains | every flop but the listed exceptions | 16 chains of 802 or 803 flops, flushed by `make scan-sim` on the routed netlist | release-2 |
| DRC, LVS, equivalence, gate simulation, crossings | pass | pass (DRC on 85 of the 425 windows that the command samples) | release-2 |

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
hold-buffer area), `make skew-report` (the skew schedule report for the top-level owner) and
`make ir-columns` (the sign-off command's static IR drop split by SRAM column).
It takes hours and runs outside CI. Its stages are synthesis, floorplan, placement, the
clock tree with hold repair in each mode, routing (with a hold repair on global-route
parasitics before the detailed route), a hold ECO on the routed database (hold buffers only,
then the block routed again in detail), a timing ECO that swaps cells to SLVT in place, fill and
extraction, GDS and views. The router stops after 40 iterations and leaves any violation to
sign-off's routing check. `make model` runs the Murphi models, also outside CI.
The design is one flat level, so no flat-timing script across levels is needed.
