Design plan
===========

Albacete-HTB is the front end through which eight host NPUs reach the four
shared lookup engines of a search coprocessor. Each host port takes 128-bit
descriptors over AXI4-Stream, polices them per tenant class with a two-rate
three-color marker under a per-port aggregate bucket, queues the admitted
ones and gives every descriptor a reorder slot. A calendar scheduler in the
top dispatches up to four descriptors a cycle through a credit-based request
crossbar, and a credit-based response crossbar carries the results back to
the ports, which return them to their hosts in request order. An AHB-Lite
slave on its own clock writes rates and reads counters. What is seen at the
ports and registers is specified in Interface.

The block is built in ASAP7 with the kit's fakeregfile memories. It is
hardened in two levels, each signed off with the ``signoff`` command, and
the assembled block is timed flat by a script of the project. Figures marked
*(estimate)* rest on the cell counts of this plan or on the single typical
Liberty view of the fakeregfile macros. They are replaced by the figures of
the first synthesis and placement.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells
     - memories
   * - host port partition
     - ``htb_port``
     - ``u_port0`` to ``u_port7``
     - 27,632 at ``REORDER_ENTRIES`` = 64, 7 macros included
     - 7 macros each
   * - top, holding the spine logic
     - ``htb_top``
     - one
     - 17,000 planned, 37,421 synthesized
     - none

The partition is hardened once and placed eight times with no parameter
override. It learns its own number from ``port_id[2:0]``, which the top ties
to a constant. Its one sizing parameter is ``REORDER_ENTRIES`` in the package
``htb_pkg`` (128 planned, 64 to 128 accepted), which was to be set after the
first synthesis to bring the placed total nearest 197,000 cells. The
requirements estimate 22,500 cells for a partition and 17,000 for the top.
The partition synthesis (``port-synth``) gave 30,068 cells at 128 and
27,632 at 64, both above the estimate, as the run record Cell count and
REORDER_ENTRIES gives. ``REORDER_ENTRIES`` is therefore 64, the smallest
accepted value. The eight partitions alone come to 221,056 cells, so the
total stays above 197,000 whatever the top's count.

The cell settings in the specification's limits are 45,000 for the
partition and 34,000 for the top, twice the estimates of the requirements.
The ``signoff`` size check accepts a synthesized netlist of at most 1.5
times the setting.

The top synthesis (``top-synth``) gives 37,421 cells, of which 8,486 are
flops (order FIFOs 3,228, response buffers 3,700, allocation and crossbar
119, request crossbar and east output registers 608, scheduler 272,
calendar and top registers 226, control, bridge and resets 333). Each
engine selects one of its six entries and each port one of the four
engines, so the wide selection has about 135 x (4 x 6 + 8 x 4) = 7,560
inputs. The count is within the size check of 1.5 x 34,000 = 51,000.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - function
   * - partition
     - ``htb_ingress``
     - host input register (S0) and ``host_req_tready``
   * - partition
     - ``htb_policer``
     - policing pipeline S1 to S6 with its bypasses, wrap ages and
       initialization pass
   * - partition
     - ``htb_secded_enc``, ``htb_secded_dec``
     - SEC-DED encoder and decoder
   * - partition
     - ``htb_cfg_slave``
     - configuration bus, ``AGG_CFG``, ``PORT_STATUS``, error counters, raw
       state writes
   * - partition
     - ``htb_admit_queue``
     - admit queue, slot array and prefetch for grants
   * - partition
     - ``htb_reorder``
     - reorder slots, response input register, host output register,
       ``rsp_head_slot``
   * - top
     - ``htb_ahb_slave``
     - AHB-Lite slave and ``STATUS``
   * - top
     - ``htb_cfg_bridge``
     - tagged four-phase request and acknowledge between ``hclk`` and
       ``clk``
   * - top
     - ``htb_cfg_master``
     - routes an access to one port, to all ports or to the top registers
   * - top
     - ``htb_top_regs``
     - ``CAL_SLOT``, ``ENG_STRAY``, ``ID``
   * - top
     - ``htb_reset_tree``
     - reset synchronizers, registered reset distribution, ``eng_rst_n``
   * - top
     - ``htb_spine``
     - scheduler, both crossbars, response buffers and their allocation,
       order FIFOs, engine registers and credits
   * - both
     - ``htb_sram_1r1w``, ``htb_clock_gate``, ``htb_sync``,
       ``htb_reset_sync``
     - wrappers for memories, clock gates and synchronizers

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``clk``
     - 1.176 ns (850 MHz)
     - host SerDes lane rate of 106.25 Gb/s divided by 125
     - every partition and the data path of the top
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite fabric, asynchronous to ``clk``
     - AHB-Lite slave and the ``hclk`` half of the bridge

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 1.176 ns, ``hclk`` 2.5 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``clk`` and ``hclk`` 10 ns

Each mode has its own SDC at each level. Signals cross between the clocks
only in the bridge, whose request and acknowledge pass two-flop
synchronizers while its address and data are held stable, and in the
synchronized status bits. Each crossing has a bounded delay and a written
reason in the SDC.

Clock gates are instances of ``htb_clock_gate`` on wide data registers with
a clear enable, such as pipeline payload stages and buffer entries. Control
registers are not gated.

Resets
~~~~~~

``rst_n`` and ``hresetn`` enter at the west edge. Each passes an
``htb_reset_sync``, which asserts at once and releases after two edges of
its clock. A registered reset tree then distributes a synchronous reset, so
every functional flop can be an ASAP7 scan flop (SDFH has no asynchronous
reset). Each partition registers its ``rst_n`` once more next to the pin.
Only control state is reset. In ``test_mode`` the synchronizers pass their
pin through, so the reset is controlled from outside during test.

