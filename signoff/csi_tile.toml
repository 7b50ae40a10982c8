# csi_tile sign-off
include = "signoff/csi_tile.limits.toml"
design = "designs/csi_tile.json"
patience = 2

[files]
synth = "build/csi_tile/synth/csi_tile.v"
odb = "build/csi_tile/final/csi_tile.odb"
gds = "build/csi_tile/final/csi_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/csi_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csi_tile_shift.sdc"]

# The SRAMs stand in the top around the tile, and the top's bench tests the tile where it stands.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the four chains after global placement; the RTL ties scan_out low"

# Port budgets, derived in the functional SDC from the top's paths
[[timing.port]]
name = ["chain_in_*", "mem_rdata"]
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["chain_out_*"]
modes = ["func"]
input_ns = [0.0, 0.83]
output_ns = [0.0, 0.83]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["mem_raddr", "mem_ren", "mem_waddr", "mem_wen", "mem_wdata"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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
