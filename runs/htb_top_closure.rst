Top closure trials and passes
=============================

The fourth pass (runs/htb_top_route.rst, section Fourth pass) left the top
open in slack, clocks, electrical, routing, drc, lvs and ir. Its databases
were read again, class by class, and each proposed change was tried on a
copy of the fourth pass's stage databases before it went into the fifth
pass. Trials ran at three or four threads beside each other. Figures below
name the database they came from.

Clock over both levels
----------------------

The tap report, run for the first time on the extracted parasitics of the
routed fourth pass (``make taps-extracted`` on the signoff layout and its
SPEF), disagrees with the estimates that the clock stage balanced on::

    tap arrival spread: 61.4 ps (limit 20)                  slow corner
    insertion from the clk pin: 606.8 to 850.7 ps (limit 600)
    skew over both levels: 243.8 ps (limit 100)
    hclk registers from the hclk pin: 96.5 to 105.2 ps, 122 registers

    tap arrival spread: 53.7 ps (limit 20)                  fast corner
    insertion from the clk pin: 434.9 to 621.7 ps (limit 600)

On placement estimates the same database read 3.6 ps of spread at SS. The
segments of the trunk and H-tree were timed on both, one corner a session:

.. list-table:: Clock segments of the fourth pass at SS, estimate and extraction (ps)
   :header-rows: 1

   * - segment
     - estimate
     - extracted
   * - pin to the second trunk buffer
     - 65.3
     - 54.3
   * - second trunk buffer to the root
     - 74.9
     - 80.2
   * - root net to the west and east halves
     - 17.4, 17.0
     - 116.7, 145.6
   * - half buffers, west and east
     - 38.7, 38.5
     - 61.3, 68.0
   * - spine legs to the spine taps
     - 5.9 to 6.9
     - 14.1 to 20.8

The root net was routed 530 um long against 232 um laid out, over the
north partitions and up to y 224 um, because M6 along the spine was full.
Its east branch is about 55 um longer than the west one, and the slower
slew at the east half buffer (462 against 377 ps) adds to it, which makes
the east four partitions about 55 ps later than the west four. The trunk's
double-width rule bought nothing: the extraction rules hold one width a
layer, so a 64 nm M6 wire extracts at 13.1 to 13.4 ohm/um, like a 32 nm
one. Its wire ends also broke M6.W.3, since the kit allows only odd
multiples of the minimum width there (the two markers at the root).

The clock stage now routes the ``clk`` port net, the trunk and the H-tree
alone before any other net and holds them as special wires through global
and detailed routing, and attaches their wires again after detailed
routing (``htree_hold.tcl``, ``routed.tcl``). The nets take a rule of
minimum width with one free track on each side. Tried on a copy of the
fourth pass's clock database, the twelve nets routed clean at their
planned lengths (root 231.8 um on M6, trunk 186.7 um, spine legs 117 um),
1,580 um in all against 2,105 um in the fourth pass's route, and the
global route of the rest around them ended at 720 tracks of overflow
against 1,542. The clock stage's estimate is set from the extraction
(``set_wire_rc -clock -resistance 1.35e-02 -capacitance 1.20e-01`` for the
held H-tree, the signal values below the spine taps), which put each
segment within 1.6 to 5% of its extracted delay. Larger trunk, half or row
buffers and a third or fourth trunk buffer all made the taps later on
those figures, so the buffers stay as they are.

The order FIFO rows' clock slew (396 ps at TT) comes from the tree
builder's leaf buffers, each driving four to seven registers over 84 to
209 um of signal wire, not from the clock gates. Gate and cluster spans
fall from 100 to 40 um and the builder's leaf clusters to 30 um.

The plan's insertion budget does not hold as split. On the extracted
segments the trunk takes about 135 ps at SS (120 ps with held routes)
against its 190, and the legs 148 ps with held routes against 127, while
the tree below a partition's tap took 194 to 283 ps in the partition's
view against 250.

Partition clock tree
--------------------

The signed-off partition has 69.5 ps of clock skew at SS over its
registers, most of it from the tree builder's H-tree, which stops dividing
at 15 sinks a region and left single buffers driving 60 to 96 um of branch
across the policer's gated registers. The late leaves behind those
branches arrive last. Trials at the new side of 105.84 um, each from the
same placement:

.. list-table:: Partition register skew, SS / FF (ps)
   :header-rows: 1

   * - tree
     - estimate
     - global route
   * - as signed off (106.11 um, for reference)
     - 39.8 / 36.1
     - 65.9 / 63.8
   * - stock options
     - 42.2 / 40.4
     - 60.9 / 58.0
   * - buffers every 25 um
     - 47.3 / 35.0
     - 104.8 / 95.5
   * - fanout limit of 6
     - 40.5 / 30.2
     - 65.9 / 51.8
   * - fanout limit of 10 (taken)
     - 32.1 / 30.9
     - 52.9 / 44.7

Balancing levels, other buffer lists and obstruction awareness did not
help. With the fanout limit of 10 the tree step's estimate is 224.7 to
256.7 ps at SS (mean 240.0), 1,716 hold buffers. The remaining skew lies in
a few late leaves of the policer's gated trees and in the coarse balancing
between gate groups, which the builder evens out with whole BUFx24 delay
buffers of about 27 ps. The 40 ps aimed at was not reached.

Placement of the spine
----------------------

The east corners, where 802 of the fourth pass's 831 detailed-route
violations lay, get a channel of 2.16 um between the partitions' east
edges and the allocation, blocked after global placement (a blockage
beside a region during global placement counts as area inside it and
stopped the placer with GPL-0301). Their global-route overflow fell from
63 and 23 tracks to 0 and 0 in three placements.

Regions for the response multiplexers beside each port's ``rsp_data``
pins and for the order FIFOs' storage were placed four ways:

.. list-table:: Placement trials at SS, placed timing and router-only overflow
   :header-rows: 1

   * - placement
     - WNS / TNS (ps)
     - overflow (tracks)
   * - fourth pass
     - -117.2 / -561
     - 367
   * - response regions
     - -4.0
     - 102
   * - response regions and corner blockages
     - -123.2
     - 1,081
   * - response and FIFO regions in a line, east channel
     - -204.7 / -2,258
     - 898
   * - FIFO regions of full spine height, east channel
     - -400.1 / -50,590
     - 5,574
   * - response regions, FIFO regions in the band between, east channel
     - -365.9 / -3,126
     - 501

