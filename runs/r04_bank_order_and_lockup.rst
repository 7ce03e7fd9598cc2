r04 Placement with the planned bank order and the scan lockup latch
===================================================================

``make place`` on the RTL frozen at 425eb5f, after the floorplan was brought
to the plan's bank order (clockwise from the north-west, commit 15214b7). The
single crossing from ``clk`` to ``clk_axi`` in the scan chains got a DLLx1
lockup latch, which first stopped global placement:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk

The clock nets are held untouchable while the placer runs, so the scan script
now lifts the hold on ``clk`` for the one connection. The structure check of
the sign-off command, run on the placed database, then failed to read the
netlist at all:

.. code-block:: text

   ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the same
   name was already created

The scan enable buffers and their nets had one name each. They are now named
``scan_en_buffer_L_I`` and ``scan_en_L_I``. The clk_axi arrival window moved
from source latency to crossing uncertainty (commit 9e53509) while this run
was repeated, and the placed database came out the same to the byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - logic cells
     - 118,857
     - 117,351
   * - buffers
     - 14,381
     - 12,873
   * - SLVT share of logic cells
     - 20.2%
     - 20.6%
   * - utilization
     - 49.4%
     - 49.2%
   * - setup WNS, slow (ps)
     - -2.3
     - +2.1
   * - hold WNS, fast (ps)
     - +7.3
     - +6.4

Timing is from placement parasitics with ideal clocks and rests on the
register files' abstract, typical-only views, so it is an estimate. The
flow check passed all eight items, among them ``18823 scan flops on 16 chains
of 1168 to 1177, 1 lockup latch``. The early sign-off run passed lock,
placement, exceptions, constrained and sdc with 80,440 timed endpoints.
``gatesim`` passed 22 of 22 runs on the placed netlist in 529 s, and
``structure`` passed once the lockup latch, the constant low bit of the AXI
responses and the unused write bytes were listed.
