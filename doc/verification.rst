Top-level testbench
===================

The testbench ``rre_tb`` drives ``rre_top`` at its ports only, as ``dut`` with no parameter override, and checks every completion, channel packet and APB answer against a reference model written from the Interface specification. It uses no DPI, writes no files and does not look inside the design. The only file it shares with the RTL is the size package, from which it takes ``ROB_ENTRIES``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``tb/rre_tb.sv``
     - top module: clocks, the design, eight host agents, four memory partners, the APB agent and the watchdog
   * - ``tb/rre_tb_pkg.sv``
     - sizes, register map, packet types, the controls that runs set for the agents, the random generators (one for the runs' sequence and a stream for each agent process, so that no draw depends on the order in which the simulator runs the processes of one clock edge), the contents of unwritten memory, and the request and table builders
   * - ``tb/rre_ref_model.sv``
     - reference model: tables, enables and weights as software set them, a memory image, expected completions per host in request order, expected channel packets per host and channel, a log of one channel's packets for the arbitration checks, and the figures
   * - ``tb/rre_runs.sv``
     - the runs, selected by ``+test=NAME`` and ``+seed=N``
   * - ``tb/rre_host_agent.sv``
     - host link partner: sends queued packets beat by beat, with optional idle cycles, holds ``host<h>_cpl_ready`` high, low or random, and hands every completion beat to the model
   * - ``tb/rre_mem_model.sv``
     - memory partner of one channel: a 16-beat request buffer, a memory image, completions after a programmed round trip
   * - ``tb/rre_apb_agent.sv``
     - APB3 master on ``apb_clk``, serving transfers in the order the runs post them, back to back while more are waiting

The clock period comes from ``+period_ns`` (1 ns in every run); ``apb_clk`` runs at 10 ns with its edges away from those of ``clk``. Cycle numbers are ``clk`` rising edges, counted the same way at every port, so a latency is the difference of the edges at which the two ports take their beats. Every agent is a clocked process with nonblocking drives, like the design's own flops; a host agent's request and completion sides share one process. The simulator may run the processes of one clock edge in any order, and the order changes with the design that it builds, so nothing that the agents draw or the reference model counts depends on it: each agent process draws from its own stream, and the model takes what other processes report at the same edge by cycle stamps (runs/bench_stimulus_order.rst). A run drives the resets between clock edges and never at one.

Reference model
---------------

The model takes a host packet when its last beat (by op length) is taken at the host port. It checks the framing, the host enable and the entry's valid and permission bits, and either expects one access error beat (status 1, data 0) or translates the address and expects the packet on channel ``address[7:6]``. A read's expected data comes from the model's memory image at that moment, which holds the lines that the host's earlier writes left, or the fill pattern of a line never written. The memory partner keeps its own image with the same fill pattern, so a mismatch shows data lost, stale or misrouted in either direction.

Every channel packet must match a packet that its host had taken and not yet sent, with the same op and pool address, and a write must carry the host's four data beats. It is matched to the oldest such request, so two requests of one host to one line that swap places show as wrong data. The reorder entry in the packet must be below ``ROB_ENTRIES`` and must not be in use by another packet of that host for which the channel still owes completion beats. Every host completion beat is checked for tag, status, data, ``last`` and beat count against the oldest expected completion of that host, so completions out of request order, lost, repeated or never asked for all fail.

Pool lines written by one host are never written by another. The tables give every host the same entries, and each host keeps to lines with its host number in line bits 18 to 16, except in a shared read-only segment. The order between hosts on one address is free, so this keeps every expected value exact.

A core reset clears the model's expected traffic, disables every host and sets the weights to 1. The tables and the memory image stay, except that a line with a write still in flight is marked unknown until it is written again. While an APB write of ``HOST_ENABLE`` is in progress, a read of a host whose bit changes may complete either way, as the specification allows.

Completion timing
~~~~~~~~~~~~~~~~~

For one host at a time, in the last phase of ``bursts``, the model also gives the exact cycle of every completion beat at the host port and of every ``ch<c>_cpl_credit`` pulse, from the cycles in which the partners' beats were taken. It steps the completion path of the plan (sections Partition and Latency) one cycle at a time:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - Rule
   * - channel completion queue
     - a beat taken in cycle t joins the channel's queue in t; the oldest beat leaves in a cycle in which the top holds a credit of its partition lane, reaches the lane in the next cycle, and its ``ch<c>_cpl_credit`` pulse is taken by the partner two cycles after it left
   * - lane credits
     - 8 at the core reset; one less for each beat sent, one more in the cycle after the lane's credit pulse
   * - lane
     - a beat for the reorder head at its arrival goes to the lane's express register and is written in the next cycle; any other beat joins the lane's queue and asks for its bank (its beat index, bank 0 for a write) from the next cycle, oldest first
   * - reorder bank
     - one write a cycle: the express beat, else a queued beat of the reorder head (lowest lane first), else the lanes in turn from the lane after the one that the bank served last
   * - lane credit pulse
     - one in the cycle after a beat left the lane's queue or express register; when both left in one cycle, the second pulse comes in the first later cycle in which neither does
   * - release
     - the reorder head issues one beat a cycle, from the cycle after that beat was written, and the beat leaves the host port four cycles after its issue, with ``host<h>_cpl_ready`` at 1

The plan gives the lane queues, the credits, the head's beat first and the seven stages. The express register, the order among the other lanes and the cycle of a second credit pulse are not in the plan or the specification, and the model takes them as the partition has them, so a change of that arbitration needs the model changed with it. Every bank's turn is at lane 0 after a core reset. The host's completions outside a timed phase leave its turns unknown to the model, and the bank's next grant tells it again, so each timed host first completes one read alone through lane 0's queue, which puts every turn at lane 1. The phase fails where lanes meet at a bank whose turn the model does not know, and where another host's completion comes, since its beats share the channel queues. The phase gives 36 beats and credits of host 5 and 72 of host 3 at their exact cycles on the RTL in Verilator and in the simulator, and the sign-off's gate-level check passed all 24 runs with it on the top's netlists (build/gs-top, 450 s) and on the partition's (build/gs-host, 1,635 s), the netlists in build/top and build/host at the time.

Checks at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Checks
   * - host request
     - ``host<h>_req_ready`` is 0 from 8 cycles after ``rst_n`` falls until 64 cycles after it rises, and never unknown afterwards
   * - host completion
     - as above; a beat waiting for ``host<h>_cpl_ready`` keeps ``valid`` and every field
   * - channel request
     - a beat only with a credit (16 preloaded at reset, one more for each credit pulse of a beat taken after reset); a read is one beat with ``last`` and data 0; a write is four beats on consecutive cycles with ``last`` on the fourth; ``op``, ``addr``, ``host`` and ``entry`` constant over a packet; address bits 5 to 0 zero and bits 7 to 6 equal to the channel
   * - channel request, arbitration
     - no host takes more packets in a row than its weight (0 counts as 1) while another host's packet has waited at least 24 cycles, judged at the grant of the previous packet; the channel is never idle while credits have stayed at 12 or more for 8 cycles and a packet has waited 24 cycles from a host that sent nothing on that channel for 16 cycles. A packet taken while its host had no room (fewer than three reorder entries or header entries free) waits inside the RRE for an entry, and its 24 cycles count from the cycle in which earlier completions gave its host room for it. With every lane of a channel backlogged, each host takes exactly its weight between two packets of a host at weight 1. A packet starts 4 cycles after its lane's previous packet when it was taken at the host port at least 10 cycles (the request limit) before that slot. Both are judged in ``fairness`` and ``mix`` as described under Runs
   * - channel completion
     - no more than 8 completion credits returned, and all 8 back when idle
   * - APB
     - ``apb_prdata`` is 0 except in the cycle that completes a read; ``apb_pready`` is 0 from the third ``apb_clk`` edge after ``apb_rst_n`` falls (seen at the fourth edge, since the check samples before the edge's update); ``pslverr`` and read data of every transfer as the register map gives them; no transfer waits more than 400 cycles
   * - channel and host completion, timed phase
     - every completion beat of the timed host leaves the host port, and every ``ch<c>_cpl_credit`` pulse comes, in exactly the cycle that the completion path gives (under Completion timing), and none comes that it does not give
   * - end of run
     - nothing outstanding, nothing left unsent, every partner idle with its 16 request and 8 completion credits back
   * - latency
     - a request whose own lane and channel were idle reaches the channel port within 10 cycles, whatever its host's other lanes held, and a completion beat that met an idle completion path leaves the host port within 7 cycles, the specification's limits (both as defined under Figures); such a request of a host with no other request waiting for any channel must take exactly the 9 cycles of the specification's request path, unless an APB transfer that writes or reads a table (``TBL_DATA_HI``, ``TBL_READ_LO``) was in progress less than 16 cycles before it was taken, since a table access delays a lookup by one cycle

The bench treats an access refused during a core reset as answered at once when it takes no more wait cycles than a read of ``STATUS``, the APB block's own register. The design answers both after one wait cycle.

Every read of ``STATUS`` is also held to the last edges of ``rst_n``. A read that ends from 41 ns after ``rst_n`` falls (three ``apb_clk`` cycles, one more for the phase of the input at the synchronizer and one ``clk`` cycle) until 65 ``clk`` cycles after ``rst_n`` rises must read 1, and a read that starts later than 67 ``clk`` and 4 ``apb_clk`` cycles after the rise (107 ns at 1 GHz) must read 0. Each synchronizer on the way is given one cycle more than the Interface specification (section Resets) counts, since an asynchronous input can miss its first edge. The bench polls ``STATUS`` about every 30 ns, so a stretch anywhere from about 60 to 100 cycles passes these bounds.

Memory partner
--------------

The partner leaves reset with ``rst_n``, drops everything it holds and preloads the design's 16 request credits and its own 8 completion credits. It takes beats from its buffer at a programmed rate (every cycle, one every N cycles, random stalls, or paused) and returns one credit pulse for each beat taken, never for a beat received before the reset. It executes a packet when it takes the packet's last beat, in arrival order, and answers after the programmed round trip, counted from that cycle to the cycle the design takes the first completion beat. It sends one beat per cycle while it holds a completion credit, in order or interleaving the beats of up to four due requests, or with a programmed number of idle cycles after each beat. Completions can be held and released on all four channels in the same cycle, and the completion of one reorder entry of a host can be held back while the channel goes on with later ones, which the specification allows because beats of different requests may interleave. Accesses to pool segment 0xEE fail: every write answers with a non-zero status and is not stored, and a read fails on beat ``address[9:8]`` with data 0.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 17 83

   * - Run
     - What it does and checks
   * - ``basic``
     - One request at a time on every host and channel: a write, its read back, a read of the shared segment. Then streams of writes, reads of the same lines and reads of unwritten lines from all hosts, with ``cpl_ready`` always high and then random with idle request cycles. Requires reads and writes of every host on every channel.
   * - ``random +seed=1``, ``random +seed=2``
     - Random traffic from all hosts with random weights changed halfway, random ``cpl_ready``, idle request cycles, random round trips (4 to 96), random partner stalls and interleaved completions. One host also sends access faults and broken framing. Seed 2 is write-heavy with ``cpl_ready`` mostly low. Requires good completions and completion stalls on every host.
   * - ``errors``
     - Access errors (invalid entry, read and write permission, no permission), broken framing of four kinds, memory errors on reads and writes, all between good requests, and a disabled host. Then the host enabled, and writes listed behind a stopped partner: with every partner paused, each host sends a read on lanes 1 and 2 and then 28 writes alternating between them, so that the lanes take most writes after their lines and later lines have ended. In the first pass the last write is malformed and the others good, in the second the last is good and the others malformed. Then a host disabled and enabled under a stream of reads, and requests right after the table write that changes their entry (new mapping, entry made invalid, made read-only).
   * - ``core_reset``
     - Core reset alone in mid-traffic, cutting a host write after its header and two data beats, with channel 0 holding unconsumed beats. Requests wait at two host ports from the first cycle after ``rst_n`` rises and complete with status 1. APB during the reset: ``STATUS`` reads 1, core registers refuse at once. Then register reset values, table contents kept, the host re-enabled and its read completing, a write on channel 0 sent within 16 cycles of being taken, and traffic on every host.
   * - ``apb_reset``
     - APB reset alone six times under traffic, cutting a ``WEIGHT`` write, a ``TBL_DATA_HI`` write or a ``TBL_READ_LO`` read at a different point each time, with a transfer waiting for the first cycle after ``apb_rst_n`` rises. A cut write reads back either value and the same value 200 cycles later; the hosts stay enabled and the traffic completes.
   * - ``apb_tables``
     - Every core register read and written during a core reset (refused at once, no effect), then one host's whole table written back to back (528 transfers), entries read back, the register map (read-only writes, unused addresses, unused bits, ``TBL_READ_HI`` after refused writes), and traffic over the new table.
   * - ``short_reset``
     - An 8-cycle core reset placed 0 to 47 ns (plus a fraction) into a ``TBL_DATA_HI`` write, six times. Success requires the new entry; ``pslverr`` allows the old or the new one. The neighbouring entry and host 0 entry 0 (``TBL_INDEX`` after reset) must be unchanged.
   * - ``bursts``
     - First one read per channel from host 0, the reorder head's first, held at the partners and released in a stagger: the two channels after the head's in one cycle and the head's and the fourth one cycle later. Then the same four released in one cycle, and both again with a write among the reads, with the head on each channel in turn (16 releases, the stagger checked at the partners). Then requests of one host released on all four channels in the same cycle: 16 reads, reads with writes, ``ROB_ENTRIES`` reads, interleaved completions with writes, random ``cpl_ready``, weights 15, and all hosts at once. Then ``ROB_ENTRIES`` writes of host 0 released together, whose single beats all go to reorder bank 0, so the lane queues fill to their 8 credits. Then held reorder heads on all hosts at once: each host sends 11 reads spread over the four channels, the partners hold back the third one's completion until the other ten have completed, and then send its beats four cycles apart. In 48 steps the held request takes every reorder entry, so each entry waits as the head while the entry eight rows on is written. Then full reorder buffers: each host's next request is brought to entry 21, 42, 10 and 5 in turn, and that head is held while the 47 requests after it complete, four times for each head with the channels of the later requests rotated by one. Each head then sees a beat of every entry whose row differs from its own in one bit arrive on every lane. Requires the partners to run out of completion credits. Last, the timed phase (Completion timing), first for host 5 and then for host 3. Each host sends a read to channel 1 and a later read to channel 0, which completes first and puts every bank's turn at lane 1. Host 5 then holds its reorder head, a read on channel 0, while 12 writes on each of channels 2 and 3 complete, so lanes 2 and 3 take bank 0 in turn and the last beats of both channels wait for lane credits. Host 3 sends its head and the read after it to channel 0 and a read to channel 1, and the head is held until the next read's first beat has left the partner, so the head's beats pass lane 0's express register while lane 1 takes the banks first and lane 0 pops its queue. ``ROB_ENTRIES`` writes of host 3 on all four channels then run the lanes on their credits.
   * - ``mix``
     - All hosts write four lines and read them back, over and over, at full load with a 64-cycle round trip; the worst host must complete a line every 8 cycles or better. Then, on each channel, 16 back-to-back reads of one host, which must put exactly 16 beats and 16 packets of that host on the channel, followed by a credit probe: with the partner paused, 18 reads and then 5 writes must put exactly 16 beats on the channel. Then lane lists three deep, for hosts 0, 1 and 4 in turn: with every partner paused and its 16 credits spent by four other hosts, the host sends 29 requests, which take header entries 0 to 28 in order because none is released. Lane 1 stages entry 0 and lists 23, 26 and 27 (host 1: 23, the write 25, and 26), lanes 0 and 2 list 11 and 9 entries. After entry 12, the newest header at that point, a ``TBL_READ_LO`` read of another entry of the same host runs while the headers wait. Then two hosts at weights 3 and 1 share a channel with writes. Then back-to-back writes for each host in turn, hosts 0 to 3 on lanes 3, 0, 1 and 2 and hosts 4 to 7 on lanes 2, 3, 0 and 1. The host sends 30 writes to its lane while the partner is paused, so that four go out and the rest wait in the lane, and once the partner runs again every staged write must start 4 cycles after the one before. Last, a write beside restaging lanes, eight times: host 6 sends six writes to each of lanes 0, 1 and 3 while their partners take no beats, so four go out on each channel and two wait in each lane. 60 cycles later the three partners run again and return their credits one a cycle, and 5 to 12 cycles after that host 6 sends a write to lane 2, whose partner holds all 16 credits. The write meets an idle lane and channel and is held to the 10-cycle limit.
   * - ``fairness``
     - Seven hosts stream reads on channel 0 while the partner takes a beat every 4 cycles, and host 0 sends a write. Then host 5 holds ``cpl_ready`` low with more reads than reorder entries while the other hosts' traffic must complete; ``HOST_FATAL`` stays 0. Then a held winner: with weights 1, 2, 4 and 4 for hosts 0 to 3 and two request credits left at a paused partner, hosts 0 and 1 each send a read to channel 0, host 1 a write and a read after it, host 0 a write, and hosts 2 and 3 twelve reads each; the partner then takes a beat every 4 cycles. Host 1 may send at most 2 packets on the channel between host 0's read and host 0's write. Last, whole weights per round, with every partner taking a beat every cycle and answering 2 cycles after the last beat. At ``WEIGHT`` 0x1111F111 every host sends 40 reads to channel 2, and while every host has a read staged, host 3 must take at least 0.21 of the packets and at least three quarters of its reads must start 4 cycles after its previous one. At 0x01A07F0F every host writes to channel 1, and at 0x11F13A1F hosts 0, 3 and 5 write and the others read on channel 3. Between two packets of host 1, in a stretch in which every host has a request staged, each host must take exactly its weight, in at least two such stretches. The first stretch is not judged, since the host after which the rounds start can still move. After six packets of host 1 the weights change to 0x21212121 while the traffic flows.
   * - ``workload``
     - The sustained workload: every host reads 320 consecutive lines from line 0, weights 1, ``cpl_ready`` high, round trip 8 x ``ROB_ENTRIES`` cycles (384), or N cycles with ``+round_trip=N``. Prints the line interval, the round trip and the window for power. The run fails on an interval above 8.0 only with ``+line_rate_check``, since the sign-off judges the figure against its goal and a failing workload run would stop its gate-level and mutant checks. The line rate test's options set the requests (``+workload_op=read``, ``write`` or ``mix``, each request of a mix a write at even odds), each host's first line (``+workload_start=zero``, ``host``, ``split1``, ``split2`` or ``random``, see Line rate test) and a long window (``+workload_window=N`` lines from each host's 1,024th completion, or its ``+workload_settle=N``-th, with 512 more lines sent after the window); with a window the run also prints each host's interval fitted over it and the longest round trip in it. Further options set given starting lanes (``+workload_start=lanes`` with ``+workload_lanes=DDDDDDDD``, host h's first line digit h), first requests up to N cycles late (``+workload_stagger=N``) and a ``TRACE`` line for each completed request with its cycles at the ports (``+workload_trace``).

Each run starts from both resets at power-up, released apart, with an APB access in the first cycle after ``apb_rst_n`` rises, and programs only the table entries it uses. A run fails on its first check's message (``ERROR cycle N: ...``), ends with ``BENCH FAIL`` and ``$error``, or else prints ``BENCH PASS`` last. A watchdog ends a run that passes its cycle limit, and a run stops early after 12 errors (``+error_limit=N`` changes this, ``+verbose`` traces every request).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Figure
     - Measured as
     - Value
   * - ``line_interval_cycles``
     - workload: for each host, cycles from the completion of its 64th line to that of its 256th, over 192; the worst host
     - 8.33 at 384 cycles, against a goal of 8.0; the line rate test's worst case gives 8.63, within the bound of 10.0 for any start
   * - ``req_latency_cycles``
     - largest over requests whose own lane and channel were idle, whatever the host's other lanes held. When the request was taken, no request of any host waited for its channel, the partner held all 16 credits, nothing had gone out on the channel for 8 cycles, and the host had three reorder entries and three header entries free. No other packet went out on the channel before it.
     - 9
   * - ``cpl_latency_cycles``
     - largest over beats for the host's oldest request that met an idle completion path: when the partner sent the beat it held all 8 completion credits of its channel, every earlier beat of that channel for the same host had left the host port in an earlier cycle, and ``host<h>_cpl_ready`` stayed 1 from the channel beat to the host beat
     - 7
   * - ``cpl_latency_queued_cycles``
     - for information: largest over all beats for the host's oldest request with ``host<h>_cpl_ready`` at 1, queued beats ahead included
     - 14 in ``bursts``, 7 in the other runs

A run prints each latency for which it has samples. The sign-off takes each figure from the workload run and adds its least and largest over all runs as ``bench_min_`` and ``bench_max_`` figures, and the latency limits are judged on the largest. In the partition's bench check of the closing run, ``bench_cpl_latency_queued_cycles`` is the workload run's 7, which runs/signoff.csv records, and ``bench_max_cpl_latency_queued_cycles`` is 14. The workload also prints ``workload_start_ns`` and ``workload_end_ns``, the window of its line measurement, for the power analysis. The values above are those of the current RTL. The twelve runs take about 23 s together when run one after another in Verilator on an otherwise idle machine and about 30 s under load, the APB table run nearly a third and ``bursts`` nearly a quarter of it.

The idle-path condition holds for enough beats to make the completion figure a measurement. The runs give these sample counts, and the largest idle-path latency is 7 in every run that has samples:

.. list-table::
   :header-rows: 1

   * - Run
     - Idle-path beats
     - All beats of an oldest request
   * - ``fairness``
     - 460
     - 3,017
   * - ``bursts``
     - 222
     - 4,890
   * - ``errors``
     - 184
     - 369
   * - ``basic``
     - 80
     - 267
   * - ``mix``
     - 65
     - 409
   * - ``workload``
     - 7
     - 2,560
   * - ``core_reset``
     - 6
     - 25
   * - ``random +seed=1``
     - 3
     - 32
   * - ``apb_tables``
     - 1
     - 2
   * - ``apb_reset``, ``random +seed=2``, ``short_reset``
     - 0
     - 2, 1 and 0

The queued figure reads 14 cycles in ``bursts`` and 7 in the other runs. Which beats give the 14 cycles, and where inside the partition they wait, was not traced on the current RTL. The specification counts the completion latency only on an idle path, so such beats are samples of the queued figure alone.

Hand-over latencies
~~~~~~~~~~~~~~~~~~~

The latencies handed over are the testbench's figures: ``cpl_latency_cycles`` for a completion beat at the reorder head, ``req_latency_cycles`` for a request on an idle lane and channel, and ``line_interval_cycles`` with all eight hosts busy. On the RTL they come from the sign-off's bench check, and on the netlists from its gate-level check, which runs the twelve runs on the synthesized and on the final netlist from three random starts and from all ones. Each figure is the largest over the runs, as the sign-off takes it, and every start of a netlist gave the same figures. The top's gate-level runs take the partitions as their RTL, and the partition's runs put its netlist in every host of the RTL top.

.. list-table::
   :header-rows: 1
   :widths: 26 22 10 14 14 14

   * - Design
     - Run
     - Commit
     - Completion at the reorder head (cycles)
     - Request, idle lane and channel (cycles)
     - Line interval, all hosts busy (cycles)
   * - specification's limit or goal
     -
     -
     - 7
     - 10
     - 8.0
   * - RTL
     - build/bench-before, bench check
     - acbc237
     - 7
     - 9
     - 8.00
   * - RTL
     - build/mut-2, bench check
     - 7e2dc67
     - 7
     - 9
     - 8.00
   * - top, synthesized netlist of top-14
     - build/signoff-top14-gatesim
     - f000964
     - 7
     - 9
     - 8.00
   * - top, final netlist of top-14
     - build/signoff-top14-gatesim
     - f000964
     - 7
     - 9
     - 8.00
   * - top, synthesized and final netlists of top-20
     - build/signoff-top20, gate-level check
     - 5ddb427
     - 7
     - 9
     - 8.00
   * - partition, synthesized netlist of host-16 in every host
     - build/signoff-host17
     - acbc237
     - 7
     - 9
     - 8.00
   * - partition, final netlist of host-16 in every host
     - build/signoff-host17
     - acbc237
     - 7
     - 9
     - 8.00
   * - RTL, bench checks of the first closing run
     - host-19 and top-29, first closing run
     - 5505acd
     - 7
     - 9
     - 8.00
   * - top, synthesized and final netlists of top-29
     - top-29, first closing run, gate-level check
     - 5505acd
     - 7
     - 9
     - 8.00
   * - partition, synthesized and final netlists of host-19 in every host
     - host-19, first closing run, gate-level check
     - 5505acd
     - 7
     - 9
     - 8.00
   * - RTL, bench checks of the closing run
     - host-20 and top-31, closing run
     - e46909b
     - 7
     - 9
     - 8.00
   * - top, synthesized and final netlists of top-31
     - top-31, closing run, gate-level check
     - e46909b
     - 7
     - 9
     - 8.00
   * - partition, synthesized and final netlists of host-20 in every host
     - host-20, closing run, gate-level check
     - e46909b
     - 7
     - 9
     - 8.00
   * - RTL, bench checks of the closing run with the order-independent testbench
     - host-21 and top-32, closing run
     - 66a9954
     - 7
     - 9
     - 8.00
   * - top, synthesized and final netlists of top-32
     - top-32, closing run, gate-level check
     - 66a9954
     - 7
     - 9
     - 8.00
   * - partition, synthesized and final netlists of host-21 in every host
     - host-21, closing run, gate-level check
     - 66a9954
     - 7
     - 9
     - 8.00
   * - RTL, bench checks of the closing run with the present testbench
     - host-22 and top-33, closing run
     - de8d0c5
     - 7
     - 9
     - 8.00
   * - top, synthesized and final netlists of top-33
     - top-33, closing run, gate-level check
     - de8d0c5
     - 7
     - 9
     - 8.00
   * - partition, synthesized and final netlists of host-22 in every host
     - host-22, closing run, gate-level check
     - de8d0c5
     - 7
     - 9
     - 8.00
   * - RTL, bench checks of the closing run on the repaired RTL
     - host-26 and top-41, closing run
     - e4e2f9f
     - 7
     - 9
     - 8.33 at 384 cycles
   * - top, synthesized and final netlists of top-41
     - top-41, closing run, gate-level check
     - e4e2f9f
     - 7
     - 9
     - 8.33
   * - partition, synthesized and final netlists of host-26 in every host
     - host-26, closing run, gate-level check
     - e4e2f9f
     - 7
     - 9
     - 8.33

In the closing runs at 5505acd and e46909b the figure for information, ``cpl_latency_queued_cycles``, differed between the designs in the ``bursts`` test: 8 cycles on the RTL, 7 on both levels' final netlists and on the partition's synthesized netlist, and 12 on the top's synthesized netlist. The difference lay in the testbench's traffic, not in the designs (runs/bench_stimulus_order.rst): traced port by port (``scripts/port_trace.py``), the design's outputs were equal on the RTL and both top netlists in every cycle until a port that the bench drives first differed, at cycle 3,036 between the RTL and the synthesized netlist and at cycle 1,446 between either and the final netlist. The agents drew from one shared random generator in their own processes, in an order that the simulator set anew for each design that it built, and the reference model sorted its samples by what other processes of the same clock edge had reported. Since 66a9954 each agent process draws from its own stream and the model takes such reports by cycle stamps. In the closing run at that commit every run of both levels' gate-level checks, on the synthesized and the final netlist from all four starts, printed the same figures and the same sample counts as the RTL's bench check: the queued figure reads 12 cycles in ``bursts`` and 7 in the other runs on every design, and the three handed-over figures 7, 9 and 8.00.

The gate-level runs of build/signoff-top14-gatesim used the RTL and testbench of f000964, which are those of acbc237 as well. The partition's run is the second whole sign-off of host-16 (build/signoff-host17), whose gate-level check passed all 24 runs.

Design review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Coverage in this testbench
   * - R1
     - ``bursts``: one line per channel released with lanes 1 and 2 in one cycle and the head's lane 0 a cycle later (the case of the Protocol models), then all four together, each also with a write completion among the reads; then bursts released on all channels to one host and to all hosts, with and without interleaving and writes. Every beat is checked in order and nothing may be lost. A lane beat without a credit is caught inside the design, by the lane queue's overflow assertion, which fails the run.
   * - R2
     - ``mix``: read and write mix at full load, line rate checked; the credit probe shows the request credits back at exactly 16 when idle.
   * - R3
     - ``core_reset``: a write cut after two data beats; every later channel packet must match a request taken after the reset, and the first request after reset is parsed as a header.
   * - R4
     - Partition parity test (below): a payload parity error completes with status 2, a control parity error stops the host port.
   * - R5
     - ``apb_tables``: a whole table back to back, every core register during core reset, readback.
   * - R6
     - ``core_reset``: requests taken from the first cycle the port accepts them complete with status 1 until the host is re-enabled, then complete; registers at their reset values. The four-state reset simulation (below) shows no control output unknown after reset.
   * - R7 to R9
     - Not in the testbench: elaboration, routing and area.
   * - C1
     - ``fairness``: the write must go out within 64 cycles of being taken: the 10-cycle request limit, one read credit for each of the 7 other hosts at 4 cycles a credit (28), 4 credits for the write itself (16), and 10 cycles for the credit pulse, arbitration and the two-cycle lane mask. An arbiter that skips a packet that does not fit the credits sends the write only after the remaining reads, several hundred cycles later. The run also requires reads still waiting when the write goes out.
   * - C2
     - ``fairness``, port-visible part: a host holding its completion ready low with more requests than reorder entries must not stop the other hosts' traffic, and ``HOST_FATAL`` stays 0. The fatal stop itself needs a control parity error, which the ports cannot cause, so the partition parity test (below) covers it.
   * - C3
     - ``short_reset``: six 8-cycle resets at different phases of a table write; only the intended entry may change.
   * - C4
     - ``core_reset`` and every partner: the partner returns no credit for beats it held at reset, a beat beyond 16 plus returned credits fails, and a write must go out within 16 cycles after reset (the 10-cycle limit and 6 of margin) where a counter left at its pre-reset value would wait for ever.

Partition parity test
---------------------

``tests/host_parity.sh`` runs ``tests/host_parity_tb.sv`` in the simulator and in Verilator and exits non-zero unless both print ``HOST PARITY PASS``. The bench instantiates ``rre_host`` alone with the memories' simulation models and drives its ports as a simple top would. A host partner sends packets on the request port and takes every completion beat. Each lane is granted when its ``pending`` level is 1, at most once in 7 cycles, its packets go to a memory that answers after 6 cycles, and a completion beat is sent only with one of the lane's credits (8 at reset, one back per ``lane<l>_cpl_credit`` pulse). Completions are checked in request order for tag, status, data and ``last``.

A parity error is injected by flipping one stored bit in the header buffer. The lane under test is left ungranted with a packet staged, two more headers are queued behind it, and the bit of the list head (``u_hdrbuf.list_head``) is flipped in ``u_hdrbuf.entry_payload_parity`` or ``u_hdrbuf.entry_control_parity``. The whole vector is forced and released between clock edges, because a single bit of a variable cannot be forced, and the bench checks that the flipped value stays. The flip waits until the entry's successor is linked, because the link write rewrites the control parity.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Checks
   * - payload parity error, on a read (lanes 0 and 3) and a write (lane 2)
     - the request completes in order with one beat, status 2, data 0 and its tag; it never appears on the lane (2 packets of the 3); the write's data never reaches memory; ``host_fatal`` stays 0; the following requests and traffic on every lane complete
   * - control parity error, on lane 0
     - ``host_fatal`` rises and stays 1 until the core reset; from the next cycle on ``host_req_ready`` and ``host_cpl_valid`` stay 0, so no completion beat appears and the requests offered afterwards are not taken; the write granted on lane 1 together with lane 0's read sends all four beats, its last one while ``host_fatal`` is already 1; the read pending on lane 2 stays pending and is sent once granted; completions held at memory on all four lanes are then taken and every lane gets its 8 credits back
   * - core reset after the fatal error
     - ``host_fatal`` falls, and a read and a write on every lane complete

The test takes 0.6 s in the simulator and 34 s in Verilator, most of it building; at 928aef1 both ran in 23 s and passed on the current RTL. It first failed on one check: the lane dropped ``pending`` when ``host_fatal`` rose, where the interface specification, section Errors, keeps a pending packet pending until it is granted and then sends it. At cycle 262 the bench saw ``host_fatal`` at 1 while ``host_req_ready`` and ``lane2_req_pending`` were still 1, and from cycle 263 on both were 0, so lane 2's packet was never granted and never sent. Commit 2b97b4e, before the RTL freeze, made the lane keep a staged packet's level under a fatal error and raise no new one.

Four-state reset simulation
---------------------------

``tests/reset_xcheck.sh`` runs ``tests/reset_xcheck_tb.sv`` in the simulator in four states and exits non-zero unless it prints ``RESET XCHECK PASS``. The bench holds every valid, ready and credit input of ``rre_top`` idle, leaves every data input unknown and starts the design and the memories unknown. It holds both resets from power-up, releases ``apb_rst_n`` after 12 ``apb_clk`` cycles and ``rst_n`` 20 ``clk`` cycles later, and checks for 400 ``clk`` cycles from the release of ``rst_n`` that none of these outputs is unknown: ``host<h>_req_ready``, ``host<h>_cpl_valid``, ``host<h>_cpl_last``, ``ch<c>_req_valid``, ``ch<c>_req_last``, ``ch<c>_cpl_credit``, ``apb_pready``, ``apb_pslverr`` and ``scan_out``. It fails at once if ``host0_req_ready`` is known before the first clock edge, which shows a simulator that does not run in four states. The run takes 1 s and passes on the current RTL.

Line rate test
--------------

``tests/line_rate.sh`` checks the line rate figures that the Interface specification gives in section Latency and throughput. It holds them as ``ROB_ENTRIES:HOLD:WORST:BOUND`` for 48 and for 64 reorder entries and runs ``scripts/line_rate.py check``, which runs the testbench's workload in the simulator once for each case, size and round trip, one thread a run and ``LINE_RATE_JOBS`` runs side by side (8 by default). A size other than the RTL's runs on a copy of the size package with ``ROB_ENTRIES`` rewritten. The round trips are HOLD, HOLD + 1 and 8 x ``ROB_ENTRIES``, and the cases are:

- reads and writes, with every host starting at line 0 (``zero``), host h at line h (``host``), and the even hosts at line 0 and the odd ones at line 1 (``split1``) or at line 2 (``split2``);
- a mix, each request a write at even odds, every host starting at line 0;
- for each of the seeds 1 and 61: reads, writes and a mix with each host's first line drawn from 0 to 1023 (``random``), and a mix from line 0;
- writes with the hosts starting on the lanes 0, 0, 1, 2, 2, 0, 2, 0 and 1, 1, 2, 3, 2, 2, 0, 1 (``+workload_start=lanes``, host h's first line is digit h);
- for seed 7: reads, writes and a mix from random first lines, each host offering its first request a random 0 to 200 cycles late (``+workload_stagger=200``).

Seed 61 gives the worst figure at 8 cycles per entry at both sizes in the sweeps, the two lane sets gave figures beyond those listed before the bound (8.603 and 8.600 at 48 entries), writes with host h starting at line h miss the rate one cycle beyond HOLD at 48 entries, and the late starts of seed 7 one cycle beyond it at 64.

Each run measures every host over 5,000 lines from its 2,048th completion and fits its cycles per line by least squares. A case's figure is its worst host's, and a case keeps the rate when that figure is 8.000 to three decimals. The fit is used because a busy host's completions keep a phase that wanders by up to two lines, so the interval between two given lines can read a few cycles over 8 x lines for a host whose rate over the long run is exactly 8: at 64 entries, with the odd hosts starting at line 2, reads gave 8.0032 over 5,000 lines wherever the window started, and 8.0016 over 10,000, while the fit gave 8.0000. Where a host loses the rate, the fit and the interval agree to two decimals. The window starts at the 2,048th line, and below 8 cycles per entry a case that misses 8.000 there is run again and measured over 10,000 lines from its 4,096th, whose figure then decides, so that a start-up transient does not read as a miss. Measured from the 1,024th line, writes from lanes 3, 2, 0, 2, 0, 2, 0, 1 at 343 cycles gave 8.0019, since host 1 falls 24 cycles behind by its 2,000th line and then keeps 8 cycles a line; from the 2,048th, writes from lanes 3, 2, 0, 2, 0, 1, 0, 1 gave 8.0016 at 344 cycles and 8.0033 at 347, and 8.0000 at both from the 4,096th.

At 8 cycles per entry each run also prints a ``TRACE`` line with every request's cycles at the ports (``+workload_trace``), which the script takes out of the run's log, and the script checks the four inequalities of the line rate bound (Implementation plan, section Throughput) on every request of every case, start-up included, and that each case's figure stays within the bound taken at its longest round trip. It prints the least margin of each inequality over the runs.

The script exits 0 when every case keeps the rate at 8 cycles per entry, 1 when the listed figures hold and the rate is missed, and 2 when a listed figure is contradicted or a run fails for another reason (a build failure, a crash, no ``BENCH`` line, no figure, a missing or unparsed trace, a failed check). The listed figures hold when every case keeps 8.000 at HOLD, some case misses it at HOLD + 1, the worst figure at 8 cycles per entry rounds to WORST, the bound that the script computes from its constants rounds to BOUND, and every inequality and every case meets the bound. Its work folder is its argument, build/tests/line_rate by default.

On the current RTL the script exits 1, a miss that stands in signoff/pending (row ``line_rate``): every one of its 21 cases keeps 8.000 at 349 cycles at 48 entries and at 480 cycles at 64; writes with host h from line h miss it at 350 (8.0031 from the 2,048th line, 8.0009 on the later window), and writes from random first lines with late starts (seed 7) at 481 (8.0104 on both windows); at 8 cycles per entry the worst host takes 8.63 cycles a line at 48 entries and 8.48 at 64 (writes from random first lines, seed 61), within the bound of 10.00; and the least margins of the bound's inequalities over every request are 0 cycles for the intake, 25 for the request (22 at 64 entries) and 0 for the completion. It took 1 min 58 s with 8 runs side by side on an otherwise idle machine (runs/line_rate_bound.rst).

The listed round trips and worst figures come from sweeps of the same kinds of cases over more seeds and lane sets (``scripts/line_rate.py sweep``, runs/line_rate_bound.rst). HOLD and WORST are the figures of the cases run, and a start or round trip that was not run may give a figure beyond them; BOUND holds for every start, as far as its derivation in the Implementation plan holds.

Checks seen to fail
-------------------

Each new check was run once on a scratch copy of the RTL with one fault planted, kept under build/ and never committed, and failed there. The testbench runs were made in Verilator, the partition parity test in both simulators and the reset simulation in the simulator. The two parity faults were planted, before commit 2b97b4e, in a copy that also kept the pending level under a fatal error, as the RTL now does, so that only the planted fault failed. The rows on the latency limits and the lane lists use a mutant of the partition from the sign-off's mutated netlist instead of a scratch copy, the rows on the exact request latency, the held heads, the full reorder buffers and the listed writes use mutants of the top from build/tb-mut2/top, and the rows on the exact completion cycles use those of build/mut-2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Fault in the scratch copy
     - Outcome
   * - ``fairness``, weight share and whole weights per round
     - the committed RTL at 1b63194, whose arbiter starts a new round while a host with weight left restages
     - ``channel 2: host 3 at weight 15 took 39 of 310 reads (0.126) while every host had one staged`` in cycle 4315; at 0x01A07F0F hosts 0 to 7 took 10 1 10 7 1 10 1 1 where the weights give 15 1 15 7 1 10 1 1
   * - ``mix``, back-to-back writes of one lane
     - the committed RTL at 1b63194, whose lane stages a write only after the last beat of the packet before
     - ``25 of 25 staged writes of host 5 did not start 4 cycles after the write before, first at cycle 7701, 10 cycles after the write before``
   * - ``mix``, request limit beside restaging lanes
     - the committed RTL at 1b63194, whose write-data buffer serves the lane granted least recently first
     - ``request 223 of host 6 taken at cycle 8430 reached idle channel 2 at cycle 8442, above the limit of 10``
   * - the lane's assertion that a write offered on its first pair has its second pair read by its grant (``second_pair_late``)
     - the write-data buffer without its class of second pairs
     - fires in ``mix`` at 7,988 ns in host 6 lane 0; the other runs pass
   * - ``tests/line_rate.sh``
     - the current RTL against the figures listed before the line rate test covered writes, mixes and other first lines: 8.00 up to 368 and 8.33 at 384 cycles at 48 entries, 8.00 up to 496 and 8.25 at 512 at 64 entries
     - exit 2: at 368 cycles 22 of 24 cases miss 8.000 (writes from line 0 8.0833, odd hosts' writes from line 2 8.1625), and the worst figures are 8.49 at 384 and 8.37 at 512 (writes from random first lines, seed 4); the earlier form of the script, one run of the sustained workload, gave exit 1 on the RTL at 1b63194 and exit 2 with a broken RTL file and with a simulator command that fails at once
   * - ``tests/line_rate.sh``, on the cases with given starting lanes, late starts and the later window
     - the figures listed before the line rate bound: 48:343:8.59 and 64:467:8.45, with the bound of 10.00 added
     - exit 2: every case keeps 8.000 at 344 and at 468 cycles, and the worst host takes 8.63 cycles a line at 384 and 8.48 at 512 (writes from random first lines, seed 61), against the listed 8.59 and 8.45; writes from lanes 0, 0, 1, 2, 2, 0, 2, 0 gave 8.6030 and 8.4596
   * - ``scripts/line_rate.py check``, the line rate bound's inequalities and the bound
     - a scratch copy of the script whose request waits are 0 cycles for a request's first grant and 32 for each further one, which makes the bound 8.42 at 384 cycles; 14 cases at 48 entries (seed 61, lanes 0, 0, 1, 2, 2, 0, 2, 0)
     - exit 2: ``the request inequality of the bound fails by 36 cycles in write-random-s61``, failing by 7 to 36 cycles in all 14 cases, and ``write-random-s61 at ROB_ENTRIES 48 takes 8.6315 cycles a line, above the bound of 8.42``, in 6 of the write cases; least margins ``intake 0, request -36, completion 0``
   * - ``scripts/line_rate.py``, a stop with a message (a bad lane set, an unparsed ``TRACE`` line)
     - ``check --lanes 0012``; and ``premises`` given the trace line ``0 1 2``
     - exit 2 with ``FAIL: lane set 0012 is not eight digits 0 to 3``; ``FAIL: x: unparsed trace line '0 1 2'`` (before 650abbb such a stop exited 1, the listed miss's status)
   * - the landing and sign-off scripts' step for a listed miss (``listed`` in scripts/steps.sh)
     - commands that exit 1 under a key that signoff/pending lists, exit 1 under a key that it lacks, and exit 2 under a listed key
     - the first is counted open, and the other two fail the step and the summary
   * - ``bursts``, staggered release
     - lane queues of 3 beats (``CPL_QUEUE_DEPTH``), with which the run passes, and the top's completion tree sending a lane beat without the lane's credit
     - the lane queue's overflow assertion fires on host 0 lane 2 at 1,346 ns, in the first staggered release with the head on channel 0, as in the protocol models' case
   * - ``bursts``, staggered release
     - the bank scheduler no longer gives way to the reorder head's express beat
     - ``lines released on every channel: traffic still outstanding after 400 cycles`` in cycle 1780
   * - ``mix``, back-to-back reads and credit probe
     - the arbiter masks a granted lane only in the second cycle after its grant
     - in the probe after the back-to-back reads of channel 0, the channel stays idle from cycle 2252 with reads waiting, although by the partner's count the design holds its credits
   * - ``fairness``, held winner
     - the arbiter restarts a host's count in the round when its chosen packet is held for credits
     - ``host 1 at weight 2 took 3 packets while the write of host 0 waited (order 0r 1r 1w 2r 3r 1r ... 0w)`` in cycle 2960; the run's other checks pass
   * - partition parity test, payload
     - the header buffer's payload parity check tied to 0
     - the read with the flipped bit completes with status 0 and four beats instead of one beat with status 2
   * - partition parity test, control
     - the bank scheduler stops taking lane beats while fatal
     - lanes 0, 1 and 2 get 4, 7 and 4 of their 8 completion credits back
   * - latency limits
     - the reorder head's bypass compares a beat written in the last cycle with row bit 5 inverted (partition mutant 29, below), so the head's beat waits a cycle for the status words
     - ``host 0: beat 0 of request 0 taken from idle channel 0 at cycle 1341 left at cycle 1349, above the limit of 7`` in ``bursts``, and the same in seven more runs
   * - ``mix``, deep lane lists
     - lane 1 reads bit 1 of entry 23's link as 0 (partition mutant 25)
     - the control parity error on entry 23 stops host 0: ``channel 1: idle at cycle 5211 while request 169 of host 0 has waited since cycle 5118``
   * - ``mix``, table read while headers wait
     - the header buffer rewrites the address of entry 12 in every cycle in which entry 12 was the last header written (partition mutant 102)
     - ``channel 0: read of host 0 entry 14 at 080039f00 matches no request taken at the host port`` in cycle 5239
   * - exact request latency
     - host 4 lane 2 raises ``pending`` a cycle late (top mutant 4)
     - ``request 4 of host 4 taken at cycle 3744 reached idle channel 2 after 10 cycles, the design's path has 9`` in ``basic``
   * - ``bursts``, held heads
     - entry 42 of host 4 counts one bank's writes of rows 2, 10, 18, 26 and 34 as its own (top mutant 94)
     - ``host 4: request 186 (tag 9b) beat 3 data 119bb353..., expected 3a17f7b3...`` in cycle 7815
   * - ``bursts``, full reorder buffers
     - host 4 compares one lane's beats with the head's row bit 4 at 0 (top mutant 21)
     - ``host 4: request 645 (tag 80) beat 0 data 9c64b7e0..., expected 30421c60...`` in cycle 15570
   * - ``errors``, writes behind a stopped partner
     - host 3's decoder compare of the ended line inverted (top mutant 101)
     - ``channel 2: idle at cycle 4136 while request 51 of host 3 has waited since cycle 3661``
   * - ``bursts``, exact completion cycles of host 5
     - host 5 lane 2's queue head always counts as the reorder head's beat (top mutant 11)
     - ``channel 3: no completion credit at cycle 25317, where the completion path gives one`` in cycle 25318, and the same for channel 3 in the next cycles
   * - ``bursts``, exact completion cycles of host 3
     - host 3 lane 0 loses a credit when its queue sends while a credit is still owed (top mutant 105)
     - ``channel 0: no completion credit at cycle 25772, where the completion path gives one`` in cycle 25773, and ``channel 0: completion credit at cycle 25783, the completion path gives none``
   * - APB agent, ``apb_pready`` in an APB reset
     - the APB reset delayed by one more register in the reset block, so that ``apb_pready`` falls at the fourth edge
     - ``apb: pready is 1 at apb_clk edge 4 of an APB reset`` in ``apb_reset`` at cycles 3377, 4107 and 4947; the bench before this check passed
   * - ``STATUS`` timing, bit held to 1
     - ``STATUS.CORE_RESET`` taken from the synchronized ``rst_n`` without the 64-cycle stretch
     - ``apb: STATUS read ending 36.50 ns after rst_n rose returns 00000000, expected 1 until 65.00 ns`` in all twelve runs at cycle 157
   * - ``STATUS`` timing, bit back to 0
     - the stretch made 128 cycles
     - ``apb: STATUS read starting 136.50 ns after rst_n rose returns 00000001, expected 0 from 107.00 ns`` in every run at cycle 277; the bench before this check passed
   * - four-state reset simulation
     - the reset of the APB block's ``pslverr`` register removed
     - ``apb_pslverr is x after reset`` from the first checked cycle; the reset of the completion output's tag, status and ``last`` register removed gives ``host<h>_cpl_last is x``

The protocol models' stale-level case does not occur in this RTL. The lane's ``pending`` register is the only delay on the level, so the arbiter's second mask cycle changes nothing, and removing it passes every run. Removing the first mask cycle instead gives stray grants, which the lane ignores because no packet is staged, so they show as lost credits and not as a repeated packet. A repeated packet fails the reference model's match of channel packets against requests, as a scratch copy whose lane also takes a stray grant showed in ``mix`` at cycle 1971. Likewise, the arbiter that skips a winner that does not fit fails the C1 check in ``fairness`` but passes the held-winner check, because the reads of hosts 2 and 3, which fit, then go ahead of both writes.

Mutants
-------

The sign-off draws mutants from the RTL and runs the twelve runs with each one. The partition's configuration (``signoff/rre_host.toml``) mutates ``rre_host``, and the top's (``signoff/rre_top.toml``) mutates the top's own modules and each partition instance on its own. The bars are 26 of 30 mutants over all modules and 14 of 20 in control logic. The runs from build/signoff-fn-host to build/tb-mut2/top below were made with ``signoff run -j 4 CONFIG --only lock,design,bench,mutants --out DIR``, and build/mut-1, build/mut-2 and build/mut-host-1 with ``-j 3``. The function checks of the present testbench also ran coverage (partition ``-j 3``, top ``-j 4``), and the closing runs are whole runs of ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 40 10 10

   * - Level
     - Output
     - Testbench
     - All
     - Control
   * - partition
     - build/signoff-fn-host
     - before the staggered releases
     - 24 of 30
     - 15 of 20
   * - partition
     - build/signoff-mut-host2
     - idle-path figure, latency limits, write burst, lane lists of host 0
     - 27 of 30
     - 16 of 20
   * - partition
     - build/signoff-mut-host3
     - lane lists of hosts 0, 1 and 4
     - 28 of 30
     - 16 of 20
   * - top
     - build/signoff-mut-top
     - idle-path figure only
     - 20 of 30
     - 13 of 20
   * - partition
     - build/tb-mut2/host
     - before the timed phase
     - 27 of 30
     - 16 of 20
   * - top
     - build/tb-mut2/top
     - exact request latency, held reorder heads, writes listed behind a stopped partner
     - 24 of 30
     - 18 of 20
   * - top
     - build/mut-1
     - exact completion cycles, after a core reset at the end of ``bursts``
     - 25 of 30
     - 19 of 20
   * - top
     - build/mut-2
     - exact completion cycles, each host's bank turns set by a first read (the testbench of the closing runs at 5505acd and e46909b)
     - 25 of 30
     - 19 of 20
   * - partition
     - build/mut-host-1
     - as build/mut-2
     - 27 of 30
     - 16 of 20
   * - partition
     - host-21, closing run at 66a9954
     - each agent process with its own random stream
     - 27 of 30
     - 16 of 20
   * - top
     - top-32, closing run at 66a9954
     - as host-21
     - 25 of 30
     - 19 of 20
   * - partition
     - function checks of the present testbench (after release 1.2)
     - host 1's failing reads fail on each of the four beats
     - 28 of 30
     - 16 of 20
   * - top
     - function checks of the present testbench (after release 1.2)
     - as above
     - 25 of 30
     - 19 of 20
   * - partition
     - host-22, closing run at de8d0c5
     - the present testbench
     - 28 of 30
     - 16 of 20
   * - top
     - top-33, closing run at de8d0c5
     - as host-22
     - 25 of 30
     - 19 of 20
   * - partition
     - host-26, closing run at e4e2f9f
     - the present testbench, on the repaired RTL
     - 28 of 30
     - 16 of 20
   * - top
     - top-41, closing run at e4e2f9f
     - as host-26
     - 27 of 30
     - 20 of 20

The closing run at 66a9954 changed the testbench's traffic in every run. Its partition check (host-21) caught 27 of 30 as before, but with other members: the command proved mutant 18 equivalent, which it had left undecided at e46909b, and caught mutant 31 drawn in its place (``core_reset``), and mutant 23, caught in ``errors`` before, survived, since none of the six failing reads of the new traffic failed on beat 1. The ``errors`` run now sets the failing beat of host 1's reads by channel, and the sign-off's function checks of this testbench (``signoff run --only lock,design,bench,coverage,mutants``, partition with ``-j 3`` in 635 s, top with ``-j 4``, side by side beside the closing run's release run) catch mutant 23 in ``errors`` again: the partition 28 of 30 (mutant 14 also proved equivalent and replaced) and 16 of 20, the top 25 of 30 and 19 of 20 with the same survivors and the same catches as top-32. These function checks ran on the closing run's RTL; the gate-level check of this testbench on the closing run's netlists is recorded in runs/closing_signoff.rst.

The closing run at de8d0c5, on this testbench and the same RTL and layouts, gave the same counts with the same members: the partition's check (host-22) catches mutant 23 in ``errors`` and leaves 12, 21, 90, 92, 93 and 107, the top's (top-33) leaves 1, 8, 10, 14, 17 and 108. The repaired RTL changes the text of the arbiter, the lane and the write-data buffer, and with it part of the draw. In the closing run at e4e2f9f the partition's check (host-26) leaves 12, 21, 91, 92, 93 and 107, where 91 is the lane that pops its list head under a fatal error (90 before), and the top's (top-41) leaves 1, 8 and 15, where 15 is host 4's payload parity flag held at 0 (14 before); the others of the earlier survivors are no longer drawn or are caught.

The back-to-back phase of ``mix`` judges every host, each on one lane. While it judged host 5 alone, a top mutant survived in which host 0's lane 3 never ends a write's fetch at the grant of the first data pair (the term ``!line_filling`` of that condition held at 0), so that the lane offers a write only once both pairs of its line have arrived and its writes start 6 cycles apart. With every host judged, ``mix`` fails on it (``channel 3: 25 of 25 staged writes of host 0 did not start 4 cycles after the write before, first at cycle 7651, 6 cycles after the write before``). The seven added hosts lengthen ``mix`` from 9,865 to 12,602 cycles, and its time in Verilator from 1.9 s to 2.5 s.

The top's second run draws the same mutants as the landing check before it, which caught 21 of 30 and 15 of 20. Its mutant check took 1,351 s with ``-j 4``, and the bench check 140 s, building included. The partition's run build/tb-mut2/host draws the same mutants as build/signoff-mut-host3 and took 404 s. It catches one fewer because mutant 18, proved equivalent before, stayed undecided this time. build/mut-1 and build/mut-2 draw the same mutants as build/tb-mut2/top, and differ from it only in mutants 11 and 105, which the timed phase of ``bursts`` catches (mutant 20 is caught as a hang instead of a failing run in build/mut-1). The mutant check of build/mut-2 took 1,536 s with ``-j 3``. The timed phase adds 721 cycles to ``bursts`` (25,104 to 25,825), 0.6% of the twelve runs' 111,722. The bench check of acbc237 (build/bench-before-2) and of this testbench (build/bench-after), run one after the other with ``-j 3``, took 92 s and 85 s, building included, and their runs 22.2 s and 21.5 s of processor time, so the difference lies within what the machine's load moves. build/mut-host-1 draws the same mutants as build/tb-mut2/host, catches the same 27 and took 560 s; mutant 18 stays undecided there as in build/tb-mut2/host, where build/signoff-mut-host3 had proved it equivalent.

Each survivor of the partition's first run was answered with a port-level case from the specification, or found to be out of reach of the ports. Numbers are those of build/signoff-mut-host2 and build/signoff-mut-host3, which draw the same mutants, except that the second proved 18 equivalent and drew 31 in its place, which ``core_reset`` catches.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 29
     - the reorder head's bypass compares the last bank write with row bit 5 inverted
     - caught: the head's beat waits a cycle for the status words, and the completion latency limit fails in eight runs
   * - 25
     - lane 1 reads bit 1 of entry 23's link as 0
     - caught in ``mix``, lane lists: entry 23 pops with a control parity error and host 0 stops
   * - 102
     - the header buffer writes entry 12's address in every cycle, valid or not
     - caught in ``mix``, lane lists: the ``TBL_READ_LO`` read changes the table output, so the waiting entry 12 goes out with another segment
   * - 30
     - entry 42 is marked written by a beat of another entry from 40 to 47
     - caught in ``bursts`` by the interleaved burst of all hosts, already with the staggered releases
   * - 12, 21
     - the payload parity completion's entry, and its row decoder
     - not reachable: they act only on a payload parity error, which the ports cannot cause
   * - 90
     - a lane pops its list head under a fatal error
     - not reachable: it needs a control parity error
   * - 18
     - lane 0's first data pair register is loaded in every cycle of the reset
     - no effect at the ports: every write fetch loads the register again before it is read, and build/signoff-mut-host3 proved it equivalent
   * - 92
     - bank 1 of the write-data buffer is written by beats 0 and 2 as well
     - no effect at the ports: those writes land in the rows of beats 1 and 3 of the same line, which the next beat overwrites, and a lane reads a pair only once both beats are in
   * - 107
     - bank 1 of the write-data buffer reads in every cycle
     - no effect at the ports: the lane loads its pair register only in the cycle after a granted read, whose data the extra reads do not change
   * - 23
     - the error flag of a bank 1 write for the status words (``u_rob.done_error[1]``) stuck at 0
     - caught in ``errors``: host 1's failing read on channel 1 fails on beat 1, whose completion must carry the memory error status. With the traffic of 66a9954 (host-21) the six failing reads happened to fail on beats 0, 2 and 3 only, and the mutant survived; the failing reads of host 1 now fail on beat c on channel c, so every beat position fails
   * - 93
     - slot 0 of lane 3's completion queue loads in cycles without an arrival
     - not caught: it shows only when the queue holds 8 beats with slot 0 next to write and the queue head does not move in that cycle. The lane credit comes back in 4 cycles, the same as the bank round robin over four lanes, so a full queue nearly always moves. A probe of the RTL over twelve write bursts found five full cycles without a move, none with slot 0 next

The top's survivors of the landing check, numbered as in build/tb-mut2/top, build/mut-1 and build/mut-2:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 4
     - host 4 lane 2 raises ``pending`` a cycle late
     - caught in ``basic``: a read of host 4 on the idle channel 2 takes 10 cycles where the request path has 9
   * - 21
     - host 4 takes a beat for entry h - 16 as the reorder head's when the head is h (16 to 31)
     - caught in ``bursts``, full reorder buffers: with head 21 held, the beat of entry 5 is written into row 21, and the head leaves with entry 5's data
   * - 26, 94, 95
     - an entry of hosts 1, 4 or 5 counts a beat as written before it arrives
     - caught in ``bursts``, held heads: the entry waits as the head, and once its first beat is in, the beat marked early leaves with the row's old data, because the held beats come four cycles apart
   * - 101
     - host 3's decoder marks every other header entry's line, and not its own, when a write ends
     - caught in ``errors``: a good write listed behind the stopped partner finds its line marked by the malformed write that ended last and is never sent
   * - 11
     - host 5 lane 2's queue head always counts as the reorder head's beat
     - caught in ``bursts``, timed phase: lane 2 of host 5 takes bank 0 in every cycle in which the head has not just moved, where lanes 2 and 3 should take it in turn, so lane 3 returns no credit and channel 3's last beats leave its queue late (``channel 3: no completion credit at cycle 25317, where the completion path gives one`` and the same in the next cycles)
   * - 105
     - host 3 lane 0 loses a credit when its queue sends while a credit is still owed
     - caught in ``bursts``, timed phase: lane 0 pops its queue while the head's beats pass its express register, and then pops again with a credit owed, which the lane never returns. With one credit fewer, channel 0's eighth write completion waits in the channel's queue (``channel 0: no completion credit at cycle 25772, where the completion path gives one``, and at cycle 25783 a credit that the path does not give)
   * - 1
     - the configuration block's acknowledge takes the ACK state's rule in IDLE too
     - no effect at the ports, proved: equal to the frozen RTL at the configuration block's own ports (below), so at the top's too. The ACK state's rule clears the acknowledge while the request is low, and the acknowledge is already 0 in IDLE, because it is set only on entering ACK and cleared on leaving it
   * - 10
     - channel 3's arbiter does not reset its held winner
     - not proved: after the core reset has held the arbiter for two cycles, the 16 preloaded credits make the held winner fit and the hold clears, and the core reset lasts at least 64 cycles. The equivalence checker finds a difference inside the reset window from an arbitrary power-up, on ``u_host5.lane3_req_grant`` in its fifth frame, where the reset stretch's counter powers up near its end and the arbiter sees a short reset first (below). The sign-off's own analysis starts from zeros, where no such pulse comes, and left the mutant undecided
   * - 17
     - host 3's write-data buffer reads in every cycle
     - not proved: the lane loads its pair register only in the cycle after a granted read, whose data the extra reads do not change, as partition mutant 107. The equivalence check of the partition stays undecided (below)
   * - 8
     - the APB block loads its holding registers whenever ``apb_psel`` is 1, outside IDLE too
     - not equal for every master: the equivalence checker finds a difference at the APB block's own ports when ``apb_pwrite`` and ``apb_pwdata`` change between a transfer's setup and access phases, which APB3 forbids. An APB3 master keeps ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` stable from the setup phase to the cycle that completes the transfer, and the block is back in IDLE after that cycle, so every extra load writes the values already held, and the testbench, an APB3 master, cannot show it
   * - 14, 108
     - host 4's payload parity completion, and its lane's drop state
     - not reachable: payload parity errors only (below)

Mutants 14 and 108 act only on a payload parity error. The sign-off's rules let a bench drive the design at its ports and plusargs, without reaching inside it, and let a configuration name a simulation model for a macro (``[[macro]]``, ``model``), which the bench, gate-level and mutant runs then use in place of the kit's. A model of the table's SRAM could be told to return a flipped bit, but the partition computes the payload parity of a header from the table read and the address together, at the header write, so a flipped table bit gives a header with another segment and good parity, which the model and partner see as a misrouted request. The parity bits and the fields that they cover are flops of the header buffer, which no macro model reaches, and the register files hold data without parity. No model that the rules allow therefore gives a payload parity error, and none was written: the memories' models stay those of rtl/models, which every run and the gate-level check share. The partition parity test covers both mutants' logic by forcing a stored parity bit, outside the sign-off. A second bench of the top (``[[extra_bench]]``, which counts for the mutants outside a release) cannot force that bit either: the command simulates each mutant on the top flattened into one module, in which only the reorder buffer's status arrays keep their names among the partitions' registers (read from the mutated design of the run at 8534258, runs/bench_stimulus_order.rst).

Equivalence of the undecided survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mutant-equiv`` checks each mutant in tests/cases/mutants against the frozen RTL with the equivalence checker. A case is a patch of the RTL that makes the mutant as the sign-off describes it, one instance alone where the sign-off mutates one (a parameter or a generate condition selects it), and its first lines name the top, the modules that both designs take as black boxes and the outcome that passes. The script (tools/mutant_equiv.sh) writes the frozen RTL as the checker's word-level reference, reads the patched copy into gate-level cells, and compares them at the top's ports and the black boxes' pins, registers free, from any start after every reset of the top has been held for 8 cycles, with ``scan_en`` at 0. Only a proof passes a case that expects equality, and only a trace of a difference passes one that expects a difference, so a time-out or an undecided search fails either. A black box leaves its outputs free and compares its inputs, so equality with boxes holds for every partition and every block that they stand for. Equality at a block's own ports holds wherever the block is placed, the top's ports included.

The cases and their results (build/mutant-equiv, on this commit's RTL and scripts). Two mutants that the testbench catches show that the same setup finds a difference: top mutant 18, which lies in host 2's partition (bit 3 of a write-data read address held at 0, caught in ``fairness``, case host-18) and top mutant 102 (the reset stretch's counter adds 0).

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 36 12

   * - Case
     - Top and black boxes
     - Passes on
     - Result
     - Time
   * - top-1
     - ``rre_top_cfg``
     - equal
     - equal: proof, with its certificate checked
     - 1 s
   * - top-10
     - ``rre_top``; ``rre_host``, ``rre_top_apb``, ``rre_top_cfg``, ``rre_top_cpl_tree``
     - different
     - different at ``u_host5.lane3_req_grant`` in frame 5, inside the held reset
     - 56 s
   * - top-8
     - ``rre_top_apb``
     - different
     - different at ``core_wdata`` in frame 20, after ``apb_pwrite`` changed between a setup and an access phase
     - 1 s
   * - host-17
     - ``rre_host``; ``rre_host_decoder``, ``rre_host_translate``, ``rre_host_hdrbuf``, ``rre_host_rob``
     - equal
     - undecided: no relation between the registers found within the budget
     - 1,200 s
   * - top-102
     - ``rre_top_reset``
     - different
     - different at ``core_rst_n`` in frame 150
     - 1 s
   * - host-18
     - as host-17
     - different
     - different at ``lane0_req_data[10]`` in frame 43
     - 245 s

Mutant 10 is left as a survivor. The difference lies inside the reset that the check holds, where the reset stretch's counter can power up near its end, so that the arbiter first sees a reset of one cycle before the stretched one, and nothing that the bench or the specification judges follows from it. The check has no way to leave those ticks unseen together with a held reset. Mutant 17 needs the memories' simulation models, since at a black box's pins the extra reads differ, and with the four models of the write-data buffer the search stays undecided, so ``make mutant-equiv`` fails on host-17 and on nothing else.

Checks of the layouts
---------------------

Three scripts of the project check what the sign-off command does not measure, on the final layouts of both levels. ``make signoff`` runs them after the sign-off command, and each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Script
     - Checks
     - Seen failing on
   * - ``make check-targets`` (``scripts/check_targets.py``)
     - partition utilization at the floorplan within 0.5 points of 52% (placed and routed figures reported), every channel between neighbouring partitions at most 12 um, SLVT at most 25% of the logic cells of each level and of the block, the block's cell count against about 192,000 (reported, since no tolerance is given), exactly 104 macros, and no ``fakeregfile_128x64`` in any netlist, DEF, GDS or macro list
     - a DEF with 40 rows removed, a partition moved 20 um, a netlist with gates swapped to SLVT, a cut netlist, a DEF with one register file removed or renamed to the withdrawn shape, a GDS with the withdrawn name, a missing GDS
   * - ``tests/scan_shift.sh``
     - shifts a walking one, a walking zero and 0011 through the 6 chains of the routed partition and the 56 chains of the routed top with its eight partitions, in the simulator with the kit's cell models, and checks each chain at its reported length and polarity (a chain of odd length inverts, since the scan flop has only QN)
     - a broken link, two swapped scan inputs, an inverted scan output, a wrong chain length, a clock gate's test enable tied low
   * - ``make flat-timing`` (``scripts/flat_timing.tcl``)
     - times the top with its eight partitions flat, each on its own parasitics (``read_spef -path``), in each mode at SS for setup and hold and at FF for hold, one session each; fails on negative slack, a loaded net without parasitics or a missing input
     - a missing SPEF, a partition SPEF with 500 nets removed, and the port reference taken from all registers

Not tested
----------

Payload parity (status 2) and control parity (``HOST_FATAL``, the stopped host port) cannot be caused at the ports, so status 2, a set ``HOST_FATAL`` bit and a fatal host's discarding of completion beats are not tested in the testbench. The partition parity test covers them at the partition's ports, but not the ``HOST_FATAL`` register or another host sharing the channel with a fatal one. That the lane queue never receives a beat without a credit is checked only by the design's own assertion, since the lanes are not ports of ``rre_top``. Scan and the scan ports are not exercised in the testbench, and ``scan_en`` stays 0; the scan shift test covers shifting through the routed netlists, and capture is not tested. The weights are held to exactly one round's worth only while every lane of the channel is backlogged and the round leaves no cycle to fill, because the rounds cannot be told apart at the ports otherwise. With reads that restage, as for host 3 at weight 15, only the host's share and spacing are bounded, and two hosts writing at weights 3 and 1 in ``mix`` are held to the upper bound alone, since their lanes are fed one write per five cycles and run dry. A weight change during traffic is checked for lost and repeated packets, not for the round in which it takes effect. The share bound of 0.21 and the spacing bound of three quarters are loose against the 0.235 and 36 of 38 that the round rule gives in ``fairness``, so a design that loses a few of a heavy host's slots can pass them. The request limit beside restaging lanes is checked for one host (6), one idle lane (2) and writes alone on the busy lanes, and a paused partner is released in the same time step as a clock edge, so that it may start one edge later on another build, which can move that phase's offsets by one. The no-gap rule is checked for a waiting host whose lane has been quiet for 16 cycles, and for the staged writes of one lane of each host, which the credits then limit to one beat per cycle. The exact request path of 9 cycles is held only for a host with nothing else waiting, and the limit of 10 for every request on an idle lane and channel. Memory errors use statuses 1 to 3 from the partner but never a partner that fails a read beat with non-zero data. Table contents are never read before they are written, so the power-up contents of the table SRAM are not observed. Exact completion cycles are checked only in the timed phase of ``bursts``, for hosts 5 and 3, with ``host<h>_cpl_ready`` at 1 and good requests alone; elsewhere only the idle-path limit holds a completion's latency. The line rate test runs weights of 1, ``cpl_ready`` at 1 and partners that never stall, 912 starts of the hosts (random first lines, given starting lanes and starts up to 200 cycles late) of the 65,536 arrangements of their starting lanes and any start cycles, and only the round trips that runs/line_rate_bound.rst lists; a fitted figure of 8.000 to three decimals passes a host that loses fewer than 20 cycles over its 40,000. So the round trips that keep 8.000 and the worst figure at 8 cycles per entry are those of the cases run: the sweeps found a worse case (8.63) than the test's cases had before (8.60), and a start not run may keep the rate only at shorter round trips. The line rate bound holds for every start only as far as its derivation does: its waits (13 other packets for a request's first grant, a grant every 40 cycles for a host's queued requests, 6 cycles at the write-data read port) are argued from the RTL by hand, not proved, and its inequalities are checked on the requests of the test's runs at 8 cycles per entry alone; the header buffer and lane credit terms of the intake inequality never bound a request in those runs, so their constants are not seen at work. The arbitration checks count a request that waits for a reorder entry as waiting only from the cycle in which its host has room for it, judged at the host port, so while a host's reorder buffer is full they see less of its waiting than the arbiter does.
