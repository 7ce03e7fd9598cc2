Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case, and the plan was
changed where the case held. A second review of the refined
micro-architecture, made in the same way, gave the cases S1 to S3. High
severity means a lost request, slot or credit, a broken latency bound or a
missed target. Medium means a fault that shows at integration, in the layout
or only in verification. The last column names the test or run that covers
each case.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With forwarding keyed on the line, a request that reads a set in the
       cycle in which the request ahead creates a group there (another line)
       gets an undefined word. It then joins the wrong group or overwrites the
       new entry.
     - high
     - Forwarding keyed on the set, the written entry and valid bit replacing
       the read way.
     - pipeline model, ``+test=random``, ``+test=close_window``
   * - R2
     - A close reads tail and count at the edge at which a join one cycle
       ahead writes them. The joined member is never drained and its slot is
       lost, and after 16 losses the slice's partition is full for good.
     - high
     - The close runs in a reserved pipeline slot and takes part in the
       set-keyed forwarding.
     - pipeline model, ``+test=close_window``
   * - R3
     - The reset pipeline kept the ingress in reset after ``rst_n`` rose, so a
       request or a walker credit sent at once was lost, and the ports went on
       accepting for two cycles after ``rst_n`` fell.
     - high
     - The block opens its links itself (initial TLB credits, walker credits
       only while ``wlk_cpl_ready[0]`` is high), and the port flip-flops take
       the reset from the entry register.
     - ``+test=reset_core``, ``+test=reset_axi``
   * - R4
     - After a core reset with walks in flight, a new group reuses an old
       head slot and takes the old walk's completion as its own.
     - high
     - Slices and walker pool drop their requests and walks with ``rst_n``,
       and a completion whose head slot is not in a walk is dropped and
       counted.
     - ``+test=reset_core``
   * - R5
     - ``wlk_cpl_ready[1]`` fell only after a first member had waited, so
       conflicting pairs kept arriving and the last first member took 8 to 10
       cycles.
     - high
     - The ready is computed in the arrival cycle from both ports' bank and
       slice fields and the hold, so no first member is more than one cycle
       late.
     - ``+test=cpl_conflict``
   * - R6
     - First members shared the drain register, and a drained member that
       lost its slice port every cycle held up a first member of its bank for
       over 100 cycles.
     - high
     - A first-member register in each bank, apart from the drain and with
       priority at the crossbar.
     - ``+test=drain_flood``
   * - R7
     - One drain register per bank made the completion crossbar head-of-line
       blocked, near 4.95 completions a cycle against the five needed.
     - high
     - A two-entry drain buffer per bank and a two-iteration match.
     - ``+test=workload``
   * - R8
     - Matching and the request data select in one cycle need about 1,015 ps
       of the 1,025 ps left at the slow corner, and the close reservation from
       the east edge adds about 100 ps.
     - high
     - The match is registered at capture and the data are selected in the
       next cycle. The close reservation is registered beside the allocator.
     - placed timing run
   * - R9
     - The cell estimate left out most of the flip-flop storage, which brings
       the block near 62,000 cells at ``WINDOW_DEPTH`` 4, and the tie cells
       of 1,536 write-mask pins.
     - high
     - Ready queues cut to 8 entries and one tie cell per macro. The count
       was measured at ``WINDOW_DEPTH`` 4 and 2, ``WINDOW_DEPTH`` was set to
       2, and the planned size was corrected to the synthesized count.
     - runs r01 and r02
   * - R10
     - ``clk_axi`` comes from the top's divider and lags ``clk`` at the pins,
       so crossings closed against zero offset miss hold at the top.
     - medium
     - An arrival window of 0 to 120 ps for ``clk_axi`` at every corner,
       given to the SDC as added uncertainty on the crossings, against
       setup from ``clk_axi`` to ``clk`` and hold from ``clk`` to ``clk_axi``.
     - placed timing run
   * - R11
     - South-bank macros turned by 90 degrees put their M4 pins in a row too
       tight to reach and their straps parallel to the M5 straps.
     - medium
     - Macros are placed R0 or MY only, and the south banks face their pins
       into the channels.
     - floorplan check in CI
   * - R12
     - The request bound shows at the ports only when a close falls near the
       request, so most requests of a run go unchecked.
     - medium
     - One run closes each group in the first cycle after its newest member's
       bound, and an RTL assertion checks each update.
     - ``+test=sharp``, RTL assertion on the C4 update
   * - R13
     - Counted from the port register, three slices that target one bank
       already overrun the six-cycle request bound.
     - high
     - Capture is defined as leaving the ingress queue and is shown by the
       credit tag. An uncontended request still meets the bound from its port
       register.
     - ``+test=workload``, ``+test=random``
   * - S1
     - A bank closes a group while its drain is still busy with an earlier
       one, and the new group's tail and count have nowhere to wait. Its
       members are lost or the bank pipeline stalls.
     - high
     - A closed-group queue per bank, with its credit taken at issue so that
       it never overflows.
     - ``+test=closed_flood``
   * - S2
     - A RETRY was sent to its slice port at its update. When a first member
       or a drained member took that port in the same cycle, the RETRY had no
       place to wait and was lost with its slot.
     - high
     - A retry stack linked through the RETRY's own slot. The drain takes
       the whole stack in one step and drains it like a closed group.
     - ``+test=retry``
   * - S3
     - The initial credits were granted as soon as the block left reset. A
       slice that left its own reset later missed them and never sent a
       request.
     - high
     - The grant falls at fixed edges after reset, and every slice must count
       credits from the first of them.
     - ``+test=reset_core``
