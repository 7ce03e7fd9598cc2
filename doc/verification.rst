Verification
============

The scheduler is verified at its ports by a self-checking testbench. The
bench models the eight TLB slices, the walker pool and the AXI4-Lite master,
and a reference model of the grouping protocol predicts the outcome of every
request at its update. The bench never looks inside the block. It builds with
Verilator and runs once for each run named below.

Checks on every run
-------------------

Every run applies the checks below to all traffic it drives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port behaviour
     - Check
   * - TLB credits
     - Initial grant at R+16 to R+21 with tag 0, no capture before it, at
       most six credits per slice, and each tag names a waiting request
   * - Capture order
     - No request is captured ahead of an older request of its slice to the
       same bank, and none at the edge reserved for a close
   * - Capture latency
     - A request that meets no contention is updated within six cycles of
       its port register
   * - Grouping
     - JOIN, CREATE or RETRY at C4 as the reference model predicts,
       including the requests around a close
   * - TLB completions
     - One per captured request, with its own tag, context, ``vpn[2:0]`` and
       its group's status or RETRY. The first member arrives at E1+4, or E1+5
       when held, and the others only after the close.
   * - Walker port
     - Requests only against credits, never two from one bank in a cycle,
       for a ready group, and ``wlk_cpl_ready[1]`` as the interface
       specification states in section Walker completions
   * - Resets and counters
     - Quiet ports during a core reset, the AXI readies around both resets,
       and each counter equal to the bench's own count

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and own checks
   * - ``workload``
     - Evenly hashed traffic with four requests a line and walks of 20 to 80
       cycles. The intake over 2,500 cycles must be at least five requests a
       cycle.
   * - ``random``
     - Random traffic over changing sets of lines, with writes of the
       weights and the age threshold
   * - ``sharp``
     - Closes that fall one cycle after the newest member's update
   * - ``close_window``
     - Requests updated at every offset from four cycles before to four after
       a close
   * - ``cpl_conflict``
     - Walker completions that meet on one bank or one head slice
   * - ``drain_flood``
     - Drained members for idle slices that must pass a member waiting for a
       busy slice
   * - ``retry``
     - Full sets whose retry stack and a closed group wait together
   * - ``closed_flood``
     - Walks of one bank held until sixteen wait, then completed back to
       back, so that the bank runs out of closed-group credits
   * - ``reset_core``
     - Core resets with traffic and walks in flight, and a completion for a
       slot that is not in a walk
   * - ``reset_axi``
     - AXI resets alone, across a write, and together with core resets
   * - ``axi``
     - Register reads and writes, byte strobes, error responses and counter
       clears
   * - ``match``
     - The allocator's matching, as described below

Matching of requests to banks
-----------------------------

The specification describes the allocator as two iterations of round-robin
matching, with at most one request per bank and one per slice a cycle
(specification, section Request path). The ``match`` run checks two
consequences of that rule from the credits and tags at the ports.

First, each bank in turn is flooded by all eight slices, each slice sending
only to that bank. Every offer then finds a slice with no other offer and is
accepted, so the bank must serve its slices in turn. The bench fails a
capture of a slice when another slice has waited for the bank since that
slice's previous capture or earlier. Which slice goes first stays free.

Second, bursts from three to eight slices over two to six banks leave slices
with requests for several banks at once. Some bursts are queued during the
credit grant after a core reset, so that they all meet the allocator at edge
R+22. For each cycle, the bench takes the oldest waiting request of each slice
for each bank and tries every choice of offers in the two iterations. The
captures seen must be the outcome of one of them. The pointers' positions are
not assumed, so any rotation passes. A cycle is not judged when a bank may be
out of ready credits or a slice near the end of its partition, which the
bench follows only to within two edges. The run prints how many captures and
cycles it judged, and fails when fewer than expected were judged.

Four-state run
--------------

