Release 1.1
===========

Release 1.1 is release 1.0 with the readout parity ECO (run record Readout
parity ECO). The release run is one ``make signoff`` from a clean clone of
03e59bb, with ``build/`` a fresh empty link and the locked limits beside the
clone. It started at 03:37 on 2026-12-28 and ended at 08:05 (4 h 28 min) with exit
status 0. It built release 1.0's tile and top to GDS, synthesised the
patched copy, ran the ECO stage to GDS, ran ``signoff run`` on
``jet_tile``, ``jet_array`` and ``jet_array_eco``, and ran the project's own
checks and ``make handoff`` with ``make handoff-compare`` on the ECO's top.
Thread counts are the committed ones: 4 a stage, 12 for the frozen top's
detailed routing, 8 in every ECO session, 3 for the sign-off of the tile
and of release 1.0's top, 6 for the ECO's, and 2 for each lane of own
checks. Later commits add ``make handoff-readback`` and change records,
the README and the integration notes; none of them is an input of a step
of ``make signoff``.

``signoff run --release`` ran on each configuration at the same commit, in
a second clone whose ``build/`` links to the build folder of the first
attempt below (a clean-clone build of ad1e3bf). That folder's final
netlists and DEF files of the tile, the top and the ECO equal the release
run's byte for byte (SHA-256 compared), and so does the tile's final
database. The release runs shared the machine with the release run, at 4
threads for the tops and 3 for the tile, one at a time. A CI trial of
585a13f ran beside it too.

Verdicts
--------

=============  ==============================  =====================================
level          run                             verdict
=============  ==============================  =====================================
jet_tile       ``signoff run`` (release run)   SIGNOFF PASS: 28 passed
jet_array      ``signoff run`` (release run)   SIGNOFF OPEN: 29 passed; open:
                                               parasitics
jet_array_eco  ``signoff run`` (release run)   SIGNOFF OPEN: 30 passed; open:
                                               parasitics
jet_tile       ``signoff run --release``       SIGNOFF PASS: 28 passed
jet_array      ``signoff run --release``       SIGNOFF FAIL: 29 passed; failed:
                                               parasitics
jet_array_eco  ``signoff run --release``       SIGNOFF FAIL: 30 passed; failed:
                                               parasitics
=============  ==============================  =====================================

