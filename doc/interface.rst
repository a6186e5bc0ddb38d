=============================
RAID Mapping Engine Interface
=============================

1. Design
=========

The RAID mapping engine (``raid_engine``) sits between a host and a command
fabric. The host sends I/O requests on a request port and takes their
completions from a completion port. The fabric takes child commands from four
child ports and returns the drives' completions on two drive completion ports.
These six interfaces run on ``clk``. An APB slave on ``pclk`` loads the volume
map and reads the event counters, and a test interface carries eight scan
chains.

This document gives everything that is seen at the ports and registers. The
mapping of a request to its children, the pipeline and the stripe lock are
given in RAID Mapping Engine Specification, and this document cites its
sections where it needs them.

2. Ports
========

The table lists every port of ``raid_engine``. The timing budgets of each
interface are given in RAID Mapping Engine Specification, section 9.2, and the
pin order in section 10.4.

===============  ===  =====  =========  ========================================================
Port             Dir  Width  Clock      Description
===============  ===  =====  =========  ========================================================
``clk``          in   1                 core clock, 80 MHz (``core_clk``)
``rst_n``        in   1                 core reset, active low, asynchronous assert
``hreq_valid``   in   1      clk        host request valid
``hreq_ready``   out  1      clk        host request ready
``hreq_data``    in   128    clk        host request (section 4.1)
``hcpl_valid``   out  1      clk        host completion valid
``hcpl_ready``   in   1      clk        host completion ready
``hcpl_data``    out  64     clk        host completion (section 4.4)
``cmdN_valid``   out  1      clk        child command valid, N = 0 to 3
``cmdN_ready``   in   1      clk        child command ready
``cmdN_data``    out  128    clk        child command (section 4.2)
``dcplN_valid``  in   1      clk        drive completion valid, N = 0 or 1
``dcplN_ready``  out  1      clk        drive completion ready
``dcplN_data``   in   64     clk        drive completion (section 4.3)
``pclk``         in   1                 APB clock, 50 MHz (``apb_clk``), asynchronous to ``clk``
``presetn``      in   1                 APB reset, active low, asynchronous assert
``psel``         in   1      pclk       APB select
``penable``      in   1      pclk       APB enable, high in the access phase
``pwrite``       in   1      pclk       APB write
``paddr``        in   12     pclk       APB byte address, bits 1:0 ignored
``pwdata``       in   32     pclk       APB write data
``prdata``       out  32     pclk       APB read data
``pready``       out  1      pclk       APB ready, low for a wait state
``pslverr``      out  1      pclk       APB error, valid while ``pready`` is high
``test_mode``    in   1                 test mode, 0 in functional mode
``scan_en``      in   1                 scan shift enable, 0 in functional mode
``scan_in``      in   8      clk, pclk  scan chain inputs, chain 7 on ``pclk``
``scan_out``     out  8      clk, pclk  scan chain outputs, chain 7 on ``pclk``
===============  ===  =====  =========  ========================================================

3. Handshakes
=============

3.1 Valid and Ready
-------------------

The host request, host completion, child and drive completion ports each
carry a valid, a ready and a data bus. A transfer takes place at a rising edge
of ``clk`` at which valid and ready are both high. A sender that raises valid
keeps it high, with its data unchanged, until the transfer. A receiver may
raise and lower ready at any time. The engine keeps these rules on its own
outputs, except that a core reset drops every valid at once (section 7), and
it relies on them for its inputs.

Every valid and ready output of the engine comes straight from a flop, so it
never depends on an input within a cycle. The host and the fabric must not
make a valid wait on the engine's ready, and their ready may depend on the
engine's valid.

3.2 Host Request Port
---------------------

The request port takes one request a cycle while ``hreq_ready`` is high.
``hreq_ready`` falls while the engine is in reset or in its init sweep, while
a plain request that needs more than one cycle of children is being split, and
while the lock stages, the issue buffer or the immediate completion path
cannot take the next request. The full list is given in RAID Mapping Engine
Specification, section 4.4. A request of at most four strips (two for a
mirrored write) needs one cycle, so a stream of such requests is taken at one a
cycle when nothing further on stalls.

3.3 Child Ports
---------------

