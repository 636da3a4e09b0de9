=================
Integration notes
=================

Woodlark-LRE is delivered as one hard block, ``lre``, which the router places
eight times, once in each packet-processing slice. This page gives what chip
integration needs to place, feed and time it. The ports and registers are in
the interface description, and the block's own plan is in the specification.
Two levels are handed off: ``lre`` is the frozen block and ``lre_eco`` the same
layout re-closed on the late kit update. Figures below come from the whole
sign-off run signoff-5 of both levels, from a clean checkout, on release 1.2's
layout, whose hold repair was reworked (specification, Clock, Hold margin).
The two levels share one layout, since the ECO changed no cell. The
speed grade ``lre_1250`` and the area derivative ``lre_compact`` have layouts
of their own and are described in the last two sections.

Views
=====

``make views`` writes the views of ``lre`` under ``build/lre/views/`` and those
of ``lre_eco`` under ``build/lre_eco/views/``, each from its level's final
database, then checks the timing views.

======================  =====================================================
File                    Contents
======================  =====================================================
lre.gds                 the routed block with its nine SRAMs merged
lre.lef                 abstract: pins on M4 to M7, supply pins on the M9
                        straps, every layer from M1 to M9 closed over the die
lre.v                   final netlist without filler, decap and tap cells,
                        scan chains stitched
lre_SS.lib, _TT, _FF    timing model of cell ``lre``, one session a corner,
                        timed on that corner's SPEF without port drivers
