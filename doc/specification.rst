=================================
RAID Mapping Engine Specification
=================================

1. Design
=========

The RAID mapping engine (top module ``raid_engine``) turns host I/O
descriptors into child commands for member drives and merges the drives'
completions into host completions. A host request names a volume, a
volume-relative LBA, a length, an opcode and a tag. The engine looks the volume
up in a map of 256 entries, computes the strips, stripes and members that the
request covers, cuts it at strip boundaries and sends its children on four
child-command ports. RAID-5 writes take a stripe lock first and are sent as
read-old-data, read-old-parity, write-data and write-parity sets. A table of
1,024 parent contexts counts each request's outstanding children, and the
request is completed to the host when the last one has returned. An APB slave
loads the map and reads the event counters.

The engine is one flat block on sky130hd (sky130_fd_sc_hd cells), closed at
80 MHz at ss_100C_1v60 with ten SRAM macros and about 44,700 standard cells
after synthesis (section 1.2). It has no hardened partition, so ``raid_engine``
is the only sign-off level. Two clocks are used. ``core_clk`` (port ``clk``,
12.5 ns) runs everything but the APB slave, and ``apb_clk`` (port ``pclk``,
20 ns) is asynchronous to it. Two modes are signed off: ``func`` and ``shift``
(scan shift at 25 MHz).

The ports, handshakes and register accesses are given in RAID Mapping Engine
Interface. This document gives the function behind them, the pipeline, the
memories, the clocks and resets, and the floorplan.

1.1 Units
---------

Each unit is one module in its own file. The table lists the units in the
order of the data flow. Their sizes are given in section 1.2.

=================================  =====================================================
Unit                               Function
=================================  =====================================================
``req_ingress``                    skid buffer, decode, opcode, length and range checks
``map_lookup``                     map read on port 1 of the four map macros
``geometry``                       strip number, radix-16 divider, residues, parity,
                                   children count, lock hash
``splitter``                       four lanes, strip pieces by modulo-strip arithmetic
``stripe_lock``                    two-way hashed lock table, forwarding, releases
``wait_list``                      ``WAIT_ENTRIES`` flop entries, age order, key match
``child_issue``                    issue buffer of four sets, RAID-5 expansion, four
                                   child ports
``cpl_ingress``                    two completion ports, generation check, same-tag
                                   merge, bank queues
``parent_table``                   four bank read-modify-write pipelines, allocation
``host_cpl``                       completion arbiter, FIFO, host completion port
``apb_regs``, ``cmd_channel``,     APB slave, staging, clock crossing, 16 counters
``counters``
``reset_generation``               2-bit reset generation
wrappers                           ``sram_256x32``, ``sram_512x32``, ``clock_gate``,
                                   ``sync_2ff``, ``reset_sync``
=================================  =====================================================

1.2 Sizing Parameter
--------------------

``WAIT_ENTRIES`` sets the number of wait-list entries. It may take any value
from 8 to 24 and is set to 8, its least value. An entry costs about 720 cells
after synthesis, so the parameter moves the count by about 11,500 cells over
its range. A RAID-5 write that must wait for its lock holds an entry until its
set is sent, and the request port stalls while every entry is in use, so the
collision throughput follows from this value.

The requirements planned about 35,000 placed standard cells, a figure
estimated unit by unit before the first synthesis. The first synthesis gave
44,620 cells at 16 entries and 38,779 at 8 (ten macros included), both above
the estimate, so the least value was taken. The planned size is now the
measured count, about 44,700 standard cells after synthesis with
``WAIT_ENTRIES`` at 8 and every unit at its specified size. The placed count
is that figure plus the buffers, repair cells and clock-tree cells that the
flow adds.

The following table sets the estimate of each unit against its count in the
synthesised netlist of run g3. Cells are standard cells, and the macros are
counted apart. Registers are the flip-flops among the cells, so clock gates
count as cells only. The wrappers are counted in their own rows, as in the
estimates, and the count of a unit leaves out the wrappers instanced in it.
The table is generated from the hierarchical netlist of synthesis by
``scripts/unit_sizes.py``.

.. include:: unit_sizes.rst

2. Data Formats
===============

Every format below is defined in ``rtl/raid_pkg.sv``, and the bit positions
here are those of its packed structures. Reserved fields of inputs are ignored,
and reserved fields of outputs are driven as 0.

2.1 Host Request
----------------

The host request is carried on ``hreq_data[127:0]`` with the following fields.

========  ==========  ============================================
Bits      Field       Content
========  ==========  ============================================
3:0       opcode      0 read, 1 write, any other value is invalid
11:4      volume      map entry index
59:12     lba         first block, relative to the volume
75:60     length      blocks, 1 to 65,535
85:76     tag         host tag, returned in the host completion
127:86    reserved
========  ==========  ============================================

2.2 Child Command
-----------------

A child command is carried on ``cmdN_data[127:0]`` with the following fields.

========  ===========  ====================================================
Bits      Field        Content
========  ===========  ====================================================
3:0       kind         child kind code (section 2.8)
11:4      drive        drive ID, from the map entry's member list
14:12     member       member index in the map entry
15        reserved
63:16     drive_lba    first block on the drive
79:64     length       blocks
89:80     tag          parent tag, the host request's tag
91:90     generation   reset generation at the time the child was sent
95:92     old_reads    for a RAID-5 set the number of its read-old children
                       (m + 1), for every other child 0
127:96    reserved
========  ===========  ====================================================

2.3 Drive Completion
--------------------

A drive completion is carried on ``dcplN_data[63:0]`` with the following
fields. The drive echoes the tag, member and generation of the child it
completes.

========  ===========  ===================================
Bits      Field        Content
========  ===========  ===================================
9:0       tag          parent tag
12:10     member       member index
16:13     status       0 success, any other value an error
18:17     generation   reset generation of the child
63:19     reserved
========  ===========  ===================================

2.4 Host Completion
-------------------

A host completion is carried on ``hcpl_data[63:0]`` with the following fields.

========  ============  =============================================
Bits      Field         Content
========  ============  =============================================
9:0       tag           host tag of the request
13:10     status        host status code (section 3.1)
21:14     failed_mask   bit i set when a child on member index i failed
63:22     reserved
========  ============  =============================================

2.5 Volume Map Entry
--------------------

A map entry is 128 bits with the following fields.

========  =============  ===========================================
Bits      Field          Content
========  =============  ===========================================
0         valid          entry in use
2:1       level          RAID level code (section 2.8)
6:3       log2_strip     log2 of the strip size in blocks, 3 to 15
10:7      member_count   number of members n, 2 to 8
15:11     reserved
63:16     start_lba      first block of the volume on every member
127:64    members        member i drive ID in bits 71+8i:64+8i
========  =============  ===========================================

Word k of an entry (bits 32k+31:32k) is held in map macro k, and it is loaded
and read through the APB registers STAGEk and READBACKk. The table gives the
fields of each word.

====  =================  =====================================================
Word  Registers          Content
====  =================  =====================================================
0     STAGE0, READBACK0  start_lba[15:0] in 31:16, reserved 15:11,
                         member_count 10:7, log2_strip 6:3, level 2:1, valid 0
1     STAGE1, READBACK1  start_lba[47:16]
2     STAGE2, READBACK2  member 3 in 31:24, member 2 in 23:16, member 1 in
                         15:8, member 0 in 7:0
3     STAGE3, READBACK3  member 7 in 31:24, member 6 in 23:16, member 5 in
                         15:8, member 4 in 7:0
====  =================  =====================================================

2.6 Parent Context
------------------

A parent context is one 32-bit word in parent bank tag[1:0] at address
tag[9:2], with the following fields.

========  ============  ================================================
Bits      Field         Content
========  ============  ================================================
0         valid         the tag is outstanding
1         lock_holder   the request holds a stripe lock
17:2      children      children left (plain request)
21:18     status        STATUS_OK or STATUS_MEMBER_ERROR
29:22     failed_mask   as in the host completion
31:30     reserved
========  ============  ================================================

For a lock holder the children field is divided as the next table shows. A
RAID-5 write has at most 16 children, so five bits of count are enough.

========  ============  ======================================
Bits      Field         Content
========  ============  ======================================
6:2       count         children left
7         handle way    way of the lock that the request holds
16:8      handle set    set of the lock that the request holds
17        unused        0
========  ============  ======================================

2.7 Lock Entry and Lock Handle
------------------------------

A lock way entry is one 32-bit word in the way's macro at address set, with
the following fields.

