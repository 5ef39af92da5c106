# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Placed units of run release-12 (release 1.2) by colour, with the SRAM macros and the M8 and M9 straps](runs/layout-release-1.2.png)

Release 1.2 is **signed off**: the sign-off command's verdict on the routed database of run
release-12 (`runs/release-12.rst`) is SIGNOFF PASS, with 29 checks passed and frozen, antenna,
rebuilt, levels and faults not applicable, and the project's seven own checks pass in the same
`make signoff`, which ends with 8 passed and 0 failed. Run release-12 built release 1.2 whole from
a clean clone of commit 921f591, the frozen RTL of commit 475e193 with the flow of the release,
and every figure equals that of run release-11, the assembled run that first signed it off. Two
figures of the specification that the design does not reach stay listed in `signoff/pending`
with their cause (`dr1_miss_rate`, `cell_count`). `runs/signoff.csv` holds the figures
(`signoff run --record`).

The clock feeds of the regions and of the intake group are routed at double spacing. At the
default rule their coupling through the dense centre made routing add 15.5 ps of insertion
delay, and run release-7 missed 350 ps (363.2 ps). Feeds of a wider rule met it on the detailed
route (run release-9), but the ECO's detailed route left two of them open and put signal wires
at minimum spacing beside them, and sign-off failed (run release-10). At double spacing and
default width the routed insertion delay is 341.5 ps, with 45.2 ps of skew and every group
within its window.

Weaknesses seen and not yet mended: the first detailed route of a hold ECO has stopped on
DRT-1231 at a pin that the ECO did not touch (releases 5 to 7 and 10, not in release-11), for a
cause not found, and a retry session routes it again; in an ECO route the router neither kept
the spacing beside wires of a non-default rule nor, at times, their connection (run
release-10), so the hold ECO takes the feeds' rule off, a feed that an ECO routes again keeps
only the default spacing, and an extraction after each hold session looks for open nets. A
saturated stream of hits runs at one line a cycle only while every request reads at its
allocation: after one request that waits for an earlier entry of its set, each later request
reads through the read arbiter two cycles after allocation, and the stream stays at 30/32 = 0.94
lines a cycle until no request takes an entry for two consecutive cycles (a throwaway bench run
on release 1.2; the
release's bench has no such stream, and `signoff/pending` lists it as `eco1_stream_rate`, since
every retry of release 1.3 sets it off).

A CI run started with a stripped environment (`env -i`) once hung in synthesis for 57 minutes.
Without TERM, ABC's line editor cut the echo of the script command once the build path was long
enough, and yosys waited on ABC for good. Synthesis now runs with a fixed terminal setting, and
CI fails a synthesis that runs past 20 minutes (`runs/ci-stall.rst`).

**RTL freeze.** The RTL of commit 475e193 is frozen from run release-2 on. An RTL change now
needs a reason from a report, a review or a failing test.

