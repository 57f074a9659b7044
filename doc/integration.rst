Integration notes
=================

``jet_array`` is a hard block of the Level-1 calorimeter jet processor on
ASAP7. It sits east of the link and output blocks, which it faces on its west
edge, and west of the energy-sum block, which takes the tower-sum bus from its
east edge. It contains 16 hardened ``jet_tile`` instances under a control top
with six ``fakeram_256x64`` SRAMs. Ports, formats and registers are defined
in the Interface document.

Outline and pins
----------------

The outline is about 310 x 428 um, from the tile and band sizes of the plan
(Specification, Floorplan). Both figures are estimates until the first
synthesis fixes the tile outline and the band width.

==============  ==============================================================
edge            ports
==============  ==============================================================
west            clocks, resets, tower streams and edge halo, ``sum_in``,
                candidates, accept, readout, register port, ``scan_en``,
                ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:32]``
east            ``sum_out[191:0]``, ``scan_out[31:0]``
north, south    none
==============  ==============================================================

Signals use M1 to M7 and the supply uses M8 and M9, so no chip signal wiring
may pass over the block. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver and every output with a 5 fF load, so a port with a weaker driver or a
larger load needs a buffer outside. The port budgets are listed in Specification, Timing
budgets.

Clocks
------

``clk`` runs at 1.0 GHz. Its insertion delay inside the block is designed to
595 ps at the slow corner, mean over every register, with 565 to 625 ps
accepted and at most 100 ps of skew. That matches the link block, so the chip
clock must reach the ``clk`` pins of both blocks at the same time. The port
budgets count from the mean clock arrival at the block's registers.

In the first full pass the block measured a mean of 572.1 ps over 52,923
``clk`` registers at the slow corner, from 506.4 to 611.4 ps, so the skew of
105.0 ps is 5 ps over the figure above (the project's targets script, flat
over the top and all 16 tiles). The tiles' registers are clocked about 40 ps
after the top's own, by design (Specification, Clocks).

``reg_clk`` runs at 100 MHz and is asynchronous to ``clk``. No phase relation
is needed. In scan shift both clocks run at 10 ns.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may be asserted and released
asynchronously, since each passes a two-flop synchroniser in the block. Their
clock must run while they are asserted, because the reset then acts
synchronously.

=============  ================  =============================================
reset          minimum length    domain
=============  ================  =============================================
``rst_n``      4 ``clk``         ``clk``
``reg_rst_n``  4 ``reg_clk``     ``reg_clk``
=============  ================  =============================================

Either reset may be applied alone. The tower-sum bus is not reset and passes
through both resets unchanged. The full list of what each reset clears is in
Interface, Resets.

Test mode
---------

``test_mode`` holds both synchronised resets inactive, so the scan state of
the synchronisers cannot reset the block. Scan shift uses the sequence below,
with both clocks at 10 ns.

=====  ==================================================  =============  ===========  =================
step   action                                              ``test_mode``  ``scan_en``  resets
=====  ==================================================  =============  ===========  =================
1      enter scan                                          1              1            either level
2      shift through the 36 chains                         1              1            either level
3      assert both resets                                  1              1            asserted
4      lower ``scan_en`` and ``test_mode``                 0              0            asserted
5      hold both resets for their minimum lengths          0              0            asserted
6      release the resets                                  0              0            released
=====  ==================================================  =============  ===========  =================

The scan flops have only a QN output, so the data inverts at every flop of a
chain. The chains are stitched in the layout, so the length and the polarity
of each chain are read from the final netlist.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, timed at 0.63 V at the slow
corner.
Each rail is fed from bumps, modelled as 16 um pads on M9 on a 50 um grid a
rail, and the static IR drop of 2% a rail is met only with bumps placed so.
The power figure comes from the workload run of the sign-off flow and is not
yet measured. The plan's first estimate is about 1.8 W/mm2, or about 0.24 W
for the block, with each SRAM taken at 1.5 mW.

Hand-off views
--------------

=====================================  =======================================
view                                   contents
=====================================  =======================================
GDS                                    the top with the tiles and SRAMs
LEF                                    the tile abstract
Liberty                                the tile's timing models, one a corner
netlists                               the final Verilog of the tile and the
                                       top
SDC                                    the constraints by mode, ``func`` and
                                       ``shift``
SPEF                                   the extracted parasitics of both
                                       levels, one a corner
figures                                the achieved timing, area, power and IR
                                       drop, with the run that gave them
=====================================  =======================================

The SRAM has only a typical Liberty view, which is derated 10%. Every figure
that rests on it, such as the top's SRAM paths and the SRAM share of power, is
an estimate.
