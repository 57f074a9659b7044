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
