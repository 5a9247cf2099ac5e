Partition clock tree, routing and sign-off
==========================================

The partition was taken from the placed database (side 106.11 um) through
``make port-cts``, ``port-grt``, ``port-route``, ``port-final`` and
``port-views``, and signed off with ``signoff run signoff/htb_port.toml -j 4``
in both modes. Two runs from the floorplan are recorded here, run 1 and
run 2. A clock tree trial on the earlier 103.14 um placement came before them.

Clock tree
----------

The tree is built from the clock pin at the centre with the clock wire
estimated on M5. The seven SRAMs are taken off the clock before the tree
builder and hung on the register tree after it. The trial hung each SRAM on a
buffer beside the nearest register leaf, and the hold repair after the tree
needed 3,929 buffers (286 um2)::

    [INFO RSZ-0046] Found 2046 endpoints with hold violations.
    ... | -52.430 | ... | u_admit_queue.u_high.g_64.u_macro/wdata_in[44]

Two causes were read from the latencies by group. The SRAM inputs need 50 ps
of hold at every corner, and their setup slack was 247 ps or more. The tree
builder also delayed the free registers (those outside the 19 clock gates) with
a chain of four buffers at the root, which left them 17 ps later on average
than the gated ones at both corners. Each SRAM now gets its own buffer, fed
one level above the leaves, so that it is clocked about one leaf earlier than
its registers. Buffers of the free chain are taken out while that brings the
two groups closer (one came out in both runs: a lead of 24.2 and 29.2 ps at
FF and SS fell to 9.4 and 5.2 ps), and the hold repair may use the HB delay
cells. The repair after the tree then needed 1,495 buffers in run 1 and 1,567
in run 2.

Sign-off of run 1 failed the clock slew limit (62.1 ps at TT on 8 of 4,631
clock pins, ``u_policer.h7_count[45]``). The tree builder had left the last
buffers of the ``h7`` and ``h8`` clock gates at points of their H-trees, 20 to
34 um away from the registers that they drive. In run 2 a last-level buffer
that lies outside the box of its registers is moved to their centre (113
buffers). The worst clock slew in sign-off fell to 37.1 ps.

Hold after routing
------------------

Run 1 met hold at global route with the margin of 6 ps (+5.86 ps) and missed
it after extraction (-3.8 ps in sign-off, 6 endpoints, all in
``u_cfg_slave``). Their registers hang on ``clkbuf_leaf_88_clk_regs``, which
its level-3 buffer reaches over 42 um of M4 and M5. The extracted path to it
has 2.07 kOhm and a slew of 149 ps at FF, and its registers came about 33 ps later than
at the tree step::

    149.4   49.5  186.1 ^ clkbuf_leaf_88_clk_regs/A (BUFx24_ASAP7_75t_L)
                   -1.8   slack (VIOLATED)

Run 2 repairs hold at global route to 16 ps (``GLOBAL_ROUTE_HOLD_MARGIN``) and
keeps 6 ps at the tree step for the difference between flat timing and the
partition alone. Sign-off hold became +4.9 ps at FF.

Other faults of run 1
---------------------

- Each SRAM clock buffer had the name of its net, so the final netlist did
  not load in Yosys and the SPEF left those nets unread (rtl, structure,
  crossings, equiv, power, ir and parasitics could not run). The instance is
  now ``..._clock_buffer``.
- The clock pin, 0.144 um square on M5, broke M5.W.3 twice (a horizontal width
  of an even multiple of 24 nm). It is 0.12 um now.
- ``scan_out[0]`` met logic with no buffer, since the flow buffered the ports
  while they were still tied. The stitch script puts a buffer before each
  ``scan_out``.
