=================================================
grade-1: first layout of the 1.25 GHz grade
=================================================

This is the first build of ``lre_1250``, the frozen RTL at core_clk 800 ps on
the updated kit (``make LEVEL=lre_1250 gds``, 8 threads). It took the layout
settings of ``lre`` unchanged and added only what the grade needs: the 800 ps
constraints, SLVT cells beside LVT and RVT in synthesis and layout, the kit
update's layer RC, extraction rules and banned cells, and the core of ``lre``
(170.64 x 205.20 um) in place of one sized from the netlist.

The first try put 105 banned SLVT XOR2 and XNOR2 cells into the placement. The
floorplan's timing repair swaps threshold voltages before the flow reads its
list of cells left out, so the banned cells were free at that step. The
floorplan hook now reads that list for the grade, and the run below has none.
``lre`` keeps its floorplan as frozen.

Synthesis estimated the clock missed by 50 ps (FLOW-040, 29,047 cells, 2,467 of
them SLVT). After the tree the flow's own estimate was +27.2 ps at SS. Sign-off
on the routed layout (``signoff run signoff/lre_1250.toml``) passed 28 checks
and failed only ``record``, which has no row for the new level yet:

::

    PASS  slack        36 of 36 items passed, 196 s
    PASS  ir           2 of 2 items passed, 689 s
    SIGNOFF FAIL lre_1250 (not signed off): 28 passed; failed: record
    setup/func/SS  0.066983 ns, u_ingress.header[207]/QN to u_ingress.u_header0.u_ram/wd_in[239]
    hold/func/FF   0.009893 ns, hdr_window[47] to u_ingress.spare[111]/D

Setup met at 800 ps with room, so the SEC-DED trees did not need the 30 ps
that the 1.1 GHz reports suggested. Synthesis and repair took SLVT for 7.9% of
the cells, mostly inverters, AO and OR gates and buffers, and never an XOR2 or
XNOR2, which the kit bans. Setup repair stops near the flow's 50 ps setup
margin, so the XOR2 and XNOR2 cells of the trees stayed LVT and RVT. The worst
path is still the header encode into the header SRAM, with two hold buffers
(``hold8794``, ``hold8795``, 77 ps at SS) and a repair buffer on its stem.
Those hold buffers serve the next flop of the scan chain
(``u_ingress.spare[185]/SI``) and a short path through one XNOR2 (hold slack
27.5 ps at FF behind them), and they delay the whole encode tree behind them
as well.

Hold missed the chip's +10 ps at FF by 0.1 ps, at a header input into the
spare register. Four endpoints were under +15 ps, all header inputs into the
ingress registers behind their clock gates. That miss is taken up in run
grade-hold.

===============================  ===============  ===============
Figure                           lre (signoff-3)  grade-1
===============================  ===============  ===============
Core period                      909 ps           800 ps
Setup slack, func SS             +81.1 ps         +67.0 ps
Setup slack, shift SS            +680.9 ps        +577.1 ps
Hold slack, worst (FF)           +10.7 ps         +9.9 ps
SLVT share                       0%               7.9% (3,387)
Logic cells, routed              42,764           42,810
Hold buffers                     8,707            8,606
Utilization                      55.4%            55.5%
Power, workload at TT            29.83 mW         33.94 mW
IR drop VDD / VSS                1.28% / 1.05%    1.51% / 1.18%
===============================  ===============  ===============

The grade's power counts the SRAMs at 800 ps (28.49 mW of the total). Its
layout was rebuilt by the runs that followed and is not kept. The bench, gate
simulation, coverage, mutants, equivalence, DRC and LVS all passed on it.
