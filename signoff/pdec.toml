include = "signoff/pdec.limits.toml"
design = "design.json"
# The flat block has about 133,000 cells with the clock tree and repair, so every tool gets three times its
# usual time.
patience = 3

[files]
synth = "build/synth/pdec.v"
odb = "build/final/pdec.odb"
gds = "build/final/pdec.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/pdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pdec_shift.sdc"]

# MACROS
# The kit's fakeregfile models have other ports and its fakeram model ORs writes, so our own models stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# PLATFORM
# The setup stage writes the technology LEF without M8, M9 and their vias.
[platform]
lef = ["build/platform/asap7_tech_1x_201209.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# CORNERS
# Extraction reads the setup stage's rules for the seven-layer stack. With the kit's ten-layer rules on this
# stack, OpenRCX looks up the wrong layer pair's tables and reads the ground capacitance of M3 to M5 10 to 20%
# low, which made setup at SS look 18 ps better than it is on the worst path.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/platform/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/platform/rcx_patterns.rules"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a scan control that no logic in the block reads, since scan_en alone drives the scan flops and clock gates"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer on their own ungated clock"

[[crossing]]
scheme = "synchroniser"
from = ["ring_regs.ctrl_enable"]
to = ["handshake.enable_sync_flops.sync_stage1"]
reason = "CTRL.enable is a level that the core takes through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ring_regs.*", "handshake.ack"]
to = ["*sync_stage1*"]
reason = "the handshake request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring_regs.*", "core_regs.snapshot_*"]
reason = "the request payload is held while the request is high and the snapshot while the acknowledge is high, and each is taken only after the synchronized edge"

# POWER
# Power and drop are taken over sustained decoding, between the workload's busy figures. The macro figures are
# estimates, since the kit's SRAM views carry no power.
[power]
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"
macro_mw = { fakeregfile_64x64 = 1.5, fakeregfile_128x64 = 2.0, fakeram_256x64 = 2.5 }