The table gives release 1.2's figures as run release-11 measured them. Run release-12 rebuilt
the same database from a clean clone: its sign-off record check found all 24 recorded figures
within 2% of release-11's, and its timing, skew report and cell table are equal.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained hits | 1.0 a cycle | 1.00 | release-11, bench `workload` |
| tag-word updates | 1.0 a cycle | 1.00 | release-11, bench `workload` |
| decision latency | at most 5 cycles | at most 5, checked on every transaction | release-11 (bench, 15 of 15 items) |
| coverage, lines and branches | 90% | pass (sign-off `coverage`, 3 of 3 items) | release-11 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 (sign-off `mutants`), with the snoop order and command hold checks | command-hold (this bench on the frozen RTL) |
| setup at SS | no violation | +4.8 ps | release-11 |
| hold at SS and FF | no violation | +4.0 ps at FF | release-11 |
| clk_mem insertion delay | at most 350 ps | 347.7 ps after the tree, 341.5 ps routed, at SS | release-11 (tree of release-7) |
| clk_mem skew outside offsets | at most 80 ps | 33.3 ps after the tree, 45.2 ps routed, at SS | release-11 (tree of release-7) |
| scheduled offsets | at most 120 ps, routed within 20 ps of plan | routed: channel commands -102.5/-71.1, SRAMs -72.7/-43.2 and intake +2.7/+3.2 ps against -100/-60, -70/-42 and 0/0 at SS/FF | release-11 |
| clock-pin slew | at most 60 ps at TT | 54.5 ps | release-11 |
| hold buffers | under 10% of cell area | 3.65% after the tree, 4.22% routed | release-11 (tree of release-7) |
| SLVT share | at most 25% | 4.09% routed | release-11 |
| static IR drop | 3% per rail | VDD 1.61%, VSS 1.99% | release-11 |
| outline and utilization | 1.5:1, 52%, die at most 41,300 um2 | 1.500:1, 52.06% at the floorplan, 41,224.5 um2, 56.62% routed | release-11 (floorplan of release-7) |
| placed instances | about 48,000 | 54,620 placed, 63,296 routed (without fill, decap and tap) | release-11 (placement of release-7) |
| detailed routing | no violation | none | release-11 |
| slew, capacitance, fanout | no violation | none (sign-off `electrical`) | release-11 |
| scan chains | every flop but the listed exceptions | 16 chains of 802 or 803 flops, ordered by clock leaf, flushed by `make scan-sim` on the routed netlist | release-11 |
| DRC, LVS, equivalence, gate simulation, crossings | pass | pass (DRC on 85 of the 425 windows that the command samples) | release-11 |

## Release 1.2

Release 1.2 hands the top-level owner the views of run release-11's routed database: GDS with
fill, the LEF abstract, Liberty at SS and FF, the power-aware netlist, SPEF, the SDC of both
modes, the skew schedule report and the hold-buffer area figure (`doc/integration.rst`, Views).
They are build products, made by `make views` from a clean checkout, and none is committed.
`make check-views` compared its models and abstract with the block (pass in run release-11).
Release 1.1 (run release-7) is superseded; it missed the insertion delay and one offset.
The sign-off command's release verdict (`signoff run --release`) on run release-12's database is
SIGNOFF PASS. The two rows that stay in `signoff/pending` are the project's own figures, which
the command does not judge, so that verdict does not cover them (`runs/release-12.rst`).

## Release 1.3

Release 1.3 is ECO 1 on release 1.2's routed database: an uncorrectable tag word read as a
set's first read decides nothing and is read once more, and only the second read poisons the
set, so a transient error on the channel link no longer writes the poison marker over a good
directory record (interface specification, Read retry; design review RR-3 and E1-1 to E1-10).
Every first read that is retried counts in RETRY_COUNT at ring address 0x09, and only the
deciding read sets UE and UE_SET. The status snapshot grows to 53 bits. A retried request
decides 32 cycles after its first tag word, an exception to the 5-cycle bound, which still
holds from the deciding read. One retry in a saturated stream of hits leaves the stream at
0.937 lines a cycle until no request takes an entry for two consecutive cycles
(`eco1_stream_rate`, listed as a miss).

Release 1.3 is **not yet signed off by one `make signoff` from a clean clone**. The latest run,
release-21 (`runs/release-21.rst`), is `make signoff` in a clone of commit cf50497 whose build
folder held release-20's release 1.2 stages; their inputs are unchanged since c58bc66, so make
remade none of them, and built every stage of the ECO. Release 1.2 signed off again (SIGNOFF
PASS, its seven own checks passed). The ECO's sign-off met every item of every check, and its
verdict failed only on the two rows of `signoff/pending` that listed release-20's lvs and clock
slew misses, which are now removed; lvs and clocks were run again with them removed (see the run
record). The ECO adds 417 cells of its own logic, 55 of them registers, to release 1.2's
database with every old cell locked, and every detailed route of the ECO holds the 133 clock
feeds as fixed wires, wider than the feeds by their rule's extra spacing (`eco/feeds.tcl`). Its
frozen figures: 481 cells added, 0 removed, 0 moved, 101 resized (threshold swaps and one sizing
in place) and 4,715 nets routed again; no feed moved, and the clock tree changed only by the
listed new sinks. Sign-off gives setup +6.3 ps at SS and hold +4.4 ps at FF (release 1.2: +4.8
and +4.0), a largest clock-pin slew of 55.1 ps at TT (60 allowed), and the skew report 341.0 ps
of insertion delay at SS (350 allowed) with 47.1 ps of skew. The project's checks on the ECO's
database passed, but for eco1-stream-rate, which measures the listed miss.

