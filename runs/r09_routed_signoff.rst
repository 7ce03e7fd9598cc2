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

Hand-off views
--------------

The hand-off views were written again from a copy of this run's final
database and GDS (``6_final.odb``, ``6_final.gds``) with the scripts of commit
6c14706, two threads a session, outside ``make``. Every session passed.

.. code-block:: text

   DB=.../6_final.odb GDS=.../6_final.gds HANDOFF=.../handoff LOGS=.../logs \
     THREADS=2 FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 bash flow/scripts/handoff.sh

.. code-block:: text

   handoff layout: 94 s
   handoff slow: 181 s
   handoff fast: 204 s
   handoff func: 168 s
   handoff shift: 164 s
   handoff check_gds: 11 s
   handoff check_top: 1 s
   handoff check_pg: 38 s
   handoff check_func: 153 s
   handoff check_shift: 117 s

The first try stopped in the layout session, since no committed pin order
existed yet (``FAIL: no committed pin order at .../doc/pws_pins.txt``). The
pin order it wrote became ``doc/pws_pins.txt``. In the second try, whose
view sessions were the same, the sessions peaked at
4.2 GB (``func``), 4.0 GB (``shift``), 3.0 GB (``slow``, ``fast``),
3.2 GB (the ``func`` read-back in OpenSTA), 2.3 GB (the netlist with
supplies), 1.5 GB (layout) and 0.8 GB (GDS).

Two traps of ``write_timing_model`` were measured on this database. With
both corners loaded, ``write_timing_model -scene fast`` gives the fast model
the slow clock-to-output delays while its clock tree arcs are right. A
driving cell on a clock port is counted into every arc of the model. The
hand-off sessions already wrote each model with its own corner alone and no
driving cell, and the models below equal those of the first hand-off of this
run. The SDC files of that hand-off still drove the clock ports with
``BUFx4_ASAP7_75t_L``, and now they do not. In ``func`` this moves the hold
WNS at SS from +13.0 to +16.0 ps and the setup WNS at FF from +322.5 to
+323.7 ps, and in ``shift`` the hold WNS at SS from +18.1 to +21.2 ps. The
setup miss at SS (-32.6 ps) and the hold miss at FF (-2.9 ps) stay. Each trial model was written by
a scratch script with the same database, parasitics and constraints as the
hand-off session, changed as named.

.. list-table::
   :header-rows: 1

   * - Model
     - clock to output, mean (ps)
     - from, to (ps)
     - ``tlb_cpl_valid[0]`` rise (ps)
     - ``clk`` latest clock tree rise (ps)
   * - slow, SS alone (hand-off)
     - 462.8
     - 418.3, 571.6
     - 509.7
     - 398.2
   * - fast, FF alone (hand-off)
     - 279.5
     - 255.6, 371.8
     - 318.6
     - 250.0
   * - fast, both corners loaded
     - 478.9
     - 420.3, 587.7
     - 556.9
     - 250.0
   * - fast, ``BUFx4_ASAP7_75t_L`` on both clock ports
     - 290.0
     - 262.4, 382.7
     - 329.5
     - 260.9
   * - slow, ``BUFx4_ASAP7_75t_L`` on both clock ports
     - 488.0
     - 444.7, 585.7
     - 536.4
     - 424.6

Delays are the first entry of each of the 834 clock-to-output tables, at the
smallest load. The driver adds 25.3 ps on average at SS and 10.5 ps at FF.
Loaded with both corners, the fast model is slower than the slow one.

The read-back then showed that ``write_timing_model`` leaves the derate off
the clock network. Its clock tree arcs equal the netlist's earliest and
latest register clock arrivals without the clock derate to 0.1 ps, against
273.5 and 418.1 ps with it for ``clk`` at SS. Through the models, the
clock-to-output delays lie from -26.6 to +11.4 ps (median -7.4 ps) off the
netlist with the block's derates at SS, and from -18.0 to +2.4 ps (median
-6.2 ps) at FF. The late arrival of the models is up to 76.9 ps above the
netlist's early arrival at SS (``axi_bresp[1]``) and 38.4 ps at FF
(``axi_bvalid``). These are estimates, and the integration notes turn them
into margins for the top. The effect on the models' input setup and hold
arcs was not measured.

