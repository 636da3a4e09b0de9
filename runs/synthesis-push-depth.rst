=====================================
Synthesis: size against PUSH_DEPTH
=====================================

The plan put the block at about 50,000 instances and asked the first
synthesis of the full RTL to pick ``PUSH_DEPTH``, within 3 to 5, nearest that
count. We synthesized the complete RTL (every unit at full size, all nine
macros) at each depth with the project's synthesis script: LVT and RVT cells at
SS, every register kept as written, clock gates kept, 909 ps.

============  =========  =========  ===================  ==================
PUSH_DEPTH    Instances  Registers  Standard cells um2   Total area um2
============  =========  =========  ===================  ==================
3             27,720     7,280      4,340                17,006
4             28,488     7,464      4,475                17,142
5             29,473     7,650      4,593                17,259
============  =========  =========  ===================  ==================

Every depth lies far below the estimate, because the logic came out at about
0.15 um2 a cell and 4,500 um2 in all, against the 6,000 um2 that the plan
assumed. We chose ``PUSH_DEPTH`` = 5, the nearest, and added nothing to reach a
size. The depth moves the count by only 3% from 3 to 5, since most registers
sit in the header path (ring FIFO, input registers, next-header and lane header
registers), which the depth does not touch.

Letting synthesis merge or drop registers gave 26,953 instances at depth 4
instead of 28,582, so keeping registers costs about 6%. We keep them because
the sign-off's RTL comparison follows registers by name.

After the RTL settled (second input register, reset masking), ``make synth``
gives 29,364 instances with 7,651 registers at depth 5 (the figure that
sign-off's size check read in run signoff-2), and the estimate of the layout
meets 909 ps.

Not checked here: timing after placement, which the layout run records give.
