# euraquilo-olt release 2.1 (trigger mask write key) on sky130_fd_sc_hd: sign-off configuration of the metal-only ECO
include = ["signoff/euraquilo_olt.limits.toml", "signoff/euraquilo_olt.power.toml"]
design = "designs/euraquilo_olt_mask_key.json"
patience = 3

[vars]
layout = "build/eco/mask_key/layout"

[files]
synth = "build/eco/mask_key/synth/sky130/euraquilo_olt.v"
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

# The metal-only ECO against the routed release 2.0 database
# The fix takes spare cells that 2.0 placed, so the base layers, every place and the clock
# tree stay as released. met4 carries some of the changed nets in 2.0 and changes with them,
# so the held layers are met5 and via4, which carry only the supply grid.
[frozen]
start = "build/layout/final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5", "via4"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The fix changes 35 nets: the eight key bits, the four mask data nets and four mask outputs
# that gain or lose a pin, the twelve nets that it adds, and the tie nets of the seven
# clusters whose spares it takes (run eco-7). Every other net keeps its wiring.
[[goal]]
figure = "nets_rerouted"
max = 35

# Faults that the ECO stages' own checks must catch
[[fault]]
name = "base_cell_moved"
build = "sed -i -f tests/cases/base_fingerprint/cell_moved.sed build/layout/final.def"
command = "make eco-edit-mask_key"
says = "the base differs from the released one"
needs = ["build/layout/final.def"]

[[fault]]
name = "key_swapped"
patch = "tests/cases/eco_faults/key_swapped.patch"
command = "make eco-equiv-mask_key"
says = "not proven equal to the patched RTL"
needs = ["build/layout/final.def"]

[[fault]]
name = "select_unbuffered"
patch = "tests/cases/eco_faults/select_unbuffered.patch"
command = "make eco-edit-mask_key"
says = "break a slew or capacitance limit"
needs = ["build/layout/final.def"]

[[fault]]
name = "held_net_freed"
patch = "tests/cases/eco_faults/held_net_freed.patch"
command = "make eco-route-mask_key"
says = "have regular wiring, more than the"
needs = ["build/layout/final.def"]

# Faults of release 2.0, planted in the patched copy
[[fault]]
patch = "tests/cases/eco_faults/half_low.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/eco_faults/age_limit.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/eco_faults/drop_late.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/eco_faults/cut_joins.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/cases/eco_faults/no_withdrawn.patch"
fails = "bench:run/test=reg_reset"

[[fault]]
patch = "tests/cases/eco_faults/late_full.patch"
fails = "bench:run/test=one_node"

[[fault]]
patch = "tests/cases/eco_faults/record_shallow.patch"
fails = "bench:run/test=one_node"

[[fault]]
patch = "tests/cases/eco_faults/cut_drop.patch"
fails = "bench:run/test=reg_reset"

[[fault]]
patch = "tests/cases/eco_faults/wrong_channel.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/eco_faults/crc_unmasked.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/eco_faults/fix_removed.patch"
fails = "bench:run/test=disable"

[[fault]]
patch = "tests/cases/eco_faults/read_late_only.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/eco_faults/gate_late.patch"
fails = "bench:run/test=one_node"

# Faults of the mask load and reset, rebased onto the key compare
[[fault]]
patch = "tests/cases/eco_faults/mask_kept.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/eco_faults/control_cut.patch"
fails = "bench:run/test=reg_reset"

# Faults of the key compare
[[fault]]
patch = "tests/cases/eco_faults/key_removed.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/eco_faults/key_short.patch"
fails = "bench:run/test=trigger_mask"
