lay1: the 3.1 RTL on the released flow
======================================

The mended RTL of release 3.1 (commit 443b991, with the 31-cycle wait of the register unit) was synthesized on both kits and laid out by the flow of release 3.0 in a scratch work tree, with ``TOOL_THREADS=4``. A rebuild of release 3.0 at commit c525c2f ran beside it by the same flow. Its final DEF had the bytes of the release run's (sha256 7b9a5117), so the flow repeats on this machine. The whole flow took about 5 minutes.

.. code-block:: text

   synth: 23377 cells, 23352 without buffers and ties, 7235 flip-flops, 271563 um2 of standard cells
   global route slow: setup WNS -1.458 ns TNS -21.618 ns, hold WNS 0.225 ns TNS 0.000 ns
   repaired slow: setup WNS -1.568 ns TNS -38.831 ns, hold WNS 0.373 ns TNS 0.000 ns
   detailed route slow: setup WNS -1.627 ns TNS -48.287 ns, hold WNS 0.381 ns TNS 0.000 ns
   final slow: setup WNS 0.109 ns TNS 0.000 ns, hold WNS 0.315 ns TNS 0.000 ns
   final fast: setup WNS 4.757 ns TNS 0.000 ns, hold WNS 0.071 ns TNS 0.000 ns

The flow releases ``test_mode`` and ``scan_en`` from case analysis in every stage, so that repair sees the shift paths and the reset bypass. The worst path of every stage then started at ``test_mode``, with its 6.2 ns input delay, and ran through the reset synchronizer's bypass multiplexer and 17 buffers of the line reset tree into the enable of a payload fetch gate:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk_line)
   Endpoint: g_channel[1].u_channel.u_payload.u_fetch_gate.u_cell
             (rising clock gating-check end-point clocked by clk_line)
      6.200   10.581 v input external delay
      0.355   12.242 v _0714_/Y (sky130_fd_sc_hd__mux2i_4)
      ...
      0.196   15.825 v remap7300/Y (sky130_fd_sc_hd__nand2_8)
                15.831   data arrival time
                14.174   data required time
                -1.658   slack (VIOLATED)

``test_mode`` is held at 0 in the functional mode and at 1 in shift, so these paths are false in both. The release 3.0 rebuild shows the same kind of miss in its logs (-2.52 ns at detailed route), and its final report, which holds the functional case analysis, read +0.204 ns as released. Timed with ``test_mode`` and ``scan_en`` at 0 on the global routes, the 3.1 layout missed by 0.13 ns on the register unit's read path, ``access_address[3]`` through the register decode and an ``or4_1`` of 1.75 ns to ``access_data[10]``, which repair had not reached while it worked on the false paths. The 3.0 rebuild timed the same way gave +0.08 ns.

The flow now sets a false path from ``test_mode`` itself (design review P6), and run lay2 repeats the layout with it.
