Closure pass
============

This pass takes both levels to the specification's outline, makes the
tile's timing views agree with flat timing, and rebuilds the top on them.
Every figure below comes from the runs named beside it, on the commits of
this pass.

Tile outline and input budget
-----------------------------

The first full pass sized the tile for a 24% growth allowance and ended at
52.0%. The hold budget at the tile's inputs, -80 ps from the plan's skews,
put up to three ``HB4xp67`` cells in series on the stream control inputs,
about 470 ps at the slow corner (flat timing of the first pass)::

    1113.92 v place8208/Y (BUFx2_ASAP7_75t_SL)          slew 143.49
    1339.48 v u_tile_3_0/hold5600/Y (HB4xp67_ASAP7_75t_R)  225.56
    1459.93 v u_tile_3_0/hold3942/Y (HB4xp67_ASAP7_75t_R)  120.45
    1614.70 v u_tile_3_0/hold3943/Y (HB4xp67_ASAP7_75t_R)  122.88
               -115.82   slack (VIOLATED)

The same run left at least 108 ps of hold slack at every abutment at FF, so
the budget was taken from the tree as built (pins within 0.5 ps, 22.5 ps
inside a tile): -40 ps. The outline was then sized from the measured growth.
With 21.1% it came out at 56.0% after repair (the fewer hold buffers grew
the cells less), and with the 18.0% that this run measured it is 63.936 x
99.36 um.

The tile's edge pins are now placed after the grid, from the straps as
drawn, with a free track to the nearest strap of their layer. The first
route of that order left 72 M4 shorts at the east edge: pdngen keeps its via
stacks clear only of pins already in place, and a M5 strap pair lies 0.2 um
from the east edge. The grid is now drawn again around the placed pins, and
the route finished with no violation.

=====================  ============  =============  ==============
figure                 first pass    this pass      source
=====================  ============  =============  ==============
outline                72.576 x      63.936 x       floorplan
                       99.36 um      99.36 um
die area               7,211.2 um2   6,352.7 um2    sign-off
cell area              3,718.5 um2   3,617.9 um2    sign-off
utilisation            52.0%         57.5%          cells and taps
setup, SS              +11.4 ps      +17.3 ps       sign-off
hold, FF               +2.1 ps       +1.8 ps        sign-off
hold buffers           7.24%         5.44%          final report
clock insertion        183.2 ps      182.0 ps       final report, SS
clock spread           22.5 ps       28.4 ps        final report, SS
power                  9.37 mW       9.06 mW        sign-off
=====================  ============  =============  ==============

``signoff run --record`` on the tile: SIGNOFF PASS, 27 checks.

Tile timing views
-----------------

Sign-off of the first pass timed ``tower_crossing[3]`` into tile (3, 0) at
+3.1 ps on the tile's Liberty, where flat timing gives -115.8 ps. The view
accounted for 87.9 ps of it: ``write_timing_model`` ignores the derates
(the view came out the same with and without them, 29.2 ps here) and wrote
every setup and hold arc for an ideal transition at the pin, where the top
delivers 200 ps (66.7 ps here). The remaining 30.9 ps is the budget
reference: flat timing takes the mean clock arrival over every register of
the array, sign-off at the top over the band's own registers, which were
clocked 40 ps before the tiles.

The views are now written with the setup and hold arcs measured in the
derated tile, path by path, for data transitions of 10 to 320 ps and clock
transitions of 10 to 160 ps, and the clock-to-output arcs over clock
transition. On the pass-1 data the new view is harsher than flat timing by
0.1 to 4.5 ps on every setup and hold check into the tiles. Two residuals
stay kinder: hold on paths launched from a tile output (13 to 23 ps at SS,
up to 10 ps at FF), since one Liberty arc carries one delay, and tile-to-top
setup by up to 2.4 ps at SS and 7.3 ps at FF on 30 of 729 paths. Flat
timing stays the check for both.

Band and clock
--------------

The band and the tiles now share one clock target, so that sign-off's
reference and the flat one agree and the edge registers sit at the band's
mean. Three runs of the tree in this pass went wrong before the fourth held:

- Leaf balancing against a mark taken afresh each round ran away to
  704 ps in three rounds, since chains ahead of a clock gate that also
  drives its own subtree delayed the leaves below it too. The mark is now
  the latest leaf of the first round.
- With such drivers left alone, the band's leaves stayed 330 to 443 ps.
  Each of the 50 drivers that also feeds clock cells now hands its
  registers to a leaf buffer of its own first, and the leaves end 425 to
  455 ps apart.
- Leaves up to 40 um across ran 145 ps of clock slew at SS. Leaves are now
  at most 16 registers and 20 um, and a pin over 70 ps at SS gets its driver
  sized up or its far loads split onto a buffer among them.

The band was first sized from the 12.2% growth of the first pass, at
34.56 um. With the shared clock target the top's cells grew by 19.4% after
repair (3,570.0 um2), which put that band at 53.7%, so it is sized from the
latter: 36.288 um.

==================================  ==============  ==============
figure, top after repair (SS)       34.56 um band   36.288 um band
==================================  ==============  ==============
setup, placement parasitics         -8.1 ps         +8.0 ps
hold at FF                          +7.5 ps         +0.6 ps
cell area                           3,570.0 um2     3,443.8 um2
hold buffers                        4.70%           4.46%
SLVT                                10.1%           10.2%
clock arrivals, band / tiles        593 / 600 ps    578 / 600 ps
==================================  ==============  ==============

The 34.56 um run was stopped in global routing to resize the band; at
36.288 um the expected utilisation at the flow's figures is 50.3% after
repair, before the growth of routing.

Global route of the 36.288 um band
----------------------------------

