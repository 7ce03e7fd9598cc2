Page-walk request scheduler
===========================

The page-walk request scheduler (``pws``) collects the page-table walk
requests of eight L2 TLB slices, gathers the requests that need the same leaf
page-table line into one group, issues one walk per group to the walker pool
and returns the result of the walk to every member of the group. It is a flat
ASAP7 block of standard cells and 24 SRAM macros, clocked at 900 MHz, and its
size is given in section Sizes and margins. The chip carries two copies, one
in each die half.

A request is hashed on its context and leaf line to one of eight banks. Each
bank holds a two-way grouping table keyed by line and a walk queue in which
the members of a group form a linked list. A request to a line that is already
pending joins its group. The oldest ready groups of each bank form a window,
from which a global selector issues up to two groups a cycle to the walker
pool. It prefers groups under a recently walked leaf page, for DRAM row hits,
or directory, for walk-cache hits, and an age threshold overrides the
preference. When a walk completes, its bank sends the first member straight to
its slice and then drains the other members through a completion crossbar.

Peak intake is eight requests a cycle, at most one per slice and one per bank.
On an evenly hashed workload with four requests per line (each new line drawn
at random, so that its bank and set are what the hash gives, with 12 lines in
use and walks of 20 to 80 cycles) the block must sustain at least five
accepted requests a cycle, which the testbench's workload run reports as
``FIGURE requests_per_cycle``.

The ports, the formats seen at them and the outcome wherever requests meet are
given in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Unit
     - Copies
     - Place
     - Function
   * - ``pws_ingress``
     - 8
     - north
     - credit receiver, six-entry ingress queue, bank and set hash
   * - ``pws_req_alloc``
     - 1
     - north
     - matches queued requests to banks, initial credit grant
   * - ``pws_req_xbar``
     - 1
     - north
     - 8x8 request crossbar and the banks' launch registers
   * - ``pws_bank``
     - 8
     - ring
     - grouping table, walk queue, ready queue and window, close, drain
   * - ``pws_selector``
     - 1
     - centre
     - issue history, two grants a cycle, walker credits
   * - ``pws_walker_if``
     - 1
     - east
     - walker ports, completion routing and hold
   * - ``pws_cpl_xbar``
     - 1
     - north
     - 8x8 completion crossbar and the completion port registers
   * - ``pws_axi_regs``
     - 1
     - west
     - AXI4-Lite slave, weights, age threshold, control
   * - ``pws_counters``
     - 1
     - west
     - event counters
   * - ``pws_sram_64x64``, ``pws_sram_128x64``
     - 16, 8
     - ring
     - wrappers of ``fakeregfile_64x64`` and ``fakeregfile_128x64``
   * - ``pws_clock_gate``
     - many
     -
     - wrapper of ``ICGx1_ASAP7_75t_L``

The sizing parameter ``WINDOW_DEPTH`` is the number of window entries per
bank, and its value is set in section Sizes and margins.

Request path
------------

Each slice port has a six-entry ingress queue whose entries are the port
registers. The ingress computes the bank and set of a request from the pins
(section Hash) and stores them in the entry. The request allocator sees all
valid entries of all queues and runs two iterations of round-robin matching,
with at most one request per bank and one per port a cycle. Within a port it
offers the oldest entry for each bank, which keeps the order of requests from
one slice to one bank. A bank is offered no request in a cycle in which any of
the following holds:

- its pipeline slot is reserved for a close,
- it has no ready credit, that is no free ready-queue place after the requests
  already in flight,
- the requesting slice has no partition credit, that is no free slot in its
  partition of the bank's walk queue after the grants in flight.

The allocator registers only the match. The request data are selected in the
next cycle, because matching and selection together do not fit one cycle at
the slow corner. Registering the match is the capture, and in the next cycle
the slice port returns a credit with the captured request's tag. Edges of a
request are named after its capture edge C0.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - A
     - request written into a free entry of its ingress queue
   * - C0
     - match registered (capture), entry released, credit and tag loaded
   * - C1
     - request and set selected into the bank's launch register in the
       north strip
   * - C2
     - bank input register, after one crossbar stage
   * - C3
     - both grouping ways read at the set
   * - C4
     - tags compared with forwarding, grouping entry and walk-queue slot
       written, valid bit and ready queue updated (the update)

