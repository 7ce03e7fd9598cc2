r18 Synthesis buffers taken out: trial
======================================

Release run r17 missed the placed-cell target of release 1.2 by 55 cells.
The netlist still carried the 9,659 buffers that synthesis puts on nets of
more than a few loads against its own delay estimate (1,477 of them with a
single load, 158 with two or three and 8,024 with 4 to 15), since no stage of
the flow took them out. Commit 14ec4d0 removed all of them in the global
placement stage, ahead of the port buffers, and left the rebuffering to
``repair_design`` and the setup repairs. The scan reorder of the tree stage
followed a chain through one buffer of a flop's output only and stopped once
repair had split such a net over several buffers (first trial, at
``u_ingress[3].u_ingress/net4739``). It now searches every branch and
collects only the buffers on the path to the next element, so its result on
a netlist with one buffer on each chain net is unchanged. The planted broken
chain of ``flow/checks/bad`` still stops it with its message (3 stage errors
caught, 0 missed, in 27 s).

A first trial of 14ec4d0 took r17's power-grid database and ran to global
route. Run r18 built 14ec4d0 in a fresh clone with an empty build folder,
started at 20:03: ``make`` of the global-route database, then ``make signoff
SIGNOFF_FLAGS=--record`` on the same folder, which ran every later stage. It
is the full design: 114,135 synthesised cells, 80,440 timed endpoints and all
24 register files (16 ``fakeregfile_64x64`` and 8 ``fakeregfile_128x64``,
counted on the final database).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result, r18
     - r17
   * - synthesis
     - 3.2
     -
     -
   * - floorplan to power grid
     - 0.8
     - floorplan database equal to r17's
     -
   * - global placement
     - 6.4
     - 9,659 synthesis buffers removed, ``repair_design`` 5,330 buffers in 2,033 nets
     - 1,403 buffers in 768 nets
   * - detailed placement with setup repair, mirroring
     - 10.3
     - 922 failing endpoints before repair (WNS -362.3 ps), HPWL 704,782.0 um
     - 512 (-288.6 ps), 768,357.7 um
   * - clock trees, scan reorder, clock balance
     - 7.6
     - 16 chains of 1,176 or 1,177 elements, 8 stale buffers removed
     - 7 removed
   * - repair after the tree
     - 4.2
     - setup WNS -154.8 ps before repair, +10.0 after; 2,027 hold cells
     - -51.1 ps; 1,975 hold cells
   * - global route with repair
     - 23.8
     - 0 overflow; setup WNS -77.6 ps before repair, 211 slew buffers, 792 hold cells, hold WNS +12.24 ps
     - -19.2 ps; 97 slew buffers, 965 hold cells, +14.22 ps
   * - detailed route, 12 threads
     - 88.1
     - 0 violations, 909,086 um, 1,417,895 vias, peak 46,439,792 kB
     - 963,900 um, 1,479,460 vias, 46,039,668 kB
   * - threshold swaps for setup and slew
     - 5.6
     - setup -8.5 ps at SS on one endpoint, no LVT cell left on it; hold +2.2 ps at FF; 0 slew pins (own, extracted)
     - +6.0 ps, no swap needed

The final ``pws`` database holds 120,522 placed standard cells, 5,336 fewer
than r17's 125,858 and 5,281 under the target of 125,803. By name, the
synthesis cells fell by 9,638, while the repairs' load buffers rose from 430
to 3,004 and their wire buffers from 1,064 to 2,530.

Setup miss
----------

The one failing endpoint after routing is a crossing from ``clk_axi`` into
``clk``, which carries 155 ps of setup uncertainty:

.. code-block:: text

   u_axi/age_threshold[3]$_SDFFE_PP0P_/QN (SDFHx2_ASAP7_75t_L)    479.4
   u_axi/_0784_/Y (INVx4_ASAP7_75t_SL)                            527.2
   load_slew4327/Y ... load_slew4320/Y (6 x BUFx16f_ASAP7_75t_SL)  859.3
   u_bank[2].u_bank/u_issue/wire4319/Y (BUFx16f_ASAP7_75t_SL)     916.5
   u_bank[2].u_bank/u_issue/_5528_/Y (INVx1_ASAP7_75t_SL)        1009.1
   ...
   u_bank[2].u_bank/u_issue/entry_old[6]$_DFF_P_/D               1290.3
   slack                                                           -8.5

