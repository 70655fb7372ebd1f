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

# at most 3% of the base's 28,909 placed cells added or moved
[[goal]]
figure = "revision_cells"
value = "cells_added + cells_moved"
max = 867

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

# scan ports in function mode carry the static test controls, held by case analysis
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# every port in shift mode, at the 100 MHz scan clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
