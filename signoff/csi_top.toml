# csi_top sign-off
include = "signoff/csi_top.limits.toml"
design = "designs/csi_top.json"
patience = 4
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/csi_top/orfs/results/asap7/csi_top/base/1_2_yosys.v"
odb = "build/csi_top/final/csi_top.odb"
gds = "build/csi_top/final/csi_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/csi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/fakeram7_64x28.sv"]

[[macro]]
name = "csi_tile"
lef = "build/csi_tile/csi_tile.lef"
gds = "build/csi_tile/final/csi_tile.gds"
lib = { slow = "build/csi_tile/views/csi_tile_slow.lib", typical = "build/csi_tile/views/csi_tile_typical.lib", fast = "build/csi_tile/views/csi_tile_fast.lib" }

[[allow]]
what = "constant_output"
names = ["rpt_data[28]", "rpt_data[29]", "rpt_data[30]", "rpt_data[31]", "s_axi_bresp", "s_axi_rresp"]
reason = "report words use bits 27 to 0 only (interface guide, report word formats), and the AXI slave answers every access with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "the registers are 16 bits wide at word-aligned addresses, so the byte offset, the upper half of the write data and its strobes are not used"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches chains 4 and 5; the RTL ties scan_out[5:4] low and chains 0 to 3 run through the tiles"

# Coverage exclusions: code that no input reaches at CMUL_COUNT 1 or by construction
[[coverage.exclude]]
module = "csi_norm"
text = ["(shifted < -32'sd32768)"]
reason = "a normalized element never falls below -32768, because r is at most 2^34 / (|a| 2^e) for every element a of the row, so rnd(a r, 19 - e) lies in [-32768, 32768] and only the positive limit saturates"

[[coverage.exclude]]
module = "csi_rotate"
text = ["else if (rounded < -32'sd32768)"]
reason = "a rotated element never reaches -32768: the loader's 1/4 scaling bounds every complex element to 8192 sqrt(2) in magnitude, and a unitary mix of the four rows at most doubles that (23,170)"

[[coverage.exclude]]
module = "csi_rotate"
text = ["if (first_found) begin", "assign write_address = buffer_valid", "assign write_data = buffer_valid"]
reason = "two row words finish in one cycle only on two or more multipliers; with CMUL_COUNT 1 the second-word buffer is never loaded"

[[coverage.exclude]]
module = "csi_pass"
text = ["next_unit <= (next_unit == 2'(CMUL_COUNT - 1))"]
reason = "with CMUL_COUNT 1 the unit index has the single value 0, so it always wraps"

[[coverage.exclude]]
module = "csi_tile_ctrl"
text = ["assign coef_count = (coef_base + 3'(CMUL_COUNT) > 3'd4)"]
reason = "only CMUL_COUNT 3 has a coefficient group that runs past the fourth commanded beam"

[[coverage.exclude]]
module = "csi_tile_ctrl"
text = ["end else if (coeff_pending) begin"]
reason = "a taken COEFF finds no slot PROJECTED at the idle step only when it is sampled at the edge that queues the last COEF word; csi_top sends one COEFF a report, after the sixteenth EOS word, so it never meets that edge"

[[coverage.exclude]]
module = "csi_tile_ctrl"
text = ["if (slot_state[0] == PROJECTED || slot_state[1] == PROJECTED) begin"]
reason = "csi_top sends COEFF only after the sixteenth EOS word, when both slots of every tile are PROJECTED, so the drop arm of a COEFF is never reached from the top; the tile testbench drives it at every CMUL_COUNT, and the taken arm on the same line is covered by every report"

[[coverage.exclude]]
module = "csi_tile_ctrl"
text = ["default: begin"]
reason = "the step register is reset to T_IDLE and loaded only with the 13 coded steps, so the default arm is a defensive return to idle"

[[coverage.exclude]]
module = "csi_tile_mem"
text = ["if (pending_valid[e] && pending_address[e] == read_address)"]
reason = "every pass reads a row's words in ascending order from word 0 and a word's write-back lands a few cycles after its read, so with CMUL_COUNT 1 no read meets a write in flight; the hold is for two or more multipliers, whose write-backs can leave out of order"

[[coverage.exclude]]
module = "csi_seq"
text = ["default: begin"]
reason = "the state register is reset and loaded only with the 6 coded states, so the default arm is a defensive return to the clear"

