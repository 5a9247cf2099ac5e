Interface
=========

Albacete-HTB connects eight host NPUs to four lookup engines. This chapter
gives every port and register of the block as seen from outside, with the
outcome wherever two requests meet on one address or resource. All times
are in cycles of ``clk`` unless ``hclk`` is named. A cycle number *n* at a
port means the clock edge that ends cycle *n* samples it.

Top ports
---------

*N* is the host port (0 to 7) and *E* the engine (0 to 3).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low
   * - ``hostN_req_tvalid``, ``hostN_req_tready``, ``hostN_req_tdata``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - AXI4-Stream request descriptors
   * - ``hostN_rsp_tvalid``, ``hostN_rsp_tready``, ``hostN_rsp_tdata``, ``hostN_rsp_tuser``
     - out, in, out, out
     - 1, 1, 128, 2
     - ``clk``
     - AXI4-Stream responses, in request order
   * - ``engE_req_valid``, ``engE_req_data``
     - out
     - 1, 135
     - ``clk``
     - engine request
   * - ``engE_req_credit``
     - in
     - 1
     - ``clk``
     - one request credit returned per cycle high
   * - ``engE_rsp_valid``, ``engE_rsp_data``
     - in
     - 1, 135
     - ``clk``
     - engine response
   * - ``engE_rsp_credit``
     - out
     - 1
     - ``clk``
     - one response credit returned per cycle high
   * - ``eng_rst_n``
     - out
     - 1
     - ``clk``
     - engine reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - ``hclk`` domain reset, active low
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 16, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 42, 42
     - ``clk`` or ``hclk``
     - scan chains; ``scan_out`` is 0 in the RTL

Field formats
-------------

Request descriptor (``hostN_req_tdata``). Bits not listed are opaque and
reach the engine unchanged.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[6:0]``
     - class
     - tenant class, 0 to 127
   * - ``[19:8]``
     - bytes
     - size charged to the buckets, 0 to 4,095 bytes

Host response (``hostN_rsp_tdata``, ``hostN_rsp_tuser``).

.. list-table::
   :header-rows: 1

   * - ``tuser``
     - meaning
     - ``tdata``
   * - ``2'b00``
     - result
     - the engine's result, bits [127:0] of its response
   * - ``2'b01``
     - dropped by the class marker (red)
     - zero
   * - ``2'b10``
     - dropped by the aggregate bucket
     - zero

``2'b11`` is never sent.

Engine request (``engE_req_data``): ``[134:128]`` reorder slot, ``[127:0]``
the descriptor as received. Engine response (``engE_rsp_data``):
``[134:128]`` the slot of the request being answered, ``[127:0]`` the result.

Host request port
-----------------

A descriptor is taken on a cycle in which ``hostN_req_tvalid`` and
``hostN_req_tready`` are both high. Each port can take one descriptor a
cycle. ``hostN_req_tready`` is low while any of the following holds, and
high otherwise:

- the ``clk`` domain is in reset or in the initialization pass;
- the port's reorder slots are all in use, counting descriptors still in
  the policing pipeline;
- the port's admit queue (64 entries) could be full, counting descriptors
  still in the policing pipeline;
- a configuration access takes the pipeline slot (one cycle per class
  access), or a raw write drains the pipeline (see below).

``hostN_req_tready`` does not depend on ``hostN_req_tvalid``.

Policing
--------

Each port holds 128 classes. Each class has a two-rate three-color marker in
color-blind mode: a committed bucket (rate CIR, burst CBS, tokens Tc) and a
peak bucket (rate PIR, burst PBS, tokens Tp). The port also has one
aggregate bucket (rate AR, burst AB, tokens Ta).

Tokens count sixteenths of a byte. A rate is in tokens per cycle (0 to
4,095, that is 0 to 255.94 bytes a cycle). A burst is in bytes (0 to
65,535) and a bucket holds at most 16 times its burst in tokens. A
descriptor of *B* bytes needs 16 *B* tokens.

Each descriptor is policed in this order:

1. Both class buckets are refilled for the cycles since the class was last
   updated, each to at most its burst.
2. The color is red if Tp < 16 *B*, yellow if Tp >= 16 *B* and
   Tc < 16 *B*, and green otherwise.
