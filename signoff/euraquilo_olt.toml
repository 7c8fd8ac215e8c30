# euraquilo-olt on sky130_fd_sc_hd: sign-off configuration
include = "signoff/euraquilo_olt.limits.toml"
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

[power]
workload = "test=workload"
# Feed points at the met5 straps' ends on the block edges, as the power grid stage reports them
sources.VDD = [
  ["met5", 2047.580, 554.880],
  ["met5", 2047.580, 527.680],
  ["met5", 2047.580, 500.480],
  ["met5", 2047.580, 473.280],
  ["met5", 2047.580, 446.080],
  ["met5", 2047.580, 418.880],
  ["met5", 2047.580, 391.680],
  ["met5", 2047.580, 364.480],
  ["met5", 2047.580, 337.280],
  ["met5", 2047.580, 310.080],
  ["met5", 2047.580, 282.880],
  ["met5", 2047.580, 255.680],
  ["met5", 2047.580, 228.480],
  ["met5", 2047.580, 201.280],
  ["met5", 2047.580, 174.080],
  ["met5", 2047.580, 146.880],
  ["met5", 2047.580, 119.680],
  ["met5", 2047.580, 92.480],
  ["met5", 2047.580, 65.280],
  ["met5", 2047.580, 38.080],
  ["met5", 2047.580, 1615.680],
  ["met5", 0.800, 1615.680],
  ["met5", 2047.580, 1588.480],
  ["met5", 0.800, 1588.480],
  ["met5", 2047.580, 1561.280],
  ["met5", 0.800, 1561.280],
  ["met5", 2047.580, 1534.080],
  ["met5", 0.800, 1534.080],
  ["met5", 2047.580, 1506.880],
  ["met5", 0.800, 1506.880],
  ["met5", 2047.580, 1479.680],
  ["met5", 0.800, 1479.680],
  ["met5", 2047.580, 1452.480],
  ["met5", 0.800, 1452.480],
  ["met5", 2047.580, 1425.280],
  ["met5", 0.800, 1425.280],
  ["met5", 2047.580, 1398.080],
  ["met5", 0.800, 1398.080],
  ["met5", 2047.580, 1370.880],
  ["met5", 0.800, 1370.880],
  ["met5", 2047.580, 1343.680],
  ["met5", 0.800, 1343.680],
  ["met5", 2047.580, 1316.480],
  ["met5", 0.800, 1316.480],
  ["met5", 2047.580, 1289.280],
  ["met5", 0.800, 1289.280],
  ["met5", 2047.580, 1262.080],
  ["met5", 0.800, 1262.080],
  ["met5", 2047.580, 1234.880],
  ["met5", 0.800, 1234.880],
  ["met5", 2047.580, 1207.680],
  ["met5", 0.800, 1207.680],
  ["met5", 2047.580, 1180.480],
  ["met5", 0.800, 1180.480],
  ["met5", 2047.580, 1153.280],
  ["met5", 0.800, 1153.280],
  ["met5", 2047.580, 1126.080],
  ["met5", 0.800, 1126.080],
  ["met5", 2047.580, 1098.880],
  ["met5", 0.800, 1098.880],
  ["met5", 2047.580, 1071.680],
  ["met5", 0.800, 1071.680],
  ["met5", 2047.580, 1044.480],
  ["met5", 0.800, 1044.480],
  ["met5", 2047.580, 1017.280],
  ["met5", 0.800, 1017.280],
  ["met5", 2047.580, 990.080],
  ["met5", 0.800, 990.080],
  ["met5", 2047.580, 962.880],
  ["met5", 0.800, 962.880],
  ["met5", 2047.580, 935.680],
  ["met5", 0.800, 935.680],
  ["met5", 2047.580, 908.480],
  ["met5", 0.800, 908.480],
  ["met5", 2047.580, 881.280],
  ["met5", 0.800, 881.280],
  ["met5", 2047.580, 854.080],
  ["met5", 0.800, 854.080],
  ["met5", 2047.580, 826.880],
  ["met5", 0.800, 826.880],
  ["met5", 2047.580, 799.680],
  ["met5", 0.800, 799.680],
  ["met5", 2047.580, 772.480],
  ["met5", 0.800, 772.480],
  ["met5", 2047.580, 745.280],
  ["met5", 0.800, 745.280],
  ["met5", 2047.580, 718.080],
  ["met5", 0.800, 718.080],
  ["met5", 2047.580, 690.880],
  ["met5", 0.800, 690.880],
  ["met5", 2047.580, 663.680],
  ["met5", 0.800, 663.680],
  ["met5", 2047.580, 636.480],
  ["met5", 0.800, 636.480],
  ["met5", 2047.580, 609.280],
  ["met5", 0.800, 609.280],
  ["met5", 2047.580, 582.080],
  ["met5", 0.800, 582.080],
]
sources.VSS = [
  ["met5", 2047.580, 568.480],
  ["met5", 2047.580, 541.280],
  ["met5", 2047.580, 514.080],
  ["met5", 2047.580, 486.880],
  ["met5", 2047.580, 459.680],
  ["met5", 2047.580, 432.480],
  ["met5", 2047.580, 405.280],
  ["met5", 2047.580, 378.080],
  ["met5", 2047.580, 350.880],
  ["met5", 2047.580, 323.680],
  ["met5", 2047.580, 296.480],
  ["met5", 2047.580, 269.280],
  ["met5", 2047.580, 242.080],
  ["met5", 2047.580, 214.880],
  ["met5", 2047.580, 187.680],
  ["met5", 2047.580, 160.480],
  ["met5", 2047.580, 133.280],
  ["met5", 2047.580, 106.080],
  ["met5", 2047.580, 78.880],
  ["met5", 2047.580, 51.680],
  ["met5", 2047.580, 24.480],
  ["met5", 2047.580, 1629.280],
  ["met5", 0.800, 1629.280],
  ["met5", 2047.580, 1602.080],
  ["met5", 0.800, 1602.080],
  ["met5", 2047.580, 1574.880],
  ["met5", 0.800, 1574.880],
  ["met5", 2047.580, 1547.680],
  ["met5", 0.800, 1547.680],
  ["met5", 2047.580, 1520.480],
  ["met5", 0.800, 1520.480],
  ["met5", 2047.580, 1493.280],
  ["met5", 0.800, 1493.280],
  ["met5", 2047.580, 1466.080],
  ["met5", 0.800, 1466.080],
  ["met5", 2047.580, 1438.880],
  ["met5", 0.800, 1438.880],
  ["met5", 2047.580, 1411.680],
  ["met5", 0.800, 1411.680],
  ["met5", 2047.580, 1384.480],
  ["met5", 0.800, 1384.480],
  ["met5", 2047.580, 1357.280],
  ["met5", 0.800, 1357.280],
  ["met5", 2047.580, 1330.080],
  ["met5", 0.800, 1330.080],
  ["met5", 2047.580, 1302.880],
  ["met5", 0.800, 1302.880],
  ["met5", 2047.580, 1275.680],
  ["met5", 0.800, 1275.680],
  ["met5", 2047.580, 1248.480],
  ["met5", 0.800, 1248.480],
  ["met5", 2047.580, 1221.280],
  ["met5", 0.800, 1221.280],
  ["met5", 2047.580, 1194.080],
  ["met5", 0.800, 1194.080],
  ["met5", 2047.580, 1166.880],
  ["met5", 0.800, 1166.880],
  ["met5", 2047.580, 1139.680],
  ["met5", 0.800, 1139.680],
  ["met5", 2047.580, 1112.480],
  ["met5", 0.800, 1112.480],
  ["met5", 2047.580, 1085.280],
  ["met5", 0.800, 1085.280],
  ["met5", 2047.580, 1058.080],
  ["met5", 0.800, 1058.080],
  ["met5", 2047.580, 1030.880],
  ["met5", 0.800, 1030.880],
  ["met5", 2047.580, 1003.680],
  ["met5", 0.800, 1003.680],
  ["met5", 2047.580, 976.480],
  ["met5", 0.800, 976.480],
  ["met5", 2047.580, 949.280],
  ["met5", 0.800, 949.280],
  ["met5", 2047.580, 922.080],
  ["met5", 0.800, 922.080],
  ["met5", 2047.580, 894.880],
  ["met5", 0.800, 894.880],
  ["met5", 2047.580, 867.680],
  ["met5", 0.800, 867.680],
  ["met5", 2047.580, 840.480],
  ["met5", 0.800, 840.480],
  ["met5", 2047.580, 813.280],
  ["met5", 0.800, 813.280],
  ["met5", 2047.580, 786.080],
  ["met5", 0.800, 786.080],
  ["met5", 2047.580, 758.880],
  ["met5", 0.800, 758.880],
  ["met5", 2047.580, 731.680],
  ["met5", 0.800, 731.680],
  ["met5", 2047.580, 704.480],
  ["met5", 0.800, 704.480],
  ["met5", 2047.580, 677.280],
  ["met5", 0.800, 677.280],
  ["met5", 2047.580, 650.080],
  ["met5", 0.800, 650.080],
  ["met5", 2047.580, 622.880],
  ["met5", 0.800, 622.880],
  ["met5", 2047.580, 595.680],
  ["met5", 0.800, 595.680],
]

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
