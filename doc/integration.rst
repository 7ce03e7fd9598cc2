Integration notes
=================

``pws`` is delivered to the top as a hard block of 241.866 um by 201.690 um
(48,782.0 um2) with its origin at the lower-left corner of the die. The chip
carries two copies, one in each die half, both placed at R0. Signal pins lie
on M4 and M5 along three edges, the supply pins are the block's M7 straps,
and no shape of the block lies above M7. Every third M7 track over the block
belongs to the die-crossing fabric of the top and is left open. Ports and
formats are given in the interface specification, and clocks, resets and the
floorplan in the specification.

The figures below are from run r12, the release run, and from the hand-off
views written from its final database (run record r12 Release 1.0), unless
they name release 1.1 and runs r13 to r15. Both releases are signed off;
the release sign-off of run r15 passed for both levels on one build.
Figures of timing, IR drop and power that rest on the register files'
abstract, typical-only views are estimates, and they are marked so.

Release 1.1
-----------

Release 1.1 is release 1.0 with the threshold flavour of 118,953 standard
cells changed (run r15; run record r13 describes the stage): 97,479 from
LVT to RVT, 20,493 from SLVT to RVT, 964 from SLVT to LVT and 17 from LVT
to SLVT. Every swap is between
masters of the same outline and pins, so no cell moved and no wire, via or
fill shape changed. The clock-tree cells keep their flavours. For the top
this means:

- The outline, the pin order (``pws_pins.txt``, equal to
  ``doc/pws_pins.txt``), the supply straps and the reserved M7 tracks are
  those of release 1.0. The abstract (``pws.lef``) equals 1.0's line for
  line except that it obstructs the RVT implant layers (``RVTN`` and
  ``RVTP``) over the whole die beside the LVT and SLVT ones, since the block
  now holds RVT cells (``flow/checks/lef_compare.py`` in ``make signoff``,
  run r14 of commit 66e8ede compared by hand). A top whose own cells use
  RVT keeps them out of the die as it does for the other flavours. The
  sign-off command's
  frozen check compares the 1.1 layout with the 1.0 database on logic,
  placement, pins, pin order, outline, clock tree and every routing and via
  layer, and passes (r13 to r15).
- ``pws.v`` and ``pws_pg.v`` name RVT masters (suffix ``_R``) beside LVT and
  SLVT, so a top that reads the netlists must load the kit's RVT libraries
  too.
- ``pws.gds`` refers to the RVT cell layouts, and a top merges it with the
  kit's RVT cell GDS as well.
- ``pws_slow.lib`` and ``pws_fast.lib`` are written again from the 1.1
  database. Their arcs move with the swapped cells on the port paths.
- ``pws_slow.spef`` and ``pws_fast.spef`` hold the same wires as 1.0.
- Through the 1.1 models, the clock-to-output delays differ from the
  netlist by a median of -20.6 ps at SS (-31.2 to -12.9 ps) and -12.6 ps at
  FF (-17.2 to -9.0 ps), and the late arrival that the models hold is up to
  69.2 ps above the netlist's early arrival at SS and 36.1 ps at FF (r14
  and r15; r13 37.3 ps at FF; estimate). A top that times hold on ``pws`` outputs
  through the 1.1 models therefore carries 70 ps of extra hold margin at SS
  and 38 ps at FF in place of the 59 and 33 ps of release 1.0, and 32 ps of
  setup margin in place of 27.
- The block's setup margin at SS is +12.2 ps in the functional mode, and
  its internal hold margin is at least +9.9 ps at every corner (sign-off,
  r15), against +0.071 ps and +3.4 ps in release 1.0. Paths from input
  ports have at least +12.2 ps at SS as well, counted from the register
  nearest the mean clock arrival at each corner, as the constraints
  state. The hold margin covers the
  few picoseconds by which a block's internal hold reads worse when a top
  times both copies flat.

Release 1.2
-----------

Release 1.2 is a new placement and routing of the same netlist, with the
leakage swaps of release 1.1 run again on it. Both levels are signed off
(run r17). For the top:

