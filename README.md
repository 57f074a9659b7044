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

The picture is the routed top at the specification's outline: a 36.288 um
band on the west side with the SRAM column split into a south and a north
stack, the row merge between them, and the 4 x 4 tiles of 63.936 x
99.36 um (die 295.488 x 427.68 um, 126,374 um2), from the release run.

**Release 1.1, the readout parity ECO, at 03e59bb: `jet_tile` is signed
off; `jet_array` and the shipped ECO top `jet_array_eco` are not.** The
header of every readout packet gains the even parity of each data word in
bits `[14:9]` and the parity of its own bits `[8:0]` in bit 15 (Interface,
Level-1 accept and readout); release 1.0 sends zeros there. The change is a
functional ECO on release 1.0's routed top: patches in `eco/` that make
applies to a copy of the RTL, bench and model, the stage `make eco-final`
on the routed database, and the sign-off configuration `jet_array_eco`
(run records Readout parity ECO and Release 1.1). The tile and its 16
placements do not change.

- The release run: one `make signoff` from a clean clone of 03e59bb with
  an empty build folder, 4 h 28 min, exit status 0. It rebuilt release
  1.0's tile and top, ran the ECO to GDS, ran `signoff run` on all three
  configurations, and ran the project's own checks and `make handoff` on
  the ECO's top. Its final netlists and DEF files equal an earlier
  clean-clone build's byte for byte.
- `jet_tile`: SIGNOFF PASS (28 passed), and SIGNOFF PASS under `signoff
  run --release`.
- `jet_array_eco`: SIGNOFF OPEN, 30 passed, open only on the parasitics
  'tool:' row (see Tools). Setup +14.2 ps at SS and hold +6.3 ps at FF;
  434 cells added, none resized, moved or removed; band utilisation
  51.6%; electrical, clocks (57.4 ps at TT), DRC on 258 windows, LVS, IR
  drop (1.08% and 1.41%), bench with `+test=parity`, gatesim, mutants and
  the record (17 of 17) pass. `signoff run --release`: SIGNOFF FAIL, 30
  passed, failed only parasitics, since the release bars admit no open
  item. The `--release` runs ran at 03e59bb on the earlier build's folder,
  whose final netlists and DEF files equal the release run's.
- `jet_array` (release 1.0's top, rebuilt in the same run): SIGNOFF OPEN,
  29 passed, open only on parasitics; under `--release` SIGNOFF FAIL on
  the same row.
- The project's own checks on the ECO's top pass: flat timing in both
  modes at SS and FF with all 70 abutments, the targets script (12 of 12),
  scan shift through all 36 chains, four-state, the tile's views against
  release 1.0, and the 1.1 views of `make handoff` with `make
  handoff-compare` at SS, TT and FF.
- Open: the parasitics 'tool:' row on both tops and the two unproved
  surviving mutants, as in release 1.0, and the lock check of `jet_array_eco`, which
  has only its files item since the locked limits name no ECO
  configuration. Setup at SS is 9.3 ps below release 1.0's (+14.2 against
  +23.5 ps), on the readout path `u_readout.word_index[1]` to
  `u_readout.ro_data[4]`.

![jet_array after the readout parity ECO, added cells in red](runs/jet_array_eco_routed.png)

**Release 1.0, release run at 155083e: `jet_tile` is signed off;
`jet_array` is not.**
One `make signoff` from a clean clone of 155083e (the run record Release
1.0) ran both levels to GDS, every ECO stage, `signoff run` at each level,
the project's own checks and `make handoff`, and ended with exit status 0.

- `jet_tile`: SIGNOFF PASS (28 checks), and SIGNOFF PASS under
  `signoff run --release`.
- `jet_array`: SIGNOFF OPEN. 29 checks pass, DRC on all 258 windows, LVS,
  routing, slack, electrical, clocks, IR, power, goals and the record among
  them. The one open item is the parasitics check's 'tool:' row (see
  Tools). So the top is not signed off.
- `signoff run --release` on `jet_array`, run to its end on the same data:
  SIGNOFF FAIL, 29 passed, failed only parasitics, since the release bars
  admit no open item. Release 1.0 is handed off from this data with the
  top not signed off.
- `runs/signoff.csv` is recorded from this data by `signoff run --record`
  on each level.
- The project's own checks on the same data all pass: flat timing in both
  modes at SS and FF with all 70 abutments, the targets script (12 of 12),
  the view comparison at SS, TT and FF, scan shift and four-state.

Every figure below comes from release 1.0's run; the ECO's figures are in
the run record Release 1.1.

