include = "signoff/bipred_search.limits.toml"
design = "eco/design.json"

# Erratum 1 in the metal layers of the base at commit f86947c, where this configuration runs.
# The sources are that base's with the patches in eco/, in the copy build/eco/src, whose
# synthesis is the new netlist.
[files]
synth = "build/eco/src/build/synth/1_synth.v"
odb = "build/eco/final/6_final.odb"
gds = "build/eco/final/6_final.gds"

# The base's final database, rebuilt in the same make
[frozen]
start = "build/final/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO: spare cells take the new logic, and only the changed nets are routed again"

# No standard cell may be added, removed, resized or moved by the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Scan flops replace the plain ones after synthesis and are stitched into eight chains after placement.
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after synthesis and stitches eight chains by location after detailed placement, from scan_in to scan_out; scan_enable and test_mode stay low in functional operation"

# Request bits 92 to 72 are reserved in every beat kind and ignored by the block, so synthesis
# removes their pin registers.
[[allow]]
what = "unread_input"
names = ["md_req_data[72]", "md_req_data[73]", "md_req_data[74]", "md_req_data[75]", "md_req_data[76]", "md_req_data[77]", "md_req_data[78]", "md_req_data[79]", "md_req_data[80]", "md_req_data[81]", "md_req_data[82]", "md_req_data[83]", "md_req_data[84]", "md_req_data[85]", "md_req_data[86]", "md_req_data[87]", "md_req_data[88]", "md_req_data[89]", "md_req_data[90]", "md_req_data[91]", "md_req_data[92]"]
reason = "reserved and ignored in every kind of request beat (interface, section Request)"

# Crossings between clk and ring_clk, all inside config_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_config.config_acknowledge", "u_config.config_request", "u_config.status_acknowledge", "u_config.status_request"]
reason = "four-phase request and acknowledge levels, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset"]
reason = "the core's synchronized reset, seen by the ring node through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.config_shadow"]
to = ["u_config.config_staged"]
reason = "the 27-bit configuration shadow is held while its request is high, and the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_shadow"]
to = ["u_config.ring_tag_error"]
reason = "the status bit is held while its request is high, and the ring copies it only after the synchronized request"

# The gate test binds probes into the kit clock gate and the SRAM models, which the design's bench may not do.
[[extra_bench]]
top = "bipred_search_tb"
files = ["build/eco/src/model/bipred_search_model.sv", "build/eco/src/tb/bipred_search_tb.sv", "build/eco/src/tb/clock_gate_probes.sv"]
plusargs = ["+test=gates"]

# Hand-off views from the ECO database
[[rebuilt]]
committed = "views/bipred_search.lef"
built = "build/eco/views/bipred_search.lef"

[[rebuilt]]
committed = "views/bipred_search_*.lib"
built = "build/eco/views/bipred_search_*.lib"
