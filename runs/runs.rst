Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - partition place, REORDER_ENTRIES 128
     - htb_port
     - global and detailed placement
     - +0.088
     - 0
     - not timed
     - 0 (trial global route)
     - not run
     - 4,178 cells, die 105.3 x 105.3 um
   * - partition place, REORDER_ENTRIES 64
     - htb_port
     - global and detailed placement
     - +0.086
     - 0
     - not timed
     - not routed
     - not run
     - 5,849 with macros, die 103.14 x 103.14 um
   * - top place
     - htb_top
     - global and detailed placement
     - -0.195
     - -4.90
     - +0.020 (ideal clocks)
     - not routed
     - not run
     - not recorded
   * - partition clock tree trial, side 103.14 um
     - htb_port
     - clock tree
     - -0.005
     - -0.005
     - +0.006 (3,929 hold buffers)
     - not routed
     - not run
     - 6,405 with macros
   * - partition route, run 1, side 106.11 um
     - htb_port
     - GDS, signoff
     - +0.013
     - 0
     - -0.004 at FF (6 endpoints)
     - 0
     - 2 (M5.W.3)
     - 4,375 cells, die 106.11 x 106.11 um
   * - partition route, run 2 (runs/htb_port_route.rst)
     - htb_port
     - GDS, views, signoff
     - +0.025
     - 0
     - +0.005 at FF
     - 0
     - 0
     - 4,518 cells, 59.7% with macros
   * - top place after the response rework (runs/htb_top_place.rst)
     - htb_top
     - detailed placement
     - -0.567
     - -85.7
     - +0.011 (ideal clocks)
     - not routed
     - not run
     - 37,421 cells synthesized
   * - partition route, run 3, state machines in RTL encoding (edca90a)
     - htb_port
     - GDS, views, signoff (recorded)
     - +0.045
     - 0
     - +0.007 at FF
     - 0
     - 0
     - 4,538 um2 of cells, 27,410 cells synthesized
   * - top place, first round a cycle ahead (82981a3)
     - htb_top
     - detailed placement
     - -0.111
     - -0.74
     - +0.012 (ideal clocks)
     - not routed
     - not run
     - about 41,300 cells synthesized
   * - top place, select copy (2432cc3)
     - htb_top
     - detailed placement
     - -0.005
     - -0.005
     - +0.010 (ideal clocks)
     - not routed
     - not run
     - about 41,300 cells synthesized
   * - top place, rebuilt partition views (9e89dce)
     - htb_top
     - detailed placement
     - +0.023
     - 0
     - +0.019 (ideal clocks)
     - not routed
     - not run
     - 41,299 cells synthesized
   * - top clock tree with repair (005c45b, runs/htb_top_route.rst)
     - htb_top
     - clock tree
     - -0.019
     - not recorded
     - -0.044 at SS, -0.071 at FF
     - not routed
     - not run
     - 1,204 clock buffers, 156 clock gates
   * - top global route, overflow allowed (89c5d34)
     - htb_top
     - global route, stopped after 49 minutes
     - not timed
     - not timed
     - not timed
     - 22,905 in 10,390 gcells
     - not run
     - 
   * - partition route, run 4, policer without constant bits (b17270e)
     - htb_port
     - GDS, views, signoff PASS (recorded)
     - +0.023
     - 0
     - +0.008 at FF
     - 0
     - 0
     - 4,512 um2 of cells, 27,253 cells synthesized
   * - top place, abstract without M5 obstruction (07a1226)
     - htb_top
     - detailed placement
     - -0.009
     - -0.009
     - +0.012 (ideal clocks)
     - not routed
     - not run
     - 41,299 cells synthesized
   * - top clock tree, same run (07a1226)
     - htb_top
     - clock tree with repair
     - -0.013
     - not recorded
     - -0.063 at SS, -0.057 at FF
     - not routed
     - not run
     - 1,157 clock buffers, 156 clock gates, 2,739 hold buffers
   * - top global route, own stage (580bd35)
     - htb_top
     - global route, ten extra iterations, overflow kept
     - -0.450 (global routes, not repaired)
     - not recorded
     - -0.136 at SS
     - 4,935 tracks
     - not run
     - detailed routing started
   * - top first routed layout (580bd35 flow, final stage 360ce47)
     - htb_top
     - detailed route capped at six iterations, GDS, whole signoff
       (SIGNOFF FAIL, 17 checks pass, recorded)
     - -0.470 (signoff, not repaired)
     - not recorded
     - -0.147 at FF
     - 4,935 tracks into detailed route
     - 9,731 route violations, 724 DRC markers, 95 LVS shorts
     - 8,361 um2 of cells, 41,291 cells synthesized
   * - partition whole signoff, packed top arrays (bd81dd8)
     - htb_port
     - signoff on the routed database of b17270e
     - +0.023
     - 0
     - +0.008 at FF
     - 0
     - 0
     - SIGNOFF PASS, 27 checks, figures as at b17270e
   * - partition rebuilt from a clean checkout (039ecac)
     - htb_port
     - GDS, views, whole signoff (38 minutes to views at 12 threads)
     - +0.023
     - 0
     - +0.008 at FF
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, every recorded figure unchanged
   * - top second pass, clock stage (864931b flow)
     - htb_top
     - clock tree with repair, 296 lockup latches
     - 37 setup endpoints failing, WNS not recorded
     - not recorded
     - +0.010 (403 hold buffers)
     - not routed
     - not run
     - skew over both levels 345 ps SS, 230 ps FF (estimates)
   * - top second pass, global and detailed route (864931b flow)
     - htb_top
     - detailed route, twelve iterations; databases lost with the machine
     - -0.314 (global routes)
     - not recorded
     - -0.099
     - 1,587 tracks
     - 1,820 route violations
     - not recorded
   * - top third pass, clock stage (9b1ba5e flow)
     - htb_top
     - clock tree with repair, 231 lockup latches, 163 delay cells
     - -0.026 (8 endpoints)
     - not recorded
     - -0.073 (repair stopped)
     - not routed
     - not run
     - taps within 3.7 ps SS, 10.3 ps FF (estimates)
   * - top third pass, global and detailed route (9b1ba5e flow)
     - htb_top
     - detailed route, twelve iterations at 11 threads; ended by the machine's stop before the ECO
     - -0.307 (global routes)
     - not recorded
     - -0.245 (global routes)
     - 1,827 tracks
     - 1,687 route violations, 1,633 of them M5 spacing at the pin windows
     - 1,709,169 um of wire
   * - partition rebuilt on a new machine (3324f3e)
     - htb_port
     - GDS, views, whole signoff (40 minutes to views at 12 threads)
     - +0.023
     - 0
     - +0.008 at FF
     - 0
     - 0
     - SIGNOFF PASS, 28 checks, every recorded figure unchanged
   * - top fourth pass, placement and clock stage (3324f3e)
     - htb_top
     - clock tree with repair, 395 lockup latches, 202 delay cells
     - -0.062 (45 endpoints)
     - not recorded
     - +0.008 SS, +0.002 FF (2,989 hold buffers)
     - not routed
     - not run
     - taps within 3.6 ps SS, 10.5 ps FF; skew over both levels 121 ps SS, 92 ps FF (estimates)
   * - top fourth pass, global and detailed route (3324f3e)
     - htb_top
     - detailed route, thirteen iterations (6,787 s at 11 threads)
     - -0.157 (global routes)
     - not recorded
     - -0.054 (global routes)
     - 1,542 tracks
     - 831 route violations, 802 of them at the spine's east corners
     - 1,654,126 um of wire
   * - top fourth pass, final stage and whole signoff (3324f3e, routed database without the ECO)
     - htb_top
     - GDS, whole signoff (31 minutes at -j 11): SIGNOFF FAIL, 18 checks pass
     - -0.264 (773 endpoints)
     - -55.5
     - -0.049 at FF (2,998 endpoints)
     - 806 router violations
     - 107 markers, 62 shorts
     - cell area 8,144 um2, 1,500,101 um of wire, IR VDD 4.96%, VSS 7.60%
   * - the same layout, whole signoff repeated (4cd936a)
     - htb_top
     - whole signoff (29 minutes at -j 14): SIGNOFF OPEN, 23 checks pass
     - -0.264
     - -55.5
     - -0.049 at FF
     - 806 router violations
     - 107 markers, 62 shorts
     - every failure on the pending list
   * - partition rebuilt for the RTL repair (81620c8, again at 20be33d)
     - htb_port
     - GDS, whole signoff: SIGNOFF PASS, 28 checks
     - +0.001
     - 0
     - +0.008 at FF
     - 0
     - 0
     - 4,522 cell area, die 105.84 x 105.84 um
   * - top eleventh pass, placement (RTL of a8fd832, flow of 81620c8)
     - htb_top
     - global and detailed placement
     - -0.053
     - -1.97
     - not timed (ideal clocks)
     - not routed
     - not run
     - 5,984 um2 synthesized
   * - top eleventh pass, clock stage (20be33d, two sessions)
     - htb_top
     - clock tree, repair on estimates
     - +0.000
     - 0
     - +0.010 after 166 hold buffers
     - not routed
     - not run
     - not recorded
   * - top eleventh pass, global route (20be33d)
     - htb_top
     - global route with repairs
     - +0.005
     - 0
     - +0.002
     - 130 tracks
     - not run
     - 50,031 cells placed
   * - top eleventh pass, detailed route, ECO and final stage (20be33d)
     - htb_top
     - GDS; 17 route iterations, 492 threshold-voltage swaps
     - -0.034 (flow extraction, after the swaps)
     - not recorded
     - +0.001
     - 1 router violation
     - not run
     - 58,449 cells, 8,653.6 um2
   * - top eleventh pass, whole signoff (ea2109a)
     - htb_top
     - whole signoff (28 minutes at -j 12): SIGNOFF OPEN, 25 checks pass
     - -0.034
     - -1.03
     - +0.001 at FF
     - 0 routing markers
     - 0
     - every failure on the pending list
   * - top twelfth pass, clock stage (61b2b50, two sessions; eleventh pass's placement)
     - htb_top
     - clock tree with leaf splits (190 nets, 208 buffers), repair on estimates; skew over both levels 89.2 / 78.9 ps
     - -0.070 (tap report)
     - not recorded
     - -0.008 (tap report)
     - not routed
     - not run
     - not recorded
   * - top twelfth pass, global route (f05f49d)
     - htb_top
     - global route with repairs, boundary and slew rounds (9 slew misses); stopped in hold repair (EST-0104)
     - -0.020 before hold repair
     - not recorded
     - -0.021 before hold repair (minimum delays set)
     - 231 tracks at the first route
     - not run
     - not recorded
   * - top twelfth pass, global route (b5fa5ad)
     - htb_top
     - started again from the held route's database, stopped before its hold repair
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - top twelfth pass, global route (e093885; first run ended by the machine's stop, second started at 90040f2)
     - htb_top
     - global route with repairs, 3 early inputs held, boundary rounds of 64, 18 and 19 edits, slew rounds (9 slew misses)
     - -0.020
     - not recorded
     - +0.010
     - 231 tracks at the first route
     - not run
     - not recorded
   * - top twelfth pass, detailed route, first ECO and final stage (8b85c1d)
     - htb_top
     - GDS; 3 router violations; 618 threshold-voltage swaps (setup and slew)
     - +0.000 (flow extraction)
     - 0 (flow extraction)
     - -0.028 (flow extraction, scan_en free)
     - 3 router violations
     - not run
     - not recorded
   * - top twelfth pass, whole signoff of the first ECO (8b85c1d, not recorded)
     - htb_top
     - whole signoff (12 jobs): SIGNOFF FAIL, routing fails
     - -0.037
     - -0.30
     - -0.005 at FF (3 endpoints)
     - 3 routing markers
     - 0
     - slew 15 / 14 / 14 pins, clock slew 79.3 ps
   * - top twelfth pass, second ECO and final stage (5637714)
     - htb_top
     - GDS; 635 threshold-voltage swaps (setup, slew and hold)
     - +0.000 (flow extraction)
     - 0 (flow extraction)
     - -0.016 (flow extraction, scan_en free)
     - 3 router violations
     - not run
     - 59,728 cells, 8,809.7 um2
   * - top twelfth pass, whole signoff (5637714)
     - htb_top
     - whole signoff (32 minutes at -j 12): SIGNOFF FAIL, 24 checks pass, routing fails
     - -0.037
     - -0.30
     - -0.0014 at FF (1 endpoint)
     - 3 routing markers
     - 0
     - every other failure on the pending list

Partition size
--------------

The first synthesis at REORDER_ENTRIES 128 gave 30,068 cells a partition, and 64 gave
27,632, so 64 was chosen and the planned sizes in the specification were corrected
(runs/size.rst).

Top placement
-------------

The first top placement missed by 0.195 ns from the engine input pins into the
response-buffer choice. The response-path rework fixed those paths and cut the top to
37,421 cells, but its allocation became the longest path (-0.567 ns placed). Settling
the first allocation round a cycle ahead and giving the buffers their own copy of the
crossbar selects brought the placement to +0.023 ns (runs/htb_top_place.rst).

Top routing
-----------

With the partition's abstract rid of its M5 obstruction, the top's global
routing runs and leaves 4,935 tracks of overflow, nearly all in the
response allocation's fence at the spine's east end. Moving the fence into
the east strip took a router-only trial to 36 tracks. The clock stage's
spine insertion (639 ps) and skew over both levels (188 ps) are over their
limits, and a rebuilt spine tree brought them to 620 and 106 ps in a trial
(runs/htb_top_route.rst).

The first routed top is the first complete pass of the top: routed, with
GDS and a recorded whole ``signoff`` run. A second pass from synthesis took
global overflow to 1,587 tracks and detailed-route violations to 1,820
before its databases were lost. A third pass, with the top's M5 straps kept
off the partitions, left 1,827 tracks and 1,687 violations, nearly all M5
spacing at the pin windows over the partitions, and was ended by the
machine's stop before its ECO stage (runs/htb_top_route.rst).

Closure
-------

The fourth pass's databases were read again class by class, and each
change was tried on copies of its stage databases before the fifth pass
(runs/htb_top_closure.rst). The tap report on extraction showed the root
net of the H-tree routed at more than twice its length, which the clock
stage now prevents by routing and holding the trunk and H-tree before
any other net. The partition went to its 105.84 um side and a tree with a
fanout limit, and signs off again. The grid's M6 and M8 pairs now sit on
the partitions' supply pins, which took the drop from 4.96 and 7.60% to
3.65 and 3.61% on the fourth pass's placement. Regions for the response
multiplexers and order FIFOs were placed four ways and left out. The ECO's
detailed route did not finish in any of three attempts, and repair on
global-route parasitics stalled, so the fifth pass goes to sign-off with
the clock stage's repairs alone. Its global route ended at 1,524 tracks,
most of them beside the new east channel, whose rows are cut before
global placement for the next pass (62 tracks in a router-only trial).
