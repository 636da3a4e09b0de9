======================================
hold-22: hold repair margin of 22 ps
======================================

The chip times its eight engines flat, and needs at least +10 ps of hold at FF
at every endpoint of the block (the plan, Clock, Hold margin). Run signoff-2
had +6.4 ps, with six endpoints under +10 ps, all on the west header inputs.
The flow repaired hold to 15 ps on its own parasitics, so sign-off read the
worst endpoint 8.6 ps under the flow's margin.

This run raised ``HOLD_SLACK_MARGIN`` from 15 to 22 ps and rebuilt the layout
from the floorplan (``make gds``, 8 threads), then ran ``signoff run
signoff/lre.toml --only slack,electrical`` on it. The RTL, constraints and every
other setting are those of signoff-2.

From the flow's repair logs:

::

    4_1_cts   Inserted 7763 hold buffers.     (4981 at 15 ps)
    5_1_grt   Inserted 944 hold buffers.      (1191 at 15 ps)

From sign-off:

::

    PASS  slack        36 of 36 items passed, 129 s
    figures: period_ns=0.909 setup_slack_ns=0.081055 hold_slack_ns=0.01072
    hold/func/FF  0.010720 ns, hdr_window[21] to u_ingress.spare[85]/D

===============================  ===============  ===============
Figure                           signoff-2        hold-22
===============================  ===============  ===============
Hold repair margin               15 ps            22 ps
Hold buffers inserted            6,172            8,707
Standard cells (no fill, taps)   46,606           49,141
Design area                      19,016 um2       19,400 um2
Setup slack, func SS             +80.7 ps         +81.1 ps
Setup slack, shift SS            +681.0 ps        +680.9 ps
Hold slack, worst (FF)           +6.4 ps          +10.7 ps
Hold slack, worst (TT)           \-               +18.5 ps
Endpoints under +10 ps at FF     6                0
Endpoints under +12 ps at FF     \-               3
===============================  ===============  ===============

The gap between the flow's margin and sign-off grew from 8.6 to 11.3 ps with
the longer strings of hold buffers, so the 3 ps kept in hand were used. The
worst endpoints are still the header window inputs into the ingress register.
Utilization, SLVT and banned cells were checked by ``make check-targets``
(all pass, SLVT 0%). IR drop, power and the rest of sign-off were not run here;
they are in the clean-checkout run that follows.
