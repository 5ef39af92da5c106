# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Routed layout of run release-r6 (release 2.0), with the eight SRAM macros](runs/layout-release-r6.png)

The RTL of this commit is release 2.0's with one more mend (design review V4-1): when the channel
fills the cycle that the tracker leaves empty for a parked completion pass, the tracker stops
reads and allocations until a cycle without a beat reaches C0. Run release-r6
(`runs/release-r6.rst`) built it with one `make signoff` from an empty build folder at commit
0022118, whose RTL, constraints and flow this commit keeps (the later commits change documents
and run records only), and its sign-off verdict is **SIGNOFF PASS**, 28 checks passed (setup +5.1 ps at SS, hold +4.0 ps
at FF in both modes, clock-pin slew 45.4 ps at TT, routing with 0 violations, DRC, LVS,
equivalence, gate simulation, crossings, IR drop, bench, coverage and mutants). The project's own
checks in that run passed, except `make stream-rate`, which measures the listed stream-rate miss.
The layout of run release-r5 (`runs/release-r5.rst`) had missed the clk_mem insertion delay
(362.2 ps at SS) and the channel-command group's offset at FF; the clock balance stage (`make
clock-balance`) now sets the feeds' delay chains again from the routed arrivals, and release-r6's
routed tree has 340.7 ps of insertion with every group within 20 ps of its plan. The design does
not meet every figure of the specification: the misses in `signoff/pending` (miss, writeback and
after-retry stream rates, the latency of a first snoop that waits, and the cell count) stand with
their figures and causes.

Release 2.0 puts release 1.3's read retry into the RTL itself, with the mends of the faults that
verification found in release 1.3 (`doc/design_review.rst`, Faults found in release 1.3). The
snoop issuer sends decisions in the order of their tag words, the tracker leaves a read slot
empty for a waiting parked pass, a miss writes its fill only after its victim is accepted and
writes a recalled victim line to HBM before the victim leaves, every reset copy that asserts at
once reaches only asynchronous clears, and the constraints take the SRAMs' setup and hold times
10% larger. The SRAMs' view is typical only, so the margins of paths into the SRAMs are
**estimates**. `runs/signoff.csv` holds run release-r6's figures (`signoff run --record`).
Figures of the specification that the design does not reach stay listed in `signoff/pending`
with their cause. Release 1.2 was signed off at commit 921f591 (run release-12,
`runs/release-12.rst`).

The clock feeds of the regions and of the intake group are routed at double spacing. At the
default rule their coupling through the dense centre made routing add 15.5 ps of insertion
delay, and run release-7 missed 350 ps (363.2 ps). Feeds of a wider rule met it on the detailed
route (run release-9), but the ECO's detailed route left two of them open and put signal wires
at minimum spacing beside them, and sign-off failed (run release-10). At double spacing and
default width, and with the clock balance stage after the detailed route, the final insertion
delay is 340.7 ps at SS, with 62.8 ps of skew and every group within its window (run
release-r6, `make skew-report`).

Weaknesses seen and not yet mended: `repair_timing -hold` drops some endpoints without a change
and reports them met (run release-r2), which the hold-fix stage now catches; `scripts/check_opens.py`
reads the extraction, which leaves out a net with no wire at all, so the hold stage's open-net
check cannot see one (the clock-slew and hold-fix stages count such nets in the database
instead); the clock-slew stage's detailed route took 2,780 s for two leaves in run release-r2
and 1,587 s in run release-r3; a hold session's detailed route runs even when the session
changed nothing (883 s in run release-r3's second shift session); `clock_slew.tcl` and
`hold_fix.tcl` repeat the legalize-and-route steps of `hold_eco.tcl` (`duplicates` finds three
such runs), left so because one library file for them changes the stamps of every stage after
the threshold ECO; the clock tree stage sets the feeds' delay chains on wires estimated from placement, and
without the clock balance stage the routed insertion delay reached 362.2 ps (run release-r5); the
balance stage's moves leave the SRAM group 17.2 ps from its planned offset at SS against the 20
ps window, and they raised hold before the hold ECO to -22.8 ps at FF (322 hold cells added,
against 166 in release-r5) (run release-r6); the
detailed route gives a different layout on another thread count (release-r2 on 8 threads,
release-r3 on 14), so a run repeats exactly only at the same `ROUTE_THREADS`; the sign-off
command's timing audit at SS took 74 minutes of the 80 that `patience = 4` allows in run
release-r4 and 36 in run release-r6, so a slower or busier machine can time it out, as run
release-r3 did at 60. The first detailed route of a hold ECO has stopped on
DRT-1231 at a pin that the ECO did not touch (releases 5 to 7 and 10, not in release-11), for a
cause not found, and a retry session routes it again; in run release-r5 the session needed all three
retries, since each route named a pin on a flop whose D net the ECO had not changed (a retry now
takes every pin that the log names), and in run release-r6 the clock balance stage's route
stopped twice at the same three flops, while no hold route stopped; in an ECO route the router neither kept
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
measured window; the sign-off bench runs at the block's 30 entries, where it passes. When the channel closes
the cycle left empty for a parked pass, the tracker stops reads for up to TRACKER_DEPTH cycles
after TRACKER_DEPTH beats, so such a channel costs the stream that many lines for each parked
choice until its latency can fall no further (bench `parked_drain`).

A CI run started with a stripped environment (`env -i`) once hung in synthesis for 57 minutes.
Without TERM, ABC's line editor cut the echo of the script command once the build path was long
enough, and yosys waited on ABC for good. Synthesis now runs with a fixed terminal setting, and
CI fails a synthesis that runs past 20 minutes (`runs/ci-stall.rst`).

**RTL freeze.** The RTL is frozen. An RTL change needs a reason from a report, a review or a
failing test, and each change of release 2.0 answers a test that fails on the RTL before it
(`runs/function-r2.rst`, `runs/function-r3.rst`).

The functional rows are run function-r2's (`runs/function-r2.rst`). Run function-r3
(`runs/function-r3.rst`) and run release-r6's sign-off command, on this commit's RTL and bench,
gave the same sign-off figures. The physical rows are run release-r6's layout of this commit.
Figures that rest on paths into the SRAMs, whose view is typical only, are estimates.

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
| setup at SS | no violation | +5.1 ps (sign-off) | release-r6 |
| hold at SS and FF | no violation | +4.0 ps at FF in both modes, +21.1 ps at SS in functional mode (sign-off) | release-r6 |
| clk_mem insertion delay | at most 350 ps | 340.7 ps routed, at SS | release-r6 |
| clk_mem skew outside offsets | at most 80 ps | 62.8 ps routed, at SS | release-r6 |
| scheduled offsets | at most 120 ps, routed within 20 ps of plan | routed: channel commands -96.0/-68.5, SRAMs -52.8/-31.9 and intake 2.2/3.9 ps against -100/-60, -70/-42 and 0/0 at SS/FF | release-r6 |
| clock-pin slew | at most 60 ps at TT | 45.4 ps at TT (sign-off `clocks`); 48.3 ps at SS in the skew report | release-r6 |
| hold buffers | under 10% of cell area | 3.78% after the tree, 4.32% routed | release-r6 |
| SLVT share | at most 25% | 3.37% routed | release-r6 |
| static IR drop | 3% per rail | VDD 1.40%, VSS 1.81% (sign-off `ir`) | release-r6 |
| outline and utilization | 1.5:1, 52%, die at most 41,300 um2 | 1.500:1, 52.52% at the floorplan, 41,225 um2, 57.10% routed | release-r6 |
| placed instances | about 48,000 | 55,911 placed, 64,674 routed (without fill, decap and tap) | release-r6 |
| detailed routing | no violation | none (sign-off `routing`) | release-r6 |
| slew, capacitance, fanout | no violation | none (sign-off `electrical`) | release-r6 |
| scan chains | every flop but the listed exceptions | 16 chains of 814 or 815 flops (13,036 scan flops), ordered by clock leaf, flushed by `make scan-sim` on the routed netlist | release-r6 |
| DRC, LVS, equivalence, gate simulation, crossings | pass | pass (DRC on 85 of the 425 windows that the command samples) | release-r6 |

## Releases

The views of this commit are those of run release-r6's routed database, signed off in the same
run: GDS with fill, the LEF abstract, Liberty at SS and FF, the power-aware netlist, SPEF, the SDC
of both modes, the skew schedule report and the hold-buffer area figure (`doc/integration.rst`,
Views). `make views` builds them, and none is committed. The RTL before the V4-1 mend (commit
d0748a7) was signed off in run release-r4 on run release-r3's layout. Release 1.2 was signed off
at commit 921f591 (run release-12, `runs/release-12.rst`); release 2.0's RTL supersedes it, and
release 1.1 (run release-7) before it.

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
`make bench-deep` (the bench's `parked_pass` and `parked_drain` runs at 48 entries, which need
a bench build of their own and are left out of CI for their time).
Run release-r6 ran `make signoff THREADS=8 ROUTE_THREADS=12` from an empty build folder in 5
hours 20 minutes on this machine: the views after 4 hours 9 minutes, the sign-off command beside
the project's checks after that. `make signoff` runs outside CI. Its stages are synthesis, floorplan, placement, the
clock tree (with clock gate copies, the scan chains ordered by clock leaf, and hold repair in
each mode), routing (with a hold repair on global-route parasitics before the detailed route),
a clock balance ECO (each clk_mem feed's delay chain set again from the routed arrivals: a late
feed loses delay buffers or moves onto the mux, and the unscheduled feeds lose as many as bring
the groups on the mux nearest their planned offsets; only the changed nets are routed again,
with the same DRT-1231 retry as the hold ECO, and an open-net check),
a timing ECO that swaps cells to SLVT in place, a clock-pin slew ECO (a clock net with a
register clock pin over 58 ps at SS gets a copy of its driver for its far loads, and only those
nets are routed again), a hold ECO on the routed database in two passes of both modes (slew
buffers, setup sizing and hold buffers, legalized with every other cell locked, then their nets
routed again in detail; when the router stops on a pin with no access point, DRT-1231, or on an
open net, DRT-0206, a new session routes the saved database again with that cell's or net's
wires taken off too; each mode's output is extracted, `scripts/check_opens.py` names any open
net, and a repair session routes it again), a hold-fix stage (an HB4xp67 delay cell ahead of
each endpoint still under 4 ps of hold in either mode, which `repair_timing -hold` can drop,
with the functional setup slack checked after it, then a detailed route of its nets), fill and
extraction, GDS and views. The router stops after 40
iterations and leaves any violation to sign-off's routing check. `make hold-classes` breaks the
hold buffers down by endpoint class, `make tracker-loop` prints the tracker loop's setup slack on
the routed database at SS, and `make model` runs the Murphi models, all outside CI.
The design is one flat level, so no flat-timing script across levels is needed.
