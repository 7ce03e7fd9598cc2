r16 Release 1.2 trial: hold repair at its causes, a repeatable build
====================================================================

Release 1.2 implements ``pws`` again from the frozen RTL. The dont-use list
is defined once (``flow/scripts/dont_use.tcl``) and frees the kit's HB delay
cells for hold repair alone. Hold is no longer repaired at placement, where
the clocks are ideal. The scan chains are ordered again after the tree in
depth-first order of the ``clk`` tree. The swap stage of ``pws_leakage``
corrects output-port paths for the sign-off's reference registers as it does
input ports.

The trial ran ``make leakage`` in a fresh clone with an empty build folder.
Synthesis, floorplan and global placement ran at commit bfb3d18, and the
build was stopped in detailed placement and restarted at a773638, whose
placement stage runs the mirroring step in a session of its own. The
router's stage was restarted once after an option that the router refuses
(DRT-0509, taken out again in 739f7b5), so the build is that of a773638
throughout. Commit 20928ea, which fixes the order in which stale scan
buffers are removed, came after the trial's tree stage, so the trial's tree
differs from 20928ea's in the ids of a few nets (section Repeatability).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis
     - 4.0
     - 1_2_yosys.v equal to r14's
   * - floorplan to power grid
     - 1.0
     -
   * - global placement
     - 2.9
     - equal to r14's byte for byte
   * - detailed placement with setup repair, mirroring
     - 11.7
     - HPWL 768,357.7 um after mirroring
   * - clock trees, scan reorder, clock balance
     - 9.5
     - 16 chains of 1,176 or 1,177 elements
   * - repair after the tree
     - 5.3
     - 72 setup buffers, 2,078 hold cells, hold WNS +9.33 ps
   * - global route with repair
     - 39.6
     - 0 overflow, 1,260 hold cells, hold WNS +6.21 ps after the reroute
   * - detailed route, 12 threads
     - 110.4
     - 0 violations, 949,452 um, 1,474,617 vias, peak 45,811,292 kB
   * - threshold swaps for setup (1.0 level)
     - 8.3
     - setup WNS +1.7 ps at SS, hold +2.4 ps at FF (own, extracted)
   * - fill, final database and GDS
     - 5.1
     -
   * - swap stage of ``pws_leakage``
     - 40.3
     - setup +12.3 ps at SS, hold +11.1 ps at FF, leakage 0.671 mW (own)

The flow took 3 h 18 min from synthesis to the ``pws`` GDS.

Hold-repair cells
-----------------

``flow/scripts/hold_buffers.tcl`` counts the cells that hold repair inserts
(``hold<N>`` on a BUF or HB cell) and classes each by the endpoints that it
serves. Before is release 1.0 as built in run r13, after is the trial's
final ``pws`` database.

.. list-table::
   :header-rows: 1

   * - Served endpoint
     - r13 (BUFx2)
     - r16 (HB4xp67)
   * - flip-flop data input (D)
     - 3,667
     - 1,773
   * - flip-flop scan input (SI)
     - 3,240
     - 703
   * - flip-flop D and register-file write data
     - 884
     - 406
   * - register-file write data
     - 666
     - 260
   * - flip-flop D and SI
     - 247
     - 18
   * - other combinations
     - 388
     - 178
   * - all
     - 9,092 (662.8 um2)
     - 3,338 (340.6 um2)

Of the trial's cells, 3,334 are HB4xp67 and 4 are BUFx2. The repair after
the tree inserted 2,078 and global route 1,260; the placement stage inserted
none (r13: 638). Paths from ``clk`` into ``clk_axi`` take 275 (r13 690), and
the ``tlb_req_data`` inputs 649 (r13 1,444). After the tree only 110 cells
served scan inputs; global route, with its 5 ps more margin and the routes'
parasitics, added most of the other 593.

