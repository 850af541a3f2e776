Interface guide
===============

This guide lists every port of the cluster ``bct_cluster`` and of its partition
``bct_complex``, the registers that software and the host can reach, and the
outcome wherever two requests can meet on one address or resource. Behaviour
behind these ports is defined in the specification. All ports
are synchronous to the rising edge of ``clk_i``, and every control signal is
active high unless its name ends in ``_ni``.

Cluster ports
-------------

=================  ===  =====  =========================================================
Port               Dir  Width  Meaning
=================  ===  =====  =========================================================
``clk_i``          in   1      core clock, 1.25 ns in ``func``, 10 ns in ``shift``
``rst_ni``         in   1      synchronous reset, active low
``scan_en_i``      in   1      scan shift enable; low in functional operation
``scan_in_i``      in   16     scan chain inputs
``scan_out_o``     out  16     scan chain outputs (low in the RTL)
``smp_data_i``     in   128    sample stream beat, word 0 in bits 31:0
``smp_valid_i``    in   1      a beat is offered
``smp_ready_o``    out  1      the cluster takes the beat at this edge (registered)
``res_data_o``     out  128    result stream beat (registered)
``res_valid_o``    out  1      a result beat is offered (registered)
``res_ready_i``    in   1      the neighbour takes the beat at this edge
=================  ===  =====  =========================================================

A sample beat moves at every rising edge at which ``smp_valid_i`` and
``smp_ready_o`` are both high. The host may change ``smp_data_i`` and drop
``smp_valid_i`` freely while ``smp_ready_o`` is low; the cluster reads nothing
then. A result beat moves at every rising edge at which ``res_valid_o`` and
``res_ready_i`` are both high. Once ``res_valid_o`` is high it stays high, with
``res_data_o`` unchanged, until the beat moves. ``smp_ready_o`` and
``res_valid_o`` are low while the stream logic is in reset.

Pin order. The stream pins sit on the south edge in the order of the
neighbours' pins, from the southwest corner eastwards: ``smp_data_i[0]`` to
``smp_data_i[127]``, ``smp_valid_i``, ``smp_ready_o``, ``res_data_o[0]`` to
``res_data_o[127]``, ``res_valid_o``, ``res_ready_i``. ``clk_i``, ``rst_ni``,
``scan_en_i``, ``scan_in_i`` and ``scan_out_o`` sit on the north edge. The
floorplan guide gives the coordinates.

Timing budgets in mode ``func``, against the mean clock arrival at the port
registers: 500 ps input delay on the sample inputs, 560 ps output delay on the
result outputs. ``res_ready_i`` is not registered at its pin. It advances the
result port's two-entry buffer in the cycle in which it arrives.

Partition ports
---------------

Every partition port is registered inside the partition, apart from
``imem_rdata_i``, which goes straight into the instruction register, and
``qprev_valid_i`` and ``qprev_data_i``, which write the inbound queue entries.