The FIFO regions make the FIFOs' own read paths pass (+82 to +256 ps
against -117.2), but the registers loaded from them (``chain_slot``,
``select``, ``released_port``) follow them away from the allocation, and
full-height regions close the spine to every other cell. Three of the four
placements with response regions overflowed more than without, and both
whose timing was read lost ``chain_slot``. Neither kind of region is in
the flow. A larger global-route reserve on M2 and M4 over the spine alone
raised the overflow of the last placement from 501 to 3,952 tracks.

The request crossbar's selection is one OR4 of four AO22 gates a bit,
which pairs ports of different columns up to 350 um apart, so no region
can place it column by column. Merging it along the spine needs a change
of the RTL, which was not made; its paths pass with 246 to 547 ps.

Over the partitions the router already puts about 1,120 wires of each row
on M6 at x = 340 um, more than the 680 of the plan; the overflow is in the
spine's own M2 and M4.

Power grid
----------

The ir check draws a partition's current from the middle of each of its
0.12 um M5 supply pins (about 3.9 ohm/um), so the drop is set by the
distance from that point to the nearest M5-M6 via of the same net. In the
fourth pass's grid the nearest M6 strap lay 0.8 to 0.9 um from the middle
for VDD and 4.1 to 4.2 um for VSS, and one 0.288 um strap carried nearly
the whole partition's current (about 83 mA). That is the difference
between VDD 4.96% and VSS 7.60%. The VSS side also has fewer M6 straps
over a partition (10 against 11) and fewer bumps (40 against 45), which
count for less. With M5 ideal the drop was 0.51% and 0.66%.

.. list-table:: Static IR drop on the fourth pass's placement, grid rebuilt (VDD / VSS)
   :header-rows: 1

   * - grid
     - worst
     - partitions
     - overflow (tracks)
   * - fourth pass
     - 4.96% / 7.60%
     - 4.33 to 4.96% / 7.23 to 7.60%
     - 392
   * - partition macro grid with M6 and M8 pairs at the pins' middle
     - 5.26% / 2.37%
     - 2.44 to 2.58% / 1.91 to 2.37%
     - 368
   * - top grid with M6 and M8 pairs on the pins' phase, M9 1.5 um at 5 um (taken)
     - 3.65% / 3.61%
     - 3.13 to 3.65% / 2.66 to 3.62%
     - 335
   * - the same with a second M6 pair every 10 um
     - 3.08% / 2.77%
     - 2.58 to 3.08% / 1.88 to 2.77%
     - not routed

The macro grid cut the top grid's M8 over the north edge strip and
starved its cells (5.26% at x 350 um). Via stacks from M8 straight onto the
M5 pins were not built by pdngen, whose only wide M5-M6 via needs a
0.288 um M6 landing. The second M6 pair would take more of the spine's
full M6 and was not taken without its own global route. None of these
figures comes from ``signoff``; they come from the same analysis on the
fourth pass's placement.

ECO routing
-----------

In the fourth pass the ECO stage reported no wires destroyed, because the
incremental global router had already removed the wires of every net that
the repairs touched (2,382 nets) before the stage's own destroy step. The
detailed router on the unchanged routed database keeps its wires (first
pass at 20% with 2 violations, 9.4 GB), but on the ECO's database it worked
over untouched routed neighbours too (183 marker warnings on them), grew
past 13.9 GB and was stopped; the fourth pass's own ECO had reached
807,444 violations at 20%. Slew, setup and hold are therefore repaired in
the global route stage, on the global routes, before the one detailed
route. On the fourth pass's routed database the ECO's repairs had taken
setup from -264.2 to -108.9 ps and hold from -46.6 ps to met, with 322 slew
buffers and 596 hold buffers.

Two more attempts on the ECO's database, each stopped in the router's
first pass, made no difference to that:

.. list-table:: Detailed route of the ECO's database, first pass, 4 threads
   :header-rows: 1

   * - attempt
     - wires destroyed
     - violations at 20%
     - peak memory
   * - as the stage left it (fourth pass)
     - none
     - 807,444
     - 14.3 GB
   * - also every routed net over a new or changed cell
     - 6,068
     - 550,471
     - 10.3 GB
   * - also every routed net within 72 nm of an unrouted net's pin
     - 30,671
     - 135,724 (306,379 at 30%)
     - 9.4 GB
   * - unchanged routed database after the ECO's global route
     - none
     - 2
     - 11.2 GB

The guides of the ECO's full global route are the routed database's own
(881,486), so they are not the cause. In its first three passes the router
keeps every net that has wires and routes the others around them, and an
ECO of about 1,000 cells among routed wiring left it no room; about half of
the unrouted pins belonged to the rebuffered ``scan_en`` tree. Whether its
later passes, which may rip up held nets, would converge was not run.

Fifth pass
----------

The partition was built again from its synthesis at 4396632 (side
105.84 um, fanout limit of 10 for its tree) and its views written, and the
top from its synthesis with every change above (partition at 4396632, top
flow of 7738474). The partition's whole ``signoff`` run ends SIGNOFF FAIL
with 28 checks passing. Its one failure is electrical: one BUFx10 net of
52 loads (``place7596``) at 0.340 ns at SS against 0.32, which the flow's
repair had met on estimates with its 10% margin. The margin is now 20%.

.. list-table:: Partition, signoff figures
   :header-rows: 1

   * - figure
     - fourth pass (106.11 um)
     - fifth pass (105.84 um)
   * - clock skew over the registers
     - 69.5 ps
     - 56.8 ps
   * - port skew (limit 58.8 ps)
     - 47.5 ps
     - 30.2 ps
   * - clock latency at SS
     - 238.4 ps
     - 238.0 ps
   * - setup / hold slack
     - +0.023 / +0.008 ns
     - +0.047 / +0.008 ns
   * - die area (limit 11,203 um2)
     - 11,259 um2
     - 11,202 um2
   * - starting utilization (54%)
     - 53.6%
     - 53.9%
   * - IR drop (its share 1.0%)
     - 0.75%
     - 0.81%

