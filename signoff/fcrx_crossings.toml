# CROSSINGS OF THE RELEASE 1.7 RTL
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_regs.settle[0]", "u_mac_reset_sync.stage2", "u_rx_port0.u_core_reset_sync.stage2", "u_rx_port1.u_core_reset_sync.stage2", "u_reg_reset_sync.stage2"]
reason = "a reset carried across to another domain is asserted there at once and released through that domain's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_port0.u_fifo.g_entry[*].value", "u_rx_port1.u_fifo.g_entry[*].value"]
reason = "the reader uses a word no earlier than two core edges after the first capture of the Gray write pointer that announces it, and the clk_mac to clk_core max delay (8.0 ns) keeps the data path inside that. A MAC reset leaves the words in place and stops the reader at once, and only the core reset clears them, while the reader is itself in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "loaded only at the edge that raises the request and cleared only by the core reset, and the core reads them at the start of an access after the synchronized request, which the register reset clears in the core at once"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_data", "u_regs.result_error"]
reason = "written only while the acknowledge is low or at the edge that raises it and cleared only by the register reset, and the register side captures it only after the synchronized acknowledge"
