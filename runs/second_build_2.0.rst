Release 2.0, second build
=========================

The second build of release 2.0 takes two changes into one layout of both
levels:

- the configuration transfer of dd5d501, in which the register reset
  crosses to ``clk`` through a two-flop synchroniser and returns the staged
  word to the reset values (Interface, Configuration in force);
- the shift constraints of 60b7a7f, which hold ``scan_en`` at the SE pins
  of the scan flops alone, so that the clock gates pass the clock in
  ``shift`` and every flop is timed.

It ran in the working checkout on this machine, with ``build/`` empty at
the start and the committed thread counts, except the top's routing and ECO
rounds at 12 threads, its clock trim, fill and final at 13, and the
clock-slew stage with the second fill and final at 9. The tile and the top up to
detailed routing and extraction ran in one session; the ECO rounds, the
clock trim, fill, GDS and sign-off ran in a later one, on the saved
databases. Between the two the checkout was laid anew with the same
content, so the saved files were given later dates in their own order
rather than built again; the top's synthesised netlist holds the new
synchroniser (``u_config_transfer.u_register_reset_sync``) and its copy of
the SDC equals ``constraints/jet_array.sdc``. It is a development build,
not the release run.

The tile
--------

The tile's RTL did not change, and its build repeated the first build's
tile: 24,560 cells and 3,507.8 um2 routed, +10.1 ps of setup at SS after
global route. ``signoff run -j 3 signoff/jet_tile.toml`` at 60b7a7f gave
SIGNOFF PASS, 28 passed, with the record check 15 of 15 against
``runs/signoff.csv``: setup +12.5 ps at SS, hold +3.7 ps at FF, 8.83 mW,
13,523 timed endpoints (excerpt ``excerpts/jet_tile_2.0_plain.txt``). The
scan shift simulation passes through its 8 chains of 382 flops.

Its own shift reports (``flow/tile/timing.tcl`` on the routed data), with
the constraints before and after 60b7a7f:

=============================  ====================  ====================
shift mode, tile               ``scan_en`` at port   SE of scan flops
=============================  ====================  ====================
register pins with a clock     2,385 of 3,056        3,056 of 3,056
setup, SS                      +3,709.0 ps           +3,678.6 ps
hold, SS                       +23.2 ps              +23.2 ps
setup, FF                      +3,844.1 ps           +3,829.2 ps
hold, FF                       +3.7 ps               +3.7 ps
=============================  ====================  ====================

The 671 register pins without a clock edge under the old constraints are
the flops behind the tile's clock gates. Timed, they meet setup and hold,
so the tile was not rebuilt for the new constraints.

The top
-------

Synthesis from the mended RTL gave 18,345 cells and 2,547.3 um2 (first
build: 18,614 and 2,581.9). Stage times: floorplan 148 s, global placement
177 s, placement 111 s, clock tree 210 s, repair 68 s, global route 288 s,
detailed route 2,066 s, the five ECO rounds 2,535, 2,002, 1,569,
1,449 and 1,524 s, fill 9 s and final 132 s.

=========================  ==========  ==========  ==========  ==========  ===========
stage                      setup, SS   hold, SS    setup, FF   hold, FF    cells (um2)
=========================  ==========  ==========  ==========  ==========  ===========
repair                     +16.8 ps    +11.8 ps    +247.6 ps   +2.3 ps     3,495.2
global route               +22.2 ps    -3.1 ps     +252.4 ps   -3.8 ps     3,521.5
detailed route             -23.8 ps    -3.3 ps     +241.9 ps   -8.3 ps     3,521.5
first ECO round            +10.3 ps    +2.8 ps     +242.5 ps   +5.6 ps     3,525.7
second ECO round           +10.4 ps    +8.0 ps     +242.3 ps   +8.1 ps     3,530.4
third ECO round            +10.5 ps    +8.1 ps     +242.4 ps   +8.1 ps     3,530.5
fourth ECO round           +11.2 ps    +8.0 ps     +240.1 ps   +4.0 ps     3,534.3
fifth ECO round                                                            3,534.9
=========================  ==========  ==========  ==========  ==========  ===========

