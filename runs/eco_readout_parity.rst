Readout parity ECO
==================

The readout parity of release 1.1 (Interface, Level-1 accept and readout)
is a functional ECO on release 1.0's routed top. The stage
``flow/eco/readout_parity.tcl`` reads ``build/jet_array/6_final.odb`` with
its SPEF, adds the function by query, places only the new cells and
repairs them. ``flow/eco/readout_parity_route.tcl`` routes in a session of
its own, and fill, ``flow/top/final.tcl`` and the GDS follow, all under
``make eco-final`` into ``build/eco/jet_array``. The database was release
1.0's, rebuilt from 155083e. The figures below come from the third routed
run of the stage, with the scripts of 52d1354, at 8 threads.

Read path before the patch
--------------------------

``flow/eco/sram_path.tcl`` timed release 1.0's SRAM read at SS on the
routed top, with the SRAM's typical view under its 1.10 late derate and
the SDC's 30 ps setup uncertainty (``runs/excerpts/eco_sram_path.txt``).
The worst read reaches the packet register with 481.8 ps to spare (bank 3,
``rd_out[25]``). The SRAM clocks arrive at 577 to 596 ps, the header flops'
clock at 648 ps. Six XOR levels and a select fit in that margin, so the
parity is taken from ``read_data`` in the cycle after the read and the
protocol does not change.

What the stage adds
-------------------

- Six trees of 63 ``XOR2x2`` cells, one beside each SRAM. Each bit is taken
  at the SRAM output that loads its packet flop, so the routed read wires
  and their buffers stay as they are. Leaves are paired in bit order.
- Six ``SDFHx1`` flops ``u_readout.data_parity[k]``, on a leaf of the
  ``u_readout.packet_clk`` tree, inserted into chain 32 between
  ``packet[192]`` and ``packet[194]``. The chain grows from 1,145 to 1,151
  flops, and an even count keeps its polarity.
- The select of each header bit (``read_done`` ? tree : register, zero
  when stale, and only in the header branch with reset low), joined by
  AND-OR cells into the D input of ``ro_data[9]`` to ``ro_data[15]``, and the 9-input parity
  of bit 15 from ``header_stale`` and ``header_crossing``.
- Every start cell is dont_touch and locked during legalisation. Fill is
  taken out before the edits and drawn again after routing.

The stage's own count: 427 cells added (385 ``XOR2x2``, 1 ``XNOR2x2``, 6
``SDFHx1``, 7 ``AO21x1``, 6 ``AO22x1``, 10 ``INVx1``, 7 ``BUFx12f`` and
5 other gates), 0 start cells resized, moved or removed, and 838 nets
rerouted. Sign-off's frozen check counts 427 added, 0 resized, 0 moved, 0
removed and 952 nets rerouted.

Earlier runs of the stage
-------------------------

The first run tapped each bit at its packet flop's D pin, and once routed
the tree of data word 4 (bank 3, whose packet flops sit up to 135 um from
the SRAM) was 228 ps short. The second tapped the nets' drivers: word 4
then missed setup by 58.6 ps at ``ro_data[12]``, five rerouted D nets of
that bank went over the slew limit (362.2 ps at ``packet[214]``), and, with
its leaves paired by height, sign-off's equivalence left ``data_parity[3]``
and ``ro_data[12]`` undecided. Taking each bit at the SRAM pin and pairing
the leaves in bit order cured all three in the third run. In the second and
third runs the first route session stopped with DRT-1231 on a net that the
ECO had not touched (``u_row_merge.chosen[284]`` in the second), and the
next session routed clean once that net's wires were taken up too.

Routing
-------

The route's second session took 1,253 s at 8 threads and converged from
2,738 violations to 0::

  [INFO DRT-0199]   Number of violations = 2738.
  [INFO DRT-0199]   Number of violations = 293.
  [INFO DRT-0199]   Number of violations = 170.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 1.
  [INFO DRT-0199]   Number of violations = 0.

Timing before and after
-----------------------

Worst slack in ps from ``flow/eco/readout_parity_report.tcl``, one mode and
corner a session, on release 1.0's final top and on the ECO's routed top
with its own extraction:

