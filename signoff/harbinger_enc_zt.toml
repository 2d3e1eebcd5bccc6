include = "signoff/harbinger_enc.limits.toml"
# revision 1 (zero-tree signaling), the frozen tree with the patches of eco/ under build/zt (make zt-cases)
design = "build/zt/design.json"
patience = 3

[vars]
results = "build/zt/orfs/results/asap7/harbinger_enc/base"

# the ECO's database and GDS (make zt-final), and revision 1 synthesized with the flow's settings (make zt-synth)
[files]
synth = "build/zt/orfs/results/asap7/harbinger_enc/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Revision 1 is an ECO on revision 0's routed database. It adds no flip-flop, and moves no macro,
# pin or clock-tree cell.
[frozen]
start = "build/orfs/results/asap7/harbinger_enc/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["build/zt/tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/zt/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/zt/tb/models/fakeram7_256x32.v"]

[[allow]]
what = "constant_output"
names = ["cod_tkeep[0]", "cod_tkeep[1]", "cod_tkeep[2]", "cod_tkeep[3]", "cod_tkeep[4]", "cod_tkeep[5]", "cod_tkeep[6]", "cod_tkeep[7]"]
reason = "every beat holds at least its first word, so the low half of cod_tkeep is always set"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "ring_scan_*"]
stage = "layout"
reason = "scan is inserted by the flow after synthesis; the RTL leaves scan_in unread and ties the scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.toggle", "u_regs.toggle", "u_ring_node.request", "u_clear_ack.stage2"]
reason = "command and response toggles, the ring node's clear request and its acknowledge, each through a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
reason = "the core's reset crosses to the ring node as a level through a two-flop sync_bit; the ring reset itself does not cross"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command"]
to = ["u_regs.config_error", "u_regs.config_stripe_rows", "u_regs.frame_error", "u_regs.line_error", "u_regs.response", "u_regs.toggle", "u_regs.written", "clknet_0__093302_.ENA"]
reason = "the command word has its own register, loaded or cleared only together with the command toggle and held until the core's toggle has come back, and the registers act only on the synchronized toggle; the clock gate that synthesis gives u_regs.response (_173814_, which sign-off names by its buffered output clknet_0__093302_ on the routed layout) enables on the command's write bit and address only while a command is pending"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response"]
to = ["u_ring_node.packet"]
reason = "the response word is held while its toggle crosses, and the ring node loads it only on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, asserted at any time, each through its own two-flop reset_sync"
