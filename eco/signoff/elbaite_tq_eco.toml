include = "signoff/elbaite_tq.limits.toml"
design = "eco/signoff/elbaite_tq_eco.json"

# The top holds eight tiles and eight SRAMs, about 207,000 placed instances
# flat, so every tool gets three times its default time
patience = 3

[vars]
tile = "build/tq_shard"
release = "build/elbaite_tq"
top = "build/elbaite_tq_eco"

# The functional ECO of release 1.2 on release 1.1's routed top: the
# patched RTL's netlist is what the layout is compared with
[files]
synth = "$top/synth/1_synth.v"
odb = "$top/final/6_final.odb"
gds = "$top/final/6_final.gds"

# AHB-Lite inputs that the slave does not read. Every register is a word,
# so the byte offset and the transfer size are not decoded; a transfer is
# taken on htrans[1] (NONSEQ or SEQ), so htrans[0] only tells those apart;
# the watermark register holds hwdata[13:8] and hwdata[5:0], and an ERROR
# clear reads hwdata[8:0] (interface guide, section AHB-Lite registers).
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize[0]", "hsize[1]", "hsize[2]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB byte offset, transfer size, htrans[0] and the data bits outside the watermark and ERROR fields are not read"

# Crossings between the AHB fabric clock and the core clock (specification,
# section Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.mark_req", "u_ahb.snap_req", "u_ahb_core.mark_ack", "u_ahb_core.snap_ack"]
reason = "four-phase request and acknowledge of the snapshot and watermark handshakes, two-stage synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.clear_req", "u_ahb_core.clear_ack"]
reason = "four-phase request and acknowledge of the error clear handshake, two-stage synchronisers"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.stage1"]
reason = "asynchronous fabric reset into its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "asynchronous core reset into its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["spine_rst_n", "u_fabric_reset.rst_n"]
reason = "each domain's synchronised reset reaches the other domain only through that domain's own synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.snap_index"]
to = ["u_ahb_core.snapshot"]
reason = "the snapshot index is held while the request is up, and the core samples it on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.mark_data"]
to = ["u_ahb_core.high_water", "u_ahb_core.low_water"]
reason = "the watermark data is held while the request is up, and the core loads it on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.clear_data"]
to = ["u_ahb_core.clear_error"]
reason = "the clear mask is held while the request is up, and the core registers it on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_core.snapshot"]
to = ["u_ahb.hrdata"]
reason = "the snapshot is held after the acknowledge, and the fabric reads it on its synchronised acknowledge"

# Release 1.1's routed top is the start. The ECO adds the error clear's
# cones in free sites and moves no placed cell. The exceptions are the ECO
# stage's own records (build/elbaite_tq_eco/reports/eco_apply.txt): the 46
# gates of the old cones that the rewired registers left without a load
# ("removed" lines), and the 34 new flops that join the clock tree's leaf
# nets ("added" lines that name a register).
[frozen]
start = "$release/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_39206_", "_39207_", "_39208_", "_39209_", "_39210_", "_39211_", "_39212_", "_39213_",
  "_39214_", "_39225_", "_39226_", "_39227_", "_39228_", "_43936_", "_43996_", "_44059_",
  "_44117_", "_44180_", "_44196_", "_44197_", "_44198_", "_44199_", "_44200_", "_44201_",
  "_44202_", "_44203_", "_44204_", "_44205_", "_44206_", "_44255_", "_44256_", "_44257_",
  "_44258_", "_44259_", "_44260_", "_44261_", "_44262_", "_44263_", "_44264_", "_44265_",
  "_44266_", "_44267_", "_44268_", "_44332_", "_44466_", "_44489_",
  "u_ahb.clear_data*", "u_ahb.clear_pending*", "u_ahb.clear_req*", "u_ahb.u_clear_sync.*", "u_ahb.write_clear*",
  "u_ahb_core.clear_ack*", "u_ahb_core.clear_error*", "u_ahb_core.u_clear_sync.*",
]
reason = "release 1.2 is an all-layer functional ECO on the signed-off release 1.1 top: the dead gates of the changed registers' old cones are removed, and the new flops of the clear handshake hang on the clock tree's leaf nets"

