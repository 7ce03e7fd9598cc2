Integration notes
=================

``pws`` is delivered to the top as a hard block of 241.866 um by 201.690 um
(48,782.0 um2) with its origin at the lower-left corner of the die. The chip
carries two copies, one in each die half. Signal pins lie on M4 and M5 along
three edges, the supply pins are the block's M7 straps, and no shape of the
block lies above M7. Every third M7 track over the block belongs to the
die-crossing fabric of the top and is left open. Ports and formats are given
in the interface specification, and clocks, resets and the floorplan in the
specification.

Hand-off views
--------------

``make handoff`` builds the block to GDS and writes the views to
``build/flow/handoff/``. ``flow/scripts/handoff.sh`` writes each view in an
OpenROAD session of its own (``flow/scripts/handoff_views.tcl``) and then
reads the views back in OpenSTA as the top reads them
(``flow/scripts/handoff_check.tcl``). It stops at the first session that
fails and prints its FAIL lines, and the logs are kept in
``build/flow/logs/``. The timing sessions refuse a database without routing
or without a built clock tree. With ``ESTIMATE=1`` they accept one and take
placement parasitics or ideal clocks instead, and the log notes it. Such
views are for trials only.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``pws.gds``
     - layout of the routed block, in which the register files are cells
       without layout, because the kit has none for them
   * - ``pws.lef``
     - abstract with M1 to M6 obstructed whole and M7 obstructed track by
       track, signal and supply pins
   * - ``pws.v``
     - netlist for timing, without taps, fill and decaps, which have no
       signal pin and no timing view
   * - ``pws_pg.v``
     - netlist with supplies, every instance of the layout
   * - ``pws_slow.lib``, ``pws_fast.lib``
     - timing models (libraries ``pws_slow`` and ``pws_fast``, cell ``pws``)
       written from the ``func`` constraints
   * - ``pws_slow.spef``, ``pws_fast.spef``
     - parasitics extracted from the routed database
   * - ``pws_func.sdc``, ``pws_shift.sdc``
     - the block's constraints by mode, as read on the routed database
   * - ``pins.rpt``
     - pin order, one port bit a line with its layer and the centre of its
       pin in um
   * - ``timing_func.rpt``, ``timing_shift.rpt``
     - WNS and TNS of each mode at both corners, for the read-back

Each timing model is written in a session that reads the libraries of its
corner only. With both corners loaded, the fast model took the
clock-to-output delays of the slow corner. The driving cell of the
constraints is left out and the clock source latency is set to 0, because
the top times its drivers and its clock arrival at the pins itself. The
block's derates are applied in the model arcs (5% on cells and nets and a
further 10% on the register files), so the top must not derate the ``pws``
instance again. The register files have typical-only abstract views, and
every figure that rests on them is an estimate. The models hold the
``func`` mode only. The top times ``shift`` flat, from ``pws.v``, the SPEF
files and ``pws_shift.sdc``.

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics and only the cell libraries differ between corners. The
committed constraints find the register clock pin that the port delays
count from while they are read (section Port budgets). ``write_sdc`` keeps
that pin in the copies, so they stand alone, and a ``set_units`` line for
ps and fF is added, since ``write_sdc`` leaves the units to the reader.

The layout session fails when an M7 rectangle of the abstract lies within
spacing of a reserved track, when the abstract holds anything on V7 or above,
when an M7 shape of the routed block is not covered by an M7 obstruction of
the abstract, or when a signal pin differs from the pin order in name, layer
or centre. The read-back loads the kit's libraries, ``pws.v``, both SPEF
files and the SDC of each mode, and fails on any warning and on a WNS or TNS
of a corner and side that differs by more than 0.01 ps from the block's
figure. For ``func`` it also fails when the ports of ``pws.v`` and the pins
of a model differ in name or direction (supplies aside), when the two models
differ in the arcs of a pin, or when a delay from a clock is not smaller at
the fast corner. Any failure stops ``make handoff``.

No routed database has been built yet, so the views have not been written
from one and the read-back has not run on them.

Outline and pins
----------------

