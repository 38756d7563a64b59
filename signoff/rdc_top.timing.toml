[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/rdc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/rdc_top.sdc"]

[timing]
max_delay_ns = 0.943

# the functional ports keep their budgets while shifting
[[timing.port]]
name = ["ha_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["mc_*"]
modes = ["shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# test ports, derived in constraints/rdc_top.sdc
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "sens_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each taken into clk and sens_ref_clk by its own two-flop synchronizer"

# in shift, test mode hands both resets from the tester straight to the distribution pipelines,
# past the synchronizers; sign-off does not search crossings in a mode that only shifts chains

# droop alarm
[[crossing]]
scheme = "other"
from = ["u_sensor.alarm"]
reason = "the alarm is asynchronous and leaves unregistered for the chip's clock-stretch logic, bounded to 250 ps"

# code snapshot, sens_ref_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_sens_if.snap_toggle"]
reason = "toggle that announces a new snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_sens_if.snap_hold"]
reason = "snapshot held still until the clk side has taken it, loaded when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from = ["u_sens_if.snap_seen"]
reason = "acknowledge toggle that lets the sensor side reload the snapshot"

# sensor configuration, clk to sens_ref_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_sens_if.cfg_request"]
reason = "request toggle of a configuration transfer"

[[crossing]]
scheme = "qualified"
from = ["u_sens_if.cfg_value"]
reason = "configuration value held still from its request toggle until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_sens_if.cfg_seen"]
reason = "acknowledge toggle of a configuration transfer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into the chains after placement"
