Design review
=============

The plan was reviewed before design work by reviews that had only the requirements and the plan. Each worked concrete cases through it and reported only faults that it could show with a failing case. A second review of the plan added the cases C1 to C4, each of which held for the plan and is fixed in the specification and the RTL. The table keeps each finding, the fix taken into the plan and the specification, and the test or run that covers it. The runs named ``bench:NAME`` are runs of the top-level testbench (Top-level testbench).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Four lanes start read completions for one host in the same cycle. With one write per bank per cycle the lanes fall into a stagger, a lane queue grows past its depth and read data is dropped, so the host hangs on an entry that never completes.
     - high
     - 8-beat completion queue per lane, a bank scheduler that writes any queued beat whose bank is free with the reorder head first, and a per-lane completion credit from partition to top, so a conflict stalls the channel instead of dropping a beat.
     - ``bench:bursts`` (staggered releases to the reorder head); the pipeline model with the lane credit removed fails (Protocol models)
   * - R2
     - The packet-ready level carried no length, so the arbiter could not tell a one-beat read from a four-beat write, and either overlapped beats and overdrew credits or capped writes at one line per ten cycles.
     - medium
     - The lane adds a write bit (``lane<l>_req_write``); the arbiter takes one or four beats from it for credits and grant spacing.
     - ``bench:mix`` (line rate at full load, request credits back at their reset value when idle)
   * - R3
     - A core reset cuts a host write after two data beats. The host keeps a data beat valid through the reset, the decoder takes it as a header, and later packets are parsed off by two beats.
     - high
     - Host and channel link partners share the core reset and abandon packets in progress; stated as an integration rule in the interface specification, section Resets.
     - ``bench:core_reset`` (write cut mid-packet, a header in the first cycle after reset, nothing of the cut packet on a channel)
   * - R4
     - One parity bit over a whole header entry also covered the reorder index and link. A flipped index bit completed the wrong entry with an error, and a flipped link lost or repeated lane entries.
     - high
     - Separate payload and control parity. A payload error completes through the trusted index; a control error sets the host's fatal status and stops the partition's host port until core reset.
     - tests/host_parity.sh (payload and control parity flipped inside the header buffer)
   * - R5
     - Software programs 2,048 table entries while the core is in reset; the plan held one table write in the APB domain, so transfers were overwritten or stalled without bound.
     - high
     - Every configuration register lives in the core domain; the APB block carries one transfer at a time through a four-phase handshake, and an access while the core is in reset ends at once with ``apb_pslverr``.
     - ``bench:apb_tables`` (back-to-back programming, access during core reset, readback)
   * - R6
     - Weights reached the core 23 to 44 cycles after a core reset and host enables were not resent, so early requests were arbitrated with reset weights or failed.
     - medium
     - Removed with R5: one copy of each register, in the core domain; a core reset sets weights to 1 and disables every host, and software re-enables it.
     - ``bench:core_reset`` (first access after reset refused until the host is re-enabled); four-state reset simulation
   * - R7
     - ``ROB_ENTRIES`` above 64 does not fit the eight 64 x 64 macros; at 80 the 6-bit row aliases entry 64 onto entry 0.
     - medium
     - The 104-macro count caps this build at 64; elaboration fails outside 48 to 64.
     - tests/rob_entries.sh (48, 56 and 64 elaborate, 47, 65, 80 and 96 are refused)
   * - R8
     - The spine carried about 2,112 crossbar wires across its worst cut against about 1,419 derated horizontal tracks.
     - high
     - Three-level request tree that first pairs the two partitions of a column, so at most one request and one completion bus per channel cross a cut (about 1,560 wires); the spine grows to about 70 um.
     - global route of the top with placed partition abstracts, run top-5 (runs/top_first_placement.rst): 2,890 wires on the worst cut against 4,362 tracks; the final top of run top-14 routed with no router violation (runs/port_budgets.rst)
   * - R9
     - A 138 x 95 um partition at 52% leaves too little area per cell for about 6,400 scan flops.
     - medium
     - Partitions grow in width; the outline follows from the first synthesis at 52% utilization.
     - first synthesis of ``rre_host`` and the floorplan check, runs host-5 to host-7 (runs/host_outline.rst); the final partition of run host-16 is 169.94 um wide at 51.99% utilization and routed clean (``make check-targets``, runs/host_signoff.rst)
   * - C1
     - Reads starve a write when channel credits are scarce: every returned credit lets a one-beat read through, and the four-beat write never sees four credits.
     - high
     - The arbiter chooses the winner by weight without looking at credits and holds it, granting nobody else on the channel, until its beats fit.
     - ``bench:fairness``; the message model with the hold rule switched off fails
   * - C2
     - A fatal parity error in one partition stops its completion side; its lane queue fills, the beat at the head of the channel's shared completion queue waits for ever, and every host on that channel stops.
     - high
     - A failed partition stops only its host port and new packet-ready levels; it finishes granted packets and keeps taking lane completion beats, discarding them and returning their credits.
     - tests/host_parity.sh (a fatal partition keeps taking lane beats and returning credits); the message model
   * - C3
     - A core reset of 8 cycles falls between two ``apb_clk`` edges. The core forgets a table write it had acknowledged, sees the request still high after reset and performs it again with the cleared index, so entry 0 receives entry 5's mapping.
     - high
     - The core reset is stretched by 64 ``clk`` cycles, so the APB side always sees it and drops or fails its request; after reset the core side takes a request only after seeing the request low.
     - ``bench:short_reset`` (8-cycle core resets at several phases against ``apb_clk`` during table writes, then readback)
   * - C4
     - Channel credits after reset were undefined; if counters start at 0 and the partner pulses its initial credits, pulses sent during the executor's synchronizer delay are lost and no write is ever granted.
     - medium
     - Each sender preloads the published buffer depth at the end of core reset (16 request credits, 8 completion credits), and credit pulses are returned only for beats consumed after reset.
     - ``bench:core_reset`` and ``bench:mix`` (beats never exceed preload plus returned credits; a write is granted after reset)
   * - P1
     - With the plan's arbiter, a lane cannot restage a read in the two cycles after its grant, so with reads alone every host lost its turn after one packet and the weights had no effect.
     - medium
     - Interleaved weighted round robin: each host takes up to its weight of packets in a round, in turns, and a host with weight left stays in its round while its lane restages, the cycles between going to the other pending hosts, so the weights share the channel for reads and writes alike.
     - ``bench:fairness`` (a host of weight 15 among seven of weight 1 takes one read in about four, and with every lane backlogged each host takes exactly its weight a round, for writes and for a mix)
   * - P2
     - A beat for the reorder head could wait in a lane queue behind a younger beat that a bank conflict held, and reach the host after 8 or 9 cycles.
     - medium
     - A per-lane express register takes a beat for the reorder head past the queue, and the scheduler writes it first.
     - ``bench:bursts`` (staggered releases); the completion latency check in every run
   * - P3
     - The message model found that a winner held for credits restarted its host's turn count, so a host of weight 2 took three packets in a row.
     - low
     - A held winner keeps its count; the interleaved rounds count a grant when the winner is chosen.
     - ``bench:fairness`` (held winner in a weighted round); the message model
   * - P4
     - A lane dropped its pending packet when the host's fatal error was set, although the top may already hold it as the channel's winner.
     - medium
     - A packet pending at the error stays pending until granted and is sent; no new packet is raised.
     - tests/host_parity.sh (control parity with a packet pending)
   * - P5
     - A beat for the reorder head that met younger beats of its host in the channel's completion queue reached the host port after 8 cycles, because the lane's credits were spent (12 cycles with the testbench's present traffic, among the interleaved beats of seven younger entries).
     - low
     - None in the design, since a queue must wait; the specification counts the completion latency on an idle path, as it counts the request latency on an idle lane and channel.
     - the testbench's latency figures (``cpl_latency_cycles`` 7, ``cpl_latency_queued_cycles`` 12 in ``bench:bursts``, 8 with the traffic of the first closing runs)
   * - P6
     - The first arbiter dropped a host from its round while its lane restaged, so once the hosts of weight 1 had used theirs a new round reset every count, and a host of weight 15 took one packet in eight, as the others did.
     - high
     - A host with weight left stays in its round for the three cycles after its grant, and a cycle that no host of the round can use goes to another pending host without counting against its weight (Interface specification, section Arbitration).
     - ``bench:fairness`` (weight share and whole weights per round)
   * - P7
     - A lane staged its next packet only after the last beat of a write had left, and offered a write only after both pairs of its line had arrived, so one lane's writes started 10 cycles apart and hosts of weight 15 took 10 writes a round.
     - medium
     - The lane leaves the stage at its grant and stages the next write in the following cycle, and offers a write whose line is complete once its first pair is read, so one lane's packets start 4 cycles apart.
     - ``bench:mix`` (back-to-back writes of one lane); the lane's assertion that the second pair is read by the grant
   * - P8
     - The lanes shared the write-data buffer's read port by least recent grant, so a write to an idle lane and channel lost its second pair to the fetches of the host's other lanes and took 11 or 12 cycles to its channel port.
     - medium
     - Reads of a line that was still being written when its lane staged it go first, then second pairs, then the lane granted least recently.
     - ``bench:mix`` (a write beside restaging lanes, held to the 10-cycle limit); the reference model holds every request whose own lane and channel are idle to that limit
   * - P9
     - The requirements ask for one line per eight cycles at memory round trips of up to 8 cycles per reorder entry, 384 cycles at 48 entries. An entry also lives through the request and completion paths and their waits, so by Little's law the rate falls there: no host takes more than 10.0 cycles a line for any start of the hosts, by the bound of the Implementation plan (section Throughput), at 48 entries and 384 cycles or at 64 and 512, and the worst of the line rate test's cases takes 8.63 and 8.48.
     - medium
     - None in the design: the latency limits bound the paths from below, and the round trip named grows with the entries. The miss is listed in signoff/pending (rows ``line_rate`` and the top's line interval goal); one line per eight cycles held for every host in every case run up to 349 cycles (480 at 64 entries).
     - tests/line_rate.sh; ``bench:workload`` at 384 cycles and with the line rate test's options
