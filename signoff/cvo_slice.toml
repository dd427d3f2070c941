include = "signoff/cvo_slice.limits.toml"
design = "designs/cvo_slice.json"

[files]
synth = "build/cvo_slice/1_synth.v"
odb = "build/cvo_slice/6_final.odb"
gds = "build/cvo_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cvo_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cvo_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Bit 20 of merged[0] in the dot array (merged[41] as the check names the
# flattened array): synthesis finds its input constant 1 ("Setting constant
# 1-bit at position 20 on $driver$merged[0]" in the synthesis log) and
# removes the register. On slice build 1's netlist the check passed without
# this entry; on build 2's, from the same synthesized netlist, it found no
# partner for the register and could not prove partial[20], which it feeds.
[[retimed]]
registers = ["u_dot_array.merged[41]"]
reason = "synthesis ties the register to its constant input, 1, and removes it"

# Port budgets of the slice, from the top's channel registers on either side
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Slice-level bench
[[extra_bench]]
top = "cvo_slice_tb"
files = ["tb/cvo_tb_pkg.sv", "tb/cvo_slice_tb.sv"]
plusargs = ["+test=stripes", "+test=stripes +seed=3 +lead=4 +gaps=30", "+test=resets"]
