==============================================================
eco-hold: the ECO's extracted-wire hold step on a forced miss
==============================================================

The ECO used to repair hold only when the worst slack was under 0, to 0, with
the constraints read before extraction. It now ends with the grade's last hold
step, shared in ``flow/routed_repair.tcl``: the routed block is extracted with
the kit update's rules, the constraints are read again on the extracted tree,
every endpoint under 13 ps at FF gets hold delay (the chip's 10 ps plus the
3 ps that the step and sign-off differed on the grade), and only the nets of
new or resized cells are routed again. The constraints leave ``scan_en``
free, so one pass holds the paths of both modes.

On the real kit update the step finds little to do. On release 1.0's layout
(commit 85e1d4c, ``make eco``, 8 threads) it read +8.7 ps at FF, put in 3
buffers and left +13.4 ps, with 6 nets routed again and no router marker.
Sign-off read that layout at +11.85 ps (``--only frozen,slack``), the same as
before the step, since its worst endpoint was not among those the step
changed. The frozen check passed on it, 7 of 7 items, where it had stopped on
an unchanged layout.

To see the step work on a real miss, this run forced one as eco-repair did.
The ECO stage ran on release 1.0's routed database, with the kit update and a
run-time copy of the constraints whose hold uncertainty was 25 ps instead of
10, which leaves the fast corner 8.6 ps short (4 threads, 28 s). The output
went to a scratch checkout; nothing of it is committed but this record.

::

    before fast setup 276.4 ps, hold -8.6 ps
    final hold before: setup 66.3 ps (slow), hold -6.3 ps (fast), 2870 endpoints under the margin
    [INFO RSZ-0032] Inserted 1845 hold buffers.
    final hold: 2924 cells new, resized or moved, 5850 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    final hold after: setup 40.3 ps (slow), hold 7.6 ps (fast), 18 endpoints under the margin

That layout was then timed by sign-off with the real constraints (10 ps hold
uncertainty), ``signoff run signoff/lre_eco.toml --only slack,electrical``:

::

    PASS  electrical   13 of 13 items passed, 267 s
    PASS  slack        36 of 36 items passed, 268 s
    figures: period_ns=0.909 setup_slack_ns=0.059697 hold_slack_ns=0.024029
    hold/func/FF  0.024029 ns, hdr_window[126] to u_ingress.spare[190]$_DFF_P_/D

===================================  ==============  =================
Figure                               eco-repair      eco-hold
===================================  ==============  =================
Repair aim (ps), wires               0, estimated    13, extracted
Hold buffers added                   1,023           1,845
Cells resized / moved                212 / 0         1,055 / 24
Nets routed again                    2,442           5,850
Router markers                       0               0
Step's hold at FF (25 ps uncert.)    +5.9 ps         +7.6 ps
Sign-off hold at FF (10 ps uncert.)  not run         +24.0 ps
Sign-off setup at SS                 not run         +59.7 ps
===================================  ==============  =================

With 15 ps more uncertainty, +7.6 ps in the step stands for +22.6 ps at the
real uncertainty, and sign-off read +24.0 ps. The step's extraction has no
via resistance, so it reads short paths about 2 ps lower than sign-off; the
margin keeps that gap on the safe side. Setup fell by 26 ps, since 2,870
endpoints gained up to 21 ps of hold delay; on the real kit update it does not
move. The step legalized 24 resized start cells, which the frozen check's
placement item would have to accept or refuse; the frozen check was not run
on this layout. The 18 endpoints that stayed under the margin in the step are
where the repair stopped short; sign-off read no endpoint under +24.0 ps.
