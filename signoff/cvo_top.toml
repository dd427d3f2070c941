include = ["signoff/cvo_top.limits.toml", "signoff/cvo_top.power.toml"]
design = "designs/cvo_top.json"
# The top holds eight slices over 0.35 mm2, so every tool gets three times its time.
patience = 3

[files]
synth = "build/cvo_top/1_synth.v"
odb = "build/cvo_top/6_final.odb"
gds = "build/cvo_top/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "cvo_slice"
lef = "build/cvo_slice/cvo_slice.lef"
gds = "build/cvo_slice/6_final.gds"
lib = { slow = "build/cvo_slice/cvo_slice_slow.lib", fast = "build/cvo_slice/cvo_slice_fast.lib", typical = "build/cvo_slice/cvo_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cvo_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cvo_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Scan ports in functional mode, and every port in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
