r05 Clock trees
===============

``make cts`` on the placement of r04: the tree builder, the register files'
clock buffers, the scan chains stitched again by leaf, the delay at the root
of ``clk_axi``, then hold repair at both corners with the constraints read
again for the built tree. The tree stage took 5 minutes and the repair stage
10 minutes on six threads.

Register file clocks
--------------------

In a first trial the register files' clock pins were hung on the nearest leaf
net of the flops' tree. Each macro loads its clock with 50 fF (``rclk`` and
``wclk``), and the shared leaves then clocked several macros up to 200 ps late,
with slews up to 468 ps:

.. code-block:: text

   u_bank[2].u_bank/u_walk_queue/u_macro/rclk   arr 625.3 slew 468.2 net clknet_leaf_1061_clk_regs fanout 14

Each register file now has its own BUFx12 beside its pins, fed from the net
above the nearest leaf buffer, so that it takes a leaf's place. The 48 macro
clock pins then arrived within 10 ps of one another (421 to 434 ps at the slow
corner, slews 48 to 62 ps).

Scan chains and hold
--------------------

The chains were stitched by place before the tree, so neighbours on a chain
often hung on distant leaves. On a trial tree, hold repair found 11,144
failing endpoints, inserted 10,987 buffers (+3.3% area) in 16 minutes and
still ended at -26 ps. Stitching each chain again leaf by leaf, with the
lockup latch and the ``clk_axi`` flops kept at the chain's end, took the hold
TNS of that trial from -89.7 ns to -70.5 ns before repair. Together with the
constraints of commit 9e53509, which no longer put the ``clk_axi`` window on
the AXI ports' own paths, the run itself started from:

.. code-block:: text

   [INFO RSZ-0046] Found 5305 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -55.724 | -48712.484 | u_bank[5].u_bank/u_drain/drain_data[39]$_DFF_P_/SI
       final |       0 |    6106 |            0 |    +1.9% |  10.000 |   0.000 | u_ingress[2].u_ingress/entry_request[270]$_DFF_P_/D

Setup
-----

The tree costs the allocator loop its margin: the capture flop of
``u_ingress[1].u_ingress/bank_entry[1]`` was clocked 54 ps before the launch
flop. Setup repair with propagated clocks took about 10 s a move, and a trial
of 140 moves took the worst slack only from -32 to -20 ps in 25 minutes, so
the stage repairs hold alone and setup is left to the routed database.

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - after the tree
     - after hold repair
   * - setup WNS, slow (ps)
     - -34.5
     - -34.5
   * - setup TNS (ps)
     - -1,869
     - -1,868
   * - hold WNS, both corners (ps)
     - -55.7
     - +8.0
   * - mean insertion at the slow corner, ``clk`` / ``clk_axi`` (ps)
     - 423.1 / 157.9
     - 423.1 / 412.2

The figures rest on the register files' abstract, typical-only views and are
estimates. Ten BUFx4 at the root of ``clk_axi`` balanced the means of all
registers at the slow corner. The project's own insertion check
(``flow/checks/run.sh clock_insertion``) on this database, with placement
parasitics, measures the port registers and fails its 10 ps limit:

.. code-block:: text

   slow  clk_axi     68 port registers  insertion min  395.1  mean  402.2  max  418.1 ps  skew  23.0 ps
   slow  mean insertion, clk_axi minus clk: -25.9 ps
   fast  clk       3672 port registers  insertion min  266.5  mean  286.9  max  309.1 ps  skew  42.6 ps
   fast  clk_axi     68 port registers  insertion min  239.2  mean  244.9  max  260.3 ps  skew  21.1 ps
   fast  mean insertion, clk_axi minus clk: -42.0 ps

A string of small buffers scales with the corner more than the tree, whose
stages drive long wires, so no count of BUFx4 meets both corners. The delay
at the root has to be built from stages like the tree's, and balanced on the
port registers at both corners. That is an open item. The same run gave an
SLVT share of 19.2% of 128,509 standard cells and a utilization of 52.0%.

Scan shift on the clock-tree netlist
------------------------------------

``tb/scan/run.sh`` on the netlist of this database, after the chains were
stitched again and hold was repaired, fails. The trace finds all 16 chains
whole (1,168 to 1,177 flops, one lockup latch), but the simulation does not
shift them as traced:

.. code-block:: text

   verilator  late  chain  3  length  1177  marker     8  2403 bits  FAIL  marker length 8 against traced 1177
   icarus     late  chain  1  length  1177  marker    63  2403 bits  FAIL  1176 unknown bits
   icarus     late  chain  2  length  1177  marker  1174  0 bits  FAIL  output x after the flush
   icarus     late  chain  3  length  1177  marker     8  0 bits  FAIL  output x after the flush

The netlist drove ``scan_out[1]`` to ``scan_out[4]`` twice. The placement's
repair had buffered those ports' nets, which then carried the ports' names,
and the stitching after the tree moved each port to its chain's new last flop
and left the old net with the port's name:

.. code-block:: text

   BUFx2_ASAP7_75t_SL \u_bank[0].u_bank/u_pipe/load_slew934  (.A(scan_out[3]),
       .Y(scan_out[3]));
   assign scan_out[3] = \u_bank[0].u_bank/u_pipe/_0118_ ;

The stitching script now renames such a net (``scan_tail_N``). With the four
nets renamed on this database the simulation passes on all 16 chains in
Verilator (157 s). The database itself predates the fix, so the clock-tree
stage must run again before routing.

