Release 1.0
===========

The release run is one ``make signoff`` from a clean clone of 155083e, with
``build/`` a fresh empty link and the locked limits beside the clone. It
started at 02:29 on 2026-12-27 and ended at 07:32 with exit status 0. It
ran the tile and the top to GDS, the top's five ECO rounds with the clock
trim, ``signoff run`` on both levels, flat timing with the targets script,
the hand-off views with their comparison, and scan shift with four-state. ``signoff run --release`` then ran on each level's
final data in the same checkout, with an output folder of its own. Thread
counts are the committed ones: 4 a stage, 12 for detailed routing, 6 for
the top's sign-off and 4 for the tile's. The tile's ``signoff run
--release`` used 3 threads. The top's ``signoff run --release`` ran again
from 07:53 to 09:14 in the same checkout with 6 threads. Beside it, two
further clones of 155083e, with ``build/`` linked to the same folder, ran
``signoff run --record`` on each level (6 threads for the top, 2 for the
tile), and ``runs/signoff.csv`` is copied from them. Later commits change
only records, the README and the integration notes.

Verdicts
--------

===========  ==========================  ===================================
level        run                         verdict
===========  ==========================  ===================================
jet_tile     ``signoff run``             SIGNOFF PASS: 28 passed
jet_tile     ``signoff run --release``   SIGNOFF PASS: 28 passed
jet_array    ``signoff run``             SIGNOFF OPEN: 29 passed; open:
                                         parasitics
jet_array    ``signoff run --release``   SIGNOFF FAIL: 29 passed; failed:
                                         parasitics
jet_tile     ``signoff run --record``    SIGNOFF PASS: 27 passed; record
                                         written
jet_array    ``signoff run --record``    SIGNOFF OPEN: 28 passed; open:
                                         parasitics; record written
===========  ==========================  ===================================

The tile's two runs pass every check; the release run's lock check now
compares the clone with the locked limits. The top's ``signoff run`` passes
every check but one: DRC on all 258 windows, LVS, routing, slack in both
modes at SS, TT and FF, electrical, clocks, IR, power, goals and the record
(all 17 figures within 2% of the recorded ones). The open one is the
parasitics check's 'tool:' row: it counts the 7,848 nets between abutting
tiles, which meet at their shared edge with no wire of the top, as nets
without parasitics, the same count as on every routed top of the split
band, while its routing and LVS checks find no open among 39,827 signal
nets. The project's stand-ins are the targets script's one-track check of
all 734 inter-tile pin pairs and flat timing, which reads the 7,848 nets as
abutments and reports all 70 of them in every session. ``jet_array`` is
therefore not signed off.

A first ``signoff run --release`` of the top, started at 06:16 beside the
lane's own sign-off, was stopped after 179 of the 258 DRC windows and gave
no verdict. The second ran to its end in 81 minutes. It passes 29 checks,
DRC on all 258 windows (4,872 s), LVS, the lock and the record (17 of 17)
among them, and fails only parasitics, on the same 7,848 abutment nets at
SS, TT and FF. The release bars admit no open item, so the pending
'tool:' row counts there as a failure, and SIGNOFF FAIL is the top's
release verdict.

The record runs wrote 15 figures of the top and 13 of the tile. The tile's
figures equal those recorded before. The top's changed in five figures,
the slack among them:

==================  ============  ============
figure              before        release run
==================  ============  ============
setup slack         11.862 ps     23.495 ps
hold slack          7.573 ps      6.806 ps
cell area           3,466.77 um2  3,470.56 um2
wire length         490,887 um    491,139 um
power               178.034 mW    178.119 mW
==================  ============  ============

The top's sign-off figures, from its ``report.json``:

=======  ===========  ==========  ==========
mode     corner       setup       hold
=======  ===========  ==========  ==========
func     SS           +23.5 ps    +17.7 ps
func     TT           +160.1 ps   +16.2 ps
func     FF           +238.2 ps   +6.8 ps
shift    SS           +695.9 ps   +17.7 ps
shift    TT           +795.1 ps   +16.2 ps
shift    FF           +853.0 ps   +6.8 ps
=======  ===========  ==========  ==========

- Area: die 126,374 um2 (goal at most 131,500), cells 3,470.6 um2 in
  25,421 placed cells; wire 491,139 um; 0 DRC markers in the judged rules,
  0 router violations.
- Electrical: 0 pins over 320 ps; worst slew 286.5 ps at SS (``hold10984/Y``).
- Clock: clock-pin slew 57.3 ps at TT against 60; sign-off's skew 63.8 ps;
  port skew 29.9 ps against 50.
- IR drop: 1.08% on VDD and 1.40% on VSS, against the top's 1.5% share.
- Power: 178.1 mW in the workload run, 170.9 mW of it in the macros.
- Bench: crossing interval 25 cycles, candidate latency 25 cycles;
  coverage 100% of lines and branches; mutants 96.7% (all) and 95.0%
  (control), the same in the second release run. Sign-off names two
  survivors: ``rtl/tile_local_sort.sv`` line 76 (``chosen`` stuck at 1 in
  ``sort_slot[3].source[3]`` of tile (0, 0)) and ``rtl/tile_control.sv``
  line 83 (``column == CONTEXT_COLUMN`` inverted in tile (1, 3)). Its
  proofs of both reached their time limit. Both are explained below.

Figures that touch the SRAMs rest on their typical-only model and are
estimates, as sign-off's own note says.

Surviving mutants
-----------------

Each survivor was applied to a copy of the RTL. All 11 tests of the
top's bench pass on both copies, so the survival is reproduced. A
comparison bench outside the repository drove both copies and the
unchanged RTL with random legal traffic for four seeds of 30,000 cycles
(crossings 23 to 25 cycles apart and wider, configuration writes, resets of
either domain, accepts and readout stalls), and printed every output on
every cycle. No output differed. The reasons are the following:

- Line 76 can reach only slot 3 of a column's sort, which is never filled.
  A window passes only if its ET is greater than that of the window one
  eta step below and at least that of the window one eta step above
  (Interface, Windows), so two adjacent lanes never pass together. With 5 lanes at most three windows pass in a
  cycle, with ranks 0 to 2. The mutant then sets EM bit 9 in an entry of
  ET 0, which sorts and merges like an empty entry, and the row merge sends
  every entry of ET 0 as zeros.
- Line 83 loads the context registers on every cycle but the context
  column. The configuration word changes only at a crossing start, it
  reaches the tile with the stream, and crossings start at least 23 cycles
  apart, so the cuts and the threshold hold the same word at every use. The
  crossing number in tile (1, 3) does differ, but the top reads the tiles'
  crossing number only from tile (0, 0).

The same faults placed where they can act were caught by the bench: line
83's in tile (0, 0) failed all 11 tests, and line 76's moved to slot 2
failed the ``lanes`` test. No test was added, since a check of these two
would assert nothing. The argument is by reasoning and simulation, and no
proof of it was completed. The sort's slot 3 is logic that never acts; the
RTL is frozen and keeps it.

The top's flow
--------------

The flow's own figures, read from each stage's log with both corners
loaded. Each routed row gives what the next ECO round read from the
extraction before its edits; the final row is sign-off's.

