Own checks
==========

Four scripts measure what ``signoff`` does not: a scan shift through every
chain, flat timing across both levels, the targets for hold buffers, SLVT
cells, starting utilization and channels, and a four-state simulation of the
top after reset. Each is a make target in ``mk/checks.mk`` and ends with a
nonzero status when its target is missed or when it can't run (a missing
file, a tool that stops, a time-out or a report line that is not there).
Each miss is printed as a ``pending:`` row, with a key of the form
``scan_shift/htb_top``, for ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - script
     - limit
   * - scan shift
     - ``scan-shift-port``, ``scan-shift-top``
     - ``scripts/scan_shift.py``
     - every chain shifts, and the chains hold every scan flop of the level
   * - flat timing
     - ``flat-timing-slow``, ``flat-timing-fast``
     - ``scripts/flat_timing.py`` with ``scripts/flat_timing.tcl``
     - setup at SS and hold at SS and FF met, insertion delay 600 ps, skew
       100 ps
   * - design targets
     - ``design-targets-port``, ``design-targets-top``
     - ``scripts/design_targets.tcl``
     - hold buffers under 10% of cell area, SLVT at most 25% of cells,
       starting utilization 54%, channels 12 um
   * - four-state
     - ``four-state``
     - ``scripts/four_state.py``
     - no control output unknown after reset

``make own-checks`` runs all of them. The scan and target checks read the
routed databases once they exist and the placed ones until then. Flat
timing reads the layouts and SPEF files that a whole ``signoff`` run writes
under ``build/signoff/NAME/layout`` and ``build/signoff/NAME/parasitics``.
``flat-timing-placed`` runs the same script on the placed databases with
parasitics estimated from placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - scan shift, partition
     - ``htb_port`` 3_place.odb
     - pass, chains of 1,158, 1,158, 1,158 and 1,157 flops hold all 4,631
       scan flops (Icarus 71 s, Verilator 46 s)
   * - scan shift, partition
     - ``htb_port`` 4_cts.odb
     - fails, the netlist does not compile
   * - scan shift, partition
     - ``htb_port`` 6_final.odb of b17270e
     - pass, chains of 1,156, 1,156, 1,156 and 1,153 flops hold all 4,621
       scan flops (Icarus)
   * - scan shift, top
     - ``htb_top`` 3_4_place_resized.odb of the first top RTL, with
       ``htb_port`` 3_place.odb
     - fails, all 42 ``scan_out`` bits tied low (Icarus 17 minutes,
       Verilator 10)
   * - scan shift, top
     - ``htb_top`` 3_place.odb with ``htb_port`` 6_final.odb
     - pass, 32 partition chains of 1,156 and 1,157 flops and ten top chains
       of 129 to 961 flops hold all 45,788 scan flops (Icarus 20 minutes,
       Verilator 11)
   * - scan shift, top
     - ``htb_top`` 4_cts.odb with ``htb_port`` 6_final.odb
     - pass, the same chains through the H-tree (Verilator 10 minutes)
   * - flat timing
     - none routed
     - fails, no layout or SPEF from ``signoff`` yet
   * - flat timing, estimated parasitics
     - ``htb_top`` 3_4_place_resized.odb, ``htb_port`` 3_place.odb
     - fails at SS and FF, no clock tree at either level (3.5 minutes a
       corner)
   * - design targets, partition
     - ``htb_port`` 4_cts.odb, 2_1_floorplan.odb on a 100.98 um core
     - fails on starting utilization, 57.0%
   * - design targets, partition
     - ``htb_port`` 3_place.odb, 2_1_floorplan.odb on a 103.95 um core
     - pass, 53.8%
   * - design targets, partition
     - ``htb_port`` 6_final.odb of b17270e, 2_1_floorplan.odb on a 103.95 um
       core
     - fails on starting utilization, 53.6% (the policer lost its constant
       bits); hold buffers 7.16% of cell area, SLVT 9.6% of cells
   * - design targets, top
     - ``htb_top`` 3_4_place_resized.odb
     - pass
   * - scan shift, top
     - first routed top, ``htb_top`` 6_final.odb of 360ce47 with
       ``htb_port`` 6_final.odb
     - pass, 42 chains hold all 45,740 scan flops
   * - flat timing, SS
     - signoff layouts and SPEF of the first routed top (360ce47) and the
       partition (bd81dd8)
     - fails: setup WNS -500.1 ps (TNS -267.8 ns), hold WNS -165.0 ps
       (TNS -221.2 ns), insertion 947.7 ps (partitions 634 to 768 ps),
       skew 375.0 ps over both levels
   * - flat timing, FF
     - same layouts and SPEF
     - fails: hold WNS -147.1 ps (TNS -369.4 ns), insertion 697.9 ps,
       skew 296.8 ps over both levels
   * - design targets, top
     - first routed top, ``htb_top`` 6_final.odb of 360ce47
     - fails on hold buffers, 10.79% of cell area (12,372 buffers,
       901.9 um2); SLVT 8.5% of cells; channels 10.098 um
   * - four-state
     - synthesized netlists of both levels
     - pass, 99 control signals known in 779 samples (4 minutes)
   * - scan shift, top
     - fourth pass, ``htb_top`` 6_final.odb of 3324f3e (routed database
       without the ECO) with ``htb_port`` 6_final.odb of 3324f3e
     - pass, 42 chains hold all 45,730 scan flops
   * - flat timing, SS
     - signoff layouts and SPEF of the fourth pass and the partition
       (3324f3e)
     - fails: setup WNS -297.9 ps (TNS -117.9 ns), hold WNS -86.3 ps
       (TNS -11.9 ns), insertion 863.8 ps (spine 668.5 to 863.8 ps,
       partitions 626 to 782 ps, the east four about 55 ps later), skew
       237.8 ps over both levels
   * - flat timing, FF
     - same layouts and SPEF
     - fails: hold WNS -58.9 ps (TNS -82.6 ns), insertion 629.2 ps, skew
       182.5 ps over both levels
   * - design targets, top
     - fourth pass, ``htb_top`` 6_final.odb of 3324f3e
     - pass: hold buffers 2.68% of cell area (2,989 buffers, 217.9 um2),
       SLVT 9.0% of cells, channels 10.098 um
   * - four-state
     - synthesized netlists of both levels, 3324f3e
     - pass, 99 control signals known in 779 samples

