# Register unit probe in one spare nand2

# Gate of the case
# The nand2 joins two bits of the register unit's access data and drives the D of a third, so
# that both its inputs and its output are routed on trial.
set eco_gates {
    probe nand2 {A reg:u_regs.access_data[0]/Q B reg:u_regs.access_data[1]/Q Y new:pass_over_probe}
}

# Register pin that moves to the gate's output
set eco_moves {
    reg:u_regs.access_data[2]/D new:pass_over_probe
}
