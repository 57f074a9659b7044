Integration notes
=================

``jet_array`` is a hard block of the Level-1 calorimeter jet processor on
ASAP7. It sits east of the link and output blocks, which it faces on its west
edge, and west of the energy-sum block, which takes the tower-sum bus from its
east edge. It contains 16 hardened ``jet_tile`` instances in a 4 x 4 array and
a control band on the west side with six ``fakeram_256x64`` SRAMs. Ports,
formats and registers are defined in the Interface document.

These notes are those of release 1.1, and Release 2.0 below gives the
figures of release 2.0's second build. Release 1.1's top is release 1.0's routed top
with the readout parity ECO (run record Readout parity ECO), which adds the
parity bits of the readout header (see Readout header below). It changes no
port, pin, outline or tile of release 1.0, and moves, resizes or removes
none of its cells; only the fill is drawn again. Its tile is release
1.0's, whose LEF, Liberty and netlist equal release 1.0's by their SHA-256
values.

Figures of the ECO's top come from the release run of 1.1, one ``make
signoff`` from a clean clone of 03e59bb (the run record Release 1.1),
unless a line names another run. Its final netlist and DEF equal those of
the ECO's sixth run in a checkout of ad1e3bf byte for byte, and its
sign-off and own checks gave the same figures as that run. Figures of
the tile and of what the ECO does not change (outline, pins, supply grid,
``reg_clk`` tree) come from the release run of 1.0, one ``make signoff``
from a clean clone of 155083e (the run record Release 1.0). The outline
and pin tables were written by ``make integration-pins`` from that run's
final databases. The top is not signed off: the README lists the open
item.

Release 2.0
-----------

Release 2.0 is not released. It rebuilds both levels from RTL with the
readout parity in it, a tile of 36 steps, the register reset carried into
the configuration transfer and the ``shift`` constraints that clock every
flop (README, Release 2.0). Its second build (the run record Release 2.0,
second build) gives the figures below; the sections after this one keep
those of release 1.1 until release 2.0's run. Its port names, budgets,
pin layers and supply grid are those of release 1.1.

==========================================  ========================  ==========================
item                                        release 1.1               release 2.0, second build
==========================================  ========================  ==========================
die                                         295.488 x 427.68 um       288.576 x 427.68 um
tile                                        63.936 x 99.36 um         62.208 x 99.36 um
utilisation, tile and band                  57.5%, 51.2%              57.3%, 51.6%
mean ``clk`` insertion, range               597.8 ps, 569.3 to 637.8  610.9 ps, 592.0 to 686.4
skew over every ``clk`` register            68.5 ps                   94.4 ps
setup, ``func``, SS / TT / FF               +14.2 / -- / +237.9 ps    +11.2 / +163.4 / +240.3 ps
hold, ``func``, SS / TT / FF                +21.5 / -- / +6.3 ps      +8.0 / +12.0 / +8.1 ps
setup and hold, ``shift``, SS               +695.9, +25.9 ps          +702.4, +8.0 ps
setup and hold, ``shift``, FF               +853.0, +8.6 ps           +856.5, +8.1 ps
tile, ``shift``, SS and FF                  not timed in full         +3,678.6, +23.2 ps; +3,830.4, +3.7 ps
scan flops, chains                          53,110 in 36              52,521 in 36
shift cycles on ``clk`` and ``reg_clk``     1,548 and 181             1,528 and 182
IR drop of the top, VDD and VSS             1.08%, 1.41%              1.21%, 1.43%
power at TT                                 178.2 mW                  174.6 mW
==========================================  ========================  ==========================

The top's sign-off on this data reads SIGNOFF OPEN, with 28 checks passed
and the parasitics check open on its 'tool:' row (README, Tools). The
skew of 94.4 ps and the latest register at 686.4 ps are those of three
readout registers behind the buffer that the flow's clock-slew stage moved
to take their clock pins under 60 ps of slew; before the move the skew was
71.8 ps.