========  ==========  ====================================
Bits      Field       Content
========  ==========  ====================================
0         valid       the way holds a lock
20:1      check       check hash of the key that holds it
31:21     reserved
========  ==========  ====================================

A lock handle is 10 bits, the set in bits 9:1 and the way in bit 0. It names
the way that a request holds from its grant to its release.

2.8 Codes
---------

The opcodes, RAID levels and child kinds take the following values.

======  =====  ========================  ============================
Field   Value  Name                      Meaning
======  =====  ========================  ============================
opcode  0      ``OP_READ``               read
opcode  1      ``OP_WRITE``              write
level   0      ``LEVEL_RAID0``           striping
level   1      ``LEVEL_RAID1``           mirroring of two members
level   2      ``LEVEL_RAID10``          striped mirrors
level   3      ``LEVEL_RAID5``           striping with rotated parity
kind    0      ``KIND_READ``             plain read
kind    1      ``KIND_WRITE``            plain write
kind    2      ``KIND_READ_OLD_DATA``    RAID-5 read of old data
kind    3      ``KIND_READ_OLD_PARITY``  RAID-5 read of old parity
kind    4      ``KIND_WRITE_DATA``       RAID-5 write of new data
kind    5      ``KIND_WRITE_PARITY``     RAID-5 write of new parity
======  =====  ========================  ============================

The host statuses are given in section 3.1.

3. Request Processing
=====================

3.1 Checks and Host Statuses
----------------------------

Every request is accepted at the host port and counted. A request that passes
every check is mapped, split and sent as children, and it completes when its
last child has returned. A request that fails a check completes at once with
no child, and its host completion carries a failed mask of 0. The table gives
the host status codes.

========  ===========================  ==============================================
Status    Name                         Cause
========  ===========================  ==============================================
0         ``STATUS_OK``                every child completed with status 0
1         ``STATUS_MEMBER_ERROR``      at least one child completed with a non-zero
                                       status
2         ``STATUS_BAD_VOLUME``        the volume's map entry is invalid (section 3.2)
3         ``STATUS_BAD_REQUEST``       opcode other than 0 or 1, length 0, or
                                       lba + length greater than 2^48
4         ``STATUS_CROSSES_STRIPE``    a RAID-5 write whose first and last block lie
                                       in different stripes
========  ===========================  ==============================================

The checks are made in pipeline order. A request that fails more than one gets
the status of the first in this order: bad request, bad volume, crosses
stripe.

A RAID-5 write that crosses a stripe boundary is not split by the engine. The
host splits it at the stripe boundary and sends the pieces again. Reads of
RAID-5 volumes may cross stripes.

3.2 Map Entry Validity
----------------------

An entry is valid only when its valid bit is set and its level, member count
and strip size form one of the combinations in the table. Any other entry is
invalid, and every request to it completes with ``STATUS_BAD_VOLUME``.

=========  ==============  =====================  ==================
Level      Member count n  Data-drive count d     log2_strip
=========  ==============  =====================  ==================
RAID-0     2 to 8          n                      3 to 15
RAID-1     2               1                      3 to 15
RAID-10    4, 6 or 8       n / 2                  3 to 15
RAID-5     3 to 8          n - 1                  3 to 15
=========  ==============  =====================  ==================

The strip size S is 2^log2_strip blocks, from 8 to 32,768. Member IDs may take
any value, and members at index n and above are ignored.

3.3 Geometry
------------

The host LBA is relative to the volume. The first block of a request lies in
strip ``lba >> log2_strip`` at offset ``lba mod S``, and the request covers
every strip up to the one that holds its last block, ``lba + length - 1``. The
table gives the stripe, column and member of a strip at each level.

=========  ==================  ================  ==================================  ==================================
Level      stripe              column            member of a read                    members of a write
=========  ==================  ================  ==================================  ==================================
RAID-0     ``strip / d``       ``strip mod d``   ``column``                          ``column``
RAID-1     ``strip``           0                 ``stripe[0]``                       0, then 1
RAID-10    ``strip / d``       ``strip mod d``   ``2*column + stripe[0]``            ``2*column``, then ``2*column+1``
RAID-5     ``strip / d``       ``strip mod d``   ``(p + 1 + column) mod n``          section 3.6
=========  ==================  ================  ==================================  ==================================

The RAID-5 parity member follows the left-symmetric rotation,
``p = n - 1 - (stripe mod n)``, and the data member of a column is
``(p + 1 + column) mod n``. RAID-5 reads go to the data member only, because
the engine has no degraded mode. RAID-1 and RAID-10 reads choose the mirror by
bit 0 of the stripe number, so that every member serves reads.

The drive LBA of a child is ``start_lba + stripe * S + offset``, where offset
is the child's offset in its strip. It is computed modulo 2^48 and is not
checked. The drive ID of a child is ``members[member]``.

A plain request is cut at strip boundaries. Plain requests are every read and
the writes of RAID-0, RAID-1 and RAID-10. Each piece becomes one child (two for
a mirrored write) whose length is the number of the request's blocks in that
strip. The first piece starts at the request's offset, and every later piece
starts at offset 0.

3.4 Worked Examples
-------------------

The examples use the member list 0x10, 0x11 up to 0x17 (member i has drive ID
0x10 + i). Lengths and LBAs are in blocks.

**RAID-0.** Four members, S = 64, start_lba = 4,096. A read at LBA 1,000 of
200 blocks covers strips 15 to 18 (first offset 40), and d = 4. It is sent as
four children in one cycle, as the table shows.

======  ======  ======  ======  ======  =========  ======
Port    Strip   Stripe  Column  Member  drive_lba  Length
======  ======  ======  ======  ======  =========  ======
0       15      3       3       3       4,328      24
1       16      4       0       0       4,352      64
2       17      4       1       1       4,352      64
3       18      4       2       2       4,352      48
======  ======  ======  ======  ======  =========  ======

**RAID-1.** Two members, S = 8, start_lba = 0. A write at LBA 20 of 10 blocks
covers strips 2 and 3. Each strip is one stripe, and each is written to both
members, so the request has four children in one cycle. A read of the same
blocks has two children, on member 0 for stripe 2 and member 1 for stripe 3.

======  ======  ======  ======  =========  ======
Port    Strip   Stripe  Member  drive_lba  Length
======  ======  ======  ======  =========  ======
0       2       2       0       20         4
1       2       2       1       20         4
2       3       3       0       24         6
3       3       3       1       24         6
======  ======  ======  ======  =========  ======

**RAID-10.** Four members (d = 2), S = 16, start_lba = 0. A read at LBA 0 of
64 blocks covers strips 0 to 3. The mirror alternates with the stripe, so all
four members are read.

======  ======  ======  ======  ======  =========  ======
Port    Strip   Stripe  Column  Member  drive_lba  Length
======  ======  ======  ======  ======  =========  ======
0       0       0       0       0       0          16
1       1       0       1       2       0          16
2       2       1       0       1       16         16
3       3       1       1       3       16         16
======  ======  ======  ======  ======  =========  ======

**RAID-5.** Four members (d = 3), S = 64, start_lba = 0, volume 3. A write at
LBA 980 of 100 blocks covers strip 15 (offset 20, 44 blocks) and strip 16
(offset 0, 56 blocks). Both lie in stripe 5, so m = 2 and the write is one set
of six children. The parity member is 4 - 1 - (5 mod 4) = 2, and the data
members of columns 0 and 1 are 3 and 0. Because m is 2, the parity children
cover the whole strip. Every child carries old_reads = 3. The lock key is
(volume 3, stripe 5), which gives set 6 and check 0x30000 (section 6.1).

======  =====  ========================  ======  =========  ======
Cycle   Port   Kind                      Member  drive_lba  Length
======  =====  ========================  ======  =========  ======
1       0      ``KIND_READ_OLD_DATA``    3       340        44
1       1      ``KIND_READ_OLD_DATA``    0       320        56
1       2      ``KIND_READ_OLD_PARITY``  2       320        64
1       3      ``KIND_WRITE_DATA``       3       340        44
2       0      ``KIND_WRITE_DATA``       0       320        56
2       1      ``KIND_WRITE_PARITY``     2       320        64
======  =====  ========================  ======  =========  ======