Scan shift
~~~~~~~~~~

The netlist is written from the database, and the cells are modelled from
the kit's Liberty by yosys ``read_liberty``. That leaves out the integrated
clock gates, which get the model in ``tb/cells`` under each name used. The
bench holds ``scan_en`` and ``test_mode`` as the level's shift SDC does,
shifts a random pattern into every ``scan_in`` and finds each chain's
length as the delay after which ``scan_out`` repeats the pattern, inverted
or not. The chain lengths must add up to the scan flops in the netlist.
On the placed partition::

    scan_shift: chain 0 shifts through 1158 flops, not inverted
    scan_shift: chain 3 shifts through 1157 flops, inverted
    scan_shift: PASS htb_port, 4 chains hold all 4631 scan flops

The database after the clock tree names the buffer that drives each SRAM
clock and its output net alike (``u_reorder_u_low_g_128_u_macro_clock``,
from ``flow/htb_port/post_cts.tcl``), and Icarus stops on it::

    error: 'u_reorder_u_low_g_128_u_macro_clock' has already been declared in this scope.

With the seven nets renamed in a scratch copy, the four chains shift
through the clock tree as on the placed database. The top's H-tree script
names its 20 buffers and their output nets alike too (``htree_root``,
``spine_tap_0`` and others). Before the netlist is written, every net that
has the name of an instance is therefore renamed with a ``_net`` suffix::

    views: 20 nets renamed that share an instance's name

