# Katabatic-RE top with its eight hardened tiles
# Feed points on the bumps, from the floorplan (flow/katabatic/bumps.tcl)
include = ["signoff/katabatic.limits.toml", "flow/katabatic/power_sources.toml"]
design = "designs/katabatic.json"
patience = 4

[files]
synth = "build/katabatic/results/asap7/katabatic/base/1_2_yosys.v"
odb = "build/katabatic/results/asap7/katabatic/base/6_final.odb"
gds = "build/katabatic/results/asap7/katabatic/base/6_final.gds"

# The top is laid out against its routing abstract of the tile, whose M5 blockage covers only the
# pin band, while a top-level M5 blockage covers the rest of each tile (flow/katabatic/routing_abstract.tcl).
[[macro]]
name = "rate_tile"
lef = "build/katabatic/views/rate_tile.lef"
gds = "build/rate_tile/results/asap7/rate_tile/base/6_final.gds"
lib = { slow = "build/rate_tile/views/rate_tile_slow.lib", fast = "build/rate_tile/views/rate_tile_fast.lib", typical = "build/rate_tile/views/rate_tile_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/katabatic_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/katabatic_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en and test_mode low"

# Shift mode: every port at 30% of the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[allow]]
what = "unread_input"
names = ["rp_wdata[6]", "rp_wdata[7]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]", "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]", "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]", "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "reserved bits of the register map: every register takes rp_wdata[5:0] and [11:8], and writes ignore the rest (doc/interface.rst)"

# Crossings between the register and core domains, and the scan pins in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_sync.acknowledge_q", "u_reg_sync.request_q"]
reason = "four-phase handshake between the register and core domains, two stages each way"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_clk_rst.u_reg_reset_sync.u_stage1"]
reason = "asynchronous pin; both edges pass the two-flop synchronizer and the register domain's reset register"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clk_rst.u_core_reset_sync.u_stage1"]
reason = "asynchronous pin; both edges pass the two-flop synchronizer and the core domain's reset register"

[[crossing]]
scheme = "qualified"
from = ["u_reg_sync.launch_qp", "u_reg_sync.launch_init", "u_reg_sync.launch_shift"]
to = ["u_reg_sync.copy_qp", "u_reg_sync.copy_init", "u_reg_sync.copy_shift"]
reason = "changes only when the register side raises a request; the core copy's clock gate opens at the rise of the synchronized request, out of core reset, two or more core cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_reg_sync.snapshot_stale", "u_reg_sync.snapshot_overflow"]
to = ["u_reg_sync.status_stale", "u_reg_sync.status_overflow"]
reason = "changes only while the acknowledge is low: at a capture, in the core cycle in which the acknowledge rises, and while the core is in reset with its synchronized request and acknowledge both low, when it takes the cleared counters; the status registers' clock gate opens on the synchronized acknowledge, two or more reg_clk cycles after it rose, and the acknowledge falls only after the synchronized request has fallen, two or more core cycles after the status registers took the snapshot"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_tile[*].scan_in"]
reason = "scan_en is low in functional mode, so no scan flop captures its SI and the scan inputs are not observed"

# Deliberate faults that the bench must catch: the commit link's hold-off and slice rules (R15),
# the core copy's timing against the write count, and the counter snapshot's power-up contents
# (caught from a start with every register at one, which only make check-bench-starts gives)
[[fault]]
patch = "tests/cases/bench/ready_one_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench/ready_follows_first.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench/first_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench/copy_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/bench/snapshot_unloaded.patch"
command = "make check-bench-starts"
says = "with the core held in reset since power-up"
