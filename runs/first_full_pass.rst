First full pass of the top
==========================

The top ran from its synthesised netlist to GDS on the routed tile's views
(LEF, Liberty at SS, TT and FF written one corner a session from an SDC
without a driving cell, netlist and SPEF). Each stage below is a run of the
project's own Tcl that decided something; figures are at the slow corner in
``func`` unless a line says otherwise.

Placement on the routed tile's views
------------------------------------

With the M6 straps thinned over the SRAM column to one pair in four (8 of
30 kept), placement on the routed tile's views gave +25.5 ps of setup with
placement parasitics and ideal clocks (the placed abstract had given +49.0).

Clock tree
----------

The first tree left the tile and SRAM clock pins apart and let the tree
builder clock the band from the port. The band's ungated registers then saw
the clock between 470 and 680 ps::

  clk ungated: 1461 min 470.2 max 680.4 mean 578.3
  south x250 y0   51 min 679 max 680 mean 680
  north x150 y400 184 min 638 max 679 mean 669

The late ones were the edge halo registers in the south and north channels,
up to 290 um east of the band, and registers that the placer had put in the
port strip west of the SRAM column, whose leaf nets the builder's repeaters
took across the column and back. The edge registers got trees of their own,
fed from the tile pins' trunk beside their channel (after which they spread
over 17 ps), and the placement stage moves logic out of the port strip (192
cells in the next run).

The first repair then left 22 setup misses, all on ``tower_valid_in`` and
``tower_crossing_in`` of the column-0 tiles::

  u_tile_0_0/tower_crossing_in[6] (jet_tile) 1046.92 1101.20  -54.28 (VIOLATED)
  u_tile_1_0/tower_crossing_in[6] (jet_tile) 1045.74 1100.01  -54.27 (VIOLATED)

Those ports fan out from the middle of the band to the four rows and reach
the far rows about 145 ps after the port, where the tile budget allows about
100. The same run had 68 ps of setup on every path out of the tiles and
53 ps of fast-corner hold on every path into them, so the tiles' registers
now see the clock 40 ps after the band's (``tile_clock_delay``).

The specification asks for a mean insertion of 595 ps (565 to 625) over
every ``clk`` register and 100 ps of skew. The tree is therefore balanced to
absolute targets: the tiles' and the edge registers at 597.2 ps, the band at
557.2 ps, the SRAM pins at 497.2 ps. The band's leaves, which the builder left
up to 112 ps apart, are raised by delay buffers to within one buffer of the
latest; chains at the root of each part then set it.

Global route
------------

With the platform's 25% reserve on every layer, global routing of the placed
top had not cleared its overflow after 30 rounds (about 2 minutes each). A
two-round trial on the same database left 5,131 overflow, 3,206 of it over
the SRAM column, and 351 with the reserve cut to 10% on M5 to M7, which reach
no pins there. The stage now uses 25% on M2 to M4 and 10% above.

The next global route had no overflow, but it took the band's clock nets on
detours around the band's vertical congestion::

  clktree_root_out         bbox 22.2 x 208.1  guide length 326.6
  clktree_split_north_out  bbox 35.9 x 131.1  guide length 306.1
  clktree_sram_out         bbox 35.3 x 217.2  guide length 506.2

and spread the clock, at the slow corner with the router's parasitics,
against the placement estimate::

  placement: band 521.8 / 538.5 / 562.6, tile_pins 395.2 / 398.4 / 404.1
  routed:    band 548.8 / 582.3 / 662.0, tile_pins 437.7 / 468.9 / 500.0

The band, sized for 52% at 38.016 um, is now sized for 45% at 43.2 um, and
the die is 336.96 x 427.68 um. The band's ungated registers are split into
sections by height, each with a root of its own, since the builder had put
registers 200 um apart on one leaf.

The run that followed routed globally with no overflow in 3.5 minutes. After
repair at the router's parasitics: setup -20.2 ps (TNS -49.7 ps) at SS, hold
+15.6 ps at SS and +1.1 ps at FF.

Detailed route and GDS
----------------------

The first detailed route fell from 12,478 violations to 55 in four rounds
and then held between 44 and 61 for 18 more, nearly all in the east margin::

  Short M6 333.6600 49.6640 net:net82 net:VSS
  Short M6 333.4930 76.5440 inst:u_tile_0_3 net:net157
  Metal Spacing M6 336.5920 127.8080 net:VDD net:sum_out[78]

The margin, 3.456 um between the column-3 tiles and the die edge, had M6
straps on the tracks that the tiles' east pins, its buffers and the
``sum_out`` ports need. A stage between global and detailed routing now
removes those straps beside the tile rows (88 pieces, 264 vias and 76 pin
shapes); the margin keeps its rails and M5 straps, which reach the channels'
M6 straps, and the grid check passes. The next detailed route (40 rounds at
most, 24 minutes on 12 threads) ended with 3 violations::

  Short M6 (43.2000, 364.6080) net:VDD net:row_lists\[513\]
  Short M6 (43.2000, 364.6080) net:row_lists\[513\] inst:u_tile_3_0
  Metal Spacing M6 (0.0000, 217.0560) net:reg_clk net:tower_et[801]

Fill, the final database, the SPEF and the GDS (142 MB, the tile's GDS in
all 16 places and the SRAMs as empty cells, since the kit has no layout of
them) followed.

