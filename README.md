# Sunrise-SRCH

Sunrise-SRCH is the WCDMA multipath path searcher of a 3G/HSPA modem: one
hardened block (level `srch`) on IHP SG13G2 that correlates a one-slot
snapshot of two antennas against the cell's scrambling code at 1,024
half-chip delays, sums the energy over up to ten CPICH symbols and reports
the 16 strongest paths to 1/32 chip. It runs on clk_core at 115.2 MHz with
a 50 MHz APB port, and holds 13 SRAMs. The design is flat, so the one level
`srch` is the block and there is no flat timing across levels to check.

![placed layout, run R03](doc/images/srch_place.png)

The picture is the placement of run R03 (24 lanes), drawn by
`flow/picture.tcl`: capture SRAM rows west, profile SRAM north-east, the
two lane bands between the rows, and the energy, scan and register logic
in the east region.

## Status

The RTL, reference model and testbench are complete at full size. The RTL
is frozen, and with it the outline (2,576.64 x 1,610.28 um core, sized at
46% from the area after the clock tree and repair); an RTL change now
needs a reason from a report, a review or a failing test. The block is not
signed off.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| lanes per antenna | 24 to 40, nearest 31,000 cells | 24 | R01 | 8344b59 |
| cells | about 31,000 | 34,932 logic, 36,395 all (synthesis) | R01 | 87a6f37 |
| pass length | 272 cycles at most | 268 | bench `test=workload` | 8344b59 |
| ten-symbol window | 87,552 cycles at most (32 lanes) | 115,271 at 24 lanes (pending); 87,079 at 32 | bench `test=workload` | 8344b59, 87a6f37 |
| setup, slow corner, placed | WNS within 5% of 8.68 ns | WNS 0, worst slack +0.664 ns (ideal clocks) | R04 | 7029f9a |
| utilization | 46% at RTL freeze | 45.97% on the first outline | R04 | 7029f9a |
| scan chains | 8 on clk_core, 1 on pclk, balanced | 780 or 781 flops, 332 on pclk; shift test passes | R04 | 7029f9a |
| core | about 1.6:1 | 2,542.08 x 1,587.60 um | R03 | 8344b59 |
| equivalence, placed netlist to RTL | proved | proved | `make eq` | 8344b59 |
| constraints before routing | early sign-off passes | PARTIAL, sdc, constrained, exceptions pass | `make early` | 8344b59 |
| clock-domain crossings | every crossing listed with its scheme | 9 of 9 items pass on the placed netlist | `signoff --only crossings` | 7259e36 |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 16 of 20 | `signoff --only mutants` | e0b717b |
| coverage | 90% of lines and branches | passes (3 of 3 items) | `signoff --only coverage` | e0b717b |
| hold, clock insertion and skew, IR drop, DRC, LVS | limits | not run yet | | |

Open items stand in `signoff/pending` with their figures.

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
targets: `make synth`, `floorplan`, `place`, `picture`, `eq`, `early`
(`LANES=24|32|40`, `THREADS=4`). Every stage writes under `build/` and
reruns only when the content of its inputs changes.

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
