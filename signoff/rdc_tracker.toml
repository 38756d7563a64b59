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

# full load is the workload's sustained window
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