| target | specification | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, slack >= 0 | tile +17.3 ps; top +23.5 ps (func), shift +695.9 ps; flat +18.3 ps | sign-off of each level; flat timing |
| hold | slack >= 0 | tile +1.8 ps (FF); top +17.7 ps (SS), +6.8 ps (FF); flat +12.8 ps (SS), +0.8 ps (FF) | as above |
| array insertion delay and skew | 595 ps mean (565 to 625), 100 ps | mean 597.7 ps over 52,923 clk flops, 569.2 to 636.6 ps, skew 67.4 ps | targets script |
| clock slew | 60 ps at TT | 57.3 ps at worst | top sign-off |
| port skew | 50 ps | 29.9 ps | top sign-off |
| utilisation | tile 58%, top band 52% | tile 57.5%, band 51.2% | targets script |
| die area goal | tile at most 6,600 um2, top at most 131,500 um2 | tile 6,352.7 um2; top 126,374 um2 | sign-off goals |
| channels | at most 10 um | 8.64 um south and north, 4.32 um inner | targets script |
| inter-tile pin pairs on one track | all | 734 pin pairs, 0 off | targets script |
| hold buffers | under 8% of cell area | tile 5.44%; top 5.48% | targets script |
| SLVT | at most 32% of cells | tile 0.1%; top 10.2% | targets script |
| static IR drop | 2% a rail, tile share 0.5%, top 1.5% | tile 0.153%; top 1.08% (VDD), 1.40% (VSS) | sign-off of each level |
| slew | 320 ps at every pin | tile met; top 286.5 ps at worst (SS) | sign-off of each level |
| scan chains | 32 + 4, none over 3,000 flops | longest 1,548; shift simulation passed on both final netlists | targets script; scan shift simulation |
| crossing interval | 25 cycles | 25 | bench, workload run |
| candidate latency | at most 26 cycles | 25 | bench, workload run |
| cells | tile 25,000, top 18,214 | tile 22,495, top 18,214 at synthesis; top 25,421 placed | synthesis; top sign-off |
| DRC, LVS, equivalence | clean | both levels pass (the top's DRC on its 258 windows) | sign-off |
| power | | top 178.1 mW, tile 9.06 mW | sign-off workload run |
| bench, coverage, mutants | pass, 90%, 85% / 70% | both levels pass; coverage 100%; top mutants 96.7% / 95.0%; the two survivors changed no output in reasoning and simulation, unproved (run record Release 1.0) | sign-off |
| hand-off views | no kinder than flat timing, 5 ps | both levels pass at SS, TT and FF | view comparison |
| CI time | about 20 minutes | 13 min 24 s on a clean clone of 52dff64 with an empty HOME (5 passed, 0 failed), with the ECO's function checks in place of the frozen top's and nothing else running; 17 min 14 s on 585a13f beside the release run | `.ci/run` |

Timing that touches the SRAMs rests on their typical-only model and is an
estimate.

### Hand-off views

`make handoff` builds the views of release 1.1 into `build/eco/handoff/`,
from the tile's final database and the ECO's top, with `manifest.csv` giving
each file's run, commit, size and SHA-256; `make handoff-1.0` builds
release 1.0's into `build/handoff/` (the release run's manifest is copied
into the run record Release 1.0):

- `jet_array`: GDS with the tile's GDS in all 16 places (the SRAMs stay
  empty cells, since the kit has no layout of them), LEF abstract,
  Liberty at SS, TT and FF, netlist with and without physical cells, SPEF
  at each corner, SDC of `func` and `shift`, and the early derates that a
  parent applies to the views.
- `jet_tile`: the same set, with its own GDS.

`make handoff-compare` (`make handoff-compare-1.0` for release 1.0)
compares each level's Liberty with flat timing at each corner, and `make
handoff-readback` reads each level's netlist, SPEF and SDC files back in sta
at SS and FF; doc/integration.rst is the integrator's reference, with the
figures of the release run.

## RTL freeze

The RTL is frozen from the first full pass on. No run of that pass asked for
an RTL change: its misses are in the floorplan, the clock tree, routing and
the constraints. From here an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants of the tile and of the readout parity ECO's top (on the patched copy that `make eco-source` makes), the lock check of release 1.0's top, the tile flow through placement with its checks, `signoff --early` on both levels, and the floorplan checks |
| `make synth` | synthesis of both levels into `build/jet_tile` and `build/jet_array` |
| `make tile-place`, `make array-place` | the back end of each level through detailed placement |
| `make tile-final` | the tile through clock tree, repair, routing, fill, GDS and hand-off views |
| `make array-final` | the top from its netlist through floorplan, placement, clock tree, repair, routing, five ECO rounds on the extracted top (the fourth after a trim of the routed clock tree), fill and GDS on the tile's views |
| `make flat-timing`, `make targets`, `make scan-shift`, `make fourstate` | the project's own checks on the final data |
| `make handoff`, `make handoff-compare` | the hand-off views of release 1.1, both levels on the ECO's top, into `build/eco/handoff` with their manifest, and the comparison of each level's Liberty with flat timing (`make handoff-1.0` and `make handoff-compare-1.0`: release 1.0's, into `build/handoff`) |
| `make floorplan-check-case`, `make floorplan-check-strap-case`, `make targets-case`, `make targets-outline-case`, `make abutments-case`, `make handoff-compare-case`, `make handoff-views-case` | each check of the project on a bad input, which it must fail |
| `make eco-source`, `make eco-synth` | the patched copy of RTL, bench, model and cases in `build/eco/src`, and its synthesis with the frozen settings |
| `make eco-final` | the readout parity ECO on release 1.0's routed top, its route, fill, final database and GDS in `build/eco/jet_array` |
| `make eco-picture` | the picture of the ECO's routed top with the added cells in red |
| `make eco-flat-timing`, `make eco-targets`, `make eco-scan-shift`, `make eco-fourstate`, `make eco-tile-views` | the project's own checks on the ECO's top, and the tile's views against release 1.0 (`make eco-handoff` and `make eco-handoff-compare` are older names of `make handoff` and `make handoff-compare`) |
| `make signoff` | release 1.0's two levels from a clean checkout to GDS, then the ECO, `signoff run` on `jet_tile`, `jet_array` and `jet_array_eco`, and the project's own checks and `make handoff` on the ECO's top, in six lanes side by side |

`build/` holds every generated file and is not committed. CI runs
`.ci/run`, which installs what it needs and calls `make ci`.

## Tools

The flow needs OpenROAD with OpenSTA, OpenROAD-flow-scripts with its ASAP7
platform (`FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout, GNU patch, Python 3 with pytest, and `signoff`, the
sign-off command installed on the machine. Only a `signoff` verdict of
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
| `eco/` | the readout parity ECO: RTL, bench and model patches, its design description and synthesis settings, and release 1.0's tile checksums |
| `tests/cases/` | test inputs written by the project, with their generators |
| `runs/` | run table, run records, layout pictures and report excerpts |
