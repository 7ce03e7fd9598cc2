Interface specification
=======================

The page-walk request scheduler connects to eight L2 TLB slices on its north
edge, to the walker pool on its east edge and to an AXI4-Lite master on its
west edge. All ports except the AXI4-Lite port are synchronous to ``clk``.
Per-slice and per-port signals are packed vectors with slice or port 0 in the
lowest bits. Edges are rising edges of ``clk`` and carry the names of the
specification (A and C0 to C4 for a request, E1 to E7 for a walker
completion). A value on an input in the cycle before edge X is sampled at X,
and a value loaded into an output register at edge X is on the pin in the
cycle that follows X. Clocks, modes and resets are described in the
specification, sections Clocks and modes and Resets.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``clk_axi``
     - in
     - 1
     -
     - AXI clock, divided from ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``clk_axi``
     - AXI and configuration reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable and test enable of the clock gates, low in
       ``func``
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs, connected when the chains are stitched
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low until the chains are stitched
   * - ``tlb_req_valid``
     - in
     - 8
     - ``clk``
     - request from slice s in bit s
   * - ``tlb_req_data``
     - in
     - 432
     - ``clk``
     - request of slice s in bits 54s+53 to 54s
   * - ``tlb_req_credit``
     - out
     - 8
     - ``clk``
     - one credit to slice s in bit s
   * - ``tlb_req_credit_tag``
     - out
     - 64
     - ``clk``
     - tag of the request captured for slice s in bits 8s+7 to 8s
   * - ``tlb_cpl_valid``
     - out
     - 8
     - ``clk``
     - completion to slice s in bit s
   * - ``tlb_cpl_data``
     - out
     - 176
     - ``clk``
     - completion to slice s in bits 22s+21 to 22s
   * - ``wlk_req_valid``
     - out
     - 2
     - ``clk``
     - walker request on port p in bit p
   * - ``wlk_req_data``
     - out
     - 102
     - ``clk``
     - walker request of port p in bits 51p+50 to 51p
   * - ``wlk_req_credit``
     - in
     - 2
     - ``clk``
     - one walker credit for port p in bit p
   * - ``wlk_cpl_valid``
     - in
     - 2
     - ``clk``
     - walker completion on port p in bit p
   * - ``wlk_cpl_data``
     - in
     - 24
     - ``clk``
     - walker completion of port p in bits 12p+11 to 12p
   * - ``wlk_cpl_ready``
     - out
     - 2
     - ``clk``
     - the block takes a completion on port p
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - ``clk_axi``
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - ``clk_axi``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - ``clk_axi``
     - byte strobes of the write data
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``clk_axi``
     - write response
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - ``clk_axi``
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - ``clk_axi``
     - read data
   * - ``axi_rresp``
     - out
     - 2
     - ``clk_axi``
     - read response

The AXI4-Lite port has no protection signals. All outputs on ``clk`` except
``scan_out`` come straight from flip-flops.

Formats
-------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Field
     - Bits
     - Meaning
   * - **TLB request**
     - 53:0
     -
   * - ``access``
     - 53:52
     - access type, kept with the request and not interpreted
   * - ``tag``
     - 51:44
     - the slice's tag, returned in the credit and the completion
   * - ``ctx``
     - 43:36
     - context
   * - ``vpn``
     - 35:0
     - virtual page number, leaf line ``{ctx, vpn[35:3]}``
   * - **TLB completion**
     - 21:0
     -
   * - ``status``
     - 21:19
     - see the status table below
   * - ``vpn``
     - 18:16
     - ``vpn[2:0]`` of the member's own request
   * - ``ctx``
     - 15:8
     - context of the member's own request
   * - ``tag``
     - 7:0
     - tag of the member's own request
   * - **Walker request**
     - 50:0
     -
   * - ``line``
     - 50:18
     - ``vpn[35:3]`` of the group's head request
   * - ``ctx``
     - 17:10
     - context of the group
   * - ``group``
     - 9:0
     - group ID ``{bank[2:0], slice[2:0], index[3:0]}``, the bank and head
       slot of the group
   * - **Walker completion**
     - 11:0
     -
   * - ``status``
     - 11:10
     - result of the walk, not interpreted by the block
   * - ``group``
     - 9:0
     - group ID of the walker request, unchanged

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``status[2:0]``
     - Meaning
   * - ``0ss``
     - result of the group's walk, ``ss`` being the walker's status
   * - ``100``
     - RETRY, the set was full and the request created nothing
   * - ``101`` to ``111``
     - never sent

TLB request link
----------------