- Twelve inputs of one BUFx5 net (61 loads) read 0.324 ns of slew at SS
  against 0.32 ns, which the flow's estimate had met. ``SLEW_MARGIN`` is 10.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - hold buffers after the tree
     - 1,495 (152.6 um2)
     - 1,567 (159.9 um2)
   * - global route overflow
     - 0
     - 0
   * - global route, worst functional setup
     - +1.7 ps
     - +21.7 ps
   * - global route, hold
     - +5.9 ps
     - +13.3 ps
   * - detailed route markers, first and last pass
     - 9,472 to 0
     - 9,595 to 0
   * - sign-off setup, SS
     - +13.4 ps
     - +24.9 ps
   * - sign-off hold, FF
     - -3.8 ps
     - +4.9 ps
   * - clock latency, mean at SS
     - 244.7 ps
     - 243.7 ps
   * - clock skew
     - 74.5 ps
     - 100.4 ps
   * - port skew (limit 58.8 ps)
     - 52.9 ps
     - 52.7 ps
   * - clock slew at TT (limit 60 ps)
     - 62.1 ps
     - 37.1 ps
   * - hold buffers in all
     - not counted
     - 3,783 (321.5 um2, 7.12% of cell area)
   * - SLVT cells
     - not counted
     - 9.3%
   * - cell area, wire length
     - 4,375 um2, 184,310 um
     - 4,518 um2, 187,559 um
   * - DRC
     - M5.W.3 x 2
     - 0
   * - static IR drop, power
     - not run
     - 0.75%, 58.1 mW

Global route takes the flow's scan enable as free, so the paths from
``scan_en`` into the clock gates' test enables are timed at 1.176 ns there. They
read -0.15 ps in run 1 and -14.4 ps in run 2 at global route, and -13.4 ps in
the final report of run 2. Sign-off holds ``scan_en`` constant in both modes and
does not time them. The functional figures above leave them out.

Open
----

Sign-off of run 2 fails three checks, none of them in the layout:

- ``gatesim``: every run of the bench stops at 1,000 ns on the assertion in
  ``htb_req_xbar.sv`` line 91 (``disp_valid`` against the dispatched ports)
  with the synthesized and with the final netlist of the partition, from random
  and all-ones starts.
- ``rtl``: 46 registers of the final netlist have next states that differ from
  the RTL (``u_policer.s5_committed_prior`` and others), 8 SRAM inputs are
  undecided, and ``u_ingress.host_req_tready`` and ``u_ingress.raw_write`` have
  no partner, while two unnamed registers from ``htb_ingress.sv`` line 138
  (``_47142_``, ``_47143_``) have none either. ``equiv`` between the
  synthesized and final netlists passes.
- ``record``: ``runs/signoff.csv`` has no row for ``htb_port``.

The clock skew of run 2 is 100.4 ps over the registers. One register,
``u_policer.s3_single[1]``, hangs on a level-1 buffer of its clock gate's tree
(194.5 ps at SS against a mean of 243.7), and the free leaf behind the long
branch above is 295 ps. The other registers lie within 70 ps. The flat timing
across both levels, where the skew target applies, was not run. The views
were written from 6_final.odb with its SPEF, one corner a session, and were not
read at the top here.

Boundary budgets and port nets
------------------------------

Flat timing of both levels on extracted parasitics (the eighth pass, and
the routed trial of a4a10f1) put a partition's hold delay cell on its own
input port's net on both worst setup paths: ``u_port7/hold8757``
(``HB4xp67``, ``cfg_addr[2]``) took 976.4 ps and ``u_port4/hold9402``
(``rsp_data[49]``) 251.1 ps, since at the top each such pin ends a long
wire from a small buffer, while the partition's own constraints drive it
from a ``BUFx4`` with no wire. The top's sign-off, which reads the
partition's Liberty views, saw -5 to -14 ps on the same layouts. The
partition's repair was changed to leave every functional port net alone
(dont-touch from the clock stage on), so that hold delay goes behind the
port buffers;
the scan ports, which meet their chains' first and last flops without a
buffer, stay free.

The boundary constraints were set to the budgets that flat timing of those
two layouts gives (``make partition-budgets``, the latest arrival
or earliest required time of the eight copies, rounded outward):