A request that reaches an idle port for an idle bank is captured in the cycle
after it is written, and its update then also lands within six cycles of its
arrival. The request path keeps a single crossbar stage for this reason. The
edges seen at the ports are given in the interface specification, section
Latency. An assertion in the bank checks that every update lands at C4 of its
capture.

At C4 a request has one of three outcomes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Outcome
     - Condition and action
   * - JOIN
     - One way holds the line with its valid bit set. The new slot's
       ``prev`` takes the old tail, and the entry takes the new slot as its
       tail and the count plus one.
   * - CREATE
     - No way holds the line and a way is free. The entry becomes
       ``{tag, head = tail = slot, count = 1, created = now}``, its valid bit
       is set and the group enters the bank's ready queue.
   * - RETRY
     - Both ways hold other lines. The slot is written with ``prev``
       pointing at the top of the bank's retry stack and becomes its new top.
       Nothing else changes, and the request is later returned with status
       RETRY (section Drain).

The operation one cycle ahead writes its set at the edge at which the next
operation reads it, and the macro then returns an undefined word. Forwarding
is therefore keyed on the set, not the line. When the operation at C4, a
request or a close, writes set S at the edge at which the operation behind it
reads S, the written entry and valid bit replace that way's read data before
the compare and the choice of way. Back-to-back requests to one line merge
without a stall, two requests to one set with different lines take different
ways, a close sees the member that joined one cycle ahead of it, and a request
one cycle behind a close finds the line free.

Completion path
---------------

A group is named by its bank and head slot, ``{bank[2:0], slice[2:0],
index[3:0]}``, which stays unique while the group lives. The walker returns
that name with its status. The bank thus reads the first member without a
grouping lookup, and the first member's slice is known on arrival. Edges of a
completion are named after the edge E1 at which it is transferred.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - E1
     - walker port register
   * - E2
     - bank completion input register, close reservation registered in the
       allocator
   * - E3
     - in-walk bit of the head slot checked and cleared, walk-queue read of
       the head slot
   * - E4
     - first member in the bank's first-member register, head slot freed
   * - E5
     - completion port register of the first member's slice, close enters
       the bank pipeline at C2 with the head's set and way
   * - E6
     - close reads the grouping set (its C3)
   * - E7
     - close at C4 reads tail and count with forwarding, clears the valid
       bit and queues the closed group

The walker interface delivers at most one completion to a bank and one to a
head slice in a cycle. A completion that conflicts with another is held for
one cycle, and its steps from E2 on move one cycle later. ``wlk_cpl_ready[1]``
is lowered after a conflict so that no completion is held twice and none is
more than one cycle late, by the rule given in the interface specification,
section Walker completions. The first-member register is separate from the
drain and has priority at the crossbar. A member that waits for its port
cannot hold up a first member.

If the in-walk bit of the head slot is clear at E3, the completion is dropped
and counted, and nothing else happens. Such a completion is expected only for
a walk issued before a core reset.

The close
~~~~~~~~~

Because the allocator captures no request for the bank at E3, the pipeline
slot with C2 at E5, C3 at E6 and C4 at E7 is empty, and the close uses it. A
dropped completion leaves that slot empty. The close takes part in the
set-keyed forwarding like a request. A request whose update lands at or before
E6 is therefore a member of the closing group, and a request whose update
lands after E7 finds the line free and starts a new group. The outcome for a
request captured in each cycle around a close is tabulated in the interface
specification, section Requests around a close.

A group of more than one member is queued for the drain as
``{tail, count - 1, status}``. A one-member group is not queued, because its
only member went out as the first member.

Issue path
----------

Each bank keeps its ready groups in creation order in a collapsing queue of 8
entries. An entry holds ``{head[6:0], ctx[7:0], vpn[35:3], created[9:0],
old}``, and the oldest ``WINDOW_DEPTH`` entries form the bank's window. A
10-bit cycle counter ``now`` runs in each bank, the age of an entry is ``now -
created`` modulo 1024, and ``old`` is set once the age exceeds AGE_THRESHOLD
and stays set.

