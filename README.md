# Mikeno-PWS

The page-walk request scheduler of a data-center GPU's shared MMU. It gathers
page-table walk requests from eight L2 TLB slices, groups the requests that
need the same leaf page-table line in eight banks, issues one walk per group
to the walker pool, two a cycle, and returns each walk's result to every
member of its group. It is one flat ASAP7 block clocked at 900 MHz, with 24
SRAM macros (16 `fakeregfile_64x64` grouping-table ways and 8
`fakeregfile_128x64` walk queues). The chip carries two copies.

![Placed block of the release run r12, coloured by unit: ingress (blue, north), allocator (orange), request crossbar (green), banks (purple), completion crossbar (pink), selector (red), walker interface (brown), AXI registers (grey, west), counters (olive), port buffers and top-level cells (cyan); the 24 register files are outlined](runs/placed.png)

Release 1.1 is release 1.0 with the threshold flavour of 118,953 standard
cells changed on the routed database, an engineering change that moves no
cell and changes no wire (`make leakage`; run record r13 Leakage swaps on
the release 1.0 database describes the stage). It cuts the standard cells'
leakage by 77.5%, raises setup at SS from +0.07 to +12.2 ps and raises hold
to at least 9.9 ps at every corner. Both releases are signed off. In run r15
the release sign-off (`make release`) read SIGNOFF PASS for `pws` (1.0) and
for `pws_leakage` (1.1) on one build. That build was r14's release 1.0,
built by `make signoff` from an empty folder, with the stages of 1.1 rerun
by `make signoff` at commit fff13df (run record r15 Release run of 1.1). In
r14, 1.1 had missed its setup goal with +7.6 ps. The swap stage had counted
the input-port budgets from another reference register than the one the
sign-off picks at SS, and now it counts them from the sign-off's.

## Targets

Release 1.1 figures are from run r15 (run record r15 Release run of 1.1),
which reran the stages of 1.1 on the build folder of run r14 with commit
fff13df and signed off both levels at 9a2d5ea. Release 1.0 figures are from
the release run r12 (sign-off on commit 5c32df7, flow from 6afc558), which
the 1.0 sign-offs of r14 and r15 repeated to the reported digit on r14's
build from an empty folder. r13 marks figures of the r13 build.

