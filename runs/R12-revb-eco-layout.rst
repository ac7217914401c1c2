R12: revision B by two ECOs on revision A's routed database
============================================================

``make revb`` took the routed revision A of R08 through both ECOs in
order, each computed against the netlist of the layout that it is applied
to (R09 and R11 describe the computation, R10 the stage). The threshold
floor came first and the merge rule second, so that the merge rule can be
left out. Every old cell was locked; new cells were placed around them,
new flops joined existing leaf clock nets and scan chains, and only the
touched nets were routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2, threshold floor
     - ECO 1, merge rule
   * - start
     - revision A, 45,208 cells
     - the floor stage, 45,378 cells
   * - patch: cells, registers, removed
     - 125, 32, 0
     - 237, 0, 38
   * - repair buffers in the patch's cone
     - 13
     - 39
   * - cells added / moved / resized (``eco_count.py``)
     - 170 / 0 / 0, budget 452
     - 276 / 0 / 0, 38 removed, budget 453
   * - equivalence of the patch to its patched RTL
     - EQUIVALENT
     - EQUIVALENT
   * - nets rerouted
     - 128 of 303 touched
     - 250 of 552 touched
   * - router markers, antennas, wiring
     - 0, 0, 0
     - 0, 0, 0
   * - func setup slow / typ / fast (stage report)
     - +1.182 / +3.177 / +3.652 ns
     - +0.238 / +3.177 / +3.652 ns
   * - func hold slow / typ / fast
     - +0.240 / +0.146 / +0.072 ns
     - +0.240 / +0.146 / +0.072 ns
   * - shift hold, fast
     - +0.061 ns
     - +0.061 ns
   * - chains 0 to 7, chain 8
     - 782 (783 in chain 7), 348
     - unchanged
   * - clk_core insertion / skew, slow (own extraction)
     - 1.942 / 0.305 ns
     - 1.942 / 0.305 ns

The floor's 16 pclk flops (THR_FLOOR and the source end of the settings
handshake) joined eight pclk leaf nets, and its 16 clk_core flops (the
destination end and the window's working copy) eight leaf nets under tap
l_6 and one under l_7, each leaf at 8 loads afterwards. Macros, outline,
pins, power grid and the 1,576 clock-tree cells are as in revision A
(``eco_frozen.py``), the floorplan check passes with the stage's chain
record, and the shift test passes through every chain of both stages'
netlists. The routed netlist of the merge stage is equivalent to revision
B's RTL (``make eco-eq``).

The merge rule costs the path-list loop 0.94 ns: it is now the block's
worst path, at +0.238 ns in the stage report and +0.587 ns in the sign-off
command's slack check (its record of revision B). The patch sits in
parallel with revision A's distance compare, but its cells were placed
around locked ones, some way from the entries they serve.

Two faults were found and fixed on the way. New logic that reads an
address bit was first placed nowhere, because the port net has no driving
cell (the stage now uses the port's readers). It then read the port's own
net rather than its input buffer, and the sign-off electrical check failed
19 ports (``port_buffers``). New logic now reads the buffered net.

Not done or weak: the clk_core flops that balance chains 0 to 7 take scan
detours of up to 2,255 um, which the shift mode meets with over 30 ns to
spare but which a placement-aware choice would shorten. The 8 loads on
each joined leaf leave no spare load there for a later ECO.