The four child ports are independent. The engine sends the children of a
request in cycles of up to four, one child a port, in the port order given in
RAID Mapping Engine Specification, section 3.6. The children of one cycle are
offered together, and each stays on its port until the fabric takes it. The
children of the next cycle, whether of the same request or of another, are
offered only when every child of the current cycle has been taken. A cycle
carries the children of one request only. When every port takes its child at
once, the next cycle's children follow with no idle cycle, so the ports carry
four children a cycle in bursts. A port whose child has been taken while
another port still waits shows valid low until the next cycle's children are
offered.

In an idle engine the first child of a request is valid after the twelfth
rising edge from the request's handshake edge, against a limit of 14
(RAID Mapping Engine Specification, section 4.2).

3.4 Drive Completion Ports
--------------------------

Each drive completion port takes one completion a cycle while its
``dcplN_ready`` is high. The two ports are independent, and a completion may
come back on either port, whatever child port its child left on.
``dcplN_ready`` falls while the engine is in reset or in its init sweep and
while the bank queues are short of room. The rate at which
completions are retired is given in section 9.

3.5 Host Completion Port
------------------------

The engine offers one host completion at a time on ``hcpl_data``. The host
may hold ``hcpl_ready`` low for as long as it needs. Completions then back up
through the completion queue and the parent banks to ``dcplN_ready``, and none
is lost.

3.6 APB
-------

The APB slave follows the AMBA 3 APB protocol. A transfer has a setup phase
(``psel`` high, ``penable`` low) and one or more access cycles (``psel`` and
``penable`` high). It ends at the first rising edge of ``pclk`` in the access
phase at which ``pready`` is high. ``pslverr`` and, for a read, ``prdata`` are
valid in that cycle only. Plain register accesses end in their first access
cycle, with no wait state. Command accesses (MAP_COMMIT, MAP_READ, SNAPSHOT)
hold ``pready`` low until the core has performed the command. While the core
is ready, a command access ends within 16 ``pclk`` cycles of its first access
cycle.

4. Formats
==========

Reserved fields of inputs are ignored, and reserved fields of outputs are
driven as 0. The formats are the packed structures of ``rtl/raid_pkg.sv``.

4.1 Host Request
----------------

The host request on ``hreq_data`` has the following fields.

======  ========  ===========================================
Bits    Field     Content
======  ========  ===========================================
3:0     opcode    0 read, 1 write, any other value is invalid
11:4    volume    map entry index
59:12   lba       first block, relative to the volume
75:60   length    blocks, 1 to 65,535
85:76   tag       host tag, returned in the host completion
127:86  reserved  ignored
======  ========  ===========================================

4.2 Child Command
-----------------

The child command on ``cmdN_data`` has the following fields. The kind, drive,
member, drive LBA and length follow the geometry of RAID Mapping Engine
Specification, section 3.

======  ==========  ==================================================
Bits    Field       Content
======  ==========  ==================================================
3:0     kind        child kind (section 4.5)
11:4    drive       drive ID, ``members[member]`` of the map entry
14:12   member      member index in the map entry
15      reserved    0
63:16   drive_lba   first block on the drive
79:64   length      blocks
89:80   tag         tag of the host request
91:90   generation  reset generation when the child was sent
95:92   old_reads   m + 1 for every child of a RAID-5 set of m strips,
                    0 for every other child
127:96  reserved    0
======  ==========  ==================================================

4.3 Drive Completion
--------------------

The drive completion on ``dcplN_data`` has the following fields. It echoes the
tag, member and generation of the child that it completes.

=====  ==========  ===================================
Bits   Field       Content
=====  ==========  ===================================
9:0    tag         tag of the child
12:10  member      member index of the child
16:13  status      0 success, any other value an error
18:17  generation  generation of the child
63:19  reserved    ignored
=====  ==========  ===================================

4.4 Host Completion
-------------------

The host completion on ``hcpl_data`` has the following fields.

=====  ===========  ===============================================
Bits   Field        Content
=====  ===========  ===============================================
9:0    tag          tag of the host request
13:10  status       host status (section 4.5)
21:14  failed_mask  bit i set when a child on member index i failed
63:22  reserved     0
=====  ===========  ===============================================

4.5 Codes
---------

The child kinds and host statuses take the following values. A request that
fails more than one check gets the status of the first in the order bad
request, bad volume, crosses stripe. A request completed with a check status
has no children and a failed mask of 0.

