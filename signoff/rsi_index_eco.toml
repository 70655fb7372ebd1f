include = ["signoff/rsi_index.limits.toml", "signoff/rsi_index_power.toml"]
name = "rsi_index-eco"
design = "designs/rsi_index.json"
# the top holds about 200,000 cells with its banks, so every tool gets four times as long
patience = 4

[files]
synth = "build/rsi_index/synth/1_synth.v"
odb = "build/rsi_index_eco/6_final.odb"
gds = "build/rsi_index_eco/6_final.gds"

# The revision is a script on the routed base: the clock tree, the banks, the outline
# and every pin but the result link's stay as they are.
[frozen]
start = "build/rsi_index/6_final.odb"
keep = ["clock_tree", "pins", "outline"]
except = ["res_*"]
reason = "the result link moves to the north edge's east half"

# at most 3% of the base's 37,370 cells without taps and fill added or moved
[[goal]]
figure = "revision_cells"
value = "cells_added + cells_moved"
max = 1121

[[mode]]
name = "func"
sdc = ["flow/sdc/rsi_index_func.sdc", "eco/result_link.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rsi_index_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rsi_bank"
lef = "build/rsi_bank/views/rsi_bank.lef"
gds = "build/flow_bank/6_final.gds"
lib = { slow = "build/rsi_bank/views/rsi_bank_slow.lib", typical = "build/rsi_bank/views/rsi_bank_typical.lib", fast = "build/rsi_bank/views/rsi_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in their own domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each pin drives its domain's synchronous reset directly as a test input, held static by the tester while it shifts"

# scan ports in function mode carry the static test controls, held by case analysis;
# the scan outputs are sampled in shift mode only and keep the whole period in function mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.0]

# every port in shift mode, at the 100 MHz scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# AHB-Lite inputs that the slave does not need: it serves single word accesses
# without protection or locking, decodes IDLE and BUSY from htrans[1] alone, and
# its registers take write data bits 1 and 0 only
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
  "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "single-word AHB-Lite slave whose registers take write data bits 1 and 0 only"

# configuration, clear and snapshot handshakes between fab_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.cfg_req", "u_ahb_regs.clear_req", "u_ahb_regs.snap_req", "u_config_core.cfg_ack", "u_config_core.clear_ack", "u_config_core.snap_ack"]
reason = "request and acknowledge of each handshake, into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_regs.fab_ready", "u_config_core.core_ready"]
reason = "each domain's ready flag follows its synchronized reset and clears the other side's handshake through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.cfg_value", "u_ahb_regs.snap_select", "u_config_core.snap_value"]
reason = "data held stable from the request until the synchronized acknowledge, and loaded on the synchronized request"
