include = "signoff/hje.limits.toml"
design = "design.json"

# The layout has about 100,000 cells and 20 macros, so every tool gets four times its time
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# Lockup latches join each chain's clk_reg segment to its clk_core flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while the launching clock is low, added by the stitching stage"

# The register port takes word addresses, and no register is wider than 6 bits
[[allow]]
what = "unread_input"
names = [
  "reg_addr[0]",
  "reg_addr[1]",
  "reg_wdata[6]",
  "reg_wdata[7]",
  "reg_wdata[8]",
  "reg_wdata[9]",
  "reg_wdata[10]",
  "reg_wdata[11]",
  "reg_wdata[12]",
  "reg_wdata[13]",
  "reg_wdata[14]",
  "reg_wdata[15]",
  "reg_wdata[16]",
  "reg_wdata[17]",
  "reg_wdata[18]",
  "reg_wdata[19]",
  "reg_wdata[20]",
  "reg_wdata[21]",
  "reg_wdata[22]",
  "reg_wdata[23]",
  "reg_wdata[24]",
  "reg_wdata[25]",
  "reg_wdata[26]",
  "reg_wdata[27]",
  "reg_wdata[28]",
  "reg_wdata[29]",
  "reg_wdata[30]",
  "reg_wdata[31]",
]
reason = "byte offset of a word address, and write data above the widest register field (6 bits)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.*req*"]
reason = "register port request, clk_reg to clk_core, 4-phase level handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.*ack*"]
reason = "register port acknowledge, clk_core to clk_reg, 4-phase level handshake"

# Where a chain passes from clk_reg flops into clk_core ones, it runs through a lockup latch and is
# live only while scan_en is 1. This entry comes first, so that these joins are not taken for the
# register port crossings.
[[crossing]]
scheme = "other"
from = ["reg_rdata", "cfg_wdata"]
to = ["scan_out"]
reason = "scan path through a lockup latch; func holds scan_en at 0, so the shift data input is never selected"

# Holding registers of the register port, named by their output nets. The core samples them only
# in the cycle after the request synchroniser rises, and the clk_reg side loads the read data only
# once the acknowledge synchroniser has risen.
[[crossing]]
scheme = "qualified"
from = ["cfg_addr", "cfg_write", "cfg_wdata"]
reason = "register port access held stable from req rising until ack is seen; the core takes it on the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "core read data held from ack rising until req falls; clk_reg loads reg_rdata on the synchronized ack"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "resets are asynchronous at the pins and synchronized in their own domain"

# Feed points on the M9 straps at a 40 um pitch, standing in for the bumps; written by
# make power-sources from the grid of the frozen outline
[power]
sources.VDD = [
  ["M9", 30.080, 21.080],
  ["M9", 30.080, 61.080],
  ["M9", 30.080, 101.080],
  ["M9", 30.080, 141.080],
  ["M9", 30.080, 181.080],
  ["M9", 70.080, 21.080],
  ["M9", 70.080, 61.080],
  ["M9", 70.080, 101.080],
  ["M9", 70.080, 141.080],
  ["M9", 70.080, 181.080],
  ["M9", 110.080, 21.080],
  ["M9", 110.080, 61.080],
  ["M9", 110.080, 101.080],
  ["M9", 110.080, 141.080],
  ["M9", 110.080, 181.080],
  ["M9", 150.080, 21.080],
  ["M9", 150.080, 61.080],
  ["M9", 150.080, 101.080],
  ["M9", 150.080, 141.080],
  ["M9", 150.080, 181.080],
  ["M9", 190.080, 21.080],
  ["M9", 190.080, 61.080],
  ["M9", 190.080, 101.080],
  ["M9", 190.080, 141.080],
  ["M9", 190.080, 181.080],
  ["M9", 230.080, 21.080],
  ["M9", 230.080, 61.080],
  ["M9", 230.080, 101.080],
  ["M9", 230.080, 141.080],
  ["M9", 230.080, 181.080],
  ["M9", 270.080, 21.080],
  ["M9", 270.080, 61.080],
  ["M9", 270.080, 101.080],
  ["M9", 270.080, 141.080],
  ["M9", 270.080, 181.080],
  ["M9", 310.080, 21.080],
  ["M9", 310.080, 61.080],
  ["M9", 310.080, 101.080],
  ["M9", 310.080, 141.080],
  ["M9", 310.080, 181.080],
]
sources.VSS = [
  ["M9", 46.080, 41.080],
  ["M9", 46.080, 81.080],
  ["M9", 46.080, 121.080],
  ["M9", 46.080, 161.080],
  ["M9", 46.080, 201.080],
  ["M9", 86.080, 41.080],
  ["M9", 86.080, 81.080],
  ["M9", 86.080, 121.080],
  ["M9", 86.080, 161.080],
  ["M9", 86.080, 201.080],
  ["M9", 126.080, 41.080],
  ["M9", 126.080, 81.080],
  ["M9", 126.080, 121.080],
  ["M9", 126.080, 161.080],
  ["M9", 126.080, 201.080],
  ["M9", 166.080, 41.080],
  ["M9", 166.080, 81.080],
  ["M9", 166.080, 121.080],
  ["M9", 166.080, 161.080],
  ["M9", 166.080, 201.080],
  ["M9", 206.080, 41.080],
  ["M9", 206.080, 81.080],
  ["M9", 206.080, 121.080],
  ["M9", 206.080, 161.080],
  ["M9", 206.080, 201.080],
  ["M9", 246.080, 41.080],
  ["M9", 246.080, 81.080],
  ["M9", 246.080, 121.080],
  ["M9", 246.080, 161.080],
  ["M9", 246.080, 201.080],
  ["M9", 286.080, 41.080],
  ["M9", 286.080, 81.080],
  ["M9", 286.080, 121.080],
  ["M9", 286.080, 161.080],
  ["M9", 286.080, 201.080],
]

# Ports that the specification gives no budget: clocks, resets and scan, and the streams in shift
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