- Every view changes with the new placement: ``pws.gds``, the netlists
  ``pws.v`` and ``pws_pg.v`` (other buffer and hold-cell instances, other
  scan order), the timing models and the parasitics. The hold cells are the
  kit's HB4xp67 delay cells, so a top that reads the netlists loads the
  INVBUF libraries that hold them, as it does already.
- The outline, the pin order and the abstract's pins stay as they are. The
  hand-off views are written with the committed pin order
  (``doc/pws_pins.txt``) as a reference, and their read-back fails where a
  pin moves. In run r17 the abstract ``pws.lef`` and ``pws_pins.txt`` of
  ``pws_leakage`` equal those of release 1.1 byte for byte. The supply
  straps and the reserved M7 tracks are those of the floorplan, which did
  not change.
- The scan chains keep their ports, but their lengths and inversions change
  (section Scan).
- The timing margins at the ports must be taken from the 1.2 views. The
  sign-off of ``pws_leakage`` in run r17 read +12.1 ps of setup at SS and at
  least +12.5 ps of hold at every corner, and at its worst output port
  (``tlb_cpl_data``) +133.7 ps of setup at SS and +29.8 ps of hold at FF.

Placement on the chip
---------------------

Both copies must be placed at R0 (N), with the origin of each on a grid of
1.728 um in x and 8.640 um in y in the top's coordinates. Mirrored and
rotated placements are not allowed. The rule assumes that the top makes its
tracks with the kit's track script from its own origin, as the block does,
that the fabric takes the top's M7 tracks whose index is divisible by three
(x = 0.016 + 0.192k um), and that the top's rows start on a multiple of
0.540 um in y with an N row, like the block's. A top with other track offsets
moves the grid by the same amounts.

The block's tracks are those of the kit's track script, except that M7 keeps
only the two tracks between reserved ones. The pitches are those of the ASAP7
technology LEF as installed.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - Layer
     - Direction
     - Pitch in the technology LEF (um)
     - Block tracks (um)
     - Origin at R0 must be a multiple of
   * - M1
     - vertical
     - 0.036
     - x = 0.009 + 0.036k
     - 0.036 in x
   * - M2
     - horizontal
     - 0.036, the first and last 0.045 from a row edge
     - y = 0.045, 0.081, 0.117, 0.153, 0.189, 0.225 and 0.270, repeated
       every 0.270
     - 0.270 in y
   * - M3
     - vertical
     - 0.036
     - x = 0.009 + 0.036k
     - 0.036 in x
   * - M4
     - horizontal
     - 0.048
     - y = 0.012 + 0.048k
     - 0.048 in y
   * - M5
     - vertical
     - 0.048
     - x = 0.012 + 0.048k
     - 0.048 in x
   * - M6
     - horizontal
     - 0.064
     - y = 0.016 + 0.064k
     - 0.064 in y
   * - M7
     - vertical
     - 0.064
     - x = 0.080 + 0.192k and 0.144 + 0.192k, fabric at 0.016 + 0.192k
     - 0.192 in x
   * - rows
     -
     - site 0.054 by 0.270
     - from (2.160, 2.160), N and FS in turn
     - 0.054 in x, 0.540 in y

The tracks of the other direction on each layer (M1 and M3 in y at 0.036, M2
and M4 in x at 0.036, M5 in y at 0.048, M6 in x at 0.048, M7 in y at 0.064)
add no further condition. At R0 a block line at a + kp lands at X + a + kp,
which is a top line exactly when the origin X is a multiple of p. The least
common multiple of 0.036, 0.048, 0.054, 0.064 and 0.192 is 1.728 um, and
that of 0.036, 0.048, 0.064, 0.270 and 0.540 is 8.640 um. The signal pins
then sit on the top's tracks too, the north pins on M5 tracks (x = 7.020 um
is 0.012 + 146 x 0.048) and the east and west pins on M4 tracks (y = 75.756
um is 0.012 + 1578 x 0.048).