``make xprop`` simulates the block in Icarus from power-up, where every
flip-flop and every register-file word starts unknown, after Yosys has
elaborated the RTL. The run drives its own slices, walker pool and AXI master.
It fails when a control output (credits, valids, readies and
``wlk_cpl_ready``) is unknown from cycle 6 on, when a data output is unknown
while its valid is high, or when a request does not complete.

Its first phase sends 24 requests, two to every line. The second phase makes
RETRYs in bank 3 while its ``retry_top`` still holds the power-up value. Two
lines hold both ways of one set while their walks are held for 100 cycles, and
eight requests from slice 0 to other lines of that set follow. Sixteen groups
headed by slice 0 in the other banks keep the slice's completion port busy at
that time, so the drain buffer fills and the later RETRYs form batches of up
to four, whose links the drain follows. A group of three members in bank 0
makes the closed-group chain follow a link too.

A probe in each bank watches ``retry_top`` and its readers, as given in section
Known weaknesses. It fails when the batch takes an unknown top, when a join,
or a RETRY on a stack that holds slots, writes an unknown ``prev``, when a
chain follows an unknown ``prev``, when a walk-queue read address or a slot
held by the chains, a landing member or a slot free is unknown while it is
used, or when a control signal of the stack, the chains or the walk-queue
ports is unknown. It also fails when bank 3 does not see all eight RETRYs, an
unknown ``prev`` at the bottom of a stack, a batch of at least two and a
followed retry link, or when bank 0 follows no group link.

Mutants
-------

The mutants check of the sign-off command inverts or sticks single bits of the
RTL and runs the bench on each. The results below are from
``signoff run signoff/pws.toml --only mutants -j 2``, run on commit a33f024
before the ``match`` run was added and on commit f516287 with it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Draw
     - Bar
     - a33f024
     - f516287
   * - over all modules
     - 26 of 30
     - 27 of 30
     - 29 of 30
   * - in control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20
   * - survivors
     -
     - 0, 16, 28, 93, 103
     - 28 and 93, both equivalent as given below

The allocator survivors of the earlier runs (0, 16 and 103) are now caught by
the ``match`` run. Survivor 0 stops bank 7 from offering slice 4 in the second
iteration, which leaves a bank and a slice unmatched that only the second
iteration can pair. Survivor 16 leaves bank 6 without a first offer when
slice 2 is next in turn and slice 0 also waits. The second iteration then
takes slice 2, the pointer stays, and slice 2 is taken again while the other
slices wait. Survivor 103 keeps slice 6 out of the second iteration.

Equivalent survivors
~~~~~~~~~~~~~~~~~~~~

The two survivors below change no port under any input. The check's own
proof, which takes the whole block, ended at its time limit without a result
for both. ``make survivors`` (``tb/equiv/run.sh``) proves them on their own
modules with abc pdr, from a start of zeros as the check does, and refutes one
mutant of each module that does change an output, to show that each setup can
fail.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - No.
     - Change
     - Reason
   * - 28
     - In bank 0, a join to way 1 of the grouping table writes the joining
       slot as the group's head instead of keeping the old head
       (``pws_bank_pipe``, ``new_head``).
     - The head field of a grouping entry is read only to be written back
       with the entry, through the forwarding register, and by the bank's
       close assertion, which the check leaves out. The walker request takes
       its head from the ready queue, the first member comes from the
       walker's group ID, and the close takes the tail and count. A wrong
       head therefore reaches no port.
   * - 93
     - In bank 5, the drain no longer counts the stage and the landing
       member together when it decides whether the buffer is full
       (``pws_bank_drain``, ``buffer_full``).
     - The term needs a valid stage and a landing member together, which
       never happens. A member lands at the edge after a read, and a read
       starts only when it is not the case that both buffer entries are taken
       while the stage or a landing member is valid. The stage keeps or takes
       a member at an edge only while both buffer entries are taken. So
       whenever the stage is valid after an edge, the read before that edge
       was blocked and no member lands beside it. The reset clears both.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Proof
     - Setup
     - Result
   * - 28
     - A miter of ``pws_bank_pipe`` and its mutant. The two copies share every
       input except the head bits of the grouping ways' read data, which each
       copy reads on its own, and every output is compared except the head
       bits of the written entries. The register-file model is bit-sliced,
       so a head bit read back depends only on head bits written, and every
       other bit read is the same in both copies while the compared outputs
       agree.
     - proved, 12 s
   * - 93
     - The mutant differs from ``pws_bank_drain`` only in ``buffer_full``.
       The proof shows that its expression has the value of ``buffer_full``
       in every state that the drain reaches under any inputs, with the clock
       gates modelled, so the mutant passes through the same states and drives
       the same outputs. A plain miter of the two drains was still open after
       20 minutes of abc pdr.
     - proved, 1 s
   * - refuted
     - A join to way 1 counts its group as new (``new_count``), in the miter
       of survivor 28.
     - counterexample, 4 s
   * - refuted
     - A landing member no longer makes the buffer full beside two taken
       entries, in the proof of survivor 93.
     - counterexample, 1 s