lre_SS.spef, _TT, _FF   parasitics of each corner, extracted with the level's
                        own rules (the kit update's rules for ``lre_eco``)
lre_func.sdc, _shift    resolved constraints of each mode, with no reference
                        to any file outside the folder
======================  =====================================================

``make views`` also checks every timing view against the block's own timing at
its corner, through a top that instantiates ``lre`` once (specification,
Clock, Timing views). Every figure of both levels agreed within 0.5 ps, against
a tolerance of 2 ps (48 figures a level, run signoff-5). The timing views carry no port drivers, so the chip's own
drivers count once.

Placement and routing over the block
====================================

The die is 174.96 x 209.52 um (36,658 um2). The block is placed unrotated (R0).
Its pins face the slice's data flow: the header input on the west edge towards
the label lookup stage, both copy ports on the east edge towards egress
queuing (lane 0 in the upper half, lane 1 in the lower half, in bit order), and
the register port, scan, clocks and resets on the north edge. Signal pins are
on M4 and M6 (west and east) and M5 and M7 (north).

The block uses M1 to M7 for signals and M8 and M9 for its supply grid, and the
LEF closes every one of those layers over the whole die. The chip routes no
signal over the block. Its supply meets the block's M9 straps, which are the
block's VDD and VSS pins.

The copy ports are wide. At ``PUSH_DEPTH`` = 5 a copy header is
384 + 32 x 5 = 544 bits, so each lane drives 1 + 544 + 64 = 609 outputs and the
east edge carries 1,218 pins. Egress queuing must take both lanes at that width
in every cycle.

Power and IR drop
=================

=================================  =================  ===================
Figure                             lre (signoff-5)    lre_eco (signoff-5)
=================================  =================  ===================
Power on the workload, TT          29.82 mW           29.86 mW
of which the nine SRAMs            25.06 mW           25.06 mW
of which the clock tree            1.69 mW            1.71 mW
Static IR drop, VDD                1.33%              1.33%
Static IR drop, VSS                1.04%              1.04%
=================================  =================  ===================

The logic and clock take the other 4.8 mW. Release 1.0's layout took 6.8 uW
more of it, with 5,727 more hold buffers and a smaller clock tree (run
hold-census).

The SRAMs count as the specification gives them (3.0 mW for each 256x128 and
2.0 mW for each 64x256), since their views have typical timing only and a
placeholder power. The drop was computed with ideal supplies at one point on
the block's M9 straps under each bump of the chip's array (50 um pitch, rails
alternating, 14 points on VDD and 16 on VSS). It is the block's own share of
the 2% limit, so about 0.7% of the supply remains for the chip's grid above
M9, its bumps and package (1.28% and 1.05% in release 1.0). The power comes from a run without cell delays, so
glitch power is not included.

The drop depends on where the bumps fall over the block, so every engine must
be placed at the same offset to the bump array, modulo 100 um in x and in y, and
in the same orientation. A placement at another offset, or mirrored, needs its
own IR analysis before it is used.

Clocks
======

=========  ========  ==================================================
Port       Period    Notes
=========  ========  ==================================================
core_clk   909 ps    north-centre pin, tree balanced over the core
reg_clk    10 ns     asynchronous to core_clk
=========  ========  ==================================================

The chip balances its own tree against the block's insertion delay. The table
gives the clock arrival at the block's registers, from its clock pin, midway
between early and late with the 5% OCV, at each corner.

=====  ============  ===========================  ===========================
Level  Corner        core_clk (7,564 flops)       reg_clk (87 flops)
=====  ============  ===========================  ===========================
lre    SS            267.5 ps (253.3 to 285.7)    144.4 ps (142.1 to 148.2)
lre    TT            196.7 ps (183.2 to 215.5)    103.2 ps (101.9 to 106.7)
lre    FF            156.7 ps (142.2 to 176.1)    80.2 ps (78.7 to 83.7)
=====  ============  ===========================  ===========================

Each entry is the mean arrival, with the earliest and latest flop in
parentheses, timed on sign-off's parasitics of run signoff-5. With the kit
update's capacitance the ECO level's means are 0.8 to 3.2 ps later (core_clk
269.3, 197.9 and 157.5 ps, reg_clk 147.6, 105.2 and 81.6 ps at SS, TT and
FF). Release 1.0's means were 4.9 ps (SS) to 4.6 ps (FF) earlier on core_clk,
within 1 ps on reg_clk. The SRAM clock pins hang on the register tree and
arrive within 30 ps of the mean, which a check in the flow holds.

Timing budgets and hold margin
==============================

=====================  ============  =========================================
Interface              Budget        Reference
=====================  ============  =========================================
header input           410 ps        input delay, from core_clk at the block
copy outputs           455 ps        output delay, from core_clk at the block
register port          5 ns          both ways, from reg_clk
=====================  ============  =========================================

The budgets count from the mean clock arrival at the block's registers. Every
port is driven and loaded as by a BUFx2 with 4 fF, and the minimum input and
output delays are 0.

The chip times the eight engines flat and, as margin for that, requires at
least 10 ps of hold at every endpoint of the block at FF (specification, Clock,
Hold margin). At its ports, with the minimum delays of 0, the block keeps:

=========  =================  ===================  ===================
Ports      lre (signoff-5)    lre_eco (signoff-5)  Worst endpoint
=========  =================  ===================  ===================
inputs     +12.6 ps           +13.1 ps or more     hdr_window[166]
outputs    +36.6 ps           +36.6 ps             scan_out[3]
=========  =================  ===================  ===================

These are the worst hold slacks at FF, in either mode. Inside ``lre_eco`` the
worst is +13.1 ps at a scan input, so its inputs keep at least that. Inside
the block every endpoint keeps at least the figure of the inputs. The flow's
last hold repair aims at 13 ps on wires extracted as sign-off extracts them,
and the block holds 2,980 hold buffers and delay cells (8,707 in release 1.0).

At SS the worst setup slack is +96.8 ps (+87.2 ps for ``lre_eco``), at
``scan_out[8]``, which keeps the copy outputs' budget in func, and +104.9 ps
inside the block.

Scan
====

Scan shift runs both clocks at 10 ns with ``scan_en`` high. Every flop is on a
chain, each chain's scan input drives the first flop and the last flop drives
``scan_out``. The scan flops have only an inverted output, so the data inverts at
every stage.

=========  =======================  ========  ==============
Chains     Flops                    Clock     Shift period
=========  =======================  ========  ==============
0 to 15    472 or 473 each, 7,564   core_clk  10 ns
16         87                       reg_clk   10 ns
=========  =======================  ========  ==============

A full load of the longest chain takes 473 shift cycles (4.73 us). No chain
crosses a clock domain, and none ends on a synchronizer's first stage.

Resets
======

Both resets are active low and asynchronous at the port, and each is
synchronized by two flops in its own domain. Each must be held low for at least
50 ns with both clocks running (55 core_clk cycles, 5 reg_clk cycles). After a
core reset ends, the engine waits 64 core_clk cycles (58 ns) before it looks
at the register request, so that a request served just before the reset is not
served twice. ``hdr_ready`` is low and no ``reg_ack`` is raised while the logic
behind the port is in reset.

Speed grade lre_1250
====================

``lre_1250`` is the same engine with core_clk at 800 ps (1.25 GHz), laid out on
the updated kit from synthesis on (specification, Speed grade 1.25 GHz). The
cell keeps the name ``lre``. Its die is that of ``lre`` (174.96 x 209.52 um),
and every pin is at the same place and on the same layer, so its LEF footprint
is a drop-in for that of ``lre``. The placement rule for the bump array
applies unchanged, and the IR limit stays 2% on each rail.

``make LEVEL=lre_1250 views`` writes its views under
``build/lre_1250/views/`` from the grade's final database and checks the timing
views as for the other levels.

=====================  ============  =========================================
Interface              Budget        Reference
=====================  ============  =========================================
header input           360.8 ps      input delay, from core_clk at the block
copy outputs           400.48 ps     output delay, from core_clk at the block
register port          5 ns          both ways, from reg_clk
=====================  ============  =========================================

The header budgets keep their share of the period (45.1% in, 50.06% out), and
they count from the mean clock arrival at the block's registers as for ``lre``.
The hold requirement of 10 ps at every endpoint at FF is the same.

reg_clk stays at 10 ns. Each reset must be held low for at least 50 ns with
both clocks running, which at 800 ps is 63 core_clk cycles and 5 reg_clk
cycles. After a core reset ends, the engine waits 64 core_clk cycles, which now
take 51.2 ns.

The SRAMs' power scales with the clock, so the grade counts 3.41 mW for each
256x128 and 2.28 mW for each 64x256, 28.43 mW for the nine SRAMs.

From release 1.4 the grade is laid out with the hold method of ``lre``
(specification, Speed grade on the current hold method). The figures below
come from sign-off of its release 1.4 layout (runs grade-method, run 2, and
release-1.4, which rebuilt it byte for byte). Its layout uses SLVT cells,
which ``lre`` does not, and its extraction carries the kit update's
capacitance. The port figures and the clock arrivals at the flops were read on
sign-off's own parasitics and constraints in a timing session of the
project's own, which gives sign-off's worst slacks exactly.

=========================================  ====================  ====================  ====================
Figure                                     lre (signoff-5)       lre_1250, 1.1         lre_1250, 1.4
=========================================  ====================  ====================  ====================
Power on the workload, TT                  29.82 mW              33.95 mW              33.88 mW
of which the nine SRAMs                    25.06 mW              28.49 mW              28.49 mW
of which the clock tree                    1.69 mW               1.96 mW               1.90 mW
Static IR drop, VDD                        1.33%                 1.51%                 1.50%
Static IR drop, VSS                        1.04%                 1.16%                 1.14%
Share of the 2% left for the chip          about 0.7%            about 0.5%            about 0.5%
Hold at FF, inputs (worst)                 +12.6 ps              +12.8 ps              +11.9 ps
Hold at FF, functional outputs (worst)     +36.6 ps or more      +42.4 ps              +38.1 ps
Setup at SS, header inputs                 +133.3 ps             +68.5 ps              +71.7 ps
Setup at SS, functional outputs            +168.5 ps             +124.5 ps             +160.1 ps
SLVT share of the standard cells           0%                    8.5% (3,670)          14.6% (5,407)
Hold buffers, delay cells, fork buffers    2,980                 8,539 and 462         2,382 and 461
=========================================  ====================  ====================  ====================

The grade's worst input for hold is ``hdr_window[6]`` into the ingress spare
register, and its worst output is ``copy0_header[142]``, a functional one.
Func and shift give the same port figures. For ``lre`` sign-off's worst output
is ``scan_out[3]``, so its functional outputs keep at least +36.6 ps. Its worst header input for setup is ``hdr_valid`` into
the ingress input clock gate's enable, and the worst into a flop keeps
+92.6 ps. The setup figures are against the grade's own budgets (360.8 ps in,
400.48 ps out). The power is higher than that of ``lre`` mainly because the
SRAMs count at 800 ps, and the drop grows with it, so the chip keeps about
0.5% of the supply for its own grid, bumps and package where an engine of
this grade sits. The hold cells are those of the census (run grade-method),
most of them the kit's HB1xp67 delay cells, on the SRAM data pins, the header
registers and the scan links. Note that the inputs keep 1.9 ps over the 10 ps
floor (the last hold step reads them 1.3 ps higher than sign-off, run
grade-method).

