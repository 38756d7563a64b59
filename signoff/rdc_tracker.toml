include = ["signoff/rdc_tracker.limits.toml", "signoff/rdc_tracker.timing.toml"]
design = "designs/rdc_tracker.json"

[files]
synth = "build/rdc_tracker/synth.v"
odb = "build/rdc_tracker/final.odb"
gds = "build/rdc_tracker/final.gds"

# the kit's models of these macros do not match their LEF pins, and fakeram ORs its writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "pm_sensor"
lef = "views/pm_sensor.lef"
lib = { slow = "views/pm_sensor_ss.lib", typical = "views/pm_sensor_tt.lib", fast = "views/pm_sensor_ff.lib" }
model = ["tb/models/pm_sensor.sv"]

# stat_busy is a partition port that the top's bench cannot see
[[extra_bench]]
top = "rdc_trk_tb"
files = ["tb/rdc_trk_tb.sv"]
plusargs = ["+test=busy"]

# full load is the workload's sustained window
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# fields that the interface fixes (Interface, Memory channel and Partition ports)
[[allow]]
what = "constant_output"
names = ["mc_data[54]", "mc_data[55]", "mc_data[56]", "mc_data[57]", "mc_data[58]", "mc_data[59]",
  "mc_data[60]", "mc_data[61]", "mc_data[62]"]
reason = "command bits 62 to 54 are zero"

[[allow]]
what = "constant_output"
names = ["cpl_status[1]", "cpl_status[2]"]
reason = "a completion comes from the writeback queue (010) or from memory (011), never poisoned"

[[allow]]
what = "unread_input"
names = ["mc_rsp_data[19]", "mc_rsp_data[20]", "mc_rsp_data[21]",
  "mc_rsp_data[22]", "mc_rsp_data[23]", "mc_rsp_data[24]", "mc_rsp_data[25]", "mc_rsp_data[26]",
  "mc_rsp_data[27]", "mc_rsp_data[28]", "mc_rsp_data[29]", "mc_rsp_data[30]", "mc_rsp_data[31]"]
reason = "response bits 31 to 19 are unused"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for the partitions' common scan ports; only the top's reset bypass uses it"