The selector keeps the leaf pages ``{ctx, vpn[35:9]}`` of the last eight
walker requests, taken from the walker request port registers, and broadcasts
them with their valid bits. Of two requests in one cycle, the one on port 1
counts as the older. A directory match compares the top 26 bits,
``{ctx, vpn[35:18]}``. Each bank registers, for each window entry, a leaf
match and a directory match against the history and forms a 16-bit key.

.. code-block:: text

   score = LEAF_WEIGHT * leaf_match + DIR_WEIGHT * dir_match
   key   = {old, old ? 5'd0 : score[4:0], age[9:0]}

Each bank presents one registered candidate: of its window entries with the
highest ``{old, score}``, the oldest, with its key. A bank without a closed-group credit presents
none. The selector grants up to two banks a cycle, the two highest keys with
ties broken by a rotating bank order, each on a walker port for which it holds
a walker credit. It keeps an 8-bit credit counter per walker port, which
counts up for each credit pulse from the walker pool and down for each grant.
The selector masks a bank for one cycle after granting it, because the bank's
candidate at that time is stale.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - S1
     - grant registered in the selector
   * - S2
     - bank removes the window entry, registers the walker request, sets the
       in-walk bit of the head slot, takes a closed-group credit and returns
       a ready credit
   * - S3
     - walker request port register loaded

A grant at S1 sees every change of the windows, the history, the old bits and
the configuration made at or before edge S1-3.

Drain
-----

Each bank keeps a closed-group queue of 16 entries, each holding ``{tail[6:0],
remaining[7:0], status[1:0]}``, and a closed-group credit counter that starts
at the queue size after reset. A credit is taken when a group is issued (S2).
It is returned at the close when the group has a single member, and otherwise
at the edge at which the drain launches the walk-queue read of the group's last
member. A group is issued only against a credit, which guarantees a free entry
at its close. A group that is waiting for a credit stays in the ready queue and
can still be joined.

A RETRY request waits on its bank's retry stack, which is linked through the
``prev`` fields of the walk queue. At C4 the RETRY's slot is written with
``prev`` naming the top of the stack and becomes the new top. The top and an
8-bit count are kept in flip-flops. A RETRY thus needs no storage beyond its
own slot, which its partition credit reserved at capture, and it can wait for
as long as its completion port is taken.

The drain has two chains, one for the closed group at the front of the queue
and one for a batch of RETRY requests. It reads one member a cycle from the
walk queue into a two-entry drain buffer, whenever the first-member read
leaves the read port free and the buffer has room. The two chains take turns
when both have members waiting. Each chain follows ``prev`` from the slot it
started at, and the next address comes straight from the read data, so reads
of one chain can follow each other in consecutive cycles.

- A closed group is drained from its tail, exactly ``remaining`` members,
  since the head went out as the first member.
- The retry chain takes the whole retry stack in one step. At an edge at which
  the retry chain is idle, or launches the read of the last member of its
  batch, and the stack is not empty, the top and the count are copied into the
  chain and the stack becomes empty. The batch is drained from that top,
  exactly count members, each with status RETRY. RETRY requests that land
  later start a fresh stack.
- A RETRY that lands at the edge at which the stack is taken is not part of the
  batch. It becomes the only member of the new stack, with a count of 1, and
  its ``prev``, which names the top of the batch, is never followed.

The order of the members after the first is free.

The completion crossbar gives each first member its slice port, since the
walker interface delivers first members to distinct slices. It then matches
the banks' drain-buffer entries to the remaining ports in two round-robin
iterations, at most one drain entry per bank a cycle. A member's slot is freed
when the crossbar takes it, and a bank frees up to two slots a cycle. A single
drain register per bank would be blocked whenever its member's port is taken,
and that head-of-line blocking caps the crossbar near 4.95 completions a
cycle, below the five that the sustained intake needs.

Memories
--------

Each bank has three macros, 24 in all.

.. list-table::
   :header-rows: 1
   :widths: 18 20 27 35

   * - Structure
     - Macro
     - Organization
     - Entry
   * - grouping table
     - two ``fakeregfile_64x64``, one per way
     - 64 sets of two ways
     - ``{tag[31:0], head[6:0], tail[6:0], count[7:0], created[9:0]}``
   * - walk queue
     - one ``fakeregfile_128x64``
     - 128 slots in eight partitions of 16, one per slice, slot number
       ``{slice[2:0], index[3:0]}``
     - ``{request[53:0], prev[6:0], way, spare[1:0]}``

The macros power up with random contents, and the valid bits are kept in
flip-flops: one valid bit per grouping entry, one allocated bit per slot and
one in-walk bit per slot. Both clock pins of each macro take ``clk``, and the
write mask is tied high through one tie cell per macro. A read and a write of
one address at one edge return an undefined word, and the simulation models of
the macros return neither the old nor the new data in that case.

Hash
----

Because the hash is invertible, the grouping table stores only 32 tag bits.
With

.. code-block:: text

   rest = {ctx, vpn[35:12]}

   f(rest) = rest[2:0]   ^ rest[5:3]   ^ rest[8:6]   ^ rest[11:9]  ^ rest[14:12]
           ^ rest[17:15] ^ rest[20:18] ^ rest[23:21] ^ rest[26:24] ^ rest[29:27]
           ^ {1'b0, rest[31:30]}

   g(rest) = rest[5:0] ^ rest[11:6] ^ rest[17:12] ^ rest[23:18] ^ rest[29:24]
           ^ {4'b0, rest[31:30]}

the bank is ``vpn[5:3] ^ f(rest)``, the set is ``vpn[11:6] ^ g(rest)`` and the
tag is ``rest``. The line ``{ctx, vpn[35:3]}`` is recovered from bank, set and
tag. The functions are ``hash_bank`` and ``hash_set`` of ``pws_pkg``.

Protocol decisions
------------------

Two Murphi models check the grouping protocol of one bank (``make model``).
One models the messages between slices, bank and walker pool, and the other
models the bank pipeline edge by edge with its tables, forwarding and the
close. They check slot ownership, that every request completes exactly once
with its own group's status, that the first requester completes first, the
conservation of credits, and freedom from deadlock. Their sizes, results,
counterexamples and what they leave out are given in Grouping protocol models.
The protocol rests on the following decisions, which the models check.

- Forwarding is keyed on the set, because a macro read at the edge of a write
  to the same word is undefined, and keying on the line lets a request to
  another line of the set take a stale or occupied way.
- Only the way written at an edge reads undefined at that edge. The other way
  of the set is read normally, and forwarding replaces the written way only.
- The valid bits are sampled with the macro read and forwarded with the word,
  so a way's valid bit and entry always come from the same edge.
- A request's slot can be any free slot of its slice's partition, and a new
  group can take either free way, because nothing depends on the choice before
  the outcome is decided at C4.
- The close runs through the request pipeline in a slot that the allocator
  keeps free. The same forwarding orders it against requests, so it cannot
  miss a member that joined one cycle ahead. A request captured at or before
  E2 joins the closing group, none is captured at E3, and one captured at or
  after E4 starts a new group (interface specification, section Requests
  around a close).
- The head slot is freed at E4, three cycles before the close, so the second
  member's ``prev`` names a slot that may already be reused. The drain takes
  exactly ``count - 1`` members from the tail and never follows the last
  member's ``prev``.
- The ready credit is taken at capture and returned at C4 for a join or a
  RETRY, and at issue for a new group.
- The closed-group credit is taken at issue, not at the close, and returned as
  given in section Drain. A walk can then only complete into a bank that has
  room to keep the closed group until the drain reaches it.
- RETRY requests wait on a retry stack in their own slots and do not need a
  free completion port at C4.
- The in-walk check protects only slots that are not in a walk, because a
  stale completion for a slot that heads a new group cannot be told apart from
  that group's own. The walker pool must therefore drop its walks with
  ``rst_n``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns
     - core, TLB and walker ports, one eighth of the 7.2 Gb/s pin rate of
       the page-table DRAM
   * - ``clk_axi``
     - 2.222 ns
     - AXI4-Lite port and configuration registers

``clk_axi`` is divided from ``clk`` by the top's clock divider, and its rising
edges follow every other rising edge of ``clk``. The two clocks are
synchronous and the paths between them are timed as ordinary paths. The
divider's register makes ``clk_axi`` reach its pin later than ``clk``, so
``clk_axi`` may arrive from 0 to 120 ps after ``clk`` at every corner. The
lag is the same at both ends of a path within ``clk_axi``, the AXI ports
included, since the outside AXI logic runs on the same divided clock. The SDC
therefore gives the window on the crossings alone, as 120 ps of added setup
uncertainty from ``clk_axi`` to ``clk`` and 120 ps of added hold uncertainty
from ``clk`` to ``clk_axi``. A source latency window would also land on the
AXI ports' own paths, which see no such offset. No clock is
asynchronous and the block has no synchronizer. Both clock trees are built to
one insertion delay, which leaves the window as the only offset between the
clocks inside the block.

The modes are ``func`` and ``shift``. In ``shift`` the tester drives ``clk``
and ``clk_axi`` at 100 MHz (10 ns) and holds ``scan_en`` high. All clock gates
take ``scan_en`` on their test enable. The design has full scan in 16 chains,
which are stitched after synthesis.

Resets
------

Both resets are synchronous and active low, and each flip-flop has a
synchronous reset or none. Below, F is the first ``clk`` edge that samples
``rst_n`` low and R the first that samples it high again. G and H are the same
edges of ``axi_rst_n`` on ``clk_axi``, and G+1 is the next ``clk_axi`` edge. A
``clk_axi`` edge named after F or R is the one that falls on that ``clk`` edge.

Core reset
~~~~~~~~~~

``rst_n`` enters through a register on ``clk`` and reaches the core through
two pipeline registers. The port-side flip-flops take the reset from the entry
register. These are ``tlb_req_credit``, ``tlb_req_credit_tag``,
``tlb_cpl_valid``, ``wlk_req_valid``, ``wlk_cpl_ready`` and the ingress queue
valid bits. They are low from edge F+1, and the ports ignore every request,
walker credit and walker completion sampled from F+1 to R. The core logic is
reset at the edges from F+3 to R+2 and runs from R+3.

A core reset alone discards every request in the block, empties the issue
history and clears the counters. The configuration registers keep their values. The TLB slices and
the walker pool are reset with ``rst_n`` and drop all outstanding requests and
walks.

The AXI slave takes the core reset from the entry register and the first
pipeline register, one and two stages ahead of the core. It samples them
asserted at the ``clk_axi`` edges from F+1 to R+1 and loads ``awready``,
``wready`` and ``arready`` low at each, so the readies are low at every
``clk_axi`` edge from F+3 to R+3, and no transfer is accepted while the core
logic is in reset. The earlier stages are used because a ready register loaded
at the first edge of the core reset would be low only from the next
``clk_axi`` edge.

After the reset the block opens its links itself.

- Both bits of ``wlk_cpl_ready`` rise at edge R+3. The walker pool sends walker credits
  only while ``wlk_cpl_ready[0]`` is high, and the block holds no walker
  credit before.
- ``tlb_req_credit`` is high, with tag 0, on all slices in the six cycles that
  begin at edges R+16 to R+21. Every slice must count credits from edge R+16
  on, so it must have left its own reset by then.
- No request is captured before edge R+22. A capture loads the same credit bit
  as the initial grant, and a capture at one of the edges from R+16 to R+21
  would merge its credit with an initial one.

``rst_n`` must be held low for at least four ``clk`` cycles (two ``clk_axi``
cycles), the length at which the testbench applies it. The block itself needs
three, so that the core is first reset no later than edge R: the port-side
flip-flops leave reset at edge R+1 and load from the core's state, which after
a shorter reset would still hold the discarded traffic.

AXI reset
~~~~~~~~~

``axi_rst_n`` enters through a register on ``clk_axi`` and one pipeline
register. The AXI slave and the configuration registers are reset at the
``clk_axi`` edges from G+2 to H+1. The configuration registers then hold their
reset values, ``bvalid`` and ``rvalid`` are low, and a transfer in progress
ends without a response. A write whose address and data were both transferred
before the reset still takes effect. The readies also take the reset from the entry
register, so no transfer is accepted from edge G+2 to H+2, and the first
transfer is accepted at edge H+3 at the earliest. An AXI reset alone leaves
traffic running, and after edge G+2 the selector uses the reset values of the
weights and the age threshold. The AXI master must follow the AXI reset rule
and hold its valids low while it samples ``axi_rst_n`` low.

``axi_rst_n`` must be held low for at least three ``clk_axi`` cycles. The
slave takes the reset two edges after the pin, while the master drops its
valids at the first. Three cycles hold the slave in reset at two edges at
which the master's valids are still low, so no transfer is accepted as the
slave enters or leaves reset.

Resets of both domains may overlap in any order, and each then acts as stated
above. The AXI port accepts no transfer while either holds it closed.

Floorplan and clocking
----------------------

The outline is a 1.2:1 rectangle. Its core is sized so that the cells and
macros at ``WINDOW_DEPTH`` 2, after the scan swap (section Sizes and margins),
fill 48% of it at the start. The core is rounded to whole rows and sites, and
the die adds a margin of 2.16 um on each side.

The RTL is frozen at commit 425eb5f, the last commit that changed ``rtl/``.
The outline was computed from the frozen RTL's first synthesis (run r02),
whose cells and macros cover 22,492.3 um2 after the scan swap, and it is fixed
in the floorplan script. Later RTL changes need a reason from a report, a
review or a failing test, and leave the outline as it is.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Outline
     - Fixed at RTL freeze
   * - die
     - 241.866 um by 201.690 um (48,782 um2), aspect 1.199
   * - core
     - 237.546 um by 197.370 um (46,884.5 um2)
   * - utilization at the start
     - 47.97%

The ingress queues, the allocator, the request crossbar and the completion
port registers form a strip under the north edge in slice order. The banks are
ringed around the centre, three along the west edge, two along the south edge
and three along the east edge, numbered clockwise from the north-west. The
selector sits at the centre, the walker interface at mid-height on the east
edge, and the AXI registers and counters at the west edge.

Each bank's three macros stand side by side in a row at the die edge behind
the bank's logic, about 29 um by 34 um with their channels. The macro pins are
all on the left edge on M4, which is horizontal. The macros are therefore
placed R0 or MY only and are not turned by 90 degrees. West and east banks
face their pins toward their logic, and the south banks face them into the
pin-access channels between neighbouring macros. The east macro row leaves a
gap at the walker pins.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Order
   * - north
     - TLB request and completion, 696 pins
     - slice order, slice 0 at the west end
   * - east
     - walker request and completion, 134 pins
     - port order, facing the walker unit
   * - west
     - AXI4-Lite, clocks, resets and scan, 143 pins
     -

Signals route on M1 to M7. The crossbars and the window buses cross the die on
M5 to M7 and may pass over the macros, which block M1 to M4. Every third M7
track, counted from the block's M7 track origin with an index divisible by
three, belongs to the die-crossing fabric of the top. The flow removes those
tracks from routing, and no block shape, signal or supply, overlaps them.

The power grid has M1 and M2 rails, M5 and M6 straps, and minimum-width M7
straps on the two free tracks between reserved ones, which carry the block's
supply pins. At the M7 pitch of 0.064 um, reserved tracks leave 0.16 um
between their wires, and the next legal M7 width (0.16 um) cannot keep its
spacing there. Static IR drop must stay within 3% of 0.63 V (18.9 mV) on each
rail at the slow corner, with 2 mW for each macro.

Sizes and margins
-----------------

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold
also at the fast corner. The macros have typical-only abstract views and take
a further 10% derate, and the figures that rest on them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - ``clk`` period
     - 1,111 ps
   * - setup uncertainty (hold 8 ps)
     - 35 ps
   * - left for a register-to-register path
     - 1,076 ps
   * - left after the 5% derate
     - about 1,025 ps
   * - macro read, 218 ps typical with 10% derate
     - about 240 ps (estimate)
   * - macro setup, 50 ps typical with 10% derate
     - about 55 ps (estimate)
   * - macro hold, 50 ps typical with 10% derate
     - about 55 ps (estimate)

The bank's compare cycle from C3 to C4 starts with a macro read and ends in a
macro write, which leaves about 730 ps (estimate) for the compare, forwarding
and choice of way. The critical paths are expected in the allocator's match,
the selector's choice of two from eight candidates and the bank's compare and
forward. The close reservation crosses from the east edge to the allocator in
a cycle of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Port group
     - Clock
     - External delay
     - Left for the block
   * - TLB, ``rst_n``
     - ``clk``
     - 500 ps
     - 576 ps
   * - walker
     - ``clk``
     - 390 ps
     - 686 ps
   * - AXI4-Lite, ``axi_rst_n``
     - ``clk_axi``
     - 1,000 ps
     - 1,187 ps
   * - scan, in ``shift``
     - 10 ns
     - 2,500 ps
     - 7,465 ps

Each figure is the period less the external delay and the setup uncertainty,
the same for inputs and outputs. All ports are registered at their edge. Paths
from ``clk_axi`` to ``clk`` lose up to 120 ps of setup time to the arrival
window of ``clk_axi``, and paths from ``clk`` to ``clk_axi`` need up to 120 ps
more hold time.

At five requests a cycle and four requests per line, about 1.25 groups are
issued a cycle against two walker ports. With the testbench's walks of 20 to
80 cycles, a bank holds about 5 to 14 groups between issue and the end of
their drain, within its 16 closed-group credits, and a walk-queue partition
holds about 5 of its 16 slots. About 1 to 1.5% of requests find their set full
and are returned with RETRY. These figures are estimates from the workload's
rates.

The block was synthesized at two window depths.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run r01, ``WINDOW_DEPTH`` 4
     - Run r02, ``WINDOW_DEPTH`` 2
   * - cells, the 24 macros included
     - 123,036
     - 114,159
   * - flip-flops
     - 18,871
     - 18,823
   * - clock gates
     - 284
     - not reported
   * - area of cells and macros
     - 22,108 um2
     - 21,120 um2
   * - area after the scan swap
     - 23,606 um2
     - 22,492 um2

``WINDOW_DEPTH`` is set to 2, the accepted depth (2 to 6) nearest the planned
size. With the banks of new lines dealt evenly, the workload run gave the
same throughput at both depths (runs r01 and r02). Only the
ready queues, windows and history compare shrink, to 31,473 cells for the
eight banks. The planned size of about 49,000 cells is corrected to the
synthesized count at depth 2, because the function is neither padded nor cut
to meet a size. As placed, with tie cells and hold-repair buffers and without
tap and filler cells, the block holds 124,832 standard cells and the 24 macros
(run r20). SLVT cells are at most 35% of all cells.

The banks hold about 70% of the cells. The first synthesis divides the block
as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part, run r01
     - Cells
   * - drain and closed-group queue, per bank
     - 2,700
   * - ready queue, window and history compare, per bank
     - 5,000
   * - request pipeline, per bank
     - 3,100
   * - ingress queues, eight
     - 11,300
   * - request allocator
     - 6,300
   * - request crossbar
     - 7,000
   * - completion crossbar
     - 4,800
   * - selector
     - 3,000
   * - walker interface
     - 1,300
   * - event counters
     - 1,600
   * - AXI registers
     - 800

The planned size was low for three reasons. Every state bit is held in a
flip-flop, and because ASAP7 has no flip-flop with an enable, each bit costs a
scan flip-flop and at least one select cell. The valid, allocated and in-walk
bits alone are 384 a bank. The closed-group queues came with the second design
review (case S1) and were not in the planned size. The history compare
matches each window entry against eight leaf pages and costs about 1,800 cells
a bank at depth 4.

Registers
---------

The AXI4-Lite registers (weights, age threshold, control and counters) are
listed in the interface specification, section Registers.
