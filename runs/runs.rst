Runs
====

Each run below has a record of its own beside this table. Slack is in ps.
Figures marked (est.) are the flow's own, with placement parasitics at SS. The
others come from sign-off on the extracted layout: setup at SS in ``func``,
hold at the worst corner. Overflow is the global route's at its end, in gcell
edges. DRC counts the router's markers and, where the decks ran, the deck's
markers beyond those of stock blocks. Area is the router's design area, cells
and macros.

==========================  ===========================  ============  ===  ============  ========  =====  ================
Run                         Stage reached                WNS           TNS  Hold          Overflow  DRC    Area (um2)
==========================  ===========================  ============  ===  ============  ========  =====  ================
``route_base``              GDS, route not closed        +1.7 (est.)   0    +6.4 (est.)   52        5      19,554 (56%)
``route_sram_hook``         clock tree, nearest net      +20.3 (est.)  0    +20.5 (est.)  \-        \-     \-
``route_sram_hook``         clock tree, early net        +12.9 (est.)  0    +34.0 (est.)  \-        \-     \-
``route_clean``             GDS, sign-off groups run     +30.6         0    +1.2 (FF)     66        0      19,048 (54%)
``route_final``, margin 0   GDS, sign-off groups run     +39.9         0    +4.6 (FF)     52        0      19,280 (55%)
``route_final``             GDS, sign-off groups run     +78.6         0    +7.8 (FF)     57        0      19,295 (55%)
``signoff-1``               GDS, whole sign-off, FAIL    +82.2         0    +3.5 (FF)     \-        0      19,016 (55%)
``signoff-2``               GDS, whole sign-off, PASS    +80.7         0    +6.4 (FF)     \-        0      19,016 (55%)
``eco-1``                   ECO GDS, whole sign-off,     +76.4         0    +8.8 (FF)     \-        0      19,016 (55%)
                            FAIL (frozen)
``hold-22``                 GDS, sign-off slack run      +81.1         0    +10.7 (FF)    \-        \-     19,400 (55%)
``signoff-3`` (lre)         GDS, whole sign-off, PASS    +81.1         0    +10.7 (FF)    56        0      19,400 (55%)
``signoff-3`` (lre_eco)     ECO GDS, whole sign-off,     +78.3         0    +11.9 (FF)    \-        0      19,400 (55%)
                            OPEN (frozen)
``eco-repair``              ECO stage on a forced hold   +64.4 (est.)  0    +5.9 (est.)   \-        0      \-
                            miss, no sign-off
``release-1.0`` (lre)       GDS, whole sign-off and      +81.1         0    +10.7 (FF)    56        0      19,400 (55%)
                            release, PASS
``release-1.0`` (lre_eco)   ECO GDS, OPEN; release FAIL  +78.3         0    +11.9 (FF)    \-        0      19,400 (55%)
                            (frozen)
``grade-1`` (lre_1250)      GDS, whole sign-off, FAIL    +67.0         0    +9.9 (FF)     \-        0      \-
                            (record)
``grade-hold``, margin 25   GDS, sign-off slack run      +55.7         0    +9.3 (FF)     116       \-     19,525 (56%)
``grade-hold``, fork        GDS, sign-off slack run      +57.9         0    +11.1 (FF)    125       \-     19,552 (56%)
``grade-hold``, final       GDS, sign-off slack run      +63.0         0    +12.8 (FF)    137       \-     19,464 (56%)
``signoff-4`` (lre)         GDS, whole sign-off, PASS    +81.1         0    +10.7 (FF)    56        0      19,400 (55%)
``signoff-4`` (lre_eco)     ECO GDS, whole sign-off,     +78.3         0    +11.9 (FF)    \-        0      19,400 (55%)
                            OPEN (frozen)
``signoff-4`` (lre_1250)    GDS, whole sign-off, PASS    +63.0         0    +12.8 (FF)    137       0      19,464 (56%)
``release-1.1`` (lre_1250)  GDS, whole sign-off and      +63.0         0    +12.8 (FF)    137       0      19,464 (56%)
                            release, PASS
