=====================================
Woodlark-LRE specification and plan
=====================================

Woodlark-LRE is the MPLS point-to-multipoint label replication engine of one
packet-processing slice. It takes a packet header and its descriptor from the
label lookup stage, looks up the packet's replication group, walks the group's
branch list and sends rewritten copies of the header to egress queuing, two per
cycle. The block is hardened once on ASAP7 and placed eight times in the router.

This page is the specification. It gives the units, the table formats, the
rewrite rules, the ordering rules that keep every copy on its own header, the
latency and rate, the clocks and resets, and the floorplan. The ports and the
registers are in the interface description (doc/interface.rst), which is what
the testbench is written from together with this page.

Units
=====

=================  ==============================  =============================================
Unit               Memories                        Job
=================  ==============================  =============================================
ingress            header buffer, 2 x 64x256       input register, header ring of 64 slots,
                                                   64-entry group-index FIFO, ``hdr_ready``
group lookup       group table, 1 x 256x128        reads the group entry of each header in order
branch walker      branch lists, 2 x 256x128       turns groups into copy jobs, job queue of ten
next header        none                            decodes the header word read for a group start
rewrite lane 0, 1  label stacks, 2 x 256x128 each  stack read, label build, shift, output register
register unit      none                            register port, crossing, table access, counters
=================  ==============================  =============================================

All nine memories are single-port and carry SEC-DED. Every memory output is
registered before it is decoded, and every decode has a pipeline stage of its
own.

Data flow
---------

A header accepted on the header input goes into the input register. From there
it is written into the next free slot of the header ring, and its group index
(``hdr_desc[8:0]``) is pushed into the group-index FIFO. The ring and the FIFO
keep the same order. When the FIFO is empty and the group lookup has room, the
index goes straight from the input register to the group table in the cycle of
the ring write, which is the idle path.

The group lookup reads the group entry and queues it. The walker takes the queued
groups in order and reads their branch lists, up to two words (four entries) per
cycle, into a job queue of ten entries. Each cycle the queue hands out a pair of
jobs: lane 0 takes the older one and lane 1 the younger. When the first job of a
group leaves the queue, the group's header is read from the ring, decoded and
put in the shared next-header register. Each lane copies it into its own header
register when it takes its first job of that group.

Table formats
=============

Every codeword is an extended Hamming code stored as ``{parity, check, data}``
with the data in the low bits. Data bit ``j`` sits at the ``(j+1)``-th Hamming
position that is not a power of two (positions count from 1). Check bit ``i`` is
the XOR of the data bits whose position has bit ``i`` set, and the parity bit is
the XOR of all data and check bits. The decoder corrects one flipped bit and
flags two, and a syndrome beyond the last used position is flagged as well.

=============  ==========  =====  ==========  =================================
Code           data bits   check  memory       use
=============  ==========  =====  ==========  =================================
(64,57)        57          6 + 1  256x128      group and branch entries, two a word
(128,120)      120         7 + 1  256x128      label stack word
(120,112)      112         7 + 1  64x256 x 2   header, four codewords a word
=============  ==========  =====  ==========  =================================

A 128-bit table word holds entry ``2w`` in bits 63:0 and entry ``2w+1`` in bits
127:64. Unused data bits are written as zero and are covered by the code like
every other data bit, so one flip there is corrected and two make the entry
uncorrectable. The engine encodes TBL_DATA as written, so software writes
unused data bits as zero.

Group entry
-----------

Group ``g`` is entry ``g[0]`` of word ``g[8:1]`` of the group table.

=========  ======  =============================================================
Bits       Field   Meaning
=========  ======  =============================================================
9:0        base    entry index of the first branch
20:10      count   number of branches, 0 to 2,047
21         bud     the group also makes a local copy with the P2MP label popped
29:22      local   egress port of the local copy
=========  ======  =============================================================

Branch entry ``e`` (0 to 1,023) sits in word ``e[9:1]``, half ``e[0]``, and word
``w`` sits at address ``w[8:1]`` of branch macro ``w[0]``. So consecutive words
of a list alternate between the two macros. A list runs from ``base`` for
``count`` entries and wraps from entry 1,023 to entry 0.

Branch entry
------------

=========  ==========  =========================================================
Bits       Field       Meaning
=========  ==========  =========================================================
7:0        port        egress port
23:8       next hop    adjacency index for egress queuing
32:24      stack       label stack index, 0 to 511
52:33      swap        label that replaces the incoming top label
=========  ==========  =========================================================

Label stack word
----------------

Stack ``s`` sits at address ``s[7:0]`` of the lane's stack macro ``s[8]``. Both
lanes hold the same 512 stacks, and a register write updates both copies.

=========  ==========  =========================================================
Bits       Field       Meaning
=========  ==========  =========================================================
2:0        push        number of labels pushed, 0 to PUSH_DEPTH
22:3       label 0     outermost pushed label
42:23      label 1
62:43      label 2
82:63      label 3
102:83     label 4     used only with PUSH_DEPTH = 5
=========  ==========  =========================================================

Header word
-----------

The 448 bits ``D = {hdr_window, hdr_desc}`` are cut into four 112-bit quarters.
Quarter ``q`` is ``D[112q+111:112q]`` and its codeword is word bits
``120q+119:120q``. Bits 511:480 are written as zero. Word bits 255:0 are in
header macro 0 and bits 511:256 in macro 1, both at the ring slot's address.

Rewrite
=======

A label stack entry (LSE) is ``{label[19:0], tc[2:0], s, ttl[7:0]}``. The top
LSE of the packet is ``hdr_window[383:352]``. ``PUSH_DEPTH`` is a parameter of 3
to 5 (5 in this build, see Size below), and the copy header is ``HW = 384 + 32 x PUSH_DEPTH``
bits wide.

A branch copy with push count ``n`` is built as follows:

* The top label is replaced by the branch's swap label. Its TC and S bits stay,
  and its TTL becomes the incoming TTL less one (0 stays 0).