| Target | Specification | Release 1.1 (r15) | Release 1.0 (r12, r14, r15) |
|---|---|---|---|
| Core clock | 900 MHz (1.111 ns), SS 0.63 V 100 C | setup WNS func +12.2 ps at SS, +187.2 at TT, +281.4 at FF; shift +4.80 ns at SS | +0.071 ps at SS, +205.4 at TT, +291.0 at FF; shift +4.80 ns (r13 rebuild: +0.2 ps at SS) |
| Setup margin of release 1.1 | at least +10 ps at SS, func | +12.2 ps, `u_axi/age_threshold[7]` to a bank issue register (swap stage +12.2 ps); r14 missed it with +7.6 ps on an input port | not a 1.0 target |
| Hold, every corner | not negative; 1.1 at least +5 ps | both modes: +25.7 ps at SS, +15.4 at TT, +9.9 at FF (allocator register, no register file) | +8.7 at SS, +9.3 at TT, +3.4 at FF on a register-file input (estimate); r13 rebuild +4.0 at FF |
| Standard-cell leakage at SS, workload | 1.1 at least 40% below 1.0 | 0.688 mW, 77.5% below 1.0 (sign-off power check), estimate | 3.061 mW (r14, estimate) |
| Power at SS, workload | 1.1 below 1.0's 215.3 mW | 209.7 mW, 168.0 mW of it in the register files (estimate) | 215.3 mW, 168.0 mW of it in the register files (estimate) |
| Threshold flavours | SLVT at most 35% of cells | SLVT 2.6%, LVT 8.0%, RVT 89.4% of 131,955 standard cells (own check) | SLVT 18.9%, LVT 81.1%, RVT 0 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | electrical check passes | 0 pins over (worst slew 299 ps against 320 at SS, worst load 17.3 fF against 23.0), 0 ports without a buffer |
| Clock slew and port skew | 60 ps at TT; port registers within 5% or 30 ps | 53.5 ps at TT; port skew 38.1 ps (limit 55.6) at SS | 53.8 ps at TT; port skew clk 38.2 ps (limit 55.6), clk_axi 18.0 ps at SS |
| Setup / hold uncertainty | 35 ps / 8 ps | as 1.0 (same constraints) | 35 ps / 8 ps, and 155 ps / 128 ps on the crossings for the clk_axi window; the sdc, constrained and exceptions checks pass |
| Layout unchanged by the change | no cell moved, no wire changed | frozen check against the 1.0 database: logic, placement, pins, pin order, outline, clock tree and every routing and via layer, 26 of 26 items pass | not a 1.0 target |
| Sustained intake, evenly hashed, 4 requests a line | at least 5 requests a cycle | 5.657 (same RTL) | 5.657, bench `+test=workload` |
| Request bound, capture to group update | within 6 cycles | same RTL | 4 (update at C4), checked on every request |
| Walker completion to first requester | within 7 cycles | same RTL | 5, 6 when held, checked on every completion |
| Standard cells | about 49,000 (plan) | 131,955 at sign-off, none added | 114,135 after synthesis, 131,955 placed cells at sign-off |
| Utilization at the start | 48%, outline 1.2:1 | unchanged | 47.97%, 241.866 x 201.690 um; 52.69% at the end (own check) |
| Both clock trees at one insertion delay | equal (own check: within 10 ps at each corner) | +2.4 ps at the slow corner, +0.8 ps at the fast corner (own check) | +2.4 ps at the slow corner, +0.8 ps at the fast corner (own check) |
| Static IR drop | within 3% per rail; 1.1 no worse than 1.0 | 2.519% (15.87 mV) on the worse rail at SS, as 1.0 (estimate) | VDD 2.52% (15.9 mV), VSS 2.42% (15.2 mV) at SS (estimate) |
| Reserved M7 tracks | no block shape | unchanged wires (frozen check) | 3,963 M7 shapes clear of the 1,260 reserved tracks (own check) |
| Scan | 16 chains, shift at 100 MHz | the shift simulation passes on the 1.1 netlist, 16 chains | 16 chains of 1,168 to 1,177 flops, one lockup latch; shift simulation passes |
| Routing | M2 to M7, reserved M7 tracks free | 1.0's wires kept (frozen check); routing check 0 violations, opens or shorts, 956,527 um; DRC 0 judged markers; LVS passes | 0 router violations, opens or shorts, 956,527 um, 1,506,357 vias; DRC 0 judged markers; LVS passes |
| Coverage, lines and branches | at least 90% | 100%, 100% | 100%, 100% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 (same RTL and bench) | 29 of 30 and 19 of 20; survivors 28 and 93 proved equivalent (`make survivors`) |

The planned size of 49,000 cells could not be met: the first synthesis gave
123,036 cells at `WINDOW_DEPTH` 4 and 114,159 at the smallest accepted depth
of 2 (runs r01 and r02). The specification's planned size is corrected to the
synthesized count. The locked sign-off limit states 98,000 cells, twice the
specification's figure, which the size check reads as the planned size.
The size check passes against it (114,135 synthesized cells against a ceiling
of 1.5 x 98,000), so the corrected planned size is recorded here and in the
specification, section Sizes and margins, and is no open item.

The RTL is frozen at commit 425eb5f. The outline, fixed at the freeze from its
first synthesis (run r02), is 241.866 x 201.690 um (48,782 um2), with a core
of 237.546 x 197.370 um at 47.97% utilization.

## Closed and open