The first top database was built from RTL that tied all of ``scan_out``
low, before the partitions' chains were passed through and the top's own
flops were stitched. Its netlist drives all 42 bits from ``TIELO`` cells,
so the partitions' chains fail as well as the top's. The check now
reports a value held from the first cycle as a tie::

    scan_shift: chain 0 shows no pattern within 2188 flops, scan_out held at 0 from the first cycle, as by a tie
    scan_shift: FAIL 42 of 42 chains show no pattern at scan_out: 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11 ...

Since commit a80371f every chain of the placed top shifts. The ten top
chains end on an odd count of flops, so all of them invert::

    scan_shift: chain 0 shifts through 1157 flops, inverted
    scan_shift: chain 3 shifts through 1156 flops, not inverted
    scan_shift: chain 40 shifts through 955 flops, inverted
    scan_shift: chain 41 shifts through 129 flops, inverted
    scan_shift: PASS htb_top, 42 chains hold all 45788 scan flops

The database after the clock tree gives the same lines.

To see the check fail on a broken chain, the ``SI`` pin of
``u_ingress.slots_used[1]$_SDFF_PN0_`` was left open in a scratch copy of
the placed partition's netlist::

    scan_shift: chain 2 shows no pattern within 2316 flops, scan_out held at x in the last 256 cycles
    scan_shift: FAIL 1 of 4 chains show no pattern at scan_out: 2

In a scratch copy of the placed top's netlist, the ``SI`` pin of
``u_spine.u_req_xbar.g_engine[2].request_q[132]$_DFF_P_`` was moved to the
output of the flop two places before it in chain 36, which leaves one flop
out. In a second copy, ``scan_in[2]`` of ``u_port5`` was joined to the net
of its ``scan_in[1]``::

    scan_shift: chain 36 shifts through 960 flops, not inverted
    scan_shift: FAIL the chains hold 45787 flops of the 45788 scan flops in the netlist

    scan_shift: chain 22 shows no pattern within 2182 flops, scan_out toggling in the last 256 cycles
    scan_shift: FAIL 1 of 42 chains show no pattern at scan_out: 22

Flat timing
~~~~~~~~~~~

OpenSTA reads the top's and the partition's netlists, links ``htb_top``,
reads the top's SPEF and the partition's SPEF once for each copy with
``-path u_portN``, then the top's functional SDC, with one corner in each
session. The SPEF files are read again after the SDC, because its
``set_load`` is otherwise timed wrongly. When only the top's file was read
again, 4,782 drivers were left partly annotated, so all nine files are
read each time. The insertion delay and skew are the latest clock
arrival and the spread of arrivals over every register of ``clk`` on both
levels, taken after the OCV derates are removed. A driver without
parasitics fails the run, except an input that drives nothing.

No level is routed, so the check fails on its inputs::

    flat_timing: FAIL slow missing top netlist build/signoff/htb_top/layout/final.v, partition netlist
      build/signoff/htb_port/layout/final.v, top SPEF build/signoff/htb_top/parasitics/SS.spef, partition
      SPEF build/signoff/htb_port/parasitics/SS.spef

On the placed databases with estimated parasitics it runs, and shows the
unbuffered clock nets of both levels::

    flat_timing: slow 8 partition copies, 45873 clk registers
    flat_timing: slow setup WNS -11450.6 ps TNS -378276352.0 ps, hold WNS -7811.5 ps TNS -365161664.0 ps
    flat_timing: slow insertion delay 19381.8 ps, skew 3838.2 ps over both levels
    flat_timing: slow 310 drivers without parasitics, 0 partly
    flat_timing: fast setup WNS -3792.2 ps TNS -85431936.0 ps, hold WNS -2182.8 ps TNS -132282568.0 ps
    flat_timing: fast insertion delay 7887.9 ps, skew 667.8 ps over both levels

The 310 drivers are ``clk``, ``hclk`` and the 308 clock gate outputs,
whose nets the estimate leaves out. The ten top ``scan_in`` bits and
``ahb_htrans[0]``, which drive nothing yet, are not counted. These figures
only show that the script runs end to end.

Design targets
~~~~~~~~~~~~~~

