r15 Release run of 1.1: port budgets as the sign-off states them
================================================================

Release 1.1 missed its setup goal in run r14 because the swap stage and the
sign-off counted the input-port budgets from different reference
registers. Commit fff13df changes the swap stage so that it judges every
path from an input port with the sign-off's register at each corner. The
r14 build folder was then kept and ``make signoff`` ran again in the same
clone (``/usr/bin/time -v make signoff``, started 03:03, ended 05:21
after 2 h 18 min, exit status 2, peak resident 20,529,992 kB). The
release 1.0 stages had unchanged inputs and did not rerun, so release 1.0
is r14's build from an empty folder. The three stages of 1.1 reran from the swap stage on, followed by
both sign-offs, the 1.1 hand-off views with their read-back, the own checks
of both levels, the comparison of abstracts and pin order, the scan shift
simulation of both netlists, the four-state run and the power split.
After ``tb/pending`` was emptied (commit 9a2d5ea), ``make release`` ran the
release sign-off of both levels side by side on the same build, from 05:27
to 06:55 (1 h 29 min, exit status 0). Both levels read SIGNOFF PASS.

Cause
-----

The constraints count every port budget from the clock arrival at one
register, the one nearest the mean arrival (``at_mean_arrival``). The
sign-off reads them with one corner per session, so it picks a register for
each corner. The swap stage reads them once for its three corners, before
the parasitics, and so has one register for all corners. A path from an
input port takes the reference register's late arrival for setup and its
early arrival for hold. Two registers of nearly equal mean arrival can
differ there by several ps, because the gap between their early and late
arrivals differs.

A timing session like the stage's, on the r14 database of 1.1, timed the
path from ``tlb_req_data[293]`` at +13.2 ps at SS. A session at SS alone,
with either the stage's SPEF or the sign-off's, timed it at +7.64 ps, the
sign-off's figure. The reference clock arrival was 383.9 ps in the first and
389.5 ps in the second, so the difference is the reference register and
not the parasitics.

Fix
---

The stage now measures, for each corner and clock, the register that the
sign-off picks (the SDC helper's own latencies and ranking, one corner at a
time) and the difference between its late and early arrivals and those of
the session's register. A path from an input port has its slack lowered
by that difference wherever the difference is adverse, and it is never
raised. The worst input-port path into each endpoint is searched as well as
the worst path, since the correction can make it the worst. The offsets are
measured before the swaps and on the final cells, and the repairs run again
until the final picks leave nothing under a target. Paths to output ports
are left uncorrected. The stage stops if one of them comes within the
largest offset of a target. On the r14 database of 1.1 the corrected
figures equal the sign-off's: setup +7.64 ps at SS, +186.69 at TT and
+281.36 at FF, hold +25.74, +15.36 and +9.93 ps, and hold +10.93 ps at FF on
the worst input port.

Swap stage
----------

The stage ran for 45 min (2,719 s; r14 31 min). Measuring the offsets took
102 s the first time and 13 to 19 s afterwards. The stage's comment on
the leakage rounds still gives about 100 s for each measurement, which
holds for the first only. It is left as it is, since a change to the stage
would rerun it and part the committed stage from the signed-off build.

.. code-block:: text

   port budgets, final cells, pass 1:
     clk slow: sign-off register u_bank[6].u_bank/u_issue/entry[85]$_DFF_P_/CLK, this session's u_bank[5].u_bank/u_issue/cand_key[7]$_DFF_P_/CLK, late +5.52 ps, early -0.29 ps
     clk fast: sign-off register u_ingress[5].u_ingress/entry_request[8]$_DFF_P_/CLK, this session's ..., late +1.55 ps, early -1.11 ps
     clk_axi slow: sign-off register u_axi/dir_weight[2]$_SDFFE_PP0P_/CLK, this session's axi_rst_entry_n$_DFF_P_/CLK, late +1.00 ps, early +0.98 ps
                                            before      after
   setup WNS, slow (ps)                        0.1       12.2
   setup WNS, typical (ps)                   205.4      187.2
   setup WNS, fast (ps)                      291.0      281.4
   hold WNS, slow (ps)                         8.2       25.7
   hold WNS, typical (ps)                      8.2       15.4
   hold WNS, fast (ps)                         3.4        9.9
   standard-cell leakage, slow (mW)          2.964      0.702
   SLVT share (%)                            18.87       2.62
   LVT share (%)                             81.13       7.98
   RVT share (%)                              0.00      89.40
   swaps L to SL 17, L to R 97,479, SL to R 20,493, SL to L 964; 118,953 in all

Against r14 the stage kept 7 more cells at LVT (77 swaps were undone for
setup in the last leakage round, against 70), and the 1.0 figures in the
"before" column now include the input-port correction (setup at TT 205.4 ps
against 206.9 in r14). The stage's log shows one wrong figure: after the
second hold round it printed a setup WNS of -1505.5 ps at SS, and the next
figure, after the first leakage round, was +12.9 ps with no swap undone for
setup in between. The cause was not found. The stage's final figure is
timed twice, before and after the SPEF is read again, and the two must
agree within 0.1 ps, which they did.

Sign-off
--------

