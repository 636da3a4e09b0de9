=============
Design review
=============

The plan was given to reviewers who had no part in it, each looking for one
kind of fault across the whole design: ordinary operation; limits, errors and
mode changes; budgets. A second reading of the plan against the requirements
added three more cases (R11 to R13). The changes that followed (two input
registers, the walker's credit, the pair rules, the crossing's wait after a
core reset) were reviewed again in the same way, which gave R14 to R23. The
plan of the 1.25 GHz speed grade was reviewed in the same way and gave SG1 to
SG3, the plan of the hold work of release 1.2 gave HR1 to HR5, and the plan
of the area derivative of release 1.3 gave CD1 to CD5, and the plan of the
speed grade on the current hold method of release 1.4 gave GR1 to GR4. Each row gives the failing case as it was
shown, its severity, what changed, and the test or run that covers it. Bench
runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Header reads issued by the walker outrun the single next-header
       register. After a 16-branch group, 4-branch groups A, B and C start at
       edges 7, 9 and 11, but the lanes hold A's header until 14, so a header
       is overwritten and copies carry another packet's header.
     - blocks the rate, corrupts copies
     - The header read is issued from the lane side, when a group's first job
       leaves the job queue. A job pair never starts two groups. Idle latency
       stays at 11.
     - ``test=ordering``, every copy's header checked
   * - DR2
     - A short group queue fed at ingress leaves the 64-header buffer unused. A
       1,024-branch group keeps the lanes busy for 512 cycles, and after a few
       headers ``hdr_ready`` drops with the buffer nearly empty.
     - costs a redesign
     - A 64-entry group-index FIFO in flops beside the header ring feeds the
       lookup whenever the group queue has room. The idle path bypasses it.
     - ``test=fill``
   * - DR3
     - An eight-entry job queue reaches 2.0 copies per cycle only with
       same-cycle credit. With a registered free count, four-entry lists from
       odd entries, five-entry lists and bud groups give 1.82.
     - blocks the rate
     - Ten entries.
     - ``test=workload`` (copy_rate 2.0)
   * - DR4
     - A reset during a register transfer acknowledges with cleared data, and a
       register reset in mid-request lets the core capture a half-cleared
       command.
     - blocks the reset tests
     - Only the request and acknowledge levels are reset. The held command and
       the read data are not. The core also waits 64 cycles after its own reset
       before it looks at the request level, so a request that it served just
       before the reset is not served twice.
     - ``test=core_reset``, ``test=reg_reset``, ``test=both_resets``
   * - DR5
     - Two flips in a group count give 512 copies or none, and two flips in a
       push count give a shift beyond the mux.
     - costs a redesign
     - An uncorrectable group entry gives one marked, unrewritten copy at the
       normal latency. An uncorrectable stack word or a push count above
       ``PUSH_DEPTH`` gives push count 0 and a marked copy.
     - ``test=errors``, ``test=ecc_sweep``
   * - DR6
     - The latency goals see one value per run, so a varying or 14-cycle
       latency can pass.
     - false pass
     - Every idle-engine run prints the maximum and minimum first-copy latency
       over all its headers, and the goals read those.
     - ``test=latency``, ``test=errors`` (each prints both figures)
   * - DR7
     - ``cells = 100000`` lets the size check pass up to 150,000 cells.
     - minor
     - No change. Synthesis settings alone move the count by half, so the
       ceiling is twice the estimate. The count of each ``PUSH_DEPTH`` tried is
       recorded.
     - the synthesis run record (runs/)
   * - DR8
     - Sign-off counts each SRAM's power twice, because the fakeram Liberty
       carries its own clock energy (about 3 mW at 1.1 GHz).
     - blocks the IR target
     - Sign-off reads run-time copies of the fakeram Liberty without power
       groups, timing unchanged. A check of the project compares their timing
       with the kit's.
     - ``make check-macro-liberty`` and its bad-input case, in CI
   * - DR9
     - A 40 um band does not fit the outline that 52% gives.
     - costs a floorplan redesign
     - The band is sized from its wires, about 600 at 36 tracks per um, so
       25 um. The floorplan script computes it and stops below that.
     - the floorplan script, and ``make check-floorplan`` in CI
   * - DR10
     - The ECO margin does not cover the XOR ban. A (128,120) decode is seven
       XOR levels, and SLVT to LVT adds 40 to 89 ps against a 50 ps margin.
     - costs a redesign later
     - Synthesis maps to LVT and RVT, and repair promotes to SLVT by slack
       only. The banned-cell count is reported at every layout and kept under
       10%.
     - ``make check-targets`` on every final layout (0 banned cells in run
       signoff-3), and the ECO's own count (run eco-2)
   * - R11
     - An empty group (count 0, no bud) made no job, so no header read. The
       next group's first job read the empty group's header, and every later
       packet was off by one.
     - corrupts copies
     - The walker queues a discard job for an empty group. It reads and frees
       the header slot and sends nothing.
     - ``test=ordering`` (empty group between two normal groups)
   * - R12
     - Groups A (5 copies), B (2) and C (4) back to back. Pairs (A5, B1) and
       (B2, C1) leave in consecutive cycles, so header C replaces B in the
       shared next-header register before lane 0 takes it, and B2 leaves with
       C's header.
     - corrupts copies
     - A pair that starts a group may not hold a job of the previous group that
       is the first of that group in its lane. That job leaves alone.
     - ``test=ordering`` (groups of 5, 2 and 4 copies)
   * - R13
     - IR drop is signed off at one bump alignment, but the block is placed
       eight times. At a 50 um shift the rails' bumps change places.
     - may miss the IR target in the chip
     - Integration places every engine at the same offset to the bump array,
       modulo the 100 um period of one rail, in the same orientation. The
       integration notes make this a placement rule.
     - sign-off ``ir`` with one feed point under each bump at that offset
       (run signoff-3)
   * - R14
     - With an idle engine, a register table access that takes the group table at edge 1, a branch macro at edge 4 or the stacks at edge 7 delays the first copy to 12 edges, while the specification said 11 whatever happens.
     - wrong claim
     - The specification gives 12 edges in that case (within the limit of 13) and says the index waits in the FIFO.
     - ``test=access_latency``
   * - R15
     - The synchronous reset reaches the registers one edge after the synchronized reset rises, so a header could be taken at that edge and dropped, and a copy could leave or change the output registers during the reset.
     - breaks a reset rule
     - ``hdr_ready``, the copy valids and the output registers' load are masked by the synchronized reset. The specification names the last edge at which a transfer can happen.
     - ``test=core_reset``, ``test=both_resets``
   * - R16
     - Header error injection under traffic had two rules for its target: the first write after the core performs the write, or the first write after the acknowledge.
     - open outcome
     - The first header written after the core performs the ERR_INJECT write.
     - ``test=live_tables``
   * - R17
     - A stack write goes to both lanes, and it was open which copy gets the injected flips and how ECC_STACK counts.
     - open outcome
     - Both copies get the same word and each lane's decode counts.
     - ``test=errors``
   * - R18
     - The job queue's safety argument said a pop always comes before the jobs of a read arrive, which a stack hole at the pop edge contradicts.
     - wrong argument
     - The argument counts the arrival edge and every job the walker emits. An assertion checks the occupancy.
     - walker assertion ``queue_bound``, in every run of ``make bench-depth``
       at push depths 3 to 5 (CI)
   * - R19
     - A four-branch list from an odd entry gives three jobs and then one, so the claim of at least two jobs every walker cycle was false.
     - wrong claim
     - The specification says two on average and names the tightest case.
     - ``test=workload``
   * - R20
     - Flips in the unused data bits of an entry had no stated outcome.
     - open outcome
     - They are covered by the code like every data bit. Header word bits 511:480 belong to no codeword.
     - ``test=ecc_sweep``
   * - R21
     - The 32-cycle wait after a core reset left 5.5 ns of margin against a served request being served again.
     - margin
     - The wait is 64 cycles, about 35 ns of margin.
     - ``test=core_reset``
   * - R22
     - After a core reset ``reg_ack`` can fall while ``reg_req`` is high, and a request held through a register reset is served again.
     - open outcome
     - Both are stated in the interface description.
     - ``test=core_reset``, ``test=reg_reset``
   * - R23
     - STATUS idle, the ring count and the unnamed addresses in the decoded range had no definition.
     - open outcome
     - Defined in the interface description, under the register table.
     - ``test=registers``
   * - SG1
     - The grade's plan let it spend the two spare cycles of the latency
       limit, but the locked testbench requires exactly 11 edges with the
       table reads at edges 1, 4 and 7. A register stage added ahead of the
       next-header register makes the idle latency 12, and every idle run
       fails with "first copy after 12 edges". The testbench cannot change.
     - blocks sign-off
     - The latency stays exactly 11 edges with the reads at edges 1, 4 and 7,
       and the grade is closed by implementation.
     - the bench and gate-level runs of ``lre_1250`` (sign-off ``bench`` and
       ``gatesim`` on ``signoff/lre_1250.toml``)
   * - SG2
     - A parameter set only in synthesis is not seen by sign-off, which
       elaborates the RTL with its defaults. The bench, coverage and mutants
       then test the 1.1 GHz RTL, and the ``rtl`` check compares the changed
       netlist with it and fails.
     - blocks sign-off
     - A restructure inside a stage goes behind a define that only the grade's
       design file sets. Every check reads the same variant, and ``lre``
       rebuilds unchanged. None was needed, since the grade closed on the
       frozen RTL (runs grade-1 and grade-hold).
     - the ``equiv`` and ``rtl`` checks of ``lre_1250``, and
       ``make check-release-def`` (the final DEF of ``lre`` byte for byte that
       of release 1.0, and of release 1.2 since the hold work changed it)
   * - SG3
     - Two setup gains spend the same hold margin at the header SRAMs' data
       pins. One removes the hold buffers on the stem of the worst path, from
       the header register to the header SRAM write data, where the check bits
       pass through the SEC-DED encode tree and the data bits go straight to
       the SRAM. The other closes the 33 ps clock gap between the ingress's
       clock-gated launch registers and the header SRAMs' capture clocks.
       Without the buffers and with 19 ps (FF) less clock gap, those pins fall
       to about -8 ps at FF. Repair then puts buffers back on the stem and the
       setup gain is lost.
     - costs layout iterations
     - Hold delay for SRAM write data is placed after the fork, on the
       data-bit branches, and never on the tree's stem. FF hold at those pins
       is budgeted before any clock is moved.
     - run grade-hold: no hold buffer on a header register's stem, and
       +63.0 ps of setup at SS and +21.5 ps of hold at FF at the header SRAM
       data pins (``scripts/header_stems.tcl`` and sign-off's endpoint table)
   * - HR1
     - Nothing checked the +10 ps hold floor. Sign-off passes hold at 0, and
       +10.7 ps was read off its report. The ECO repaired hold only below
       0 ps, to 0 ps, with the constraints read before extraction, so an
       endpoint that the kit update moved from +12 to +8 ps at FF would be
       neither repaired nor reported. On release 1.2's layout the ECO's old
       reading was +3.3 ps at FF.
     - requirement silently eased
     - A goal on ``hold_slack_ns`` (at least 10 ps) in the limits of every
       level. The ECO ends with the flow's last hold step: extraction with
       the kit update's rules, each mode read again on the extracted tree,
       repair at FF to 13 ps, and only the touched nets routed again.
     - the ``goals`` check of all three levels (run signoff-5), and run
       eco-hold (a forced miss of 8.6 ps: 2,268 buffers, sign-off +27.0 ps,
       slack and electrical pass)
   * - HR2
     - Repair per mode does not remove the scan-link padding. SDFHx1's scan
       input has an unconditional hold arc, so func times every link into a
       scan input too, and a 15 ps margin still gave 6,172 buffers.
     - misleading aim, a wasted layout
     - A census times every hold buffer's endpoints in func and shift,
       without their buffers and at zero skew, and separates the scan-enable
       tree. The links' skew is removed at its source by the chain order
       (HR4), and the aim is no more than 6,000 buffers.
     - run hold-census (``make hold-census``) before and after, and run
       hold-recovery: 8,707 to 2,980 buffers
   * - HR3
     - Shared scripts could change the released levels unseen. The grade
       includes the frozen block's settings and hooks, so a change of margin
       or stitching for ``lre`` would rebuild it, and nothing compared it
       with release 1.1.
     - blocks sign-off, costs grade iterations
     - Every setting that the hold work changed is pinned in
       ``flow/lre_1250.mk`` to release 1.1's value, and a checksum of release
       1.1's final DEF is checked. ``lre``'s checksum is release 1.2's.
     - ``make check-release-def`` on both levels in ``make signoff`` (the
       grade rebuilt to release 1.1's DEF after every change to the shared
       scripts)
   * - HR4
     - Ordering the chains within the tree's leaves needs a tree that does not
       exist when they are stitched. Stitching again after the tree would
       leave the shift simulation, the chain checks and equivalence on chains
       that the layout no longer has, and in the grade would put scan loads
       back on the header stems.
     - misleading check
     - The chains are stitched once, after global placement, in order of the
       clock gate that drives each flop and then by place. No later step
       stitches, but the hold repairs and the grade's fork step put cells on
       the links, so ``make signoff`` traces the chains of each level's
       hand-off netlist, compares them with the stitched list and shifts them
       there. The grade keeps the order by place.
     - the shift simulation on the hand-off netlists of ``lre``, ``lre_eco``,
       ``lre_1250`` and ``lre_compact`` with their traced chains (17 chains,
       0 wrong, run shift-final) and its bad cases, the chain checks of
       ``make check-floorplan``, and the grade's DEF equal to release 1.4's
   * - HR5
     - The kit's delay cells HB1xp67 to HB4xp67 fall under the ``*xp*``
       dont-use pattern, so repair could only chain buffers.
     - costs an iteration
     - A level setting (``LRE_HOLD_CELLS``) admits the HB cells for hold
       repair alone, after setup repair, at the tree and in the last hold
       step. ``lre`` uses it. The flow's final stage sets no dont-use list,
       so the grade's last hold step had already put in two HB1xp67 cells in
       release 1.1.
     - routed trial in run hold-recovery (att2: 3,233 delay cells, router
       with 0 violations), and the census after
   * - CD1
     - The die goal ignored the outline script's grid. The script rounds each
       core side to 2.16 um, and at 65% the width comes to 70.50 steps,
       rounded up to 153.36 um, so the die is 157.68 x 187.92 = 29,631 um2
       against a goal of 29,300.
     - blocks sign-off
     - The core is fixed at 153.36 x 183.60 um in the level's settings, and
       the goal is ``die_area_um2`` at most 29,632.
     - the sign-off goal, and the outline line of the floorplan log
       (``core 153.36 x 183.60 um (64.2% full), die 157.68 x 187.92 um``)
   * - CD2
     - Fewer bumps fall over the smaller die. The 50 um array centred on the
       block gives 3 x 5 bumps on ``lre`` and 3 x 3 on the compact die, four
       on one rail. Scaling ``lre``'s 1.04% by the current per ground feed
       point gives about 2.1%.
     - blocks the IR check or costs a grid redesign
     - The level's own placement rule puts the array half a pitch off the
       die's centre (modulo 100 um): 4 x 4 bumps, eight a rail. The feed
       points follow from that rule, and sign-off's IR check runs on each
       trial floorplan.
     - the IR check on the trial floorplan (run compact-floorplan), and the
       integration notes
   * - CD3
     - Neither floorplan option of ``lre`` fits the width, and the floorplan
       check rejects any compact arrangement. With 16 um channels each macro
       row needs about 135.5 um of a 153.36 um core, the stacks cannot be set
       apart in x, the check demands a straight 25 um band and 50 to 60%
       utilization, and M7 runs north to south, so crossings over a macro row
       use M6 only.
     - costs a redesign
     - Macros paired across shared channels, an east column of about 18 um,
       buses over a macro row on M6 with repeaters in channels, a track budget
       for the crossings instead of the band rule, and the level's own
       floorplan-check rules. The arrangement was drawn in the plan before
       the first placement.
     - ``make LEVEL=lre_compact check-floorplan`` and its bad case
       (``check-floorplan-compact-case``), and the placement and global-route
       trials (run compact-floorplan)
   * - CD4
     - Changes in shared flow files reach the released levels. A dont-use
       list set in the shared final stage would remove the grade's two delay
       cells and change its DEF against release 1.1's checksum, and new pitches
       in the shared grid script or a new arrangement in the shared macro
       script would change ``lre``.
     - blocks the checksum checks
     - Every change behind a setting that only the derivative's settings file
       sets, with today's behaviour as the default. The derivative has its own
       macro script.
     - both checksum checks (``check-release-def`` for ``lre`` and
       ``lre_1250``) in ``make signoff``
   * - CD5
     - The east pin count was the figure at ``PUSH_DEPTH`` = 4. At 5 a lane
       drives 1 + 544 + 64 = 609 pins, 1,218 in all, not 1,154.
     - misleading
     - Corrected to 1,218, with room for 1,667 a lane on every other M4 and
       M6 track.
     - ``make LEVEL=lre_compact check-pin-order`` (east edge 1,218 copy pins,
       order and layers as ``lre``) and the pin script's capacity line
   * - GR1
     - The ECO ends with the last hold step of ``flow/routed_repair.tcl``, the
       script that the grade's new step changes. ``make signoff`` checks the
       final DEFs of ``lre``, ``lre_compact`` and the grade, not that of
       ``lre_eco``, so a change of the repair's options made for the grade
       could change the ECO's layout unseen.
     - blocks the checksum checks
     - A release 1.2 checksum of ``lre_eco``'s final DEF, checked in
       ``make signoff``. Every change in a shared script sits behind a
       setting that only the grade's settings file sets.
     - ``make check-eco-release-def`` in ``make signoff``, with
       ``check-release-def`` of ``lre`` and ``lre_compact``
   * - GR2
     - The census counted the instances named ``hold*``. The grade's 460 or
       so ``fork_buffer_*`` cells carry each header register's short loads
       and serve hold too, so they would be counted in no class, and their
       delay would stay in the header and SRAM classes' unrepaired slack,
       which then read better than they are.
     - misleading aim
     - The census counts fork buffers with the hold buffers and delay cells,
       takes their delay out of a class's unrepaired slack, and puts them in
       the hold power group.
     - run grade-census (``make LEVEL=lre_1250 hold-census`` on release
       1.1's layout)
   * - GR3
     - The last step's hold repair kept no setup margin, while the router read
       register paths through multi-input AO and OA cells up to 16 ps apart
       from sign-off on ``lre``. A hold buffer on a path that the router reads
       better than sign-off can take sign-off's setup below 0. A round that
       changed nothing was also taken as convergence, so endpoints that the
       repair refused stayed under the margin, and one under +10 ps would be
       found only at sign-off.
     - blocks sign-off after the longest stage
     - The repair keeps a setup margin at least as large as the traced gap
       (``LRE_FINAL_SETUP_MARGIN``). After the last round the step lists every
       endpoint under its margin and fails the stage below +10 ps
       (``LRE_FINAL_HOLD_FLOOR``).
     - ``make LEVEL=lre_1250 hold-floor-case`` (30 ps of hold uncertainty
       instead of 10 must fail), in ``make signoff``
   * - GR4
     - The 3 ps between the last step's 13 ps and the chip's 10 ps was set
       from the worst endpoint alone (2.0 ps seen). On ``lre`` the router read
       every output 26.6 ps under sign-off for setup and 15.4 ps for hold, and
       about 1,100 register endpoints at FF by -19 to +8 ps, all of which can
       move where the repair puts its cells.
     - margin too thin, or hold cells wasted
     - The router's timer is compared with sign-off's endpoint by endpoint on
       release 1.1's layout, the AO and OA difference is traced to its cause,
       and the step's margins come from that comparison. After the step its
       readings are compared with sign-off's in each mode, and a gap over 3 ps
       is traced.
     - run grade-correlation (``make LEVEL=lre_1250 timer-correlation`` on
       release 1.1's layout), and the step against sign-off in run
       grade-method (no gap over 3 ps)
