Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) in ``func`` unless the row says otherwise. Placed figures use
placement parasitics and ideal clocks; routed figures use the router's
parasitics. Hold is at the fast corner after repair. The area column is
standard-cell area without fill.

=====================  =========  ==============  ========  =========  =========  ========  ======  ==========
run                    level      stage reached   WNS (ps)  TNS (ps)   hold (ps)  overflow  DRC     area (um2)
=====================  =========  ==============  ========  =========  =========  ========  ======  ==========
trial synthesis, L=4   jet_tile   synthesis       +145      0          n/a        n/a       n/a     2,609.7
trial synthesis, L=5   jet_tile   synthesis       n/a       n/a        n/a        n/a       n/a     3,024.8
trial synthesis, L=5   jet_array  synthesis       +131      0          n/a        n/a       n/a     2,550.4
first placement        jet_tile   placement       +45.6     0          -70.6      n/a       n/a     3,366.9
first placement        jet_array  placement       -94.7     -925       +15.2      n/a       n/a     2,982.4
tile to route          jet_tile   detailed route  -10.8     -35.5      +2.8       0         0       3,713.7
top placement, fixed   jet_array  placement       +49.0     0          +13.3      n/a       n/a     2,982.4
tile sign-off          jet_tile   GDS             +11.4     0          +2.1       0         0       3,718.5
top on tile views      jet_array  placement       +25.5     0          n/a        n/a       n/a     n/a
top first tree         jet_array  repair          -54.3     -766       +5.2       n/a       n/a     3,336.5
top, 0.25 reserve      jet_array  global route    n/a       n/a        n/a        >0        n/a     n/a
top, 38 um band        jet_array  global route    -276.5    -7,701     -119.8     0         n/a     n/a
top, 43.2 um band      jet_array  global route    -20.2     -49.7      +1.1       0         n/a     3,357.1
top, first route       jet_array  detailed route  n/a       n/a        n/a        0         55      3,357.1
top sign-off           jet_array  GDS             -36.3     -519       -3.4       0         3       3,357.1
tile, closure outline  jet_tile   GDS             +17.3     0          +1.8       0         0       3,617.9
top, 34.56 um band     jet_array  repair          -8.1      -141       +7.5       n/a       n/a     3,570.0
top, 36.288 um band    jet_array  global route    +8.0      0          +0.6       17,732    n/a     3,443.8
top, split band        jet_array  global route    -0.3      -0.3       +8.0       0         n/a     3,467.3
top, split band        jet_array  detailed route  -45.8     -251       +1.75      0         0       3,467.3
top, split band        jet_array  GDS, no ECO     -30.4     -103       -8.9       0         0       3,467.3
split band, run 2      jet_array  detailed route  -18.4     -18.4      -7.2       0         0       3,448.1
split band, run 2      jet_array  GDS after ECO   +7.2      0          +6.3       0         19,969  3,460.4
split band, run 3      jet_array  global route    -0.9      -0.9       -6.3       0         n/a     3,450.6
split band, run 3      jet_array  detailed route  +6.1      0          -12.1      0         0       3,450.6
run 3, ECO round 2     jet_array  GDS after ECO   +14.8     0          +6.4       0         n/a     3,463.5
run 3, ECO round 3     jet_array  GDS after ECO   +11.7     0          +6.1       0         n/a     3,464.2
run 3, ECO round 5     jet_array  GDS after ECO   +11.9     0          +7.6       0         0       3,466.8
slew limit             jet_array  global route    -6.7      -10.1      -4.1       0         n/a     3,468.0
slew limit, ECO 3      jet_array  detailed route  -7.7      -11.0      +8.1       0         0       3,498.3
slew limit, ECO 5      jet_array  GDS after ECO   +11.2     0          +8.1       0         n/a     3,498.9
release run            jet_array  global route    +10.3     0          -3.4       0         n/a     3,453.6
release run            jet_array  detailed route  +13.7     0          -11.4      0         0       3,453.6
release run            jet_tile   GDS             +17.3     0          +1.8       0         0       3,617.9
release run            jet_array  GDS after ECO   +23.5     0          +6.8       0         0       3,470.6
readout parity ECO     jet_array  GDS after ECO   +15.1     0          +5.8       0         0       3,538.8
readout parity ECO 6   jet_array  GDS after ECO   +14.2     0          +6.3       0         0       3,539.0
release 1.1 run        jet_array  GDS after ECO   +14.2     0          +6.3       0         0       3,539.0
trial A, 36 steps      jet_tile   global route    +15.0     0          +3.6       0         n/a     3,597.9
trial B, 36 steps      jet_tile   global route    +12.3     0          +4.4       0         n/a     3,544.3
trial C, 36 steps      jet_tile   global route    +2.4      0          +2.7       0         n/a     3,559.5
trial D, 36 steps      jet_tile   global route    +10.1     0          +5.0       0         n/a     3,507.8
2.0 build              jet_tile   GDS             +12.3     0          +3.7       0         0       3,507.8
2.0 build              jet_array  global route    +11.3     0          +1.4       0         n/a     3,548.3
2.0 build              jet_array  detailed route  -28.4     -57.6      -15.9      0         0       3,548.3
2.0 build, ECO 3       jet_array  detailed route  -23.1     -52.5      -5.3       0         n/a     n/a
2.0 second build       jet_tile   GDS             +12.5     0          +3.7       0         0       3,507.8
2.0 second build       jet_array  global route    +22.2     0          -3.8       0         n/a     3,521.5
2.0 second build       jet_array  detailed route  -23.8     -46.0      -8.3       0         0       3,521.5
2.0 second, ECO 4      jet_array  detailed route  +11.2     0          +4.0       0         0       3,534.3
2.0 second, ECO 5      jet_array  GDS             +11.2     0          +8.0       0         0       3,534.9
2.0 second, slew       jet_array  GDS             +11.2     0          +8.0       0         0       3,534.9
=====================  =========  ==============  ========  =========  =========  ========  ======  ==========