A one-strip write to the same volume at LBA 1,000 of 10 blocks has m = 1. Its
four children go to members 3, 2, 3 and 2 on ports 0 to 3 in one cycle, all at
drive_lba 360 with length 10, and carry old_reads = 2. A write at LBA 1,100 of
100 blocks covers strips 17 and 18, which lie in stripes 5 and 6, so it
completes with ``STATUS_CROSSES_STRIPE`` and sends no child.

3.5 Children Count
------------------

The children count of a request is held in 16 bits and is computed before the
request is split. The table gives it for each kind of request, where strips is
the number of strips that the request covers.

==========================  ===============
Request                     Children
==========================  ===============
read, any level             strips
RAID-0 write                strips
RAID-1 or RAID-10 write     2 x strips
RAID-5 write (m strips)     2m + 2
==========================  ===============

A request of 65,535 blocks with 8-block strips covers at most 8,193 strips,
and a mirrored write of it has 16,386 children, which 16 bits hold. A RAID-5
write lies within one stripe (m is at most 7), so it has at most 16 children.

3.6 Child Sets and Port Order
-----------------------------

Children are sent in cycles of up to four, one child on each child port.
A plain request is sent strip by strip in strip order. Each cycle carries up
to four strips, the i-th strip of the cycle on port i and the first always on
port 0. A mirrored write carries two strips a cycle, the first on ports 0 and
1 and the second on ports 2 and 3, with the lower member on the even port. A
request that covers more strips than one cycle holds is sent over as many
cycles as it needs, and the last cycle may use fewer ports.

A RAID-5 write of m strips within one stripe is one set of 2m + 2 children in
this order: read-old-data for each strip in column order, one
read-old-parity, write-data for each strip in column order, and one
write-parity. The children fill ports 0 to 3 in that order, four a cycle. For
m = 1 the parity children have the offset and length of the data piece, and
for m of 2 or more they cover the whole strip (offset 0, length S). The table
gives the cycles of each set size, where RDi and WDi are the read-old-data and
write-data children of the i-th strip and RP and WP the parity children.

===  ========  ======  ===================  ===================  ===================  ===================
m    Children  Cycles  Cycle 1, ports 0-3   Cycle 2              Cycle 3              Cycle 4
===  ========  ======  ===================  ===================  ===================  ===================
1    4         1       RD0 RP WD0 WP
2    6         2       RD0 RD1 RP WD0       WD1 WP
3    8         2       RD0 RD1 RD2 RP       WD0 WD1 WD2 WP
4    10        3       RD0 RD1 RD2 RD3      RP WD0 WD1 WD2       WD3 WP
5    12        3       RD0 RD1 RD2 RD3      RD4 RP WD0 WD1       WD2 WD3 WD4 WP
6    14        4       RD0 RD1 RD2 RD3      RD4 RD5 RP WD0       WD1 WD2 WD3 WD4      WD5 WP
7    16        4       RD0 RD1 RD2 RD3      RD4 RD5 RD6 RP       WD0 WD1 WD2 WD3      WD4 WD5 WD6 WP
===  ========  ======  ===================  ===================  ===================  ===================

Every child of a RAID-5 set carries old_reads = m + 1 in bits 95:92, and every
other child carries 0. A write-data child can be sent in the same cycle as the
set's old reads, or before they have returned, on a port that is independent
of theirs. The fabric must therefore start no write of a RAID-5 set until all
of its old reads have returned, because the new parity is computed from the
old data and parity. The old_reads field gives the fabric the number to wait
for.

3.7 Sending Rules
-----------------

The child ports are independent. The children of one cycle are offered
together, and each stays on its port until the fabric takes it. The children
of the next cycle, whether of the same set or of the next one, are offered
only when every child of the current cycle has been taken. When every port
takes its child at once, the next cycle's children follow with no idle cycle.
The kind, drive, member, drive LBA and length of a child come from the
splitter or from the RAID-5 expansion in ``child_issue``, and its tag and
generation are added when it is sent.

Sets leave the lock stages at most one a cycle and enter an issue buffer of
four sets (``ISSUE_SETS``). When a set that starts a request (``first`` set)
enters the buffer, ``child_issue`` presents one allocation to
``parent_table``, at most one a cycle, and the bank accepts it in that cycle.
No child of that set is sent before the following cycle.

4. Pipeline, Latency and Throughput
===================================

4.1 Pipeline Edges
------------------

The request pipeline is counted in rising edges of ``core_clk`` from the host
handshake. Edge 0 is the edge at which ``hreq_valid`` and ``hreq_ready`` are
both high. The map and lock macros latch their address on one edge and give
data after the falling edge, so each read takes two edges. The table gives the
work of each edge for a request that meets no contention.

======  ===============  ============================================================
Edge    Unit             Work
======  ===============  ============================================================
0       ``req_ingress``  request registered, opcode, length and range checks, volume
                         to map port 1
1       ``map_lookup``   map read
2       ``map_lookup``   entry captured
3       ``geometry``     strip number, offset in the strip, data-drive count d
4 to 6  ``geometry``     division of the strip number by d, four radix-16 quotient
                         digits an edge, and strip mod n by a residue tree alongside
7       ``geometry``     stripe mod n, parity member, children count, lock hash,
                         immediate status
8       ``splitter``     lanes or RAID-5 set registered and offered to the lock stages
9       ``stripe_lock``  lock set read on port 1 of both ways
10      ``stripe_lock``  both ways captured
11      ``stripe_lock``  tag compare, forwarding, grant or wait, write-back on port 0,
                         and the release of the same slot; a leaving RAID-5 set gets
                         its piece sizes and first LBA
12      ``child_issue``  set enters the issue buffer, allocation accepted by its
                         bank, first children loaded into the port registers
======  ===============  ============================================================

Requests that take no lock pass through edges 9 to 11 in the same slots with
no lock action, so every request has the same latency and the pipeline needs
no reordering. A request with an immediate status leaves the pipeline after
edge 8 as a host completion and sends nothing to the lock stages.

4.2 Latency
-----------

The latency of a request is counted in cycles from the handshake edge to the
edge that loads its first child into a child port register, after which
``cmdN_valid`` is high. In an idle engine the first child is loaded at edge
12, against a limit of 14, for every level and opcode. The two spare cycles
are kept for a stage that must be split if placed timing requires it.

4.3 Throughput
--------------

The testbench measures the throughput and latency targets and prints them as
FIGURE lines, which the sign-off limits hold as ``bench_`` figures. The table
gives each figure and its limit.

===========================================  ==================================================  ============
FIGURE line                                  Measured over                                       Limit
===========================================  ==================================================  ============
``requests_per_100_cycles``                  back-to-back requests of at most four strips        at least 100
                                             (two for mirrored writes)
``burst_children_per_100_cycles``            a burst of four-child requests                      at least 400
``sustained_children_per_100_cycles``        the steady state of the workload run                at least 200
``raid5_sustained_children_per_100_cycles``  a stream of one-strip RAID-5 writes to distinct     at least 200
                                             stripes
``first_child_latency_cycles``               the longest latency in an idle engine, every level  at most 14
                                             and opcode
===========================================  ==================================================  ============

The workload run offers more than the engine can retire. It covers every level
and opcode, makes a quarter of its requests RAID-5 writes, uses sequential
tags, and answers each child after 20 to 200 cycles on both completion ports.
Its RAID-5 writes take the lock sets in turn, because the throughput of
colliding writes follows ``WAIT_ENTRIES`` (section 1.2) and is not part of the
figure. Both sustained figures are measured over 30,000 cycles, with the
completions returned in the order in which they fall due and with no
arrangement by bank. The steady state is then
set by the completion ports, which take two completions a cycle, and the bank
queues (section 5.1) absorb the cycles in which both fall in one bank.

4.4 Request Port Stalls
-----------------------

The request port takes one request a cycle while nothing below holds it.
``hreq_ready`` is low in the following cases:

* The core is in reset, or its init sweep is running (section 7.3).
* The splitter is sending a plain request that needs more than one cycle of
  children. The port is held for all but the last cycle.
* The lock input is not ready. There is no free issue-buffer credit, every
  wait-list entry is reserved, the release queue is full, a release was
  deferred in the last slot, or a granted waiter needs a waiter slot (section
  6.3).
* An immediate completion cannot be queued towards the host completion port.
* A map commit holds off the lookup of the entry that it writes, for one
  cycle.

Each of the splitter's two outputs (towards the lock stages and towards the
host completion port) has a skid register behind its output register, so the
pipeline's advance at edges 1 to 7 depends on flops alone. The skid register
takes the set that was emitted in the cycle in which the lock input or the
host completion path first refused one, and the splitter emits nothing more
until it has drained. A stall of the lock input therefore reaches
``hreq_ready`` one cycle later, and one more request is held inside the engine
than with a direct stall.

