Trial synthesis and the choice of LANES
=======================================

Both levels were synthesised with OpenROAD-flow-scripts at the slow corner
(``make synth``, settings in the synthesis configuration: empty adder map,
``-noabc``, LVT and RVT for the tile, LVT, RVT and SLVT for the top, DFFHQx4
barred so that every flop maps to DFFHQN). The count is that of
``flow/synth/cell_report.tcl`` on the Yosys netlist. The top is counted with
the tile and the SRAMs as black boxes.

=========  ======  ========  ===========  =======  ======  ==========  ======
level      LANES   cells     logic cells  buffers  flops   area (um2)  SLVT
=========  ======  ========  ===========  =======  ======  ==========  ======
jet_tile   4       19,137    17,985       1,151    2,733   2,609.7     0 %
jet_tile   5       22,240    20,839       1,400    3,093   3,024.8     0 %
jet_array  4       18,532    16,612       1,918    3,609   2,511.6     19.6 %
jet_array  5       18,939    16,929       2,008    3,616   2,550.4     21.5 %
=========  ======  ========  ===========  =======  ======  ==========  ======

The specification plans 25,000 cells a tile and accepts 3 to 5 lanes. Four
lanes give 19,137 cells, 5,863 short of the plan, and five give 22,240, 2,760
short. ``LANES`` is therefore 5, and the array covers 20 eta by 72 phi towers.
Three lanes would be further off and were not synthesised. The whole array
then holds about 16 x 22,240 + 18,939 = 374,779 cells before the scan swap,
the clock trees and repair.

The top is 35% over its planned 14,000 cells. Most of it is fixed by the
plan: 256 written flags, the 384-bit read register, the 800 flops of the
edge-halo delay and the three registers of the row merge. The specification's
size check allows 1.5 times the planned cells, so this stands as a note.

The locked limits give ``cells`` as 50,000 for the tile and 28,000 for the
top, twice the specification's 25,000 and 14,000. That only widens the size
check and is recorded as a difference between the limits and the
specification.

Worst slack at synthesis, with ideal clocks and no wires, was +145 ps for
the tile (LANES 4) and +131 ps for the top.
