# Albacete-HTB

Albacete-HTB is the host front end of a search coprocessor in ASAP7 at 850 MHz. Eight host ports take 128-bit lookup descriptors over AXI4-Stream, police them with a two-rate three-color marker per tenant class (128 classes) under a per-port aggregate bucket, and return the engine results in request order. A 64-slot calendar scheduler dispatches up to four descriptors a cycle to four lookup engines through credit-based crossbars, and an AHB-Lite slave on its own clock writes rates and reads counters. The block is built as eight hardened host-port partitions (`htb_port`, `u_port0` to `u_port7`) around a top spine (`htb_top`), with 56 register-file macros.

![The htb_port partition as placed: register-file macros orange, scan flops blue, other cells grey, M5 supply straps purple, host pins on the north edge and spine pins on the south edge red](runs/htb_port_placed.png)

![The routed top of the twelfth pass (repaired RTL, flow of 5637714): eight partitions orange in two rows, the spine between them and the channels and east strip with their flops blue](runs/htb_top_layout.png)

## Targets and results

Figures come from the runs named beside them. The partition's slack, clock, IR and power figures come from run 6 of its boundary budgets (7c7abdf), which its rebuild from an empty build folder for the RTL repair repeated to the last digit in its whole `signoff` run at 20be33d (SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv`); other partition rows name their runs. The top's come from its twelfth pass on the repaired RTL of a8fd832, at 8 threads: the eleventh pass's placement (flow of 81620c8), the clock stage of 61b2b50 with its leaf split, which runs its repair in a second session, the global route stage of e093885 with its boundary and slew steps, detailed routing, and the ECO of 5637714 (threshold-voltage swaps for setup, slew and hold on the routed wires) with the final stage and GDS. Its whole `signoff` run at 5637714 is recorded in `runs/signoff.csv` (runs/htb_top_closure.rst, section Twelfth pass). Flat timing in both modes, the tap report on extraction, the design targets, scan shift, the partition budgets and the four-state run ran on that layout at 5637714 (runs/own_checks.rst, section Twelfth pass).

