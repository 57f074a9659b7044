Specification
=============

``jet_array`` finds trackless-jet candidates in one quarter of the
calorimeter, 20 eta by 72 phi towers, once per bunch crossing of 25 cycles at
1.0 GHz. Sixteen copies of one hardened tile, ``jet_tile``, form a 4 x 4
array. Rows are eta bands of ``LANES`` lanes and columns are 18-phi sectors.
A control top in a band on the west side holds the configuration registers,
merges the four row lists into eight 48-bit candidates, keeps 256 crossings of
candidates in six SRAMs and reads them out on Level-1 accept. The kit is
ASAP7. The RTL is SystemVerilog, synthesis uses OpenROAD-flow-scripts and
every later stage is the project's own Tcl.

Ports, formats, port timing, the crossing rules and the register map are
defined in the Interface document, which is binding.

Names
-----

==========================  ====================================================
item                        name
==========================  ====================================================
levels                      ``jet_tile`` (hardened tile), ``jet_array`` (top)
clocks                      ``clk`` at 1.0 GHz, ``reg_clk`` at 100 MHz, asynchronous
resets                      ``rst_n`` for ``clk``, ``reg_rst_n`` for ``reg_clk``
modes                       ``func``, ``shift``
sizing parameter            ``LANES`` in package ``jet_pkg``, 5
memory wrapper              ``sram_256x64`` around ``fakeram_256x64``
clock gate wrapper          ``clock_gate`` around ``ICGx*``
==========================  ====================================================

``LANES`` may move within 3 to 5 after trial synthesis, and the eta range of
the chip moves with it. It is set in the package only and is never overridden
on a tile instance.

Data flow
---------

Tower streams enter on the west edge. Tile (r, 0) takes four slots of
``20*LANES`` bits, one column a cycle for 22 columns, keeps slot 0 for itself
and passes slots 1 to 3 east as slots 0 to 2 through one register. Its last
output slot is driven to zero. The shared valid and crossing number travel
with the slots, and so do the configuration word, which carries the core
reset, and the 48-bit share of the tower-sum bus. Each of these is registered
once per tile, so tile (r, c) sees the stream c cycles after the ports.

Halo rows pass between vertical neighbours on the north and south pins. For
rows 0 and 3 the top delays the edge-halo streams by the hop count of their
column and drives them along the south and north channels.

Passing windows are sorted into a list of four in each tile. Lists travel
west along the row and are merged at every hop, so the list leaving tile
(r, 0) holds the four best of the row. The top merges the four row lists.

Tile units

=================  ==========================================================
unit               function
=================  ==========================================================
stream forward     slot shift, valid and crossing number, sum bus register,
                   configuration and reset register
column sums        3-row EM, hadronic and total sums and the 5-row total of
                   each column, from the own lanes and two halo rows a side
window sums        3x3 EM, hadronic and total, 5x5 total, and the ring as
                   the 5x5 total less the 3x3 total, at exact widths
cuts               two 15 x 8 products a window for the EM fraction and ring
                   isolation cuts, the ET threshold, and the local maximum
local sort         ranks the passing windows of each column into
                   ``(LANES+1)/2`` slots, inserts them into the kept list of
                   four and moves it to the held list at the end of the
                   crossing
list merge         hop register on ``list_in``, then the best four of the held
                   list and the east list in two registers
=================  ==========================================================

Top units

=======================  ====================================================
unit                     function
=======================  ====================================================
register block           register port in ``reg_clk``, configuration
                         registers and the status read path
configuration transfer   continuous four-phase loop from ``reg_clk`` to
                         ``clk``, loaded into the configuration word at each
                         crossing start
edge halo delay          per-column delay of the edge-halo streams
status                   event counters in ``clk``, read through a snapshot
                         handshake
row merge                best eight of the four row lists, in three registers
capture buffer           six ``fakeram_256x64``, one word each per crossing at
                         the address equal to the crossing number, with a
                         written flag for each address
readout                  accept queue, SRAM read into a 384-bit register,
                         header and six data words on the valid/ready port
=======================  ====================================================

List entries carry a column count that each merge raises by one for entries
from the east whose ET is not zero. A tile therefore needs no strap for its
position, and the top forms global phi as ``18*column + local phi``. Empty
entries stay all zeros through every merge, so empty candidates leave as 48
zero bits.

