include = "signoff/rsi_bank.limits.toml"
design = "designs/rsi_bank.json"
patience = 2

[files]
synth = "build/flow_bank/1_synth.v"
odb = "build/flow_bank/6_final.odb"
gds = "build/flow_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rsi_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rsi_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after synthesis"

# bank pin budgets from the top's repeater plan: each bank input is launched by a
# spine flip-flop and each output captured by one, so about half the period is
# left on each side of the pins
[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# the bank at its own pins: same-bucket updates in consecutive cycles with mixed operations,
# which the top never sends, and the scrubber's pass epochs against a reference set per cycle
[[extra_bench]]
top = "rsi_bank_tb"
files = ["tb/rsi_tb_pkg.sv", "tb/rsi_bank_tb.sv"]
plusargs = ["+test=bank"]
