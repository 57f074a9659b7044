Design review
=============

The plan of ``jet_array`` was reviewed before design work by reviewers who had
no part in it and worked from the requirements and the plan alone. Every
finding was shown with a failing case, and the plan was then fixed. Bench runs
are named by their plusarg in the ``jet_array`` testbench, and flow runs by
the level and the stage whose result is checked.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Two equal 3x3 totals on a diagonal each had to beat the other, so
       neither passed, and with ``>=`` both did.
     - serious
     - Neighbours are ordered eta first, then phi. A window must be greater
       than the four before it and at least equal to the four after it.
     - ``+test=vectors``, inside a tile, across a row edge and across a
       column edge
   * - 2
     - The next crossing overwrote the own list of columns 0 and 1 before
       the east list arrived.
     - serious
     - Held list, loaded after the crossing's last window and merged when
       the east list is valid. The east edge ties valid high with an empty
       list. Its timing was settled by case 1 of the second review.
     - ``+test=workload``, ``+test=vectors`` with passing windows in the
       first columns of back-to-back crossings in every column
   * - 3
     - After one domain reset alone, the cuts in force and the readback
       differed.
     - serious
     - Continuous four-phase transfer loop with a snapshot on the register
       side and a load at the crossing boundary.
     - ``+test=reset_core``, ``+test=reset_reg``
   * - 4
     - A kept list behind a closed clock gate kept ET 32767 from an all-ones
       start through reset, four phantom windows a tile.
     - serious
     - Every clock gate opens while its domain's reset is asserted.
     - every run on the netlists from all ones (sign-off gatesim), a first
       crossing without towers in ``+test=reset_core``
   * - 5
     - Accepts read never-written data after reset, data overwritten by
       crossing X+256 while waiting, or crossing X-256 while X was in the
       pipeline.
     - serious
     - Written flag per address, cleared by reset and at the crossing start.
       A stale accept gets a stale header and zero data, and is counted.
     - ``+test=capture``
   * - 6
     - Counters in ``reg_clk`` lost most of a burst of accepts, and a read
       waiting on ``clk`` hung during ``rst_n``.
     - serious
     - Counters count in ``clk`` and are read through a snapshot handshake,
       answered from the last snapshot while ``clk`` is in reset.
     - ``+test=backpressure`` with the drop counter read back,
       ``+test=reset_core`` with a read during ``rst_n``
   * - 7
     - A tile of 69.12 x 84.24 um reached 62% from the scan swap alone and
       67 to 77% after growth, and 84.24 um was off the row grid.
     - serious
     - Tile sized for 58% after the swap and growth, about 7,000 um2, redone
       from the first synthesis.
     - placed tile, and the utilisation of the routed tile
   * - 8
     - A band of 32 um ended at 57 to 60% after the swap, SRAM hold buffers
       and growth.
     - serious
     - Band width derived from the die height and the final top area.
     - routed top, utilisation
   * - 9
     - Buffers for the 55 ps derated hold of 444 SRAM inputs took over 8% of
       the top's cell area.
     - serious
     - SRAM clock pins tapped about 60 ps early, so hold is met without
       buffers.
     - routed top, hold-buffer share
   * - 10
     - The kit's SRAM model drives its outputs unknown without a read and ORs
       writes into the old word.
     - minor
     - 384-bit read register. The project's simulations use a model that
       stores writes as written.
     - ``+test=backpressure`` with ``ro_ready`` stalled across capture writes
   * - 11
     - Empty candidates carried a column count, eta and crossing bits.
     - minor
     - The count is raised and the fields are formed only where ET is not
       zero.
     - ``+test=vectors`` with fewer than eight passing windows, bit for bit
   * - 12
     - A one-cycle core reset left an orphan list in the merge chain.
     - minor
     - Minimum reset lengths derived from every pipeline and handshake that
       a reset clears.
     - ``+test=reset_min``
   * - 13
     - Lists carried no crossing number, and a short crossing after reset put
       the top and the tiles on different crossings.
     - minor
     - ``list_crossing`` travels with ``list_valid``. A crossing without
       exactly 22 valid columns gives an empty list and is counted.
     - ``+test=random`` with valid runs of 21 and 23 columns,
       ``+test=reset_core`` with reset released mid-crossing
   * - 14
     - Leaving scan shift gave a partial reset from the shifted state of the
       synchronisers and the reset pipeline.
     - minor
     - Both resets are asserted across the fall of ``test_mode``.
     - scan shift simulation, ending with that sequence
   * - 15
     - The streams could not cross the SRAMs on M5 or M7, which are
       vertical.
     - minor
     - Only M6 runs over the SRAMs. The column is split into a south and a
       north stack, so the ports of rows 0 and 3 cross the stacks on M6 and
       the row merge sits between them over the band's full width. The
       band's M6 straps stop at the stacks, each SRAM's own grid draws six
       M6 pairs for its feed, and global routing holds back 10% of M5 to M7
       there instead of 25%.
     - routed top, global route without overflow (both routed tops of the
       split band at 52%)
   * - 16
     - The tile's west budget covered only the neighbour case, while data
       reaches tile (r, 0) about 500 ps after the clock.
     - minor
     - Every tile input goes straight to a register, and the maximum input
       delay comes from the port case.
     - flat timing
   * - 17
     - Hold at the abutments was under-budgeted for slot 0 and the halo.
     - minor
     - Hold budget of pin skew, tile skew and OCV, about 100 ps at the fast
       corner, with the hold buffers planned in the tile. Taken from the tree
       as built in the closure pass: 60 ps, an earliest input of -40 ps.
     - flat timing, hold at every abutment
   * - 18
     - An M4 ring around an SRAM cut its M4 signal pins.
     - minor
     - M5 straps onto the SRAM's M4 supply stripes, no ring. SRAMs placed MY
       with their pins facing east.
     - routed top, grid and routing checks

