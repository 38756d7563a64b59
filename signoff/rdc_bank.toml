include = ["signoff/rdc_bank.limits.toml", "signoff/rdc_bank.timing.toml"]
design = "designs/rdc_bank.json"

[files]
synth = "build/rdc_bank/synth.v"
odb = "build/rdc_bank/final.odb"
gds = "build/rdc_bank/final.gds"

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

# fields that the interface fixes
[[allow]]
what = "constant_output"
names = ["rsp_status[1]"]
reason = "a bank answers a hit (000), a poisoned set (100) or a victim entry (001); 010 and 011 come from the tracker"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for the partitions' common scan ports; only the top's reset bypass uses it"

# full load is the workload's sustained window
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
