Design review
=============

Before design work started, the plan was reviewed against the requirements
by reading it and recomputing its budgets, and each fault was shown by a
failing case. The table keeps the result, with rows R1 to R17 from the
review of the first plan and rows C1 to C5 from a second review of the
revised plan. Row D1 records the change to the response path that the
first top synthesis and placement showed to be needed. The runs and checks
are those of Design plan, Verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 33 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The 16-bit update time of a state word wraps every 65,536 cycles. A
       class that empties its bucket and then idles for one wrap plus 100
       cycles is refilled for 100 cycles only, and its next conforming
       descriptor is dropped.
     - serious
     - A two-bit age per class in flops, advanced at each half wrap and
       set again on every write, refills a class of age 2 to its bursts.
       The rate and burst rule that keeps this exact is specified, and the
       AHB slave refuses settings that break it.
     - ``limits`` (idle times past the wrap of the time counter, one of
       exactly 65,536 cycles, and pairs at the edge of the rule), Murphi
       ``policer_pipeline`` and its ``USE_AGE`` counterexample,
       ``tests/test_model.py``
   * - R2
     - The counter word is read at S1 and written at S6 without a bypass.
       A class sending one descriptor a cycle reads a count five writes
       old, so its green bytes grow by a fifth of the true amount.
     - serious
     - The counter word takes the same class-compare bypass as the state
       word.
     - ``hazard`` (one class in every cycle with counter reads in the
       stream), Murphi ``policer_pipeline``
   * - R3
     - Reset leaves the SRAMs as they are. After power-up the first
       descriptor reads a random state word, most likely a double-bit
       error, and an AHB write merges into a random configuration word.
       After ``rst_n`` in mid-traffic the time counter restarts under old
       stored times.
     - serious
     - A 128-cycle initialization pass after each ``rst_n`` writes every
       configuration, state and counter word with valid check bits.
       ``tready`` stays low and the AHB slave answers ERROR until it ends,
       and a sticky status bit records the reset.
     - ``reset`` (a descriptor and an access in the first cycle after the
       reset, reset values after the initialization pass),
       ``status_hreset`` (the status bit across ``hresetn`` alone)
   * - R4
     - After a reset of one side the bridge pairs the wrong acknowledge.
       ``hresetn`` during write A lets write B be acknowledged by A's
       completion, so B is never made. A ``clk``-only reset repeats A, and
       its acknowledge then answers B.
     - serious
     - Each request carries a sequence tag that its acknowledge echoes,
       only the matching acknowledge is accepted, and after either reset
       no request is sent until the ``clk`` side reports idle. The hold
       registers have no reset.
     - ``hreset`` (``hresetn`` at several points of an access), ``reset``
       (``rst_n`` while a write crosses into the ``clk`` domain)
   * - R5
     - With two register stages each way in the spine the base response
       latency is six cycles. Four engines answering one port in one cycle
       put the last response at nine, over the limit of eight, and an entry
       for a busy port blocks the entries behind it.
     - serious
     - The spine stages are removed, because a repeated 450 um bus crosses
       in one cycle, which gives a three-cycle base. The crossbar serves the
       port's oldest awaited slot first. The worst case of six is derived
       in Design plan, Latency budgets.
     - the bound checked on every in-order response in every bench run,
       ``crossbar`` (four engines answering one port in one cycle),
       ``top-timing``
   * - R6
     - The macros do not fit. At 54% utilization the side is about 95 um,
       while the planned macro columns need 95.2 to 123.2 um, and an inner
       column of macros blocks M2 and M4, the only horizontal layers of a
       partition.
     - serious
     - Three groups, none taller than 89.6 um: configuration and state on
       the west edge, the reorder pair on the east edge, the counter and
       the admit pair near the spine edge with their own pin channel. The
       place of the third group is chosen at placement from congestion.
     - ``port-check`` (utilization, keep-outs, macro orientation)
   * - R7
     - A response buffer of four entries just covers a four-cycle credit
       loop. One more register on the engine side gives 0.8 responses a
       cycle per engine, 3.2 in all against 4.
     - moderate
     - Six entries per engine, and the interface requires an engine to use
       a response credit within one cycle.
     - ``workload`` (responses per cycle), ``full``, Murphi
       ``engine_protocol``
   * - R8
     - Request credits are spent at grant and come back only after the
       descriptor has crossed the partition, the east register and the
       engine's queue. An engine that offers four credits holds dispatch
       far below four a cycle.
     - moderate
     - The interface requires at least 16 request credits per engine,
       derived from the loop.
     - ``workload`` (dispatches per cycle), ``random`` and ``stress``
       (engine delays), Murphi ``engine_protocol``
   * - R9
     - The two 64x64 admit queue macros hold the 128 descriptor bits but
       not the 7-bit slot, and the slot can't be rebuilt at dispatch
       because dropped descriptors take slots in between.
     - moderate
     - A 64 x 7 flop array beside the macros holds the slots, and is
       counted in the estimate.
     - ``random``, ``stress`` and ``hazard`` (drops between admissions),
       ``full``
   * - R10
     - A 64-deep order FIFO per engine caps lookups in flight at 256, a
       quarter of eight ports times 128 slots. Storing only the port can't
       check the echoed slot, so a wrong slot leaves a port waiting for
       ever.
     - moderate
     - Order FIFOs are 256 deep and hold the port. The partition checks
       each echoed slot against its awaited slots, drops a response for a
       slot that is not awaited and sets a sticky slot error. Recovery is
       by ``rst_n``.
     - ``full`` (every reorder slot in use), ``crossbar`` (slots that are
       free or already answered, recovery by ``rst_n``), Murphi
       ``engine_protocol``
   * - R11
     - A double-bit error is encoded again at write-back and then reads
       clean. A raw ECC test write can be overwritten or bypassed by a
       same-class descriptor in flight. A corrected configuration word is
       never written back.
     - moderate
     - A double-bit error rewrites the class to a defined state and is
       counted. A single-bit error is corrected, written back and counted.
       A raw write waits for the pipeline to drain.
     - ``ecc`` (errors found by reads and by descriptors, a raw write in a
       busy stream), Murphi ``policer_pipeline``
   * - R12
     - The engines get no reset from the block. An engine released late
       returns a response from before the reset into an empty order FIFO,
       and a stray credit gives it more credits than entries.
     - moderate
     - ``eng_rst_n`` comes from the top's reset tree and is released
       after the crossbars. A response with no request outstanding at its
       engine is dropped and counted.
     - ``crossbar`` (a response with no request outstanding,
       ``ENG_STRAY``), ``stray_burst`` (strays of several engines in the
       same and consecutive cycles), ``reset`` (engine inputs while
       ``eng_rst_n`` is low), Murphi ``engine_protocol``
   * - R13
     - The flops implied at the top (buffers, order FIFOs, two spine
       stages each way, engine registers) reach 9,000 to 11,500, so the
       top lands near 23,000 to 26,000 cells against 17,000.
     - moderate
     - The spine stages are removed. The top's estimate is derived again
       in Design plan, Levels and names, and the first synthesis settles
       it without padding or cutting function.
     - ``port-synth`` and ``top-synth`` cell counts (run record Cell count
       and REORDER_ENTRIES), ``signoff`` size check
   * - R14
     - A same-class descriptor one cycle behind gets its state at the
       start of S5, so its refill and clamp fall into the single-cycle
       loop.
     - minor
     - The refill and comparison terms for each bypass distance are
       prepared in S3 and S4, so S5 holds one subtraction, a sign test and
       a minimum per bucket.
     - ``hazard`` (distance 1), ``port-timing``
   * - R15
     - An AHB access that waits for an idle host cycle never completes
       while a host sends in every cycle.
     - minor
     - The partition makes the gap itself by holding ``tready`` low for
       one cycle.
     - ``hazard`` (class writes in a full-rate stream), ``ahb`` (a
       broadcast write while every port takes a descriptor each cycle)
   * - R16
     - Registering every partition port would put a flop on ``scan_en``
       and break every chain in shift mode.
     - minor
     - ``clk``, ``port_id``, ``scan_en``, ``scan_in`` and ``scan_out`` are
       not registered.
     - ``port-check`` (every scan flop enabled by ``scan_en``, chains
       traced from ``scan_out`` to ``scan_in``)
   * - R17
     - The spine between the rows is 24 um, so a channel check that counts
       it fails the limit of 12 um.
     - minor
     - The limit applies between neighbouring partitions of a row. The
       spine holds top logic and is not a channel.
     - ``top-floorplan`` (channels of 10.04 um placed and reported)
   * - C1
     - Responses for a free port wait behind the head entry of an
       engine's buffer while that entry's port takes responses from other
       engines. An in-order response of the free port then exceeds the
       limit of eight, and the full buffer stops the engine.
     - serious
     - Any of the six entries of a buffer can leave as soon as the
       crossbar serves its port. The partition reports its oldest awaited
       slot on ``rsp_head_slot``, and the crossbar serves that slot first.
     - ``crossbar`` (four engines answering one port, every port at
       once), ``full`` (ports whose host takes no response while others
       pass), ``random``, ``stress``, Murphi ``engine_protocol``
   * - C2
     - Credits that start at zero and are granted by pulses at start can
       be lost or counted twice across a reset. A credit or response still
       in flight when ``rst_n`` falls arrives after it, and the engine or
       the block then holds more credits than there are entries.
     - serious
     - Both sides start with their credits full and send no pulse at
       start. ``eng_rst_n`` is held low through the initialization pass,
       and every engine input is ignored while it is low.
     - ``reset`` (reset with responses held in the engines and buffers,
       engine inputs while ``eng_rst_n`` is low), Murphi
       ``engine_protocol`` and its ``WIRE_GUARD`` counterexample
   * - C3
     - A descriptor reads a configuration word with a single-bit error,
       and a write of a new rate to the same class follows it into the
       pipeline. A later slot that read the old word writes back the
       corrected old word after the new setting, and the new rate is lost.
     - serious
     - The configuration word takes the same class-compare bypass as the
       state and counter words, so a later slot uses the newer word and
       writes it back. A word superseded by a newer update in the pipeline
       is not used, and its errors are neither corrected nor counted.
     - ``ecc`` (a class write close behind a descriptor that corrected a
       word), ``hazard``, Murphi ``policer_pipeline`` and its
       ``CONFIG_BYPASS_DISTANCE_1`` counterexample
   * - C4
     - The calendar names a port that has nothing to send or has already
       been granted in the cycle. If that grant is lost, or the pointer
       waits on the slot, engines stay idle while other ports hold work.
     - moderate
     - The grant passes to the next eligible port in round-robin order,
       and the calendar pointer advances by four every cycle whatever was
       granted.
     - ``calendar`` (four busy ports against idle ones, repeated ports),
       ``workload``, ``tests/test_model.py``
   * - C5
     - Turning the third macro group by 90 degrees along the spine edge
       puts the gates inside the macros and their M4 pins across the
       directions that the kit fixes, which can't be manufactured.
     - serious
     - The third group stays upright. Only R0, R180, MX and MY are used,
       and the floorplan check fails on any other orientation.
     - ``port-check`` (macro orientation)
   * - D1
     - Every port chose its response among all 24 buffer entries, a 135-bit
       24-way multiplexer per port. The top synthesized to 54,540 cells
       against the size check of 51,000, and the engine input pins fed the
       entry choice, which gave a placed WNS of -0.195 ns.
     - serious
     - Each engine's buffer of six entries releases at most one entry a
       cycle into a four-way crossbar per port. The lowest free entry
       captures the engine pins directly, and an allocation registers an
       entry and a port for each engine a cycle ahead of the data. Any
       entry can still leave when its port is free, with head entries
       first. The top synthesizes to 37,421 cells, and the response path is
       four cycles, seven with three older responses of the port in the
       same cycle.
     - ``crossbar``, ``same_arrival``, ``full_window`` and ``workload``,
       the in-order response bound asserted in every bench run, ``top-synth`` and the ``signoff`` size check
