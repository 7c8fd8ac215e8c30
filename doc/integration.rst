Integration
===========

euraquilo-olt is delivered as one hard block on sky130_fd_sc_hd, with an IHP SG13G2 netlist synthesized from the same RTL as a reference. The block is 2,048.38 x 1,640.16 um, with a 579.63 um square keep-out at its south-west corner for the line PLL. You place the PLL in the keep-out, the four PHYs along the south edge and the readout sinks to the north, and you feed the supply at the west and east edges.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff/`` from the routed block, after the layout flow and synthesis have run where their inputs changed. In releases 3.0 and 3.1 the routed block is the final layout of the full flow, as in release 2.0. In release 2.1 it was the final layout of the metal-only ECO on the 2.0 layout, and in releases 1.1 to 1.3 an ECO database, as the release sections below describe. ``make rebuild-2.1`` builds the views of release 2.1 again from its own commit, in a work tree under ``build/rebuild-2.1/src``, where ``make handoff-release-2.0`` builds those of release 2.0 and ``make rebuild-1.3`` those of releases 1.0 to 1.3. No view is committed to the repository.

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
   * - ``euraquilo_olt_ss_100C_1v60.spef``, ``euraquilo_olt_tt_025C_1v80.spef``, ``euraquilo_olt_ff_n40C_1v95.spef``
     - parasitics of the final layout at each corner, extracted in OpenROAD with the kit's maximum, nominal and minimum rules
   * - ``euraquilo_olt_func.sdc``, ``euraquilo_olt_shift.sdc``
     - the constraints of each mode
   * - ``euraquilo_olt_ihp.v``
     - the IHP SG13G2 reference netlist
   * - ``euraquilo_olt_spares.txt``
     - every spare cell with its cluster, kind, cell, place, status and use (free, used or tie), from release 2.1 whether it was taken since the base, and from release 3.0 the pins that the held metal shuts in
   * - ``MANIFEST.txt``
     - the size and SHA-256 of every view, the commit and work-tree state they were built from, and the run their figures come from

The abstract obstructs every layer that the block uses over its whole outline except the PLL keep-out, so you connect to the block only at its pins. The outline is the full rectangle.

The constraints are written flat from the routed block, with propagated clocks. Each port delay refers to the clock pin of one port register, the one nearest the mean clock arrival at the slow corner on the slow extraction, so the files apply to the final netlist and SPEF only. They name no library and can be read at any corner.

Each timing model is written in a session of its own, with only that corner's cells loaded, from the functional constraints without their port driving cells and on the extracted parasitics. Each model is timed on the SPEF of its own corner, which is handed off with it. The clock insertion delay is in the models as clock tree arcs, so you time them with propagated clocks. The clock-to-output arcs carry no on-chip variation, while the checks do, so apply to the block's cell the 5% on-chip variation that the Specification gives under Timing, Corners, as to your own cells. ``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds them low.

Every register port input is captured on ``clk_reg``, so the models check the register port against ``clk_reg`` only, and no exception of the block reaches its ports.

The models give ``rst_line_n`` and ``rst_reg_n`` a recovery check against their own clock, with the block's clock insertion delay in it (about 3.8 ns at ss and 1.4 ns at ff). The block's constraints bound the resets by one line period with clock latency ignored instead, which a Liberty check cannot hold. Time the resets against the model as ordinary checks, because a maximum delay that ignores clock latency would leave the insertion delay out.

The target ends by reading the abstract and the three models back in OpenROAD and comparing them with the final layout. It checks the outline, and the direction and shapes of every pin. It fails if any obstruction of the abstract overlaps the keep-out, or if the obstructions of a layer do not cover the rest of the outline. In each model it checks that every port is present, that every input which the functional mode does not hold has a check and that every output has a clock-to-output arc.

