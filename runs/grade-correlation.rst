======================================================
grade-correlation: the router's timer against sign-off
======================================================

The last layout step of the 1.25 GHz grade repairs hold on the routed database in the
router, so its margin is only as good as the router's reading of each endpoint. We compared
that reading with sign-off's on release 1.1 of ``lre_1250`` (final DEF sha256
``93923e0081e42ebb...a469a2e``, unchanged after the run). ``make LEVEL=lre_1250
NUM_CORES=4 timer-correlation`` ran sign-off's slack group (setup +62.975 ps, hold
+12.808 ps) and then the router on ``final.odb`` with the slow and fast libraries that the
flow gives its stages, once on sign-off's SPEF and once on the step's own extraction. The
constraints were read as the step reads them, in func and in shift with ``LRE_GRADE=1250``,
with the output budgets set again from their reference register as ``fix_output_budgets``
does. Setup is the router's slow corner against sign-off's SS, hold its fast corner against
FF, and every endpoint of sign-off's table was matched (18,121 setup and 18,038 hold in
func).

The step's extraction gave the same SPEF as sign-off's, line for line after the header, and
sign-off reads one file at every corner, so both runs gave the same tables. Every
difference below is therefore the timers' own.

Results
-------

Router minus sign-off in ps, func (shift differs only in the port counts):

==================  =========  ================  ======  =====  =====
Setup, slow vs SS   Endpoints  Range             Median  >1 ps  >3 ps
==================  =========  ================  ======  =====  =====
input->register     954        -8.08 to +0.64    -1.44   901    2
register->register  15,898     -21.89 to +0.71   -0.02   840    675
register->output    1,269      -0.75 to +1.52    +1.42   1,235  0
==================  =========  ================  ======  =====  =====

==================  =========  ================  ======  =====  =====
Hold, fast vs FF    Endpoints  Range             Median  >1 ps  >3 ps
==================  =========  ================  ======  =====  =====
input->register     633        -5.64 to +0.42    +0.30   1      1
register->register  16,136     -16.01 to +10.65  0.00    1,244  895
register->output    1,269      -0.43 to -0.16    -0.27   0      0
==================  =========  ================  ======  =====  =====

No endpoint fell in the other class. The worst slack in func is 62.42 ps for setup and
13.04 ps for hold in the router, against 62.98 ps and 12.81 ps at sign-off. In shift the
worst setup is 574.51 ps in the router and 574.47 ps at sign-off. The endpoints that differ most are the table registers fed from the
lane stacks (setup) and from ``u_group.word`` (hold):

===============================================  =====  ======  ========  ======
Endpoint                                         Check  Router  Sign-off  Diff
===============================================  =====  ======  ========  ======
``u_regs.g_table_data[0].stored[2]$_DFF_P_/D``   setup  161.96  183.85    -21.89
``u_regs.g_table_data[0].stored[0]$_DFF_P_/D``   setup  174.50  195.63    -21.13
``u_regs.g_table_data[0].stored[12]$_DFF_P_/D``  hold   61.78   77.79     -16.01
``u_walker.queue[0][28]$_DFFE_PP_/D``            hold   43.46   58.37     -14.91
``u_regs.table_write_word[124]$_DFF_P_/D``       hold   95.04   84.39     +10.65
===============================================  =====  ======  ========  ======

Cause of the AO/OA term
-----------------------

On the worst setup path both timers see the same slew and load at every pin, and the whole
difference sits in two OA332 cells. Here are the lines of the router's report at slow and of
sign-off's session at SS (``report_checks -fields {slew cap input_pins}``):

.. code-block:: text

   router    144.765  6.411  608.414 v _47178_/B2 (OA332x1_ASAP7_75t_R)
             1.516   36.102  107.888  716.302 v _47178_/Y
   sign-off  144.870  6.411  608.408 v _47178_/B2 (OA332x1_ASAP7_75t_R)
             1.516   34.871   92.930  701.338 v _47178_/Y

``report_dcalc`` of the arc ``B2 v -> Y v`` gives the same table value in both, 88.487 ps
in the router and 88.505 ps at sign-off (whose input slew is 0.1 ps longer), at 1.51 fF. The router then adds 14.264 ps for inputs switching at once, and
(88.487 + 14.264) x 1.05 is its 107.89 ps, while sign-off's 92.93 ps is the table value
with the derate alone. The inputs of ``_47178_`` are wired in pairs (B2 and B3 on
``net2843``, A2 and A3 on ``_04410_``), since synthesis used the OA332 for a smaller
function. The router times the inputs of a gate that carry one signal as switching at once,
which slows a stack on the late side and speeds it on the early side. Sign-off times each
arc alone. In this layout 4,977 of the 8,696 AO and OA cells have two or more inputs on one
net, and no other cell has any, which is why only these cells showed the term.

With that model turned off in a session of our own, and nothing else changed, the
register-to-register setup range went from -21.89 to +0.71 ps down to -1.31 to +0.71 ps (no
endpoint over 3 ps), and the early side of hold from -16.01 ps to -0.61 ps.

The liberty files are not the cause. The flow gives the router the kit's
``AO_*_211120`` and ``OA_*_211120`` files, the same ones that sign-off lists in its
``sta.tcl``, and sign-off's modified copies only cover the SEQ libraries. The conditional
arcs were also ruled out, because both timers report the same table for the same arc.

The cause is the router's own timing model, which is on by default. Nothing that the flow
or its scripts feed the router is involved. The command that turns the model off belongs to
the router alone, so a fix would have to go in the tools folder and not in ``flow/``.

A second term: XOR and XNOR at the fast corner
----------------------------------------------

The +10.65 ps hold endpoints (24 over 3 ps once the AO/OA term was off) come from a
different source. In the kit, ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` is a link to
the 2025 view ``..._250407``, whose XOR2, XNOR2 and HAxp5 cells carry a non-unate timing
group that the 2021 SS view lacks. The flow reads slow and fast in one session, so that
group of the fast library is dropped because the linked slow cell has no such group.
OpenROAD warns of the same thing (STA-1111). Sign-off reads FF alone and keeps it, so on
``_50302_`` (XOR2x1_ASAP7_75t_R) the early ``A v -> Y v`` is 18.27 ps in the router against
7.68 ps at sign-off. A router session on the fast libraries alone, with the AO/OA model
off, matched all 18,038 func hold endpoints within -0.61 to +0.86 ps. This term makes the
router optimistic on hold, so it is on the project's side (how the libraries are read), but
no fix was written for it here.

What was not checked
--------------------

* The +1.42 ps on the outputs and the -1.44 ps on the inputs for setup were not traced.
  Both are within 2 ps and are the same in every mode.
* The AO/OA model was turned off only in a scratch session on sign-off's SPEF. The flow
  was not run with it off, and no repair was tried with it.
* The TT corner and the other levels were not compared. The target takes any level's final
  layout, but it was run only on ``lre_1250``.
* ``make timer-correlation-case`` failed as it should, on a sign-off table with one slack
  made unreadable (``func/SS/sta.tsv line 9460: slack is '0.072553x'``).
