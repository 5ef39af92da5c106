# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Layout of run release-4: the routed block with fill, the SRAM columns and the supply grid](runs/layout-release-4.png)

The block is **not signed off**. Run release-4 (`runs/release-4.rst`) took the RTL of commit
475e193 from synthesis to GDS, the hand-off views and a whole `make signoff` in one clone, every
stage from the inputs of commit b701dba. The sign-off command's verdict was SIGNOFF FAIL: 22
checks passed; clocks failed (one clock pin 0.008 ps over its slew limit), routing and ir
failed only because their pending rows from run release-2 had nothing left to cover (both
removed since); slack, electrical and sdc were open. Five of the project's six checks passed;
the skew report failed on insertion delay. Each miss is in `signoff/pending` with its figure and
cause. `runs/signoff.csv` holds that run's figures, written by `signoff run --record`. After
the run the shift SDC went back to a `-min` of 0 on the functional outputs (9d6c555), which
sign-off's sdc check requires; `signoff run --only sdc,slack` on the same database then passed
sdc, and its slack shows the channel outputs' shift hold at FF (-14.0 ps).

**RTL freeze.** The RTL of commit 475e193 is frozen from run release-2 on. An RTL change now
needs a reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained hits | 1.0 a cycle | 1.00 | release-4, bench `workload` |
| tag-word updates | 1.0 a cycle | 1.00 | release-4, bench `workload` |
| decision latency | at most 5 cycles | at most 5, checked on every transaction | release-4 (bench, 15 of 15 items) |
| coverage, lines and branches | 90% | 100%, 100% | release-2 |
| mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function-d31, release-2 |
| setup at SS | no violation | -19.6 ps (a clock-gate enable), -7.5 ps on 47 channel outputs, after routing and the SLVT ECO | release-4 |
| hold at SS and FF | no violation | -11.6 ps at FF in func, -13.4 ps in shift, on mesh write-data inputs; TT -6.2 ps, SS -3.9 ps (shift) | release-4 |
| clk_mem insertion delay | at most 350 ps | 361.0 ps after the tree, 381.4 ps routed, at SS | release-4 |
| clk_mem skew outside offsets | at most 80 ps | 52.7 ps after the tree, 77.3 ps routed, at SS | release-4 |
| scheduled offsets | at most 120 ps, routed within 20 ps of plan | routed: -84.3/-58.1, -87.3/-53.0 and 1.9/3.8 ps against -100/-60, -70/-42 and 0/0 at SS/FF | release-4 |
| hold buffers | under 10% of cell area | 8.71% after the tree, 8.01% routed | release-4 |
| SLVT share | at most 25% | 5.65% routed | release-4 |
| static IR drop | 3% per rail | VDD 1.49%, VSS 2.64%; worst SRAM column 2.64% (`make ir-columns`) | release-4 |
| outline and utilization | 1.5:1, 52% | 1.500:1, 52.06% at the floorplan, 56.78% routed | release-4 |
| placed instances | about 48,000 | 54,620 placed, 65,851 routed (without fill, decap and tap) | release-4 |
| detailed routing | no violation | none | release-4 |
| scan chains | every flop but the listed exceptions | 16 chains of 802 or 803 flops, flushed by `make scan-sim` on the routed netlist | release-4 |
| DRC, LVS, equivalence, gate simulation, crossings | pass | pass (DRC on 85 of the 425 windows that the command samples) | release-4 |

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
hold-buffer area), `make skew-report` (the skew schedule report for the top-level owner),
`make ir-columns` (the sign-off command's static IR drop split by SRAM column) and
`make check-views` (Liberty arcs and the abstract against the block itself).
It takes hours and runs outside CI. Its stages are synthesis, floorplan, placement, the
clock tree (with clock gate copies, the scan chains ordered by clock leaf, and hold repair in
each mode), routing (with a hold repair on global-route parasitics before the detailed route),
a timing ECO that swaps cells to SLVT in place, a hold ECO on the routed database (slew
buffers, setup sizing and hold buffers, legalized with every other cell locked, then their nets
routed again in detail), fill and extraction, GDS and views. The router stops after 40
iterations and leaves any violation to sign-off's routing check. `make hold-classes` breaks the
hold buffers down by endpoint class, `make tracker-loop` prints the tracker loop's setup slack on
the routed database at SS, and `make model` runs the Murphi models, all outside CI.
The design is one flat level, so no flat-timing script across levels is needed.
