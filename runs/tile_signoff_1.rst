First full sign-off of the tile
===============================

``signoff run`` took the routed tile (the run recorded in Placed and routed
tile) through every check, with a configuration equal to the project's except
that its database and GDS were those of that run's folder. It ran for about
16 minutes beside other jobs.

::

  FAIL  electrical   7 of 13 items passed, 242 s
          fail slew/func/SS: 49 pins over; worst _39916_/A 0.4498 ns (at most 0.32), _39915_/A 0.4497 ns (at most 0.32)
  FAIL  slack        29 of 30 items passed, 242 s
          fail setup/func/SS: -0.004209 ns (at least 0), tower_in[277] to stream.forward[177]$_DFF_P_/D; 3 of 6191 endpoints miss, by 0.005914 ns in all
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for jet_tile: run once with --record, and commit it
  SIGNOFF FAIL jet_tile (not signed off): 24 passed; failed: slack, electrical, record

Lock, size, structure, design, placement, grid, equivalence, LVS, crossings,
RTL match, parasitics, corners, routing, bench, exceptions, constrained,
clocks, SDC, coverage, power, gate-level simulation, IR drop, mutants and DRC
passed.

============================  =========
figure                        value
============================  =========
setup slack, func, SS         -4.2 ps
hold slack, FF                +0.9 ps
clock arrival, SS             184 ps
clock skew                    22 ps
clock slew                    28.5 ps
cell area                     3,713.7 um2
utilisation                   52.2%
power, typical                9.37 mW
static IR drop                0.145%
============================  =========

The three setup misses are input paths from the west stream pins to the
forward registers, against the 500 ps latest-input budget, and miss by at
most 4.2 ps in all. The slew misses sit on a few high-fanout nets that the
repair after global route did not rebuffer. Both are for an ECO on the routed
database. The record check needs a run with ``--record``, which waits for a
clean run. These three items stand in the pending list.

Second run
----------

The repair stage was reworked: hold cells are swapped to LVT at global route
instead of after detailed routing (the post-route swap broke six nets), the
tie cells are split by fanout, and the hold-buffer cells HB4xp67 are freed for
hold repair only. The rebuilt tile read setup +11.5 ps at SS and hold +2.1 ps
at FF, with 7.24% of cell area in hold buffers, 183 ps of clock insertion at
SS and 22.5 ps of register skew. Sign-off then failed only on the two pending
rows for setup and slew, which no longer failed and were removed, and on the
record of figures, which stays pending.