# Chip bumps over the top
# Each rail's bumps stand 50 um apart in rows every 50 um from y = 25 um, VDD
# centred at x = 25 + 50i and VSS at x = 50 + 50i. A 16 um pad feeds every M9
# strap of its own net beneath it, at the bump's row.
[power]
sources.VDD = [
  ["M9", 24.16, 25.0], ["M9", 32.16, 25.0], ["M9", 72.16, 25.0], ["M9", 80.16, 25.0], ["M9", 120.16, 25.0],
  ["M9", 128.16, 25.0], ["M9", 168.16, 25.0], ["M9", 176.16, 25.0], ["M9", 224.16, 25.0], ["M9", 232.16, 25.0],
  ["M9", 272.16, 25.0], ["M9", 280.16, 25.0], ["M9", 320.16, 25.0], ["M9", 328.16, 25.0], ["M9", 368.16, 25.0],
  ["M9", 376.16, 25.0], ["M9", 424.16, 25.0], ["M9", 432.16, 25.0], ["M9", 472.16, 25.0], ["M9", 480.16, 25.0],
  ["M9", 520.16, 25.0], ["M9", 528.16, 25.0], ["M9", 568.16, 25.0], ["M9", 576.16, 25.0], ["M9", 624.16, 25.0],
  ["M9", 632.16, 25.0], ["M9", 672.16, 25.0], ["M9", 680.16, 25.0], ["M9", 720.16, 25.0], ["M9", 728.16, 25.0],
  ["M9", 24.16, 75.0], ["M9", 32.16, 75.0], ["M9", 72.16, 75.0], ["M9", 80.16, 75.0], ["M9", 120.16, 75.0],
  ["M9", 128.16, 75.0], ["M9", 168.16, 75.0], ["M9", 176.16, 75.0], ["M9", 224.16, 75.0], ["M9", 232.16, 75.0],
  ["M9", 272.16, 75.0], ["M9", 280.16, 75.0], ["M9", 320.16, 75.0], ["M9", 328.16, 75.0], ["M9", 368.16, 75.0],
  ["M9", 376.16, 75.0], ["M9", 424.16, 75.0], ["M9", 432.16, 75.0], ["M9", 472.16, 75.0], ["M9", 480.16, 75.0],
  ["M9", 520.16, 75.0], ["M9", 528.16, 75.0], ["M9", 568.16, 75.0], ["M9", 576.16, 75.0], ["M9", 624.16, 75.0],
  ["M9", 632.16, 75.0], ["M9", 672.16, 75.0], ["M9", 680.16, 75.0], ["M9", 720.16, 75.0], ["M9", 728.16, 75.0],
  ["M9", 24.16, 125.0], ["M9", 32.16, 125.0], ["M9", 72.16, 125.0], ["M9", 80.16, 125.0], ["M9", 120.16, 125.0],
  ["M9", 128.16, 125.0], ["M9", 168.16, 125.0], ["M9", 176.16, 125.0], ["M9", 224.16, 125.0], ["M9", 232.16, 125.0],
  ["M9", 272.16, 125.0], ["M9", 280.16, 125.0], ["M9", 320.16, 125.0], ["M9", 328.16, 125.0], ["M9", 368.16, 125.0],
  ["M9", 376.16, 125.0], ["M9", 424.16, 125.0], ["M9", 432.16, 125.0], ["M9", 472.16, 125.0], ["M9", 480.16, 125.0],
  ["M9", 520.16, 125.0], ["M9", 528.16, 125.0], ["M9", 568.16, 125.0], ["M9", 576.16, 125.0], ["M9", 624.16, 125.0],
  ["M9", 632.16, 125.0], ["M9", 672.16, 125.0], ["M9", 680.16, 125.0], ["M9", 720.16, 125.0], ["M9", 728.16, 125.0],
  ["M9", 24.16, 175.0], ["M9", 32.16, 175.0], ["M9", 72.16, 175.0], ["M9", 80.16, 175.0], ["M9", 120.16, 175.0],
  ["M9", 128.16, 175.0], ["M9", 168.16, 175.0], ["M9", 176.16, 175.0], ["M9", 224.16, 175.0], ["M9", 232.16, 175.0],
  ["M9", 272.16, 175.0], ["M9", 280.16, 175.0], ["M9", 320.16, 175.0], ["M9", 328.16, 175.0], ["M9", 368.16, 175.0],
  ["M9", 376.16, 175.0], ["M9", 424.16, 175.0], ["M9", 432.16, 175.0], ["M9", 472.16, 175.0], ["M9", 480.16, 175.0],
  ["M9", 520.16, 175.0], ["M9", 528.16, 175.0], ["M9", 568.16, 175.0], ["M9", 576.16, 175.0], ["M9", 624.16, 175.0],
  ["M9", 632.16, 175.0], ["M9", 672.16, 175.0], ["M9", 680.16, 175.0], ["M9", 720.16, 175.0], ["M9", 728.16, 175.0],
]
sources.VSS = [
  ["M9", 44.16, 25.0], ["M9", 52.16, 25.0], ["M9", 92.16, 25.0], ["M9", 100.16, 25.0], ["M9", 148.16, 25.0],
  ["M9", 156.16, 25.0], ["M9", 196.16, 25.0], ["M9", 204.16, 25.0], ["M9", 244.16, 25.0], ["M9", 252.16, 25.0],
  ["M9", 292.16, 25.0], ["M9", 300.16, 25.0], ["M9", 348.16, 25.0], ["M9", 356.16, 25.0], ["M9", 396.16, 25.0],
  ["M9", 404.16, 25.0], ["M9", 444.16, 25.0], ["M9", 452.16, 25.0], ["M9", 492.16, 25.0], ["M9", 500.16, 25.0],
  ["M9", 548.16, 25.0], ["M9", 556.16, 25.0], ["M9", 596.16, 25.0], ["M9", 604.16, 25.0], ["M9", 644.16, 25.0],
  ["M9", 652.16, 25.0], ["M9", 692.16, 25.0], ["M9", 700.16, 25.0],
  ["M9", 44.16, 75.0], ["M9", 52.16, 75.0], ["M9", 92.16, 75.0], ["M9", 100.16, 75.0], ["M9", 148.16, 75.0],
  ["M9", 156.16, 75.0], ["M9", 196.16, 75.0], ["M9", 204.16, 75.0], ["M9", 244.16, 75.0], ["M9", 252.16, 75.0],
  ["M9", 292.16, 75.0], ["M9", 300.16, 75.0], ["M9", 348.16, 75.0], ["M9", 356.16, 75.0], ["M9", 396.16, 75.0],
  ["M9", 404.16, 75.0], ["M9", 444.16, 75.0], ["M9", 452.16, 75.0], ["M9", 492.16, 75.0], ["M9", 500.16, 75.0],
  ["M9", 548.16, 75.0], ["M9", 556.16, 75.0], ["M9", 596.16, 75.0], ["M9", 604.16, 75.0], ["M9", 644.16, 75.0],
  ["M9", 652.16, 75.0], ["M9", 692.16, 75.0], ["M9", 700.16, 75.0],
  ["M9", 44.16, 125.0], ["M9", 52.16, 125.0], ["M9", 92.16, 125.0], ["M9", 100.16, 125.0], ["M9", 148.16, 125.0],
  ["M9", 156.16, 125.0], ["M9", 196.16, 125.0], ["M9", 204.16, 125.0], ["M9", 244.16, 125.0], ["M9", 252.16, 125.0],
  ["M9", 292.16, 125.0], ["M9", 300.16, 125.0], ["M9", 348.16, 125.0], ["M9", 356.16, 125.0], ["M9", 396.16, 125.0],
  ["M9", 404.16, 125.0], ["M9", 444.16, 125.0], ["M9", 452.16, 125.0], ["M9", 492.16, 125.0], ["M9", 500.16, 125.0],
  ["M9", 548.16, 125.0], ["M9", 556.16, 125.0], ["M9", 596.16, 125.0], ["M9", 604.16, 125.0], ["M9", 644.16, 125.0],
  ["M9", 652.16, 125.0], ["M9", 692.16, 125.0], ["M9", 700.16, 125.0],
  ["M9", 44.16, 175.0], ["M9", 52.16, 175.0], ["M9", 92.16, 175.0], ["M9", 100.16, 175.0], ["M9", 148.16, 175.0],
  ["M9", 156.16, 175.0], ["M9", 196.16, 175.0], ["M9", 204.16, 175.0], ["M9", 244.16, 175.0], ["M9", 252.16, 175.0],
  ["M9", 292.16, 175.0], ["M9", 300.16, 175.0], ["M9", 348.16, 175.0], ["M9", 356.16, 175.0], ["M9", 396.16, 175.0],
  ["M9", 404.16, 175.0], ["M9", 444.16, 175.0], ["M9", 452.16, 175.0], ["M9", 492.16, 175.0], ["M9", 500.16, 175.0],
  ["M9", 548.16, 175.0], ["M9", 556.16, 175.0], ["M9", 596.16, 175.0], ["M9", 604.16, 175.0], ["M9", 644.16, 175.0],
  ["M9", 652.16, 175.0], ["M9", 692.16, 175.0], ["M9", 700.16, 175.0],
]
