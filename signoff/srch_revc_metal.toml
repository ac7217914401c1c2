include = ["signoff/srch_revc.limits.toml", "signoff/srch_power.toml"]
design = "designs/srch_revc_metal.json"

[files]
synth = "build/revc_metal/synth/srch.v"
def = "build/revc_metal/final/srch.def"
gds = "build/revc_metal/final/srch.gds"

# FROZEN
# Stepping C metal brings one spare flop of stepping C's general pool into use with pooled gates,
# so cells, fill and their places are stepping C's, and so are the wires of Via3 and every layer
# above it: the new wiring stays on Metal1 to Metal3 with Via1 and Via2. The used flop gains a clock
# pin on a clk_core leaf, so the tree's sinks grow by one.

[frozen]
start = "build/revc/routed/srch.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_pathlist.overflow_q*", "spare_pathlist_13"]
reason = "one flop under its two names: the spare flop spare_pathlist_13 of the path list's cluster becomes the register u_pathlist.overflow_q and joins a clk_core leaf buffer as a new sink; the tree's buffers, places and other sinks are unchanged"

# METAL-ONLY CHANGE
# The frozen figures count cells by name, so the used spare flop, renamed to its register, counts as
# one cell added and one removed; base_layers holds every cell, master and place of stepping C.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MODES

[[mode]]
name = "func"
sdc = ["constraints/srch_revc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_revc_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.capture_en", "u_apb.search_en", "u_settings_xfer.acknowledge", "u_settings_xfer.request", "u_status_xfer.acknowledge", "u_status_xfer.request"]
reason = "quasi-static enables, and the request and acknowledge of both four-phase handshakes, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_settings_xfer.hold_data", "u_status_xfer.hold_data"]
to = ["u_settings_xfer.dst_data", "u_status_xfer.dst_data"]
reason = "held handshake data, captured only once the synchronized request has risen and stable until acknowledged"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_rst_core.u_release.first_stage", "u_rst_core.u_release.second_stage"]
reason = "core reset, asserted asynchronously and released by two flops of clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_rst_apb.u_release.first_stage", "u_rst_apb.u_release.second_stage"]
reason = "APB reset, asserted asynchronously and released by two flops of pclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_peer_core.first_stage"]
reason = "peer-reset copy of presetn in clk_core, synchronized on assertion and release, used as a synchronous clear"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_peer_apb.first_stage"]
reason = "peer-reset copy of rst_core_n in pclk, synchronized on assertion and release, used as a synchronous clear"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "no register has a field above bit 23, so the top byte of the read data is always 0"

[[allow]]
what = "constant_output"
names = ["rpt_data[14]", "rpt_data[15]", "rpt_data[55]"]
reason = "the report word's spare bits, 0 by the specification (Searcher interface, Path report)"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are at word addresses, and the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable field above bit 17"

# BENCHES

[[extra_bench]]
top = "enable_tb"
files = ["tb/srch_tb_pkg.sv", "tests/enable_tb.sv"]
plusargs = ["+seed=1", "+seed=1 +missed", "+seed=1 +held"]
