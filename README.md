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

**`jet_tile` is signed off; `jet_array` is not.** The routed tile passes
every check of `signoff run` (SIGNOFF PASS, 27 checks). The top has been
taken to GDS on the tile's hand-off views and `signoff run` has been run on
it in full; its failing items stand in `signoff/pending` with their figures
and are summarised below. The run record First full pass of the top, in
`runs/`, gives each run of the pass, and the RTL is frozen (see RTL freeze).

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, slack >= 0 | tile +11.4 ps; top -36.3 ps (24 endpoints, `tower_valid` to the configuration registers), met at TT and FF and in shift; flat -115.8 ps (ports to the column-0 tiles) | tile and top sign-off runs; flat timing |
| hold at FF | slack >= 0 | tile +2.1 ps; top -3.4 ps at FF and -2.4 ps at TT (SRAM inputs), met at SS; flat -3.4 ps | tile and top sign-off runs; flat timing |
| array insertion delay and skew | 595 ps mean (565 to 625), 100 ps | mean 572.1 ps (506.4 to 611.4 ps over 52,923 clk flops); skew 105.0 ps | targets script on the final databases |
| utilisation | tile 58%, top band 52% | tile 52.2%; band 42.4% | tile sign-off; targets script |
| channels | at most 10 um | 8.64 um south and north, 4.32 um inner | targets script |
| inter-tile pin pairs on one track | all | 12 east-west pairs of 654 pins and 12 north-south pairs of 80, 0 off | targets script |
| hold buffers | under 8% of cell area | tile 7.24%; top 4.39% | tile sign-off; top global route |
| SLVT | at most 32% of cells | tile 0.15%; top 10.6% | tile sign-off; top global route |
| static IR drop | 2% a rail, tile share 0.5% | tile 0.147%; top 24.7% (VDD) and 25.1% (VSS) at SRAM bank 3 | tile and top sign-off runs |
| scan chains | 32 + 4, none over 3,000 flops | 32 row chains of up to 1,548 flops, top chains 3 x 1,145 and 181 on `reg_clk`; shift simulation passes on both final netlists | scan shift simulation |
| crossing interval | 25 cycles | 25 | bench, workload run |
| candidate latency | at most 26 cycles | 25 | bench, workload run |
| cells | tile 25,000, top 14,000 | tile 22,495, top 18,214 at synthesis | synthesis |
| DRC, LVS, equivalence | clean | tile: pass; top: DRC 2 markers (M6 bend at the same place), LVS one short (`row_lists[513]` at tile (3, 0)), equivalence pass | tile and top sign-off runs |
| bench, coverage, mutants | pass, 90%, 85% / 70% | both levels pass; coverage 100%; mutants 30/30 and 20/20 (tile), 29/30 and 19/20 (array) | function check |

Figures for the top come from the run of `signoff run signoff/jet_array.toml`
on the routed top that the record First full pass of the top gives, unless the last
column names another run. Timing that touches the SRAMs rests on their
typical-only model and is an estimate.

## RTL freeze

The RTL is frozen from the first full pass on. No run of that pass asked for
an RTL change: its misses are in the floorplan, the clock tree, routing and
the constraints. From here an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff` lock, design, bench, coverage and mutants of both levels, the tile flow through placement with its checks, `signoff --early` on both levels, and the floorplan checks |
| `make synth` | synthesis of both levels into `build/jet_tile` and `build/jet_array` |
| `make tile-place`, `make array-place` | the back end of each level through detailed placement |
| `make tile-final` | the tile through clock tree, repair, routing, fill, GDS and hand-off views |
| `make array-final` | the top from its netlist through floorplan, placement, clock tree, repair, routing, fill and GDS on the tile's views |
| `make flat-timing`, `make targets`, `make scan-shift`, `make fourstate` | the project's own checks on the final data |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on `jet_tile` and `jet_array` and the project's own checks |

`build/` holds every generated file and is not committed. CI runs
`.ci/run`, which installs what it needs and calls `make ci`.

## Tools

The flow needs OpenROAD with OpenSTA, OpenROAD-flow-scripts with its ASAP7
platform (`FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `signoff`, the sign-off command
installed on the machine. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

One item of `signoff` cannot serve this design as it stands: its parasitics
check counts the 7,848 nets between abutting tiles, which meet at their
shared edge with no wire of the top, as nets without parasitics, although
its routing check finds no open on them. That item stays open in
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
| `runs/` | run table, run records, layout pictures and report excerpts |