It then reads every other view back with a tool that uses it, and fails on any error. KLayout reads the GDS and compares its top cell, outline and SRAM layouts with the final DEF and the kit. OpenROAD links both netlists against their kit's views, reads each corner's SPEF onto the final netlist, and reads each mode's constraints. No net with loads may lack parasitics, and no constraint may match nothing. Each model is also timed in OpenROAD and compared with the flat block at its corner, port by port, under the functional constraints without drivers and with zero port delays. Every setup and hold time and every clock-to-output delay must agree within 20 ps or 1%, whichever is larger. ``MANIFEST.txt`` is written only after all of this has passed.

Every arc of the Liberty models that passes through an SRAM rests on the macros' typical-only view, so its figures are estimates. The IHP netlist is synthesized only, without scan, and is meant for comparison. It is not a layout view. What changed between the kits is set out in Kit changes.

Release 1.1
-----------

Release 1.1 adds a trigger mask per channel in the CONTROL register and replaces every view of release 1.0. The GDS, LEF, Liberty models, sky130 netlist, SPEF and SDC are built from the ECO database, and the IHP netlist is that of the patched RTL. ``MANIFEST.txt`` names the build they come from. The outline, pins and pin order, ports, clocks and constraints are those of release 1.0, and the ECO's sign-off holds the layout to them, so your floorplan, connections and chip constraints need no change. The power, IR drop and scan figures on this page were measured on release 1.0 (run route-6).

From release 1.1, CONTROL holds TRIGGER_MASK in bits [16+C-1:16], beside the channel enables and scheduler enables. While a channel's bit is set, its line words carry no trigger command, and its grants, ranging and upstream traffic go on as before. The mask is clear after the line reset, so software that never writes it sees the behaviour of release 1.0. Check your register software for these cases, which the Interface gives under Register port, Registers:

- A write of ones above the scheduler enables, such as 0xFFFFFFFF to enable everything, was harmless on release 1.0. On release 1.1 it masks the triggers of every channel whose bit it sets.
- A CONTROL write writes all three fields, so a write of the enables with zeros in the mask field unmasks every channel. Read CONTROL, change the field you mean and write the word back, and let only one program at a time do this.
- The line reset clears the mask, so write it again after every line reset. The triggers sampled at line times 0 to 30 after the reset are sent unmasked in any case, as the Interface gives under Downstream, Trigger mask changes.

Releases 1.0 and 1.1 have one known defect in the channel enable (design review E9), which release 1.2 fixes. A channel disabled at one particular edge at the end of a burst, and enabled again during a later burst, can detect that burst, which the Interface says is ignored. On these two releases, use the sequence that the Interface gives under Upstream, Channel enable: change a channel's enable only while its scheduler enable is clear and its last granted slot has passed.

Release 1.2
-----------

Release 1.2 fixes the channel enable defect of releases 1.0 and 1.1 (design review E9) and replaces every view of release 1.1. The GDS, LEF, Liberty models, sky130 netlist, SPEF and SDC are built from the ECO database of release 1.2, which starts from the routed 1.1 database, and the IHP netlist is that of the 1.2 patched RTL. ``MANIFEST.txt`` names the build they come from. The outline, pins and pin order, ports, registers, clocks and constraints are those of release 1.1, and the ECO's sign-off holds the layout to the 1.1 database, so your floorplan, connections, chip constraints and register software need no change.

On release 1.2 a burst already under way when a channel is enabled again is always ignored, so your software can change a channel's enable at any time. Software that must also run on release 1.0 or 1.1 keeps the sequence above. The fix keeps each channel's upstream clock running for one more line cycle after its enable is cleared. It adds four cells, one OR before each channel's upstream clock gate, and no flop. The power, IR drop and scan figures on this page are those of release 1.0 (run route-6). The trial sign-off run of release 1.2 (run eco-3) gave 146.7 mW on the workload and 0.57% of static drop on VDD, as release 1.1 did, and its chains are those of release 1.1.

Release 1.3
-----------

Release 1.3 lowers the power of the block by gating the SRAM clocks, and replaces every view of release 1.2. The GDS, LEF, Liberty models, sky130 netlist, SPEF and SDC are built from the ECO database of release 1.3, which starts from the routed 1.2 database, and the IHP netlist is that of the 1.3 patched RTL. The outline, pins and pin order, ports, registers, clocks, constraints and everything seen at the ports are those of release 1.2, and the ECO's sign-off holds the layout to the 1.2 database. The timing models have the ports and arcs of release 1.2, with the values of the 1.3 layout. Your floorplan, connections, chip constraints and register software need no change.

