==============================================
hold-census: hold buffers of lre by class
==============================================

``make hold-census`` (``scripts/hold_census.tcl`` and
``scripts/hold_census.py``) takes a routed database of ``lre`` and puts every
hold buffer (a cell that repair named ``hold*``, delay cells included) in the
class of the timing endpoints that it serves: the scan input of the next flop,
an SRAM pin, a register that the header inputs reach, any other core_clk
register, the scan enable and clock-gate test pins, the reg_clk domain, an
output port, several of these, or none. The counts must add up to the total,
or the script fails. Each mode is timed in a session of its own at FF with the
sign-off constraints of that mode, on wires extracted in OpenROAD with the
kit's rules and cut resistance. For each endpoint it gives the hold slack, the
slack without the hold buffers on its worst paths (their stage delays taken
out), the skew of the link (capture clock minus launch clock), and the slack
without buffers at zero skew. An endpoint that misses +10 ps at zero skew
without delay needs hold delay whatever is done; a buffer whose endpoints all
reach +10 ps without it is free, "as is" when no skew has to move for that.
The power of the workload at TT comes from a sign-off power run of the same
layout, grouped by instance.

Release 1.0 is the layout rebuilt byte for byte at commit 85e1d4c (final DEF
71a5aaa9...), release 1.2 that of commit 5629709 (84c8b123...). Both censuses
ran with the scripts of commit c9cd54b, release 1.2's through
``make hold-census`` and release 1.0's with the same two sessions and summary
run by hand in a checkout of commit 85e1d4c, on the power table of that
checkout's ``make hold-census``. The worst hold that the sessions read
(+10.70 and +12.73 ps) lies within 0.1 ps of sign-off's (+10.72 and
+12.64 ps). An earlier version of the census extracted in the router and read
release 1.0 2.4 ps under sign-off. Slacks are in ps; each cell gives release
1.0 / release 1.2.

Mode func:

===============  ===========  ===============  ===========  ===========  =========================  ==========  =========================
Class            Buffers      Area (um2)       Endpoints    Worst        Worst w/o buffers, 0 skew  Need delay  Buffers free (as is)
===============  ===========  ===============  ===========  ===========  =========================  ==========  =========================
scan             5597 / 1382  429.45 / 81.09   4903 / 1377  21.1 / 13.4  9.9 / 9.9                  1 / 3       5596 (3620) / 1379 (925)
sram             524 / 491    42.60 / 29.80    434 / 552    23.7 / 15.7  -0.7 / -3.2                68 / 189    390 (213) / 284 (49)
header           1017 / 458   83.67 / 32.13    679 / 540    12.6 / 12.7  -1.2 / -0.9                127 / 114   667 (141) / 339 (41)
functional       173 / 571    12.73 / 33.55    190 / 456    24.5 / 13.2  16.1 / 16.9                0 / 0       173 (96) / 571 (61)
test             0 / 0        0.00 / 0.00      0 / 0        n/a / n/a    n/a / n/a                  0 / 0       0 (0) / 0 (0)
reg_clk          165 / 33     12.52 / 1.97     121 / 31     16.4 / 13.9  7.3 / 6.7                  6 / 4       153 (76) / 27 (9)
port             1 / 0        0.07 / 0.00      1 / 0        35.4 / n/a   37.9 / n/a                 0 / 0       1 (1) / 0 (0)
several classes  1230 / 45    97.66 / 2.65     1718 / 102   19.1 / 13.8  -1.5 / 9.6                 121 / 10    945 (124) / 35 (2)
unclassified     0 / 0        0.00 / 0.00      0 / 0        n/a / n/a    n/a / n/a                  0 / 0       0 (0) / 0 (0)
total            8707 / 2980  678.71 / 181.20  7824 / 3040  12.6 / 12.7  -1.5 / -3.2                315 / 320   7925 (4271) / 2635 (1087)
===============  ===========  ===============  ===========  ===========  =========================  ==========  =========================

Mode shift:

===============  ===========  ===============  ===========  ===========  =========================  ==========  =========================
Class            Buffers      Area (um2)       Endpoints    Worst        Worst w/o buffers, 0 skew  Need delay  Buffers free (as is)
===============  ===========  ===============  ===========  ===========  =========================  ==========  =========================
scan             5597 / 1382  429.45 / 81.09   4903 / 1377  15.6 / 13.4  -4.3 / -3.6                14 / 8      5560 (3578) / 1373 (912)
sram             524 / 491    42.60 / 29.80    434 / 552    23.7 / 15.7  -0.7 / -3.2                68 / 189    390 (213) / 284 (49)
header           1017 / 458   83.67 / 32.13    679 / 540    12.6 / 12.7  -1.2 / -0.9                127 / 114   667 (141) / 339 (41)
functional       173 / 571    12.73 / 33.55    190 / 456    24.5 / 13.2  16.1 / 16.9                0 / 0       173 (96) / 571 (61)
test             0 / 0        0.00 / 0.00      0 / 0        n/a / n/a    n/a / n/a                  0 / 0       0 (0) / 0 (0)
reg_clk          165 / 33     12.52 / 1.97     121 / 31     16.4 / 13.9  -2.1 / 6.7                 7 / 4       150 (73) / 27 (8)
port             1 / 0        0.07 / 0.00      1 / 0        35.4 / n/a   37.9 / n/a                 0 / 0       1 (1) / 0 (0)
several classes  1230 / 45    97.66 / 2.65     1718 / 102   19.1 / 13.8  -1.5 / 9.6                 121 / 10    945 (124) / 35 (2)
unclassified     0 / 0        0.00 / 0.00      0 / 0        n/a / n/a    n/a / n/a                  0 / 0       0 (0) / 0 (0)
total            8707 / 2980  678.71 / 181.20  7824 / 3040  12.6 / 12.7  -4.3 / -3.6                329 / 325   7886 (4226) / 2629 (1073)
===============  ===========  ===============  ===========  ===========  =========================  ==========  =========================

In func, 17 and 12 endpoints fed from ``scan_in`` have no hold check, since
func holds the chain inputs at 0.

What it showed
--------------

In release 1.0, 5,597 of the 8,707 buffers served scan inputs alone, and all
but one of their endpoints (14 in shift) met +10 ps without delay once the
link's skew was taken out, but 1,976 of them only then. The links between flops of different
clock gates carried up to 24 ps of skew. The SRAM and header classes hold the
real need: 68 SRAM pins and 127 header registers miss +10 ps at zero skew
without delay, since an SRAM wants 50 ps of hold and the header inputs arrive
at 0 ps. Over both modes 7,886 buffers were free and 4,226 free as is, so an
aim of no more than 6,000 was safe, and removing the scan links' skew was the
lever. No hold buffer served the scan enable or a clock gate's test pin.

Release 1.2 has 1,382 buffers on scan inputs, for 1,377 endpoints. The others
sit where the census put the need: 491 on SRAM pins and 458 on header
registers, where 189 and 114 endpoints need delay at any skew. Of the 2,980,
2,629 are free by the census's rule, because it counts free against the
chip's 10 ps, and the flow repairs to 13 ps, so most of them pay for those
3 ps. 1,073 are free as is.

Power and area
--------------

==============================  ====================  ====================
Group (workload at TT)          release 1.0           release 1.2
==============================  ====================  ====================
Clock tree                      1,640.7 uW, 396       1,693.3 uW, 441
Registers                       2,669.2 uW, 7,651     2,671.8 uW, 7,651
Hold buffers                    80.8 uW, 8,707        19.7 uW, 2,980
Other combinational             381.0 uW, 26,010      381.6 uW, 26,363
SRAMs (Liberty part only)       58.7 uW               57.3 uW
Leakage, all groups             34.8 uW               33.8 uW
Logic and clock, total          4,830.5 uW            4,823.7 uW
Standard-cell logic area        6,271.1 um2           5,832.4 um2
Hold buffers' area              678.7 um2             181.2 um2
==============================  ====================  ====================

Counts are instances. The SRAMs' specified power (25.06 mW) comes on top in
sign-off's total, which is 29.83 mW for release 1.0 and 29.82 mW for release
1.2. The hold buffers took only 1.7% of the logic power, since they switch
with slow data and drive short wires. Their 61 uW saving is mostly spent by
the clock tree, which came out 45 cells larger on the new placement, so the
logic power fell by 6.8 uW (0.14%) while the standard-cell area fell by 7%.
The clock tree's growth was not traced further.
