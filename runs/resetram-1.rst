resetram-1: the line reset into the node state RAMs on release 3.0
===================================================================

``scripts/check_reset_ram.tcl``, the check behind ``make check-reset-ram``, was run on the synthesized netlists of release 3.0 (commit c525c2f, built by ``make synth`` in a scratch work tree of that commit with the check's script and targets copied in), and then on those of the mended RTL. The check times the assertion of ``rst_line_n`` through every asynchronous clear in the functional mode and lists each node state macro input and port gate enable that it reaches without a clock-to-output arc.

.. code-block:: text

   reset_ram: 228 input pins of 4 node state macros and 4 clock gate enables examined
   FAIL ...u_node_ram.u_macro/csb0 arrival 27.726 ns, after the clear of u_regs.access_address[4]$_DFF_PP0_
   FAIL ...u_node_ram.u_macro/web0 arrival 27.560 ns, after the clear of ...u_ranging.write_step[0]$_DFF_PN0_
   FAIL ...u_node_ram.u_macro/addr0[0] arrival 27.223 ns, after the clear of ...write_step[0]$_DFF_PN0_
   FAIL ...u_node_ram.u_macro/din0[0] arrival 26.097 ns, after the clear of ...write_step[0]$_DFF_PN0_
   FAIL ...u_node_ram.u_port_gate.u_cell/GATE arrival 28.041 ns, after the clear of u_regs.access_address[4]$_DFF_PP0_
   reset_ram: 172 node state pins are reached by the line reset's assertion without a clock edge
   check: FAIL

.. list-table::
   :header-rows: 1

   * - netlist
     - release 3.0
     - release 3.1
   * - sky130
     - FAIL, 172 of 228 pins and enables reached
     - PASS, none reached
   * - IHP SG13G2
     - FAIL, 176 of 616 reached (A_MEN, A_WEN, A_REN, A_ADDR, A_DIN and the gate enables among them)
     - PASS, none reached

The arrivals are those of the unbuffered synthesized netlist and only show that a path exists. The payload buffers' pins are reached on both releases and printed as notes (design review P8). On release 3.1 the check and its bad-input case ran in CI and in runs mend-1, mend-2 and release-3.1; the case, the 3.1 RTL with the node state control flops put back on the asynchronous reset, gives the same 172 pins on sky130.
