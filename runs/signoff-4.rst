=================================================
signoff-4: all three levels from a clean checkout
=================================================

This run rebuilt everything from a fresh clone of commit a09b217 with an
empty build folder and an empty HOME: synthesis, the layouts of ``lre`` and
``lre_1250`` to GDS, the ECO, the views of every level, the project's own
checks and the sign-off command on ``lre``, ``lre_eco`` and ``lre_1250``, with
``make signoff SIGNOFF_ARGS=--record``. The layout ran at 8 threads
(``NUM_CORES``), synthesis, simulation and equivalence at 4. It took 50
minutes (2,987 s) and exited 0.

The final DEF of ``lre`` is byte for byte release 1.0's
(``make check-release-def``: ``build/lre/layout/final.def: OK``), and so is
the ECO's, which changes nothing. The final DEF of ``lre_1250`` is byte for
byte the one of the working build's run grade-hold (last repair).

.. image:: signoff-4-lre_1250.png
   :width: 300

What changed since release 1.0
------------------------------

Nothing of ``lre`` or ``lre_eco`` changed but the make files and scripts that
now serve three levels, and their results are those of release 1.0. The new
level ``lre_1250`` is the grade of runs grade-1 and grade-hold. The record
check wrote 22 figures of the new level to runs/signoff.csv, and those of the
other two levels came out equal to the ones already there.

Verdicts
--------

::

    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  frozen       0 of 1 items passed, 11 s
        error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF OPEN lre_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lre_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The frozen check of ``lre_eco`` was tried again and stopped as in release 1.0,
so its ``tool:`` row in signoff/pending stays.

Report excerpts (``lre_1250``)
------------------------------

::

    PASS  slack        36 of 36 items passed, 147 s
        setup/func/SS 0.062975 ns, u_ingress.header[326] to u_ingress.u_header1.u_ram/wd_in[103]
        hold/func/FF 0.012808 ns, hdr_window[19] to u_ingress.spare[83]/D
        setup/shift/SS 0.57447 ns, u_regs.u_front.command_address[13] to u_regs.core_address[13]/D
    PASS  clocks       16 of 16 items passed, 880 s
        port_skew/func/SS/core_clk 0.0065945 ns (at most 0.04); 0 of 2127 port registers over
        slew/func/TT 36.334 ps (at most 60); 0 of 7651 pins over
    PASS  ir           2 of 2 items passed, 516 s
        drop/VDD 1.5094 % (at most 2), 10.6 mV
        drop/VSS 1.164 % (at most 2), 8.15 mV
    PASS  power        total 33.95 mW on the run test=workload, mode func, corner TT
        period/core_clk the workload test=workload runs core_clk at 0.8 ns
    PASS  coverage     lines 100 %, 479 of 479; branches 98.995 %, 197 of 199
    PASS  mutants      all 100 %, 30 of 30 caught; control 95 %, 19 of 20 caught
    PASS  drc          3 of 3 items passed (deck ran on 76 of the die's 378 windows)
    PASS  lvs          7 of 7 items passed
    PASS  goals        die_area_um2 36658 (at most 36658), first-copy latency 11, spread 0, copy rate 2

The project's own checks passed on the grade: scan shift through all 17
chains of its placed netlist, the four-state reset on its RTL and synthesized
netlist, the floorplan and target checks (SLVT 3,670 of 43,223 cells, 8.5%, no
banned cell), the footprint against ``lre`` (1,792 pins, 0 changed, 9 of 9
macros in place) with its moved-pin case failing as it must, and the check of
its timing views (16 figures at each of SS, TT and FF, none more than 0.3 ps
from the block's own timing, against 2 ps).

Before and after
----------------

==============================  ============  ==============  ============
Figure                          lre           lre_eco         lre_1250
==============================  ============  ==============  ============
Core period                     909 ps        909 ps          800 ps
Setup slack, func SS            +81.1 ps      +78.3 ps        +63.0 ps
Setup slack, shift SS           +680.9 ps     +674.1 ps       +574.5 ps
Hold slack, worst (FF)          +10.7 ps      +11.9 ps        +12.8 ps
SLVT share                      0%            0%              8.5%
IR drop VDD / VSS               1.28 / 1.05%  1.28 / 1.05%    1.51 / 1.16%
Power on the workload           29.83 mW      29.87 mW        33.95 mW
Utilization                     55.4%         55.4%           55.6%
Logic cells, routed             42,764        42,764          43,223
Instances without fill, decap   49,141        49,141          49,600
Synthesized cells               29,364        29,364          29,038
Verdict                         PASS          OPEN (frozen)   PASS
==============================  ============  ==============  ============

The ``lre`` and ``lre_eco`` columns equal release 1.0's. Nothing failed in
this run. Antenna rules are not judged, since the kit has none, and the
grade has no frozen table because no ECO follows it.
