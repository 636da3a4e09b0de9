=========================================
eco-1: kit update ECO of lre (lre_eco)
=========================================

This is the first build of the ECO level ``lre_eco`` and its first whole
sign-off run. The ECO started from the routed database that ``make gds``
builds for the frozen design (the layout of signoff-2), and the sign-off ran
with ``--record``.

Kit update
----------

The update bans the x1 SLVT scan flops and every SLVT XOR2 and XNOR2 cell, and
raises the wire capacitance per unit length on M2 to M5 by 10%. ``make
kit-update`` applies it to run-time copies in ``build/eco/kit``:

::

    kit update: 8 banned cells: SDFHx1_ASAP7_75t_SL SDFLx1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_SL XNOR2x2_ASAP7_75t_SL XNOR2xp5_ASAP7_75t_SL XOR2x1_ASAP7_75t_SL XOR2x2_ASAP7_75t_SL XOR2xp5_ASAP7_75t_SL
    kit update: setRC.tcl, capacitance of 4 layers times 1.1
    kit update: rcx_patterns.rules, 1240 rows of M2 to M5 times 1.1

In the extraction rules the coupling and fringe columns of every M2 to M5
table are scaled, and the resistance tables stay as they were. Each sign-off
corner of ``lre_eco`` extracts with this copy.

What the ECO changed
--------------------

Nothing. The frozen layout holds no SLVT cell, so the search for banned cells
found none, and with the updated RC both corners still meet setup and hold, so
no repair ran. The ECO database and DEF are the frozen ones written again,
and the DEF is byte for byte equal to the start. From the ECO log (router
extraction with the updated rules, flow constraints):

::

    banned cells found and swapped: 0
    before slow setup 67.8 ps, hold 15.9 ps
    before fast setup 270.6 ps, hold 3.4 ps
    standard cells changed: 0, 0.00 % (at most 25 %)
    banned cells remaining: 0

Sign-off reads the same layout with more slack than the router's own
extraction does. Against signoff-2, setup at SS lost 4.3 ps to the extra
capacitance and hold at FF rose by 2.4 ps, on the same two paths:

::

    setup/func/SS 0.076445 ns, u_ingress.header[270] to u_ingress.u_header1.u_ram/wd_in[103]
    hold/func/FF 0.008803 ns, hdr_window[65] to u_ingress.spare[129]/D

==============================  ===============  ===============
Figure                          signoff-2        eco-1
==============================  ===============  ===============
Wire capacitance M2 to M5       kit              kit + 10%
Setup slack, func SS            +80.7 ps         +76.4 ps
Hold slack, worst (FF)          +6.4 ps          +8.8 ps
Setup slack, shift SS           +681.0 ps        +674.9 ps
Banned cells                    0                0
Standard cells changed          \-               0 of 46,597
Nets rerouted                   \-               0
IR drop, worst rail             1.28%            1.28%
Verdict                         PASS             FAIL (frozen)
==============================  ===============  ===============

Sign-off verdict
----------------

The whole run took 20 minutes. Every check but one passed:

::

    ERROR frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself
    PASS  slack        36 of 36 items passed, 226 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL lre_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The frozen check refuses to run when its start file equals the final layout,
and an ECO that changes nothing writes exactly that file. Moving the start to
another file of the same layout would only hide this, so we left the
configuration as it is. ``make eco`` compares the two DEFs with its own script
(``eco/check_frozen.py``: outline, every pin, every macro and start cell) and
passes, and it fails on a copy with one pin and one macro moved
(``make check-eco-case``). signoff/pending now holds a row for
``lre_eco:frozen`` whose reason starts with ``tool:``, with that script
standing in. A run of the frozen check alone then reads ``OPEN frozen``, so a
whole run of ``lre_eco`` reads SIGNOFF OPEN, not PASS. The whole run was not
repeated after the row was added.

Not checked
-----------

The repair branch of the ECO script (sizing and hold buffers with unchanged
cells locked, incremental global and detailed route of the touched nets, fill)
did not run, because nothing missed. It is untested on this database.
