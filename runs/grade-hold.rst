=====================================================
grade-hold: hold at FF and the encode trees' stems
=====================================================

Run grade-1 met setup at 800 ps but left hold at FF at +9.9 ps, 0.1 ps under
the chip's +10 ps. Its worst endpoints were all header inputs into the spare
and header registers of the ingress. Those registers sit behind their clock
gates and are clocked about 20 ps after the register that the input budget
counts from, so an input's hold there is close to the register's own
insertion difference. The same run had hold buffers on the header registers'
own nets, ahead of the SEC-DED encode trees (SG3 in the design review). Four
layouts followed, each from the floorplan (``make LEVEL=lre_1250 gds``, 8
threads), each timed by ``signoff run --only slack,electrical``. The SRAM pin
figures are sign-off's own, from its table of endpoints, and the stem counts
come from ``scripts/header_stems.tcl`` on each layout.

Hold repair margin 25 ps
------------------------

``HOLD_SLACK_MARGIN`` at 25 ps in place of 22 added about 1,000 hold buffers
and made the worst endpoint worse, +9.3 ps (``hdr_window[31]`` into
``u_ingress.spare[95]``), with ten endpoints under +15 ps. The flow read these
inputs above its margin all along, so a larger margin never reached them. Its
estimate of these short paths sat 12 to 16 ps over the extracted one. The
setup slack fell to +55.7 ps, and 638 hold buffers sat on the stems of 339 of
the 448 header registers. The margin stayed at 22 ps.

Hold delay after the fork
-------------------------

A header register drives its SRAM data bit and the next scan flop on short
paths, and the encode tree on some of the longest. Repair put the hold delay
for the short loads on the register's net, ahead of the tree. The clock tree
step now gives the short loads a buffer of their own (``flow/hold_fork.tcl``)
and keeps the register's nets from later repair, so hold delay goes behind that
buffer. The first version followed only buffers on the stem, and 6 to 13 hold
buffers still sat behind repair's inverters there. The version kept follows
inverters too and splits 462 short branches off 645 nets.

With the fork alone (margin 25 ps) hold came to +11.1 ps at FF and setup to
+57.9 ps, still with eight header inputs under +15 ps.

Last hold repair on extracted wires
-----------------------------------

The flow's last step before its final report now extracts the routed block with
the kit's rules, reads the constraints again so that the input budgets count
from the mean clock arrival of the extracted tree, and repairs hold at FF to
13 ps where an endpoint is under that (``flow/final_hold.tcl``). Only the new
cells' nets are routed again. Without reading the constraints again, the step
kept the reference register that the tree step had chosen, read the inputs
2.2 ps later than sign-off did, and left sign-off at +10.3 ps after one buffer.
Reading them again, the step found two endpoints under 13 ps and added two hold
buffers:

::

    final hold before: setup 57.2 ps (slow), hold 6.3 ps (fast), 2 endpoints under the margin
    final hold: 2 cells new, resized or moved, 4 nets routed again
    final hold after: setup 57.2 ps (slow), hold 14.8 ps (fast), 0 endpoints under the margin

    figures: period_ns=0.8 setup_slack_ns=0.062975 hold_slack_ns=0.012808

The step's own figure before the repair is lower than sign-off's on the same
layout, because it times the flow's mode, where ``scan_en`` is free. Sign-off
read +12.8 ps after it, 2.0 ps under the step's own +14.8 ps.

Figures
-------

=====================================  ===========  ===========  ===========  ===========
Figure                                 grade-1      margin 25    fork         fork, last
                                                                 (margin 25)  repair
=====================================  ===========  ===========  ===========  ===========
Setup slack, func SS                   +67.0 ps     +55.7 ps     +57.9 ps     +63.0 ps
Hold slack, worst (FF)                 +9.9 ps      +9.3 ps      +11.1 ps     +12.8 ps
Endpoints under +15 ps at FF           4            10           8            5
Hold buffers                           8,606        9,616        9,610        8,539
Hold buffers on header register stems  \-           638          13           0
Header SRAM data pins, setup at SS     +67.0 ps     +55.7 ps     +57.9 ps     +63.0 ps
Header SRAM data pins, hold at FF      +23.7 ps     +29.5 ps     +23.1 ps     +21.5 ps
Logic cells, routed                    42,810       43,851       44,343       43,223
SLVT share                             7.9%         7.6%         6.8%         8.5%
=====================================  ===========  ===========  ===========  ===========

The last column is the grade's layout from here on. Setup stays near the flow's
50 ps setup margin, where repair stops, so the stems' freed delay shows as
fewer and smaller cells rather than as slack. The header SRAM data pins keep
21.5 ps of hold at FF with their delay after the fork, so the SG3 budget holds
there. The clock gap between the ingress launch registers and the header SRAMs
(about 35 ps at SS) was left as it is, since setup was met without it and
moving it would spend that hold. A dash marks a figure that was not taken on
that layout: the database of grade-1 was not kept in a form that the script
reads.