3. The aggregate bucket, refilled every cycle by AR up to its burst, is
   tested in the same cycle: the descriptor is admitted when it is green
   or yellow and Ta >= 16 *B*.
4. An admitted descriptor takes 16 *B* tokens from Tp, from Tc when green,
   and from Ta. A dropped descriptor takes nothing.
5. The class's green byte counter adds *B* when the descriptor is admitted
   green. The dropped byte counter adds *B* when it is dropped. Yellow
   admitted descriptors are counted in neither.

Descriptors of one port are policed strictly in the order taken. A
descriptor sees every update made by the descriptors ahead of it, whatever
their distance in the pipeline, so two descriptors of one class taken in
consecutive cycles give exactly the result of policing them one after the
other, one cycle apart. The aggregate bucket refills by AR in every cycle,
whether or not a descriptor is policed in it.

The policing decision is registered five cycles after the host input
register, and the bound is eight.

Time and wrap
~~~~~~~~~~~~~

Each port has a 16-bit time counter that is 0 in the first cycle of the
initialization pass, counts ``clk`` cycles and wraps. A class's state
records the time of its last update, so the elapsed time is known modulo
65,536. Each class also has a two-bit age, the number of times bit 15 of
the time counter has changed since the stored time, saturating at 2. When
the age is 2 the class has been idle for more than 32,768 cycles, and both
its buckets are refilled to their bursts without computing the elapsed
time.

That is exact only if a bucket fills completely within 32,768 cycles, so
every rate and burst pair must satisfy burst <= rate x 2,048 (bytes and
tokens per cycle). A zero rate allows only a zero burst. The slowest rate
that can carry the largest burst of 65,535 bytes is 32 tokens (2 bytes) a
cycle. A write that breaks the rule is refused with an AHB ERROR response
and changes nothing.

Configuration writes and buckets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of a class's committed pair (``CLASS_C``) sets Tc to the new burst.
A write of the peak pair (``CLASS_P``) sets Tp to the new burst. A class
access takes one pipeline slot, in order with the port's descriptors:
descriptors taken before it are policed with the old setting, and
descriptors taken after it with the new one, whatever their class and
distance.

A write of ``AGG_CFG`` takes no pipeline slot and does not hold
``tready`` low. It takes effect between two consecutive policing decisions
of the port. Every descriptor decided before that point is tested against
the old AR, AB and Ta. Every descriptor decided after it is tested against
the new AR and AB, and the first of them finds Ta equal to the new burst,
whatever the descriptors before the point took. The point lies after the
AHB transfer starts and before its OKAY response, so a descriptor taken
after the OKAY response always sees the new setting. Which of the
descriptors in flight during the write see it is not defined.

After every ``rst_n``, every class has zero rates and bursts, zero tokens
and zero counters, and the aggregate bucket has zero rate, burst and
tokens. Every descriptor of one byte or more is therefore dropped by its
class until software writes a configuration.

Error correction
~~~~~~~~~~~~~~~~

The configuration and state words of each class are stored with a SEC-DED
code (56 data bits, 8 check bits, see *Stored words*). The counters are
not protected.

- A single-bit error is corrected. The corrected word is used and written
  back, and ``ECC_SINGLE`` counts it.
- A double-bit error in a configuration word sets that class's
  configuration to zero rates and bursts. A double-bit error in a state
  word sets both buckets to zero tokens at the current time. The access
  that found the error uses the rewritten word, which is written back with
  valid check bits, and ``ECC_DOUBLE`` counts it.
- A word that is superseded by a newer update still in the pipeline is
  not used, and its errors are neither corrected nor counted, because the
  newer write replaces it.

A configuration write to a class never loses to an older word: a single-bit
error corrected in a word read before the write is not written back over
the new setting.

A raw state write (``STATE_HI``) or raw configuration write
(``RAW_CONFIG_HI``) stores 64 bits, check bits included, exactly as given.
The port first holds ``tready`` low until its policing pipeline is empty,
writes the word, and holds ``tready`` low for two more cycles, so that the
next access of that class reads the raw word from memory. A raw word is
not checked against the rule of *Time and wrap*.

