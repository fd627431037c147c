include = "signoff/llrc_slice.limits.toml"
design = "designs/llrc_slice.json"

[files]
synth = "build/llrc_slice/synth.v"
odb = "build/llrc_slice/final.odb"
gds = "build/llrc_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/llrc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrc_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# PORT BUDGETS
# The rebudget on flat timing of make signoff at 2c79358 (design plan, Port budgets), as in the SDC.

[[timing.port]]
name = ["rst_n", "slice_id"]
modes = ["func"]
input_ns = [0.015, 0.563]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.000, 0.489]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [-0.002, 0.489]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.006, 0.734]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ix_valid", "ix_last", "ix_kind", "ix_data"]
modes = ["func"]
input_ns = [-0.011, 0.506]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["llr_valid", "llr_last"]
modes = ["func"]
output_ns = [-0.037, 0.506]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["llr_data"]
modes = ["func"]
output_ns = [-0.063, 0.427]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["llr_pop"]
modes = ["func"]
input_ns = [0.016, 0.493]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bit_valid", "bit_last", "bit_fail", "bit_data"]
modes = ["func"]
input_ns = [-0.013, 0.502]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["free_count"]
modes = ["func"]
output_ns = [-0.016, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ev_valid", "ev_entry", "ev_bit", "ev_gen", "ev_credit"]
modes = ["func"]
output_ns = [-0.055, 0.514]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ev_in_valid", "ev_in_entry", "ev_in_bit", "ev_in_gen", "ev_credit_in"]
modes = ["func"]
input_ns = [-0.013, 0.467]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bc_valid", "bc_entry", "bc_llr"]
modes = ["func"]
output_ns = [-0.051, 0.461]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bc_in_valid", "bc_in_entry", "bc_in_llr"]
modes = ["func"]
input_ns = [-0.009, 0.537]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n", "slice_id"]
modes = ["shift"]
input_ns = [0.015, 2.618]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.042, 3.376]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [-0.002, 3.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [-0.006, 3.567]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ix_valid", "ix_last", "ix_kind", "ix_data"]
modes = ["shift"]
input_ns = [-0.011, 2.562]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["llr_valid", "llr_last"]
modes = ["shift"]
output_ns = [-0.037, 2.562]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["llr_data"]
modes = ["shift"]
output_ns = [-0.063, 2.482]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["llr_pop"]
modes = ["shift"]
input_ns = [0.016, 2.549]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bit_valid", "bit_last", "bit_fail", "bit_data"]
modes = ["shift"]
input_ns = [-0.013, 2.558]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["free_count"]
modes = ["shift"]
output_ns = [-0.016, 2.521]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ev_valid", "ev_entry", "ev_bit", "ev_gen", "ev_credit"]
modes = ["shift"]
output_ns = [-0.055, 2.570]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ev_in_valid", "ev_in_entry", "ev_in_bit", "ev_in_gen", "ev_credit_in"]
modes = ["shift"]
input_ns = [-0.013, 2.523]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bc_valid", "bc_entry", "bc_llr"]
modes = ["shift"]
output_ns = [-0.051, 2.516]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["bc_in_valid", "bc_in_entry", "bc_in_llr"]
modes = ["shift"]
input_ns = [-0.009, 2.593]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