.. list-table:: Partition boundary constraints (ps from the mean clock)
   :header-rows: 1

   * - group
     - before
     - now
   * - ``host_req`` inputs, max / min
     - 470 / 0
     - 580 / -30
   * - ``host_rsp_tready``, max
     - 470
     - 545
   * - ``host_rsp`` outputs, max
     - 470
     - 535
   * - ``rst_n``, max
     - 706
     - 840
   * - ``rsp_valid``, max / min
     - 706 / 30
     - 760 / 110
   * - ``rsp_data``, max / min
     - 706 / 30
     - 1,050 / 110
   * - ``rsp_head_slot``, max
     - 600
     - 990
   * - ``cfg`` inputs, min
     - 30
     - 5
   * - ``cfg`` outputs, max
     - 600
     - 735
   * - ``disp`` outputs, max
     - 600
     - 710
   * - ``scan_in``, min (shift)
     - 30
     - 10

The response inputs' early bound rises to the 115 ps that every copy
sees, so that no hold delay sits on them, and the sign-off configuration
takes that bound for ``rsp_*``. ``rsp_data`` cannot take the 1,067 ps
that the eighth pass gives it: its pin buffer feeds the response
registers directly, and what remains is the buffer (19 ps), the wire
(11 ps), setup (31 ps), 28 ps of uncertainty and the clock's spread. It
is held to 1,050 ps, so the top must deliver it 17 ps earlier on
``u_port0``, the one limit where the budget check still finds the
partition kinder. The response registers' gate, the earliest gated group,
is delayed by one buffer (about 25 ps at SS) toward the middle of the
registers' arrivals.

Six runs of the partition from its clock stage (6 threads, on the
placement of b3e9a95 with the new constraints) led to sign-off:

.. list-table:: Partition runs with the new boundary constraints
   :header-rows: 1

   * - run
     - change
     - sign-off
   * - 1
     - every signal port net kept, ``scan_in`` and ``scan_out`` free
     - electrical: 30 SE pins over the slew limit (362 ps); hold in shift
       at FF -7.3 ps on ``scan_in[0]``
   * - 2
     - ``scan_en`` free too, the ``func`` constraints' early bound on the
       scan inputs 10 ps as in ``shift``
     - setup +19.5 ps, hold +8.2 ps; electrical: 83 SE pins (536 ps)
   * - 3
     - no setup repair from ``scan_en`` in the flow
     - setup, hold and electrical pass; clocks: 2 clock pins at 65.0 ps at
       TT (limit 60)
   * - 4
     - a leaf buffer over 10 um from its registers' centre moved there
     - as run 3 (the rule reached no new buffer); not kept
   * - 5
     - leaf buffers whose registers spread over 40 um split in two
     - clocks pass (38.6 ps); slack: hold at FF -4.4 ps on 39 ``cfg``
       inputs, setup -9.2 ps on ``rsp_head_slot[0]``
   * - 6
     - the flow times the boundary 10 ps harder on both sides
     - SIGNOFF PASS, 27 checks (7c7abdf, recorded at 324f91f)

In runs 1 and 2 the flow's setup repair worked on the paths from
``scan_en`` to the clock gates' test enables (-57.8 and -73.2 ps at
global route, against -14.4 ps for b3e9a95), which no sign-off mode
times, since both hold ``scan_en`` by case analysis; in run 2 it put a
``BUFx2`` ahead of the ``BUFx10`` that drives 105 SE pins of the admission
queue. From run 3 on, the flow sets a setup false path from ``scan_en`` after
reading the constraints at the clock stage, with that reason; the
committed constraints and sign-off carry no such exception.

Run 3's two clock pins are on one leaf of the policer's ``s4`` gate,
``clkbuf_leaf_19_u_policer.s4_clk`` (``BUFx24``). The buffer sits at the
centre of its twelve registers (18.7, 20.9 um against 19.7, 20.8 um), but
they spread over 20.5 by 39.1 um: nine lie within 11 um of it, two 16 um
east and one 29 um north, and the routed leaf wire gave those pins 65 ps
at TT against 37 ps on the clock stage's estimate. Run 4's rule passed over
the buffer, which drives one of the tree builder's dummy loads besides its
registers, and would not have moved it far. From run 5 on, the clock stage
splits any last-level buffer whose registers spread over 40 um (half
perimeter of their box): it keeps the half of its registers below the
median along the longer side, and a copy on the same input drives the
other half from their centre. Six leaves were split (the ``s4``, ``s5``,
``s6`` and ``h7`` gates of the policer and one ``g_delay`` stage), and the
worst clock slew at TT fell to 38.6 ps.