The global route did not converge. After 30 congestion rounds the router
took the non-default rule off a clock net and started again, and a further
50 rounds (about 70 minutes in all) left it still iterating, so the run was
stopped. A diagnostic run of three rounds on the same repaired database
left 17,732 gcell overflow, read from its congestion report by area:

=================================================  ========
area                                               overflow
=================================================  ========
band outside the SRAM column                       2,482
over the SRAM column                               4,043
east of the band (column-0 tiles and channels)     11,207
=================================================  ========

Nearly all of it lies between y = 100 and 300 um, the middle rows.

The overflow over the tiles lies at x = 56 to 61 um, 20 um into the
column-0 tiles, where only M7 is free. The band's vertical demand beside
the SRAMs spills onto M7 over the tiles there. By net, the overflow gcells
carry mostly repair nets (``net*``), then ``row_lists`` (5,074), the SRAM
banks' nets (4,760) and the row merge (2,681). The first full pass's routed
band at 43.2 um had 231 mm of vertical wire (M3 104, M5 77, M7 51 mm), with
``row_lists`` (25 mm) and the row merge (7 mm) the largest named groups.
The band at 52% needs that demand cut at its cause: the row lists'
climb to the merge and the SRAM nets beside the column. No detailed route
of the new outline has been made.

SRAM feed
---------

Each SRAM's own grid draws two M6 pairs over it (21 um apart), which the
first full pass lacked: pdngen stops the band's M6 straps at the SRAM
column, so no M6 crossed any SRAM and the M5 straps over each SRAM were fed
only from outside the column. Counted on the new grid, each SRAM has per
rail 32 V5 cuts (M5 to M6), 36 V6 cuts (M6 to M7), 1,323 to 1,764 V7 cuts
and 588 to 784 V8 cuts above it. With the platform's figures (11.8 ohm a
V5 cut, 8.2 ohm a V6 cut, about 0.4 ohm a square on M5 and M6), the cuts
give 0.37 and 0.23 ohm, and the spread along the M6 and M5 straps about
0.7 and 0.4 ohm, about 1.7 ohm in all. At 1.5 mW (2.1 mA) that is about
3.7 mV, 0.5% of the supply, inside the top's 1.5%. Sign-off has not yet
measured it.

Checks and CI
-------------

=============================  ===============================================
check                          result
=============================  ===============================================
tile sign-off                  SIGNOFF PASS, 27 checks, recorded
tile sdc, new port budget      ``--only sdc``, 20 of 20
flat timing, pass-1 data       each session fails only on its own paths; 7,848
                               abutments read as contacts; shift times 67 of 70
view comparison, pass-1 data   tile old views kinder by 25.9 ps at SS on input
                               setup; top views kinder by 39.2 ps
floorplan check, strap case    fails on ``cfg_in[0]`` beside a strap
targets, outline case          fails at 58.5% tile and 50.5% band, passes at
                               57.5% and 51.5%
CI, clean clone of 097ea57     5 passed, 0 failed in 11 min 56 s
CI, clean clone of 1b8f532     5 passed, 0 failed in 12 min 27 s
=============================  ===============================================

What did not run: a routed top of the new outline, its ECO stage, its
sign-off and the own checks on it (flat timing, targets, scan shift, four
state, hand-off comparison). The top's placement, tree and repair in this
pass used the tile's views as the first full pass wrote them, since the new
views came later; a clean rebuild uses the new views throughout.

Top at a 41.472 um band
-----------------------

To see the other fixes of this pass routed, the top was also run with the
band sized for 45% (41.472 um, die 300.672 x 427.68 um, 128,591 um2), on a
copy of the flow that differs only in that setting; it misses the
specification's 52%, so it is a trial, not a candidate.

=================================  ==============================================
stage                              result
=================================  ==============================================
clock tree (placement parasitics)  band 587.6 ps, tiles' registers 578.3 ps, edges
                                   593.1 and 590.4 ps, SRAM pins 526.3 ps; 5 pins
                                   left over 70 ps of slew
repair                             setup -5.4 ps, hold +8.4 ps (FF), 3,415.2 um2
global route                       no overflow (about 4 minutes); before repair
                                   setup -160.2 ps, hold -113.1 ps (SS) and -61.5
                                   ps (FF) at the row merge's registers, with the
                                   band's clock nets on the router's detours; after
                                   repair -44.7 / -19.0 / -20.1 ps, hold buffers
                                   10.69% of cell area
detailed route                     0 violations
routed and extracted, before ECO   setup -70.7 ps (TNS -2,592 ps), hold -24.5 ps
                                   (SS) and -21.5 ps (FF), 181 slew violations
ECO repair                         121 nets buffered or sized for slew, hold
                                   repaired to +5.0 ps with 108 buffers; setup left
                                   at -56.9 ps on ``tower_crossing_in[7]`` of tile
                                   (0, 0), where the resizer could not rebuffer
                                   the port's fan-out (RSZ-0075)
=================================  ==============================================

With the honest views the stream control ports ``tower_valid`` and
``tower_crossing`` are the setup limit of the top, as flat timing showed on
the first full pass. Their fan-out from one port to four rows is the cause;
the fix (a designed fan-out shown to meet the budget, or registers beside
the ports) is not made yet. The ECO's clock-slew step stopped on a NULL
instance on the extracted top and was taken out of the stage.

The ECO took up the wires of 1,331 of the 1,544 nets it touched. Its
incremental global route then ran about 25 minutes of congestion rounds in
the band, and its detailed route was stopped in its first round, 12 minutes
in, so the trial has no routed database after the ECO and no sign-off.
The ECO's figures above are the resizer's, on the extracted parasitics.

