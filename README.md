# Albacete-HTB

Albacete-HTB is the host front end of a search coprocessor in ASAP7 at 850 MHz. Eight host ports take 128-bit lookup descriptors over AXI4-Stream, police them with a two-rate three-color marker per tenant class (128 classes) under a per-port aggregate bucket, and return the engine results in request order. A 64-slot calendar scheduler dispatches up to four descriptors a cycle to four lookup engines through credit-based crossbars, and an AHB-Lite slave on its own clock writes rates and reads counters. The block is built as eight hardened host-port partitions (`htb_port`, `u_port0` to `u_port7`) around a top spine (`htb_top`), with 56 register-file macros.

![The htb_port partition as placed: register-file macros orange, scan flops blue, other cells grey, M5 supply straps purple, host pins on the north edge and spine pins on the south edge red](runs/htb_port_placed.png)

![The top after its clock stage at 07a1226: eight partitions orange in two rows, the spine between them and the east strip beside the engine pins with their flops blue, M5 supply straps purple](runs/htb_top_layout.png)

## Targets and results

Figures come from the runs named beside them. The partition's come from its whole `signoff` run on the routed database at commit b17270e, recorded in `runs/signoff.csv`. The top's come from its placement, clock stage and routing at commit 07a1226 and later (runs/htb_top_route.rst).

| target | specification | measured | run, commit |
|---|---|---|---|
| policed descriptors a cycle | 7.95 or more | 8.000 | signoff bench, edca90a |
| dispatches a cycle | 3.95 or more | 3.976 | signoff bench, edca90a |
| engine responses a cycle | 3.95 or more | 3.973 | signoff bench, edca90a |
| bench runs passing on the RTL | 12 of 12 | 12 of 12 | signoff bench, edca90a |
| mutants caught, all modules (top draw) | 26 of 30 | 27 of 30, 19 of 20 control | `make test-bench`, 2432cc3 |
| mutants caught, partition draws | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff htb_port, b17270e |
| coverage, lines and branches | 90% | 99.8%, 99.3% (partition); 99.3%, 98.7% (top) | signoff, b17270e and 2432cc3 |
| partition setup slack, SS with OCV, routed | 0 or more | +0.023 ns | signoff htb_port, b17270e |
| partition hold slack, FF, routed | 0 or more | +0.008 ns | signoff htb_port, b17270e |
| partition whole signoff run | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff htb_port, b17270e |
| partition clock slew at typical | 60 ps | 45 ps | signoff htb_port, b17270e |
| partition static IR drop | 1.0% (its share) | 0.75% | signoff htb_port, b17270e |
| partition hold buffers, SLVT cells | under 10% of area, at most 25% of cells | 7.16%, 9.6% | `make design-targets-port`, b17270e |
| partition DRC | clean | 0 | signoff htb_port, b17270e |
| partition starting utilization | 54% | 53.6% (open) | `make design-targets-port`, b17270e |
| top placed setup WNS, SS with OCV | -0.059 ns or better | -0.009 ns, TNS -0.009 | `make top-timing`, 07a1226 |
| H-tree tap arrival spread | 20 ps | 6.0 ps SS, 12.3 ps FF (placement estimates) | `make top-htree`, 07a1226 |
| clock insertion from the pin | 600 ps | 639 ps at SS (open) | `make top-htree`, 07a1226 |
| skew over both levels | 100 ps | 188 ps at SS, 134 ps at FF (open) | `make top-htree`, 07a1226 |
| top global route overflow | none | 4,935 tracks after ten extra iterations (open) | top global route stage, 580bd35 |
| partition cells, synthesized | 22,500 (estimate) | 27,253 | signoff htb_port, b17270e |
| top cells, synthesized | 17,000 (estimate), size bar 51,000 | 41,299 | `make top-synth`, edca90a |
| decision latency | 8 cycles | 5 cycles by design, asserted in the bench | bench |
| in-order response latency | 8 cycles | 8 cycles at most, asserted in the bench | bench |

The partition is signed off: its whole `signoff` run on the routed database of b17270e ends SIGNOFF PASS with 27 checks. That run followed the first change under the RTL freeze, asked for by the rtl check: the policer's pipeline registers no longer hold constant or repeated bits. The partition then starts at 53.6% utilization against 54%, because its side stayed at 106.11 um to keep the top's floorplan; this stands in `signoff/pending` until the next floorplan takes the side of 105.84 um that `make port-side` gives.