Timing figures of 2.0 are those of the top's sign-off and, for the tile's
``shift`` mode, of the read-back of its hand-off SDC (``make
handoff-readback``); release 1.1's come from
the text below, its ``shift`` figures from the read-back of its hand-off
SDC, and -- marks a figure that these notes did not give. Release
1.1's ``shift`` figures were timed with ``scan_en`` held at its port, which
leaves every flop behind a clock gate without a clock: the 2.0 tile has 671
such flops, and held so, its ``shift`` reports time 2,385 of its 3,056
register pins. The 2.0 constraints hold only the scan flops' SE pins, and
every flop is timed in ``shift`` at both levels.

Scan chains of 2.0: each of the 32 row chains is four tile segments of
382 flops, 1,528 flops, output not inverted. The top chains 32 and 33 hold
1,148 flops each (not inverted) and chain 34 holds 1,147 (inverted); chain
35 on ``reg_clk`` holds 182 (not inverted). The test mode sequence below
then shifts 1,528 cycles on ``clk`` and 182 on ``reg_clk``. These are the
lengths and polarities of the scan shift simulation on the second build's
final netlists.

The hand-off comparison passes at every corner on both levels of 2.0. The
view that comes nearest its layout is the tile's slow view at
``list_out[83]``, whose hold reads 0.5 ps kinder than the layout against the
tolerance of 5 ps; at every other corner and level each view is less kind
than its layout at every port.

Outline and pins
----------------

The die is 295.488 x 427.68 um (126,374 um2) with its origin at the lower
left corner. The control band takes the west 36.288 um, the 4 x 4 tiles of
63.936 x 99.36 um abut east of it, and a margin of 3.456 um is left at the
east edge. On this data the targets script reads 57.5% utilisation in the
tile and 51.2% in the band.

Every signal pin sits on a routing track of M4 (48 nm pitch) or M6 (64 nm
pitch), both horizontal, on the west or east edge, 0.24 um deep and as wide
as the layer's minimum width. Neighbouring pins of one layer and edge leave
at least one free track between them. The north and south edges have no pins.
The SRAMs block M4 across the two stacks (y = 3.8 to 133.3 um and 293.2 to
422.7 um, halos included). The only west M4 pins beside the stacks are 973 of
the 1,600 ``tower_et`` pins. At the heights of the SRAMs their wires leave M4
within 3.4 um of the edge, west of the SRAMs (x = 3.456 um). M6 pins keep
clear of the M6 supply straps on both edges.

====================================================  ====  =====  ==============  ==============
ports                                                 edge  pins   layers          y (um)
====================================================  ====  =====  ==============  ==============
``tower_et``                                          west  1,600  M4              8.7 to 418.9
``tower_halo_south``                                  west  160    M6              8.9 to 132.4
``tower_halo_north``                                  west  160    M6              293.5 to 418.2
``tower_valid``, ``tower_crossing``                   west  9      M4 7, M6 2      212.1 to 213.7
``sum_in``                                            west  192    M4 1, M6 191    12.4 to 341.1
``cand_valid``, ``cand_crossing``, ``cand_data``      west  393    M4 152, M6 241  133.6 to 293.1
``l1a``, ``l1a_crossing``                             west  9      M4 4, M6 5      188.0 to 190.0
``ro_data``, ``ro_valid``, ``ro_last``, ``ro_ready``  west  67     M4 29, M6 38    190.3 to 208.0
``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``        west  4      M4 3, M6 1      208.2 to 214.1
``csr_*``                                             west  83     M4 41, M6 42    214.3 to 241.5
``scan_en``, ``test_mode``                            west  2      M6              208.7 to 209.0
``scan_in[35:0]``                                     west  36     M4 2, M6 34     105.8 to 418.9
``scan_out[35:32]``                                   west  4      M4 3, M6 1      210.9 to 211.9
``sum_out``                                           east  192    M4 4, M6 188    12.4 to 341.1
``scan_out[31:0]``                                    east  32     M6              105.8 to 418.9
====================================================  ====  =====  ==============  ==============