4.5 Stage Budgets
-----------------

A full-cycle stage has 12.5 ns less 0.38 ns of setup uncertainty, about
0.6 ns of clock-to-output and 0.35 ns of setup for a scan flop at ss, which
leaves 11.2 ns. The 5% late derate brings it to about 10.6 ns of logic and
wire. The RTL aims at 8 to 9 ns a stage, so that placement and wire have
margin.

The division of the strip number by d is the longest logic. The strip number
has 45 bits, which is 12 radix-16 digits. Each digit is one table step that
takes the 3-bit remainder and the next 4 bits and gives a quotient digit and a
new remainder, about 1.2 ns at ss. Four steps an edge over edges 4 to 6 take
about 5 ns with wire, against 10.6 ns. A data-drive count of 1, 2, 4 or 8 is a
shift. The parity rotation needs stripe mod n. Because d = n - 1 for RAID-5,
``strip = stripe * (n - 1) + column`` gives
``stripe mod n = (column - strip mod n) mod n``, so a residue tree on the strip
number replaces a second division.

The lock and parent-bank write-back stages are one cycle from the capture flops
through a 20-bit compare, two forwarding matches and the write select to the
macro's port 0 pins. They were estimated at 6.5 ns of logic and wire, and a
unit synthesis of the lock gave 8.5 ns of cell delay at ss_100C_1v60 for its
worst path (section 6.5). The SRAM read paths have only half a cycle (section
7.2).

5. Completions and the Parent Table
===================================

5.1 Completion Path
-------------------

Drive completions enter on two independent ports. ``cpl_ingress`` first
compares each completion's generation with the current reset generation. A
completion of another generation is counted (``EVENT_STALE_CPL``) and dropped
before it reaches a bank. Two completions of one tag in one cycle are merged
into one operation that decrements the count by two and carries both members
and statuses. Each completion, or merged pair, is written into the queue of its
bank (bank = tag[1:0]). The queues sit beside the parent banks, far from the
ports, so the checked and merged completions are registered once more before
they are written. Each bank queue is sixteen entries deep and takes two
entries a cycle, one from each port. ``dcplN_ready`` is a flop, and it is high
only while every bank queue has room for the completions in the capture and
checked registers, those taken in the current cycle and two more.

Each bank of ``parent_table`` runs a read, capture and write-back pipeline with
forwarding, one operation a cycle. The context is read on port 1 of the bank's
macro, captured, updated and written back on port 0. Completions of one tag in
consecutive cycles are merged through the forwarding path, so the bank never
reads a stale count. A completion with a non-zero status sets bit ``member``
of the failed mask and sets the status to ``STATUS_MEMBER_ERROR``. A
completion operation enters a bank only when room is reserved for the host
completion that it may produce, so a host that holds ``hcpl_ready`` low backs
the completion ports up without loss.

``host_cpl`` arbitrates the host completions of the four banks and the
immediate completions of the front into one FIFO that drives the host
completion port.

5.2 Allocation
--------------

A request's context is allocated when its first set enters the issue buffer.
The allocation carries the tag, the children count and, for a RAID-5 write,
the lock handle. It enters its bank in the cycle in which it is presented,
ahead of any completion to that bank, so the allocation of a tag is written
before the first child of the request is sent, and no completion can overtake
it. The context is written valid with the children count, or for a lock holder
with lock_holder set, the handle and a count of 2m + 2.

5.3 Retirement
--------------

When a context's count reaches zero, the context is freed, the host completion
``{tag, status, failed_mask}`` is queued, and for a lock holder one release of
its handle is sent to the lock. A decrement past zero counts as reaching zero.

Two completions a cycle are retired while they go to different banks or share
a tag. A bank alone retires one operation a cycle, and an allocation takes
that bank's slot in its cycle. A stream of completions of different tags that
all fall in one bank is therefore retired at one a cycle, and the queues back
up to ``dcplN_ready``.

5.4 Ordering Rules of the Parent Table
--------------------------------------

The parent table keeps these rules:

1. The allocation of a tag enters its bank no later than the edge that loads
   the request's first child into a port register.
2. Operations of one bank are applied in the order in which they were queued,
   and an allocation goes ahead of the completions of its cycle.
3. Completions of one tag in consecutive cycles are merged through forwarding,
   and two in one cycle enter as one decrement by two.
4. A context reaches zero once. It then produces exactly one host completion
   and, for a lock holder, exactly one release.
5. A completion for a tag whose context is not valid is counted
   (``EVENT_FREE_TAG_CPL``) and dropped.
6. An allocation over a context that is still valid is counted
   (``EVENT_TAG_REUSE``) and overwrites it. If the old context was a lock
   holder, the release of the old handle is sent, so the lock is never lost.

Tag reuse is a host error. The engine still sends every child and never hangs.
When the later request's context is allocated while the earlier one is still
outstanding, the two requests get one host completion between them, when the
new context reaches zero, and its status and time are not specified.
Completions that arrive after that are counted as free-tag completions. A
RAID-5 write that waits for the lock of an earlier RAID-5 write with the same
tag is allocated only after the earlier context has reached zero, so each gets
its own host completion and no reuse is counted.

6. Stripe Lock Protocol
=======================

This section holds the rules of the stripe lock as they were model-checked
before its RTL was written, together with what the models found and what
they leave out.

6.1 Lock Key and Table
----------------------

The lock key of a RAID-5 write is (volume, stripe). The set is
``lock_set_hash(volume, stripe)``, 9 bits, and each way stores the 20-bit
``lock_check_hash(volume, stripe)``, both defined in ``raid_pkg`` as follows,
where the shorter terms are extended with zeros:

* set = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ key[44:36] ^
  key[52:45], with key = {volume[7:0], stripe[44:0]}
* check = high[19:0] ^ high[39:20] ^ high[43:40], with
  high = {volume[7:0], stripe[44:9]}

The check leaves out the low nine bits of the stripe, which the set already
uses. For the key of the RAID-5 example in section 3.4 (volume 3, stripe 5),
key[8:0] = 5 and key[52:45] = 3 give set 6, and the check is
high[39:20] = 0x30000, its only non-zero term.

The table has 512 sets of two ways, one way in each lock macro. Two keys with
the same set and check are one key to the lock, so they are serialised, which
is safe. Each RAID-5 write holds exactly one lock, from its grant until its
host I/O completes, and costs one acquire and one release. Reads and the writes
of other levels take no lock, and they are not ordered against RAID-5 writes.

6.2 Lock Stages
---------------

The lock stages accept a request from the splitter at edge 9, where both ways
are read on port 1 at its set. The read data is captured at edge 10. At edge 11
the acquire decision is made and written on port 0, the release at the head of
the release queue is processed in the same slot, and the set is presented to
the issue buffer on ``iss_valid``. A request without an acquire, and an acquire
that is granted at once, leave at edge 11, two edges after they were accepted.
The lock events (``event_lock_acquire``, ``event_lock_wait``,
``event_lock_handover``, ``event_lock_release``) are registered and pulse one
cycle after their slot.

The lock takes one set a cycle only if its issue-buffer credits return in
time. ``child_issue`` must return the credit of a set (``iss_credit``) no
later than one cycle after the set appears on ``iss_valid``, so that the
credit loop closes in four edges. In the lock's unit testbench 200
back-to-back requests were accepted in 200 cycles with that return, and in
249 cycles when the credit came two cycles after the set.

6.3 Rules
---------

The lock keeps these rules:

1. Each slot takes one acquire and one release. An acquire reads both ways of
   its set and may write one. A release reads nothing, and within a slot it
   acts first. If the release is for the acquire's set and frees its way, the
   acquire can take that way, and the one write of the slot carries the
   acquire's check.
2. An acquire waits when its key is held in either way, when both ways of its
   set are held, or when a waiter of its set is in the wait list. The waiters
   counted are those present before the release of the slot, so a waiter that
   is handed a way in the same slot still counts. Otherwise the acquire takes a
   free way and writes its check. An acquire can therefore wait while a way of
   its set is free, until the next release of that set.
3. A release gives its way to the oldest waiter of its set whose key is not
   held in the other way. The way is written only when that waiter's key
   differs from the key already in the way. With no such waiter the way is
   written invalid. Because a release reads nothing, each waiter keeps two
   bits that tell whether its key is held in way 0 or way 1. They are set at
   allocation from the decision and updated at every hand-over or free of a
   way of its set.
