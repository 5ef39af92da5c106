# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

![Placed layout, run place-d28](runs/layout-place-d28.png)

The block is **not signed off**. It has been carried through placement only (commit 26cfbcf,
runs place-d28 and early-d28 in `runs/`); the clock tree, routing, GDS and the whole sign-off
run are not done yet, and the testbench still has failing runs, listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| line rate, sustained hits | 1.0 a cycle | 1.00 | bench `workload`, passing (commit e2887a2) |
| tag-word updates | 1.0 a cycle | 1.00 | bench `workload` |
| decision latency | at most 5 cycles | 4 cycles by design; checked by the bench | bench |
| setup at SS, placed, ideal clocks | WNS at least -62 ps at this stage | -5.4 ps | place-d28 |
| hold at SS and FF | no violation | not measured (no clock tree) | |
| clk_mem skew and insertion | 80 ps, 350 ps | not measured (no clock tree) | |
| scheduled offsets | at most 120 ps, within 20 ps of plan | planned in `doc/plan.rst`, not built | |
| hold buffers | under 10% of cell area | not measured | |
| SLVT share | at most 25% | 0.13% | place-d28 |
| static IR drop | 3% per rail | not measured | |
| outline and utilization | 1.5:1, 52% | 1.500:1, 51.97% | place-d28 |
| placed instances | about 48,000 | 50,868 at TRACKER_DEPTH 28 | place-d28 |
| scan chains | every flop but the listed exceptions | 16 chains of 763 to 764, 12,222 flops | place-d28 |

## Documents

- `doc/plan.rst`: the specification (units, pipeline, tracker, memories, clocks, floorplan)
- `doc/interface.rst`: ports, messages, transactions, ordering and resets
- `doc/ring.rst`: the register ring
- `doc/integration.rst`: notes for the top-level owner
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: the run table and a record of each deciding run

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3 and, for `make model`, rumur. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

runs what CI runs: `signoff run --only lock,design,bench` (mutants once the bench passes),
the unit tests, the flow through global placement with its checks, `signoff run --early` on the
placed database and the floorplan script. `make model` runs the Murphi models (outside CI).
The design is one flat level, so no flat-timing script across levels is needed.
