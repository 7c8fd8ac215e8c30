# euraquilo-olt release 1.1 (trigger mask) on sky130_fd_sc_hd: sign-off configuration of the ECO
include = ["signoff/euraquilo_olt.limits.toml", "signoff/euraquilo_olt.power.toml"]
design = "designs/euraquilo_olt_trigger_mask.json"
patience = 3

[vars]
layout = "build/eco/trigger_mask/layout"

[files]
synth = "build/eco/trigger_mask/synth/sky130/euraquilo_olt.v"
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

# The ECO against the routed release 1.0 database
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.trigger_mask*"]
reason = "the four mask flops are new sinks of the clk_line leaf that clocks the CONTROL flops"

# Faults that the trigger mask run and the ECO stage's clock leaf check must catch
[[fault]]
patch = "tests/cases/eco_faults/wrong_channel.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/eco_faults/crc_unmasked.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/eco_faults/mask_kept.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
name = "gated_leaf"
patch = "tests/cases/eco_faults/gated_leaf.patch"
command = "make eco-edit"
says = "FAIL clock leaf"
needs = ["build/layout/10_finish.odb"]

# Own targets on the frozen figures, from the trial ECO run eco-1 with a margin
# The trial added 94 cells (4 flops, 79 gates and 11 repair buffers), removed, resized and
# moved none, and sign-off counted 290 nets rerouted: the 186 nets on new cells and the
# neighbours that the router moved. Half as much again allows for repair, antenna and hold
# cells and for router moves in a later run. The ECO removes and resizes no released cell, and
# moves none, so those stay at 0.
[[goal]]
figure = "cells_added"
max = 141

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 435
