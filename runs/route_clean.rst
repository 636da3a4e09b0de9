First clean route
=================

This run is the first that routed without a marker. It used the same netlist
as ``route_base`` (28,488 cells, ``PUSH_DEPTH`` = 4) with three changes to the
flow, each judged before detailed routing.

.. image:: route_clean.png

Changes
-------

Macro rows. Header buffer 1 now faces west like header buffer 0, across a
16 um channel, so that both take their write data from the ingress logic on
their west side instead of across the other macro. Macros that stand back to
back (header buffer 1 with lane 0's west stack, branch table 1 with lane 1's
west stack) keep a closed gap of 1.946 to 2.0 um. No row fits in it, and the
obstructions no longer come within spacing of each other. At placement the
worst slack into the header buffers' write data went from +64.5 ps (header
buffer 1) to +81.1 ps (header buffer 0).

Macro grid. The M5 straps over the macros start 1.35 um in from the macro's
edge instead of 0.6 um. The bars end 0.048 um (256x128) or 0.096 um (64x256)
in from either side, and with the old offset the last strap of a 64x256 sat
across that end. The grid builder now gives no warning.

SRAM clocks. The clock pins stay on the net while the tree is built
(``route_sram_hook`` has the reason). Each SRAM got a BUFx12 leaf of its own:

::

    Mean clock arrival at 7377 core_clk registers: 287.7 ps
    SRAM u_ingress.u_header0.u_ram    clock from clkbuf_leaf_24_core_clk (BUFx12_ASAP7_75t_L, 1 loads), 2.6 um away, arrival 289.1 ps (+1.4)
    SRAM u_lane0.u_stack1.u_ram       clock from clkbuf_leaf_76_core_clk (BUFx12_ASAP7_75t_L, 1 loads), 2.1 um away, arrival 294.1 ps (+6.5)
    SRAM u_group.u_table.u_ram        clock from clkbuf_leaf_36_core_clk (BUFx12_ASAP7_75t_L, 1 loads), 1.3 um away, arrival 296.5 ps (+8.9)

The flow now stops if an SRAM shares its buffer, lies more than 15 um from it,
or sees its edge more than 30 ps from the mean.

Sign-off
--------

The layout, timing and decks groups ran on this database, each on its own.
Every check in them passed but three. Exceptions failed on six constraints that
match no path, which is a matter for the constraints. Power and IR could not
run, because the bench failed on this netlist: the RTL and bench had moved on
since the synthesis, and the same bench passes on the netlist of
``route_final``.

::

    PASS  routing      6 of 6 items passed, 294 s
    PASS  drc          3 of 3 items passed, 588 s
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
            note: 70516 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 132 s
    PASS  slack        36 of 36 items passed, 222 s
    PASS  clocks       16 of 16 items passed, 1159 s

Figures
-------

=============================================  ================  ================
Item                                           ``route_base``    This run
=============================================  ================  ================
Router markers                                 5                 0
Grid warnings (PDN-0110)                       61                0
Global route overflow, final                   52 gcell edges    66 gcell edges
Setup slack after the tree (SS, estimate)      +1.7 ps           +33.6 ps
Repair buffers and inverters                   16,311            9,950
SRAM clock edge against the mean               up to +220 ps     -0.7 to +8.9 ps
Setup slack, func, SS (sign-off)               not run           +30.6 ps
Hold slack, func, SS / TT / FF (sign-off)      not run           +15.5 / +7.2 / +1.2 ps
Clock skew / slew at TT (sign-off)             not run           19.4 ps / 28.0 ps
Design area after routing                      19,554 um2 (56%)  19,048 um2 (54%)
=============================================  ================  ================

The worst setup path runs from the ingress's header word register to the next
header register (``u_ingress.header_word[319]`` to
``u_next_header.next_header[241]``). The worst hold path at FF comes in from
``hdr_desc[5]``, with 1.2 ps to spare.

Not checked
-----------

Power and IR drop (bench failure above). DRC ran on 76 windows of 378, as the
sign-off command chooses.
