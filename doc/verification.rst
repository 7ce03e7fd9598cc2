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
     - Quiet ports during a core reset, no ready on the walker completion or
       AXI port while the logic behind it is in reset, no AXI response
       during the AXI reset, every reset after power-up at its minimum
       length, and each counter equal to the bench's own count

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and own checks
   * - ``workload``
     - Evenly hashed traffic: 12 lines in use, each new line drawn at random
       so that its bank and set are what the hash gives, four requests a line
       from slices at full credit rate, and walks of 20 to 80 cycles. It
       prints the intake over 2,500 cycles after 500 of warm-up as ``FIGURE
       requests_per_cycle``, which the sign-off's goal holds to at least
       five, and the banks without a waiting request and the full ingress
       queues, averaged over the same cycles.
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
     - Core resets from random states of traffic, with inputs driven during
       the reset and an access at each port in its first cycle after it
       (section Resets)
   * - ``reset_axi``
     - AXI resets alone in traffic, both resets around transfers between the
       clocks and both together, with no ``clk_axi`` delay (section Resets)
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

Resets
------

The two reset runs apply each reset at its minimum length, ``rst_n`` for four
``clk`` cycles and ``axi_rst_n`` for three ``clk_axi`` cycles (specification,
section Resets). The bench checks at every release after power-up that the
reset it applied had exactly that length. Edges F, R, G and H are named as in
the specification.

The bench delays ``clk_axi`` by 60 ps after ``clk`` in every run but
``reset_axi``, which gives ``+axi_lag_ps=0``. With the delay, the ``clk_axi``
flip-flops of the zero-delay simulation see the ``clk`` flip-flops after their
shared edge, which the hold margin of the crossings rules out in the layout.
The AXI readies then follow the core reset one ``clk`` edge early, and the
bench checks them low from F+3 to R+2. With no delay they are checked low at
every ``clk_axi`` edge from F+3 to R+3, as the specification states.

``reset_core`` applies 12 core resets, each after 90 to 350 cycles of random
traffic from the previous release. The run fails unless at least ten of them
meet walks in flight and requests waiting, and all 12 do. Three are followed
by a second reset whose F falls 4 to 26 cycles after the first release, before
the first request can be captured. TLB and walker traffic run throughout. In
half of the resets register writes and reads run across the reset, which
holds them, and in the other half the AXI port is idle until the first cycle
after R. In half of the resets the bench drives random requests, walker
completions and walker credits, sampled at every edge from F+1 to R, and the
walker pool then holds its credits back until R+60, so that a credit taken in
the reset would show as a walk without a credit.

``reset_axi`` has three parts. First, eight AXI resets fall on random edges of
a random register access, after 20 to 200 cycles of traffic. In half of them
the bench drives random AXI valids, addresses and data from G+2 to H. The
traffic is then drained and every counter compared with the bench's count,
which the AXI resets must not have cleared. Second, a sweep places a reset at
every edge around one transfer between the clocks, given below. Third, six
pairs of resets, both at their minimum length, start within eight ``clk``
cycles of each other in either order during traffic, three of them with
random inputs on the TLB and walker ports and three on the AXI port.

The sweep uses two transfers, a read of REQ_CAPTURED, whose counter value
crosses from ``clk`` to ``clk_axi``, and a write of 1 to CLEAR_COUNTERS, whose
clear crosses from ``clk_axi`` to ``clk``. The master presents each transfer
after a ``clk_axi`` edge S and raises its response ready two ``clk_axi``
cycles after the address, so that without a reset the address is taken at
S+2 and the response at S+8, in ``clk`` edges, and the clear acts at the two
``clk`` edges after S+4. For each transfer, F is placed at every ``clk`` edge
from S-8 to S+9, G at every ``clk_axi`` edge from S-12 to S+10, and both
together at every ``clk`` edge from S-8 to S+9, with G on the same or next
edge. The first and last positions leave the transfer wholly after and wholly
before the reset. That makes 96 transfers, of which the AXI reset cut off 18.
Traffic is stopped in the sweep, so that the counters stand still, and the
registers are written away from their reset values before each transfer.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Item
     - Run
     - Check
   * - Core reset alone, in mid-traffic
     - ``reset_core``
     - Requests and walks in flight are dropped, which shows as no credit,
       completion or walker request for them afterwards. The counters read 0
       and the configuration registers keep their values. Every request after the
       reset is checked by the reference model, and the drain at the end
       leaves no group open.
   * - AXI reset alone, in mid-traffic
     - ``reset_axi``, first part
     - The access it cuts off ends without a response, the configuration
       registers read their reset values, TLB traffic is checked by the
       reference model throughout, and the counters keep counting.
   * - First cycle after the core reset
     - ``reset_core``
     - Walker credit sampled at R+4, in the first cycle of
       ``wlk_cpl_ready[0]``. A walker completion for a walk of the old state,
       offered for R+4, is taken at R+4, dropped and counted as
       WALK_DROPPED 1. The first request is on the pins in the cycle after
       R+17, the first in which a slice holds a credit. An AXI read of REQ_CAPTURED (0) and a write of
       AGE_THRESHOLD are presented in the first cycle after R.
   * - First cycle after the AXI reset
     - ``reset_axi``, all parts
     - A read or a write presented in the cycle after H, accepted at H+3 at
       the earliest, with its response, then every register read back
   * - Minimum length, alone
     - ``reset_core``, ``reset_axi``
     - 15 core resets in ``reset_core`` and 36 in the sweep, 32 AXI resets
   * - Minimum length, together
     - ``reset_axi``, second and third parts
     - 42 pairs of resets, then the reset values and counters of 0
   * - Random start state
     - ``reset_core``, ``reset_axi``, first and third parts
     - Random traffic for a random number of cycles before each reset, and
       resets inside the opening of the previous one
   * - Each cycle of a transfer between the clocks
     - ``reset_axi``, sweep
     - A read returns the count held at some edge between its address and
       its data: the count before the reset if the address was taken by
       F+3, and 0 if the data came at F+3 or later. A clear whose response
       arrived has cleared the counters, one that the AXI reset cut off has
       cleared all of them or none, and a core reset clears them in any case.
   * - No port accepts a transfer in reset
     - every run, with inputs driven in ``reset_core`` and ``reset_axi``
     - No walker completion is taken from F+2 to R+3, the AXI readies are
       low from G+2 to H+2 and from F+3 to R+3 (R+2 with the delay), and no
       AXI response is valid from G+3 to H+2. A request or walker credit
       taken during a core reset would show as a credit for an unknown tag,
       a lost request or a walk without a credit.

