r19 Sign-off of the head: single-load buffers removed, thinner rail vias
=========================================================================

Run r19 built commit e7a1fbd in a fresh clone with an empty build folder,
with ``make signoff SIGNOFF_FLAGS=--record``, started at 00:55. The flow at
that commit removes the 1,477 synthesis buffers with a single load at global
placement and cuts the M1 to M2 rail vias at 0.144 um pitch, 980,796 cuts in
990 arrays against r17's 3.92 million. It is the full design: 114,135
synthesised cells, 80,440 timed endpoints and all 24 register files. A
second clone of the same commit was built beside it to global route, with
the same thread counts, to compare the two builds.

Both levels passed their sign-off with ``--record``, which renewed
``runs/signoff.csv``. The run is not a release, since its sign-off ran
without ``--release``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result, r19
     - r17
   * - synthesis
     - 4.0
     - 114,135 cells, netlist equal to the second build's
     -
   * - floorplan to power grid
     - 0.7
     - 980,796 rail via cuts
     - 3.92 million
   * - global placement
     - 2.6
     - 1,477 synthesis buffers removed, ``repair_design`` 1,894 buffers in 942 nets
     - 1,403 buffers in 768 nets
   * - detailed placement with setup repair, mirroring
     - 9.9
     - 502 failing endpoints before repair, 78 buffers, HPWL 772,071.9 um
     - 512
   * - clock trees, scan reorder, clock balance
     - 10.0
     - 16 chains of 1,176 or 1,177 elements, 6 stale buffers removed
     - 7 removed
   * - repair after the tree
     - 4.8
     - setup WNS -42.2 ps before repair, 0 after; 2,003 hold cells, hold +6.8 ps (RSZ-0064)
     - -51.1 ps; 1,975 hold cells
   * - global route with repair
     - 29.6
     - setup WNS -9.2 ps before repair, 89 slew buffers, 41 setup buffers, 695 hold cells, hold WNS +14.71 ps
     - -19.2 ps; 97 slew buffers, 965 hold cells, +14.22 ps
   * - detailed route, 12 threads
     - 90.2
     - 0 violations, 953,181 um, 1,468,946 vias, peak 36,592,316 kB
     - 963,900 um, 1,479,460 vias, 46,039,668 kB
   * - threshold swaps for setup and slew
     - 5.6
     - setup +6.8 ps at SS, hold +6.2 ps at FF, no swap needed (own, extracted)
     - +6.0 ps, no swap needed
   * - leakage swaps (``pws_leakage``)
     - 28.5
     - 112,228 swaps, setup +12.4 ps at SS, hold +12.9 ps at FF, leakage 0.665 mW (own, extracted)
     -

The final ``pws`` database holds 124,618 placed standard cells (124,562
logic cells and 56 tie cells), 1,240 fewer than r17's 125,858. Against
release 1.0's 131,955 that is 7,337 fewer for 6,371 fewer hold-repair cells
(9,092 in run r13, 2,721 here), so the target is met by 966 cells, the
number by which the other cells fell (121,897 against 122,863). Global
placement takes 1,477 synthesis buffers out of these, and repair puts
buffers in again where the placed netlist needs them. The cells' area is
18,187.6 um2 against r17's 18,220.5.

Router memory
-------------

.. list-table::
   :header-rows: 1

   * - Detailed routing
     - r17
     - r19
   * - first pass, 10%
     - 13.9 GB
     - 10.4 GB
   * - first pass, 20%
     - 26.8 GB
     - 19.3 GB
   * - first pass, 30%
     - 31.1 GB
     - 22.2 GB
   * - end of the first pass
     - 39.8 GB (peak 41.6)
     - 31.3 GB (peak 33.2)
   * - peak, later passes
     - 45.0 GB
     - 35.7 GB (second pass)
   * - peak resident size (GNU time)
     - 46,039,668 kB
     - 36,592,316 kB
   * - time
     - 90.0 min
     - 90.2 min

The router's own lines give the figures in MB, read here as GB. Memory and
swap reached 65 GB, as ``flow/scripts/memory_guard.sh`` added its 18 GB
swap file, but no page was swapped out while the machine ran (``pswpout 0``
in ``/proc/vmstat`` after routing). The router thus stayed under 40 GB
without swap. Fewer rail cuts leave less design-rule geometry for the
router's workers to hold, which the heap profile of run record r18 had put
at the largest part of the first pass's memory. The memory guard now asks
for 44 GiB, r19's peak and a quarter more, so that a 47 GiB machine routes
without a swap file.

Repeatable build
----------------

The second build matched r19 byte for byte in the netlist and in every
database through the clock trees and their repair (``cts.odb``). The
global-route databases differ in size by 20 bytes, while the route guides
are equal, as in run record r18 where the difference was pin-access data
that the router computes anew. The second build was not routed, since a second
router (36.6 GB) beside r19's sign-off would not fit in the machine's 47 GiB.
The checksums of r19's later databases stand here for comparison with the
next build at a commit with the same stage inputs:

.. list-table::
   :header-rows: 1

   * - File
     - MD5, r19
   * - ``global_route.odb``
     - 2318eed230697711bb14e67d12b23fc5
   * - ``route.guide``
     - 871f54c8387e0745314417d98bc0f79d
   * - ``detail_route.odb`` and ``eco.odb``
     - 36a4ea086aaed9e2b7c65d45c77d40df
   * - ``6_final.odb``
     - 8d550bd91d2159aaf9221f67b7157fa6
   * - ``6_final.def``
     - c777fd6d5b4fdaf8e3982dc495a4381f
   * - ``leakage/swaps.rpt``
     - 500bd4855374f12cfa488e28b0183e1f
   * - ``leakage/6_final.odb``
     - da46a309abb41db0087f31ca203123df

Sign-off
--------

The sign-off of ``pws`` (``--record``, 6 jobs, 58 min) passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1458 s
   PASS  ir           2 of 2 items passed, 3139 s
   SIGNOFF PASS pws: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off of ``pws_leakage`` followed it (``--record``, 6 jobs, 60 min)
and passed as well, its frozen check against r19's ``pws`` included:

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 566 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS pws_leakage: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its goals, from the run's ``report.json``:

.. list-table::
   :header-rows: 1

   * - Goal of ``pws_leakage``
     - Bound
     - r19
   * - setup at SS, func
     - at least +10 ps
     - +12.361 ps
   * - hold, every corner and mode
     - at least +5 ps
     - +12.875 ps
   * - power at SS, workload
     - at most 215.3 mW
     - 208.97 mW
   * - static IR drop
     - at most 2.52%
     - 2.5186%
   * - standard-cell leakage at SS
     - at most 1.837 mW
     - 0.66118 mW

``make signoff`` took 4 h 39 min from the empty folder, since ``--record``
runs the two sign-offs one after the other. Its own checks, scan and
four-state runs, hand-off views and read-back passed on both levels, with 0
failed. The census finds 2,721
hold-repair cells of 277.65 um2 on the final ``pws`` database (2,719
HB4xp67 and 2 BUFx2), against r17's 2,940 of 300.0 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pws``, r19
     - ``pws``, r17
     - ``pws_leakage``, r19
     - ``pws_leakage``, r17
   * - setup at SS, TT, FF (ps)
     - +6.8, +194.7, +279.6
     - +6.0, +180.5, +266.6
     - +12.4, +195.1, +280.0
     - +12.1, +181.1, +266.2
   * - hold at SS, TT, FF (ps)
     - +18.0, +10.9, +5.8
     - +12.7, +9.2, +4.6
     - +35.7, +21.5, +12.9
     - +32.6, +19.7, +12.5
   * - worst output port, setup at SS and hold at FF (ps)
     - +249.8, +40.4
     -
     - +137.6, +44.8
     - +133.7, +29.8
   * - power at SS, workload (mW)
     - 214.59
     - 214.635
     - 208.97
     - 209.1
   * - static IR drop
     - 2.5189% (15.9 mV)
     - 2.519%
     - 2.5186% (15.9 mV)
     - 2.519%
   * - clock slew at TT, port skew at SS (ps)
     - 37.0, 38.9
     - 45.0, 35.3
     - 36.8, 38.9
     -
   * - cell area (um2), wire (um)
     - 18,190, 953,181
     - 18,220.5, 963,900
     - 18,190, 953,181
     -

Power, IR and every path that touches a register file rest on the register
files' abstract, typical-only views, so these figures are estimates.

Swap stage
----------

The swap stage of the head reports the worst port paths as well and runs
``sta::find_requireds`` ahead of its tracked worst-slack reading. Run on
r19's final ``pws`` database at 6 threads, it gave a swap list equal byte
for byte to that of r19's own stage, which ran at e7a1fbd, so the change
moves no cell. Its port figures after the swaps, beside the sign-off's:

.. list-table::
   :header-rows: 1

   * - Worst output port of ``pws_leakage``
     - swap stage
     - sign-off
   * - setup at SS, TT, FF (ps)
     - +141.3, +284.4, +338.8
     - +137.6, +284.0, +338.2
   * - hold at SS, TT, FF (ps)
     - +87.1, +57.6, +40.9
     - +95.3, +63.7, +44.8

The stage reads setup at SS 3.7 ps above the sign-off and hold at FF 3.9 ps
below it. The output ports stay far from every target, with at least
137.6 ps of setup and 44.8 ps of hold in the sign-off.

The log of r19's own stage held no wrong worst-slack note this time. A
probe on r19's final ``pws`` database with the stage's libraries and SPEF
repeated the sequence of run record r17 on a fresh load, a path search from
the input ports and then a pin slack query. ``sta::worst_slack`` stayed at
+6.84 ps, and ``sta::find_requireds`` changed none of the slack readings of
200 endpoints fed from inputs. The stage's choice of cells to slow reads pin
slacks, so in the runs where the wrong reading did occur it may have kept
some cells fed from inputs faster than needed. Pin slacks were not read in
those runs.

Not done
--------

- The build was not routed twice. Detailed routing of two builds is still
  not compared, and the checksums above wait for the next build.
- The run is not a release. Release 1.2 stays the r17 build until a
  ``make release`` from an empty folder at a commit with these stage inputs
  passes.