The exact place of every pin is in the LEF abstract.

The tile's LEF is handed off as well. Its pins pair edge to edge with its
neighbours' on the same track, except the eight ``list_crossing_out`` pins
on the west edge and ``clk`` and ``scan_en`` on the south edge, which have
no partner. A row's pin count covers both of its edges.

=============================================================  ==========  ====  ======  ==============
ports                                                          edge        pins  layers  range (um)
=============================================================  ==========  ====  ======  ==============
``tower_in``, ``tower_out``                                    west, east  800   M4      y 0.1 to 99.2
``tower_valid_*``, ``tower_crossing_*``, ``sum_*``, ``cfg_*``  west, east  178   M6      y 0.1 to 33.8
``list_*``, ``scan_in``, ``scan_out``                          west, east  338   M6      y 34.1 to 99.2
``halo_north_*``                                               north       80    M5      x 2.3 to 23.2
``halo_south_*``, ``clk``, ``scan_en``                         south       82    M5      x 2.3 to 32.0
=============================================================  ==========  ====  ======  ==============

``make integration-pins`` writes both tables and the outlines from the final
databases of the two levels into ``build/handoff/pin_tables.rst``.

Routing layers and what the chip may route over the block
---------------------------------------------------------

The tiles route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
the supply mesh alone. The block's LEF abstract obstructs every layer from
M1 to M9 over the whole outline, so the chip may route no signal and no
supply over the block. Signals reach the pins from outside the west and east
edges on the pins' own layers. Supply enters only through bumps on the M9
straps (see Supply), by V9 from the Pad layer.

Readout header
--------------

The readout's packets, ports and handshake are those of release 1.0
(Interface, Level-1 accept and readout). Release 1.1 fills bits 9 to 15 of
the header word, which release 1.0 sends as 0:

=========  ==========================================================
bits       field
=========  ==========================================================
[7:0]      accepted crossing number
[8]        stale
[14:9]     bit 8+k: even parity of data word k, for k = 1 to 6
[15]       parity of header bits ``[8:0]``
[63:16]    0
=========  ==========================================================

Bit 8+k is the XOR of the 64 bits of data word k as it is sent, so that the
word and its bit together hold an even number of ones. A stale packet sends
zero data words and 0 in bits ``[14:9]``, and bit 15 still covers its
crossing number and stale bit. Release 1.0's zeros fail that check
wherever a word or header bits ``[8:0]`` hold an odd number of ones, so a
receiver that checks the parity must know which release it reads.
The header leaves the same output register as before, so the readout's
output budget and latency are unchanged.

Clocks
------

``clk`` runs at 1.0 GHz. Its insertion delay inside the block is designed to
595 ps at the slow corner, as the mean over every ``clk`` register of the top
and the 16 tiles, with 565 to 625 ps accepted and at most 100 ps of skew. The
link block has the same insertion, so the chip's clock tree must bring the
clock to the ``clk`` pins of both blocks at the same time. Every port budget
counts from the mean clock arrival at the block's registers.

==========================================  ============  ====================
item                                        designed      final data
==========================================  ============  ====================
mean insertion, every ``clk`` register      595 ps        597.8 ps
range of insertion                          565 to 625    569.3 to 637.8 ps
skew over 52,929 ``clk`` registers          100 ps        68.5 ps
==========================================  ============  ====================

The clock figures come from the targets script, flat over the top and all 16
tiles at SS, on the ECO's final data (release 1.0: mean 597.7 ps, 569.2 to
636.6 ps, skew 67.4 ps over 52,923 registers). The six parity registers
hang on a leaf buffer of their own, a copy of the nearest leaf buffer of
the packet clock on the same input. The tree clocks the band's
registers, the edge registers and the tiles' registers to one target and
the SRAM clock pins 60 ps before them. Because the routed wires move the
arrivals, the fourth ECO round trims the routed tree from the extracted
arrivals. In release 1.0's release run it put one delay buffer ahead of
``clktree_root`` (the run record Release 1.0); the ECO keeps that tree.