The reset runs take 3,265 and 26,893 ``clk`` cycles. The bench check of
``signoff run signoff/pws.toml --only bench`` reports the figure
``rtl_simulation_s`` between 3.486 and 3.957 in three runs with them, while
other jobs loaded the machine, and as 1.637 on the commit before.

The reset checks are seen to fail on the deliberate faults below.
``make reset-faults`` (``tb/reset_faults/run.sh``) copies ``rtl/``, ``tb/`` and
``design.json`` to a temporary folder outside the repository, plants the
faults in that copy, each behind a plusarg of its own name, and builds the
bench once with Verilator on two threads. The RTL and bench of the repository
are not changed. The script runs ``reset_core`` and ``reset_axi`` with the
plusargs that ``design.json`` gives them, first with every fault off, when
both must pass, and then once for each fault and run in the table. A run
named for a fault must end in BENCH FAIL with at least one ERROR line. The
script prints a line for each run and the count of runs that met their
expectation. It exits nonzero when a clean run fails, a fault is not caught,
the text of a hook does not occur exactly once in the sources, or a tool, the
build or a run fails, times out (300 s, ``RESET_FAULTS_TIMEOUT``) or ends
without a verdict. A forced expectation changes what the bench expects
instead of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Fault (plusarg)
     - Runs that must fail
     - First message
   * - ``wlk_cpl_ready`` not cleared at the reset entry, and
       ``wlk_cpl_ready[0]`` held high (``break_walker_ready``)
     - ``reset_core``
     - wlk_cpl_ready 11 at edge 2 during the core reset (R+3 is the first
       high)
   * - ``wlk_cpl_ready[0]`` rising one edge late (``break_ready_late``)
     - ``reset_core``
     - wlk_cpl_ready[0] low at edge R+3 outside reset
   * - AXI readies without the AXI entry register in their hold
       (``break_axi_early``)
     - ``reset_axi``
     - AXI ready high at clk_axi edge G+2, before H+3
   * - AXI readies without the core entry register in their hold
       (``break_core_early``)
     - ``reset_axi``
     - AXI ready high at the clk_axi edge of clk edge F+3 during the core
       reset
   * - AXI readies without the first core pipeline register in their hold
       (``break_core_late``)
     - ``reset_core``, ``reset_axi``
     - AXI ready high at the clk_axi edge of clk edge F+6 during the core
       reset, and a transfer accepted
   * - ``rvalid`` not reset by the AXI reset (``break_rvalid``)
     - ``reset_axi``
     - AXI response valid at clk_axi edge G+3 during the AXI reset
   * - Write address and data holding not reset by the AXI reset
       (``break_held``)
     - ``reset_axi``
     - AXI write to 4 not accepted
   * - ``bvalid`` also reset by the core reset (``break_bvalid_core``)
     - ``reset_axi``
     - AXI write to 0 got no response
   * - Configuration registers also reset by the core reset
       (``break_config_core``)
     - ``reset_core``
     - AXI read of 004 returned 00000204 0, expected 00000e02 0
   * - Configuration registers not reset by the AXI reset
       (``break_config_axi``)
     - ``reset_axi``
     - AXI read of 004 right after the reset returned 00000a05 0, expected
       00000204 0
   * - Counters cleared during the AXI reset (``break_counters_axi``)
     - ``reset_axi``
     - AXI read of 010 returned 00000081 0, expected 00001383 0
   * - Counters not reset by the core reset (``break_counter_reset``)
     - ``reset_core``, ``reset_axi``
     - AXI read of 010 right after the reset returned 00000834 0, expected
       00000000 0
   * - Walker completion window of the check extended to R+4, forced
       expectation (``break_walker_window``)
     - ``reset_core``
     - walker completion taken at edge 213 during the core reset (F 205,
       R 209)
   * - Requests and walker credits driven at R+1 and R+2 as well, where the
       block may take them (``break_noise_late``)
     - ``reset_core``
     - slice 2 credit with tag 212 names no waiting request
   * - Walker pool not holding its credits back after a reset with noise
       (``break_hold``)
     - ``reset_core``
     - walker credit at R+4 while the walker pool held them back
   * - Core resets of five cycles (``break_length``)
     - ``reset_core``, ``reset_axi``
     - core reset of 5 cycles applied, the minimum is 4
   * - Planned number of start states raised beyond reach, forced
       expectation (``break_plan``)
     - ``reset_core``
     - the core resets met fewer start states or first accesses than planned
   * - WALK_DROPPED expected as 2 after the old completion, forced
       expectation (``break_dropped``)
     - ``reset_core``
     - AXI read of 028 returned 00000001 0, expected 00000002 0
   * - Accesses before and after a reset expected to answer SLVERR, forced
       expectation (``break_response``)
     - ``reset_core``, ``reset_axi``
     - AXI write of 00000021 to 008 right after the reset answered 0
   * - Reset value of WEIGHTS expected as 0x205, forced expectation
       (``break_first_access``)
     - ``reset_axi``
     - AXI read of 004 right after the reset returned 00000204 0, expected
       00000205 0
   * - Counter read allowed to return only the count before the reset,
       forced expectation (``break_read_value``)
     - ``reset_axi``
     - REQ_CAPTURED read at clk edges 1503 to 1509 returned 0
   * - Clear cut off by the AXI reset allowed only to be lost, forced
       expectation (``break_cut_clear``)
     - ``reset_axi``
     - REQ_CAPTURED reads 0 after a clear cut off by the AXI reset, expected
       121 or 0
   * - Sweep transfers expected to answer SLVERR, forced expectation
       (``break_crossing_response``)
     - ``reset_axi``
     - REQ_CAPTURED read around a reset answered 0

