# Shared sign-off settings

design = "design.json"

# A flat block of some 60,000 cells and seven SRAMs takes several times a small block's checks
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# Scan ports in functional operation, where the limits give them no budget,
# at the shift mode's 20% of the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Scan flops, their enable and the chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop, the floorplan puts its enable on scan_en, and the chains are stitched after placement"

# Lockup latch where a scan chain passes from cfg_clk to clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the DLLx1 lockup latch that scan stitching puts where a chain changes clock domain, transparent while the launching clock is low so that the next domain takes the old bit whatever the skew between the trees"

# Flops that synthesis replaces with constants
[[retimed]]
registers = ["u_sequencer.current_rotate[4]", "u_sequencer.current_rotate[9]", "u_sequencer.current_half[6]", "u_sequencer.current_half[9]", "u_sequencer.current_half[12]", "u_sequencer.current_half[13]", "u_sequencer.current_half[15]", "u_sequencer.current_half[16]", "u_sequencer.current_half[18]", "u_sequencer.current_half[19]", "u_sequencer.current_half[20]", "u_sequencer.current_half[21]", "u_sequencer.current_half[22]", "u_sequencer.current_half[23]", "u_ref_loader.u_assembler.top_right[0]", "u_ref_loader.u_assembler.bottom_right[0]", "u_ref_loader.u_assembler.bottom_right[1]"]
reason = "each of these bits is only ever loaded with one value (top_right is an even number less one, bottom_right four times the width less one, and the listed rotation and half bits are fixed for their group), so synthesis ties them off and only the first cycle from an arbitrary start state tells them apart"

# Outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_arsize", "axi_arburst", "axi_arid"]
reason = "reads are 16-byte aligned INCR bursts of at most 16 beats with size 4 and ID 0, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["res_data[10]", "res_data[11]", "res_data[12]", "res_data[13]", "res_data[14]", "res_data[15]", "res_data[156]", "res_data[157]", "res_data[158]", "res_data[159]"]
reason = "reserved result bits 15:10 and 159:156, which the interface defines as 0"

# Inputs that the interface ignores
[[allow]]
what = "unread_input"
names = ["axi_rid", "axi_rresp[0]"]
reason = "every read uses ID 0, and an error response is told by bit 1 of the response alone (SLVERR or DECERR)"

[[allow]]
what = "unread_input"
names = ["cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "reserved command bits 63:45, which the interface defines as ignored"

# Both reset pins are asynchronous and each enters a two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "rst_n and cfg_rst_n are asynchronous pins, each into the reset synchronizer of its own clock"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.core_request*", "u_reg_bridge.core_acknowledge*"]
modes = ["func"]
reason = "the four-phase request and acknowledge of the register bridge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write*", "u_reg_bridge.held_addr*", "u_reg_bridge.held_wdata*", "u_reg_bridge.core_read_data*"]
modes = ["func"]
reason = "the access and its read data are held stable and taken only once the request or acknowledge has passed its synchronizer"

# Feed points under the SoC's bumps, from make bumps
[power]
sources.VDD = [
  ["M9", 31.052, 19.000],
  ["M9", 31.052, 25.000],
  ["M9", 31.052, 31.000],
  ["M9", 20.252, 19.000],
  ["M9", 20.252, 25.000],
  ["M9", 20.252, 31.000],
  ["M9", 74.252, 19.000],
  ["M9", 74.252, 25.000],
  ["M9", 74.252, 31.000],
  ["M9", 128.252, 19.000],
  ["M9", 128.252, 25.000],
  ["M9", 128.252, 31.000],
  ["M9", 117.452, 19.000],
  ["M9", 117.452, 25.000],
  ["M9", 117.452, 31.000],
  ["M9", 182.252, 19.000],
  ["M9", 182.252, 25.000],
  ["M9", 182.252, 31.000],
  ["M9", 171.452, 19.000],
  ["M9", 171.452, 25.000],
  ["M9", 171.452, 31.000],
  ["M9", 31.052, 69.000],
  ["M9", 31.052, 75.000],
  ["M9", 31.052, 81.000],
  ["M9", 20.252, 69.000],
  ["M9", 20.252, 75.000],
  ["M9", 20.252, 81.000],
  ["M9", 74.252, 69.000],
  ["M9", 74.252, 75.000],
  ["M9", 74.252, 81.000],
  ["M9", 128.252, 69.000],
  ["M9", 128.252, 75.000],
  ["M9", 128.252, 81.000],
  ["M9", 117.452, 69.000],
  ["M9", 117.452, 75.000],
  ["M9", 117.452, 81.000],
  ["M9", 182.252, 69.000],
  ["M9", 182.252, 75.000],
  ["M9", 182.252, 81.000],
  ["M9", 171.452, 69.000],
  ["M9", 171.452, 75.000],
  ["M9", 171.452, 81.000],
  ["M9", 31.052, 119.000],
  ["M9", 31.052, 125.000],
  ["M9", 31.052, 131.000],
  ["M9", 20.252, 119.000],
  ["M9", 20.252, 125.000],
  ["M9", 20.252, 131.000],
  ["M9", 74.252, 119.000],
  ["M9", 74.252, 125.000],
  ["M9", 74.252, 131.000],
  ["M9", 128.252, 119.000],
  ["M9", 128.252, 125.000],
  ["M9", 128.252, 131.000],
  ["M9", 117.452, 119.000],
  ["M9", 117.452, 125.000],
  ["M9", 117.452, 131.000],
  ["M9", 182.252, 119.000],
  ["M9", 182.252, 125.000],
  ["M9", 182.252, 131.000],
  ["M9", 171.452, 119.000],
  ["M9", 171.452, 125.000],
  ["M9", 171.452, 131.000],
]
sources.VSS = [
  ["M9", 47.252, 19.000],
  ["M9", 47.252, 25.000],
  ["M9", 47.252, 31.000],
  ["M9", 101.252, 19.000],
  ["M9", 101.252, 25.000],
  ["M9", 101.252, 31.000],
  ["M9", 155.252, 19.000],
  ["M9", 155.252, 25.000],
  ["M9", 155.252, 31.000],
  ["M9", 144.452, 19.000],
  ["M9", 144.452, 25.000],
  ["M9", 144.452, 31.000],
  ["M9", 198.452, 19.000],
  ["M9", 198.452, 25.000],
  ["M9", 198.452, 31.000],
  ["M9", 47.252, 69.000],
  ["M9", 47.252, 75.000],
  ["M9", 47.252, 81.000],
  ["M9", 101.252, 69.000],
  ["M9", 101.252, 75.000],
  ["M9", 101.252, 81.000],
  ["M9", 155.252, 69.000],
  ["M9", 155.252, 75.000],
  ["M9", 155.252, 81.000],
  ["M9", 144.452, 69.000],
  ["M9", 144.452, 75.000],
  ["M9", 144.452, 81.000],
  ["M9", 198.452, 69.000],
  ["M9", 198.452, 75.000],
  ["M9", 198.452, 81.000],
  ["M9", 47.252, 119.000],
  ["M9", 47.252, 125.000],
  ["M9", 47.252, 131.000],
  ["M9", 101.252, 119.000],
  ["M9", 101.252, 125.000],
  ["M9", 101.252, 131.000],
  ["M9", 155.252, 119.000],
  ["M9", 155.252, 125.000],
  ["M9", 155.252, 131.000],
  ["M9", 144.452, 119.000],
  ["M9", 144.452, 125.000],
  ["M9", 144.452, 131.000],
  ["M9", 198.452, 119.000],
  ["M9", 198.452, 125.000],
  ["M9", 198.452, 131.000],
]
