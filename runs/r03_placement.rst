r03 Placement with timing repair at WINDOW_DEPTH 2
==================================================

``make place NUM_CORES=6`` from synthesis on commit 425eb5f (depth 2), with
the flow constraints of that time, in which ``scan_en`` was free and its own
paths to the scan enables were cut by a false path. Synthesis took 7 minutes,
global placement with scan stitching 5 minutes and detailed placement with
setup and hold repair about 25 minutes.

The first attempt of this run kept the flow constraints' multicycle path from
``scan_en``. Its hold check landed eight cycles late on every scan enable:

.. code-block:: text

   [INFO RSZ-0046] Found 2835 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -8812.687 | -793215.062 | u_axi/axi_rdata[17]$_SDFFE_PP0P_/SE
       final |       0 |       8 |            0 |    +3.5% | -7036.698 | -125321.266 | axi_rst_entry_n$_DFF_P_/SE
   [ERROR DPL-0036] Detailed placement failed.

Hold repair spent 3.5% of area on buffers at the AXI block and legalization
then failed. The enables of ``scan_en`` are never timed at sign-off, where
each mode holds it by case analysis, so their hold check was dropped and the
run repeated. Setup repair then closed the allocator paths and hold repair
needed 2,648 buffers:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -272.027 |   -55377.0 |   -77973.8 |    458 | u_ingress\[4\].u_ingress/bank_entry\[17\]$_DFFE_PP_/D
    final |       6 |     734 |       66 |      0 |    45 |    +0.1% |    0.311 |   -24640.0 |        0.0 |      0 | u_ingress\[7\].u_ingress/bank_entry\[17\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 2747 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -126.389 | -19633.797 | axi_rst_entry_n$_DFF_P_/D
       final |       0 |    2648 |            0 |    +0.8% |  10.007 |   0.000 | u_bank[6].u_bank/u_walk_queue/u_macro/wdata_in[54]

Report of the placed design (``flow/scripts/report_place.tcl``, ``func``
constraints, ideal clocks, placement parasitics, sign-off derates; the macro
figures rest on the abstract, typical-only views and are estimates):

.. code-block:: text

   cells
     all instances                123599
     standard cells, logic        118857
     taps and end caps              4718
     macros                           24
     scan flops                    18823
     clock gates                     284
     buffers                       14381
     slvt share of logic            20.2 %
   area
     standard cells              17046.8 um2
     macros                       5992.4 um2
     core                        46884.5 um2
     utilization                    49.4 %
   timing, func mode, ideal clocks, placement parasitics
     setup slow  WNS     -2.3 ps  TNS       -2.3 ps
     hold fast   WNS      7.3 ps  TNS        0.0 ps
     hold slow   WNS     22.0 ps  TNS        0.0 ps

The one failing endpoint runs from the AXI directory weight to a bank's
candidate key register, a path from ``clk_axi`` to ``clk`` across the die.
The next-worst paths, all with a few picoseconds to spare, are the
allocator's: from an ingress queue's registered bank summary through both
matching iterations and the combinational grant back into the ingress
summaries. These were the expected critical paths, and the registered
summaries kept them within the period. The slow-corner WNS of -2.3 ps is well
within the 5% aim of the trial netlist (-55 ps).

Not done in this run: clock trees, routing and any parasitic extraction, so
port budgets against the real clock arrival, clock skew and the effect of the
tree on the crossings are not judged yet.
