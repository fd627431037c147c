include = "signoff/llrc_aligner.limits.toml"
design = "designs/llrc_aligner.json"

[files]
synth = "build/llrc_aligner/synth.v"
odb = "build/llrc_aligner/final.odb"
gds = "build/llrc_aligner/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/llrc_aligner_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llrc_aligner_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# PORT BUDGETS
# The rebudget on flat timing of make signoff at 2c79358 (design plan, Port budgets), as in the SDC.

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [-0.009, 0.370]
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
input_ns = [-0.025, 0.489]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [-0.005, 0.528]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_page_valid", "rb_page_last"]
modes = ["func"]
input_ns = [-0.002, 0.567]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_page_data"]
modes = ["func"]
input_ns = [-0.011, 0.683]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_page_ready"]
modes = ["func"]
output_ns = [0.011, 0.646]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_valid"]
modes = ["func"]
input_ns = [-0.024, 0.567]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_cfg"]
modes = ["func"]
input_ns = [-0.003, 0.616]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_last"]
modes = ["func"]
input_ns = [-0.034, 0.549]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_data"]
modes = ["func"]
input_ns = [-0.024, 0.624]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_ready"]
modes = ["func"]
output_ns = [-0.036, 0.557]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ix_valid", "ix_last", "ix_kind", "ix_data"]
modes = ["func"]
output_ns = [-0.025, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["llr_credit", "ring_free"]
modes = ["func"]
input_ns = [-0.021, 0.357]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [-0.009, 2.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.058, 3.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [-0.025, 3.405]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [-0.005, 3.361]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_page_valid", "rb_page_last"]
modes = ["shift"]
input_ns = [-0.002, 3.367]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_page_data"]
modes = ["shift"]
input_ns = [-0.011, 3.437]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_page_ready"]
modes = ["shift"]
output_ns = [0.011, 3.479]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_valid"]
modes = ["shift"]
input_ns = [-0.024, 3.399]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_cfg"]
modes = ["shift"]
input_ns = [-0.003, 3.434]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_last"]
modes = ["shift"]
input_ns = [-0.034, 3.382]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_data"]
modes = ["shift"]
input_ns = [-0.024, 3.392]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["rb_sense_ready"]
modes = ["shift"]
output_ns = [-0.036, 3.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ix_valid", "ix_last", "ix_kind", "ix_data"]
modes = ["shift"]
output_ns = [-0.025, 2.521]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["llr_credit", "ring_free"]
modes = ["shift"]
input_ns = [-0.021, 2.413]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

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

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["rb_page_last"]
reason = "the interface specification makes rb_page_last informative only: the aligner counts page beats itself, and the port stays for the read buffer's protocol"