The times are those of one ``make survivors`` run on the revision that added
it. The mutants check still counts both as survivors, since its own proof does
not decide them, and its bars are met with them.

Known weaknesses
----------------

The top of each bank's retry stack (``retry_top`` in ``pws_bank_drain``) is a
flip-flop without reset. From power-up to the bank's first RETRY it is
unknown, and after a later core reset it holds the slot of the last RETRY
before the reset. At C4, a request that finds neither way holding its line
writes ``retry_top`` as the ``prev`` of its own slot, so every new group's head
and the first RETRY on an empty stack get that value as their link. The RTL is
frozen and keeps the flip-flop as it is, because the value reaches no output
and decides nothing. Every reader is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reader
     - Why the unknown value is never used
   * - C4 write of the walk queue (``previous`` in ``pws_bank_pipe``)
     - A join takes the tail of its group, and a RETRY on a stack that holds
       slots takes a top written by the RETRY before it. Only a new group's
       head and a RETRY on an empty stack, or one that lands at the edge of a
       batch load, take an unknown or stale top.
   * - Batch load (``retry_load``)
     - The load needs a non-zero count, and the count is zero after reset
       until a RETRY has written ``retry_top``.
   * - Closed-group chain (``closed_follow``)
     - A closed group is drained from its tail, ``count - 1`` members, and
       ``prev`` is followed only while members are left, so the head's link
       is never followed.
   * - Retry chain (``retry_follow``)
     - A batch of ``count`` slots is followed ``count - 1`` times from its
       top, so the link of its bottom slot is never followed.
   * - Head read at E3
     - Only the request fields and the way of the head slot are used. The read
       takes the port from the drain, so no chain follows a link in the cycle
       in which its data return.

The four-state run shows this on the RTL. Its figures below are from
``make xprop`` on the revision that added the probe.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Banks
     - ``retry_top``
     - Readers
   * - 3
     - unknown up to cycle 169
     - unknown ``prev`` written to 5 group heads and 1 stack bottom, 8
       RETRYs in 5 batches of up to 4, 3 retry links followed, no error
   * - 0 to 2, 4 to 7
     - unknown to the end
     - unknown ``prev`` written to 2 to 6 group heads each, one group link
       followed in bank 0, no error

Two edited copies of the elaborated RTL, kept out of the repository, show
that the probe fails where the value would be used. With the retry chain in
bank 3 following the link of its last member, the probe reports an unknown
``prev`` followed at cycle 171 and an unknown read address, and
``tlb_cpl_valid`` is unknown from cycle 175 on. With every join in bank 0
writing ``retry_top`` as its ``prev``, the probe reports an unknown join link
at cycle 35. Both runs end with ``XPROP FAIL``.

A gate-level simulation or the silicon starts the flip-flop at 0 or 1, and the
walk-queue macro then keeps a defined but meaningless link in the same slots,
which the same rules never follow.