Reset does not clear the SRAMs. After ``rst_n`` each partition therefore
runs an initialization pass of 128 cycles that writes every class's
configuration, state and counter words with valid check bits, and reports
``init_done``. ``eng_rst_n`` is the registered AND of all eight
``init_done`` outputs, so the engines stay in reset through the whole pass
and leave it after the crossbars. While ``eng_rst_n`` is low, the spine
ignores every engine input. Both credit counts start full when it rises,
and neither side sends a credit pulse at start (see Interface, Engine
interface rules). A credit or response that was in flight when ``rst_n``
fell therefore reaches no state, and no credit is counted twice.

``hresetn`` alone returns the AHB slave and the ``hclk`` half of the bridge
to idle while host and engine traffic continue. Each request across the
bridge carries a one-bit sequence tag that its acknowledge echoes. The
``hclk`` side accepts only the matching acknowledge, and after either reset
it sends no request until the ``clk`` side reports idle. The hold registers
of the bridge have no reset. What each reset alone does at the ports is
specified in Interface, Resets.

Data flow and pipeline
----------------------

Request path
~~~~~~~~~~~~

A descriptor at the host pins in cycle 0 is taken into the host input
register at the end of that cycle. Each later stage loads its register at
the end of its cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - S0
     - 0
     - host input register (``host_req_tdata``, ``host_req_tvalid``)
   * - S1
     - 1
     - the class addresses the configuration, state and counter SRAMs
   * - S2
     - 2
     - SRAM data, SEC-DED check and correction, registered
   * - S3
     - 3
     - time of the slot taken, refill of both class buckets for the
       elapsed cycles
   * - S4
     - 4
     - bypass choice among distances 2 to 5, comparison terms prepared
   * - S5
     - 5
     - conformance test and token update of the class and aggregate
       buckets, decision registered
   * - S6
     - 6
     - ECC encode and write back of all three words, counter update,
       reorder slot taken, admitted descriptor written into the admit queue

Stages S1 to S6 never stall, so the distance between two slots is an exact
number of cycles. Every slot reads the three words of its class at S1 and
writes all three back at S6. A slot in S5 takes the words of the same-class
slot decided in the cycle before. Otherwise it takes, at S4, the newest
same-class result among distances 2 to 5, and otherwise the words read at
S1. The refill is the rate times the distance for a bypassed result, and the
rate times the elapsed time modulo 2^16 for a word from the SRAM.

The bypass covers the state word, the counter word and the configuration
word alike. Because the configuration word is bypassed, a slot behind a
configuration write of its class uses the new setting, and its write-back at
S6 carries that setting. A single-bit error corrected in an older copy of
the word is therefore never written over a newer setting.

The conformance test and token update close in one cycle, because a
descriptor of the same class as the one before it must see that decrement.
This loop is the hardest timing path of the design. S4 prepares, per bucket,
k = b - r and C - b from the byte count (b = 16 *B* tokens), the rate *r*
and the burst *C* in tokens. S5 then tests x >= k on the tokens *x* at the
previous cycle's time and gives min(x - k, C - b) when charged or
min(x + r, C) when not. The aggregate bucket uses the same form on its
register, which is updated every cycle.

The stored update time has 16 bits and wraps. A two-bit age per class, held
in flops, counts the changes of bit 15 of the time counter since the class
was last written, saturates at 2, and is set again at every write of the
class at S6. At age 2 both buckets are refilled to their bursts. The rate
and burst rule that keeps this exact is in Interface, Time and wrap, and the
AHB slave refuses settings that break it.

Double-bit and single-bit errors are handled as Interface, Error correction
specifies. A raw state write waits until ``htb_policer`` reports its
pipeline empty, writes the word and holds ``host_req_tready`` low for two
more cycles. A class access from the configuration bus enters the pipeline
as a slot of its own. The partition makes room for it by holding
``host_req_tready`` low for one cycle, so each SRAM keeps one read and one
write a cycle and an access never waits for the host to go idle.

Admit queue and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~

An admitted descriptor is written at S6 into the admit queue, whose 128 bits
are held in the two 64x64 macros and whose 7-bit slot is held in a 64 x 7
flop array beside them. ``disp_admit`` pulses for each write. A prefetch
of two entries holds the head descriptors so that a grant in every cycle
can be served. The round trip from a grant to the engine and back to
a usable credit is fixed and the same for every port.

.. list-table::
   :header-rows: 1

   * - cycle
     - dispatch
   * - g
     - the scheduler decides a grant, takes a request credit and reserves
       order FIFO room
   * - g+1
     - ``disp_grant`` at the partition pin
   * - g+2
     - the partition loads its dispatch output register from the prefetch
       FIFO
   * - g+3
     - ``disp_valid`` and ``disp_data`` at the partition pin, through the
       request crossbar into the east output register
   * - g+4
     - ``engE_req_valid`` at the east pin, the port pushed into the order
       FIFO
   * - g+5
     - earliest ``engE_req_credit``, when the engine takes the request from
       its queue
   * - g+6
     - the credit registered at the scheduler
   * - g+7
     - the returned credit can be granted again

The scheduler follows the calendar rule of Interface, Dispatch and
scheduling. A calendar slot whose port is not eligible, or has already been
granted in that cycle, does not waste its grant. The grant passes to the
next eligible port in round-robin order, and the calendar pointer advances
by four every cycle whatever was granted. The scheduler counts per port the
admitted descriptors not yet granted, and per engine its credits and the
order FIFO room left after the grants in flight. Its own pipelining
therefore never grants a port more than it has admitted, nor an engine
without a credit.

Response path
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - response path
   * - 0
     - response at the east pins, captured in a free entry of the engine's
       response buffer together with its port from the order FIFO
   * - 1
     - allocation of at most one entry of each engine and at most one
       response for each port, registered as the engine's output stage
   * - 2
     - the chosen entry through the engine's six-way and the port's
       four-way selection, across the spine into the partition's response
       input register
   * - 3
     - reorder stage, the result written at its slot, or loaded past the
       SRAM into the host output register when its slot is the head
   * - 4
     - response at the host output

