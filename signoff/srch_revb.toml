include = ["signoff/srch.limits.toml", "signoff/srch_power.toml"]
design = "designs/srch_revb.json"

[files]
synth = "build/revb/synth/srch.v"
def = "build/revb/final/srch.def"
gds = "build/revb/final/srch.gds"

# FROZEN
# Revision B is taken by ECOs on revision A's routed database, whose pins,
# outline and clock tree it keeps.

[frozen]
start = "build/final/srch.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
# The threshold floor's 32 new flops (the THR_FLOOR register, eight more bits at each end of the
# settings handshake and the window's working copy) join existing leaf clock nets. No clock
# buffer or gate is added or moved.
reason = "the threshold floor's new flops join existing leaf clock nets; the tree's cells and places are unchanged"
except = [
  "u_apb.thr_floor[0]$_DFFE_PP0P_",
  "u_apb.thr_floor[1]$_DFFE_PP0P_",
  "u_apb.thr_floor[2]$_DFFE_PP0P_",
  "u_apb.thr_floor[3]$_DFFE_PP0P_",
  "u_apb.thr_floor[4]$_DFFE_PP0P_",
  "u_apb.thr_floor[5]$_DFFE_PP0P_",
  "u_apb.thr_floor[6]$_DFFE_PP0P_",
  "u_apb.thr_floor[7]$_DFFE_PP0P_",
  "u_settings_xfer.hold_data[82]$_DFFE_PP0P_",
  "u_settings_xfer.hold_data[83]$_DFFE_PP0P_",
  "u_settings_xfer.hold_data[84]$_DFFE_PP0P_",
  "u_settings_xfer.hold_data[85]$_DFFE_PP0P_",
  "u_settings_xfer.hold_data[86]$_DFFE_PP0P_",
  "u_settings_xfer.hold_data[87]$_DFFE_PP0P_",
  "u_settings_xfer.hold_data[88]$_DFFE_PP0P_",
  "u_settings_xfer.hold_data[89]$_DFFE_PP0P_",
  "u_settings_xfer.dst_data[82]$_DFFE_PP0P_",
  "u_settings_xfer.dst_data[83]$_DFFE_PP0P_",
  "u_settings_xfer.dst_data[84]$_DFFE_PP0P_",
  "u_settings_xfer.dst_data[85]$_DFFE_PP0P_",
  "u_settings_xfer.dst_data[86]$_DFFE_PP0P_",
  "u_settings_xfer.dst_data[87]$_DFFE_PP0P_",
  "u_settings_xfer.dst_data[88]$_DFFE_PP0P_",
  "u_settings_xfer.dst_data[89]$_DFFE_PP0P_",
  "u_ctrl.thr_floor[0]$_DFFE_PP0P_",
  "u_ctrl.thr_floor[1]$_DFFE_PP0P_",
  "u_ctrl.thr_floor[2]$_DFFE_PP0P_",
  "u_ctrl.thr_floor[3]$_DFFE_PP0P_",
  "u_ctrl.thr_floor[4]$_DFFE_PP0P_",
  "u_ctrl.thr_floor[5]$_DFFE_PP0P_",
  "u_ctrl.thr_floor[6]$_DFFE_PP0P_",
  "u_ctrl.thr_floor[7]$_DFFE_PP0P_",
]

# ECO BUDGET
# Each ECO adds or moves at most 1% of the cells of the design that it starts from: 452 of
# revision A's 45,208 for the threshold floor, and 453 of the 45,376 after it for the merge
# rule. Both stages lock every old cell, so none may move. make eco-checks holds each stage to
# its own budget.
[[goal]]
figure = "cells_added"
max = 905

[[goal]]
figure = "cells_moved"
max = 0

# MODES

[[mode]]
name = "func"
sdc = ["constraints/srch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_shift.sdc"]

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
names = ["rpt_data[14]", "rpt_data[15]", "rpt_data[54]", "rpt_data[55]"]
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
