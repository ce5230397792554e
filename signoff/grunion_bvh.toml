include = "signoff/grunion_bvh.limits.toml"
design = "designs/grunion_bvh.json"
patience = 4

# Build folders, so that a trial build can be judged with -D top_dir=... or -D bank_dir=...
[vars]
top_dir = "build/grunion_bvh"
bank_dir = "build/bvh_bank"
abstract_dir = "build/bvh_bank/views"

[[mode]]
name = "func"
sdc = ["constraints/grunion_bvh.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grunion_bvh_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The views are written from the partition's routed database by make bank-views, one corner a session, from an SDC
# without set_driving_cell.
[[macro]]
name = "bvh_bank"
lef = "$abstract_dir/bvh_bank.lef"
gds = "$bank_dir/6_final.gds"
lib = { slow = "$abstract_dir/bvh_bank_SS.lib", typical = "$abstract_dir/bvh_bank_TT.lib", fast = "$abstract_dir/bvh_bank_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the spine's chains stitched after synthesis"

# CLOCK CROSSINGS
# The APB registers reach the core through a level handshake in cdc_handshake. Each level, and each side's reset
# state, crosses through a two-flop sync_cell.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
reason = "core reset pin into rst_sync, cleared at once and released on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage"]
reason = "APB reset pin into rst_sync, cleared at once and released on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_handshake.request_level", "u_cdc_handshake.acknowledge_level", "bank_reset[0]", "u_apb_reset.stage[1]"]
reason = "request and acknowledge levels of the handshake, and each side's settled reset, one sync_cell each"

# In shift test_mode is free, and when it is high both synchronizers' bypass takes the reset pins straight to the
# registers of either clock. The tester changes rst_n, presetn and test_mode only while the clocks are stopped.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn", "test_mode"]
reason = "test mode: the reset synchronizers' bypass passes the reset pins to the registers of both clocks, and the tester changes these pins only with the clocks stopped"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.access", "u_apb_regs.staged_base", "u_apb_regs.staged_enable", "u_apb_regs.staged_pinned"]
to = ["u_cdc_handshake.staging"]
reason = "held by the APB side from the request until the acknowledge, and captured through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_handshake.response_data_held", "u_cdc_handshake.response_error_held"]
to = ["u_apb_regs.prdata", "u_apb_regs.pslverr"]
reason = "held by the core until the request falls, and loaded into PRDATA and PSLVERR once the synchronized acknowledge is seen"

