Placed and routed tile
======================

The tile ran from the five-lane netlist (22,240 cells, 3,093 flops) through
the project's stages: floorplan on the 1.728 x 8.64 um grid, scan swap,
power grid, timing-driven global placement with the input registers fixed
beside their pins, scan stitching, detailed placement, clock tree, repair at
the slow and fast corners, global and detailed routing, fill and the final
database. Times are on four threads of a loaded machine.

==============  ===========  =======================================
stage           time (s)     result
==============  ===========  =======================================
floorplan       9            72.576 x 99.36 um, 7,211.2 um2
scan swap       0.6          3,093 DFFHQN to SDFH
power grid      17           supplies connected
placement       118          48% utilisation, setup WNS +61.9 ps
clock tree      24           setup WNS +38.6 ps, hold WNS -114.3 ps
repair          57           2,619 hold buffers
global route    260          0 overflow, 0 antenna violations
detailed route  1,965        0 violations
==============  ===========  =======================================

After repair the flow's own timing, with both corners loaded and placement
parasitics, read:

::

  corner slow: setup WNS 15.95 ps, TNS 0.0 ps, hold WNS 15.23 ps, TNS 0.0 ps
  corner fast: setup WNS 221.12 ps, TNS 0.0 ps, hold WNS 3.94 ps, TNS 0.0 ps
  cells: 26637, 3712.0 um2; hold buffers 2619, 267.2 um2, 7.20% of cell area; SLVT 27, 0.10% of cells

and after global routing, with its parasitics:

::

  corner slow: setup WNS -10.79 ps, TNS -35.5 ps, hold WNS 14.06 ps, TNS 0.0 ps
  corner fast: setup WNS 232.17 ps, TNS 0.0 ps, hold WNS 2.82 ps, TNS 0.0 ps
  cells: 26654, 3713.7 um2; hold buffers 2636, 268.9 um2, 7.24% of cell area; SLVT 27, 0.10% of cells

The hold buffers come from the tile's minimum input delay of -80 ps, which
the hold budget at the abutment sets for every input. Inputs whose register
sits beside the pin take most of them. At 7.2% of cell area they are within
the 8% target with little room.

The clock tree builder's first report shows a 168 ps setup skew between
the hop register and the merge's clock gate, which repair then covered.
Clock insertion delay and skew of the routed tile are measured by the sign-off
run, not here.