Second review
-------------

A second review of the fixed plan worked crossings, accepts and
configuration changes through it and found four cases. Each was decided in
the Interface and is described in the Specification, Crossings and lists.

.. list-table::
   :header-rows: 1
   :widths: 4 30 40 26

   * - case
     - failing case
     - decision
     - test
   * - 1
     - A crossing truncated after two columns, 23 cycles after a good one,
       loaded its empty list at s+32+c and overwrote the held list of the
       good crossing in columns 0 to 2.
     - Every tile times each crossing from its first column and loads its
       held list at u+29, empty for a malformed crossing. Starts are at least
       23 cycles apart, so a held list is always merged first.
     - ``+test=capture``, a crossing whose valid falls after two columns
       right after a good one, and the tile bench's ``+test=malformed``
   * - 2
     - An accept for a crossing that the stream never sent returned the data
       of the crossing 256 numbers earlier.
     - A crossing is declared missing 25 cycles after the last start, and
       every 25 cycles after that, which clears its written flag and is
       counted. The accept is then read out as stale.
     - ``+test=capture``, a crossing missing in the second lap, and the
       model's test of the next-lap accept
   * - 3
     - At the phi seam the sort order and the phi offsets disagree, so equal
       windows at phi 71 and phi 0 both passed or neither did.
     - Phi offsets are taken modulo 72 in every tile, so phi 71 wins a tie
       against phi 0. A ring of equal windows around the whole circle has no
       winner.
     - ``+test=vectors`` with seam ties, straight and diagonal, and the
       model's tests of the seam and of a full ring
   * - 4
     - New cuts reached a tile while the last windows of the old crossing
       were still being tested.
     - The boundary is a crossing start at the ports. Every tile takes the
       values that arrive with the crossing's first columns into a copy of
       its own and judges the whole crossing with it.
     - ``+test=config`` with writes around crossing starts

Review of the readout parity change
-----------------------------------