Each row gives the flow's figures as the next stage reads them: repair and
global route after their repairs on estimated and global-route parasitics,
and from detailed route on, the timing on the extracted routed top with
which the next ECO round starts. Global route had no overflow, and the
detailed route and every ECO round ended with no router violation. Before
the first round two endpoints missed setup at SS: the enable of the row
merge's clock gate (-15.4 ps) and ``tower_crossing_in[7]`` of tile
(0, 0), whose fan-out trunk the flow draws and keeps out of repair. Read on
the first round's database and SPEF, the worst stream control input of
tile (0, 0) keeps +10.4 ps and the gate's enable +46.2 ps.

The clock tree
--------------

The tile pins' tree, read on the routed top and its SPEF at SS (late
arrival), no longer splits by half of the array as in the first build:

=========  ==================
row        tile clock pins
=========  ==================
0          457.5 to 459.6 ps
1          439.8 to 447.1 ps
2          442.0 to 451.9 ps
3          449.2 to 454.4 ps
=========  ==================

The 16 pins spread over 19.8 ps. Row 0 is the latest, 12 ps behind row 1
at the pair buffers' inputs; its centre buffer sits in the die's south
channel. The clock trim read the third round's top at SS: 272 groups from
568.6 to 687.0 ps, a spread of 118.3 ps, of which the latest two were a
slew-repair buffer (``wire10094``) and a slew leaf (``clkslew_1``) of the
band. Its plan takes out the delay buffer ahead of each of those two, adds
one ahead of ten early groups at the north edge and the south channel,
and one ahead of ``clktree_root``, for an expected spread of 84.2 ps and a
mean of 611.3 ps over every register. The fourth round carried it out.

Sign-off and the clock-slew stage
---------------------------------

After the fifth round, fill and GDS, ``signoff run -j 6
signoff/jet_array.toml`` (excerpt ``excerpts/jet_array_2.0_plain.txt``)
passed 27 checks, DRC and LVS among them, and gave SIGNOFF FAIL on two:

- clocks, 14 of 16: at TT the clock pins of ``u_readout.packet[168]``,
  ``[182]`` and ``[185]`` read up to 68.94 ps of slew, over the 60 ps that
  sign-off holds for ASAP7. They hang on the slew-repair buffer
  ``wire10094`` at y = 181.8 um, 75 um north of them, and read 71.1 to
  72.4 ps at SS. Every other register clock pin of the top is at most
  60.0 ps at SS. The tree holds 70 ps at SS on placement estimates, which
  leaves room where the driver makes the slew; on a long wire the slew
  hardly changes between the corners.
- record, 14 of 17: the recorded figures of ``jet_array`` were release
  1.1's, and the 2.0 top is smaller (die 123,418 against 126,374 um2) and
  excepts four endpoints more (528 against 524), those of the register
  reset's new synchroniser.

The parasitics check stayed open on its 'tool:' row, with 7,848 of 37,991
loaded nets at each corner, all of them between abutting tiles.

The clock-slew stage (``flow/top/clock_slew.tcl``, after the fifth round)
reads the extracted top at SS and moves the buffer of every register clock
pin over 60 ps to the midpoint between the driver of its input and the
centre of its loads; only that buffer is legalised and only its two nets
are routed again. Here it moved ``wire10094`` from y = 181.8 to
y = 144.6 um, and the detailed route ended with no violation (1,761 s at
9 threads). On the final data the three pins read 28.8 to 29.8 ps at SS.
The buffer's input wire is now 37 um long on a ``BUFx2`` delay cell,
which made the three registers' clock 21.7 ps later at SS (1,618.2 to
1,639.9 ps on the setup path's capture edge): the targets script's skew
rose from 71.8 to 94.4 ps, within the 100 ps target, and the latest
register moved from 663.8 to 686.4 ps. A move that also sized up the input
driver would have kept the arrival; the stage does not do that yet.

