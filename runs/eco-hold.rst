==============================================================
eco-hold: the ECO's extracted-wire hold step on a forced miss
==============================================================

The ECO used to repair hold only when the worst slack was under 0, to 0, with
the constraints read before extraction. It now ends with the flow's last hold
step (``repair_extracted_hold`` in ``flow/routed_repair.tcl``): the routed
block is written as DEF and extracted in OpenROAD with the kit update's rules
and the kit's cut resistance, func and shift are read in turn with their own
constraints on the extracted tree, every endpoint under 13 ps at FF gets hold
delay, and only the nets of new or resized cells are routed again.

On the real kit update the step finds nothing to do on release 1.2's layout
(+13.1 ps at FF in both modes, run signoff-5). To see it work on a real miss,
this run forced one as eco-repair did: the ECO stage ran on release 1.0's
routed database (rebuilt byte for byte), with the kit update and a run-time
copy of the constraints whose hold uncertainty was 25 ps instead of 10, which
leaves the fast corner 8.6 ps short. It ran the ECO script of commit 162d24b
in a scratch checkout (4 threads, 76 s), and nothing of it is committed but
this record.

::

    before fast setup 276.4 ps, hold -8.6 ps
    final hold before, func: setup 76.5 ps (slow), hold -3.6 ps (fast), 3586 endpoints under the margin
    final hold before, shift: setup 674.2 ps (slow), hold -3.6 ps (fast), 3598 endpoints under the margin
    [INFO RSZ-0032] Inserted 2250 hold buffers.
    [INFO RSZ-0032] Inserted 18 hold buffers.
    final hold: 3615 cells new, resized or moved, 7233 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    final hold after, func: setup 48.7 ps (slow), hold 11.9 ps (fast), 15 endpoints under the margin
    standard cells changed: 3615, 7.36 % (at most 25 %)

That layout was then timed by sign-off with the real constraints (10 ps hold
uncertainty), ``signoff run signoff/lre_eco.toml --only slack,electrical``:

::

    PASS  electrical   13 of 13 items passed, 308 s
    PASS  slack        36 of 36 items passed, 308 s
    figures: period_ns=0.909 setup_slack_ns=0.059799 hold_slack_ns=0.026973

===================================  =================  =================
Figure                               eco-repair         eco-hold
===================================  =================  =================
Repair aim (ps), wires               0, estimated       13, extracted
Hold buffers added                   1,023              2,268
Cells resized / moved                212 / 0            1,322 / 25
Nets routed again                    2,442              7,233
Router markers                       0                  0
Step's hold at FF (25 ps uncert.)    +5.9 ps            +11.9 ps
Sign-off hold at FF (10 ps uncert.)  not run            +27.0 ps
Sign-off setup at SS                 not run            +59.8 ps
===================================  =================  =================

With 15 ps more uncertainty, +11.9 ps in the step stands for +26.9 ps at the
real uncertainty, and sign-off read +27.0 ps. Setup at sign-off fell from
+78.3 ps (release 1.0's ECO level, run signoff-4) to +59.8 ps, since 3,586
endpoints gained up to 17 ps of hold delay; the step read it 11 ps lower. The step legalized 25 resized start cells, which the
frozen check's placement item would have to accept or refuse; the frozen check
was not run on this layout. The 15 endpoints that stayed under the margin in
the step are where the repair stopped short; sign-off read no endpoint under
+27.0 ps.

An earlier form of the step, before it extracted in OpenROAD and read each
mode (commit 85e1d4c), ran the same trial: 1,845 buffers, +7.6 ps in the step
and +24.0 ps at sign-off, setup +59.7 ps. On release 1.0's layout with the
real kit update that form read +8.7 ps, put in 3 buffers and left +13.4 ps,
and sign-off's frozen check then ran on the changed layout and passed 7 of 7
items, where it stops on an unchanged one.
