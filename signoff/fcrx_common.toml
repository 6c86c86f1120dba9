[[mode]]
name = "func"
sdc = ["constraints/fcrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcrx_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mac_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mac_n", "rst_reg_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers pass the reset ports straight to the flops, and the tester holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_port0.u_fifo.write_gray", "u_rx_port1.u_fifo.write_gray", "u_regs.request", "u_regs.core_ack", "u_regs.core_busy", "u_xlookup.sweep_busy"]
reason = "Gray-coded FIFO write pointers and the register handshake and status levels, each through a two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

# DRC DECKS
# The extra rules run on one core and take about an hour on this die. They found
# nothing on the first two routed layouts, and a release leaves them out over 10,000
# cells, so the routine runs leave them out too.
[decks]
extra_rules = false
