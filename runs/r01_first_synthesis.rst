r01 First synthesis at WINDOW_DEPTH 4
=====================================

The first synthesis of the full RTL (commit 8c221e7, ``WINDOW_DEPTH`` 4) ran
through the ORFS synthesis step of ``make synth`` with the slow-corner LVT and
SLVT libraries, hierarchy kept. It took 7 minutes.

.. code-block:: text

   Chip area for top module '\pws': 22108.200720
     of which used for sequential elements: 5502.783600 (24.89%)
      123036 2.21E+04 cells
       18871  5.5E+03   DFFHQNx1_ASAP7_75t_L
         284   74.533   ICGx1_ASAP7_75t_L
           8  2.2E+03   fakeregfile_128x64
          16 3.67E+03   fakeregfile_64x64

The flop inventory, read from the same report:

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Flops (all copies)
     - Cells (all copies)
   * - ``pws_bank_drain``
     - 8
     - 5,040
     - 21,557
   * - ``pws_bank_issue``
     - 8
     - 4,608
     - 40,286
   * - ``pws_bank_pipe``
     - 8
     - 3,560
     - 24,781
   * - ``pws_ingress``
     - 8
     - 3,568
     - 11,267
   * - ``pws_req_alloc``
     - 1
     - 514
     - 6,349
   * - ``pws_req_xbar``
     - 1
     - 512
     - 6,969
   * - ``pws_cpl_xbar``
     - 1
     - 220
     - 4,815
   * - ``pws_selector``
     - 1
     - 325
     - 2,978
   * - ``pws_walker_if``
     - 1
     - 149
     - 1,276
   * - ``pws_counters``
     - 1
     - 284
     - 1,606
   * - ``pws_axi_regs``
     - 1
     - 86
     - 795

The count is 2.5 times the planned 49,000 cells. The banks hold 70% of it.
Each bank keeps 384 state bits (valid, allocated and in-walk) in flip-flops,
a ready queue of 8 groups with their lines, a closed-group queue of 16 and the
window's history compare, which alone is about 1,800 cells a bank at depth 4.
The scan swap found no flop without a scan twin, and 18,871 flops became
SDFH cells at the floorplan.

Decision: ``WINDOW_DEPTH`` is set to 2, the smallest accepted depth, which
comes nearest the planned size (see r02). The specification's planned size is
corrected to the synthesized count, since the function cannot be cut to reach
it.