=====================  ===  =====  =====================================================
Port                   Dir  Width  Meaning
=====================  ===  =====  =====================================================
``clk_i``              in   1      core clock
``rst_ni``             in   1      reset from the top's reset pipeline, active low
``scan_en_i``          in   1      scan shift enable
``scan_in_i``          in   2      scan chain inputs
``scan_out_o``         out  2      scan chain outputs (low in the RTL)
``core_id_i``          in   3      core number, tied at the top, read as ``mhartid``
``cfg_valid_i``        in   1      configuration write
``cfg_addr_i``         in   4      0 QCFG, 1 START, 2 HALT, others ignored
``cfg_data_i``         in   32     write data
``sts_running_o``      out  1      core running, or its loads, divide or square-root results or request credits outstanding
``sts_error_o``        out  1      core halted on an error
``imem_req_o``         out  1      fetch read enable
``imem_addr_o``        out  8      fetch word address
``imem_rdata_i``       in   32     instruction, valid in the cycle after the read
``lsu_req_valid_o``    out  1      a load or store request (costs one credit)
``lsu_req_addr_o``     out  16     byte address
``lsu_req_write_o``    out  1      store
``lsu_req_be_o``       out  4      byte enables of a store
``lsu_req_wdata_o``    out  32     store data, in its byte lanes
``lsu_req_credit_i``   in   1      one request left the core's FIFO
``lsu_rsp_valid_i``    in   1      load data, in request order
``lsu_rsp_rdata_i``    in   32     the whole addressed word
``dsq_req_valid_o``    out  1      one-cycle divide or square-root request
``dsq_req_sqrt_o``     out  1      1 square root, 0 divide
``dsq_req_a_o``        out  32     dividend or radicand
``dsq_req_b_o``        out  32     divisor
``dsq_rsp_valid_i``    in   1      one-cycle result
``dsq_rsp_result_i``   in   32     binary32 result
``qnext_valid_o``      out  4      a word for queue *q* of the next core
``qnext_data_o``       out  128    word of queue *q* in bits 32 *q* + 31 : 32 *q*
``qnext_credit_i``     in   4      one credit for queue *q*
``qprev_valid_i``      in   4      a word for inbound queue *q*
``qprev_data_i``       in   128    word of inbound queue *q*
``qprev_credit_o``     out  4      one credit for inbound queue *q*
=====================  ===  =====  =====================================================