CI on a clean clone of 1b8f532 passed as well (5 passed, 0 failed, 12 min
27 s).

Band at 52%
-----------

The 36.288 um band's failed global route was read by net and by height.
Counted over the band after repair, about 1,100 signal nets crossed each
height between y = 150 and 300 um inside the 14 um strip beside the single
SRAM stack. Most were the row merge's own nets and its repair buffers
(about 660 at y = 200 um), the row lists (about 80 a height) and the SRAM
data. The placer had spread the merge over the strip's 250 um, so its
internal nets ran vertically too.

The SRAM column is now split into two stacks of three at the south and
north ends of the band (y = 4.32 to 132.72 um and 293.76 to 422.16 um),
with the merge between them over the band's full width. On the same
netlist, at the same band width and settings:

=============================================  ==================  ==================
figure                                         one stack           two stacks
=============================================  ==================  ==================
nets crossing a height beside the SRAMs        up to 1,149         up to 558
nets crossing a height in the middle           (strip only)        up to 1,114
setup after repair (placement, SS)             +8.0 ps             +12.3 ps
hold after repair (FF)                         +0.6 ps             +5.9 ps
clock, band / tiles' registers / SRAM pins     578 / 600 / n.a.    580.9 / 597.1 /
                                                                   535.0 ps
global route overflow                          17,732 (3 rounds)   0
global route time                              stopped after 80    2 min 46 s
                                               rounds
after the global route's repair, SS            n/a                 setup -0.3 ps,
                                                                   hold +8.0 ps
hold buffers / SLVT                            4.46% / 10.2%       5.21% / 10.2%
detailed route                                 n/a                 0 violations,
                                                                   7 rounds, 43 min
=============================================  ==================  ==================

Extracted after the detailed route, the top misses setup only on the stream
control ports into the far rows (SS, -45.8 ps at ``u_tile_0_0/
tower_crossing_in[6]``, TNS -251 ps), meets hold (+3.5 ps SS, +1.75 ps FF)
and has 47 slew violations.

The floorplan check failed on this run in one item: with M4 barred beside
the stacks, ports of rows 0, 1 and 3 that pass straight to M4 tile pins
crowded the M6 tracks and ended up to 6.3 um off their pins (limit
4.32 um). Such ports now keep M4 beside a stack and climb to M6 in the port
strip; the floorplan stage alone, rerun on the same netlist, puts every one
within 0.064 um of its pin.

That routed top went through fill and the final stage without an ECO, and
``signoff run`` judged it in full (SIGNOFF FAIL, 20 checks passed). Routing,
DRC (the deck on 258 of 1,290 windows), LVS and the die-area goal
(126,375 um2) passed, so their pending rows are gone. What it left:

==============  ============================================================
check           result
==============  ============================================================
slack           setup -30.4 ps at SS (``tower_crossing[6]`` into tile (0, 0),
                7 endpoints), hold -8.9 ps at FF (``tower_halo_south[4]``
                into the south edge registers, 18 endpoints)
electrical      47 pins over the 320 ps slew limit at SS, 15 at TT and FF
clocks          port registers within the bar; 9 readout clock pins at
                88.7 ps of slew at TT against 60
ir              VDD 3.53% (24.7 mV at SRAM bank 5), VSS 4.07% (28.5 mV at
                bank 0), against 1.5%
parasitics      the 7,848 abutment nets, as before ('tool:' row)
==============  ============================================================

The hold miss and the readout registers share one cause. Read on bare wires,
the repair's SDC took a register behind the readout's clock gate as the
reference of the port budgets. Its leaf had been split for slew after the
leaves were equalised, and with wires it sat 57 ps after the mean, so the
repair worked to input budgets 57 ps too tight and input hold 57 ps too
easy. The drop map (VDD, worst in each 20 x 30 um window, in mV) showed the
band's SRAM columns about 10 mV over the tiles beside them, and the tiles 12
to 14 mV along the edge farthest from a bump row of the rail::

       y    x=0   20   40   60 ... 280
     420  24.2 21.1 17.9 15.0     13.2
     300  20.8 13.9 12.7 12.0     12.5
     210   8.7  8.8  8.0  8.0      9.9
      90  13.0  7.7  5.9  5.8      6.4
       0  17.1 13.9  9.3  7.7      7.6

With two M6 pairs 21 um apart over each SRAM, an SRAM's current runs up to
10 um along its M5 straps (0.12 um wide, about 3.9 ohm/um) to a pair: with
eight straps a rail in parallel that is about 2.5 ohm, or 5 mV at 2.1 mA,
and the M6 pairs and cuts add about as much again, which matches the 10 mV
seen. The estimate of 1.7 ohm in the section above counted the cuts and
the M6 and M5 spread but not that M5 run.

Second routed top of the split band
-----------------------------------

The next run took the fixes that the first one asked for: the ports that
pass straight to M4 tile pins keep M4 beside the stacks, the stream control
ports get the designed fan-out, the SDC is read after the parasitics in
every stage after the tree, clock slew repair runs before and after the
leaves are equalised and splits by groups of pins, each SRAM gets six M6
pairs, the M8 and M9 straps stand twice as dense, and the bump model is
centred on the block.

=============================================  ==================  ==================
figure                                         first routed        second routed
=============================================  ==================  ==================
ports off their tile pin by more than a track  219 (worst 6.3 um)  0 (worst 0.064 um)
clock after the tree, band (placement)         580.9 ps            597.4 ps
clock after the tree, tiles' registers         597.1 ps            597.5 ps
clock after the tree, south and north edges    585.4, 579.3 ps     595.5, 591.5 ps
clock pins over 70 ps at SS after the tree     16                  0
after repair, setup SS                         +12.3 ps            +2.9 ps
after repair, hold SS and FF                   +4.6, +5.9 ps       +12.4, +2.0 ps
global route                                   0 overflow,         0 overflow,
                                               2 min 46 s          1 min 54 s