4. The decision forwards from the port 0 writes latched at the two edges
   before it (edges 9 and 10 of the request), the younger first, release
   writes as well as acquire writes. At one request a cycle the write of the
   request two ahead lands at the edge of the read, and read data of a set that
   is written at the edge of its read is undefined in the macro. Such read data
   is never used.
5. The wait-list match of an acquire is formed at edge 10. It includes the
   entry written at edge 10 by the decision ahead and leaves out an entry
   freed at that edge. At the decision it is masked by the current waiting
   state.
6. Port 0 of a way takes one write a slot. A release whose way is written by
   the acquire of its slot at another set stays in the release queue for a
   later slot. When both ways are free, the acquire takes the way that the
   waiting release does not need. A deferred release holds ``lock_in_ready``
   low for the next cycle, so a release is deferred at most three slots in a
   row. Both kinds of write are forwarded (rule 4).
7. The release queue holds four handles, and ``rel_ready`` is low while it is
   full. While the queue, counting the release taken in this cycle, is full,
   ``lock_in_ready`` is low, so that the queue drains at one release a cycle.
8. Each accepted request and each waiter slot takes one of the four
   issue-buffer credits. A request that goes to the wait list gives its credit
   back one cycle after its decision. A credit pulse on ``iss_credit`` can be
   used in the cycle in which it arrives.
9. Each accepted acquire reserves a wait-list entry. The reservation ends one
   cycle after a grant at edge 11, or when the waiter leaves. While every
   entry is reserved, ``lock_in_ready`` is low for all requests, so a decision
   never finds the wait list full.
10. A granted waiter keeps its wait-list entry until it leaves, and it leaves
    only through a waiter slot. While a granted waiter has no slot,
    ``lock_in_ready`` is low, and one empty slot enters edge 9 for each
    granted waiter once a credit is free. The slot carries the oldest granted
    waiter out at edge 11 and frees its entry. A granted waiter is passed by at
    most three sets, those already in edges 9 to 11.
11. Releases come from the parent banks and never wait on requests or on the
    child ports, so the lock always drains.

Every waiter is granted by a hand-over, so at rest the hand-over count equals
the wait count and the release count equals the acquire count.

6.4 Lock Holders in the Parent Table
------------------------------------

A RAID-5 write is allocated when its set enters the issue buffer, whether it
was granted at edge 11 or by a hand-over, so that its handle is known and its
bank accepts it in that cycle (section 5.2). The context keeps the handle, and
the bank sends one release when the count reaches zero. An allocation over a
valid lock holder's context sends the release of the old handle (section 5.4,
rule 6).

6.5 Decision Timing
-------------------

In a unit synthesis at ss_100C_1v60 the hand-over choice, the tag compare and
the port 0 check were first in series, at 11.9 ns of cell delay. The release
gate now uses the decision on the table alone, which is the decision whenever
the release is for another set, and counting the waiters before the release
(rule 2) takes the hand-over choice out of the decision. The worst path of the
lock units is then 8.5 ns. Both models were run again with these rules.

6.6 Model Checking
------------------

Two Murphi models check the lock, run by ``make -f model/models.mk model``
(rumur, three threads). The table gives their content, size and run time.

=====================  =========================================================  =========  ========
Model                  Content                                                    States     Run time
=====================  =========================================================  =========  ========
``lock_messages.m``    writers exchange acquire, grant, wait, set full, release   24,653     1 s
                       and hand-over messages with an atomic lock that takes one
                       acquire and one release a slot
``lock_pipeline.m``    edges 9 to 11 cycle by cycle, with both ways, read data,   4,106,644  116 s
                       capture, two-write forwarding, release queue, wait list
                       with held bits and match vectors, credits, waiter slots
                       and an issue buffer of four sets
=====================  =========================================================  =========  ========

Both models use one set of two ways with three stripes, a second set with one
stripe, so that an acquire and a release can meet on port 0 of one way at two
sets, two wait-list entries, and three writers that pick any stripe and write
again after they complete. The pipeline model also offers requests without a
lock at any time. The table gives the properties that both check.

======================  ===============================================================
Property                Check
======================  ===============================================================
ownership               a key is never held by two writers, and never stored in both
                        ways of a set
data                    every valid way has exactly one holder with its key, and every
                        holder is in the table, and in the pipeline model the held
                        bits of every waiter and every forwarded entry equal the table
order per stripe        acquires of one stripe are granted in the order in which they
                        entered the lock stages
bounded overtaking      a waiter is never passed by a younger acquire of its set while
                        its key is not held in the other way (bound 0)
release delay           a release is deferred at most three slots in a row (one in the
                        message model)
waiter slot             a granted waiter is passed by at most three other sets
deadlock                from every reachable state all writers can become idle, and
                        stuck states are reported
unexpected message      a writer that receives a message its state does not expect is
                        an error (message model)
======================  ===============================================================

Both models pass. ``make -f model/models.mk model-faults`` takes one rule out
at a time, and every such run ends with an error trace. The table gives the
property that caught each removal.

=========================================================  ========  =====================================
Rule removed                                               Model     Caught by
=========================================================  ========  =====================================
release deferral on a port 0 conflict (rule 6)             both      two writes on port 0 of one way in
                                                                     one slot
forwarding from the write two edges old (rule 4)           pipeline  undefined read data used
entry written at edge 10 in the wait-list match (rule 5)   pipeline  two holders of one key
hand-over skips waiters whose key is in the other way      both      one key in two ways, two holders of
(rule 3)                                                             one key
admission counts acquires in edges 9 to 11 (rule 9)        pipeline  more acquires admitted than entries
waiter slot (rule 10)                                      pipeline  granted waiter passed without bound
=========================================================  ========  =====================================

Each counterexample is kept as a case for the testbench's lock run
(``+test=lock``). The models also settled these points:

* The write of edge 9 must be forwarded as well as the write of edge 10,
  because at one request a cycle a read and a write of one set at the same edge
  are common.
* A waiter whose key is held in the other way must not be handed a way, or the
  key ends up in both ways. This is why each waiter keeps its held bits.
* With the release acting first, the older-waiter condition of rule 2 is not
  needed for any property, because giving a released way to the oldest
  eligible waiter already keeps eligible waiters from being passed. It is kept
  so that the decision does not depend on which waiter the release chose.
* A waiter can be passed by younger acquires of its set while its own key is
  held in the other way. That wait ends with the release of its own key, which
  order per stripe requires anyway.
* At the model size a release is never deferred twice in a row. The bound of
  three slots follows from the input hold of rule 6, and the lock's unit
  testbench reaches it.
* Neither model nor the unit testbench fails when the full-queue hold of rule 7
  is removed, because the deferral hold of rule 6 already bounds the release
  delay. Rule 7 is kept so that a full queue drains at one release a cycle.

6.7 What the Models Leave Out
-----------------------------

The message model has no pipeline timing. A slot decides at once, and there is
no issue buffer, credit or waiter slot. Its release queue holds two handles,
and grants and hand-overs reach a writer in order through a two-message inbox.

The pipeline model has two sets instead of 512, two wait-list entries, a
release queue of two handles instead of four, and one release offered by the
parent table at a time. Keys are modelled by stripe number, without the hash,
and the payload is not modelled. The age and same-key bits of the wait list
and the set compare of the next release are modelled by their result, so they
are checked only by the lock's unit testbench. The init sweep, the reset and
the event outputs are not modelled. The issue buffer drains and host I/Os
complete at any time, without fairness, so throughput is not checked by the
models.

7. Memories
===========

7.1 Macros
----------

The ten macros are the kit's OpenRAM 1RW+1R memories, each behind a wrapper.
Port 1 is the read port, and port 0 is the write port with read-back. The
table lists them with their use and placement.

====================  ======================================  =======  ===============  ===================  ======  ===========
Instance              Macro                                   Words    Port 1           Port 0               Row     Orientation
====================  ======================================  =======  ===============  ===================  ======  ===========
map 0 to 3            ``sky130_sram_1kbyte_1rw1r_32x256_8``   256x32   lookup           APB write and        B       MX
                                                                                        read-back
lock way 0            ``sky130_sram_2kbyte_1rw1r_32x512_8``   512x32   lock read        write-back           A       R0
lock way 1            ``sky130_sram_2kbyte_1rw1r_32x512_8``   512x32   lock read        write-back           B       MX
parent bank 0 to 3    ``sky130_sram_1kbyte_1rw1r_32x256_8``   256x32   context read     write-back,          A       R0
                                                                                        allocation