Configuration registers of a partition (written by the top's decoder):

=======  ======  ===========================================================
Address  Name    Fields
=======  ======  ===========================================================
0        QCFG    bits 3:0 queue enables, bits 7:4 forwarding enables,
                 bits 11:8 closed inbound links; the
                 write clears the inbound queues, outbound buffers and
                 credit counts
1        START   bits 7:0 IMEM word address; clears the error status and
                 starts the core
2        HALT    no fields; halts a running core, and a halted core
                 ignores it
=======  ======  ===========================================================

A write seen on ``cfg_valid_i`` in cycle *t* is registered at edge *t* + 1 and
takes effect at edge *t* + 2. The decoder writes QCFG and START only to
halted cores, and HALT to every core after an error.

Software-visible registers
--------------------------

Core CSRs (Zicsr instructions):

======  ===========  ======  ==================================================
CSR     Name         Access  Meaning
======  ===========  ======  ==================================================
0x7C0   SR0_BASE     RW      stream reader 0: byte address of the next load
0x7C1   SR0_STRIDE   RW      stream reader 0: signed step in bytes
0x7C2   SR0_COUNT    RW      stream reader 0: write starts, read gives words left
0x7C4   SR1_BASE     RW      as above, queue 1 (0x7C4 to 0x7C6)
0x7C8   SR2_BASE     RW      as above, queue 2 (0x7C8 to 0x7CA)
0x7CC   SR3_BASE     RW      as above, queue 3 (0x7CC to 0x7CE)
0xB00   mcycle       R       cycles since the core's last START
0xB02   minstret     R       instructions retired since the core's last START
0xF14   mhartid      R       ``core_id_i``
======  ===========  ======  ==================================================

Cluster registers (word loads and stores from a core):

=======  ===========  ======  ================================================
Address  Name         Access  Meaning
=======  ===========  ======  ================================================
0x4000   DRAIN        W       bits 9:0 first beat, bits 26:16 beat count; queues
                              a drain descriptor (count 0 does nothing, and a
                              count above 1024 wraps at beat 1023); bits 15:10
                              and 31:27 are ignored
0x4000   DRAIN        R       free descriptor slots, 0 to 4
0x4004   STATUS       R       bits 7:0 running mask, bits 15:8 error mask,
                              bit 16 ring selection (1 two rings of four,
                              0 one ring of eight); bits 31:17 read 0
0x4008   DRAIN_DONE   R       result beats sent since reset, modulo 2^32
0x400C   REJECTS      R       rejected headers since reset
=======  ===========  ======  ================================================

The sample stream's packet formats are given in the specification's Packets
section. Word 0 of a STATUS beat holds the same bits as the STATUS register.
Bit 16 comes from release 1.5. Releases 1.3 and earlier return 0 in bit 16
of both, whatever the ring.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two cores, or a core and a stream port, request one bank in one cycle
     - One is granted by the arbitration rules (write-back lock, then aged
       core requests, then the feeder, then the drain, then the cores
       round-robin). The
       others stay at their FIFO heads and retry in the next cycle.
   * - The feeder and the drain request one bank in one cycle
     - The feeder is granted, and the drain waits.
   * - A core store and a feeder write to one word
     - Both are written in grant order, and the later one stays. The order
       between them is free unless software orders them.
   * - A core load and a store of another core to one word
     - The load returns the word as it was at the load's grant. The order
       between them is free unless software orders them.
   * - A sub-word store and any other request to its bank
     - The store reads at its grant and writes the merged word in the next
       cycle. No other request is granted to that bank in that cycle, so no
       write can fall between the read and the write.
   * - Loads and stores of one core
     - Granted in program order. A load after a store to the same word
       returns the stored data.
   * - A drain read and a core store or feeder write to one word
     - Each beat's four words are read at their grants. The order is free
       unless software orders them (a core writes DRAIN after its stores).
   * - Cores write DRAIN while the descriptor queue is full
     - The writes wait at their FIFO heads, in round-robin order, until
       slots free. A core write and a DRAIN or STATUS packet meeting on the
       last free slot: the core's write is taken.
   * - Four cores of a quad request the divide unit
     - Each request is held at the top and served round-robin. Every core
       gets exactly one result per request.
   * - A push to a full queue
     - Impossible: the sender holds no credit and waits in its ID stage.
   * - A pop of an empty queue
     - The popping instruction waits in ID until a word arrives.
   * - A stream reader and the inbound link on one queue
     - The reader uses only free entries that have not been promised to the
       link, and while its count is nonzero the queue promises no new entries.
   * - A topology, program or start packet while a targeted core runs
     - The packet is held, with ``smp_ready_o`` low, until its condition in
       the specification's Decoder section holds.
   * - A START queued directly behind a START whose program fails
     - A START whose mask names the failed core waits until that core has
       halted and the error's HALT has gone out, then clears the error and
       starts its cores, which run. A START that leaves the failed core out
       waits only for its own cores, so it can go out before the error
       reaches the decoder, and the HALT then halts those of its cores that
       still run.
   * - A STATUS packet right behind a TOPOLOGY packet on the sample stream
     - The STATUS beat reports the ring that the TOPOLOGY packet selected.
       The selection takes effect two edges after the edge at which the
       decoder takes the TOPOLOGY payload beat (four after the sample port
       takes it), and the STATUS beat samples its word when the drain
       reserves room for it, in the cycle after the third edge at the
       earliest, one cycle after the selection has changed.
   * - A STATUS packet ahead of a TOPOLOGY packet while the drain still
       serves earlier descriptors
     - The STATUS beat reports the ring, and the counts, in effect when the
       drain reserves room for it, which can be after the TOPOLOGY packet has
       acted. To read the ring of a known point in the stream, wait for the
       STATUS beat before you send the TOPOLOGY packet.
   * - A core's STATUS read and a TOPOLOGY packet
     - Cannot meet: the TOPOLOGY packet acts only after every core has been
       halted, with no load outstanding, for eight cycles. A core started
       after it reads the new selection.
   * - A STATUS packet or a core's STATUS read and a reset of the cluster
     - While the cluster is in reset no STATUS beat is sent, no header is
       taken and no core runs. The reset clears the selection to one ring of
       eight, so a STATUS packet taken in the first cycle after the reset
       ends reports 0 in bit 16, as does any core's STATUS read until a
       TOPOLOGY packet selects two rings.
   * - A program load and a fetch of one IMEM
     - Cannot happen: the load waits until the core is halted. If it did, the
       load would win.
