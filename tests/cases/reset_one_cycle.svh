// both reset pins low for one cycle of their own clock, below the minimum of 8
`define RESET_CYCLES 1