======  =====  =========================  =============================================
Field   Value  Name                       Meaning
======  =====  =========================  =============================================
kind    0      ``KIND_READ``              plain read
kind    1      ``KIND_WRITE``             plain write
kind    2      ``KIND_READ_OLD_DATA``     RAID-5 read of old data
kind    3      ``KIND_READ_OLD_PARITY``   RAID-5 read of old parity
kind    4      ``KIND_WRITE_DATA``        RAID-5 write of new data
kind    5      ``KIND_WRITE_PARITY``      RAID-5 write of new parity
status  0      ``STATUS_OK``              every child completed with status 0
status  1      ``STATUS_MEMBER_ERROR``    at least one child completed with an error
status  2      ``STATUS_BAD_VOLUME``      the volume's map entry is invalid
status  3      ``STATUS_BAD_REQUEST``     bad opcode, length 0, or lba + length greater
                                          than 2^48
status  4      ``STATUS_CROSSES_STRIPE``  RAID-5 write across a stripe boundary
======  =====  =========================  =============================================

4.6 Map Entry
-------------

A map entry is written as four 32-bit words through STAGE0 to STAGE3 and read
back through READBACK0 to READBACK3. The table gives the fields of each word.
The combinations that make an entry valid are given in RAID Mapping Engine
Specification, section 3.2.

====  =====  ================  =========================================
Word  Bits   Field             Content
====  =====  ================  =========================================
0     0      valid             entry in use
0     2:1    level             0 RAID-0, 1 RAID-1, 2 RAID-10, 3 RAID-5
0     6:3    log2_strip        log2 of the strip size, 3 to 15
0     10:7   member_count      members n, 2 to 8
0     15:11  reserved
0     31:16  start_lba[15:0]   first block of the volume on every member
1     31:0   start_lba[47:16]
2     7:0    member 0          drive ID of member index 0
2     15:8   member 1          drive ID of member index 1
2     23:16  member 2          drive ID of member index 2
2     31:24  member 3          drive ID of member index 3
3     7:0    member 4          drive ID of member index 4
3     15:8   member 5          drive ID of member index 5
3     23:16  member 6          drive ID of member index 6
3     31:24  member 7          drive ID of member index 7
====  =====  ================  =========================================

5. Registers
============

5.1 Register Map
----------------

The registers are 32 bits wide at the byte addresses below, and
``paddr[1:0]`` is ignored. The reset column gives the value after the APB
reset.

==============  ==============  ======  =========  ================================================
Address         Name            Access  Reset      Content
==============  ==============  ======  =========  ================================================
0x000           ID              RO                 0x5241_0100
0x004           STATUS          RO                 bit 0 core ready, bits 2:1 reset generation,
                                                   other bits 0
0x010 to 0x01C  STAGE0 to 3     RW      0          map staging words 0 to 3
0x020           MAP_COMMIT      WO                 write: entry index in bits 7:0, writes STAGE0
                                                   to 3 into that entry
0x024           MAP_READ        WO                 write: entry index in bits 7:0, reads that
                                                   entry into READBACK0 to 3
0x030 to 0x03C  READBACK0 to 3  RO      undefined  words 0 to 3 of the last entry read
0x040           SNAPSHOT        WO                 write: copies the 16 counters into COUNT0 to 15
0x080 to 0x0BC  COUNT0 to 15    RO      undefined  counter i at 0x080 + 4i, as of the last snapshot
==============  ==============  ======  =========  ================================================

5.2 Access Rules
----------------

The slave answers every access as follows:

* A read of a read-only or read-write register returns its value.
* A read of a write-only register returns 0 and performs no command.
* A write to a read-only register is ignored and ends without an error.
* An access to an address that is not in the map ends with ``pslverr``, and a
  write to it does nothing.
* A command (a write to MAP_COMMIT, MAP_READ or SNAPSHOT) waits until the core
  has performed it and then ends without an error.
* A command while STATUS bit 0 reads 0 ends with ``pslverr`` in its first
  access cycle and does nothing.
* A command whose core end is reset while it waits ends with ``pslverr``,
  unless the core had already acknowledged it (section 7.2).

STATUS bit 0 (core ready) is high when the core is out of reset and its init
sweep is done. It reaches ``pclk`` through a synchroniser, so it lags the core
by up to three ``pclk`` edges. STATUS bits 2:1 give the reset generation that
the engine stamps on its children and checks on the completions.

