# Trigger mask write key in spare cells

# Gates in the order they are taken
# Each names a spare kind and the net of each pin: reg:REGISTER/PIN is the net on that
# register's pin in the base, and new:NAME a net that the fix adds. The multiplexers hold
# each mask bit unless access_data[31:24] is 0x5A, whose low bits are 24, 26, 29 and 31 and
# high bits 25, 27, 28 and 30.
# The key bits come from single-drive flops in two groups, bits 24 to 27 and 30 to the west
# and 28, 29 and 31 to the east, so each group is compared in the spares nearest to it, and
# only and2 outputs and the buffer that drives the four selects cross between clusters. A
# nor2 drives only a gate of its own cluster, since it misses the slew limit on a longer wire.
set eco_gates {
    mask_hold_0 mux2 {A0 reg:u_regs.trigger_mask[0]/Q A1 reg:u_regs.trigger_mask[0]/D S new:mask_key_match X new:mask_next_0}
    mask_hold_1 mux2 {A0 reg:u_regs.trigger_mask[1]/Q A1 reg:u_regs.trigger_mask[1]/D S new:mask_key_match X new:mask_next_1}
    mask_hold_2 mux2 {A0 reg:u_regs.trigger_mask[2]/Q A1 reg:u_regs.trigger_mask[2]/D S new:mask_key_match X new:mask_next_2}
    mask_hold_3 mux2 {A0 reg:u_regs.trigger_mask[3]/Q A1 reg:u_regs.trigger_mask[3]/D S new:mask_key_match X new:mask_next_3}
    key_miss_24_26 or2 {A reg:u_regs.access_data[24]/Q B reg:u_regs.access_data[26]/Q X new:mask_key_miss_24_26}
    key_miss_25_27 nand2 {A reg:u_regs.access_data[25]/Q B reg:u_regs.access_data[27]/Q Y new:mask_key_miss_25_27}
    key_hit_24_27 nor2 {A new:mask_key_miss_24_26 B new:mask_key_miss_25_27 Y new:mask_key_hit_24_27}
    key_hit_west and2 {A new:mask_key_hit_24_27 B reg:u_regs.access_data[30]/Q X new:mask_key_hit_west}
    key_hit_29_31 nor2 {A reg:u_regs.access_data[29]/Q B reg:u_regs.access_data[31]/Q Y new:mask_key_hit_29_31}
    key_hit_east and2 {A new:mask_key_hit_29_31 B reg:u_regs.access_data[28]/Q X new:mask_key_hit_east}
    key_match and2 {A new:mask_key_hit_west B new:mask_key_hit_east X new:mask_key_match_local}
    key_drive buf {A new:mask_key_match_local X new:mask_key_match}
}

# Gates taken next to another gate rather than amid all they join
set eco_beside {
    key_drive key_match
}

# Mask flop data inputs that move to the multiplexers
set eco_moves {
    reg:u_regs.trigger_mask[0]/D new:mask_next_0
    reg:u_regs.trigger_mask[1]/D new:mask_next_1
    reg:u_regs.trigger_mask[2]/D new:mask_next_2
    reg:u_regs.trigger_mask[3]/D new:mask_next_3
}
