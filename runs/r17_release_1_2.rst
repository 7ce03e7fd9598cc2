r17 Release 1.2: the release run
================================

Run r17 is ``make release`` in a fresh clone of commit 592229d with an empty
build folder, started once and not restarted. (A start at 86fa77d was
stopped in synthesis after a minute, because that commit listed slew rows in
``tb/pending``, which fail a release sign-off whether the slew passes or
not; 592229d removes them.) It built ``pws`` to GDS, ran
the swap stage of ``pws_leakage`` on it, signed off both levels with
``--release``, wrote and read back the hand-off views of ``pws_leakage`` and
the layout views of ``pws``, and ran the own checks, the scan shift
simulation of both final netlists, the four-state run and the hold-cell
census. The flow is that of the trial r16 with the later commits 20928ea
(stale scan buffers removed in name order), 739f7b5 (router layers),
8efe36a (chain order by clock arrival), c4123de (slew swaps after routing)
and 259d88a (figures of the swap stage from the path search).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - synthesis
     - 4.9
     -
   * - floorplan to power grid
     - 1.0
     -
   * - global placement
     - 3.1
     -
   * - detailed placement with setup repair, mirroring
     - 13.2
     - HPWL 768,357.7 um after mirroring
   * - clock trees, scan reorder, clock balance
     - 10.6
     -
   * - repair after the tree
     - 5.2
     - 61 setup buffers, 1,975 hold cells, hold WNS +9.33 ps
   * - global route with repair
     - 26.2
     - 0 overflow, 965 hold cells, hold WNS +14.22 ps after the reroute
   * - detailed route, 12 threads
     - 90.0
     - 0 violations, 963,900 um, 1,479,460 vias, peak 46,039,668 kB
   * - threshold swaps for setup and slew (1.0 level)
     - 5.6
     - no swap needed: setup +6.0 ps at SS, hold +4.6 ps at FF, 0 pins over the slew limit (own, extracted)
   * - fill, final database and GDS
     - 3.0
     -
   * - swap stage of ``pws_leakage``, fill and GDS
     - 23.9
     - 112,667 swaps, setup +12.1 ps at SS, hold +12.5 ps at FF, leakage 0.690 mW (own)