A slice holds no credit after reset and receives one for each entry of its
ingress queue by the initial grant (specification, section Resets). It gains a
credit at each edge at which it samples its ``tlb_req_credit`` bit high. It
may send a request in any cycle in which it holds a credit, by raising
``tlb_req_valid`` for that cycle with the request on ``tlb_req_data``, and
each request spends one credit. A request sent with a credit therefore always
finds a free ingress entry.

A request sampled at edge A waits in the ingress queue until it is captured at
edge C0. In the cycle after C0 the slice's ``tlb_req_credit`` bit is high and
its ``tlb_req_credit_tag`` field holds the captured request's tag. A slice
receives at most one credit a cycle. The tag has no meaning while the credit
is low and is 0 during the initial grant.

Requests from one slice to one bank are captured in the order in which they
arrived. Requests to different banks may be captured in any order, and the
credit tag tells which request was captured. It names the request uniquely as
long as the slice keeps the tags of its outstanding requests distinct, which
the block itself does not rely on.

TLB completions
---------------

The completion port has no ready, and a slice must take a completion in every
cycle in which its ``tlb_cpl_valid`` bit is high. Each captured request
receives exactly one completion, with its own tag, context and ``vpn[2:0]``.
The members of a group receive the status of the group's walk, and a request
whose set was full receives RETRY. The first member of a group completes
before the other members.

Walker requests and credits
---------------------------

A walker request is on ``wlk_req_valid`` and ``wlk_req_data`` for one cycle
per walk. The block sends on port p only while it holds a credit for port p,
and each walker request spends one. It gains a credit at each edge at which it
samples ``wlk_req_credit[p]`` high. The walker pool may have at most 255
credits of one port out, that is sent to the block and not yet spent by a
walker request, which is the limit of the block's counter. The walker pool
sends credits only while ``wlk_cpl_ready[0]`` is high, and after a core reset
the block holds no walker credit. Up to two walks are issued a cycle, from
different banks, and which port a group uses is free.

The walker pool returns exactly one completion for each walk, with the group
ID unchanged. Walks may complete in any order and on either port.

Walker completions
------------------

A completion is transferred at edge E1 when ``wlk_cpl_valid[p]`` and
``wlk_cpl_ready[p]`` are both high. A completion offered while its ready is
low must stay on the pins until it is transferred. ``wlk_cpl_ready[0]`` is
high outside reset. Both bits of ``wlk_cpl_ready`` rise at edge R+3 after a
core reset (specification, section Resets).

Two completions conflict when their group IDs share a bank (``group[9:7]``) or
a head slice (``group[6:4]``). The block delivers at most one completion per
bank and per head slice a cycle, and a conflicting completion is held for one
cycle. A held completion goes ahead of any new one in the next cycle. Of two
new completions that conflict, the one from port 1 is held. At most one
completion is on hold at a time, and none is held twice.

``wlk_cpl_ready[1]`` is low in a cycle when either of these holds, and high
otherwise outside reset:

- in the cycle before, completions transferred on both ports (both
  ``wlk_cpl_valid`` bits and ``wlk_cpl_ready[1]`` high) with conflicting
  groups,
- the cycle begins at edge E1+1 of a completion that is held.

A completion whose head slot is not in a walk is dropped and counted in
WALK_DROPPED. It still reserves its bank's pipeline slot for a close (section
Requests around a close).

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - request sampled at the port
     - A
   * - capture of a request that meets no contention
     - A+1
   * - credit and tag on the pins
     - cycle after C0
   * - group update (the update of the specification)
     - C0+4
   * - walker completion transferred
     - E1
   * - first member in its slice's completion register
     - E1+4, or E1+5 when held

The requirements bound the update to six cycles and the first member to seven.
Counting the capture edge or the transfer edge as the first cycle, the bounds
end at edges C0+5 and E1+6. After a core reset, capture also waits for the
edge given in the specification, section Resets. The members after the first,
and RETRY completions, have no latency bound.

Requests around a close
-----------------------

A walk's completion closes its group with the close at E1+6, in the pipeline
slot of a request captured at E1+2. The table gives the outcome for a request
to the group's line captured at each edge around that slot.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - C0 of the request
     - Its update
     - Outcome
   * - E1-2
     - E1+2
     - joins the closing group
   * - E1-1
     - E1+3
     - joins the closing group
   * - E1
     - E1+4
     - joins the closing group
   * - E1+1
     - E1+5
     - joins the closing group, seen by the close through forwarding
   * - E1+2
     -
     - no request is captured for the bank
   * - E1+3
     - E1+7
     - finds the line free, seen through forwarding, and starts a new group
   * - E1+4
     - E1+8
     - belongs to a new group
   * - E1+5
     - E1+9
     - belongs to a new group
   * - E1+6
     - E1+10
     - belongs to a new group

