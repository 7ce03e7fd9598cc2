r06 Global routing
==================

``make route`` on the clock-tree database of r05: pin access, global routing
on M2 to M7 with the reserved M7 tracks obstructed, repair of slew and
capacitance and of hold with the routes' parasitics, then incremental
routing of what moved. The stage took 19 minutes on eight threads, half of it
pin access.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1076014        469135           43.60%             0 /  0 /  0
   M3             1475084        592509           40.17%             0 /  0 /  0
   M4             1137798        325073           28.57%             0 /  0 /  0
   M5             1155996        157910           13.66%             0 /  0 /  0
   M6              794412         91006           11.46%             0 /  0 /  0
   M7              252996          1577            0.62%             0 /  0 /  0
   Total          5892300       1637210           27.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1186624 um

There is no overflow on any layer. The repair resized 36 cells and added 90
buffers for 87 slew violations, and 319 hold buffers. After the incremental
routing, 29 driver pins in the completion crossbar still exceed the 320 ps
slew limit, by up to 39.3 ps:

.. code-block:: text

   u_cpl_xbar/_6610_/Y                   320.00  359.25  -39.25 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - value
   * - setup WNS, slow (ps)
     - -76.9
   * - setup TNS (ps)
     - -10,402
   * - hold WNS, both corners (ps)
     - +8.9
   * - slew violations
     - 29, all in ``u_cpl_xbar`` and ``u_bank[3]``

Setup at global route reads worse than after extraction on this kit, and it
rests on the register files' abstract, typical-only views, so all figures are
estimates. Detailed routing was started from this database with setup open,
to be repaired on the routed database by threshold swaps, which move no cell.
A second ``repair_design`` on this database, with incremental routing around
it, found 22 slew violations, inserted 2 buffers and left 21, so the
violations are not a matter of running the repair again. Their cause, in the
completion crossbar's long wires from the banks or in its cells, is not found
yet, and they stay an open item.