Mirrored about the vertical axis (MY), a block line at a + kp lands at
X + 241.866 - a - kp, which is a top line when X + 241.866 - 2a is a multiple
of p.

- The fabric tracks (a = 0.016, p = 0.192) land at X + 0.122 + 0.192k, since
  241.850 = 1259 x 0.192 + 0.122. They reach the top's fabric tracks only
  for X = 0.086 + 0.192n (0.016 - 0.122 = -0.106).
- The M5 tracks (a = 0.012, p = 0.048) need X = 0.030 + 0.048n, since
  241.842 = 5038 x 0.048 + 0.018.
- 0.016 divides both 0.192 and 0.048, and 0.086 leaves 0.006 where 0.030
  leaves 0.014, so no origin serves both. The M1 to M4 tracks need X to be a
  multiple of 0.036, hence of 0.004, while 0.086 + 0.192n leaves 0.002 on
  0.004, a second conflict.

Mirrored about the horizontal axis (MX), the M4 tracks need
Y = 0.030 + 0.048n (201.666 = 4201 x 0.048 + 0.018) and the M6 tracks need
Y = 0.006 + 0.064n (201.658 = 3150 x 0.064 + 0.058), which leave 0.014 and
0.006 on 0.016. R180 combines both mirrors, and a rotation by 90 degrees
would turn the fabric tracks horizontal. The hand-off check of the top
(``flow/scripts/handoff_top.tcl``) repeats this count over every origin
within one grid cell, from the top's own track grids and rows, and found
x = 0 and y = 0 alone at R0 and no origin for MY or MX (r12 views).

Because neither copy can be mirrored, both copies have their walker ports
on the east edge, at y = 75.756 to 130.668 um above their origin. A chip
whose two halves are mirror images cannot have both walker ports facing the
walker pool. The walker pool of each half must sit east of its copy, or the
walker links of one copy must cross the 241.866 um of the block on M8 and M9,
which the block leaves free, or run around it. Either way the wire and its
repeaters must fit in the 390 ps that the walker ports leave to the top
(section Port budgets).

Hand-off views
--------------

``make handoff`` builds release 1.1 of the block to GDS and writes the views
to ``build/flow/handoff/`` from its final database alone
(``DB``, ``GDS`` and ``HANDOFF`` in the Makefile). ``flow/scripts/handoff.sh``
writes each view in an OpenROAD session of its own
(``flow/scripts/handoff_views.tcl``) and then loads the views as the top
does. It starts no session with less than 12 GB of memory available, stops
at the first session that fails and prints its FAIL lines, and keeps the
logs in ``build/flow/logs/``. The timing sessions refuse a database without
routing or without a built clock tree. With ``ESTIMATE=1`` they accept one
and take placement parasitics or ideal clocks instead, and the log notes
it. Such views are for trials only.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``pws.gds``
     - layout of the routed block, in which the register files are cells
       without layout, because the kit has none for them
   * - ``pws.lef``
     - abstract with M1 to M6 obstructed whole, M7 obstructed track by track
       with the fabric tracks open, signal and supply pins
   * - ``pws_pins.txt``
     - pin order, one port bit a line with its edge, its place along the
       edge, its layer and the centre of its pin in um
   * - ``pws.v``
     - netlist without taps, fill and decaps, which have no signal pin and
       no timing view
   * - ``pws_pg.v``
     - netlist with supplies and every instance of the layout
   * - ``pws_slow.lib``, ``pws_fast.lib``
     - timing models (libraries ``pws_slow`` and ``pws_fast``, cell ``pws``)
       written from the ``func`` constraints at SS and FF
   * - ``pws_slow.spef``, ``pws_fast.spef``
     - parasitics extracted from the routed database
   * - ``pws_func.sdc``, ``pws_shift.sdc``
     - the block's constraints by mode, as read on the routed database
   * - ``timing_func.rpt``, ``timing_shift.rpt``
     - WNS and TNS of each mode at both corners, for the read-back
   * - ``timing_model.rpt``
     - clock-to-output arrivals through the models in a top, for the
       read-back

