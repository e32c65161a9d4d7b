include = "signoff/mau_slice.limits.toml"
design = "designs/mau_slice.json"

[files]
synth = "build/mau_slice/1_synth.v"
def = "build/mau_slice/6_final.def"
gds = "build/mau_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mau_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# SLICE PORT BUDGETS
# Derived in the Interface note, section Port budgets, and used unchanged by all four instances.
[[timing.port]]
name = "hdr_in_data*"
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = "key_write"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "hdr_in_enable"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "hdr_in_write"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "key_sel*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "act_slice*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "key_cand*"
modes = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "probe_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "hit_*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "hdr_out_data*"
modes = ["func"]
output_ns = [0.0, 0.460]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.0, 0.540]
driver = "BUFx6f_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

# SCAN SHIFT
# At 4 ns every port keeps at least 100 ps; the SDC gives each its
# functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# DRIVERS AND LOADS
# The top drives the slice's inputs from repeaters; header out bits run
# across the next slice before the top buffers them.
[[timing.port]]
name = "hdr_out_data*"
load_ff = 40

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# The slice is tested where it stands, in the top's testbench, which also
# needs the top's memories.
[[macro]]
name = "fakeram7_256x256"
model = ["models/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]
