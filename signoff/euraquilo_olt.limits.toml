# euraquilo-olt on sky130_fd_sc_hd: the specification's limits.
# Paths and lists that follow the implementation belong in signoff/euraquilo_olt.toml.
kind = "block"
kit = "sky130hd"

# Planned size is about 34,000 cells at four channels; the size check allows
# 1.5 times this figure, which is twice the plan.
cells = 45400

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is counted at 5 mA from the 1.8 V rail.
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 9.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 9.0

# Functional mode: line clock 80.16 MHz, register clock 25 MHz.
[[timing.clock]]
name = "clk_line"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

# Scan shift at 20 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# PHY is adjacent on the south edge.
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Trigger source is across the die.
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"

# Readout links on the north edge.
[[timing.port]]
name = "ro_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Register port: 16 ns of the 40 ns register clock.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Test and clock ports in functional mode take the trigger and readout budgets.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan shift: tester budget of 20 ns each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Sustained back-to-back bursts: 16 payload bits per cycle on every channel.
[[goal]]
figure = "bench_payload_bits_per_cycle"
min = 16.0

# Trigger input to line word.
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 5

# Aligner lock, counted in preamble cycles.
[[goal]]
figure = "bench_lock_cycles"
max = 8

# Outline fixed at RTL freeze: 2,048.38 x 1,640.16 um (3,359,671 um2), 5:4 with the
# south-west keep-out, from 45% start utilization.
[[goal]]
figure = "die_area_um2"
max = 3359700

# Power on the workload, release 2.0: 120.2 mW at release 1.3, of which 72 mW is the
# SRAM allowance above; register bank clock gating brings the rest to about 34 mW.
[[goal]]
figure = "power_mw"
max = 110
