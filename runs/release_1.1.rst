Release 1.1
===========

Release 1.1 is release 1.0 with the readout parity ECO (run record Readout
parity ECO). Its release run has not yet been completed as one ``make
signoff`` from an empty build folder: the first attempt built every level
from an empty folder, and its sign-off lanes then stopped on a full disk.
This record gives what both attempts ran and measured.

First attempt: clean clone of ad1e3bf, empty build folder
---------------------------------------------------------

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
-----------------------------------------------------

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

Release runs
------------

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

What remains for the release
----------------------------

- One ``make signoff`` from an empty build folder that runs to its end in
  one piece, at the release commit, with disk and memory kept free for its
  lanes: the first attempt's build took 3 h 35 min to the ECO's GDS under
  load, and the second attempt's lanes ran for 1 h 08 min (tile, ECO and
  own checks) and 1 h 33 min (release 1.0's top, until it was stopped in
  DRC).
- ``signoff run --release`` on ``jet_array`` and ``jet_array_eco`` to their
  ends.
- The hand-off manifest of the release run, to be copied here; the views
  of 1.1 were written and compared in both attempts, but a release record
  takes them from the run that passes in one piece.
