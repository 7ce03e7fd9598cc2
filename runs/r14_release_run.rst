r14 Release run of 1.1: make signoff from an empty build folder
==============================================================

A fresh clone of the repository at commit 66e8ede, with an empty build
folder, ran ``make signoff`` once (``/usr/bin/time -v make signoff``,
started 20:16, ended 01:54 after 5 h 37 min, exit status 2). It built release 1.0 with the flow of r12
(no stage input of 1.0 differs from 76d517e), the leakage swaps of release
1.1 on its routed database, and then signed off both levels, wrote the 1.1
hand-off views and read them back, and ran the own checks of both levels,
the scan shift simulation of both netlists, the four-state run and the power
split. It ended with two failed items: the sign-off of 1.1 (SIGNOFF FAIL,
its setup goal missed) and the byte comparison of the two abstracts.
``make release`` has not run on this build.

Commit 66e8ede changes two things against r13's recipe, and neither is a
stage input. The flow's own make runs with ``-j 1``: its Makefile builds
``1_2_yosys.v`` and ``1_2_yosys.sdc`` by one rule without grouping, so under
a caller's job server (``make ci`` runs its steps with ``-j``) it started
synthesis twice in one folder, and one run read the other's ``mem.json``
half written; the CI run of 59fe4b8 failed so. And ``make signoff`` starts
the 1.0 sign-off as soon as the 1.0 GDS is built, beside the swap stage of
1.1, which reads only the 1.0 database. The hand-off script now waits up to
an hour for 12 GB of memory where r13's stopped at once.

Release 1.0 again
-----------------

The rebuild gave r12's database figures, not r13's: 5,987 hold buffers after
the tree and 2,461 at global route (r13 5,986 and 2,468), 956,527 um of wire
and 1,506,357 vias with 0 violations (r13 956,565 um and 1,504,924 vias),
and the swap stage of 1.0 made four swaps to reach setup +0.1 ps at SS, hold
+3.4 ps at FF (r12 four swaps). Synthesis and global placement gave files
equal to r13's byte for byte; the first difference is in detailed placement,
where ``optimize_mirroring`` left 768,648.1 um of half-perimeter wire against
r13's 768,648.5 um. The 1.0 flow at its fixed thread counts has so far given
two outcomes in three builds (r12 and r14 one, r13 the other); the cause
inside the mirroring step was not looked for.

Stage times from the empty build folder (file times): synthesis 4 min,
floorplan to power grid 1, global placement 3, detailed placement with
repair 12, clock trees 9, repair after the tree 9, global route with repair
54, detailed route 1 h 53 min (GNU time: peak resident 47,379,500 kB, 0
violations), swaps of 1.0 10, fill and GDS 5: 3 h 39 min to the 1.0 GDS.

Swap stage of 1.1
-----------------

The stage (``eco/leakage_swap.tcl``, unchanged since r13) ran for 31 minutes
beside the 1.0 sign-off:

.. code-block:: text

   threshold-voltage swap for leakage and margin on 6_final.odb, parasitics: extracted
   targets: setup 12.0 ps at the slow corner, hold 6.5 ps at every corner
                                            before      after
   setup WNS, slow (ps)                        0.1       12.2
   setup WNS, typical (ps)                   206.9      188.3
   setup WNS, fast (ps)                      292.7      282.9
   hold WNS, slow (ps)                         8.2       25.7
   hold WNS, typical (ps)                      8.2       15.4
   hold WNS, fast (ps)                         3.4        9.9
   standard-cell leakage, slow (mW)          2.964      0.702
   SLVT share (%)                            18.87       2.62
   LVT share (%)                             81.13       7.97
   RVT share (%)                              0.00      89.41
   swaps L to SL 17, L to R 97,486, SL to R 20,493, SL to L 964; 118,960 in all

The apply step changed 118,960 masters on a copy of the 1.0 database with no
cell moved, and the flow's stream-out wrote the 1.1 GDS (2 min together).

Sign-off
--------

