==================================================
eco-repair: the ECO's repair branch on a hold miss
==================================================

The real kit update changes nothing on the frozen layout (run eco-2), so the
ECO stage's repair branch had never run. This run forced a miss to exercise it
once. It ran the ECO stage on the routed database of signoff-3 with the kit
update's copies and a run-time copy of the constraints whose hold uncertainty
was 25 ps instead of 10, which leaves the fast corner 8.6 ps short. Nothing of
it is committed but this record, and it is not part of ``make signoff``.

The first attempt stopped in the fill step, after routing:

::

    [ERROR DPL-0050] No fillers found for RVTN.

The ECO put back LVT fill and decap cells only, but the flow fills rows next to
RVT cells with RVT fill, since the implant layers must match. The fill list of
the ECO (``ECO_FILL_CELLS``) now holds both, as the flow's does. The second
attempt ran through (4 threads, 14 s):

::

    [INFO RSZ-0046] Found 18 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1023 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.
    standard cells changed: 1235, 2.51 % (at most 25 %)
    PASS outline, pins, macros and start cells unchanged, no banned cell

=====================================  ===========  ===========
Figure (ECO stage, 25 ps hold margin)  before       after
=====================================  ===========  ===========
Setup, SS                              +66.3 ps     +64.4 ps
Hold, SS                               +12.5 ps     +38.9 ps
Setup, FF                              +276.4 ps    +276.4 ps
Hold, FF                               -8.6 ps      +5.9 ps
Cells resized / added / moved          \-           212 / 1,023 / 0
Nets rerouted                          \-           2,442
Router markers                         \-           0
=====================================  ===========  ===========

The repair sized and buffered only, every start cell kept its place, and the
touched nets routed clean. Sign-off was not run on this layout, so its figures
are the ECO stage's own.
