# Sunrise-SRCH

Sunrise-SRCH is the WCDMA multipath path searcher of a 3G/HSPA modem: one
hardened block (level `srch`) on IHP SG13G2 that correlates a one-slot
snapshot of two antennas against the cell's scrambling code at 1,024
half-chip delays, sums the energy over up to ten CPICH symbols and reports
the 16 strongest paths to 1/32 chip. It runs on clk_core at 115.2 MHz with
a 50 MHz APB port, and holds 13 SRAMs. The design is flat, so the one level
`srch` is the block and there is no flat timing across levels to check.

![routed layout, run R06](doc/images/srch_routed.png)

The picture is the routed layout of run R06 (24 lanes, frozen outline),
drawn by `flow/picture.tcl` with cells as a density map: capture SRAM rows
west, profile SRAM north-east, the two lane bands between the rows, and
the energy, scan and register logic in the east region.

## Status

The RTL, reference model and testbench are complete at full size, and the
flow takes them to a routed GDS. The RTL is frozen, and with it the
outline (2,576.64 x 1,610.28 um core, sized at 46% from the cell area after
the clock tree and repair); an RTL change now needs a reason from a
report, a review or a failing test. The whole sign-off run on the routed
layout (R06) ends OPEN: every check passes but the ten-symbol window goal,
which the limits set for 32 lanes and which stands in `signoff/pending`.
The block is therefore not signed off. The lane count is 24 by the
cell-count rule of R01, at which that goal cannot be met.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| lanes per antenna | 24 to 40, nearest 31,000 cells | 24 | R01 | 8344b59 |
| cells | about 31,000 | 34,932 logic, 36,395 all (synthesis) | R01 | 87a6f37 |
| pass length | 272 cycles at most | 268 | bench `test=workload` | 8344b59 |
| ten-symbol window | 87,552 cycles at most (32 lanes) | 115,271 at 24 lanes (open); 87,079 at 32 | bench `test=workload` | 8344b59, 87a6f37 |
| setup, func, slow corner, with OCV | met | +1.208 ns | R06 sign-off | 84ef608 |
| hold, slow and fast | met | +0.066 ns worst | R06 sign-off | 84ef608 |
| shift mode at 40 ns | met | setup and hold met | R06 sign-off | 84ef608 |
| clk_core insertion delay | 3.0 ns at most | 1.892 ns slow, 0.819 fast | R06 `make clock-figures` | 84ef608 |
| clk_core skew | 0.6 ns at most | 0.315 ns slow, 0.125 fast | R06 `make clock-figures` | 84ef608 |
| utilization | 46% at RTL freeze | 45.68% routed (cells 788,504 um2) | R06 | 84ef608 |
| core | about 1.6:1 | 2,576.64 x 1,610.28 um (1.6001:1) | R06 | 84ef608 |
| static IR drop | 3% per rail | 2.17% (26.0 mV at 38.0 mW), fed at the chip strap crossings | R06 sign-off | 84ef608 |
| DRC, LVS | clean | clean | R06 sign-off | 84ef608 |
| routing layers | signals on Metal1 to Metal5 | Metal2 to Metal5 | R06 | 84ef608 |
| scan chains | 8 on clk_core, 1 on pclk | 780 or 781 flops, 332 on pclk; shift test passes | R04 | 7029f9a |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | R06 sign-off | 84ef608 |
| coverage | 90% of lines and branches | passes | R06 sign-off | 84ef608 |
| equivalence and RTL match | proved | proved (49 of 22,005 points by random cycles) | R06 sign-off | 84ef608 |

Open items stand in `signoff/pending` with their figures. Hand-off views
(LEF, Liberty per corner, SPEF and SDC as hand-off files) are not yet
built by the Makefile, and the two ECOs of stepping B are not started.

## Using it

Required tools: the sign-off command `signoff`, and the synthesis, layout,
equivalence and simulation tools named in [tools/README.rst](tools/README.rst),
with OpenROAD, Verilator and Python 3 with NumPy. The IHP SG13G2 PDK is read
from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

The test command, which CI runs, is

    make ci

It runs the model's self-check, `signoff run signoff/srch.toml --only
lock,design,bench,mutants,coverage`, the flow through placement with its floorplan
check, the equivalence proof of the placed netlist, `signoff run --early`
on the placed DEF, the fault test of the floorplan check, and the scan
shift test on the placed netlist with its own fault test. Other
targets: `make` (the routed GDS in `build/final/`), `make signoff` (the
whole sign-off run on it), `synth`, `floorplan`, `place`, `cts`, `route`,
`final`, `gds`, `picture`, `clock-figures`, `eq`, `early`, `scan-shift`,
`shift-timing`, `four-state` (`LANES=24|32|40`, `THREADS=4`).
`check-floorplan-routed` holds the routed DEF to the same floorplan and
scan targets as the placed one, and `floorplan-fault-routed` is its fault
test. Run R06
was built with `THREADS=8`; `make` in a clean clone, at four threads,
gave the same final DEF byte for byte in 1 min 42 s from the placement. Every stage writes under `build/` and reruns
only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `srch` |
| `tb/` | self-checking testbench and its run script |
| `model/` | reference model; `gen_cases.py` writes `tests/cases/` |
| `constraints/` | SDC of the func and shift modes |
| `flow/` | floorplan, power grid, scan swap, placement, picture and floorplan check |
| `tools/` | tool-specific make include, synthesis script and hooks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