Inside the block each used SRAM port is clocked only at the edges that end its selected cycles and at one edge after each run of them, through a clock gate beside the macro's clock pin, and the unused port 1 of each node-state SRAM has its clock tied high. If you analyze the chip's clocks or power from the block's netlist and SPEF, the ``clk_line`` tree reaches the SRAMs only through these gates, and the four tied ``clk1`` pins never toggle. Take the activity of the gated SRAM clocks from a simulation of the netlist, because a gated clock net given the full clock rate charges every SRAM edge, as on release 1.2.

The power and IR figures of release 1.3 are those of run eco-6, the signed-off ECO (see Power), and its chains are given under Scan.

Release 2.0
-----------

Release 2.0 is the block's next base revision, and a drop-in replacement for release 1.3. Its ports, pin shapes and positions, outline and keep-out are those of release 1.3, which ``make lef-compare`` checks on the abstract, and so are its registers, clocks, constraints and everything seen at the ports. Your floorplan, connections, chip constraints and register software need no change.

Inside, the block was built again from synthesis. The RTL holds the changes of releases 1.1 to 1.3, 188 clock gates stop the clocks of register banks between their loads, and 57 clusters of spare cells stand in the rows for fixes in metal (see Spare cells). Every view of release 2.0 comes from the final layout of that flow, and the IHP netlist from the same RTL. ``MANIFEST.txt`` names the build they come from. The timing models have the ports and arcs of release 1.3, with the values of the 2.0 layout.

If you analyze the chip's clocks or power from the block's netlist and SPEF, 3,130 of the 7,119 flops are reached through the bank gates, and their clocks run only on the edges at which the banks load. Take their activity from a simulation of the netlist, as for the SRAM port gates of release 1.3. The chains are stitched again, and in run trial-3 the seven line chains held 1,004 flops each and the ``clk_reg`` chain 83, so generate scan patterns on the 2.0 final netlist with the chain order that its scan stage reports. The spare flops are on no chain. Release 2.0 gives 105.7 mW on the workload and 0.46% of static drop on ``VDD`` (run trial-3).

Release 2.1
-----------

Release 2.1 lets a CONTROL write change the trigger mask only when the write carries a key, and replaces every view of release 2.0. It is a metal-only ECO on the 2.0 layout. The cells, their places, the fill and the supply wiring are those of release 2.0, and the fix changed only the wiring of 35 signal nets, to connect 12 spare cells (run eco-trial-1, and see Spare cells). The GDS, LEF, Liberty models, sky130 netlist, SPEF, SDC and spare list are built from the ECO database, and the IHP netlist is that of the 2.1 patched RTL. ``MANIFEST.txt`` names the build they come from. The outline, pins and pin order, ports, clocks and constraints are those of release 2.0, and the ECO's sign-off holds the layout to the 2.0 final DEF, so your floorplan, connections and chip constraints need no change. The timing models have the ports and arcs of release 2.0, with the values of the 2.1 layout. The trial sign-off run eco-trial-1 gave 105.68 mW on the workload and 0.46% of static drop on ``VDD``, as release 2.0 did.

Your register software may need a change. From release 2.1 a CONTROL write changes TRIGGER_MASK only when bits [31:24] hold the mask key 0x5A, as the Interface gives under Register port, Registers. Check your software for these cases:

- Software written for releases 1.1 to 2.0 must add the key to every CONTROL write that is meant to change the mask, such as 0x5A04_0F0F in place of 0x0004_0F0F to mask channel 2 with every enable set. Without the key the write changes the enables and leaves the mask as it was. This holds for a read, modify and write as well, because the key reads back as 0.
- Software written for release 1.0 is now safe. It never writes the key, so it can neither set nor clear a mask. A write of 0xFFFFFFFF sets every enable and masks nothing, and a write of the enables leaves a tree that is masked for maintenance masked (design review E5 and E6).
- Releases 1.0 to 2.0 ignore bits [31:24], so software that writes the key whenever it means to change the mask behaves the same on every release from 1.1 on.
- The line reset still clears the mask, so write it again, with the key, after every line reset.