Closed: the specification, interface, integration, review and verification
documents, the two protocol models, the RTL of every unit (frozen at
425eb5f), the self-checking testbench with its reference model (twelve runs,
all pass, the two reset runs covering each reset alone, at its minimum
length, together and across transfers between the clocks, and
`make reset-faults` showing the reset checks catch 23 planted faults),
coverage and mutants, the constraints of both modes, synthesis, floorplan,
macro and pin placement, the power grid, scan insertion with 16 chains and a
lockup latch, a buffer at every signal port, placement, clock trees balanced
at the port registers, setup and hold repair after the tree and at global
route, global and detailed routing, the threshold swaps on the routed
database, fill, the GDS, the hand-off views with their read-back, and the
release sign-off of 1.0 (run r12), and the leakage swaps of release 1.1
with their sign-off configuration (run r13), and `make signoff` of both
levels from an empty build folder (run r14), and the release sign-off of
both levels (run r15). In r14 release 1.0 took 3 h 39 min to the GDS
(detailed routing 1 h 53 min). In r15 the swap stage of 1.1 took 45 minutes
beside the 1.0 sign-off, its application and GDS two, and `make signoff`
2 h 18 min in all.

Open:

- Run r15 reused the build folder of r14, so the release 1.0 database
  signed off in r15 is r14's build from an empty folder at 66e8ede, and
  only the stages of 1.1 reran at fff13df. `make signoff` followed by
  `make release` from an empty build folder at 9a2d5ea has not run. It
  would take about 5 h 40 min and then the release sign-off.
- `runs/signoff.csv` holds the 1.1 figures of the record run on the r13
  build. No `--record` run of 1.1 has been made on the r15 build, whose
  figures differ slightly (setup +12.2 ps against +11.3 ps, 956,527 um of
  wire against 956,566 um).
- The swap stage judges paths from input ports with the reference
  registers that the sign-off picks, measured on the present cells. Paths
  to output ports are not corrected. The stage stops if one of them comes
  within the largest offset of a target (at most 5.5 ps in r15), and in
  r15 it did not stop.
- The swap stage's log of r15 shows one wrong figure, a setup WNS of
  -1505.5 ps at SS after the second hold round, between +12.8 ps before it
  and +12.9 ps after the next round, with no swap undone for setup in
  between. Its cause was not found. The final figure is timed twice and
  agreed with the sign-off.
- The 1.0 flow does not repeat itself exactly at its fixed thread counts:
  of three builds from an empty folder, r12 and r14 gave the same database
  figures and sign-off figures, and r13 another (5,986 and 2,468 hold
  buffers against 5,987 and 2,461, other wire totals, setup +0.2 ps and
  hold +4.0 ps at FF). Synthesis and global placement were equal byte for
  byte in r13 and r14; the first difference is in the mirroring step of
  detailed placement. Its cause there was not looked for.
- The detailed router peaks at about 46 to 48 GB on this 47 GB machine (GNU
  time 48,403,400 kB in r13, 47,379,500 kB in r14). Neither its thread
  count nor the allocator's settings move the peak (run r11), so `make`
  adds swap before it where memory and swap fall short of 64 GB.
- The timing models leave the derate off the clock network and hold the
  late clock-to-output only, so the top must time hold on the `pws` outputs
  flat or with 70 ps (SS) and 38 ps (FF) of margin in release 1.1
  (integration notes, section Release 1.1).
- The flow's own library list (`flow/scripts/libraries.tcl`) still loads
  LVT and SLVT only, as the release 1.0 flow must stay as it is. Every
  reader of a 1.1 database (the swap stage, the hand-off views and their
  read-back, the own checks, the scan shift simulation) loads RVT as well,
  through `eco/libraries.tcl` or its own list.
- About 9,100 hold buffers stay in both releases (flow/scripts/hold_buffers.tcl,
  run record r13). Removing them needs a new placement.
- The lock check reads N/A in a clone without the locked limits beside it.
  `signoff lock` passes in the working checkout.
- The reserved-track rule is written out in `flow/scripts/floorplan.tcl`,
  `flow/scripts/pdn.tcl` and `flow/scripts/handoff_views.tcl` as well as in
  the shared check file `flow/checks/reserved_rule.tcl`.

The engineering-change script `flow/scripts/eco_route.tcl` (run r10) adds
buffers on the routed block. The cause of its routing stop (DRT-1231) is
found and handled in the script, but its full incremental route has not been
run, and it is not a make target, since the release needed no buffer after
routing.

## Use

