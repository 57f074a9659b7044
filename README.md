# Trackless-jet trigger array

`jet_array` is the trackless-jet finder of a Level-1 calorimeter trigger. Each
bunch crossing of 25 cycles at 1.0 GHz it reads one quarter of the
calorimeter, 20 eta by 72 phi towers of 10-bit EM and hadronic ET, forms 3x3
and 5x5 window sums, applies an EM-fraction cut, a ring isolation cut, an ET
threshold and a local-maximum test, and sends the eight highest-ET candidates
25 cycles after the crossing's last column. The candidates of the last 256
crossings are kept in six SRAMs and read out on Level-1 accept. The block is
16 copies of one hardened tile, `jet_tile`, in a 4 x 4 array under a control
top, on ASAP7. RTL is SystemVerilog; synthesis uses OpenROAD-flow-scripts and
every later stage is the project's own OpenROAD Tcl.

![jet_array, routed](runs/jet_array_routed.png)

The picture is release 1.1's routed top (release 1.0's with the parity ECO
drawn in place): a 36.288 um band on the west side with the SRAM column
split into a south and a north stack, the row merge between them, and the
4 x 4 tiles of 63.936 x 99.36 um.

## Releases

| release | commit | content | verdicts of its release run |
|---|---|---|---|
| 1.0 | 155083e | both levels from RTL | `jet_tile` SIGNOFF PASS; `jet_array` SIGNOFF OPEN on the parasitics 'tool:' row |
| 1.1 | 03e59bb | release 1.0 with the readout parity as a functional ECO on the routed top (`jet_array_eco`) | `jet_tile` SIGNOFF PASS; `jet_array` and `jet_array_eco` SIGNOFF OPEN on the parasitics 'tool:' row |
| 2.0 | not released | both levels rebuilt from RTL with the parity in it and the tile at 36 steps | no release run yet |

Each release rebuilds with `make signoff` at its commit, from a clean
checkout with an empty `build/` (run records Release 1.0 and Release 1.1).
The locked bench now carries the parity test, so at 03e59bb the lock check
of every configuration fails on `tb/jet_array_tb.sv` alone (checked with
`signoff run --only lock` at that commit); release 1.1's recorded verdicts
stand in its run record.

## Release 2.0, in progress

Release 2.0 changes the design in three ways, and the function at every
port in `func` mode stays that of release 1.1, bit for bit and cycle for
cycle:

- The readout parity of release 1.1 is in the RTL, bench and model, and
  `+test=parity` is one of the top's bench runs. The ECO configuration,
  stage and checks are gone from `make signoff` and CI.
- The tile's column sort keeps `(LANES + 1) / 2` slots, since two adjacent
  lanes never pass together (proved in CI by `make formal`).
- The tile is 36 steps of the 1.728 um grid wide, 62.208 x 99.36 um, and
  the die 288.576 x 427.68 um (123,418 um2, 2.3% under release 1.1). The
  area came from sort slot 3, the tile's output port buffers and a scan
  order that walks one clock net after another (run record Area recovery
  trial).

Scan chains keep their number and length limit, but their order and lengths
change, so shift-mode behaviour at the ports is not that of release 1.1.

Status of the first build (run record Release 2.0 build):

- `jet_tile`: SIGNOFF PASS, 27 passed, under `signoff run --record`. Setup
  +12.3 ps at SS, hold +3.7 ps at FF, 3,507.8 um2 of cells, 57.3% with
  taps, hold buffers 4.30% of cell area, 8.83 mW.
- `jet_array`: not finished. Routed with no overflow and no router
  violation, it read -28.4 ps of setup at SS after route and -23.1 ps after
  three ECO rounds, on the stream control inputs of column-0 tiles. The
  routed clock tree spreads 142.6 ps, with tile rows 2 and 3 about 40 ps
  after rows 0 and 1, beyond what the flow's trim takes out. The build was
  stopped there, before GDS, sign-off and the project's own checks.
- CI: `.ci/run` on a clean clone with an empty HOME passed (5 passed, 0
  failed) in 14 min 57 s at c5f19b2 with nothing else running, and in
  17 min 28 s at 6968e30 beside the top's route.

## Hand-off views

`make handoff` builds the views of both levels into `build/handoff/`, from
the final databases of the tile and the top, with `manifest.csv` giving each
file's run, commit, size and SHA-256:

