==========================================================
grade-method: the speed grade on the current hold method
==========================================================

``lre_1250`` was laid out again with the hold method of ``lre`` and
``lre_compact`` (specification, Speed grade on the current hold method): chains
stitched by clock gate and then by place, the kit's LVT and RVT delay cells for
hold repair only, no hold repair at global route, and the last repair per mode
on OpenROAD's extraction to 13 ps, with the output budgets as sign-off reads
them, the level's dont-use list and up to three rounds. The RTL, outline, pins,
macros and constraints are those of release 1.1. Before any setting changed,
release 1.1's layout was counted (run grade-census) and its timing compared
with sign-off's (run grade-correlation).

Each run was built with ``make LEVEL=lre_1250 final`` (8 threads, about 3
minutes from the floorplan), judged at placement and at the clock tree from
the stage reports (setup at SS on estimated wires), at global route from its
congestion report, and then timed by sign-off (``signoff run
signoff/lre_1250.toml --only slack`` and, for run 2, ``power,ir,electrical``,
``make LEVEL=lre_1250 hold-census`` and ``make LEVEL=lre_1250
timer-correlation``). Release 1.1's figures are from runs grade-hold and
signoff-4 and from the census of run grade-census.

=======================================  ==================  ==================  ==================
Figure                                   release 1.1         run 1               run 2
=======================================  ==================  ==================  ==================
Setup repair margin                      50 ps               50 ps               75 ps
Last hold repair, setup margin           0                   20 ps               65 ps
Placed setup, func SS (est.)             -15.2               -14.9               -19.6
Setup after the tree, func SS (est.)     +27.6               +12.6               +12.7
Global route, edges over at the end      142                 (not kept)          78
Router markers                           0                   0                   0
Last step, func setup before / after     \-                  57.5 / 34.0         69.5 / 69.5
Last step, endpoints under 13 ps         \-                  372                 751, then 4
Setup, func SS (sign-off)                +63.0               +34.2               +71.7
Setup, shift SS (sign-off)               +574.5              +571.0              +633.2
Hold, worst at FF (sign-off)             +12.8               +12.7               +11.9
Hold buffers / delay cells / fork        8,537 / 2 / 462     58 / 2,142 / 462    50 / 2,332 / 461
Standard-cell logic area                 6,334.8 um2         \-                  5,863.0 um2
Logic and clock power, workload TT       5,524.9 uW          \-                  5,445.2 uW
of which clock tree / leakage            1,955.7 / 77.6      \-                  1,897.0 / 102.0
SLVT share (project's target check)      8.5%                \-                  14.6%
IR VDD / VSS                             1.51 / 1.16%        \-                  1.50 / 1.14%
=======================================  ==================  ==================  ==================

Slack in ps. Run 1's hold cells were counted in its DEF by name (2,200 hold*
cells, of which 2,142 delay cells) and not by the census. Power and area are
the census's (workload at TT, SRAMs' Liberty part included). Global route of
run 2 ended with 78 gcell edges over their adjusted capacity, 59 of them on
M6, every one with free tracks, against 142 in release 1.1, and the detailed
router left no marker.

Run 1
-----

The method alone, with release 1.1's setup repair margin of 50 ps and a setup
margin of 20 ps in the last hold repair. Hold at the tree took 1,824 cells.
Setup came out of routing at +57.5 ps in the router, and the last step took
the worst path to +34.0 ps, which sign-off read as +34.2 ps::

    final hold before, func: setup 57.5 ps (slow), hold -1.2 ps (fast), 372 endpoints under the margin
    final hold after, func: setup 34.0 ps (slow), hold 13.0 ps (fast), 0 endpoints under the margin

    u_walker.g_word[1].stored[126]$_DFF_P_ -> u_walker.queue[1][7]$_DFFE_PP_/D   0.0342 slack (MET)
      ... _41584_/Y (OAI22x1_ASAP7_75t_L)  0.9517
      ... hold10973/Y (HB1xp67_ASAP7_75t_R)  0.0381  0.9898