Each engine has a response buffer of six entries at the east end of the
spine, and no allocation logic lies between the engine pins and their
registers. The lowest free entry captures the response data directly and
so serves as the east input register, and the valid bit is registered
beside it. In the same cycle the order FIFO gives the port of the next
response from one of two prefetch registers, which hold its head and the
entry after it, and the port is written into the entry with the data. A
response at the pins always finds a free entry, because it holds one of
the engine's six credits.

In cycle 1 an allocation chooses at most one entry of each engine and
gives each port at most one response. The choice, an entry and a port for
each engine, is registered as the engine's output stage. In cycle 2 the
entry's data passes the engine's six-way selection and the port's four-way
selection to the partition. The entry is not overwritten before the end of
cycle 2. Any entry can leave, so a response never waits behind an entry
for another port.

Within an engine, on-time entries go first, then entries that hold their
port's head slot, then the rest, oldest first in each group. An entry is
on time when it was its port's head on arrival. An entry that was not its
port's head on arrival and whose slot directly follows that of a response
of its port in another engine, which arrived in the same cycle, records
that engine and entry as its predecessor. It can leave only once the
predecessor has left, and it becomes on time when the predecessor leaves on
time. A head has no predecessor, even when the port's youngest slot lies
just below it because every slot is in use.

The allocation has two rounds, and the first is settled in the cycle
before it is used. In that cycle each engine proposes its first entry that
can leave, ranked as the buffer will stand after the cycle's own
first-round release, and each port takes one proposal, an on-time or head
entry before the others and then by an engine order that rotates every
cycle. The winners are registered. In cycle 1 a winning proposal leaves if
its entry can still leave. A response that has just arrived as its port's
head takes its engine's place in the first round, unless the engine's
proposal is on time, and a proposal of another engine for the same port
stands back. An engine with no first-round release then takes its first
entry that can leave for a port that no first-round release took and whose
head response or head entry no other engine holds. It leaves every port
for which an engine before it in the rotating order holds such an entry.
This second round needs no arbitration between engines, and the first
engine in that order that holds such an entry always releases one, so the
allocation releases an entry whenever one can leave for a port that no
engine serves in the cycle. Cycle 1 therefore holds only the checks, the
second round and the choice. Each entry's on-time and waiting state is
updated from the registered releases, by engine and entry, at the start of
the next cycle, so no update follows the choice in its own cycle.

The partition reports its oldest awaited slot on ``rsp_head_slot``, which
trails the crossbar by about four cycles. The spine therefore keeps for
each port a chain slot, the slot after the last response that left in
order, and a response that matches either on arrival is the port's head.
Responses of one port that arrive in the same cycle stay in the buffer for
one cycle unless one of them is the head. A run of consecutive slots that
starts at the head then leaves one a cycle in slot order, so the partition
takes each of them past its SRAM. A response of the group whose slot does
not follow another's, such as a slot two after the head while the slot
between is still at its engine, waits for none of them and leaves as an
out-of-order response.

The proposals are ranked with the registered head match of the cycle
before, because ``rsp_head_slot`` arrives late from the partitions. An
entry that has just become its port's head therefore ranks as a head entry
one cycle later in the first round than in the second, and in that cycle a
proposal of another engine for its port stands back. A group of responses
that stays in the buffer is ranked as on time for the first round of the
next cycle, since only its first member can leave then. A rank that rests
on this loses a tie for a port to one that does not.

``rsp_valid`` and ``rsp_data`` leave the top with no further register, and
the partition registers them next to its pins. The spine returns
``engE_rsp_credit`` from a register as each entry is chosen.

Engines answer their own requests in order, so an order FIFO per engine
holds the port of each outstanding request. It is 256 entries deep, which is
eight ports times 128 slots shared among four engines. The partition checks
every echoed slot against its awaited slots. A response for a slot that is
not awaited is dropped and sets the port's slot error, and recovery is by
``rst_n``. A response at an engine whose order FIFO is empty is dropped and
counted in ``ENG_STRAY``. A response that finds no free entry, which an
engine that keeps to its credits never sends, is dropped and counted in
``ENG_STRAY`` as well.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - place
   * - AHB slave, ``hclk`` half of the bridge
     - ``hclk``
     - west end
   * - ``clk`` half of the bridge, configuration master, reset
       synchronizers
     - ``clk``
     - west end
   * - configuration bus (``cfg_*``) and reset tree
     - ``clk``
     - registered at the west end, run along the spine
   * - scheduler, calendar and top registers
     - ``clk``
     - east end
   * - request crossbar, east output registers, request credits
     - ``clk``
     - east end
   * - response buffers with their east input registers and output
       stages, allocation, order FIFOs, response crossbar
     - ``clk``
     - east end and the eastern part of the spine
   * - repeaters of the buses
     - ``clk``
     - spine and channels

The data of both crossbars crosses the spine with no register stage.
``disp_admit``, ``disp_valid``, ``disp_data`` and ``rsp_head_slot`` come
from partition output registers and are registered where the spine needs
them.
``disp_grant`` and every ``cfg_*`` signal leave the top from a register.

Credits and buffer depths
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - depth
     - derivation
   * - request credits per engine
     - 16
     - A credit taken at grant in cycle g can be granted again in g+7 when
       the engine takes the request at once. At one request a cycle per
       engine, 7 credits cover the loop and the other 9 cover 9 cycles of
       queue time in the engine.
   * - response buffer per engine
     - 6 entries
     - A response at the east pins in cycle t is captured in an entry and
       chosen in t+1 at the earliest, its credit is at the east pins in
       t+2, and the engine's next response on that credit is at the east
       pins by t+3. The loop is at most four cycles (t to t+3), so four
       entries keep one response a cycle flowing, and the other two hold
       responses whose port or engine output is taken.
   * - order FIFO per engine
     - 256 entries
     - 8 ports x 128 slots / 4 engines, so all eight ports can keep their
       full reorder depth in flight. An engine whose FIFO is full is not
       granted.
   * - admit queue per port
     - 64 entries
     - two 64x64 macros and the 64 x 7 slot array

