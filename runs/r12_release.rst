r12 Release 1.0
===============

The release run built the block from a fresh clone of the repository into an
empty build folder and signed it off with ``signoff run signoff/pws.toml
--release``. Synthesis, floorplan and placement ran from commit ded337c
(``make place``), and the rest of ``make signoff`` from commit 6afc558, which
changes the tree balance, the hold margin at global route and the order of
the sign-off steps. The clone was brought to 5c32df7 during detailed routing.
The commits between 6afc558 and 5c32df7 change no input of a flow stage (a
comment in the unused engineering-change script, the pending list, the reset
fault runs and documents), so a build from 5c32df7 runs the same stages, and
the stamps of the placement stages, which hold the checksums of their inputs,
did not change when the clone moved from ded337c to 6afc558. The placement
report is the same as that of r11, line for line.

``make signoff`` was given ``SIGNOFF_FLAGS="--release --record"``, which the
sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so its own sign-off step
failed at once while the hand-off views, the scan runs, the own checks and
the four-state run went on and passed. The release sign-off was then started
by hand on the same build with ``--release`` alone and its own output folder,
and a second run with ``--record`` (6 jobs, 68 minutes, also on 5c32df7)
renewed ``runs/signoff.csv`` and read ``SIGNOFF PASS pws: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record``.

Tree balance
------------

In r11 the ``clk_axi`` tree was balanced on the mean insertion of all
registers at the slow corner, and its port registers came out 14.0 ps after
those of ``clk`` at SS and 2.9 ps before them at FF. The placement estimate
with M5 clock wires, taken on the port registers of r11's tree, read +13.6
and -4.4 ps, so the estimate was not the cause. The ``clk`` registers at the
ports sit about 20 ps earlier than the mean of all ``clk`` registers, and the
ten LVT buffers of the ``clk_axi`` chain lose more of their delay from SS to
FF than the ``clk`` tree with its long wires does.

``flow/scripts/clock_balance.tcl`` now takes the port registers of the
functional mode, measures the delay that a chain buffer adds in SLVT (20.8 ps
at SS, 13.1 ps at FF) and in LVT (28.9 and 15.5 ps), mixes the two so that
the larger of the two spreads is smallest, and sizes the last buffer for the
remainder.

.. code-block:: text

   port registers: 3671 of clk, 68 of clk_axi
   before the chain: clk_axi minus clk at the port registers, slow -239.8 ps, fast -145.3 ps
   planned chain of 1 + 8 BUFx4_ASAP7_75t_SL, 2 BUFx4_ASAP7_75t_L: ... slow +1.3 ps, fast +2.2 ps
   chain of 11 buffers: ... slow -6.6 ps, fast +0.0 ps
   chain of 11 buffers, the last BUFx2_ASAP7_75t_SL: ... slow -1.3 ps, fast +1.4 ps

With the extracted parasitics of the release database the own check reads
+2.4 ps at SS and +0.8 ps at FF.

.. list-table::
   :header-rows: 1

   * - Mean insertion at the port registers, clk_axi minus clk
     - SS
     - FF
   * - r11, placement estimate on the tree
     - +13.6 ps
     - -4.4 ps
   * - r11, extracted
     - +14.0 ps
     - -2.9 ps
   * - r12, placement estimate after the balance
     - -1.3 ps
     - +1.4 ps
   * - r12, extracted
     - +2.4 ps
     - +0.8 ps

Hold on the crossings
---------------------