after the global route's repair, setup SS      -0.3 ps             -3.9 ps
after the global route's repair, hold SS, FF   +8.0, +5.6 ps       +3.6, +0.3 ps
hold buffers and SLVT after global route       5.21%, 10.2%        5.09%, 10.3%
detailed route                                 0 violations,       0 violations,
                                               43 min              41 min
extracted, setup SS                            -45.8 ps (stream    -18.4 ps (row 3
                                               ports)              list to the merge)
extracted, setup SS, stream ports              -45.8 ps            +3.7 ps
extracted, hold SS and FF                      +3.5, +1.75 ps      +0.7, -7.2 ps
slew violations                                47                  29
=============================================  ==================  ==================

The extracted figures of the second run are timed with the SDC read on the
SPEF, as sign-off reads it.

ECO
---

The ECO stage first read the SDC on the placement estimate, where it saw the
stream ports at -15.4 ps, 19 ps from the figure that the SDC read on the
SPEF gives, and its hold margin of 15 ps then took 1,121 hold buffers for
1,139 endpoints. It now reads the SDC on the extracted layout, and with a
hold margin of 8 ps it repaired 43 slew violations (19 cells resized, 16
buffers), the row-3 list path by one threshold swap (setup WNS +3.7 ps, the
stream ports, which the tree keeps out of repair), and hold with 105
buffers. Of its nets, 496 changed and 375 lost their wires. With every
other wire kept, the detailed router took all nets with guides as its own,
and its first round left 1,578,838 violations; the stage was stopped. The
stage now takes up every signal wire after the incremental global route and
routes the top again from the guides: its first round left 15,975
violations, against 14,739 for the first route of the same layout.

Sign-off of the split band's top after its ECO
----------------------------------------------

Fill, the final stage, the GDS and ``signoff run`` followed the ECO
(SIGNOFF FAIL, 21 checks passed). Setup, hold and the clocks passed in every
mode and corner; their failures below are only the pending rows, which are
now gone. The drop was judged again with the bump sources of the centred
grid (``--only ir``), since the run itself still read the old sources.

==============  ============================================================
check           result
==============  ============================================================
slack           setup +7.2 ps at SS, hold +6.3 ps (SS) and +6.8 ps (FF) in
                func; shift met at every corner
clocks          port registers and clock slew within their bars
ir              VDD 1.01% (7.07 mV), VSS 1.40% (9.80 mV), against 1.5%
power           178.0 mW in the workload run
electrical      17 pins over the 320 ps slew limit at SS (worst
                ``hold11008/Y``, 411.9 ps)
routing         corner spacing on M2 to M5 (399, 2,131, 1,254, 234) and 12
                M3 end-of-line markers in the band west of x = 26.6 um
drc             M2.S.6 392, M3.S.6 1,811, V1.M2.EN.2 17,741, V1.S.3 25 in the
                band; 4 M2 stubs of the database missing from the GDS
lvs             the same 4 stubs (3 nm, no end extension, at V2 vias)
parasitics      the 7,848 abutment nets ('tool:' row)
record          no row, since the run is not clean
==============  ============================================================

The routing, DRC and LVS failures come from the ECO's detailed route. The
run before, whose final data was the route stage's own database, passed all
three with the same checks on the same strips of the band. The ECO's router
reported no violation, so its own model of the layout differed from the
layout. A first guess was that it reused the pin access points that the
global route stage had stored before the ECO's legalisation moved cells. An
ECO run with all 43,028 stored access points cleared before the route left
exactly the same 15,975 violations after the router's first round, so the
stored points are unlikely to be the cause; that run was stopped there, and
the cause is open. The slew violations sit on hold buffers that the
ECO sized on pin loads alone, since its new nets have no parasitics until
the layout is extracted again. Neither was fixed in this pass: one more ECO
and sign-off take about 90 minutes.

The project's own checks on the same final data:

=============================  ===============================================
check                          result
=============================  ===============================================
flat timing, func SS           setup +13.6 ps; hold -11.7 ps from tile (2, 0)
                               ``list_out`` to the row merge (4 endpoints,
                               -78.9 ps); 70 of 70 abutments; ports to tiles
                               +33.2 ps setup
flat timing, func FF           setup +214.4 ps, hold +0.9 ps, 70 abutments
flat timing, shift             SS: setup +693.0 ps, hold -11.7 ps (the same
                               path); FF: setup +852.3 ps, hold +0.9 ps; 70
                               abutments and the scan ports' 12 more, now
                               that the clock gates' SE is left free (before:
                               67 of 70, 12,710 flops without a clock)
targets                        11 of 12; clock skew 134.0 ps (567.5 to
                               701.5 ps, mean 595.2 ps over 52,923 flops);
                               band 51.1%, tile 57.5%, hold buffers 5.38%
                               (top) and 5.44% (tile), SLVT 10.3% and 0.1%
scan shift                     SCAN PASS on both levels' final netlists
four-state                     FOURSTATE PASS
hand-off views                 built, manifest written
view comparison                tile views kinder on output hold by 17.6 to
                               21.3 ps; top views kinder by 14.2 to 56.3 ps
=============================  ===============================================

