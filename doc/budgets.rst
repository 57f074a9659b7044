Tile port budgets
=================

The tile is hardened and timed alone, so every one of its pins has a budget
that the array must meet outside it. Like every budget of the project, a tile
budget counts from the mean clock arrival at the tile's own registers. The
numbers below follow from the clock plan and from the port budgets of
``jet_array``, and they hold in every tile position.

Figures used
------------

=============================================  ===========  ==================================
figure                                         value        source
=============================================  ===========  ==================================
``clk`` period, ``func``                       1000 ps      clock plan
``clk`` period, ``shift``                      10000 ps     clock plan
skew between tile clock pins                   30 ps        clock plan
skew inside a tile                             40 ps        clock plan
skew between tile clock pins, as built         5 ps         designed tree, pins within 0.5 ps
                                                            at SS in the first full pass
skew inside a tile, as built                   25 ps        22.5 ps in the first full pass
on-chip variation on unshared clock branches   30 ps        5% early and 5% late on about
                                                            300 ps
array input budget, streams and bus, ``func``  400 ps       Specification, Timing budgets
array budget, every port, ``shift``            4000 ps      Specification, Timing budgets
port buffer and route across the band          about 100 ps floorplan, band about 30 um wide
``SDFHx1`` clock to QN, fast corner            22.9 ps      kit Liberty, SLVT, least slew
                                                            and load
=============================================  ===========  ==================================

The two skews of the clock plan set the setup side. The hold side uses the
skews of the tree as built, since a hold budget taken from the plan's
figures put about 470 ps of hold buffers at the slow corner on inputs that
meet their capture register close to the pin, and the first full pass still
left at least 108 ps of hold slack at every abutment at the fast corner.

Inputs
------

The latest input is the port case of tile (r, 0). A stream or bus bit leaves
the array's port 400 ps after the clock and crosses the port buffers and the
band, so it reaches the tile's west pin about 500 ps after the clock. A
neighbour's output arrives earlier than that (see Outputs), so 500 ps is the
latest input on every edge. In ``shift`` the same route after the 4 ns port
budget gives 4100 ps.

The earliest input is a neighbour's clock-to-output less the hold budget at
the abutment. The hold budget is the skew between tile pins and the skew
inside a tile as built, and the variation on the unshared branches,
5 + 25 + 30 = 60 ps. The fastest scan flop of the kit gives its QN 22.9 ps
after the clock, so the earliest input is 22.9 - 60 = -37 ps, taken as
-40 ps. The hold budget does not depend on the period, so ``shift`` has the
same figure.

A negative earliest input means that the tile itself delays an input that
meets its capture register close to the pin. Slot 0 and the halo do so, and
their hold buffers are placed inside the tile.

Outputs
-------

An output must reach the neighbour in time for the latest input that the
neighbour was closed against, less the same 100 ps of skew and variation
between the two tiles. The required output delay is therefore the period
less the latest input plus 100 ps, 1000 - 500 + 100 = 600 ps in ``func`` and
10000 - 4100 + 100 = 6000 ps in ``shift``. An output is then stable 400 ps
after the clock in ``func``, and the neighbour sees it by about 500 ps, which
is the latest input above.

The port case agrees. ``sum_out`` and ``scan_out`` of tile (r, 3) reach the
array's east ports, which must be stable 550 ps after the clock in ``func``
(the 450 ps budget). The tile's 400 ps leaves 150 ps for the east margin
buffers.

No output may change before the tile's mean clock arrival, which is an
earliest output of 0 ps. A neighbour then sees the change no earlier than
-35 ps (the pin skew and the variation), inside the -40 ps budget.

Budgets
-------

=======  ===============  =============  ================  ====================
mode     input earliest   input latest   output earliest   output delay (max)
=======  ===============  =============  ================  ====================
func     -40 ps           500 ps         0 ps              600 ps
shift    -40 ps           4100 ps        0 ps              6000 ps
=======  ===============  =============  ================  ====================

Every tile input is driven by ``BUFx4_ASAP7_75t_R`` and every output loads
5 fF, as at the array. The driving cell is set apart from the rest of the
tile's constraints, because the tile's timing views are written without it.
``scan_en`` and ``test_mode`` are held by case analysis in both modes at
sign-off. The flow leaves them free and times them with the other inputs, so
that the scan paths also get hold repair.