The top is not signed off and has no routed database, GDS or whole `signoff` run yet. Its placement is 9 ps short at SS, and its clock stage meets the tap spread but not the spine's insertion (639 ps against 600) or the skew over both levels (188 ps against 100). Global routing now runs on the abstract without its M5 obstruction and leaves 4,935 tracks of overflow after ten extra iterations, nearly all in the fence of the response allocation at the spine's east end, at 72% density. Detailed routing of that result was started. Three changes for the next pass were tried on copies of this pass's databases and are now in the flow: the fence moved into the east strip with smaller M4 and M6 reserves (router-only overflow 36 tracks, placed WNS +26 ps), cloned clock gates with delay cells on the early spine columns (skew 106 ps, insertion 620 ps, setup and hold met after repair, all at placement estimates), and lockup latches at each change of spine column in the top's scan chains. Run together from synthesis, they took global routing to 788 tracks of overflow with every rule kept, but the clock stage's hold repair stopped at -159 ps on a shift path (runs/htb_top_route.rst). The top's scan chains shift after placement and after the clock tree. Flat timing has not been run, since it needs the top's routed layout and parasitics.

The die is 488.70 x 244.35 um: two rows of four partitions of 106.11 um side (54% starting utilization), 10.10 um channels within a row, a 24 um spine between the rows and 4 um strips at the die edge, as the plan derives.

RTL freeze is declared. An RTL change needs a reason from a report, a review or a failing test. The policer change above, from the partition's rtl check, is the only one since.

Three mutants of the top draw survive: the saturation of the 16-bit ECC single-error counter (filling it by raw writes would take 0.8 to 1.8 million cycles, beyond the bench's time limit), a bit of `init_low_seen` in the reset tree (visible only if one partition's initialization pass ended apart from the others, which a shared reset prevents), and the "sure" rank of a response proposal in the allocation (it only delays a non-head response, whose order the interface leaves free). Each is a weakness of the bench, not a removed test.

The bench once gave different results in two Verilator builds of identical sources. Two builds at -O1 and -O0 reproduced it in the stress run, and four causes were removed from the bench (the models' seeds set at start-up, a random generator shared between clock jitter and tests, tests acting on the edge at which the models update, and reset edges on clock edges). All twelve runs now give identical logs in both builds.

## Use

The project needs the installed `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, Yosys, OpenROAD, OpenSTA and Verilator. `rumur` (Debian) is needed for `make model` only.

    make test            # model tests; bench, coverage and mutants of htb_top and bench and coverage of
                         # htb_port through signoff; partition flow through placement, the floorplan and
                         # scan check, and both levels' early runs
    make bench           # signoff lock, design and bench on htb_top
    make port-place port-check port-timing port-early
    make port-cts port-route port-final port-views
    make top-place top-timing top-htree top-grt top-route top-final top-gds
    make own-checks      # scan shift, flat timing, design targets, four-state run
    make signoff         # every level to GDS, both whole signoff runs and the own checks, outside CI
    make model           # the two Murphi models, outside CI

`make test` is what CI runs. `make signoff` takes hours. It builds the partition to GDS and writes its views, runs `signoff` on the partition, builds the top to GDS and runs `signoff` on it, and then runs the own checks. The reports are in `build/signoff/htb_port` and `build/signoff/htb_top`. A failed stage skips only the steps that need its level, so a top that fails to route still leaves the partition's verdict, and the target fails if any step failed. New stages go into `SIGNOFF_PORT_STAGES` or `SIGNOFF_TOP_STAGES` in the Makefile.

A stage reruns when the content of a committed file that it reads changes, not its date. Each stage keeps checksums of its RTL, hook scripts, `config.mk` files and SDCs in a stamp under `build/htb_port/stamps` or `build/htb_top/stamps`, which is rewritten only when a checksum changes, so a touched file, or a fresh checkout over an existing build, starts nothing. The top's stamps also cover the partition views, so views written again by `make port-views` rerun the top from its synthesis only when their content has changed. Databases still follow each other by date. Note that the stamps are written whenever make reads the makefiles, `make -n` included. A stage whose file went back to its earlier content still reruns once.

`build/` holds every result and is never committed. Open items stand in `signoff/pending`.

## Documents

The specification is in `doc/`: the plan (levels, pipeline, floorplan, clocking, derived sizes), the interface (ports, registers and the outcome of colliding requests), integration notes and the design review table. `runs/` keeps the table of runs.