A window passes only if its ET is greater than that of the window one eta
step below it and at least that of the window one eta step above it, so two
adjacent lanes of a column never pass together. A column therefore has at
most ``(LANES+1)/2`` passing windows (3 at five lanes), and the column sort of
the local sort keeps that many slots (``SORTED``). Each cycle the insertion
merges the four kept entries with these slots, which gives the same list as a
merge with four slots whose last ones are empty, because no passing window
has ET 0 and an empty entry therefore never ranks above a kept one. The first
column of a crossing loads the slots into the kept list and leaves the other
kept entries empty.

The capture buffer holds 8 x 48 = 384 = 6 x 64 bits a crossing. Writes have
priority over reads, and a read waits for the next cycle without a write. The
SRAM outputs are always taken through the 384-bit register, because the kit
model drives ``rd_out`` unknown in cycles without a read. The project's own
simulations use a model of the macro that stores writes as written, where the
kit model ORs them into the old word.

Readout header
~~~~~~~~~~~~~~

From release 1.1 the header of each packet carries the even parity of each
of its six data words and a parity bit over its own crossing number and
stale flag, so that the receiver can detect a corrupted word and discard the
packet. The bits are defined in Interface, Level-1 accept and readout.
Release 1.0 sends 0 in bits ``[15:9]``.

Sources of the header in ``top_readout``

=========  ==============================================================
bits       source
=========  ==============================================================
[7:0]      ``header_crossing``
[8]        ``header_stale``
[14:9]     0 when stale, else ``read_parity`` when the header is loaded
           in the cycle after the read and ``data_parity`` otherwise
[15]       XOR of ``header_stale`` and ``header_crossing``
=========  ==============================================================

``read_parity[k-1]`` is the XOR of data word k as it comes from the SRAMs
(``read_data[64*(k-1) +: 64]``), and ``data_parity`` is a 6-bit register
loaded with it at the edge that loads the packet register, behind the same
clock gate. The SRAM data is valid only in the cycle after the read, and
the header of that read is loaded into ``ro_data`` at the end of that cycle
when the port is idle or ``ro_ready`` has let word 6 of the packet before
go. After a stall in the cycle of word 5 or word 6 it is loaded later and
takes the register, because ``read_data`` is then unknown in the kit model,
or wrong after a capture write. No read starts while a header waits, so
``data_parity`` always belongs to the waiting header. Bit 15 is formed from
registers and stays off the SRAM path. The path from the SRAMs through the
six XOR levels to ``ro_data`` rests on the typical-only SRAM model, and its
timing is an estimate. No port, register of the register map or cycle of
the readout changes.

Latency
-------

The crossing's first column is on the tower ports in cycle s, which is also
the cycle in which it is on ``tower_in`` of tile (r, 0). The stream has no
top register. The figures below follow Interface, Ports of jet_tile.

==================================================  =======  ===========
step                                                cycles   reached in
==================================================  =======  ===========
last column on the ports                                     s+21
three stream hops to column 3                       3        s+24
tile pipeline to the held list (u+29, u = s+c)      8        s+32
merge in column 3, ``list_out`` valid               2        s+34
hop and merge in column 2                           3        s+37
hop and merge in column 1                           3        s+40
hop and merge in column 0                           3        s+43
top row merge to ``cand_valid``                     3        s+46
total after the last column                         25
==================================================  =======  ===========

Candidates therefore leave 25 cycles after the last column, one cycle inside
the bound of 26. The hop and merge registers are fixed by the requirements,
so that cycle is the only slack in the list path. The tower-sum bus
takes four cycles from ``sum_in`` to ``sum_out``. A crossing occupies 22 of
its 25 cycles, and one crossing is processed every 25 cycles with no stall.

Crossings and lists
-------------------

The crossing rules are given in Interface, Crossings. The list pipeline rests
on two properties of them.

First, a crossing owns cycles s to s+22 whatever its valid run, and a rise of
valid inside them starts nothing, so two crossing starts are at least 23
cycles apart.

