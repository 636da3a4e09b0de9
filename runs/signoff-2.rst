=====================================
signoff-2: whole sign-off of lre
=====================================

This is the first whole run of the sign-off command that passed. It ran on the
layout that ``make gds`` builds from commit 174fc04 (RTL at ``PUSH_DEPTH`` = 5,
synthesized to 29,364 cells), with ``--record``, and took 25 minutes.

.. image:: signoff-2.png
   :width: 300

What changed since signoff-1
----------------------------

The whole run before it, signoff-1, failed two items. Electrical found one
port with no buffer:

::

    FAIL  electrical   12 of 13 items passed, 278 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: hdr_valid
    SIGNOFF FAIL lre (not signed off): 27 passed; failed: electrical, record

Repair had folded the input buffer of ``hdr_valid`` into an inverter behind
it, already in the placement stage. The hook after the clock tree now puts a
buffer back on any bare input and marks every port buffer ``dont_touch``, so
later repair keeps them. The record failed only because runs/signoff.csv did
not exist yet, which this run wrote.

Report excerpts
---------------

::

    PASS  electrical   13 of 13 items passed, 284 s
    PASS  slack        36 of 36 items passed, 292 s
        setup/func/SS 0.080662 ns, u_ingress.header[270] to u_ingress.u_header1.u_ram/wd_in[103]
        hold/func/FF 0.006355 ns, hdr_window[65] to u_ingress.spare[129]/D
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/core_clk 0.0082241 ns (at most 0.04545); 0 of 2128 port registers over
        slew/func/TT 32.287 ps (at most 60); 0 of 7651 pins over
    PASS  ir           2 of 2 items passed
        drop/VDD 1.279 % (at most 2), 8.95 mV
        drop/VSS 1.1363 % (at most 2), 7.95 mV
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
        all 96.667 %, 29 of 30 caught; control 95 %, 19 of 20 caught
    PASS  goals        3 of 3 items passed
        bench_copy_rate 2 (at least 2)
        bench_max_first_copy_latency_max 11 (at most 13)
        first_copy_latency_spread 0 (at most 0)
    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ===============  ===============
Figure                          signoff-1        signoff-2
==============================  ===============  ===============
Setup slack, func SS            +82.2 ps         +80.7 ps
Hold slack, worst (FF)          +3.5 ps          +6.4 ps
Setup slack, shift SS           +683.6 ps        +681.0 ps
IR drop VDD / VSS               1.28% / 1.08%    1.28% / 1.14%
Placed cells                    40,151           40,229
Utilization                     54.8%            54.8%
Power on the workload           29.80 mW         29.81 mW
Coverage, lines / branches      100% / 98.5%     100% / 98.5%
Verdict                         FAIL             PASS
==============================  ===============  ===============

Two mutants survive. Neither can be reached through the ports. One needs two
uncorrectable quarters in one header word, but the header buffer is written
only by the ingress, with at most the two flips of one ERR_INJECT. The other
makes lane 1 load the shared next-header register on every job, and that
register always holds lane 1's own group at the edge of the load, because the
next group cannot start in the pair that holds a lane 1 job.

Not checked
-----------

The antenna check does not apply (the kit has no antenna rules). DRC ran on 76
of the die's 378 windows, as the command draws them. The SRAM views are
typical only, so paths through the SRAMs and the power and IR figures are
estimates. Power comes from a zero-delay workload run, so glitch power is left
out. The ECO level is not built.