The pin order runs west to east on the north edge, south to north on the
east edge and north to south on the west edge. ``doc/pws_pins.txt`` is the
committed copy, written by ``flow/scripts/handoff_views.tcl`` from the final
database of run r09 and equal to that of r12, and the layout session fails when the hand-off views
differ from it in any line. A deliberate change of the pins is made by
copying the new ``pws_pins.txt`` over it, together with the change.

Each timing model is written in a session that reads the libraries of its
corner alone. With both corners loaded, ``write_timing_model -scene fast``
gives the fast model the clock-to-output delays of the slow corner. On the
r09 database its clock-to-output tables averaged 478.9 ps at their smallest
load, against 279.5 ps in the fast model written alone and 462.8 ps in the
slow one. No view takes a driving cell on a clock port, because the top drives the clock pins from its own tree and
``write_timing_model`` counts such a driver into every arc. The models take
no driving cell on any port, since the top times its drivers itself and a
driver counted into the scalar hold arcs would shorten them. The clock
source latency of the models is 0. The SDC files keep ``BUFx4_ASAP7_75t_L``
on the data inputs and 4 fF on every port, as the block was closed.

The models carry the block's derates (5% on cells and nets and a further 10%
on the register files) on the data paths only. ``write_timing_model`` leaves
the derate off the clock network, in the clock tree arcs and in the clock
part of each clock-to-output arc. Timed through the models in a top with 4 fF on
each output, the clock-to-output delays differ from the netlist with the
block's derates by a median of -19.8 ps at SS (-27.0 to -14.0 ps) and
-12.3 ps at FF (-16.1 to -9.5 ps), r12, an estimate. The models hold the late
arrival only, which the top also uses for hold. It is up to 58.3 ps above the
early arrival of the netlist at SS and 32.9 ps at FF (r12, estimate). Hold on
paths from ``pws`` outputs must therefore be timed flat, from ``pws.v``, the
SPEF files and ``pws_func.sdc``, or carry an extra hold margin of 59 ps at SS
and 33 ps at FF. The top must not derate the ``pws`` instance again for setup, and it should add
27 ps of setup margin on paths from ``pws`` outputs to cover the spread at
SS. The models hold the ``func`` mode only. The top times ``shift`` flat,
from ``pws.v``, the SPEF files and ``pws_shift.sdc``.

The kit has one set of extraction rules, so both SPEF files hold the same
parasitics and only the cell libraries differ between corners. The
committed constraints find the register clock pin that the port delays
count from while they are read (section Port budgets). ``write_sdc`` keeps
that pin in the copies, so they stand alone, and a ``set_units`` line for
ps and fF is added, since ``write_sdc`` leaves the units to the reader.

The views are checked in these sessions. Any failure stops ``make handoff``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Session
     - Fails when
   * - ``layout``
     - an M7 rectangle of the abstract lies within spacing of a fabric
       track, the abstract holds anything on V7 or above, an M7 shape of the
       routed block is not under an M7 obstruction, M1 to M6 are not
       obstructed whole, the ``VDD`` or ``VSS`` pins differ from the M7
       straps, a port has other than one pin shape at the die edge, a port
       lies on another edge than its interface's, a north pin is out of
       slice order or an east pin out of port order, a pin of the abstract
       differs from the pin order, or the pin order differs from
       ``doc/pws_pins.txt``
   * - ``check_gds``
     - the GDS has another top cell than ``pws``, its outline differs from
       the abstract, it holds a shape on V7 or above or an M7 shape within
       spacing of a fabric track, or a pin label is missing, off its pin
       shape or away from the pin order
   * - ``check_top``
     - in a top with both copies at R0 on the grid above, read from the
       technology LEF, ``pws.lef`` and both models, a pin or M7 obstruction
       is off the top's tracks, a fabric track is closed, the rows are off
       the top's sites, an origin other than 0 within one grid cell aligns
       every layer at R0, a mirrored copy can be aligned, or no path is
       timed through the models
   * - ``check_pg``
     - ``pws_pg.v`` does not link against the kit's LEF files, its ports
       differ from the pin order, or a supply pin of an instance is off its
       rail
   * - ``check_func``, ``check_shift``
     - loading the kit's libraries, ``pws.v``, both SPEF files and the SDC of
       the mode gives a warning, or a WNS or TNS differs by more than
       0.01 ps from the block's figure
   * - ``check_func``
     - the ports of ``pws.v`` and the pins of a model differ (supplies
       aside), the two models differ in the arcs of a pin, a delay from a
       clock is not smaller at FF, a clock tree arc differs by more than
       1 ps from the netlist without the derate on the clock network, or a
       clock-to-output delay through a model is more than 40 ps off the
       netlist

