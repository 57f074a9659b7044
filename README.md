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

![jet_array, placed](runs/jet_array_placed.png)

**The design is not signed off.** The routed tile meets setup (+11.5 ps at SS)
and hold (+2.1 ps at FF) and passes every sign-off check but the record of
its figures, which waits for a run with `--record`. The top is placed but has no clock tree, routing or GDS yet, so
`make signoff` stops at the top. The table gives the specification's targets
against what was measured, and `signoff/pending` lists every open item with
its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, slack >= 0 | tile: +11.5 ps (routed, extracted); top: +49.0 ps (placed, ideal clocks) | tile: final sign-off run; top: top placement |
| hold at FF | slack >= 0 | tile: +2.1 ps | tile: final sign-off run |
| tile clock, inside the tile | 250 ps insertion, 40 ps skew (plan) | 184 ps mean arrival at SS, 22 ps skew | tile: first full sign-off |
| array insertion delay and skew | 595 ps mean (565 to 625), 100 ps | not measured: the top has no clock tree yet | open |
| utilisation | tile 58%, top band 52% | tile 52.2% routed; band 44.3% placed | tile sign-off; top placement |
| channels | at most 10 um | 8.64 um south and north, 4.32 um inner | top floorplan check |
| inter-tile pin pairs on one track | all | 12 x 662 east-west and 12 x 80 north-south pairs, 0 off | targets script on the first placed databases |
| hold buffers | under 8% of cell area | tile 7.24% | tile route run |
| SLVT | at most 32% of cells | tile 0.1%; top 21.6% at synthesis | tile route run; synthesis |
| static IR drop | 2% a rail, tile share 0.5% | tile 0.145% (its own grid, fed at its M6 pins) | tile: first full sign-off |
| scan chains | 32 + 4, none over 3,000 flops | 32 row chains of up to 1,548, top chains 1,145 x 3 and 181 on reg_clk | scan shift simulation, top floorplan check |
| crossing interval | 25 cycles | 25 | bench, workload run |
| candidate latency | at most 26 cycles | 25 | bench, workload run |
| cells | tile 25,000, top 14,000 | tile 22,495, top 18,214 at synthesis | synthesis |
| DRC, LVS, equivalence | clean | tile: pass | tile: first full sign-off |
| bench, coverage, mutants | pass, 90%, 85% / 70% | both levels pass; coverage 100%; mutants 30/30 and 20/20 (tile), 29/30 and 19/20 (array) | function check |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench and mutants of both levels, the tile flow through placement with its checks, `signoff --early` on both levels, and the floorplan checks |
| `make synth` | synthesis of both levels into `build/jet_tile` and `build/jet_array` |
| `make tile-place`, `make array-place` | the back end of each level through detailed placement |
| `make tile-final` | the tile through clock tree, repair, routing, fill, GDS and hand-off views |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `jet_tile` and `jet_array` and the project's own checks |

`build/` holds every generated file and is not committed. CI runs
`.ci/run`, which installs what it needs and calls `make ci`.

## Tools

The flow needs OpenROAD with OpenSTA, OpenROAD-flow-scripts with its ASAP7
platform (`FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `signoff`, the sign-off command
installed on the machine. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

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
| `runs/` | run table, run records, layout pictures and report excerpts |
