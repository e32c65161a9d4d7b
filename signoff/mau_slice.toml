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

# Bits 43:32 of each instruction are zero in the format, so the slice
# reads none of them.
[[allow]]
what = "unread_input"
names = [
  "act_word0[32]", "act_word0[33]", "act_word0[34]", "act_word0[35]", "act_word0[36]", "act_word0[37]",
  "act_word0[38]", "act_word0[39]", "act_word0[40]", "act_word0[41]", "act_word0[42]", "act_word0[43]",
  "act_word0[96]", "act_word0[97]", "act_word0[98]", "act_word0[99]", "act_word0[100]", "act_word0[101]",
  "act_word0[102]", "act_word0[103]", "act_word0[104]", "act_word0[105]", "act_word0[106]", "act_word0[107]",
  "act_word0[160]", "act_word0[161]", "act_word0[162]", "act_word0[163]", "act_word0[164]", "act_word0[165]",
  "act_word0[166]", "act_word0[167]", "act_word0[168]", "act_word0[169]", "act_word0[170]", "act_word0[171]",
  "act_word0[224]", "act_word0[225]", "act_word0[226]", "act_word0[227]", "act_word0[228]", "act_word0[229]",
  "act_word0[230]", "act_word0[231]", "act_word0[232]", "act_word0[233]", "act_word0[234]", "act_word0[235]",
  "act_word1[32]", "act_word1[33]", "act_word1[34]", "act_word1[35]", "act_word1[36]", "act_word1[37]",
  "act_word1[38]", "act_word1[39]", "act_word1[40]", "act_word1[41]", "act_word1[42]", "act_word1[43]",
  "act_word1[96]", "act_word1[97]", "act_word1[98]", "act_word1[99]", "act_word1[100]", "act_word1[101]",
  "act_word1[102]", "act_word1[103]", "act_word1[104]", "act_word1[105]", "act_word1[106]", "act_word1[107]",
  "act_word1[160]", "act_word1[161]", "act_word1[162]", "act_word1[163]", "act_word1[164]", "act_word1[165]",
  "act_word1[166]", "act_word1[167]", "act_word1[168]", "act_word1[169]", "act_word1[170]", "act_word1[171]",
  "act_word1[224]", "act_word1[225]", "act_word1[226]", "act_word1[227]", "act_word1[228]", "act_word1[229]",
  "act_word1[230]", "act_word1[231]", "act_word1[232]", "act_word1[233]", "act_word1[234]", "act_word1[235]",
]
reason = "bits 43:32 of every instruction slot are zero by the instruction format (Interface note, section Instruction)"

# SLICE PORT BUDGETS
# Derived in the Interface note, section Port budgets, and used unchanged by all four instances.
# Hold budgets are 20 ps on inputs that a top register launches and 10 ps on those fed from a top port.
# Scan shift keeps them, because the same top registers and port buffers launch those inputs there.
[[timing.port]]
name = "hdr_in_data*"
modes = ["func", "shift"]
input_ns = [0.010, 0.480]

[[timing.port]]
name = "key_write"
modes = ["func", "shift"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.010, 0.300]

[[timing.port]]
name = "hdr_in_enable"
modes = ["func", "shift"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "hdr_in_write"
modes = ["func", "shift"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "key_sel*"
modes = ["func", "shift"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "act_valid"
modes = ["func", "shift"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "act_slice*"
modes = ["func", "shift"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "key_cand*"
modes = ["func", "shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "probe_*"
modes = ["func", "shift"]
input_ns = [0.020, 0.400]

[[timing.port]]
name = "hit_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "act_*"
modes = ["func", "shift"]
input_ns = [0.020, 0.450]

[[timing.port]]
name = "hdr_out_data*"
modes = ["func", "shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "out_free"
modes = ["func", "shift"]
input_ns = [0.020, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 0.300]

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
