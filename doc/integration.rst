Integration
===========

euraquilo-olt is delivered as one hard block on sky130_fd_sc_hd, with an IHP SG13G2 netlist synthesized from the same RTL as a reference. You place it with its south-west keep-out around the line PLL, its PHYs along the south edge and the readout sinks to the north.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from the routed block, after the layout flow and synthesis have run where their inputs changed. No view is committed to the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``euraquilo_olt.gds``
     - the final sky130 layout, with the cells' and SRAMs' own layouts merged in and the pins drawn on metal
   * - ``euraquilo_olt.lef``
     - the block's abstract: outline, signal pins, the met5 strap ends of ``VDD`` and ``VSS``, and obstructions
   * - ``euraquilo_olt_ss_100C_1v60.lib``, ``euraquilo_olt_tt_025C_1v80.lib``, ``euraquilo_olt_ff_n40C_1v95.lib``
     - a timing model of the block at each corner
   * - ``euraquilo_olt.v``
     - the sky130 final netlist with scan stitched, without fill cells
   * - ``euraquilo_olt.spef``
     - parasitics of the final layout, extracted with the kit's nominal rules
   * - ``euraquilo_olt_func.sdc``, ``euraquilo_olt_shift.sdc``
     - the constraints of each mode
   * - ``euraquilo_olt_ihp.v``
     - the IHP SG13G2 reference netlist

The abstract obstructs every layer that the block uses over its whole outline except the PLL keep-out, so you connect to the block only at its pins. The outline is the full rectangle.

The constraints are written flat from the routed block, with propagated clocks. Each port delay refers to the clock pin of one port register, the one nearest the mean clock arrival at the slow corner, so the files apply to the final netlist and SPEF only. They name no library and can be read at any corner.

Each timing model is written in a session of its own, with only that corner's cells loaded, from the functional constraints without their port driving cells and on the extracted parasitics. The SPEF is one extraction, and all three models are timed on it. The clock insertion delay is in the models as clock tree arcs, so you time them with propagated clocks. The clock-to-output arcs carry no on-chip variation, while the checks do, so apply to the block's cell the 5% on-chip variation that the Specification gives under Timing, Corners, as to your own cells. ``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds them low.

Every register port input is captured on ``clk_reg``, so the models check the register port against ``clk_reg`` only, and no exception of the block reaches its ports.

The target ends by reading the abstract and the three models back in OpenROAD and comparing them with the final layout. It checks the outline, and the direction and shapes of every pin. It fails if any obstruction of the abstract overlaps the keep-out, or if the obstructions of a layer do not cover the rest of the outline. In each model it checks that every port is present, that every input which the functional mode does not hold has a check and that every output has a clock-to-output arc.

Every arc of the Liberty models that passes through an SRAM rests on the macros' typical-only view, so its figures are estimates. The IHP netlist is synthesized only, without scan, and is meant for comparison. It is not a layout view. What changed between the kits is set out in Kit changes.

Pins and placement
------------------

The pins and their edges are listed in the Specification under Floorplan, Pins, and the outline there. The east edge has no pins, and no pin lies on the keep-out's stretch of the south or west edge. The PHY buses of each channel lie within that channel's slice of the south edge, so you should place each PHY directly below its slice.

Clocks
------

``clk_line`` comes from the line PLL, and its pin is on the south edge just east of the keep-out. The PLL's reference, the crossing clock, stays outside the block. ``clk_reg`` is asynchronous to ``clk_line`` and enters on the west edge. Every port is timed on one of these two clocks, and no port is on a divided clock. Drive ``trig_cmd`` from a ``clk_line`` register, not from the crossing clock. The port budgets that the block leaves to you are in the Specification under Timing, counted from the mean arrival of the clock at the block's port registers.

Resets
------

Both resets are active low, asserted asynchronously and released inside the block through two flops on their own clock. You may assert either one alone. What each does on its own, and when the block accepts the first transfer after it, is specified in the Interface under Resets. The line time that frames count from starts when the line reset ends.

Register port
-------------

The register port uses the four-phase handshake that the Interface gives under Register port. Hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` until ``reg_ack`` has risen. The block loads them into ``clk_reg`` flops at the edge that takes the request, so only that edge's setup and hold matter to it. The block registers ``reg_req`` on ``clk_reg`` and carries it into the line domain through a synchronizer, and the acknowledge returns the same way. Your master therefore sees only ``clk_reg`` timing, and the crossing is the block's own.

Power
-----

The block has one supply and one ground. Connect them at the ends of the met5 straps on the block edges, not by straps over the block. The Specification gives under Power which edges feed which straps, the static IR drop limit and what that limit counts. That limit covers the block's own grid from the strap ends inward, so your grid's drop up to the strap ends comes on top and must be budgeted at chip level.

Scan
----

The block is full scan. The chains and their clocks are given in the Specification under Test and clock gating, and which scan port carries the ``clk_reg`` chain is in the Interface under Ports. In shift mode, set ``scan_en`` and ``test_mode`` high and run both clocks at the shift rate. In ``test_mode`` the reset synchronizers are bypassed, so the tester drives the flops' resets directly from ``rst_line_n`` and ``rst_reg_n``. The RTL ties ``scan_out`` low. Only the final netlist connects it to the chains, so run scan patterns against that netlist, with the chain order that the scan stage reports.

PLL keep-out
------------

The south-west keep-out is kept for the line PLL, which you place there. Inside the block it is a hard placement and routing blockage on every layer, and the block's power grid does not enter it. The abstract leaves it free of obstruction on every layer, while the rest of the outline stays obstructed, so your PLL and its wiring can use any layer there. The ``clk_line`` pin is on the south edge just east of the keep-out, so the PLL output reaches the block with a short wire. The size of the keep-out follows from the outline and is given in the Specification under Floorplan, Outline.
