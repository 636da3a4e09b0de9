================================
Woodlark-LRE ports and registers
================================

This page gives what is seen at the block's ports and registers. Formats of the
table entries, the rewrite rules and the ordering of copies are in the
specification (doc/plan.rst).

Ports
=====

======================  ====  =========  ========  =========================================
Port                    Dir   Width      Clock     Meaning
======================  ====  =========  ========  =========================================
core_clk                in    1                    datapath clock, 909 ps
core_rst_n              in    1          async     core reset, active low
reg_clk                 in    1                    register port clock, 10 ns
reg_rst_n               in    1          async     register front end reset, active low
hdr_valid               in    1          core_clk  a header is offered
hdr_ready               out   1          core_clk  the engine takes it at this edge
hdr_window              in    384        core_clk  first 48 bytes of the packet, MSB first
hdr_desc                in    64         core_clk  [63:32] packet handle, [8:0] group
copy0_valid             out   1          core_clk  lane 0 copy valid for one cycle
copy0_header            out   HW         core_clk  rewritten header, HW = 384 + 32 x PUSH_DEPTH
copy0_desc              out   64         core_clk  copy descriptor
copy1_valid             out   1          core_clk  lane 1, as lane 0
copy1_header            out   HW         core_clk
copy1_desc              out   64         core_clk
reg_req                 in    1          reg_clk   request level
reg_we                  in    1          reg_clk   1 for a write
reg_addr                in    16         reg_clk   byte address
reg_wdata               in    32         reg_clk   write data
reg_ack                 out   1          reg_clk   acknowledge level
reg_rdata               out   32         reg_clk   read data, valid while reg_ack is high
scan_en                 in    1          both      scan shift enable, 0 in functional mode
scan_in                 in    17         both      chain inputs, 16 on core_clk then 1 on reg_clk
scan_out                out   17         both      chain outputs
======================  ====  =========  ========  =========================================

Header input
------------

A header is transferred at a core_clk edge at which ``hdr_valid`` and
``hdr_ready`` are both high. ``hdr_valid`` may rise and fall freely, and the
window and descriptor need to be stable only in the transfer cycle.
``hdr_ready`` is a register output. It is low while the core is in reset,
while both input registers hold headers, and while the ring has no free slot
for one more header (headers waiting in the input registers count against the
ring). After a transfer it is low for at least one cycle, so at most one header
is taken every two cycles.

Copy outputs
------------

The copy ports are valid-only: egress queuing never stalls the engine.
``copyN_valid`` is high for one cycle per copy, and ``copyN_header`` and
``copyN_desc`` are valid in that cycle. When both lanes are valid, lane 0
carries the older copy. When only one copy leaves in a cycle it is on lane 0.
Header and descriptor keep their last values while valid is low, and are
unknown after power-up until the first copy. Their last load in a core reset
is given under Resets.

Register port
-------------

The handshake is four-phase on reg_clk:

#. The initiator drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
#. The engine raises ``reg_ack``. For a read, ``reg_rdata`` is valid from then
   until ``reg_ack`` falls.
#. The initiator drops ``reg_req``, within three reg_clk cycles of seeing
   ``reg_ack`` high.
#. The engine drops ``reg_ack``. The initiator may raise the next request once
   it has seen ``reg_ack`` low.

A transfer takes about six reg_clk cycles. Addresses 0x000 to 0x03C with
``reg_addr[1:0]`` = 0 are decoded. Every other address, misaligned ones
included, is unmapped: writes are ignored and reads return zero.

Registers
=========

Every register is 32 bits on a 4-byte address. Addresses are byte addresses.

=======  ============  ======  ===================================================
Address  Name          Access  Fields
=======  ============  ======  ===================================================
0x000    ID            RO      [31:16] 0x4C52, [15:8] version 1, [7:0] PUSH_DEPTH
0x004    STATUS        RO      [0] engine idle, [14:8] headers in the ring (0 to 64),
                               not counting the input registers
0x008    COPY_COUNT    RW      copies sent, wraps; any write clears it
0x010    TBL_DATA0     RW      table data bits 31:0
0x014    TBL_DATA1     RW      table data bits 63:32
0x018    TBL_DATA2     RW      table data bits 95:64
0x01C    TBL_DATA3     RW      table data bits 127:96
0x020    TBL_CMD       RW      [8:0] word index, [13:12] table, [16] write;
                               a write starts the access; reads return the
                               fields last written
0x024    ERR_INJECT    RW      [8:0] bit A, [9] enable A, [24:16] bit B,
                               [25] enable B, [31] target header buffer;
                               reads return the fields, enables cleared
                               once used
0x030    ECC_GROUP     RW      [15:0] corrected, [31:16] uncorrectable
0x034    ECC_BRANCH    RW      as ECC_GROUP
0x038    ECC_STACK     RW      as ECC_GROUP, both lanes
0x03C    ECC_HEADER    RW      as ECC_GROUP
=======  ============  ======  ===================================================

The engine is idle (STATUS[0]) when the input registers, the ring, the group
lookup, the walker and the job queue are all empty. It turns idle at the edge
at which the last job leaves the queue, four edges before the copy of that job
is valid at the port (the job of an empty group sends no copy). A read returns
the register as it stood before the access edge, the core_clk edge at which the
core performs the access. That is the fourth core_clk edge after the reg_clk
edge that registers ``reg_req`` (the fifth where the first request
synchronizer stage settles late), and a TBL_CMD write takes its memory at the
next edge. A header counts from the edge at which it is taken. So once headers
stop, and when the last job sends a copy, a read with access edge A returns
STATUS[0] = 0 while that copy is still to become valid after edge A + 4 or
later, and 1 once it is valid after edge A + 3 or earlier.