- `jet_array`: GDS with the tile's GDS in all 16 places (the SRAMs stay
  empty cells, since the kit has no layout of them), LEF abstract,
  Liberty at SS, TT and FF, netlist with and without physical cells, SPEF
  at each corner, SDC of `func` and `shift`, and the early derates that a
  parent applies to the views.
- `jet_tile`: the same set, with its own GDS.

`make handoff-compare` compares each level's Liberty with flat timing at
each corner, and `make handoff-readback` reads each level's netlist, SPEF
and SDC files back in sta at SS and FF. doc/integration.rst is the
integrator's reference; its figures are those of release 1.1 until release
2.0's run.

## RTL freeze

The RTL is frozen from the first full pass on. No run of that pass asked for
an RTL change: its misses are in the floorplan, the clock tree, routing and
the constraints. From here an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants of both levels, the proofs of `make formal` and their failing cases, the directed sort bench and its mutant, the configuration bench across a register reset and its case without the mend, the feed-point comparison's failing case, the tile flow through placement with its checks, and `signoff --early` on both levels |
| `make synth` | synthesis of both levels into `build/jet_tile` and `build/jet_array` |
| `make tile-place`, `make array-place` | the back end of each level through detailed placement |
| `make tile-final` | the tile through clock tree, repair, routing, fill, GDS and hand-off views |
| `make tile-growth` | the tile's cell area at each stage by class against its synthesis, and its hold buffers by endpoint class |
| `make array-final` | the top from its netlist through floorplan, placement, clock tree, repair, routing, five ECO rounds on the extracted top (the fourth after a trim of the routed clock tree), fill and GDS on the tile's views; it fails while a configuration's supply feed points differ from the tables that the flow writes |
| `make formal`, `make sort-test`, `make config-reset-test` | the proofs that no two adjacent lanes pass and that the three-slot insertion equals the four-slot one, the directed bench of the column sort, and the directed bench of the configuration in force across a register reset |
| `make flat-timing`, `make targets`, `make scan-shift`, `make fourstate` | the project's own checks on the final data |
| `make handoff`, `make handoff-compare`, `make handoff-readback` | the hand-off views with their manifest, the comparison of each level's Liberty with flat timing, and the read-back of the SDC files |
| `make floorplan-check-case`, `make floorplan-check-strap-case`, `make targets-case`, `make targets-outline-case`, `make abutments-case`, `make handoff-compare-case`, `make handoff-views-case`, `make power-sources-case`, `make formal-case`, `make sort-test-case`, `make config-reset-test-case` | each check of the project on a bad input, which it must fail |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on `jet_tile` and `jet_array` and the project's own checks and `make handoff`, in five lanes side by side |

`build/` holds every generated file and is not committed. CI runs
`.ci/run`, which installs what it needs and calls `make ci`.

## Tools

The flow needs OpenROAD with OpenSTA, OpenROAD-flow-scripts with its ASAP7
platform (`FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout, SymbiYosys with Yices and Z3, GNU patch, Python 3 with
pytest, and `signoff`, the sign-off command installed on the machine. Only a `signoff` verdict of
SIGNOFF PASS counts as signed off.

One item of `signoff` cannot serve this design as it stands: its parasitics
check counts the 7,848 nets between abutting tiles, which meet at their
shared edge with no wire of the top, as nets without parasitics, although
its routing check finds no open on them (seen again with `signoff` 1.6d on
all three routed tops of the split band, the final top, the release run at 155083e and the ECO's sixth routed top). That item stays open in
`signoff/pending` as a row whose reason starts with 'tool:', and the targets
script's check that every inter-tile pin pair lies on one track stands in.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `jet_pkg` sets `LANES` |
| `tb/` | self-checking benches of `jet_array` and `jet_tile`, and the SRAM model for simulation |
| `model/` | bit-exact Python reference model and its tests |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | synthesis settings, back-end stages, the project's own checks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the specification's limits |
| `doc/` | specification, interface, design review, tile budgets, integration notes |
| `tests/cases/` | test inputs written by the project, with their generators |
| `tests/formal/`, `tests/sort/`, `tests/config_reset/`, `tests/scan/` | the proofs, the directed sort and configuration benches, and the scan shift benches |
| `runs/` | run table, run records, layout pictures and report excerpts |
