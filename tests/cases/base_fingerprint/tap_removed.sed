# one tap cell removed, with the component count kept true
/^    - TAP_TAPCELL_ROW_0_4224 /d
s/^COMPONENTS 97691 ;$/COMPONENTS 97690 ;/
