# CHAIN DOMAINS
# Chain i shifts the flops of clock [lindex $scan_chain_clocks i]. The core domain holds most
# of the flops, so it gets six chains, and the MAC and register domains one each.
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_mac clk_reg}