The flat hold miss is a clock miss. The row merge's gated leaf sees the
clock at 656 ps and the tile's list register at 554 ps, and the path between
them takes 105 ps. Signoff times the tile by its Liberty view, whose hold on
tile-launched paths is kinder than flat timing, so it did not see it, and
neither did the ECO. The skew of 134 ps is set by readout registers behind
their clock gate at up to 701.5 ps. The latest of them hang on a buffer that
the slew repair added (``clkslew_2``), and the routed clock wires put the
band about 20 ps later than the tree's placement estimate (band mean 616.4 ps
at SS against 597.4 ps).

A separate study of the ECO stage on the 41.472 um trial's routed top found
two leads for the next pass, neither yet applied to the flow. Extraction
re-encodes every wire, and the detailed router then reads the re-encoded
wires with false violations: its own check on a 45 x 60 um window of the
band gave 102 violations before extraction, over 10,000 of each type after
it, and 102 again once the wires copied before extraction were put back.
And the ECO's legalisation, left free, moved 192 unchanged cells (clock tree
buffers among them), which made the incremental global route take 1,375 s;
with unchanged cells locked it rerouted 438 nets in about 100 s. The ECO in
this pass extracts before it repairs and routes in the same session, so the
first lead may explain the markers of its route.

ECO in sessions of its own
--------------------------

The ECO of the second routed top extracted the layout, repaired it, routed
it and wrote its database in one session. Extraction rewrites every wire of
the block and drops the router's patches, which is why the final stage
writes its database before it extracts. The markers of that route (corner
spacing, via enclosure, four missing M2 stubs) are consistent with it. The
stage was split:

- ``flow/top/extract.tcl`` writes the SPEF in a session that writes no
  database, and the ECO reads it for both corners.
- Unchanged cells stay locked while new and resized cells are legalised.
- A second repair on the global route's estimate of every net follows the
  timing repair, since the new nets have no parasitics in the SPEF.
- The first round routes the whole top again from its guides. A second
  round, on the first round's extraction, repairs what that route moved and
  routes only its own nets, around the kept wires.

A trial of kept wires on the second top's routed database stopped in its
first router pass on DRT-1231 (no access point for
``compare_entries[583]/SE``). Run again in the same session after that net's
wires were taken up, it kept 673 violations through 40 passes. On the third
top, in a session of its own, the kept-wire round converged in seven passes
(750, 163, 108, 6, 3, 3, 0) in 1,648 s.

The whole-top route changes untouched nets. On the third top, one net
(``place8729``, BUFx5, 21 pins) went from 275.6 to 388.7 ps of slew, and
``scan_in[2]`` to tile (0, 0) went from +8.4 to -2.1 ps of hold at FF. This
is why the second round exists.

Third routed top
----------------

The third top starts again from the placed top of the split band. Three
changes reach it:

- The clock tree's slew repair now copies a driver that cannot grow onto its
  own input, so that the split pins keep the leaf's depth. Before, they were
  hung one stage below it.
- ``jet_array.sdc`` reads the view derates (0.88 early on the tiles'
  clock-to-output arcs).
- The ECO runs in rounds (two at first, three since).

==========================  ============  ============  ============  ============
figure                      second top    third top,    round 2       round 3
                                          round 1
==========================  ============  ============  ============  ============
routed setup before ECO     -18.4 ps      +6.1 ps       +16.4 ps      +15.0 ps
routed hold before ECO      -7.2 ps (FF)  -27.0 ps      -2.1 ps (FF)  +7.6 ps (FF)
slew pins before ECO        n/a           32            22            7
ECO cells added             105           76            51            11
ECO route                   whole top     whole top     own nets      own nets
router time, violations     n/a           2,702 s, 0    1,648 s, 0    1,615 s, 0
sign-off routing            FAIL (4,018)  PASS          PASS          PASS
sign-off LVS                FAIL (4)      PASS          PASS          PASS
sign-off slack              PASS          FAIL (-4.0)   PASS          PASS
sign-off slew pins at SS    17            22            7             4
flat hold at SS             -11.7 ps      +7.1 ps       +9.1 ps       +8.2 ps
flat hold at FF             +0.9 ps       -1.2 ps       +0.9 ps       +0.9 ps
clock skew, targets         134.0 ps      122.5 ps      122.5 ps      122.6 ps
==========================  ============  ============  ============  ============

The routed hold before round 1 is at SS, where the tiles' new early derate
bites; the others are at FF. The log of round 1 was overwritten by a
later session that was stopped at once, so its figures come from what was
read during the run. Round 1's sign-off figures come from a run
that was stopped after routing, LVS, slack and electrical had reported,
before its DRC, and round 2's from one stopped before its DRC, once round 3
had begun. The slack miss after round 1 was at four port-to-tile scan
inputs, and 18 of its 22 slew pins were on ``place8729``. After round 3 the
slew pins are one hold buffer of that round (``hold11125/Y``, 334.3 ps) and
three INVx1 outputs that drive tile ``halo_south_in`` pins over long wires
(320.1 to 322.2 ps), which every round's repair left over the limit.

Sign-off of the third top after its third round (``signoff run --record``)
passed every check it finished except electrical (the 4 slew pins) and
parasitics ('tool:' row): slack, routing, LVS, clocks, IR, power, equivalence,
gatesim, bench, coverage and mutants. The run was started under a time-out
of 90 minutes, which stopped it in its DRC after 215 of 258 windows, so DRC,
the record and the checks after it were not judged on this top.

The skew is still set by the readout's packet registers. Those behind
``clkslew_net_2`` and ``clkslew_net_3`` see the clock at 699 to 721 ps
(late, SS), against 650 to 680 ps for most of the band. Both buffers came
from the slew repair before the leaves were equalised, below the packet
gate. The early end is the south edge registers on ``clkslew_net_5``, at
613 ps.

Routed clock trim and driver sizing
-----------------------------------