The sign-off of 1.0 ran from 23:55 to 01:16 with 6 jobs (4,841 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1716 s
   PASS  routing      5 of 5 items passed, 4841 s
   PASS  record       15 of 15 items passed, 0 s
   figures: ... wire_length_um=9.5653e+05 power_mw=215.34 period_ns=1.111 setup_slack_ns=7.1e-05 hold_slack_ns=0.00343 ...
   SIGNOFF PASS pws: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures equal r12's to the digit that r12's record gives: setup func
+0.071 ps at SS (``u_bank[3]`` drain to a completion crossbar register),
+205.4 at TT, +291.0 at FF, shift +4.80 ns; hold +8.7 ps at SS, +9.3 at TT,
+3.4 at FF on a register-file write-data input (estimate); power 215.3 mW
(6.155 mW leakage, 3.061 mW of it in the standard cells); IR drop 2.519%
(15.87 mV); clock slew 53.8 ps at TT; port skew 38.2 ps; 956,527 um of wire.

The sign-off of 1.1 ran from 00:28 to 01:53 with 6 jobs (5,084 s):

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 664 s
   PASS  slack        36 of 36 items passed, 1731 s
   PASS  power        4 of 4 items passed, 3557 s
   PASS  routing      5 of 5 items passed, 5084 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail setup_slack_func_SS_ns: 0.007642 (at least 0.01)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL pws_leakage (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

Setup in the functional mode read +7.6 ps at SS (input port
``tlb_req_data[293]`` to ``u_ingress[5].u_ingress/bank_request[0]``),
+186.7 at TT and +281.4 at FF; shift +4.80 ns at SS. Hold read +25.7 ps at
SS, +15.4 at TT and +9.9 at FF in both modes (``u_alloc/grant_after[21]`` to
``u_alloc/grant_after[18]``, a register). The other goals were met: power
209.7 mW (at most 215.3), standard-cell leakage 0.688 mW (at most 1.837),
IR drop 2.519% (at most 2.52), hold +9.9 ps (at least +5). The frozen check
passed all 26 items against the 1.0 database.

The swap stage had read +12.2 ps at SS, 4.6 ps above the sign-off, where
r13 showed 1.1 ps. Both worst paths start at an input port. Its budget
counts from a reference register near the mean clock arrival
(``at_mean_arrival`` in the constraints): the sign-off times one corner a
session and picks the register for that corner, the swap stage times three
corners in one session and picks one register for all of them (run record
r13, section Sign-off). The stage's port budgets therefore differ from the
sign-off's at SS, by an amount that depends on the registers picked. This
is read from the constraints and from the two results; the latency of the
two registers was not compared. The stage must time the ports as the
sign-off does at SS, one corner a session or with the sign-off's register,
before the release run is repeated. The miss stands in ``tb/pending``.

The rest of the recipe ran on 3 cores beside the two sign-offs:

.. code-block:: text

   handoff layout: 160 s ... handoff shift waited 30 s for 12 GB of memory ... handoff check_gds waited 90 s ...
   handoff check_func: 200 s
   handoff check_shift: 166 s
   reserved_tracks    pass: 3963 M7 shapes clear of 1260 reserved tracks by at least the M7 spacing   (1.1)
   slvt_share         pass: SLVT share 2.6% of 131955 standard cells, at most 35% (LVT 8.0%, RVT 89.4%)
   clock_insertion    pass: ... clk_axi minus clk: +2.4 ps slow, +0.8 ps fast, within 10 ps   (1.1 and 1.0)
   4 passed, 0 failed, 2 not needed (checks_1.1); 4 passed, 0 failed, 2 not needed (checks_1.0)
   /var/cache/pws-r14/build/flow/handoff_1.0/pws.lef /var/cache/pws-r14/build/flow/handoff/pws.lef differ: byte 163530, line 7903
   failed: pws.lef of 1.1 and 1.0
   pws_pins.txt of 1.1 equals that of 1.0
   SCAN PASS (1.0, 230 s), SCAN PASS (1.1, 262 s)
   four-state run: 420 cycles, 53 requests, 31 walks, 0 errors; XPROP PASS

The hand-off views of 1.1 were written and read back in full; the memory
wait of the hand-off script held two sessions for 30 and 90 s. The one
failed item is the byte comparison of the abstracts: the 1.1 abstract has
four lines more, the obstructions of ``RVTN`` and ``RVTP`` over the whole
die, since the abstract writer obstructs every implant layer that the
block's cells use (1.0 has ``LVTN``, ``LVTP``, ``SLVTN`` and ``SLVTP``). A
byte comparison cannot pass for a release that brings a new flavour, so
commit e6d1707 compares the abstracts line for line outside the implant
layers and checks that each implant obstruction covers the die
(``flow/checks/lef_compare.py``, seen failing on a pin moved by 8 nm and on
an implant obstruction short of the die). On the r14 views, run by hand:

.. code-block:: text

   implant layers obstructed over the die: LVTN LVTP SLVTN SLVTP in handoff_1.0/pws.lef; LVTN LVTP RVTN RVTP SLVTN SLVTP in handoff/pws.lef
   note: implant layers added ['RVTN', 'RVTP'], removed none
   abstracts equal outside the implant layers (10433 lines)

Power split of the two sign-off runs (``flow/checks/power_split.py``, SS,
workload, register files from their typical-only view, estimates):

.. code-block:: text

   mW                                       1.0         1.1  difference
   standard cells
     internal                            27.739      24.735      -3.005
     switching                           16.511      16.255      -0.256
     leakage                              3.061       0.688      -2.374
     total                               47.312      41.678      -5.635
   register files
     total                              120.023     120.019      -0.004
   standard-cell leakage by flavour: RVT 0.204, LVT 0.249, SLVT 0.235 mW in 1.1

Not run here
------------

``make release`` (the ``--release`` sign-off of both levels on this build)
has not run, since 1.1 failed its sign-off. ``make signoff`` took 5 h 37 min
from the empty folder; ``make signoff`` at e6d1707, with the new abstract
comparison, has not run. ``flow/checks/bad/run.sh`` was not run as a whole
after its abstract cases were added; those cases were run on their own and
both failed as they must.