The count meets the release 1.2 target of at most 4,546. The area misses
the target of 331 um2 by 9.6 um2, because each HB4xp67 (0.102 um2) is larger
than a BUFx2 (0.073 um2). The trial has 126,247 placed standard cells,
5,708 fewer than 1.0's 131,955, while the hold cells fell by 5,748 against
r14's build (9,086) or 5,754 against r13's: setup repair and long-wire
buffering added 40 other cells (24 ``rebuffer``, 18 ``wire``, 5
``load_slew`` and 1 ``split`` more, 8 ``clkload`` fewer), so the target of
a cell count lower by at least the removed buffers is missed by 40 to 46
cells.

A second build from the same placement (commit 8efe36a, run to global
route only) ordered each branch's subtrees from the latest mean early clock
arrival to the earliest, so that where a chain passes from one leaf to the
next the capturing flop is clocked no later than the launching one wherever
the tree allows. The repair after the tree then inserted 1,975 cells (39 on
scan inputs, against 110), and global route 965 (against 1,260): 2,940 cells
of 300.0 um2, 355 of them on scan inputs, with hold WNS +14.2 ps after global
route against +6.2. The chain trace of that database (``tb/scan/chains.py``)
found 16 chains of 1,176 or 1,177 elements covering all 18,823 scan flops,
with one lockup latch from ``clk`` to ``clk_axi``. That build was not routed,
and its shift simulation was not run, because the probe wrote its netlist
without the flow's netlist options and Verilator refused it.

Repeatability
-------------

Two builds from empty folders at one commit were compared stage by stage by
the databases' checksums, by the DEF written after each step where the
databases differed, and by a listing of every net's id and pins.

- Synthesis, floorplan and global placement were equal byte for byte in
  both builds and to r14's.
- Four runs of the placement stage on r14's global placement, with a DEF
  after each step, were equal through the last legalisation. The mirroring
  step (``optimize_mirroring``) then gave four different placements
  (HPWL 768,648.1 to 768,648.6 um), with address randomization off
  (``setarch -R``) as well. From a DEF read in a fresh session it gave one
  result four times, at one and at three threads. Commit a773638 runs it in
  a session of its own (``flow/scripts/mirror.tcl``), and the two builds'
  placed databases were then equal byte for byte.
- The tree stage gave equal databases in three of four runs on one
  placement (two probes at three threads, one build at six). The fourth,
  the trial's build, differed in 160 bytes: two pairs of nets of the
  ``clk_axi`` delay chain had swapped ids, with equal DEF. Those ids had
  belonged to the nets of four stale buffers that the scan reorder removes
  (``wire730``, ``wire731``, ``wire1296`` and ``wire1297``, on the
  ``scan_out`` ports), and the reorder removed them in the order of the
  text of their object handles, which holds their addresses. Freed ids are
  taken again by later nets in reverse order of removal. Commit 20928ea
  removes them in name order. Two builds at 20928ea from one placement then
  gave equal databases after the tree (``cts_tree.odb``) and after the
  repair that follows it (``cts.odb``).

Global and detailed routing of two builds were not compared.

Router memory
-------------

The router's memory lines by pass were read from the logs of r14 and of this
run, and a probe ran its first pass on r14's globally routed database at
three threads, sampling the resident size every 5 s and calling
``malloc_trim`` through ``gdb`` at 20%.

.. list-table::
   :header-rows: 1

   * - Progress of the first pass
     - r14, 12 threads
     - r16, 12 threads
     - probe on r14's database, 3 threads
   * - 10%
     - 14.0 GB
     - 13.8 GB
     - 12.3 GB
   * - 20%
     - 27.0 GB
     - 26.8 GB
     - 25.6 GB
   * - 30%
     - 31.2 GB
     - 30.9 GB
     - 29.9 GB
   * - end of the first pass
     - 40.4 GB (peak 42.5)
     - 40.3 GB (peak 42.6)
     -
   * - peak, second pass
     - 46.3 GB
     - 44.7 GB
     -
   * - peak resident size (GNU time)
     - 47,379,500 kB
     - 45,811,292 kB
     -

The memory grows with the fraction of the die routed, not with time or
threads, by about 13 GB for each of the first two tenths and little after
30%. ``malloc_trim`` at 20% released 1 MB of 25.6 GB, so the memory is held
by live objects and not by the allocator. Pin access ends at 1.9 GB and the
guides at 4.5 GB. The router gives no breakdown of what it holds.

