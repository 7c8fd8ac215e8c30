# euraquilo-olt three-channel derivative: design and bench
# The derivative has no outline or limits yet, so kind and kit stand here and not in a locked file.
# Run it with --only design,bench,faults.
kind = "block"
kit = "sky130hd"
design = "designs/euraquilo_olt3.json"

# SRAM models of the kit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Fault of the phase vote, which the testbench must also catch at three channels
[[fault]]
patch = "tests/cases/bench_faults/vote_count_reused.patch"
fails = "bench:run/test=short_preamble"
