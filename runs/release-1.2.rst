=============================================
release-1.2: the hold floor and hold recovery
=============================================

Release 1.2 is commit 162d24b. It changes the layout of ``lre`` only: chains
stitched by clock gate, the kit's delay cells for hold repair, no hold repair
on global-route estimates, a last hold repair in func and shift on wires
extracted in OpenROAD, setup repair to 75 ps, and the port buffers kept in
the database (runs hold-census and hold-recovery, specification, Clock, Hold
margin). The RTL, testbench, outline, pins and macro places are release 1.0's,
and ``lre_1250`` is release 1.1's layout byte for byte.

From a fresh clone of that commit, with an empty build folder and an empty
HOME and the locked limits copied beside the checkout,
``make signoff SIGNOFF_ARGS=--record`` ran once (8 layout threads, 73
minutes, exit 0), and ``signoff run signoff/lre.toml --release``
after it (19 minutes):

::

    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lre_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    --release:
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in ``make signoff`` all passed, among them
``check-release-def`` on both levels (``lre`` against release 1.2's checksum
84c8b123..., ``lre_1250`` against release 1.1's 93923e00...),
``check-release-footprint`` (1,792 pins and 9 macros as in release 1.0) with
its bad case, the views of all three levels, the ECO's comparison with its
bad cases, and the hold census with its bad case. The goal on
``hold_slack_ns`` passed on every level, and on each it equals the lowest of
the six per-mode, per-corner hold figures of its report, so it is the worst
over both modes and all corners.

The commits after 162d24b change documents and records, and merge two equal
procedures of the scan stitching (7dedeca), after which both levels rebuilt
to the same placed database and final DEF.

``lre`` before and after
------------------------

=========================================  ==================  ==================
Figure                                     release 1.0         release 1.2
=========================================  ==================  ==================
Hold buffers and delay cells               8,707               2,980
on scan inputs only                        5,597               1,382
on SRAM pins only                          524                 491
on header registers only                   1,017               458
on other core_clk registers only           173                 571
on reg_clk endpoints only                  165                 33
on an output port, or several classes      1,231               45
Their area                                 678.7 um2           181.2 um2
Standard-cell area (logic, no taps)        6,271.1 um2         5,832.3 um2
Routed instances without fill and decap    49,141              43,812
of which logic cells                       42,764              37,435
Logic and clock power, workload at TT      4,830.5 uW          4,823.7 uW
of which leakage                           34.8 uW             33.8 uW
Total power with the SRAMs                 29.83 mW            29.82 mW
Setup at SS, func                          +81.1 ps            +96.8 ps
Setup at SS, shift                         +680.9 ps           +712.3 ps
Hold at FF, func                           +10.7 ps            +12.6 ps
Hold at FF, shift                          +10.7 ps            +12.6 ps
Static IR drop, VDD / VSS                  1.28 / 1.05%        1.33 / 1.04%
Port register skew, worst corner           13.6 ps             19.5 ps
=========================================  ==================  ==================

Classes and power come from the census (run hold-census), timing, IR and
skew from sign-off. The census of both layouts by class, with slack with and
without the buffers and at zero skew in each mode, is in that record.

The other levels
----------------

``lre_eco`` is ``lre``'s layout again. The ECO's hold step read +13.1 ps at FF
in both modes on the kit update, over its 13 ps aim, so it changed nothing,
and the frozen check stopped as in every release before (``frozen.start is
the final layout itself``) under its pending ``tool:`` row. Sign-off read
+87.2 ps of setup and +13.1 ps of hold. ``lre_1250`` passed as in release
1.1, with +63.0 ps of setup and +12.8 ps of hold.

Nothing failed. DRC ran on the windows that the command draws, the SRAM
paths, power and IR are estimates on typical-only views, and glitch power is
left out, as in every release.