``hold-recovery`` att1      GDS, sign-off slack run      +90.6         0    +12.2 (FF)    63        0      19,118 (55%)
``hold-recovery`` att2      GDS, sign-off slack run      +93.0         0    +11.9 (FF)    58        0      19,044 (54%)
``hold-recovery`` att3      GDS, sign-off slack run      +92.5         0    +11.9 (FF)    56        0      19,032 (54%)
``hold-recovery`` att4      GDS, slack run, FAIL         +71.6         0    +10.4 (FF)    56        0      18,892 (54%)
                            (electrical)
``hold-recovery`` att5      GDS, slack run, FAIL         +103.2        0    +10.9 (FF)    51        0      18,979 (54%)
                            (electrical)
``hold-recovery`` att6      GDS, sign-off slack run      +102.0        0    +9.9 (FF)     47        0      18,944 (54%)
``hold-recovery`` att7      GDS, sign-off slack run      +96.6         0    +9.9 (FF)     47        0      19,052 (54%)
``hold-recovery`` att8      GDS, sign-off slack run      +96.8         0    +12.6 (FF)    47        0      18,962 (54%)
``eco-hold``                ECO stage on a forced hold   +59.8         0    +27.0 (FF)    \-        0      \-
                            miss, slack run
``signoff-5`` (lre)         GDS, whole sign-off, PASS    +96.8         0    +12.6 (FF)    47        0      18,962 (54%)
``signoff-5`` (lre_eco)     ECO GDS, whole sign-off,     +87.2         0    +13.1 (FF)    \-        0      18,962 (54%)
                            OPEN (frozen)
``signoff-5`` (lre_1250)    GDS, whole sign-off, PASS    +63.0         0    +12.8 (FF)    137       0      19,464 (56%)
``release-1.2`` (lre)       GDS, whole sign-off and      +96.8         0    +12.6 (FF)    47        0      18,962 (54%)
                            release, PASS
``release-1.2`` (lre_eco)   ECO GDS, whole sign-off,     +87.2         0    +13.1 (FF)    \-        0      18,962 (54%)
                            OPEN (frozen)
``release-1.2`` (lre_1250)  GDS, whole sign-off, PASS    +63.0         0    +12.8 (FF)    137       0      19,464 (56%)
``compact-floorplan`` 1     GDS, slack, power, IR and    +111.5        0    +12.7 (FF)    43        0      \-
                            clocks run
``compact-floorplan`` 2     GDS, slack and power run,    +92.8         0    +6.5 (FF)     60        0      \-
                            hold goal missed
``compact-floorplan`` 3     GDS, slack, power and IR     +92.8         0    +12.7 (FF)    60        0      \-
                            run
``compact-floorplan`` 4     GDS, slack, power, IR and    +25.6         0    +13.0 (FF)    30        0      18,843 (67%)
                            clocks run
``release-1.3`` (lre)       GDS, whole sign-off, PASS    +96.8         0    +12.6 (FF)    47        0      18,962 (54%)
``release-1.3`` (lre_eco)   ECO GDS, whole sign-off,     +87.2         0    +13.1 (FF)    \-        0      18,962 (54%)
                            OPEN (frozen)
``release-1.3`` (lre_1250)  GDS, whole sign-off, PASS    +63.0         0    +12.8 (FF)    137       0      19,464 (56%)
``release-1.3``             GDS, whole sign-off and      +25.6         0    +13.0 (FF)    30        0      18,843 (67%)
(lre_compact)               release, PASS
``grade-method`` 1          GDS, sign-off slack run      +34.2         0    +12.7 (FF)    \-        0      \-
``grade-method`` 2          GDS, slack, power, IR and    +71.7         0    +11.9 (FF)    78        0      18,950 (54%)
                            electrical run
``release-1.4`` (lre)       GDS, whole sign-off, PASS    +96.8         0    +12.6 (FF)    47        0      18,962 (54%)
``release-1.4`` (lre_eco)   ECO GDS, whole sign-off,     +87.2         0    +13.1 (FF)    \-        0      18,962 (54%)
                            OPEN (frozen)
