Runs
====

Each row is a run of the flow or of the sign-off command that decided
something. Timing figures of placed runs are from estimated placement
parasitics at the slow corner with the sign-off derates, and rest on the
fakeregfile macros' abstract, typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - 8c221e7
     - synthesis, floorplan, global placement (depth 4)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 22,108 with macros
   * - r02
     - 425eb5f
     - synthesis, floorplan, global placement (depth 2)
     - -272 before repair
     - -55,377 before repair
     - -8,813 before repair
     - not routed
     - not routed
     - 21,120 with macros
   * - r03
     - 425eb5f
     - detailed placement with timing repair (depth 2)
     - -2.3
     - -2.3
     - +7.3 (fast)
     - not routed
     - not routed
     - 17,047 cells, 5,992 macros
   * - r04
     - 9e53509
     - detailed placement, planned bank order, scan lockup latch
     - +2.1
     - 0
     - +6.4 (fast)
     - not routed
     - not routed
     - 16,939 cells, 5,992 macros
   * - r05
     - 1b90e08
     - clock trees, chains stitched by leaf, hold repair
     - -34.5
     - -1,868
     - +8.0
     - not routed
     - not routed
     - 6,106 hold buffers added (+1.9%)
   * - r06
     - 1b90e08
     - global routing with slew and hold repair
     - -76.9
     - -10,402
     - +8.9
     - 0
     - not routed
     - 90 repair and 319 hold buffers added
   * - r07
     - 1b90e08
     - detailed routing, first pass of 48 minutes, stopped by the kernel for memory in the second
     - not reached
     - not reached
     - not reached
     - 0
     - 45,462 after the first pass
     - unchanged
   * - r08
     - f178a41
     - threshold swaps on the clock-tree database, trial
     - +0.1
     - 0
     - +8.0
     - not routed
     - not routed
     - 157 cells swapped to SLVT, no area change
   * - r09
     - 86fb2e1
     - detailed routing, threshold swaps on the routed database, GDS, whole sign-off run
     - -32.6 (sign-off, SS)
     - -275.8
     - -2.9 (FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 18,292 um2 of cells, 684 swaps to SLVT
   * - r10
     - 818f615
     - engineering change on the routed block, trial; routing stopped (DRT-1231)
     - +2.1 before routing (estimate)
     - 0 before routing (estimate)
     - +5.0 (fast, before routing)
     - not reached
     - not reached
     - 357 cells added, 78 resized
   * - r11
     - a2da14c
     - port buffers, setup and hold repair after the tree and at global route, detailed routing, swaps, GDS, whole sign-off run
     - +1.9 (sign-off, SS)
     - 0
     - -3.9 (FF, one crossing endpoint)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 18,560 um2 of cells, 3 swaps to SLVT
   * - r12
     - 5c32df7 (flow from 6afc558)
     - release 1.0 from an empty build folder: tree balanced at the port registers, crossing hold margin at global route, release sign-off PASS
     - +0.071 (sign-off, SS)
     - 0
     - +3.4 (FF)
     - 0
     - 0 router violations, 0 judged DRC markers
     - 18,571 um2 of cells, 4 swaps to SLVT
   * - r13
     - 16f119b (1.0 flow from 76d517e)
     - release 1.0 rebuilt from an empty build folder, then release 1.1 by leakage swaps on its routed database; sign-off of both levels
     - +11.3 (1.1 sign-off, SS), 1.0 rebuild +0.2
     - 0
     - +10.8 (1.1, FF), 1.0 rebuild +4.0
     - 0
     - 0 router violations (1.0 wires kept)
     - 118,892 swaps, no cell moved
   * - r14
     - 66e8ede
     - release run of 1.1: ``make signoff`` from an empty build folder, 1.0 rebuilt (r12's figures) and the leakage swaps on it; 1.0 SIGNOFF PASS, 1.1 SIGNOFF FAIL (setup goal +10 ps missed), byte comparison of the abstracts failed; ``make release`` not run
     - +7.6 (1.1 sign-off, SS; goal +10 missed), 1.0 +0.071
     - 0
     - +9.9 (1.1, FF), 1.0 +3.4
     - 0
     - 0 router violations (1.0 wires kept)
     - 118,960 swaps, no cell moved
   * - r15
     - fff13df, sign-off at 9a2d5ea
     - release run of 1.1 on the build folder of r14: the swap stage with the sign-off's port-budget registers, ``make signoff`` (1.0 SIGNOFF PASS, 1.1 failed only on its stale pending row), then ``make release`` (SIGNOFF PASS for both levels, 1 h 29 min)
     - +12.2 (1.1 sign-off, SS), 1.0 +0.071
     - 0
     - +9.9 (1.1, FF), 1.0 +3.4
     - 0
     - 0 router violations (1.0 wires kept)
     - 118,953 swaps, no cell moved
   * - r16
     - a773638
     - release 1.2 trial from an empty build folder: ``make leakage``, then the sign-off of ``pws`` with ``--record`` (fails on 10 pins over the slew limit) and the timing and power checks of ``pws_leakage``; a second build to global route for the chain order of 8efe36a
     - +1.7 (``pws``, SS), +12.3 (``pws_leakage``)
     - 0
     - +2.4 (``pws``, FF), +11.1 (``pws_leakage``, FF)
     - 0
     - 0 router violations
     - 18,260.5, 3,338 hold cells of 340.6 um2
   * - r17
     - 592229d
     - release 1.2: ``make release`` from an empty build folder, both levels to GDS and signed off with ``--release`` (SIGNOFF PASS for both), hand-off views read back, own checks, scan and four-state runs
     - +6.0 (``pws``, SS), +12.1 (``pws_leakage``)
     - 0
     - +4.6 (``pws``, FF), +12.5 (``pws_leakage``, FF)
     - 0
     - 0 router violations, DRC pass
     - 18,220.5, 2,940 hold cells of 300.0 um2
   * - r18
     - 14ec4d0
     - trial without the synthesis buffers from an empty build folder: ``make signoff SIGNOFF_FLAGS=--record``, stopped after the sign-off of ``pws`` (fails setup at SS); a second trial of 62371d1, with only the single-load synthesis buffers removed, to global route; router memory and IR probes
     - -8.5 (``pws``, SS)
     - -8.5
     - +2.2 (``pws``, FF)
     - 0
     - 0 router violations, DRC pass
     - 18,245, 120,522 placed cells
   * - r19
     - e7a1fbd
     - the head from an empty build folder: ``make signoff SIGNOFF_FLAGS=--record``, both levels to GDS and signed off (SIGNOFF PASS for both, not with ``--release``), hand-off views read back, own checks, scan and four-state runs; a second build to global route
     - +6.8 (``pws``, SS), +12.4 (``pws_leakage``)
     - 0
     - +5.8 (``pws``, FF), +12.9 (``pws_leakage``, FF)
     - 0
     - 0 router violations, DRC pass
     - 18,190, 124,618 placed cells, 2,721 hold cells of 277.65 um2
   * - r20
     - 8223aec, c56c795
     - the register files' check derate and the workload on lines drawn at random, from an empty build folder: ``make leakage`` at 8223aec through the repair after the trees, then ``make signoff SIGNOFF_FLAGS=--record`` at c56c795 from global route on (SIGNOFF OPEN for both levels, the intake goal open), hand-off views read back, own checks, scan and four-state runs
     - +12.2 (``pws``, SS), +12.2 (``pws_leakage``)
     - 0
     - +2.0 (``pws``, FF), +13.5 (``pws_leakage``, FF)
     - 0
     - 0 router violations, DRC pass
     - 18,211.9, 124,832 placed cells, 2,942 hold cells of 300.20 um2

Records: r01 First synthesis at WINDOW_DEPTH 4, r02 Synthesis and floorplan at
WINDOW_DEPTH 2, r03 Placement with timing repair at WINDOW_DEPTH 2, r04
Placement with the planned bank order and the scan lockup latch, r05 Clock
trees, r06 Global routing, r07 Detailed routing stopped by the kernel for
memory, r08 Setup repair by threshold swaps, trial on the clock-tree
database, r09 Routed block and the whole sign-off run, r10 Engineering change on the
routed block, trial, r11 Closure rerun from global placement, r12 Release
1.0, r13 Leakage swaps on the release 1.0 database, r14 Release run of 1.1, r15
Release run of 1.1 with the port budgets as the sign-off states them, r16
Release 1.2 trial, r17 Release 1.2: the release run, r18 Synthesis buffers
taken out: trial, r19 Sign-off of the head: single-load buffers removed,
thinner rail vias, r20 Register-file check derate, workload on lines drawn at
random. From r05 on, timing is with propagated clocks.

From r09 on, timing is from sign-off's own extraction and run; the
register files' paths still rest on their typical-only views.

Sign-off runs of the function checks (``signoff run signoff/pws.toml --only
design,bench,coverage,mutants``) on the RTL of commit 425eb5f (depth 2): design,
bench, coverage and mutants pass. Coverage is 100% of lines and branches. The
mutant run (466 s) left five survivors, listed in the README. The early run on
the global placement of r01 passed lock, placement (taps), exceptions,
constrained and sdc with 80,630 timed endpoints and two exceptions.
