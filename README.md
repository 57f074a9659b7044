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

The picture is the routed top of the first full pass (72.576 um tiles, a
43.2 um band). The closure pass has moved both levels to the
specification's outline; the tile is routed and signed off there, the top
is not yet routed.

**`jet_tile` is signed off; `jet_array` is not.** The tile on its 63.936 x
99.36 um outline passes every check of `signoff run` (SIGNOFF PASS, 27
checks, recorded in `runs/signoff.csv` at commit c18225e). The top has been
rebuilt on that tile and its new timing views through placement, clock
tree and repair at a 36.288 um band (die 295.488 x 427.68 um, 126,375 um2),
but its global route did not converge, so the last routed and signed-off
top is that of the first full pass, on the old outline. A trial with the
band sized for 45% (41.472 um) routed with no violation and showed the
remaining setup limit, the stream control ports' fan-out into the column-0
tiles (-56.9 ps after its ECO). Its failing items
stand in `signoff/pending` with their figures and what the closure pass has
done about each. The run records First full pass of the top and Closure
pass, in `runs/`, give each run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C | 1.0 GHz, slack >= 0 | tile +17.3 ps; top -36.3 ps on the first full pass (24 endpoints, `tower_valid` to the configuration registers); flat -115.8 ps on the first full pass (ports to the column-0 tiles) | tile sign-off (closure pass); top sign-off and flat timing (first full pass) |
| hold at FF | slack >= 0 | tile +1.8 ps; top -3.4 ps at FF on the first full pass (SRAM inputs) | as above |
| array insertion delay and skew | 595 ps mean (565 to 625), 100 ps | first full pass: mean 572.1 ps (506.4 to 611.4 ps over 52,923 clk flops), skew 105.0 ps; closure pass at placement: band 577.5 ps, edges 586.4 ps, tiles' registers 599.7 ps | targets script (first full pass); top clock stage (closure pass) |
| utilisation | tile 58%, top band 52% | tile 57.5%; band 50.3% expected after repair at 36.288 um | tile sign-off cell area; top repair stage |
| die area goal | tile at most 6,600 um2, top at most 131,500 um2 | tile 6,352.7 um2; top 126,375 um2 (not routed) | tile sign-off; top floorplan |
| channels | at most 10 um | 8.64 um south and north, 4.32 um inner | floorplan |
| inter-tile pin pairs on one track | all | 734 pin pairs, 0 off | floorplan check (closure pass) |
| hold buffers | under 8% of cell area | tile 5.44%; top 4.46% after repair | tile final report; top repair stage |
| SLVT | at most 32% of cells | tile 0.12%; top 10.2% after repair | as above |
| static IR drop | 2% a rail, tile share 0.5% | tile 0.153% (1.07 mV); top 24.7% (VDD) and 25.1% (VSS) at SRAM bank 3 on the first full pass, whose SRAMs had no M6 feed | tile sign-off; top sign-off (first full pass) |
| scan chains | 32 + 4, none over 3,000 flops | 8 segments of 386 and 387 flops a tile; shift simulation passed on both final netlists of the first full pass | floorplan check; scan shift simulation |
| crossing interval | 25 cycles | 25 | bench, workload run |
| candidate latency | at most 26 cycles | 25 | bench, workload run |
| cells | tile 25,000, top 18,214 | tile 22,495, top 18,214 at synthesis | synthesis |
| DRC, LVS, equivalence | clean | tile: pass; top (first full pass): DRC 2 markers and LVS one short at `row_lists[513]`, equivalence pass | tile sign-off (closure pass); top sign-off (first full pass) |
| bench, coverage, mutants | pass, 90%, 85% / 70% | both levels pass; coverage 100%; mutants 30/30 and 20/20 (tile), 29/30 and 19/20 (array) | function check |
| CI time | about 20 minutes | 12 min 27 s on a clean clone of 1b8f532 | `.ci/run` |

Timing that touches the SRAMs rests on their typical-only model and is an
estimate.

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
| `make array-final` | the top from its netlist through floorplan, placement, clock tree, repair, routing, the ECO on the extracted top, fill and GDS on the tile's views |
| `make flat-timing`, `make targets`, `make scan-shift`, `make fourstate` | the project's own checks on the final data |
| `make handoff`, `make handoff-compare` | the hand-off views of both levels into `build/handoff` with their manifest, and the comparison of each level's Liberty with flat timing |
| `make floorplan-check-case`, `make floorplan-check-strap-case`, `make targets-case`, `make targets-outline-case`, `make abutments-case`, `make handoff-compare-case` | each check of the project on a bad input, which it must fail |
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