``reg_clk`` runs at 100 MHz and is asynchronous to ``clk``, so no phase
relation to any other clock is needed. Its small tree sits in the band next
to the register block and clocks 181 registers. Timed at SS on the release
run's hand-off netlist and SPEF with the ``func`` SDC, its insertion is
111.5 ps on average (107.4 to 115.7 ps), so its skew is 8.3 ps. The chip needs no insertion
match for ``reg_clk``. In scan shift both clocks run at 10 ns.

Port budgets
------------

Each budget is the time after the ``clk`` edge at the block's registers (the
mean insertion above) by which an input must be stable at its pin, or at
which an output is stable. Register port budgets count from the mean
``reg_clk`` arrival.

=======================  ===========  ============  ===========  ============
interface                func input   func output   shift input  shift output
=======================  ===========  ============  ===========  ============
tower streams            400 ps                     4 ns
tower-sum bus            400 ps       450 ps        4 ns         4 ns
candidates                            500 ps                     4 ns
accept                   550 ps                     4 ns
readout                  450 ps       450 ps        4 ns         4 ns
register port            4 ns         4 ns          4 ns         4 ns
scan ports               400 ps       450 ps        4 ns         4 ns
=======================  ===========  ============  ===========  ============

Input minimum delays are 0 and output minimum delays are 0, in both modes.
Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 5 fF load, so a port with a weaker driver or a larger load needs a
buffer outside the block. The SDC of each mode also holds every pin of the
block to 320 ps of slew (``set_max_transition`` on the design), the pins of
the tiles and the SRAMs among them, so the chip's driver must bring each
input pin within the same 320 ps. ``rst_n`` and ``reg_rst_n`` are bounded by a
maximum delay of 1.0 ns from their pins to the first synchroniser stage and
have no hold requirement.

The top's sign-off meets these budgets in both modes at SS, TT and FF. On
the ECO's data its least setup slack, +14.2 ps at SS in ``func``, is inside
the readout, from ``word_index[1]`` to the ``ro_data[4]`` register, whose
net the ECO loads with its header logic (release 1.0: +23.5 ps, from
``tower_valid`` into the configuration transfer). Flat timing of the top
with all 16 tiles gives at least +30.2 ps of setup from the ports into the
tiles.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released
asynchronously, since each passes a two-flop synchroniser inside the block.
The reset's own clock must run while it is asserted, because the reset then
acts synchronously.

=============  ================  ==========================================
reset          minimum length    made of
=============  ================  ==========================================
``rst_n``      4 ``clk``         4 acting cycles, 2 cycles after the input
``reg_rst_n``  4 ``reg_clk``     4 acting cycles, 2 cycles after the input
=============  ================  ==========================================

Either reset may be applied alone, and the other domain carries on. A reset
takes effect two cycles after it is asserted and ends two cycles after it is
released. The tower-sum bus is not reset and passes through both resets
unchanged. What each reset clears is listed in Interface, Resets.

Test mode
---------

``test_mode`` holds both synchronised resets inactive, so the state shifted
into the synchronisers cannot reset the block. Scan shift uses the sequence
below, with both clocks at 10 ns. Both resets must be asserted before
``test_mode`` falls and held for at least their minimum lengths after it.

=====  ==================================================  =============  ===========  =================
step   action                                              ``test_mode``  ``scan_en``  resets
=====  ==================================================  =============  ===========  =================
1      enter scan                                          1              1            either level
2      shift 1,548 cycles on ``clk``, 181 on ``reg_clk``   1              1            either level
3      assert both resets                                  1              1            asserted
4      lower ``scan_en`` and ``test_mode``                 0              0            asserted
5      hold the resets for 4 ``clk`` and 4 ``reg_clk``     0              0            asserted
6      release the resets                                  0              0            released
=====  ==================================================  =============  ===========  =================

Scan chains
-----------