Every read-back session also fails on a view that is missing or empty. The read-back
was run on the views of the r12 database and passed. Each check was seen to
fail on a bad or empty view on the views of r09.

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
       the west banks leave free. The AXI4-Lite port by channel (write
       address, write data, write response, read address, read data), valid
       and ready first, then ``axi_rst_n``, ``clk_axi``, ``clk``, ``rst_n``,
       ``scan_en`` and ``scan_in[i]``, ``scan_out[i]`` for i from 0 to 15.

Every third M7 track, at x = 0.016 + 0.192k um for k from 0 to 1,259, is
reserved for the top. The block's M7 grid keeps only the two tracks between
reserved ones, and a routing obstruction covers each reserved track, so no
block shape, signal or supply, lies on one. The abstract obstructs each of
the block's M7 tracks with a strip one wire wide and the die high and
leaves the reserved tracks open. In the routed database of r12 all 3,963 M7
shapes are clear of the 1,260 reserved tracks, and so are the 3,875 M7
shapes of its GDS.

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

Both trees are built to one mean insertion delay at the port registers, the
registers that capture from an input or launch to an output. The ``clk_axi``
tree is much smaller, and ``flow/scripts/clock_balance.tcl`` puts a chain of
buffers at its root. SLVT and LVT buffers lose different shares of their
delay from the slow to the fast corner, so the chain mixes the two in the
numbers that bring the mean insertion of ``clk_axi`` closest to that of
``clk`` at both corners, with placement parasitics, and its last buffer is
sized for the remainder. The table gives the insertion of the rising edge
from the clock pin to the port registers. A register's insertion is midway
between its early and late arrival with the block's derates. The figures are
from the r12 database with extracted parasitics, measured by
``flow/checks/clock_insertion.tcl`` with the constraints of the hand-off,
which have no driver on the clock ports. The spread is the latest minus the
earliest insertion.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 14 20

   * - Corner
     - Clock
     - Port registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Spread (ps)
   * - SS
     - ``clk``
     - 3,671
     - 325.2
     - 356.3
     - 388.6
     - 63.4
   * - SS
     - ``clk_axi``
     - 68
     - 354.2
     - 358.7
     - 376.3
     - 22.1
   * - FF
     - ``clk``
     - 3,671
     - 203.2
     - 221.1
     - 239.1
     - 35.8
   * - FF
     - ``clk_axi``
     - 68
     - 218.1
     - 222.0
     - 236.5
     - 18.4

At SS the mean insertion of ``clk_axi`` is 2.4 ps above that of ``clk``,
and at FF 0.8 ps above it, within the 10 ps of the project's check. The
sign-off constraints drive the clock ports with ``BUFx4_ASAP7_75t_L``, which
loads more on ``clk`` than on ``clk_axi`` and so delays ``clk`` more. With
it, sign-off measured the mean arrival at the port registers at SS as
363.5 ps for ``clk`` and 358.3 ps for ``clk_axi``, and the port skew as
38.2 ps for ``clk`` against its limit of 55.6 ps and 18.0 ps for
``clk_axi`` (r12). The top must drive both pins so that the lag of
``clk_axi`` behind ``clk`` at the pins stays within the 0 to 120 ps window.
The models carry the insertion to all registers as clock tree arcs of the
clock pins, without the derate (section Hand-off views).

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
11. In r12 the block meets setup by 0.071 ps at SS, on a completion crossbar
register, and hold by 3.4 ps at FF, on a register-file input (an estimate,
since the register file takes part).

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

