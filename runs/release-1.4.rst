================================================================
release-1.4: the speed grade on the current hold method
================================================================

Release 1.4 is commit 60e7739. It lays the 1.25 GHz grade ``lre_1250`` out
again with the hold method that ``lre`` and ``lre_compact`` were released with
(specification, Speed grade on the current hold method; runs grade-census,
grade-correlation and grade-method). The RTL, testbench, clocks, limits,
outline, pins and macro places of the grade are release 1.1's. ``lre``,
``lre_eco`` and ``lre_compact`` do not change.

From a fresh clone of that commit, with an empty build folder and an empty
HOME and the locked limits copied beside the checkout,
``make signoff SIGNOFF_ARGS=--record`` ran once (8 layout threads, 98
minutes, exit 0), and ``signoff run signoff/lre_1250.toml --release``
after it (17 minutes):

::

    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lre_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    --release:
    PASS  slack        36 of 36 items passed, 188 s
    PASS  lvs          7 of 7 items passed, 230 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  ir           2 of 2 items passed, 696 s
            note: static, with ideal supplies: VDD at the 14 points of power.sources; VSS at the 16 points of power.sources
    PASS  clocks       16 of 16 items passed, 1034 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lre_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in ``make signoff`` all passed, each bad case
failing as it must. Among them are the four checksum checks: ``lre`` against
release 1.2's 84c8b123..., ``lre_eco`` against release 1.2's 84c8b123... (new
in this release, since the ECO sources the routed-repair script that the
grade's last step changed), ``lre_1250`` against release 1.4's f3a419f1...,
which the working build had given twice before the release commit, and
``lre_compact`` against release 1.3's fcf04aa5.... The grade's hold-floor case
read -7.0 ps in both modes with 30 ps of hold uncertainty and failed the
check as it must, and its last hold step passed its own floor check at
+13.0 ps in both modes. The target check (SLVT 5,407 of 37,123 cells, 14.6%,
no banned cell), the footprint comparison with ``lre`` (1,792 pins, 0
changed) and its moved-pin case, the shift simulation, the four-state reset
check, the views of all four levels with their timing checks, and the hold
census of all three levels that the census covers passed. CI (``.ci/run``, 30
steps) passed from a fresh clone of the same commit with an empty HOME in
771 s.

Release 1.1 against release 1.4
-------------------------------

=========================================  ==================  ==================
Figure                                     release 1.1         release 1.4
=========================================  ==================  ==================
Hold buffers / delay cells / fork buffers  8,537 / 2 / 462     50 / 2,332 / 461
on scan inputs only                        5,100 / 0 / 446     1 / 1,005 / 445
on SRAM pins only                          1,256 / 0 / 0       27 / 410 / 0
on header registers only                   848 / 2 / 0         22 / 533 / 0
on other core_clk registers only           234 / 0 / 16        0 / 329 / 16
on reg_clk endpoints only                  124 / 0 / 0         0 / 28 / 0
on output ports only                       114 / 0 / 0         0 / 0 / 0
on several classes                         861 / 0 / 0         0 / 27 / 0
Standard-cell area (logic, no taps)        6,334.8 um2         5,863.0 um2
Routed instances without fill and decap    49,600              43,500
of which logic cells                       43,223              37,123
SLVT share (target check)                  8.5%                14.6%
Setup at SS, func                          +63.0 ps            +71.7 ps
Setup at SS, shift                         +574.5 ps           +633.2 ps
Hold at FF, func                           +12.8 ps            +11.9 ps
Hold at FF, shift                          +12.8 ps            +11.9 ps
Static IR drop, VDD / VSS                  1.51 / 1.16%        1.50 / 1.14%
Logic and clock power, workload at TT      5,524.9 uW          5,445.2 uW
of which the clock tree                    1,955.7 uW          1,897.0 uW
of which leakage                           77.6 uW             102.0 uW
Total power with the SRAMs                 33.95 mW            33.88 mW
Port register skew, SS / FF                6.6 / 8.1 ps        9.5 / 9.3 ps
Insertion delay, core_clk, SS / TT / FF    265.0 / 193.7 /     273.4 / 200.1 /
                                           153.6 ps            158.9 ps
Insertion delay, reg_clk, SS / TT / FF     154.9 / 109.8 /     155.5 / 110.2 /
                                           84.5 ps             84.6 ps
=========================================  ==================  ==================

Timing, IR, power, area, skew and insertion delay come from sign-off (the
insertion delay is the mean arrival at the flops, midway between early and
late with the 5% OCV), the classes and power by group from the census
(``make LEVEL=lre_1250 hold-census``, func, with the fork buffers counted).
Release 1.1's figures are from runs signoff-4 and grade-census, on the layout
that release 1.3's run rebuilt byte for byte. This run's layout is that of run
grade-method (run 2), byte for byte.

Every aim of the release is met: 2,843 hold buffers, delay cells and fork
buffers against at most 3,576; 5,863.0 um2 of standard cells and 5,445.2 uW of
logic and clock power, both below release 1.1's; setup +71.7 ps against at
least +63.0 ps; and a drop of 1.503% on VDD against at most 1.51%. Hold at FF
is +11.9 ps at the header inputs, where the last step reads 1.3 ps more than
sign-off (run grade-method). Port register skew rose by 1 to 3 ps with the
new tree and stays far under its 40 ps limit. The SLVT share and leakage rose
with setup repair at 75 ps.

The router's timer was compared with sign-off's endpoint by endpoint, on
release 1.1's layout before any setting changed (run grade-correlation) and
on this one after the last step (run grade-method). The multi-input AO and OA
cells differ because the router times tied inputs as switching together,
which is its own model and reads those paths lower on both sides. A second
term, paths through RVT XOR and XNOR cells read up to 10.7 ps higher for hold
at FF by every two-corner session, comes from the kit's linked FF view and is
listed open. The step's worst readings agree with sign-off's within 2.2 ps in
both modes.

The picture of the grade's final layout is ``grade-method.png`` beside run
grade-method.

Nothing failed. The frozen check of ``lre_eco`` stopped as in every release
before (``frozen.start is the final layout itself``), so its pending ``tool:``
row stands. DRC ran on the windows that the command draws, the SRAM paths,
power and IR are estimates on typical-only views, and glitch power is left
out, as in every release.
