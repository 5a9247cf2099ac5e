# Albacete-HTB

Albacete-HTB is the host front end of a search coprocessor in ASAP7 at 850 MHz. Eight host ports take 128-bit lookup descriptors over AXI4-Stream, police them with a two-rate three-color marker per tenant class (128 classes) under a per-port aggregate bucket, and return the engine results in request order. A 64-slot calendar scheduler dispatches up to four descriptors a cycle to four lookup engines through credit-based crossbars, and an AHB-Lite slave on its own clock writes rates and reads counters. The block is built as eight hardened host-port partitions (`htb_port`, `u_port0` to `u_port7`) around a top spine (`htb_top`), with 56 register-file macros.

![The htb_port partition as placed: register-file macros orange, scan flops blue, other cells grey, M5 supply straps purple, host pins on the north edge and spine pins on the south edge red](runs/htb_port_placed.png)

![The routed top of the tenth pass (top flow of 4acd564): eight partitions orange in two rows, the spine between them and the channels and east strip with their flops blue](runs/htb_top_layout.png)

## Targets and results

Figures come from the runs named beside them. The partition's slack, clock, IR and power figures come from run 6 of its boundary budgets (7c7abdf), which its rebuild from an empty build folder for the RTL repair repeated to the last digit in its whole `signoff` run at 20be33d (SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv`); other partition rows name their runs. The top's come from its eighth pass: the sixth pass's placement (built from synthesis with the top flow of the sixth pass on the partition of b3e9a95), then the clock stage of 0bd5498, the held route, global route with its repairs and nine detailed-route iterations of c37e89d, and the ECO of 2382f5b (threshold-voltage swaps on the routed wires), with its final stage and GDS; its whole `signoff` run at 2382f5b failed only routing and drc, and only on their stale pending rows, and the run with those rows removed is recorded in `runs/signoff.csv` at a4e0821 (runs/htb_top_closure.rst, section Eighth pass). Flat timing in both modes, the tap report on extraction, the design targets, scan shift and the partition budgets ran on that layout at 2382f5b and a4e0821 (runs/own_checks.rst, section Eighth pass); the four-state run last ran on the synthesized netlists.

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
| partition whole signoff run | SIGNOFF PASS | SIGNOFF PASS, 28 checks, run 6's figures to the last digit | signoff htb_port on the partition rebuilt from an empty build folder, 20be33d (also 81620c8), recorded |
| partition clock slew at typical | 60 ps | 38.6 ps | signoff htb_port, 7c7abdf |
| partition clock skew, port skew | 60 ps below the tap (plan), 58.8 ps | 46.6 ps, 24.9 ps | same run |
| partition static IR drop | 1.0% (its share) | 0.81% | same run |
| partition hold buffers, SLVT cells | under 10% of area, at most 25% of cells | 7.16%, 9.6% | `make design-targets-port`, b17270e |
| partition DRC | clean | 0 | signoff htb_port, b17270e |
| partition starting utilization, die area | 54%, at most 11,203 um2 | 53.9%, 11,202 um2 | `make design-targets-port` on the fifth pass's partition, 4396632; signoff, b3e9a95 |
| top whole signoff run | SIGNOFF PASS | SIGNOFF OPEN, 25 checks pass (routing, DRC and LVS among them); slack, clocks, electrical and ir pending (open) | eighth pass's top signoff run (top flow of 2382f5b with its ECO, partition of b3e9a95), recorded at a4e0821; the run at 2382f5b on the same layout failed routing and drc only on their stale pending rows |
| top setup slack, SS with OCV, routed | 0 or more | -0.014 ns, 6 endpoints (open; -0.103 ns before the ECO's 458 threshold-voltage swaps) | same run |
| top hold slack, FF, routed | 0 or more | +0.005 ns; +0.020 ns at SS (met) | same run |
| top detailed route | clean | 1 violation after nine iterations; the routing check reads 0 (met) | `make top-route`, c37e89d; same signoff run |
| top DRC, LVS | clean | 0 markers, LVS clean (met) | same signoff run |
| top static IR drop | 2% | VDD 4.13%, VSS 4.20% (open; same grid as the fifth pass; 4.96% and 7.60% in the fourth) | same run |
| top power at TT | none set | 492.1 mW | same run |
| top port skew, clock slew at TT | 58.8 ps, 60 ps | 79.2 ps on 3 registers, 152.1 ps on 78 spine pins (open) | same run |
| H-tree tap arrival spread | 20 ps | 19.8 ps SS, 16.6 ps FF, extracted (met); 19.1 ps and 18.5 ps on estimates | `make taps-extracted` on the eighth pass's signoff layout, 2382f5b |
| clock insertion from the pin, flat, extracted | 600 ps | 675.7 ps SS (open), 482.4 ps FF | `make flat-timing-slow flat-timing-fast`, 2382f5b on the eighth pass's layout |
| skew over both levels, flat, extracted | 100 ps | 148.1 ps SS, 137.9 ps FF (open) | same run |
| flat setup and hold, both levels, extracted | 0 or more | setup -118.8 ps SS (open); hold +20.0 ps SS, +2.5 ps FF, and in shift +20.0 / +2.5 ps (met) | same run, and `make flat-timing-shift-slow flat-timing-shift-fast`, a4e0821 |
| top hold buffers, SLVT cells | under 10% of area, at most 25% of cells | 3.92%, 9.5% | `make design-targets`, a4e0821 on the eighth pass's layout |
| channels between partitions | 12 um at most | 10.368 um | same run |
| top scan shift, routed netlists | every chain | 42 chains hold all 45,730 scan flops | `make scan-shift-top`, a4e0821 on the eighth pass's layout |
| no control output unknown after reset | none | 99 signals known in 779 samples | `make four-state`, synthesized netlists |
| partition cells, synthesized | 22,500 (estimate) | 27,253 | signoff htb_port, b17270e |
| top cells, synthesized | 17,000 (estimate), size bar 51,000 | 41,313 | top signoff run, 3324f3e |
| decision latency | 8 cycles | 5 cycles by design, asserted in the bench | bench |
| in-order response latency | 8 cycles | asserted on every in-order response of the bench: worst 8 cycles over 10,673 responses | signoff bench (`make test-bench`), 7f1eec8 |

Closed: the partition is signed off. Rebuilt at its new side of 105.84 um at b3e9a95, its whole `signoff` run ends SIGNOFF PASS with 28 checks; earlier runs at b17270e, bd81dd8, 039ecac and 3324f3e on the 106.11 um side also passed. The bench, coverage and mutant targets are met at both levels, and coverage runs in CI.

The partition now takes the side of 105.84 um that 54% starting utilization gives (53.9%, 11,202 um2 against the specification's 11,203), and its clock tree builder runs with a fanout limit of 10, which took its register skew from 69.5 to 57.8 ps. Built so at b3e9a95, its whole `signoff` run ends SIGNOFF PASS with 28 checks. The fifth top pass was built on the partition of 4396632, which differs only in its slew margin and whose run failed electrical on one net; the seventh and eighth passes are built on b3e9a95, and their levels check passes.

Open at the top: the top is not signed off. Its eighth pass (runs/htb_top_closure.rst) routes the spine trees' long inner nets as clock nets on M6 and M7 and rings the held clock nets' M4 pads with routing blockage; it is the first whose routing, DRC and LVS are all clean and whose hold is met at every corner, in the block and flat, and the first with an ECO stage that ran to its end: threshold-voltage swaps chosen on extracted parasitics and made on the routed wires took setup from -0.103 to -0.014 ns. Flat skew fell from 248.3 to 148.1 ps and insertion from 781.8 to 675.7 ps. Open: setup -0.014 ns on 6 endpoints, 163 slew misses, port skew 79.2 ps and clock slew 152 ps, IR 4.13% / 4.20% (grid unchanged), and flat setup -118.8 ps, insertion 675.7 ps and skew 148.1 ps; the spine trees still run up to 77 ps later on extraction than on the clock stage's estimates. Every miss stands in `signoff/pending` with its figure and cause.

The ECO stage makes threshold-voltage swaps only, and hold and slew are repaired at global route. On the seventh and eighth passes the detailed router stopped on every routing ECO with DRT-1231 on untouched scan-enable pins. A new trial on the ninth pass trial's routed top routed 287 new cells to 3 violations in 48 minutes at 4 threads once every cell's pin access was cleared, and met hold at every corner, but its repair saw no wire on the nets that it created, so its hold buffers at the engine inputs took setup at SS to -0.740 ns (row `eco/route` in `signoff/pending`; runs/htb_top_closure.rst, Routing ECO on the trial's routed top). A cell ECO on the tenth pass that edits only where the routed wire stays on its own net (6 drivers sized up, 7 delay cells at the pins of failing hold endpoints, judged on the extracted parasitics: slew misses 13 to 3, hold -7.1 ps to +7.8 ps on the flow's extraction) met `DRT-1231` twice on scan-enable pins and, on its third route, ended at 154 violations in the spine's east end, so no sign-off figure was read (runs/htb_top_closure.rst, Cell ECO on the tenth pass).

The flow at a4a10f1 times the held H-tree at 0.21 fF/um, which puts the clock stage's tap estimates within 5% of extraction (0.12 fF/um had them 20 to 27% early), gives far loads below the spine taps repeaters, pads free registers by leaf buffer as gated ones are by gate, and repairs slew a second time on the new global routes. A trial of it on the eighth pass's placement, routed and given its ECO, read setup -0.005 ns on 5 endpoints, hold -0.013 ns at FF on 4 endpoints, 27 slew misses, port skew met and clock slew 88.2 ps on 46 pins, and on the flow's extraction skew over both levels 108.8 ps at SS and 82.6 ps at FF with insertion 647.0 ps (runs/htb_top_closure.rst, sections Clock estimates against extraction and Ninth pass trial). The flow now also aims the spine 32 ps early and keeps it 25 ps inside the latest limit against the trial's extraction (c806300), repairs hold at global route with 20 ps margin instead of 10 (fcd3870) and tried M7 supply straps at 5 um pitch (6c19ead; IR estimate 3.08% and 2.87% on the sixth pass's placement). A ninth pass with all of it, from the floorplan, first broke at the clock stage: on its new placement a gate clone of seven order-FIFO registers spanned two channels 110 um apart, since clusters were split only into parts of four or more, and the spine trees read up to 494.8 ps below their taps on estimates. With gaps wider than a cluster's span always split (583349e), its clock stage reads skew over both levels 99.9 ps at SS and 88.9 ps at FF on estimates, insertion 611.4 ps. Its first global route then read 965 tracks of overflow and setup -289.9 ps (174 tracks and -121.4 ps for the same clock flow on the eighth pass's placement), so it was stopped and the grid went back to M7 straps at 10 um (a0d2573); the next pass starts from the eighth pass's floorplan (runs/htb_top_closure.rst, Ninth pass, clock stage).

Flat timing of that trial on its sign-off parasitics read setup -93.7 ps at SS, hold -9.5 ps at FF on order-FIFO rows, insertion 664.7 ps and skew over both levels 107.2 ps at SS and 88.4 ps at FF. Its worst setup path, like the eighth pass's, ends behind a hold delay cell that the partition's repair had put on its own input port's net (251.1 ps there, 976.4 ps on the eighth pass's `cfg_addr[2]`), which the top's sign-off with the partition's views does not see (runs/htb_top_closure.rst, Flat timing of the trial). The ninth pass continues from the eighth pass's floorplan with the flow of ab49794; its global route, with hold repaired at 10 ps since a 20 ps margin put 6,218 endpoints under repair, ended at setup +4.3 ps and hold +9.9 ps with 23 slew misses (3c76c2c; runs/htb_top_closure.rst, Ninth pass, global route), and its detailed route stopped at its cap of eight iterations with 18 violations. Its `signoff` run (3c76c2c, in `runs/signoff.csv`) ended SIGNOFF FAIL on 11 M3 routing markers and 4 shorts from those violations, with setup -0.019 ns, 40 slew misses and clock slew 130.8 ps open, and flat timing read setup -108.2 ps, insertion 686.6 ps and skew 146.8 ps, worse than the trial: the spine trees again ran up to 60 ps later on extraction than on the clock stage's estimates (runs/htb_top_closure.rst, Ninth pass, routed). The eighth pass stays the reference for the figures in `signoff/pending`.

The tenth pass (flow of 4acd564: the ninth pass's flow with the spine aims of the trial on the eighth pass's placement, and detailed routing allowed seventeen iterations) was built from the top's synthesis on the partition of the boundary budgets at 528ffae, which failed its own clocks check on two pins and so fails the top's `levels` check. Its route ended at 3 violations, all spacing to the partitions' temporary blockages, and its `signoff` run (recorded in `runs/signoff.csv`) passes routing, drc and lvs and leaves open setup -0.064 ns on one half-cycle path from a lockup latch to a scan input, hold -0.007 ns on one endpoint, 13 slew pins, port skew 60.9 ps, clock slew 80.8 ps on 50 pins and IR 4.12% / 4.20%. Flat timing reads setup -113.3 ps (the worst paths end at `u_port7`'s first scan flops behind that partition's hold cell on its `scan_in` net), hold -7.1 ps at FF, insertion 667.0 ps and skew 118.3 ps at SS and 99.7 ps at FF, the first whole pass within the skew limit at FF (runs/htb_top_closure.rst, Tenth pass). The table above keeps the eighth pass, whose run is the one that `make signoff` repeated from a clean checkout; `signoff/pending` gives the tenth pass's figures first.

The partition's boundary constraints were set to the tightest copy's budgets from flat timing, and its repair kept off its functional port nets so that no hold delay cell ends a top-level wire. Its clock stage now splits a last-level buffer whose registers spread over 40 um, and its flow times the boundary 10 ps harder on both sides, since its two-corner sessions take another register for the mean clock than sign-off's one-corner runs. Run 6 of these changes from the clock stage, on the placement of b3e9a95, signed off (SIGNOFF PASS, 27 checks; 7c7abdf, recorded at 324f91f): setup +0.001 ns, hold +0.008 ns, skew 46.6 ps, port skew 24.9 ps, clock slew 38.6 ps (runs/htb_port_route.rst, Boundary budgets and port nets). `make signoff-htb_port` in a clean clone of ecc1068 (4 threads, synthesis and placement against the new constraints) gave the same figures to the last digit and SIGNOFF PASS with 27 checks. The top passes up to the ninth are built on the partition of b3e9a95, the tenth on that of 528ffae.

The die is 488.70 x 244.35 um, the outline declared at RTL freeze: two rows of four partitions of 105.84 um side (54% starting utilization), 10.37 um channels within a row, a 24.57 um spine between the rows and 4 um strips at the die edge, and at the east end a 3.24 um channel before the response allocation.

RTL freeze is declared. An RTL change needs a reason from a report, a review or a failing test. Two changes were asked for by an rtl check: the policer's pipeline registers no longer hold constant or repeated bits (b17270e, from the partition's check), and three unpacked register arrays of the top became packed arrays (bd81dd8, from the top's check, which paired the flops of Yosys's regrouped memories with the wrong RTL bits). The RTL of a8fd832 mends three defects found at the block's ports: same-arrival responses of a port were ordered as if a slot one to three ahead were the next one, which could stop all four response buffers, strays of several engines in consecutive cycles were lost from `ENG_STRAY`, and `hresetn` alone cleared `STATUS` bit 1. Each has a directed bench test that fails before the mend and passes after it, and the bench, coverage and mutant checks pass at 7f1eec8. The partition's sources did not change. The top figures in the table come from layouts of the RTL before a8fd832. The scripts of the cell ECO trial on the tenth pass (`runs/trials/eco_cells.tcl`, `runs/trials/eco_route.tcl`) run at 6f9ee22 on that pass's routed database, outside the build and CI.

`make signoff` builds every level from a clean checkout to GDS, runs both whole `signoff` runs and the own checks. It was run end to end from a clean checkout at 85022c3 (partition at 4 threads, top at 8): the partition's whole run ended SIGNOFF PASS with 27 checks (the lock check does not apply in a tree without the specification's lock), and the top's SIGNOFF OPEN with 24 checks and the eighth pass's figures to the last digit (setup -0.014 ns, 163 slew misses, port skew 79.2 ps, IR 4.13% / 4.20%), since the flow at that commit is the one that built the eighth pass; both runs are recorded in `runs/signoff.csv`. The own checks read the eighth pass's figures again (flat setup -118.8 ps, insertion 675.7 ps and skew 148.1 ps at SS fail, as do the partition budgets; scan shift, taps, design targets and four-state pass), and `make handoff` wrote its 24 views (runs/own_checks.rst, section Whole run from a clean checkout). The run took 6 hours 2 minutes and ended with exit status 2 on those failing checks.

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