The tree is balanced on placement estimates with clock wires at M5's
resistance. A session that timed every leaf of the third top at SS, on its
placement estimate after the tree and on the final extraction, found the
skew in three places:

- The tile pins' tree spread over 48 ps once routed, where the estimate gave
  8 ps. Row 0's pins came 32 ps later than estimated (446.2 ps) and row 2's
  15 ps earlier (398.1 ps), so the row-2 tiles' registers started at 551.8
  ps, the early end.
- Two leaves of the readout's packet registers sat behind a chain of delay
  buffers that the leaf balancing had asked for. Routed, ``clkslew_net_2``
  came 57.7 ps later than estimated, at 674.4 ps, the late end. Its first
  chain buffer takes the long branch wire from the packet gate's tree, and
  the path report gives it 115.5 ps::

       61.2   68.8   39.3 1459.4 ^ clkbuf_1_1_1_u_readout.packet_clk/Y (BUFx12f_ASAP7_75t_L)
        0.5   18.5  115.5 1575.0 ^ clkleaf_96_0/Y (BUFx2_ASAP7_75t_R)
        2.0   21.0   29.9 1604.9 ^ clkleaf_96_1/Y (BUFx2_ASAP7_75t_R)
        3.9   10.4   21.7 1626.6 ^ clkslew_2/Y (BUFx16f_ASAP7_75t_L)

- The band's leaves came about 28 ps later than estimated, evenly.

A tree built again on the same estimates would miss in the same way, so
the spread is trimmed on the routed top. ``flow/top/clock_trim.tcl`` reads
the third round's extraction at the slow corner alone (with both corners
loaded the arrivals mix them). It groups the registers by their leaf driver,
or by the pair buffer of two tiles, and plans whole delay buffers: one out
ahead of the latest groups, where a chain buffer of their own stands there,
and one in ahead of the earliest, until the spread is within 80 ps. Only
the chain buffer nearest the leaf may go. The next one takes the long wire,
and by its own delay it was worth 70 ps, far more than a step. The plan for
the third top was::

    clkslew_2 -1 clkleaf_96_1
    clkslew_3 -1 clkleaf_97_3
    clktree_pair_2_1 +1
    clktree_pair_2_0 +1
    clock trim: 4 groups moved, expected spread 573.5 to 650.4 ps, 76.9 ps

A fourth ECO round carries the plan out ahead of its repairs, so that its
setup and hold repair sees the new clock. A fifth round mends what the
fourth moved.

The slew pins had a cause of their own. With the SPEF read and no estimate
set, ``repair_design`` judges the nets that it has not touched by wire load
models (EST-0027). On the third top it saw 18 nets over the margin, none of
them the three INVx1 outputs (``_16532_``, ``_16511_``, ``_16999_``), each of
which drives 19 to 20 fF of wire, about 70 um, to one tile pin. Each round
now also sizes up, by one step, every inverter or buffer whose net has a pin
over the limit less the 10% margin on the extracted wires. In the fourth
round that took 63 drivers one size up, in the fifth 27. Most of them drive
the stream control fan-out to the tiles' pins. Those pins read 405 to 524
ps in the fourth round, although neither the STA's slew count nor
sign-off's electrical check reported them.

==============================  ============  ============  ============
figure                          round 3       round 4       round 5
==============================  ============  ============  ============
routed setup at SS before ECO   +15.0 ps      +14.1 ps      +13.3 ps
routed hold before ECO (FF)     +7.6 ps       +6.1 ps       +5.2 ps
slew pins before ECO            7             4             0
clock buffers out, in           0, 0          2, 2          0, 0
cells resized                   10            64            28
hold buffers added              4             6             4
router time, violations         1,615 s, 0    2,037 s, 0    1,471 s, 0
flat setup, hold at SS          +18.3, +8.2   n/a           +18.3, +9.4
clock spread, targets           122.6 ps      n/a           79.2 ps
clock mean, targets             589.2 ps      n/a           595.3 ps
==============================  ============  ============  ============

The routed figures before each round are the ECO session's own (both
corners loaded, extracted wires), and the resized cells include
``repair_design``'s own resizing. Round 5's log shows 64 nets touched and no wire taken up. Its
steps, run again on ``5_2_eco4.odb`` with its SPEF and a count of the nets
with wires after each step, show why: ``repair_timing -hold`` takes up the wires of 60 nets, the nets of the 28 resized drivers and of
the 4 new hold buffers, so none was left for the round's own take-up. The
router then routed them anew, from 1,551 violations in its first pass to
none.

Sign-off of the final data (``signoff run --record``, the fifth round's
fill and final stages) gives SIGNOFF OPEN: 28 checks pass, among them
electrical (worst slew 294.7 ps at SS), slack in every mode and corner,
clocks (clock-pin slew 59.6 ps at TT, port skew at most 26.2 ps), routing,
LVS, DRC on its 258 windows and IR drop, and only the parasitics 'tool:'
row is open::

    PASS  electrical   13 of 13 items passed, 194 s
    PASS  slack        36 of 36 items passed, 194 s
    PASS  drc          3 of 3 items passed, 2891 s
    SIGNOFF OPEN jet_array (not signed off): 28 passed; open: parasitics; not applicable: frozen, antenna, rebuilt, faults, record

===============  ==============  ==============
mode, corner     setup           hold
===============  ==============  ==============
func, SS         +11.9 ps        +9.1 ps
func, TT         +159.6 ps       +14.6 ps
func, FF         +235.3 ps       +7.6 ps
shift, SS        +691.5 ps       +9.1 ps
shift, TT        +793.0 ps       +14.6 ps
shift, FF        +851.5 ps       +7.6 ps
===============  ==============  ==============