=======================================  ========  =========  =========  ==========  =============
stage                                    setup SS  hold SS    hold FF    slew pins   stage time
=======================================  ========  =========  =========  ==========  =============
global route, after repair               +10.3 ps  -7.5 ps    -3.4 ps    n/a         355 s
detailed route, extracted                +13.7 ps  +2.7 ps    -11.4 ps   50          2,139 s
ECO round 1, extracted                   +12.0 ps  +11.9 ps   +6.6 ps    0           2,515 s
ECO round 2, extracted                   +11.8 ps  +10.2 ps   +8.2 ps    0           1,905 s
ECO round 3 (no edit; routing kept)      +11.8 ps  +10.2 ps   +8.2 ps    0           116 s
ECO round 4 (clock trim), extracted      +23.4 ps  +17.6 ps   +6.2 ps    0           1,567 s
ECO round 5, sign-off                    +23.5 ps  +17.7 ps   +6.8 ps    0           1,594 s
=======================================  ========  =========  =========  ==========  =============

Every ECO round's detailed route ended with no violation. The first round
added 87 cells (22 repeaters, 2 slew buffers, 63 hold buffers) and resized
7; the second added 8; the third found nothing to change and kept the
second's routing; the fourth carried out the clock trim's plan (one delay
buffer ahead of ``clktree_root``) with 41 hold buffers; the fifth added 23
hold buffers. The final top has 25,421 cells, 3,470.6 um2; hold buffers
are 5.48% of its cell area and SLVT 10.25% of its cells.

Own checks
----------

All on the final data of the same run, from ``make signoff``'s log:

=====================  ======  ===========================================================
check                  result  figures
=====================  ======  ===========================================================
flat timing, func SS   PASS    setup +18.3 ps, hold +12.8 ps; ports into tiles +30.2 ps
flat timing, func FF   PASS    setup +211.0 ps, hold +0.8 ps (inside ``u_tile_1_2``)
flat timing, shift SS  PASS    setup +695.9 ps, hold +12.8 ps
flat timing, shift FF  PASS    setup +853.0 ps, hold +0.8 ps
abutments              PASS    70 of 70 reported in each session; 7,848 abutment nets
targets                PASS    12 of 12 (below)
view comparison        PASS    both levels at SS, TT and FF, within 5 ps
scan shift             PASS    both final netlists, two seeds on the top
four-state             PASS
=====================  ======  ===========================================================

The targets script's rows: tile utilisation 57.5%, band utilisation 51.2%,
channels at most 8.64 um, 734 inter-tile pin pairs all on one track, mean
insertion 597.7 ps over 52,923 ``clk`` registers (569.2 to 636.6 ps), so a
skew of 67.4 ps, hold buffers 5.44% (tile) and 5.48% (top), SLVT 0.1% and
10.2%, longest scan chain 1,548 flops, 8 tile segments, 32 row chains and
4 top chains with no flop off a chain.

Hand-off manifest
-----------------

``make handoff`` wrote 26 views into ``build/handoff``, every one recorded
in ``build/handoff/manifest.csv`` as built at 155083e from a clean tree.
The table is copied from that file:

