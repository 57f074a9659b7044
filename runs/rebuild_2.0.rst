Release 2.0 build
=================

This is the first build of release 2.0 from RTL: the readout parity in the
RTL, the three-slot column sort, and the tile at 36 steps with the flow
changes of the area recovery trial. It ran in the working checkout on this
machine, with the committed thread counts, from the commits named below.
It is a development build, not the release run.

The tile
--------

The tile ran from synthesis to its hand-off views at 323d051 (flow and RTL
as at 6968e30), and ``signoff run --record signoff/jet_tile.toml`` judged
and recorded it: SIGNOFF PASS, 27 passed, with DRC, LVS, equivalence,
gate-level simulation, IR drop, mutants and the bench among them. The
records of ``runs/signoff.csv`` for ``jet_tile`` are this run's. The scan
shift simulation (``make scan-shift-tile``) shifts through all 8 chains of
382 flops and passes.

Cell area by class, from ``make tile-growth`` on this build and on a clean
build of release 1.1's tile:

============================  ===========  ===========
class (um2)                   release 1.1  release 2.0
============================  ===========  ===========
synthesis netlist             3,069.5      3,040.1
synthesis buffers removed     -111.0       -99.6
scan swap                     +225.5       +222.8
clock tree                    +59.5        +59.7
port buffers                  +99.4        +53.2
placement repair buffers      +72.6        +75.2
hold buffers, input registers +148.2       +148.2
hold buffers, scan inputs     +48.6        +2.6
ties, scan port buffers,      +5.7         +5.7
resizing and the rest
routed cells                  3,617.9      3,507.8
============================  ===========  ===========

==========================  ====================  ====================
figure                      release 1.1           release 2.0
==========================  ====================  ====================
cells at synthesis          22,495                22,331
flops                       3,093                 3,056
cells placed, routed        25,687                24,560
outline                     63.936 x 99.36 um     62.208 x 99.36 um
tile area                   6,352.7 um2           6,181.0 um2
cells and taps              57.46%                57.27%
hold buffers                5.44%                 4.30%
setup, SS (global route)    +21.5 ps              +10.1 ps
hold, FF (global route)     +4.9 ps               +5.0 ps
setup, SS (sign-off)        +17.3 ps              +12.3 ps
hold, FF (sign-off)         +1.8 ps               +3.7 ps
power (sign-off)            9.06 mW               8.83 mW
IR drop (sign-off)          0.153%                0.130%
==========================  ====================  ====================

The worst hold at FF (+3.7 ps) is still a scan shift, now between two
leaves of the main tree (``window_sums.ring_second[41]`` to
``ring_first[41]``, clock 19.2 ps later at the capture). The worst setup at
SS (+12.3 ps) runs from ``list_merge.hop_list[63]`` to
``list_merge.merged_list[46]``. Each of the 726 input registers still
carries two hold cells against the -40 ps input budget, which this release
leaves as it is.

The top
-------

The top was synthesised with the parity in the RTL (18,614 cells,
2,581.9 um2) and placed on the new tile's views at 323d051: die 288.576 x
427.68 um (123,418 um2), band 36.288 um with an expected 51.7%. The
floorplan, pins, band crossing, clock tree and feed points follow the tile
by query, and the rerun exposed no constant of the old pitch. The 16
placements give one table of tile feed points, which the committed copies
now equal.

======================  ==============  =============  ===============
stage                   setup, SS       hold, FF       cells (um2)
======================  ==============  =============  ===============
repair                                                 3,520.5
global route            +11.3 ps        +1.4 ps        3,548.3
detailed route          -28.4 ps        -15.9 ps       3,548.3
first ECO round         -21.9 ps        +3.7 ps
======================  ==============  =============  ===============

Global route had no overflow and detailed routing ended with no violation.
The six endpoints short after the first ECO round are the stream control
inputs ``tower_crossing_in`` of the column-0 tiles, whose fan-out trunk the
flow draws and keeps out of repair. Read on the round's database and SPEF,
the worst one runs from the port through three ``BUFx12f`` to tile (0, 0),
whose clock pin sees the clock at 360.9 ps, against 397.6 ps at tile
(3, 0): the routed tree spreads the tile pins by 36.7 ps, and the same
path into tile (3, 0) keeps +57.7 ps. The flow's clock trim, ahead of the
fourth ECO round, is the stage that takes out that spread.

After the second and third ECO rounds the top read -23.1 ps of setup at SS
and -5.3 ps of hold at FF. The clock trim then read the routed tree at the
slow corner: 274 groups from 542.6 to 685.2 ps, a spread of 142.6 ps, with
the mean over every register at 596.8 ps. Its plan adds one delay buffer
ahead of the root and of eight band leaves, which leaves 119.2 ps, over
the 100 ps target. The tile clock pins, read on the third round's database
and SPEF (late arrival at SS), split by half of the array:

=========  ==================
row        tile clock pins
=========  ==================
0          411.2 to 413.8 ps
1          415.0 to 424.2 ps
2          451.0 to 457.7 ps
3          448.9 to 453.9 ps
=========  ==================

Rows 2 and 3 see the clock about 40 ps after rows 0 and 1, so the
imbalance lies in the band's trunk between its south and north channel
taps, not at the new pitch's column taps, which agree within 10 ps in every
row. The build was stopped after the clock trim, before the fourth ECO
round. The trunk is the next fix; the top has not reached GDS, sign-off or
the project's own checks.
