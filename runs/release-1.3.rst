============================================
release-1.3: the area derivative lre_compact
============================================

Release 1.3 is commit 6f88f54. It adds the fourth level, ``lre_compact``: the
1.1 GHz block, with the frozen RTL, testbench, clocks, modes, port budgets and
hold floor of ``lre``, in a die of 157.68 x 187.92 um (29,631 um2), laid out
on the updated kit (specification, Area derivative; run compact-floorplan).
``lre``, ``lre_eco`` and ``lre_1250`` do not change.

From a fresh clone of that commit, with an empty build folder and an empty
HOME and the locked limits copied beside the checkout,
``make signoff SIGNOFF_ARGS=--record`` ran once (8 layout threads, 90
minutes, exit 0), and ``signoff run signoff/lre_compact.toml --release``
after it (15 minutes):

::

    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lre_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    --release:
    PASS  electrical   13 of 13 items passed, 156 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  lvs          7 of 7 items passed, 174 s
    PASS  routing      6 of 6 items passed, 286 s
    PASS  drc          3 of 3 items passed, 433 s
    PASS  power        4 of 4 items passed, 437 s
    PASS  ir           2 of 2 items passed, 496 s
            note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 12 points of power.sources
    PASS  clocks       16 of 16 items passed, 915 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lre_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in ``make signoff`` all passed, each bad case
failing as it must. Among them: ``check-release-def`` on all three released
levels (``lre`` against release 1.2's checksum 84c8b123..., ``lre_1250``
against release 1.1's 93923e00..., ``lre_compact`` against release 1.3's
fcf04aa5..., which the working build had given twice before the release
commit), the derivative's floorplan check with this level's rules and its bad
case (7 failures), the pin-order check (every edge in ``lre``'s order and
layers, 1,218 copy pins) and its swapped pair, the target check (core
153.36 x 183.60 um, starting utilization 64.3%, SLVT 0%, no banned cell), the
shift simulation through 17 chains, the four-state reset check, the views of
all four levels with their timing checks (0 of 16 figures beyond the
tolerance at each corner), and the hold census of ``lre`` and
``lre_compact``. The goal on ``hold_slack_ns`` passed on every level.

The commits after 6f88f54 change documents and records, and move the macro
scripts' common part into one file and the updated-kit settings of the
Makefile into one place (ac9650c). ``lre``, ``lre_1250`` and ``lre_compact``
then rebuilt to the same final DEFs.

The frozen check of ``lre_eco`` was run again with the command as it now is
(1.6d) and stopped as in every release before (``frozen.start is the final
layout itself``), so its pending ``tool:`` row stands.

``lre`` against ``lre_compact``
-------------------------------

=========================================  ==================  ==================
Figure                                     lre (release 1.2)   lre_compact
=========================================  ==================  ==================
Die area                                   36,658 um2          29,631 um2
Utilization, floorplan and final           51.7%, 54.2%        64.3%, 67%
Standard-cell area (logic, no taps)        5,832.3 um2         5,786.8 um2
Routed instances without fill and decap    43,812              41,556
of which logic cells                       37,435              36,655
Hold buffers and delay cells               2,980               2,513
on scan inputs only                        1,382               1,192
on SRAM pins only                          491                 401
on header registers only                   458                 576
on other core_clk registers only           571                 249
on reg_clk endpoints only                  33                  58
on several classes                         45                  37
Setup at SS, func                          +96.8 ps            +25.6 ps
Setup at SS, shift                         +712.3 ps           +675.1 ps
Hold at FF, func                           +12.6 ps            +13.0 ps
Hold at FF, shift                          +12.6 ps            +13.0 ps
Static IR drop, VDD / VSS                  1.33 / 1.04%        1.20 / 1.14%
Logic and clock power, workload at TT      4,823.7 uW          4,817.4 uW
of which the clock tree                    1,693.3 uW          1,663.4 uW
of which leakage                           33.8 uW             35.6 uW
Total power with the SRAMs                 29.82 mW            29.82 mW
Port register skew                         19.5 ps             12.8 ps
Insertion delay, core_clk, SS / TT / FF    267.5 / 196.7 /     264.6 / 192.3 /
                                           156.7 ps            151.8 ps
Insertion delay, reg_clk, SS / TT / FF     144.4 / 103.2 /     137.1 / 97.0 /
                                           80.2 ps             74.2 ps
=========================================  ==================  ==================

Timing, IR, power and skew come from sign-off, classes and power by group
from the census (``make hold-census``, func), and the insertion delay (the
mean arrival at the flops, midway between early and late with the 5% OCV)
from sign-off's own figures, which a timing session of the project's own on
sign-off's parasitics reproduced within 0.1 ps. The final utilization is the
router's design area over the core. The figures of ``lre`` are those of
release 1.2 (runs release-1.2 and signoff-5), whose layout this run rebuilt
byte for byte.

The aims of the release are met: 2,513 hold buffers and delay cells against
at most 3,576, and 4,817.4 uW of logic and clock power against ``lre``'s
4,823.7 uW. The derivative's extraction carries the kit update's 10% more
capacitance on M2 to M5, under which ``lre``'s own layout reads 33 uW more
(run signoff-5). Setup is lower than in ``lre`` at ``scan_out[7]`` in func
(the copy outputs' budget), and +132.9 ps at the header inputs and
+164.6 ps at the functional outputs.

The picture of the derivative's final layout is ``compact-floorplan.png``
beside run compact-floorplan, whose run 4 is this layout.

Nothing failed. DRC ran on the windows that the command draws, the SRAM
paths, power and IR are estimates on typical-only views, and glitch power is
left out, as in every release.