The ECC counters saturate at 0xFFFF and any write clears the register. All
registers reset to zero with the core, apart from ID and TBL_DATA0 to
TBL_DATA3. These keep their contents through a core reset and are unknown after
power-up until they are written or loaded by a table read. Bits outside the
listed fields read zero. Addresses 0x00C, 0x028 and 0x02C name no register:
reads return zero and writes are ignored.

Table access
------------

TBL_CMD selects a 128-bit memory word:

=====  ===============  ============  ============================================
Table  Memory           Word index    Write data in TBL_DATA
=====  ===============  ============  ============================================
0      group table      0 to 255      bits 56:0 entry 2w, bits 120:64 entry 2w+1
1      branch lists     0 to 511      bits 56:0 entry 2w, bits 120:64 entry 2w+1
2      lane 0 stacks    0 to 511      bits 119:0 stack word
3      lane 1 stacks    0 to 511      bits 119:0 stack word
=====  ===============  ============  ============================================

A write of TBL_CMD with bit 16 set encodes TBL_DATA into codewords, applies
ERR_INJECT when it is enabled for tables, and writes the word. A write to table
2 or 3 writes both lanes' copies of the stack in the same cycle, with the same
word, injected flips included, so both lanes see the same error and each
lane's decode counts in ECC_STACK. A write of TBL_CMD with bit 16
clear reads the raw 128-bit word, codewords with their check bits, into
TBL_DATA0 to TBL_DATA3 (tables 2 and 3 read their own lane's copy). Index bits
above a table's size are ignored. The access is complete before the TBL_CMD
write is acknowledged.

Error injection
---------------

ERR_INJECT flips bits of the next memory word written after the core performs
the ERR_INJECT write, which happens about three reg_clk cycles before
``reg_ack`` rises (the acknowledge's two synchronizer stages and the ``reg_ack``
flop). With bit 31 clear it acts on the next table write, and bit positions count in the 128-bit word
(positions above 127 flip nothing). With bit 31 set it acts on the next header
written into the header buffer, and positions count in the 512-bit header word.
Bits 511:480 of the header word belong to no codeword, so flips there change
nothing that is read or counted.
Enable A flips bit A and enable B flips bit B, and a bit named by both is
flipped once. Both enables clear when the write happens. One flip in a codeword
is corrected and counted; two flips in one codeword are counted as
uncorrectable and mark the copies, as the specification says.

Requests that meet
==================

=======================================================  ===============================================
Case                                                      Outcome
=======================================================  ===============================================
table write while traffic reads the same entry           lookups issued before the write cycle use the
                                                          old entry, later ones the new; an entry is never
                                                          read half old and half new
table read while traffic runs                            raw word at the time of the read; traffic slows
                                                          by one cycle's issue in that unit
register write and header traffic in the same cycle      independent; the order is free
ERR_INJECT written while headers stream in               acts on the first header written into the ring
                                                          after the core performs the ERR_INJECT write
counter write and an error in the same cycle             the clear wins; the error is lost
two copies and a COPY_COUNT write in the same cycle      the clear wins
header offered while the ring is full                    ``hdr_ready`` stays low until a slot is freed,
                                                          and rises at the edge of the ring read that
                                                          frees it
core reset with a request pending, not yet served        served once after the reset ends
core reset after the core served the request             the transfer may still complete, with its
                                                          true data, up to three reg_clk cycles after the
                                                          reset starts; if its acknowledge was not seen
                                                          the core serves it again after the reset (a
                                                          repeated table write or read; a repeated
                                                          write carries no injected flips because the
                                                          reset clears ERR_INJECT, and a repeated read
                                                          of a register returns its value after the
                                                          reset); ``reg_ack`` can then fall while
                                                          ``reg_req`` is still high
register reset with a request pending                    ``reg_ack`` falls as given under Resets;
                                                          whether the core served the request is not
                                                          visible; a request still held on ``reg_req``
                                                          when the reset ends is taken as a new one and
                                                          served (again, if it was served before)
core reset with headers in the engine                    every header in the engine is dropped, partly
                                                          sent groups end without their last copy;
                                                          tables keep their contents
=======================================================  ===============================================

Resets
======

A reset must be held low for at least 50 ns with both clocks running. It takes
effect two cycles of its own clock after the port falls. Counting core_clk
edges after ``core_rst_n`` falls, the second edge is the last at which a header
can be taken or a copy can leave. Here an edge is the one at which the receiver
samples: ``hdr_ready`` and the copy valids are low at the third edge after the
fall and later, and the copy headers and descriptors load for the last time at
the second edge. ``reg_ack`` can still be high at the third reg_clk edge after
``reg_rst_n`` falls, also for a request dropped as the reset fell, and is low
from the fourth. After the port rises,
the logic leaves reset two cycles later. ``hdr_ready`` rises at the third
core_clk edge after the rise, so the first header is taken at the fourth. A
request held on ``reg_req`` is taken at the third reg_clk edge after the rise.
