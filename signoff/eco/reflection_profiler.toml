# The file keeps the design's name, so that the lock holds it to the locked
# limits. The name below is the one of its report, its rows in
# runs/signoff.csv and its own pending rows.
include = "signoff/reflection_profiler.limits.toml"
name = "reflection_profiler-functional"
design = "build/patched/design.json"
patience = 4

# The functional ECO is judged on the patched RTL and testbench (make
# patched), their synthesis (make patched-synth) and the database of the
# stage on top of 6_1_eco. -D build= judges another build folder.
[vars]
final = "6_2_functional"
build = "build/reflection_profiler"

[files]
synth = "$build/patched/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/$final.gds"

# what the functional ECO keeps of 6_1_eco
[frozen]
start = "$build/6_1_eco.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["functional_*", "_107858_", "_108810_", "_107862_", "_107866_", "_109638_", "u_history.word_count*", "u_canceller.group_lag*"]
reason = "the ECO adds the functional_* cells; _107858_ and _108810_ form the update's turn and update_waiting's hold from the queue-empty net, and take it with no removal requested; _107862_ and _107866_ issue the update and take the all-placed net widened by the overlap check; _109638_ holds place_group[1] and takes the issue in place of the turn; the word_count registers take their next state cleared by a resync; the group lag registers, which drive the added input buffers, take the SL flavor of the same footprint"
layers = ["M8", "M9"]

# the ECO's own targets: new cells in gaps, no cell of the release moved or
# removed, and only the group lag registers resized
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 30

[[goal]]
figure = "cells_removed"
max = 0

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# port drivers and loads, from the specification's derivation
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan ports in functional mode, a quarter of the fastest period outside the
# block; the constraints give each chain a quarter of its own clock's period,
# which is no less
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2353]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2353]

# scan shift: a quarter of the 10 ns shift period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# clock-domain crossings, each as the specification's Crossings section gives it
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_write_sync.data_in[*]_reg", "u_registers.acknowledge_toggle_reg", "u_registers.done_toggle_reg", "u_ring.request_toggle_reg"]
reason = "the lanes' Gray write pointers into the core, and the ring handshake's request, acknowledge and done toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_reg", "ring_reset_reg", "u_core_reset_sync.first_stage_reg", "u_lane*_reset_sync.first_stage_reg", "u_lane*_reset_sync.reset_out_reg", "u_ring_reset_sync.first_stage_reg"]
reason = "rst_n is asserted asynchronously and released by each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_reg", "ring_reset_reg", "u_lane*.lane_running_reg", "u_word.resync_request_reg"]
reason = "the core's resync request and the domains' reset outputs clear other domains' reset synchronizers, and a lane's running flag is cleared with its reset and synchronized into the core"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.entries[*]_reg"]
reason = "lane FIFO entries are read only after their Gray write pointer has crossed the synchronizer, and stay unchanged until the reader has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_read_reg", "u_ring.request_data[*]_reg", "u_ring.request_address[*]_reg"]
reason = "a ring request's command, address and data are held from before the request toggle until the acknowledge toggle returns"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data[*]_reg", "u_registers.read_tag[*]_reg"]
reason = "read data and tag are held in the core from before the done toggle until the next read request"