| target | specification | measured | run, commit |
|---|---|---|---|
| policed descriptors a cycle | 7.95 or more | 8.000 | signoff bench, edca90a; top signoff run, 360ce47 |
| dispatches a cycle | 3.95 or more | 3.976 | same runs |
| engine responses a cycle | 3.95 or more | 3.973 | same runs |
| bench runs passing on the RTL | 12 of 12 | 12 of 12, four of them each followed by a new directed test (`same_arrival`, `full_window`, `stray_burst`, `status_hreset`) that fails on the RTL before a8fd832 | signoff bench (`make test-bench`), 7f1eec8 |
| mutants caught, all modules (top draw) | 26 of 30 | 28 of 30, 19 of 20 control | `make test-bench`, 7f1eec8 |
| mutants caught, partition draws | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff htb_port, 20be33d |
| coverage, lines and branches | 90% | 99.8%, 99.3% (partition); 99.4%, 98.8% (top) | signoff htb_port, 20be33d; `make test-bench`, 7f1eec8; in CI |
| partition setup slack, SS with OCV, routed | 0 or more | +0.001 ns | signoff htb_port, run 6 of the boundary budgets (7c7abdf, recorded at 324f91f) on the placement of b3e9a95 |
| partition hold slack, FF, routed | 0 or more | +0.008 ns | same run |
| partition whole signoff run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, run 6's figures to the last digit | signoff htb_port on the partition rebuilt from an empty build folder, 20be33d (also 81620c8 and 90040f2), recorded |
| partition clock slew at typical | 60 ps | 38.6 ps | signoff htb_port, 7c7abdf |
| partition clock skew, port skew | 60 ps below the tap (plan), 58.8 ps | 46.6 ps, 24.9 ps | same run |
| partition static IR drop | 1.0% (its share) | 0.81% | same run |
| partition hold buffers, SLVT cells | under 10% of area, at most 25% of cells | 7.36%, 9.5% | `make design-targets-port`, ea2109a |
| partition DRC | clean | 0 | signoff htb_port, b17270e |
| partition starting utilization, die area | 54%, at most 11,203 um2 | 53.9%, 11,202 um2 | `make design-targets-port` on the fifth pass's partition, 4396632; signoff, b3e9a95 |
| top whole signoff run | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass (DRC, LVS and levels among them); routing fails (3 end-of-line markers on M5, since listed in `signoff/pending`); slack, clocks, electrical and ir pending (open) | twelfth pass's whole signoff run (repaired RTL of a8fd832, flow of 5637714 with its ECO, partition of 20be33d), 5637714, recorded |
| top setup slack, SS with OCV, routed | 0 or more | -0.037 ns, 52 endpoints from the engine response inputs to response-buffer entries (open; the flow's extraction reads it met after the ECO) | same run |
| top hold slack, FF, routed | 0 or more | -0.0014 ns on 1 endpoint, a scan connection with no cell between its flops (open); met at SS and TT | same run |
| top detailed route | clean | 3 router violations (M2 spacing) at the end of its iterations; the routing check reads 3 end-of-line keep-out markers on M5 between the held clock net `htree_east_spine_net` and a signal net (open) | `make top-route`, e093885; same signoff run |
| top DRC, LVS | clean | 0 markers, LVS clean (met) | same signoff run |
| top static IR drop | 2% | VDD 4.12%, VSS 4.20% (open; same grid as the fifth pass; 4.96% and 7.60% in the fourth) | same run |
| top power at TT | none set | 493.7 mW | same run |
| top pins over the slew limit, SS / TT / FF | none (0.32 ns) | 15 / 14 / 14, worst 0.501 ns (open) | same run |
| top port skew, clock slew at TT | 58.8 ps, 60 ps | 49.0 ps (met), 79.3 ps on 9 lockup-latch clock pins (open) | same run |
| H-tree tap arrival spread | 20 ps | 13.5 ps SS, 12.1 ps FF, extracted (met) | `make taps-extracted` on the twelfth pass's signoff layout, 5637714 |
| clock insertion from the pin, flat, extracted | 600 ps | 670.7 ps SS (open), 461.7 ps FF | `make flat-timing-slow flat-timing-fast`, 5637714 on the twelfth pass's layout |
| skew over both levels, flat, extracted | 100 ps | 129.2 ps SS, 104.0 ps FF (open) | same run |
| flat setup and hold, both levels, extracted | 0 or more | setup -80.0 ps SS (open); hold +19.7 ps SS, -1.4 ps FF (open), and in shift +19.7 / -1.4 ps | same run, and `make flat-timing-shift-slow flat-timing-shift-fast`, 5637714 |
| top hold buffers, SLVT cells | under 10% of area, at most 25% of cells | 5.31%, 8.8% | `make design-targets`, 5637714 on the twelfth pass's layout |
| channels between partitions | 12 um at most | 10.368 um | same run |
| top scan shift, routed netlists | every chain | 42 chains hold all 45,864 scan flops | `make scan-shift-top`, 5637714 on the twelfth pass's layout |
| no control output unknown after reset | none | 99 signals known in 779 samples | `make four-state`, synthesized netlists of the repaired RTL, 5637714 |
| partition cells, synthesized | 22,500 (estimate) | 27,253 | signoff htb_port, b17270e |
| top cells, synthesized | 17,000 (estimate), size bar 51,000 | 41,777 | top signoff run, ea2109a |
| decision latency | 8 cycles | 5 cycles by design, asserted in the bench | bench |
| in-order response latency | 8 cycles | asserted on every in-order response of the bench: worst 8 cycles over 10,673 responses | signoff bench (`make test-bench`), 7f1eec8 |

Closed: the partition is signed off. Its whole `signoff` run on the build for the repaired RTL ends SIGNOFF PASS with 28 checks (20be33d). It takes the side of 105.84 um that 54% starting utilization gives, its clock tree builder runs with a fanout limit of 10, and its boundary constraints take the tightest copy's budgets from flat timing, timed 10 ps harder on both sides in its flow (runs/htb_port_route.rst). The bench, coverage and mutant targets are met at both levels, and coverage runs in CI.

Open at the top: the top is not signed off. Its twelfth pass (runs/htb_top_closure.rst, Twelfth pass) passes DRC, LVS and levels, meets port skew (49.0 ps) and hold at SS and TT, and leaves open a routing check of 3 end-of-line keep-out markers on M5 at one place beside a held clock net, setup -0.037 ns on 52 endpoints (engine response inputs to response-buffer entries), hold -0.0014 ns at FF on one scan connection with no cell between its flops, 15 / 14 / 14 slew pins at SS / TT / FF (worst 0.501 ns), clock slew 79.3 ps on 9 lockup-latch clock pins and IR 4.12% / 4.20% (grid unchanged). Against the figures given before the RTL repair, clock slew (80.8 ps) and the partition budgets (host_rsp_tready 571.6 against 545 ps and `rsp` inputs 1,102.9 against 1,050 ps over their limits, each by less than before, every minimum-side limit met) are within them, and slew pins are not (13 / 1 / 1, worst 0.351 ns): six of them load one repeater net whose wire resistance sets the slew, and the others two placement buffers, all at the fastest threshold voltage, so they need buffering in the global route stage. Flat timing leaves setup -80.0 ps at SS, hold -1.4 ps at FF, insertion 670.7 ps and skew over both levels 129.2 ps at SS and 104.0 ps at FF, worse than in the eleventh pass where the clock stage's leaf split added a stage. Every miss stands in `signoff/pending` with its figure and cause, beside the earlier passes' figures.

The top's flow carries a change at the traced cause of each of three misses that were worse in the eleventh pass than in the tenth (runs/htb_top_closure.rst, Twelfth pass): the clock stage splits wide leaf nets onto buffers beside their drivers (clock slew); the global route stage measures every partition input against its window in the partition's constraints, asking its hold repair for delay at early inputs and making late port paths faster (partition budgets), and sizes up the driver of every net over the slew limit less 35%; the ECO moves the drivers of nets over the slew limit to the fastest threshold voltage and slows hold-critical cells by one threshold voltage step, each checked against the other side and the partition windows (slew pins, hold). The trial of the boundary and slew steps on the eleventh pass's sign-off layout (`runs/trials/boundary_extracted.tcl`) runs at 769e212, outside the build and CI.

The ECO stage makes threshold-voltage swaps only (for setup, slew and hold), and buffers for hold and slew are added at global route, since the installed detailed router stopped with `DRT-1231` on untouched scan-enable pins whenever an ECO's new cells were routed on this top (row `eco/route` in `signoff/pending`; runs/htb_top_closure.rst, Routing ECO on the trial's routed top and Cell ECO on the tenth pass). The clock stage runs its repair against the built tree in a second session, because `repair_design` in the session that built the tree stopped with a segmentation fault on the repaired RTL's layout.

