==========================================
eco-2: kit update ECO on the closed layout
==========================================

The ECO ran again on the frozen layout of run hold-22 (hold repair at 22 ps),
inside the clean-checkout run signoff-3 (commit f48fb33). ``make eco`` applied
the kit update to run-time copies (8 banned SLVT cells, M2 to M5 capacitance
times 1.1 in the layer RC and in the extraction rules) and ran the ECO stage on
the routed database.

Change list
-----------

The list is empty. The frozen layout holds no SLVT cell, so no banned cell was
found, and with the updated RC both corners still meet setup and hold, so no
repair ran. The ECO's DEF is byte for byte the frozen one. From
build/lre_eco/eco_changes.rpt:

::

    standard cells at start: 49132
    banned cells swapped: 0
    cells resized: 0
    cells added: 0
    cells removed: 0
    cells moved: 0
    nets rerouted: 0
    standard cells changed: 0, 0.00 % (at most 25 %)
    banned cells remaining: 0

``make eco`` then measured the ECO's own targets against the frozen DEF
(``make check-eco``), and ``make check-eco-case`` saw the comparison fail on a
moved pin and macro, on one banned cell and on every cell moved:

::

    cells 49141, resized 0, added 0, removed 0, moved 0, changed 0.00 % (at most 25 %)
    banned cells 0 of 124996 (8 masters banned)
    PASS outline, pins, macros and start cells unchanged, no banned cell

Slack before and after
----------------------

The ECO stage times the layout with the router's extraction of the updated
rules and the flow's constraints. Sign-off extracts each corner itself with the
updated rules (run signoff-3, level ``lre_eco``).

=================================  ===========  ===========
Slack                              before ECO   after ECO
=================================  ===========  ===========
Setup, SS (ECO stage)              +66.3 ps     +66.3 ps
Hold, SS (ECO stage)               +27.5 ps     +27.5 ps
Setup, FF (ECO stage)              +276.4 ps    +276.4 ps
Hold, FF (ECO stage)               +6.4 ps      +6.4 ps
Setup, func SS (sign-off)          +81.1 ps     +78.3 ps
Hold, worst at FF (sign-off)       +10.7 ps     +11.9 ps
=================================  ===========  ===========

In the sign-off rows, "before" is the frozen level ``lre`` on the stock rules
and "after" is ``lre_eco`` on the updated ones, both from signoff-3. The ECO
stage repairs only a miss, so its own +6.4 ps of hold at FF, under the
block's 10 ps goal, changed nothing, and sign-off reads +11.9 ps on the
extracted layout.

Frozen check
------------

The sign-off command still refuses the frozen check on a layout that equals
its start (``frozen.start is the final layout itself``), so ``lre_eco`` reads
SIGNOFF OPEN with that row in signoff/pending (reason starting ``tool:``), and
``eco/check_frozen.py`` stands in. The ECO's repair branch (sizing and hold
buffers with the other cells locked, incremental routing of the touched nets,
fill) did not run, because nothing missed, and is still untested on this
database.