Latency budgets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - limit
   * - policing decision, after the host input register
     - 5
     - 8
   * - in-order response, east pins to host output, no other response of
       the port
     - 4
     - 8
   * - in-order response, three older responses of the port in the same
       cycle
     - 7
     - 8
   * - drop notice, from the cycle the descriptor is taken to the host
       output
     - 8
     - 8

The decision is registered at the end of cycle 5, five cycles after the host
input register, which leaves three cycles to the limit.

The response bound follows from the allocation rules. A response is in
order when every older descriptor of its port has been taken by the host,
or has its response at the east pins in the same cycle (see Interface,
Latency). Such responses hold consecutive slots and arrive together, at
most four, one from each engine. The oldest holds the port's oldest
awaited slot. It is on time in cycle 1 when ``rsp_head_slot`` or the chain
slot named it in cycle 0, takes its engine's place in the first round and
its port ahead of every other entry. It leaves in cycle 1 and is at the
host output in cycle 4. Each later response of the group becomes on time
when the one before it leaves. It is proposed in that cycle, because the
proposals count the registered first-round choice as gone, and it leaves
in the next cycle. The fourth therefore leaves in cycle 4 and is at the
host output in cycle 7, and each of them passes the partition's SRAM. A
response that arrives with the group but does not continue its run of
slots, such as a slot two or three after the oldest while the slots between
are still at their engines, or the port's youngest slot beside the oldest
when every slot is in use, is the predecessor of none of them, so the count
holds with it.

Two cases add to this count. When neither names the oldest response in
cycle 0, the group stays in the buffer in cycle 1 and is ranked as on time
for the first round of cycle 2. The response before it was taken by the
host by cycle 0, so ``rsp_head_slot`` names it in cycle 1, the oldest
response is on time in cycle 2 and leaves then, and the fourth response
is at the host output in cycle 8. An older on-time entry of another port
in the same engine also goes first, and each such entry costs one cycle.
The count does not bound that case. The testbench asserts the limit on
every in-order response, and the worst of the 10,673 in its runs at 7f1eec8
is 8 cycles.

A drop notice takes its slot at S6 in cycle 6. When the slot is the head and
the host output register is free, the reorder stage loads the notice in
cycle 7, and it is at the host output in cycle 8. This path has no spare
cycle, so no register may be added between S5 and the host output register.

Memories
--------

All memories are 1R1W ASAP7 fakeregfile macros behind ``htb_sram_1r1w``,
with the project's own behavioural model because the kit's model has other
ports. The write mask is tied to all ones. Read data is valid in the cycle
after the read, and a read of a word written on the same edge returns the
old word. A 128x64 macro is 8.36 x 33.6 um and a 64x64 macro is
8.36 x 28.0 um. Both have their signal pins on the left edge on M4 and
obstructions on M1 to M4, so M5 crosses them.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per partition
     - word
     - group
   * - bucket configuration
     - ``fakeregfile_128x64``
     - 1
     - CIR, CBS, PIR, PBS and 8 check bits
     - A
   * - bucket state
     - ``fakeregfile_128x64``
     - 1
     - Tc, Tp, update time and 8 check bits
     - A
   * - counters
     - ``fakeregfile_128x64``
     - 1
     - green and dropped bytes
     - C
   * - admit queue
     - ``fakeregfile_64x64``
     - 2
     - descriptor bits [63:0] and [127:64]
     - C
   * - reorder data
     - ``fakeregfile_128x64``
     - 2
     - result bits [63:0] and [127:64]
     - B

That is seven macros a partition and 56 in all. The top holds no memory.

Floorplan
---------

Partition size
~~~~~~~~~~~~~~

A partition is square. Its core follows from the starting utilization of
54%, counted as standard-cell area plus macro area over the core::

    core = sqrt((A_cells + A_macros) / 0.54)

    A_macros = 5 x 8.36 x 33.6 + 2 x 8.36 x 28.0
             = 1,404.5 + 468.2 = 1,872.6 um2

``A_cells`` is the standard-cell area of the partition synthesis at
``REORDER_ENTRIES`` = 64, 3,605.0 um2 for its 27,625 standard cells, plus
337.6 um2 because the flow replaces each of the 4,631 flops by its larger
scan twin (SDFH) after synthesis. The side of the core is rounded up to a
whole number of rows, and a margin of 1.08 um on each side lies between the
core and the partition edge. ``make port-side`` derives the side from the
synthesis report::

    core = sqrt((3,920.4 + 1,872.6) / 0.54) = 103.6 um
         = 103.68 um in whole rows (384 rows of 0.27 um)
    side = 103.68 + 2 x 1.08 = 105.84 um

