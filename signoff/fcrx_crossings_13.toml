# CROSSINGS OF THE RELEASE 1.0 TO 1.3 RTL
# A reset of one side can clear the request fields or the result while the other side
# still samples them, and a MAC reset clears FIFO words that the reader can still take
# for two core edges. Release 1.7 mends both.
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_regs.settle[0]", "u_rx_port0.u_fifo.write_alive", "u_rx_port1.u_fifo.write_alive"]
reason = "a reset carried across to another domain is released there through that domain's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_port0.u_fifo.g_entry[*].value", "u_rx_port1.u_fifo.g_entry[*].value"]
reason = "the reader uses a word no earlier than two core edges after the first capture of the Gray write pointer that announces it, and the clk_mac to clk_core max delay (8.0 ns) keeps the data path inside that"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "the request fields are held from the request until the acknowledge returns, and the core reads them only after the synchronized request, but a register reset clears them while the core can still start on them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_data", "u_regs.result_error"]
reason = "the core holds the result until the request drops, and the register side captures it only after the synchronized acknowledge, but a core reset clears it while the register side can still capture it"