Hold buffers are the instances that ``repair_timing`` names
``hold<n>``, and cell area counts the level's standard cells without taps,
fill and decaps. On the partition after the clock tree::

    targets: htb_port hold_buffers 6.40% of cell area (3929 buffers, 286.4 um2) (limit under 10%)
    targets: htb_port slvt 9.1% of cells (2932 of 32079) (limit at most 25%)
    targets: htb_port utilization 57.0% at the start in 2_1_floorplan.odb (limit 54%, down to 53.7%) FAIL

The starting figure counts the scan flops, as the specification's sizing
does. That core was sized from the synthesized area before the flops are
replaced by SDFH, which gives 53.7% on it (3,604.9 um2 of cells and
1,872.6 um2 of macros over 100.98 um squared). The replacement adds
337.6 um2. The partition has since been floorplanned on a 103.95 um core,
where the same cells give 53.8% and the check passes::

    targets: htb_port utilization 53.8% at the start in 2_1_floorplan.odb (limit 54%, down to 53.7%)

.. list-table::
   :header-rows: 1

   * - floorplan
     - cells (um2)
     - utilization
   * - 100.98 um core, synthesized cells before scan
     - 3,604.9
     - 53.7%
   * - 100.98 um core, with SDFH
     - 3,942.5
     - 57.0%
   * - 103.95 um core, with SDFH
     - 3,942.5
     - 53.8%

At the top the six channels are 10.044 um and the check passes. SLVT is
9.0% of 80,582 cells after placement and 21.4% of 63,514 at the floorplan.
No hold repair has run at the top. To see the channel limit fail,
``u_port1`` was moved 4 um east in a scratch copy of the top's floorplan::

    targets: htb_top channels 14.044 um widest of 6, 6.044 narrowest, 2 rows (limit at most 12 um) FAIL

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

Icarus does not parse the RTL (``sorry: packed array parameters are not
supported yet`` in ``htb_secded_enc``), so the run takes the synthesized
netlists of both levels with the same cell models as the scan check. Both
resets are applied together with the inputs idle. From 16 ``clk`` cycles
later, every top control output and the control pins of each partition
(``disp_*``, ``rsp_valid``, ``cfg_valid``, ``cfg_done``, ``init_done`` and
the host handshakes) are sampled on the falling edge of both clocks. The
run then releases both resets, waits for ``eng_rst_n``, reads ``ID`` and a
port register, applies ``hresetn`` alone with a read as it ends, and
``rst_n`` alone::

    four_state: eng_rst_n rises 138 clk cycles after both resets
    four_state: read 8108 gives 48544231, hresp 0, after 11 hclk cycles
    four_state: PASS htb_top, 99 control signals known in 779 samples after reset

To see it fail, the ``rst_n`` pin of ``u_port3`` was left open in a scratch
copy of the top's netlist::

    four_state: unknown x at 18816 on host3_req_tready
    four_state: FAIL 515719 unknown control values in 8165 samples after reset, first unknown x at 18816 on host3_req_tready

Rerun on the rebuilt partition
------------------------------

After the partition was rebuilt with its state machines in the RTL encoding
(commit edca90a), ``make scan-shift-port four-state design-targets-port``
ran again on its final database and on the top's synthesized netlist of the
same commit::

    scan_shift: PASS htb_port, 4 chains hold all 4627 scan flops
    four_state: PASS htb_top, 99 control signals known in 779 samples after reset
    targets: htb_port hold_buffers 7.08% of cell area (3756 buffers, 321.4 um2) (limit under 10%)
    targets: htb_port slvt 10.9% of cells (3483 of 31894) (limit at most 25%)
    targets: PASS htb_port

Partition budgets
-----------------

``make partition-budgets`` reads the budget lines of the flat runs at SS
in ``func`` and ``shift`` and writes one budget SDC per partition copy and
the table ``runs/partition_budgets.rst``. It fails when a group has no
path in a copy, when a port belongs to no group, when the partition's
constraints are kinder than the tightest copy, and when a flat run has
registers without a finite clock arrival. The last case was seen on the
fourth pass's shift log, whose register means read ``-inf``; before the
check was added the script took them as numbers and wrote infinite scan
budgets. With the fifth pass's functional log and that shift log it now
stops with::

    partition_budgets: build/checks/flat_timing/shift_slow.log has registers without a clock arrival on top, u_port0, ...

