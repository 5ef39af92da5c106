# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Layout of run release-6: the routed block with fill, the SRAM columns and the supply grid](runs/layout-release-6.png)

The block is **not signed off**. Release 1.0 is the routed database of run release-6
(`runs/release-6.rst`): the frozen RTL of commit 475e193, placed as in run release-4, with the
clock tree, routing and ECO stages of commits 3a88416 to e09ea7f, and the hand-off views built
from it (`make views`). The hold ECO of that run stopped in its detailed route, so the release
database is the routed one after the threshold swaps. The sign-off command's verdict on it was
SIGNOFF FAIL: 24 checks passed, among them routing, DRC, LVS, equivalence, gate simulation,
sdc and the die-area goal. ir failed (VSS 3.40% at a clock repeater). electrical failed only
because its pending row from run release-4 had nothing left to cover, since no slew miss is
left (the row is removed). slack and clocks were open. Of the project's own checks, the
floorplan, scan shift, four-state, cell and view checks passed, and the skew report (insertion
delay, intake offset) and the IR drop by SRAM column failed. Each miss is in `signoff/pending`
with its figure, cause and attempts, and `runs/signoff.csv` holds that run's figures (`signoff
run --record`). The next work is the hold ECO's detailed route (DRT-1231 stopped it in runs
release-5 and release-6), the read-gate enable, the clock repeater under the IR limit, and the
leaf slew of the gate copies.

**RTL freeze.** The RTL of commit 475e193 is frozen from run release-2 on. An RTL change now
needs a reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained hits | 1.0 a cycle | 1.00 | release-6, bench `workload` |
| tag-word updates | 1.0 a cycle | 1.00 | release-6, bench `workload` |
| decision latency | at most 5 cycles | at most 5, checked on every transaction | release-6 (bench, 15 of 15 items) |
| coverage, lines and branches | 90% | pass (sign-off `coverage`, 3 of 3 items) | release-6 |
| mutants caught | 26 of 30, 14 of 20 | pass (sign-off `mutants`, 2 of 2 items) | release-6 |
| setup at SS | no violation | -24.0 ps on one clock-gate enable (5 endpoints) | release-6 |
| hold at SS and FF | no violation | -13.0 ps at FF on scan hops between tracker entries (47 endpoints in func, 55 in shift) | release-6 |
| clk_mem insertion delay | at most 350 ps | 350.2 ps after the tree, 365.9 ps routed, at SS | release-6 |
| clk_mem skew outside offsets | at most 80 ps | 40.1 ps after the tree, 57.6 ps routed, at SS | release-6 |
| scheduled offsets | at most 120 ps, routed within 20 ps of plan | routed: channel commands -113.6/-78.8, SRAMs -85.5/-53.8 and intake 27.9/23.8 ps against -100/-60, -70/-42 and 0/0 at SS/FF (intake missed) | release-6 |
| hold buffers | under 10% of cell area | 3.48% after the tree, 3.99% routed | release-6 |
| SLVT share | at most 25% | 4.06% routed | release-6 |
| static IR drop | 3% per rail | VSS 3.40% at a clock repeater (missed) | release-6 |
| outline and utilization | 1.5:1, 52%, die at most 41,300 um2 | 1.500:1, 52.06% at the floorplan, 41,224.5 um2, 56.25% routed | release-6 |
| placed instances | about 48,000 | 54,620 placed, 62,683 routed (without fill, decap and tap) | release-6 |
| detailed routing | no violation | none | release-6 |
| slew, capacitance, fanout | no violation | none (sign-off `electrical`) | release-6 |
| scan chains | every flop but the listed exceptions | 16 chains of 802 or 803 flops, ordered by clock leaf, flushed by `make scan-sim` on the routed netlist | release-6 |
| DRC, LVS, equivalence, gate simulation, crossings | pass | pass (DRC on 85 of the 425 windows that the command samples) | release-6 |

## Release 1.0

Release 1.0 hands the top-level owner the views of run release-6's routed database: GDS with
fill, the LEF abstract, Liberty at SS and FF, the power-aware netlist, SPEF, the SDC of both
modes, the skew schedule report and the hold-buffer area figure (`doc/integration.rst`, Views).
They are build products, made by `make views` from a clean checkout, and none is committed.
The release is not signed off: its misses are the open rows of `signoff/pending`, and
`make check-views` compared its models and abstract with the block (pass in run release-6).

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