Second, every tile times a crossing from its first column. Its own list is
moved to the held list at u+29 whether the crossing is well formed or not, and
a malformed crossing gives an empty list. A held list waits for the east list
for at most 12 cycles (tile 0 holds from s+29 to s+41), and the next one is
loaded no earlier than 23 cycles later, so it is always merged first, with 11
cycles to spare. Timing a crossing from the fall of its valid would fail. A
crossing truncated after two columns and started 23 cycles after a good one
would load its empty list at s+32+c and overwrite the good crossing's held
list in columns 0 to 2 before their merges at s+41, s+38 and s+35.

The held list exists because the kept list must clear for the next crossing.
At the normal spacing of 25 cycles its first windows reach the kept list at
about s+36+c, before the east list reaches columns 0 and 1. An east list that
finds no held list, as after a reset, is dropped. The east tile of each row
receives an empty list with its valid tied high at the east edge of the
array.

Missing crossings
~~~~~~~~~~~~~~~~~

A slot in which the stream sends no crossing leaves the capture buffer with
the candidates of the crossing 256 numbers earlier at that address, with its
written flag still set. Without a rule, an accept for the missing number would
return that old set as valid data. The top therefore declares a crossing
missing 25 cycles after the last start, and every further 25 cycles until a
crossing starts, and clears the written flag of the declared number. An accept
for it is then read out as stale. The exact rule is in Interface, Level-1
accept and readout.

Local maximum at the phi seam
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The neighbours of a window are ordered as the sort orders windows, eta first
and then phi. A window must be greater than the four that come before it and
at least equal to the four after it, so of two equal neighbours exactly the
lower one wins, diagonals included. The phi offsets are taken modulo 72. Each
tile applies the same test to its halo columns and needs no knowledge of its
column, and at the seam the window at phi 71 wins a tie against the window at
phi 0. A ring of equal windows around the whole phi circle then has no
winner, which is accepted as the defined outcome. The rule is stated in
Interface, Windows.

Configuration boundary
~~~~~~~~~~~~~~~~~~~~~~

The boundary at which new cuts take effect is a crossing start at the ports.
The top loads the last values received from the register side into the
configuration word at each crossing start. The word travels with the stream,
one register per hop, and every tile latches it at the crossing's first
column and keeps that copy for all windows of the crossing. Without the
per-crossing copy, new cuts arriving with the next crossing reached a tile
while the last windows of the old crossing were still being tested. When a
written value comes into force is stated in Interface, Configuration in
force.

Clocks
------

``clk`` is distributed by a designed binary tree. The root buffer is placed
mid-height in the band. The trunk splits vertically in the band to four
channel taps (the south channel and the three inner channels), then
horizontally in each channel at the array centre and at the centre of each
column pair, ending at the tile clock pin in the middle of each tile's south
edge. Every tile pin sees the same wire length. The band's own registers hang
on leaf trees from the trunk. The SRAM clock pins are on a branch about 60 ps
ahead of the band's register leaves, never on a tree of their own.

Insertion and skew at the slow corner

================================================  ==============
part                                              budget
================================================  ==============
root to tile clock pin                            345 ps
tile clock pin to registers                       250 ps
insertion, mean over every ``clk`` register       595 ps
insertion, accepted range                         565 to 625 ps
skew between tile clock pins                      30 ps
skew inside a tile                                40 ps
skew over the top and all 16 tiles                100 ps
================================================  ==============

The insertion of 595 ps matches the link block. The tile pins and the tile
interiors take 70 of the 100 ps of skew, and the band's leaf trees must land
within the remaining 30 ps.

The SRAM inputs have a 50 ps hold requirement, 55 ps once derated. Clocking
the macros 60 ps early turns that into about 5 ps after the band's register
edge, including the 10 ps hold uncertainty, which the launching flop's
clock-to-output covers without buffers. Fixing it with buffers would take
about 2,200 of them on 444 inputs, over the top's hold-buffer share. The read
path keeps about 800 ps. These figures rest on the typical-only SRAM model
and are estimates.

As built, the tree has four parts, all fed from the ``clk`` port:

- The tile pins' tree is drawn by the flow: root buffer mid-band at the
  height midway between the south and north taps, a split buffer for each
  half, a tap buffer in each of the four channels below the tile rows at the
  band's east edge, a buffer at the array centre in the channel and one at
  each column pair's centre, which drives the two pins. Every pin sees the
  same buffers and wire.
