[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/rdc_tracker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/rdc_tracker.sdc"]

# partition budgets, derived in constraints/rdc_tracker.sdc
[[timing.port]]
name = ["*"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into the chains after placement"
