# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Layout of run release-7: the routed block with fill, the SRAM columns and the supply grid](runs/layout-release-7.png)

The block is **signed off**: the sign-off command's verdict on the routed database of run
release-7 (`runs/release-7.rst`) is SIGNOFF PASS, with 28 checks passed and frozen, antenna,
rebuilt, levels, faults and record not applicable. Release 1.1 is that database: the frozen RTL
of commit 475e193, with every stage from the floorplan on built by one `make signoff` at commit
58e4f2e, the sign-off step itself at 01c4857 (which only removed the pending rows of the three
checks that now pass). Of the project's own checks, seven pass and one fails: `make
skew-report` misses the insertion delay (363.2 ps at SS against 350 ps) and the channel command
group's offset at FF (-81.9 ps against -60 ps within 20). Both are listed in `signoff/pending`
with their cause and attempts, as are the two figures of the specification that the design does
not reach (`dr1_miss_rate`, `cell_count`). `runs/signoff.csv` holds that run's figures
(`signoff run --record`).

The routed clock feeds are the cause of the insertion delay miss: two 100 um feed segments to
the latest sink take 21.4 ps more routed than the tree's estimate
(`runs/excerpts/release-7-insertion-path.txt`). Trial run release-8 routed them at double width
and spacing, which the kit's width tables do not allow, and was stopped in detailed routing
(`runs/release-8.rst`). Trial run release-9 routed them at the next width of the tables (0.12
um on M4 and M5, 0.16 um on M6 and M7): on its detailed route the insertion delay is 348.4 ps,
the skew 51.9 ps and every group within 20 ps of its plan at SS and FF (`runs/release-9.rst`).
It was not taken through the ECO stages and sign-off in time, so the rule is out of the flow
again, and the flow of this commit is that of run release-7. The next work is that run to
sign-off.

Weaknesses seen in release-7 and not yet mended: the worst clock-pin slew at TT, 58.9 ps against
60, is on the `clk_ring` tree, which the stock tree builder makes and which nothing in the flow
checks before sign-off; and the first detailed route of the hold ECO stops on DRT-1231 at a pin
that the ECO did not touch, for a cause not found (the retry session routes it clean).

**RTL freeze.** The RTL of commit 475e193 is frozen from run release-2 on. An RTL change now
needs a reason from a report, a review or a failing test.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained hits | 1.0 a cycle | 1.00 | release-7, bench `workload` |
| tag-word updates | 1.0 a cycle | 1.00 | release-7, bench `workload` |
| decision latency | at most 5 cycles | at most 5, checked on every transaction | release-7 (bench, 15 of 15 items) |
| coverage, lines and branches | 90% | pass (sign-off `coverage`, 3 of 3 items) | release-7 |
| mutants caught | 26 of 30, 14 of 20 | pass (sign-off `mutants`, 2 of 2 items) | release-7 |
| setup at SS | no violation | +5.0 ps | release-7 |
| hold at SS and FF | no violation | +4.0 ps at FF | release-7 |
| clk_mem insertion delay | at most 350 ps | 347.7 ps after the tree, 363.2 ps routed, at SS (missed) | release-7 |
| clk_mem skew outside offsets | at most 80 ps | 33.3 ps after the tree, 60.7 ps routed, at SS | release-7 |
| scheduled offsets | at most 120 ps, routed within 20 ps of plan | routed: channel commands -116.6/-81.9, SRAMs -83.9/-52.1 and intake +0.1/+1.6 ps against -100/-60, -70/-42 and 0/0 at SS/FF (channel commands at FF missed by 1.9 ps) | release-7 |
| clock-pin slew | at most 60 ps at TT | 58.9 ps | release-7 |
| hold buffers | under 10% of cell area | 3.65% after the tree, 4.24% routed | release-7 |
| SLVT share | at most 25% | 4.07% routed | release-7 |
| static IR drop | 3% per rail | VDD 1.74%, VSS 2.00% | release-7 |
| outline and utilization | 1.5:1, 52%, die at most 41,300 um2 | 1.500:1, 52.06% at the floorplan, 41,224.5 um2, 56.63% routed | release-7 |
| placed instances | about 48,000 | 54,620 placed, 63,316 routed (without fill, decap and tap) | release-7 |
| detailed routing | no violation | none | release-7 |
| slew, capacitance, fanout | no violation | none (sign-off `electrical`) | release-7 |
| scan chains | every flop but the listed exceptions | 16 chains of 802 or 803 flops, ordered by clock leaf, flushed by `make scan-sim` on the routed netlist | release-7 |
| DRC, LVS, equivalence, gate simulation, crossings | pass | pass (DRC on 85 of the 425 windows that the command samples) | release-7 |

## Release 1.1

Release 1.1 hands the top-level owner the views of run release-7's routed database: GDS with
fill, the LEF abstract, Liberty at SS and FF, the power-aware netlist, SPEF, the SDC of both
modes, the skew schedule report and the hold-buffer area figure (`doc/integration.rst`, Views).
They are build products, made by `make views` from a clean checkout, and none is committed.
`make check-views` compared its models and abstract with the block (pass in run release-7). The
skew schedule report in the views lists the two misses above. Release 1.0 (run release-6) is
superseded.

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
routed again in detail; when the router stops on a pin with no access point, DRT-1231, a new
session routes the saved database again with that cell's wires taken off too), fill and extraction, GDS and views. The router stops after 40
iterations and leaves any violation to sign-off's routing check. `make hold-classes` breaks the
hold buffers down by endpoint class, `make tracker-loop` prints the tracker loop's setup slack on
the routed database at SS, and `make model` runs the Murphi models, all outside CI.
The design is one flat level, so no flat-timing script across levels is needed.