Insertion delay, from the clock pin to the registers, midway between early and
late with the 5% OCV, for release 1.4:

======  ===========================  ===========================
Corner  core_clk (7,564 flops)       reg_clk (87 flops)
======  ===========================  ===========================
SS      273.4 ps (264.1 to 282.9)    155.5 ps (153.4 to 159.7)
TT      200.1 ps (191.3 to 209.0)    110.2 ps (108.6 to 114.0)
FF      158.9 ps (148.5 to 168.2)    84.6 ps (82.8 to 87.6)
======  ===========================  ===========================

The core_clk means are 5.3 to 8.4 ps later than in release 1.1 (265.0, 193.7
and 153.6 ps), and the reg_clk means within 0.6 ps, since the tree was built
again on the new placement. A chip that takes this grade closes its timing
with the grade's own views, written again for release 1.4.

Area derivative lre_compact
===========================

``lre_compact`` is the 1.1 GHz engine in a smaller outline, for a slice
floorplan that needs the room (specification, Area derivative). The cell keeps
the name ``lre``, and everything at its ports is that of ``lre``: the budgets,
the clocks, the modes and the hold floor. Only the footprint, the bump
placement rule and the figures below differ. It is laid out on the updated kit,
so no ECO level follows it. ``make LEVEL=lre_compact views`` writes its views
under ``build/lre_compact/views/`` and checks the timing views as for the
other levels.

