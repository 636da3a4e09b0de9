Route of the inherited flow
===========================

This run took the layout flow as it stood after placement through to GDS, on the
first synthesis of the full RTL (28,488 cells, 7,464 registers, ``PUSH_DEPTH`` =
4). It reached a GDS, but the route did not close and the SRAM clocks were far
off the registers' edge.

Findings
--------

The router stopped with five markers, all Metal Spacing on M1 to M4 between
the obstructions of two macros. Header buffers 0 and 1 stood 0.014 um apart,
and branch table 1 stood 0.020 um from lane 1's west stack. No wire can mend
that, because the gap lies between two obstructions.

::

    violation type: Metal Spacing
            srcs: inst:u_ingress.u_header0.u_ram inst:u_ingress.u_header1.u_ram
            bbox = (51.4480, 157.6800) - (51.4620, 204.4800) on Layer M4
    [WARNING DRT-9910] 5 violations are left after 6 rounds; this layout does not close.

The grid builder warned 61 times (PDN-0110) that no via went between M4 and M5
at x = 84.594 um. The last M5 strap of header buffer 1 covered only the final
0.022 um of each M4 supply bar, so that strap was never joined to the macro.

The SRAM clock pins were taken off the net before the tree was built and were
tied afterwards to the nearest leaf ahead of the clock gates. Header buffer 0
ended up 76 um from its leaf, a BUFx4 that also drove ten flops, and saw its
edge late:

::

    Clock core_clk   min     max
                  214.26         network latency u_lane0.build_pushed[2][30]$_DFF_P_/CLK
                          480.95 network latency u_ingress.u_header0.u_ram/clk

The mean arrival at the registers was 261 ps, so that SRAM was 220 ps late,
with a slew of 424 ps at its pin. The inputs of a late SRAM need that much
extra delay for hold, and repair placed 15,622 buffers, most of them for hold.

Figures
-------

=========================================  ===================
Item                                       Value
=========================================  ===================
Router markers                             5
Grid warnings (PDN-0110)                   61
Global route overflow, final               52 gcell edges
Setup slack after the tree (SS, estimate)  +1.7 ps
Hold slack after the tree (SS, estimate)   +6.4 ps
Repair buffers and inverters               16,311
Latest SRAM clock against the mean         +220 ps
Design area after routing                  19,554 um2 (56%)
=========================================  ===================

What followed
-------------

The macro rows were rebuilt with a closed gap of just under 2 um between
macros that stand back to back, the macro grid's M5 straps were moved clear of
the bar ends, and the SRAMs went back onto the tree (see ``route_clean``).

Sign-off was not run on this layout.
