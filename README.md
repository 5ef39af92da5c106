# Lionfish-DCC

Lionfish-DCC is the tag and directory controller of one 64-bit HBM3 channel used as a
memory-side cache in front of DDR5. It reads the line and its 64-bit tag word in one HBM
access, corrects the tag word (SEC-DED), decides hit, victim and snoops against an 8-socket
directory, and rewrites the tag word, at one line a cycle. It is built as one flat block,
`lionfish_dcc`, in ASAP7 at 800 MHz with eight `fakeram7_64x256` SRAMs.

(layout picture and results table: see below)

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
placed database and the floorplan script.
