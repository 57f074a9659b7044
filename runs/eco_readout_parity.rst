Readout parity ECO
==================

Release 1.1 puts the parity of data words 1 to 6 into bits 9 to 14 of the
readout header and the parity of header bits 0 to 8 into bit 15 (Interface,
Level-1 accept and readout). The change is a functional ECO on release
1.0's routed top. The stage ``flow/eco/readout_parity.tcl`` reads
``build/jet_array/6_final.odb`` with its SPEF, adds the function by query,
places only the new cells and repairs them. ``flow/eco/readout_parity_route.tcl``
routes in a session of its own, and fill, ``flow/top/final.tcl`` and the GDS
follow, all under ``make eco-final`` into ``build/eco/jet_array``, with 8
threads in every session. The figures below come from the sixth run of the
stage unless a row names another.

Read path before the patch
--------------------------

``flow/eco/sram_path.tcl`` timed release 1.0's SRAM read at SS on the routed
top, with the SRAM's typical view under its 1.10 late derate and the SDC's
30 ps setup uncertainty (``runs/excerpts/eco_sram_path.txt``). The worst read
reaches the packet register with 481.8 ps to spare (bank 3, ``rd_out[25]``).
The SRAM clocks arrive at 577 to 596 ps, the header flops' clock at 648 ps.
Six XOR levels and a select fit in that margin, so the parity is taken from
``read_data`` in the cycle after the read and the protocol does not change.

The added logic
---------------