Commit cf50497 made three changes after run release-20 (`runs/release-20.rst`), whose ECO
sign-off failed routing, drc, goals, lvs and clocks. Its slew step extracted and wrote the
database in one session, which put every wire in the extractor's order and dropped the router's
patches; the swaps are now applied in a session without extraction. A new register on a leaf
whose registers lie far from its buffer (372.9 um in sum) made the router lay that leaf again
with 2.1 kohm to its farthest registers, 61.3 ps of clock slew at TT; such leaves now take no new
register. The first ECO route no longer stops on the pin that stopped it in three runs. Runs
release-13 to release-18 (`runs/release-13.rst`, `runs/release-15.rst`, `runs/release-18.rst`)
moved feeds, routed new wires at minimum spacing beside them, or missed insertion delay, setup,
clock slew or the slew limit. Run release-22, `make signoff` from a clean clone of cf50497, had
not ended when this was written. The open items stand in `signoff/pending`.

Release 1.2 stays as it is: `make` rebuilds its database exactly from the frozen RTL and the
release's flow, and `make signoff` signs off both releases. The RTL and testbench changes are
patches in `eco/`, which `make eco1-src` applies to a copy in `build/eco1/src`, and the ECO's
sign-off configuration is `signoff/lionfish_dcc_eco1.toml`, with the same locked limits.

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

runs what CI runs: the unit and smoke tests, `signoff run --only lock,design,bench,mutants,coverage`
on release 1.2 and on ECO 1's patched RTL and testbench,
the flow through global placement with its floorplan and scan checks, and `signoff run --early`
on the placed database. It ends with a count of passed and failed steps.

`make signoff` builds every stage to GDS and the hand-off views (`make views`), runs the
sign-off command on `signoff/lionfish_dcc.toml`, then the project's own checks: the floorplan
script, `make scan-sim` (a shift through all 16 chains of the routed netlist), `make four-state`
(no unknown control output after reset, in Icarus), `make check-cells` (instances, SLVT share,
hold-buffer area), `make skew-report` (the skew schedule report for the top-level owner),
`make ir-columns` (the sign-off command's static IR drop split by SRAM column) and
`make check-views` (Liberty arcs and the abstract against the block itself).
Beside the release's sign-off it builds ECO 1 on that database (`make eco1-views`: the ECO's
logic, patch, place and route, then the release's timing, hold, fill and view stages, with the
ECO's slew swaps), runs the sign-off command on
`signoff/lionfish_dcc_eco1.toml` and the same checks on the ECO's database, with `make
feed-wires` (the clock feeds' wires against release 1.2's) and `make eco1-stream-rate` (the
listed stream-rate miss) added, and shows the release's lines when both have ended. It takes
about five and a half hours on this machine at THREADS=8 (run release-18) and runs outside CI. Its stages are synthesis, floorplan, placement, the
clock tree (with clock gate copies, the scan chains ordered by clock leaf, and hold repair in
each mode), routing (with a hold repair on global-route parasitics before the detailed route),
a timing ECO that swaps cells to SLVT in place, a hold ECO on the routed database (slew
buffers, setup sizing and hold buffers, legalized with every other cell locked, then their nets
routed again in detail; when the router stops on a pin with no access point, DRT-1231, or on an
open net, DRT-0206, a new session routes the saved database again with that cell's or net's
wires taken off too; each mode's output is extracted, `scripts/check_opens.py` names any open
net, and a repair session routes it again), fill and extraction, GDS and views. The router stops after 40
iterations and leaves any violation to sign-off's routing check. `make hold-classes` breaks the
hold buffers down by endpoint class, `make tracker-loop` prints the tracker loop's setup slack on
the routed database at SS, and `make model` runs the Murphi models, all outside CI.
The design is one flat level, so no flat-timing script across levels is needed.