At the top the clock stage's tap report on estimates read a tap spread
of 2.9 ps at SS and 11.8 ps at FF, insertion 363.7 to 535.9 ps at SS, and
skew over both levels of 172.3 ps at SS. The spine's trees were balanced
with the signal-wire estimate and reported with the H-tree's, which puts
the spine registers early in the report; no delay cells were needed. The
held nets' route left 34 violations (28 M6 shorts), because the grid's
M6 pairs, centred on the partitions' supply pins, covered every
partition's clock pin; the straps are now cut around the clock pins after
detailed routing (``clock_pins.tcl``), and the cut belongs in the grid
stage before the held route. The second ``pin_access`` of the global route
stage then stopped with a segmentation fault after the held nets'
detailed route and was removed.

Global route ended at 1,524 tracks of overflow (M2 432, M3 8, M4 426,
M5 4, M6 518, M7 136) against 1,542 in the fourth pass. M7 fell from 773
and M6 rose from 224, and 956 of the tracks lie in the spine at x 440 to
480 um, most of them horizontal at x 459 to 463 um, just west of the new
east channel, which had not been placed on its own before. Before its
repairs the stage read setup -216.9 ps and hold -63.4 ps.

The global route stage was to repair slew, setup and hold on the global
routes, so that the design would be routed in detail once (see ECO
routing). On this pass it could not: every repeater that ``repair_design``
adds on global-route parasitics is routed at once by the global router's
maze stage (``updateDirtyRoutes`` under ``ensureWireParasitic``, read from
the running process's stack), and on this overflow the repair had not
finished its first of 62,985 nets after 38 minutes, with the incremental
route opened before the repair or after it. The stage routes only again,
and the repairs of the pass are those of the clock stage on placement
estimates. Detailed routing stops after its ninth iteration for this
pass to end within its session.

The spine's east-end overflow comes from how the channel was made. Its
blockage, set after global placement, made detailed placement push every
cell that global placement had put in the channel into the rows just west
of it, which then held 70 to 101% of their area against about 50% after
global placement, and the clock stage's lockup latches and clones added to
them. Cutting the channel's rows before global placement, so that the
placer spreads the cells around it, was tried on the fifth pass's
floorplan:

.. list-table:: East end of the spine, router-only global route after placement
   :header-rows: 1

   * - placement
     - overflow (M2/M3/M4/M5/M6/M7)
     - spine x 400 to 466 um
     - east corners S / N
     - placed WNS (ps)
   * - channel blocked after global placement (fifth pass's own)
     - 138 (45/8/51/4/26/4)
     - 32
     - 31 / 3
     - met
   * - no channel
     - router stopped (GRT-0228), 18,951 at iteration 5
     - 750 at iteration 5
     - not reached
     - -119.0
   * - channel rows cut before global placement
     - 62 (11/6/23/1/18/3)
     - 0
     - 5 / 0
     - -39.1 (one scheduler endpoint mid-die)

The cut rows go into the next pass, with the grid's cut around the clock
pins moved to the grid stage.

The next pass's floorplan (channel rows cut before global placement, the
grid's M6 cut around the clock pins in the grid stage) was taken through
placement, the clock stage and global route at 4 threads beside the fifth
pass's detailed route, on the same partition views:

.. list-table:: Global route, fifth pass and the next pass's trial
   :header-rows: 1

   * - figure
     - fifth pass
     - trial
   * - held nets' route
     - 34 violations (28 M6 shorts at the clock pins)
     - 0 violations
   * - tap spread on estimates, SS / FF
     - 2.9 / 11.8 ps
     - 2.0 / 11.4 ps
   * - overflow (M2/M3/M4/M5/M6/M7)
     - 1,524 (432/8/426/4/518/136)
     - 571 (12/6/55/2/260/236)
   * - setup / hold on global-route parasitics
     - -216.9 / -63.4 ps
     - -102.8 / -43.6 ps

Detailed routing of the fifth pass stopped after its ninth iteration with
4,226 violations (63,647 after the first), most of them shorts and
end-of-line keep-outs on M2 to M4 in the rows beside the east channel.
The tap report on its extracted parasitics (``make taps-extracted``)::

    tap arrival spread: 33.6 ps (limit 20)                  slow corner
    insertion from the clk pin: 471.3 to 756.0 ps (limit 600)
    skew over both levels: 284.7 ps (limit 100)
    hclk registers from the hclk pin: 100.8 to 107.5 ps, 122 registers

    tap arrival spread: 12.4 ps (limit 20)                  fast corner
    insertion from the clk pin: 314.7 to 514.8 ps (limit 600)
    skew over both levels: 200.1 ps (limit 100)

.. list-table:: Tap arrivals at SS on extraction (ps)
   :header-rows: 1

   * - tap
     - fourth pass
     - fifth pass
   * - partition taps, west four
     - 412.6 to 420
     - 332.1 to 335.1
   * - partition taps, east four
     - 460 to 474.0
     - 344.1 to 346.7
   * - spine taps
     - 433.1 to 471.0
     - 357.2 to 365.7
   * - partition registers (with the view's tree)
     - 606.8 to 756
     - 528.1 to 620.0
   * - spine registers
     - 657.6 to 850.7
     - 471.3 to 756.0

The held trunk and H-tree took the partition taps 80 to 128 ps earlier and
the east-west difference from about 55 to 12 ps. They still arrive about
70 ps after the calibrated estimate (262 ps), which the calibration on the
fourth pass's held-route trial did not foresee; the spine taps, whose legs
cross the spine, are 20 ps later than the partitions'. The insertion and
skew are now set by the spine's own trees, routed as signals through the
congested spine, which reach their registers 112 to 392 ps after the taps.

The final stage and GDS ran on the routed database without an ECO
(``TOP_ECO=0``), and the whole ``signoff`` run on it (``-j 12``, 28
minutes) ends SIGNOFF FAIL with 21 checks passing. ``levels`` fails
because the partition's run of 4396632 failed electrical; every other
failure is on the pending list:

.. list-table::
   :header-rows: 1

   * - check
     - fourth pass
     - fifth pass
   * - slack
     - setup -0.264 ns (773), hold -0.049 ns at FF (2,998)
     - setup -0.298 ns (920), hold -0.063 ns at FF (9)
   * - clocks
     - port skew 68.6 ps, clock slew 396 ps on 81 pins
     - port skew 126.4 ps, clock slew 167 ps on 18 pins
   * - electrical
     - 10,469 pins over slew (``scan_en_tree`` unbuffered)
     - 1,454 pins over slew, 24 over capacitance
   * - routing, drc, lvs
     - 806 violations, 107 markers, 62 shorts
     - 4,226 violations, markers beside the east channel, 50 shorts
   * - ir
     - VDD 4.96%, VSS 7.60%
     - VDD 4.13%, VSS 4.20%
   * - power at TT
     - 489.8 mW
     - 492.9 mW

Flat timing on the same layout (``make flat-timing-slow
flat-timing-fast``) reads setup -368.8 ps and hold -113.3 ps at SS, hold
-72.1 ps at FF, insertion 770.2 ps at SS (523.5 ps at FF) and skew over
both levels 292.1 ps at SS. The partitions' registers arrive at 547.5 to
637.3 ps and the spine's at 478.1 to 770.2 ps.

Not run on this pass: the ECO, scan shift, flat timing in shift mode, the
partition budgets, the design targets and the four-state run. The
partition rebuilt at b3e9a95 now stands in the build folder with its
views, so the next top pass starts from it.

Spine clock trees on extraction
-------------------------------

The fifth pass's spine registers were timed on the clock stage's estimate
(``4_cts.odb``) and on sign-off's extraction of the routed top (SS), net by
net, at 3 threads. The tree did not change between the two: no cell was
added below the taps after the clock stage, and no delay cell
(``spine_delay_*``) stands in the netlist.

.. list-table:: Spine registers against the partitions' register mean (574.1 ps), extraction at SS
   :header-rows: 1

   * - tap
     - registers
     - arrival (ps)
     - mean (ps)
     - within 40 ps
   * - ``spine_free_0`` to ``3``
     - 1,604
     - 471 to 590
     - 507 to 552
     - 583
   * - ``spine_tap_0``
     - 1,030
     - 574 to 625
     - 593
     - 852
   * - ``spine_tap_1``
     - 1,621
     - 576 to 682
     - 625
     - 453
   * - ``spine_tap_2``
     - 1,083
     - 610 to 756
     - 655
     - 5
   * - ``spine_tap_3``
     - 4,228
     - 602 to 745
     - 643
     - 223

Three causes were found. The padding loop of the clock stage compared
register arrivals timed with the signal wire value on every net, the taps
included, against a target taken from the H-tree's own wire value, so every
column read about 187 ps late and none was padded. Gated registers pass
through seven or eight cells (tap tree of three to five BUFx12f levels,
the gate, a root buffer and on average 2.25 more buffers for a median of
eight registers) against three or four for a free register, which puts
them about 100 ps behind the free ones. The spine taps extract 23 ps later
against the partition taps than the estimate gives, since their legs
cross the congested spine. Below the taps the signal wire value is right
on average (extracted 2.6 ps earlier, register-weighted), so a new wire
value would only move the mean. The worst gates (order FIFO 3, up to
756 ps) sit behind tap-tree nets of 100 to 255 um whose gate input slew
reaches 375 ps on extraction.

A patch of the clock stage times each spine register with its tap's
shift between the two wire values, so that the padding acts, aims the
spine registers 22 ps early and sizes the spine legs 15 ps early (both
for the offsets measured on extraction), and lets a gate of up to 32
registers drive them from its root buffer alone. It was run through the
clock stage on the sixth pass's placement at 3 threads (placement
estimates only, nothing routed):

.. list-table:: Clock stage on the sixth pass's placement, estimates, SS / FF
   :header-rows: 1

   * - figure
     - sixth pass (unpatched)
     - patched
   * - tap arrival spread (limit 20 ps)
     - 3.1 / 11.4 ps
     - 18.7 / 18.2 ps
   * - spine registers, min / mean / max at SS
     - 362.3 / 476.2 / 523.0 ps
     - 400.6 / 456.0 / 493.4 ps
   * - skew over both levels (limit 100 ps)
     - 175.1 / 134.8 ps
     - 137.6 / 106.6 ps
   * - clock buffers and delay cells below the taps
     - 2,200 and 0
     - 1,048 and 121
   * - worst hold
     - -73.3 / -50.9 ps
     - -58.8 / -48.5 ps

Skew still misses at both corners, now set by the earliest spine
registers (400.6 ps against the partitions' 458.1 ps): the padding stops
at a gate whose latest register nears the insertion ceiling, so gates
whose registers spread widely keep their early ones. Splitting the four
tap-tree nets longer than 100 um changed nothing but hold. The patch goes
into the next pass, and its leg lead is to be judged on extraction.

Power grid, third attempt
-------------------------

Three variants of the grid were built on the sixth pass's placement and
judged by the same IR estimate as before (bumps from the database's own
M9, partition current at each M5 pin's middle, the fourth pass's power)
and by a router-only global route of the placement. None of these
figures comes from ``signoff``.

.. list-table:: Grid variants, IR estimate (VDD / VSS) and router-only overflow
   :header-rows: 1

   * - grid
     - worst drop
     - overflow (M2/M3/M4/M5/M6/M7)
   * - sixth pass (M7 at 10 um)
     - 3.92% / 3.92%
     - 58 (10/2/27/2/14/3)
   * - M7 straps at 5 um pitch
     - 3.08% / 2.87%
     - 100 (23/4/40/2/26/5)
   * - both M6 straps 0.544 um
     - 3.26% / 3.50%
     - not routed
   * - second M6 pair every 10 um
     - 3.33% / 3.02%
     - not routed
   * - M7 at 5 um and M6 at 0.544 um
     - 2.53% / 2.83%
     - 213 (50/8/91/2/54/8)

The M6 pair is centred on the mean phase of the two rows' pins, so the
north pins' middles lie in the VDD strap and the south pins' in the VSS
strap, and the other net reaches its strap through 0.385 um of the
0.12 um M5 pin. The current then runs up to 3.2 um along the M6 strap to
the nearest M7 of its net, which the 5 um pitch halves. The spine and
channels read 0.66 to 1.26% with every variant, which is the share of the
M8, M9 and bump network. The 5 um M7 pitch goes into the next pass; no
variant reaches 2%.

Sixth pass
----------

The sixth pass started from the partition of b3e9a95 and the merged next
floorplan, at 8 threads (the make default). Placement and the clock stage
ran (the clock stage now repairs with 20% slew and capacitance margin).
Its clock stage report on estimates: tap spread 3.1 / 11.4 ps, spine
registers 362.3 to 523.0 ps, skew over both levels 175.1 ps at SS, worst
setup -145.3 ps and hold -73.3 ps after the stage's repair.

The global route stage now repairs on the global routes. Tried first on
the next floorplan's copy at 3 threads, ``repair_design`` finished in 40
minutes (692 buffers, 153 resized, slew misses 612 to 234) and setup
repair took -130.0 ps to within its 20 ps margin at 3.2 ps, where the
fifth pass's overflow had stalled the router's maze stage. Hold repair
then stopped the session at its first buffer with a segmentation fault
in ``updateDbAccessPoints``, under ``updateDirtyRoutes``. In the sixth
pass itself (8 threads) ``repair_design`` inserted 500 buffers (slew
misses 504 to 168, setup -123.9 to -110.5 ps), setup repair ended with its 90 endpoints
at 20.0 ps of slack (4 buffers, 221 cells resized), and hold repair on
placement estimates reached +10.0 ps with 627 buffers; the detailed placement that followed the opening of the
incremental route then stopped in ``addDirtyNet`` on the hold buffers'
nets, which the router had not seen. Placed inside the incremental
route (third attempt), the same 627 buffers were legalized, and the
incremental route then stopped with DRT-0300 (no preferred access point),
naming no instance. A fourth run without hold repair stopped in the
same place as the first (a segmentation fault in ``updateDbAccessPoints``,
now under ``endIncremental``), in the incremental route after setup
repair, which had resized 221 cells, added 4 buffers and cloned one gate.
The incremental route after ``repair_design`` passed in every run. Every
stop lies in the detailed router's pin access update, in a session that
has already run the held clock nets' detailed route, so the held route is
to move into a session of its own ahead of the global route stage. No
run wrote a database, so the sixth pass has no routed layout, and every
figure of the pending list is still the fifth pass's.

Seventh pass
------------

The seventh pass starts from the sixth pass's placement (partition of
b3e9a95, 8 threads) with the top flow of a5a3fb5: the clock stage takes
the spine padding patch that was tried on the sixth pass's placement, and
the held clock route moves into a stage of its own (``5_0_held``), so
that the global route stage's repairs run in a session that has routed
no net in detail. The grid stays as in the sixth pass (M7 at 10 um); the
5 um pitch would have meant a new floorplan and placement, and its 42
tracks of extra overflow were not wanted before the route.

Clock stage, on placement estimates (``htree_taps.rpt`` of the stage):
tap spread 18.7 ps SS and 18.2 ps FF, spine registers 400.6 to 493.4 ps
(mean 456.0 ps) against the partitions' 458.1 to 538.2 ps, insertion
400.6 to 538.2 ps, skew over both levels 137.6 ps SS and 106.6 ps FF
(175.1 ps SS in the sixth pass), worst setup -125.6 ps and hold -58.8 ps
after the stage's repair (-145.3 and -73.3 ps in the sixth pass). The
figures equal the trial's on the same placement.

The held route's stage routed the port net, trunk and H-tree (12 nets)
alone in about four minutes. The global route stage then ran to its end
for the first time with every repair in it, hold included:

.. list-table:: Global route stage, seventh pass, 8 threads (worst of both corners, global-route parasitics)
   :header-rows: 1

   * - step
     - setup ps
     - hold ps
     - slew misses
     - what changed
   * - global route (91 tracks of overflow: 23/3/28/1/31/5 on M2 to M7)
     - -150.9
     - -91.6
     - 508
     -
   * - ``repair_design``, 20% margins, and incremental route
     - -145.3
     - -89.6
     - 62
     - 534 buffers in 430 nets, 116 cells resized
   * - setup repair, 20 ps margin, and incremental route
     - -71.4
     - -89.6
     - 61
     - 475 cells resized (298 of them in threshold voltage), 26 buffers
       inserted and 67 removed, 2 clones, 11 pin swaps
   * - hold repair, 10 ps margin, and incremental route
     - -85.8
     - -1.2
     - 63
     - 567 endpoints; 4 hold buffers left at the end, the rest by sizing

No step stopped the tool, which confirms the cause found in the sixth
pass: the stops came from a session that had already run the held
nets' detailed route. The congestion markers after the last incremental
route sum to 385 overflowed tracks (160 in a run of the same stage
without hold repair, stopped after its first detailed-route iterations
in favour of this one).

The setup misses left at global route are two kinds. The response path
from a response buffer's ``sending`` flag across the spine to the west
partitions (``u_port0/rsp_data[66]`` -78.9 ps on placement estimates of
the stage's database): a spine launch at 380.8 ps, a select fanout of 37
and then the spine's length to the west end in buffered wire, with
slews up to 229 ps between repeaters. And ``host*_rsp_tready`` into the partitions
(-16 to -18 ps): the input delay of 420 ps counts from the mean register
arrival (431.7 ps here), and the partition's view asks 342 ps of setup
at its pin, so the 58 ps of input buffer and wire in the top has no
room; this is a budget between the top's input delay and the
partition's path from the pin, not a path that the top can repair.

The detailed route (nine iterations, 8 threads, 65 minutes) fell from
57,696 violations after the first iteration to 1 (one M2 spacing), where
the fifth pass ended at 4,226. The route and its final stage ran without
the ECO (``TOP_ECO=0``). An ECO trial on a copy of the routed database (3
threads) stopped at its first step: the stage's full global route routed
no net (read again alone on the routed database: "Routed nets: 0", every
layer at 0% demand, since every net already has wires), and
``estimate_parasitics -global_routing`` then stopped with EST-0005; the
flow's own extraction before it read setup -145.7 ps, hold -70.8 ps and
181 slew misses. The stage as committed therefore cannot run on this
database; its repairs need the extracted parasitics, and new nets an
estimate of their own.

A second trial aimed at the routing and drc misses only (scratch script on
a copy, 4 and then 6 threads): the partition blockages added again, the
wires of the three signal nets beside held H-tree nets destroyed, and a
detailed route of the database with the held nets as ordinary wires. The
router checked the whole die again (144 violations at 50% of its first
iteration) and stopped with DRT-1231 (a pin without access point) on the
``SE`` pin of an untouched order-FIFO flop; run again in a new session
with that scan-enable net's wire destroyed too, it stopped the same way
on another untouched ``SE`` pin (``u_req_xbar`` request_q[126]); a third
run, in the same session with that net's wire destroyed as well, reached
90% of its first iteration (385 violations) and stopped again on a third
(``u_rsp_xbar`` chain_slot[55]). All three pins are loads of the
rebuffered ``scan_en`` tree, each on a different leaf net, and each run
costs about 12 minutes at 6 threads, so the next attempt destroys the
wires of every ``scan_en`` leaf net before the first route instead of
one net a run.

That fourth run (12 threads) destroyed the wires of all 172 nets that
reach a scan-enable pin together with the three nets beside held H-tree
nets, and met no DRT-1231. The router then went over the whole die:

.. list-table:: Routing ECO trial, all scan-enable nets rerouted, violations after each iteration
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - violations
     - 6,635
     - 952
     - 500
     - 198
     - 118
     - 89
     - 73
     - 73

Iterations 6 and 7 took about 25 minutes each (peak 17.1 GB), and the
count stood at 73 after iteration 7, eight times the 9 violations that the
trial aimed at; the run had not finished its last iteration when this
record was written, so it
has no database, final stage or signoff figure. It shows that a routing
ECO on this database can proceed once the scan-enable nets are rerouted
with it, but that rerouting 172 nets across the spine costs more than the
9 violations it aims at; a stage for the next pass destroys only the
nets that a check names, and the scan-enable leaf nets that lie in
their neighbourhood.

.. list-table:: Seventh pass against the fifth, whole ``signoff`` run of the top and own checks on its layout
   :header-rows: 1

   * - figure
     - fifth pass
     - seventh pass
   * - verdict
     - FAIL, 21 pass
     - OPEN, 23 pass, open routing, drc, slack, clocks, electrical, ir
       (run recorded at 5dd853e; the first run at b229ad2 failed lvs and
       levels only on their pending rows, which both checks now pass)
   * - detailed-route violations (router / routing check)
     - 4,226
     - 1 / 9 (three places on M4 beside held H-tree nets at spine taps)
   * - drc markers
     - 454 to 464 at the spine's east end
     - 2 (M4.S.2 at 179.5, 116.2 um)
   * - lvs
     - 50 shorts
     - pass
   * - setup at SS
     - -0.298 ns, 920 endpoints
     - -0.146 ns, 366 endpoints
   * - hold at SS / FF
     - FF -0.063 ns, 9 endpoints
     - SS -0.056 ns, 6 endpoints / FF -0.034 ns, 33
   * - slew misses at SS
     - 1,454
     - 173 (worst a spine clock leaf, 0.488 ns); scan_out[41] has no port buffer (its flop drives it directly from placement on)
   * - port skew at SS, clock slew at TT
     - 126.4 ps, 167 ps on 18 pins
     - 140.6 ps, 305 ps on 91 pins
   * - static IR drop VDD / VSS (same grid)
     - 4.13% / 4.20%
     - 4.13% / 4.20%
   * - power at TT
     - 492.9 mW
     - 492.2 mW
   * - tap spread, extracted, SS / FF
     - 33.6 / 12.4 ps
     - 17.2 / 14.2 ps (passes)
   * - flat setup at SS
     - -368.8 ps
     - -165.4 ps
   * - flat hold at SS / FF
     - -113.3 / -72.1 ps
     - -79.2 / -50.1 ps
   * - insertion from the clk pin at SS / FF, flat
     - 770.2 / 523.5 ps
     - 781.8 / 557.9 ps
   * - skew over both levels at SS / FF, flat
     - 292.1 / 204.9 ps
     - 248.3 / 205.9 ps

The tap spread now passes on extraction at both corners, so the trunk and
H-tree as held meet their budget. What sets insertion, skew, port skew
and clock slew is the spine's own trees below the taps: on extraction
they run 188.9 to 419.7 ps at SS against 155.3 to 248.1 ps on the clock
stage's estimates, since below the taps they are routed as signals
through the spine and the clock stage sizes and pads them on placement
estimates. The clock stage's padding therefore aimed them right (skew
137.6 ps on estimates) while the routed latest branches come out up to
170 ps late. The next pass's clock fix is to time the spine trees on
global-route parasitics (or route them as held nets like the H-tree) and
pad them again there, before signal routing.

The remaining setup misses are the response path across the spine
(response buffer ``fresh_valid`` and ``sending`` flags to the crossbar's
selection and to ``u_port0/rsp_data``), launched by spine registers that
are themselves late; the hold misses are engine response inputs with
zero minimum input delay into response buffer registers clocked 520 ps
or more after the pin. Both follow the spine trees' lateness.

Eighth pass
-----------

The eighth pass starts from the seventh pass's placement (partition of
b3e9a95, 8 threads) with the clock stage of 0bd5498, the routing
stages of c37e89d and the ECO stage of 2382f5b. Its changes aim at the causes that the seventh pass
left: the spine trees' long nets, the M4 misses beside held pads, and the
missing port buffer.

Spine-tree nets on the seventh pass's routed layout (own script over the
final database, every net below the spine taps): 1,771 nets, 39.0 mm of
wire against 27.2 mm of half perimeter, 19.1 mm of it on M3 and 7.6 mm on
M2; the routed length was 1.27 times the half perimeter at the median of
the 503 nets over 20 um. The longest were the nets between a tree's first
and second buffer levels, 160 to 220 um of half perimeter, routed 270 to
344 um over M2 to M7 (``clknet_1_0_0_spine_tap_1`` 190.4 um laid 344.0 um;
``clknet_1_1_0_spine_free_3`` 217.0 um laid 295.7 um, 84 fF, whose second
level buffers then take 118 to 169 ps from their slow input slew in the
signoff path of the worst setup miss).