IR drop is 1.01% on VDD and 1.40% on VSS against the top's share of 1.5%,
and the workload run gives 178.0 mW. Flat timing of the top with all 16
tiles passes in both modes at SS and FF (setup +18.3 ps and hold +9.4 ps at
SS, hold +0.9 ps at FF inside ``u_tile_1_2``), the targets script passes all 12
rows, the scan shift simulation passes on both seeds, and the hand-off views
pass their comparison at every corner with the same worst figures as
before. These figures come from one checkout whose stages ran at several
commits (the ECO's rounds 1 to 3 at dc13faf, the trim and rounds 4 and 5
at 2643c6e), not from one ``make signoff`` from a clean checkout. A clean
run would also size drivers in rounds 1 to 3.

Slew at the tiles' input pins
-----------------------------

The stream control pins that the sizing step read at 405 to 524 ps are one
case of a wider miss. The kit's Liberty holds every cell pin to 320 ps, but
the tile's view sets no limit on its input pins, and the top's SDC set
none either, so no repair, no STA count and no sign-off check judged a wire
into a tile. On the final data above, timed at SS alone with the extracted
wires, 23 tile input pins are over 320 ps, all of them ``cfg_in`` pins of
the column-0 tiles, the worst ``u_tile_0_0/cfg_in[26]`` at 658.4 ps. Its
driver, ``place8214`` (BUFx10), switches in 28.5 ps; the slew comes from the
trunk's own resistance, 74.4 fF of wire from the band at y = 253 um to four
tiles from y = 41 to 352 um, with 216.8 ps of wire delay, so sizing the
driver up cannot mend it. Sign-off's worst slew of 294.7 ps is that of the
cell pins alone.

The top's SDC now sets ``set_max_transition 320 [current_design]``. On the
repaired placement of the same run, with the placement estimate, 41 tile
pins read over 320 ps (worst ``u_tile_0_0/cfg_in[14]``, 511.9 ps, and
``scan_en`` of five tiles up to 458.2 ps), and ``repair_design`` with the
design's limit brings all of them to 320 ps or less. On the fourth round's
extraction, the ECO's ``repair_design`` sees 28 and mends them with 29
buffers in 27 nets. These were probes on the saved databases; the design
with the limit is built by the release run.


Release attempt with the slew limit
-----------------------------------

A ``make signoff`` from a clean clone, with ``build/`` a fresh empty link,
ran at cccc4c7, which carries the design's slew limit (3194c27) and routes
on 12 threads. The tile's lane gave the same figures as
its sign-off at c18225e, and ``signoff run --release`` on the tile gave
SIGNOFF PASS (27 checks; the lock check was not applicable there, since
that clone had no locked limits beside it). An earlier start of the same
run had stopped its tile lane: under ``make -j`` the copies of the tile's
netlist and SPEF into ``build/jet_tile/views`` ran before the Liberty
stages had made the folder, and every lane that waits on ``tile-final``
stopped with it. The copies now make their folder (cccc4c7).

The top's figures, from the flow's own reports with both corners loaded.
Each routed row gives the figures that the next ECO round reads from the
extraction before its edits:

=====================================  ==========  ==========  =========  ==========  ===========
stage                                  setup SS    hold FF     slew pins  violations  router time
=====================================  ==========  ==========  =========  ==========  ===========
global route, after repair             -6.7 ps     -4.1 ps     n/a        overflow 0  n/a
detailed route                         -17.8 ps    -27.9 ps    105        0           1,572 s
ECO round 1                            -7.5 ps     -4.3 ps     10         0           1,878 s
ECO round 2                            -7.7 ps     +8.0 ps     3          0           1,363 s
ECO round 3                            -7.7 ps     +8.1 ps     3          0           1,120 s
ECO round 4, after the trim (384f402)  +3.5 ps     +8.0 ps     3          0           1,123 s
=====================================  ==========  ==========  =========  ==========  ===========

The slew pins are now counted against the design's limit, so the tiles'
and the SRAMs' input pins are among them; the rounds' ``repair_design``
mended them to 3. The limit acts from global placement on, whose first
timing-driven repair found 379 slew misses, and the repaired top had 25,398
cells (3,468.0 um2) at global route, where the run before the limit had
25,021 (3,450.6 um2). Hold buffers rose from 5.11% to 5.52% of cell area there,
and to 6.25% after the third round, against 8%.

The setup miss that three rounds left was a stream port into tile (0, 0),
``tower_crossing[2]`` at -7.4 ps, on the stream fan-out, which is
``dont_touch`` and so beyond repair. Its budget counts from the mean
arrival at the top's own registers (sign-off's reference, taken without the
tiles), launched late at 645.9 ps with the late derate, and its capture
clock at the tile's pin came at 387.5 ps with the early one. Against the
run before the limit, the tile's pin saw the clock 30.8 ps earlier and the
reference 13.6 ps earlier. The trim's log on the third round's extraction
gives the cause as a whole: the top's own registers averaged 601.7 ps and
the tiles' registers 570.6 ps, since the band's leaves come out later than
estimated once routed and the tile pins' tree earlier. The trim now adds a
delay buffer ahead of the tile pins' root while the tiles sit more than
half a step before the top's registers, within 20 ps of the insertion
target for the mean over every register. On that data it planned one,
beside the three leaf moves that it planned before, for means of 601.5 ps
(top's registers), 594.6 ps (tiles') and 595.0 ps over every register.

That trim and the fourth and fifth rounds ran again on the same checkout at
384f402 from the third round's database and extraction, which that commit
leaves unchanged. The fourth round's setup repair then started at -10.9 ps
on the row merge's ``compare_at_least[38]``, which launches from the tiles,
and sized it to +6.8 ps. Routed and extracted after the fourth round, setup
is +3.5 ps at SS and hold +8.0 ps at FF, with 3 slew pins (the table's
last row).