The one open item of both tops is the parasitics check's 'tool:' row. It
counts the 7,848 nets between abutting tiles, which meet at their shared
edge with no wire of the top, as nets with no or partial parasitics (7,848
of 38,019 loaded nets on the ECO's top, at SS, TT and FF), the same count as
on release 1.0's top, while the routing and LVS checks find no open. The
release bars admit no open item, so the pending row counts there as a
failure, and SIGNOFF FAIL is each top's release verdict. The project's
stand-ins are the targets script's one-track check of the inter-tile pin
pairs and flat timing, which reads the 7,848 nets as abutments and reports
all 70 of them in each ``func`` session. ``jet_tile`` is signed off;
``jet_array`` and ``jet_array_eco`` are not.

The ECO's ``--release`` run took 87 minutes (03:37 to 05:04): DRC on all
258 windows in 5,207 s, LVS, the frozen check (5 items), goals (7 of 7),
mutants (96.7% and 95.0%) and the record (17 of 17) pass. Release 1.0's
``--release`` run took 80 minutes (05:25 to 06:45), with DRC in 4,804 s,
and the tile's 16 minutes (07:02 to 07:18). No ``--record`` run was needed:
the ECO's figures were recorded from its sixth run, whose final data these
are, and the records of release 1.0's top and of the tile pass unchanged.

Build
-----

========================  ======  ===================================================
step                      ended   result
========================  ======  ===================================================
tile to GDS and views     04:01   final netlist, DEF and database equal the first
                                  attempt's byte for byte; the tile views check
                                  finds LEF, Liberty and netlist equal to release
                                  1.0's SHA-256 values and the GDS equal but for
                                  its dates
patched copy, synthesis   03:37   18,614 cells; the netlist equals the first
                                  attempt's but for the clone's path in its
                                  source attributes
top to GDS                06:18   route 1,769 s, ECO rounds 1,704, 1,305, 64,
                                  1,000 and 1,363 s; final netlist and DEF equal
                                  the first attempt's byte for byte
ECO stage                 07:02   434 cells added; the route stopped once on
                                  DRT-1231 (1,132 s) and routed clean in its
                                  second session (1,272 s), with 0 violations;
                                  final netlist and DEF equal the first
                                  attempt's byte for byte
========================  ======  ===================================================

The databases of the top and of the ECO are not byte-identical to the first
attempt's from the top's global route on: the global-routed database is 28
bytes longer and differs from a point inside the block's data on. Its
stage's log differs only in run times and memory, both databases count the
same nets, guides and instances (39,665, 308,516 and 34,193), and the final
DEF files and netlists of the top and the ECO are equal. The cause was not
found. The GDS and SPEF files carry the time of writing and were not
compared past their checksums.

The ECO's top
-------------

From the ECO lane's ``report.json``:

=======  ======  ===========  ==========
mode     corner  setup        hold
=======  ======  ===========  ==========
func     SS      +14.2 ps     +21.5 ps
func     TT      +160.7 ps    +16.2 ps
func     FF      +237.9 ps    +6.3 ps
shift    SS      +695.9 ps    +21.5 ps
shift    TT      +795.1 ps    +16.2 ps
shift    FF      +853.0 ps    +6.3 ps
=======  ======  ===========  ==========

- Cells: 434 added, 0 resized, 0 moved, 0 removed (goals: at most 600 and
  40, and 0 and 0); 981 nets rerouted; 3,539.0 um2 of cells in 25,855
  placed cells; wire 495,329 um; 0 router violations and 0 DRC markers in
  the judged rules on all 258 windows; LVS passes.
- Electrical: 0 pins over 320 ps; worst slew 289.1 ps at SS.
- Clock: clock-pin slew 57.4 ps at TT against 60; sign-off's skew
  64.6 ps; port skew 29.8 ps against 50.
- IR drop: 1.08% on VDD and 1.41% on VSS, against the top's 1.5% share.
- Power: 178.2 mW in the workload run, 171.0 mW of it in the macros.
- Bench and mutants: coverage 100% of lines and branches; mutants 96.7%
  (all) and 95.0% (control), with release 1.0's two survivors.
- Targets script: band utilisation 51.6%, mean insertion 597.8 ps over
  52,929 ``clk`` registers (569.3 to 637.8 ps), skew 68.5 ps, hold buffers
  5.38% of the top's cell area, SLVT 10.1% of its cells, longest scan chain
  1,548 flops, 36 chains with no flop off a chain.

Release 1.0's top in the same run gives its release figures again: setup
+23.5 ps and hold +6.8 ps, 3,470.6 um2 of cells, clock-pin slew 57.3 ps.
The tile gives setup +17.3 ps and hold +1.8 ps.

Own checks
----------

All on the ECO's top in the same run, from ``make signoff``'s log:

=====================  ======  ===========================================================
check                  result  figures
=====================  ======  ===========================================================
flat timing, func SS   PASS    setup +14.2 ps (``u_readout.word_index[1]`` to
                               ``u_readout.ro_data[4]``), hold +12.8 ps; ports into
                               tiles +30.2 ps
flat timing, func FF   PASS    setup +211.3 ps, hold +0.8 ps (inside ``u_tile_1_2``)
flat timing, shift SS  PASS    setup +695.9 ps, hold +12.8 ps; ``scan_en`` held at
                               53,110 scan flops
flat timing, shift FF  PASS    setup +853.0 ps, hold +0.8 ps
abutments              PASS    70 of 70 in each ``func`` session; 7,848 abutment nets
targets                PASS    12 of 12
tile views             PASS    LEF, Liberty at SS, TT and FF and netlist equal release
                               1.0's, GDS equal but for its dates
view comparison        PASS    both levels at SS, TT and FF, within 5 ps
scan shift             PASS    both final netlists
four-state             PASS
=====================  ======  ===========================================================

In ``shift`` the flat timing lists 82 abutments against the 70 expected,
as on every earlier top: the 12 more are the scan connections between
tiles, which carry data only in that mode.

Hand-off manifest
-----------------

``make handoff`` wrote 26 views into ``build/eco/handoff``, every one
recorded in ``build/eco/handoff/manifest.csv`` as built at 03e59bb from a
clean tree. The table is copied from that file. The views equal those of
the first two attempts' ``make eco-handoff`` byte for byte but for the GDS
and SPEF files, which carry their dates.

=========  ==========================  ===========  ================================================================
level      file                        bytes        SHA-256
=========  ==========================  ===========  ================================================================
jet_tile   jet_tile.gds                39,278,268   855044ac0ef09664db2f8d1d757bd2cec7ea6f46ed72be55991ca44700b8fcb7
jet_tile   jet_tile.lef                292,994      4f3428990e82fa5d049fc0dd6428680a63bdeedd1c52b1563f8d4f4557a8d3f4
jet_tile   jet_tile.v                  2,827,307    d68e12536ae1656fa094d0f767a31ac0f1b7a27390d3463b2d13f0615b6ec036
jet_tile   jet_tile_physical.v         9,701,353    7e9ce7338034cfe959d9573eab082ad989b5e2a6e9b18ffa06310da346663d08
jet_tile   jet_tile_ss.lib             2,661,889    0a5b72398b565a50259afae8a608d650c8996e4502e2c53866c519f272f4b90b
jet_tile   jet_tile_ss.spef            40,194,247   972345af228480101459b78f936dac4393b494dba26a7c89d2eb83b75800c2f6
jet_tile   jet_tile_tt.lib             2,635,190    1d29c3772e97f36cc12e446e11e321a0d8b6f1ecb6f5ee43fa40e35eb0170c98
jet_tile   jet_tile_tt.spef            40,194,247   972345af228480101459b78f936dac4393b494dba26a7c89d2eb83b75800c2f6
jet_tile   jet_tile_ff.lib             2,619,662    d47644146d75431cba4b0e675a2fad0f74d24fd33fd14f792a21a55bb43d42dc
jet_tile   jet_tile_ff.spef            40,194,247   972345af228480101459b78f936dac4393b494dba26a7c89d2eb83b75800c2f6
jet_tile   jet_tile_func.sdc           619,501      64b59a0019446ef24156355fc2d885856bc3da38c61ab8fa2504f69f7a1f6b5c
jet_tile   jet_tile_shift.sdc          597,347      67051eaa464f6051c14f453a98268a327fcd97f2242f5eb93f5a98a8ffee73b9
jet_tile   jet_tile_view_derates.sdc   879          24a8ade57ca57051477943308c7bbaff5109a2869bf761be046767fdb4e31ff2
jet_array  jet_array.gds               129,319,130  174e551e92a1132a05286eaa6fda24dbdc97908e55f3252f7664ebb2c5e2014d
jet_array  jet_array.lef               740,791      e80298573b4686d07a2d9431f09de481d76dfd52efd1bd263211dc2fe65b9e4d
jet_array  jet_array.v                 4,051,757    c219517eda06c48256868698c755b366c59881198aea64432a0070455ca66ebb
jet_array  jet_array_physical.v        38,865,270   d39b533c86b5dbb951e0f5fe14c846aa95861c961e11d82401c9b7184302806b
jet_array  jet_array_ss.lib            6,078,434    be54108ad17c6893fa5c19f912df6659103aa91ce7b7453f2f6911acc3ef320a
jet_array  jet_array_ss.spef           70,438,780   642794aea8170bb5b88d37a91da7581757367c71149d95adfdb124e67d9132c3
jet_array  jet_array_tt.lib            6,072,837    16bb5479b6c44b85000a9e8ae8836f90af09f8b1424e1b8f34d40272bc8bc5b8
jet_array  jet_array_tt.spef           70,438,780   642794aea8170bb5b88d37a91da7581757367c71149d95adfdb124e67d9132c3
jet_array  jet_array_ff.lib            6,070,717    ab90ef43bcbe0504be976fb9a9752571eada322b6ed03ffcf3516e38ec386773
jet_array  jet_array_ff.spef           70,438,780   642794aea8170bb5b88d37a91da7581757367c71149d95adfdb124e67d9132c3
jet_array  jet_array_func.sdc          1,447,949    59b01fc15c85426b926d78677858885e0f4c419bf5a485dffc9ec78e1e1467e8
jet_array  jet_array_shift.sdc         1,370,894    03357259b5c72fcc8f94277edf1737d653f8bda711c0d7d0834f51b1bcc8c4c4
jet_array  jet_array_view_derates.sdc  879          24a8ade57ca57051477943308c7bbaff5109a2869bf761be046767fdb4e31ff2
=========  ==========================  ===========  ================================================================

What failed or went unchecked
-----------------------------

- The parasitics check of ``jet_array`` and ``jet_array_eco``, open as the
  'tool:' row above, and therefore SIGNOFF FAIL in both tops' release runs.
- The ``--release`` runs ran on the first attempt's build folder, not on
  the release run's own; the two agree in every final netlist and DEF and
  in the tile's database, not in the tops' databases (above).
- The two surviving mutants of release 1.0 (run record Release 1.0), with
  no completed proof; the ECO's runs report the same two.
- The lock check of ``jet_array_eco`` has only its files item, since the
  locked limits name no configuration of the ECO; release 1.0's top keeps
  its own lock check.
- Flat timing and the view comparison use one set of RC rules for every
  corner, since the kit has one.

The excerpt ``release_1.1_run.txt`` holds the verdict lines of the release
run and of the three ``--release`` runs.

Earlier attempts
----------------

Two earlier attempts, at ad1e3bf and c2c468b, built the same data but did
not run to their end in one piece. They are kept here as they ran; their
'release 1.0's release data' is the data of release 1.0's release run at
155083e.

First attempt: clean clone of ad1e3bf, empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` in a clean clone of ad1e3bf, with ``build/`` a fresh empty
link and the locked limits beside the clone, started at 21:52 on
2026-12-27. Thread counts are the committed ones: 4 a stage, 12 for the
frozen top's detailed routing, 8 in every ECO session, 3 for the sign-off
of the tile and of release 1.0's top, 6 for the ECO's, and 2 for each lane
of own checks. Other runs shared the machine: sign-off runs of the ECO's
top in the working checkout, the CI trial and the release runs below.

=======================  ========  ===============================================
step                     ended     result
=======================  ========  ===============================================
tile to GDS and views    22:13     final netlist, DEF and database equal release
                                   1.0's release data byte for byte; LEF and
                                   Liberty equal release 1.0's SHA-256 values
top to GDS               00:43     route and the five ECO rounds in 2,021, 1,932,
                                   1,463, 69, 1,017 and 1,009 s; the routed
                                   database, those of rounds 1, 2 and 4, and the
                                   final netlist, DEF and database equal release
                                   1.0's release data byte for byte (the others
                                   were not compared)
patched copy, synthesis  21:53     18,614 cells
ECO stage                01:27     the route stopped once on DRT-1231 (1,128 s)
                                   and routed clean in its second session
                                   (1,293 s); final netlist, DEF and database
                                   equal those of the ECO's sixth run in the
                                   working checkout byte for byte
=======================  ========  ===============================================

The GDS and SPEF files carry the time of writing, so their SHA-256 values
differ from the earlier ones. The tile's GDS equals release 1.0's with its
dates zeroed (the tile views check); the top's GDS and the SPEF files were
not compared past their checksums.

Of the sign-off lanes, the tile's ``signoff run`` ended in SIGNOFF PASS
with 28 checks passed. The scan lane passed (scan shift of both final
netlists, four-state), the views lane passed (tile views against release
1.0, the 1.1 hand-off views, their comparison at SS, TT and FF), and flat
timing passed in ``func`` at SS and FF. At about 01:40 the disk filled: the
top's ``signoff run`` failed mutants and DRC with 'No space left on
device' (27 passed), the ECO's stopped with the same error, and the rest of
the timing lane and ``make signoff`` itself ended without a verdict. The
disk had filled with the CI trial's clone and earlier sessions' build
folders beside the sign-off runs of three configurations.

Second attempt: the same clone at c2c468b, lanes only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone was then moved to c2c468b. Its changes since ad1e3bf are the
records and report excerpts, the README, the integration notes, the
pending rows (the ECO's record row removed, since ``runs/signoff.csv`` now
holds the ECO's figures) and the ECO's picture target, and none of them is
an input of a build step: ``make -n signoff`` listed only the six lanes,
and each own check's ``make -n`` listed no stage of the flow. The output
folders of the sign-off runs, the own checks and the hand-off, which the
full disk may have cut short, were removed, and ``make signoff`` ran again
at 01:47, with every database, netlist and GDS of the first attempt kept
and nothing rebuilt. Its tile, ECO and own-check lanes ended by 02:55; its
lane of release 1.0's top was stopped at 03:20 so that the session could
end with no run active, and ``make signoff`` therefore has no exit status.

===============  =========================================================
level            ``signoff run`` in ``make signoff``
===============  =========================================================
jet_tile         SIGNOFF PASS: 28 passed
jet_array        stopped in DRC (202 of 258 windows done); 25 checks
                 passed before it, mutants among them, and parasitics
                 was open
jet_array_eco    SIGNOFF OPEN: 30 passed; open: parasitics
===============  =========================================================

The ECO's run gives the same slack, cell, clock, IR, power and mutant
figures as the plain run of the ECO's sixth run in the working checkout,
and its record passes all 17 recorded figures:

=======  ======  ===========  ==========
mode     corner  setup        hold
=======  ======  ===========  ==========
func     SS      +14.2 ps     +21.5 ps
func     TT      +160.7 ps    +16.2 ps
func     FF      +237.9 ps    +6.3 ps
shift    SS      +695.9 ps    +21.5 ps
shift    TT      +795.1 ps    +16.2 ps
shift    FF      +853.0 ps    +6.3 ps
=======  ======  ===========  ==========

Cells added 434, resized 0, moved 0 and removed 0; clock-pin slew
57.4 ps at TT; IR drop 1.08% on VDD and 1.41% on VSS; power 178.2 mW;
mutants 96.7% and 95.0% with release 1.0's two survivors; DRC on 258
windows in 3,574 s. Parasitics counts the 7,848 nets between abutting
tiles, as on release 1.0's top, and stays open on its 'tool:' row.

The project's own checks all pass in this run: flat timing in both modes at
SS and FF with all 70 abutments, the targets script (12 of 12), scan shift
of both final netlists, four-state, the tile's views against release 1.0,
the hand-off views of 1.1 and their comparison at SS, TT and FF.

Release runs of the earlier attempts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``signoff run --release`` on ``jet_tile``, in a second clone of 610d24b
  with ``build/`` linked to the same folder, on the first attempt's data:
  SIGNOFF PASS, 28 passed.
- ``signoff run --release`` on ``jet_array``, in the same second clone:
  stopped after 17 checks to free memory for the ECO's runs (parasitics
  failed as in release 1.0's release run, and the 16 others passed). Its
  final netlist, DEF and database are release 1.0's release data byte for
  byte, whose ``--release`` verdict was SIGNOFF FAIL on the parasitics row
  alone.
- ``signoff run --release`` on ``jet_array_eco``: not completed. The first
  try stopped when the disk filled; two further tries, beside the second
  attempt's lanes, were stopped by a watchdog of their own when the
  machine's free memory fell below 3 GB and then 2 GB. Since the release
  bars admit no open item, its verdict can be no better than SIGNOFF FAIL
  on the parasitics row, as for release 1.0's top.
