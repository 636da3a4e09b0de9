===============================================
signoff-3: both levels from a clean checkout
===============================================

This run rebuilt everything from a fresh clone of commit f48fb33 with an
empty build folder and an empty HOME: synthesis, the layout to GDS, the ECO,
the views, the project's own checks and the sign-off command on ``lre`` and
``lre_eco``, with ``make signoff SIGNOFF_ARGS=--record``. The layout ran at 8
threads (``NUM_CORES``), synthesis, simulation and equivalence at 4. It took
35 minutes (2,107 s) and exited 0. The final DEF is byte for byte equal to
the one that the working build made from the same settings (run hold-22).

.. image:: signoff-3.png
   :width: 300

What changed since signoff-2 and eco-1
--------------------------------------

The RTL is the frozen one. Three things changed. Hold repair now keeps 22 ps
instead of 15 (run hold-22), which added 2,535 hold buffers. The limits of both
levels now carry the RTL-freeze outline as the goal ``die_area_um2`` at most
36,658. The testbench has a twelfth run (``test=access_latency``, review row
R14) and a backdoor for double errors in two header quarters, which catches
mutant 11. The ECO level's frozen row in signoff/pending existed for this run,
so ``lre_eco`` reads OPEN where eco-1 read FAIL.

Verdicts
--------

::

    PASS  goals        4 of 4 items passed, 0 s
        die_area_um2 36658 (at most 36658)
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  frozen       0 of 1 items passed, 11 s
        error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF OPEN lre_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Report excerpts (``lre``)
-------------------------

::

    PASS  slack        36 of 36 items passed, 225 s
        setup/func/SS 0.081055 ns, u_ingress.header[160] to u_ingress.u_header0.u_ram/wd_in[239]
        hold/func/FF 0.01072 ns, hdr_window[21] to u_ingress.spare[85]/D
    PASS  clocks
        port_skew/func/SS/core_clk 0.013491 ns (at most 0.04545); 0 of 2128 port registers over
        slew/func/TT 32.133 ps (at most 60); 0 of 7651 pins over
    PASS  ir           2 of 2 items passed, 642 s
        drop/VDD 1.2797 % (at most 2), 8.96 mV
        drop/VSS 1.0476 % (at most 2), 7.33 mV
    PASS  power        total 29.83 mW on the run test=workload, mode func, corner TT
    PASS  coverage     lines 100 %, 479 of 479; branches 98.995 %, 197 of 199
    PASS  mutants      all 100 %, 30 of 30 caught; control 95 %, 19 of 20 caught
    PASS  drc          3 of 3 items passed (deck ran on 76 of the die's 378 windows)
    PASS  lvs          7 of 7 items passed

Before and after
----------------

==============================  ============  ============  ============  ============
Figure                          signoff-2     signoff-3     eco-1         signoff-3
                                (lre)         (lre)         (lre_eco)     (lre_eco)
==============================  ============  ============  ============  ============
Setup slack, func SS            +80.7 ps      +81.1 ps      +76.4 ps      +78.3 ps
Setup slack, shift SS           +681.0 ps     +680.9 ps     +674.9 ps     +674.1 ps
Hold slack, worst (FF)          +6.4 ps       +10.7 ps      +8.8 ps       +11.9 ps
IR drop VDD / VSS               1.28 / 1.14%  1.28 / 1.05%  1.28% worst   1.28 / 1.05%
Power on the workload           29.81 mW      29.83 mW      \-            29.87 mW
Cell area (standard cells)      6,073 um2     6,271 um2     6,073 um2     6,271 um2
Utilization                     54.8%         55.4%         54.8%         55.4%
Die area (goal 36,658 um2)      36,658        36,658        36,658        36,658
Mutants, all / control          29/30, 19/20  30/30, 19/20  29/30, 19/20  30/30, 19/20
Verdict                         PASS          PASS          FAIL          OPEN (frozen)
==============================  ============  ============  ============  ============

The ECO level's worst hold endpoint moved to a table write into the group
table's SRAM (+11.9 ps), since the kit update's capacitance slows the header
input paths more than their clock. The ECO itself changed nothing (run eco-2).

Not checked
-----------

The antenna check does not apply (the kit has no antenna rules). DRC ran on 76
of 378 windows, as the command draws them. The SRAM views are typical only, so
paths through the SRAMs and the power and IR figures are estimates. Glitch
power is left out. The frozen check of ``lre_eco`` could not run (see eco-2).