* ``n`` labels are pushed above it, label 0 outermost. Each gets the incoming
  TC, S = 0 and the same decremented TTL.
* The result is ``{pushed LSEs, swapped LSE, hdr_window[351:0]}`` placed at the
  top of the copy header, with zeros below. In other words the window is
  shifted right by ``32 x n``.

A bud group makes one local copy, first in the group. Its header is
``{hdr_window[351:0], zeros}``: the P2MP label is popped and nothing else
changes. Its egress port is the group's local port and its next hop is zero.

Every output bit is therefore a mux of ``PUSH_DEPTH + 2`` inputs (pop, push 0
to ``PUSH_DEPTH``), whose select comes from a register.

The TTL-expired flag of a branch copy is set when the incoming TTL is 0 or 1.
The copy is still sent, and egress queuing drops it. Local copies and
unrewritten copies never set it.

Copy descriptor
---------------

=========  ============  =======================================================
Bits       Field         Meaning
=========  ============  =======================================================
63:32      handle        ``hdr_desc[63:32]`` of the header
31:24      port          egress port
23:8       next hop      from the branch entry, zero for a local copy
7:5        push          labels pushed by this copy
4          local         local copy of a bud group
3          error         uncorrectable memory error or a bad push count
2          TTL expired   incoming TTL was 0 or 1
1          first         first copy of the group
0          last          last copy of the group
=========  ============  =======================================================

``hdr_desc[31:9]`` is not used by the engine.

Groups without copies and errors
--------------------------------

A copy is marked (error bit set) instead of changing the pipeline's timing.

=============================================  ====================================
Case                                           Outcome
=============================================  ====================================
count 0 and no bud flag                        no copy; the header slot is still read
                                               and freed by a discard job
count 0 with bud flag                          the local copy alone
uncorrectable group entry                      exactly one marked copy, unrewritten
                                               (window unshifted, no swap), port and
                                               next hop zero, first and last set
uncorrectable branch entry                     that copy marked and unrewritten,
                                               port and next hop zero
uncorrectable stack word, or push count above  push count 0 (the swap still applies)
``PUSH_DEPTH``                                 and the copy marked
uncorrectable header quarter                   copies built from the data as read,
                                               all marked
corrected error                                normal copy
=============================================  ====================================

Every corrected and every uncorrectable codeword that is used is counted in the
ECC counters of its memory. Used means the selected half of a group word, the
entries of a branch word that become jobs, the stack word of a branch copy, and
all four quarters of every header word read, the header of an empty group
included. Unused halves, the stack read beside a local, unrewritten or discard
job, and table reads from the register port are not counted.

Ordering
========

Copies leave in job order. Within a group, the local copy comes first and then
the branches in list order. Groups follow the order in which their headers were
accepted. In each cycle lane 0 carries the older of the two copies, and a job
that leaves alone goes to lane 0.

Jobs leave the job queue in pairs, under three rules:

#. A pair never starts two groups.
#. A pair that starts a group may not hold a job of the previous group that is
   the first of that group in its own lane. Such a job leaves alone.
#. Every group starts with a job, so every header is read exactly once. An empty
   group starts with a discard job, which reads and frees its header slot and
   sends nothing.

Rule 2 is what keeps the shared next-header register correct. The header of a
group that starts at edge ``P`` lands in that register at ``P + 2`` and is taken
by a lane three edges after its job left the queue. If the next group started in
the same pair as the other lane's first job of this group, the register would be
overwritten at the edge at which that lane takes it. Groups of four or more
copies never meet rule 2, since their starts are two cycles apart anyway.

First-copy latency
==================

With the engine idle, the first copy leaves 11 edges after its header is
accepted, whatever the push count, bud flag or error. Edge 0 is the clock edge
at which ``hdr_valid`` and ``hdr_ready`` are both high, and the copy is valid
at the port after edge 11. A table access from the register port that takes
the group table at edge 1, a branch macro at edge 4 or the stacks at edge 7
delays the copy by one cycle, to 12 edges. At edge 1 the group index then
waits in the FIFO. Register transfers are at least 40 ns apart, so no header
meets more than one such hole.

======  ============  ============================================================
Edge    Unit          Work
======  ============  ============================================================
0       ingress       header accepted into the input register
1       ingress       ring write; group table read from the input register
2       group         group word registered
3       group         entry decoded and queued
4       walker        branch words read
5       walker        branch words registered
6       walker        entries decoded, jobs queued (the local copy with them)
7       lane          job leaves the queue, stack read; header read for a start
8       lane          stack word and header word registered
9       lane          both decoded, header into the next-header register
10      lane          LSEs built, shift select registered, header register loaded
11      lane          shifted copy in the output register
======  ============  ============================================================

The limit is 13 cycles. The two spare cycles are kept for register stages on the
west-to-east wires, should placement need them. The latency would stay fixed.

Rate
====

The engine sustains two copies per cycle for every group of four or more copies,
counting the local copy, with any list start and any mix of push counts.

* The walker reads one word from each branch macro per cycle, which gives four
  entries from an even entry and three from an odd one. The first read of a bud
  group takes at most three branches besides the local copy, so no read makes
  more than four jobs. A group of four or more copies therefore gets two jobs
  per walker cycle on average. The tightest case is a four-branch list from an
  odd entry, which takes three jobs and then one. The walker never starts two
  groups in one cycle.
