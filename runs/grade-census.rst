====================================================================
grade-census: hold cells of lre_1250 by class, fork buffers counted
====================================================================

The speed grade ``lre_1250`` runs at 800 ps on the updated kit. Its clock
tree step puts a buffer after the fork of each header register's net
(``fork_buffer_*``), so that the hold delay for the short loads goes behind
it and stays off the SEC-DED encode trees. These fork buffers serve hold just
as repair's ``hold*`` cells do, so the census now takes both name patterns as
one list. It counts them with the hold buffers and delay cells (the kit's
``HB*`` cells) in every class, takes their stage delay out of the slack
without buffers, and puts them in the hold group for power. The class table
shows the three kinds side by side.

The run is grade-census, on release 1.1's layout of ``lre_1250`` (final DEF
``93923e0081e42ebb2fb9582889787d5fbb7955d330ecc818aa25db9d4a469a2e``, the
same before and after the run). The sessions read the worst hold at FF as
+13.27 ps, at the same path as sign-off's +12.81 ps (``hdr_window[19]`` into
``u_ingress.spare[83]``). For ``lre`` the census agreed with sign-off within
0.1 ps. The 0.46 ps difference here was not traced. Neither ``lre`` nor
``lre_compact`` has a fork buffer in its final DEF (``grep -c fork_buffer``
gives 0 for both), so their censuses count the same cells as before.

We did not run ``make LEVEL=lre_1250 hold-census`` itself. The five layout
stages would have printed "inputs unchanged" (their stamps match the sum of
their inputs), but the ``gds`` step would have merged the GDS again, since the
layout's database (08:51) is newer than its GDS (00:43). Synthesis would also
have run again, because the checkout's RTL is newer than the netlist. The
target's three commands ran by hand instead, with its variables, the router at
4 threads, and their output in the grade's census folder alone:
``signoff run signoff/lre_1250.toml --only power``, the func and shift
sessions of ``scripts/hold_census.tcl``, and ``scripts/hold_census.py``.
``make LEVEL=lre_1250 hold-census-case`` then passed, as the summary failed on
its broken power line.

::

    census func   21 s: constraints of func read, worst hold 13.273 ps
    census func   21 s: 9001 hold cells (hold* fork_buffer_*) serve 8665 endpoints
    census func   24 s: with 50 paths instead of 10, 1 endpoints move by more than 0.05 ps and 0 change their verdict
    census shift   20 s: constraints of shift read, worst hold 13.273 ps
    func: 9001 buffers = 5546 scan + 1256 sram + 850 header + 250 functional + 0 test + 124 reg_clk + 114 port + 861 several classes + 0 unclassified
    PASS  power        4 of 4 items passed, 244 s
    figures: power_mw=33.955
    hold_census: error: .../census/case/instances.tsv line 5000: leakage_w is '0.0x', not a number

Census by class
---------------

Slacks are hold slacks at FF in ps, each cell func / shift where the modes
differ. "Without" takes the stage delay of every hold cell out of the
endpoint's ten worst paths, "0 skew" also removes the link's skew. Need delay
counts endpoints under +10 ps at zero skew without the cells. Free counts the
cells whose endpoints all reach +10 ps without them, as is in parentheses.

===============  =====  =====  ====  ======  =========  ===========  =============  ===========  ==========  =========================
Class            Hold   Delay  Fork  Area    Endpoints  Worst        Without        Without,     Need delay  Free (as is)
                 buf.   cells  buf.  (um2)                                          0 skew
===============  =====  =====  ====  ======  =========  ===========  =============  ===========  ==========  =========================
scan             5,100  0      446   426.47  4,990      21.9 / 17.1  -16.5 / -29.1  9.4 / -4.0   4 / 17      5,542 (3,810) / 5,503 (3,767)
sram             1,256  0      0     96.46   947        22.2         -25.4          -13.3        217         753 (272)
header           848    2      0     70.36   645        15.4         -27.5          -4.4         112         517 (115)
functional       234    0      16    18.63   550        25.4         -10.4          16.1         0           250 (119) / 250 (120)
reg_clk          124    0      0     9.56    90         16.8         -8.2 / -11.7   7.2 / 1.8    7 / 8       110 (52) / 108 (50)
port             114    0      0     8.31    114        35.1         23.6           42.4         0           114 (114)
several classes  861    0      0     68.66   1,529      20.9         -16.5          0.0          24          818 (147) / 818 (148)
total            8,537  2      462   698.45  8,665      15.4         -27.5 / -29.1  -13.3        352 / 366   8,104 (4,629) / 8,063 (4,586)
===============  =====  =====  ====  ======  =========  ===========  =============  ===========  ==========  =========================