Every flop is an ``SDFH`` scan flop, which has only a QN output, so the data
inverts at every flop of a chain. A chain of an odd number of flops therefore
delivers the inverse of what was shifted in. Chain k of the 32 row chains is
segment k mod 8 of the four tiles of row k div 8, from ``scan_in[k]`` on the
west edge to ``scan_out[k]`` on the east edge. The four top chains start and
end on the west edge. The lengths and polarities below are those of the scan
shift simulation on the final netlists.

================================  ===========  =========  ========  =============
chains                            clock        segments   flops     output
================================  ===========  =========  ========  =============
k mod 8 in {0, 2, 5}, k < 32      ``clk``      4 x 386    1,544     not inverted
k mod 8 in {1, 3, 4, 6, 7}, k<32  ``clk``      4 x 387    1,548     not inverted
32                                ``clk``                 1,151     inverted
33, 34                            ``clk``                 1,145     inverted
35                                ``reg_clk``             181       inverted
================================  ===========  =========  ========  =============

The table is that of the scan shift simulation on the ECO's final netlist.
The ECO puts its six parity registers into chain 32, between
``u_readout.packet[192]`` and ``u_readout.packet[194]``, which grows from
1,145 flops in release 1.0 to 1,151. The added inversions are even in
number, so the chain's output stays inverted, and the shift length stays
1,548 cycles. The block has 53,110 scan flops in 36 chains. No chain mixes clocks, and no
chain ends on the first stage of a synchroniser.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, timed at 0.63 V at the slow
corner. The tiles have M1 and M2 rails and M5 and M6 straps, and their M6
straps are their supply pins. The top adds M7 straps over the tiles, and a
mesh of M8 straps (1.6 um wide, pairs at a 6.48 um pitch) and M9 straps
(1.6 um wide, pairs at a 6.4 um pitch) over the whole die. The M9 straps are
the block's supply pins, 26 a rail over the full height. The LEF also lists
the ends of the M1, M2, M6 and M8 supply wires at the die edge as supply
pins, but the chip connects to the M9 straps alone.

Each rail is fed from bumps, modelled as 16 um pads on M9 on a 50 um grid a
rail, centred on the block: VSS bumps on the centre (rows at y = 13.84 to
413.84 um, columns at x = 47.74 to 247.74 um) and VDD bumps half a pitch off
(rows at y = 38.84 to 388.84 um, columns at x = 22.74 to 272.74 um), every
bump that lies wholly over the die. Sign-off feeds each rail at every M9
strap of the rail under a bump. The static IR drop limit of 2% a rail holds
only with bumps placed so; a chip whose bump grid falls otherwise on the
block should run the drop again, since the drop is largest along an edge
that is farthest from a bump row.

=========  ==============  ===========================  ==========================
level      share of drop   final data                   run
=========  ==============  ===========================  ==========================
tile       0.5%, 3.15 mV   0.145% (VDD), 0.153% (VSS)   tile sign-off, release 1.0
top        1.5%, 9.45 mV   1.08% (VDD), 1.41% (VSS)     ECO's sign-off, sixth run
=========  ==============  ===========================  ==========================

The top's largest drop is on VSS at SRAM bank 0 (9.8 mV) and on VDD in the
die's south edge strip below tile column 1 (7.6 mV); release 1.0's top
read 1.08% and 1.40%. The workload run of the ECO's sign-off gives
178.2 mW for the block at TT (release 1.0: 178.1 mW), of which 171.0 mW is
the power of its macros: the 16 tiles at the 9.06 mW of the tile's own workload
run (145.0 mW) and the six SRAMs (25.9 mW, the 17.0 mW of their typical
Liberty view and the 1.5 mW a macro that the sign-off adds). The plan's
first estimate was about 0.24 W.

SRAM model
----------

The kit has only a typical Liberty view of ``fakeram_256x64`` and no layout
of it. Its timing is derated by 10% early and late at every corner, and
power and IR drop take each SRAM at the typical power of that view with
1.5 mW added. These figures are therefore estimates:

- setup and hold of the paths into and out of the SRAMs;
- the SRAMs' part of the 178.2 mW and their share of the IR drop;
- the SRAM clock pins' lead of 60 ps, which was chosen from the typical hold
  requirement.

