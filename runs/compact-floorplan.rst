============================================================
compact-floorplan: the derivative's floorplan, placed to GDS
============================================================

``lre_compact`` takes the arrangement drawn in the specification (Area
derivative, Floorplan) before its first placement: macros paired across
shared channels, lane 0's stacks over lane 1's, an east column of 17.89 um,
and the west-to-east wires held to a track budget at the lane stacks (539
wires against 2,123 free tracks, from the macro script's log). The core is
153.36 x 183.60 um and the die 157.68 x 187.92 um (29,631 um2), as the
floorplan log gives them::

    Outline: cells 5145 um2, macros 12944 um2, core 153.36 x 183.60 um (64.2% full), die 157.68 x 187.92 um
    Channels: west 16.04, ingress 17.56, walker 16.00, lanes 16.00, east column 17.89 um
    Pins: 609 on the east edge from 185.92 to 94.46 um, room for 1667 on every other M4 and M6 track

Each run below was built with ``make LEVEL=lre_compact final`` (8 threads,
2 to 4 minutes), judged first at placement and global route from the stage
reports (setup at SS with scan flops, clock gates, the 5% OCV and the 30 ps
uncertainty, before the tree), and then timed by sign-off
(``signoff run signoff/lre_compact.toml --only slack,power`` and, where
listed, ``ir,electrical,clocks``). The arrangement stayed the same in all
four; the runs changed pins, the clock tree, placement density and the last
hold step. ``lre`` (release 1.2, run signoff-5) is given for comparison.

==============================  ===========  ===========  ===========  ===========  ===========
Figure                          run 1        run 2        run 3        run 4        lre
==============================  ===========  ===========  ===========  ===========  ===========
Placed setup, SS (est.)         +24.7        -20.7        -20.7        +14.5        -19.7
Global route, edges over        43           60           60           30           47
Tightest gcell                  106%         108%         108%         105%         101%
Router markers                  0            0            0            0            0
Setup, func SS                  +111.5       +92.8        +92.8        +25.6        +96.8
Hold, worst at FF               +12.7        +6.5         +12.7        +13.0        +12.6
IR VDD / VSS                    1.55 / 1.08  \-           1.55 / 1.13  1.20 / 1.14  1.33 / 1.04
Core_clk tree buffers           388          341          341          301          337
Clock wire, routed (mm)         \-           12.8         12.8         11.8         11.2
Hold buffers and delay cells    2,384        2,506        2,513        2,513        2,980
Logic and clock power (uW)      4,866 (r)    4,814 (r)    4,863.8      4,817.4      4,823.7
==============================  ===========  ===========  ===========  ===========  ===========

Slack in ps. Overflow is the number of gcell edges over their adjusted
capacity at the end of global route, every one with free tracks. Power is on
the workload at TT from the hold census (``make LEVEL=lre_compact
hold-census``), or, marked (r), sign-off's total less its SRAM share, which
reads 57 uW under the census on ``lre``. The clock wire of run 1 was not
measured before its layout was replaced.

What each run showed
--------------------

Run 1. The arrangement placed at 66.0% and routed with no marker. Global
route's hot spots were the ingress channel at header buffer 0's pin edge
(106% at 36.5, 156.2 um) and the mouth of the band between the lane stacks
(x 88 to 105 um, y 94 to 101 um), one or two tracks over on M2, M4 and M6,
which the detailed router took without a marker. Sign-off passed slack,
electrical, power, IR and clocks (VDD 1.55%, port register skew 13.4 ps). Two
faults showed. The pin-order check failed on the north edge (34 places):
the scan pins stand over their chains' strips, and on the narrower edge chains
7 to 10 fell among the register-port pins in another order. And the clock tree
took 51 more buffers than ``lre``, for 91 uW more clock power: the tree
builder's own clustering gave the ungated registers leaves of 10 sinks on
average, against 16 in ``lre``.

Run 2. The north pins are laid out as on ``lre``'s 174.96 um edge and scaled to
this die (``LRE_NORTH_EDGE``), which keeps every edge's order, and the tree's
cluster size is set to 40 (``CTS_CLUSTER_SIZE``), which filled the leaves as in
``lre`` (23 sinks on average, 341 buffers). The last hold step now reads the
output budgets as sign-off does (``LRE_FINAL_HOLD_FIXED_OUTPUTS``): the router
times a budget's reference register at its early arrival with reconvergence
credit, where sign-off takes its late arrival, so the step had read the
outputs 26 ps low for setup and 15 ps low for hold. Hold at FF then came to
+6.5 ps at a header input, and the step read five header inputs under its
13 ps margin::

    Startpoint: hdr_window[125] (input port clocked by core_clk)
    Endpoint: u_ingress.header[189]$_DFF_P_
    ...
                                            0.0065   slack (MET)

The step had repaired every endpoint to 13 ps on its own reading, but routing
the nets of its 531 cells moved the sibling loads of the header input nets,
and those five fell back once the layout was extracted again.

Run 3. The step runs again on the extracted result, up to three rounds, until
a round changes nothing (``LRE_FINAL_HOLD_ROUNDS``). The second round added 8
cells and ended at 13.0 ps, and sign-off read +12.7 ps. Logic and clock power
was 4,863.8 uW, 40 uW over ``lre``'s. The clock tree took 34.6 uW of that. It
had 1.6 mm more routed wire than ``lre``'s, in a smaller die: the placer, at
``lre``'s density of 0.64, spread register groups over the band (the 416
next-header registers hung on 30 leaves, against 10 in ``lre``).

Run 4. The placement density is 0.70. The routed clock wire fell to 11.8 mm,
the tree to 301 buffers and logic and clock power to 4,817.4 uW, 6 uW under
``lre``'s, with the kit update's 10% more capacitance on M2 to M5 (under which
``lre``'s own layout reads 33 uW more, run signoff-5). Global route came out
better (30 edges, 105% at the walker channel), and the drop fell to 1.20% on
VDD. Setup fell to +25.6 ps at ``scan_out[7]`` in func, which takes the copy
outputs' 455 ps budget: the last flop of chain 7 (``u_ingress.header_word[138]``)
drives the north pin over header buffer 1 through two BUFx2, and the last
step read the same +26.2 ps, so its setup reading now agrees with sign-off's.
This is the layout that goes forward.

Run 4 against ``lre``
---------------------

==================================  ==================  ==================
Figure                              lre (signoff-5)     lre_compact run 4
==================================  ==================  ==================
Die                                 36,658 um2          29,631 um2
Hold buffers, scan inputs           1,382               1,192
Hold buffers, SRAM pins             491                 401
Hold buffers, header registers      458                 576
Hold buffers, other                 649                 344
Clock tree (cells, power)           441, 1,693.3 uW     402, 1,663.4 uW
Registers                           2,671.8 uW          2,687.8 uW
Other logic and hold buffers        401.3 uW            409.0 uW
==================================  ==================  ==================

The header inputs take more hold delay than in ``lre``: their registers sit
behind the ingress clock gates and are clocked up to 28 ps after the register
that the input budget counts from (census, skew range of the header class 4.7
to 28.4 ps), and 80 of their endpoints need delay at any skew.

.. image:: compact-floorplan-placed.png

Run 1 after placement (``compact-floorplan-placed.png``). The final layout of
run 4 is ``compact-floorplan.png``.

.. image:: compact-floorplan.png

Not run on these layouts: the whole sign-off (DRC, LVS, equivalence, the
benches on the netlists), which the release run does, and a routed trial of
another arrangement, since the first one met every target.
