include = ["signoff/mau.limits.toml", "signoff/mau_bumps.toml"]
design = "designs/mau.json"

[files]
synth = "build/mau/1_synth.v"
def = "build/mau/6_final.def"
gds = "build/mau/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/macros/fakeram7_256x256.sv"]

# The kit's model of this register file has other ports than its views.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "mau_slice"
lef = "build/mau_slice/mau_slice.lef"
gds = "build/mau_slice/6_final.gds"
lib = { slow = "build/mau_slice/mau_slice_ss.lib", fast = "build/mau_slice/mau_slice_ff.lib", typical = "build/mau_slice/mau_slice_tt.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mau.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mau_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Every read is answered OKAY, and addresses are of 32-bit words.
[[allow]]
what = "constant_output"
names = ["s_axi_rresp"]
reason = "reads are always answered OKAY (Interface note, Configuration registers)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "addresses are byte addresses of 32-bit words, and bits 1:0 are ignored (Interface note, Configuration registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin goes only to its own two-register synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode both reset pins drive their domains' resets directly, and are held during shift"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is tied for the whole of a test or of functional operation"

# TOP PORT BUDGETS BEYOND THE SPECIFICATION'S TABLE
[[timing.port]]
name = "cfg_phase"
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]

# SCAN SHIFT
# At 4 ns every port keeps at least 100 ps; the SDC gives each its
# functional budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