In r17 the same path has +277.4 ps (own timing on r17's routed database
with the swap stage's extraction). There the age threshold reaches each
bank through two wire buffers and a synthesis buffer inside the bank's issue
unit, which hierarchical synthesis placed at the module's input. Without the
synthesis buffers the threshold drives one net of about 150 loads across all
eight banks, and ``repair_design`` buffered it as a chain of six load
buffers in series, about 330 ps. The setup repair at global route left every endpoint at
+5.1 ps or more on global-route parasitics without restructuring the chain,
and with extracted parasitics after routing this endpoint read -8.5 ps. The
next worst endpoint read +1.6 ps.

The sign-off of ``pws`` (``--record``, 6 jobs, 51 min) confirms it:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.008505 ns (at least 0), u_axi/age_threshold[3]$_SDFFE_PP0P_/QN to
         u_bank[2].u_bank/u_issue/entry_old[6]$_DFF_P_/D; 1 of 39803 endpoints miss
   SIGNOFF FAIL pws (not signed off): 26 passed; failed: slack

Every other check passed, DRC and LVS included, with hold +2.163 ps, power
214.36 mW (r17 214.635), cell area 18,245 um2 (r17 18,220.5) and 909,086 um
of wire. The fewer cells saved neither area nor power, since the load and
wire buffers that replaced the synthesis buffers are larger. The run was
then stopped: the swap stage of ``pws_leakage`` had ended (setup +12.3 ps at
SS, hold +8.4 ps at FF, leakage 0.686 mW in its own figures), but its sign-off, the hand-off views and the later
checks were not run. The ``--record`` run rewrote the ``pws`` rows of the
clone's ``runs/signoff.csv``, and that file was not committed.

So removing every synthesis buffer trades the buffers that follow the
hierarchy for chains built without it.

Second trial
------------

Commit 62371d1 removes only the 1,477 synthesis buffers with a single load,
which split no net, and stops if ``remove_buffers`` takes more than it is
given (the tool takes every buffer when its argument matches nothing). A
second trial of that global placement took r17's power-grid database and
ran to global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - second trial
     - r17
   * - buffers of ``repair_design`` at placement
     - 1,894 in 942 nets
     - 1,403 in 768 nets
   * - setup before repair at detailed placement
     - 502 endpoints, WNS -296.4 ps
     - 512, -288.6 ps
   * - setup before repair after the tree
     - WNS -42.2 ps
     - -51.1 ps
   * - placed cells after the tree
     - 123,770
     - 124,738
   * - setup before repair at global route
     - WNS -9.2 ps, TNS -92.5 ps
     - -19.2 ps, -126.8 ps
   * - slew buffers and setup buffers at global route
     - 89 and 41
     - 97 and 58
   * - hold cells at the tree and at global route
     - 2,004 and 695
     - 1,975 and 965
   * - hold WNS after global route
     - +14.71 ps
     - +14.22 ps
   * - placed cells after global route
     - 124,618
     - 125,858 (final)

At global route the trial lies 1,185 cells under the target of 125,803.
The hold repair after the tree ended at +6.8 ps against its 10 ps margin
(RSZ-0064, at a register file's write-data pin), which global route then
repaired. The trial's power grid is r17's; commit 62371d1 also cuts the
rail vias at 0.144 um pitch, which no run of the flow has built yet.

Not done
--------

- The second trial was started through detailed routing and the swap stage
  at the end of this record's session; its routed figures are not in this
  record.
- No run of commit 62371d1 has been signed off. The release of this flow
  needs one ``--record`` run per level of a build at that commit, and then
  the release run from an empty folder.
- Detailed routing of two builds was not compared.
- Router memory in the later passes was not measured for any change.

Router memory
-------------

The router's first pass was profiled on r17's globally routed database with
probes that stop at 30% of the pass, each at 4 threads, one at a time. A heap
profile came from jemalloc's sampling profiler (the installed library is
built with it), resolved against the router binary's exported symbols.

.. list-table::
   :header-rows: 1

   * - Live heap, first pass
     - 10%
     - 20%
     - end of the first batch
   * - total
     - 11.0 GiB
     - 22.9 GiB
     - 2.6 GiB
   * - design-rule geometry of the workers (polygons, edges, corners, maximal rectangles)
     - 7.5 GiB
     - 18.2 GiB
     - 0.2 GiB
   * - routing grids of the workers
     - 1.7 GiB
     - 2.8 GiB
     - 0.6 GiB
   * - track assignment, guides and design
     - 1.8 GiB
     - 1.8 GiB
     - 1.8 GiB

The design-rule geometry grows with the number of finished workers, although
only four run at a time, and is freed when their batch of the checkerboard
ends (the first pass has four batches). That the router keeps each finished
worker's data until its batch is committed is inferred from this; its source
is not on this machine. Under glibc the freed memory stays with the process
(28.9 GB at 30%), and under jemalloc it is returned (5.5 GB), but the peak
inside the first batch is about the same (29.1 and 27.5 GB).

Changes tried on the database in memory, ahead of the router:

.. list-table::
   :header-rows: 1

   * - Change
     - 10%
     - 20%
     - peak to 30%
   * - none (jemalloc)
     - 11.2 GB
     - 23.5 GB
     - 27.5 GB
   * - the 1,260 M7 obstructions removed and the stock M7 grid
     - 11.2 GB
     - 23.4 GB
     - 27.5 GB
   * - M1 to M2 rail vias split into arrays of at most 16 cuts, same cuts
     - 11.6 GB
     - 23.9 GB
     - 27.8 GB
   * - M1 to M2 rail vias at four times the cut pitch (0.98 instead of 3.92 million cuts)
     - 8.4 GB
     - 16.9 GB
     - 19.7 GB

The rail vias between M1 and M2 are 990 arrays of up to 6,598 cuts, 3.92
million in all, more shapes in the router's V1 index (4.2 million) than in
its M1 index (2.7 million). Their cut count, not the size of each array, sets
a large part of the design-rule geometry, which fell from 18.2 to 11.9 GiB at
20% with a quarter of the cuts. The violations at 30% were unchanged (9,814
against 9,818). Later passes were not measured, and whether the power grid
can lose three quarters of those cuts depends on the IR drop below. Earlier
records give the reserved M7 tracks as 420 obstructions; the floorplan
report and the database hold 1,260.

Repeatable build
----------------

The first trial and r18 ran the same flow, the trial from r17's power-grid
database, which equals r18's. Their global placement, legalised, placed,
tree and repaired-tree databases are equal byte for byte, and this time so
are their global-route databases and guides.

The global-route databases of r17 and r16b differed in 24 bytes. The
difference is pin-access data alone: the preferred access points of two pins
of ``u_bank[6].u_bank/u_issue/_5940_`` (one grid step apart) and the pin
lists of 20 access points, each one entry longer in one build (13 in r17, 7
in r16b, 6 entries of 4 bytes net). Every other table is equal. The
repairs' incremental pin-access updates recompute the neighbours of each
inserted, moved or resized cell, and a third run of the stage from r17's
tree database gave a third variant, so how often a neighbour is recomputed
varies from run to run inside the tool. The router computes pin access
anew: a fresh pin access on each of the two databases gives equal databases,
with the access points of r17's routed database. Detailed routing of two
builds was still not compared.

IR drop with fewer rail vias
----------------------------

The sign-off's power and IR checks (``--only power,ir``) ran on r17's final
``pws`` database and on a copy whose M1 to M2 rail vias were cut at 0.144 um
pitch (980,796 cuts), the arrays that pdngen gives with ``add_pdn_connect
-cut_pitch {0.144 0.144}`` on r17's floorplan, equal in place, count and
extent. Placement, routing and activity are r17's, so these are probe
estimates on an edited database and no sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - rail vias at 0.144 um
   * - static IR drop (worst net, at a register file)
     - 2.518889% (15.869 mV)
     - 2.518889% (15.869 mV)
   * - worst standard cell, VDD
     - 5.746 mV
     - 6.214 mV
   * - worst standard cell, VSS
     - 9.923 mV
     - 11.185 mV
   * - power
     - 214.635 mW
     - 214.635 mW

The figure is set by the register files, whose supply runs through M4 to M6
and never through V1. It did not change at the voltage files' resolution of
1 uV (0.0002%). The standard cells' drop sits mostly in the rail pair
and rises by up to 1.3 mV, 0.74 points under the register files. Current
density per cut and the design rules of the new arrays were not checked.
Since the goal of ``pws_leakage`` leaves 7 uV of headroom, only a sign-off
of a full run with the new grid settles it.
