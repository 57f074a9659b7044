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

Release 2.0 changes the design in five ways. Outside a register reset, the
function at every port in `func` mode stays that of release 1.1, bit for
bit and cycle for cycle:

- The readout parity of release 1.1 is in the RTL, bench and model, and
  `+test=parity` is one of the top's bench runs. The ECO's patches, scripts
  and configurations are kept in `eco/release_1.1/` as at 03e59bb, where
  they run; the build, `make signoff` and CI do not read them.
- The tile's column sort keeps `(LANES + 1) / 2` slots, since two adjacent
  lanes never pass together (proved in CI by `make formal`).
- The tile is 36 steps of the 1.728 um grid wide, 62.208 x 99.36 um, and
  the die 288.576 x 427.68 um (123,418 um2, 2.3% under release 1.1). The
  area came from sort slot 3, the tile's output port buffers and a scan
  order that walks one clock net after another (run record Area recovery
  trial).
- A register reset reaches the `clk` side of the configuration transfer
  through a two-flop synchroniser and returns the staged values to their
  reset values, so a write acknowledged just before `reg_rst_n` is no
  longer replaced by the old value for the length of the reset (Interface,
  Configuration in force). `make config-reset-test` checks it in CI.
- The `shift` constraints of both levels hold `scan_en` at the scan flops'
  SE pins and leave the clock gates' SE free, so every flop is clocked and
  timed in `shift`; with the port held, the tile's 671 flops behind its
  clock gates had no clock edge.

Scan chains keep their number and length limit, but their order and lengths
change, so shift-mode behaviour at the ports is not that of release 1.1.

Status of the second build (run record Release 2.0, second build), a
development build in the working checkout from an empty `build/`:

- `jet_tile`: SIGNOFF PASS, 28 passed, at 60b7a7f and again at 2669873 on
  the same GDS, with the record check 15 of 15. Setup +12.5 ps at SS and hold +3.7 ps at FF in `func`; in
  `shift`, with all 3,056 flops timed, +3,678.6 and +23.2 ps at SS and
  +3,830.4 and +3.7 ps at FF. 3,507.8 um2 of cells, 8.83 mW.
- `jet_array`: SIGNOFF OPEN, 29 passed with the record check 17 of 17,
  and the parasitics check open on its 'tool:' row (see Tools), in the
  plain `signoff run` at 2669873, which times the tiles through their
  views as now written. Setup +11.2 ps
  at SS and hold +8.0 ps at SS and +8.1 ps at FF in `func`; +702.4 and
  +8.0 ps at SS and +856.5 and +8.1 ps at FF in `shift`. 3,534.9 um2 of
  cells, 174.6 mW at TT, IR drop 1.21% (VDD) and 1.43% (VSS), clock skew
  94.4 ps against the 100 ps target. `runs/signoff.csv` holds these
  figures of the top and the first build's of the tile.
- Hand-off views: written again from this build's routed data with the
  writers of 2669873, which measure each output's delay and transition at
  the pin; the layout was not run again, and the top's layout stays the one
  laid out against the tile's views as first written.
- Own checks on the final data: flat timing passes in `func` and `shift`
  at SS and FF, the targets script passes 12 of 12, the scan shift passes
  at both levels, and the hand-off views are written and read back. `make
  handoff-compare` passes at SS, TT and FF on both levels: the nearest a
  view comes to its layout is the tile's slow view, whose hold at
  `list_out[83]` reads 0.5 ps kinder than the layout against the 5 ps
  tolerance.
- Not a release run: release 2.0 is not released.
- CI: `.ci/run` on a clean clone of c72e874 with an empty HOME passed
  (5 passed, 0 failed) in 16 min 59 s, with nothing else running.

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

Each Liberty view is written in a session with its corner alone. Its
clock-to-output delays and output transitions are measured at the pin over
clock transition and external load, the level's own wire from its last cell
to the pin included, and its setup and hold tables over the data and clock
transitions.

`make handoff-compare` compares each level's Liberty with flat timing at
each corner, and `make handoff-readback` reads each level's netlist, SPEF
and SDC files back in sta at SS and FF. doc/integration.rst is the
integrator's reference; its figures are those of release 1.1, with a
section that gives those of release 2.0's second build.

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
| `make array-final` | the top from its netlist through floorplan, placement, clock tree, repair, routing, five ECO rounds on the extracted top (the fourth after a trim of the routed clock tree), a stage that moves the buffer of any register clock pin over 60 ps of slew at SS to the middle of its long wire, fill and GDS on the tile's views; it fails while a configuration's supply feed points differ from the tables that the flow writes |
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
all three routed tops of the split band, the final top, the release run at 155083e, the ECO's sixth routed top and release 2.0's top). That item stays open in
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