- The band's registers, clock gates included, hang on leaf trees that the
  tree builder makes from the port, with leaves of at most 16 registers and
  20 um, since the band beside the SRAM column is about 13 um wide. A
  driver that also feeds other clock cells (a gate's subtree, or a
  repeater on a long leaf) hands its registers to a leaf buffer of their
  own. Each leaf that sees the clock earlier than the latest leaf of the
  first round then gets delay buffers ahead of its driver until it is
  within one buffer of it.
- The edge halo registers in the south and north channels have trees of
  their own, each fed from the tile pins' trunk next to a channel, since
  from the band's tree they saw the clock up to 120 ps late at the far end
  of the array.
- The SRAM clock pins have a buffer each beside the pin, fed from one
  midway between the two stacks.

A clock pin over 70 ps of slew at the slow corner has its driver sized up,
or its loads handed to buffers among them, one for each group within the
leaf diameter, which keeps the sign-off limit of 60 ps at the typical
corner. Behind a buffer, each group's buffer is a copy of it on the same
input, so that the group keeps the leaf's depth. Behind a clock gate it
hangs below the gate. This repair runs before the leaves are equalised and
once more after. Chains of delay buffers at the root
of each part then set the arrivals: the tiles' registers (the pin's arrival
and the tile's own insertion, read from the routed tile's report), the
edge registers and the band's registers at 595 ps, and the SRAM pins 60 ps
before them. Port budgets count from the mean arrival over the array's
registers, and sign-off at the top takes that mean over the band's own
registers, so the band and the tiles share one target. An offset of 40 ps
between them in the first full pass put sign-off's reference 40 ps before
that of flat timing, and the north edge registers 70 ps from the band's
mean. The flow's figures of each run are in its record.

The tree is balanced on placement estimates, and the routed wires move the
arrivals apart again (to 122.6 ps on the third routed top). The routed top
is therefore trimmed once, from its extraction at the slow corner: whole
delay buffers are taken out ahead of the latest leaves, where a delay chain
of their own stands there, and added ahead of the earliest leaves or tile
pin pairs, until the spread is within 80 ps. An ECO round carries out the
trim ahead of its timing repair.

``reg_clk`` has a small tree in the band next to the register block.

Between the clocks, the configuration loop, the status snapshot and the reset
inputs are bounded by ``set_max_delay -ignore_clock_latency`` of at most
1.0 ns with ``set_false_path -hold``. No clock groups are declared. Every
synchroniser stands behind its wrapper.

Resets
------

ASAP7 has no scan flop with an asynchronous reset, so none reaches a flop.
Each reset input passes a two-flop synchroniser and then acts synchronously.
The synchronised ``rst_n`` enters the tile rows as bit 31 of the
configuration word, one register per hop, so tile (r, c) is reset c+1 cycles
after the top and in step with the stream. Every ``clock_gate`` opens while
its domain's reset is asserted, so gated flops also reach their reset values.
What each reset clears is listed in Interface, Resets.

Either reset may act alone while the other domain carries on. After
``rst_n`` alone the configuration loop delivers the register values again
within one loop and one crossing, and register reads of the counters are
answered from the last snapshot while ``clk`` is in reset. The values that
the crossings use after ``reg_rst_n`` alone are given in Interface,
Configuration in force. The register reset also passes from a ``reg_clk``
register through a two-flop synchroniser into the ``clk`` domain, and while
it acts there it returns the last values received to the reset values, so
that no crossing keeps a value that the reset replaced.

Minimum lengths

=============  ===============  ==========================================
reset          minimum          made of
=============  ===============  ==========================================
``rst_n``      4 ``clk``        4 acting cycles, 2 cycles after the input
``reg_rst_n``  4 ``reg_clk``    4 acting cycles, 2 cycles after the input
=============  ===============  ==========================================

Two of the acting cycles of ``rst_n`` are needed by the list path. The reset
travels east one tile a cycle while lists travel west, and a list that is
between two tiles when the reset starts must still meet a tile in reset,
which two cycles in each tile ensure. Two of the acting cycles of
``reg_rst_n`` are needed by the acknowledge synchroniser, which must hold the
``clk`` side's true acknowledge before the register side raises a new
request.