A raw state write also sets the age of the class from bit 15 of the written
time, which is bit 55 of the word as written, so an error injected in that
bit reaches the age too. The age becomes 0 when that bit equals bit 15 of
the time counter and 1 otherwise, and then advances at each change of bit
15 as usual. This is the age of a word written when the counter last held
that time, except when the written time is ahead of the counter within the
same half of its range (bit 15 equal and bits [14:0] greater). The age is
then 0 although the counter last held that time more than 32,768 cycles
earlier. Until the counter reaches the written time, an access refills the
class for more than 32,768 cycles, and after that only for the cycles since
the counter passed it. Software that needs a known refill therefore writes
a time at or shortly before the present one, such as the time field of a
``STATE_HI`` read made just before.

A raw configuration write leaves the state word and the age as they are.
Unlike a ``CLASS_C`` or ``CLASS_P`` write it does not set the tokens to the
new bursts, so the next access refills the stored tokens at the new rates,
up to the new bursts.

Reorder and host responses
--------------------------

Every descriptor, admitted or dropped, takes the port's next reorder slot
when it is policed. The port has ``REORDER_ENTRIES`` slots (64), numbered
from 0 and used in turn. The host sees exactly one response for each
descriptor, in the order the descriptors were taken: the engine's result
for an admitted descriptor and a drop notice for a dropped one.

``hostN_rsp_tvalid``, once high, stays high with ``tdata`` and ``tuser``
unchanged until ``hostN_rsp_tready`` is high. A slot is freed when its
response is taken by the host.

Latency
~~~~~~~

A response is *in order* when, in the cycle its engine response is at the
east pins, every older descriptor of the same port has been taken by the
host in that cycle or earlier, except descriptors whose responses reach the
east pins in that same cycle. With ``hostN_rsp_tready`` held high, an
in-order response is at the host output at most 8 cycles after its cycle at
the east pins. The path is four cycles: the east input register, the
engine's output stage, the response crossbar into the partition's input
register, and the reorder stage into the host output register. Up to three
older responses of the same port from other engines can arrive in the same
cycle, and they leave one a cycle in slot order.

A drop notice for a descriptor taken in cycle *t*, whose older descriptors
have all been taken by the host by cycle *t* + 7, appears at the host
output at most 8 cycles after *t*, with ``tready`` held high.

Dispatch and scheduling
-----------------------

An admitted descriptor waits in its port's admit queue (64 entries) until
the calendar scheduler grants the port. Each grant sends the port's oldest
admitted descriptor to one engine with its reorder slot.

The scheduler holds 64 calendar slots, each naming a port (``CAL_SLOT``).
A ``CAL_SLOT`` write applies to every grant made after its OKAY response.
Which grants during the transfer see it is free.
A port is eligible while it has admitted descriptors not yet granted. An
engine is eligible while it holds a request credit and its order FIFO can
take another entry. Each cycle the scheduler makes up to four grants, one
per eligible engine at most, as follows:

1. The four calendar slots from the calendar pointer onward are examined
   in order. Each names a port. A named port that is eligible and not yet
   granted in this cycle is granted.
2. Grants left over go to the other eligible ports not yet granted in this
   cycle, in round-robin order starting one port after the last port that
   received a leftover grant.
3. Engines are assigned to the grants in round-robin order, starting one
   engine after the last engine assigned, and the *k*-th grant of the
   cycle (calendar grants in slot order, then leftover grants) takes the
   *k*-th of these engines.
4. The calendar pointer advances by four (modulo 64) every cycle.

A port therefore takes at most one grant a cycle. Four ports with admitted
descriptors receive four grants when four engines are eligible, once the
scheduler has counted those descriptors as given below. The calendar
decides who goes first when engines are scarce. After reset, slot *s*
names port *s* mod 8, leftover grants start at port 0 and engines at
engine 0. The calendar pointer's starting slot is free.

The scheduler counts an admitted descriptor from the ninth cycle after the
cycle in which the host input takes it, and from then on the descriptor
makes its port eligible. A grant made in cycle *g* is at the engine's
request pins in cycle *g* + 4. A descriptor taken in cycle 0 on an idle
port, while an engine is eligible, is therefore at the request pins in
cycle 13. The ``calendar`` run measures 13 cycles for every isolated
descriptor.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - descriptor taken at the host pins
   * - 1 to 5
     - policing, decision registered at the end of cycle 5
   * - 6
     - descriptor written into the admit queue, admission registered at
       the partition output (``disp_admit``)
   * - 7
     - admission across the spine into the scheduler's input register
   * - 8
     - admission added to the port's count, eligibility registered
   * - 9
     - grant made, registered to the partition (``disp_grant``)
   * - 10
     - grant at the partition, registered next to its pin
   * - 11
     - descriptor loaded from the prefetch into the partition's dispatch
       register
   * - 12
     - descriptor through the request crossbar into the east output
       register
   * - 13
     - ``engE_req_valid`` and ``engE_req_data`` at the east pins