Here ``A_cells`` is that of the frozen netlist (27,253 cells, without the
policer's constant and repeated register bits). The utilization of that
core is 53.9%. The tallest macro group is
33.6 + 2 x 28.0 = 89.6 um, which fits inside it.

Die outline
~~~~~~~~~~~

The die is a 2:1 landscape rectangle. Two rows of four partitions lie on
either side of a horizontal spine of at least 24 um, with 10 um channels
between the partitions of a row and 4 um between each row and the die edge
for the buffers of the host ports. The outline was declared at RTL freeze
from the side *s* of 106.11 um that the netlist of that time gave::

    height = 4 + s + 24 + s + 4     = 2s + 32     = 244.22 um
    width  = 2 x height             = 4s + 64     = 488.44 um
    row    = 4s + 3 x 10            = 4s + 30     = 454.44 um

The height is rounded up to a whole number of rows, 244.35 um, which makes
the die 488.70 x 244.35 um, or 0.119 mm2. The floorplan script places the
partitions on a grid of 0.432 um (the M5 track pitch and the site width
together), which widens the channels to 10.10 um and the row to 454.73 um.
The width left beyond a row is about 34 um whatever the side. The east end
takes 23.6 um for the engine registers, response buffers and order FIFOs
next to the engine pins, and the west end takes 10.4 um for the AHB slave,
the bridge and the reset synchronizers next to their pins. These figures
are those printed by the top floorplan (``top-floorplan``) on the
partition abstract of 106.11 um. The outline stays as declared for the
partition of 105.84 um, whose rows leave a spine of 24.57 um and channels
of 10.37 um, with the east end from x 464.83 um.

The channel limit of 12 um applies between neighbouring partitions of a
row. The spine holds top logic and is not a channel.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - row
     - lower left corner (um)
     - orientation
   * - ``u_port0``
     - north
     - 10.368, 134.190
     - R0
   * - ``u_port1``
     - north
     - 126.576, 134.190
     - R0
   * - ``u_port2``
     - north
     - 242.784, 134.190
     - R0
   * - ``u_port3``
     - north
     - 358.992, 134.190
     - R0
   * - ``u_port4``
     - south
     - 10.368, 4.050
     - MX
   * - ``u_port5``
     - south
     - 126.576, 4.050
     - MX
   * - ``u_port6``
     - south
     - 242.784, 4.050
     - MX
   * - ``u_port7``
     - south
     - 358.992, 4.050
     - MX

The corners are those of the top floorplan on the 106.11 um partition
(the north row stands at y 134.460 um on the 105.84 um partition),
snapped to the placement grid by the floorplan script. The south row is
mirrored about the x axis so that its host pins face south. The spine runs
from y = 110.16 to 134.19 um between the west end (x below 10.37 um) and the
east end (x above 465.10 um).

Inside a partition
~~~~~~~~~~~~~~~~~~

A partition is described unmirrored, with its host edge north and its spine
edge south. In a core of 103.95 um a column holds at most two 128x64
macros with their keep-outs, or one 128x64 and two 64x64, so the seven
macros form three groups.

.. list-table::
   :header-rows: 1

   * - group
     - macros
     - place
     - orientation
   * - A
     - bucket configuration and bucket state, one column
     - against the west edge at the host end, where the policing pipeline
       starts
     - MY, pins facing east into the core
   * - B
     - two reorder data macros, one column
     - against the east edge, between the response pins and the host
       output
     - R0, pins facing west into the core
   * - C
     - counters and the admit queue pair
     - near the spine edge, either as an inner column or side by side, with
       its own pin channel
     - upright, with pins facing the core

Every macro stays upright, in R0, R180, MX or MY. R90 and the other turned
orientations are not used, and the floorplan check fails on them. Where
group C stands is decided at placement from congestion, within those
orientations. Each macro has a keep-out of 1 um, widened to 4 um on its pin
side for pin access and hold buffers *(estimate)*.

Host pins lie on the north edge, the request bits on the west half and the
response bits on the east half, each in bit order. The spine edge holds the
reset, configuration, ``port_id`` and scan pins on its western part, and the
dispatch and response pins, ``rsp_head_slot`` included, on its eastern
part. All partition pins are on M5. The clock pin is at the centre of the
partition on M5.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on M1 to M5. The top routes to M7 and crosses the
partitions on M6 and M7 only. M8 and M9 carry power. Every pin order is
written by the project's own scripts.

At the boundary of the east end the buses of all eight ports cross one
vertical line, 281 wires a port (``disp_*``, ``rsp_*`` and
``rsp_head_slot``), which is 2,248 wires. The 24 um spine gives about 875
horizontal tracks on M4 and M6. M6 above each row gives about 1,400 tracks
once the power straps are taken out *(estimate)*. About 440 of each row's
1,124 wires run in the spine and the rest on M6 above their own row, about
half of its tracks. Repeaters stand in the spine and the channels, so no
unbuffered run exceeds about 110 um.

Port budgets
------------

The top's port budgets are those of Budgets and targets below. They count
from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - top interface
     - outside the block
     - inside the block
   * - host ports
     - 420 ps
     - 1,176 - 420 - 28 = 728 ps
   * - engine ports
     - 590 ps
     - 1,176 - 590 - 28 = 558 ps
   * - AHB-Lite ports
     - 1,125 ps
     - 2,500 - 1,125 - 28 = 1,347 ps

A partition's budget follows from the top's. A host port gets the top's
420 ps plus the top's input or output buffer and its 4 um of wire, about
30 ps *(estimate)*. A spine-facing port gets the share of the cycle that
the spine leaves, set by the slowest spine path, the response crossbar in
cycle 2 of the response path.

.. list-table::
   :header-rows: 1

   * - response crossbar path
     - ps
   * - clock to output of the registered choice
     - 50
   * - six-way and four-way selection with their select buffers
     - 310 *(``top-synth`` netlist, no wires)*
   * - repeated wire across about 450 um of spine
     - 400
   * - partition pin to input register, with setup
     - 60
   * - setup uncertainty
     - 28
   * - skew and OCV between spine and partition registers
     - 88
   * - unused
     - 240
   * - cycle
     - 1,176

The 135-bit buses cross the spine with repeaters in one cycle. The
allocation that chooses each engine's response takes the cycle before, so
only the two selections stand before the wire. The top's share of a spine
path is 1,000 ps, and the partition keeps the other 176 ps. The request path
back to the east output register and every registered spine signal are
shorter.

.. list-table::
   :header-rows: 1

   * - partition ports
     - direction
     - budget
   * - ``host_req_tvalid``, ``host_req_tdata``, ``host_rsp_tready``
     - in
     - 450 ps *(estimate)*
   * - ``host_req_tready``, ``host_rsp_tvalid``, ``host_rsp_tdata``,
       ``host_rsp_tuser``
     - out
     - 450 ps *(estimate)*
   * - ``rst_n``, ``disp_grant``, ``rsp_valid``, ``rsp_data``,
       ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
       ``port_id``
     - in
     - 1,000 ps
   * - ``disp_admit``, ``disp_valid``, ``disp_data``, ``rsp_head_slot``,
       ``cfg_done``, ``cfg_rdata``, ``init_done``
     - out
     - 1,000 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4.0 ns of 10 ns, in ``shift`` only

Every functional partition port is registered next to its pin, so each
partition's share holds one buffer and one register.

The top is timed against the partition's view, which knows only the
partition's own paths, so the top's flow also holds each partition input
to the window that the partition's constraints give it. At global route it
measures every partition input at the slow corner against its copy's mean
register arrival. An input that arrives less than 5 ps after its window
opens gets a minimum delay that the stage's hold repair meets with delay
cells; the cells on the latest path from a top port to an input that
arrives less than 30 ps before its window closes take a faster threshold
voltage or the next size after that repair, as long as the input's hold
slack and its window's start hold. Paths from spine registers are not
sized, since they reach the partitions through the shared response and
dispatch multiplexers. ``clk``, ``port_id``,
``scan_en``, ``scan_in`` and ``scan_out`` are not registered, and
``scan_en`` is constant in both modes. The scan ports get 4.0 ns at both
levels, since the top's wire to a partition scan pin is short against the
remaining 6 ns.

Clock distribution
------------------

The ``clk`` pin is at the southwest corner, next to the package's clock
ball and the PLL. A buffered trunk on M7 and M6, at double width and
spacing, runs north through the west end and then east along the middle of
the spine to the root of the H-tree. The root lies at the centre of the
partition array, where the middle channel meets the spine, so that every
tap is the same distance from it.

.. list-table::
   :header-rows: 1

   * - part
     - from, to (um)
     - length
   * - trunk
     - clock pin to the root at 231.7, 119.2
     - about 351 um
   * - level 1, in the spine
     - root to 118.5, 119.2 and 344.9, 119.2
     - 113.2 um
   * - level 2, in the channels between the two partitions of each pair
     - to y = 182.8 and 55.6
     - 63.6 um
   * - level 3, on M6 over the partitions
     - to the partition centres at x = 61.9, 175.1, 288.3 and 401.5
     - 56.6 um
   * - spine legs
     - from each level 1 end to the spine taps of its two columns
     - sized by the script

Coordinates follow the placement above. Each partition leg is
113.2 + 63.6 + 56.6 = 233.4 um. The last top buffers of a leg stand in the
channel between the two partitions of a pair and drive the level 3 wires to
both clock pins. Each end of level 1 also drives a spine leg, a buffer on
the spine that feeds the spine taps of its two partition columns. The leg's
buffer is sized until its taps arrive in the middle of the partition taps.
Each column has two spine taps, one for its clock gates and one for its
free registers. The tap nets and every gated net get their own tree, and
the taps are sized so that the column's registers arrive with the
partitions' mean register arrival. A column tap still early at the
smallest size, and an early clock gate, get BUFx2 delay cells, as long as
no register of the gate passes 590 ps. A clock gate whose registers span
more than 200 um is cloned for each group of registers within 100 um, and
each gate tree's root buffer is placed at its gate. A leaf net whose
registers span more than 30 um, number more than 24 or lie beyond 25 um of
its driver is split: each further group of registers gets a buffer of the
driver's cell beside the driver, on the driver's input net, since the leaf
nets are routed as signals on M2 to M7 and a far register at the end of a
shared leaf wire breaks the clock slew limit. One spine tap
for the whole spine was tried first and gave 1.1 ns of insertion, since the
spine's registers span its full length and the builder padded the free
branches against the gated ones.

The H-tree is a script that reads the partition placements, builds and
places its buffers, and reports the tap arrivals at the slow and fast
corners. SRAM clock pins are hung on the register tree after it is built.
``hclk`` has its own small tree at the west end.

.. list-table::
   :header-rows: 1

   * - insertion delay
     - allocation
   * - trunk, about 351 um
     - 190 ps *(estimate)*
   * - H-tree leg, 233.4 um
     - 127 ps *(estimate)*
   * - tree below the tap, clock gate included
     - 250 ps *(estimate)*
   * - margin
     - 33 ps
   * - clock pin to register
     - 600 ps

The skew of 100 ps over both levels is shared as 20 ps of tap arrival
spread, 60 ps within each tree below a tap and 20 ps between the mean
insertions of the spine tree and a partition tree.

Hold between subtrees is met with OCV on their unshared branches. The
trunk is common to every register, so common path pessimism removal takes
its derate back. With the root at the centre, the unshared part of a path
between a partition and the spine is the leg and the tree below the tap,
about 377 ps. The 5% early and late derates cost about 38 ps on it, which
such a path needs on top of the 8 ps hold uncertainty and the skew between
its registers. The paths across the spine are long and repeated, and the
shorter ones get hold buffers at their spine end.

Power grid
----------

Power estimate
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - power
   * - 40 macros of 128x64 at 1.8 mW
     - 72.0 mW
   * - 16 macros of 64x64 at 1.1 mW
     - 17.6 mW
   * - logic and clock, 197,000 cells at 0.6 to 1.1 uW a cell at 850 MHz
     - 118 to 217 mW *(estimate)*
   * - total
     - 208 to 306 mW *(estimate)*

Over a die of 0.114 mm2 this is 1.8 to 2.7 W/mm2 *(estimate)*. The grid is
sized at 3 W/mm2, which at the 0.70 V of the typical corner is
J = 4.3 A/mm2. The partitions are denser than the die, up to about
3.8 W/mm2 at the high end *(estimate)*. The ``signoff`` power and IR checks
replace these figures with the power of the workload run.

IR-drop budget
~~~~~~~~~~~~~~

The static drop limit of 3% per rail is shared between the levels, since
their drops add. A partition gets 1.0% (7 mV) and the top 2.0% (14 mV).

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch of each net
     - level
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - two rows
     - partition and top
   * - M5
     - straps, supply pins of the partition
     - 0.12 um
     - 2.16 um
     - partition, and the top in its own area
   * - M6, M7
     - straps, over the partitions too
     - 0.288 um
     - 10 um
     - top
   * - M8, M9
     - mesh, bumps land on M9
     - 2.0 um
     - 10 um
     - top

Bumps of each net form a square array of 50 um pitch, the two nets offset by
half a pitch in both directions, which gives about 45 bumps of each net over
the die. Each bump then feeds 50 x 50 um, J x p^2 = 10.7 mA at 3 W/mm2.

ASAP7 has no sheet resistance for M8 and M9 in its technology LEF, and the
``signoff`` IR check takes about 0.4 ohm per square for both. Straps of
width *w* every *d* give an effective sheet resistance of
R = 0.4 x d / w. For a uniform load fed at a square array of points, with
straps at a fifth of the bump pitch, the largest drop on the mesh is about
0.36 x J x R x p^2. With 1.2% (8.4 mV) of the top's share allowed for the
mesh::

    R  <= 8.4 mV / (0.36 x 4.3e-6 A/um2 x 2,500 um2) = 2.17 ohm/sq
    w/d >= 0.4 / 2.17 = 0.18

M8 allows straps of at most 2.0 um. Straps of 2.0 um every 10 um
(w/d = 0.2) give
R = 2.0 ohm/sq and a mesh drop of 7.7 mV, 1.1%. The M6 and M7 straps carry
current only between neighbouring crossings 10 um apart and drop about
1.5 mV, and the vias about 1 mV, which brings the top to about 10 mV, 1.5%
*(estimate)*. Over a partition at 3.8 W/mm2 the same grid drops about
13 mV, 1.9%, inside the top's 2.0%. Inside a partition the rails run 2.16 um
between M5 straps and the M5 straps are tied to M6 every 10 um, which keeps
its own drop well below 1.0%. The bump positions are written from the die
outline by a script and given to ``signoff`` as ``power.sources`` on M9.

The top's rows start 1.08 um from each partition, and the grid keeps its M5
straps 0.54 um from a partition (the macro grid's halo). With a halo equal
to the row gap the straps ended on the first rail beside each partition
row, which then had vias only in the channels, and the first routed top
dropped 94 mV (13%) on the spine's south VSS rail.

Test
----

Every functional flop is a scan flop. Clock gates take ``scan_en`` as their
test enable, so every gated register shifts. Chains are stitched in
placement order by an OpenROAD database script, since ``scan_replace`` does
not work with the ASAP7 scan flops. SDFH has only a QN output, so each chain
inverts at every flop and the stitching reports each chain's inversion
count. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in``, ``scan_out`` bits
     - clock
     - length
   * - four in each partition, chain *k* of port *N*
     - 4N + k (0 to 31)
     - ``clk``
     - about 1,160 flops, of the 4,631 in the partition synthesis
   * - nine at the top
     - 32 to 40
     - ``clk``
     - at most 1,000, about 930
   * - one at the top
     - 41
     - ``hclk``
     - about 130

Each partition chain goes to its own pair of top scan ports, and the top's
own flops form chains of one clock domain each, of at most 1,000 flops.
That gives 8 x 4 + 10 = 42 scan ports each way. Nine ``clk`` chains hold
up to 9,000 flops, and the top synthesis has about 8,360 in the ``clk``
domain and 130 in the ``hclk`` domain.

The clock stage clocks a free spine register from the tap of the partition
column nearest to its clock pin, and a clock gate with all its registers
from the column nearest the middle of those registers (see Clock
distribution). A gate whose registers spread over more than 200 um is
cloned once for each cluster of its registers, by a rule that the stitching
shares. The top's ``clk`` flops are therefore ordered by that column first;
within a column, the flops of one cluster, and all free flops, follow each
other, clusters in the order of their centres and flops by location within
a cluster. They are then cut into the nine chains of equal length.

Every register on another clock net than the one before it in its chain
sits on another subtree, whose arrival differs by up to the spine's skew,
and the shift path between them has no logic to cover it (at placement
estimates one such path, between the gates of two order-FIFO rows, missed
hold by 183 ps at FF after repair). Once every register hangs on its tap,
gate or gate clone, the clock stage walks each top chain from its
``scan_in`` port and puts a lockup latch (a DLL cell, transparent while its
clock is low) before every register whose clock net differs from the one
before it. The latch takes the launching register's clock net and is placed
beside it, so that it hangs on the launching subtree. The capturing flop
then sees the bit change half a shift cycle after the launching edge, far
more than the skew between two subtrees. The latches add no shift cycle.
On the placed database of the earlier pass the ordering gives 181 latches
over the nine ``clk`` chains and none in the ``hclk`` chain.

Detailed placement moves a register by up to about 3 um, which would carry
some registers into the next column after the chains are stitched. Before
stitching, every free register or gated group whose column position lies
within 5 um of the middle between two columns is therefore moved 5 um
further from it. A register in a channel between two partitions is pushed
back to the channel's edge, about 1.3 um from the middle.

``scan_en`` reaches every scan flop's SE pin, 8,936 of them at the top.
Both SDCs hold it by case analysis, so the flow's port buffering leaves it
out, and ``repair_design`` does not buffer a net that a port drives. The
clock stage therefore puts a buffer beside the port, moves every SE load
onto its output and then runs ``repair_design`` with ``scan_en`` free,
which builds the enable's tree. The first routed top, built without that
buffer, had SE slews of about 1.2 us.

Budgets and targets
-------------------

.. list-table::
   :header-rows: 1

   * - item
     - target
     - judged by
   * - setup
     - SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty
     - ``signoff`` timing at both levels, flat timing script
   * - hold
     - SS and FF, 8 ps uncertainty, OCV on unshared clock branches
     - ``signoff`` timing, flat timing script
   * - host ports
     - 420 ps in and out
     - ``signoff`` sdc and timing at the top
   * - engine ports
     - 590 ps in and out
     - ``signoff`` sdc and timing at the top
   * - AHB-Lite ports
     - 1,125 ps in and out of 2.5 ns
     - ``signoff`` sdc and timing at the top
   * - tap arrival spread
     - 20 ps or less at SS and FF
     - H-tree tap report
   * - skew over both levels
     - 100 ps or less
     - flat timing script
   * - insertion delay from the ``clk`` pin
     - 600 ps or less
     - flat timing script
   * - static IR drop
     - 1.0% partition, 2.0% top
     - ``signoff`` ir
   * - hold buffers
     - under 10% of cell area
     - own target script
   * - SLVT cells
     - 25% of cells at most
     - own target script
   * - starting utilization
     - 54% in the partitions
     - placed-design check ``port-check``
   * - channels
     - 12 um at most between partitions of a row
     - top floorplan script (``top-floorplan``)
   * - latency
     - decision 8 cycles, response 8 cycles
     - testbench assertions on every descriptor
   * - throughput
     - 8 policed, 4 dispatched and 4 responses a cycle
     - testbench figures of the ``workload`` run

Verification plan
-----------------

Interface and a Python reference model come before the RTL. The engine
protocol and the policing pipeline are model-checked in Murphi before their
RTL is written, at the smallest sizes at which requests collide. The
self-checking SystemVerilog testbench is written from Interface
independently of the RTL. Its runs are selected by ``+test`` (and
``+seed``) and are all run by ``make bench`` through ``signoff``. A
``+test`` value may list several tests, separated by commas, which run one
after another, each from its own power-up.

.. list-table::
   :header-rows: 1

   * - run or check
     - covers
   * - ``workload``
     - sustained traffic on all eight ports, printing
       ``FIGURE policed_per_cycle``, ``FIGURE dispatched_per_cycle`` and
       ``FIGURE responses_per_cycle``, and the activity for power
   * - ``random`` (``+seed=1``)
     - random traffic with backpressure at hosts and engines, random engine
       delays, and register accesses back to back among the descriptors
   * - ``stress`` (``+seed=2``)
     - the same with larger descriptors, longer host stalls and spaced
       register accesses
   * - ``hazard``
     - same-class descriptors at distances 1 to 7, counter reads and class
       writes placed in a full-rate stream, drop notices against their bound
   * - ``limits``
     - empty and full buckets, extreme rates and sizes, aggregate extremes,
       pairs at the edge of the rule, idle times past the wrap of the time
       counter
   * - ``ecc``
     - single and double errors in state and configuration words by raw
       writes, found by reads and by descriptors, write-back, counts, a raw
       write in a busy stream, a corrected word against a newer write
   * - ``full``
     - full admit queues, every reorder slot in use, heavy backpressure on
       both sides, ports whose host takes no response while others pass
   * - ``calendar``
     - four busy ports against idle ones, calendars with repeated ports,
       engines short of credits, ports leaving and rejoining the eligible
       set
   * - ``crossbar``
     - several engines answering one port in one cycle, responses out of
       order across engines, stray responses at each engine, slots not
       awaited, the oldest awaited slot behind held responses (also across
       the slot wrap) with its credit two cycles after the response,
       ``ENG_STRAY`` saturation after 65,535 strays, recovery by ``rst_n``
   * - ``same_arrival`` (with ``crossbar``)
     - a port's oldest awaited slot arriving with the slot two or three
       after it while the slots between are still at their engines, at
       every delay pair of those slots from 2 to 7 cycles and every engine
       phase, with the 8-cycle bound an error
   * - ``full_window`` (with ``full``)
     - every reorder slot of a port in use, its oldest awaited and youngest
       slots arriving together, also behind a pair of another port's
       responses on the head's engine
   * - ``stray_burst`` (with ``ahb``)
     - strays of several engines in the same and in consecutive cycles,
       within and beyond their credits, counted exactly in ``ENG_STRAY``
   * - ``reset``
     - ``rst_n`` alone in mid-traffic and during a register write, the
       initialization pass (``eng_rst_n`` no sooner than 128 cycles after
       ``rst_n``, a reset in mid-pass), a pulse of ``rst_n`` shorter than a
       cycle, engine inputs while ``eng_rst_n`` is low,
       responses held in the engines and buffers, a descriptor and an
       access in the first cycle after the reset
   * - ``hreset``
     - ``hresetn`` alone at several points of an access while host traffic
       goes on, a cut broadcast write, an access in the first cycle after
       the reset
   * - ``status_hreset`` (with ``hreset``)
     - ``STATUS`` bit 1 across ``hresetn`` alone, set and cleared, and set
       again by ``rst_n``
   * - ``ahb``
     - the register map, every ERROR case, sizes and alignment, the
       broadcast window, IDLE and BUSY transfers, a broadcast write while
       every port takes a descriptor each cycle
   * - Murphi ``engine_protocol`` (``make model``)
     - grants, credits, order FIFOs, response buffers, reorder, resets and
       deadlock
   * - Murphi ``policer_pipeline`` (``make model``)
     - S1 to S6 cycle by cycle with the state, counter and configuration
       bypasses, the wrap age and the raw write drain
   * - ``make model-counterexamples``
     - each model with one design choice turned off (``WIRE_GUARD``,
       ``CAP_TEST``, ``USE_AGE``, ``CONFIG_BYPASS_DISTANCE_1``) must fail
   * - ``tests/test_model.py`` (``make pytest``)
     - the reference model against worked cases of Interface
   * - ``port-check``
     - constraints that match nothing, unconstrained endpoints, macros,
       supplies, utilization, keep-outs, pin sides, routing layers and scan
       chains of the placed partition
   * - ``port-early``, ``top-early``
     - ``signoff`` early checks of each level's constraints
   * - ``port-timing``, ``top-timing``
     - setup of the placed level at the slow corner
   * - scan shift simulation
     - every chain shifted end to end in ``shift``
   * - four-state simulation
     - no control output unknown after reset (Icarus)
   * - flat timing script
     - setup and hold across both levels with extracted parasitics, skew
       and insertion delay
   * - ``signoff``
     - bench, coverage, mutants, gate-level simulation, equivalence,
       crossings, timing in both modes at SS and FF, layout, IR drop, DRC
       and LVS at each level

The testbench asserts the decision, response and drop notice bounds on every
descriptor. Each counterexample from a Murphi model becomes a testbench
case. CI runs ``make test``: the reference model tests, ``signoff`` with
lock, design and bench, the partition flow through placement,
``port-check`` and ``port-early``.
