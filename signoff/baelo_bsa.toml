include = ["signoff/baelo_bsa.limits.toml", "signoff/baelo_bsa.bumps.toml"]
design = "designs/baelo_bsa.json"
patience = 3

# Flow variants
# The top that is signed off: eco, the ECO variant of the routed base that is handed off (make top-handoff),
# or base with -D variant=base. The top takes the tile's views and GDS from the tile's variant (eco, or base
# with make TILE_HANDOFF=base).
[vars]
variant = "eco"
tile_variant = "eco"

[files]
synth = "build/flow/results/asap7/baelo_bsa/base/1_2_yosys.v"
odb = "build/flow/results/asap7/baelo_bsa/$variant/6_final.odb"
gds = "build/flow/results/asap7/baelo_bsa/$variant/6_final.gds"

# Modes, all from one SDC
[[mode]]
name = "func"
sdc = ["constraints/baelo_bsa.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/baelo_bsa.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baelo_bsa.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/baelo_bsa.sdc"]

# Drivers and loads of every port
# Inputs are driven by a BUFx4 and outputs see 10 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Functional port budgets in the scan modes
# The SDC keeps the at-speed budgets on these ports while the scan clock runs at 10 ns.
[[timing.port]]
name = ["act_valid", "act_data", "act_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

[[timing.port]]
name = ["wgt_valid", "wgt_data", "wgt_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["res_valid", "res_data", "res_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Register port in the scan modes
# The clock mux clocks the register domain from clk there, so the budgets count from clk.
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan port budgets
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func", "bist"]
input_ns = [0.0, 0.283]
output_ns = [0.0, 0.283]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

# Hardened tile
# Each view is written in a session with one corner loaded. The top's flow reads the committed views, which
# must equal the ones that the tile's build writes.
[[rebuilt]]
committed = "views/bsa_tile/bsa_tile*"
built = "build/flow/results/asap7/bsa_tile/$tile_variant/bsa_tile*"

# The tile's chain report, from which the top's scan stitch takes the tile chains' lengths
[[rebuilt]]
committed = "views/bsa_tile/scan_chains.json"
built = "build/flow/results/asap7/bsa_tile/$tile_variant/scan_chains.json"

[[macro]]
name = "bsa_tile"
lef = "build/flow/results/asap7/bsa_tile/$tile_variant/bsa_tile.lef"
gds = "build/flow/results/asap7/bsa_tile/$tile_variant/6_final.gds"
lib = { slow = "build/flow/results/asap7/bsa_tile/$tile_variant/bsa_tile_slow.lib", typical = "build/flow/results/asap7/bsa_tile/$tile_variant/bsa_tile_typical.lib", fast = "build/flow/results/asap7/bsa_tile/$tile_variant/bsa_tile_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, "bsa_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, through the tiles' scan_in pins, which the tiles read only while scan_en is high"

[[allow]]
what = "latch"
names = ["chain*_lockup*"]
reason = "scan lockup latches (DLLx1) where a chain passes from one clock tree to another"

# Register read data
# Every register but ID is 16 bits wide or less, so these read-data bits are 0 wherever ID has a 0.
[[allow]]
what = "constant_output"
names = ["reg_rdata[18]", "reg_rdata[19]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[24]",
         "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "no register has these bits and ID (0x42534101) reads 0 there; unused bits read 0 by the register map"

# Merged registers
# Synthesis merges registers that always hold equal values, and the RTL comparison then pairs some of them
# by the wrong name: the eight weight fetch units' identical start pipes, the paired store_write bits and
# their sram_write copies, the replicated unload_shift bits, and the read-data bits where ID reads 1.
[[retimed]]
registers = ["u_weight_fetch*.start_pipe.*", "u_weight_fetch*.sram_write", "u_wgt_port.store_write",
             "u_merge.unload_shift", "u_regs.read_data", "u_reg_cdc.reg_rdata", "u_issue.go"]
reason = "flat synthesis merges registers with equal next states; equiv proves the final netlist equal to the synthesized one"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.request_out", "u_reg_cdc.acknowledge"]
reason = "four-phase register port handshake, one two-flop synchronizer each way"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.write_in", "u_reg_cdc.addr_in", "u_reg_cdc.wdata_in", "u_regs.*"]
reason = "the command is held while the request is high, and the read data while the acknowledge is high"

# BIST mode from the TAP passes the same synchronizer as the requests, but case analysis holds it in every
# mode, so no timed crossing starts from it.
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_request", "u_tap.bist_abort_toggle"]
reason = "BIST start request lines and abort toggle from the TAP, each bit through a two-flop synchronizer. Each START raises one of the two start lines in turn and lowers the other, and u_mbist starts a test only on a rising line. trst_n and Test-Logic-Reset only lower the lines, so a TAP reset starts no test, whenever the mode's change reaches clk. An abort only stops a test, which keeps a finished status."

[[crossing]]
scheme = "static"
from = ["u_mbist.*"]
to = ["u_tap.*"]
reason = "BIST status is read through the TAP only after the sequencer reports done"

# The handshake port registers are cleared by rst_n itself, so that the ports fall with it. Their release is
# not synchronized, because the units behind them are still in reset at the next two edges and hold every
# next value at 0, which is the cleared state.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["act_ready_port", "wgt_ready_port", "res_valid_port"]
modes = ["func", "bist"]
reason = "rst_n clears the port registers at once; at its release their next value is 0 for two edges"

# Shift and capture hold rst_n and reg_rst_n at 1 by case analysis, as the test procedure does, so the
# resets cross only in func and bist.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through bsa_reset_sync"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 requires trst_n to clear the TAP without tck, and tms is held high while it rises, so every TAP flop's next value in Test-Logic-Reset equals its reset value"

[power]
workload = "test=workload"