5.3 Commands
------------

MAP_COMMIT writes STAGE0 to STAGE3 into the entry whose index is in bits 7:0
of the written data, and it counts one map commit. All four words of the entry
change at one ``clk`` edge. MAP_READ copies the entry whose index is in bits
7:0 into READBACK0 to READBACK3, and READBACK returns every bit as committed,
reserved bits included. SNAPSHOT copies all sixteen counters at one
``clk`` edge into COUNT0 to COUNT15. The staging words and the index are
copied at the first ``pclk`` edge of the command access, and the next access
can start only after it has ended, so a STAGE write changes only later
commits. READBACK0 to 3 and COUNT0 to 15 are undefined after a reset of either
domain until the next MAP_READ or SNAPSHOT has ended without an error.

5.4 Counters
------------

The sixteen counters are 32 bits wide, wrap at 2^32 and are cleared by the
core reset. The APB reset does not clear them. The table gives the event that
each counter counts. Counter i is read in COUNTi at 0x080 + 4i after a
snapshot.

=====  ====================  ==========================================================
Index  Counter               Counts
=====  ====================  ==========================================================
0      requests              host requests accepted, those completed at once included
1      children              child commands taken on the four child ports
2      drive completions     drive completions taken, those then dropped included
3      host completions      host completions taken
4      lock acquires         RAID-5 writes reaching the lock decision
5      lock waits            acquires sent to the wait list
6      hand-overs            releases that hand their way to a waiter
7      releases              releases performed, hand-overs included
8      crosses stripe        requests completed with ``STATUS_CROSSES_STRIPE``
9      bad volume            requests completed with ``STATUS_BAD_VOLUME``
10     bad request           requests completed with ``STATUS_BAD_REQUEST``
11     member errors         drive completions of the current generation with a
                             non-zero status, applied or dropped
12     stale completions     drive completions of another generation, dropped
13     free-tag completions  drive completions for a tag with no valid context, dropped
14     tag reuse             allocations over a valid context
15     map commits           map entries written by MAP_COMMIT
=====  ====================  ==========================================================

6. Request Flow
===============

A request that passes every check has a context allocated under its tag, and
its children are sent on the child ports. Each child's completion decrements
the count of children left. When the count reaches zero, the engine sends one
host completion with the request's tag. Its status is ``STATUS_OK`` if every
child completed with status 0, and otherwise ``STATUS_MEMBER_ERROR`` with bit
``member`` of the failed mask set for each child that failed. A request that
fails a check completes at once with its status and sends no child.

The number of children of each request and their order are given in RAID
Mapping Engine Specification, sections 3.5 and 3.6. The children of one
request go out in that order. A RAID-5 write of m strips is one set of 2m + 2
children, every one of which carries old_reads = m + 1.

A completion of another reset generation is counted as stale and dropped, and
one for a tag with no outstanding request is counted as a free-tag completion
and dropped. Neither changes any request's state.

7. Reset Behaviour
==================

7.1 Ports During and After a Reset
----------------------------------

Each reset asserts asynchronously. No port takes a transfer while the logic
behind it is in reset: the engine's ready outputs fall and its valid outputs
fall at once, without a clock edge. The table gives the state of the ports
during and after each reset.

===============  =========================  ==================================  ====================
Port             While rst_n is low         After rst_n rises                   While presetn is low
===============  =========================  ==================================  ====================
``hreq_ready``   0                          0 until the init sweep is done      no effect
``cmdN_valid``   0                          0 until a child is sent             no effect
``hcpl_valid``   0                          0 until a host completion is ready  no effect
``dcplN_ready``  0                          0 until the init sweep is done      no effect
``pready``       no effect                  no effect                           0
``pslverr``      no effect                  no effect                           0
``prdata``       no effect                  no effect                           undefined
STATUS bit 0     0 within 3 ``pclk`` edges  1 within 4 ``pclk`` edges of
                                            the end of the init sweep
===============  =========================  ==================================  ====================

