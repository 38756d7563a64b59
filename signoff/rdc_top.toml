include = ["signoff/rdc_top.limits.toml", "signoff/rdc_top.timing.toml"]
design = "designs/rdc_top.json"

[files]
synth = "build/rdc_top/synth.v"
odb = "build/rdc_top/final.odb"
gds = "build/rdc_top/final.gds"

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

[[macro]]
name = "rdc_bank"
lef = "build/rdc_bank/rdc_bank.lef"
gds = "build/rdc_bank/final.gds"
lib = { slow = "build/rdc_bank/rdc_bank_slow.lib", typical = "build/rdc_bank/rdc_bank_typical.lib", fast = "build/rdc_bank/rdc_bank_fast.lib" }

[[macro]]
name = "rdc_tracker"
lef = "build/rdc_tracker/rdc_tracker.lef"
gds = "build/rdc_tracker/final.gds"
lib = { slow = "build/rdc_tracker/rdc_tracker_slow.lib", typical = "build/rdc_tracker/rdc_tracker_typical.lib", fast = "build/rdc_tracker/rdc_tracker_fast.lib" }

# full load is the workload's sustained window
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