The die is 488.70 x 244.35 um, the outline declared at RTL freeze: two rows of four partitions of 105.84 um side (54% starting utilization), 10.37 um channels within a row, a 24.57 um spine between the rows and 4 um strips at the die edge, and at the east end a 3.24 um channel before the response allocation.

RTL freeze is declared. An RTL change needs a reason from a report, a review or a failing test. Two changes were asked for by an rtl check: the policer's pipeline registers no longer hold constant or repeated bits (b17270e, from the partition's check), and three unpacked register arrays of the top became packed arrays (bd81dd8, from the top's check, which paired the flops of Yosys's regrouped memories with the wrong RTL bits). The RTL of a8fd832 mends three defects found at the block's ports: same-arrival responses of a port were ordered as if a slot one to three ahead were the next one, which could stop all four response buffers, strays of several engines in consecutive cycles were lost from `ENG_STRAY`, and `hresetn` alone cleared `STATUS` bit 1. Each has a directed bench test that fails before the mend and passes after it, and the bench, coverage and mutant checks pass at 7f1eec8. The partition's sources did not change. The scripts of the cell ECO trial on the tenth pass (`runs/trials/eco_cells.tcl`, `runs/trials/eco_route.tcl`) run at 6f9ee22 on that pass's routed database, outside the build and CI.