After ``rst_n`` rises, the core leaves reset at the second ``clk`` edge and
runs its init sweep. ``hreq_ready`` and both ``dcplN_ready`` rise 512 to 530
``clk`` cycles after ``rst_n`` rises. The map is empty after every core reset,
so every request completes with ``STATUS_BAD_VOLUME`` until the map has been
loaded again. After ``presetn`` rises, the slave leaves reset at the second
``pclk`` edge. The APB reset has no effect on the ``clk`` ports, and the core
reset leaves plain APB accesses unaffected.

7.2 Core Reset Alone
--------------------

A core reset drops every request in flight, and those requests get no host
completion. Host completions waiting to be taken are lost. A child that was
offered but not taken is withdrawn. The counters are cleared. The reset
generation advances by one after the release, before any child can be sent, at
the ``clk`` edge given in RAID Mapping Engine Specification, section 9.4. The
completions of the children sent before the reset are therefore counted as
stale and dropped when they arrive. A second core reset asserted before any
``clk`` edge has sampled the release of the first is taken with it, and the
generation advances once for both. No child can be sent between the two, so
no completion is misjudged, and a later core reset advances the generation
again. The APB staging registers keep their values. A command access that is
waiting when the core is reset ends with ``pslverr``, and commands end with
``pslverr`` until the init sweep is done. A command that the core had already
acknowledged may still end without an error up to 80 ns after the reset
asserts, and a MAP_COMMIT that ends so is undone by the init sweep. Plain
register accesses are served throughout.

7.3 APB Reset Alone
-------------------

An APB reset clears the staging registers and holds ``pready`` low. An access
in progress is abandoned. The core end of the command channel is reset by
``rst_n`` alone. The APB reset drops the command request, which the core end
takes as the normal end of the handshake, and the core end finishes a command
that it has already taken. A MAP_COMMIT is therefore finished whole or
dropped, and the entry holds either its old or its new value, never a mix of
the two. Traffic on the ``clk`` ports continues unaffected, and the map, the
counters and the reset generation are kept.

7.4 Joint Reset
---------------

When both resets are low together, both of the above take place and the
reset generation is cleared. The first release of the core reset sets it to 1,
whichever reset is released first. An overlap of at least 25 ns at the pins is
always taken as a joint reset, and a shorter one may be taken either way.
Resets whose low periods are at least 10 ns apart at the pins are two resets
alone and never clear the generation, and a shorter gap may be taken as an
overlap. RAID Mapping Engine Specification, section 9.4, derives both figures
from the skew of the two reset wires. Whenever the resets overlap or come
within 10 ns of each other, however short the overlap, the fabric must discard
every child sent before ``rst_n`` fell, before it returns any completion after
the reset (section 10).

At power-on both resets must be held low together for at least 25 ns, with
``clk`` running, because the generation has no reset of its own.

7.5 Reset Length and First Access
---------------------------------

Each reset must be held low for at least 200 ns (16 ``clk`` cycles and 10
``pclk`` cycles), with both clocks running. The reasons are given in RAID
Mapping Engine Specification, section 9.5.

An APB access may start in the first ``pclk`` cycle after ``presetn`` rises.
Its access phase waits with ``pready`` low until the slave has left reset, at
the second ``pclk`` edge after ``presetn`` rises, and it then completes
normally. STATUS reads the core state in the first access after an APB
reset. A request or completion offered in the first ``clk`` cycle after
``rst_n`` rises waits until its ready rises at the end of the init sweep.

8. Requests That Meet
=====================

This section gives the outcome wherever two requests can meet on one address
or resource, or states that their order is free.

8.1 Same Stripe
---------------

RAID-5 writes to one stripe of one volume are serialised in the order in which
the host port took them. No child of the later write is sent before the last
completion of the earlier write has been taken on a drive completion port.
The earlier write's host completion and the later write's children are not
ordered. Two stripes whose keys have the same lock set and check hash are
serialised in the same way.

Reads, and the writes of RAID-0, RAID-1 and RAID-10, take no lock. Their
order against each other and against RAID-5 writes of the same blocks is free
at the drives.

8.2 Same Lock Set
-----------------

Two RAID-5 writes to different keys in one lock set can hold locks at once,
one in each way. A third waits. A write to a key that is not held also waits
while an older write waits in its set. Waiting writes of one set are granted
by age, and no waiter is overtaken without bound. The rules are given in RAID
Mapping Engine Specification, section 6.

