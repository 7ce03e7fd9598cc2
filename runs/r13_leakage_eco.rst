r13 Leakage swaps on the release 1.0 database
=============================================

Release 1.1 changes the threshold flavour of cells of the routed release 1.0
block and nothing else. A fresh clone of the repository with an empty build
folder rebuilt release 1.0 with ``make final`` from commit 76d517e (the flow
of r12, unchanged), and ``make leakage`` then ran the swap stage
(``eco/leakage_swap.tcl``), its application (``eco/leakage_apply.tcl``) and
the stream-out of release 1.1 from commit 16f119b. No stage input of release
1.0 differs between the two commits.

Release 1.0 again
-----------------

The rebuild did not repeat r12's database exactly, although every stage
script and thread count was the same: the repair after the tree added 5,986
hold buffers (r12 5,987), global route 2,468 (r12 2,461), and the router left
956,565 um of wire and 1,504,924 vias (r12 956,527 and 1,506,357), with 0
violations after its passes. It peaked at 48,403,400 kB resident (GNU time)
in 1 h 51 min. The swap stage of 1.0 made one swap (r12 four) and read
setup WNS +0.2 ps at SS. The sign-off power check of this 1.0 database read
215.33 mW, of which 6.157 mW leakage, 3.094 mW of it in the register files'
Liberty view, so the standard cells leak 3.063 mW at SS on the workload
(estimate, as the register files' power rests on their typical-only view).

Stage times from the empty build folder: synthesis 4 min, floorplan to
power grid 1, placement 15, clock trees 9, repair after the tree 9, global
route with repair 54, detailed route 1 h 51, swaps 7, fill and GDS 5, 3 h 35
min to the GDS.

Swap stage
----------

The stage reads the final 1.0 database, extracts it once with the flow's
rules and times it with ``flow/constraints/flow.sdc`` at SS, TT and FF with
every flavour loaded. Candidates are the cells of LEF class CORE with a
flavour twin of the same outline and pins. Clock-tree cells, clock gates and
latches keep their flavour, so the balance of the two trees at the port
registers stays as built. Flip-flops are candidates, since their clock pins
differ by 3% in capacitance between flavours.

The stage first takes paths under +12 ps of setup at SS to faster flavours
and paths under +6.5 ps of hold at any corner to slower ones where setup has
20 ps to spare, and then makes cells one flavour slower in rounds of falling
setup slack (above 400, 250, 160, 110 and 80 ps). After each round the paths
that fell under +12 ps take back the round's swaps on their slowest stages,
and a driver that breaks Liberty's slew or load limit takes its swap back.
The targets carry 2 ps over the release's own (+10 ps setup, +5 ps hold),
since the stage's own hold figure of 1.0 at FF (+5.0 ps) was 1.6 ps above
the sign-off's of r12.

.. code-block:: text

   before: setup WNS slow 0.2 ps, hold WNS slow 7.3 typical 7.5 fast 5.0 ps, leakage 2.916 mW, SLVT 24909 LVT 107050 RVT 0
   setup round 4: 1 failing endpoints, 1 faster, 0 undone for hold: setup WNS slow 12.2 ps ... 7 swaps
   hold round 1: 9 paths under the target, 3 slower, 0 undone for slew and load: ... hold WNS slow 8.8 typical 10.3 fast 6.8 ps
   leakage above 400 ps: 88362 slower, 0 undone for setup, 32 for slew and load: setup WNS slow 12.1 ps, ... leakage 1.392 mW
   leakage above 250 ps: 1 failing paths hold no cell of this round
   leakage above 80 ps: 2725 slower, 74 undone for setup, 0 for slew and load: setup WNS slow 12.4 ps, hold WNS slow 25.9 typical 17.5 fast 10.8 ps, leakage 0.700 mW
   118892 threshold swaps applied to 6_final.odb: 20432 SL to R, 97450 L to R, 1003 SL to L, 7 L to SL

After the 250 ps round one path stood at +11.9 ps without a cell of that
round on it, moved by the input load of swapped neighbours or by the clock
pins of swapped flip-flops. Later rounds raised it again, and the final setup
repair found no path under the target.

The first run of the stage (commit e28146b) stopped with a segmentation
fault in the hold repair, after its four setup rounds. The repair asked a
cell's setup slack while it still held the paths of its hold search, and that
query frees them. The stage now reads every path out before it asks any
slack (16f119b), and the second run went through in 27 minutes.

Results
-------

Figures of the swap stage are its own, from the flow's extraction, and the
leakage there is Liberty's with the timer's default activity. Sign-off
figures follow once its runs end.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r13 rebuild)
     - 1.1
   * - setup WNS, SS / TT / FF (ps), swap stage
     - +0.2 / +207.0 / +292.4
     - +12.4 / +188.8 / +283.3
   * - hold WNS, SS / TT / FF (ps), swap stage
     - +7.3 / +7.5 / +5.0
     - +25.9 / +17.5 / +10.8
   * - standard-cell leakage at SS (mW), swap stage
     - 2.916
     - 0.700
   * - SLVT / LVT / RVT cells
     - 24,909 / 107,050 / 0
     - 3,481 / 10,596 / 117,882
   * - SLVT / LVT / RVT share (%)
     - 18.88 / 81.12 / 0
     - 2.64 / 8.03 / 89.33
   * - swaps by direction
     -
     - SLVT to RVT 20,432, LVT to RVT 97,450, SLVT to LVT 1,003, LVT to SLVT 7

Hold buffers
------------

``flow/scripts/hold_buffers.tcl`` counts the hold buffers of a database
(``hold<N>`` on a BUF or HB cell) and follows each chain to the registers and
register-file pins that it serves. The final 1.0 database of r13 holds 9,092,
all BUFx2_ASAP7_75t_L before the swaps: 638 from the repair at placement,
5,986 after the tree and 2,468 at global route (662.8 um2).

.. list-table::
   :header-rows: 1

   * - Served endpoint
     - Mode
     - Buffers
   * - flip-flop data input (D)
     - func
     - 3,667
   * - flip-flop scan input (SI)
     - shift
     - 3,240
   * - flip-flop D and register-file write data
     - func
     - 884
   * - register-file write data
     - func
     - 666
   * - flip-flop D and SI
     - both
     - 247
   * - register-file address, read and write enables, and mixed
     - func
     - 388

Launch and capture are both on ``clk`` for 8,320 of them, and 737 end on
``clk_axi`` registers (243 from ``clk`` alone). 6,613 start at a flip-flop
and 1,444 at the ``tlb_req_data`` inputs, whose minimum input delay is 0
against the mean clock arrival. The scan inputs take most of the later
repairs (2,051 after the tree, 1,189 at global route): of the 2,072 buffered
SI pins, 2,037 are fed by a flip-flop on another leaf of the tree, so the
direct scan connection has no data delay to cover the skew between leaves.
The crossings from ``clk`` into ``clk_axi`` with their 128 ps hold
uncertainty take about 690, most of them at placement, when the clocks were
still ideal. Removing buffers needs a new placement, so release 1.1 keeps
them, swapped to RVT where setup allows.
