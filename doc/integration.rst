Integration notes
=================

Albacete-HTB is delivered as one hard block, ``htb_top``, which holds its
eight ``htb_port`` partitions. It connects eight host NPUs on its north and
south edges to four lookup engines on its east edge, and is programmed over
AHB-Lite from its west edge. Its outline, the derivation of its size and
the placement of its partitions are given in Design plan, Floorplan. Port
behaviour and registers are specified in Interface.

Boundary
--------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - order
   * - north
     - ``host0`` to ``host3``, request and response
     - 4 x 262
     - M5, M7
     - each port within the span of its own partition, request bits on
       the west half and response bits on the east half, in bit order
   * - south
     - ``host4`` to ``host7``, request and response
     - 4 x 262
     - M5, M7
     - as on the north edge
   * - east
     - ``eng0`` to ``eng3``, request and response, ``eng_rst_n``
     - 4 x 274 + 1
     - M4, M6
     - engines 0 to 3 from north to south, each with its request and
       response groups together
   * - west
     - AHB-Lite with ``hclk`` and ``hresetn``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 92 + 1 + 2 + 84
     - M4, M6
     - AHB-Lite and the resets beside the spine, scan ports above and
       below them
   * - southwest corner
     - ``clk``
     - 1
     - M6
     - at the south end of the west edge

Every port has a buffer next to its pin, and every functional port of the
block is registered inside it. The block uses every layer up to M9 (M8 and
M9 carry its power mesh), so chip-level signals are routed around it.

Clock and reset
---------------

``clk`` enters at the southwest corner, to be placed next to the package's
clock ball and the PLL. Inside the block a trunk runs to the centre of the
partition array, and an H-tree reaches one tap at the centre of each
partition and one for the spine (see Design plan, Clock distribution). The
tap-arrival report at the slow and fast corners comes with the hand-off
views. The insertion delay from the pin is held to the target of Design
plan, Budgets and targets, which was chosen to match the engines. Port
budgets count from the mean clock arrival at the block's registers, so the
clocks of the engines and of the hosts' link layers should arrive with about
the same insertion.

``hclk`` is the AHB-Lite fabric clock and is asynchronous to ``clk``. It
enters at the west edge and has its own small tree.

``rst_n`` and ``hresetn`` enter at the west edge. Both may be asserted
asynchronously. Each is synchronized inside the block and released two
edges of its own clock after the pin rises. A reset of one domain alone
leaves the other running, as Interface, Resets specifies. In ``test_mode``
the synchronizers pass the pins through, so both resets are controlled by
the tester.

Engines
-------

The engines connect at the east edge and must follow Interface, Engine
interface rules, which give the queue depth, the credits held on each side
after reset, the credit use and the response order. ``eng_rst_n`` is the
engines' reset. The block holds it low from ``rst_n`` until every port has
finished its initialization pass, and ignores every engine input meanwhile,
so an engine must return to its empty state on it and start with its
response credits full. The engine buses have the budget of Design plan,
Budgets and targets, counted as above. An engine that answers a request it
never received, or echoes a wrong slot, is counted in ``ENG_STRAY`` or
``SLOT_ERRORS``, and recovery is by ``rst_n``.

Hosts
-----

Each host port is an AXI4-Stream slave for requests and an AXI4-Stream
master for responses. Its budget in Design plan, Budgets and targets assumes
a link layer placed beside the block's edge. ``hostN_req_tready`` does not
depend on ``hostN_req_tvalid``. It stays low during a reset and the
initialization pass that follows, and whenever the port's reorder slots or
admit queue are full. Every descriptor gets exactly one response in request
order, a drop notice included (see Interface, Reorder and host responses). A
host that holds ``hostN_rsp_tready`` low therefore stops its own requests
once its reorder slots are used up, and never those of another port.

Registers
---------

After ``rst_n``, or at power-up, software programs the block in this order:

1. Read ``STATUS`` until bit 0 (ready) is 1. Every other access is answered
   with ERROR until then.
2. Write 1 to ``STATUS`` bit 1 to clear the record of the reset.
3. Write ``AGG_CFG`` of each port, or once at ``0x9C00`` for all eight
   ports.
4. Write ``CLASS_C`` and ``CLASS_P`` of every class in use, per port or in
   the broadcast window at ``0x9000``.