* The job queue has ten entries. The walker issues a read only when the jobs of
  that read, added to the jobs queued and in flight, come to at most eleven.
  That total is kept in a register, and every job the walker emits counts in
  it, local, error and discard jobs included. The occupancy after an edge is
  the occupancy before it plus the jobs pushed less the jobs popped at that
  edge. Between a read and the edge at which its jobs arrive, that arrival edge
  included, the queue pops at least once, because a stack hole lasts a single
  cycle (both lanes' stack copies are written in the same cycle). So the
  occupancy never exceeds ten, and an assertion in the walker checks it. A
  fixed reserve of four jobs without that headroom lets
  long lists fill both read stages while the queue runs dry, and the lanes then
  fall below two copies per cycle.
* The header buffer has one port. A group uses it once for the write and once
  for the read, so a four-copy group every two cycles uses it fully. Reads have
  priority.
* The ingress has two input registers. A header that arrives while the first
  one still waits for the port goes into the second, so a read in the write
  cycle costs the input no cycle. ``hdr_ready`` is low for a cycle after each
  transfer, so at most one header is taken every two cycles, which matches one
  four-copy group every two cycles. With a single input register, four-copy
  groups from an idle engine settle at 12 copies in 7 cycles, because the read
  of each header lands on the write of the header three places behind it.

Groups of one to three copies are split over pairs by the ordering rules and
their rate is not specified.

Register access to the tables
=============================

A table access from the register port takes the memory's port for one cycle.
The unit ahead of that memory stalls its issue for that cycle, so traffic keeps
running at a slightly lower rate. A write is complete, and later reads of that
memory see it, before the register write is acknowledged. A lookup that was
issued before the write uses the old entry. Each entry is read whole, old or new.
Software changes a group by writing the new branch list and stacks first and
the group entry last. The old list and stacks can be overwritten once STATUS
reads idle after the group entry write.

Clocks, resets and modes
========================

=========  ========  ==================================================
Clock      Period    Domain
=========  ========  ==================================================
core_clk   909 ps    datapath, tables, register file and counters
reg_clk    10 ns     register port front end
=========  ========  ==================================================

The clocks are asynchronous. In scan shift both run at 10 ns with
``scan_en`` = 1. There are sixteen scan chains on core_clk and one on reg_clk.

Each reset port is active low and asynchronous at the port, and is synchronized
by two flops in its own domain. All other flops reset synchronously. A reset
takes effect two cycles of its clock after the port falls, and ends two cycles
after it rises.

=============  =================================================================
Reset          What it clears
=============  =================================================================
core_rst_n     input registers, ring and FIFO (all headers in them are dropped),
               group queue, walker, job queue, lanes and the copy valids (copy
               headers and descriptors keep their values), register file,
               error injection, counters, the acknowledge level. Table contents
               and TBL_DATA0 to TBL_DATA3 are kept. ``hdr_ready`` is low during
               the reset.
reg_rst_n      the request level, the acknowledge synchronizer and ``reg_ack``.
               The held command and ``reg_rdata`` are kept.
=============  =================================================================

Each reset must be held low for at least 50 ns with both clocks running
(55 core_clk cycles, 5 reg_clk cycles). That clears both synchronizers and lets
a request or acknowledge level that was high before the reset fall on the other
side too, so no stale acknowledge can follow the reset.

Register crossing
-----------------

The register port uses a four-phase handshake. The front end holds ``reg_req``
as a level flop and captures ``reg_we``, ``reg_addr`` and ``reg_wdata`` when the
request rises. The level is synchronized into core_clk. The core performs the
access, stores the read data and raises its acknowledge level, which is
synchronized back. ``reg_ack`` follows that level, and ``reg_rdata`` is loaded
from the core's read data when it rises. The initiator drops ``reg_req`` after
it sees ``reg_ack``, and raises the next request only after ``reg_ack`` is low
again.

The held command and the read data are not reset. So a transfer that the core
served before its reset completes with its true data, and a register reset in
mid-request cannot leave the core a half-cleared command. The core copies the
held command into its own register in the cycle it starts the access, and
``reg_ack`` rises only while the request level is high, so an initiator that is
reset ahead of the engine never sees an acknowledge it did not ask for.

A core reset can come just after the core served a request. The acknowledge
may then still reach ``reg_ack``, and the initiator drops ``reg_req`` while the
core is in reset. To avoid serving that request a second time, the core waits
64 core_clk cycles after its reset ends before it looks at the request level.
This covers an initiator that drops ``reg_req`` within three reg_clk cycles of
seeing ``reg_ack``. The worst case is about 73 ns from the start of the reset
(two acknowledge synchronizer stages, ``reg_ack``, three cycles of the
initiator, the request level flop and the two request synchronizer stages),
and a reset of the minimum length plus the wait gives 108 ns. TBL_DATA0 to TBL_DATA3 keep their contents through a core
reset, so that a TBL_CMD write served again after the reset writes the same
word. The outcome of a reset in each phase is listed in the interface
description.

All crossings and asynchronous inputs are bounded by one core period in the
constraints.

Size
====

The plan put the block at about 50,000 instances, and ``PUSH_DEPTH`` was to be
set, within 3 to 5, to the count nearest that. The first synthesis of the full
RTL (every register kept as written, LVT and RVT cells at SS) gave these
counts:

============  =========  =========  ======================  =====================
PUSH_DEPTH    Instances  Registers  Standard cells (um2)    With macros (um2)
============  =========  =========  ======================  =====================
3             27,720     7,280      4,340                   17,006
4             28,488     7,464      4,475                   17,142
5             29,473     7,650      4,593                   17,259
============  =========  =========  ======================  =====================

All three lie well below the estimate, because the estimate counted about
0.12 um2 a cell for 50,000 cells and the logic came out smaller. We build with
``PUSH_DEPTH`` = 5, the setting nearest 50,000, and add no logic to reach a
size. A copy is then 608 bits (544 of header and 64 of descriptor), and the
east edge carries 1,218 output pins. Scan, clock tree, repair buffers and taps
add to the count in the layout, and the run records give that figure.

Floorplan
=========

The outline is a rectangle, height 1.2 times width, sized so that cells and
macros fill 52% of the core. Data flows west to east.

* The header input pins and the input register lie along the west edge, with
  the two header buffer macros just east of them against the north edge.
* The group table lies against the south edge in the west half, and the two
  branch list macros against the south edge in the middle, beside the walker.
* Lane 0's stack macros lie against the north edge in the east half and lane
  1's against the south edge. The shifters and output registers form a column
  along the east edge, lane 0 in the upper half and lane 1 in the lower half.
* The register unit sits at the north edge, centre, beside its pins.
* A band across the middle stays free of macros for the header path and the
  job pairs.

The floorplan script derives the outline, the band and the macro places. At
RTL freeze the synthesis gives 5,145 um2 of standard cells (flops counted at
their scan twins' size) and the macros take 12,944 um2
(7 x 16.72 x 84.0 + 2 x 33.25 x 46.8). Over 0.52 that is 34,786 um2, so with
height 1.2 times width the core is 170.64 x 205.20 um (rounded up to the row
and track grid, 51.7% full) and the die, with a 2.16 um margin, is
174.96 x 209.52 um, which is 36,658 um2.

The band follows from its wires. The script counts 539 nets that cross from
the west half to the east half. At about 36 tracks per um on M4 and M6 that
needs 15 um, and the script asks for at least 25 um to leave room for repair
buffers. Between the north and south macro rows 34.8 um stay free.

Every fakeram has its pins on one side edge (M4), so each macro faces the logic
that drives and reads it, mirrored where needed and never rotated, with a
channel of at least 10 um in front of the pin edge. Macros that stand back to
back keep 2 um between their obstructions, since a smaller gap left router
violations.

RTL freeze
----------

The RTL is frozen at the commit that adds this section, and the outline above
is fixed with it. Later RTL changes need a reason from a report, a review or a
failing test.

Power
=====

Signals use M1 to M7. M8 and M9 carry only power. The block's supply pins are
its M9 straps. The grid has M1 and M2 rails, M5 and M6 straps, M7 straps over
every macro column and sparser ones elsewhere, an M8 and M9 mesh, and M5 straps
over each macro reaching its M4 supply bars. For the IR limit each rail is fed
at one point on the M9 strap under each bump of the chip's 50 um bump array,
rails alternating. The SRAMs count 3.0 mW for each 256x128 and 2.0 mW for each
64x256 (25 mW in all), which sign-off adds to run-time copies of their Liberty
without power groups. The workload run then gives 29.8 mW for the block, and
the drop is 1.28% on VDD and 1.05% on VSS against a limit of 2% (run
signoff-3).

Clock
=====

core_clk enters at the north-centre pin and the tree is balanced over the core.
The SRAM clock pins stay on the register tree, and the tree builder gives each
its own leaf buffer within 3 um of the pin. A check after the tree stops the
flow if an SRAM shares its buffer, sits more than 15 um from it or is clocked
more than 30 ps from the mean register arrival. The port registers on the west
and east edges are held within 5% of the period (or 30 ps) of the mean
arrival by sign-off, and come within 19.5 ps (run signoff-5; 13.5 ps in release 1.0). The constraints set no clock-path
slew limit, so the project has no clock slew check of its own.

Hold margin
-----------

The chip places eight engines and times them flat. As margin for that, chip
integration requires sign-off hold at FF of at least +10 ps at every endpoint
of the block, in both modes, beyond the 10 ps hold uncertainty. The sign-off
limits of every level carry it as a goal on ``hold_slack_ns``, which is the
worst hold over both modes and the three corners.

Every flop is a scan flop, and the scan input's hold arc of SDFHx1 holds in
every mode, so each link from one flop's QN to the next flop's SI is timed in
func as well as in shift. Such a link needs hold delay only where the two
flops sit behind different clock gates, on different branches of the tree.
The chains are therefore stitched, after global placement, in order of the
clock gate that drives each flop and then by place (``LRE_STITCH_ORDER``).
Of the 7,651 links, 98 join two gates, and the mean link skew at FF is 1.2 ps
(2,013 links and 3.8 ps with chains by place alone). No later step stitches
again, but the hold repairs and the grade's fork step put buffers and delay
cells on the links (1,618 on 1,546 of the links in ``lre``, run shift-final).
``make signoff`` therefore traces each chain in every level's hand-off
netlist, compares it with the stitched list and shifts it there. CI shifts the
placed netlist, and equivalence compares netlists with ``scan_en`` at 0, where
the links do not count.

Hold is repaired in two places:

* At the clock tree, on the flow's own estimates, to 13 ps. The kit's delay
  cells HB1xp67 to HB4xp67 serve this repair alone, after setup repair
  (``LRE_HOLD_CELLS``), since they give up to twice a buffer's delay for the
  same area.
* On the routed layout, as the last step of the flow (``flow/final_hold.tcl``).
  The wires are extracted in OpenROAD from the layout's DEF with the kit's
  rules and cut resistance, func and shift are read in turn with their own
  constraints, and every endpoint under 13 ps at FF gets hold delay. Only the
  nets of new cells are routed again.

Global route repairs setup alone, because its hold repair padded each endpoint
that it took up with four to six buffers. The last step takes about one cell
an endpoint.

The last step must read hold as sign-off does. The flow's constraints leave
``scan_en`` free, and they read some register inputs 3 ps over func, so the
step times each mode. The router's own extraction read the SRAM data pins up
to 5.4 ps over sign-off's extractor, so the step extracts in OpenROAD. Both
were found when sign-off read +9.9 ps where the step had left 12.9 ps. Now
sign-off reads the step's result within 0.1 ps, and the 3 ps over the
chip's 10 ps are kept in hand (run hold-recovery).

Release 1.0 repaired every endpoint to 22 ps instead, for the west header
inputs, which the flow's estimate read up to 11 ps over the extracted layout.
That margin padded every other endpoint as well. Its census (run hold-census)
found that of 8,707 hold buffers, 4,226 served endpoints that meet +10 ps
without them, and 7,886 once skew is taken out. Release 1.2's figures:

====================================  ===============  ===============
Figure                                release 1.0      release 1.2
====================================  ===============  ===============
Hold buffers and delay cells          8,707            2,980
Their area                            678.7 um2        181.2 um2
Logic cells, routed                   42,764           37,435
Standard-cell area                    6,271.1 um2      5,832.3 um2
Setup, func SS                        +81.1 ps         +96.8 ps
Hold, worst at FF                     +10.7 ps         +12.6 ps
====================================  ===============  ===============

Setup repair aims at 75 ps (``SETUP_SLACK_MARGIN``), so that the block keeps
+75 ps at sign-off for the kit update's ECO whatever the placement does. With
50 ps one layout came to +71.6 ps on the copy counter.

Flat timing across a hierarchy does not apply: the block is one level, laid
out flat, and sign-off times it whole.

Timing views
------------

Each corner's Liberty view is written in a session of its own, from the routed
netlist, that corner's libraries and SPEF, and the functional constraints
without the port drivers. It holds setup and hold at every input and the
clock-to-output at every output as tables over input slew and output load, clock
insertion included. ``make views`` checks each one as the chip would read it.
A top that instantiates ``lre`` once reads the LEF and the Liberty, and setup
and hold at four inputs and the late and early clock-to-output at four outputs
are compared with the block's own timing at the same corner. Both sides get port
delays of 0, no clock uncertainty, 4 fF on every output and the 5% OCV.

A sound view agrees within 2 ps on every figure. The top meets the setup and
hold tables at 0 ps of slew, which is one of their points, so those figures
differ only by the file's rounding to 0.01 ps, and the clock-to-output is
interpolated linearly between the view's load points, which accounts for a
fraction of a picosecond more. A view of another corner misses by tens of
picoseconds on most figures (the FF view read as SS misses 14 of 16). An
input whose first register sits at the pin can show nearly the same setup at
every corner, because its data and clock paths scale together, so the check
compares several ports.

Speed grade 1.25 GHz
====================

The chip can take a faster engine in the same slot, so the block is also built
as a speed grade with core_clk at 800 ps (1.25 GHz). This level, ``lre_1250``,
is the frozen RTL at ``PUSH_DEPTH`` = 5 in the outline of ``lre`` (die
174.96 x 209.52 um, 36,658 um2). Every pin is at the same place and on the same
layer, and the macros keep their places, so the grade's LEF footprint is a
drop-in for that of ``lre``.

The grade is built on the updated kit from synthesis on, and no ECO level
follows it. The kit update bans the x1 SLVT scan flops and every SLVT XOR2 and
XNOR2 cell, and raises the wire capacitance per unit length by 10% on M2 to M5.
The flow's layer RC and the extraction at every sign-off corner use the raised
capacitance.

The grade has its own sign-off configuration (``signoff/lre_1250.toml``) and
design file (``designs/lre_1250.json``), and every target is built with
``make LEVEL=lre_1250``. The constraints are those of ``lre``, and
``LRE_GRADE=1250`` selects the 800 ps period and the budgets below. The
testbench is unchanged and runs at ``+period_ns=0.8``. Should the grade need a
restructure inside a pipeline stage, it goes behind a define that only the
grade's design file sets. Every check then reads the same variant, and ``lre``
rebuilds unchanged.

The grade includes the layout settings of ``lre``. Up to release 1.3 every
setting that the hold work of release 1.2 changed was pinned in
``flow/lre_1250.mk`` to release 1.1's value, and the grade rebuilt to release
1.1's final DEF byte for byte. From release 1.4 it takes the hold method of
``lre`` (see Speed grade on the current hold method), and ``make signoff``
checks its final DEF against release 1.4's checksum.

Budgets
-------

=========================  ===========  ===========
Constraint                 lre          lre_1250
=========================  ===========  ===========
core_clk period            909 ps       800 ps
header inputs              410 ps       360.8 ps
header and copy outputs    455 ps       400.48 ps
``scan_out`` in func       455 ps       400.48 ps
register port, both ways   5 ns         5 ns
crossings                  909 ps       800 ps
setup uncertainty          30 ps        30 ps
hold uncertainty           10 ps        10 ps
scan shift, both clocks    10 ns        10 ns
=========================  ===========  ===========

The header budgets keep their share of the period, 45.1% in and 50.06% out.
The crossings are the reset ports, the first stages of the request and
acknowledge synchronizers, the held command and the read data, and each is
bounded by one core period.

Resets and register port
------------------------

Each reset must still be held low for at least 50 ns with both clocks running,
which at 800 ps is 63 core_clk cycles (62.5 rounded up) and 5 reg_clk cycles.
The core still waits 64 core_clk cycles after its reset ends before it looks at
the request level, and at 800 ps that wait lasts 51.2 ns instead of 58 ns.

The wait must still cover the worst case given in Register crossing above. Only
its core_clk part, the two request synchronizer stages, scales with the period.
That part falls from 1.8 to 1.6 ns, so the worst case stays at about 73 ns from
the start of the reset. A reset of the minimum length plus the wait now gives
about 101 ns (50 + 51.2 ns) instead of 108 ns, which still covers the worst case
with about 28 ns to spare.

reg_clk stays at 10 ns, which is 12.5 core_clk cycles at 800 ps (11 at 909 ps).
Register transfers, at least 40 ns apart, are then 50 core_clk cycles apart,
and a header still meets at most one table-access hole.

Power, cells and hold margin
----------------------------

The SRAMs' power scales with the clock. Sign-off counts 3.41 mW for each
256x128 and 2.28 mW for each 64x256, which are the figures at 1.1 GHz times
909/800, rounded up. The nine SRAMs then take 28.43 mW instead of 25 mW. The IR
limit stays 2% on each rail, with the bump alignment and the feed points of
``lre``, since the outline is the same.

SLVT cells may make up at most 32% of the instances, and no cell that the kit
update bans may appear at all. The project's own target check counts both on
the final layout. Hold at FF must be at least +10 ps at every endpoint, as
for ``lre`` (see Hold margin above).

Latency and rate
----------------

With the engine idle, the first copy leaves exactly 11 edges after its header
is accepted, with the table reads at edges 1, 4 and 7, and 12 edges when a
register table access takes one of those edges. The engine still sends two
copies per cycle as given in Rate.

The two spare cycles of the 13-cycle limit are not available at this grade.
The testbench is locked and checks exactly these edges. A register stage ahead
of the next-header register, for example, would make the idle latency 12 edges
and fail every idle run (Design review, SG1). The grade must therefore close at
800 ps through implementation alone, with the pipeline stages of ``lre``.

Closure
-------

At 909 ps the five worst paths of ``lre`` were SEC-DED trees, 81 to 91 ps
inside the period, so at 800 ps they looked about 30 ps short. The first
layout of the grade (run grade-1) met setup without any change for them:
with SLVT open to every cell but the banned ones, synthesis and repair took it
for about 8% of the cells (inverters, AO and OR gates, buffers) and setup came
to +67 ps at SS. The XOR2 and XNOR2 cells of the trees stayed LVT and RVT,
since repair stops near its 50 ps setup margin.

The levers that the 1.1 GHz reports showed were judged on that layout.

* Hold buffers on the trees' stems. The two on the worst path served the next
  scan flop and a short path through one XNOR2. We keep them off the stem: the
  clock tree step gives each header register's short loads (its SRAM data bit
  and the next scan flop) a buffer of their own and keeps the register's nets,
  through repair's buffers and inverters, from later repair, so hold delay goes
  after the fork (SG3). No hold buffer is left on a header register's stem.
* The launch clocks behind the ingress clock gates, about 35 ps after the
  header SRAMs' clock at SS. They were left as they are, because setup is met
  and the gap is what gives the SRAM data pins their hold (21.5 ps at FF).
* RVT cells in the trees. Repair leaves them where setup is met, and the SLVT
  share stays far under its 32%.

Hold at FF was the last target. The worst endpoints are header inputs into
the ingress registers behind their clock gates, which the flow's estimate
read 12 to 16 ps better than the extracted layout, so a larger repair margin
did not reach them (run grade-hold, margin 25 ps, +9.3 ps). The grade's flow
therefore ends with a hold repair on extracted wires, with the constraints read
again on the extracted tree, to 13 ps at FF, which leaves 3 ps for the
difference between that step's timing and sign-off's (2.0 ps seen). It adds a
few hold buffers and routes only their nets again. The layout then gives
+63.0 ps of setup at SS and +12.8 ps of hold at FF (run grade-hold). This was
the grade's flow up to release 1.3, and release 1.4 replaced it (see Speed
grade on the current hold method).

