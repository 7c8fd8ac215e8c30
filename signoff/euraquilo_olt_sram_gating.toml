# euraquilo-olt release 1.3 (SRAM clock gating) on sky130_fd_sc_hd: sign-off configuration of the ECO
include = ["signoff/euraquilo_olt.limits.toml", "signoff/euraquilo_olt.power.toml"]
design = "designs/euraquilo_olt_sram_gating.json"
patience = 3

[vars]
layout = "build/eco/sram_gating/layout"

[files]
synth = "build/eco/sram_gating/synth/sky130/euraquilo_olt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's run-time copies of the SRAM LEFs carry antenna gate areas on their inputs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Scan flops, chains and their ports are stitched at layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after placement"

# The supply feed points stand in the included power file, which is generated from the grid stage
[power]
workload = "test=workload"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.line_ack"]
reason = "the request flop crosses into clk_line and the line acknowledge back into clk_reg, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_data"]
to = ["u_regs.reg_rdata"]
reason = "read data are held in the line domain while the line acknowledge is high, and clk_reg loads them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_address", "u_regs.held_data"]
to = ["u_regs.access_write", "u_regs.access_address", "u_regs.access_data"]
reason = "direction, address and write data are loaded into clk_reg flops with each request and stay until the next, and the line side loads them only when the synchronized request starts an access"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_line_n"]
to = ["u_line_reset.u_sync.first_stage", "u_line_reset.u_sync.second_stage"]
modes = ["func"]
reason = "the line reset asserts asynchronously and is released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.u_sync.first_stage", "u_reg_reset.u_sync.second_stage"]
modes = ["func"]
reason = "the register reset asserts asynchronously and is released through its two-stage synchronizer"

# SRAM pins whose typical-only view sets a limit that no cell meets
[[timing.macro_pin]]
name = [
  "g_channel*.u_channel.u_ranging.u_node_ram.u_macro/addr0*",
  "g_channel*.u_channel.u_ranging.u_node_ram.u_macro/wmask0*",
  "g_channel*.u_channel.u_payload.u_buffer.u_macro/addr0*",
  "g_channel*.u_channel.u_payload.u_buffer.u_macro/addr1*",
  "g_channel*.u_channel.u_payload.u_buffer.u_macro/wmask0*",
]
reason = "the SRAM views set a 0.04 ns transition limit on address and mask pins, below what any sky130_fd_sc_hd cell can drive into the pin alone at ss, so these pins are held to the constraints' transition limit instead"

# The ECO against the routed release 1.2 database
# Placement keeps every cell of 1.2 but the eight removed leaf buffers. The clock tree keeps
# every sink and driver but these, by instance name:
# - the eight SRAM macros, whose port clocks now come from the new gates or a tie
# - the twelve gates, new drivers of the used port clocks
# - the eight late flags, new sinks of clk_line
# - the four leaf buffers that drove only a node-state clk1, which is now tied high
# - the four leaf buffers of clk_upstream that drove only a payload clk0, which is now gated from clk_line
[frozen]
start = "build/eco/enable_fix/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "g_channel*.u_channel.u_payload.u_buffer.u_macro",
  "g_channel*.u_channel.u_ranging.u_node_ram.u_macro",
  "g_channel*.u_channel.u_payload.u_buffer.u_write_gate.u_cell",
  "g_channel*.u_channel.u_payload.u_buffer.u_read_gate.u_cell",
  "g_channel*.u_channel.u_ranging.u_node_ram.u_port_gate.u_cell",
  "g_channel*.u_channel.u_payload.u_buffer.write_late*",
  "g_channel*.u_channel.u_ranging.u_node_ram.select_late*",
  "clkbuf_leaf_68_clk_line",
  "clkbuf_leaf_22_clk_line",
  "clkbuf_leaf_32_clk_line",
  "clkbuf_leaf_29_clk_line",
  "clkbuf_leaf_25_g_channel_0__u_channel__108_",
  "clkbuf_leaf_15_g_channel_1__u_channel__108_",
  "clkbuf_leaf_3_g_channel_2__u_channel__108_",
  "clkbuf_leaf_15_g_channel_3__u_channel__108_",
]
reason = "release 1.3 clocks each used SRAM port through a new gate and ties each node-state clk1 high: the macros take new clock drivers, the twelve gates and eight late flags are new clock cells and sinks, and the eight leaf buffers that drove only a node-state clk1 or a payload clk0 are removed with no load left"

# Faults that the ECO stage's gate check and the bench must catch
[[fault]]
name = "csb_enable"
patch = "tests/cases/eco_faults/csb_enable.patch"
command = "make eco-edit-sram_gating"
says = "FAIL gate"
needs = [
  "build/eco/enable_fix/layout/10_finish.odb",
  "build/eco/enable_fix/layout/scan_chains.txt",
  "build/eco/enable_fix/synth/sky130/registers.tsv",
]

[[fault]]
patch = "tests/cases/eco_faults/read_late_only.patch"
build = "make eco-source-sram_gating"
fails = "bench:run/test=workload"

# Own targets on the frozen figures, from the trial ECO run eco-5 with the margin of releases 1.1 and 1.2
# The trial added 404 cells (12 gates, 8 late flags, 160 cells of the copied cones, 4 ties and
# 220 repair, hold and antenna cells), and sign-off counted 1,050 nets rerouted: the 697 nets
# on new cells and the neighbours that the router moved. Half as much again, rounded up,
# allows for a later run. The ECO removes the eight leaf buffers and no other cell, and
# resizes and moves none.
[[goal]]
figure = "cells_added"
max = 606

[[goal]]
figure = "nets_rerouted"
max = 1575

[[goal]]
figure = "cells_removed"
min = 8
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Power on the workload
# Release 1.2 gives 146.7 mW. Gating recovers most of the SRAMs' own 30.1 mW, less about
# 1.6 mW for the edge after each selected run (run power-1), and the gates, flags and repair
# cells add some; 122 mW leaves room for those.
[[goal]]
figure = "power_mw"
max = 122