No cell served a scan enable or clock-gate test pin, and no cell counted as
unclassified. The several-classes line is mostly scan with functional (830
cells). In func, 17 scan inputs have no hold check.

Repair in the grade used ``BUFx2`` and ``BUFx4`` cells almost throughout, with
only two ``HB1xp67`` delay cells, both on header registers. The 462 fork
buffers (``BUFx2_ASAP7_75t_L``, 33.68 um2) reach 446 scan inputs and 326
functional register inputs in this layout, and no SRAM pin. 55 of them drive
a hold buffer and the other 407 drive their registers directly. Every fork buffer is free in both modes by the census's
rule, and 404 are free as is. The real need sits where it sat in ``lre``, on
SRAM pins (217 endpoints) and header registers (112) that miss +10 ps at any
skew. Over both modes 8,063 of the 9,001 cells are free, 4,584 of them as is
(336.80 um2).

Power and area
--------------

Power is the workload's at TT, from the census's own sign-off power run,
grouped by instance. Counts are instances.

==============================  ==================  ==================
Group                           lre_1250            of which fork
                                (release 1.1)       buffers
==============================  ==================  ==================
Clock tree                      1,955.7 uW, 403
Registers                       2,973.0 uW, 7,651
Hold cells                      88.5 uW, 9,001      4.3 uW, 462
Other combinational             445.0 uW, 26,168
SRAMs (Liberty part only)       62.7 uW
Leakage, all groups             77.6 uW
Logic and clock, total          5,524.9 uW
Standard-cell logic area        6,334.8 um2
Hold cells' area                698.5 um2 (11.0%)   33.7 um2
==============================  ==================  ==================

The rest of sign-off's 33.955 mW is the SRAMs' specified power, which
includes their Liberty part.

Against earlier figures
-----------------------

The grade's release 1.1 has 8,539 hold buffers and delay cells and 6,335 um2
of standard cells (Woodlark-LRE, Targets and results, and the grade-hold
record, Figures). The census finds 8,537 hold buffers and 2 delay cells under
``hold*``, which is 8,539, and 462 fork buffers on top, the number of short
branches that the fork step splits off in the grade-hold record. So the
difference of 462 is the fork buffers alone. Its standard-cell area, 6,334.81
um2, already held the fork buffers, so counting them moves 33.68 um2 from the
other combinational group into the hold group and leaves the total as it was.

Against ``lre`` (release 1.2, run hold-census), each cell func / shift where
the modes differ:

====================================  ===================  ==========================
Figure                                lre, release 1.2     lre_1250, release 1.1
====================================  ===================  ==========================
Core period                           909 ps               800 ps
Hold cells                            2,980 (2,907 HB*)    9,001 (2 HB*, 462 fork)
Hold cells' area                      181.2 um2            698.5 um2
Endpoints served                      3,040                8,665
Worst hold, whole design (census)     +12.7 ps             +13.3 ps
Worst without cells, 0 skew           -3.2 / -3.6 ps       -13.3 ps
Endpoints that need delay             320 / 325            352 / 366
SRAM endpoints that need delay        189 of 552           217 of 947
Header endpoints that need delay      114 of 540           112 of 645
Cells free in both modes (as is)      2,629 (1,073)        8,063 (4,584)
Hold cells' power                     19.7 uW              88.5 uW
Logic and clock power                 4,823.7 uW           5,524.9 uW
Standard-cell logic area              5,832.4 um2          6,334.8 um2
====================================  ===================  ==========================

The grade has three times as many hold cells as ``lre`` for about the same
number of endpoints that need delay. Its census looks like that of ``lre``
release 1.0, before the recovery that took ``lre`` from 8,707 cells to 2,980
(5,546 cells on scan inputs against 5,597 then), and most of its scan cells are
free once the links' skew is taken out.

Not checked
-----------

The census's own limits stand as in run hold-census. Wires and loads stay as
they are when a cell's delay is taken out, and only ten paths per endpoint are
looked at (with fifty, one endpoint moved by more than 0.05 ps and none changed
its verdict). The 0.46 ps gap to sign-off's worst hold was not traced. The
censuses of ``lre`` and ``lre_compact`` were not run again with the new
scripts. Their session tables predate the pattern list that the summary now
reads from each session, so the summary fails on them until their sessions
run again. The whole sign-off was not run, only its power group.