A request credit returned on ``engE_req_credit`` in cycle *c* is
registered in cycle *c* + 1 and counts for a grant in cycle *c* + 2, so the
request that uses it is at the pins in cycle *c* + 6 at the earliest.

In every cycle the named ports are granted before any leftover grant. A
port that no calendar slot names is therefore granted only in cycles in
which the four slots examined name fewer eligible ports than there are
eligible engines. It can starve while the named ports keep every engine
busy.

A port admits nothing while all of its ``REORDER_ENTRIES`` reorder slots
are in use, and a slot stays in use from the cycle its descriptor is taken
until the host takes its response. When the engines or the host are slow, a
port can therefore run out of admitted descriptors not yet granted while its
calendar slots come round. It is then not eligible, and the grants of those
slots go to other ports as leftovers. A port with a response time of *L*
cycles, from taking a descriptor to the host taking its response, is
granted at most ``REORDER_ENTRIES`` / *L* times a cycle on average,
whatever its share of the calendar.

Engine interface rules
----------------------

These rules are required of the engines.

.. list-table::
   :header-rows: 1

   * - rule
     - value
   * - request queue in each engine
     - 16 entries or more
   * - request credits held by the block after ``eng_rst_n`` rises
     - 16; no credit pulse is sent at start
   * - ``engE_req_credit``
     - high for one cycle for each request the engine removes from its
       queue, never for a request it has not received; the block does not
       check this, and a credit beyond 16 is not defined
   * - response credits held by the engine after ``eng_rst_n`` rises
     - 6; the block sends no credit pulse at start
   * - ``engE_rsp_credit``
     - high for one cycle for each entry freed in the engine's response
       buffer at the top
   * - credit use
     - an engine with a response ready sends it at the latest in the cycle
       after the credit arrives
   * - order
     - each engine answers its own requests in the order received and
       echoes the slot
   * - reset
     - the engine is in reset while ``eng_rst_n`` is low

Each engine's response buffer at the top holds six entries. A response for
an engine with no request outstanding is dropped and counted in
``ENG_STRAY``. A response whose echoed slot is not awaiting a response at
its port is dropped, sets the port's slot error and is counted in
``SLOT_ERRORS``. Recovery from either is by ``rst_n``. Every ``engE_*``
input is ignored while ``eng_rst_n`` is low.

Any of the six entries of a response buffer can leave, so a response never
waits behind an entry for another port. Each engine releases at most one
response a cycle, and each port takes at most one. The response that holds
a port's oldest awaited slot goes ahead of the other responses for that
port, and so do the responses for the next slots of the port that arrived
in the same cycle, one a cycle in slot order. Between other responses the
order is free, and the host receives every response in request order
whatever it is.

AHB-Lite slave
--------------

The slave answers 32-bit accesses (``ahb_hsize`` = 2) at word-aligned
addresses. Every transfer has at least one wait state, since it crosses into
the ``clk`` domain. An ERROR response takes two cycles with
``ahb_hresp`` high, as AHB-Lite requires. IDLE and BUSY transfers get a
zero-wait OKAY response. The following get an ERROR response and have no
effect:

- any address not in the register map, a write to a read-only register and
  any read of the broadcast window;
- any size other than a word, and any unaligned address;
- a rate and burst pair that breaks the rule under *Time and wrap*, or a
  nonzero value in bits [31:28] of such a pair;
- any access except ``STATUS`` while the ``clk`` domain is in reset or in
  its initialization pass, as seen through a synchronized status
  (``STATUS`` bit 0), which follows the ``clk`` domain by up to three
  ``clk`` and four ``hclk`` cycles.

Register map
~~~~~~~~~~~~