``release-1.4``             GDS, whole sign-off and      +71.7         0    +11.9 (FF)    78        0      18,950 (54%)
(lre_1250)                  release, PASS
``release-1.4``             GDS, whole sign-off, PASS    +25.6         0    +13.0 (FF)    30        0      18,843 (67%)
(lre_compact)
``shift-final`` (lre)       GDS, whole sign-off, PASS    +96.8         0    +12.6 (FF)    47        0      18,962 (54%)
``shift-final`` (lre_eco)   ECO GDS, whole sign-off,     +87.2         0    +13.1 (FF)    \-        0      18,962 (54%)
                            OPEN (frozen)
``shift-final``             GDS, whole sign-off, PASS    +71.7         0    +11.9 (FF)    78        0      18,950 (54%)
(lre_1250)
``shift-final``             GDS, whole sign-off, PASS    +25.6         0    +13.0 (FF)    30        0      18,843 (67%)
(lre_compact)
==========================  ===========================  ============  ===  ============  ========  =====  ================

``shift-final`` is ``make signoff`` on commit 4fe021f from a fresh clone on a
new machine, with the scan shift moved to each level's hand-off netlist. All
four layouts rebuilt byte for byte to those of release 1.4, so the figures
are release 1.4's.

``release-1.4`` is the release run of commit 60e7739 (``make signoff`` on all
four levels and ``--release`` on ``lre_1250``). ``lre``, ``lre_eco`` and
``lre_compact`` rebuilt byte for byte to releases 1.2, 1.2 and 1.3, and the
grade to run grade-method's run 2.

The ``grade-method`` runs lay out ``lre_1250`` again with the hold method of
``lre`` (release 1.4), against 800 ps and the updated kit. Run 1 kept release
1.1's setup margins and lost setup to the last hold step, run 2 is the
layout that release 1.4 takes. Runs grade-census and grade-correlation
measured release 1.1's layout of the grade and built nothing.

``release-1.3`` is the release run of commit 6f88f54 (``make signoff`` on all
four levels and ``--release`` on ``lre_compact``). ``lre``, ``lre_eco`` and
``lre_1250`` rebuilt to the layouts of release 1.2 and 1.1 with the same
figures. The ``compact-floorplan`` runs build ``lre_compact``, the area
derivative, in its 157.68 x 187.92 um die, and are described in one record.

``release-1.2`` is the release run of commit 162d24b (``make signoff`` and
``--release`` on ``lre``), with the same layouts and figures as ``signoff-5``.
The ``hold-recovery`` layouts rebuilt ``lre`` from the floorplan on the way
from release 1.0's 8,707 hold buffers to 2,980, and are described in one
record, with the census of ``hold-census``. ``signoff-5`` rebuilt all three
levels from a clean checkout of commit 5629709, with ``lre`` at att8's layout
and the grade equal to release 1.1.

``signoff-4`` rebuilt all three levels from a clean checkout of commit
a09b217, with ``lre`` and ``lre_eco`` equal to release 1.0, and
``release-1.1`` ran ``--release`` on the grade after it. The ``grade`` runs
build ``lre_1250``, the 1.25 GHz grade, at 800 ps on the
updated kit, so their slack is against 800 ps and the kit's raised wire
capacitance. ``grade-1`` failed only the record check, which had no row for
the new level. The three ``grade-hold`` layouts are described in one record.

The synthesis runs that chose ``PUSH_DEPTH`` are in
``synthesis-push-depth.rst``. ``signoff-1`` and ``signoff-2`` ran on the
reset-masked RTL (29,364 cells) and differ only in the port buffer that
``signoff-2`` restores after repair.

``release-1.0`` is the release run (``make signoff`` and ``--release`` on each
level) of commit 04b2483, with the same layout and figures as ``signoff-3``.
``signoff-3`` rebuilt both levels from a clean checkout, and ``eco-2`` is the
record of its ECO, which changed nothing. ``eco-repair`` ran the ECO stage with
25 ps of hold uncertainty to exercise its repair branch (its hold figure is
against that uncertainty).

``eco-1`` is the first run of the ECO level ``lre_eco``, on the layout of
``signoff-2`` with the kit update's 10% more capacitance on M2 to M5 in its
extraction.

``route_base`` and ``route_clean`` used the first synthesis of the full RTL
(``PUSH_DEPTH`` = 4, 28,488 cells). The ``route_final`` runs used the synthesis
at ``PUSH_DEPTH`` = 5 (29,264 cells).
