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
# The outside takes 55% of the period on every partition port, except free_count, whose output budget the flat
# timing run moved to 640 ps (the plan, Budgets before and after rebudget).

[[timing.port]]
name = ["free_count"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