``test_mode`` holds both synchronised resets inactive, so what is shifted into
the synchronisers and the reset pipeline cannot act. Scan shift is therefore
left with both resets asserted across the fall of ``test_mode``, each for at
least its minimum length.

Modes
-----

=========  ===========  =============  ==========  ============
mode       ``scan_en``  ``test_mode``  ``clk``     ``reg_clk``
=========  ===========  =============  ==========  ============
``func``   0            0              1.0 ns      10 ns
``shift``  1            1              10 ns       10 ns
=========  ===========  =============  ==========  ============

Scan
----

Every flop is a scan flop. The project's own odb script swaps each plain
flop for an ``SDFH`` after the floorplan (0.365 um2 against 0.292 um2 for
``DFFHQN``) and stitches the chains by location after global placement.
``SDFH`` has only a QN output, so the data inverts at every flop of a chain.
Clock gates use ``SE = scan_en``.

Each tile has eight segments from ``scan_in[k]`` on its west edge to
``scan_out[k]`` on its east edge. The four tiles of a row chain their
segments, which gives 32 chains from ``scan_in[31:0]`` to ``scan_out[31:0]``
on the east edge. A tile of F flops gives chains of about F/2 flops. At the
plan's estimate of about 3,000 flops a tile that is about 1,500, against the
limit of 3,000. The top has four chains from ``scan_in[35:32]`` to
``scan_out[35:32]`` on the west edge, one of them for ``reg_clk`` flops alone.
No chain mixes clocks, and no chain ends on the first stage of a
synchroniser.

Floorplan
---------

::

    west                                                          east
    +------------+-------------------------------------------------+---+
    | ports      | north channel 8.64 um, edge halo                |   |
    | SRAMs 3-5  | row 3   (3,0) (3,1) (3,2) (3,3)                 |   |
    |     logic  | inner channel 4.32 um, clk branch and halo      | e |
    |------------| row 2                                           | a |
    | ports      | inner channel                                   | s |
    | merge      | row 1                                           | t |
    |------------| inner channel                                   |   |
    | SRAMs 0-2  | row 0   (0,0) (0,1) (0,2) (0,3)                 |   |
    |     logic  | south channel 8.64 um, clk branch and edge halo |   |
    +------------+-------------------------------------------------+---+

Grid
~~~~

All tiles are placed R0 with their origins on a grid of 1.728 by 8.64 um.
The x step is the least common multiple of the vertical-layer pitches (0.036,
0.048 and 0.064 um) and the 0.054 um site, and the y step that of the
horizontal-layer pitches and the 0.27 um row. Tile widths are a multiple of
1.728 um and the row pitch a multiple of 8.64 um, so every pin pair of two
abutting tiles, and every halo pin pair across a channel, lies on one track
in every instance.

Tile outline
~~~~~~~~~~~~

The tile is sized for 58% after the scan swap, the clock tree and repair.
The synthesis of the current RTL at five lanes gives 3,040.1 um2 of cells
with 3,056 flops. The growth to the routed tile is measured by class
(Area recovery trial record). Synthesis drives every tile output through an
inverter or a buffer behind its register, so only the inputs get port
buffers, and the scan stitch walks each band one clock net after another,
so that no shift runs between two clock-gated trees except at a change of
net. With both, the growth from synthesis to global route is 15.4%. The
floorplan stage takes 15.4%, which gives 3,508.2 um2, and derives the
outline from it.

The height stays at 368 rows (99.36 um), set by the west and east pin
columns, and the width moves in steps of the 1.728 um grid, which binds it.
Cells and taps (1,100 taps, 32.1 um2) come to about 3,540 um2, so the
window of 57 to 58% holds exactly one width:

=========  =========  ==========  ================================
steps      width      area        cells and taps in 57 to 58%
=========  =========  ==========  ================================
35         60.480 um  6,009.3 um2 3,425.3 to 3,485.4 um2
36         62.208 um  6,181.0 um2 3,523.2 to 3,585.0 um2
37         63.936 um  6,352.7 um2 3,621.0 to 3,684.6 um2
=========  =========  ==========  ================================