Changes:

- Clock stage: the spine trees are built with a buffer every 60 um of
  branch (``-distance_between_buffers 60``). It changed nothing that
  matters: the builder left the same long nets (16 nets over 100 um and
  66 over 60 um, against 16 and 61 in the seventh pass; 1,042 buffers
  below the taps against 1,048), since they join second-level buffers to
  their parent rather than run along a branch. Every output port now has
  a buffer (``scan_out[41]`` gets ``port_buffer_scan_out_41_``).
- Routing stages: the 67 spine-tree nets whose pins span more than 60 um
  are clock nets again, so that the global router keeps the inner ones
  to M6 and M7 (``route.tcl``).
- Route stage: a ring of routing blockage two M4 pitches (0.096 um) wide
  round each of the 28 held M4 pads (``detail_held.tcl``).

Clock stage, on placement estimates (``htree_taps.rpt``): tap spread 19.1
ps SS and 18.5 ps FF, spine trees below the taps 154.3 to 248.9 ps, spine
registers 399.5 to 493.9 ps (mean 451.4 ps), insertion 399.5 to 538.2 ps,
skew over both levels 138.7 ps SS and 107.3 ps FF, worst setup -118.0 ps
and hold 23.4 ps SS / -7.8 ps FF after the stage's repair; all within a
few ps of the seventh pass, as the trees are nearly the same.

