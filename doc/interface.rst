Interface
=========

This document defines what is seen at the ports of ``jet_array`` and of the
hardened tile ``jet_tile``, and the register map. It is complete enough to
build a testbench from. ``LANES`` is the number of eta rows in a tile (package
``jet_pkg``, value 5); the array covers ``4*LANES`` (20) eta by 72 phi
towers.
Cycles are ``clk`` cycles (1.0 ns) unless ``reg_clk`` is named.

Conventions
-----------

A signal is sampled at the rising edge of its clock. "In cycle n" means that a
register output holds the value during cycle n, that is after edge n and
before edge n+1. Every bus is little-endian: field bit 0 is the lowest bit of
its slice.

Tower word (20 bits)

=======  ===============================
bits     field
=======  ===============================
[9:0]    EM ET, unsigned
[19:10]  hadronic ET, unsigned
=======  ===============================

A column is ``LANES`` tower words, lane 0 (lowest eta) at bits ``[19:0]``.

Geometry
--------

Tile (r, c) covers eta ``LANES*r`` to ``LANES*r+LANES-1`` and global phi
``18*c`` to ``18*c+17``. Row 0 is the lowest eta, column 0 the lowest phi.
Phi is a circle of 72 towers: phi 71 and phi 0 are neighbours.

A crossing delivers 22 columns to every tile. Column index t = 0 to 21 of the
stream of tile column c carries global phi ``(18*c - 2 + t) mod 72``, so the
tile sees two columns of phi halo on each side. Local phi p = t - 2 (0 to 17
for the tile's own towers).

Ports of ``jet_array``
----------------------

All ports are on ``clk`` unless listed otherwise. Every port sits on the west
edge except ``sum_out`` and ``scan_out[31:0]``, which sit on the east edge.

=====================  =====  ==================  =============================================
port                   dir    width               function
=====================  =====  ==================  =============================================
``clk``                in     1                   core clock, 1.0 GHz
``rst_n``              in     1                   core reset, active low, asynchronous input
``reg_clk``            in     1                   register clock, 100 MHz, asynchronous to ``clk``
``reg_rst_n``          in     1                   register reset, active low, asynchronous input
``tower_valid``        in     1                   a column is on ``tower_et``
``tower_crossing``     in     8                   crossing number of the column
``tower_et``           in     ``16*20*LANES``     16 slots of one column each
``tower_halo_south``   in     160                 eta -2 and -1, one 40-bit slot per tile column
``tower_halo_north``   in     160                 eta ``4*LANES`` and ``4*LANES+1``, likewise
``sum_in``             in     192                 tower-sum bus from the link block
``sum_out``            out    192                 tower-sum bus to the energy-sum block
``cand_valid``         out    1                   candidates of one crossing are on ``cand_data``
``cand_crossing``      out    8                   their crossing number
``cand_data``          out    384                 eight 48-bit candidates, rank 0 at ``[47:0]``
``l1a``                in     1                   Level-1 accept
``l1a_crossing``       in     8                   crossing number of the accept
``ro_data``            out    64                  readout word
``ro_valid``           out    1                   ``ro_data`` holds a word
``ro_last``            out    1                   last word of a packet
``ro_ready``           in     1                   the receiver takes the word
``csr_req``            in     1                   register request, ``reg_clk``
``csr_write``          in     1                   1 write, 0 read, ``reg_clk``
``csr_addr``           in     16                  register address, ``reg_clk``
``csr_wdata``          in     32                  write data, ``reg_clk``
``csr_ack``            out    1                   request done, ``reg_clk``
``csr_rdata``          out    32                  read data, ``reg_clk``
``scan_en``            in     1                   scan shift enable
``test_mode``          in     1                   test mode, holds both resets inactive
``scan_in``            in     36                  scan chain inputs
``scan_out``           out    36                  scan chain outputs, ``[31:0]`` east, no data
                                                  outside shift (0 in the RTL)
=====================  =====  ==================  =============================================

In functional operation ``scan_en`` and ``test_mode`` are 0.

Tower streams
~~~~~~~~~~~~~

Slot k of row r is ``tower_et[(4*r+k)*20*LANES +: 20*LANES]`` and carries the
stream of tile (r, k). The halo slot of tile column c is
``tower_halo_south[40*c +: 40]``, bits ``[19:0]`` eta -2 and ``[39:20]`` eta
-1. ``tower_halo_north[40*c +: 40]`` holds eta ``4*LANES`` at ``[19:0]`` and
``4*LANES+1`` at ``[39:20]``. All slots of one cycle carry the same column
index t and are qualified by the shared ``tower_valid`` and
``tower_crossing``. A tile forms its windows from the streams and halo slots
of its own tile column, so where two copies of one tower differ, each tile
uses its own.

Crossings
~~~~~~~~~

A crossing starts in a cycle s in which ``tower_valid`` is 1, the previous
cycle's ``tower_valid`` was 0, and no crossing is in progress. Its crossing
number is ``tower_crossing`` in cycle s. Cycles s to s+22 belong to the
crossing: s+t carries column t for t = 0 to 21, and s+22 is its end slot. The
crossing is well formed when ``tower_valid`` is 1 in each of cycles s to s+21
and 0 in cycle s+22; otherwise it is malformed. A rise of ``tower_valid``
inside cycles s+1 to s+22 starts nothing. After an end slot with
``tower_valid`` at 1, the next crossing starts only at a later rise. The
previous cycle's ``tower_valid`` is sampled in reset as well, so a crossing
whose first column arrives in the first cycle after ``rst_n`` has acted is
accepted, and a stream that was already running when reset ended is not.
``tower_crossing`` is read only in cycle s.

In normal operation crossings start every 25 cycles with consecutive numbers
modulo 256. The block detects a crossing that is missing in time (see Level-1
accept and readout) but not a jump in the numbering at normal spacing: after
crossing N, a crossing N+2 that starts 25 cycles later leaves the flag of N+1
as it was, and an accept of N+1 then returns the candidates of the previous
lap.

Every crossing, well formed or malformed, gives exactly one candidate set,
unless ``rst_n`` acts in any cycle from s+1 to s+45, in which case it gives
none.
``cand_valid`` is 1 in cycle s+46 alone, 25 cycles after the cycle of the last
column, with ``cand_crossing`` equal to the crossing number. A malformed
crossing gives eight empty candidates. Malformed crossings are counted.

Windows
~~~~~~~

A window is centred on an own tower at eta e and global phi q. Its sums, all
exact, are:

- EM: the EM ET of the 3x3 towers at eta e-1 to e+1, phi q-1 to q+1
  (14 bits);
- HAD: the hadronic ET of the same towers;
- ET = EM + HAD (15 bits);
- T5: the EM plus hadronic ET of the 5x5 towers at eta e-2 to e+2, phi q-2 to
  q+2;
- ring = T5 - ET (15 bits).

Phi is taken modulo 72. Towers at eta -2, -1, ``4*LANES`` and
``4*LANES+1`` come from the halo slots.

A window passes when all of these hold, with f, g and the threshold as in
force for the crossing (see Configuration in force):

- ``256*EM < f*ET``;
- ``256*ring < g*ET``;
- ``ET > threshold``;
- it is a local maximum: its ET is greater than the ET of the windows at
  (e-1, q-1), (e-1, q), (e-1, q+1) and (e, q-1), and at least the ET of the
  windows at (e, q+1), (e+1, q-1), (e+1, q) and (e+1, q+1).

The neighbour windows are formed in the same way, also where they are
centred on a halo row (eta -1 or ``4*LANES``) or on a halo column. Their own
cuts play no part. The offsets are taken modulo 72 in phi, so at the seam the
window at phi 0 must be greater than the window at phi 71, and the one at phi
71 need only be at least the one at phi 0. Away from the seam this rule
makes the lower of two equal neighbours win, diagonals included. A ring of
equal windows around the whole phi circle has no winner.

Candidates
~~~~~~~~~~

The candidates of a crossing are its eight passing windows of highest rank,
over the whole array. Window A ranks above window B when A's ET is greater,
or the ETs are equal and A's eta is lower, or both are equal and A's global
phi (0 to 71) is lower. Fewer than eight passing windows leave the lowest
ranks empty.

Candidate (48 bits)

=======  ==========================================
bits     field
=======  ==========================================
[47:33]  ET
[32:19]  EM
[18:14]  eta, ``LANES*r + lane``
[13:7]   global phi, ``18*c + p``
[6:0]    crossing number, bits [6:0]
=======  ==========================================

An empty candidate is 48 zero bits. No passing window has ET 0, because the
threshold test is strict.

Each tile keeps only its own four windows of highest rank, and each list
merge keeps four, so the list that leaves a row holds the four best of that
row's kept windows. The candidates are the eight highest of the sixteen
entries of the four row lists. A crossing with more than four passing windows
in one tile or one row loses the others, even where they would rank among the
array's eight. The reference model follows this rule.

``cand_crossing`` and ``cand_data`` hold their values between crossings and
are 0 after reset.

Tower-sum bus
~~~~~~~~~~~~~

``sum_out[48*r +: 48]`` equals ``sum_in[48*r +: 48]`` four cycles earlier,
one register in each tile of row r. The bus is not reset and passes through
both resets unchanged.

Level-1 accept and readout
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cycle with ``l1a`` at 1 is one accept of crossing ``l1a_crossing``.
Accepts wait in a queue of eight entries; an accept that arrives while eight
entries wait at the start of its cycle is dropped and counted, even if the
head entry is read in that cycle. While ``rst_n`` is acting accepts are
ignored and not counted.

The capture buffer keeps one candidate set for each crossing number, at the
address equal to it, and a written flag per address:

- the flag of address X is cleared in the cycle in which a crossing with
  number X starts (its candidates are then in the pipeline);
- it is cleared in the cycle in which a missing crossing X is declared (see
  below);
- it is set when the candidate set of crossing X is written, in the cycle of
  its ``cand_valid``;
- reset clears every flag.

Where a clear and a write meet on one address in the same cycle, the clear
wins, because it belongs to the newer crossing.

A missing crossing is a slot in which the stream sent no crossing. After a
crossing with number N starts in cycle s, if no crossing starts in cycles s+1
to s+25, crossing N+1 (modulo 256) is declared missing in cycle s+25, and the
count goes on from there: N+2 is declared in s+50 unless a crossing starts in
cycles s+26 to s+50, and so on. Every crossing start restarts the count from
its own number. Before the first crossing start after reset nothing is
declared. Missing crossings are counted.

An accept in cycle a is stale when the flag of its address is clear at the
start of cycle a, or when a flag clear or a write at that address happens in
any cycle from a until the cycle before its entry is read. The entry is read
in a cycle without a capture write; writes have priority. The readout sends
one packet per accept, in the order of the accepts:

========  ==============================================================
word      ``ro_data``
========  ==============================================================
header    crossing number, stale flag and parity, as below
1 to 6    ``cand_data[64*(k-1) +: 64]`` of the crossing for word k, or 0 when stale
========  ==============================================================

Header word

=========  =============================================================
bits       field
=========  =============================================================
[7:0]      accepted crossing number
[8]        stale
[14:9]     bit 8+k is the even parity of data word k, for k = 1 to 6
[15]       parity of header bits ``[8:0]``
[63:16]    0
=========  =============================================================

Header bit 8+k is the XOR of the 64 bits of data word k as it is sent, so
that the word and its bit together hold an even number of ones. A stale
packet has zero data words and therefore zero in bits ``[14:9]``, while bit
15 still follows bits ``[8:0]``. The parity bits are sent from release 1.1
on, and release 1.0 sends 0 in bits ``[15:9]``.

An entry leaves the queue when it is read. The readout holds one packet
beyond the queue. It reads the head entry in the first cycle that has no
capture write, no packet read earlier whose header has not yet been on the
port, and either no word on the port or word 5 or word 6 of the packet
before on the port. A stale entry is read in the same way, and its data
words are sent as zeros. An accept is read two cycles after its own cycle at
the earliest. With ``ro_ready`` at 1 the header of the next packet follows
word 6 of the one before without a gap, so the readout sends one packet every
7 cycles, unless a capture write falls in the cycle of word 5 and delays the
read by one cycle. While ``ro_ready`` is 0, at
most nine accepts are held, one in the packet buffer and eight in the queue.
From an idle readout, twenty accepts in consecutive cycles with ``ro_ready``
at 0 leave nine held and eleven dropped.

``ro_last`` is 1 with word 6. A word is taken at an edge with ``ro_valid``
and ``ro_ready`` both 1. While ``ro_ready`` is 0, ``ro_valid``, ``ro_data``
and ``ro_last`` hold. Once a header is taken, the six data words follow
without a gap while ``ro_ready`` stays 1. ``ro_data`` and ``ro_last`` are 0
while ``ro_valid`` is 0. With the queue empty, no packet on its way and ``ro_ready``
at 1, the header of an accept is on the port at most 8 cycles after the
accept. Stale packets are counted
when their entry is read.

Register port
~~~~~~~~~~~~~

The master drives ``csr_req`` to 1 with ``csr_write``, ``csr_addr`` and, for
a write, ``csr_wdata``, and holds them until it samples ``csr_ack`` at 1. The
block drives ``csr_ack`` to 1 for one cycle, in the cycle after the first
cycle in which it sees ``csr_req`` at 1 with ``csr_ack`` at 0. The transfer
completes at the edge that ends the ``csr_ack`` cycle, and a write takes
effect at that edge. ``csr_rdata`` holds the read data in the ``csr_ack``
cycle and is 0 in every other cycle and for writes. The master may drop
``csr_req`` or present the next request in the cycle after ``csr_ack``, so
back-to-back transfers complete every second cycle.

While ``reg_rst_n`` is acting, requests are not taken (see Resets). A request
in the first cycle after reset is acknowledged in the next.
The port never waits on ``clk``, also while ``rst_n`` acts (see Register
map).

Register map
~~~~~~~~~~~~

Addresses are word addresses. Unmapped addresses read 0 and ignore writes;
writes to read-only registers are ignored. Both are acknowledged.

========== ===================  ====  ===================  ================================================
address    name                 type  reset                contents
========== ===================  ====  ===================  ================================================
``0x0000`` ``ID``               RO    ``0x4A455401``       block identifier
``0x0001`` ``CUT_F``            RW    ``0x00000080``       ``[7:0]`` f, EM fraction cut
``0x0002`` ``CUT_G``            RW    ``0x00000040``       ``[7:0]`` g, ring isolation cut
``0x0003`` ``ET_THRESHOLD``     RW    ``0x00000040``       ``[14:0]`` ET threshold
``0x0010`` ``CNT_CROSSINGS``    RO    0                    ``[15:0]`` crossings started
``0x0011`` ``CNT_MALFORMED``    RO    0                    ``[15:0]`` malformed crossings
``0x0012`` ``CNT_MISSING``      RO    0                    ``[15:0]`` missing crossings declared
``0x0013`` ``CNT_ACCEPTS``      RO    0                    ``[15:0]`` accepts queued
``0x0014`` ``CNT_DROPPED``      RO    0                    ``[15:0]`` accepts dropped, queue full
``0x0015`` ``CNT_STALE``        RO    0                    ``[15:0]`` stale packets
========== ===================  ====  ===================  ================================================

Unused bits read 0. ``CUT_F``, ``CUT_G`` and ``ET_THRESHOLD`` are reset by
``reg_rst_n``. The counters count in the ``clk`` domain, are reset by
``rst_n`` and wrap at 16 bits. A counter includes an event within four
``clk`` cycles of it, a malformed crossing counting as an event of its end
slot s+22. The counters are read through a snapshot that the ``clk`` domain
takes continuously: a read returns the counters as they stood at a snapshot
taken no more than 12 ``reg_clk`` cycles before its ``csr_ack``, all six from
the same snapshot. In the first 12 ``reg_clk`` cycles after ``reg_rst_n`` has
acted, counter reads may return 0 in place of a snapshot. A read never
returns an older snapshot than the read before it, apart from the zeros
allowed after ``reg_rst_n``. While ``rst_n`` acts the snapshot loop stops, and
the register side goes on answering from the last snapshot it received, also
for up to 12 ``reg_clk`` cycles after ``rst_n`` has acted.

Configuration in force
~~~~~~~~~~~~~~~~~~~~~~

The register side sends f, g and the threshold to the ``clk`` domain in a
continuous loop, and the ``clk`` domain loads the last values received at
each crossing start. Every window of a crossing is judged with the values
loaded at its start, in all sixteen tiles, so a crossing that starts while a
write is on its way uses either all old or all new values. A written value
is in force for every crossing that starts at least 20 ``reg_clk`` cycles
after the edge that ends the write's ``csr_ack`` cycle, and for no crossing
that started before that edge. After ``rst_n`` alone the crossings use
f = 0x80, g = 0x40 and threshold 0x40 until the loop has delivered the
register side's values, again within 20 ``reg_clk`` cycles.

``reg_rst_n`` returns the register values to their reset values. A crossing
that starts while it acts, or less than 20 ``reg_clk`` cycles after it ends,
uses either the reset values or the values that it would use without the
reset. Later crossings use the reset values.

Resets
~~~~~~

============= =============  ===================================================
reset         minimum        clears
============= =============  ===================================================
``rst_n``     4 ``clk``      every ``clk`` register but the stream and sum
                             pipelines, the counters, the written flags, the
                             accept queue, the readout and the tiles' lists
``reg_rst_n`` 4 ``reg_clk``  the configuration registers and the register port
============= =============  ===================================================

Each reset input passes a two-flop synchroniser and then acts synchronously,
so it takes effect two cycles after it is asserted and ends two cycles after
it is released. With the input low in cycles k to m-1 of its clock, the reset
acts in cycles k+2 to m+1. Outputs that it clears hold their reset values
from cycle k+3, no transfer into the block in cycles k+2 to m+1 is taken,
and m+2 is the first cycle after reset. A register request taken in
``reg_clk`` cycle k+1 is still acknowledged in k+2, and a write so
acknowledged is replaced by the reset value.

The ``clk`` reset reaches tile (r, c) through the configuration pipeline, c+1
cycles after the top, in step with the stream, so every tile sees the same
crossings. The minimum lengths are derived in Specification, Resets. Either
reset may act alone and the other domain carries on. To leave ``test_mode``,
both resets are asserted before its fall and held for at least their minimum
lengths after it.

Ports of ``jet_tile``
---------------------

=========================  =====  ==============  =============================================
port                       dir    width           function
=========================  =====  ==============  =============================================
``clk``                    in     1               core clock (south edge)
``scan_en``                in     1               scan shift enable (south edge)
``tower_in``               in     ``4*20*LANES``  four stream slots, slot k at ``[k*20*LANES +: 20*LANES]``
``tower_valid_in``         in     1               stream valid
``tower_crossing_in``      in     8               stream crossing number
``tower_out``              out    ``4*20*LANES``  slots 1 to 3 as slots 0 to 2, slot 3 zero
``tower_valid_out``        out    1
``tower_crossing_out``     out    8
``sum_in``                 in     48              tower-sum bus, west
``sum_out``                out    48              tower-sum bus, east
``cfg_in``                 in     32              configuration and reset, west
``cfg_out``                out    32              the same, one cycle later, east
``list_in``                in     156             list from the east tile
``list_valid_in``          in     1
``list_out``               out    156             merged list to the west
``list_valid_out``         out    1
``list_crossing_out``      out    8
``halo_north_in``          in     40              eta ``LANES`` and ``LANES+1`` from the north tile
``halo_north_out``         out    40              lanes ``LANES-2`` and ``LANES-1`` to the north tile
``halo_south_in``          in     40              eta -2 and -1 from the south tile
``halo_south_out``         out    40              lanes 0 and 1 to the south tile
``scan_in``                in     8               scan segment inputs, west
``scan_out``               out    8               scan segment outputs, east
=========================  =====  ==============  =============================================

``tower_*_out``, ``sum_out`` and ``cfg_out`` are registers loaded from the
matching inputs at every edge. New configuration values appear on ``cfg_in`` of tile (r, 0) in cycle s+1
of the crossing that loads them. ``halo_north_out`` and ``halo_south_out`` are
driven from the same register's slot 0, the lower lane at ``[19:0]``, so the
halo of column t is on ``halo_north_in`` and ``halo_south_in`` in cycle
u+t+1, one cycle after the column is on ``tower_in``. The top's edge-halo
delay gives rows 0 and 3 the same timing. Every
input goes straight to a register. ``scan_out`` is 0 in the RTL; the chains
are stitched in the layout.

``cfg_in`` and ``cfg_out``

=======  =====================================
bits     field
=======  =====================================
[7:0]    f
[15:8]   g
[30:16]  ET threshold
[31]     reset, 1 while the ``clk`` reset acts
=======  =====================================

``list_out`` and ``list_crossing_out`` hold the last merged list while
``list_valid_out`` is 0, and are 0 after reset.

The tile's own logic is in reset in every cycle in which its ``cfg_out``
reset bit is 1. The top drives ``cfg_in`` of tile (r, 0) with its reset
directly and with the values loaded at each crossing start. A tile judges
every window of a crossing with the f, g and threshold on ``cfg_in`` in cycle
u+1 (u as below). The top holds them from u+1 until the next crossing's
u+1, which is at least u+24, and the tile takes its copy before then.

Tile list (156 bits): four entries of 39 bits, entry 0 (highest rank) at
``[38:0]``.

=======  ======================================
bits     field
=======  ======================================
[38:24]  ET
[23:10]  EM
[9:7]    lane
[6:2]    local phi p
[1:0]    column count
=======  ======================================

An empty entry is all zeros. Within a row, entries rank by ET, then lane,
then column count, then local phi, which is the rank of the candidates.

Tile timing. Let u be the cycle in which a crossing's first column is on
``tower_in`` (u = s + c for tile column c). The tile applies the crossing
rules above to ``tower_valid_in``. Its own list, the four passing windows of
highest rank of its ``18*LANES`` (empty for a malformed crossing), is
held from cycle u+29 until it is merged, and carries the crossing number of
cycle u. The list merge works as follows:

- ``list_in`` and ``list_valid_in`` go into a hop register at every edge;
  the east list's crossing number is not needed, because the merged list
  carries the own list's;
- in a cycle v in which the hop register is valid and an own list is held,
  the merge takes both. Entries from the east with ET not zero have their
  column count raised by one; the four of highest rank of the eight leave on
  ``list_out`` with ``list_valid_out`` at 1 in cycle v+2, with the crossing
  number of the own list. The own list is then no longer held;
- an east list that finds no own list held is dropped.

The east tile of each row receives ``list_valid_in`` at 1 and an empty list
from the top, so it merges in cycle u+29 and sends in u+31. A tile in column
c receives the east list in cycle s+35+3*(2-c) and sends in s+37+3*(2-c); the
top forms the candidates from the four lists of column 0 at s+43, in three
registers, and drives them in s+46.
