============================================================
signoff-5: make signoff on the hold work, from a fresh clone
============================================================

This run rebuilt all three levels from a clean checkout of commit 5629709, the
first with the hold work of release 1.2 (run hold-recovery), with an empty
build folder and an empty HOME and the locked limits copied beside the
checkout. It ran ``make signoff SIGNOFF_ARGS=--record`` once (8 layout
threads, 67 minutes, exit 0):

::

    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lre_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every level now carries the goal on ``hold_slack_ns``:

::

    lre       goals hold_slack_ns pass 0.012642 (at least 0.01)
    lre_eco   goals hold_slack_ns pass 0.013071 (at least 0.01)
    lre_1250  goals hold_slack_ns pass 0.012808 (at least 0.01)

The final DEFs were those of the working build: ``lre`` and ``lre_eco``
84c8b123..., which ``make check-release-def`` accepted as release 1.2's, and
``lre_1250`` 93923e00..., which ``make LEVEL=lre_1250 check-release-def``
accepted as release 1.1's. The project's own checks passed: placed gate,
floorplan and targets, SRAM Liberty, scan shift through all 17 chains, the
four-state reset, the ECO's comparison and its three bad cases, the views of
all three levels (48 figures a level within 0.5 ps), the grade's footprint
with its bad case, and the hold census with its bad case.

The ECO's hold step found nothing under its 13 ps on the kit update:

::

    final hold before, func: setup 61.2 ps (slow), hold 13.1 ps (fast), 0 endpoints under the margin
    final hold before, shift: setup 707.1 ps (slow), hold 13.1 ps (fast), 0 endpoints under the margin

so ``lre_eco`` is ``lre``'s layout again, and the frozen check stopped as
before (``frozen.start is the final layout itself``) under its pending row.
The ECO's first reading, on the router's extraction with the constraints read
before it, was +3.3 ps at FF, which the old ECO would have left as it was.

==============================  ==============  ==============  ==============
Figure                          lre             lre_eco         lre_1250
==============================  ==============  ==============  ==============
Setup, worst at SS              +96.8 ps        +87.2 ps        +63.0 ps
Hold, worst at FF               +12.6 ps        +13.1 ps        +12.8 ps
Scan shift setup at SS          +712.3 ps       +707.1 ps       +574.5 ps
Power on the workload, TT       29.82 mW        29.86 mW        33.95 mW
Static IR drop, VDD / VSS       1.33 / 1.04%    1.33 / 1.04%    1.51 / 1.16%
Port register skew, worst       19.5 ps         19.5 ps         8.1 ps
Utilization, final              54.2%           54.2%           55.6%
Logic cells, routed             37,435          37,435          43,223
Router markers, DRC, LVS        0, 0, pass      0, 0, pass      0, 0, pass
==============================  ==============  ==============  ==============

The worst setup of ``lre`` is at ``scan_out[8]``, which keeps the copy
outputs' budget in func; inside the block it is +104.9 ps. The worst hold of
``lre`` is ``hdr_window[166]`` into ``u_ingress.header[230]``, and that of
``lre_eco`` a scan input in the walker. The picture is ``signoff-5.png``.

Nothing failed. The run wrote runs/signoff.csv, so its record check was not
applicable here.