Each data word gets a balanced tree of 63 ``XOR2x2`` cells in six levels
over the 64 bits of its packet register. A bit is taken at the SRAM output
that loads its packet flop through the read path's buffers, and the first
level stands at the SRAM's pin edge, where the data arrive first. The long
read wires to the packet flops, up to 135 um, and their buffers keep their
routing. The roots load six new scan flops ``u_readout.data_parity[k]$_DFF_P_``
(``SDFHx1``, the packet flops' master), placed beside ``packet[256]``, the
flop of the packet clock's leaf nearest the header bits. They hang on a leaf
of their own, a copy of that leaf's buffer (``BUFx8``) beside it and on the
same input. Beside each header flop an ``AO22`` takes the tree in the cycle
after the read and the register otherwise, and an ``AO21`` adds the result,
for a fresh header, to the flop's old D. Header bit 15 is a tree of eight
gates over the complements of ``header_crossing`` and ``header_stale``,
ending in an ``XNOR2x2`` because there are nine of them.

The registers are found by name, each exactly once, and read at their QN,
which carries the complement of the RTL value:

=============================  ==========================================  ==========================================
RTL signal                     taken from                                  note
=============================  ==========================================  ==========================================
``pending``, ``ro_valid``,     QN of the flop of that name
``header_stale``,
``word_index[2:0]``,
``header_crossing[7:0]``
``read_done``                  QN of ``u_readout.read_before``             synthesis keeps one flop for the two, which
                                                                           both take ``read`` under the same reset; the
                                                                           packet clock gate's enable is checked to
                                                                           come from it
reset                          QN of ``u_reset_sync.u_sync.data_out`` and  no net carries the reset after synthesis, so
                               the ``test_mode`` input buffer              NOT reset is formed again as in
                                                                           ``reset_sync``
=============================  ==========================================  ==========================================

The six flops join chain 32 between ``packet[192]`` and ``packet[194]``,
both on the leaf that the parity flops' leaf copies, so the last of them
meets its hold there. The chain grows from 1,145 to 1,151 flops, and an
even count of added inversions keeps its polarity. The synthesis of the
patched RTL (``build/eco/synth/1_synth.v``) names the new flops alike and
merges ``read_done`` into ``read_before`` in the same way.

Every start cell but eight is dont_touch from the repair on, and every
start cell is locked while the legaliser places the new ones. The eight are
the seven header flops and ``packet[194]``, which load new nets, since the
hold repair stops with RSZ-3009 where the only load it would delay is a
dont_touch pin. The stage checks after each round that no start cell moved,
went or changed footprint.

.. image:: jet_array_eco_routed.png

The picture, drawn by ``make eco-picture`` from this run's final database,
shows the top with the tiles and SRAMs as boxes, the top's cells in grey
and the 434 cells that release 1.0's top lacks in red: the XOR trees along
the SRAMs' pin edges in both stacks, and the parity flops, their leaf
buffer and the header logic by the readout in the band's middle.

Run
---

The stage's own lines::

    eco parity: read_done is merged into u_readout.read_before
    eco parity: parity register on a copy of clkbuf_leaf_23_u_readout.packet_clk (BUFx8_ASAP7_75t_L), beside u_readout.packet\[256\]$_DFF_P_
    eco parity: chain 32 from 1145 to 1151 flops, between u_readout.packet\[192\]$_DFF_P_ and u_readout.packet\[194\]$_DFF_P_
    eco function: 832 nets touched, wires of 411 taken up
    eco parity: 420 new nets repaired for slew, capacitance and wire length
    eco parity: hold repaired at 28 endpoints, 0 hold buffers
    eco parity: 434 cells added (BUFx4f 2, BUFx6f 11, AO21x1 7, AO22x1 6, INVx1 10, SDFHx1 6, BUFx8 1, XOR2x2 385, XNOR2x2 1, AND2x2 1, AND3x1 1, OR2x2 1, NOR3x1 1, NAND2x1 1)
    eco parity: 0 start cells resized, 0 moved, 0 removed
    eco parity: 525732 fillers removed for the fill stage, 845 nets rerouted

The first route session stopped after 1,104 s with ``[ERROR DRT-1231] Pin
u_row_merge.g_format\[6\].entry\[38\]$_DFF_P_/D does not have access
point``, on a net that the ECO does not touch. The second, with that net's
wires taken up too, routed clean in 1,243 s::

    [INFO DRT-0199]   Number of violations = 2968.
    [INFO DRT-0199]   Number of violations = 248.
    [INFO DRT-0199]   Number of violations = 162.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.

=====================================  ===========================================
figure                                 value
=====================================  ===========================================
cells added                            434: 420 of the function, the parity
                                       flops' clock buffer and 13 repair
                                       buffers on the six tree roots
start cells resized, moved, removed    0, 0, 0
fill                                   525,732 fillers removed and drawn again
                                       by the fill stage
nets rerouted                          845 whose wires the stage took up: 434
                                       new and 411 of the release with changed
                                       pins (384 of them SRAM outputs)
hold buffers added                     0
detailed route                         0 violations
cells                                  25,855, 3,539.0 um2 (release 25,421,
                                       3,470.6 um2); hold buffers 5.38% of cell
                                       area, SLVT 10.08% of cells
times                                  stage up to the global route 120 s, route
                                       1,104 s and 1,243 s, extraction 12 s,
                                       fill 6 s, final 99 s; ``make eco-final``
                                       48 min 23 s with the timing reports
=====================================  ===========================================

Worst slack from ``flow/eco/readout_parity_report.tcl``, one mode and corner
a session with the frozen final report's settings, on release 1.0's final
top and on the ECO's routed top, each with its own extraction:

=====  ======  ===============  ===============  ===============  ===============
mode   corner  setup, release   setup, ECO       hold, release    hold, ECO
=====  ======  ===============  ===============  ===============  ===============
func   SS      +23.49 ps        +14.20 ps        +17.75 ps        +21.52 ps
func   TT      +160.15 ps       +160.66 ps       +16.23 ps        +16.23 ps
func   FF      +238.25 ps       +237.90 ps       +6.81 ps         +6.30 ps
shift  SS      +695.91 ps       +695.91 ps       +17.75 ps        +21.52 ps
shift  TT      +795.07 ps       +795.07 ps       +16.23 ps        +16.23 ps
shift  FF      +852.97 ps       +852.97 ps       +8.35 ps         +8.58 ps
=====  ======  ===============  ===============  ===============  ===============

No pin is over the slew or capacitance limit in either, at any corner. The
release's figures equal its sign-off's to 0.1 ps but for hold in shift at
FF, where sign-off gives +6.8 ps and this report, which holds scan_en at the
scan flops alone as the frozen final report does, +8.35 ps.

The least setup of the top at SS is no longer the release's. It is
``word_index[1]`` to ``ro_data[4]``, with +14.20 ps where the release had
+56.68 ps: the ECO reads ``word_index[1]``, and its rerouted QN net carries
16.8 fF (12.6 fF before) at 215 ps of slew. The new paths at SS, after
routing, by data word (bit 8 + k of the header for data word k):

=================================  ===========  ==================  ==========
path                               setup        setup to the        hold at the
                                   to header    parity register     header bit
=================================  ===========  ==================  ==========
word 1 to ``ro_data[9]``           +158.9 ps    +240.3 ps           +83.8 ps
word 2 to ``ro_data[10]``          +180.1 ps    +260.4 ps           +91.0 ps
word 3 to ``ro_data[11]``          +201.4 ps    +286.6 ps           +98.0 ps
word 4 to ``ro_data[12]``          +193.9 ps    +277.6 ps           +96.9 ps
word 5 to ``ro_data[13]``          +160.2 ps    +244.1 ps           +90.5 ps
word 6 to ``ro_data[14]``          +136.6 ps    +216.7 ps           +118.2 ps
header bit 15                      +95.8 ps                         +111.7 ps
=================================  ===========  ==================  ==========

At FF the least hold on a new path is +28.3 ps (``ro_data[9]``).

Earlier runs
------------

Five runs of the same rules came before this one. The figures are at SS in
func: the stage's estimate of the new paths before the detailed route, and
the same after routing and extraction.

===  ===============================  ============  ===========  ==========  =====================================
run  change                           estimate      routed       slew pins   outcome
===  ===============================  ============  ===========  ==========  =====================================
1    taps at the packet flops' D      +24.2 ps      -227.7 ps    6           word 4's tree short
     pins
2    taps at the D nets' drivers,     +37.0 ps      none                     route stopped by DRT-1231
     changed nets estimated
3    as 2, route restarted            +37.0 ps      -58.6 ps     5           word 4 short, D nets over the slew
                                                                             limit
4    taps at the SRAM outputs         +121.2 ps     +94.2 ps     2           signed off: electrical and clocks
                                                                             fail
5    new nets repaired one by one     +124.8 ps     +95.7 ps     0           clock leaf as in 4
6    the parity flops' own leaf       +124.8 ps     +95.8 ps     0           this record
===  ===============================  ============  ===========  ==========  =====================================

In run 1 the first tree level stood beside the packet flops. Those of data
word 4 (bank 3) sit up to 135 um from their SRAM, so the tree began at the
far end of the read wires, and routing put 23.8 fF on a first-level output::

     2   38.3   23.6  239.8  824.9 v u_capture_buffer.g_bank[3].u_sram.u_macro/rd_out[2] (fakeram_256x64)
     1   23.8  196.7  223.8 1048.7 ^ u_readout.parity_tree_3_1_14/Y (XOR2x2_ASAP7_75t_R)
     ...
                            -227.7   slack (VIOLATED)

Its estimate had kept the release's extraction on every changed net, and a
pin that an extraction does not name is timed with no wire. Since run 2 the
changed nets are left out of the extraction that is read and estimated from
their placement with the new ones. Run 2's route, then part of the stage's
session, stopped in its second repair iteration with DRT-1231 on
``u_row_merge.g_format[6].entry[38]``, and the route has since run in
sessions of its own, each stop taking up the wires of the named net and
starting again from the global route. Runs 3, 4 and 6 stopped once each on
the same pin and then routed clean; run 5 routed clean at once. Run 3 still
missed by 58.6 ps on word 4, and its rerouted D nets of ``packet[212]``,
``[214]``, ``[215]``, ``[217]`` and ``[244]`` reached up to 362.2 ps of slew,
so from run 4 the bits are taken at the SRAM outputs and those nets are no
longer touched.

Sign-off of run 4, the stage of 52d1354 (``runs/excerpts/jet_array_eco_signoff.txt``) ended in
SIGNOFF FAIL with 26 checks passed, frozen, equiv, rtl, bench, gatesim,
slack, DRC and LVS among them. Of the four that failed, levels wanted the
tile's own sign-off run in the build folder and record a row of
``runs/signoff.csv``. The other two were faults of the stage:

- electrical: ``u_readout.parity_select_1/A2`` at 350.7 ps and
  ``data_parity[1]/D`` at 349.3 ps of slew at SS, on the root net of data
  word 2's tree, routed unbuffered over about 150 um at 30.6 fF where its
  placement estimate had passed. From run 5 every new net is repaired on its
  own, with a slew margin of 25% and long wires split at 80 um, which put
  13 buffers on the six roots.
- clocks: 8 of 3,622 clock pins over 60 ps of slew at TT, worst
  ``packet[259]/CLK`` at 94.2 ps. The parity flops had been joined to the
  leaf of ``packet[256]``, which then drove 22 sinks. In run 6 they hang on
  a copy of that leaf's buffer. The copy stands beside the leaf buffer,
  because a delay buffer (``BUFx2``) drives both: placed at the flops, its
  input wire delayed the leaf enough that the stage's estimate showed
  -11.7 ps of hold into ``packet[241]/SI`` at SS.

A second ``make eco-final`` of run 5 into another folder (``ECO_ARRAY_DIR``)
gave the same final netlist and DEF byte for byte, and the same extraction
but for the SPEF's date.

Sign-off of this run
--------------------

``signoff run -j 8 signoff/jet_array_eco.toml --record`` on this run's
final top, the patched RTL's synthesis and the tile's own sign-off run in
the build folder, in the checkout of ad1e3bf, took 48 minutes beside the
project's own checks and another build (``runs/excerpts/jet_array_eco_run6_record.txt``)::

    PASS  frozen       5 of 5 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 507 s
    PASS  lvs          7 of 7 items passed, 548 s
    PASS  clocks       16 of 16 items passed, 1134 s
    PASS  bench        16 of 16 items passed, 1145 s
    PASS  ir           2 of 2 items passed, 1545 s
    PASS  mutants      2 of 2 items passed, 2335 s
    PASS  drc          3 of 3 items passed, 2894 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row jet_array_eco:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jet_array_eco (not signed off): 29 passed; failed: record; open: parasitics; not applicable: antenna, rebuilt, faults

Every check but two passes. The record run wrote the ECO's 15 figures into
``runs/signoff.csv``, so the pending row that stood for the missing record
covered nothing and failed; it is removed, which leaves the parasitics
'tool:' row as the only open item. Parasitics counts the same 7,848 nets
between abutting tiles, of 38,019 loaded nets, as on release 1.0's top.
The figures:

=========================  ===========================================
item                       result
=========================  ===========================================
slack, func                setup +14.2 / +160.7 / +237.9 ps and hold
                           +21.5 / +16.2 / +6.3 ps at SS / TT / FF
slack, shift               setup +695.9 / +795.1 / +853.0 ps and hold
                           +21.5 / +16.2 / +6.3 ps at SS / TT / FF
electrical                 0 pins over in either mode; worst slew
                           289.1 ps at SS (``_19181_/B1``), worst load
                           15.4 fF at FF against 23.0
clocks                     3,644 clock pins on the built tree; clock-pin
                           slew 57.41 ps at TT against 60; port skew
                           29.8 ps at most against 50
goals                      434 cells added (at most 600), 0 resized
                           (at most 40), 0 moved, 0 removed
rerouted                   981 nets, by sign-off's count
equivalence, rtl           all 3,622 registers and the outputs, with
                           scan_en and test_mode at 0
bench, gatesim             12 runs of the patched bench, ``+test=parity``
                           among them, on the RTL and on the synthesised
                           and final netlists from four start states
coverage, mutants          100% of lines and branches; 96.7% (29 of 30)
                           and 95.0% (19 of 20), survivors 26 and 95 as
                           in release 1.0
DRC                        258 of the die's 1,290 windows, 0 violations,
                           2,894 s
LVS, routing               0 opens of 40,263 nets, 0 shorts, 0 router
                           violations
IR drop                    1.08% on VDD, 1.41% on VSS (9.84 mV at SRAM
                           bank 0), against the top's 1.5%
power                      178.2 mW at TT in the workload run, 171.0 mW
                           of it in the macros
area, cells                3,539.0 um2 of cells, 25,855 placed; wire
                           495,329 um
=========================  ===========================================

A plain ``signoff run -j 4`` of the same configuration at 610d24b, with the
row removed and the figures recorded, on the same data and with an output
folder of its own, took 91 minutes beside a build and gave SIGNOFF OPEN,
30 passed, open only on parasitics; its record passes all 17 figures
(``runs/excerpts/jet_array_eco_run6_plain.txt``)::

    SIGNOFF OPEN jet_array_eco (not signed off): 30 passed; open: parasitics; not applicable: antenna, rebuilt, faults

The project's own checks on the same top all pass
(``runs/excerpts/jet_array_eco_run6_checks.txt``): flat timing of the top
with all 16 tiles in both modes at SS and FF, with all 70 abutments (setup
+14.2 ps at SS, hold +12.8 ps at SS and +0.8 ps at FF, as in release 1.0
but for setup); the targets script, 12 of 12 (band 51.6%, mean insertion
597.8 ps over 52,929 ``clk`` registers, skew 68.5 ps, hold buffers 5.38%
of the top's cell area, SLVT 10.1% of its cells); scan shift through all
36 chains of the final netlist from two seeds, chain 32 at 1,151 flops and
inverted; the tile's views against release 1.0's SHA-256 values and its GDS
digest; and the hand-off views of 1.1 with their comparison at SS, TT and
FF. Four-state ran on the patched RTL, which this run does not change.

Unchecked
---------

- The release run of 1.1, one ``make signoff`` from a clean clone with an
  empty build folder, and ``signoff run --release`` on each configuration
  have not been completed; the figures above are this checkout's, built
  on its own build of release 1.0.
- DRC ran on 258 of 1,290 windows, as sign-off draws them.
- The stage's two-corner session warns that the fast corner's ``XOR2x2``
  and ``XNOR2x2`` arcs (STA-1111) do not match the slow corner's, as in the
  release's own rounds, so its fast-corner figures through those cells are
  approximate. The tables above come from one-corner sessions.
- Every figure that touches the SRAMs rests on their typical-only view under
  its derate and is an estimate.