.. list-table:: Global route stage, eighth pass against the seventh, 8 threads (worst of both corners, global-route parasitics)
   :header-rows: 1

   * - step
     - seventh pass setup / hold ps
     - eighth pass setup / hold ps
     - eighth pass, what changed
   * - global route
     - -150.9 / -91.6 (91 tracks of overflow)
     - -181.0 / -60.8 (193 tracks: 26/3/37/2/121/4 on M2 to M7)
     - 499 slew misses found
   * - ``repair_design``, 20% margins
     - -145.3 / -89.6
     - -170.7 / -39.6
     - 528 buffers in 421 nets, 120 cells resized; 40 slew misses left
   * - setup repair, 20 ps margin
     - -71.4 / -89.6
     - +20.1 / -39.6
     - 209 cells resized (182 in threshold voltage, 27 up), 8 buffers
       removed, 1 pin swap
   * - hold repair, 10 ps margin
     - -85.8 / -1.2
     - -40.1 / +9.5
     - 7 hold buffers, 3 cells resized; 42 slew misses left

The stage took 48 minutes (77 in the seventh pass). The overflow doubled,
nearly all of it on M6 (121 tracks against 31), where the long spine-tree
nets now run as clock nets beside the buses along the spine; setup and
hold after the repairs are both better than in the seventh pass.