The core is inset 2.16 um from the die on every side. Each pin is a
rectangle 0.024 um wide and 0.5 um deep at the die edge, on a track of its
layer. The pins of an edge are spread evenly over its free stretches, in the
order below, with each bus from its lowest bit.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Order
   * - north
     - M5
     - 696
     - West to east, x from 7.020 to 234.876 um. Each slice has 87 pins in
       an eighth of the edge, slice 0 at the west end, in the order
       ``tlb_req_valid``, ``tlb_req_data``, ``tlb_req_credit``,
       ``tlb_req_credit_tag``, ``tlb_cpl_valid``, ``tlb_cpl_data``.
   * - east
     - M4
     - 134
     - South to north, y from 75.756 to 130.668 um, in the gap of the east
       macro row. Port 0 then port 1, each in the order ``wlk_req_valid``,
       ``wlk_req_data``, ``wlk_req_credit``, ``wlk_cpl_valid``,
       ``wlk_cpl_data``, ``wlk_cpl_ready``.
   * - west
     - M4
     - 143
     - North to south, y from 195.180 to 36.876 um, in the stretches that
       the west banks leave free. The AXI4-Lite port by channel (write address, write data, write
       response, read address, read data), valid and ready first, then
       ``axi_rst_n``, ``clk_axi``, ``clk``, ``rst_n``, ``scan_en`` and
       ``scan_in[i]``, ``scan_out[i]`` for i from 0 to 15.

Every third M7 track, at x = 0.016 + 0.192k um for k from 0 to 1,259, is
reserved for the top. The block's M7 grid (0.064 um pitch from 0.016 um)
keeps only the two tracks between reserved ones, and a routing obstruction
covers each reserved track, so no block shape, signal or supply, lies on one.
The abstract obstructs each of the block's M7 tracks with a strip one wire
wide and the die high and leaves the reserved tracks open. After global
placement the floorplan check found all 3,432 M7 shapes clear of the 1,260
reserved tracks. The routed layout is checked by the hand-off.

``VDD`` and ``VSS`` are pins on the M7 straps of the power grid. There are
44 pairs of minimum-width (0.032 um) straps, 5.376 um apart, with ``VDD`` on
track 3k+1 and ``VSS`` on track 3k+2. The first ``VDD`` strap is centred at
x = 3.344 um, and the straps run from y = 2.151 um to 199.539 um. A wider
strap could not keep its spacing to the reserved tracks.

Clocks
------

``clk`` runs at 1.111 ns in ``func``. ``clk_axi`` runs at 2.222 ns and is
divided from ``clk`` by the top's divider, so its rising edges follow every
other rising edge of ``clk``. It must reach its ``pws`` pin 0 to 120 ps
after ``clk`` reaches its own, at every corner. In ``shift`` both clocks run
at 10 ns with the same window.

The two clocks are synchronous, paths between them are timed as ordinary
paths, and the block has no synchronizer. The constraints give the 0 to
120 ps window on the crossings alone, as 155 ps of setup uncertainty from
``clk_axi`` to ``clk`` and 128 ps of hold uncertainty from ``clk`` to
``clk_axi`` (35 ps and 8 ps plus 120 ps). A source latency would also shift
the AXI ports, whose outside logic runs on the same divided clock. The
register-to-register paths of the block, the crossings included, are not in
the timing models. They are closed against the window only, and the top's
timing cannot show a lag outside it.

Both trees are built to one mean insertion delay. The ``clk_axi`` tree is
much smaller, and ``flow/scripts/clock_balance.tcl`` adds buffers at its root
until its mean insertion at the slow corner, with placement parasitics, is
no more than 12 ps below that of ``clk``. The models carry the insertion
as clock tree arcs of the clock pins. The routed insertion has not been
measured yet, and it will be recorded with the routed run under ``runs/``.

Port budgets
------------

