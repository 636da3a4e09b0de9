Route of the full RTL at push depth 5
=====================================

This is the layout that the flow now builds from ``make gds``, on the synthesis
of the full RTL at ``PUSH_DEPTH`` = 5 (29,264 cells, 7,650 registers). It keeps
the changes of ``route_clean`` and adds one setting: repair now leaves 50 ps of
setup slack where it can (``SETUP_SLACK_MARGIN``).

.. image:: route_final.png

Setup margin
------------

With no margin, the same netlist signed off at +39.9 ps of setup slack at SS.
The worst paths were the lane 1 stack word's SEC-DED decode into the label
registers, the kind of path that the kit update's ECO makes slower:

::

    0.0399 Startpoint: u_lane1.stack_word[64]$_DFF_P_ Endpoint: u_lane1.label_value[3][19]$_DFF_P_
    0.0407 Startpoint: u_lane1.stack_word[64]$_DFF_P_ Endpoint: u_lane1.label_value[3][11]$_DFF_P_

The plan asks for 50 ps there at SS, so we set the margin to 50 ps and judged
it on sign-off's slack check alone before taking it into the flow. The worst
path is now the walker's branch word into its job queue, at +78.6 ps:

::

    0.0786 Startpoint: u_walker.g_word[1].stored[67]$_DFF_P_ Endpoint: u_walker.queue[8][37]$_DFFE_PP_
    0.0813 Startpoint: u_walker.g_word[1].stored[51]$_DFF_P_ Endpoint: u_walker.queue[2][21]$_DFFE_PP_

The margin cost 15 um2 of cell area and 79 more repair cells.

Sign-off
--------

The layout, timing and decks groups ran on ``build/lre/layout``, each with its
own output folder. The SRAMs clocked within -2.6 and +9.2 ps of the mean
register arrival (290.1 ps, flow estimate), each from a BUFx12 of its own.

Every check of the three groups passed but one. The sdc check failed on the
scan outputs in ``func``, where the constraints give a delay of 0 ns that no
port budget of the limits covers. That is for the constraints to settle.

::

    PASS  routing      6 of 6 items passed, 304 s
    PASS  ir           2 of 2 items passed, 538 s
    PASS  slack        36 of 36 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 1322 s
    PASS  exceptions   3 of 3 items passed, 1322 s
    FAIL  sdc          22 of 23 items passed, 1324 s
            fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 14 more: no [[timing.port]] gives output_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
    PASS  drc          3 of 3 items passed, 761 s
            note: 71260 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed, 168 s

==================================  ===============  =============  =============
Mode and corner                     Setup WNS (ps)   Setup TNS      Hold WNS (ps)
==================================  ===============  =============  =============
func, SS                            +78.6            0              +31.3
func, TT                            +209.3           0              +19.3
func, FF                            +268.9           0              +7.8
shift, SS                           +710.3           0              +31.3
shift, TT                           +774.7           0              +19.3
shift, FF                           +810.3           0              +7.8
==================================  ===============  =============  =============

===========================================  ========================
Item                                         Value
===========================================  ========================
Router markers                               0
Antenna violations (flow's check)            0 nets, 0 pins
Global route overflow, final                 57 gcell edges
Standard cells (no fill, tap or decap)       40,927
SLVT share / cells banned by the kit update  0% / 0
Utilization (cells, taps and macros)         55.1%
Power on the workload (SRAMs)                29.87 mW (25.06 mW)
Static IR drop, VDD / VSS                    1.28% (8.93 mV) / 1.08% (7.59 mV)
Wire length                                  475,178 um
Clock latency (SS), skew, pin slew (TT)      254.3 ps, 19.1 ps, 30.1 ps
Port register skew                           7.3 ps
===========================================  ========================

Run times on eight cores: the flow took 1 min 53 s from netlist to GDS, the
layout group 9 min, the timing group 22 min and the decks 13 min.

Not checked
-----------

DRC ran on 76 of the die's 378 windows of 10 um, as the sign-off command
chooses. A second draw (``--seed 2``) of 76 windows passed too, so at most 152
windows have been checked. The SRAM views are typical only, so paths through
the SRAMs and their power are estimates. The SDC sets no clock-path slew limit,
so the project's own clock slew check is not needed yet.