5. Write ``CAL_SLOT`` where the ports should not share the engines equally.

Until its class is written, every descriptor of one byte or more is dropped
by its class. A rate and burst pair that breaks the rule of Interface, Time
and wrap is refused with ERROR and changes nothing. A class or aggregate
write fills the bucket to the new burst and applies to every descriptor
taken after its OKAY response. A broadcast write completes when all eight
ports have made it.

While running, ``STATUS`` bit 1 shows that the ``clk`` domain has been
reset, after which the configuration must be written again. An ``hresetn``
alone loses no configuration. The byte counters wrap at 2^32. A class that
receives a 4,095-byte descriptor every cycle can wrap its dropped count in
about 1.2 ms, and a green count at the highest rate needs about 20 ms, so
software reads the counters it needs more often than that.

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff``
from the final databases and the parasitics that ``signoff`` extracted,
and ``make signoff`` runs it after the whole runs, so a clean checkout
builds them all. The chip is integrated from the ``htb_top`` views, and the
``htb_port`` views are delivered for reference. The Liberty models are
written one corner a session, from constraints without a driving cell and
at nominal delay, so the integrator derates them as cells. The SDC files
are written by the timing tool with every port budget and case analysis
resolved to numbers. ``manifest.txt`` lists each file with its size, its
SHA-256 and the commit it was built from, and the target fails when a view
is missing or empty.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - variants
   * - GDS
     - ``htb_top`` (partitions included), ``htb_port``
     - one
   * - LEF abstract
     - ``htb_top``, ``htb_port``
     - one, with supply pins on M9 (top) and M5 (partition)
   * - Liberty timing model
     - ``htb_top``, ``htb_port``
     - SS, TT and FF, one corner per file
   * - Verilog netlist
     - ``htb_top``, ``htb_port``
     - synthesized and final
   * - SPEF
     - ``htb_top``, ``htb_port``
     - SS, TT and FF, as ``signoff`` extracts them (one set of RC rules
       serves every corner, so the three files are equal)
   * - SDC
     - ``htb_top``, ``htb_port``
     - ``func`` and ``shift``

Inside the block
----------------

The partitions stand in two rows of four. ``u_port0`` to ``u_port3`` form
the north row from west to east in R0, and ``u_port4`` to ``u_port7`` the
south row, mirrored about the x axis (MX) so that their host pins face
south. The spine between the rows holds the top logic, with the AHB-Lite
slave at the west end and the scheduler, crossbars and response buffers at
the east end.

The clock tap of each partition is its clock pin at the centre of the
partition on M5. The top's last clock buffers stand in the channel between
the two partitions of a pair, and the spine tap stands beside the root in
the middle of the spine.

Power enters through VDD and VSS bumps on the M9 straps of the block's
mesh, one array for each net at the pitch given in Design plan, Power grid.
The positions are written from the die outline by a script and given to
the ``signoff`` IR check as its feed points. The chip's power bumps must
land on those positions. The block's drop limit counts from there down to
its cells, and any drop above M9 belongs to the chip.

Figures of the current layout
-----------------------------

From the eighth pass's layout (top flow of 2382f5b with its ECO, partition
of b3e9a95), which is not signed off; each figure names its run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``clk`` insertion from the pin, all registers, extracted
     - 527.6 to 675.7 ps at SS, 344.5 to 482.4 ps at FF (limit 600)
     - flat timing on the signoff layout, 2382f5b
   * - skew over both levels
     - 148.1 ps at SS, 137.9 ps at FF (limit 100)
     - flat timing, 2382f5b
   * - H-tree tap spread
     - 19.8 ps at SS, 16.6 ps at FF (limit 20)
     - tap report on extraction, 2382f5b
   * - ``hclk`` insertion
     - 101.4 to 107.2 ps at SS, 56.5 to 62.5 ps at FF, 122 registers
     - tap report, 2382f5b
   * - power at TT, sustained workload
     - 492.1 mW, each partition counted with the 58.3 mW of its own run
     - top ``signoff`` run at 2382f5b
   * - static IR drop in the block (its share 2%)
     - VDD 4.13%, VSS 4.20%
     - same run
   * - scan
     - 42 chains, 45,730 scan flops, each shifts
     - scan shift, a4e0821 on the eighth pass's layout

