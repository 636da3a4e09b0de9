=================
Integration notes
=================

Woodlark-LRE is delivered as one hard block, ``lre``, which the router places
eight times, once in each packet-processing slice. This page lists what chip
integration needs to place, feed and time it. The ports and registers are in
the interface description, and the block's own plan is in the specification.

Views
=====

``make views`` writes the hand-off views under ``build/lre/views/``.

==========  ==========================================================
View        Contents
==========  ==========================================================
GDS         the routed block with its nine SRAMs merged
LEF         abstract with pins on M4 to M7 and the M9 supply straps
Liberty     one timing view for each corner (SS, TT, FF), each written
            in a session of its own
netlist     the final Verilog netlist, scan chains stitched
SPEF        parasitics for each corner
SDC         the block's constraints in each mode
==========  ==========================================================

Placement
=========

The die is 174.96 x 209.52 um (36,658 um2). The block is placed unrotated (R0). Its pins face the slice's data flow: the
header input on the west edge towards the label lookup stage, both copy ports
on the east edge towards egress queuing (lane 0 in the upper half, lane 1 in
the lower half, in bit order), and the register port, scan, clocks and resets
on the north edge.

The block's IR drop was signed off with one feed point on its M9 straps under
each bump of the chip's bump array (50 um pitch, rails alternating, so one
rail repeats every 100 um). The drop depends on where the bumps fall over the
block, so every engine must be placed at the same offset to the bump array,
modulo 100 um in x and in y, and in the same orientation. A placement at
another offset, or mirrored, needs its own IR analysis before it is used.

Clocks and resets
=================

=========  ========  ==================================================
Port       Period    Notes
=========  ========  ==================================================
core_clk   909 ps    driven to the block's north-centre pin
reg_clk    10 ns     asynchronous to core_clk
=========  ========  ==================================================

Both resets are asynchronous at the port, active low, and must be held for at
least 50 ns with both clocks running. Scan shift runs both clocks at 10 ns with
``scan_en`` high. Chains 0 to 15 are on core_clk and chain 16 on reg_clk.

Timing budgets
==============

=====================  ============  =========================================
Interface              Budget        Reference
=====================  ============  =========================================
header input           410 ps        input delay, from core_clk at the block
copy outputs           455 ps        output delay, from core_clk at the block
register port          5 ns          both ways, from reg_clk
=====================  ============  =========================================

The budgets count from the mean clock arrival at the block's registers. Every
port is driven and loaded as by a BUFx2 with 4 fF.