Sign-off of the top
-------------------

``signoff run signoff/jet_array.toml`` on this layout, the whole run (about
40 minutes on 10 cores; DRC took most of it). Its figures: 182.4 mW in the
workload run, 3,357.1 um2 of cells, 36,612 timed endpoints, setup -36.3 ps
and hold -3.4 ps at their worst corners::

  signoff 1.6d: jet_array (block, asap7); logs in /var/cache/jet-array-build/signoff/jet_array
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 23 s
  PASS  design       14 of 14 items passed, 27 s
  FAIL  structure    4 of 6 items passed, 34 s
  N/A   antenna      the kit has no antenna rules
  FAIL  crossings    1 of 2 items passed, 55 s
  PASS  placement    4 of 4 items passed, 137 s
  PASS  grid         7 of 7 items passed, 255 s
  PASS  equiv        6 of 6 items passed, 259 s
  FAIL  parasitics   0 of 3 items passed, 314 s
  FAIL  electrical   7 of 13 items passed, 314 s
  PASS  corners      11 of 11 items passed, 315 s
  FAIL  slack        31 of 36 items passed, 316 s
  PASS  rtl          6 of 6 items passed, 531 s
  PASS  bench        15 of 15 items passed, 533 s
  FAIL  lvs          6 of 7 items passed, 552 s
  PASS  coverage     3 of 3 items passed, 593 s
  PASS  macros       11 of 11 items passed, 842 s
  PASS  gatesim      22 of 22 items passed, 842 s
  PASS  power        4 of 4 items passed, 846 s
  FAIL  ir           0 of 2 items passed, 1087 s
  FAIL  clocks       11 of 16 items passed, 1098 s
  PASS  exceptions   3 of 3 items passed, 1098 s
  PASS  constrained  19 of 19 items passed, 1099 s
  PASS  sdc          23 of 23 items passed, 1100 s
  FAIL  routing      4 of 6 items passed, 1152 s
  PASS  mutants      2 of 2 items passed, 1867 s
  FAIL  drc          3 of 4 items passed, 2353 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL jet_array (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, lvs, parasitics, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Before that run the configuration listed neither the register map's unused
bits nor the clock and reset crossings; with them added,
``signoff run --only structure,crossings`` on the same layout passes both (7
of 7 items each). Every other failing item stands in ``signoff/pending``.

What failed, by class:

- Timing: setup -36.3 ps at SS (24 endpoints; ``tower_valid`` into the
  configuration registers) and hold -3.4 ps at FF (8 SRAM data inputs).
- Electrical: 84 pins over the 320 ps slew limit at SS.
- Clocks: port registers up to 69.9 ps from the mean (50 allowed), and 98 ps
  of clock-pin slew on 29 pins at TT (60 allowed).
- Layout: the ``row_lists[513]`` short at tile (3, 0), which LVS also finds
  as one short of VDD to VSS and the DRC deck as two bends of M6 (rule
  M6.AUX.3), the only DRC markers in the top; 18 M2 VSS rails touching the
  row-0 tiles' obstructions at their south edges.
- Power: static drop of 24.7% (VDD) and 25.1% (VSS) at SRAM bank 3,
  against the top's 1.5%.
- Parasitics: 7,848 nets without parasitics, which are the abutment nets
  between tiles (the routing check finds no open); a 'tool:' row.

Own checks on the final data
----------------------------

=======================  =========================================================
check                    result
=======================  =========================================================
flat timing, func, SS    setup -115.8 ps (3,851.7 ps in all), ports to the column-0
                         tiles; top to tile -7.2 ps; hold +0.1 ps; 70 of 70
                         abutments timed, the closest tile to top (+20.1 ps)
flat timing, func, FF    setup +93.5 ps; hold -3.4 ps (15.2 ps in all)
flat timing, shift, SS   setup +513.0 ps; hold +0.1 ps
flat timing, shift, FF   setup +738.8 ps; hold -1.9 ps (3.7 ps in all)
targets                  12 targets, 1 failed: clock skew 105.0 ps (506.4 to 611.4
                         ps, mean 572.1 ps over 52,923 clk flops)
scan shift, tile         SCAN PASS, 3,093 flops in 8 segments of 386 and 387
scan shift, array        SCAN PASS from two seeds, 53,104 flops in 36 chains (32
                         row chains of 1,544 and 1,548, top chains 3 x 1,145 and
                         181 on reg_clk), both resets across the fall of test_mode
four-state               FOURSTATE PASS, 0 unknown output samples
=======================  =========================================================

The flat timing reads the top's and the tile's final netlists with their
SPEF by instance path, one mode and corner a session. Each session also
fails on 7,854 drivers without parasitics: the nets between abutting tiles,
which have no wire at the top, and the tile nets behind them, which the
tile's SPEF covers only in part. The script does not yet tell an abutment
from an unrouted net, so every session fails on them as well as on its
slack. It times ports to the
column-0 tiles' registers 80 ps worse than sign-off times them on the tile's
view, a gap between the view and the tile's own clock tree and derates that
is for the next pass to close.

Cell area
---------

At the end of global route the top had 24,458 cells of 3,357.1 um2 (4.39%
hold buffers, 10.6% SLVT); the routed tile has 3,718.5 um2 of cells. The
outline that follows from them is the one built here: tiles of 72.576 x
99.36 um and a die of 336.96 x 427.68 um.
