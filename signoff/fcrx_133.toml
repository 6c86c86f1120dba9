include = ["signoff/fcrx_133.limits.toml"]
design = "build/fcrx_133/design.json"

[vars]
flow = "build/fcrx_133/flow"
final = "build/fcrx_133/spare/fcrx_eco_spare"

[files]
synth = "$flow/1_synth.v"
def = "$final.def"
gds = "$final.gds"

# DROP-IN
# The grade takes the place of the 115 MHz block in the chip, so its ports, pin shapes,
# pin order and outline must be those that every chip database has kept since the frozen
# layout.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/fcrx_133/fcrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcrx_133/fcrx_shift.sdc"]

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

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_regs.settle[0]", "u_mac_reset_sync.stage2", "u_rx_port0.u_core_reset_sync.stage2", "u_rx_port1.u_core_reset_sync.stage2", "u_reg_reset_sync.stage2"]
reason = "a reset carried across to another domain is asserted there at once and released through that domain's own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_port0.u_fifo.g_entry[*].value", "u_rx_port1.u_fifo.g_entry[*].value"]
reason = "the reader uses a word no earlier than two core edges after the first capture of the Gray write pointer that announces it, and the clk_mac to clk_core max delay (7.0 ns) keeps the data path inside that. A MAC reset leaves the words in place and stops the reader at once, and only the core reset clears them, while the reader is itself in reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "loaded only at the edge that raises the request and cleared only by the core reset, and the core reads them at the start of an access after the synchronized request, which the register reset clears in the core at once"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_data", "u_regs.result_error"]
reason = "written only while the acknowledge is low or at the edge that raises it and cleared only by the register reset, and the register side captures it only after the synchronized acknowledge"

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

# UPDATED KIT VIEWS
[[corner]]
name = "slow_1p08V_125C"
lib = ["build/kit_update/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["build/kit_update/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["build/kit_update/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "build/kit_update/IHP_rcx_patterns.rules"