Port *N*'s registers are at ``N * 0x1000`` plus the offset. A write at
``0x9000`` plus an offset is made in all eight ports and completes when all
eight have. The top's registers are at ``0x8000`` onward. *c* is the class.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - ``0x000 + 8c``
     - ``CLASS_C``
     - RW
     - [15:0] CBS in bytes, [27:16] CIR in tokens a cycle
   * - ``0x004 + 8c``
     - ``CLASS_P``
     - RW
     - [15:0] PBS in bytes, [27:16] PIR in tokens a cycle
   * - ``0x400 + 8c``
     - ``STATE_LO``
     - RW
     - read: bits [31:0] of the class's state word as of the access; write:
       held, one value per port, for the next ``STATE_HI`` write of any
       class
   * - ``0x404 + 8c``
     - ``STATE_HI``
     - RW
     - read: bits [63:32] of the state word; write: raw write of the
       64-bit word {written value, held ``STATE_LO`` value}
   * - ``0x800 + 8c``
     - ``GREEN``
     - RO
     - green bytes, modulo 2^32
   * - ``0x804 + 8c``
     - ``DROPPED``
     - RO
     - dropped bytes, modulo 2^32
   * - ``0xC00``
     - ``AGG_CFG``
     - RW
     - [15:0] AB in bytes, [27:16] AR in tokens a cycle
   * - ``0xC04``
     - ``PORT_STATUS``
     - RO, W1C
     - [2:0] port number, [3] initialization done, [8] slot error (write 1
       to clear), [15:9] slot of the first slot error since it was cleared
   * - ``0xC08``
     - ``ECC_SINGLE``
     - RW
     - [15:0] corrected errors, saturating; a write clears it
   * - ``0xC0C``
     - ``ECC_DOUBLE``
     - RW
     - [15:0] uncorrectable errors, saturating; a write clears it
   * - ``0xC10``
     - ``SLOT_ERRORS``
     - RW
     - [15:0] responses dropped for a slot not awaited, saturating; a write
       clears it
   * - ``0xC14``
     - ``RAW_CLASS``
     - RW
     - [6:0] class of the next raw configuration write
   * - ``0xC18``
     - ``RAW_CONFIG_LO``
     - RW
     - held for ``RAW_CONFIG_HI``
   * - ``0xC1C``
     - ``RAW_CONFIG_HI``
     - RW
     - write: raw write of the 64-bit configuration word {written value,
       ``RAW_CONFIG_LO``} of class ``RAW_CLASS``; read: zero
   * - ``0x8000 + 4s``
     - ``CAL_SLOT``
     - RW
     - [2:0] port named by calendar slot *s* (0 to 63)
   * - ``0x8100``
     - ``STATUS``
     - RO, W1C
     - [0] ``clk`` domain ready, [1] ``clk`` domain has been reset (sticky,
       write 1 to clear); answered in the ``hclk`` domain at any time
   * - ``0x8104``
     - ``ENG_STRAY``
     - RW
     - [15:0] engine responses dropped with no request outstanding,
       saturating; a write clears it
   * - ``0x8108``
     - ``ID``
     - RO
     - ``0x48544231``

Unused bits read as zero and are ignored on write. A read of ``STATE_LO``
or ``STATE_HI`` returns the word as the access computes it in the pipeline:
corrected, refilled to the time of the access and encoded again.

``STATE_LO`` and ``STATE_HI`` are read by two separate accesses, each with
its own pipeline slot, so the 64-bit word is not read atomically. Each half
is refilled to the time of its own access, and a descriptor of the class
taken between the two accesses changes the tokens in between. Tp spans
both halves (``STATE_LO`` [31:20] and ``STATE_HI`` [7:0]), and the time and
check bits in ``STATE_HI`` belong to the ``STATE_HI`` access. The two halves
form one valid word only when neither bucket changes between the accesses,
that is when no descriptor of the class is taken in between and each bucket
is full or has a zero rate. Software that needs the tokens of one instant
must read the class in that condition. Otherwise it must treat the two
halves as samples taken at different times, in which Tp can combine bits
of two different values.

Stored words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - configuration
     - [15:0] CBS, [27:16] CIR, [43:28] PBS, [55:44] PIR, [63:56] check
   * - state
     - [19:0] Tc, [39:20] Tp, [55:40] time of last update, [63:56] check
   * - counters
     - [31:0] green bytes, [63:32] dropped bytes