The first message is that of the first run named. A hold of the AXI readies
that starts one ``clk`` edge late (``break_core_early``) is seen only with no
``clk_axi`` delay, so ``reset_core`` passes with it. The script runs that pair
as well and expects the pass, so that a change of either run shows.

``make reset-faults`` on commit 810334d (26 December 2026, Verilator 5.046)
gave 30 passed, 0 failed. Both clean runs passed, the 27 runs named in the
table failed with their faults, and ``reset_core`` passed with
``break_core_early``. It took 165 s of wall time, 137 s of them for the build,
and its largest process (the C++ compiler) took 0.90 GB. With the hook of
``break_axi_early`` made ineffective by an uncommitted change of
``tb/reset_faults/faults.py`` on commit 396ea8d, the script reported that
``reset_axi`` passed with that fault, ended with 29 passed, 1 failed and
exited nonzero. The bench
does not build with Verilator 5.032 of Debian, which reports LIFETIME errors
in ``pws_tb.sv``.

The following are not checked. That the selector uses the reset values of
the weights and the age threshold after G+2 is not seen, because the bench
does not predict the order of issue. The TLB request and walker credit ports
have no ready, so a transfer taken during a core reset is seen only by its
effects. The sweep runs with the traffic stopped, and resets during traffic
are covered by the other parts. That the first AXI transfer after the AXI
reset is taken exactly at H+3 is not required, as the specification gives
H+3 as the earliest edge. In the release run r12 the sign-off command's
netlist runs passed ``reset_core`` and ``reset_axi`` with the zero-delay
``clk_axi`` on the synthesized and on the final netlist, each from three
random starts and from all ones.

Mutants
-------

The mutants check of the sign-off command inverts or sticks single bits of the
RTL and runs the bench on each. The results below are from
``signoff run signoff/pws.toml --only mutants -j 2``, run on commit a33f024
before the ``match`` run was added, on commit f516287 with it, and on commit
0f8fd62 with the extended reset runs (there together with coverage, which
gave 840 of 840 lines and 283 of 283 branches).

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 24 24

   * - Draw
     - Bar
     - a33f024
     - f516287
     - 0f8fd62
   * - over all modules
     - 26 of 30
     - 27 of 30
     - 29 of 30
     - 29 of 30
   * - in control logic
     - 14 of 20
     - 18 of 20
     - 19 of 20
     - 19 of 20
   * - survivors
     -
     - 0, 16, 28, 93, 103
     - 28 and 93, both equivalent as given below
     - 28 and 93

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