No path runs from a port to an SRAM pin or from an SRAM pin to a port, so the
port arcs of the block's Liberty views do not rest on the SRAM model. The
GDS holds the six SRAMs as empty cells named ``fakeram_256x64``, which the
chip must fill with the memory's layout.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``, one folder a
level, from the committed scripts and constraints and the final databases
of the tile and the top, which it brings up to date first (``make
tile-final`` and ``make array-final``). The folders of the databases it
reads can be set with ``HANDOFF_TILE_DIR`` and ``HANDOFF_TOP_DIR``. ``make
handoff-compare`` runs the comparison below on the views. Release 1.1's
views came from its ECO's top and are rebuilt by ``make handoff`` at its
commit, 03e59bb.

Each level's folder (``jet_array/``, ``jet_tile/``) holds these files, with
``LEVEL`` standing for the level's name:

===================================  ====================================================
file                                 contents
===================================  ====================================================
``LEVEL.gds``                        layout, in the top with the kit's cells, the tile's
                                     GDS in all 16 places and the SRAMs as empty cells
``LEVEL.lef``                        abstract with pins, supply pins and obstructions
``LEVEL_ss.lib``, ``_tt``, ``_ff``   timing model a corner, each written in a session of
                                     its own from the SDC without its driving cell
``LEVEL.v``                          final netlist without fill, tap and decap cells
``LEVEL_physical.v``                 final netlist with every cell and the supply
                                     connections
``LEVEL_ss.spef``, ``_tt``, ``_ff``  extracted parasitics a corner
``LEVEL_func.sdc``, ``_shift.sdc``   constraints of each mode
``LEVEL_view_derates.sdc``           the early cell derates with which a parent must
                                     time the Liberty views
===================================  ====================================================

``build/handoff/manifest.csv`` lists every view with its size, its SHA-256,
the run that made it (the make target or the database it was written from),
and the commit of the checkout that built it, with ``dirty`` where the
checkout had changes. ``logs/`` holds each session's log and run time.

Notes on the views:

- The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction.
- The SDC files are written by the tool from the constraints of the mode.
  Their port delays name a reference pin, the register whose clock arrival
  at the slow corner is nearest the mean, as the sign-off runs choose it.
  Read back on the final netlist and SPEF at SS, the ``func`` files gave the
  setup and hold slack of each level's sign-off in release 1.0's release
  run (+17.3 ps and +11.9 ps in the tile, +23.5 ps and +17.7 ps in the
  top). ``make handoff-readback`` repeats the read-back on the views of
  1.1 in both modes at SS and FF (``flow/handoff/readback.tcl``, one sta
  session each). On the ECO's sixth run it gave, in ``func``, +17.3 ps and
  +11.9 ps at SS and +247.3 ps and +1.8 ps at FF in the tile, and
  +14.2 ps and +21.5 ps at SS and +233.2 ps and +8.6 ps at FF in the top;
  in ``shift``, +695.9 ps and +25.9 ps at SS and +853.0 ps and +8.6 ps at
  FF in the top. The tile's figures and the top's at SS equal their
  sign-off's. At FF the top's hold reads 2.3 ps kinder than its sign-off
  (+6.3 ps) and its ``func`` setup 4.7 ps worse (+237.9 ps): sign-off
  chooses the reference pin of the port delays again at each corner, and at
  FF it chose ``u_readout.last_word[62]$_DFF_P_/CLK`` for the worst hold
  path (from ``tower_halo_south[57]``), whereas the files keep the slow
  corner's pin. An integrator timing the top at FF from these files should
  allow those 2.3 ps of hold at its inputs.
