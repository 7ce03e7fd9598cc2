r07 Detailed routing stopped by the kernel for memory
=====================================================

``make route`` ran the detailed router on the globally routed database of
r06 (commit 1b90e08) with 12 threads on the 15-core, 47 GB machine. Pin
access took 8 minutes. The first pass then took 48 minutes and left a large
number of violations, as first passes at this size do:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45462.
   [INFO DRT-0267] cpu time = 08:45:37, elapsed time = 00:48:15, memory = 41650.12 (MB), peak = 43970.28 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 45462 violations.
       elapsed time = 00:04:22, memory = 43779.97 (MB).

Four minutes into the second pass the kernel stopped it when another job
started beside it:

.. code-block:: text

   Out of memory: Killed process 16615 (openroad.bin) total-vm:46485376kB, anon-rss:45509564kB

The router's memory grew with its progress through the first pass, from
14 GB at 10% to 31 GB at 30% and 40 GB at 80%. A trial of the first pass at
8 threads grew the same way, so the growth is the routed design's, not the
workers':

.. list-table::
   :header-rows: 1

   * - Progress of the first pass
     - 12 threads
     - 8 threads
   * - 10%
     - 13.9 GB, 2 min
     - 13.1 GB, 3 min
   * - 20%
     - 26.9 GB, 5 min
     - 26.0 GB, 7 min
   * - 30%
     - 31.1 GB, 7 min
     - 30.4 GB, 10 min

The trial was stopped at 30% to leave memory for other work. The stage keeps
12 threads, and no other heavy job may run beside the router. The block is
2.4 times the planned 49,000 cells, and the router's peak of about 44 GB
follows from that size.

The ``signoff`` target also ran its sign-off command under ``make -n``,
because its recipe called ``$(MAKE)`` and make runs such lines even then; that
run started the job that tipped the router over. The recipe now calls the
hand-off and four-state scripts directly.

Not reached: a routed database, the GDS of the routed block, the whole
sign-off run and the hand-off views on it.
