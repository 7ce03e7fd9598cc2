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

Sign-off
--------

Both levels were signed off by hand on the r13 build, each with its own
output folder: ``signoff run signoff/pws.toml -j 8`` on release 1.0 and,
beside it, ``signoff run signoff/pws_leakage.toml -j 7 --record`` on release
1.1, the first run of that configuration, which had no recorded figures to
compare with. It wrote 14 figures of ``pws_leakage`` to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS pws: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       26 of 26 items passed, 570 s        (pws_leakage)
   PASS  slack        36 of 36 items passed, 1356 s       (pws_leakage)
   PASS  power        4 of 4 items passed, 3117 s         (pws_leakage)
   SIGNOFF PASS pws_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   goals: 5.657 (at least 5), 48782 (at most 48782), 0.01127 (at least 0.01), 0.010832 (at least 0.005),
          209.7 (at most 215.3), 2.5187 (at most 2.52), 0.69067 (at most 1.837)

The swap stage's own figures were close to the sign-off's: setup at SS
+12.4 ps in the stage and +11.3 ps in sign-off (the input port
``tlb_req_data[230]`` to ``u_ingress[4].u_ingress/bank_request[6]``), hold at
FF +10.8 ps in both (``u_ingress[7]`` to
``u_bank[1].u_bank/u_pipe/allocated[31]``, a register, so no estimate). The
1.1 ps between the two setup figures lies on an input port, whose budget
counts from a reference register near the mean clock arrival (the
constraints' ``at_mean_arrival``). The sign-off times one corner a session
and picks a register for each corner (at SS ``u_counters/counter_value[96]``
for the core clock and ``u_axi/write_data[4]`` for ``clk_axi``, other
registers at TT and FF, as its effective constraints show), while the swap
stage loads the three corners in one session, where one register is picked
for all three. The port budgets of the two differ by that choice; the
latency difference of the two registers was not measured. The
1.0 run compared its figures with r12's record and passed. The 1.1
hand-off views were written from the 1.1 database by ``make handoff`` beside
the two runs. Its read-back passed for the layout, the GDS, the top with
both copies, the supply netlist and the functional mode, and then stopped
before the shift mode with 11 GB of memory available against the 12 GB that
it asks for. The shift read-back (``flow/scripts/handoff_check.tcl`` with
``MODE=shift``) was run by hand afterwards and passed. The own checks of 1.1
on the parasitics of its views passed (reserved tracks 4,027 M7 shapes clear,
SLVT 2.6% with LVT 8.0% and RVT 89.3%, clock insertion +1.9 ps slow and
+0.3 ps fast), and the scan shift simulation passed on the 1.1 netlist
(``SCAN PASS``, 237 s). The four-state run needs no layout and is the one of
1.0.

Power from the sign-off's instance table, split by
``flow/checks/power_split.py`` (both levels at SS on the same workload, the
register files from their typical-only view, estimates):

.. code-block:: text

   mW                                       1.0         1.1  difference
   standard cells
     internal                            27.743      24.740      -3.003
     switching                           16.506      16.250      -0.256
     leakage                              3.063       0.691      -2.373
     total                               47.312      41.680      -5.631
   register files
     total                              120.022     120.018      -0.004

The sign-off's ``power_mw`` adds the 2.0 mW of each register file that the
configuration states (48 mW), so it reads 215.33 mW for 1.0 and 209.70 mW
for 1.1.

Results
-------

Figures of the swap stage are its own, from the flow's extraction, and the
leakage there is Liberty's with the timer's default activity.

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
   * - setup WNS func, SS / TT / FF (ps), sign-off
     - +0.2 / +204.0 / +291.4
     - +11.3 / +187.8 / +283.2
   * - setup WNS shift, SS (ps), sign-off
     - +4,902
     - +4,874
   * - hold WNS, both modes, SS / TT / FF (ps), sign-off
     - +9.5 / +6.5 / +4.0
     - +26.5 / +17.5 / +10.8
   * - standard-cell leakage at SS, workload (mW), sign-off
     - 3.063
     - 0.691 (-77.4%)
   * - power at SS, workload (mW), sign-off
     - 215.33
     - 209.70
   * - IR drop at SS, VDD / VSS (%), sign-off
     - 2.519 / 2.418
     - 2.519 / 2.418 (15.868 and 15.235 mV, against 15.870 and 15.236)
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
