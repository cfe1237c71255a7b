include = "signoff/bratsk_psu.limits.toml"
design = "eco/design.json"
patience = 4.0

[files]
synth = "build/eco/results/1_2_yosys.v"
odb = "build/eco/results/6_final.odb"
gds = "build/eco/results/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_channel_input.busy", "u_channel_input.full"]
reason = "four-phase handshake of each channel buffer, two-stage synchronizer in each direction"

[[crossing]]
scheme = "reset"
from = ["rst_n", "dmp_rst_n"]
modes = ["func"]
reason = "each reset port passes a two-stage synchronizer in every domain that it resets, and test mode takes the port directly"

[[crossing]]
scheme = "qualified"
from = ["u_channel_input.hold_log2n", "u_channel_input.hold_k", "u_channel_input.hold_list_size", "u_channel_input.hold_crc_type", "u_channel_input.hold_halve", "u_channel_input.hold_tag", "u_channel_input.hold_crc_select", "u_channel_input.hold_send_failed", "u_channel_input.hold_interleave", "u_channel_input.hold_crc_ones", "u_channel_input.hold_rnti", "u_channel_input.hold_dropped", "u_channel_input.sequence_number"]
reason = "header, configuration and sequence number of a buffer, written by the demapper domain only while the buffer is neither full nor busy, and read by the core only while it sees the synchronized full flag high, when it takes the buffer; the halving flag is also taken with every buffer read, which the core issues only to a buffer that it holds or has taken"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin and stitches eight chains by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where chain 0 passes from the dmp_clk flops to the clk flops"

# ECO ON THE ROUTED BASE
# The cells that the ECO stage adds or moves go under except, by the names
# that the check prints.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["u_channel_input.read_halve_q*"]
reason = "the revision is an ECO on the routed base, so macros, clock tree, pins and outline stay, and at most 200 cells are added or moved; the halving flag flop is the one change to the clock tree, a new sink on a leaf of clk, and joins a scan chain. Its next-state gates and the halving lanes are added cells, which no kept item forbids, and the spacers around them are fill, which the check does not compare, so neither is listed"

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 200

[[goal]]
figure = "eco_cells"                   # every cell that the ECO touches
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 200

[[goal]]
figure = "nets_rerouted"               # the 207 nets whose pins change, and one neighbour for each
max = 414
