Placed top
==========

The top ran from its synthesised netlist (18,214 cells, 3,616 flops) with the
placed tile's abstract through floorplan, scan swap, power grid, global
placement with scan stitching, and detailed placement. The floorplan follows
from the tile outline: tiles of 72.576 x 99.36 um abut east to west on a row
pitch of 103.68 um, with channels of 8.64 um at the south and north edges and
4.32 um between rows. The band is 38.016 um wide, sized for 52% from the top's
synthesised area with the scan swap, the port buffers and 24% growth, and the
die is 331.776 x 427.68 um. The six SRAMs stand in one column at mid-height,
mirrored so that their pins face the array.

The first placement missed setup in ``func``:

::

  Startpoint: tower_valid (input port clocked by clk)
  Endpoint: u_crossing_tracker.count[2]$_SDFFE_PP0P_
                        400.0  400.0 v input external delay
       3   16.0   61.5   59.0  461.2 v input2877/Y (BUFx4_ASAP7_75t_R)
       1   17.6   30.0   64.7  525.9 v place9444/Y (BUFx6f_ASAP7_75t_L)
       ...
                               -91.7   slack (VIOLATED)

``tower_valid`` fans out over the die height to the four tile rows and to the
top's crossing tracker, and the placer had strung buffers along the whole
net, so the tracker saw the far end of it. The fix places the port at the
height of the tracker's logic in the band, which leaves the tile branch with
its 500 ps budget, and adds a setup repair between global and detailed
placement. The same run held the constant slot 3 of each tile's
``tower_out`` by case analysis, with its reason, and gave the reset inputs a
reference edge, which removed 1,202 unconstrained endpoints. Scan stitching
now removes the RTL's tie cells behind the port buffers of
``scan_out[35:32]``, which had left those ports with two drivers.

=============  =========  =========  ==========  ===============
run            WNS (ps)   TNS (ps)   hold (ps)   band util.
=============  =========  =========  ==========  ===============
first          -94.7      -925       +15.2       44.7%
after fix      +49.0      0          +13.3       44.3%
=============  =========  =========  ==========  ===============

Figures are at the slow corner with placement parasitics and ideal clocks,
the tiles timed by the placed abstract's model. The floorplan check passes 16
of 16 items. A trial global route of the fixed placement (50 iterations, 23 minutes)
left 212 overflow: 177 over the SRAM column, horizontal on M6, 32 in the
band, 2 in the tiles and 1 in a channel. The first placement had left 3,894.
The band's M6 straps still run at an 8.64 um pitch over the SRAMs, where the
plan keeps them sparse, so design review finding 15 stays open.