[files]
synth = "$top_dir/1_synth.v"
odb = "$top_dir/6_final.odb"
gds = "$top_dir/6_final.gds"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# The chains keep 300 ps on each side in func. scan_en and test_mode are held low there, and in shift they keep
# 50 ps outside, so that their paths into the pclk domain stay within the crossing bound.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# FEED POINTS
# Written by make top-ir (flow/grunion_bvh/ir_estimate.tcl): every M9 strap of the net over each macro row, no
# more than 25 um apart. Each partition counts with its own run's power, which holds its SRAMs at Liberty plus 3 mW,
# and fakeram_256x128 is no macro of the top's layout, so macro_mw is not set.
[power]
sources.VDD = [
  ["M9", 23.976, 32.832], ["M9", 23.976, 53.832], ["M9", 23.976, 74.832], ["M9", 23.976, 95.832],
  ["M9", 23.976, 116.832], ["M9", 23.976, 133.728], ["M9", 23.976, 154.728], ["M9", 23.976, 175.728],
  ["M9", 23.976, 196.728], ["M9", 23.976, 217.728], ["M9", 23.976, 246.672], ["M9", 23.976, 267.672],
  ["M9", 23.976, 288.672], ["M9", 23.976, 309.672], ["M9", 23.976, 330.672], ["M9", 23.976, 347.568],
  ["M9", 23.976, 368.568], ["M9", 23.976, 389.568], ["M9", 23.976, 410.568], ["M9", 23.976, 431.568],
  ["M9", 45.576, 32.832], ["M9", 45.576, 53.832], ["M9", 45.576, 74.832], ["M9", 45.576, 95.832],
  ["M9", 45.576, 116.832], ["M9", 45.576, 133.728], ["M9", 45.576, 154.728], ["M9", 45.576, 175.728],
  ["M9", 45.576, 196.728], ["M9", 45.576, 217.728], ["M9", 45.576, 246.672], ["M9", 45.576, 267.672],
  ["M9", 45.576, 288.672], ["M9", 45.576, 309.672], ["M9", 45.576, 330.672], ["M9", 45.576, 347.568],
  ["M9", 45.576, 368.568], ["M9", 45.576, 389.568], ["M9", 45.576, 410.568], ["M9", 45.576, 431.568],
  ["M9", 67.176, 32.832], ["M9", 67.176, 53.832], ["M9", 67.176, 74.832], ["M9", 67.176, 95.832],
  ["M9", 67.176, 116.832], ["M9", 67.176, 133.728], ["M9", 67.176, 154.728], ["M9", 67.176, 175.728],
  ["M9", 67.176, 196.728], ["M9", 67.176, 217.728], ["M9", 67.176, 246.672], ["M9", 67.176, 267.672],
  ["M9", 67.176, 288.672], ["M9", 67.176, 309.672], ["M9", 67.176, 330.672], ["M9", 67.176, 347.568],
  ["M9", 67.176, 368.568], ["M9", 67.176, 389.568], ["M9", 67.176, 410.568], ["M9", 67.176, 431.568],
  ["M9", 88.776, 32.832], ["M9", 88.776, 53.832], ["M9", 88.776, 74.832], ["M9", 88.776, 95.832],
  ["M9", 88.776, 116.832], ["M9", 88.776, 133.728], ["M9", 88.776, 154.728], ["M9", 88.776, 175.728],
  ["M9", 88.776, 196.728], ["M9", 88.776, 217.728], ["M9", 88.776, 246.672], ["M9", 88.776, 267.672],
  ["M9", 88.776, 288.672], ["M9", 88.776, 309.672], ["M9", 88.776, 330.672], ["M9", 88.776, 347.568],
  ["M9", 88.776, 368.568], ["M9", 88.776, 389.568], ["M9", 88.776, 410.568], ["M9", 88.776, 431.568],
  ["M9", 110.376, 32.832], ["M9", 110.376, 53.832], ["M9", 110.376, 74.832], ["M9", 110.376, 95.832],
  ["M9", 110.376, 116.832], ["M9", 110.376, 133.728], ["M9", 110.376, 154.728], ["M9", 110.376, 175.728],
  ["M9", 110.376, 196.728], ["M9", 110.376, 217.728], ["M9", 110.376, 246.672], ["M9", 110.376, 267.672],
  ["M9", 110.376, 288.672], ["M9", 110.376, 309.672], ["M9", 110.376, 330.672], ["M9", 110.376, 347.568],
  ["M9", 110.376, 368.568], ["M9", 110.376, 389.568], ["M9", 110.376, 410.568], ["M9", 110.376, 431.568],
  ["M9", 131.976, 32.832], ["M9", 131.976, 53.832], ["M9", 131.976, 74.832], ["M9", 131.976, 95.832],
  ["M9", 131.976, 116.832], ["M9", 131.976, 133.728], ["M9", 131.976, 154.728], ["M9", 131.976, 175.728],
  ["M9", 131.976, 196.728], ["M9", 131.976, 217.728], ["M9", 131.976, 246.672], ["M9", 131.976, 267.672],
  ["M9", 131.976, 288.672], ["M9", 131.976, 309.672], ["M9", 131.976, 330.672], ["M9", 131.976, 347.568],
  ["M9", 131.976, 368.568], ["M9", 131.976, 389.568], ["M9", 131.976, 410.568], ["M9", 131.976, 431.568],
  ["M9", 153.576, 32.832], ["M9", 153.576, 53.832], ["M9", 153.576, 74.832], ["M9", 153.576, 95.832],
  ["M9", 153.576, 116.832], ["M9", 153.576, 133.728], ["M9", 153.576, 154.728], ["M9", 153.576, 175.728],
  ["M9", 153.576, 196.728], ["M9", 153.576, 217.728], ["M9", 153.576, 246.672], ["M9", 153.576, 267.672],
  ["M9", 153.576, 288.672], ["M9", 153.576, 309.672], ["M9", 153.576, 330.672], ["M9", 153.576, 347.568],
  ["M9", 153.576, 368.568], ["M9", 153.576, 389.568], ["M9", 153.576, 410.568], ["M9", 153.576, 431.568],
  ["M9", 175.176, 32.832], ["M9", 175.176, 53.832], ["M9", 175.176, 74.832], ["M9", 175.176, 95.832],
  ["M9", 175.176, 116.832], ["M9", 175.176, 133.728], ["M9", 175.176, 154.728], ["M9", 175.176, 175.728],
  ["M9", 175.176, 196.728], ["M9", 175.176, 217.728], ["M9", 175.176, 246.672], ["M9", 175.176, 267.672],
  ["M9", 175.176, 288.672], ["M9", 175.176, 309.672], ["M9", 175.176, 330.672], ["M9", 175.176, 347.568],
  ["M9", 175.176, 368.568], ["M9", 175.176, 389.568], ["M9", 175.176, 410.568], ["M9", 175.176, 431.568],
  ["M9", 196.776, 32.832], ["M9", 196.776, 53.832], ["M9", 196.776, 74.832], ["M9", 196.776, 95.832],
  ["M9", 196.776, 116.832], ["M9", 196.776, 133.728], ["M9", 196.776, 154.728], ["M9", 196.776, 175.728],
  ["M9", 196.776, 196.728], ["M9", 196.776, 217.728], ["M9", 196.776, 246.672], ["M9", 196.776, 267.672],
  ["M9", 196.776, 288.672], ["M9", 196.776, 309.672], ["M9", 196.776, 330.672], ["M9", 196.776, 347.568],
  ["M9", 196.776, 368.568], ["M9", 196.776, 389.568], ["M9", 196.776, 410.568], ["M9", 196.776, 431.568],
  ["M9", 218.376, 32.832], ["M9", 218.376, 53.832], ["M9", 218.376, 74.832], ["M9", 218.376, 95.832],
  ["M9", 218.376, 116.832], ["M9", 218.376, 133.728], ["M9", 218.376, 154.728], ["M9", 218.376, 175.728],
  ["M9", 218.376, 196.728], ["M9", 218.376, 217.728], ["M9", 218.376, 246.672], ["M9", 218.376, 267.672],
  ["M9", 218.376, 288.672], ["M9", 218.376, 309.672], ["M9", 218.376, 330.672], ["M9", 218.376, 347.568],
  ["M9", 218.376, 368.568], ["M9", 218.376, 389.568], ["M9", 218.376, 410.568], ["M9", 218.376, 431.568],
  ["M9", 239.976, 32.832], ["M9", 239.976, 53.832], ["M9", 239.976, 74.832], ["M9", 239.976, 95.832],
  ["M9", 239.976, 116.832], ["M9", 239.976, 133.728], ["M9", 239.976, 154.728], ["M9", 239.976, 175.728],
  ["M9", 239.976, 196.728], ["M9", 239.976, 217.728], ["M9", 239.976, 246.672], ["M9", 239.976, 267.672],
  ["M9", 239.976, 288.672], ["M9", 239.976, 309.672], ["M9", 239.976, 330.672], ["M9", 239.976, 347.568],
  ["M9", 239.976, 368.568], ["M9", 239.976, 389.568], ["M9", 239.976, 410.568], ["M9", 239.976, 431.568],
]
sources.VSS = [
  ["M9", 13.176, 32.832], ["M9", 13.176, 53.832], ["M9", 13.176, 74.832], ["M9", 13.176, 95.832],
  ["M9", 13.176, 116.832], ["M9", 13.176, 133.728], ["M9", 13.176, 154.728], ["M9", 13.176, 175.728],
  ["M9", 13.176, 196.728], ["M9", 13.176, 217.728], ["M9", 13.176, 246.672], ["M9", 13.176, 267.672],
  ["M9", 13.176, 288.672], ["M9", 13.176, 309.672], ["M9", 13.176, 330.672], ["M9", 13.176, 347.568],
  ["M9", 13.176, 368.568], ["M9", 13.176, 389.568], ["M9", 13.176, 410.568], ["M9", 13.176, 431.568],
  ["M9", 34.776, 32.832], ["M9", 34.776, 53.832], ["M9", 34.776, 74.832], ["M9", 34.776, 95.832],
  ["M9", 34.776, 116.832], ["M9", 34.776, 133.728], ["M9", 34.776, 154.728], ["M9", 34.776, 175.728],
  ["M9", 34.776, 196.728], ["M9", 34.776, 217.728], ["M9", 34.776, 246.672], ["M9", 34.776, 267.672],
  ["M9", 34.776, 288.672], ["M9", 34.776, 309.672], ["M9", 34.776, 330.672], ["M9", 34.776, 347.568],
  ["M9", 34.776, 368.568], ["M9", 34.776, 389.568], ["M9", 34.776, 410.568], ["M9", 34.776, 431.568],
  ["M9", 56.376, 32.832], ["M9", 56.376, 53.832], ["M9", 56.376, 74.832], ["M9", 56.376, 95.832],
  ["M9", 56.376, 116.832], ["M9", 56.376, 133.728], ["M9", 56.376, 154.728], ["M9", 56.376, 175.728],
  ["M9", 56.376, 196.728], ["M9", 56.376, 217.728], ["M9", 56.376, 246.672], ["M9", 56.376, 267.672],
  ["M9", 56.376, 288.672], ["M9", 56.376, 309.672], ["M9", 56.376, 330.672], ["M9", 56.376, 347.568],
  ["M9", 56.376, 368.568], ["M9", 56.376, 389.568], ["M9", 56.376, 410.568], ["M9", 56.376, 431.568],
  ["M9", 77.976, 32.832], ["M9", 77.976, 53.832], ["M9", 77.976, 74.832], ["M9", 77.976, 95.832],
  ["M9", 77.976, 116.832], ["M9", 77.976, 133.728], ["M9", 77.976, 154.728], ["M9", 77.976, 175.728],
  ["M9", 77.976, 196.728], ["M9", 77.976, 217.728], ["M9", 77.976, 246.672], ["M9", 77.976, 267.672],
  ["M9", 77.976, 288.672], ["M9", 77.976, 309.672], ["M9", 77.976, 330.672], ["M9", 77.976, 347.568],
  ["M9", 77.976, 368.568], ["M9", 77.976, 389.568], ["M9", 77.976, 410.568], ["M9", 77.976, 431.568],
  ["M9", 99.576, 32.832], ["M9", 99.576, 53.832], ["M9", 99.576, 74.832], ["M9", 99.576, 95.832],
  ["M9", 99.576, 116.832], ["M9", 99.576, 133.728], ["M9", 99.576, 154.728], ["M9", 99.576, 175.728],
  ["M9", 99.576, 196.728], ["M9", 99.576, 217.728], ["M9", 99.576, 246.672], ["M9", 99.576, 267.672],
  ["M9", 99.576, 288.672], ["M9", 99.576, 309.672], ["M9", 99.576, 330.672], ["M9", 99.576, 347.568],
  ["M9", 99.576, 368.568], ["M9", 99.576, 389.568], ["M9", 99.576, 410.568], ["M9", 99.576, 431.568],
  ["M9", 121.176, 32.832], ["M9", 121.176, 53.832], ["M9", 121.176, 74.832], ["M9", 121.176, 95.832],
  ["M9", 121.176, 116.832], ["M9", 121.176, 133.728], ["M9", 121.176, 154.728], ["M9", 121.176, 175.728],
  ["M9", 121.176, 196.728], ["M9", 121.176, 217.728], ["M9", 121.176, 246.672], ["M9", 121.176, 267.672],
  ["M9", 121.176, 288.672], ["M9", 121.176, 309.672], ["M9", 121.176, 330.672], ["M9", 121.176, 347.568],
  ["M9", 121.176, 368.568], ["M9", 121.176, 389.568], ["M9", 121.176, 410.568], ["M9", 121.176, 431.568],
  ["M9", 142.776, 32.832], ["M9", 142.776, 53.832], ["M9", 142.776, 74.832], ["M9", 142.776, 95.832],
  ["M9", 142.776, 116.832], ["M9", 142.776, 133.728], ["M9", 142.776, 154.728], ["M9", 142.776, 175.728],
  ["M9", 142.776, 196.728], ["M9", 142.776, 217.728], ["M9", 142.776, 246.672], ["M9", 142.776, 267.672],
  ["M9", 142.776, 288.672], ["M9", 142.776, 309.672], ["M9", 142.776, 330.672], ["M9", 142.776, 347.568],
  ["M9", 142.776, 368.568], ["M9", 142.776, 389.568], ["M9", 142.776, 410.568], ["M9", 142.776, 431.568],
  ["M9", 164.376, 32.832], ["M9", 164.376, 53.832], ["M9", 164.376, 74.832], ["M9", 164.376, 95.832],
  ["M9", 164.376, 116.832], ["M9", 164.376, 133.728], ["M9", 164.376, 154.728], ["M9", 164.376, 175.728],
  ["M9", 164.376, 196.728], ["M9", 164.376, 217.728], ["M9", 164.376, 246.672], ["M9", 164.376, 267.672],
  ["M9", 164.376, 288.672], ["M9", 164.376, 309.672], ["M9", 164.376, 330.672], ["M9", 164.376, 347.568],
  ["M9", 164.376, 368.568], ["M9", 164.376, 389.568], ["M9", 164.376, 410.568], ["M9", 164.376, 431.568],
  ["M9", 185.976, 32.832], ["M9", 185.976, 53.832], ["M9", 185.976, 74.832], ["M9", 185.976, 95.832],
  ["M9", 185.976, 116.832], ["M9", 185.976, 133.728], ["M9", 185.976, 154.728], ["M9", 185.976, 175.728],
  ["M9", 185.976, 196.728], ["M9", 185.976, 217.728], ["M9", 185.976, 246.672], ["M9", 185.976, 267.672],
  ["M9", 185.976, 288.672], ["M9", 185.976, 309.672], ["M9", 185.976, 330.672], ["M9", 185.976, 347.568],
  ["M9", 185.976, 368.568], ["M9", 185.976, 389.568], ["M9", 185.976, 410.568], ["M9", 185.976, 431.568],
  ["M9", 207.576, 32.832], ["M9", 207.576, 53.832], ["M9", 207.576, 74.832], ["M9", 207.576, 95.832],
  ["M9", 207.576, 116.832], ["M9", 207.576, 133.728], ["M9", 207.576, 154.728], ["M9", 207.576, 175.728],
  ["M9", 207.576, 196.728], ["M9", 207.576, 217.728], ["M9", 207.576, 246.672], ["M9", 207.576, 267.672],
  ["M9", 207.576, 288.672], ["M9", 207.576, 309.672], ["M9", 207.576, 330.672], ["M9", 207.576, 347.568],
  ["M9", 207.576, 368.568], ["M9", 207.576, 389.568], ["M9", 207.576, 410.568], ["M9", 207.576, 431.568],
  ["M9", 229.176, 32.832], ["M9", 229.176, 53.832], ["M9", 229.176, 74.832], ["M9", 229.176, 95.832],
  ["M9", 229.176, 116.832], ["M9", 229.176, 133.728], ["M9", 229.176, 154.728], ["M9", 229.176, 175.728],
  ["M9", 229.176, 196.728], ["M9", 229.176, 217.728], ["M9", 229.176, 246.672], ["M9", 229.176, 267.672],
  ["M9", 229.176, 288.672], ["M9", 229.176, 309.672], ["M9", 229.176, 330.672], ["M9", 229.176, 347.568],
  ["M9", 229.176, 368.568], ["M9", 229.176, 389.568], ["M9", 229.176, 410.568], ["M9", 229.176, 431.568],
]
