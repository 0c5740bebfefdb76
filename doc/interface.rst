Interface specification
=======================

The remote request executor (RRE) takes memory requests from eight host ports, translates and checks each one against its host's table, and issues it on one of four address-interleaved channel ports. Completions come back from the channels and leave on the host port in request order, with the host's tag. This document gives what is seen at the ports and registers of ``rre_top`` and of the partition ``rre_host``. The Implementation plan gives the structure, floorplan and budgets.

All ports of ``rre_top`` except the APB ports are synchronous to ``clk``. The APB ports are synchronous to ``apb_clk``. Every data port of both levels is registered inside that level, except that the host ports of ``rre_top`` connect straight to the partitions, which register them. Every output of ``rre_top``, the APB outputs included, is driven by a register.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``HOSTS``
     - 8
     - host ports and partitions
   * - ``CHANNELS``
     - 4
     - channel ports, and lanes in each partition
   * - ``ROB_ENTRIES``
     - 48
     - reorder entries per host (legal 48 to 64)
   * - ``HDR_ENTRIES``
     - 32
     - header buffer entries per host, shared by its four lanes
   * - ``LANE_HDR_CREDITS``
     - 16
     - header entries one lane may hold
   * - ``CPL_QUEUE_DEPTH``
     - 8
     - beats in each lane completion queue of a partition
   * - ``CH_REQ_CREDITS``
     - 16
     - channel request credits preloaded at core reset
   * - ``CH_CPL_CREDITS``
     - 8
     - channel completion credits the memory partner preloads
   * - ``SCAN_CHAINS``
     - 56
     - six per partition and eight for the top's own logic

``ROB_ENTRIES`` is fixed by the eight 64 x 64 register files of each reorder buffer, so values above 64 do not fit and elaboration fails outside 48 to 64.

Ports of rre_top
----------------

In the tables ``h`` is 0 to 7 and ``c`` is 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56
     - scan chains; partition ``h`` uses bits 6h+5 to 6h, the top's own chains bits 55 to 48
   * - ``host<h>_req_valid``
     - in
     - 1
     - request beat valid
   * - ``host<h>_req_ready``
     - out
     - 1
     - request beat taken when valid and ready are both 1
   * - ``host<h>_req_data``
     - in
     - 128
     - header or write data beat
   * - ``host<h>_req_tag``
     - in
     - 8
     - host tag, read on the header beat
   * - ``host<h>_req_last``
     - in
     - 1
     - last beat of a request
   * - ``host<h>_cpl_valid``
     - out
     - 1
     - completion beat valid
   * - ``host<h>_cpl_ready``
     - in
     - 1
     - completion beat taken when valid and ready are both 1
   * - ``host<h>_cpl_data``
     - out
     - 128
     - read data beat, also on a beat with status 3; 0 for a write, an access error or a parity error
   * - ``host<h>_cpl_tag``
     - out
     - 8
     - the request's tag
   * - ``host<h>_cpl_status``
     - out
     - 2
     - completion status
   * - ``host<h>_cpl_last``
     - out
     - 1
     - last beat of a completion
   * - ``ch<c>_req_valid``
     - out
     - 1
     - channel request beat valid
   * - ``ch<c>_req_data``
     - out
     - 128
     - write data beat, 0 for a read
   * - ``ch<c>_req_op``
     - out
     - 1
     - 0 read, 1 write
   * - ``ch<c>_req_addr``
     - out
     - 34
     - pool address of the line, bits 5 to 0 are 0
   * - ``ch<c>_req_host``
     - out
     - 3
     - requesting host
   * - ``ch<c>_req_entry``
     - out
     - 7
     - reorder entry of the request, 0 to ``ROB_ENTRIES`` - 1
   * - ``ch<c>_req_last``
     - out
     - 1
     - last beat of the packet
   * - ``ch<c>_req_credit``
     - in
     - 1
     - one request credit returned
   * - ``ch<c>_cpl_valid``
     - in
     - 1
     - channel completion beat valid
   * - ``ch<c>_cpl_data``
     - in
     - 128
     - read data beat
   * - ``ch<c>_cpl_host``
     - in
     - 3
     - host of the request
   * - ``ch<c>_cpl_entry``
     - in
     - 7
     - reorder entry of the request, 0 to ``ROB_ENTRIES`` - 1
   * - ``ch<c>_cpl_beat``
     - in
     - 2
     - beat index within the line
   * - ``ch<c>_cpl_status``
     - in
     - 2
     - 0 when the access succeeded
   * - ``ch<c>_cpl_last``
     - in
     - 1
     - last beat of the completion
   * - ``ch<c>_cpl_credit``
     - out
     - 1
     - one completion credit returned
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB3 response

