r10 Engineering change on the routed block, trial
=================================================

``flow/scripts/eco_route.tcl`` of commit 818f615 on the threshold-swapped database of r09, read
with the SPEF that the swap stage extracted, 12 threads. The script is not
part of ``make signoff``; ``make eco-route-trial`` runs it. It locks every placed cell, then repairs slew and
capacitance, hold with a 5 ps margin, setup with a 2 ps margin by sizing and
pin swaps only, and puts a BUFx2 at the pin of every port whose net reaches
logic. It legalizes the new and resized cells, removes the wires of every net
with a changed pin, and routes them again incrementally.

The repairs met their aims before routing:

.. code-block:: text

   before: setup WNS -32.6 ps TNS -275.8 ps, hold WNS slow 17.1 fast -2.9 ps, 207 s
   [INFO RSZ-0038] Inserted 34 buffers in 32 nets.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   hold: setup WNS -32.6 ps TNS -275.8 ps, hold WNS slow 18.8 fast 5.0 ps, 317 s
   [INFO RSZ-0051] Resized 78 instances: 68 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0043] Swapped pins on 14 instances.
   setup: setup WNS 2.1 ps TNS 0.0 ps, hold WNS slow 16.6 fast 5.0 ps, 794 s
   294 port buffers inserted
   357 cells added, 684 changed, 2001 nets to route again

Nets that the repairs create carry no parasitics in this session, so these
figures hold only for the wires that stayed. Hold is repaired ahead of the
port buffers for that reason, since their short unannotated nets read as hold
misses.

Detailed routing then stopped in its first pass on a pin that lost its access
points, on a net that the change had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bank\[4\].u_bank/u_issue/entry_valid\[4\]$_SDFF_PP0_/SI does not have access point

A second trial also removed the wires of every cell within 1 um of a new or
moved cell (15,455 nets) and stopped on the same pin. Its router used 43 GB,
close to the full route's peak. No routed database, timing or sign-off figure
comes from this stage.

Cause
-----

A later look at the database just before routing found no new, moved or
resized cell within 21 um of the flop, and pin access on it passed with no
pin lacking an access point. The error comes from the old route of the SI
net (``u_bank[4].u_bank/u_issue/_0505_``), which r09's router left as two M2
pieces joined at x = 151.620 um, on the SI pin but away from its access points
at x = 151.533, 151.569 and 151.605 um. That cut lies exactly on the edge of
a first-pass routing box (151.62 = 38 x 3.99 um), so the incremental router
took the piece inside the box as the pin's connection and found no access
point in the box. Cut-down copies of about 24 um around the flop reproduced
the error in 30 s:

.. list-table::
   :header-rows: 1

   * - Copy
     - Old wires kept
     - Result
   * - before any change, only the SI net kept
     - 1 net
     - DRT-1231 on SI
   * - before any change, every net but the SI net kept
     - 867 nets
     - no error
   * - only the SI net, its two M2 pieces joined
     - 1 net
     - no error
   * - after the change, with the new step below
     - 2,055 nets
     - no error, 0 violations after the fourth pass

The routed database holds 63 nets whose wire is cut in two on one of their
own pins without a via. ``eco_route.tcl`` now routes those nets again with
the changed ones. The full incremental route with this step has not been
run, and the release of neighbouring nets within 1 um, which served no
purpose against this error, is still in the script. The script is no longer
a make target. It was removed from the flow after run r18; its last version
is that of commit bfb3d18.

Two earlier trials failed on the order of the steps: ``buffer_ports`` on every
port put buffers on 671 ports where 294 needed one, and ``repair_design``
after the pin swaps stopped with RSZ-0074, as the global routes no longer
matched the netlist. A trial that left the resized cells locked failed the
legality check with 23 overlaps. The script now inserts port buffers only
where needed, repairs slew first, and frees resized cells before legalizing.
