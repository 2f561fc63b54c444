# The top's netlist with the clock pin of u_slice_3 left open
/ srf_slice u_slice_3 (/,/);$/ s/\.clk([^)]*)/.clk()/