.. code-block:: text

   2607 M7 rectangles in the abstract, 0 near reserved tracks
   973 signal pins of the abstract, 973 in the pin order
   3823 M7 shapes and 1260 reserved tracks, 0 overlaps
   u_pws_1 at 269.568 17.280 um R0: 973 signal pins and 2519 M7 obstructions on the top's tracks, 1260 fabric tracks open over it, 0 off
   origins in x from 0 to 1.728 um that align every layer: R0 {0.000}, MY {}
   origins in y from 0 to 8.640 um that align every layer: R0 {0.000}, MX {}
   826765 instances in pws_pg.v, 697823 of them taps, fill and decaps, 0 supply pins off their rail
   slow  max  WNS     -32.6308 ps  TNS      -275.8035 ps  read back     -32.6308      -275.8035
   fast  min  WNS      -2.9310 ps  TNS        -3.6084 ps  read back      -2.9310        -3.6084
   slow  clk     max rise clock tree   398.2 ps in pws_slow.lib,   398.2 ps in the netlist,   418.1 ps with the block's derates
   slow: 834 clock-to-output delays through the model against the netlist, median -7.4 ps, from -26.6 to +11.4 ps
   fast: 834 clock-to-output delays through the model against the netlist, median -6.2 ps, from -18.0 to +2.4 ps

Each check was run on a copy of the views or of the database with one file
bad or missing, and each failed:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Session
     - First lines
   * - fast model written with both corners loaded
     - ``check_func``
     - ``pin axi_arready rising_edge cell_rise is 459.97067 ps at the fast
       corner and 452.28107 ps at the slow one``, and all 834 clock-to-output
       delays +153.2 to +287.0 ps off the netlist
   * - fast model with ``BUFx4_ASAP7_75t_L`` on the clock ports
     - ``check_func``
     - ``min clock tree rise of clk is +10.8 ps off the netlist in
       pws_fast.lib``, all 8 clock tree arcs
   * - ``pws_fast.spef`` empty
     - ``check_func``
     - ``.../pws_fast.spef is missing or empty``
   * - no ``pws.lef``
     - ``check_top``
     - ``.../pws.lef is missing or empty``
   * - ``pws.gds`` empty
     - ``check_gds``
     - ``.../pws.gds is missing or empty``
   * - M7 box on the fabric track at x = 120.016 um and the label of
       ``tlb_req_valid[0]`` moved 1 um, in the GDS
     - ``check_gds``
     - ``M7 shape within spacing of a reserved track at
       (120,100;120.032,101)``, ``label tlb_req_valid[0] on M5 is on no pin
       shape``
   * - ``pws_pg.v`` empty
     - ``check_pg``
     - ``.../pws_pg.v is missing or empty``
   * - ``.VDD(VDD)`` taken off one fill cell of ``pws_pg.v``
     - ``check_pg``
     - ``FILLER_0_1001 VDD is not on VDD``
   * - ``tlb_req_valid[0]`` and ``tlb_req_valid[1]`` trading pins in a copy
       of the final database
     - ``layout``
     - ``port tlb_req_data[0] of slice 0 comes after slice 1 along the north
       edge``, ``pin order differs from .../doc/pws_pins.txt from its line 1``

The fast model with the driver at FF stays within 11.4 ps of the netlist at
every output, so only the clock tree arcs catch it.

Without the driver on the clock ports, ``flow/checks/clock_insertion.tcl``
reads the mean insertion of ``clk_axi`` at the port registers 17.8 ps above
that of ``clk`` at SS and 0.9 ps below it at FF, and fails its 10 ps limit.
With the driver of the sign-off constraints it passed at +5.6 and -5.2 ps.
The driver loads the larger ``clk`` pin more and so delays ``clk`` by 26.2 ps
and ``clk_axi`` by 14.0 ps at SS.

Not run: routing of a top against the abstract, whose M4 and M5 pins lie
under the whole-layer obstructions, a TT model, and the ``shift`` mode
through the models, which hold ``func`` only.