Run 5's slack misses came from the register that the constraints take as
the mean clock (``at_mean_arrival``). Sign-off reads the constraints once
for each corner and picks the register nearest that corner's mean; the
flow's sessions hold the slow and the fast corner together and pick one
register for both. In run 5 the flow timed the boundary from
``u_policer.h8_count[36]`` and sign-off at FF from
``u_reorder.slot_state[85]``, 9.9 ps earlier, so ``cfg_addr[5]`` read
+5.5 ps of hold in the flow's final report and -4.4 ps at sign-off on the
same parasitics (both extractions give -4.37 ps with sign-off's
register). The constraints now take a margin from ``HTB_BOUNDARY_MARGIN``,
which the clock stage sets to 10 ps before it reads them: every port's
late bound rises and its early bound falls by that much in the flow, and
the stage's written constraints carry the delays to the later stages.
Sign-off and the timing views read the file without the variable.

Run 6 (7c7abdf) signed off with SIGNOFF PASS and 27 checks, recorded in
``runs/signoff.csv``: setup +0.001 ns at SS (an inner policer path,
``s5_loop`` to ``s6_count[63]``), hold +0.008 ns at FF, register skew
46.6 ps, port skew 24.9 ps, clock slew 38.6 ps at TT, IR 0.81% / 0.71%,
power 58.25 mW. Its synthesis and placement are those of b3e9a95.
``make signoff-htb_port`` in a clean clone of ecc1068 (4 threads, 61 min,
synthesis and placement against the new constraints) ended SIGNOFF PASS
with 27 checks and the same figures to the last digit (setup
+0.001231 ns, hold +0.007792 ns, wire length 185,811 um). The partition of
run 4 (528ffae) was copied before run 5 for the tenth top pass.

Clock gates on the tree's root
------------------------------

To shorten the partition's tree, which bounds the top's insertion, a trial
hung the 19 clock gates on the root buffer of the tree that the builder
gives them (two stages fewer on every gated branch) and trimmed the free
registers' balancing buffers to match, at 3 threads on the same placement
with the new boundary constraints. It signed off (SIGNOFF PASS), with
register latency at SS on extraction 169.4 to 252.4 ps (mean 210.8)
against 218.9 to 276.7 ps (mean 238.1) before, but skew over the
registers rose from 57.8 to 83.1 ps at SS and from 49.0 to 68.9 ps at FF,
over the partition's share of 60 ps, and hold at FF fell to +0.4 ps. The
gates lose the balance that the builder had set between them: the
``g_delay`` and output gates sit at 169 to 194 ps, the policer's ``h7``
gate at 252 ps. A buffer ahead of each early gate (global route only)
left 72.6 ps at SS. The change was not taken. Clustering the leaves at 30
and 60 um gained 12 ps on estimates and lost it at global route, macro
sink clustering at 20 / 150 stopped the tree builder (signal 6 in
``SinkClustering::findBestMatching``), and no fanout limit made the
tree later.

Rebuilt for the RTL repair
--------------------------

The RTL repair of the response crossbar, the stray counter and the
``STATUS`` reset bit changes no source of the partition. The partition was
rebuilt from an empty build folder with ``make signoff-build-htb_port``
(4 threads, 48 min, 10:06 to 10:54) and its whole run made at 81620c8 and
again at 20be33d, after the bench gained its four new runs. Both ended
SIGNOFF PASS with 28 checks and run 6's figures to the last digit (setup
+0.001231 ns, hold +0.007792 ns, wire length 185,811 um, power 58.25 mW),
recorded in ``runs/signoff.csv``. The lock check now applies and passes. The
bench through the top takes 4,898 cycles for the workload figures (4,897
before the repair).