====================  ======================================  =======  ===============  ===================  ======  ===========

Map macro k holds bits 32k+31:32k of every entry, and parent bank k holds the
contexts of the tags with tag[1:0] = k. The 256x32 macro is 479.78 x 397.5 um
and the 512x32 macro 683.1 x 416.54 um, so the ten macros cover 2.09 mm2. Each
is taken at 5 mW for the IR analysis, 50 mW in all.

Their Liberty is typical only. Their arcs carry a 10% derate, and every figure
that depends on them is an estimate. Their 0.04 ns slew limit on the address
and mask pins is met by no cell, so the flow reads a copy without it and those
pins are listed as macro pins with that reason. Nothing relies on a read and a
write of one address in one cycle, which the models leave undefined. Each
read-modify-write pipeline forwards its own writes instead.

7.2 Read Timing
---------------

A macro latches its address on the rising edge and drives its read data after
the falling edge. The data is valid only in the cycle after the address edge,
because it turns unknown 1 ns after the next rising edge, so it is captured in
flops at once. The typical Liberty gives the data 0.34 to 0.48 ns after the
falling edge, and the budget takes 0.58 ns, which covers the 10% derate with
margin. The data is therefore valid at 6.25 + 0.58 = 6.83 ns. Less 0.38 ns of
uncertainty and 0.35 ns of setup, about 5 ns remain for wire and capture
before the edge at 12.5 ns. This half cycle is why each macro's read data faces
the logic that captures it (section 10.3) and why the capture flops sit in the
channel next to the data pins.

7.3 Init Sweep
--------------

After a core reset each unit that owns macros writes every word 0: the 256
map entries, the 512 lock sets in both ways at once, and the 256 words of each
parent bank. The lock sweep is the longest, at 512 cycles. Each unit then
raises its own ``*_init_done``, and the ports are enabled when all three are
done, 512 to 530 ``core_clk`` cycles after ``rst_n`` rises. Until then
``hreq_ready`` and both ``dcplN_ready`` are low, and APB commands that need
the core end with ``pslverr``. The map is therefore empty after every core
reset and must be loaded again through APB, and a MAP_READ of an entry not
committed since the core reset returns 0 in all four words.

8. Registers and Counters
=========================

8.1 Register Map
----------------

The APB registers are 32 bits wide at the byte addresses below, and
``paddr[1:0]`` is ignored. The access rules, wait states and error responses
are given in RAID Mapping Engine Interface, section 5.

================  ==============  ======  =====================================================
Address           Name            Access  Content
================  ==============  ======  =====================================================
0x000             ID              RO      0x5241_0100
0x004             STATUS          RO      bit 0 core ready (out of reset and init sweep
                                          done), bits 2:1 reset generation
0x010 to 0x01C    STAGE0 to 3     RW      map staging words 0 to 3, cleared by ``presetn``
0x020             MAP_COMMIT      WO      entry index in bits 7:0, writes the staging words
                                          to that entry
0x024             MAP_READ        WO      entry index in bits 7:0, reads that entry into
                                          READBACK0 to 3
0x030 to 0x03C    READBACK0 to 3  RO      words 0 to 3 of the last entry read
0x040             SNAPSHOT        WO      copies the 16 counters into COUNT0 to 15
0x080 to 0x0BC    COUNT0 to 15    RO      counter i at 0x080 + 4i, as of the last snapshot
================  ==============  ======  =====================================================

8.2 Command Channel
-------------------

MAP_COMMIT, MAP_READ and SNAPSHOT are commands that the APB side passes to the
core through a four-phase handshake. The APB end copies the staging words, the
command and the index into a command copy, which has no reset, then raises a
request that crosses to ``core_clk`` through ``sync_2ff``. The core end reads
the command copy only after its synchronised request has risen. It performs
the command and raises an acknowledge, with the read-back words or the counter
snapshot held stable in the same way. The APB access waits with ``pready`` low
until the acknowledge arrives, and the request and then the acknowledge fall
before the next command can start.

A commit writes all four map macros in one cycle, and a lookup of the same
entry in that cycle is held off by one cycle, so a map entry changes only
whole. Requests already past the lookup keep the entry that they read. A
commit also counts ``EVENT_MAP_COMMITS``.

8.3 Event Counters
------------------

Sixteen counters of 32 bits count events in the core domain. They are cleared
by the core reset, wrap at 2^32 and are read through a snapshot, which copies
all sixteen at one ``core_clk`` edge. The table gives the event of each
counter. The index is the ``EVENT_*`` code of ``raid_pkg``.

=====  ========================  =========  ====================================================
Index  Name                      Increment  Event
=====  ========================  =========  ====================================================
0      ``EVENT_REQUESTS``        0 to 1     host request accepted, including those completed at
                                            once
1      ``EVENT_CHILDREN``        0 to 4     child command taken by the fabric
2      ``EVENT_DRIVE_CPL``       0 to 2     drive completion taken, including those then dropped
3      ``EVENT_HOST_CPL``        0 to 1     host completion taken by the host
4      ``EVENT_LOCK_ACQUIRES``   0 to 1     RAID-5 write reaching the lock decision
5      ``EVENT_LOCK_WAITS``      0 to 1     acquire sent to the wait list
6      ``EVENT_LOCK_HANDOVERS``  0 to 1     release that hands its way to a waiter
7      ``EVENT_LOCK_RELEASES``   0 to 1     release performed by the lock, hand-overs included
8      ``EVENT_CROSSES_STRIPE``  0 to 1     request completed with ``STATUS_CROSSES_STRIPE``
9      ``EVENT_BAD_VOLUME``      0 to 1     request completed with ``STATUS_BAD_VOLUME``
10     ``EVENT_BAD_REQUEST``     0 to 1     request completed with ``STATUS_BAD_REQUEST``
11     ``EVENT_MEMBER_ERRORS``   0 to 2     drive completion of the current generation with a
                                            non-zero status, applied or dropped
12     ``EVENT_STALE_CPL``       0 to 2     drive completion of another generation, dropped
13     ``EVENT_FREE_TAG_CPL``    0 to 2     drive completion for a tag with no valid context,
                                            dropped
14     ``EVENT_TAG_REUSE``       0 to 1     allocation over a valid context
15     ``EVENT_MAP_COMMITS``     0 to 1     map entry written by MAP_COMMIT
=====  ========================  =========  ====================================================

When the engine is idle after a run with no reset, the lock counters satisfy
releases = acquires and hand-overs = waits, because every waiter is granted
by a hand-over and every grant ends in one release.

9. Clocks, Resets and Test
==========================

9.1 Clocks
----------

The two clocks are asynchronous to each other. The table gives them by mode.

==========  ===========  =========  =====  =================  ================
Clock       Port         Period     Mode   Setup uncertainty  Hold uncertainty
==========  ===========  =========  =====  =================  ================
core_clk    ``clk``      12.5 ns    func   0.38 ns (3%)       0.05 ns
apb_clk     ``pclk``     20.0 ns    func   0.6 ns (3%)        0.05 ns
both        both         40.0 ns    shift  1.2 ns (3%)        0.05 ns
==========  ===========  =========  =====  =================  ================

Clock gates (``clock_gate``, around ``sky130_fd_sc_hd__sdlclkp``) gate each
wait-list entry, each pipeline stage's data registers by their valid bit, the
counters and the staging registers. Their test enable is ``scan_en``. The RTL
has 153 gates, and 12,396 of the 13,028 ``core_clk`` registers lie behind one.

Every register of a clock has the same depth in its tree. The structure is
built in the following steps.

1. A ``clkbuf_16`` is placed 20 um below each clock pin and fixed there, so
   that the pin's ``buf_2`` driver sees a short wire. The tree starts at its
   output.
2. Each clock gate is copied by location into leaf drivers. The registers of
   one gate are split at the median of their longer side until every part
   holds at most 12 registers and an estimated load of at most 36 fF, and
   each part gets a ``sdlclkp_4`` of its own at its centre, with the
   gate's clock, enable and test enable. The 153 gates became 3,655 leaf
   gates in build p20, and the enable and ``scan_en`` nets are buffered
   before the tree.
3. The tree is built from the two clock roots alone. Its sinks are the gates'
   clock pins, the free registers and the SRAM clock pins, so no gate gets a
   subtree of its own. Both kinds of sink are clustered 12 within 100 um.
