# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Placed units of run release-12 (release 1.2) by colour, with the SRAM macros and the M8 and M9 straps](runs/layout-release-1.2.png)

The RTL of this commit is release 2.0's, and release 2.0 is **not signed off**. It puts release
1.3's read retry into the RTL itself, with the mends of the faults that verification found in
release 1.3 (`doc/design_review.rst`, Faults found in release 1.3). The snoop issuer sends
decisions in the order of their tag words, the tracker leaves a read slot empty for a waiting
parked pass, a miss writes its fill only after its victim is accepted and writes a recalled
victim line to HBM before the victim leaves, every reset copy that asserts at once reaches only
asynchronous clears, and the constraints take the SRAMs' setup and hold times 10% larger.
Release 2.0 is laid out from synthesis with the release's flow.

Run trial-r3 (`runs/trial-r3.rst`) ran `make signoff` on the layout of run trial-r2 (release
2.0's RTL from an empty build folder): the sign-off command's verdict was **SIGNOFF FAIL**, with
26 checks passed and three failed. Setup at SS was +5.3 ps, routing and DRC passed, but one
shift-mode hold path missed by 4.1 ps at FF, two leaves of the tracker's clock tree gave up to
80.7 ps of clock-pin slew at TT against 60 ps, and the run was not recorded. The flow now has a
clock-pin slew stage that splits such a leaf, and a hold-fix stage for endpoints that
`repair_timing -hold` drops. Run release-r2 (`runs/release-r2.rst`), from an empty build folder
with those stages, brought the split leaves to 40.3 ps at TT at most, put delay cells ahead of
the dropped endpoint and one other, routed with 0 violations and reached the final database
(setup +5.0 ps at SS, functional hold +4.1 ps at FF in the flow's report, 55.3 ps of clock slew
at SS, every skew-report limit met) and its views, and was stopped as its sign-off began. No
sign-off command has yet judged a layout with the new stages. The
physical rows of the table below are release 1.2's, whose RTL predates these changes, and the
functional rows are this commit's.

Release 1.2 was **signed off** at commit 921f591: the sign-off command's verdict on the routed
database of run release-12 (`runs/release-12.rst`) is SIGNOFF PASS, with 29 checks passed, and
the project's seven own checks passed in the same `make signoff`. Its setup and hold margins
rest on paths into the SRAMs, whose view is typical only and whose setup and hold times were not
derated then, so they and that verdict are **estimates**. `runs/signoff.csv` holds its figures
(`signoff run --record`). Figures of the specification that the design does not reach stay
listed in `signoff/pending` with their cause.

The clock feeds of the regions and of the intake group are routed at double spacing. At the
default rule their coupling through the dense centre made routing add 15.5 ps of insertion
delay, and run release-7 missed 350 ps (363.2 ps). Feeds of a wider rule met it on the detailed
route (run release-9), but the ECO's detailed route left two of them open and put signal wires
at minimum spacing beside them, and sign-off failed (run release-10). At double spacing and
default width the routed insertion delay is 341.5 ps, with 45.2 ps of skew and every group
within its window.

Weaknesses seen and not yet mended: `repair_timing -hold` drops some endpoints without a change
and reports them met (run release-r2), which the hold-fix stage now catches; `scripts/check_opens.py`
reads the extraction, which leaves out a net with no wire at all, so the hold stage's open-net
check cannot see one (the clock-slew and hold-fix stages count such nets in the database
instead); the clock-slew stage's detailed route took 2,780 s for two leaves; `clock_slew.tcl` and
`hold_fix.tcl` repeat the legalize-and-route steps of `hold_eco.tcl` (`duplicates` finds three
such runs), left so because one library file for them changes the stamps of every stage after
the threshold ECO; on trial-r2's layout the routed clk_mem insertion delay was 349.2 ps at SS
against its 350 ps limit (run trial-r3, `make skew-report`). The first detailed route of a hold ECO has stopped on
DRT-1231 at a pin that the ECO did not touch (releases 5 to 7 and 10, not in release-11), for a
cause not found, and a retry session routes it again; in an ECO route the router neither kept
the spacing beside wires of a non-default rule nor, at times, their connection (run
release-10), so the hold ECO takes the feeds' rule off, a feed that an ECO routes again keeps
only the default spacing, and an extraction after each hold session looks for open nets. A
saturated stream of hits runs at one line a cycle only while every request reads at its
allocation: after one request that waits for an earlier entry of its set, each later request
reads through the read arbiter two cycles after allocation, and the stream stays at 30/32 = 0.94
lines a cycle until no request takes an entry for two consecutive cycles (`make stream-rate`,
listed as `stream_rate` in `signoff/pending`, since every retry sets it off). The Murphi models
(`make model`) follow release 1.3's pipeline and do not include release 2.0's mends, which only
the bench checks. At 48 entries the bench's `rsp_stall` run measures 0.985 lines a cycle after
the stall against its 0.995, since the parked responses now take empty read slots inside the
measured window; the sign-off bench runs at the block's 30 entries, where it passes.

A CI run started with a stripped environment (`env -i`) once hung in synthesis for 57 minutes.
Without TERM, ABC's line editor cut the echo of the script command once the build path was long
enough, and yosys waited on ABC for good. Synthesis now runs with a fixed terminal setting, and
CI fails a synthesis that runs past 20 minutes (`runs/ci-stall.rst`).

**RTL freeze.** The RTL is frozen. An RTL change needs a reason from a report, a review or a
failing test, and each change of release 2.0 answers a test that fails on release 1.3's RTL.

The functional rows are this commit's bench (run function-r2, `runs/function-r2.rst`). The
physical rows give release 1.2's figures as run release-11 measured them, on the RTL before
release 2.0's changes; run release-12 rebuilt that database from a clean clone with all 24
recorded figures within 2%. Figures that rest on paths into the SRAMs, whose view is typical
only, are estimates.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained hits | 1.0 a cycle | 1.00 | function-r2, bench `workload` |
| tag-word updates | 1.0 a cycle | 1.00 | function-r2, bench `workload` |
| line rate, stream of misses | 1.0 a cycle | 0.83 with a 4-cycle DDR5 fill, 0.68 with 12 (missed, `dr1_miss_rate`) | function-r2, bench `dirty_miss` |
| line rate, writebacks alone | 1.0 a cycle | 0.50 (missed, `wb_rate`) | function-r2, bench `writeback` |
| line rate, hits after a retry | 1.0 a cycle | 0.937 (missed, `stream_rate`) | function-r2, bench `retry_stream` |
| decision latency | at most 5 cycles | at most 5 from the deciding tag word, checked on every transaction, except a first snoop that waits for earlier decisions' snoops, checked at cycle 4 + n exactly: 44 such, the largest at 33 cycles (missed, `snoop_latency`); a retried request decides 32 cycles after its first tag word (the specification's retry exception) | function-r2, every bench run |
| coverage, lines and branches | 90% | pass (sign-off `coverage`, 3 of 3 items) | function-r2 |
| mutants caught | 26 of 30, 14 of 20 | 29 of 30 and 19 of 20 (sign-off `mutants`) | function-r2, with `ring_reset_command` |
| setup at SS | no violation | +4.8 ps (estimate, SRAM paths without the check derate) | release-11 |
| hold at SS and FF | no violation | +4.0 ps at FF (estimate, SRAM paths without the check derate) | release-11 |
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