=====  ======  =================  =================  ==================
mode   corner  setup 1.0 / ECO    hold 1.0 / ECO     slew misses 1.0 / ECO
=====  ======  =================  =================  ==================
func   SS      +23.5 / +15.1      +17.8 / +22.2      0 / 2
func   TT      +160.2 / +158.6    +16.2 / +16.2      0 / 0
func   FF      +238.3 / +237.0    +6.8 / +5.8        0 / 0
shift  SS      +695.9 / +695.9    +17.8 / +22.2      0 / 2
shift  TT      +795.1 / +795.0    +16.2 / +16.2      0 / 0
shift  FF      +853.0 / +852.9    +8.4 / +8.6        0 / 0
=====  ======  =================  =================  ==================

The new paths at SS: setup from the SRAMs through the trees to
``ro_data[9]`` to ``ro_data[14]`` is +106.8 to +156.5 ps, to the parity
register +222.3 to +257.0 ps, and to bit 15 +94.2 ps. The least setup of
the top moved from +23.5 to +15.1 ps, on ``word_index[1]`` to
``ro_data[4]``, whose source now also feeds the header select.

Sign-off of the ECO's top
-------------------------

``signoff run -j 8 signoff/jet_array_eco.toml`` on this data
(``runs/excerpts/jet_array_eco_signoff.txt``) ended in SIGNOFF FAIL with
26 checks passed:

- Passed among them: frozen (ports, pins, pin order, outline, placement),
  equiv (3,622 of 3,622 registers and 684 outputs proved against the
  patched RTL's synthesis), rtl, bench, gatesim, coverage, mutants, slack
  in both modes at SS, TT and FF, DRC on 258 windows (3,089 s), LVS,
  routing, crossings, goals (427 added, 0 resized, moved and removed).
- electrical: 2 pins over the 320 ps slew limit at SS,
  ``u_readout.parity_select_1/A2`` at 350.7 ps and
  ``data_parity[1]/D`` at 349.3 ps. Both hang on the unbuffered root net
  of the tree of data word 2, 31.5 fF and about 150 um from its SRAM to the header
  bits, which had passed on its placement estimate.
- clocks: 8 of 3,622 clock pins over the 60 ps slew limit at TT, worst
  ``packet[259]/CLK`` at 94.2 ps. The six parity flops were joined to one
  leaf of the ``packet_clk`` tree, which then drove 22 sinks.
- levels: the tile's own sign-off report was not in this build folder.
  With release 1.0's tile run copied in (the same GDS), ``signoff run
  --only levels,power,ir`` passed all three
  (``runs/excerpts/jet_array_eco_levels_power.txt``).
- record: ``runs/signoff.csv`` has no row for ``jet_array_eco`` yet.
- parasitics: open on its 'tool:' row, the same 7,848 abutment nets as
  release 1.0's top.

Without the tile's own run, the full run's power figure (33.2 mW) left out
the tiles, and so did its IR figures (0.84% VDD, 1.18% VSS). The second run,
with each tile at the 9.062 mW of its own run, gives 178.2 mW at TT and an
IR drop of 1.08% on VDD and 1.41% on VSS, against 178.1 mW, 1.08% and
1.40% for release 1.0.

The project's own checks on the same data all pass: flat timing in func
and shift at SS and FF with all 70 abutments (setup +15.1 ps, hold +12.8 ps
at SS and +0.8 ps at FF), the targets script (12 of 12: band 51.6%, clock
mean 597.8 ps over 52,929 flops, 569.3 to 640.8 ps, skew 71.5 ps, hold
buffers 5.38%, SLVT 10.1%), scan shift through every chain of the tile and
the ECO's top, four-state on the patched RTL, and the tile's LEF, Liberty
and netlist against release 1.0's SHA-256 values.

Fixes that follow
-----------------

The stage at HEAD repairs every new net with a 25% slew margin and splits
new wires longer than 80 um (``flow/eco/parity_common.tcl``). A fourth run
with it, into a folder of its own, added 433 cells (13 buffers in place of
7, the rest as before), resized, moved and removed none, and routed clean
in one session of 1,323 s. The flow's own reports on its extraction show
no slew or capacitance violation in either mode at SS, TT or FF, setup
+15.9 ps at SS and hold +6.2 ps at FF. That run has not been signed off.

A leaf of their own for the parity flops, off the branch that feeds them,
is the fix for the clock pins, and is not yet written. The hand-off views
were not written from either run.
