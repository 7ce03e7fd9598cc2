r09 Routed block and the whole sign-off run
===========================================

``make place`` and then ``make signoff SIGNOFF_FLAGS=--record`` on an empty build
folder. The flow's
stages ran from commit 2c878dd, and the sign-off command read commit 86fb2e1,
which adds the bench run ``+test=match`` and changes no stage. The flow took 18
minutes to the placed database, 23 minutes for the clock trees, hold repair
and global routing, 90 minutes for detailed routing, 9 minutes for the
threshold swaps and 5 minutes for fill, the final database and the GDS. The
sign-off command then took 66 minutes with 8 jobs, and the hand-off views,
the scan shift simulation, the own checks and the four-state run 32 more,
about 4 hours in all. Placement, clock trees and
global routing repeated r04 to r06 exactly.

Detailed routing
----------------

The router ran alone with 12 threads, and its peak was 46.1 GB on the 47 GB
machine, so a 20 GB swap file was set up beforehand as a guard. It was not
touched. Pin access took 4 minutes and the first pass 22, against 48 in r07, where other jobs
shared the cores.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45360.     0th iteration, 22 min
   [INFO DRT-0199]   Number of violations = 7851.      1st, 28 min
   [INFO DRT-0199]   Number of violations = 5751.      2nd, 22 min
   [INFO DRT-0199]   Number of violations = 228.       3rd, 12 min
   [INFO DRT-0199]   Number of violations = 8.         4th, 2 min
   [INFO DRT-0199]   Number of violations = 0.         5th
   Total wire length = 952872 um.
   Total number of vias = 1481782.

Threshold swaps
---------------

The swap stage extracted the routed database and took setup from -74.4 ps
to -32.6 ps with 684 swaps in nine rounds. The 33 endpoints left, all in the
ingress units, have no LVT cell left on their worst paths. Their capture
flops in ``u_ingress[2]`` are clocked 50 ps before the launching flops in
``u_ingress[4]``, which costs the path most of its miss.

Extraction drops the router's patches from the database in memory, which
the routing check would have found as violations. The swaps are therefore
applied by ``eco_apply.tcl`` to a fresh copy of the routed database.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pws (not signed off): 25 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, SS / TT / FF (ps)
     - -32.6 / +239.4 / +322.5
   * - hold WNS, func, SS / TT / FF (ps)
     - +12.6 / +9.0 / -2.9
   * - setup WNS, shift, SS (ps)
     - +4,809.7
   * - hold WNS, shift, FF (ps)
     - -2.9
   * - failing endpoints
     - 33 setup (SS, TNS -275.8 ps), 2 hold (FF, both modes)
   * - slew over 320 ps, SS
     - 130 pins, worst 397.9 ps
   * - clock slew, TT
     - 66.3 ps on 9 clock pins of ``u_axi`` (limit 60)
   * - ports without a buffer
     - 266
   * - clock arrival at port registers, SS
     - clk 368.1 ps, clk_axi 367.0 ps
   * - port skew, SS
     - clk 40.7 ps (limit 55.6), clk_axi 13.2 ps
   * - router violations, opens, shorts
     - 0, 0, 0
   * - DRC
     - 0 judged, 38,031 markers in 16 rules that stock blocks also break
   * - LVS (pins and ports against the database)
     - 7 of 7 items pass
   * - static IR drop, SS
     - VDD 2.52% (15.9 mV), VSS 2.42%, limit 3%
   * - power, SS, workload run
     - 214.8 mW, of which 168.0 mW in the register files
   * - utilization, cell area
     - 52.1%, 18,292 um2 in 128,918 cells

Setup at SS equals the swap stage's own figure to the picosecond, so the
flow's extraction and timing agree with sign-off. Timing, power and IR drop
of paths and supplies that touch the register files rest on their abstract,
typical-only views and are estimates.

The three failing checks each have a known cause:

- ``slack``: the 33 ingress endpoints above, and two register-file write-data
  inputs in banks 6 and 7 whose 50 ps hold requirement is missed by up to
  2.9 ps at FF.
- ``electrical``: the slew misses are on nets that global-route repair
  already left open (r06), and the ports were never buffered, because the
  flow has no ``buffer_ports`` step.
- ``clocks``: the nine flops of ``u_axi`` on ``clkbuf_3_5__f_clk_axi`` sit at
  the end of a long leaf wire from a BUFx12, which is the largest clock
  buffer in use.

The run also wrote ``runs/signoff.csv``, the record of its 13 main figures.

Once every failing item stood in ``signoff/pending``, ``signoff run
signoff/pws.toml --only slack,clocks,electrical`` on the same database read
all three checks as open, each item matched by its row.
