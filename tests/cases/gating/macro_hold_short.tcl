# Bad input: 0.2 ns more hold uncertainty at every SRAM clock pin
# Hold into the macros then falls under the floor, and the check must fail.
set_clock_uncertainty -hold 0.25 [macro_clock_pins]