Route, ECO and signoff
~~~~~~~~~~~~~~~~~~~~~~

Detailed route: nine iterations at 8 threads in 66 minutes, 55,252
violations after the first (57,696 in the seventh pass), then 17,849,
15,616, 1,358, 262, 54, 11, 11 and 1.

ECO (2382f5b), on the eighth pass's routed database, the flow's own
extraction read into both corners:

.. list-table:: ECO stage, eighth pass (worst of both corners, flow's extraction)
   :header-rows: 1

   * - step
     - setup ps (total)
     - hold ps
     - what changed
   * - routed database
     - -102.7 (-8,947.6)
     - +5.3
     - 166 slew misses
   * - threshold-voltage swaps, round 1
     - -59.6 (-351.6)
     - +5.3
     - 308 cells swapped on 295 failing endpoints; 9 of them had been
       taken to another layout and got their master back
   * - round 2, those 9 held
     - -14.4 (-35.4)
     - +5.3
     - 159 more swaps on 26 endpoints, none to another layout
   * - swaps made on the routed database (fresh session)
     - -14.4 (-35.4)
     - +5.3
     - 458 cells, every wire kept; 163 slew misses

The ECO's own extraction and ``signoff`` agree here: both read -14.4 ps.
Its remaining six endpoints are the response buffer's ``fresh_valid`` to
the crossbar's ``released_port``; a further round was not run, since the
stage stops after a round that gives no cell its master back.

.. list-table:: Eighth pass against the seventh, whole ``signoff`` run of the top and own checks on its layout
   :header-rows: 1

   * - figure
     - seventh pass
     - eighth pass
   * - verdict
     - OPEN, 23 pass, open routing, drc, slack, clocks, electrical, ir
     - FAIL, 23 pass: routing and drc fail only on their pending rows, under
       which nothing fails any more (run at 2382f5b); open slack, clocks,
       electrical, ir. The run with those rows removed, recorded in
       ``runs/signoff.csv`` at a4e0821: OPEN, 25 pass, open slack,
       clocks, electrical, ir.
   * - detailed-route violations (router / routing check)
     - 1 / 9
     - 1 / 0 (``router_violations`` 0 in the final database)
   * - drc markers
     - 2 (M4.S.2)
     - 0
   * - lvs
     - pass
     - pass
   * - setup at SS
     - -0.146 ns, 366 endpoints
     - -0.014 ns, 6 endpoints (after 458 threshold-voltage swaps)
   * - hold at SS / TT / FF
     - -0.056 / -0.041 / -0.034 ns
     - +0.020 / +0.011 / +0.005 ns (met)
   * - slew misses at SS / TT / FF
     - 173 / 81 / 68 (worst a spine clock leaf, 0.488 ns)
     - 163 / 61 / 54 (worst ``scan_lockup_36_45/D``, 0.496 ns); port
       buffers pass
   * - port skew at SS, clock slew at TT
     - 140.6 ps on 458 registers, 305 ps on 91 pins
     - 79.2 ps on 3 registers, 152.1 ps on 78 pins
   * - clock skew (signoff's figure)
     - 273.3 ps
     - 161.3 ps
   * - static IR drop VDD / VSS (same grid)
     - 4.13% / 4.20%
     - 4.13% / 4.20%
   * - power at TT
     - 492.2 mW
     - 492.1 mW
   * - tap spread, extracted, SS / FF
     - 17.2 / 14.2 ps
     - 19.8 / 16.6 ps (passes)
   * - spine trees below their taps, extracted at SS
     - 188.9 to 419.7 ps
     - 191.4 to 325.5 ps (154.3 to 248.9 on the clock stage's estimates)
   * - flat setup at SS
     - -165.4 ps
     - -118.8 ps
   * - flat hold at SS / FF
     - -79.2 / -50.1 ps
     - +20.0 / +2.5 ps (met)
   * - insertion from the clk pin at SS / FF, flat
     - 781.8 / 557.9 ps
     - 675.7 / 482.4 ps
   * - skew over both levels at SS / FF, flat
     - 248.3 / 205.9 ps
     - 148.1 / 137.9 ps

Routing and drc are clean: with the blockage rings round the held M4
pads, the seventh pass's nine routing misses and two drc markers, all
beside such pads, are gone, and no new one came. With the spine trees'
long inner nets routed as clock nets on M6 and M7, the latest tree below
a tap fell from 419.7 to 325.5 ps on extraction, and with the same pass
flat skew fell from 248.3 to 148.1 ps, insertion by 106 ps, port skew from
140.6 to 79.2 ps and clock slew from 305 to 152 ps, and hold is met at
every corner; the cost is 102 more tracks of global overflow on M6, after
which the detailed route still ended at one violation. The trees still
run up to 77 ps later on extraction than on the clock stage's estimates
(the stage times them with a signal wire's estimate, while their inner
nets now run on M6 and M7), close to the 75.7 ps by which flat insertion
misses. Setup misses by 14.4 ps on six endpoints after the
threshold-voltage ECO. The worst slew misses are a scan lock-up latch's
input and a data pin; the global route stage's repair left 42 misses on
its own estimates, and the ECO repairs no slew.

ECO on a routed database
~~~~~~~~~~~~~~~~~~~~~~~~

All trials below ran on copies of the seventh pass's routed database
(scratch scripts and the stage scripts of the commits named, 3 to 6
threads); none of their figures comes from ``signoff`` except where said.

- The seventh pass's routing trial, in which the wires of all 172
  scan-enable nets and of the three nets beside held pads were destroyed,
  finished its eight iterations after 95 minutes at 12 threads with 13
  router violations. Its final stage and a ``signoff`` run of routing,
  lvs, slack and electrical (own folder) read 1 routing violation, a
  short between VSS and ``net27039`` on M3 at 348.842, 122.580 um, which
  lvs also fails; the three M4 places beside held pads were gone; slack,
  hold and slew were unchanged (-0.146 ns setup, no repair in it).
- The ECO stage as rewritten at c37e89d (one session) stopped the tool
  in its first threshold-voltage swap (segmentation fault in the global
  router's ``addDirtyNet`` under ``swapMaster``) until a global route had
  run in the session; with the global route first (it routes no net of
  the routed database), ``repair_timing -setup -sequence vt_swap`` took
  setup from -145.7 to -20.8 ps in 17 minutes (432 cells, 8 endpoints
  left, total -12.72 to -0.117 ns), with the extracted parasitics read
  into each corner; ``repair_design`` then stopped with RSZ-0074, since it
  builds a net's buffering from global routes that the routed nets do not
  have; hold repair alone took hold from -70.8 to -21.2 ps (261 hold
  cells). Its detailed route of the changed nets read 843,480 violations
  at 20% and 2.77 million at 40% of the first iteration.
- The cause: extraction rewrites the wires of the database that it reads.
  A detailed route of the routed database after ``extract_parasitics``
  alone, with two nets' wires destroyed, read 844,327 violations at 20%
  and 2.33 million at 30%; without extraction the same kind of route read
  144 at 50% (seventh pass). The stage now extracts in a session of its
  own that writes only the SPEF (``eco_extract.tcl``).
- With that, the repair session (threshold voltage, then hold) left 1,792
  nets without wires (556 on changed cells, the rest taken by the
  incremental global route), and their detailed route in a session of its
  own stopped with DRT-1231 on ``u_spine.g_order[1].u_order_fifo.g_row[23]
  .row[5]`` SE (30% of the first iteration, 8,335 violations), then, with
  that net's wire destroyed, on ``u_req_xbar`` ``request_q[126]`` SE: the
  same untouched scan-enable pins, in the same order, as in the seventh
  pass's trial. The run was stopped there.
- A session that made only the threshold-voltage swaps (restoring the
  cells that changed layout) and wrote its database without ending the
  incremental route still left 1,262 nets without wires (setup -76.0 ps
  there, since the six restored cells included the hold cell on the worst
  path): the router's callbacks take a swapped cell's nets' wires in that
  session. ``swapMaster`` in a fresh session without the router keeps
  every wire (checked on two cells of the worst path).
- The stage is therefore three sessions (2382f5b): extraction alone
  (``eco_extract.tcl``, SPEF only); the swaps chosen by ``repair_timing
  -setup -sequence vt_swap`` on those parasitics, with any cell that the
  move takes to another layout of the same width given its master back
  and held for the next of up to three rounds, written as a list
  (``eco.tcl``); and the list made on the routed database in a fresh
  session that checks that no net loses its wire (``eco_apply.tcl``).
  Hold buffers and slew repair stay with the global route stage; the
  ECO's detailed route of new cells is open (``tool:`` row).
- A last trial on a copy of the eighth pass's routed database (scratch
  script, 8 threads) let the repair size up as well as swap
  (``-sequence "sizeup,vt_swap"``, 15 ps margin) and add hold buffers
  (10 ps margin), then destroyed every signal wire and kept the guides,
  for a whole detailed route from them: setup reached -11.1 ps and hold
  +10.0 ps on the flow's extraction (24 hold buffers, 161 slew misses),
  against -14.4 ps for the swaps alone, so sizing did not close setup
  either. The flow's route stage then stopped on that database before
  routing (``map::at`` in its check that global routes exist), and the
  trial was not taken further.