Seventh pass
------------

On the seventh pass's signoff layout (``build/signoff/htb_top`` of the run
recorded at b229ad2, with the partition's signoff layout of b3e9a95), run
at b229ad2 and 5dd853e::

    flat_timing: slow setup WNS -165.4 ps TNS -26115.7 ps, hold WNS -79.2 ps TNS -374.4 ps
    flat_timing: slow insertion delay 781.8 ps, skew 248.3 ps over both levels
    flat_timing: fast setup WNS 85.6 ps TNS 0.0 ps, hold WNS -50.1 ps TNS -1935.9 ps
    flat_timing: fast insertion delay 557.9 ps, skew 205.9 ps over both levels
    flat_timing: shift_slow setup WNS 842.6 ps TNS 0.0 ps, hold WNS -26.3 ps TNS -26.3 ps
    flat_timing: shift_fast setup WNS 1011.1 ps TNS 0.0 ps, hold WNS -34.2 ps TNS -185.8 ps
    tap arrival spread: 17.2 ps (limit 20)        (slow, SS.spef)
    tap arrival spread: 14.2 ps (limit 20)        (fast, FF.spef)
    scan_shift: PASS htb_port, 4 chains hold all 4621 scan flops
    scan_shift: PASS htb_top, 42 chains hold all 45730 scan flops
    targets: htb_top hold_buffers 4.48% of cell area (4912 buffers, 376.1 um2) (limit under 10%)
    targets: htb_top slvt 8.7% of cells (4897 of 56128) (limit at most 25%)
    targets: PASS htb_top

Every flat run fails (listed in ``signoff/pending``), the tap report and
scan shift pass. The shift-mode hold misses are functional ``D`` pins of
the response buffers and the scheduler's credits (``fresh_slot``,
``in_valid``, ``credit_q``), the same late spine registers as in
``func``. ``make partition-budgets`` ran on these logs and wrote
``runs/partition_budgets.rst`` and one budget SDC per copy; it fails,
since the partition's constraints are kinder than the tightest copy in
eleven limits (Integration notes, Partition boundary budgets). The
four-state run was not repeated. ``make handoff`` then wrote the views of
both levels from these final databases and signoff parasitics (run at
e136834)::

    handoff: 24 views from e136834360bcb738cb7001485d94cba3e3c91318

Eighth pass
-----------

On the eighth pass's signoff layout (``build/signoff/htb_top`` of the run
at 2382f5b, with the partition's signoff layout of b3e9a95), run at
2382f5b and a4e0821::

    flat_timing: slow setup WNS -118.8 ps TNS -5612.2 ps, hold WNS 20.0 ps TNS 0.0 ps
    flat_timing: slow insertion delay 675.7 ps, skew 148.1 ps over both levels
    flat_timing: fast setup WNS 142.3 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps
    flat_timing: fast insertion delay 482.4 ps, skew 137.9 ps over both levels
    flat_timing: shift_slow setup WNS 841.6 ps TNS 0.0 ps, hold WNS 20.0 ps TNS 0.0 ps
    flat_timing: shift_fast setup WNS 1013.4 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps
    tap arrival spread: 19.8 ps (limit 20)        (slow, SS.spef)
    tap arrival spread: 16.6 ps (limit 20)        (fast, FF.spef)
    scan_shift: PASS htb_top, 42 chains hold all 45730 scan flops
    targets: htb_top hold_buffers 3.92% of cell area (4453 buffers, 327.6 um2) (limit under 10%)
    targets: htb_top slvt 9.5% of cells (5289 of 55704) (limit at most 25%)
    targets: PASS htb_top