Release 3.0
-----------

Release 3.0 is a drop-in replacement for release 2.1, with the same function and the same abstract. Its ports, pin shapes and positions, outline and keep-out are those of release 2.1, which ``make lef-compare`` checks on the abstract, and everything seen at the ports and registers is as in release 2.1, the mask key included. Your floorplan, connections, chip constraints and register software need no change from release 2.1.

Inside, the block was built again from synthesis. The RTL holds the key of release 2.1 in place of its spare cells, and the payload unit lost one flop per channel that no input reached. Every view comes from the final layout of that flow, and the IHP netlist from the same RTL. ``MANIFEST.txt`` names the build they come from. The timing models have the ports and arcs of release 2.1, with the values of the 3.0 layout. The chains are stitched again, so generate scan patterns on the 3.0 final netlist with the chain order that its scan stage reports. The 57 spare clusters are new, every spare is free, and the spare list marks the three that the routing shut in (see Spare cells).

Release 3.1
-----------

Release 3.1 keeps the ports, pin shapes and positions, outline and keep-out of releases 2.1 and 3.0, so your floorplan and connections need no change. It mends four behaviours that the Interface now states, and you should check your register software and your clocks against them:

- After a line reset, an access whose ``reg_ack`` has risen is never carried out again, and ``reg_ack`` stays high until you lower ``reg_req``. The line side starts no register access before line time 31, so a write raised during or just after a line reset takes effect later than in release 3.0, and the triggers sampled up to line time 30 go out unmasked.
- Run ``clk_reg`` at 10 MHz or more (see Resets).
- RANGE reads pending until the ranging grant is sent, and a ranging request whose grant was dropped with the scheduler enable stays pending. Software that polls pending to know that a node was ranged now sees the grant sent.
- ``ro_tag`` always names the grant of the burst's own detection, and a burst that took no grant delivers nothing, also when a burst outside the format is followed closely by the next.

The node state RAMs' driving logic takes the line reset at a clock edge, two edges after ``rst_line_n`` falls. The block was built again from synthesis and laid out by the flow, so every view, the timing models and the netlists come from the 3.1 layout, which ``MANIFEST.txt`` names. The chains are stitched again, so generate scan patterns on the 3.1 final netlist with the chain order that its scan stage reports. The 57 spare clusters are new, every spare is free, and the spare list marks the five that the routing shut in (see Spare cells).

Pins
----

Every signal pin lies on the south, west or north edge, and the east edge has none. The pins on the south and north edges are vertical met2 shapes, and those on the west edge are horizontal met3 shapes. No pin lies on the keep-out's stretch of the south or west edge. The south edge starts with ``clk_line`` and ``rst_line_n`` just east of the keep-out, followed by the PHY buses of channels 0 to 3, each within its channel's slice of the edge, so you should place each PHY directly below its slice. The west edge holds the trigger input and the register port with ``clk_reg`` and ``rst_reg_n`` just above the keep-out, and the test ports further north. The north edge holds the readout links of channels 0 to 3 from west to east.

The tables give each pin's position along its edge in um, measured from the block's south-west corner to the centre of the pin, in order along the edge. Bits of a bus that follow each other in index order share a row, which gives the first and last position and the mean pitch. The router puts every pin on its layer's track grid, so each bit lies within one track (0.46 um on met2, 0.68 um on met3) of its evenly spaced position. The abstract gives the exact shapes.

.. include:: pins.rst

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 1.8 V. Inside the block they run on met1 rails along the cell rows, vertical met4 straps and horizontal met5 straps, all straps 1.6 um wide. Each net has a met4 strap every 27.14 um and a met5 strap every 27.2 um, and the met5 straps of ``VDD`` and ``VSS`` alternate 13.6 um apart. Every met5 strap that reaches the west or east edge ends there in a pin, and these strap ends are the only places where your grid joins the block's. The abstract obstructs met5 over the rest of the outline, so you cannot strap across the block.