``signoff run -j 8 --record signoff/jet_array.toml`` on the final data
after the stage (excerpt ``excerpts/jet_array_2.0_record.txt``) gave
SIGNOFF OPEN: 28 passed, clocks 16 of 16 among them, DRC on 250 windows
and LVS, and the parasitics check open on its 'tool:' row with the same
7,848 of 37,991 nets. Setup and hold: +11.2 and +8.0 ps at SS, +163.4 and
+12.0 ps at TT and +240.3 and +8.1 ps at FF in ``func``; +702.4 and
+8.0 ps at SS, +801.8 and +12.0 ps at TT and +856.5 and +8.1 ps at FF in
``shift``. Power 174.6 mW at TT, IR drop 1.21% (VDD, 8.5 mV) and 1.43%
(VSS, 10.0 mV), 3,534.9 um2 of cells. The run recorded its 15 figures of
``jet_array`` into ``runs/signoff.csv`` in place of release 1.1's. The
tile's sign-off was not run again: nothing that it reads changed after its
run at 60b7a7f.

The project's own checks on the final data after the stage:

- flat timing with all 16 tiles (``make flat-timing``): PASS in ``func``
  and ``shift`` at SS and FF. ``func``: setup +11.2 ps at SS (readout,
  ``word_index[1]`` to ``ro_data[13]``), hold +8.0 ps at SS and +3.7 ps at
  FF (inside tile (0, 0), a scan shift between two leaves of its tree);
  ``shift``: setup +702.4 ps at SS and +856.5 ps at FF, hold +8.0 and
  +3.7 ps; every one of the 70 expected abutments is found.
- targets (``make targets``): 12 of 12 pass. Tile 57.3%, band 51.6%,
  channels at most 8.64 um, every inter-tile pin pair on one track, clock
  insertion mean 610.9 ps (592.0 to 686.4 ps over 52,339 ``clk`` flops),
  skew 94.4 ps, hold buffers 4.30% (tile) and 5.58% (top), SLVT 0.3% and
  10.9%, 36 chains with the longest at 1,528 flops. Before the stage the
  same script read skew 71.8 ps and a mean of 610.8 ps.
- scan shift (``make scan-shift``): SCAN PASS at both levels. The top
  shifts 52,521 flops in 36 chains: 32 row chains of 1,528 flops (four tile
  segments of 382), top chains of 1,148, 1,148 and 1,147 flops on ``clk``
  and one of 182 on ``reg_clk``; the resets are checked 4 cycles past the
  fall of ``test_mode``.
- four-state simulation (``make fourstate``): FOURSTATE PASS on this RTL
  in the first session; it reads the RTL alone and was not run again.
- hand-off views (``make handoff``) and their read-back (``make
  handoff-readback``): in ``func``, the tile +12.5 and +23.2 ps at SS and
  +230.4 and +3.7 ps at FF, the top +11.2 and +8.0 ps at SS and +226.6
  and +8.1 ps at FF; in ``shift``, the tile +3,678.6 and +23.2 ps at SS
  and +3,830.4 and +3.7 ps at FF, the top +702.4 and +8.0 ps at SS and
  +856.5 and +8.1 ps at FF (setup and hold).
- view comparison (``make handoff-compare``) on the views as first
  written: FAIL on one port. Both levels passed at SS and TT, and the top
  at FF; the tile's fast view gave ``cfg_out[14]`` +161.1 ps of setup
  where the layout read +155.9 ps, 5.2 ps kinder than the layout against
  the 5 ps tolerance. The views were then written again (Views written
  again, below).

``jet_array_2.0_routed.png`` in this folder is the routed top of this
build after the clock-slew stage, drawn by ``make
build/jet_array/jet_array_routed.png`` and reduced in colours with
ImageMagick.

Views written again
-------------------

Cause of the comparison's miss. ``cfg_out[14]`` is driven inside the tile
by ``place1731`` (``BUFx2_ASAP7_75t_L``) through a long wire: in the fast
corner with 5 fF outside the pin, 26.3 ps of the path lie on that wire and
the transition grows from 52 ps at the cell to 92 ps at the pin (sta on
the final netlist and SPEF, derates off, 10 ps at ``clk``). Timed so, the
pin arrives 182.7, 195.2, 211.1 and 239.1 ps after the clock edge with 0,
5, 11.52 and 23.04 fF outside, about 2.4 ps for each fF, whereas the view's
table rose by 1.15 ps for each fF, the slope of the cell's own table:
``write_timing_model`` fits an output's arc at the load that the session
gives the pin and scales it with the load through its driving cell's table
alone, and gives that cell's transition as the pin's. With 5 fF the view
was thus 6.7 ps early against the undereated layout. The top's writer
measured each delay at the pin already, but labelled the table with the
external load, where a parent looks a table up at the pin's capacitance
plus that load, and it kept the model's transitions.