Three changes did not bring the peak under 40 GB: the allocator's settings
(run r11), the thread count (r07, r11 and the probe above), and 5,708 fewer
cells in this run (peak 1.6 GB lower). Passing the routing layers to the
router directly is refused (DRT-0509), and the router already takes M2 to M7
from ``set_routing_layers``. The custom M7 grid with its 1,260 obstructions and
the register files' pin access were not tried. The router still needs the
swap that ``flow/scripts/memory_guard.sh`` adds.

Swap stage and sign-off
-----------------------

The swap stage of ``pws_leakage`` ran on the trial's ``pws`` database in
40 min. It made 113,137 swaps (91,639 LVT to RVT, 20,388 SLVT to RVT, 1,106
SLVT to LVT, 4 LVT to SLVT), leaving 2.71% SLVT, 8.55% LVT and 88.74% RVT of
126,247 cells. The sign-off's reference registers lay up to 4.0 ps from the
stage's own (early arrival of ``clk`` at SS), and the stage corrected input
and output ports for them. The sign-off's timing and power checks of
``pws_leakage`` (``--only power,timing``) then agreed with the stage's own
figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Swap stage
     - Sign-off
   * - setup WNS at SS, func
     - +12.3 ps
     - +12.346 ps
   * - hold WNS at SS, TT, FF
     - +31.7, +20.6, +11.1 ps
     - +31.7, +20.6, +11.1 ps (both modes)
   * - worst output port, setup at SS / hold at FF
     - not reported
     - +159.8 ps / +26.9 ps
   * - standard-cell leakage at SS
     - 0.671 mW
     - 0.677 mW (3.771 mW less the register files' 3.094 mW, estimate)
   * - total power at SS, workload
     -
     - 209.0 mW (estimate)

The stage's log showed the wrong figure of r15 again: after the first hold
round, ``sta::worst_slack`` gave -1574.6 ps at SS, while the path search of
every path group found no path under +13.2 ps, and a reading after the next
leakage round agreed with the search again. The search is what the repairs
use, so the swaps were not affected. The stage now takes its figures from
the path search and logs any disagreement with ``sta::worst_slack``.

The sign-off of ``pws`` (``signoff run signoff/pws.toml --record``, 1 h 14
min, at 9 jobs beside the swap stage) passed every check but one:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 10 pins over; worst u_req_xbar/_07707_/A1 0.329 ns (at most 0.32)
   figures: cell_area_um2=18261 wire_length_um=9.4945e+05 power_mw=214.57 setup_slack_ns=0.001716
            hold_slack_ns=0.002425 ...
   SIGNOFF FAIL pws (not signed off): 26 passed; failed: electrical

Setup at SS was +1.7 ps, hold +2.4 ps at FF on a register-file input
(estimate), IR drop 2.52% on VDD, clock slew 44.0 ps at TT and port skew
39.1 ps at SS. Eight of the ten pins hang on one INVx1 with eight loads in
``u_req_xbar``, and ``pws_leakage`` had nine pins over, up to 0.327 ns.
Commit c4123de lets the setup-swap stage after routing give such a driver
its SLVT twin. Run on the trial's routed database it swapped that INVx1 and
left one pin over the limit (10 before): the D pin of
``u_req_xbar/g_bank[3].data[23]`` at 322.85 ps, whose driver (AOI211x1) is
SLVT already.

The ``--record`` run wrote the ``pws`` figures of this trial to
``runs/signoff.csv``. A second run with ``--only power --record`` renewed
the power figure of ``pws_leakage`` (209.04 mW); its other figures are still
r13's, among them the standard-cell leakage of 0.6907 mW, 2.0% above this
trial's 0.677 mW.

The shift simulation (``tb/scan/run.sh``) passed on the trial's final
netlist: 16 chains of 1,176 or 1,177 elements, one lockup latch, every chain
shifted both with ``clk_axi`` after ``clk`` and aligned with it (231 s).
