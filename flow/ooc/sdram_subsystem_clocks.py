# Clock targets for the out-of-context SDRAM subsystem
# clk_sdram carries a third of margin over 125 MHz, the client clocks none.
ctx.addClock("clk_sdram", 165)
ctx.addClock("clk_core", 50)
ctx.addClock("clk_vin", 74.25)
ctx.addClock("clk_vout", 74.25)
ctx.addClock("clk_tx", 125)