The outline is 62.208 x 99.36 um (36 x 1.728 um by 368 rows), 6,181.0 um2.
Its width is also nine pitches of the top's 6.912 um M7 straps, so every
placement of the tile sees the same strap phase and the same supply feed
points.

Inside the tile the lanes are stacked south to north, lane 0 south. Column
sums and the halo pins sit at the west end, the halo pins near the west
corners of the north and south edges. Every tile input goes straight to a
register, and that register is placed beside its pin. A forwarded signal
therefore crosses the tile from its input register to the east pin, and the
register that captures it in the next tile is a tile's width away from the
one that launched it. This gives every forwarded bit, slot 0 included, a
tile's width of wire towards its hold time at the abutment. The halo and the
west-going list are the short crossings left. The merge sits near the
middle and the ``list_out`` register at the west edge.

The west edge has 662 signal pins (the stream 409, sum 48, configuration 32,
list 165, scan 8), and the east edge nearly the same. They are placed on M4
and M6, which give 2,070 and 1,552 tracks over 99.36 um. Stream pins are
interleaved by lane, then bit, then slot, so the one-slot shift is a one-track
jog and the feedthroughs run straight across the tile.

Rows, channels and die
~~~~~~~~~~~~~~~~~~~~~~

The inner channels are 4.32 um and hold only clock buffers, repeaters and the
straight halo crossings on M5, so the row pitch is 99.36 + 4.32 = 103.68 um
(12 x 8.64 um). The south and north channels are 8.64 um because they also
carry the 160-bit edge-halo buses, which get about 315 horizontal tracks on
M4 and M6. Every channel is within the 10 um limit. The die height is
4 x 99.36 + 3 x 4.32 + 2 x 8.64 = 427.68 um.

The band width is derived from the die height and the final top area. The six
SRAMs take 6 x 16.72 x 42 = 4,213 um2. The top's cells are estimated at about
1,890 um2 at synthesis and 2,400 to 2,700 um2 after the scan swap and growth.
At 52% the band needs (4,213 + 2,700) / (0.52 x 427.68) = about 31 um, or
about 30 um at the lower figure, rounded to the 1.728 um grid. With the
array's 4 x 69.12 = 276.48 um and an east margin of a few microns for the
``sum_out`` and ``scan_out`` buffers and the empty-list ties, the die is
about 310 x 428 um. These are estimates until the first synthesis.

As built, the top synthesised to 18,214 cells (2,512.6 um2). With the scan
swap and the port buffers that is 2,990.7 um2, which grew by 12.2% to
3,357.1 um2 in the first full pass and by 19.4% after repair once the band
and the tiles shared one clock target. The floorplan stage sizes the band
from the latter growth, the taps and the SRAMs for 52%, and takes the
1.728 um step nearest to it: 36.288 um. With the readout parity in the
RTL the top synthesises to 18,614 cells (2,581.9 um2), and the band is
expected at 51.7%. With the array's 4 x 62.208 um and the east margin of
3.456 um, the die is 288.576 x 427.68 um, 123,418 um2.

Band
~~~~

The SRAMs stand in one column against the port strip on the west edge,
placed MY so that their pins face east towards the logic and the array. The
column is split into two stacks of three, 128.4 um tall, at the south and
north ends of the band (y = 4.32 to 132.72 um and 293.76 to 422.16 um). The
160 um between them is free over the band's full width and holds the row
merge, the candidate and readout ports and the control ports. The lists of
rows 1 and 2 arrive there straight, and those of rows 0 and 3 climb to it
beside the stacks together with the data of their SRAMs.

With the six SRAMs in one stack at mid-height (y = 88 to 340 um) the logic
beside them was a strip about 14 um wide and 250 um tall. The placer spread
the merge over its height, so that the merge's own nets, the row lists and
the SRAM data all ran vertically there, and the global route of the 36.288 um
band did not converge. Counted over the band, about 1,100 nets crossed each
height between 150 and 300 um inside that strip. With the split column the
strips beside the stacks carry at most about 560 nets at any height, and the
global route has no overflow (Closure pass record, Band at 52%).