The readout parity of release 1.1 was planned as a functional ECO of the
released top and reviewed in the same way, with the requirements, the plan
of the change and the released design. The cases below were fixed in the
plan before the patch and the ECO stage were written. Parity cases are
named by the line that ``+test=parity`` prints for them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - An ECO configuration that includes the top's common settings runs the
       frozen bench, which expects zeros in the header, on the ECO netlist,
       and compares that netlist with the frozen RTL.
     - serious
     - The ECO has a design description of the patched copy and its own copy
       of the top's common settings, which name it.
     - ``jet_array_eco`` design, bench and rtl checks on the patched copy
   * - 2
     - A rebuilt tile GDS never equals the released checksum, because the
       writer stamps the time into its headers.
     - minor
     - The tile's LEF, Liberty and netlist are compared by SHA-256, and its
       GDS by a digest with the date fields cleared.
     - ``make eco-tile-views``
   * - 3
     - The ECO configuration has a name of its own, so the top's pending
       row for parasitics does not cover it. Chains that gain flip-flops
       change length and may change polarity.
     - minor
     - A pending row of its own. The chain table of the hand-off is restated
       from the ECO's netlist.
     - ``signoff/pending``, ``make eco-scan-shift``
   * - 4
     - With ``ro_ready`` at 0 in the cycle of word 5 or word 6 of packet A
       while entry B is read, B's header is loaded after the one cycle in
       which ``read_data`` is valid, so its parity is unknown in the kit
       model and wrong after a capture write.
     - serious
     - A 6-bit parity register is loaded with the packet register. The
       header takes the XOR of ``read_data`` when it is loaded in the cycle
       after the read and the register otherwise.
     - ``stall_word5``, ``stall_word6`` and ``stall_word6_late``, each also
       with a capture write (``_write``) and with a write to another crossing
       (``_other``), and ``hold``
   * - 5
     - The header word itself had no check. A flipped crossing bit files the
       packet under another crossing, and a flipped stale bit turns a stale
       packet into a good one with every parity bit matching.
     - serious
     - Header bit 15 is the parity of bits ``[8:0]``, formed from registers.
     - ``weight`` (headers at odd and even weight), ``stale``, and the
       header check of every run
   * - 6
     - A ``[frozen]`` table that keeps placement fails on a start cell that
       repair sizes up and moves, or on a buffer that repair removes.
     - minor
     - The ECO stage sets every start cell dont_touch and locks it during
       legalisation, repairs with added buffers and same-footprint swaps
       only, and the goals hold
       moved and removed cells at 0.
     - ``jet_array_eco`` frozen and goals checks
   * - 7
     - A second function check of the patched top beside the frozen one
       does not fit CI's 15 cores within about 20 minutes.
     - minor
     - CI runs the ECO configuration's function checks in place of the
       frozen top's and keeps the frozen top's lock check.
     - ``make ci``
   * - 8
     - Checked by the checksum of its GDS alone, a rebuilt tile would fail
       against release 1.0 even when unchanged, since that file carries the
       time of writing.
     - minor
     - The release record lists the SHA-256 of every view. The rebuilt
       tile's LEF, Liberty and netlist are compared with those values.
     - ``make eco-tile-views``

Review of the area recovery
---------------------------

Release 2.0 removes the tile's fourth column-sort slot, narrows the tile to
36 steps and rebuilds both levels from RTL with the readout parity in it.
The plan of the change was reviewed with the requirements, the original
plan and released design 1.1. The reviewer confirmed that two adjacent lanes
never pass, independent of ties, ET 0 and halo lanes, and that the merge of
four kept entries with three sorted ones equals the merge of four with four.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - case
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Slot 3 alone recovers no die area. A routed saving of about 50 um2
       puts the tile at 56.7% at 37 steps and 58.2% at 36, both outside the
       57 to 58% window.
     - serious
     - The tile goes to 36 steps and recovers the rest at its causes, with a
       go or no-go at the first placement and global route. Slot 3 gave
       20.0 um2, the output port buffers 53.6 um2 and the scan order by
       clock net 36.5 um2.
     - Area recovery trial (run record); targets script on the routed tile
   * - 2
     - The supply feed points that sign-off reads for IR drop are committed
       copies of generated tables, so a new outline leaves them stale.
     - minor
     - The tile's table is written from the top's M7 straps over all 16
       placements, which must agree, and ``make array-final`` fails while
       either configuration's ``[power]`` sources differ from the generated
       tables.
     - ``make array-power-sources``, ``make power-sources-case``, IR drop
       at both levels
   * - 3
     - Locking release 1.1's bench with the parity test makes the lock check
       fail at release 1.1's own commit, whose bench is unpatched.
     - minor
     - Stated in the release record and the README. At 03e59bb the lock
       check of each configuration fails on ``tb/jet_array_tb.sv`` alone.
     - ``signoff run --only lock`` at 03e59bb
   * - 4
     - The claim that the rebuilt readout recovers setup margin rested on a
       path that carries no parity tree.
     - minor
     - Claim dropped. The rebuilt top's own worst path is reported.
     - sign-off of the rebuilt top
   * - 5
     - Removing 37 flops a tile and synthesising the parity flops with the
       readout changes chain order and lengths, so shift-mode behaviour at
       the ports is not that of release 1.1.
     - minor
     - Exactness is claimed in ``func`` only, and the chain table of the
       integration notes is restated from the new netlists.
     - scan shift simulation through every chain of the new netlists