A write can reach its lock decision in the same cycle as the release of
another write's lock, of its own set or of any other. It is then either
granted at once or held until the next release of its set, and which of the
two happens is not specified. The release is never lost. When both writes
have completed, both stripes are free, so a new write to either is granted at
once. A write to a third key of a set whose two ways are held never takes a
way that is still held, even when one of them is released in its cycle.

8.3 Order of Children Across Requests
-------------------------------------

Children of different requests go out in the order in which the host port took
the requests, with one exception. A RAID-5 write that waits for its lock is
overtaken by later requests, and its children go out after the release that
hands it the lock. Its set can then go out between two child cycles of a later
plain request, while the cycles of the set itself stay consecutive.

8.4 Same Tag on Two Requests
----------------------------

A tag must name one outstanding request at a time. A request accepted with
the tag of an outstanding request is a host error. The engine sends the
children of both requests and never hangs. When the later request's context is
allocated while the earlier one is still outstanding, the allocation is counted
as tag reuse, and if the earlier request held a stripe lock, that lock is
released.
The two requests then get one host completion between them, whose status and
time are not specified, and completions that arrive after it are counted as
free-tag completions. A RAID-5 write that waits for the lock of an earlier
RAID-5 write with the same tag (section 8.1) is allocated after the earlier
context has reached zero, so each request gets its own host completion and no
reuse is counted.

A request that completes at once with a check status allocates no context. Its
completion has no effect on an outstanding request with the same tag.

8.5 Same Tag on Both Completion Ports
-------------------------------------

Two completions of one tag taken in the same cycle, one on each port, are
merged. The count drops by two, and both statuses and members are applied.
Completions of one tag in consecutive cycles are applied in turn with no
loss. A completion of another generation is never merged, so a stale
completion beside a current one of the same tag is dropped and the current one
is applied alone.

The fabric returns more completions than children only when it breaks
integration rule 4. If a merged pair takes the count past zero, the request
completes once and the surplus completion is not counted as a free-tag
completion. A surplus completion in any later cycle finds the tag free and is
counted as a free-tag completion. A surplus or free-tag completion with a
non-zero status is also counted as a member error (section 5.4).

8.6 Same Bank
-------------

The context of tag t is kept in bank t mod 4. Completions of different tags in
one bank are applied one a cycle, in an order that is free within a cycle.
The order does not change any outcome, because each completion only
decrements its own context.

8.7 Completion Against Allocation
---------------------------------

The context of a request is written before its first child is offered, so a
completion can never arrive before its context. A completion for a tag with no
outstanding request is counted as a free-tag completion and dropped. If a new
request with that tag is accepted before the engine has applied such a
completion, the completion may be taken as one of the new request's
completions instead. The new request then gets its host completion one
completion early, and its last completion is counted as the free-tag
completion (unless the last two are merged past zero, section 8.5). Which of
the two happens is not specified. In both the request gets exactly one host
completion.

8.8 Map Write Against a Lookup
------------------------------

A MAP_COMMIT changes all four words of an entry at one ``clk`` edge, and a
lookup of that entry in the same cycle is held off for one cycle. A request
therefore uses either the whole old entry or the whole new one. A request uses
the entry as it stands at its lookup, which is the ``clk`` edge after its
handshake in an idle engine and later while the pipeline is stalled. A request
taken by the host port after the MAP_COMMIT access has ended uses the new
entry. A request taken while the access waits, or shortly before it starts,
may use either. A request that has passed its lookup, including a RAID-5 write
waiting for its lock, keeps the entry that it read. The host must stop traffic
to a volume before changing its entry, because the engine does not order a
change of geometry against the locks and children in flight.

8.9 APB During a Core Reset
---------------------------

While the core is in reset or in its init sweep, plain register accesses are
served normally and STATUS bit 0 reads 0. Commands end with ``pslverr`` and do
nothing. A command that is waiting when the core reset asserts ends with
``pslverr``, unless the core had already acknowledged it (section 7.2). A
MAP_COMMIT cut by a core reset leaves no trace either way, because the init
sweep that follows clears the whole map.

8.10 Completions Across a Core Reset
------------------------------------

Completions cannot be taken while the core is in reset or in its init sweep.
After the sweep, a completion of a child sent before the reset carries the old
generation, and it is counted as stale and dropped. Completions of children
sent after the reset are applied normally, whatever their order against the
stale ones.