The fifth round then mended one slew pin and left the top at the figures
below. ``signoff run --only slack,electrical,clocks,routing`` on its final
data (run ``jet_array_partial``) passes slack in every mode and corner
(setup +11.2 ps at SS in ``func``, hold +8.1 ps at FF), clocks (clock-pin
slew 56.8 ps at TT) and routing, and fails electrical on three pins at SS::

    FAIL  electrical   7 of 13 items passed, 118 s
            fail slew/func/SS: 3 pins over; worst u_edge_halo.g_column[1].north_delay[27]$_DFF_P_/D 0.4355 ns (at most 0.32), clktree_sram_5/A 0.3402 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 118 s
    PASS  routing      6 of 6 items passed, 393 s
    PASS  clocks       16 of 16 items passed, 822 s

Both are pins that sign-off judges only since the SDC limits the design;
the run before the limit passed electrical with its worst cell output at
294.7 ps. The first is the input of a north edge register, 102 um from the
BUFx2 that the fifth round's ``repair_design`` inserted, on the placement
estimate, to split a long wire (``wire11350``); no later round judged it.
Run again on the fourth round's database with passes of one size step on
the global-route estimate, that driver went from BUFx2 to BUFx5 and the
estimate from 481.4 to 419.4 ps: the slew is the wire's own, and sizing
cannot mend it, so those passes were not kept. ``repair_design`` on the
global-route estimate, tried on the same database, still stops with
RSZ-0074 on an untouched net (``net6964``), so the wire needs a repair of
the round's own nets, or a buffer that the round places on it. The second
is the input of
the southmost SRAM's clock buffer, at the far end of the SRAM branch's
trunk, which one BUFx12f at the column's centre drove about 190 um each
way. The SRAM branch now has a buffer at least every 80 um: the centre's
buffer feeds a chain to a buffer at each stack's centre, which feeds that
stack's three leaves. Its tree stage, run on this run's placement, builds
two segments for each stack and puts the six SRAM clock pins at 534.0 to
538.3 ps against their target of 535 ps; it has not yet been routed.

Flat timing of this final data with all 16 tiles passes in both modes at
SS and FF: setup +18.3 ps and hold +11.5 ps at SS in ``func``, hold +0.8 ps
at FF inside ``u_tile_1_2``, all 70 abutments, and the ports into the tiles
at +25.4 ps of setup at SS. The targets script passes all 12 rows: mean
insertion 595.6 ps over 52,923 ``clk`` registers, from 570.4 to 635.9 ps,
so the skew is 65.5 ps; band utilisation 51.4%; hold buffers 6.26% of the
top's cell area; SLVT 10.2% of its cells.

Port buffers in a channel
-------------------------

The electrical miss at ``u_edge_halo.g_column[1].north_delay[27]`` (D pin
at 435.5 ps at SS in the final data of the run at 384f402) was traced back
on the fourth round's database. The register sits in the north strip at
(89.0, 420.4) um. Its data comes from the port ``tower_halo_north[67]`` on
the west edge at y = 352.7 um, through the port buffer ``input2649``, which
the global placement had put in the channel below row 3, at (88.6, 319.1)
um, and then through four BUFx2 (``wire11059``, ``wire11318``,
``wire11342``, ``wire11343``) side by side beside it, one from each earlier
repair. The fifth round added a sixth beside them (``wire11350``). The last
of the chain drives 100 um north to the register. The wire cannot cross
tile (3, 0), so the global route takes it round through the band: 38.1 fF
of wire. The placement estimate takes the straight line over the tile
instead, and each repair placed its buffer on that line, which the
legaliser could only put back in the channel beside the last one.

Three things were tried on the fourth round's database in sessions of their
own, with no routing:

* Driver sizing on the global-route estimate (last session): from BUFx2 to
  BUFx5 brought the estimate from 481.4 to 419.4 ps. Not kept.
* A buffer halfway along each wire that only the global route shows over
  the limit, with ``insert_buffer -location``. The halfway point lies inside
  tile (3, 0). The legaliser put the new buffer in the north strip beside
  the register, so the long wire moved to that buffer's input: 532.9 ps on
  the global-route estimate. The command also stopped with a segmentation
  fault when it was given no names for the new cell and net. Not kept.
* At the cause, in the placement stage: a buffer or inverter in a channel
  now moves to the channel's nearer end, as logic cells already do,
  whenever a pin of its nets lies more than half a tile row past the
  channel (155083e). Only the four ``tower_halo_north`` port buffers
  qualified. They now sit in the band at x = 34 to 36 um. The legaliser put
  one of them back into the full channel end on the first try, and the
  stage's own check stopped on it; moved cells now go again, a little
  farther out, for up to four passes (two were needed).

The same check on the earlier databases of that run, which counts the cells
in a channel with a pin more than a row away, found the four port buffers
after placement and repair, and only ``wire11350`` in the final data.

The clock tree, repair and global route, run on the new placement with the
flow at 155083e (so with the SRAM branch's new trunk too), give the
figures below at global route after repair. They come from the flow's own
log, with both corners loaded:

===============================  ==============  ==============
figure                           run at cccc4c7  155083e
===============================  ==============  ==============
setup WNS, SS                    -6.7 ps         +10.3 ps
hold WNS, SS                     +3.4 ps         -7.5 ps
hold WNS, FF                     -4.1 ps         -3.4 ps
slew misses before repair        3               1
hold buffers inserted            359             224
cells                            25,398          25,257
===============================  ==============  ==============

The release run starts from a clean clone of 155083e.