Host request link
-----------------

A request is one packet of beats on a valid/ready link. A beat is transferred in a cycle where ``host<h>_req_valid`` and ``host<h>_req_ready`` are both 1. A read is a header beat alone. A write is a header beat followed by four data beats, which carry bytes 16i+15 to 16i of the line in beat i.

.. list-table:: Header beat
   :header-rows: 1

   * - Field
     - Bits of ``host<h>_req_data``
     - Meaning
   * - address
     - 33 to 0
     - host address of the line; bits 5 to 0 are ignored
   * - op
     - 64
     - 0 read, 1 write
   * - reserved
     - all others
     - ignored

``host<h>_req_tag`` is read on the header beat only. ``host<h>_req_last`` must be 1 on a read's header and on a write's fourth data beat, and 0 on every other beat. The partition frames packets by op alone. A packet whose ``last`` flags disagree with its op is still taken with the length that its op gives, sends nothing to a channel, and completes with status 1.

``host<h>_req_ready`` is a register output. It is 0 while the core is in reset and while the partition's input buffer is full, and from a fatal error of that host until the next core reset. A request is taken into the pipeline only when a reorder entry, a header buffer entry and a header credit of its lane are all free, so ``ready`` falls when any of these runs out.

Translation
-----------

Each host has its own table of 256 entries. The entry index is address bits 33 to 26, so a host address space is 256 segments of 64 MiB. The lane, and with it the channel, is address bits 7 to 6, so consecutive lines rotate over the four channels.

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7 to 0
     - segment
     - pool segment that the host segment maps to
   * - 8
     - read
     - reads are allowed
   * - 9
     - write
     - writes are allowed
   * - 10
     - valid
     - the entry is in use
   * - 63 to 11
     - reserved
     - stored and read back, no effect

The channel address is {segment, address bits 25 to 6, six zero bits}. A request completes with status 1 (access error), and sends nothing to a channel, when its host is disabled, when its entry is not valid, or when the entry lacks the permission for its op. The table is SRAM and its contents are undefined at power-up, so software writes all 256 entries of a host before enabling it.

Host completion link
--------------------

.. list-table:: Completion shapes
   :header-rows: 1

   * - Outcome
     - Beats
     - Data
     - Status
   * - read done
     - 4, beat i carries bytes 16i+15 to 16i
     - the line
     - 0, or 3 on a beat whose channel status was not 0
   * - write done
     - 1
     - 0
     - 0, or 3 if the channel status was not 0
   * - access error
     - 1
     - 0
     - 1
   * - parity error
     - 1
     - 0
     - 2

``host<h>_cpl_last`` is 1 on the final beat of each completion, and ``host<h>_cpl_tag`` carries the request's tag on every beat. The completions of one host leave in the order in which their header beats were taken at the host port, whatever the channels return first. ``host<h>_cpl_ready`` may be held low for any time. Beats then wait and no beat is lost. A beat with ``host<h>_cpl_valid`` at 1 and ``host<h>_cpl_ready`` at 0 keeps ``valid`` and every field until it is taken. A reorder entry is freed when its last beat has been issued from the reorder buffer, up to four beats can wait beyond their entries (in the memory read stage, the beat register and the two output registers), and the decoder holds up to two headers that have no entry yet. A host that holds ``ready`` low can therefore have up to ``ROB_ENTRIES`` + 6 requests taken when one-beat completions (writes and errors) wait beyond their entries, and up to ``ROB_ENTRIES`` + 3 when every completion is a four-beat read.