Area derivative ``lre_compact``
===============================

The chip places the engine eight times, and the outline of ``lre`` leaves about
half of each slot to channels and empty rows (macros 12,944 um2 and standard
cells 5,832 um2 of a 36,658 um2 die). ``lre_compact`` is the same block in a
smaller outline for a slice floorplan that needs the room. Everything but the
outline is that of ``lre``: the frozen RTL at ``PUSH_DEPTH`` = 5, the testbench,
core_clk at 909 ps and reg_clk at 10 ns, the modes, the port budgets, the SRAM
power figures (3.0 and 2.0 mW) and the hold floor. Like the grade it is built on
the updated kit from synthesis on (banned cells left out, the raised M2 to M5
capacitance in the flow's layer RC and at every sign-off corner), so no ECO
follows it. Its files are ``designs/lre_compact.json``,
``signoff/lre_compact.toml`` and ``flow/lre_compact.mk``, and every target is
built with ``make LEVEL=lre_compact``.

Outline
-------

The outline starts from 65% utilization over the areas that fixed ``lre`` at
RTL freeze, 5,145 um2 of cells (flops at their scan twins' size) and
12,944 um2 of macros. That is 27,830 um2 of core. With the height 1.2 times
the width and each side rounded up to the 2.16 um grid that the outline script
uses, the core is 153.36 x 183.60 um (64.2% full), and with the 2.16 um margin
the die is 157.68 x 187.92 um, 29,631 um2. The width comes out at 70.5 grid
steps, so rounding is what sets the die, and the core is therefore given in the
level's settings (``LRE_CORE_SIZE``), as the grade's is. The die is 19.2%
smaller than that of ``lre``, about 56,000 um2 over the eight slices. The
locked goal is ``die_area_um2`` at most 29,632.

Floorplan
---------

The arrangement of ``lre`` does not fit. Its north row needs 165.9 um of width,
and two rows of 84 um tables in a 183.60 um core leave a band of 15.6 um, not
the 25 um that ``lre`` keeps for its west-to-east wires. In the compact
outline the macros are paired across shared channels, so that each row takes
about 135.5 um and leaves an east column of about 18 um for the lanes'
shifters and output registers, as in ``lre``. A channel that holds rows is at
least 16 um (14 um rows with taps, and a 1 um halo each side). Macros that
stand back to back keep 1.946 um, so that no row fits between them.

``flow/macros_compact.tcl`` finds the macros by instance name and places them
as follows (core at x = y = 2.16 um, lower-left corners in um):

=================  ======  ================  ============  ===========================
Macro              Row     Place (um)        Orientation   Pins face
=================  ======  ================  ============  ===========================
group table        south   18.198 2.160      R0            west channel (16.04 um)
branch 0           south   36.828 2.160      MY            walker channel (16.00 um)
branch 1           south   69.552 2.160      R0            walker channel
lane 1 stack 0     south   88.182 2.160      MY            lane 1 channel (16.00 um)
lane 1 stack 1     south   120.906 2.160     R0            lane 1 channel
header buffer 0    north   2.160 138.240     MY            ingress channel (17.56 um)
header buffer 1    north   52.974 138.240    R0            ingress channel
lane 0 stack 0     north   88.182 101.520    MY            lane 0 channel (16.00 um)
lane 0 stack 1     north   120.906 101.520   R0            lane 0 channel
=================  ======  ================  ============  ===========================

Data still flows west to east. The header input enters along the whole west
edge. Header buffer 0 stands flush with the west edge and faces header buffer 1
across the ingress channel, where the input register and the SEC-DED encode
sit. The group table faces the west channel, the branch tables face the
walker between them, and each lane's stacks face each other across the lane's
channel, lane 0 above lane 1 with the same x. East of the stacks the column is
17.89 um wide.

Between the rows the band is 52.1 um tall under the header buffers and 15.4 um
under the lane stacks. The west-to-east wires therefore cross the east half
partly over a macro row. The SRAMs block M1 to M4, and M5 and M7 run north to
south, so such a wire crosses on M6 and gets its repeaters in the lane
channels, never over a macro. The macro script counts the wires as the band
rule of ``lre`` does and holds them to a track budget at the lane stacks' west
edge: 539 wires against 560 tracks on M4 and M6 in the band plus 2,625 on M6
over the two rows, of which two thirds (2,123) are counted as free. The
floorplan check takes this level's rules (``LRE_CROSSING_RULE``): the track
budget for the crossings instead of the band, gaps closed or at least 16 um,
pins towards their logic, and the placed utilization range.

Pins
----

Every pin keeps the edge, order and layer that it has in ``lre``, spread over
the shorter edges: the header input on the west edge on M4 and M6, lane 0 in
the upper and lane 1 in the lower half of the east edge on M4 and M6, and the
register port, scan, clocks and resets on the north edge. The east edge
carries 1,218 copy pins (609 a lane at ``PUSH_DEPTH`` = 5), and the pin script
finds room for 1,667 a lane on every other M4 and M6 track. A check compares
each edge's order and layers with ``lre``'s.

Power grid and bumps
--------------------

The grid keeps the structure of ``lre``. The chip's 50 um bump array centred
on this die would put only 3 x 3 bumps over it, four on one rail, and the same
29.8 mW would then enter VSS through half the feed points of ``lre``, for
about 2.1% of drop. The derivative therefore states its own placement rule:
the array lies half a pitch (25 um) off the die's centre in x and y, modulo
100 um, which puts 4 x 4 bumps over the block, eight a rail
(``LRE_BUMP_OFFSET``). The feed points (``signoff/lre_compact_power.toml``,
12 a rail) are written from that rule by ``make LEVEL=lre_compact
power-sources``. The IR limit is 2% per rail, and we aim at about 1.5% so that
the chip's grid keeps about 0.5%.

Clock and hold
--------------

The level takes the hold method of release 1.2 from its first layout (see Hold
margin): chains stitched by clock gate and then by place, the kit's delay
cells for hold repair only, no hold repair at global route, and the last
repair per mode on OpenROAD's extraction to 13 ps. The flow's final stage
reads no dont-use list of its own, so this level sets it there
(``LRE_FINAL_DONT_USE``), and no stage can insert a cell that the level bars.

Every change that the derivative needed in a shared script sits behind a
setting that only ``flow/lre_compact.mk`` (or the ``LEVEL`` branch of the
Makefile) sets, with the old behaviour as the default, and ``make signoff``
checks that ``lre`` and ``lre_1250`` still rebuild to their released DEFs.

As built
--------

The arrangement was routed as drawn, with no router marker, in four layouts
(run compact-floorplan). Three settings of the level came from what the first
layouts showed:

* The north pins are laid out as on the 174.96 um edge of ``lre`` and scaled to
  this die (``LRE_NORTH_EDGE``). On the narrower edge the scan pins, which
  stand over their chains' strips, had otherwise fallen among the register
  port's pins in another order.
* The tree builder fills its leaves to 40 sinks (``CTS_CLUSTER_SIZE``), and the
  placer packs to 0.70 (``PLACE_DENSITY``). Left to its own clustering the tree
  took 51 more buffers than that of ``lre``, and at a density of 0.64 the placer
  spread register groups over the band, so the tree needed 1.6 mm more wire
  than in ``lre``.
* The last hold step sets the output budgets as sign-off reads them
  (``LRE_FINAL_HOLD_FIXED_OUTPUTS``) and runs again on the extracted result,
  up to three rounds (``LRE_FINAL_HOLD_ROUNDS``). Routing the nets of the first
  round's cells had left one header input at +6.5 ps and four more under the
  step's 13 ps margin.

=======================================  ==================  ==================
Figure                                   ``lre``             ``lre_compact``
=======================================  ==================  ==================
Die                                      36,658 um2          29,631 um2
Utilization, floorplan and final         51.7%, 54.2%        64.3%, 67%
Standard-cell area                       5,832 um2           5,787 um2
Setup at SS, func                        +96.8 ps            +25.6 ps
Hold at FF, worst of both modes          +12.6 ps            +13.0 ps
Hold buffers and delay cells             2,980               2,513
Logic and clock power, workload at TT    4,823.7 uW          4,817.4 uW
IR drop, VDD and VSS                     1.33%, 1.04%        1.20%, 1.14%
Port register skew                       19.5 ps             12.8 ps
=======================================  ==================  ==================

The figures of ``lre`` are from run signoff-5 and those of ``lre_compact`` from
run compact-floorplan (run 4), whose layout the release run rebuilt byte for
byte. Setup is lower because ``scan_out[7]``, which takes the copy outputs'
budget in func, is driven from the ingress area over header buffer 1 to its
north pin. The drop stays under the 1.5% that we aimed at, so the chip keeps
about 0.8% for its own grid.

Speed grade on the current hold method
======================================

Release 1.1 built ``lre_1250`` with the hold method of its time: repair to
22 ps on estimated wires at the clock tree and again at global route, a last
repair on the router's own extraction in the flow's constraints alone, and no
dont-use list in the final stage. That layout carries 8,539 hold buffers and
delay cells and 6,335 um2 of standard cells (run signoff-4), against 2,980 and
5,832 um2 in ``lre`` and 2,513 and 5,787 um2 in ``lre_compact``. Release 1.4
lays the grade out again with the method that those two levels were released
with.

What stays
----------

The frozen RTL at ``PUSH_DEPTH`` = 5, the testbench (run at
``+period_ns=0.8``), the updated kit, core_clk at 800 ps, the grade's limits and
budgets (see Speed grade 1.25 GHz), the outline, every pin and every macro
place. ``make check-footprint`` compares the grade's pins with those of
``lre``. Hold delay after the fork (SG3) stays, since the fork keeps hold
delay off the stems of the SEC-DED encode trees, which are the grade's longest
paths.

The final DEFs of ``lre`` and ``lre_eco`` stay release 1.2's and that of
``lre_compact`` release 1.3's, byte for byte. The ECO sources the same
routed-repair script as the last hold step, so ``make signoff`` now checks
``lre_eco``'s DEF against a release 1.2 checksum too (GR1). Every change in a
shared script sits behind a setting that only ``flow/lre_1250.mk`` sets, with
today's behaviour as the default. The grade's own DEF changes on purpose and
gets a release 1.4 checksum.

Method
------

=========================================  ======================  ======================
Setting                                    Release 1.1             Release 1.4
=========================================  ======================  ======================
Scan chain order                           place                   clock gate, then place
Hold margin at the clock tree              22 ps, buffers          13 ps, delay cells (LVT, RVT)
Hold repair at global route                22 ps                   none
Last repair, wires                         router's extraction     OpenROAD's extraction
Last repair, constraints                   flow's (scan_en free)   func, then shift
Last repair, output budgets                against the register    as sign-off reads them
Last repair, dont-use list                 none                    the level's
Last repair, setup margin                  0                       ``LRE_FINAL_SETUP_MARGIN``
Last repair, rounds                        1                       up to 3
Hold floor after the last round            none                    +10 ps, or the stage fails
=========================================  ======================  ======================

The kit's SLVT delay cells stay out of hold repair. A delay cell is chosen for
its delay per area, and an SLVT one only adds leakage.

Two settings are new. Hold repair on a routed database can take setup slack,
and the router's setup reading differs from sign-off's on register paths
through the multi-input AO and OA cells (16 ps on ``lre``). The repair
therefore keeps a setup margin at least as large as that gap, measured on the
grade (GR3, run grade-correlation). A round that changes nothing is not
convergence when endpoints stay under the 13 ps margin, for example where
padding them would take setup below its margin. The step then lists them and
fails the stage if any is under the chip's +10 ps (``LRE_FINAL_HOLD_FLOOR``).
``make LEVEL=lre_1250 hold-floor-case`` reads the routed grade with 30 ps of
hold uncertainty instead of 10, and the check must fail there.

Before any setting changed, the release 1.1 layout was counted by the hold
census (run grade-census), with the grade's fork buffers among the cells that
serve hold (GR2), and the router's timer was compared with sign-off's endpoint
by endpoint (run grade-correlation, GR4). After the step, its setup and hold
readings are compared with sign-off's in each mode. A gap over 3 ps is traced
to its cause and fixed or listed, and never absorbed by a larger margin.

Aims
----

* At most 3,576 hold buffers, delay cells and fork buffers, which is the
  2,980 hold cells of ``lre`` plus 20%.
* Standard-cell area, and logic and clock power on the workload at TT, below
  release 1.1's.
* Setup at SS no lower than release 1.1's +63.0 ps, and VDD drop no higher
  than its 1.51%.

Every target of the grade is held as before: SIGNOFF PASS with hold at least
+10 ps in both modes and every corner, setup at least 0 at SS, the port budgets
and register skew, IR at most 2% a rail, SLVT at most 32%, no banned cell, and
pins and macros as in ``lre``.

As built
--------

Two layouts were built and timed by sign-off (run grade-method). The first
took the method with release 1.1's setup margins, 50 ps in setup repair and
20 ps in the last hold repair. Setup came out of routing at +57.5 ps, and the
last step put a delay cell on the D pin of a walker queue register, whose
long path from the group word through the SEC-DED tree shares that pin with
the register's short hold paths, so sign-off read +34.2 ps. The second keeps
75 ps in setup repair, as ``lre`` does, and 65 ps in the last hold repair,
which is release 1.1's +63.0 ps plus the 1.5 ps by which the router reads
setup above sign-off at worst (run grade-correlation). Its last step found 751
endpoints under 13 ps, left four at +11.0 ps after routing its cells, and took
them to the margin in a second round.

=======================================  ==================  ==================
Figure                                   Release 1.1         Release 1.4
=======================================  ==================  ==================
Setup at SS, func                        +63.0 ps            +71.7 ps
Hold at FF, worst of both modes          +12.8 ps            +11.9 ps
Hold buffers, delay cells, fork buffers  8,537, 2, 462       50, 2,332, 461
Standard-cell area                       6,335 um2           5,863 um2
Logic and clock power, workload at TT    5,524.9 uW          5,445.2 uW
IR drop, VDD and VSS                     1.51%, 1.16%        1.50%, 1.14%
SLVT share                               8.5%                14.6%
=======================================  ==================  ==================

The figures of release 1.4 are those of run grade-method (run 2), whose
layout the release run rebuilt byte for byte. The hold cells now sit where
the census finds the need, on the SRAM data pins and the header registers
(run grade-census against the census of run 2). The setup repair at 75 ps
swaps more cells to SLVT, which costs 24 uW of leakage, and the drop on VDD
keeps its 1.5% because the SRAMs count at 800 ps.

The router's timer and sign-off's agree on the step's worst readings within
2.2 ps in both modes. Two terms differ by more on other endpoints (run
grade-correlation). The router times tied inputs of the AO and OA cells as
switching together, which reads their paths lower on both sides, so the step
pads a few endpoints more than sign-off needs. The kit's FF view of the RVT
XOR and XNOR cells loses a timing group when the slow corner is read in the
same session, which reads their paths up to about 10 ps higher for hold. On
the release layout no such endpoint comes within 8 ps of the margin.
