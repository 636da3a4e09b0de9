==========================================================
shift-final: scan shift through the hand-off netlists
==========================================================

Until commit 4fe021f the scan shift simulation of ``make signoff`` read the
netlist written after global placement and stitching, for every level. The
steps after it put cells on the scan links: the hold repair at the clock tree,
the last hold repair on extracted wires and, in ``lre_1250``, the fork step.
The netlist that ``make views`` hands off was never shifted, and equivalence
compares netlists with ``scan_en`` at 0, where the links do not count. A link
broken or reordered after placement would have reached the tester unseen.

The fix keeps the placed-netlist shift in CI and gives ``make signoff`` a new
check on each level's hand-off netlist (``make check-shift-final``, after
``make views``; with ``LEVEL=lre`` it also reads the netlist of ``lre_eco``).
``scripts/trace_chains.tcl`` reads the netlist in the router, walks each chain
from ``scan_in`` to ``scan_out`` through buffers, delay cells and inverters,
traces each flop's clock back to its port, and compares the result with the
list written at stitching. The shift simulation then runs on the hand-off
netlist with the traced list. The bad case (``check-shift-final-case``)
breaks the link into position 200 of chain 5 in a copy of each hand-off
netlist, and also compares the real netlist with a stitched list in which two
flops of chain 3 are swapped.

The run
-------

From a fresh clone of commit 4fe021f, with an empty build folder, an empty
HOME and the locked limits beside the checkout, on a new machine with nothing
cached, ``make signoff SIGNOFF_ARGS=--record`` ran once (8 layout threads,
92 minutes, exit 0):

::

    SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lre_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lre_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No layout changed. The four checksum checks passed (``lre`` and ``lre_eco``
against release 1.2, ``lre_1250`` against release 1.4, ``lre_compact``
against release 1.3), and ``--record`` wrote the same figures to
runs/signoff.csv as release 1.4, so the figures of the README stand and the
pictures of these layouts are still ``signoff-5.png`` (``lre``),
``grade-method.png`` (``lre_1250``) and ``compact-floorplan.png``
(``lre_compact``). The
frozen check of ``lre_eco`` ran again with the command's version 1.6d and
stopped as before ("frozen.start is the final layout itself"), so its
``tool:`` row stays. Every other project check passed, and every bad case
failed as it must. CI (``.ci/run``, 30 steps) passed from a fresh clone of the
same commit with an empty HOME in 680 s.

From the log of ``check-shift-final`` for the grade:

::

    links with repeaters: 1660, 1740 repeaters on them
    chains: PASS, 17 chains and 7651 flops as stitched
    /.../build/lre_1250/views/lre.v: 7651 scan flops, 7651 in chains, 0 other flops or latches
    chain  5 on core_clk  472 flops,   66 bits checked,    0 wrong
    SHIFT PASS: 17 chains

and of its bad case:

::

    chain 5: position 200 now takes SI from _04322_
    FAIL  chain 5 position 199: the link reaches 2 scan inputs or ports
    FAIL  7651 traced and 7651 stitched positions, 2 differ
    chain  5 on core_clk  472 flops,   66 bits checked,   36 wrong

Netlist shifted in ``make signoff``, before and after
-----------------------------------------------------

The repeater counts come from the trace: the placed netlists were traced with
the same script outside ``make signoff``, on the working build of the same
layouts.

=============  ======================  ======================  ========================  =====================
Level          placed netlist          hand-off netlist        shift (17 chains)         bad case
               (links / repeaters)     (links / repeaters)
=============  ======================  ======================  ========================  =====================
lre            39 / 43                 1,546 / 1,618           0 wrong, chains as        chain 5 only, 35 wrong
                                                               stitched
lre_eco        not shifted before      1,546 / 1,618           0 wrong, chains as        chain 5 only, 35 wrong
                                                               stitched
lre_1250       41 / 46                 1,660 / 1,740           0 wrong, chains as        chain 5 only, 36 wrong
                                                               stitched
lre_compact    41 / 48                 1,317 / 1,363           0 wrong, chains as        chain 5 only, 36 wrong
                                                               stitched
=============  ======================  ======================  ========================  =====================

In each bad case the trace also found the broken link and the swapped pair.

Not checked
-----------

The shift runs without timing (``-nospecify``), so it shows connectivity and
order, not hold on the links, which sign-off's hold check covers. The trace
passes only cells with one signal input and one output. A chain link through
any other cell would fail the trace rather than pass it.