Channel request link
--------------------

A read is one beat with ``ch<c>_req_last`` at 1. A write is four beats on consecutive cycles, carrying data beats 0 to 3, with ``last`` on beat 3. ``op``, ``addr``, ``host`` and ``entry`` hold the same value on every beat of a packet. Packets of one channel follow each other without gaps while there are packets and credits, so the channel carries one beat per cycle at full load.

Flow control is by credit, one credit per beat. The RRE preloads ``CH_REQ_CREDITS`` (16) credits for each channel at the end of a core reset, spends one per beat sent, and gains one for each cycle in which ``ch<c>_req_credit`` is 1. The memory partner must buffer 16 beats, and returns a credit only for a beat that it consumed after the core reset. A packet is sent only when all its beats fit in the credits.

The memory partner executes the requests of one channel in the order it receives them. This is an integration rule, and it keeps one host's requests to one address in order, because they use the same lane and channel.

Channel completion link
-----------------------

A read is answered by four beats, beat 0 to 3 in order, and a write by one beat (beat 0, data ignored). Beats of different requests may interleave. ``ch<c>_cpl_host`` and ``ch<c>_cpl_entry`` repeat the request's ``host`` and ``entry``, and ``ch<c>_cpl_last`` marks the final beat. A non-zero ``ch<c>_cpl_status`` reports a failed access and gives status 3 on that host beat.

The memory partner preloads ``CH_CPL_CREDITS`` (8) completion credits per channel at the end of a core reset and sends a beat only with a credit. The RRE sets ``ch<c>_cpl_credit`` to 1 for one cycle for each beat that leaves its completion queue of that channel, and never for a beat taken before the core reset.

Arbitration
-----------

Each channel has an interleaved weighted round-robin arbiter over the eight hosts. Each host has one 4-bit weight, used by all four channels, and a weight of 0 acts as 1. In a round each host may take up to its weight of packets, and the hosts with weight left take turns in host order, starting after the host granted last. One lane's next packet can start on its channel 4 cycles after its previous packet started, for reads and writes alike, so a lane restages for the 3 cycles after each grant. A host with weight left stays in its round while its lane restages, and a cycle that no host of the round can use goes to another pending host, in the same order and without counting against its weight. A round ends when no host with weight left has a pending packet or a restaging lane, and the next round starts with every count at 0.

A host whose lane stays busy therefore takes its whole weight of packets in each round, at up to one packet per 4 cycles of its channel, and the other pending hosts fill the cycles between them. With ``WEIGHT`` at 0x1111F111 and every host reading from one channel, host 3 takes about one packet in four, its lane's own rate, and the seven others share the rest.

The arbiter chooses the winner among the pending packets without looking at credits, and then holds that choice until the packet's beats fit in the credits, so a stream of reads cannot starve a four-beat write.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two requests of one host to one address
     - executed and completed in request order
   * - requests of two hosts to one address
     - executed in the order that the channel arbiter grants them; this order is free
   * - completions of one host
     - leave in request order
   * - a table write and a lookup of the same entry
     - a request whose header beat is taken after the APB transfer that writes ``TBL_DATA_HI`` has completed is translated with the new entry; an earlier one may see either entry
   * - a weight change during traffic
     - takes effect in the current round, so a host that has already taken its new weight waits for the next round; no packet is lost or repeated
   * - a host disabled with requests in flight
     - a request whose header beat is taken after the APB transfer that clears the enable has completed completes with status 1; requests translated before it complete normally; requests in between may see either
   * - a host enabled
     - a request whose header beat is taken after the APB transfer has completed is translated normally
   * - a completion beat for a host stopped by a fatal error
     - taken from the channel, discarded, and its credits returned; other hosts and the channel go on
   * - a request while the core is in reset
     - not taken, because ``host<h>_req_ready`` is 0