4. The tree builder joins a few far sinks to a branch net. These move to the
   nearest leaf of the same tree, and each SRAM clock pin gets a ``clkbuf_8``
   of its own beside the macro, fed from the nearest leaf.
5. The free registers are one gate delay early, so the first buffer of their
   tree is fed through ``clkbuf_16`` stages until the mean arrivals of the
   free and the gated registers are within half a stage (five stages of about
   0.2 ns at ss). A gate whose registers still arrive more than 0.25 ns before
   the mean gets ``clkbuf_2`` stages in front of its clock pin.

The size of a leaf follows from the clock slew limit of 150 ps at the typical
corner. A ``sdlclkp_4`` reaches 150 ps at about 47 fF there. A part is
accepted when its estimated load is at most 36 fF (about 125 ps), which
leaves a fifth of the limit to routing: 2.4 fF for each clock pin (the
largest scan flop of the kit) and 0.3 fF for each um of its box's half
perimeter (about 0.24 fF/um on met3, with a quarter more for the tree over
the box). At most 12 registers share a part, and the median part has four.

The table gives the tree of ``core_clk`` at the exit of the tree step, with
placement parasitics at ss (clock pin slew at tt), for the old structure
(one subtree per gate, build p19) and the present one (build p20). The
arrivals include the SRAM clock pins.

=====================================  ==============  ==============
Figure                                 p19             p20
=====================================  ==============  ==============
clock gates                            153             3,655
arrival, least to most                 4.57 to 6.56    4.40 to 5.13
arrival spread                         1.99 ns         0.73 ns
mean register arrival                  5.75 ns         4.84 ns
port registers, furthest from mean     0.79 ns (*)     0.25 ns
register clock pins over 150 ps        704 (*)         0 (worst 125)
hold buffers of the tree stage         2,339           291
=====================================  ==============  ==============

(*) at sign-off of the routed base.

9.2 Timing Budgets
------------------

Setup is signed off at ss_100C_1v60 and hold at ss_100C_1v60 and
ff_n40C_1v95, with tt_025C_1v80 as the typical corner. Derates are 5% early
and late on cells and nets, and 10% on the SRAM arcs. Port delays count from
the mean clock arrival. Each interface's budget is the share of the period
taken outside the block, and it applies to all its signals in both directions,
the returning ready included. The table gives the budgets in ``func`` mode and
the share left inside the block after the setup uncertainty.

====================  ==========================================  =============  =======
Interface             Ports                                       Budget         Inside
====================  ==========================================  =============  =======
host request          ``hreq_*``                                  4.4 ns         7.72 ns
host completion       ``hcpl_*``                                  5.0 ns         7.12 ns
child commands        ``cmd0_*`` to ``cmd3_*``                    5.6 ns         6.52 ns
drive completions     ``dcpl0_*``, ``dcpl1_*``                    5.0 ns         7.12 ns
APB                   ``psel`` to ``pslverr``                     9.0 ns         10.4 ns
clocks, resets, test  ``clk``, ``pclk``, ``rst_n``, ``presetn``,  25% of period
                      ``test_mode``, ``scan_*``
====================  ==========================================  =============  =======

Every input is driven by ``sky130_fd_sc_hd__buf_2``. Outputs carry 20 fF on
the fabric interfaces and 10 fF elsewhere. Every port's first or last flop is
placed next to its pin, and every valid and ready output comes straight from a
flop, so the inside share of an output is one clock-to-output delay and its
route to the pin. In ``shift`` mode every port has 25% of the 40 ns period.

9.3 Clock-Domain Crossings
--------------------------

Signals cross between the clock domains only at these points:

* The core reset enters ``core_clk`` and the APB reset enters ``apb_clk``,
  each through ``reset_sync``.
* The APB reset also enters ``core_clk`` through ``reset_sync``
  (``u_apb_reset_core``), which clears only the read-back words and the counter
  snapshot.
* Both resets enter ``core_clk`` for the reset generation through ``sync_2ff``
  without reset (``u_generation``).
* Core ready and the generation qualifier enter ``apb_clk`` through
  ``sync_2ff``, and the core reset reaches the APB end through them.
* The request and acknowledge of the command channel cross through
  ``sync_2ff``.
* The held words (the command copy, the read-back words, the counter snapshot
  and the generation read by STATUS) are sampled only after the level that
  qualifies them has passed its synchroniser.

A held word is stable for at least two edges of the receiving clock before it
is sampled. Its paths are bounded by a maximum delay of one ``core_clk``
period (12.5 ns) in both directions with clock latency ignored, and they are excluded from hold checks. The constraints use no
blanket false path and no clock group. The reset generation changes only
during a core reset and at its release, while core ready and the generation
qualifier are low, so STATUS may show the old or the new generation only
during a core reset or an init sweep.

9.4 Resets
----------

``rst_n`` is the core reset and ``presetn`` the APB reset. Each is active low,
asserts asynchronously and is released through a two-flop ``reset_sync`` in
its own domain, which ``test_mode`` bypasses. Both clocks must run while a
reset is held, because the far end of each reset and the synchronisers of the
generation act on clock edges. Outside a reset either clock may stop. The core
runs on while ``pclk`` is stopped, plain APB accesses are served while ``clk``
is stopped, and a command waits until ``clk`` runs.

The reset generation (``reset_generation``) is held in two flops without
reset. Both reset levels reach it through two-flop synchronisers of equal
delay that have no reset of their own, so no asynchronously asserted signal
reaches its data path. The generation is cleared at a ``clk`` edge at which
both synchronised levels are low, and it advances by one when the synchronised
``rst_n`` rises. That is the third ``clk`` edge after ``rst_n`` rises, or the
fourth where ``rst_n`` rises within a flop's sampling window.

A **core reset alone** clears the core at once: the pipeline, the wait list,
the issue buffer, the bank queues, the host completion FIFO, the counters and
the core end of the command channel. The read-back words and the counter
snapshot are kept. Requests in flight are lost and get no host completion. The
host and child ports stop at once, and the completion ports refuse
completions. After the release the generation advances by one, the init sweep
runs, and the ports are enabled when it is done. Children sent before the
reset may still complete afterwards, and their completions are dropped as
stale because they carry the old generation. The APB end learns of the reset
through the synchronised core ready. STATUS bit 0 falls, a command that is
waiting ends with ``pslverr``, and further commands end with ``pslverr`` until
the sweep is done. A command that the core end had acknowledged before the
reset can still end without an error, because its acknowledge may reach the
APB end up to 80 ns before the fall of core ready does. A MAP_COMMIT that ends
either way is undone by the init sweep. Plain register accesses continue.

An **APB reset alone** clears the ``apb_clk`` flops at once, including the
staging words, and holds ``pready`` low. The exceptions are the command copy
and the synchronisers of core ready and of the generation qualifier
(``u_ready_sync`` and ``u_generation_sync`` in ``cmd_channel``), which have no
reset. The synchronisers keep running, so STATUS shows the core state in the
first access after the reset. In ``core_clk`` the APB reset clears only the
read-back words and the counter snapshot, through ``u_apb_reset_core``, which
asserts at once and is released after two ``clk`` edges. The core end of the
command channel is reset by ``rst_n`` alone. The APB reset drops the request,
which the core end sees as the normal end of the four-phase handshake, and the
core end finishes a command that it has already taken from the command copy.
A map write is therefore finished whole or dropped, and the entry is either
the old one or the new one. Requests, children, completions, the counters, the
map and the generation are kept.

A **joint reset**, with both resets low together, does both of the above and
also clears the generation to 0. The generation's synchronisers see each reset
later than its pin by the wire delay, which the constraints bound to 9.4 ns
for ``rst_n`` and 7.5 ns for ``presetn`` (one ``core_clk`` period less the
input delay), so the two can differ by up to 9.4 ns. An overlap of at least
25 ns at the pins (this skew, one ``core_clk`` period and a flop's sampling
window, with margin) is therefore always taken as a joint reset, and a shorter
overlap may be taken either way. Resets whose low periods are at least 10 ns
apart at the pins are two resets alone, so the generation advances once for
each core reset and is never cleared. A shorter gap may be taken as an
overlap. The first release of the core reset after a joint reset advances the
generation to 1, whichever reset is released first. Because the generation
starts again, a completion of a child sent before a joint reset could carry
the current generation. The fabric must therefore discard every child sent
before ``rst_n`` fell, before it returns any completion after the reset,
whenever the two resets overlap or come within 10 ns of each other, however
short the overlap. Either outcome of such a pair is then safe. The core
refuses completions until its init sweep is done, so the discard may finish
up to that point.

