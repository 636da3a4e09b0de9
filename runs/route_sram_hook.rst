SRAM clock buffers placed after the tree
========================================

These runs stopped after the clock tree. They tried to give each SRAM a buffer
of its own beside its clock pin, added after the tree was built and fed from a
tree net chosen by its arrival. The netlist was the first synthesis of the full
RTL (28,488 cells), with the macro rows of ``route_clean``.

Runs
----

In the first run each SRAM took the tree net whose arrival, measured with the
buffer in place, came closest to the registers' mean of 291.7 ps, among the
nets within 60 um of its clock pin. The south SRAMs came within 11 ps. Near the
north macros the tree has no net of the right arrival, only the root and the
late leaves:

::

    SRAM u_ingress.u_header0.u_ram    clock from clknet_0_core_clk           47.4 um away, arrival 138.3 ps (-153.4)
    SRAM u_ingress.u_header1.u_ram    clock from clknet_leaf_27_core_clk     38.7 um away, arrival 380.2 ps (+88.5)
    SRAM u_lane0.u_stack0.u_ram       clock from clknet_0_core_clk           54.0 um away, arrival 147.9 ps (-143.8)
    SRAM u_walker.u_branch0.u_ram     clock from clknet_leaf_5_core_clk      11.1 um away, arrival 295.2 ps (+3.5)

The second run let each SRAM take any net that arrived up to 60 ps before the
mean, the nearest five tried in place. Every SRAM then came out late, by 23 to
124 ps. The tree's nets ahead of the gates lie around y = 110 to 125 um, and the
north clock pins at y = 206 um, so the wire to the new buffer was 80 to 110 um
long. That stage alone took 116 ps:

::

     23   36.1   62.5   52.6  296.4 ^ clkbuf_leaf_48_core_clk/Y (BUFx8_ASAP7_75t_L)
      1   25.5   87.3  116.2  412.5 ^ clkbuf_sram_u_lane0_u_stack0_u_ram/Y (BUFx4_ASAP7_75t_L)
                 65.7    3.3  415.8 ^ u_lane0.u_stack0.u_ram/clk (fakeram_256x128)

Diagnosis
---------

The flow took the SRAMs off the tree on the belief that the tree builder would
put them on a macro tree of their own, clocked well ahead of the registers. We
checked that on this design by building the tree with the clock pins left on
the net. Each SRAM then got a BUFx12 leaf of its own, 1.3 to 8.6 um from its
pin, and an edge between 290 and 304 ps against a register mean of 292.7 ps
(registers 285 to 307 ps). The belief does not hold for this tree builder, so
the hook was dropped.

Figures
-------

==================================  ================  ===============  ==================
Run                                 Setup (SS, est.)  Hold (SS, est.)  SRAM edge vs mean
==================================  ================  ===============  ==================
Nearest net within 60 um            +20.3 ps          +20.5 ps         -153 to +89 ps
Nearest early net, tried in place   +12.9 ps          +34.0 ps         +23 to +124 ps
SRAMs left on the tree              +33.6 ps          +36.4 ps         -1 to +9 ps
==================================  ================  ===============  ==================

Neither hook run was routed.