.. list-table::
   :header-rows: 1

   * - edge
     - ``VDD`` strap ends
     - ``VSS`` strap ends
     - from y to y (um)
   * - west
     - 39
     - 39
     - 582.08 to 1,629.28
   * - east
     - 59
     - 60
     - 24.48 to 1,629.28

The met5 straps below the top of the keep-out end at the keep-out, so those over the south band, which holds the four channel slices, are fed from the east edge only. The exact points are listed in the sign-off configuration's power file, and the abstract has a pin at each. The simplest connection runs your met5 straps at the same pitch and offset, so that each one continues a block strap across the edge. Connect every strap end. Sign-off fed the block from all of them, and the block's drop grows where one is left open.

The sign-off command's power and IR checks measured the block on the workload run, in run route-6 for release 1.0 and in run eco-6 for release 1.3. Each figure is an estimate, because the SRAMs' power comes from their typical-only view (see SRAM views and estimates). Releases 1.1 and 1.2 measured about the same as release 1.0 (see Release 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run route-6
     - release 1.3, run eco-6
   * - power at tt_025C_1v80
     - 146.6 mW, 102.1 mW of it in the SRAMs
     - 120.2 mW, 75.5 mW of it in the SRAMs
   * - current (power / 1.8 V)
     - 81.5 mA
     - 66.8 mA
   * - static IR drop inside the block, ``VDD``
     - 0.57% (10.2 mV)
     - 0.54% (9.6 mV)
   * - static IR drop inside the block, ``VSS``
     - 0.54% (9.7 mV)
     - 0.51% (9.2 mV)
   * - share of the limit left to your grid, ``VDD``
     - 2.43% (43.8 mV)
     - 2.46% (44.4 mV)
   * - share of the limit left to your grid, ``VSS``
     - 2.46% (44.3 mV)
     - 2.49% (44.8 mV)

Of the SRAMs' share, 72 mW is the 5 mA for each macro that the Specification sets under Power, which no design change moves. The rest is their Liberty power, which their views charge as a fixed energy on each edge of each port clock. It is 30.1 mW on releases 1.0 to 1.2, whose SRAM clocks run on every line edge, and 3.5 mW on release 1.3. The drop hardly changes, because it counts each SRAM at 5 mA whatever its clock does.

The static IR limit is 3% of the supply (54 mV) on each rail, counted from your supply to every cell. Your grid's drop up to the strap ends and the block's own drop add, so the two share that limit, and the last two rows give what remains for your grid once the block's measured drop is taken. On releases 1.0 and 1.3 the worst drop of each rail lies in channel 0's slice of the south band, the part of that band farthest from the east edge that feeds it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
   * - ``clk_line``
     - 80.16 MHz
     - 12.475 ns
     - the line PLL in the keep-out, twice the 40.08 MHz crossing clock
   * - ``clk_reg``
     - 25 MHz
     - 40 ns
     - your register master's clock, asynchronous to ``clk_line``
   * - both, in shift mode
     - 20 MHz
     - 50 ns
     - the tester

Place the line PLL in the keep-out. The ``clk_line`` pin is the first pin on the south edge east of the keep-out, so the PLL output reaches the block with a short wire. The PLL's reference, the crossing clock, stays outside the block. ``clk_reg`` enters on the west edge beside the register port. Every port is timed on one of these two clocks, and no port is on a divided clock. Drive ``trig_cmd`` from a ``clk_line`` register, not from the crossing clock.

Sign-off allowed 0.37 ns of setup and 0.05 ns of hold uncertainty on both clocks, so the clocks at the pins must carry no more jitter than that. The port budgets that the block leaves to you are in the Specification under Timing. They count from the mean arrival of the clock at the block's port registers.

Resets
------

Both resets are active low. Each is asserted asynchronously and released through a two-flop synchronizer on its own clock (``u_line_reset`` on ``clk_line``, ``u_reg_reset`` on ``clk_reg``), so you can drive them without regard to the clocks. The logic leaves reset two edges after the first edge of its clock that samples the release, so keep the clock running through the release. You may assert either reset alone, for any length. What each does on its own, and when the block accepts the first transfer after it, is specified in the Interface under Resets. The line time that frames count from starts when the line reset ends.

The logic that drives the node state RAMs takes a second copy of the line reset, which asserts at the second ``clk_line`` edge after ``rst_line_n`` falls and releases two edges after the rest of the line domain. The RAMs keep their contents through a line reset, and this keeps their inputs from changing between clock edges as the reset asserts.

After a line reset the line side waits 31 line cycles before it starts a register access, so that an acknowledge still crossing when the reset fell reaches ``reg_ack`` first and that access is not carried out again. The wait covers three ``clk_reg`` periods when ``clk_reg`` runs at 10 MHz or more, so run it no slower than that.

The block bounds the wire from each reset pin to its synchronizer at one line period (12.475 ns), with clock latency ignored and no hold check. The timing models show that bound as a setup check of the reset pin against its own clock.

Register port
-------------

The register port uses the four-phase handshake that the Interface gives under Register port. Hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` until ``reg_ack`` has risen. The block loads them into ``clk_reg`` flops at the edge that takes the request, so only that edge's setup and hold matter to it. The block registers ``reg_req`` on ``clk_reg`` and carries it into the line domain through a synchronizer, and the acknowledge returns the same way. Your master therefore sees only ``clk_reg`` timing, and the crossing is the block's own.

Constraints in the chip
-----------------------

A Liberty model cannot carry a timing exception, so the block's exceptions are not in the models. What your constraints must set for the block depends on how you time it.

.. list-table::
   :header-rows: 1

   * - block timed with
     - your constraints must set
   * - the Liberty models
     - a clock on ``clk_line`` at no more than 80.16 MHz and on ``clk_reg`` between 10 and 25 MHz, ``scan_en`` and ``test_mode`` held at 0, and for a reset that comes from another clock or a pad, a maximum delay of 12.475 ns to its pin with clock latency ignored and no hold check
   * - the netlist and the SPEF
     - the same, and the block's crossing exceptions, limited to the block's crossing flops as in the example below

With the models, the register port needs no exception, because your master sees only ``clk_reg`` timing (see Register port). The block's own paths between the clocks were timed at sign-off with its crossing exceptions and are not in the models.

When you time the final netlist flat, the block's paths between the clocks appear in your design. The block's functional constraints bound them at one line period with clock latency ignored and check no hold on them, between the two clocks as a whole. Do not copy them in that form, because they would also cover your own paths between the clocks. Limit them to the flops that capture across the boundary. With the block instance named ``u_olt`` and your clocks named ``line_clock`` and ``register_clock``:

.. code-block:: tcl

   set line_capture [get_cells {u_olt/u_regs.u_request_sync.first_stage* u_olt/u_regs.access_*}]
   set register_capture [get_cells {u_olt/u_regs.u_acknowledge_sync.first_stage* u_olt/u_regs.reg_rdata*}]
   set_max_delay 12.475 -ignore_clock_latency -from [get_clocks register_clock] -to $line_capture
   set_max_delay 12.475 -ignore_clock_latency -from [get_clocks line_clock] -to $register_capture
   set_false_path -hold -from [get_clocks register_clock] -to $line_capture
   set_false_path -hold -from [get_clocks line_clock] -to $register_capture

The request flop crosses into ``clk_line`` and the line acknowledge back into ``clk_reg``, each through a two-stage synchronizer. Direction, address and write data cross from their ``clk_reg`` holding flops into ``u_regs.access_*``, which the line side loads only when the synchronized request starts an access. Read data cross from ``u_regs.access_data`` into ``u_regs.reg_rdata``, which loads them on the synchronized acknowledge. On the route-5 final netlist, OpenSTA finds every path between the two clocks under these lines: 46 endpoints capture from ``clk_reg`` and 33 from ``clk_line``.

Scan
----

The block is full scan, with eight chains stitched by placement. No chain mixes the two clocks.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops (route-6)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_line``
     - 1,003
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_line``
     - 1,002
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk_line``
     - 1,002
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_line``
     - 1,003
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk_line``
     - 1,002
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk_line``
     - 1,002
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_line``
     - 1,002
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_reg``
     - 83

To shift, set ``scan_en`` and ``test_mode`` high, hold ``rst_line_n`` and ``rst_reg_n`` high, and run both clocks at the shift rate. The tester has 20 ns of each period at every port. ``scan_en`` is also the test enable of every clock gate of the logic, so every gated flop shifts. In functional operation, hold ``scan_en`` and ``test_mode`` low.

``test_mode`` bypasses the two reset synchronizers, so the tester drives the flops' resets directly from ``rst_line_n`` and ``rst_reg_n``. Only the functional and shift modes are constrained, and a capture cycle (``scan_en`` low, ``test_mode`` high) has no constraints of its own. The RTL ties ``scan_out`` low. Only the final netlist connects it to the chains, so run scan patterns against that netlist, with the chain order that the scan stage reports.

In release 1.1 the ECO stitches the four mask flops into the line chain that passes nearest the register unit. That chain is four flops longer than the table gives, and its order changes from the point where they enter. Generate your patterns on the 1.1 final netlist, with the chain order that the ECO stage reports, because patterns made for release 1.0 do not fit that chain.

Release 1.2 adds no flop, and its chains and their order are those of release 1.1, whose chain report it carries. Its four new cells lie in the enable logic of the upstream clock gates, which decides in a capture cycle whether the upstream flops are clocked, so generate the patterns of release 1.2 on its own final netlist.

Release 1.3 adds eight flops, the late flags of the SRAM clock gates, and its ECO stitches each into the line chain that passes nearest. Chain 0 takes one, chain 3 four and chain 5 three, so these chains hold 1,008, 1,007 and 1,005 flops. The twelve SRAM clock gates take ``scan_en`` as their test enable, so every gate is open while ``scan_en`` is high, and each used SRAM port is clocked at every shift edge as on release 1.2. In a capture cycle the gates' enables decide which SRAM ports are clocked. Generate the patterns of release 1.3 on its own final netlist, with the chain order that its ECO stage reports.

Release 2.1 adds no flop and stitches nothing, so its chains and their order are those of release 2.0. Its spare cells change the logic in front of the four trigger mask flops, which decides what those flops capture in a capture cycle, so generate the patterns of release 2.1 on its own final netlist. Release 3.0 is stitched again from its own placement, with four flops fewer than release 2.0, and release 3.1 again with 120 flops more than release 3.0, so generate each one's patterns on its own final netlist with the chain order that its scan stage reports.

Spare cells
-----------

From release 2.0 the block holds 57 clusters of spare cells for a fix that changes only the metal layers. Every logic cell has a cluster within 150 um, and each cluster holds two-input gates, inverters, a multiplexer, an XOR, a strong buffer, a scan flop with reset and a clock gate, as the Specification lists under Release 2.0, Spare cells. The cells are named ``spare_<cluster>_<kind>_<n>``, such as ``spare_12_nand2_0``. Every input of a cluster is tied to ``spare_<cluster>_low``, the ``LO`` net of its tie cell ``spare_<cluster>_tie_0``, and every output is open.

Release 2.1 was the first fix made in this way, on the 2.0 layout. Releases 3.0 and 3.1 are laid out again, so their 57 clusters are new and none of their spares is used.

A spare is free while every input is on its own cluster's tie net and every output is open, and any other spare is used. A free spare can still be shut in, because a fresh route runs other nets' wires over the spares' pins, and a pin that the held metal covers cannot be reached by a later fix in metal. The hand-off spare list gives each spare's use (free, used or tie) and marks each shut-in spare with its covered pins, so that it is not offered as free. On the 3.1 final layout five spares are shut in, ``spare_16_nor2_0``, ``spare_25_inv_0``, ``spare_40_inv_1`` and ``spare_48_nand2_0`` at Y and ``spare_16_xor2_0`` at X, all at an output.

``make spare-report SPARE_DEF=`` with a routed DEF lists the clusters, the free and shut-in spares of each kind, the used spares with the nets on their pins and the nearest logic cell that each joins, and the largest distance from a logic cell to the nearest free spare of each kind, which is the reach of the next fix. On the 3.1 final layout every logic cell has a cluster within 145.8 um, and every kind a free spare within 150.8 um, except nand2 at 169.4 um (23 logic cells beyond 150 um), xor2 at 204.3 um (458) and nor2 at 207.7 um (470), because the nor2 and xor2 of cluster 16, the nand2 of cluster 48 and two inverters are shut in (run mend-1). A fix there can make a nand2 or a nor2 from an and2 or an or2 and an inverter of a nearer cluster.

A later metal-only fix on release 3.1 runs through the ECO stages, which the Specification describes under Release 2.1, Metal-only ECO, and Release 3.0, Metal-only ECO stages:

1. Write the fix as ``eco/NAME/fix.tcl``, beside the RTL and testbench patches. It lists each gate with its spare kind and the net on each pin, as ``reg:REGISTER/PIN`` for a net of the released logic or ``new:NAME`` for a net that the fix adds, then the register pins that move onto new nets and any gate to be taken beside another. Give the release, its number and its ordered patches in ``mk/eco.mk``, with the 3.1 layout folder as its base.
2. The edit stage compares the base with ``eco/base-3.1.txt``, takes the nearest free spare of each kind, connects it, times the fix on placement estimates and routes on trial. It passes over a spare whose pin the held metal shuts in and takes the next.
3. The edited netlist must be proven equal to the patched RTL before the route stage runs.
4. The route stage holds every other net as it is, routes only the changed nets, cures antennas with metal alone and splices the new wiring into the released DEF.
5. The finish stage writes the views without new fill, checks antennas with no diode allowed and runs the base check again on the final DEF.
6. Sign off the change with a configuration of its own, whose [frozen] table holds the base layers, the placement and the clock tree to the released DEF and the layers met5 and via4, with no cell added, removed, resized or moved and the rerouted nets bounded by those that the fix changes.

Keep the nets of weak gates inside a cluster. A ``nor2_1`` or ``xor2_1`` cannot drive a net to another cluster within its load limit, and a flop of the logic with drive strength 1 has little load to spare for wires to distant clusters. Make a compare of many bits in the clusters nearest its inputs, and drive a signal that goes far with a spare ``buf_8`` (design review K7). A spare flop takes its clock from the nearest leaf buffer of the clock that the fix needs, which may be the gated clock of a bank that the flop joins, and its ``RESET_B`` from the domain's reset. It keeps ``SCE`` and ``SCD`` tied, so that the chains of the release stay as they are, and it is therefore not tested by scan. A spare clock gate takes ``scan_en`` on ``SCE``, as every gate of the logic does. A second fix starts from the final layout of the first, so that the edit stage sees the spares that the first took as used.

PLL keep-out
------------

Inside the block the keep-out is a hard placement and routing blockage on every layer, and the block's power grid does not enter it. The abstract leaves it free of obstruction on every layer, while the rest of the outline stays obstructed, so your PLL and its wiring can use any layer there. The keep-out takes a tenth of the outline's area, as the Specification derives under Floorplan, Outline.

SRAM views and estimates
------------------------

The SRAM macros come with a typical Liberty view only (25 C, 1.8 V), which sign-off uses at every corner, with a 10% derate on the macros' own delays. Everything that rests on that view is an estimate:

- The sign-off slack of every path into or out of a macro, the half-cycle read path into each wrapper register included.
- In the Liberty models, the minimum period given for ``clk_line``, which stands for the block's worst internal path and so may rest on a path through a macro, and the clock tree arcs, which include the load of the macros' clock pins. No setup, hold or clock-to-output arc of the models passes through a macro, because no data input reaches a macro pin and no output is driven from one without a register between. OpenSTA found no such path on the route-5 final netlist.
- The block's power and its static IR drop, which take the macros' power from their typical view and from the 5 mA per macro that the Specification sets under Power. The power saved by the SRAM clock gating of release 1.3 rests on the same view.
