# Bad input: one register bank gate's test enable is tied low
# The report must then refuse that gate, whose bank would not shift in scan.
set bank_gate ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_ranging_gate* [$inst getName]] && [$inst findITerm SCE] ne "NULL"} {
        set bank_gate $inst
        break
    }
}
if {$bank_gate eq ""} {
    error "no register bank gate to break"
}
set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] case_tie]
set low [odb::dbNet_create [ord::get_db_block] case_tie_low]
[$tie findITerm LO] connect $low
[$bank_gate findITerm SCE] disconnect
[$bank_gate findITerm SCE] connect $low