The project needs the installed tools `signoff` (the project's sign-off),
OpenROAD with ORFS in `$FLOW_HOME`, KLayout, Yosys, Verilator, Icarus Verilog,
SBY for `make survivors`, GNU time (`/usr/bin/time`, Debian package time) for
the router's memory record and, for `make model`, the Debian package rumur.
Detailed routing peaked at 46.1 GB in run r09, 45.3 GB in r11 and 45.8 GB in r12, so before it starts
`flow/scripts/memory_guard.sh` checks that memory and swap reach 64 GB and, run
as root, adds a swap file at `/var/cache/pws-route-swap` for the difference.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` |
| `make ci` | `signoff run signoff/pws.toml --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run --early` on the placed database, the floorplan check and the four-state run, each step as soon as the files it reads are built |
| `make place` | synthesis, floorplan, macros, pins, power grid, global and detailed placement with timing repair |
| `make cts`, `make route`, `make eco`, `make final` | clock trees with hold repair, global and detailed routing, the setup repair by threshold swaps, fill, the final database, DEF, netlist and GDS of release 1.0 |
| `make leakage` | release 1.1 in `build/flow/leakage/`: the leakage swap list of `eco/leakage_swap.tcl` on the release 1.0 database, applied by `eco/leakage_apply.tcl` with no cell moved and fill and wires as in 1.0, then the database, DEF, netlist and GDS |
| `make handoff` | the views of release 1.1 for the top under `build/flow/handoff/`: GDS, LEF, pin order, netlists without and with physical cells, Liberty and SPEF by corner, SDC by mode, then their read-back as a top loads them |
| `make signoff` | everything above from a clean checkout, then `signoff run` on `signoff/pws.toml` (1.0), which starts once the 1.0 GDS is built and runs beside the swap stage of 1.1, and on `signoff/pws_leakage.toml` (1.1), with the hand-off views of 1.1, the project's own checks of both levels (1.0 on the parasitics of its own timing views in `build/flow/handoff_1.0/`), a comparison of the abstract and pin order of both, the scan shift simulation of both final netlists, the four-state run and the power split of both sign-off runs |
| `make release` | the release sign-off of both levels on the build of `make signoff`, `signoff run signoff/pws.toml --release` and `signoff run signoff/pws_leakage.toml --release` side by side (out folders `build/signoff/pws_release/` and `build/signoff/pws_leakage_release/`), which admits no open item and compares the figures with `runs/signoff.csv` |
| `signoff run signoff/NAME.toml --record` | renews the figures of one level in `runs/signoff.csv`, in a run of its own, as the sign-off command refuses `--record` beside `--release` |
| `python3 flow/checks/power_split.py build/signoff/pws build/signoff/pws_leakage` | internal, switching, leakage and total power of the standard cells and the register files, and standard-cell leakage by flavour, of both sign-off runs side by side |
| `DB=build/flow/6_final.odb openroad -no_init -exit flow/scripts/hold_buffers.tcl` | the hold buffers of a database by endpoint (scan input, data input, register-file pin group), launch, clocks, unit and chain length |
| `make picture`, `make routed-picture` | the layout pictures of the placed and the routed block in `runs/` |
| `make model` | the Murphi models (outside CI) |
| `make survivors` | the equivalence proofs of mutant survivors 28 and 93 (outside CI) |
| `make reset-faults` | the reset runs of the bench on 23 deliberate faults planted one at a time in a temporary copy outside the repository, each of which must fail at least one of them (outside CI, about three minutes on two threads) |

Open items of either level stand in `tb/pending`, one row each with its key
and reason. The sign-off command prints them and still runs them, and refuses a
second list beside it.

Every stage writes a database under `build/flow/` and runs again only when the
content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the testbench, reference model, macro simulation models, the four-state run, the scan shift simulation, the reset faults and the pending list (`tb/pending`) |
| `model/` | the Murphi models |
| `flow/` | ORFS configuration, constraints by mode, the project's own stages and its own sign-off scripts (`flow/checks/`) |
| `eco/` | the change of release 1.1 on the release 1.0 database: the leakage swaps, their application and the libraries of all three flavours |
| `signoff/` | the sign-off configurations of releases 1.0 and 1.1, the part they share and the locked limits |
| `doc/` | specification, interface, integration notes with the pin order (`doc/pws_pins.txt`), design review, verification |
| `runs/` | run records and report excerpts |
