# Pasni-DET sign-off configuration, threshold ECO of the eight-survivor
# derivative (M = 8): the derivative's routed layout of its second revision (release
# 1.6) with the threshold change made by the ECO script (eco/eco.mk with
# SURVIVORS=8).
# The ECO script writes the names that [frozen] lets change, since they
# follow the derivative's database.
include = ["signoff/pasni_det_m8.limits.toml", "build/m8/eco/final/frozen.toml"]
name = "pasni_det_m8-eco"
design = "designs/pasni_det_m8_eco.json"

[files]
synth = "build/m8/eco/synth/pasni_det.v"
def = "build/m8/eco/final/pasni_det.def"
gds = "build/m8/eco/final/pasni_det.gds"

# The ECO changes the logic of the table port (write enables, adaptation
# read, address select), of the skip count and of CTRL, and nothing else:
# ports, pins, outline, the place of every cell of the derivative and the
# clock tree stay as routed in its release 1.6 layout.
[frozen]
start = "build/m8/flow/final/pasni_det.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the four THRESHOLD registers join a clock leaf of the table port; the other excepted cells are gates of the old write-enable, read-back, skip-count, adaptation-read and table-address cones, which the patch leaves without a load and removes"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement; the ECO's registers join a chain"

[power]
workload = "test=workload,seed=1"

# Drivers and loads at the ports, and the budgets of the ports that the
# specification leaves to the block: the south controls take half a core cycle
# from the channel top's clock controller, axi_rst_n comes from an AXI-domain
# register one AXI cycle away, and in shift every port has half the scan period.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5882]

[[timing.port]]
name = "axi_clk_en"
modes = ["func"]
input_ns = [0.0, 0.5882]

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.1764]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5882]
output_ns = [0.0, 0.5882]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and every write writes the whole word, so the byte strobes are ignored (doc/interface.rst)"

[[coverage.exclude]]
module = "axi_slave"
text = ["end else if (to_core) begin"]
reason = "EXECUTE waits only for an acknowledge left high by an earlier request, but the core drops its acknowledge one core cycle after the request falls, and the slave needs at least its response, idle and accept edges, or the two AXI cycles of its reset, before the next EXECUTE"

[[coverage.exclude]]
module = "lms_update"
text = ["assign updated = overflow ?"]
reason = "an LMS step moves the word from its old value toward 16 times the sample, which lies inside the 12-bit range of the expected sample, so the 48-bit sum stays in the 46-bit range for any STEP and the saturation never acts"

# At most 150 cells added to or moved in the routed derivative
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150

# The committed hand-off views must equal the ones that make handoff builds
# from the routed database.
[[rebuilt]]
committed = "views/m8_eco/pasni_det.lef"
built = "build/handoff/m8_eco/pasni_det.lef"

[[rebuilt]]
committed = "views/m8_eco/pasni_det_*.lib"
built = "build/handoff/m8_eco/pasni_det_*.lib"

[[rebuilt]]
committed = "views/m8_eco/spares.csv"
built = "build/handoff/m8_eco/spares.csv"

# Targets of the derivative's second revision: the spread of the register
# clock arrivals and the worst setup at SS, and hold at FF in both modes
[[goal]]
figure = "clock_skew_ns"
max = 0.030

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
