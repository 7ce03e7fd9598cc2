r20 Register-file check derate, workload on lines drawn at random
=================================================================

Run r20 built the head in a fresh clone with an empty build folder. The flow
changes from run r19 in the constraints alone: the register files' setup and
hold checks take the specification's 10% derate
(``set_timing_derate -early/-late -cell_check 1.10`` on ``fakeregfile_*``)
in both modes, so that both requirements read 55 ps in place of the typical
view's 50 ps. The testbench's workload run draws each new line at random, so
that its bank and set are what the hash gives, with 12 lines in use. It is the
full design: 114,135 synthesised cells, 80,440 timed endpoints and all 24
register files.

The run had two parts in the same clone and build folder:

- ``make leakage`` at commit 8223aec (the constraint change), from 20:18,
  built synthesis through the repair after the clock trees and was stopped
  at 21:01 in global routing;
- ``make signoff SIGNOFF_FLAGS=--record`` at commit c56c795, which adds only
  the testbench, ``tb/pending`` and documents to 8223aec. The stage stamps,
  which compare the inputs' content, found every stage through the repair
  after the trees up to date. The command began with global routing and ended
  at 00:18 with rc 0 after 3 h 16 min 39 s.

Both levels ended SIGNOFF OPEN, with one open item: the goal
``bench_requests_per_cycle``, 4.892 against at least 5.0 (``tb/pending``).
Every other check passed or did not apply: 26 passed for ``pws``, 27 for
``pws_leakage`` with the frozen check. The make target gave 0 failed for its
own checks, scan, four-state run, hand-off read-back and census. The run is
not a release, because its sign-off ran without ``--release`` and an item is
open.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Result, r20
     - r19
   * - synthesis to global placement
     - 20:26
     - 114,135 cells
     - 114,135
   * - detailed placement with setup repair, mirroring
     - 20:38
     - 502 failing endpoints before repair
     - 502
   * - clock trees, scan reorder, clock balance
     - 20:49
     - 16 chains of 1,176 or 1,177 elements
     - same
   * - repair after the tree
     - 20:55
     - setup WNS -42.2 ps before repair, 0 after; hold WNS +10.0 ps after
       repair (4,203 endpoints failing before)
     - +6.8 ps
   * - global route with repair (rerun from 21:01)
     - 21:27
     - setup WNS -9.2 ps before repair, 0 after; slew buffers in 46 nets;
       hold WNS +14.08 ps; 0 slew, capacitance or fanout misses
     - +14.71 ps
   * - detailed route, 12 threads
     - 22:45
     - 0 violations, 954,216 um, 1,471,276 vias, 78.1 min, peak 37,534,228 kB,
       no page swapped (GNU time: 0 swaps)
     - 953,181 um, 90.2 min, 36,592,316 kB
   * - threshold swaps for setup and slew
     - 22:50
     - setup +12.2 ps at SS, hold +4.0 ps at FF, no swap needed (own,
       extracted)
     - +6.8 ps, +6.2 ps
   * - leakage swaps (``pws_leakage``)
     - 23:11
     - 112,293 swaps, setup +12.2 ps at SS, hold +13.5 ps at FF, leakage
       0.670 mW (own, extracted)
     - 112,228 swaps

Sign-off
--------

Figures of ``build/signoff/*/report.json``; paths that touch the register
files rest on their typical-only views, and power and IR drop on the macro
power that the configuration states, so those are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pws``
     - ``pws_leakage``
   * - verdict
     - SIGNOFF OPEN (goal ``bench_requests_per_cycle``)
     - SIGNOFF OPEN (same goal)
   * - setup at SS, TT, FF (func)
     - +12.2, +193.2, +278.0 ps
     - +12.2, +194.6, +278.9 ps
   * - setup in shift at SS
     - +4.797 ns
     - +4.740 ns
   * - hold at SS, TT, FF (both modes)
     - +14.2, +12.8, +2.0 ps
     - +36.0, +22.5, +13.5 ps
   * - worst hold endpoint at FF
     - ``wlk_req_credit[0]`` to ``u_walker/credit_pulse[0]``
     - ``u_cpl_xbar/g_port[1].data_register[19]`` to ``[13]`` (SI)
   * - power at SS on the workload
     - 211.48 mW
     - 206.16 mW (goal at most 215.3)
   * - standard-cell leakage at SS
     - 6.155 mW (all leakage)
     - 0.680 mW (goal at most 1.837)
   * - IR drop, VDD
     - 2.5183% (15.9 mV)
     - 2.5179% (goal at most 2.52)
   * - clock slew at TT, port skew at SS
     - 37.5 ps, 39.4 ps (limit 55.6)
     - 37.3 ps, 39.4 ps
   * - cell area, wire
     - 18,211.9 um2, 954,216 um, 1,471,276 vias
     - same
   * - sustained intake
     - 4.892 requests a cycle (goal at least 5.0)
     - same run

Against r19, ``pws`` hold at FF fell from +5.8 to +2.0 ps. Its worst endpoint
is a walker credit input, not a register-file input. Setup at SS rose from
+6.8 to +12.2 ps on another path. Power fell by 3.1 mW on ``pws`` and 2.8 mW
on ``pws_leakage``, since the workload run with lines drawn at random accepts
4.892 requests a cycle against 5.657 and so gives less activity.

Cells and hold repair
---------------------

The census (``make census``) counts 2,942 hold-repair cells of 300.20 um2 on
the final ``pws`` database (2,940 HB4xp67, 2 BUFx2), against r19's 2,721 of
277.65 um2. By endpoint, 326 cells drive register-file write data alone and
637 drive both write data and flop inputs. The final database holds 124,832
placed standard cells (logic and tie cells, without the 4,718 taps and the
fillers), 214 more than r19. Against release 1.0's 131,955 that is 7,123
fewer for 6,150 fewer hold-repair cells, so the cell target of release 1.2
is met by 973.

Workload
--------

With the testbench of c56c795 the workload run gives 4.892 requests a cycle
at seed 1, which the sign-off runs, and 4.884 and 4.936 at seeds 2 and 3
(own runs of the same bench). Over its 2,500 measured cycles, 1.28 banks a
cycle have no request waiting at any slice, and 3.11 of the 8 ingress queues
are full. With the banks of new lines dealt from a shuffled deck, as before,
the same RTL gave 5.657. The block was not changed for it, and the miss is
listed in ``tb/pending``.

Checksums
---------

MD5 of the databases, for comparison with a later build of the same stage
inputs: ``global_route.odb`` 9b304bb6f781221db93d2ada30823284,
``detail_route.odb`` and ``eco.odb`` f8c3b954dd0bb64335ee2a8f04f338ed,
``6_final.odb`` 0fdb6c60460e114a1aa8250dc07225a2, ``6_final.def``
6a63c5d8df0baabf278faa64b1964adc, ``leakage/6_final.odb``
215793ef1770217e6b235bc484788112. No second build was made, so two builds
were not compared in this run.

Pictures
--------

``make picture`` and ``make routed-picture`` in r20's build folder wrote
``runs/placed.png`` (the placed database, by unit) and ``runs/routed.png``
(the metal layers of the ``pws`` GDS).