=========  ==========================  ===========  ================================================================
level      file                        bytes        SHA-256
=========  ==========================  ===========  ================================================================
jet_tile   jet_tile.gds                39,278,268   39e1b4da0e32b8f7fd3212e58608cff0949022d0145ecef386d88a822c0d9917
jet_tile   jet_tile.lef                292,994      4f3428990e82fa5d049fc0dd6428680a63bdeedd1c52b1563f8d4f4557a8d3f4
jet_tile   jet_tile.v                  2,827,307    d68e12536ae1656fa094d0f767a31ac0f1b7a27390d3463b2d13f0615b6ec036
jet_tile   jet_tile_physical.v         9,701,353    7e9ce7338034cfe959d9573eab082ad989b5e2a6e9b18ffa06310da346663d08
jet_tile   jet_tile_ss.lib             2,661,889    0a5b72398b565a50259afae8a608d650c8996e4502e2c53866c519f272f4b90b
jet_tile   jet_tile_ss.spef            40,194,247   5d2b766ba17d92968f543704d0d80c2a902434ed6046340ea9a363c1cefff449
jet_tile   jet_tile_tt.lib             2,635,190    1d29c3772e97f36cc12e446e11e321a0d8b6f1ecb6f5ee43fa40e35eb0170c98
jet_tile   jet_tile_tt.spef            40,194,247   5d2b766ba17d92968f543704d0d80c2a902434ed6046340ea9a363c1cefff449
jet_tile   jet_tile_ff.lib             2,619,662    d47644146d75431cba4b0e675a2fad0f74d24fd33fd14f792a21a55bb43d42dc
jet_tile   jet_tile_ff.spef            40,194,247   5d2b766ba17d92968f543704d0d80c2a902434ed6046340ea9a363c1cefff449
jet_tile   jet_tile_func.sdc           619,501      64b59a0019446ef24156355fc2d885856bc3da38c61ab8fa2504f69f7a1f6b5c
jet_tile   jet_tile_shift.sdc          597,347      67051eaa464f6051c14f453a98268a327fcd97f2242f5eb93f5a98a8ffee73b9
jet_tile   jet_tile_view_derates.sdc   879          24a8ade57ca57051477943308c7bbaff5109a2869bf761be046767fdb4e31ff2
jet_array  jet_array.gds               128,581,012  59c010c706dc4d4184464f37aadfffea5f22b291f89c36e4340466cfd5bfcfda
jet_array  jet_array.lef               740,791      e80298573b4686d07a2d9431f09de481d76dfd52efd1bd263211dc2fe65b9e4d
jet_array  jet_array.v                 3,949,926    b268a1ea8899138e1eaf75a6a7fa7abf8f926f402db63ee1a7c39c1aa1a32c90
jet_array  jet_array_physical.v        38,900,045   8d01cddee33b12d888e935ef6347f5b617c9ae9fbb510e57ac6bcc775223fb29
jet_array  jet_array_ss.lib            6,078,336    c034004b754341e342f0f7c2fc8ca7147f2973749f4b6d4b6884ef691e5f2548
jet_array  jet_array_ss.spef           69,318,379   8ba7c4ab328f17d6155c3ef7c3d74614c1103550c8b25acb17003add068118b4
jet_array  jet_array_tt.lib            6,072,745    71f942d87a5d1f15c8f92f1d6c7006990a2096a6fc55875fa7b344fd9f79ec9a
jet_array  jet_array_tt.spef           69,318,379   8ba7c4ab328f17d6155c3ef7c3d74614c1103550c8b25acb17003add068118b4
jet_array  jet_array_ff.lib            6,070,571    8109db026645e4fe9276cced298fbf9160804e4b3cf6a57bc2a1162164c3e9fd
jet_array  jet_array_ff.spef           69,318,379   8ba7c4ab328f17d6155c3ef7c3d74614c1103550c8b25acb17003add068118b4
jet_array  jet_array_func.sdc          1,338,647    bcc2b61b9a62270dacfee65f227b2131c8fe64b58ceeb32c70366b3e08351d31
jet_array  jet_array_shift.sdc         1,455,664    5c337827327959275679e41d4f14660cc2a60500f1233ba5a7c0cf46dc5241c6
jet_array  jet_array_view_derates.sdc  879          24a8ade57ca57051477943308c7bbaff5109a2869bf761be046767fdb4e31ff2
=========  ==========================  ===========  ================================================================

What failed or went unchecked
-----------------------------

- The parasitics check of ``jet_array``, open as the 'tool:' row above.
- ``signoff run --release`` on ``jet_array``: SIGNOFF FAIL on the same
  parasitics row, so release 1.0 is not signed off at the top.
- The two surviving mutants above, with no completed proof.
- Flat timing and the view comparison use one set of RC rules for every
  corner, since the kit has one.

The excerpts ``jet_tile_release_run.txt``, ``jet_array_release_run.txt``,
``jet_tile_release_bars.txt``, ``jet_array_release_bars.txt`` and
``release_record_runs.txt`` in ``runs/excerpts`` hold the verdict lines of
the sign-off runs.
