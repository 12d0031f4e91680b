include = "signoff/isernia.limits.toml"
design = "design.json"

[files]
synth = "build/synth/isernia.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[platform]
lef = ["build/kit/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# the seven-layer stack has its own extraction rules, written by the stack script
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# The start is the level's pin table written as a DEF by make (the die, rows
# over the core and every signal pin). It holds one unconnected cell only
# because the check needs a cell in its start.
[frozen]
start = "build/pins/start.def"
keep = ["pins", "outline"]
reason = "the chip has placed the block by release 1.4's outline and pins, which a new netlist must not move"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_build_tdata[80]", "s_build_tdata[81]", "s_build_tdata[82]", "s_build_tdata[83]",
         "s_build_tdata[84]", "s_build_tdata[85]", "s_build_tdata[86]", "s_build_tdata[87]",
         "s_build_tdata[88]", "s_build_tdata[89]", "s_build_tdata[90]", "s_build_tdata[91]",
         "s_build_tdata[92]", "s_build_tdata[93]", "s_build_tdata[94]", "s_build_tdata[95]",
         "s_build_tdata[96]", "s_build_tdata[97]", "s_build_tdata[98]", "s_build_tdata[99]",
         "s_build_tdata[100]", "s_build_tdata[101]", "s_build_tdata[102]", "s_build_tdata[103]",
         "s_build_tdata[104]", "s_build_tdata[105]", "s_build_tdata[106]", "s_build_tdata[107]",
         "s_build_tdata[108]", "s_build_tdata[109]", "s_build_tdata[110]", "s_build_tdata[111]",
         "s_build_tdata[112]", "s_build_tdata[113]", "s_build_tdata[114]", "s_build_tdata[115]",
         "s_build_tdata[116]", "s_build_tdata[117]", "s_build_tdata[118]", "s_build_tdata[119]",
         "s_build_tdata[120]", "s_build_tdata[121]", "s_build_tdata[122]", "s_build_tdata[123]",
         "s_build_tdata[124]", "s_build_tdata[125]", "s_build_tdata[126]", "s_build_tdata[127]"]
reason = "no beat kind has a field above bit 79 of the build stream; the bits are ignored"

# scan shift: the stream ports are held still by the tester, and test_mode
# bypasses the two domain reset synchronizers
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["s_build_tdata", "s_build_tuser", "s_build_tlast", "s_build_tvalid",
        "s_probe_tdata", "s_probe_tkeep", "s_probe_tlast", "s_probe_tvalid",
        "m_result_tready", "rst_n", "ring_rst_n"]
reason = "in scan shift the tester holds the stream ports and the resets still"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_ring.ack"]
reason = "four-phase handshake between the ring and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_ring.down_key", "u_ring.down_partition", "u_ring.down_clear"]
reason = "configuration payload, loaded one ring cycle before req rises and held until ack has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.up_status"]
reason = "status copy, loaded in the core as ack rises and held until the ring has taken it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_active_sync.meta"]
reason = "ring reset pin into the core clock, for the clear of the probe batch state"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized into its own domain"

[[mode]]
name = "func"
sdc = ["constraints/isernia_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isernia_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
