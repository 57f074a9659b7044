Area recovery trial
===================

Release 1.1's tile is 37 steps of the 1.728 um grid wide (63.936 um) and
holds 3,617.9 um2 of cells and 32.1 um2 of taps, 57.46% of its 6,352.7 um2.
At 36 steps (62.208 um, 6,181.0 um2) the targets script's window of 57.0 to
58.0% takes 3,523.2 to 3,585.0 um2 of cells and taps, so the tile had to
lose 65 to 127 um2. This trial decided whether it could, at placement and
global route, before the tile's RTL and outline changed. Every run below was
made on this machine with the project's tile flow on four threads, from
the same synthesis of the three-slot column sort; the baseline is a clean
build of release 1.1's tile at its commit.

Slot 3 at synthesis
-------------------

Removing sort slot 3 took 164 cells, 37 flops and 29.4 um2 off the tile's
synthesis: 22,495 cells and 3,069.5 um2 before, 22,331 cells and
3,040.1 um2 after. At global route that is 20.0 um2 (run A against the
baseline below), less than half of what was planned for it, so the rest had
to come from the growth after synthesis.

Growth by class
---------------

``flow/check/growth.tcl`` classes every cell of each stage's database
against the synthesis netlist by its origin (names kept from synthesis,
the scan swap, port buffers, the placement repair, the clock tree, the hold
repair and the ties), and stops if the classes do not add up to a direct
count. On the baseline:

=============================  ==========  ===========
class                          area (um2)  of synthesis
=============================  ==========  ===========
synthesis netlist              3,069.5
synthesis buffers removed      -111.0      -3.6%
scan swap                      +225.5      +7.3%
hold buffers                   +196.9      +6.4%
port buffers (727 in, 634 out) +99.4       +3.2%
placement repair buffers       +72.6       +2.4%
clock tree                     +59.5       +1.9%
ties and scan port buffers     +5.6        +0.2%
resizing                       0
routed                         3,617.9     +17.9%
=============================  ==========  ===========

The hold buffers serve two endpoint classes. The 726 input registers carry
two ``HB4xp67`` each (148.2 um2): at FF each needs about 70 ps against the
-40 ps input budget, the capture clock, the uncertainty and the margin, and
one cell gives about 36 ps. The scan inputs carry 476 (48.6 um2), and 446 of
the 465 placed at repair sit on shifts between two clock trees. The stitch
walked each band by location only, so it mixed the main tree with the five
clock-gated ones, whose paths part at the root and share no clock path.
Before repair at FF, 446 of the 587 hops between trees missed the 5 ps
margin, against 7 of the 2,498 hops within one tree. The worst hold of the
released tile (+1.8 ps) and of release 1.1's flat timing (+0.8 ps) are both
such hops.

The input budget is left as it is, since it stands on the top's launches
into column 0 and the skew between tile pins, neither of which this trial
measures. Uncertainty, on-chip variation and the hold margin are unchanged.

Measures
--------

Two measures were tried beside slot 3, each at a cause:

- Output port buffers. Synthesis drives every tile output through an
  inverter or a buffer behind its register, and ``buffer_ports`` added a
  second ``BUFx2`` at each of the 634 outputs (46.2 um2). The output hold
  check kept at least +40.5 ps at FF with them. Input buffers stay: without
  them each input register needed more hold cells than the buffer saved
  (run C).
- Scan order by clock net. Each band of the stitch now walks the flops of
  one clock net after another, westmost net first, and each net's flops in
  the serpentine order as before.

Runs
----

All at 62.208 x 99.36 um with 1,100 taps (32.1 um2), except the baseline.
Area is cells after the global route's repair, utilisation counts cells and
taps, setup is at SS and hold at FF from the flow's report after that
repair.

========  ==============================  =========  =========  =======  ===========  ========  =======
run       change                          placed     routed     hold     utilisation  setup     hold
                                          (um2)      (um2)      buffers               (ps)      (ps)
========  ==============================  =========  =========  =======  ===========  ========  =======
baseline  release 1.1, 37 steps           3,389      3,617.9    1,929    57.46%       +21.5     +4.9
A         slot 3 removed                  3,366      3,597.9    1,961    58.73%       +15.0     +3.6
B         A, no output port buffers       3,325      3,544.3    1,832    57.86%       +12.3     +4.4
C         A, no port buffers              3,311      3,559.5    2,096    58.11%       +2.4      +2.7
D         B, scan bands by clock net      3,325      3,507.8    1,477    57.27%       +10.1     +5.0
========  ==============================  =========  =========  =======  ===========  ========  =======

The placed column is the placer's design area with taps. Release 1.0's
growth from placement to route (3,389 to 3,650.0 um2 with taps, 7.7%)
projects B and D at about 3,581 um2 of cells and taps, 57.9%, inside the
window; the projection does not see the hold repair, which global route
then measured. Before its repair, global route read setup at -28.4 ps (A),
-4.5 ps (B), -24.2 ps (C) and -5.9 ps (D), and the repair's resizing and
flavour swaps closed each. Run A, with slot 3 alone, stays over 58%.

Decision
--------

Go, with run D: the tile is 36 steps wide, 3,507.8 um2 of cells at global
route, 57.27% with its taps. Against release 1.1 it recovers 110.1 um2 of
cells: 20.0 um2 with slot 3 and its insertion logic (A against the
baseline), 53.6 um2 with the output port buffers (B against A, 46.2 um2 of
buffers and 129 hold buffers fewer) and 36.5 um2 with the scan order (D
against B, 355 hold buffers fewer). The outline stage now takes the 15.4% growth that run D measured from synthesis
to global route.