8.11 Host Completions
---------------------

Host completions of different tags leave in an order that is free. In
particular a request that completes at once with a check status may complete
before an earlier request that has children.

8.12 Snapshot Against Events
----------------------------

A snapshot copies all sixteen counters at one ``clk`` edge while the SNAPSHOT
access waits. The copy holds every transfer on the request, child, drive
completion and host completion ports made before the setup edge of the access
(the first ``pclk`` edge with ``psel`` high), and none made after the access
has ended. A transfer in between may or may not be counted. The other twelve
counters count events inside the engine, and they are copied at the same edge.
COUNT0 to COUNT15 then hold the copy, whatever the traffic, until the next
snapshot.

8.13 Same Drive on Several Ports
--------------------------------

The engine never compares drive IDs. Children are placed on the ports by the
port order of RAID Mapping Engine Specification, section 3.6, whatever their
drives, so one drive can be offered children on several ports in one cycle.
This happens within one request (a one-strip RAID-5 set sends its old-data read
and its data write to one member, on ports 0 and 2), between members that have
the same drive ID, and between requests. The order in which one drive carries
out its children is the fabric's, except that integration rule 5 holds the
writes of a RAID-5 set until its old reads have returned. Two children of one
request on one member return completions that cannot be told apart, and they
need not be, because each only decrements the count.

8.14 Testbench Coverage
-----------------------

The table gives, for each case of this section and of section 7 that the
testbench of RAID Mapping Engine Testbench builds, the runs (selected by
``+test=NAME``) and the case or check in them that covers it. A check listed
for every run is made on all traffic of all ten runs. The cases that no run
builds are listed in RAID Mapping Engine Testbench, section 5.

=====================================  =========  ================  ==============================================================
Case                                   Section    Run               Case or check
=====================================  =========  ================  ==============================================================
RAID-5 writes to one stripe            8.1        every run         order check: no overtaking, and no child before the last
                                                                    completion of the earlier write has been taken
                                                  ``lock``          script sections of ``WAIT_ENTRIES`` + 3 writes to one stripe
                                                                    and of collisions on one stripe; ``lock_case_forwarding``
                                                                    (second write 1 to 4 cycles behind)
two stripes with one lock key          8.1        ``lock``          ``lock_case_alias``: the second write waits for the first
read of blocks that writes wait for    8.1        ``lock``          script section of collisions on one stripe: the read passes
                                                                    the waiting writes
keys of one lock set                   8.2        ``lock``          script sections of three stripes in one set, 27 writes to the
                                                                    two held keys of a set, a free key behind an older waiter, and
                                                                    random writes to four keys
lock decision meets a release          8.2        ``lock``          ``release_slot_sweep`` and ``full_set_slot_sweep`` at 21
                                                                    offsets; ``lock_case_port0``, ``lock_case_capture``,
                                                                    ``lock_case_burst``
children of different requests         8.3        every run         plain order and RAID-5 order checks on every cycle
tag of an outstanding request reused   8.4        ``completion``    reuse by a plain request and of a RAID-5 write's tag
                                                  ``lock``          script section on the reuse of a lock holder's tag
check status on an outstanding tag     8.4        ``completion``    immediate completion on the tag of a live read
one tag on both ports in one cycle     8.5        ``completion``    reads of 8 and 32 strips returned in pairs, with errors on one
                                                                    of a pair
one tag in consecutive cycles          8.5        ``completion``    completions of one tag one a cycle on each port
stale beside current, one tag          8.5        ``completion``    ``same_tag_edges``: no early host completion
surplus completion at zero             8.5        ``completion``    ``same_tag_edges``: in the same cycle and in the next, with the
                                                                    free-tag counter
completions of one bank                8.6, 9.2   ``completion``    eight tags in one bank, ``bank_stall_case``,
                                                                    ``bank_overflow_case``, ``bank_room_case``
completion against allocation          8.7        ``latency``       completions 1 to 3 cycles after each child
                                                  ``completion``    ``stray_allocation_sweep``: a free-tag completion 2 cycles
                                                                    before to 16 cycles after the request's handshake