The sign-off of 1.0 ran from 03:03 to 04:33 with 6 jobs, beside the swap
stage, and repeated r14's figures to the digit (setup +0.071 ps at SS, hold
+3.4 ps at FF, power 215.34 mW):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2337 s
   PASS  routing      5 of 5 items passed, 5392 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pws: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The sign-off of 1.1 ran from 03:50 to 05:21 with 6 jobs:

.. code-block:: text

   PASS  frozen       26 of 26 items passed, 702 s
   PASS  power        4 of 4 items passed, 1889 s
   PASS  slack        36 of 36 items passed, 2543 s
   PASS  routing      5 of 5 items passed, 5441 s
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/setup_slack_func_SS_ns: nothing fails under the pending row pws_leakage:goals:setup_slack_func_SS_ns: remove the row
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=209.7 period_ns=1.111 setup_slack_ns=0.012162 hold_slack_ns=0.009928 ... standard_cell_leakage_mw=0.68776
   SIGNOFF FAIL pws_leakage (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

Every goal of 1.1 was met. The one failed item is the pending row of r14's
setup miss, which the sign-off refuses once nothing fails under it, so
commit 9a2d5ea empties ``tb/pending`` (``signoff lock`` passes). Setup in
the functional mode read +12.2 ps at SS (``u_axi/age_threshold[7]`` to
``u_bank[3].u_bank/u_issue/entry_old[6]``, two registers), +187.2 at TT and
+281.4 at FF, and shift +4.80 ns. The five worst paths of ``clk`` at SS in
the sign-off's report, down to +14.3 ps, all start at registers. Hold read +25.7 ps at SS, +15.4 at TT and +9.9 at
FF, power 209.7 mW, standard-cell leakage 0.688 mW (77.5% below 1.0's
3.061 mW, estimate), IR drop 2.519%, clock slew 53.5 ps at TT and port skew
38.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure of 1.1
     - r14
     - r15
   * - setup func SS (ps)
     - +7.6 (input port)
     - +12.2 (register)
   * - setup func TT / FF (ps)
     - +186.7 / +281.4
     - +187.2 / +281.4
   * - hold SS / TT / FF (ps)
     - +25.7 / +15.4 / +9.9
     - +25.7 / +15.4 / +9.9
   * - standard-cell leakage (mW)
     - 0.688
     - 0.688
   * - power (mW)
     - 209.70
     - 209.70
   * - swaps
     - 118,960
     - 118,953

Release sign-off
----------------

``make release`` ran ``signoff run --release`` on both configurations with
7 jobs each:

.. code-block:: text

   SIGNOFF PASS pws: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       26 of 26 items passed, 709 s
   PASS  slack        36 of 36 items passed, 1988 s
   PASS  routing      5 of 5 items passed, 5097 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=209.7 period_ns=1.111 setup_slack_ns=0.012162 hold_slack_ns=0.009928 ... standard_cell_leakage_mw=0.68776
   SIGNOFF PASS pws_leakage: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The figures equal those of the ``make signoff`` run above. The lock check
reads N/A in the clone, which has no locked limits beside it. ``signoff
lock`` passes in the working checkout at 9a2d5ea. No ``--record`` run was
made, so ``runs/signoff.csv`` still holds the 1.1 figures of the r13 build.

Rest of the recipe
------------------

.. code-block:: text

   handoff layout: 133 s, slow 269 s, fast 269 s, func 245 s, shift 250 s, check_gds 17 s, check_top 1 s, check_pg 73 s
   note: slow model clock to output up to 69.2 ps above the early arrival of the netlist (axi_wready rise)
   note: fast model clock to output up to 36.1 ps above the early arrival of the netlist (tlb_cpl_valid[1] fall)
   handoff check_func: 213 s, check_shift: 183 s
   4 passed, 0 failed, 2 not needed (checks_1.1); 4 passed, 0 failed, 2 not needed (checks_1.0)
   note: implant layers added ['RVTN', 'RVTP'], removed none
   abstracts equal outside the implant layers (10433 lines)
   pws_pins.txt of 1.1 equals that of 1.0
   SCAN PASS (1.0), SCAN PASS (1.1)
   four-state run: 420 cycles, 53 requests, 31 walks, 0 errors; XPROP PASS

The power split of the two sign-off runs gave the figures of r14 to the
digit (standard cells 47.312 mW in 1.0 and 41.678 mW in 1.1, of which
leakage 3.061 and 0.688 mW; register files 120.0 mW from their Liberty
view, estimates). Its instance count of 820,372 is the 131,955 standard
cells with 683,699 fill cells and 4,718 tap cells, whose power is zero.
The sign-off's power figure adds the specification's 2.0 mW for each
register file to their Liberty power (168.0 mW in all), so it stands 48 mW
above the split's total.

The CI command (``bash .ci/run``) passed on a clean clone of 9a2d5ea with
only ``PATH`` and ``HOME`` set, at low priority beside the release run: 7
passed, exit status 0.

The checks with planted bad inputs (``flow/checks/bad/run.sh``) ran as a
whole on the r13 build beside this run: 14 bad inputs caught, 0 missed,
including the two cases of the abstract comparison.
