=============
release-1.1
=============

Release 1.1 is commit a09b217. It adds the 1.25 GHz speed grade ``lre_1250``
and leaves ``lre`` and ``lre_eco`` as release 1.0 built them. From a fresh
clone of it, with a copy of the lock beside it, an empty build folder and an
empty HOME, ``make signoff SIGNOFF_ARGS=--record`` ran once (run signoff-4) and
then ``signoff run signoff/lre_1250.toml --release`` ran on the grade in the
same folder. The layout ran at 8 threads (``NUM_CORES``), synthesis,
simulation and equivalence at 4, one run after the other.

=================================  ==========  ============================================
Step                               Duration    Outcome
=================================  ==========  ============================================
``make signoff`` (``--record``)    2,987 s     exit 0, own checks and views passed
  sign-off of ``lre``              (inside)    SIGNOFF PASS, 28 passed
  sign-off of ``lre_eco``          (inside)    SIGNOFF OPEN, 28 passed, open: frozen
  sign-off of ``lre_1250``         (inside)    SIGNOFF PASS, 28 passed
``--release`` on ``lre_1250``      968 s       SIGNOFF PASS, release bars met
=================================  ==========  ============================================

It took 66 minutes in all. The release run compared the 24 recorded figures
of the grade with the ones that ``make signoff`` had just written, and all
matched. ``--release`` was not run again on ``lre`` and ``lre_eco``, whose
layouts and figures equal release 1.0's, where ``lre`` passed the release bars
and ``lre_eco`` failed them on the frozen row alone.

.. image:: signoff-4-lre_1250.png
   :width: 300

Verdict lines
-------------

::

    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lre_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lre_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Repeat at commit bf31c5b
------------------------

Two commits after the release (5ab9307, bf31c5b) moved the placement and
reroute step that the ECO and the grade's last hold repair share into one file.
``make signoff`` without ``--record`` then ran again from a fresh clone of
bf31c5b (3,553 s, exit 0). Every final DEF was byte for byte the release's,
and each level's record check compared its figures with runs/signoff.csv and
passed:

::

    SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lre_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lre_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What is signed off and what is open
-----------------------------------

``lre_1250`` and ``lre`` are signed off. ``lre_eco`` stays open on the frozen
check, whose ``tool:`` row in signoff/pending was tried again in this run with
the same result. The SRAM figures of every level rest on typical-only views,
and DRC ran on 76 of the die's 378 windows. Antenna rules are not judged on
this kit.
