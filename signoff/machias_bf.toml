include = "signoff/machias_bf.limits.toml"
design = "designs/machias_bf.json"

# Partition views: the routed ones once they exist, the placed abstract before.
# The layout is the timing ECO's (variant eco); the ECO itself reads the
# extraction of the routed layout before it (-D variant=base).
[vars]
partition = "build/flow/channel_group/views"
variant = "eco"

[files]
synth = "build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base/1_2_yosys.v"
odb = "build/flow/machias_bf/results/ihp-sg13g2/machias_bf/$variant/6_final.odb"
gds = "build/flow/machias_bf/results/ihp-sg13g2/machias_bf/$variant/6_final.gds"

# The kit's main rules only, as at a release of a design over 10,000 cells:
# the extra rules' six single-core decks run flat, take 10 to 14 GB each on
# this die, and with the rest of the run went past the machine's 48 GB
[decks]
extra_rules = false

# Modes
[[mode]]
name = "func"
sdc = ["sdc/machias_bf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/machias_bf_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/machias_bf_mbist.sdc"]

# Kit macros, simulated by the bench's model with its planted fault
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# Hardened partition, simulated as its RTL from the design description
[[macro]]
name = "channel_group"
lef = "$partition/channel_group.lef"
gds = "build/flow/channel_group/views/channel_group.gds"
lib = { slow = "$partition/channel_group_slow.lib", typical = "$partition/channel_group_typ.lib", fast = "$partition/channel_group_fast.lib" }

# Ports that the locked limits leave out
[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# the tester shifts at 25 MHz and keeps a quarter period on each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

# the interrupt controller samples irq on the fabric clock, like the bus
[[timing.port]]
name = "irq"
output_ns = [0.0, 10.0]
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

# test_mode, scan_en and the resets
[[timing.port]]
name = "*"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"

# Fabric and core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.host_request"]
to = ["u_regs.u_request_sync.*"]
reason = "four-phase request from the AHB slave to the register file"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.host_acknowledge"]
to = ["u_ahb.u_acknowledge_sync.*"]
reason = "four-phase acknowledge back to the AHB slave"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.irq_core"]
to = ["u_irq_sync.*"]
reason = "level interrupt into the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.host_address", "u_ahb.host_write", "u_ahb.host_write_data"]
reason = "held from the request until the acknowledge is seen, read only while the synchronized request is high; the register file copies the angle entry (host_address[7:4]) into core flops when the request is first seen, and only that copy selects the angle table's read multiplexer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.host_read_data"]
reason = "held from the acknowledge until the next request, read only when the synchronized acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "asynchronous assertion and synchronous release in each domain, and the core reset stretched into the fabric domain by a synchronizer of its own"

# MBIST runs with test_mode low, so the synchronizers stay in the reset paths
[[crossing]]
scheme = "reset"
modes = ["mbist"]
from = ["rst_core_n", "rst_fabric_n"]
reason = "the same synchronizers as in the functional mode, test_mode is held low"

# Bus fields that the slave ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
  "ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the register map decodes 12 address bits, and the slave takes every transfer as single whatever its burst, protection or sequential flag"
