r08 Setup repair by threshold swaps, trial on the clock-tree database
=====================================================================

``flow/scripts/eco_vt_swap.tcl`` on a copy of the clock-tree database of r05,
with placement parasitics written to SPEF and read back, four threads. The
stage is meant for the routed database, where it extracts the parasitics
instead. Setup repair by the resizer had taken about 10 s a move with
propagated clocks (r05), so cells are swapped from LVT to the SLVT cell of
the same outline, which moves no cell and no wire.

.. code-block:: text

   before: setup WNS -34.5 ps TNS -1867.8 ps, 148 failing; hold WNS slow 15.2 fast 8.0 ps; SLVT 19.19%
   round 1: 148 failing endpoints, 75 swaps, 0 undone for hold, setup WNS -13.2 ps TNS -453.1 ps, 226 s
   round 2: 77 failing endpoints, 59 swaps, 0 undone for hold, setup WNS -7.1 ps TNS -49.0 ps, 245 s
   round 3: 17 failing endpoints, 18 swaps, 0 undone for hold, setup WNS -2.6 ps TNS -2.6 ps, 263 s
   round 4: 1 failing endpoints, 2 swaps, 0 undone for hold, setup WNS -2.3 ps TNS -2.3 ps, 280 s
   round 5: 1 failing endpoints, 3 swaps, 0 undone for hold, setup WNS 0.1 ps TNS 0.0 ps, 296 s

.. list-table::
   :header-rows: 1

   * - Figure, placement parasitics
     - before
     - after
   * - setup WNS, slow (ps)
     - -34.5
     - +0.1
   * - setup TNS, slow (ps)
     - -1,867.8
     - 0
   * - hold WNS, slow / fast (ps)
     - 15.2 / 8.0
     - 15.2 / 8.0
   * - SLVT share of standard cells
     - 19.19%
     - 19.31%

The first version of the script read +0.2 ps where the truth was -16.8 ps,
because each swap dropped the placement estimate of the nets it touched and
left them unannotated. The parasitics are now held in SPEF for the whole run.
Failures were seen as intended: an SLVT share just under 35% (it would have
reached 35.04%), a setup target of 150 ps (no LVT cell left) and a missing
database. The script has not run on the routed block; its setup read -76.9 ps
at global route (r06). Setup at the fast corner, slew, capacitance and DRC
are not judged by it.
