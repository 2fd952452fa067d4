include = ["signoff/bawku_tg.limits.toml", "signoff/bawku_tg.bumps.toml"]
design = "$design"
patience = 3

# the flow's build folder; a trial layout is judged with -D build=NAME, and a
# copy of the sources with -D design=FILE
[vars]
build = "bawku_tg"
design = "design.json"

[files]
synth = "build/$build/synth.v"
def = "build/$build/6_final.def"
gds = "build/$build/6_final.gds"

# Power is judged in the sustained phase of the workload run, from 7,504 to
# 10,504 ns: core cycles 9,380 to 13,130, in which the two ports together take
# exactly one descriptor a cycle (3,750 in 3,750 cycles).
[power]
from_ns = 7504
to_ns = 10504

# 80% of release 1.2's 133.65 mW in that window
[[goal]]
figure = "power_mw"
max = 106.9

[[mode]]
name = "func"
sdc = ["constraints/bawku_tg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bawku_tg_shift.sdc"]

# scan chains, shift mode only, at 40% of the scan_clk period each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# netlist structure
[[allow]]
what = "unread_input"
names = ["west0_event[16]", "west0_event[17]", "west0_event[18]", "west0_event[19]",
    "west0_event[20]", "west0_event[21]", "west0_event[22]", "west0_event[23]", "west0_event[24]",
    "west0_event[25]", "west0_event[26]", "west0_event[27]", "west0_event[28]", "west0_event[29]",
    "west0_event[30]", "west0_event[31]", "west0_event[44]", "west0_event[45]", "west0_event[46]",
    "west0_event[47]", "west0_event[48]", "west0_event[49]", "west0_event[50]", "west0_event[51]",
    "west0_event[52]", "west0_event[53]", "west0_event[54]", "west0_event[55]", "west0_event[59]",
    "west1_event[16]", "west1_event[17]", "west1_event[18]", "west1_event[19]", "west1_event[20]",
    "west1_event[21]", "west1_event[22]", "west1_event[23]", "west1_event[24]", "west1_event[25]",
    "west1_event[26]", "west1_event[27]", "west1_event[28]", "west1_event[29]", "west1_event[30]",
    "west1_event[31]", "west1_event[44]", "west1_event[45]", "west1_event[46]", "west1_event[47]",
    "west1_event[48]", "west1_event[49]", "west1_event[50]", "west1_event[51]", "west1_event[52]",
    "west1_event[53]", "west1_event[54]", "west1_event[55]", "west1_event[59]"]
reason = "unused bits of the west event record (59, 55:44 and 31:16), which the interface manual defines as ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request", "u_ring_node.core_ack", "u_config.core_ready"]
reason = "the ring command's request and acknowledge and the core's ready flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each reset is asynchronous at its pin and synchronized into both domains"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame"]
reason = "the command words stay in the ring-side frame while the request is up, and the core loads them when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.response_data", "u_ring_node.response_status"]
reason = "the reply words stay in the core while the acknowledge is up, and the ring side loads them when the synchronized acknowledge rises; they have no reset, so a core reset, which the ring side sees two ring cycles late, leaves them as the finished command wrote them"