[[mode]]
name = "func"
sdc = ["constraints/elbaite_tq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elbaite_tq.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "tq_shard"
lef = "$tile/views/tq_shard.lef"
gds = "$tile/final/6_final.gds"
lib = { slow = "$tile/views/tq_shard_slow.lib", fast = "$tile/views/tq_shard_fast.lib", typical = "$tile/views/tq_shard_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement"

# The enqueue pipeline beside the insert port drives time_tick and reads time_now
[[timing.port]]
name = "time_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Shift mode: every port is timed against the shift clocks, a tenth of their period outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[power]
# Each SRAM is charged the specification's 3 mW at full rate. Its Liberty
# view already gives 2.42 mW of clock energy (1.345 pJ on each edge at
# 900 MHz) and 0.13 mW of leakage in every mode, so 0.45 mW is added. The
# pins' own energy (0.013 pJ a transition) comes on top and stays under
# 0.05 mW at the workload's six to nine spills and refills per 1,000 cycles.
macro_mw.fakeram7_64x256 = 0.45

# Count the activity of the workload's measurement window alone, not its
# warm-up and drain
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Bump feed points: the points on the M9 straps under each bump's pad. These
# lines are written by flow/top/power_sources.py from the power grid
# (make top-power-sources), so edit the generator rather than them.
sources.VDD = [
  ["M9", 28.0, 23.39],
  ["M9", 28.0, 25.39],
  ["M9", 28.0, 27.39],
  ["M9", 28.0, 29.39],
  ["M9", 28.0, 31.39],
  ["M9", 28.0, 33.39],
  ["M9", 28.0, 35.39],
  ["M9", 28.0, 37.39],
  ["M9", 22.0, 23.39],
  ["M9", 22.0, 25.39],
  ["M9", 22.0, 27.39],
  ["M9", 22.0, 29.39],
  ["M9", 22.0, 31.39],
  ["M9", 22.0, 33.39],
  ["M9", 22.0, 35.39],
  ["M9", 22.0, 37.39],
  ["M9", 16.0, 23.39],
  ["M9", 16.0, 25.39],
  ["M9", 16.0, 27.39],
  ["M9", 16.0, 29.39],
  ["M9", 16.0, 31.39],
  ["M9", 16.0, 33.39],
  ["M9", 16.0, 35.39],
  ["M9", 16.0, 37.39],
  ["M9", 124.0, 23.39],
  ["M9", 124.0, 25.39],
  ["M9", 124.0, 27.39],
  ["M9", 124.0, 29.39],
  ["M9", 124.0, 31.39],
  ["M9", 124.0, 33.39],
  ["M9", 124.0, 35.39],
  ["M9", 124.0, 37.39],
  ["M9", 118.0, 23.39],
  ["M9", 118.0, 25.39],
  ["M9", 118.0, 27.39],
  ["M9", 118.0, 29.39],
  ["M9", 118.0, 31.39],
  ["M9", 118.0, 33.39],
  ["M9", 118.0, 35.39],
  ["M9", 118.0, 37.39],
  ["M9", 112.0, 23.39],
  ["M9", 112.0, 25.39],
  ["M9", 112.0, 27.39],
  ["M9", 112.0, 29.39],
  ["M9", 112.0, 31.39],
  ["M9", 112.0, 33.39],
  ["M9", 112.0, 35.39],
  ["M9", 112.0, 37.39],
  ["M9", 220.0, 23.39],
  ["M9", 220.0, 25.39],
  ["M9", 220.0, 27.39],
  ["M9", 220.0, 29.39],
  ["M9", 220.0, 31.39],
  ["M9", 220.0, 33.39],
  ["M9", 220.0, 35.39],
  ["M9", 220.0, 37.39],
  ["M9", 214.0, 23.39],
  ["M9", 214.0, 25.39],
  ["M9", 214.0, 27.39],
  ["M9", 214.0, 29.39],
  ["M9", 214.0, 31.39],
  ["M9", 214.0, 33.39],
  ["M9", 214.0, 35.39],
  ["M9", 214.0, 37.39],
  ["M9", 208.0, 23.39],
  ["M9", 208.0, 25.39],
  ["M9", 208.0, 27.39],
  ["M9", 208.0, 29.39],
  ["M9", 208.0, 31.39],
  ["M9", 208.0, 33.39],
  ["M9", 208.0, 35.39],
  ["M9", 208.0, 37.39],
  ["M9", 316.0, 23.39],
  ["M9", 316.0, 25.39],
  ["M9", 316.0, 27.39],
  ["M9", 316.0, 29.39],
  ["M9", 316.0, 31.39],
  ["M9", 316.0, 33.39],
  ["M9", 316.0, 35.39],
  ["M9", 316.0, 37.39],
  ["M9", 310.0, 23.39],
  ["M9", 310.0, 25.39],
  ["M9", 310.0, 27.39],
  ["M9", 310.0, 29.39],
  ["M9", 310.0, 31.39],
  ["M9", 310.0, 33.39],
  ["M9", 310.0, 35.39],
  ["M9", 310.0, 37.39],
  ["M9", 304.0, 23.39],
  ["M9", 304.0, 25.39],
  ["M9", 304.0, 27.39],
  ["M9", 304.0, 29.39],
  ["M9", 304.0, 31.39],
  ["M9", 304.0, 33.39],
  ["M9", 304.0, 35.39],
  ["M9", 304.0, 37.39],
  ["M9", 76.0, 71.39],
  ["M9", 76.0, 73.39],
  ["M9", 76.0, 75.39],
  ["M9", 76.0, 77.39],
  ["M9", 76.0, 79.39],
  ["M9", 76.0, 81.39],
  ["M9", 76.0, 83.39],
  ["M9", 76.0, 85.39],
  ["M9", 70.0, 71.39],
  ["M9", 70.0, 73.39],
  ["M9", 70.0, 75.39],
  ["M9", 70.0, 77.39],
  ["M9", 70.0, 79.39],
  ["M9", 70.0, 81.39],
  ["M9", 70.0, 83.39],
  ["M9", 70.0, 85.39],
  ["M9", 64.0, 71.39],
  ["M9", 64.0, 73.39],
  ["M9", 64.0, 75.39],
  ["M9", 64.0, 77.39],
  ["M9", 64.0, 79.39],
  ["M9", 64.0, 81.39],
  ["M9", 64.0, 83.39],
  ["M9", 64.0, 85.39],
  ["M9", 172.0, 71.39],
  ["M9", 172.0, 73.39],
  ["M9", 172.0, 75.39],
  ["M9", 172.0, 77.39],
  ["M9", 172.0, 79.39],
  ["M9", 172.0, 81.39],
  ["M9", 172.0, 83.39],
  ["M9", 172.0, 85.39],
  ["M9", 166.0, 71.39],
  ["M9", 166.0, 73.39],
  ["M9", 166.0, 75.39],
  ["M9", 166.0, 77.39],
  ["M9", 166.0, 79.39],
  ["M9", 166.0, 81.39],
  ["M9", 166.0, 83.39],
  ["M9", 166.0, 85.39],
  ["M9", 160.0, 71.39],
  ["M9", 160.0, 73.39],
  ["M9", 160.0, 75.39],
  ["M9", 160.0, 77.39],
  ["M9", 160.0, 79.39],
  ["M9", 160.0, 81.39],
  ["M9", 160.0, 83.39],
  ["M9", 160.0, 85.39],
  ["M9", 268.0, 71.39],
  ["M9", 268.0, 73.39],
  ["M9", 268.0, 75.39],
  ["M9", 268.0, 77.39],
  ["M9", 268.0, 79.39],
  ["M9", 268.0, 81.39],
  ["M9", 268.0, 83.39],
  ["M9", 268.0, 85.39],
  ["M9", 262.0, 71.39],
  ["M9", 262.0, 73.39],
  ["M9", 262.0, 75.39],
  ["M9", 262.0, 77.39],
  ["M9", 262.0, 79.39],
  ["M9", 262.0, 81.39],
  ["M9", 262.0, 83.39],
  ["M9", 262.0, 85.39],
  ["M9", 256.0, 71.39],
  ["M9", 256.0, 73.39],
  ["M9", 256.0, 75.39],
  ["M9", 256.0, 77.39],
  ["M9", 256.0, 79.39],
  ["M9", 256.0, 81.39],
  ["M9", 256.0, 83.39],
  ["M9", 256.0, 85.39],
  ["M9", 364.0, 71.39],
  ["M9", 364.0, 73.39],
  ["M9", 364.0, 75.39],
  ["M9", 364.0, 77.39],
  ["M9", 364.0, 79.39],
  ["M9", 364.0, 81.39],
  ["M9", 364.0, 83.39],
  ["M9", 364.0, 85.39],
  ["M9", 358.0, 71.39],
  ["M9", 358.0, 73.39],
  ["M9", 358.0, 75.39],
  ["M9", 358.0, 77.39],
  ["M9", 358.0, 79.39],
  ["M9", 358.0, 81.39],
  ["M9", 358.0, 83.39],
  ["M9", 358.0, 85.39],
  ["M9", 352.0, 71.39],
  ["M9", 352.0, 73.39],
  ["M9", 352.0, 75.39],
  ["M9", 352.0, 77.39],
  ["M9", 352.0, 79.39],
  ["M9", 352.0, 81.39],
  ["M9", 352.0, 83.39],
  ["M9", 352.0, 85.39],
  ["M9", 28.0, 119.39],
  ["M9", 28.0, 121.39],
  ["M9", 28.0, 123.39],
  ["M9", 28.0, 125.39],
  ["M9", 28.0, 127.39],
  ["M9", 28.0, 129.39],
  ["M9", 28.0, 131.39],
  ["M9", 28.0, 133.39],
  ["M9", 22.0, 119.39],
  ["M9", 22.0, 121.39],
  ["M9", 22.0, 123.39],
  ["M9", 22.0, 125.39],
  ["M9", 22.0, 127.39],
  ["M9", 22.0, 129.39],
  ["M9", 22.0, 131.39],
  ["M9", 22.0, 133.39],
  ["M9", 16.0, 119.39],
  ["M9", 16.0, 121.39],
  ["M9", 16.0, 123.39],
  ["M9", 16.0, 125.39],
  ["M9", 16.0, 127.39],
  ["M9", 16.0, 129.39],
  ["M9", 16.0, 131.39],
  ["M9", 16.0, 133.39],
  ["M9", 124.0, 119.39],
  ["M9", 124.0, 121.39],
  ["M9", 124.0, 123.39],
  ["M9", 124.0, 125.39],
  ["M9", 124.0, 127.39],
  ["M9", 124.0, 129.39],
  ["M9", 124.0, 131.39],
  ["M9", 124.0, 133.39],
  ["M9", 118.0, 119.39],
  ["M9", 118.0, 121.39],
  ["M9", 118.0, 123.39],
  ["M9", 118.0, 125.39],
  ["M9", 118.0, 127.39],
  ["M9", 118.0, 129.39],
  ["M9", 118.0, 131.39],
  ["M9", 118.0, 133.39],
  ["M9", 112.0, 119.39],
  ["M9", 112.0, 121.39],
  ["M9", 112.0, 123.39],
  ["M9", 112.0, 125.39],
  ["M9", 112.0, 127.39],
  ["M9", 112.0, 129.39],
  ["M9", 112.0, 131.39],
  ["M9", 112.0, 133.39],
  ["M9", 220.0, 119.39],
  ["M9", 220.0, 121.39],
  ["M9", 220.0, 123.39],
  ["M9", 220.0, 125.39],
  ["M9", 220.0, 127.39],
  ["M9", 220.0, 129.39],
  ["M9", 220.0, 131.39],
  ["M9", 220.0, 133.39],
  ["M9", 214.0, 119.39],
  ["M9", 214.0, 121.39],
  ["M9", 214.0, 123.39],
  ["M9", 214.0, 125.39],
  ["M9", 214.0, 127.39],
  ["M9", 214.0, 129.39],
  ["M9", 214.0, 131.39],
  ["M9", 214.0, 133.39],
  ["M9", 208.0, 119.39],
  ["M9", 208.0, 121.39],
  ["M9", 208.0, 123.39],
  ["M9", 208.0, 125.39],
  ["M9", 208.0, 127.39],
  ["M9", 208.0, 129.39],
  ["M9", 208.0, 131.39],
  ["M9", 208.0, 133.39],
  ["M9", 316.0, 119.39],
  ["M9", 316.0, 121.39],
  ["M9", 316.0, 123.39],
  ["M9", 316.0, 125.39],
  ["M9", 316.0, 127.39],
  ["M9", 316.0, 129.39],
  ["M9", 316.0, 131.39],
  ["M9", 316.0, 133.39],
  ["M9", 310.0, 119.39],
  ["M9", 310.0, 121.39],
  ["M9", 310.0, 123.39],
  ["M9", 310.0, 125.39],
  ["M9", 310.0, 127.39],
  ["M9", 310.0, 129.39],
  ["M9", 310.0, 131.39],
  ["M9", 310.0, 133.39],
  ["M9", 304.0, 119.39],
  ["M9", 304.0, 121.39],
  ["M9", 304.0, 123.39],
  ["M9", 304.0, 125.39],
  ["M9", 304.0, 127.39],
  ["M9", 304.0, 129.39],
  ["M9", 304.0, 131.39],
  ["M9", 304.0, 133.39],
  ["M9", 76.0, 167.39],
  ["M9", 76.0, 169.39],
  ["M9", 76.0, 171.39],
  ["M9", 76.0, 173.39],
  ["M9", 76.0, 175.39],
  ["M9", 76.0, 177.39],
  ["M9", 76.0, 179.39],
  ["M9", 76.0, 181.39],
  ["M9", 70.0, 167.39],
  ["M9", 70.0, 169.39],
  ["M9", 70.0, 171.39],
  ["M9", 70.0, 173.39],
  ["M9", 70.0, 175.39],
  ["M9", 70.0, 177.39],
  ["M9", 70.0, 179.39],
  ["M9", 70.0, 181.39],
  ["M9", 64.0, 167.39],
  ["M9", 64.0, 169.39],
  ["M9", 64.0, 171.39],
  ["M9", 64.0, 173.39],
  ["M9", 64.0, 175.39],
  ["M9", 64.0, 177.39],
  ["M9", 64.0, 179.39],
  ["M9", 64.0, 181.39],
  ["M9", 172.0, 167.39],
  ["M9", 172.0, 169.39],
  ["M9", 172.0, 171.39],
  ["M9", 172.0, 173.39],
  ["M9", 172.0, 175.39],
  ["M9", 172.0, 177.39],
  ["M9", 172.0, 179.39],
  ["M9", 172.0, 181.39],
  ["M9", 166.0, 167.39],
  ["M9", 166.0, 169.39],
  ["M9", 166.0, 171.39],
  ["M9", 166.0, 173.39],
  ["M9", 166.0, 175.39],
  ["M9", 166.0, 177.39],
  ["M9", 166.0, 179.39],
  ["M9", 166.0, 181.39],
  ["M9", 160.0, 167.39],
  ["M9", 160.0, 169.39],
  ["M9", 160.0, 171.39],
  ["M9", 160.0, 173.39],
  ["M9", 160.0, 175.39],
  ["M9", 160.0, 177.39],
  ["M9", 160.0, 179.39],
  ["M9", 160.0, 181.39],
  ["M9", 268.0, 167.39],
  ["M9", 268.0, 169.39],
  ["M9", 268.0, 171.39],
  ["M9", 268.0, 173.39],
  ["M9", 268.0, 175.39],
  ["M9", 268.0, 177.39],
  ["M9", 268.0, 179.39],
  ["M9", 268.0, 181.39],
  ["M9", 262.0, 167.39],
  ["M9", 262.0, 169.39],
  ["M9", 262.0, 171.39],
  ["M9", 262.0, 173.39],
  ["M9", 262.0, 175.39],
  ["M9", 262.0, 177.39],
  ["M9", 262.0, 179.39],
  ["M9", 262.0, 181.39],
  ["M9", 256.0, 167.39],
  ["M9", 256.0, 169.39],
  ["M9", 256.0, 171.39],
  ["M9", 256.0, 173.39],
  ["M9", 256.0, 175.39],
  ["M9", 256.0, 177.39],
  ["M9", 256.0, 179.39],
  ["M9", 256.0, 181.39],
  ["M9", 364.0, 167.39],
  ["M9", 364.0, 169.39],
  ["M9", 364.0, 171.39],
  ["M9", 364.0, 173.39],
  ["M9", 364.0, 175.39],
  ["M9", 364.0, 177.39],
  ["M9", 364.0, 179.39],
  ["M9", 364.0, 181.39],
  ["M9", 358.0, 167.39],
  ["M9", 358.0, 169.39],
  ["M9", 358.0, 171.39],
  ["M9", 358.0, 173.39],
  ["M9", 358.0, 175.39],
  ["M9", 358.0, 177.39],
  ["M9", 358.0, 179.39],
  ["M9", 358.0, 181.39],
  ["M9", 352.0, 167.39],
  ["M9", 352.0, 169.39],
  ["M9", 352.0, 171.39],
  ["M9", 352.0, 173.39],
  ["M9", 352.0, 175.39],
  ["M9", 352.0, 177.39],
  ["M9", 352.0, 179.39],
  ["M9", 352.0, 181.39],
  ["M9", 28.0, 215.39],
  ["M9", 28.0, 217.39],
  ["M9", 28.0, 219.39],
  ["M9", 28.0, 221.39],
  ["M9", 28.0, 223.39],
  ["M9", 28.0, 225.39],
  ["M9", 28.0, 227.39],
  ["M9", 28.0, 229.39],
  ["M9", 22.0, 215.39],
  ["M9", 22.0, 217.39],
  ["M9", 22.0, 219.39],
  ["M9", 22.0, 221.39],
  ["M9", 22.0, 223.39],
  ["M9", 22.0, 225.39],
  ["M9", 22.0, 227.39],
  ["M9", 22.0, 229.39],
  ["M9", 16.0, 215.39],
  ["M9", 16.0, 217.39],
  ["M9", 16.0, 219.39],
  ["M9", 16.0, 221.39],
  ["M9", 16.0, 223.39],
  ["M9", 16.0, 225.39],
  ["M9", 16.0, 227.39],
  ["M9", 16.0, 229.39],
  ["M9", 124.0, 215.39],
  ["M9", 124.0, 217.39],
  ["M9", 124.0, 219.39],
  ["M9", 124.0, 221.39],
  ["M9", 124.0, 223.39],
  ["M9", 124.0, 225.39],
  ["M9", 124.0, 227.39],
  ["M9", 124.0, 229.39],
  ["M9", 118.0, 215.39],
  ["M9", 118.0, 217.39],
  ["M9", 118.0, 219.39],
  ["M9", 118.0, 221.39],
  ["M9", 118.0, 223.39],
  ["M9", 118.0, 225.39],
  ["M9", 118.0, 227.39],
  ["M9", 118.0, 229.39],
  ["M9", 112.0, 215.39],
  ["M9", 112.0, 217.39],
  ["M9", 112.0, 219.39],
  ["M9", 112.0, 221.39],
  ["M9", 112.0, 223.39],
  ["M9", 112.0, 225.39],
  ["M9", 112.0, 227.39],
  ["M9", 112.0, 229.39],
  ["M9", 220.0, 215.39],
  ["M9", 220.0, 217.39],
  ["M9", 220.0, 219.39],
  ["M9", 220.0, 221.39],
  ["M9", 220.0, 223.39],
  ["M9", 220.0, 225.39],
  ["M9", 220.0, 227.39],
  ["M9", 220.0, 229.39],
  ["M9", 214.0, 215.39],
  ["M9", 214.0, 217.39],
  ["M9", 214.0, 219.39],
  ["M9", 214.0, 221.39],
  ["M9", 214.0, 223.39],
  ["M9", 214.0, 225.39],
  ["M9", 214.0, 227.39],
  ["M9", 214.0, 229.39],
  ["M9", 208.0, 215.39],
  ["M9", 208.0, 217.39],
  ["M9", 208.0, 219.39],
  ["M9", 208.0, 221.39],
  ["M9", 208.0, 223.39],
  ["M9", 208.0, 225.39],
  ["M9", 208.0, 227.39],
  ["M9", 208.0, 229.39],
  ["M9", 316.0, 215.39],
  ["M9", 316.0, 217.39],
  ["M9", 316.0, 219.39],
  ["M9", 316.0, 221.39],
  ["M9", 316.0, 223.39],
  ["M9", 316.0, 225.39],
  ["M9", 316.0, 227.39],
  ["M9", 316.0, 229.39],
  ["M9", 310.0, 215.39],
  ["M9", 310.0, 217.39],
  ["M9", 310.0, 219.39],
  ["M9", 310.0, 221.39],
  ["M9", 310.0, 223.39],
  ["M9", 310.0, 225.39],
  ["M9", 310.0, 227.39],
  ["M9", 310.0, 229.39],
  ["M9", 304.0, 215.39],
  ["M9", 304.0, 217.39],
  ["M9", 304.0, 219.39],
  ["M9", 304.0, 221.39],
  ["M9", 304.0, 223.39],
  ["M9", 304.0, 225.39],
  ["M9", 304.0, 227.39],
  ["M9", 304.0, 229.39],
  ["M9", 76.0, 263.39],
  ["M9", 76.0, 265.39],
  ["M9", 76.0, 267.39],
  ["M9", 76.0, 269.39],
  ["M9", 76.0, 271.39],
  ["M9", 76.0, 273.39],
  ["M9", 76.0, 275.39],
  ["M9", 76.0, 277.39],
  ["M9", 70.0, 263.39],
  ["M9", 70.0, 265.39],
  ["M9", 70.0, 267.39],
  ["M9", 70.0, 269.39],
  ["M9", 70.0, 271.39],
  ["M9", 70.0, 273.39],
  ["M9", 70.0, 275.39],
  ["M9", 70.0, 277.39],
  ["M9", 64.0, 263.39],
  ["M9", 64.0, 265.39],
  ["M9", 64.0, 267.39],
  ["M9", 64.0, 269.39],
  ["M9", 64.0, 271.39],
  ["M9", 64.0, 273.39],
  ["M9", 64.0, 275.39],
  ["M9", 64.0, 277.39],
  ["M9", 172.0, 263.39],
  ["M9", 172.0, 265.39],
  ["M9", 172.0, 267.39],
  ["M9", 172.0, 269.39],
  ["M9", 172.0, 271.39],
  ["M9", 172.0, 273.39],
  ["M9", 172.0, 275.39],
  ["M9", 172.0, 277.39],
  ["M9", 166.0, 263.39],
  ["M9", 166.0, 265.39],
  ["M9", 166.0, 267.39],
  ["M9", 166.0, 269.39],
  ["M9", 166.0, 271.39],
  ["M9", 166.0, 273.39],
  ["M9", 166.0, 275.39],
  ["M9", 166.0, 277.39],
  ["M9", 160.0, 263.39],
  ["M9", 160.0, 265.39],
  ["M9", 160.0, 267.39],
  ["M9", 160.0, 269.39],
  ["M9", 160.0, 271.39],
  ["M9", 160.0, 273.39],
  ["M9", 160.0, 275.39],
  ["M9", 160.0, 277.39],
  ["M9", 268.0, 263.39],
  ["M9", 268.0, 265.39],
  ["M9", 268.0, 267.39],
  ["M9", 268.0, 269.39],
  ["M9", 268.0, 271.39],
  ["M9", 268.0, 273.39],
  ["M9", 268.0, 275.39],
  ["M9", 268.0, 277.39],
  ["M9", 262.0, 263.39],
  ["M9", 262.0, 265.39],
  ["M9", 262.0, 267.39],
  ["M9", 262.0, 269.39],
  ["M9", 262.0, 271.39],
  ["M9", 262.0, 273.39],
  ["M9", 262.0, 275.39],
  ["M9", 262.0, 277.39],
  ["M9", 256.0, 263.39],
  ["M9", 256.0, 265.39],
  ["M9", 256.0, 267.39],
  ["M9", 256.0, 269.39],
  ["M9", 256.0, 271.39],
  ["M9", 256.0, 273.39],
  ["M9", 256.0, 275.39],
  ["M9", 256.0, 277.39],
  ["M9", 364.0, 263.39],
  ["M9", 364.0, 265.39],
  ["M9", 364.0, 267.39],
  ["M9", 364.0, 269.39],
  ["M9", 364.0, 271.39],
  ["M9", 364.0, 273.39],
  ["M9", 364.0, 275.39],
  ["M9", 364.0, 277.39],
  ["M9", 358.0, 263.39],
  ["M9", 358.0, 265.39],
  ["M9", 358.0, 267.39],
  ["M9", 358.0, 269.39],
  ["M9", 358.0, 271.39],
  ["M9", 358.0, 273.39],
  ["M9", 358.0, 275.39],
  ["M9", 358.0, 277.39],
  ["M9", 352.0, 263.39],
  ["M9", 352.0, 265.39],
  ["M9", 352.0, 267.39],
  ["M9", 352.0, 269.39],
  ["M9", 352.0, 271.39],
  ["M9", 352.0, 273.39],
  ["M9", 352.0, 275.39],
  ["M9", 352.0, 277.39],
]
sources.VSS = [
  ["M9", 79.0, 23.39],
  ["M9", 79.0, 25.39],
  ["M9", 79.0, 27.39],
  ["M9", 79.0, 29.39],
  ["M9", 79.0, 31.39],
  ["M9", 79.0, 33.39],
  ["M9", 79.0, 35.39],
  ["M9", 79.0, 37.39],
  ["M9", 73.0, 23.39],
  ["M9", 73.0, 25.39],
  ["M9", 73.0, 27.39],
  ["M9", 73.0, 29.39],
  ["M9", 73.0, 31.39],
  ["M9", 73.0, 33.39],
  ["M9", 73.0, 35.39],
  ["M9", 73.0, 37.39],
  ["M9", 67.0, 23.39],
  ["M9", 67.0, 25.39],
  ["M9", 67.0, 27.39],
  ["M9", 67.0, 29.39],
  ["M9", 67.0, 31.39],
  ["M9", 67.0, 33.39],
  ["M9", 67.0, 35.39],
  ["M9", 67.0, 37.39],
  ["M9", 175.0, 23.39],
  ["M9", 175.0, 25.39],
  ["M9", 175.0, 27.39],
  ["M9", 175.0, 29.39],
  ["M9", 175.0, 31.39],
  ["M9", 175.0, 33.39],
  ["M9", 175.0, 35.39],
  ["M9", 175.0, 37.39],
  ["M9", 169.0, 23.39],
  ["M9", 169.0, 25.39],
  ["M9", 169.0, 27.39],
  ["M9", 169.0, 29.39],
  ["M9", 169.0, 31.39],
  ["M9", 169.0, 33.39],
  ["M9", 169.0, 35.39],
  ["M9", 169.0, 37.39],
  ["M9", 163.0, 23.39],
  ["M9", 163.0, 25.39],
  ["M9", 163.0, 27.39],
  ["M9", 163.0, 29.39],
  ["M9", 163.0, 31.39],
  ["M9", 163.0, 33.39],
  ["M9", 163.0, 35.39],
  ["M9", 163.0, 37.39],
  ["M9", 271.0, 23.39],
  ["M9", 271.0, 25.39],
  ["M9", 271.0, 27.39],
  ["M9", 271.0, 29.39],
  ["M9", 271.0, 31.39],
  ["M9", 271.0, 33.39],
  ["M9", 271.0, 35.39],
  ["M9", 271.0, 37.39],
  ["M9", 265.0, 23.39],
  ["M9", 265.0, 25.39],
  ["M9", 265.0, 27.39],
  ["M9", 265.0, 29.39],
  ["M9", 265.0, 31.39],
  ["M9", 265.0, 33.39],
  ["M9", 265.0, 35.39],
  ["M9", 265.0, 37.39],
  ["M9", 259.0, 23.39],
  ["M9", 259.0, 25.39],
  ["M9", 259.0, 27.39],
  ["M9", 259.0, 29.39],
  ["M9", 259.0, 31.39],
  ["M9", 259.0, 33.39],
  ["M9", 259.0, 35.39],
  ["M9", 259.0, 37.39],
  ["M9", 367.0, 23.39],
  ["M9", 367.0, 25.39],
  ["M9", 367.0, 27.39],
  ["M9", 367.0, 29.39],
  ["M9", 367.0, 31.39],
  ["M9", 367.0, 33.39],
  ["M9", 367.0, 35.39],
  ["M9", 367.0, 37.39],
  ["M9", 361.0, 23.39],
  ["M9", 361.0, 25.39],
  ["M9", 361.0, 27.39],
  ["M9", 361.0, 29.39],
  ["M9", 361.0, 31.39],
  ["M9", 361.0, 33.39],
  ["M9", 361.0, 35.39],
  ["M9", 361.0, 37.39],
  ["M9", 355.0, 23.39],
  ["M9", 355.0, 25.39],
  ["M9", 355.0, 27.39],
  ["M9", 355.0, 29.39],
  ["M9", 355.0, 31.39],
  ["M9", 355.0, 33.39],
  ["M9", 355.0, 35.39],
  ["M9", 355.0, 37.39],
  ["M9", 31.0, 71.39],
  ["M9", 31.0, 73.39],
  ["M9", 31.0, 75.39],
  ["M9", 31.0, 77.39],
  ["M9", 31.0, 79.39],
  ["M9", 31.0, 81.39],
  ["M9", 31.0, 83.39],
  ["M9", 31.0, 85.39],
  ["M9", 25.0, 71.39],
  ["M9", 25.0, 73.39],
  ["M9", 25.0, 75.39],
  ["M9", 25.0, 77.39],
  ["M9", 25.0, 79.39],
  ["M9", 25.0, 81.39],
  ["M9", 25.0, 83.39],
  ["M9", 25.0, 85.39],
  ["M9", 19.0, 71.39],
  ["M9", 19.0, 73.39],
  ["M9", 19.0, 75.39],
  ["M9", 19.0, 77.39],
  ["M9", 19.0, 79.39],
  ["M9", 19.0, 81.39],
  ["M9", 19.0, 83.39],
  ["M9", 19.0, 85.39],
  ["M9", 127.0, 71.39],
  ["M9", 127.0, 73.39],
  ["M9", 127.0, 75.39],
  ["M9", 127.0, 77.39],
  ["M9", 127.0, 79.39],
  ["M9", 127.0, 81.39],
  ["M9", 127.0, 83.39],
  ["M9", 127.0, 85.39],
  ["M9", 121.0, 71.39],
  ["M9", 121.0, 73.39],
  ["M9", 121.0, 75.39],
  ["M9", 121.0, 77.39],
  ["M9", 121.0, 79.39],
  ["M9", 121.0, 81.39],
  ["M9", 121.0, 83.39],
  ["M9", 121.0, 85.39],
  ["M9", 115.0, 71.39],
  ["M9", 115.0, 73.39],
  ["M9", 115.0, 75.39],
  ["M9", 115.0, 77.39],
  ["M9", 115.0, 79.39],
  ["M9", 115.0, 81.39],
  ["M9", 115.0, 83.39],
  ["M9", 115.0, 85.39],
  ["M9", 223.0, 71.39],
  ["M9", 223.0, 73.39],
  ["M9", 223.0, 75.39],
  ["M9", 223.0, 77.39],
  ["M9", 223.0, 79.39],
  ["M9", 223.0, 81.39],
  ["M9", 223.0, 83.39],
  ["M9", 223.0, 85.39],
  ["M9", 217.0, 71.39],
  ["M9", 217.0, 73.39],
  ["M9", 217.0, 75.39],
  ["M9", 217.0, 77.39],
  ["M9", 217.0, 79.39],
  ["M9", 217.0, 81.39],
  ["M9", 217.0, 83.39],
  ["M9", 217.0, 85.39],
  ["M9", 211.0, 71.39],
  ["M9", 211.0, 73.39],
  ["M9", 211.0, 75.39],
  ["M9", 211.0, 77.39],
  ["M9", 211.0, 79.39],
  ["M9", 211.0, 81.39],
  ["M9", 211.0, 83.39],
  ["M9", 211.0, 85.39],
  ["M9", 319.0, 71.39],
  ["M9", 319.0, 73.39],
  ["M9", 319.0, 75.39],
  ["M9", 319.0, 77.39],
  ["M9", 319.0, 79.39],
  ["M9", 319.0, 81.39],
  ["M9", 319.0, 83.39],
  ["M9", 319.0, 85.39],
  ["M9", 313.0, 71.39],
  ["M9", 313.0, 73.39],
  ["M9", 313.0, 75.39],
  ["M9", 313.0, 77.39],
  ["M9", 313.0, 79.39],
  ["M9", 313.0, 81.39],
  ["M9", 313.0, 83.39],
  ["M9", 313.0, 85.39],
  ["M9", 307.0, 71.39],
  ["M9", 307.0, 73.39],
  ["M9", 307.0, 75.39],
  ["M9", 307.0, 77.39],
  ["M9", 307.0, 79.39],
  ["M9", 307.0, 81.39],
  ["M9", 307.0, 83.39],
  ["M9", 307.0, 85.39],
  ["M9", 79.0, 119.39],
  ["M9", 79.0, 121.39],
  ["M9", 79.0, 123.39],
  ["M9", 79.0, 125.39],
  ["M9", 79.0, 127.39],
  ["M9", 79.0, 129.39],
  ["M9", 79.0, 131.39],
  ["M9", 79.0, 133.39],
  ["M9", 73.0, 119.39],
  ["M9", 73.0, 121.39],
  ["M9", 73.0, 123.39],
  ["M9", 73.0, 125.39],
  ["M9", 73.0, 127.39],
  ["M9", 73.0, 129.39],
  ["M9", 73.0, 131.39],
  ["M9", 73.0, 133.39],
  ["M9", 67.0, 119.39],
  ["M9", 67.0, 121.39],
  ["M9", 67.0, 123.39],
  ["M9", 67.0, 125.39],
  ["M9", 67.0, 127.39],
  ["M9", 67.0, 129.39],
  ["M9", 67.0, 131.39],
  ["M9", 67.0, 133.39],
  ["M9", 175.0, 119.39],
  ["M9", 175.0, 121.39],
  ["M9", 175.0, 123.39],
  ["M9", 175.0, 125.39],
  ["M9", 175.0, 127.39],
  ["M9", 175.0, 129.39],
  ["M9", 175.0, 131.39],
  ["M9", 175.0, 133.39],
  ["M9", 169.0, 119.39],
  ["M9", 169.0, 121.39],
  ["M9", 169.0, 123.39],
  ["M9", 169.0, 125.39],
  ["M9", 169.0, 127.39],
  ["M9", 169.0, 129.39],
  ["M9", 169.0, 131.39],
  ["M9", 169.0, 133.39],
  ["M9", 163.0, 119.39],
  ["M9", 163.0, 121.39],
  ["M9", 163.0, 123.39],
  ["M9", 163.0, 125.39],
  ["M9", 163.0, 127.39],
  ["M9", 163.0, 129.39],
  ["M9", 163.0, 131.39],
  ["M9", 163.0, 133.39],
  ["M9", 271.0, 119.39],
  ["M9", 271.0, 121.39],
  ["M9", 271.0, 123.39],
  ["M9", 271.0, 125.39],
  ["M9", 271.0, 127.39],
  ["M9", 271.0, 129.39],
  ["M9", 271.0, 131.39],
  ["M9", 271.0, 133.39],
  ["M9", 265.0, 119.39],
  ["M9", 265.0, 121.39],
  ["M9", 265.0, 123.39],
  ["M9", 265.0, 125.39],
  ["M9", 265.0, 127.39],
  ["M9", 265.0, 129.39],
  ["M9", 265.0, 131.39],
  ["M9", 265.0, 133.39],
  ["M9", 259.0, 119.39],
  ["M9", 259.0, 121.39],
  ["M9", 259.0, 123.39],
  ["M9", 259.0, 125.39],
  ["M9", 259.0, 127.39],
  ["M9", 259.0, 129.39],
  ["M9", 259.0, 131.39],
  ["M9", 259.0, 133.39],
  ["M9", 367.0, 119.39],
  ["M9", 367.0, 121.39],
  ["M9", 367.0, 123.39],
  ["M9", 367.0, 125.39],
  ["M9", 367.0, 127.39],
  ["M9", 367.0, 129.39],
  ["M9", 367.0, 131.39],
  ["M9", 367.0, 133.39],
  ["M9", 361.0, 119.39],
  ["M9", 361.0, 121.39],
  ["M9", 361.0, 123.39],
  ["M9", 361.0, 125.39],
  ["M9", 361.0, 127.39],
  ["M9", 361.0, 129.39],
  ["M9", 361.0, 131.39],
  ["M9", 361.0, 133.39],
  ["M9", 355.0, 119.39],
  ["M9", 355.0, 121.39],
  ["M9", 355.0, 123.39],
  ["M9", 355.0, 125.39],
  ["M9", 355.0, 127.39],
  ["M9", 355.0, 129.39],
  ["M9", 355.0, 131.39],
  ["M9", 355.0, 133.39],
  ["M9", 31.0, 167.39],
  ["M9", 31.0, 169.39],
  ["M9", 31.0, 171.39],
  ["M9", 31.0, 173.39],
  ["M9", 31.0, 175.39],
  ["M9", 31.0, 177.39],
  ["M9", 31.0, 179.39],
  ["M9", 31.0, 181.39],
  ["M9", 25.0, 167.39],
  ["M9", 25.0, 169.39],
  ["M9", 25.0, 171.39],
  ["M9", 25.0, 173.39],
  ["M9", 25.0, 175.39],
  ["M9", 25.0, 177.39],
  ["M9", 25.0, 179.39],
  ["M9", 25.0, 181.39],
  ["M9", 19.0, 167.39],
  ["M9", 19.0, 169.39],
  ["M9", 19.0, 171.39],
  ["M9", 19.0, 173.39],
  ["M9", 19.0, 175.39],
  ["M9", 19.0, 177.39],
  ["M9", 19.0, 179.39],
  ["M9", 19.0, 181.39],
  ["M9", 127.0, 167.39],
  ["M9", 127.0, 169.39],
  ["M9", 127.0, 171.39],
  ["M9", 127.0, 173.39],
  ["M9", 127.0, 175.39],
  ["M9", 127.0, 177.39],
  ["M9", 127.0, 179.39],
  ["M9", 127.0, 181.39],
  ["M9", 121.0, 167.39],
  ["M9", 121.0, 169.39],
  ["M9", 121.0, 171.39],
  ["M9", 121.0, 173.39],
  ["M9", 121.0, 175.39],
  ["M9", 121.0, 177.39],
  ["M9", 121.0, 179.39],
  ["M9", 121.0, 181.39],
  ["M9", 115.0, 167.39],
  ["M9", 115.0, 169.39],
  ["M9", 115.0, 171.39],
  ["M9", 115.0, 173.39],
  ["M9", 115.0, 175.39],
  ["M9", 115.0, 177.39],
  ["M9", 115.0, 179.39],
  ["M9", 115.0, 181.39],
  ["M9", 223.0, 167.39],
  ["M9", 223.0, 169.39],
  ["M9", 223.0, 171.39],
  ["M9", 223.0, 173.39],
  ["M9", 223.0, 175.39],
  ["M9", 223.0, 177.39],
  ["M9", 223.0, 179.39],
  ["M9", 223.0, 181.39],
  ["M9", 217.0, 167.39],
  ["M9", 217.0, 169.39],
  ["M9", 217.0, 171.39],
  ["M9", 217.0, 173.39],
  ["M9", 217.0, 175.39],
  ["M9", 217.0, 177.39],
  ["M9", 217.0, 179.39],
  ["M9", 217.0, 181.39],
  ["M9", 211.0, 167.39],
  ["M9", 211.0, 169.39],
  ["M9", 211.0, 171.39],
  ["M9", 211.0, 173.39],
  ["M9", 211.0, 175.39],
  ["M9", 211.0, 177.39],
  ["M9", 211.0, 179.39],
  ["M9", 211.0, 181.39],
  ["M9", 319.0, 167.39],
  ["M9", 319.0, 169.39],
  ["M9", 319.0, 171.39],
  ["M9", 319.0, 173.39],
  ["M9", 319.0, 175.39],
  ["M9", 319.0, 177.39],
  ["M9", 319.0, 179.39],
  ["M9", 319.0, 181.39],
  ["M9", 313.0, 167.39],
  ["M9", 313.0, 169.39],
  ["M9", 313.0, 171.39],
  ["M9", 313.0, 173.39],
  ["M9", 313.0, 175.39],
  ["M9", 313.0, 177.39],
  ["M9", 313.0, 179.39],
  ["M9", 313.0, 181.39],
  ["M9", 307.0, 167.39],
  ["M9", 307.0, 169.39],
  ["M9", 307.0, 171.39],
  ["M9", 307.0, 173.39],
  ["M9", 307.0, 175.39],
  ["M9", 307.0, 177.39],
  ["M9", 307.0, 179.39],
  ["M9", 307.0, 181.39],
  ["M9", 79.0, 215.39],
  ["M9", 79.0, 217.39],
  ["M9", 79.0, 219.39],
  ["M9", 79.0, 221.39],
  ["M9", 79.0, 223.39],
  ["M9", 79.0, 225.39],
  ["M9", 79.0, 227.39],
  ["M9", 79.0, 229.39],
  ["M9", 73.0, 215.39],
  ["M9", 73.0, 217.39],
  ["M9", 73.0, 219.39],
  ["M9", 73.0, 221.39],
  ["M9", 73.0, 223.39],
  ["M9", 73.0, 225.39],
  ["M9", 73.0, 227.39],
  ["M9", 73.0, 229.39],
  ["M9", 67.0, 215.39],
  ["M9", 67.0, 217.39],
  ["M9", 67.0, 219.39],
  ["M9", 67.0, 221.39],
  ["M9", 67.0, 223.39],
  ["M9", 67.0, 225.39],
  ["M9", 67.0, 227.39],
  ["M9", 67.0, 229.39],
  ["M9", 175.0, 215.39],
  ["M9", 175.0, 217.39],
  ["M9", 175.0, 219.39],
  ["M9", 175.0, 221.39],
  ["M9", 175.0, 223.39],
  ["M9", 175.0, 225.39],
  ["M9", 175.0, 227.39],
  ["M9", 175.0, 229.39],
  ["M9", 169.0, 215.39],
  ["M9", 169.0, 217.39],
  ["M9", 169.0, 219.39],
  ["M9", 169.0, 221.39],
  ["M9", 169.0, 223.39],
  ["M9", 169.0, 225.39],
  ["M9", 169.0, 227.39],
  ["M9", 169.0, 229.39],
  ["M9", 163.0, 215.39],
  ["M9", 163.0, 217.39],
  ["M9", 163.0, 219.39],
  ["M9", 163.0, 221.39],
  ["M9", 163.0, 223.39],
  ["M9", 163.0, 225.39],
  ["M9", 163.0, 227.39],
  ["M9", 163.0, 229.39],
  ["M9", 271.0, 215.39],
  ["M9", 271.0, 217.39],
  ["M9", 271.0, 219.39],
  ["M9", 271.0, 221.39],
  ["M9", 271.0, 223.39],
  ["M9", 271.0, 225.39],
  ["M9", 271.0, 227.39],
  ["M9", 271.0, 229.39],
  ["M9", 265.0, 215.39],
  ["M9", 265.0, 217.39],
  ["M9", 265.0, 219.39],
  ["M9", 265.0, 221.39],
  ["M9", 265.0, 223.39],
  ["M9", 265.0, 225.39],
  ["M9", 265.0, 227.39],
  ["M9", 265.0, 229.39],
  ["M9", 259.0, 215.39],
  ["M9", 259.0, 217.39],
  ["M9", 259.0, 219.39],
  ["M9", 259.0, 221.39],
  ["M9", 259.0, 223.39],
  ["M9", 259.0, 225.39],
  ["M9", 259.0, 227.39],
  ["M9", 259.0, 229.39],
  ["M9", 367.0, 215.39],
  ["M9", 367.0, 217.39],
  ["M9", 367.0, 219.39],
  ["M9", 367.0, 221.39],
  ["M9", 367.0, 223.39],
  ["M9", 367.0, 225.39],
  ["M9", 367.0, 227.39],
  ["M9", 367.0, 229.39],
  ["M9", 361.0, 215.39],
  ["M9", 361.0, 217.39],
  ["M9", 361.0, 219.39],
  ["M9", 361.0, 221.39],
  ["M9", 361.0, 223.39],
  ["M9", 361.0, 225.39],
  ["M9", 361.0, 227.39],
  ["M9", 361.0, 229.39],
  ["M9", 355.0, 215.39],
  ["M9", 355.0, 217.39],
  ["M9", 355.0, 219.39],
  ["M9", 355.0, 221.39],
  ["M9", 355.0, 223.39],
  ["M9", 355.0, 225.39],
  ["M9", 355.0, 227.39],
  ["M9", 355.0, 229.39],
  ["M9", 31.0, 263.39],
  ["M9", 31.0, 265.39],
  ["M9", 31.0, 267.39],
  ["M9", 31.0, 269.39],
  ["M9", 31.0, 271.39],
  ["M9", 31.0, 273.39],
  ["M9", 31.0, 275.39],
  ["M9", 31.0, 277.39],
  ["M9", 25.0, 263.39],
  ["M9", 25.0, 265.39],
  ["M9", 25.0, 267.39],
  ["M9", 25.0, 269.39],
  ["M9", 25.0, 271.39],
  ["M9", 25.0, 273.39],
  ["M9", 25.0, 275.39],
  ["M9", 25.0, 277.39],
  ["M9", 19.0, 263.39],
  ["M9", 19.0, 265.39],
  ["M9", 19.0, 267.39],
  ["M9", 19.0, 269.39],
  ["M9", 19.0, 271.39],
  ["M9", 19.0, 273.39],
  ["M9", 19.0, 275.39],
  ["M9", 19.0, 277.39],
  ["M9", 127.0, 263.39],
  ["M9", 127.0, 265.39],
  ["M9", 127.0, 267.39],
  ["M9", 127.0, 269.39],
  ["M9", 127.0, 271.39],
  ["M9", 127.0, 273.39],
  ["M9", 127.0, 275.39],
  ["M9", 127.0, 277.39],
  ["M9", 121.0, 263.39],
  ["M9", 121.0, 265.39],
  ["M9", 121.0, 267.39],
  ["M9", 121.0, 269.39],
  ["M9", 121.0, 271.39],
  ["M9", 121.0, 273.39],
  ["M9", 121.0, 275.39],
  ["M9", 121.0, 277.39],
  ["M9", 115.0, 263.39],
  ["M9", 115.0, 265.39],
  ["M9", 115.0, 267.39],
  ["M9", 115.0, 269.39],
  ["M9", 115.0, 271.39],
  ["M9", 115.0, 273.39],
  ["M9", 115.0, 275.39],
  ["M9", 115.0, 277.39],
  ["M9", 223.0, 263.39],
  ["M9", 223.0, 265.39],
  ["M9", 223.0, 267.39],
  ["M9", 223.0, 269.39],
  ["M9", 223.0, 271.39],
  ["M9", 223.0, 273.39],
  ["M9", 223.0, 275.39],
  ["M9", 223.0, 277.39],
  ["M9", 217.0, 263.39],
  ["M9", 217.0, 265.39],
  ["M9", 217.0, 267.39],
  ["M9", 217.0, 269.39],
  ["M9", 217.0, 271.39],
  ["M9", 217.0, 273.39],
  ["M9", 217.0, 275.39],
  ["M9", 217.0, 277.39],
  ["M9", 211.0, 263.39],
  ["M9", 211.0, 265.39],
  ["M9", 211.0, 267.39],
  ["M9", 211.0, 269.39],
  ["M9", 211.0, 271.39],
  ["M9", 211.0, 273.39],
  ["M9", 211.0, 275.39],
  ["M9", 211.0, 277.39],
  ["M9", 319.0, 263.39],
  ["M9", 319.0, 265.39],
  ["M9", 319.0, 267.39],
  ["M9", 319.0, 269.39],
  ["M9", 319.0, 271.39],
  ["M9", 319.0, 273.39],
  ["M9", 319.0, 275.39],
  ["M9", 319.0, 277.39],
  ["M9", 313.0, 263.39],
  ["M9", 313.0, 265.39],
  ["M9", 313.0, 267.39],
  ["M9", 313.0, 269.39],
  ["M9", 313.0, 271.39],
  ["M9", 313.0, 273.39],
  ["M9", 313.0, 275.39],
  ["M9", 313.0, 277.39],
  ["M9", 307.0, 263.39],
  ["M9", 307.0, 265.39],
  ["M9", 307.0, 267.39],
  ["M9", 307.0, 269.39],
  ["M9", 307.0, 271.39],
  ["M9", 307.0, 273.39],
  ["M9", 307.0, 275.39],
  ["M9", 307.0, 277.39],
]

# The ECO's own targets on the frozen figures, from the patch (runs/eco.rst):
# 418 gates of the new cones, 34 flops and 10 repair cells; the 46 dead
# gates; no placed cell moved
[[goal]]
figure = "cells_added"
max = 462

[[goal]]
figure = "cells_removed"
max = 46

[[goal]]
figure = "cells_moved"
max = 0
