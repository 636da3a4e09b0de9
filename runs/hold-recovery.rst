==================================================
hold-recovery: hold buffers of lre, 8,707 to 2,980
==================================================

Release 1.0's ``lre`` carries 8,707 hold buffers (678.7 um2 of its 6,271 um2
of standard cells), because the flow repairs every endpoint to 22 ps at FF for
a gap that was measured on the west header inputs alone. The census of that
layout (run hold-census) found that 7,886 of them serve endpoints that meet
+10 ps without them once skew is taken out, and 4,226 without any change of
skew. Most sit on scan links: 5,597 buffers serve only scan inputs, whose
links see up to 24 ps of skew where a chain joins flops behind two clock
gates.

Each layout below was built from the floorplan with ``make gds`` (8 threads)
and timed with ``signoff run --only slack,electrical``. The RTL, outline,
pins, macro places and constraints are release 1.0's throughout. Hold
buffers are the cells that repair named ``hold*``, delay cells included.

================  =====================================================  ========  ===========  ======  =======  ==========
Run               Change, on top of the run before                       Hold      Hold area    Setup   Hold     Electrical
                                                                         buffers   (um2)        SS      FF
================  =====================================================  ========  ===========  ======  =======  ==========
release 1.0       repair to 22 ps at the tree and at global route        8,707     678.7        +81.1   +10.7    pass
att1              repair to 13 ps; last repair on extracted wires        4,990     395.4        +90.6   +12.2    pass
                  to 13 ps (the grade's step)
att2              delay cells HB1xp67 to HB4xp67 for hold repair         4,823     316.9        +93.0   +11.9    pass
att3              global-route repair to 0 ps                            4,687     304.6        +92.5   +11.9    pass
att4              chains by clock gate; global route to -1 ps            2,203     138.7        +71.6   +10.4    fail
att5              setup repair to 75 ps; port buffers kept in the        3,056     198.7        +103.2  +10.9    fail
                  database
att6              no hold repair at global route                         2,681     163.7        +102.0  +9.9     pass
att7              last repair to 15 ps                                   4,537     272.1        +96.6   +9.9     pass
att8              last repair in func and shift, on wires extracted      2,980     181.2        +96.8   +12.6    pass
                  in OpenROAD, back to 13 ps
================  =====================================================  ========  ===========  ======  =======  ==========

Setup is at SS in func and hold the worst at FF over both modes, in ps, from
sign-off. att8 is the layout of release 1.2 (commit cfb69d0, final DEF
84c8b123...).

What each run showed
--------------------

att1. The flow's own estimate reads most endpoints within a few ps of
extraction, and only the header inputs lower, so the margin came down to the
chip's 10 ps plus 3 ps, and the grade's last repair on extracted wires took
the 64 endpoints that the estimate misread (62 buffers). The tree's repair
placed 3,621 buffers for 3,150 endpoints, but global route's placed 1,307 for
386.

att2. With the delay cells admitted for hold repair alone (after setup
repair, ``LRE_HOLD_CELLS``), repair chose HB1xp67 for most ends: 2,835 of
them, 1,393 BUFx2 and the rest larger. The count fell little, the area by
78 um2. The routed layout had 3,233 delay cells and the router ended with 0
violations, which is the routed trial of their pin access.

att3. Global route's repair went on adding buffers after the misses were
cured: with a margin of 0 it found 2 endpoints and inserted 1,327 buffers,
ending at +10.1 ps. The router's repair keeps slack in hand at ends that meet
the margin, unless it is told not to (its options are in ``tools/``).

att4. Chains stitched by the clock gate that drives each flop, and then by
place (``LRE_STITCH_ORDER = gate``), cut the links that join two gates from
2,013 to 98 and the mean link skew at FF from 3.8 to 1.2 ps. The tree's
repair fell to 1,671 buffers. Two faults came with it. Setup fell to
+71.6 ps on the copy counter (``u_regs.copy_count[0]`` to ``[31]``), a path
with no hold buffer, as the placement moved. And global route's repair folded
the ``hdr_valid`` port buffer into an AND gate:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: hdr_valid

The tree stage marks the port buffers with the timer's dont-touch, which is
not written to the database, so the next stage no longer saw it.

att5. Setup repair now aims at 75 ps (``SETUP_SLACK_MARGIN``), since the
flow read the worst path 6 to 14 ps under sign-off in att1 to att4, and the
port buffers are marked in the database too. Setup came back to +103.2 ps.
Faster paths took more hold buffers (3,056), global route's hold repair again
put 706 buffers on 122 endpoints, and one hold buffer was left with a slow
edge:

::

    fail slew/func/SS: 1 pins over; worst hold9069/Y 0.4947 ns (at most 0.32)

att6. Global route now repairs setup alone (``LRE_ROUTE_HOLD_REPAIR = 0``,
``flow/route_pre.tcl``), and the last repair took all 542 endpoints under
13 ps with 544 cells, about one each. The count fell to 2,681 and
electrical passed (whether the slow edge of att5 came from global route's
repair was not traced), but sign-off read +9.93 ps at an SRAM data pin
(``u_lane0.u_stack0.u_ram/wd_in[23]``) where the step had left nothing under
12.9 ps.

att7. A margin of 15 ps in the last repair did not cure it (+9.85 ps) and
took 2,380 endpoints, so the step itself misread some endpoints. Timing the
att6 layout in separate sessions showed two causes:

=============================================================  ==========================  ==================
Session at FF                                                  ``copy_header[522]/D``      ``wd_in[23]``
=============================================================  ==========================  ==================
flow constraints (scan_en free), router's extraction           +13.4 ps                    \-
func, router's extraction                                      +10.7 ps                    +14.9 ps
func, OpenROAD's extraction with the kit's cut resistance      +10.3 ps                    +10.6 ps
sign-off                                                       not in its report           +9.9 ps
=============================================================  ==========================  ==================

With ``scan_en`` free the flow's constraints read some register inputs 3 ps
over func, so they are no superset of the two modes. And the router's own
extraction read the SRAM data pins a median 1.9 ps and up to 5.4 ps over the
extractor that sign-off runs (426 SRAM endpoints compared), other register
inputs up to 4.3 ps, and the header inputs up to 6 ps under it.

att8. The last repair now extracts in OpenROAD from the layout's DEF, with
the cut resistance of the kit's RC table (``flow/extract.tcl``), and repairs
func and then shift with each mode's own constraints, at 13 ps again:

::

    final hold before, func: setup 70.6 ps (slow), hold -4.2 ps (fast), 814 endpoints under the margin
    final hold before, shift: setup 712.4 ps (slow), hold -15.6 ps (fast), 821 endpoints under the margin
    final hold: 863 cells new, resized or moved, 1686 nets routed again
    final hold after, func: setup 70.4 ps (slow), hold 12.7 ps (fast), 1 endpoints under the margin

Sign-off read +12.64 ps, 0.06 ps under the step, with setup at +96.8 ps. The
setup figure of the step, the router's timer on OpenROAD's parasitics, reads
26 ps low for a reason not traced. It is not used for any decision.

Before and after
----------------

=================================  ===============  ===============
Figure                             release 1.0      att8
=================================  ===============  ===============
Hold buffers and delay cells       8,707            2,980
Their area                         678.7 um2        181.2 um2
Logic cells (no fill, decap, tap)  42,764           37,435
Standard-cell area (same cells)    6,271.1 um2      5,832.3 um2
Setup, func SS                     +81.1 ps         +96.8 ps
Hold, worst at FF (both modes)     +10.7 ps         +12.6 ps
=================================  ===============  ===============

Areas are summed from the LEF sizes of the cells in each final DEF. Power,
the census by class and the rest of sign-off are in the records of the
release run. Every layout here routed with 0 violations. att4 and att5 failed
the electrical check and are kept as failures; att6 and att7 missed the hold
floor.