The hold miss of r11 (-3.9 ps at FF, ``rst_entry_n`` to
``u_axi/axi_wready``) is a path from ``clk`` into ``clk_axi`` with the 128 ps
hold uncertainty of the ``clk_axi`` window. It lost about 18 ps from global
route to the extracted routes. Global route now repairs the paths from
``clk`` into ``clk_axi`` with 20 ps more hold uncertainty, which it takes off
again after the repair. The repair inserted 2,461 hold buffers, 93 more than
in r11, and the balance moved the ``clk_axi`` capture clock about 4 ps later
at FF against ``clk``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 4 min
     - 114,135 standard cells and the 24 register files
   * - floorplan, macros, pins, power grid
     - 1 min
     -
   * - global and detailed placement, reports
     - 16 min
     - setup +1.8 ps with ideal clocks, the same report as r11
   * - clock trees and balance
     - 8 min
     - chain of 11 buffers on ``clk_axi``
   * - setup and hold repair after the tree
     - 8 min
     - setup met (581 resized, 62 buffers), 5,987 hold buffers
   * - global route with repair
     - 46 min
     - setup -10.9 to +5.0 ps (371 resized, 44 buffers), 2,461 hold buffers, worst hold +13.8 ps, no overflow, no slew, capacitance or fanout violation
   * - detailed route
     - 1 h 45 min
     - 0 violations after 8 passes, 956,527 um, 1,506,357 vias, peak 45.8 GB by the router's count (GNU time 46,934,556 kB)
   * - threshold swaps
     - 8 min
     - setup -3.4 to +0.1 ps with 4 swaps, SLVT 18.87%
   * - fill, final database, GDS
     - 5 min
     -
   * - hand-off views and their read-back
     - 23 min
     - pass, beside the sign-off command
   * - scan shift, four-state run, own checks
     - 3 min, under 1 min, 6 min
     - pass
   * - release sign-off, 8 jobs
     - 67 min
     - SIGNOFF PASS

The flow to the GDS took 3 h 20 min of wall time, not counting 12 minutes
between ``make place`` and ``make signoff``. The router passes took 22, 31,
25 and 14 minutes for the first four, against 24, 30, 20 and 11 in r11.

Sign-off
--------

``signoff run signoff/pws.toml -j 8 --release --out build/signoff/release``
on the clone at 5c32df7 ran for 67 minutes. It shared the machine with the
hand-off views and own checks for its first 16 minutes and with the record
run from its 28th:

.. code-block:: text

   signoff 1.6d: pws (block, asap7); logs in /var/cache/pws-rel-build/signoff/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 79 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 197 s
   PASS  bench        16 of 16 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 615 s
   PASS  grid         7 of 7 items passed, 757 s
   PASS  lvs          7 of 7 items passed, 870 s
   PASS  gatesim      24 of 24 items passed, 936 s
   PASS  rtl          6 of 6 items passed, 1078 s
   PASS  macros       11 of 11 items passed, 1225 s
   PASS  crossings    2 of 2 items passed, 1309 s
   PASS  power        4 of 4 items passed, 1470 s
   PASS  placement    4 of 4 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 1507 s
   PASS  mutants      2 of 2 items passed, 1568 s
   PASS  parasitics   3 of 3 items passed, 1722 s
   PASS  electrical   13 of 13 items passed, 1722 s
   PASS  slack        36 of 36 items passed, 1727 s
   PASS  corners      11 of 11 items passed, 1727 s
   PASS  ir           2 of 2 items passed, 1819 s
   PASS  exceptions   3 of 3 items passed, 3113 s
   PASS  constrained  19 of 19 items passed, 3114 s
   PASS  clocks       16 of 16 items passed, 3114 s
   PASS  sdc          21 of 21 items passed, 3115 s
   PASS  routing      5 of 5 items passed, 4011 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_requests_per_cycle=5.657 synth_cells=1.1414e+05 die_area_um2=48782 core_area_um2=46884 cell_area_um2=18571 wire_length_um=9.5653e+05 power_mw=215.34 period_ns=1.111 setup_slack_ns=7.
   SIGNOFF PASS pws: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every bar of the release held. The hold row of r11 had been taken off the
