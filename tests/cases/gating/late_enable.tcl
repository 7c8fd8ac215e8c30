# Bad input: a setup uncertainty longer than the clock period
# Every enable then arrives too late at its clock gate, and the check must fail.
set_clock_uncertainty -setup 13.0 [get_clocks clk_line]