Mend (2669873). Both writers measure each clock-to-output delay and output
transition at the pin in the derated layout, over the four clock
transitions and seven external loads, and index each table by the pin's
capacitance in the view plus the external load. The tile's writer reports
the lowest ratio of an output's earliest arrival to its table beside the
view's early derate. Neither the layout nor any constraint changed, so the
layout was not run again.

Run. In the working checkout on the data of this build. The views of the
tile were written by ``make`` at SS and TT (415.6 and 413.3 s, two side by
side) and, at FF, by the same committed script on the same database and
SPEF in a scratch folder, with ``constraints/jet_tile.sdc`` for the
tile's copy ``1_synth.sdc``, whose content is the same (350.1 s), and
copied into ``build/jet_tile/views``. The checkout had been laid anew
again before this run, so the saved files were given later dates in their
own order as before; after the tile's new views, the top's layout files
were given later dates again in their own order, since the top's flow
reads the tile's slow view and ``make`` would otherwise lay the top out
anew. The top's layout therefore stays the one built against the tile's
views as first written. ``make handoff`` then wrote the top's views (247.8
to 278.0 s, three side by side at four threads) and ``make handoff-compare``
compared them.

Results (``excerpts/handoff_compare_2.0_views.txt``):

- view comparison: PASS at SS, TT and FF on both levels. At the tile's
  ``cfg_out[14]`` side, east output setup, the fast view is now 1.5 ps
  less kind than the layout (``tower_out[182]``). The nearest any view
  comes to its layout is the tile's slow view at ``list_out[83]``, hold
  0.5 ps kinder; every other corner and level is less kind than its
  layout at every port (tile -0.7 and -1.2 ps at TT and FF, top -0.8,
  -0.8 and -0.7 ps).
- the tile's lowest ratio of earliest arrival to table, with the clock's
  wire inside the tile left out: 0.866 at SS, 0.869 at TT and 0.871 at FF,
  each at ``list_out[83]`` with no external load and a 10 ps clock, under
  the early derate of 0.88 that the top gives the view. At those points the
  view's hold can read up to 3.5, 1.9 and 1.3 ps kinder than the layout.
  The top's writer read 0.862, 0.861 and 0.857 at ``csr_rdata[1]``, over
  its derate of 0.85.
- sign-off with the new views (``excerpts/jet_array_2.0_views.txt`` and
  ``excerpts/jet_tile_2.0_views.txt``): the tile's ``signoff run -j 3``,
  SIGNOFF PASS, 28 passed, its last check at 1,487 s; then the top's ``signoff run -j 14``,
  SIGNOFF OPEN, 29 passed with the record check 17 of 17 against
  ``runs/signoff.csv``, parasitics open on its 'tool:' row (7,848 of 37,991
  nets at each corner), its last check at 1,994 s. The top's worst slacks are those it had
  through the views as first written: +11.2 and +8.0 ps at SS in ``func``,
  +240.3 and +8.1 ps at FF, +702.4 and +8.0 ps at SS in ``shift``; 174.65
  mW. A first top run with ``--record``, started beside the tile's run,
  failed the levels check (no run of the tile's own had judged its GDS
  when the check read it) and counted no tile power (33.4 mW); its figures
  were not kept.
- own checks on the same data: flat timing PASS in ``func`` and ``shift``
  at SS and FF, targets 12 of 12, scan shift SCAN PASS at both levels, and
  the read-back of the SDC files with the figures above.
- ``make handoff-compare-case`` fails on ``halo_south_in[5]`` (53.0 ps
  kinder) and ``make handoff-views-case`` stops on ``csr_rdata[1]``
  (0.862 against 0.95), as they must.