Records: Trial synthesis and the choice of LANES; Placed and routed tile;
Placed top; First full sign-off of the tile; First full pass of the top;
Closure pass; Release 1.0; Readout parity ECO; Release 1.1; Area recovery
trial; Release 2.0 build; Release 2.0, second build. The closure pass's tile row gives sign-off's figures; its top
rows give the flow's figures after repair (placement parasitics), and the
36.288 um band's overflow is that of a three-round diagnostic route, since
the stage's own route was stopped after 80 rounds. The
top's global-route rows give the router's figures before repair for the 38 um
band (its run stopped there) and after repair for the 43.2 um band; the
0.25-reserve run was stopped after 30 rounds with overflow left. The
sign-off row gives sign-off's figures, with DRC as the router's count. The tile's routed WNS is the flow's figure at global route; the
sign-off figures are in the README.

The split band's rows: global route after its repair (flow's figures),
detailed route as extracted with the SDC read on the SPEF, and the GDS rows
from sign-off, whose DRC column is then the deck's marker count (the ECO's
route left 19,969 markers in the band; the route stage's database before it
had none). The third run's rows give the flow's figures at global route and
as extracted before the ECO, and sign-off's figures after the ECO's second,
third and fifth rounds (the fifth after the routed clock trim, with DRC
passing on sign-off's 258 windows).

The pictures in this folder come from the flow's picture stages (the tile's
placed and routed pictures and the top's placed one) and are reduced in
colours with ImageMagick to keep them small. ``jet_array_eco_routed.png``
is drawn by ``make eco-picture`` (``flow/eco/picture.tcl``) from the ECO's
sixth run, as an SVG converted by ImageMagick.

The slew-limit rows are the clean-clone build at cccc4c7, with the clock
trim and ECO rounds 4 and 5 at 384f402 (run record Closure pass, Release
attempt with the slew limit): global route after its repair and the third
round as extracted (the flow's figures), and the final row from sign-off's
slack check alone, whose area is the flow's.

The release rows are the clean-clone ``make signoff`` at 155083e (run
record Release 1.0): global route after its repair and the route as
extracted before the ECO (the flow's figures), and the GDS rows from each
level's ``signoff run``.

The readout parity rows are the fourth run of the ECO stage, at 52d1354,
and its sixth, at ad1e3bf, each on release 1.0's top, with sign-off's
figures; their DRC column is the deck's count on sign-off's 258 windows
(run record Readout parity ECO).

The second build's rows of release 2.0 (run record Release 2.0, second
build): the tile's GDS row from its ``signoff run``; the top's global route
after its repair and its detailed route as extracted (the flow's figures,
hold at FF); the fourth ECO round as the fifth reads it on the extracted
top; and the GDS rows from the top's two ``signoff run`` passes, before
and after the clock-slew stage, whose hold is sign-off's least over all
corners and whose DRC column is the deck's verdict on its 250 windows.
