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

# fields that the interface fixes or ignores (eirene-rdc interface, sections Home-agent request,
# Home-agent response, Memory channel and Registers)
[[allow]]
what = "constant_output"
names = ["ha_rsp_data[34]", "ha_rsp_data[35]", "ha_rsp_data[36]", "ha_rsp_data[37]",
  "ha_rsp_data[38]", "ha_rsp_data[39]", "ha_rsp_data[40]", "ha_rsp_data[41]", "ha_rsp_data[42]",
  "ha_rsp_data[43]", "ha_rsp_data[44]", "ha_rsp_data[45]", "ha_rsp_data[46]", "ha_rsp_data[47]"]
reason = "bits [47:34] of a response are zero by the response format"

[[allow]]
what = "constant_output"
names = ["mc_cmd_data[54]", "mc_cmd_data[55]", "mc_cmd_data[56]", "mc_cmd_data[57]",
  "mc_cmd_data[58]", "mc_cmd_data[59]", "mc_cmd_data[60]", "mc_cmd_data[61]", "mc_cmd_data[62]"]
reason = "bits [62:54] of a memory command are zero by the command format"

[[allow]]
what = "unread_input"
names = ["ha_req_data[13]", "ha_req_data[14]", "ha_req_data[15]", "ha_req_data[16]",
  "ha_req_data[17]"]
reason = "the slice bits addr[4:0] of a request are ignored: the slice is chosen before the block"

[[allow]]
what = "unread_input"
names = ["reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]",
  "reg_wdata[29]", "reg_wdata[30]"]
reason = "no writable register field lies in bits [30:19]: ERR_INJECT ends at bit 18, ECC_LOG's clear is bit 31 and SENS_CFG takes [3:0]"

# full load is the workload's sustained window
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