Each figure is the time that the top may take outside the block, the input
delay of an input and the output delay of an output. It counts from the
clock edge as it reaches the block's registers, at their mean insertion.
The SDC files refer each delay to a register clock pin whose arrival is
nearest the mean at every corner. A top that times with the models counts
from its clock at the ``pws`` pins, and the insertion is inside the model
arcs. If the top's registers at the far end are clocked earlier or
later than that, the difference comes out of the budget. The minimum delays
are 0 ps, so the shortest path on each port, counted the same way, must not
be negative.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - ``func`` max
     - ``func`` min
     - ``shift`` max
   * - ``tlb_*``, ``rst_n``
     - ``clk``
     - 500 ps
     - 0 ps
     - 2,500 ps
   * - ``wlk_*``
     - ``clk``
     - 390 ps
     - 0 ps
     - 2,500 ps
   * - ``axi_*``, ``axi_rst_n``
     - ``clk_axi``
     - 1,000 ps
     - 0 ps
     - 2,500 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
     - 0 ps
     - 2,500 ps

The block's share of each period is derived in the specification, section
Sizes and margins. Every port is registered at the block's edge, and every
output on ``clk`` except ``scan_out`` comes straight from a flip-flop. The
block is timed with ``BUFx4_ASAP7_75t_L`` driving each input and 4 fF on
each port. The models leave the driver out, so the top's driver and load
are counted. ``scan_en`` is held at 0 by case analysis in ``func``.
``axi_bresp[0]`` and ``axi_rresp[0]`` are always 0, and ``axi_wdata[31:12]``
and ``axi_wstrb[3:2]`` are not read, because no register defines a bit above
11.

Resets
------

Both resets are synchronous and active low, and each is timed as an input on
its clock. The top must drive them from registers on those clocks, since the
block has no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 14 26 46

   * - Reset
     - Clock
     - Held low at least
     - Clears
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles (2 ``clk_axi`` cycles)
     - requests in the block and the counters, not the configuration
   * - ``axi_rst_n``
     - ``clk_axi``
     - 3 ``clk_axi`` cycles
     - AXI slave and configuration registers, traffic keeps running

The TLB slices and the walker pool must be reset with ``rst_n`` and drop
their outstanding requests and walks. Each slice must count credits from
edge R+16, R being the first ``clk`` edge that samples ``rst_n`` high, and the walker pool sends credits
only while ``wlk_cpl_ready[0]`` is high. The AXI master must hold its valids
low while it samples ``axi_rst_n`` low. The two resets may overlap in any
order. The edges are given in the specification, section Resets.

Scan
----

The block has 18,823 scan flops (SDFH) in 16 chains from ``scan_in[i]`` to
``scan_out[i]``, of 1,168 to 1,177 flops each by the floorplan check on the
global placement. In ``shift`` the tester drives ``clk`` and ``clk_axi`` at
100 MHz, with ``clk_axi`` still 0 to 120 ps after ``clk``, and holds
``scan_en`` high. ``scan_en`` is also the test enable of every clock gate.
SDFH has a QN output only, so each flop passes its bit on inverted. The
pattern generator must take the inversion of each chain from the netlist,
and ``tb/scan/chains.py trace`` reports it.

The ``clk_axi`` flops close the chain whose band holds them, so the chains
cross from ``clk`` to ``clk_axi`` once. A lockup latch (``DLLx1_ASAP7_75t_L``
on ``clk``, open while ``clk`` is low) sits at that crossing, so the first
``clk_axi`` flop takes the bit that ``clk`` launched one edge earlier for any
skew between the trees.

``tb/scan/run.sh`` shifts a pattern through all 16 chains of the routed
netlist with ``clk_axi`` 1 ns after ``clk`` and aligned with it, and
``tb/scan/run.sh --break`` cuts one chain and must fail. The simulation has
no delays, and capture is not simulated. Its result on the routed netlist is
not recorded yet.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid has M1 and M2 rails,
M5 and M6 straps and the M7 straps that carry the pins, and the register
files' M4 supply bars connect to M5. The static IR drop of the block must
stay within 3% of 0.63 V (18.9 mV) on each rail at the slow corner, counted
from the M7 pins, with 2 mW assumed for each of the 24 register files. The
drop of the top's grid to those pins comes on top of it. The block's IR drop
and power have not been measured yet.