Over the SRAMs only M6 runs east to west (M5 and M7 are vertical), so the
ports of rows 0 and 3 cross the stacks on M6, and the band's M6 straps stop
at the stacks. Each SRAM's own grid draws six M6 pairs over it, which carry
its feed from the M7 straps to its M5 straps. The ports carry about 2,400
signals in all. Global routing keeps the platform's 25% reserve for pin
access on M2 to M4 and 10% on M5 to M7, which reach no pins over the
stacks; with 25% on every layer, two rounds of the router left 5,131
overflow, 3,206 of it over the SRAMs, and with 10% above M4, 351.

Routing layers
~~~~~~~~~~~~~~

Tiles route on M1 to M6, the top on M1 to M7. M8 and M9 carry power only.

Power
-----

The tile has M1 and M2 rails and M5 and M6 straps. Its M6 straps run edge to
edge and are its supply pins, so they join from tile to tile along a row. The
top adds M7 straps over the tiles joined to those M6 pins, and an M8 and M9
mesh over the whole die. Over each SRAM, M5 straps land on the macro's M4
supply stripes, and six M6 pairs of the SRAM's own grid, 7 um apart, join
them to the M7 straps, so that every SRAM has a via stack from the mesh down
to its stripes. With two pairs, 21 um apart, the M5 straps carried each
SRAM's current up to 10 um to an M6 pair, and sign-off read about 10 mV more
drop over the SRAMs than over the tiles beside them. The M8 and M9 straps
are 1.6 um wide in pairs at a 6.48 and 6.4 um pitch. There is no M4 ring, because the SRAM signal pins leave on M4. The
east margin has no M6 straps beside the tile rows, whose tracks serve the
tiles' east pins and the ``sum_out`` and ``scan_out`` ports.

Each rail is fed from bumps, modelled as 16 um pads on M9 on a 50 um grid a
rail, centred on the block with VSS on the centre and VDD half a pitch off,
48 VDD and 45 VSS bumps over the die. Static IR drop is limited to 2% a rail,
12.6 mV at 0.63 V, shared as 0.5% (3.15 mV) in the tile and 1.5% (9.45 mV)
at the top, since the drops of the two levels add. Each SRAM is taken at
1.5 mW.

The first estimate of about 1.8 W/mm2 gives about 0.24 W over the die, or
0.38 A a rail, and nearly uses the top's share. The mesh is therefore sized
from the first power figure of the workload run.

Timing budgets
--------------

Both levels close at 1.0 ns at SS, 0.63 V and 100 C, with 30 ps setup and
10 ps hold uncertainty and 5% on-chip variation, early and late, on cells and
nets. Scan flops and clock gates are in from the first placement. The SRAM has
only a typical Liberty view, so its timing is derated 10%, and every figure
that rests on it is an estimate.

Ports of ``jet_array`` (func)

=======================  ===========  ============
interface                input        output
=======================  ===========  ============
tower streams            400 ps
tower-sum bus            400 ps       450 ps
candidates                            500 ps
accept                   550 ps
readout                  450 ps       450 ps
register port            4 ns         4 ns
scan ports               400 ps       450 ps
=======================  ===========  ============

Input minimum delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output loads 5 fF, in every mode. In ``shift`` every port has 4 ns each
way. The reset inputs are bounded by the 1.0 ns maximum delay.

Tile ports
~~~~~~~~~~

The tile's port budgets follow from the clock plan. The latest input is the
port case of tile (r, 0), where a stream bit arrives about 500 ps after the
clock, after the 400 ps outside and the crossing of the band. A west pin of
any tile must close against that case as well as against a neighbour, which
is why every input goes straight to a register. The earliest input is a
neighbour's clock-to-output less the hold budget at the abutment.

The hold budget at an abutment is the skew between tile pins, the skew inside
a tile and the on-chip variation on the unshared clock paths. The plan took
30 + 40 + about 30 ps (5% early and late on about 300 ps) = about 100 ps,
which put about 470 ps of hold buffers at the slow corner on the stream
control inputs. With the tree as built (tile pins within 0.5 ps, 22.5 ps
inside a tile) it is 5 + 25 + 30 = 60 ps, and the earliest input is -40 ps
(Tile port budgets, Inputs). Slot 0 and the halo, about 170 bits, meet their
capture register a few microns from the sender's, so their hold buffers are
planned inside the tile.