- The Liberty views give setup and hold at every data input as tables over
  the transitions at the data and clock pins, and each clock-to-output delay
  and output transition as a table over the clock transition and the load.
  A check is that of the input's worst path in the derated layout with its
  SPEF, and it leaves out the level's own wire at a pin where that wire
  would make it kinder. A clock-to-output delay and transition are measured
  at the pin itself, the level's wire from its last cell included, with
  external loads from 0 (tile) or 1.44 fF (top) to 92.16 fF; the load axis
  of each table is the pin's capacitance in the view plus that load, which
  is the total output capacitance that a parent looks the table up at. A
  clock-to-output delay, once the parent applies its late cell derate of
  1.05, gives the layout's latest arrival. ``VDD`` and ``VSS`` appear in the
  views as plain inputs. One view a corner serves both modes.
- An arc has one delay, which hold reads as well. A parent must therefore
  time each view with the early cell derate in ``LEVEL_view_derates.sdc`` in
  place of its own 0.95: 0.88 for ``jet_tile`` and 0.85 for ``jet_array``.
  Setup and hold checks are not derated, so these derates reach only the
  clock-to-output arcs. ``jet_array.sdc`` reads the file for its tiles, and
  the writer of the top's views stops where the derate would leave hold from
  an output kinder than the layout. The cost is hold margin at the top's
  outputs, where the view reads up to 36 ps less slack than the layout.
  The tile's writer does not stop; it reports the lowest ratio of an
  output's earliest arrival, less the clock's wire inside the tile, to its
  table. On the second build of 2.0 that ratio is below 0.88 at
  ``list_out[83]`` with no external load and a 10 ps clock transition:
  0.866 at SS, 0.869 at TT and 0.871 at FF. There the view's hold can read
  up to 3.5 ps (SS) kinder than the layout, within the comparison's
  tolerance; the comparison at its own load reads 0.5 ps at SS.

``make handoff-compare`` holds each level's Liberty views to its layout. At
each corner it times, in ``func``, a wrapper of the view under the level's
SDC and ``LEVEL_view_derates.sdc``, and the level's final netlist with its
SPEF under the level's SDC alone, with the port delays counted from the
clock's edge at its pin, and compares the slack at every port. For each
interface it reports the worst port of each direction and check. It fails
where the view's slack exceeds the netlist's by more than 5 ps, that is where
the view's setup or hold requirement at an input, or its clock-to-output at
an output, is kinder than the layout, and where the layout has a path that
the view lacks. ``make handoff-compare-case`` halves the setup of
``halo_south_in[5]`` in a copy of the tile's slow view, and the comparison
must fail on that pin. ``make handoff-views-case`` writes the top's slow view
against an early derate of 0.95 for ``jet_array``, and the writer must stop
on the output that this leaves kinder. The top is compared with its tiles on
their views, so the tile's own gap is measured at the tile level.

Both levels pass at every corner on the views of 1.1, written from the
ECO's sixth run. The largest amount by which a view was kinder than the
layout, over all interfaces, was as follows, where a negative figure means
that the view is the more pessimistic:

=========  ======  ==================  ==================  ==================  ==================
level      corner  input setup (ps)    input hold (ps)     output setup (ps)   output hold (ps)
=========  ======  ==================  ==================  ==================  ==================
tile       SS      -2.7                -1.7                -0.1                +0.7
tile       TT      -2.8                -1.6                -0.2                -0.8
tile       FF      -2.6                -1.9                -0.5                -1.1
top        SS      -3.9                -1.6                -1.8                -9.1
top        TT      -3.2                -1.5                -1.6                -6.5
top        FF      -3.3                -1.3                -1.7                -4.9
=========  ======  ==================  ==================  ==================  ==================

Release 1.0's views differed from these only in the top's input hold at TT
(-1.4 ps) and output setup at FF (-1.6 ps).

The tile's output hold at SS stays 0.7 ps kinder than the layout at
``list_out[149]``, within the tolerance.

For the views of 1.1, with two threads and other runs beside them, each of
the top's three Liberty sessions took 184 to 240 s, and each of the six
comparison sessions 14 to 28 s (release 1.0's release run, with three
threads: 266 to 310 s and 15 to 28 s). ``make handoff-views-case`` took about 2.5 minutes on earlier data.
