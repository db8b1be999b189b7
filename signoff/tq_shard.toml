include = "signoff/tq_shard.limits.toml"
design = "designs/tq_shard.json"

[vars]
tile = "build/tq_shard"

[files]
synth = "$tile/synth/1_synth.v"
odb = "$tile/final/6_final.odb"
gds = "$tile/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tq_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tq_shard.shift.sdc"]

# The tile is tested inside the top's bench, which holds the spill SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The late event is a tile output that reaches the top's ports only as a
# counter, so this bench drives the tile alone, with the top's spill store,
# and judges the event in the cycle it must rise
[[extra_bench]]
top = "tq_shard_late_tb"
files = ["rtl/tq_spill_ram.sv", "tb/tq_shard_late_tb.sv"]
plusargs = ["+test=sweep +seed=1", "+test=random +seed=2"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement"

# Tile port budgets: every crossing runs register to register between the
# levels in one cycle, and the top's side takes 60% of the period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

# Count the activity of the workload's measurement window alone, not its
# warm-up and drain
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