The insertion and skew above exceed the limits the engines are matched
to; they are set by the spine's own trees below their taps, which run up
to 77 ps later on extraction than on the clock stage's estimates (Top
closure trials and passes, Eighth pass), and are open.

Partition boundary budgets
--------------------------

Each partition copy sees its own boundary timing. ``make
partition-budgets`` reads the flat timing at SS of the routed top and
writes, for each copy, the arrival at each input pin group and the required
time at each output pin group, relative to that copy's clock arrival, as
one budget SDC per copy. On the twelfth pass's signoff layout (flat timing
at SS on the repaired RTL, flow of 5637714, partition of 20be33d) the
tightest copy of each group reads (ps; "partition" is the partition's own
``func`` constraint, which the partition's sign-off reads; its flow times
each limit 10 ps harder):

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - max, tightest copy
     - partition max
     - min, tightest copy
     - partition min
   * - ``host_req_*``
     - input
     - 578.0 (u_port5)
     - 580
     - -22.6 (u_port2)
     - -30
   * - ``host_req_*``
     - output
     - 440.8 (u_port2)
     - 470
     - 82.0 (u_port0)
     - 0
   * - ``host_rsp_*``
     - input
     - 571.6 (u_port5)
     - 545
     - 35.1 (u_port3)
     - 0
   * - ``host_rsp_*``
     - output
     - 521.4 (u_port2)
     - 535
     - 83.3 (u_port0)
     - 0
   * - ``disp_*``
     - input
     - 457.9 (u_port3)
     - 706
     - 36.2 (u_port2)
     - 30
   * - ``disp_*``
     - output
     - 692.6 (u_port4)
     - 710
     - 25.9 (u_port4)
     - 0
   * - ``rsp_*``
     - input
     - 1102.9 (u_port0)
     - 1050
     - 117.0 (u_port7)
     - 110
   * - ``rsp_head_slot``
     - output
     - 951.6 (u_port0)
     - 990
     - 136.3 (u_port3)
     - 0
   * - ``init_done``
     - output
     - 387.4 (u_port7)
     - 600
     - 55.5 (u_port1)
     - 0
   * - ``cfg_*``
     - input
     - 603.2 (u_port7)
     - 706
     - 31.2 (u_port1)
     - 5
   * - ``cfg_*``
     - output
     - 641.5 (u_port3)
     - 735
     - 71.5 (u_port5)
     - 0
   * - ``rst_n``
     - input
     - 693.6 (u_port7)
     - 840
     - 138.9 (u_port0)
     - 30
   * - scan
     - input
     - 4440.7 (u_port3)
     - 5000
     - 52.0 (u_port4)
     - 10
   * - scan
     - output
     - 4402.7 (u_port3)
     - 5000
     - 164.5 (u_port4)
     - 0

Open: the partition's constraints are kinder than the tightest copy in two
of these limits, so the script fails: ``host_rsp_tready`` (571.6 ps on
``u_port5`` against 545) and ``rsp`` inputs at their maximum (1,102.9 ps on
``u_port0`` against 1,050). Every minimum-side limit is met. The
partition's constraints were set from the eighth pass and the trial on its
placement (runs/htb_port_route.rst, Boundary budgets and port nets), and
each top pass moves these budgets by tens of ps. ``rsp_data`` cannot take
more than about 1,050 ps, which its pin buffer and the response registers'
setup leave at SS, so the top must deliver it earlier; the late
``rsp_data`` inputs start at spine registers, and the global route stage's
boundary step (Design plan, Port budgets) makes faster only the paths
from the top's ports. ``host_rsp_tready`` arrives later at sign-off
(571.6 ps on ``u_port5``) than the step measured on the global routes
before its last round (542.7 ps).

Scan ports
----------

In ``shift`` mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at
the shift period of Design plan, Clocks, resets and modes, or slower. The 42
pairs of ``scan_in`` and ``scan_out`` bits are assigned as Design plan, Test
lists (four chains per partition, then the top's ``clk`` chains and its
``hclk`` chain). Each chain inverts at every flop, and the stitching step
reports each chain's length and inversion count for pattern generation. In
RTL simulation ``scan_out`` is 0. ``scan_en`` is not timed in either mode,
so the tester changes it at least one shift period before the next edge of
either clock.