`make signoff` builds every level from a clean checkout to GDS, runs both whole `signoff` runs and the own checks. It was last run end to end from a clean checkout at 85022c3 (6 hours 2 minutes, runs/own_checks.rst, section Whole run from a clean checkout). The eleventh pass was built from an empty build folder by the same targets one after another (`make signoff-build-htb_port`, then `top-place` to `top-gds`), and `make handoff` wrote its 24 views of both levels at b737e07. The twelfth pass went on from the eleventh pass's placement in the same build folder by `make top-htree top-gds` (the clock stage once more after 61b2b50, the global route stage once more after the machine's stop, and the ECO stage a second time with its hold step), its whole `signoff` runs by the commands of `signoff-htb_port` and `signoff-htb_top`, and the own checks by their make targets; `make handoff` was not run on it.

Two mutants of the top's whole-module draw at 7f1eec8 survive. One is the saturation of the 16-bit ECC single-error counter: the interface can raise it only by one raw write per corrected error, and a directed run that reaches saturation took 2.2 million cycles (245 s on the mutated model, against 24 s allowed a mutant run), so it is not in the bench. The other, a bit of `init_low_seen` in the reset tree, is equivalent in this design, because every partition takes the same reset register and runs an initialization pass that reads no input, so all eight `init_done` bits are equal in every cycle. One mutant of the control draw survives, the condition `half_wrap && age[c] != AGE_FULL` of the policer's age table inverted, which no bench run tells apart within its length. Each is a weakness of the bench, not a removed test. The new directed tests have weaknesses of their own: `same_arrival` catches the ordering defect in one of its 176 rounds, by one and two cycles over the bound, `full_window` catches it only in its rounds where another port's response holds the head's engine, and those rounds were shaped after the repair's change was read, and a run that chains two tests shows only the first failure. `stray_burst` reads `ENG_STRAY` 100 cycles after the last stray, a lag that the specification does not give.

The bench once gave different results in two Verilator builds of identical sources. Two builds at -O1 and -O0 reproduced it in the stress run, and four causes were removed from the bench (the models' seeds set at start-up, a random generator shared between clock jitter and tests, tests acting on the edge at which the models update, and reset edges on clock edges). All twelve runs now give identical logs in both builds.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys, OpenROAD, OpenSTA and Verilator. `rumur` (Debian) is needed for `make model` only.

    make test            # model tests; bench, coverage and mutants of htb_top and bench and coverage of
                         # htb_port through signoff; partition flow through placement, the floorplan and
                         # scan check, and both levels' early runs
    make bench           # signoff lock, design and bench on htb_top
    make port-place port-check port-timing port-early
    make port-cts port-route port-final port-views
    make top-place top-timing top-htree top-grt top-route top-eco top-final top-gds
    make own-checks      # scan shift, flat timing in func and shift, partition budgets, tap report on
                         # extracted parasitics, design targets, four-state run
    make handoff         # views of both levels for integration, with a manifest, into build/handoff
    make signoff         # every level to GDS, both whole signoff runs, the own checks and the views,
                         # outside CI
    make model           # the two Murphi models, outside CI

`make test` is what CI runs. `make signoff` takes hours. It builds the partition to GDS and writes its views, runs `signoff` on the partition, builds the top to GDS and runs `signoff` on it, and then runs the own checks and `make handoff`. Both runs write their figures to `runs/signoff.csv` (`--record`). The reports are in `build/signoff/htb_port` and `build/signoff/htb_top`. A failed stage skips only the steps that need its level, so a top that fails to route still leaves the partition's verdict, and the target fails if any step failed. New stages go into `SIGNOFF_PORT_STAGES` or `SIGNOFF_TOP_STAGES` in the Makefile.

A stage reruns when the content of a committed file that it reads changes, not its date. Each stage keeps checksums of its RTL, hook scripts, `config.mk` files and SDCs in a stamp under `build/htb_port/stamps` or `build/htb_top/stamps`, which is rewritten only when a checksum changes, so a touched file, or a fresh checkout over an existing build, starts nothing. The top's stamps also cover the partition views, so views written again by `make port-views` rerun the top from its synthesis only when their content has changed. Databases still follow each other by date. Note that the stamps are written whenever make reads the makefiles, `make -n` included. A stage whose file went back to its earlier content still reruns once.

`build/` holds every result and is never committed. Open items stand in `signoff/pending`.

## Documents

The specification is in `doc/`: the plan (levels, pipeline, floorplan, clocking, derived sizes), the interface (ports, registers and the outcome of colliding requests), integration notes and the design review table. `runs/` keeps the table of runs.