A request captured before the first row joins, and one captured after the last
row belongs to a new group. The first request after the close creates the new
group and the later ones join it, unless the set is full by then, in which
case the request is returned with RETRY. For a held completion all rows move
one edge later. A dropped completion closes nothing, and all requests to the
line join the open group.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requests to one line, captured at consecutive edges
     - The second joins the group of the first without a stall.
   * - Two requests to one set with different lines, consecutive
     - The second takes the other way if it is free and returns RETRY if the
       other way holds a pending line.
   * - A request whose set holds two other pending lines
     - RETRY. It creates nothing, and its completion carries status ``100``.
   * - Several slices with requests for one bank
     - One is captured a cycle, in an order that is free between slices.
   * - A slice's partition of the bank's walk queue is full
     - The request is not offered and waits in the ingress queue, while the
       slice's requests to other banks may be captured ahead of it. A slot is
       taken from capture until its completion leaves the bank
       (specification, section Memories).
   * - The bank's ready queue is full
     - No request is captured for the bank, and requests wait in their
       ingress queues. A request holds a place from capture until its update,
       and a group it creates keeps the place until it is issued
       (specification, section Issue path).
   * - A request and a close of its line
     - As in the table of section Requests around a close.
   * - Two walker completions on one bank or one head slice
     - One first member is one cycle late (section Walker completions).
   * - A first member and a drained member for one slice in one cycle
     - The first member takes the port and the drained member waits.
   * - Members of one group after the first
     - Their order is free.
   * - A walker completion for a slot that is not in a walk
     - Dropped and counted, with no close and no completion to a slice.
   * - A RETRY whose completion port is busy
     - It waits on the bank's retry stack and completes later.
   * - Closed groups waiting to drain
     - A bank issues a group only while it holds a closed-group credit
       (specification, section Drain). Ready groups then wait in the ready
       queue and can still be joined.
   * - No walker credit on either port
     - Ready groups wait and can still be joined.
   * - A read and a write of one register in progress together
     - The read returns the old or the new value. A write is in progress from
       the later of its address and data transfers until its response.

AXI4-Lite
---------

The slave takes one write and one read at a time, and the two are independent.
It takes the write address and the write data in either order, responds once
it holds both, and takes the next write address or data only after the
response has been transferred. It takes the next read address only after the
read data have been transferred.

A write changes only the bytes whose strobe is set. Bits that a register does
not define ignore writes and read 0. A read of a listed register and a write
of a read-write register receive OKAY. A write to a read-only register or to
an unlisted address receives SLVERR and has no effect, and a read of an
unlisted address receives SLVERR with data 0.

A counter counts its events on ``clk`` and wraps at 32 bits. A read returns
the value that the counter held at some edge between the read address transfer
and the read data transfer. Writing 1 to CLEAR_COUNTERS, with byte 0 strobed,
clears all counters for one ``clk_axi`` cycle, and events in that cycle are
not counted. Counters are cleared by the core reset and not by the AXI reset.
Once no request is between capture and update, and none was when the
counters were last cleared, REQ_CAPTURED equals the sum of
GROUP_CREATED, REQ_JOINED and REQ_RETRIED. WALK_COMPLETED counts each walker
completion transferred, dropped ones included.

The order of a register write and the walker grants around it is free. The
behaviour of the port during each reset is given in the specification, section
Resets.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0
     - bit 0 CLEAR_COUNTERS, reads 0
   * - 0x004
     - WEIGHTS
     - RW
     - 0x0204
     - bits 3:0 LEAF_WEIGHT, bits 11:8 DIR_WEIGHT
   * - 0x008
     - AGE_THRESHOLD
     - RW
     - 0x100
     - bits 9:0, a group older than this overrides the scores
   * - 0x010
     - REQ_CAPTURED
     - RO
     - 0
     - requests captured
   * - 0x014
     - GROUP_CREATED
     - RO
     - 0
     - groups created
   * - 0x018
     - REQ_JOINED
     - RO
     - 0
     - requests that joined a group
   * - 0x01C
     - REQ_RETRIED
     - RO
     - 0
     - requests returned with RETRY
   * - 0x020
     - WALK_ISSUED
     - RO
     - 0
     - walker requests issued
   * - 0x024
     - WALK_COMPLETED
     - RO
     - 0
     - walker completions transferred
   * - 0x028
     - WALK_DROPPED
     - RO
     - 0
     - walker completions dropped because their head slot was not in a walk
   * - 0x02C
     - CPL_SENT
     - RO
     - 0
     - completions sent to slices, RETRY included
