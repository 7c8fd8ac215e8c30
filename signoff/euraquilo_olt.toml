# euraquilo-olt release 3.1 on sky130_fd_sc_hd: sign-off configuration
include = ["signoff/euraquilo_olt.limits.toml", "signoff/euraquilo_olt.power.toml"]
design = "designs/euraquilo_olt.json"
patience = 3

[vars]
layout = "build/layout"

[files]
synth = "build/synth/sky130/euraquilo_olt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's run-time copies of the SRAM views
# The LEFs carry antenna gate areas on their inputs. The Liberty views hold the address and
# mask pins to the views' own default_max_transition of 0.5 ns in place of 0.04 ns, the top
# of their tables, which no sky130_fd_sc_hd cell drives into the pin at ss.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = "$layout/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "$layout/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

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
from = ["u_regs.line_request", "u_regs.line_ack"]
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

# Faults that the testbench's checks of the review cases must catch
[[fault]]
patch = "tests/cases/bench_faults/half_low.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/bench_faults/age_limit.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/bench_faults/drop_late.patch"
fails = "bench:run/test=errors"

[[fault]]
patch = "tests/cases/bench_faults/cut_joins.patch"
fails = "bench:run/test=overflow"

[[fault]]
patch = "tests/cases/bench_faults/no_withdrawn.patch"
fails = "bench:run/test=reg_reset"

[[fault]]
patch = "tests/cases/bench_faults/late_full.patch"
fails = "bench:run/test=one_node"

[[fault]]
patch = "tests/cases/bench_faults/record_shallow.patch"
fails = "bench:run/test=one_node"

[[fault]]
patch = "tests/cases/bench_faults/cut_drop.patch"
fails = "bench:run/test=reg_reset"

# Faults of the trigger mask, the channel enable fix and the SRAM port gates
[[fault]]
patch = "tests/cases/bench_faults/wrong_channel.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/bench_faults/crc_unmasked.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/bench_faults/mask_kept.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/bench_faults/fix_removed.patch"
fails = "bench:run/test=disable"

[[fault]]
patch = "tests/cases/bench_faults/control_cut.patch"
fails = "bench:run/test=reg_reset"

[[fault]]
patch = "tests/cases/bench_faults/read_late_only.patch"
fails = "bench:run/test=workload"

# Fault of the register bank gates
[[fault]]
patch = "tests/cases/bench_faults/gate_late.patch"
fails = "bench:run/test=one_node"

# Faults of the mask key
[[fault]]
patch = "tests/cases/bench_faults/key_removed.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/bench_faults/key_short.patch"
fails = "bench:run/test=trigger_mask"

[[fault]]
patch = "tests/cases/bench_faults/key_swapped.patch"
fails = "bench:run/test=trigger_mask"

# Fault of the payload commit, which the payload unit's assertion must catch
[[fault]]
patch = "tests/cases/bench_faults/commit_late.patch"
fails = "bench:run/test=workload"

# Faults of the register port after a line reset, the ranging request and the burst tag
[[fault]]
patch = "tests/cases/bench_faults/ack_kept.patch"
fails = "bench:run/test=line_reset"

[[fault]]
patch = "tests/cases/bench_faults/wait_removed.patch"
fails = "bench:run/test=line_reset"

[[fault]]
patch = "tests/cases/bench_faults/range_cleared_at_pick.patch"
fails = "bench:run/test=ranging"

[[fault]]
patch = "tests/cases/bench_faults/tag_at_start.patch"
fails = "bench:run/test=errors"

# Fault of the phase vote, a comparison that misses a change of lead in the lock cycle
[[fault]]
patch = "tests/cases/bench_faults/vote_count_reused.patch"
fails = "bench:run/test=short_preamble"