The stream control ports (``tower_valid`` and ``tower_crossing``) are the
only ports that reach more than one tile. Each drives the crossing tracker in
the band and one pin of every column-0 tile, and the far rows lie about
155 um from the ports. The two hold cells behind each of these tile pins
take about 220 ps at SS, so the band's crossing keeps about 90 ps. Their
fan-out is drawn by the flow: a ``BUFx12f`` beside each port, a ``BUFx2``
for the band's loads, and trunks north and south along the band's east edge
in segments of at most 80 um with a ``BUFx12f`` at each joint. Each tile pin
hangs on the segment that passes its row. The tree is kept out of later
repair.

Area budgets
------------

==========================  =============================================
item                        budget
==========================  =============================================
cells, estimated            tile 25,000, top 18,214, about 414,000 placed
utilisation                 tile cells and taps over tile area 58%,
                            top cells and SRAMs over the band 52%
channels                    at most 10 um
hold buffers                under 8% of cell area, each level
SLVT cells                  at most 32% of cells, each level
==========================  =============================================

Utilisation is the final one, after the scan swap, the tree and repair. It is
the figure that the outline is sized for, so each level must end within one
point below it.

The top's estimate is its size at synthesis. The cell limit of the sign-off
configuration is the ceiling of its size check, set at twice each level's
estimate (50,000 and 28,000), because synthesis settings alone move the
count by about half and the check allows 1.5 times the limit.

Verification
------------

The specification and a Python reference model come first. The reference
model gives the candidates of a crossing from its towers and cuts by the
rules of the Interface, with the limit of four windows a tile.

The self-checking testbench of ``jet_array`` is written from the
specification by an engineer other than the RTL's author. It checks the
candidates, ``sum_out`` and the readout against its own scoreboard. Its runs
are selected by ``+test=NAME``.

=================  ===========================================================
run                covers
=================  ===========================================================
``workload``       back-to-back crossings, prints ``FIGURE
                   crossing_interval_cycles`` and ``FIGURE
                   candidate_latency_cycles``, and gives the activity for power
``vectors``        directed windows from the reference model: ties, the phi
                   seam, row and column edges, cuts at their limits, fewer than
                   eight passing windows
``random``         random towers and cuts, ties and extreme values
``lanes``          near-ties at every lane edge of every tile, and columns
                   of three passing windows
``backpressure``   ``ro_ready`` stalls across capture writes, accept bursts
                   and the drop counter
``capture``        every address unwritten after reset, rewritten, in-flight
                   and missing crossings, a crossing cut short right after a
                   good one, valid runs of 21 and 23 columns
``registers``      the register map, unmapped addresses and back-to-back
                   transfers
``config``         cut writes timed around crossing starts
``reset_core``     ``rst_n`` alone in mid-traffic, a register read during it,
                   an access in the first cycle after it
``reset_reg``      ``reg_rst_n`` alone in mid-traffic and an access in the
                   first cycle after it
``reset_min``      both resets at their minimum lengths, alone and together,
                   from a random start and in each cycle of a transfer between
                   the clocks, and the exit from ``test_mode``
=================  ===========================================================

The tile has a bench of its own for gate-level speed.

Two directed benches cover rules that the runs above do not reach. The sort
bench drives the tile's column sort with every reachable lane set and rank
order (``make sort-test``). The configuration bench writes ``ET_THRESHOLD``
and asserts ``reg_rst_n`` from one cycle before the write's ``csr_ack`` to
four cycles after it, at LANES 5 and 3 and four ``reg_clk`` phases, and
checks every crossing against Interface, Configuration in force (``make
config-reset-test``).

The project's own scripts cover what the sign-off command does not measure.

===============================================  ==============================
target                                           own check
===============================================  ==============================
scan chains, at most 3,000 flops, no clock mix   scan shift simulation through
                                                 every chain
no unknown control output after reset            four-state simulation (Icarus)
setup and hold at every abutment, insertion and  flat timing of all 16
skew across the array                            positions
utilisation, channel widths, shared pin tracks,  placed-design check
pin sides, macro orientation, routing layers
hold-buffer share and SLVT share                 check of the routed levels
===============================================  ==============================

Measured figures are added beside the estimates above with the name of the
run that gave them.