The build is the full design: 114,135 synthesised cells with 18,823
registers, and all 24 register files (16 ``fakeregfile_64x64`` and 8
``fakeregfile_128x64``, counted on the final database and judged by the
sign-off's macro check).

The flow took 2 h 43 min from synthesis to the ``pws`` GDS, against 3 h
18 min in r16, mostly because detailed routing took 90 min against 110.

Hold-repair cells
-----------------

The census (``flow/scripts/hold_buffers.tcl``) of the final ``pws``
database counts 2,940 hold cells of 299.97 um2: 2,937 HB4xp67 and 3 BUFx2.
The repair after the tree inserted 1,975 (its log) and global route the
other 965, whose log counts 244 insertions, the same totals as the unrouted
build of 8efe36a in the trial's record.

.. list-table::
   :header-rows: 1

   * - Served endpoint
     - r13 (BUFx2)
     - r16 (HB4xp67)
     - r17 (HB4xp67)
   * - flip-flop data input (D)
     - 3,667
     - 1,773
     - 1,763
   * - flip-flop scan input (SI)
     - 3,240
     - 703
     - 355
   * - flip-flop D and register-file write data
     - 884
     - 406
     - 392
   * - register-file write data
     - 666
     - 260
     - 257
   * - flip-flop D and SI
     - 247
     - 18
     - 6
   * - other combinations
     - 388
     - 178
     - 167
   * - all
     - 9,092 (662.8 um2)
     - 3,338 (340.6 um2)
     - 2,940 (300.0 um2)

Both targets of release 1.2 are met: at most 4,546 cells and at most
331 um2. By launch, 1,926 cells follow a flop and 653 the ``tlb_req_data``
inputs; by clock, 2,624 lie on ``clk`` to ``clk`` paths and 107 on ``clk``
to ``clk_axi``.

The sign-off counts 125,858 placed standard cells: 2,940 hold cells and
122,918 others. Release 1.0 placed 131,955 cells, 122,863 of them other than
its 9,092 hold cells, so the cell count falls by 6,097 for 6,152 fewer hold
cells and misses the target by 55. Against r16 the other cells grew by 9
(``wire`` +14, ``clone`` +5, ``load_slew`` +2, ``rebuffer`` -11, ``split``
-1), so the shorter chains did not change the setup and long-wire repair.

Repeatability
-------------

The stage inputs of r17 equal, by content, those of the unrouted build of
the trial's record (commit 20928ea with the scan order of 8efe36a), which
also started from an empty folder. The two builds' databases were compared
with ``cmp``:

- ``floorplan.odb``, ``global_place.odb``, ``legalized.odb``,
  ``placed.odb``, ``cts_tree.odb`` and ``cts.odb`` are equal byte for byte.
- After global route, ``route.guide`` is equal, and so are the DEF written
  from each database, and a listing of every instance, net, pin and guide
  in id order. The databases themselves differ: r17's is 24 bytes longer
  (134,917,017 against 134,916,993), first at byte 20,173,625. The
  difference lies in data that the DEF and the guides do not carry, and it
  was not traced further.

Detailed routing of two builds at one commit was not compared.

Router memory
-------------

.. list-table::
   :header-rows: 1

   * - Progress of the first pass
     - r16
     - r17
   * - 10%
     - 13.8 GB
     - 13.9 GB
   * - 20%
     - 26.8 GB
     - 26.8 GB
   * - 30%
     - 30.9 GB
     - 31.1 GB
   * - end of the first pass
     - 40.3 GB
     - 39.8 GB (peak 41.6)
   * - peak, later passes
     - 44.7 GB
     - 45.0 GB
   * - peak resident size (GNU time)
     - 45,811,292 kB
     - 46,039,668 kB

The router again needed the swap file of ``flow/scripts/memory_guard.sh``.

Sign-off
--------

Both levels passed ``signoff run --release`` in this run, each at 6 jobs:
``pws`` in 55 min beside the swap stage, ``pws_leakage`` in 53 min beside
the hand-off views.

.. code-block:: text

   SIGNOFF PASS pws: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pws_leakage: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check has nothing to compare in a clone outside the project's
folder, which holds the locked files, and was run in the project's folder
instead (``signoff lock``, pass).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pws``
     - ``pws_leakage``
   * - setup WNS at SS, TT, FF (func)
     - +6.0, +180.5, +266.6 ps
     - +12.1, +181.1, +266.2 ps
   * - setup WNS at SS (shift)
     - +4.72 ns
     - +4.64 ns
   * - hold WNS at SS, TT, FF (both modes)
     - +12.7, +9.2, +4.6 ps
     - +32.6, +19.7, +12.5 ps
   * - pins over the slew limit
     - 0
     - 0
   * - total power at SS, workload (estimate)
     - 214.6 mW
     - 209.1 mW
   * - standard-cell leakage at SS (estimate)
     - 2.999 mW
     - 0.679 mW
   * - static IR drop, VDD (estimate)
     - 2.519% (15.9 mV)
     - 2.519% (15.9 mV)
   * - clock slew at TT, port skew at SS
     - 45.2 ps, 35.4 ps
     - 45.0 ps, 35.3 ps
   * - placed cells, cell area
     - 125,858, 18,220.5 um2
     - 125,858, 18,220.5 um2
   * - wire length, vias, router and DRC violations
     - 963,900 um, 1,479,460, 0, 0
     - as ``pws``

The flavour shares of ``pws`` are 19.8% SLVT and 80.2% LVT, and of
``pws_leakage`` 2.8% SLVT, 8.5% LVT and 88.7% RVT (own check). The setup
swaps after routing found nothing to do: the block met setup (+6.0 ps at SS)
and no pin was over the slew limit, where r16 had ten.

The hand-off views of ``pws_leakage`` were written in one session per view
and read back (GDS, top, supply, func and shift timing). Their abstract
equals release 1.1's (run r15) byte for byte, and so does the pin order. The
own checks passed on both levels (reserved M7 tracks, flavour shares,
utilization, clock insertion at the port registers), and so did the shift
simulation of both final netlists (16 chains of 1,176 or 1,177 elements, one
lockup latch) and the four-state run.

The swap stage's log showed the wrong reading of ``sta::worst_slack`` once
more, -1574.2 ps at SS after the first two hold rounds, where the path search
read +14.5 ps. The stage took its figures from the path search, and the
sign-off agreed with them.

A copy of the stage, stopped at that note and reading the stage's own SPEF,
reproduced the reading and traced it. ``sta::worst_slack_vertex`` named
``axi_rst_entry_n$_DFF_P_/D``, with a stored arrival of 1574.208 ps and a
stored required time of 0, while ``report_checks -to`` that pin gave a
required time of 2503.5 ps and a slack of +929.3 ps. 21,889 of 59,894 data
pins held a required time of exactly 0, every one of them fed from an input
port (18,823 from ``scan_en``), and TNS read -29,013,559.6 ps. The swaps play
no part. On the unchanged ``pws`` database the same reading follows from two
queries that the hold round makes:

.. list-table::
   :header-rows: 1

   * - Sequence on the loaded database
     - ``sta::worst_slack`` at SS
   * - after loading
     - +6.015 ps
   * - a path search ``-from [all_inputs -no_clocks]`` alone
     - +6.015 ps
   * - that search, then ``get_property slack_max`` on a pin
     - -1574.208 ps
   * - then ``sta::find_requireds``
     - +6.015 ps

``report_worst_slack``, ``report_wns`` and ``report_tns`` read the same wrong
figures, while ``report_checks`` and the path search are right. The OpenSTA
source is not installed, so the mechanism inside it was not read. A copy of
the stage with ``sta::find_requireds`` ahead of the reading read +14.52 ps
after each round, with the same swaps and figures as the stage's log through
the second hold round. The stage itself is unchanged.

After the release run, one ``signoff run --record`` per level on r17's
build (two clones of 5e1e790 side by side, 6 jobs each, 56 min) renewed
``runs/signoff.csv``. Both passed, and the file takes the ``pws`` rows of
the first and the ``pws_leakage`` rows of the second, since each run
rewrites only its own level's rows. The ``pws_leakage`` figures had still
been those of r13 apart from the power.

``make release`` took 3 h 59 min 43 s from the empty folder (GNU time, peak
46,039,668 kB in the router), with exit status 0 and nothing failed.