The check bits form an extended Hamming code. Data bit *j* (0 to 55) has
position *p(j)*, the *j*-th number in increasing order among 3 to 62 that
is not a power of two. Bit 62 has position 63 and is always written as
zero. Check bit *i* (bit 56 + *i*, *i* from 0 to 5) is the exclusive OR of
the bits whose position has bit *i* set. Bit 63 is the exclusive OR of bits
0 to 62. On a read, the syndrome *s* is the six recomputed check bits
exclusive-ORed with the stored ones, and *e* is the exclusive OR of all 64
bits:

- *s* = 0 and *e* = 0: no error;
- *e* = 1: a single error at position *s* (bit 63 when *s* = 0, check bit
  *i* when *s* = 2^*i*), corrected;
- *s* != 0 and *e* = 0: a double error.

Resets
------

``rst_n`` alone
~~~~~~~~~~~~~~~

``rst_n`` passes a two-flop synchronizer that asserts at once and releases
after two ``clk`` edges. It clears policing, queues, reorder state,
credits, scheduler and calendar, and ``ECC_SINGLE``, ``ECC_DOUBLE``,
``SLOT_ERRORS``, ``ENG_STRAY`` and the slot error. After release each port
runs an initialization pass of 128 cycles that writes every class's
configuration, state and counters to the reset values above, writing class
*c* in its cycle *c*, with that time. Until every port has finished:

- ``hostN_req_tready`` is low and ``hostN_rsp_tvalid`` is low;
- ``eng_rst_n`` is low, no engine request is sent, no credit is returned,
  and every engine input is ignored;
- the AHB slave answers every access but ``STATUS`` with ERROR.

``STATUS`` bit 1 is set by the reset and stays set until written with 1.
Descriptors, responses and credits in flight when ``rst_n`` falls are lost.
The ports can still take and send up to the third ``clk`` edge after
``rst_n`` falls, and what they take or send then is lost. From then on
``hostN_req_tready``, ``hostN_rsp_tvalid`` and ``eng_rst_n`` are low. Host
and engine ports are usable from the first cycle after ``eng_rst_n`` rises:
a descriptor offered in that cycle is taken when ``tready`` is high.
``hostN_req_tready`` can rise up to two cycles before ``eng_rst_n``.

``hresetn`` alone
~~~~~~~~~~~~~~~~~

``hresetn`` returns the AHB slave and its half of the bridge to idle. An
access that has already crossed into the ``clk`` domain completes there and
its result is discarded. Host and engine traffic continues. After release,
the slave issues no request into the ``clk`` domain until the ``clk`` side
reports idle, and each request carries a sequence bit that its
acknowledge must echo. An access in the first ``hclk`` cycle after release
is answered normally, with wait states until the bridge is idle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two descriptors of one class within the pipeline depth
     - the second sees the first's update, refilled for the cycles between
       them
   * - a configuration write to a class with descriptors in flight
     - descriptors taken before the write use the old setting, those
       taken after it the new one
   * - an ``AGG_CFG`` write with descriptors in flight
     - the write takes effect between two decisions of the port, where Ta
       starts at the new burst. A descriptor taken after the OKAY response
       uses the new setting, and for those in flight during the write the
       order is free.
   * - a raw write and descriptors of the same class
     - the raw write waits until the pipeline is empty, and the next access
       reads the raw word from memory
   * - a corrected word and a newer write to the same class
     - the newer write is kept
   * - a response and the retirement of the same slot
     - a slot retires only after its response has been written, so the
       response is never lost; a response to a slot that is free or
       already answered is dropped and counted as a slot error
   * - two to four engines answering one port in one cycle
     - all are buffered, and the port takes one a cycle. A response whose
       slot directly follows another's of the same cycle is taken after
       it, unless it is the port's oldest awaited slot.
   * - two calendar slots naming one port in one cycle
     - the port takes one grant; the other goes to another eligible port
   * - a broadcast write while a port is busy with a descriptor stream
     - each port inserts the write in its own stream; the access completes
       when all eight have done so
   * - a reset of one domain alone
     - see *Resets*
   * - an access in the first cycle after a reset ends
     - a host descriptor is taken once ``tready`` is high; an AHB access
       after ``hresetn`` waits, one after ``rst_n`` gets ERROR until the
       initialization pass ends