Hold now passes in every flat run, in both modes and at both corners, and
the shift rows leave ``signoff/pending``; flat setup at SS, insertion and
skew at both corners still fail (listed there). Scan shift ran on the top only (``make
scan-shift-top``); the partition is unchanged since b3e9a95. ``make
partition-budgets`` ran on these logs and rewrote
``runs/partition_budgets.rst``; it still fails in eleven limits, the
``rsp`` input now 1,067.4 ps against 706 (Integration notes, Partition
boundary budgets). The four-state
run was not repeated. ``make handoff`` then wrote the views of both
levels from these final databases and signoff parasitics::

    handoff: 24 views from a6949ddf5c6841192df9b21808aeb2001a3bed98

Whole run from a clean checkout
-------------------------------

``make signoff`` ran end to end in a clean clone of 85022c3 (partition at
4 threads, top at 8), with its build folder under ``/var/cache``. The top
flow at that commit is the one that built the eighth pass, and every own
check read the eighth pass's figures again::

    flat_timing: slow setup WNS -118.8 ps TNS -5612.2 ps, hold WNS 20.0 ps TNS 0.0 ps
    flat_timing: slow insertion delay 675.7 ps, skew 148.1 ps over both levels
    flat_timing: fast setup WNS 142.3 ps TNS 0.0 ps, hold WNS 2.5 ps TNS 0.0 ps
    flat_timing: fast insertion delay 482.4 ps, skew 137.9 ps over both levels
    flat_timing: PASS shift_slow
    flat_timing: PASS shift_fast
    scan_shift: PASS htb_port, 4 chains hold all 4621 scan flops
    scan_shift: PASS htb_top, 42 chains hold all 45730 scan flops
    tap arrival spread: 19.8 ps (limit 20)        (slow, SS.spef)
    tap arrival spread: 16.6 ps (limit 20)        (fast, FF.spef)
    targets: htb_port hold_buffers 7.24% of cell area (3797 buffers, 326.8 um2) (limit under 10%)
    targets: htb_port slvt 9.4% of cells (2966 of 31644) (limit at most 25%)
    targets: htb_port utilization 53.9% at the start in 2_1_floorplan.odb (limit 54%, down to 53.7%)
    targets: PASS htb_top
    four_state: PASS htb_top, 99 control signals known in 779 samples after reset
    partition_budgets: partition constraint kinder than the top: rsp input max: budget 1067.4 ps on u_port0/rsp_data[0], partition 706 ps

Flat setup at SS, insertion and skew at both corners fail as listed in
``signoff/pending``, and the partition budgets fail in the same eleven
limits as on the eighth pass. The four-state run is on the synthesized
netlists, as before. Scan shift ran on both levels. ``make handoff`` then
wrote the views of both levels::

    handoff: 24 views from 85022c3aa0fb7b09bc2bb10379209095479e3520 (with uncommitted changes)

The uncommitted change is ``runs/signoff.csv``, which the two whole runs
had just rewritten with ``--record``. The run took 6 hours 2 minutes and
ended with exit status 2, since the flat timing and partition budget
checks fail.

Not checked
-----------

The flat timing figures above are the first on extracted parasitics.
Until commit 036ff9d the script failed on the tree builder's dummy loads,
clock buffer outputs that drive nothing and so carry no parasitics; it
now leaves out such drivers, as it already left out inputs that drive
nothing, and still fails on any driver that drives a load without
parasitics. The flush has no delays, so hold in shift is left to the
shift mode of ``signoff``. The four-state run has not been made on the
final netlists.

Eleventh pass
-------------