Errors
------

The header buffer keeps two parity bits per entry, one over the payload (channel address and op; the tag stays in the reorder buffer from the request's acceptance) and one over the control fields (reorder index and link pointer), and checks them when the entry is read. The buffer is shared by the lanes as in the reference paper (Design and Implementation of Dynamic Reliable Virtual Channel for Network-on-Chip, Section 4).

A payload parity error completes the request with status 2 through its reorder index, which is trusted because its own parity is good, and sends nothing to the channel. The other requests go on.

A control parity error cannot be completed safely, because the reorder index or the link may be wrong. It sets the host's bit in ``HOST_FATAL``, and from then until the next core reset the partition holds ``host<h>_req_ready`` and ``host<h>_cpl_valid`` at 0 and raises no new packet. It finishes packets that were already granted, a packet that was pending stays pending until it is granted and is then sent, and it keeps taking completion beats on its lanes, discarding them and returning their credits, so that no channel and no other host is blocked.

Registers
---------

The APB block is an APB3 slave on ``apb_clk``. It holds the bus interface and ``STATUS``. Every other register lives in the core domain and is reached through a handshake that carries one transfer at a time, so ``apb_pready`` stays 0 until the core answers. All registers are 32 bits wide at byte addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``STATUS``
     - RO
     - none
     - bit 0 ``CORE_RESET``: the core is in reset
   * - 0x004
     - ``HOST_ENABLE``
     - RW
     - 0x00
     - bit h enables host h
   * - 0x008
     - ``HOST_FATAL``
     - RO
     - 0x00
     - bit h: host h stopped on a control parity error
   * - 0x00C
     - ``WEIGHT``
     - RW
     - 0x11111111
     - bits 4h+3 to 4h: weight of host h
   * - 0x010
     - ``TBL_INDEX``
     - RW
     - 0
     - bits 7 to 0 entry, bits 10 to 8 host
   * - 0x014
     - ``TBL_DATA_LO``
     - RW
     - 0
     - table entry bits 31 to 0
   * - 0x018
     - ``TBL_DATA_HI``
     - RW
     - 0
     - table entry bits 63 to 32; a write writes {``TBL_DATA_HI``, ``TBL_DATA_LO``} into entry ``TBL_INDEX``
   * - 0x01C
     - ``TBL_READ_LO``
     - RO
     - 0
     - a read reads entry ``TBL_INDEX`` and returns its bits 31 to 0
   * - 0x020
     - ``TBL_READ_HI``
     - RO
     - 0
     - bits 63 to 32 of the entry read by the last read of ``TBL_READ_LO``

Unused register bits read as 0 and ignore writes. An access to any other address, and a write to a read-only register, completes with ``apb_pslverr`` at 1 and has no effect. ``apb_prdata`` is 0 except in the cycle that completes a read. A table write takes priority over a lookup in the partition and delays that lookup by one cycle. Writing a whole table takes three transfers an entry.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each must be held for at least 8 cycles of its clock. Inside, each passes a two-flop synchronizer on its own clock, and ``apb_pready`` falls from the third ``apb_clk`` edge after ``apb_rst_n`` falls. The core reset is held for 64 more ``clk`` cycles after the synchronized ``rst_n`` rises, so that the APB side always sees it. It reaches the top's logic through one register, 67 ``clk`` edges after ``rst_n`` rises when the synchronizer takes the first edge, and the partitions through one more. ``STATUS.CORE_RESET`` is the core reset seen through a two-flop synchronizer on ``apb_clk``, so it reads 1 within three ``apb_clk`` cycles after ``rst_n`` falls and 0 within three ``apb_clk`` cycles after the held core reset ends.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - core reset alone (``rst_n`` low)
     - header buffers, reorder buffers, lanes, queues, arbiters, credit counters and core registers are cleared; weights become 1 and every host is disabled; requests in flight are lost; ``host<h>_req_ready`` is 0 and no credit is returned while the core is in reset; the tables keep their contents; ``STATUS.CORE_RESET`` reads 1
   * - end of a core reset
     - credit counters are preloaded (16 request credits per channel, 8 completion credits per partition lane); ``host<h>_req_ready`` rises; a request taken before its host is enabled again completes with status 1
   * - APB access to a core register while the core is in reset
     - completes with ``apb_pslverr`` at 1 without waiting for the core, in the same time as a ``STATUS`` access, no effect
   * - APB transfer waiting for the core when the core reset comes
     - completes with ``apb_pslverr`` at 1; a write that the core had already performed stays done
   * - APB reset alone (``apb_rst_n`` low)
     - the bus interface and the handshake return to idle and ``apb_pready`` is 0; the core, its registers and the traffic go on; a write that the core had taken stays done, and a cut transfer is never performed later
   * - end of an APB reset
     - the next transfer is served normally; one that starts within three ``apb_clk`` edges of the rise waits up to two more cycles for the bus interface to leave reset; ``STATUS.CORE_RESET`` is not reset by ``apb_rst_n``

The host and channel link partners share the core reset. A packet in progress when the core reset comes is abandoned by both sides, and the first beat after the reset is a header. The RRE sends nothing of a packet cut by the reset.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Limit
   * - request: host port cycle of the last beat of a request to the channel port cycle of its first beat, idle lane and channel
     - 9
     - 10
   * - completion: channel port cycle of a beat for the host's oldest request to the host port cycle of that beat, idle completion path, ``host<h>_cpl_ready`` at 1
     - 7
     - 7

Both paths are counted with nothing queued ahead. For the request path the request's own lane and channel are idle, whatever the host's other lanes hold. For the completion path the memory partner holds all the completion credits of its channel when it sends the beat, so the channel's completion queue is empty, and no earlier beat of that channel for the same host is still to leave the host port, so the lane's completion queue is empty too. A beat that meets queued beats waits for them, as in any queue, and a long bank conflict stalls the channel's completion queue instead of losing data.

With all eight hosts busy, each sending requests for consecutive lines back to back, every host sustained one 64-byte line per eight cycles, which is the channels' full rate, in every one of the 132 starts run near that round trip (below) for memory round trips of up to 349 cycles at 48 reorder entries and up to 480 cycles at 64, counted at the channel port from the cycle in which the memory partner takes a request's last beat to the cycle of its first completion beat. A reorder entry is held for the round trip and also for the request and completion paths and their waits, so the entries cannot cover the 8 cycles per entry that the requirements name. At that round trip, 384 cycles at 48 entries and 512 at 64, with equal weights, ``host<h>_cpl_ready`` at 1 and memory partners that take a beat in every cycle and return each credit in the next, no host takes more than 10.0 cycles a line at either size, whatever the lanes and cycles on which the hosts start, by a bound derived from the longest that a request can wait at its channel and behind its host's own requests (Implementation plan, section Throughput), and the worst host over the 912 starts run took 8.63 cycles a line at 48 entries and 8.48 at 64, which misses the goal of 8.0.

The starts run are reads, writes and random mixes with half of each: with every host starting at line 0, host h at line h, the odd hosts at line 1 or at line 2, four given sets of starting lanes, random first lines, and random first lines with each host's first request up to 200 cycles late (runs/line_rate_bound.rst); the line rate test runs 21 of them, the worst among them. Each host's cycles per line are fitted over 5,000 lines from its 2,048th, and a case that misses 8.000 below 8 cycles per entry is measured again over 10,000 lines from its 4,096th, so that a slow start-up transient does not count as a miss. Each memory partner takes a beat every cycle, returns each credit in the next cycle and sends each completion's beats back to back, starting once the round trip has passed and its channel's completion link is free; a read taken within four cycles of another therefore waits for it, and its round trip runs a few cycles longer (up to 392 cycles for reads and 403 for mixes at 384), for which the bound is taken at the longest round trip. Reads with every host starting at line 0, as in the sustained workload below, take 8.33 cycles a line at 384 cycles.

The testbench measures the figures below on the sustained workload and the directed runs. In the sustained workload every host reads consecutive lines from line 0, all weights are equal, ``host<h>_cpl_ready`` stays 1, and the memory partner answers each request after a round trip of 8 x ``ROB_ENTRIES`` cycles (384), counted as above, or later when its channel's completion link is busy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``line_interval_cycles``
     - the worst host's cycles per completed line over the workload's measuring window
     - at most 8.0
   * - ``req_latency_cycles``
     - the largest request latency over requests whose own lane and channel were idle
     - at most 10
   * - ``cpl_latency_cycles``
     - the largest completion latency over beats for a host's oldest request that met an idle completion path, with ``host<h>_cpl_ready`` at 1
     - at most 7

Partition ports
---------------

``rre_host`` has the host ports above without ``<h>``, four lane ports, a configuration port, ``clk``, ``rst_n`` and its scan ports. Lane ``l`` serves channel ``l``. ``rst_n`` here is synchronous, driven from the top's reset register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - clock, synchronous reset, scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - scan chains
   * - ``cfg_enable``
     - in
     - 1
     - host enabled
   * - ``cfg_tbl_we``, ``cfg_tbl_re``
     - in
     - 1
     - one-cycle table write or read
   * - ``cfg_tbl_index``
     - in
     - 8
     - table entry
   * - ``cfg_tbl_wdata``
     - in
     - 64
     - table entry to write
   * - ``cfg_tbl_rvalid``
     - out
     - 1
     - one cycle, ``cfg_tbl_rdata`` holds the entry read
   * - ``cfg_tbl_rdata``
     - out
     - 64
     - table entry read
   * - ``host_fatal``
     - out
     - 1
     - control parity error seen
   * - ``lane<l>_req_pending``
     - out
     - 1
     - a complete packet is staged and not yet granted
   * - ``lane<l>_req_write``
     - out
     - 1
     - the staged packet is a write (four beats)
   * - ``lane<l>_req_grant``
     - in
     - 1
     - one-cycle grant of the staged packet
   * - ``lane<l>_req_valid``, ``_data``, ``_op``, ``_addr``, ``_entry``, ``_last``
     - out
     - 1, 128, 1, 34, 7, 1
     - packet beats, as on the channel request link without the host
   * - ``lane<l>_cpl_valid``, ``_data``, ``_entry``, ``_beat``, ``_status``, ``_last``
     - in
     - 1, 128, 7, 2, 2, 1
     - completion beats, as on the channel completion link without the host
   * - ``lane<l>_cpl_credit``
     - out
     - 1
     - one beat has left the lane's completion queue

``lane<l>_req_pending`` and ``lane<l>_req_write`` are register outputs. When the partition sees ``lane<l>_req_grant`` in cycle k, the packet's beats are on ``lane<l>_req_*`` in cycles k+1 to k+n, where n is 1 for a read and 4 for a write, and from cycle k+1 on ``pending`` describes only a packet not yet granted. The top grants a lane only while its ``pending`` is 1, never in the two cycles after granting it, and spaces the grants of one channel so that their beats follow without overlap.

The top sends a completion beat to a lane only while it holds a credit for that partition lane. It preloads 8 credits at the end of a core reset and gains one for each cycle in which ``lane<l>_cpl_credit`` is 1. The partition returns a credit for each beat that leaves the lane queue, so a queue never overflows and a long bank conflict stalls the channel's completion queue instead of losing data.
