===================================
RAID Mapping Engine Design Review
===================================

1. Scope
========

The architecture was reviewed before design work against the requirements and
the sign-off limits. The review looked for faults in normal operation, at
limits, on errors and mode changes, and against the area, timing and floorplan
budgets, and each fault was shown with a concrete failing case. Cases R1 to
R11 come from that review. The changes that followed were reviewed in the same
way, and cases S1 to S6 come from that second review. The later changes to
the reset generation, the completion queue depth and the child-issue control
were reviewed once more, and cases T1 to T4 come from that third review. It
found no fault in the room rule of the 16-entry bank queues, in two
completions a cycle on the stated workload, or in the child-issue control
under random port readies. Every fix below is part of RAID Mapping Engine
Specification and RAID Mapping Engine Interface.

2. Findings
===========

The table gives each failing case, its severity, the fix or the reason for
none, and the testbench run (``+test=NAME``) or flow step that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One-strip RAID-5 writes to distinct stripes. Each write took three lock
       operations (an acquire and a release for each of its two writes) at one
       a cycle, so only 133 children per 100 cycles went out against 200.
     - high
     - A RAID-5 write holds one lock until its host I/O completes. Its context
       keeps the handle, and the bank sends one release when the count reaches
       zero. A release reads nothing, so each slot takes one acquire and one
       release. A limit of at least 200 on
       ``bench_raid5_sustained_children_per_100_cycles`` was added.
     - ``+test=workload``, ``+test=raid5`` (FIGURE lines)
   * - R2
     - Four members, 64-block strips, a write at LBA 960 of 128 blocks covers
       strips 15 and 16 of stripe 5. As two pieces, the second waited about
       150 cycles for the first's lock, and such writes filled the wait list
       after 16 requests (0.11 requests a cycle).
     - high
     - A RAID-5 write within one stripe is one set of 2m + 2 children. A write
       that crosses a stripe boundary completes at once with
       ``STATUS_CROSSES_STRIPE``.
     - ``+test=lock`` (a two-strip write within a stripe with no wait and six
       children, and a write across a stripe with its status and no child),
       ``+test=geometry``
   * - R3
     - 14 of 16 wait entries in use and stripe S held. Three writes to S enter
       the lock stages on consecutive cycles, and the third reaches the
       decision with no entry left. It is lost or blocks the releases behind
       it.
     - high
     - An acquire enters edge 9 only with a free wait entry and an issue-buffer
       credit, counting those already in edges 9 to 11. A granted waiter keeps
       its entry until the issue buffer takes its set.
     - ``+test=lock`` (WAIT_ENTRIES + 3 back-to-back writes to one held
       stripe), lock pipeline model and its fault run on admission. The bench
       runs the built WAIT_ENTRIES only, so sizes 8 and 24 are not run by it.
   * - R4
     - Stripes A and B hold both ways of one set and keep receiving writes,
       and C waits for the set. Every release of A or B went to the next
       waiter on the same key, so C never got a way.
     - high
     - A released way goes to the oldest waiter of its set whose key is not
       held in the other way. A new acquire waits while an older waiter of its
       set exists.
     - both lock models (bounded overtaking, and the fault run on the
       hand-over choice), ``+test=lock`` (three stripes in one set under
       repeated writes)
   * - R5
     - A write's children are at the drives when ``rst_n`` is pulsed. After
       the sweep a new write takes the same lock handle and the host reuses the
       tag. The old completions release the new lock early and retire the new
       tag.
     - high
     - Every child carries a 2-bit reset generation that advances at each
       release of the core reset. Completions of another generation are
       counted and dropped. The clearing of the generation was changed by
       case S2.
     - ``+test=reset`` (completions held across a core reset are dropped and
       counted)
   * - R6
     - The fabric holds ``cmd_ready`` low until its completions are taken.
       Edge 11 holds a granted set, the release behind it cannot pass, the
       release queue fills, ``dcplN_ready`` falls and the completions can never
       return.
     - high
     - An issue buffer of four sets follows the lock stages and is entered only
       with a credit, so the lock stages never stall. Releases come from the
       banks and never wait on the child ports. The remaining dependencies
       between ports are listed in RAID Mapping Engine Interface, section 9.
     - ``+test=backpressure`` (a fabric that holds ``cmd_ready`` low until its
       completions are taken)
   * - R7
     - Sixteen bit-serial divide steps an edge take about 18 ns at ss (1.1 to
       1.7 ns a step) against 10.6 ns available. Fewer steps an edge put the
       first child at edge 16 or 17 against the limit of 14.
     - high
     - Division by d in radix 16, a table step of four quotient bits (about
       1.2 ns), four steps an edge, and stripe mod n from a residue tree. Each
       edge is budgeted from the ss Liberty before its RTL is written.
     - placed timing at ss_100C_1v60, ``+test=latency``
       (``first_child_latency_cycles``)
   * - R8
     - Four-member RAID-10 (d = 2), a read of strips 0 to 3. Bit 0 of the strip
       number equals bit 0 of the column for any even d, so members 1 and 2
       never served a read.
     - medium
     - The mirror is chosen by bit 0 of the stripe number.
     - ``+test=geometry`` (4- and 8-member RAID-10 reads, every member read),
       reference model
   * - R9
     - Outer macros flush with the core edge had met3 pins facing it, and the
       lock read ports faced away from the middle channel, adding up to 950 um
       to a half-cycle path.
     - medium
     - At least 30 um with tapped rows between the outer macros and the core
       edge, and at least 45 um between macros. Orientations are chosen from
       the LEF so that read data faces the capture logic, and the floorplan
       script reads pin sides from the LEF.
     - floorplan check in CI (orientation, keep-outs, channels), placed timing
       of the SRAM read paths
   * - R10
     - One outstanding RAID-0 read of 32 strips with tag 8. All completions go
       to bank 0, its queue fills, and the ports retire 100 completions per
       100 cycles.
     - medium
     - Two completions of one tag in one cycle merge into one decrement by two.
       RAID Mapping Engine Interface, section 9.2, states when two a cycle are
       retired.
     - ``+test=completion`` (one outstanding multi-strip read, and tags all
       equal mod 4), with their rates recorded
   * - R11
     - The sign-off limits hold ``cells = 70000``, and the size check allows
       1.5 times that, 105,000 cells, against a target of about 35,000.
     - low
     - Not changed. The value is a ceiling against runaway synthesis, set at
       twice the estimate because synthesis settings alone move the count by
       half. The target of about 35,000 placed cells is met through
       WAIT_ENTRIES and reported as a measured figure.
     - placed cell count in the run table at every placement and in the
       README targets table
   * - S1
     - An acquire writes its check to way 0 at set 5 while a release must clear
       way 0 at set 9 in the same slot. Both need port 0 of way 0, so one write
       is lost, and a lost release leaves a stripe locked for good.
     - high
     - Releases wait in a small queue in the lock until the acquire of their
       slot leaves port 0 of their way free. A full queue holds acquires at the
       lock input so that it drains. Both kinds of write are forwarded.
     - ``+test=lock`` (an acquire and a release on one way in one slot), both
       lock models (release delay, and the fault run on the deferral)
   * - S2
     - The APB reset cleared the reset generation. An APB reset alone then
       dropped the completions of live children as stale, so their requests
       never completed, and a joint reset let stale completions match the new
       generation.
     - high
     - The generation is cleared only while both resets are low. The fabric
       must discard every outstanding child before a joint reset ends
       (integration rule).
     - ``+test=reset`` (``presetn`` alone in mid-traffic with children
       outstanding, and both resets together)
   * - S3
     - ``presetn`` is asynchronous to the core. Asserted while the core was
       writing a map entry, it could reset the core end of the command channel
       in the middle of the write and tear the entry.
     - high
     - The core end of the command channel is reset by ``rst_n`` alone and
       takes the request dropped by ``presetn`` as the end of the handshake,
       so a map write that it has taken finishes whole. The APB end sees a
       core reset through the synchronised core ready.
     - ``+test=reset`` (each reset in each cycle of an APB-to-core transfer,
       entry read back whole)
   * - S4
     - The host reuses the tag of an outstanding RAID-5 write. The allocation
       overwrote the context and with it the lock handle, so the lock was never
       released and every later write to that stripe waited for ever.
     - high
     - An allocation over a valid lock holder's context sends the release of
       the old handle. A decrement past zero counts as reaching zero.
     - ``+test=completion`` (reuse of a RAID-5 write's tag)
   * - S5
     - A one-strip RAID-5 write sends read-old-data on port 0 and write-data on
       port 2 in the same cycle. On independent ports the write can reach the
       drive before the old read, and the parity is then computed from the new
       data.
     - high
     - The fabric must start no write of a RAID-5 set until all its old reads
       have returned (integration rule). Every child of the set carries the
       number of old reads (m + 1) in bits 95:92.
     - ``+test=geometry`` and ``+test=raid5`` (old_reads checked on every
       child)
   * - S6
     - A lock granted at edge 11 was allocated at the grant, with no
       guaranteed place in its parent bank. With a fast fabric the first
       completion could reach the bank before the allocation and be dropped as
       a free-tag completion, so the request never completed.
     - high
     - Every allocation is made when a set that starts a request enters the
       issue buffer, at most one a cycle, with priority in its bank over
       completions, and no child of the set is sent before the next cycle.
     - ``+test=completion`` (completions returned in the cycle after their
       child is taken, into the bank being allocated), ``+test=latency``
   * - T1
     - ``presetn`` rises at its pin and ``rst_n`` falls 3 ns later, so the two
       resets never overlap at the pins. The constraints allow 6 ns on the
       ``presetn`` wire and 0.5 ns on the ``rst_n`` wire, so both are low at
       the generation's synchronisers for 2.5 ns, and a ``clk`` edge there
       clears the generation instead of stepping it. The fabric, told to
       discard only on an overlap, keeps its children, and an old completion
       of a reused tag is taken as current.
     - high
     - The skew of the two reset wires (up to 9.4 ns within the constraints)
       is part of the rule. Resets whose low periods are 10 ns or more apart
       are two resets alone, an overlap of 25 ns or more is always joint, and
       the fabric discards on any overlap or gap under 10 ns. The constraints
       were not tightened, because that would need a new layout.
     - ``+test=reset`` (``reset_gap_sweep``, without skew); the bound on the
       reset wires is timed at sign-off
   * - T2
     - An APB reset held for 20 us contains a 200 ns core reset. New children
       are sent from 8 us, and a fabric that discards its children "before
       the end of any reset in which both resets are low together" also
       discards those, so their requests never complete and a RAID-5 lock is
       never released.
     - medium
     - The rule names the children to discard (those sent before ``rst_n``
       fell) and the deadline (before any completion is returned after the
       reset).
     - documents only; the bench's fabric model keeps to the rule
   * - T3
     - The core end has acknowledged a MAP_COMMIT, and ``rst_n`` falls 5 ns
       before the acknowledge reaches the APB end. The access ends without
       ``pslverr``, 25 ns after the reset asserted, because the fall of core
       ready takes up to 80 ns to arrive. The init sweep then clears the
       entry, while the documents promised ``pslverr`` for a waiting command.
     - low
     - The documents state that an acknowledged command can end without an
       error up to 80 ns after the reset, and that the sweep undoes a
       MAP_COMMIT either way.
     - ``+test=reset`` (a core reset in each cycle of a MAP_COMMIT: the access
       ends and the entry is empty after the sweep)
   * - T4
     - A chip testbench that keeps to the integration rules releases
       ``presetn`` before it asserts ``rst_n`` at power-on. The generation has
       no reset, so it stays unknown in four-state simulation, and
       ``dcplN_ready`` becomes unknown after the first completion.
     - low
     - The integration rules require both resets low together for at least
       25 ns, with ``clk`` running, at power-on.
     - ``make xcheck-rtl`` and ``make xcheck-netlist`` (both resets asserted
       together at power-on)