At power-up the top asserts both resets with running clocks and releases
them in either order. The TLB slices and the walker pool must be reset with
``rst_n`` and drop their outstanding requests and walks. After R, the first
``clk`` edge that samples ``rst_n`` high, ``wlk_cpl_ready[0]`` rises at
edge R+3, and the walker pool sends credits only while it is high. Each
slice receives its six credits on ``tlb_req_credit`` in the cycles from edge
R+16 and must count them from there. The AXI master must hold its valids
low while it samples ``axi_rst_n`` low, and its first transfer is accepted
three ``clk_axi`` edges after the slave samples ``axi_rst_n`` high at the
earliest. The two resets may overlap in any order. The edges are given in
the specification, section Resets.

Scan
----

The block has 18,823 scan flops (SDFH) in 16 chains from ``scan_in[i]`` to
``scan_out[i]``, of 1,168 to 1,177 flops each in releases 1.0 and 1.1. In
``shift`` the tester drives ``clk`` and ``clk_axi`` at 100 MHz, with
``clk_axi`` still 0 to 120 ps after ``clk``, and holds ``scan_en`` high. ``scan_en`` is also the test enable of
every clock gate. SDFH has a QN output only, so each flop passes its bit on
inverted. The pattern generator must take the inversion of each chain from
the netlist, and ``tb/scan/chains.py trace`` reports it.

The top connects each ``scan_in[i]`` and ``scan_out[i]`` to its own tester
channel or to its chip-level chains, and ``scan_en`` of both copies to the
chip's scan enable. The ports are timed on ``clk`` with 2,500 ps of the
10 ns period outside the block in ``shift``.

From release 1.2 on, the chains are ordered again once the clock trees are
built. The flops of ``clk`` are taken in the order of a depth-first walk of
the ``clk`` tree, so each leaf's flops stand together and neighbouring leaves
hang under the same branch, and that order is cut into 16 chains of 1,176 or
1,177 elements. The ``clk_axi`` flops close one chain, so the chains cross
from ``clk`` to ``clk_axi`` once. A lockup latch (``DLLx1_ASAP7_75t_L`` on
``clk``, open while ``clk`` is low) sits at that crossing, so the first
``clk_axi`` flop takes the bit that ``clk`` launched one edge earlier for any
skew between the trees. The chain lengths and their inversions are taken
from the netlist (``tb/scan/chains.py trace``), and they change with each
placement.

``tb/scan/run.sh`` shifts a pattern through all 16 chains of the routed
netlist with ``clk_axi`` 1 ns after ``clk`` and aligned with it, and
``tb/scan/run.sh --break`` cuts one chain and must fail. In r12 all 16 chains
shifted correctly in both cases on the final netlist. The simulation has no
delays, and capture is not simulated. Hold in ``shift`` is met by 3.4 ps at
FF on the same register-file input as in ``func`` (r12, estimate).

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at SS. Its grid has
M1 and M2 rails, M5 and M6 straps and the M7 straps that carry the pins, and
the register files' M4 supply bars connect to M5. The top connects every M7
strap of both pins (section Outline and pins) to its grid above M7.

The specification gives the block 3% of 0.63 V (18.9 mV) of static IR drop
on each rail at SS, counted from its M7 pins, with 2 mW assumed for each of
the 24 register files. That is the block's share, and the drop of the top's
grid to the pins adds to it. In r12 the block's drop at SS was 15.9 mV on
``VDD`` (2.52%) and 15.2 mV on ``VSS`` (2.42%), an estimate. With these
figures a chip limit of 3% from the bumps would leave 3.0 mV on ``VDD`` and
3.7 mV on ``VSS`` for the top's grid.

On the sustained workload run of the testbench, the block drew 215.3 mW at
SS, of which 168.0 mW in the register files (r12, an estimate, since the
register files' power rests on their abstract views). Each copy draws that
much, so the two copies draw about 430 mW on that workload.
