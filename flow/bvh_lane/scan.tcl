# chain numbers by clock domain
set chain_plan {clk {0 1 2 3}}
set lane_chains {}
