Kit changes
===========

euraquilo-olt now closes on sky130_fd_sc_hd as the second source of a block first built on IHP SG13G2. IHP stays as a reference netlist synthesized from the same RTL. Only three wrapper modules differ between the kits, and the constraints and floorplan were written anew for sky130 rather than translated.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - IHP SG13G2
     - IHP size (um)
     - sky130
   * - ``olt_sram_512x32``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, two-port, write on port A, read on port B
     - 685.49 x 219.77
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 1RW+1R, write on port 0, read on port 1
   * - ``olt_sram_256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``, single port
     - 416.64 x 118.78
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, port 0 only, port 1 tied off (``csb1`` high, ``addr1`` zero, and ``clk1`` on the wrapper clock up to release 1.2 and tied high from release 1.3)

The sky130 macros are squarer and far larger. Their sizes are in the Specification under Memories, and the eight of them take about 2.4 times the 0.80 mm2 of the IHP set. This is why the floorplan was drawn again from the data flow.

The sky130 macros drive read data after the falling edge of the clock. Each sky130 wrapper loads the data into its own register at the next rising edge, which leaves half a cycle for that path. The IHP macros have their data at the sampling edge itself, and the IHP wrappers register them one edge later as well. Both kits therefore give read data one cycle after the address is sampled, and every cycle count in the design is the same on both.

The control pins differ as well. sky130 has active-low chip select and write enable, with a byte write mask tied to all ones. IHP has active-high enables and a bit mask tied to all ones, its BIST inputs are tied inactive, and its delay inputs (``A_DLY``, ``B_DLY``) are tied to 1. The IHP macros come with slow, typical and fast Liberty views. The sky130 macros have a typical view only, so every sky130 timing figure through a macro is an estimate.

Clock gates
-----------

``olt_clock_gate`` maps to ``sg13g2_slgcp_1`` on IHP and to ``sky130_fd_sc_hd__sdlclkp_4`` on sky130. Both cells have the same pins (``CLK``, ``GATE``, ``SCE``, ``GCLK``), and the test enable goes to ``SCE`` on both.

From release 1.3 the SRAM wrappers of both kits also gate their macros' port clocks through ``olt_clock_gate``, with the same enables on both kits. On IHP the gates drive ``A_CLK`` and ``B_CLK`` of the two-port 512x32 and ``A_CLK`` of the single-port 256x32, which has no second port. On sky130 they drive ``clk0`` and ``clk1`` of the payload macro and ``clk0`` of the node-state macro, whose ``clk1`` is tied high. Synthesis of the 1.3 patched tree finds 20 clock gates on each kit, 8 in the channels and 12 in the SRAM wrappers, and reports only library cells, with kit cells only in the wrappers.

From release 2.0 the register banks are gated through ``olt_clock_gate`` as well, and the IHP reference gets the same 188 bank gates as the sky130 block, each an ``sg13g2_slgcp_1`` inside the wrapper, with the same enables and ``scan_en`` as test enable. Both kits therefore have 208 gates with the same instance names, and the Specification gives the banks under Release 2.0.

The IHP cell library marks both of its clock gate cells, ``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1``, as dont_use. Synthesis does not pick such a cell itself, but it keeps one that the RTL instantiates, and it warns that ``olt_channel`` uses the dont_use cell ``sg13g2_slgcp_1``. Release 1.3 gave that warning with 5 instances in each channel module, and release 2.0 gives it with 39 (the 2 channel gates, the 3 SRAM port gates and 34 bank gates). The IHP reference is synthesized only and never placed, so the warning changes nothing in it, and its count shows that every gate of the channel came through synthesis.

Constraints and floorplan
-------------------------

The sky130 constraints were written for the sky130 corners (setup at ss_100C_1v60, hold there and at ff_n40C_1v95, both with OCV) and for both the functional and the shift mode, with sky130 cells as port drivers. The outline, macro rows, pins, keep-out and power grid were derived for the sky130 macros and sky130's metal stack, with straps on met4 and met5 and the macro tops on the 6.9 um routing grid. The IHP reference is neither scan-inserted nor placed. It has the functional mode alone, with the same clocks, uncertainty and port budgets and IHP cells as drivers.

Measured on both kits
---------------------

Both netlists come from the same RTL, with the 17-entry grant record, synthesized at each kit's slow corner with registers kept (runs synth-2 and route-6). The IHP count includes the buffers and tie cells that its synthesis leaves, and the IHP reference is neither scan-inserted nor laid out.

.. list-table::
   :header-rows: 1

   * - figure
     - IHP SG13G2
     - sky130
   * - cells after synthesis
     - 35,058 (32,937 without buffers and ties)
     - 23,303 (23,285 without buffers and ties)
   * - flip-flops
     - 7,107
     - 7,107
   * - standard-cell area after synthesis
     - 0.602 mm2
     - 0.289 mm2
   * - macro area
     - 0.80 mm2
     - 1.90 mm2
   * - trigger input to line word
     - 5 cycles on every trigger
     - 5 cycles on every trigger
   * - delimiter to first readout word
     - 16 cycles on every burst
     - 16 cycles on every burst

The latencies come from the testbench run on the IHP synthesized netlist and on the sky130 final netlist, whose figure lines a project script compares (``make compare-netlists``). All eleven runs pass on both, and every figure is equal.

What stayed the same
--------------------

Both kits build from one RTL tree. The kit-independent RTL is listed in ``rtl/common.f``, and ``rtl/kit/sky130.f`` and ``rtl/kit/ihp.f`` each list that kit's three wrapper files, so a run of one kit reads the common list plus its own. No kit cell appears outside the wrappers. The ports, registers, behaviour and fixed latencies are identical, and the same testbench runs on both netlists, which a project script compares figure by figure.

Release 2.1 changed the load condition of the trigger mask flops in ``olt_regs`` by a patch, and no wrapper. The IHP reference of release 2.1 is the IHP netlist of the same patched tree. Both kits synthesize that tree with library cells only and with kit cells only in the wrappers, as the synthesis check reports. The sky130 block of release 2.1 builds the key compare from spare cells on the 2.0 layout, while the IHP reference takes the cells that synthesis chooses, and the same testbench runs on both netlists with its figures compared.

Release 3.0 holds that change in the RTL, with the removed ``commit_wait`` flop and the reset terms of the payload pointer gates, and changes no wrapper. Both kits synthesize the merged tree with library cells only and with kit cells only in the wrappers, and the IHP reference is its IHP netlist. At three channels the IHP netlist holds 21,850 cells, against 17,294 on sky130 (run synth-3).
