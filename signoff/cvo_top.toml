include = ["signoff/cvo_top.limits.toml", "signoff/cvo_top.power.toml"]
design = "designs/cvo_top.json"
# The top holds eight slices over 0.35 mm2, so every tool gets three times its time.
patience = 3

# Each slice draws its own sign-off run's power (41.886 mW, workload at TT,
# in runs/signoff.csv), since its timing views carry no power.
[power]
macro_mw.cvo_slice = 41.9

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

# AHB-Lite inputs that the register file does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers NONSEQ and SEQ alike and IDLE and BUSY alike, so htrans[1] alone decides whether a transfer is valid"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field reaches above bit 26 (the FRAME_SIZE height, bits 26 to 16), so writes ignore bits 31 to 27"

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_fabric are unrelated. Each configuration transfer is a
# four-phase handshake: a request from clk_fabric and an acknowledge from
# clk_core, each through a two-stage synchronizer, with the data held still
# on the launching side for the whole handshake.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_commit_handshake.request", "u_ahb_regs.u_snapshot_handshake.request", "u_config_core.commit_acknowledge", "u_config_core.snapshot_acknowledge"]
reason = "the handshakes' request and acknowledge, each a single register into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.commit_ratio", "u_ahb_regs.commit_margin", "u_ahb_regs.commit_width", "u_ahb_regs.commit_height"]
reason = "the commit's held set, loaded only while the fabric side of the handshake is idle and the acknowledge is low; the core takes it on commit_take, which follows the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_core.snapshot_results", "u_config_core.snapshot_occluded", "u_config_core.snapshot_status", "u_config_core.snapshot_width", "u_config_core.snapshot_height"]
reason = "the snapshot's held set, which changes with the acknowledge; the fabric side copies it only once the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_fabric_sync.stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through the clk_core reset synchronizer; the fabric side of the handshakes sees the pin through a clk_fabric synchronizer of its own; test mode bypasses both"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.stage1"]
modes = ["func"]
reason = "asynchronous assertion, release through the clk_fabric reset synchronizer; test mode bypasses it"