Footprint
---------

The die is 157.68 x 187.92 um (29,631 um2), 19.2% less than that of ``lre``.
Every pin keeps the edge, the order along it and the layer that it has in
``lre``, spread over the shorter edges: the header input along the west edge,
lane 0 in the upper half and lane 1 in the lower half of the east edge (1,218
copy pins), and the register port, scan, clocks and resets on the north edge.
A check compares each edge's order and layers with ``lre``'s
(``make LEVEL=lre_compact check-pin-order``). The block is placed unrotated,
uses M1 to M7 for signals and M8 and M9 for its grid, and its M9 straps are
its supply pins, as for ``lre``.

Bump placement rule
-------------------

The chip's 50 um bump array, centred on this die, would put only 3 x 3 bumps
over it, four on one rail. The derivative is therefore placed with the array
half a pitch (25 um) off the die's centre in x and in y, modulo 100 um, which
puts 4 x 4 bumps over the block, eight a rail, each over the block's M9
straps. The drop below was computed with ideal supplies at the 12 feed points
of each rail that this rule gives (``signoff/lre_compact_power.toml``). Every
engine of this level must sit at that offset and in that orientation. Another
offset needs its own IR analysis before it is used.

Figures
-------

The figures come from sign-off of the derivative's final layout (runs
compact-floorplan and release-1.3; the release run rebuilt the same layout
byte for byte). The port figures and the clock arrivals at the flops were read
on sign-off's own parasitics and constraints in a timing session of the
project's own, which gives sign-off's worst slacks exactly.

=========================================  ====================  ====================
Figure                                     lre (signoff-5)       lre_compact
=========================================  ====================  ====================
Power on the workload, TT                  29.82 mW              29.82 mW
of which the nine SRAMs                    25.06 mW              25.06 mW
of which the clock tree                    1.69 mW               1.66 mW
Static IR drop, VDD                        1.33%                 1.20%
Static IR drop, VSS                        1.04%                 1.14%
Share of the 2% left for the chip          about 0.7%            about 0.8%
Hold at FF, inputs (worst)                 +12.6 ps              +13.1 ps
Hold at FF, outputs (worst)                +36.6 ps              +40.0 ps
Setup at SS, header inputs                 +133.3 ps             +132.9 ps
Setup at SS, functional outputs            +168.5 ps             +164.6 ps
Port register skew                         19.5 ps               12.8 ps
Hold buffers and delay cells               2,980                 2,513
=========================================  ====================  ====================

The derivative's worst input for hold is ``hdr_desc[7]`` into the ingress
spare register, and its worst output is ``copy0_header[144]``. Func and shift
give the same port figures. The drop is the block's own, with the feed points
of the bump rule above, so the chip keeps about 0.8% of the supply for its
grid, bumps and package where a derivative sits. The power is that of ``lre``
within 0.01 mW, although the derivative's extraction carries the kit update's
10% more capacitance on M2 to M5.

Insertion delay, from the clock pin to the flops, midway between early and
late with the 5% OCV:

======  ===========================  ===========================
Corner  core_clk (7,564 flops)       reg_clk (87 flops)
======  ===========================  ===========================
SS      264.6 ps (253.2 to 278.7)    137.1 ps (134.8 to 140.1)
TT      192.3 ps (181.2 to 206.4)    97.0 ps (94.2 to 99.4)
FF      151.8 ps (139.8 to 165.5)    74.2 ps (71.3 to 76.1)
======  ===========================  ===========================

The core_clk means are 2.9 to 4.9 ps earlier than those of ``lre`` and the
reg_clk means 6.0 to 7.3 ps earlier, since the trees are shorter in the smaller
die. A chip that takes this level closes its timing with the level's own
views.
