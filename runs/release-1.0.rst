=============
release-1.0
=============

Release 1.0 is commit 04b2483. From a fresh clone of it, with a copy of the
lock beside it, an empty build folder and an empty HOME, ``make signoff`` ran
once and then ``signoff run --release`` ran on each level. The layout ran at 8
threads (``NUM_CORES``), synthesis, simulation and equivalence at 4, one run
after the other.

============================  ==========  ============================================
Step                          Duration    Outcome
============================  ==========  ============================================
``make signoff``              2,179 s     exit 0, own checks and views passed
  sign-off of ``lre``         (inside)    SIGNOFF PASS, 29 passed
  sign-off of ``lre_eco``     (inside)    SIGNOFF OPEN, 29 passed, open: frozen
``--release`` on ``lre``      989 s       SIGNOFF PASS, release bars met
``--release`` on ``lre_eco``  992 s       SIGNOFF FAIL (exit 1) on the frozen row
============================  ==========  ============================================

It took 69 minutes in all. The final DEF is byte for byte the one of
signoff-3, and every recorded figure equals signoff-3's (the record check
passed, 24 of 24 items), so the figures of the README and the integration
notes hold for this commit.

.. image:: signoff-3.png
   :width: 300

Verdict lines
-------------

::

    make signoff:
    SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lre_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

    --release on lre:
    PASS  coverage     3 of 3 items passed, 138 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 199 s
    PASS  drc          3 of 3 items passed, 564 s
    PASS  ir           2 of 2 items passed, 595 s
    PASS  mutants      2 of 2 items passed, 616 s
    PASS  clocks       16 of 16 items passed, 978 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release on lre_eco:
    ERROR frozen       0 of 1 items passed, 12 s
            error run: frozen.start is the final layout itself [open: tool: ...]
    SIGNOFF FAIL lre_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

What is signed off
------------------

The frozen block ``lre`` is signed off at every target of the specification,
with the RTL-freeze outline as its die-area goal. Its figures are in the
README and in runs/signoff-3.rst.

The ECO level ``lre_eco`` is not signed off. Every check but one passes. The
frozen check cannot run, because the ECO changed nothing and the sign-off
command refuses to compare a layout with itself. That is a fault of the
command, kept as a row in signoff/pending whose reason starts ``tool:``, with
``eco/check_frozen.py`` standing in (``make eco``). The release bars allow no open item, so ``--release`` turns that row into a
failure and ``lre_eco`` fails its release run on it alone.

Estimates and limits
--------------------

The SRAM views are typical only, so paths through the SRAMs and the power and
IR figures are estimates. DRC ran on 76 of the die's 378 windows, as the
command draws them. Power leaves out glitches. The antenna check does not
apply (the kit has no antenna rules).

Where things are
----------------

``make views`` writes the hand-off views of ``lre`` in build/lre/views and of
``lre_eco`` in build/lre_eco/views (the integration notes list them). The
ECO's record is runs/eco-2.rst, and the trial of its repair branch
runs/eco-repair.rst.