On the eleventh pass's signoff layout (``build/signoff/htb_top`` of the run
at ea2109a on the repaired RTL, with the partition's signoff layout of
20be33d), run at ea2109a::

    flat_timing: slow setup WNS -101.6 ps TNS -2237.3 ps, hold WNS 19.4 ps TNS 0.0 ps
    flat_timing: slow insertion delay 658.9 ps, skew 112.7 ps over both levels
    flat_timing: fast setup WNS 171.7 ps TNS 0.0 ps, hold WNS 1.0 ps TNS 0.0 ps
    flat_timing: fast insertion delay 455.9 ps, skew 101.1 ps over both levels
    flat_timing: PASS shift_slow
    flat_timing: PASS shift_fast
    tap arrival spread: 16.5 ps (limit 20)        (slow, SS.spef)
    tap arrival spread: 13.7 ps (limit 20)        (fast, FF.spef)
    scan_shift: PASS htb_port, 4 chains hold all 4621 scan flops
    scan_shift: PASS htb_top, 42 chains hold all 45864 scan flops
    targets: htb_top hold_buffers 4.66% of cell area (5514 buffers, 402.9 um2) (limit under 10%)
    targets: htb_top slvt 8.6% of cells (5014 of 58449) (limit at most 25%)
    targets: PASS htb_top
    targets: PASS htb_port
    four_state: PASS htb_top, 99 control signals known in 779 samples after reset

Flat hold passes at both corners again, and flat setup at SS, insertion
at SS and skew at both corners fail (listed in ``signoff/pending``; skew at
FF by 1.1 ps). ``make partition-budgets`` rewrote
``runs/partition_budgets.rst`` and fails in four limits. The four-state run
read the synthesized netlists of the repaired RTL. ``make handoff`` then
wrote the views of both levels from these final databases and signoff
parasitics::

    handoff: 24 views from b737e076c1d39b92475838056fb06631291df390

Twelfth pass
------------

On the twelfth pass's signoff layout (``build/signoff/htb_top`` of the run
at 5637714, with the partition's signoff layout of its run at 90040f2,
unchanged since 20be33d), run at 5637714::

    flat_timing: slow setup WNS -80.0 ps TNS -2102.7 ps, hold WNS 19.7 ps TNS 0.0 ps
    flat_timing: slow insertion delay 670.7 ps, skew 129.2 ps over both levels
    flat_timing: fast setup WNS 175.0 ps TNS 0.0 ps, hold WNS -1.4 ps TNS -1.4 ps
    flat_timing: fast insertion delay 461.7 ps, skew 104.0 ps over both levels
    flat_timing: shift_slow setup WNS 873.5 ps TNS 0.0 ps, hold WNS 19.7 ps TNS 0.0 ps
    flat_timing: shift_fast setup WNS 1012.4 ps TNS 0.0 ps, hold WNS -1.4 ps TNS -1.4 ps
    tap arrival spread: 13.5 ps (limit 20)        (slow, SS.spef)
    tap arrival spread: 12.1 ps (limit 20)        (fast, FF.spef)
    scan_shift: PASS htb_port, 4 chains hold all 4621 scan flops
    scan_shift: PASS htb_top, 42 chains hold all 45864 scan flops
    targets: htb_top hold_buffers 5.31% of cell area (6395 buffers, 467.6 um2) (limit under 10%)
    targets: htb_top slvt 8.8% of cells (5258 of 59728) (limit at most 25%)
    targets: PASS htb_top
    targets: PASS htb_port
    four_state: PASS htb_top, 99 control signals known in 779 samples after reset

Flat setup at SS, insertion at SS, skew at both corners and hold at FF in
both modes fail. The hold miss at FF is the one that signoff reads at the
top (``released_entries[16]/SI`` behind ``fresh_slot[0]/QN`` of response
buffer 3, -1.4 ps), so flat hold no longer passes as it did in the
eleventh pass; insertion (670.7 against 658.9 ps) and skew (129.2 / 104.0
against 112.7 / 101.1 ps) are worse, set by spine registers behind the
clock stage's leaf split (runs/htb_top_closure.rst, Twelfth pass).
``make partition-budgets`` rewrote ``runs/partition_budgets.rst`` and fails
in two limits, ``host_rsp_tready`` at its maximum (571.6 ps on
``u_port5`` against 545) and the ``rsp`` inputs at theirs (1,102.9 ps on
``u_port0/rsp_data[26]`` against 1,050); every minimum-side limit is met.
The four-state run read the synthesized netlists, which did not change.
``make handoff`` was not run on this layout.