The generation has no reset, so both resets must be held low together for at
least 25 ns, with ``clk`` running, at power-on, and the first generation after
it is 1. Without that the generation starts at a random value, which is safe
for completions but is not the STATUS value given above, and a four-state
simulation keeps it unknown.

The generation is a 2-bit count, so a completion held across four core resets
would carry the current generation again. The fabric must return or discard
every child's completion before the fourth core reset after the child was
sent.

9.5 Minimum Reset Length
------------------------

Each reset must be held low for at least 200 ns, which is 16 ``core_clk``
cycles and 10 ``apb_clk`` cycles. Within its own domain a reset acts at once,
because every control flop has an asynchronous clear, and its release is
delayed by two edges in ``reset_sync``. The APB reset also clears the
read-back words and the counter snapshot at once, through
``u_apb_reset_core``. Every other far end sees a reset through a two-flop
synchroniser on its own clock. The level passes the two flops in two edges and
acts at the third, or one edge later where it changes within a flop's sampling
window. The table gives each such path and its longest delay, with the later
edge in brackets.

=========================================  ====================  ===========================  ===============
Path                                       Synchroniser          Action                       Delay
=========================================  ====================  ===========================  ===============
core reset to the APB end, as the fall of  ``u_ready_sync``      request falls, a waiting     60 ns (80 ns)
core ready                                                       command ends
APB reset to the core end of the command   ``u_request_sync``    acknowledge falls            37.5 ns (50 ns)
channel, as the fall of the request
either reset to the generation             ``u_generation``      generation cleared or        37.5 ns (50 ns)
                                                                 advanced
=========================================  ====================  ===========================  ===============

The first two paths hold for a reset of any length, because core ready stays
low until the init sweep is done and the request stays low until the next
command. The length is set by the synchronisers of the generation, which can
miss a reset shorter than one ``core_clk`` period and a flop's sampling window
between two of their samples. A core reset missed there would leave the
generation unchanged, and completions of children sent before it would be
taken as current. At 200 ns they sample each reset low at least 15 times. The init sweep follows the
release and is not part of the reset length.

9.6 Test Mode and Scan
----------------------

Every flip-flop is a scan flop after synthesis. The scan chains are stitched
by placement after global placement, and the table gives their clocks.

======  ===========  ===============  ================
Chain   Clock        Input            Output
======  ===========  ===============  ================
0 to 6  ``clk``      ``scan_in[i]``   ``scan_out[i]``
7       ``pclk``     ``scan_in[7]``   ``scan_out[7]``
======  ===========  ===============  ================

No chain crosses clocks, so no lockup latch is needed, and no chain ends on a
synchroniser's first stage. The macros are not in the chains. In ``shift``
mode ``test_mode`` and ``scan_en`` are 1 and both clock ports run at 25 MHz.
``test_mode`` makes both reset synchronisers pass their reset port straight
through, and ``scan_en`` opens every clock gate through its test enable. In
``func`` mode both must be 0, and ``scan_out`` has no meaning.

10. Floorplan
=============

10.1 Die Size
-------------

The die is a 3:2 rectangle, with its long edges north and south, sized for a
starting utilisation of 46% (standard cells, tap cells and macros over the
core). The macros cover 2.09 mm2 and the logic was estimated at 0.45 mm2,
about 35,000 cells at 13 um2 on average. The core then had to cover
(2.09 + 0.45) / 0.46 = 5.53 mm2, which at 3:2 is 2,880 x 1,920 um. The
synthesised netlist with its scan flops has 0.568 mm2 of cells, which gave a
die of 3,006.0 x 2,004.0 um and a core of 2,985.86 x 1,982.88 um at 46.0%
(run p19). The outline was fixed there at RTL freeze. The floorplan script
keeps it and stops when the synthesised netlist would put the starting
utilisation outside 40 to 52%, and the sign-off limits hold the die area to
at most 6,024,100 um2.

The macro rows set the minimum width. Row A holds four 256x32 macros and one
512x32 macro, 2,602 um of macro width. A core 2,880 um wide leaves 278 um,
which gives the two 30 um edge strips and four gaps of 54 um between the
macros, against a minimum of 45 um.

10.2 Regions
------------

The core is divided into horizontal regions from south to north, as the table
gives.

================  ================  ============================================================
Region            y (um)            Contents
================  ================  ============================================================
south band        0 to 674          every fabric interface, request pipeline, splitter, child
                                    issue, completion ingress, host completion
row A             674 to 1,091      parent banks 0 to 3 (west), lock way 0 (east)
middle channel    1,091 to 1,289    read capture of every macro, lock compare, bank update
row B             1,289 to 1,706    map 0 to 3 (west), lock way 1 (east, above way 0)
north strip       1,706 to 2,004    APB slave, command channel, counters' read side, clock and
                                    test pins
================  ================  ============================================================

The south band takes 70% of the height that the macro rows and the channel
leave, because its height sets the horizontal routing tracks across the
child-port logic, through which the band's west-to-east nets pass.

10.3 Macro Placement
--------------------

Macros stand at least 30 um from the core's west and east edges, with tapped
rows in that strip, and at least 45 um apart. Soft blockages keep the placer
out of the gaps between macros, which stay open for routing. On an unmirrored
macro the port 1 read data and clock are on the north face, the port 1
address on the south and east faces, and port 0 on the south and west faces,
in both LEFs. Orientations are chosen so that each read port's data faces the
logic that captures it, because that path has half a cycle (section 7.2).
Lock way 0 and the parent banks are therefore unmirrored (R0), with their
reads into the middle channel from below. Lock way 1 and the map are mirrored
(MX), with their reads into the channel from above, and the map's port 0 then
faces the APB logic in the north strip. The floorplan script reads the pin
sides from the LEF and finds the macros by query.

The global router counts a routing cell (6.9 um) that a macro covers in part
as blocked, so each macro face that carries pins should end just inside a
routing cell. The west and east faces share what a macro's width leaves over
whole cells, and the channel face of row A ends 0.8 um (within 0.3 um) into
its cell.

10.4 Pins
---------

Every wide bus enters on the south edge in the fabric's order, west to east,
and within a group the pins run valid, ready, then data from bit 0 to the top
bit. The table gives the groups in that order.

======================  ======================================================  =======
Group                   Ports                                                   Pins
======================  ======================================================  =======
host request            ``hreq_valid``, ``hreq_ready``, ``hreq_data[127:0]``    130
host completion         ``hcpl_valid``, ``hcpl_ready``, ``hcpl_data[63:0]``     66
child ports 0 to 3      ``cmdN_valid``, ``cmdN_ready``, ``cmdN_data[127:0]``    4 x 130
drive completions 0, 1  ``dcplN_valid``, ``dcplN_ready``, ``dcplN_data[63:0]``  2 x 66
======================  ======================================================  =======

The 848 south pins are on met2. At the 0.46 um met2 pitch they need 390 um of
the 2,900 um edge, so each group is spread to lie under the logic that serves
it. The north edge carries the other 103 pins, with ``clk`` and ``rst_n`` at
its centre, the APB group (83 pins with ``pclk`` and ``presetn``) to the west
of them, and the test group (18 pins) to the east.

10.5 Routing and Power Grid
---------------------------

Signals route on met1 to met4, and no signal crosses a macro, because the
SRAMs block met1 to met4. About 850 signals converge on the south edge while
the macros sit back from it, so congestion is expected in the south band and
on the routes from the macros to the ports.

The grid has met1 rails, met4 vertical straps between the macros and met5
horizontal straps over everything, joined to each macro's met4 ring. The
straps are 1.6 um wide at a pitch of 27.2 um on met5 and 27.14 um on met4. The
block's supply pins are its met5 straps, and the IR analysis feeds them at
their west and east ends only. The limit on static IR drop is 3% per rail, and
the block has no partition to share it with. The block draws about 80 mW by
estimate, 50 mW of it in the macros, which is 50 mA at 1.6 V. About 71 met5
straps of each supply carry 0.7 mA each over 2,900 um at 0.018 ohm/um, fed from
both ends, which gives about 5 mV (0.3%) at the centre. With met4 and the vias
the drop stays under 1% by estimate, and the sign-off analysis gives the
measured figure.