## Releases

Release 1.2 handed the top-level owner the views of run release-11's routed database: GDS with
fill, the LEF abstract, Liberty at SS and FF, the power-aware netlist, SPEF, the SDC of both
modes, the skew schedule report and the hold-buffer area figure (`doc/integration.rst`, Views).
`make views` builds them, and none is committed. Release 1.1 (run release-7) is superseded.

Release 1.3 was ECO 1 on release 1.2's routed database: the read retry, with its RTL and
testbench as patches and its own sign-off configuration. Its scripts, patches and configuration
stay in `eco/`, outside the build and CI, and they run at commit df39d83, where `make signoff`
builds release 1.2 and the ECO. Its last run, release-21 (`runs/release-21.rst`), met every
item of the ECO's sign-off (setup +6.3 ps at SS, hold +4.4 ps at FF, 55.1 ps of clock-pin slew
at TT), but no single `make signoff` gave it SIGNOFF PASS. Release 2.0 supersedes it, because
the faults found in release 1.3 change the RTL and the constraints.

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

runs what CI runs: the unit and smoke tests, `make check-resets` (every reset copy that asserts
at once reaches only asynchronous clears, in the elaborated RTL), `signoff run --only
lock,design,bench,mutants,coverage`, the flow through global placement with its floorplan and scan
checks, `make sram-checks` (the SRAMs' setup and hold times, 55 ps in each mode and corner) and
`signoff run --early` on the placed database. It ends with a count of passed and failed steps.

`make signoff` builds every stage to GDS and the hand-off views (`make views`), runs the
sign-off command on `signoff/lionfish_dcc.toml` and, beside it, the project's own checks: the floorplan
script, `make scan-sim` (a shift through all 16 chains of the routed netlist), `make four-state`
(no unknown control output after reset, in Icarus), `make check-cells` (instances, SLVT share,
hold-buffer area), `make skew-report` (the skew schedule report for the top-level owner),
`make ir-columns` (the sign-off command's static IR drop split by SRAM column, after the
command's run) and
`make check-views` (Liberty arcs and the abstract against the block itself), with
`make sram-checks`, `make check-resets`, `make stream-rate` (the listed stream-rate miss) and
`make bench-deep` (the bench's `parked_pass` run at 48 entries, which needs a bench build of its
own and is left out of CI for its time).
Release 1.2's reached the views in 2 hours 51 minutes on this machine at THREADS=8 (run
release-12), before the sign-off command's run, and it runs outside CI. Its stages are synthesis, floorplan, placement, the
clock tree (with clock gate copies, the scan chains ordered by clock leaf, and hold repair in
each mode), routing (with a hold repair on global-route parasitics before the detailed route),
a timing ECO that swaps cells to SLVT in place, a clock-pin slew ECO (a clock net with a
register clock pin over 58 ps at SS gets a copy of its driver for its far loads, and only those
nets are routed again), a hold ECO on the routed database in two passes of both modes (slew
buffers, setup sizing and hold buffers, legalized with every other cell locked, then their nets
routed again in detail; when the router stops on a pin with no access point, DRT-1231, or on an
open net, DRT-0206, a new session routes the saved database again with that cell's or net's
wires taken off too; each mode's output is extracted, `scripts/check_opens.py` names any open
net, and a repair session routes it again), fill and extraction, GDS and views. The router stops after 40
iterations and leaves any violation to sign-off's routing check. `make hold-classes` breaks the
hold buffers down by endpoint class, `make tracker-loop` prints the tracker loop's setup slack on
the routed database at SS, and `make model` runs the Murphi models, all outside CI.
The design is one flat level, so no flat-timing script across levels is needed.