MAP_COMMIT against lookups             8.8        ``apb``           60 reads of the entry while it is committed
STAGE writes after a MAP_COMMIT        5.3        ``apb``           13 commits in a row, each staged afresh, then read back
commands during a core reset           8.9        ``apb``           commands during the reset and the sweep, and one at the
                                                                    reset's assertion
                                                  ``reset``         a core reset in each cycle of a MAP_COMMIT
core reset during port transfers       7.2        ``reset``         a core reset alone in mid-traffic: no valid or ready output
                                                                    while it is low, and no host completion for the lost requests
APB reset during port traffic          7.3        ``reset``         an APB reset alone in mid-traffic, every transfer checked
APB reset during a MAP_COMMIT          7.3        ``reset``         an APB reset in each cycle of the commit: old or new entry
APB and core resets 0 to 60 ns apart   7.4        ``reset``         ``reset_gap_sweep``: in either order, with children held at the
                                                                    fabric, the generation steps once and the held completions
                                                                    are stale; overlaps of 15 to 45 ns clear the generation
transfers offered as a reset ends      7.5        ``reset``         a request and a completion held on their ports across a core
                                                                    reset; APB accesses in the first cycle after the APB reset
completions across a core reset        8.10       ``reset``         stale completions after a reset in mid-traffic; a RAID-5
                                                                    write held across the reset
host completions of different tags     8.11       every run         any order taken, each checked against its own request
snapshot against events                8.12       ``apb``           four snapshots under traffic, bounded by the bench's counts;
                                                                    COUNT words unchanged between snapshots
one drive on several ports             8.13       every run         every child compared field by field in port order
                                                  ``raid5``         one-strip sets, one member on ports 0 and 2 and on 1 and 3
=====================================  =========  ================  ==============================================================

9. Dependencies Between Ports
=============================

9.1 Dependencies
----------------

The engine holds only the following dependencies between its ports:

* ``dcplN_ready`` waits on ``hcpl_ready`` through the bank queues.
* ``hreq_ready`` waits on the child ports through the issue buffer, and on
  ``hcpl_ready`` through the immediate completions.
* A RAID-5 write that waits for its lock needs the release of the write ahead
  of it, so its children, and ``hreq_ready`` behind it, wait on the drive
  completion ports.

No port waits on ``hreq_ready``, and the completion ports never wait on the
child ports. The fabric may therefore make the child ports wait on the
completion ports, for example by holding ``cmdN_ready`` low until its
completions have been taken. The host must not make ``hcpl_ready`` wait on
``hreq_ready``, and the fabric must return every child's completion. With
these rules the waits form no loop, so the ports cannot deadlock.

9.2 Completion Rate
-------------------

Each drive completion port takes up to one completion a cycle. The engine
retires two completions a cycle while they go to different banks (tag mod 4)
or share a tag. A bank alone retires one a cycle, and an allocation in that
bank takes its slot in that cycle. A stream of completions of different tags
that all fall in one bank is therefore retired at one a cycle, and the bank
queue fills until ``dcplN_ready`` falls. A single outstanding request of many
strips has one tag, so both ports retire its completions at two a cycle when
they arrive in pairs. Completions of many tags, returned in the order in which
they fall due, are retired at two a cycle, because the sixteen entries of each
bank queue absorb the runs of completions that fall in one bank.

10. Integration Rules
=====================

The host, the fabric and the system around the engine must keep these rules:

1. The host uses each tag for one outstanding request at a time.
2. The host must not make ``hcpl_ready`` wait on ``hreq_ready``.
3. The host loads the map after every core reset and stops traffic to a
   volume before changing its entry.
4. The fabric returns exactly one completion for every child, with the child's
   tag, member and generation, except as rule 6 allows.
5. The fabric starts no write of a RAID-5 set until all of the set's old reads
   have returned. Every child of the set carries their number (m + 1) in bits
   95:92.
6. Whenever ``rst_n`` and ``presetn`` are low together, or their low periods
   come within 10 ns of each other, however short the overlap, the fabric
   discards every child sent before ``rst_n`` fell, before it returns any
   completion after the reset. It returns or discards every child's completion
   before the fourth core reset after the child was sent, because the 2-bit
   generation then repeats.
7. Each reset is held low for at least 200 ns with both clocks running.
   Outside a reset either clock may stop. At power-on both resets are held
   low together for at least 25 ns with ``clk`` running.
8. ``test_mode`` and ``scan_en`` are 0 in functional operation.