The repair put a delay cell on the D pin of a walker queue register, which
the long path from the group word through the SEC-DED tree shares with the
register's short hold paths. Fourteen endpoints, all walker queue registers,
were under +63 ps at sign-off, thirteen of them from
``u_walker.g_word[1].stored[126]``, whose clock comes through a clock gate
28 ps after the capture register's. The
setup aim (release 1.1's +63.0 ps) needs those paths above 63 ps before the
last step and a last repair that may not take them below it.

Run 2
-----

Setup repair keeps 75 ps, as in ``lre``, and the last hold repair keeps 65 ps
of setup, which is release 1.1's +63.0 ps plus the 1.5 ps by which the router
reads setup above sign-off at worst (run grade-correlation), rounded up. Hold at
the tree then took 1,664 cells, since its repair too keeps 75 ps of setup,
and left 751 endpoints under 13 ps to the last step. Its first round routed
725 changed cells and left four endpoints at +11.0 ps, and the second round
took them to the margin::

    final hold after, func: setup 69.5 ps (slow), hold 11.0 ps (fast), 4 endpoints under the margin
    final hold: 10 cells new, resized or moved, 20 nets routed again
    final hold after, func: setup 69.5 ps (slow), hold 13.0 ps (fast), 0 endpoints under the margin
    final hold func: worst 13.0 ps at FF, floor 10.0 ps

Sign-off passed slack, power, IR and electrical::

    setup/func/SS 0.071694 ns (at least 0), hdr_valid to u_ingress.u_input_gate.u_icg/ENA
    hold/func/FF 0.011877 ns (at least 0), hdr_window[6] to u_ingress.spare[70]$_DFF_P_/D
    setup/shift/SS 0.63323 ns (at least 0), u_regs.u_front.command_address[5]$_DFF_P_/QN to u_regs.core_address[5]$_DFF_P_/D
    drop/VDD 1.5033 % (at most 2), 10.5 mV at clkbuf_leaf_88_core_clk (136.134, 206.55)

Every aim is met: 2,843 hold buffers, delay cells and fork buffers (aim at most
3,576), 5,863.0 um2 of standard cells and 5,445.2 uW of logic and clock power
(release 1.1: 6,334.8 um2 and 5,524.9 uW), setup +71.7 ps (at least +63.0) and
VDD drop 1.503% (at most 1.51%). The SLVT share rose to 14.6%, since setup
repair at 75 ps swaps more cells, and leakage with it (+24 uW). The census
finds 326 endpoints in func that need delay at zero skew (352 in release
1.1), mostly SRAM data pins (199) and header registers (117), so the hold
cells now sit where the need is. The layout rebuilt byte for byte
(``f3a419f1...``), which is release 1.4's checksum.

The last step against sign-off
------------------------------

The step's readings and sign-off's on run 2, per mode:

=====  ===============  ===============  ===============  ===============
Mode   Step setup       Sign-off setup   Step hold (FF)   Sign-off hold
=====  ===============  ===============  ===============  ===============
func   +69.5            +71.7            +13.0            +11.9
shift  +633.3           +633.2           +13.0            +11.9
=====  ===============  ===============  ===============  ===============

No gap is over 3 ps. ``make LEVEL=lre_1250 timer-correlation`` on run 2 gave
the same picture as on release 1.1. Register paths through AO and OA cells
with tied inputs read up to 22.8 ps lower for setup and 18.1 ps lower for
hold in the router (its joint-switching model, tools/README.rst), which only
pads a few endpoints more than sign-off needs. Eight endpoints read more than
3 ps higher for hold in the router (up to +5.2 ps, paths through RVT XOR
cells), and the lowest of them stands at +21.4 ps at sign-off. The worst hold
endpoints are header inputs, which the router reads 1.3 ps over sign-off
(median of all inputs +1.29 ps for hold, with the outputs -1.28 ps), so
sign-off's +11.9 ps against the step's 13 ps.

.. image:: grade-method.png
   :width: 45%
.. image:: grade-method-1.png
   :width: 45%

The final layouts of run 2 (``grade-method.png``, left) and run 1
(``grade-method-1.png``). The macros, pins and outline are release 1.1's.

Not checked
-----------

The runs were judged without the clocks check, DRC and LVS, which the release
run makes. Run 1's global-route report and census were not kept before its
layout was replaced. The 1.3 ps offset of the port paths between the router
and sign-off is under the 3 ps that needs a trace and was not traced. The
hold floor's bad case (``make LEVEL=lre_1250 hold-floor-case``) ran on run 2:
with 30 ps of hold uncertainty the check read -7.0 ps in both modes and
failed the step as it should.