pending list before the sign-off step, since a release admits no open row,
and the own clock-insertion row, which the sign-off command does not read,
was taken off after the own check passed, so the list is now empty. The
lock check had nothing to compare in the clone. The figures against r11:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - setup WNS, func, SS / TT / FF (ps)
     - +1.9 / +205.0 / +291.0
     - +0.1 / +205.4 / +291.0
   * - setup WNS, shift, SS (ps)
     - +4,811
     - +4,801
   * - hold WNS, both modes, SS / TT / FF (ps)
     - +9.6 / +8.3 / -3.9 (one endpoint)
     - +8.7 / +9.3 / +3.4
   * - worst hold from clk into clk_axi, FF (ps)
     - -3.9
     - +22.7
   * - pins over the slew limit, worst slew at SS
     - 0, 302 ps
     - 0, 299 ps
   * - worst capacitance (limit 23.0 fF)
     - 17.0 fF
     - 17.3 fF at FF
   * - clock-pin slew at TT (limit 60 ps)
     - 54.8 ps
     - 53.8 ps
   * - port skew at SS, clk / clk_axi (ps)
     - 38.8 / 20.4
     - 38.2 / 18.0
   * - mean clock arrival at the port registers, SS, clk / clk_axi (ps)
     - 369.1 / 363.1
     - 363.5 / 358.3
   * - placed cells, cell area
     - 131,782, 18,560 um2
     - 131,955, 18,571 um2
   * - utilization
     - 52.66%
     - 52.69%
   * - wire, vias
     - 956,468 um, 1,505,430
     - 956,527 um, 1,506,357
   * - router peak (GNU time)
     - 46,419,996 kB
     - 46,934,556 kB
   * - IR drop VDD / VSS at SS (estimate)
     - 2.52% / 2.42%
     - 2.52% / 2.42%
   * - power on the workload, SS (estimate)
     - 215.3 mW
     - 215.3 mW

Setup at SS is met by 0.071 ps on ``u_cpl_xbar/g_port[6].data_register[8]``,
with four endpoints within 5 ps. The margin that the flow leaves after the
swaps is its setup target of 0 ps, so the routed block has no setup margin
beyond the sign-off derates and uncertainty.

Own checks
----------

.. code-block:: text

   reserved_tracks    pass: 3963 M7 shapes clear of 1260 reserved tracks by at least the M7 spacing
   slvt_share         pass: SLVT share 18.9% of 131955 standard cells, at most 35%
   utilization        pass: start utilization 47.97%, within 48% +- 1; final 52.69%, reported only
   clock_insertion    pass: mean insertion at the port registers, clk_axi minus clk: +2.4 ps slow, +0.8 ps fast, within 10 ps
   clock_slew_func    not needed: func.sdc has no set_max_transition, so no clock path has a slew limit
   clock_slew_shift   not needed: shift.sdc has no set_max_transition, so no clock path has a slew limit

The scan shift passed on all 16 chains of the final netlist (3,580 shift
cycles a run, 190 s), and the four-state run passed (420 cycles, 53 requests,
31 walks, 0 errors).

Hand-off views
--------------

Written by ``flow/scripts/handoff.sh`` from the final database of this run,
in ``build/flow/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Size
   * - ``pws.gds``
     - 252.9 MB
   * - ``pws.lef``
     - 261 kB
   * - ``pws_pins.txt``
     - 59.5 kB, equal to ``doc/pws_pins.txt``
   * - ``pws.v``
     - 29.4 MB
   * - ``pws_pg.v``
     - 77.5 MB
   * - ``pws_slow.lib``, ``pws_fast.lib``
     - 769 kB, 768 kB
   * - ``pws_slow.spef``, ``pws_fast.spef``
     - 265.3 MB each
   * - ``pws_func.sdc``, ``pws_shift.sdc``
     - 477 kB, 485 kB

The read-back sessions passed: the layout (2,607 M7 rectangles in the
abstract, none near a reserved track), the GDS (3,875 M7 shapes, none on a
reserved track), the top with both copies (R0 at origin 0 alone, no origin
for MY or MX), the supply netlist and both modes' timing. Through the models,
clock-to-output differs from the netlist by a median of -19.8 ps at SS
(-27.0 to -14.0 ps) and -12.3 ps at FF (-16.1 to -9.5 ps), estimates.

Not checked
-----------

The lock check reads N/A in the clone, which has no locked limits beside it.
``signoff lock`` in the working checkout passed on 5c32df7's limits. The
figures of timing, IR drop and power rest on the register files' abstract,
typical-only views and are estimates.
