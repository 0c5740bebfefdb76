Protocol models
===============

The lane, credit and reorder protocol is checked by two small Murphi models, run with the explicit-state checker Rumur. ``rre_messages`` (model/rre_messages.m) holds the messages between hosts, partitions, the top and the memory partners, in which every step is atomic and steps of different units interleave freely. ``rre_pipeline`` (model/rre_pipeline.m) holds the reorder and header-buffer pipeline of one partition cycle by cycle, with its tables. Both are sized as small as they can be while requests still meet on a channel, a lane, a header entry, a reorder entry and a bank. ``make model`` runs both, and ``make model-negative`` runs the variants listed under Variants, each of which must fail.

Message model
-------------

Each host sends requests, each with an op and a channel. The partition accepts a request when a reorder entry, a header entry and a header credit of its lane are free, allocates the reorder entry in order and links the header into its lane. The lane stage reads the header and checks its parity, and the staged packet raises the lane's pending level. The channel arbiter chooses the winner by weighted round robin without looking at credits and holds it until its beats fit in the request credits. The memory partner executes packets in arrival order, returns a request credit per beat and sends completion beats with its completion credits. The top passes each beat to the partition lane only with that lane's completion credit, and the partition writes it into the reorder entry and returns the credit. Completions leave the reorder head in order.

A control parity error makes the partition fatal. It then takes no request, releases no completion and reads no header, sends the packets already staged when they are granted, and drains its lane queues with their credits. The core reset clears hosts, partitions, the top and the partners in one step, because the link partners share it.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - hosts
     - 2 (weights 1 and 2)
     - 8
   * - channels, lanes per partition
     - 2
     - 4
   * - reorder entries per host
     - 2
     - 48
   * - header entries, header credits per lane
     - 2, 1
     - 32, 16
   * - request beats of a write, completion beats of a read
     - 2, 2
     - 4, 4
   * - channel request credits
     - 2
     - 16
   * - channel completion credits, lane completion credits
     - 1, 1
     - 8, 8
   * - faults per run (translation, payload parity or control parity)
     - 1
     - 
   * - core resets per run
     - 1
     - 

Host 0 sends to both channels and host 1 to channel 0 only, and each host keeps at most two requests outstanding. Two credits with a two-beat write are the smallest setting at which returning reads can keep a write from ever fitting.

After every release the model renames the reorder head and the oldest tag of that host to 0. Entry numbers and tags are only compared and stepped, so the renaming keeps every behaviour and removes their rotation from the state count.

Pipeline model
--------------

One rule is one clock cycle. Its inputs are a new host request, ``host_cpl_ready``, a completion beat per lane, and whether the lanes that send take the second oldest entry waiting at memory. Every stage is a register that the cycle updates from the values at its start, as in the RTL:

1. input skid buffer, then accept into the table-read register (reorder entry at the tail, the lowest free header entry, a header credit of the lane);
2. header write, which links the entry at the tail of its lane list;
3. lane stage, which takes the head of the list, checks its parity and stages the packet (pending level);
4. grant from the top, which sees the pending level one cycle late and masks the lane for two cycles after a grant, then the lane output (1 beat for a read, 2 for a write), after which the header entry and its credit are free and the entry waits at memory;
5. top credit counter and broadcast register per lane, then the lane completion queue, whose departures send a registered credit pulse;
6. bank scheduler, one write per bank, the reorder head's beat first, then the lowest lane;
7. head read of the next written beat into the macro read stage, the read data register and the 2-entry output skid buffer.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - lanes, banks, beats of a read
     - 4, 4, 4
     - 4, 4, 4
   * - reorder entries
     - 4
     - 48
   * - header entries, header credits per lane
     - 3, 2
     - 32, 16
   * - lane completion queue and credits
     - 2
     - 8
   * - request beats of a write
     - 2
     - 4
   * - input skid buffer, output skid buffer
     - 1, 2
     - 2, 2

Requests come from five fixed sequences of six requests, R for a read and W for a write with the lane after it. The timing of every input is free, except that scenarios 0 and 1 send each entry's beats back to back whenever a credit allows, with ``host_cpl_ready`` high.

.. list-table:: Scenarios
   :header-rows: 1

   * - Scenario
     - Requests
     - Case
     - States
   * - 0
     - R0 R1 R2 R3 R0 R1
     - design review case R1: four lanes return bursts for one host at once, entries reused
     - 129,893
   * - 1
     - R0 R1 W2 R2 R3 R0
     - a write completion shifts one lane against the others
     - 66,676
   * - 2
     - R0 W0 R0 R0 W1 R0
     - one lane: list of two, header credit and free list run out, entries interleaved
     - 548,510
   * - 3
     - R0 R0 R0 R1 R0 R1, payload parity error on the second
     - error completion from the middle of a lane list
     - 1,964,144
   * - 4
     - R0 W1 R0 R1 R0 R1, control parity error on the third
     - fatal partition with packets and beats in flight
     - 21,635

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
     - Model
   * - ownership
     - A header or reorder entry is allocated only when no list, stage, packet or job refers to it, and a released reorder entry is referred to by nothing.
     - both
   * - data
     - A completion beat carries the tag of the request that owns its entry (messages). The beat released to the host was written into that entry's row for that beat index (pipeline).
     - both
   * - order
     - Completions reach the host in request order with the right beat count and ``last``. The partner executes one host's requests to one address in request order (messages).
     - both
   * - unexpected message
     - A completion for a free, unsent or failed entry, a beat out of order, a grant without a pending packet, a lane queue overflow, a held winner that is no longer pending, or any counter driven out of its range (a credit beyond its preload) is an error.
     - both
   * - credits
     - Each credit count plus the beats or entries it covers equals its preload: request, completion and header credits (messages) and lane completion credits (both).
     - both
   * - deadlock
     - No reachable state has only itself as a successor. In the pipeline model a finished scenario, and a fatal partition whose lanes have drained, start again, so only a stuck state can stop.
     - both
   * - bounded wait
     - A write staged on channel 0 by host 0 is passed over by at most 2 grants, the weight of host 1.
     - messages

Runs
----

Both models were run with ``make model`` on 2026-12-20, with 8 threads on the shared 15-core machine (load about 15 from other jobs). The verifiers are compiled with ``-O2 -mcx16``. A run that ends without the checker's ``No error found``, or that passes 300 s, fails.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``rre_messages``
     - 8,811,272
     - 39,751,298
     - 109 s
     - no error
   * - ``rre_pipeline``
     - 2,730,858
     - 16,945,109
     - 84 s
     - no error

The cuts listed under Left out keep the message model within the limit. With host 1 on both channels it passed 27 million states in five minutes without finishing, and with three requests outstanding per host even the run without faults and reset passed 31 million. Rumur's liveness check proved about 5,000 of 20 million constraints a second on an 11 million state version, so progress is checked as deadlock instead.

Variants
--------

Each variant edits one constant and must stop with its own message. ``make model-negative`` fails when a variant passes, fails on another message, or leaves the source unchanged. In its run on 2026-12-20 every variant stopped on its message, and the eleven took 10.6 minutes, most of it compiling the verifiers.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Stops on
   * - ``hold``
     - the arbiter skips a winner whose beats do not fit
     - write lane passed over beyond its bound
   * - ``order``
     - a finished entry behind a waiting reorder head is released
     - completion out of request order
   * - ``ownership``
     - the header entry is freed when the packet is staged
     - header entry allocated twice
   * - ``deadlock``
     - a fatal partition stops draining its lane queues
     - deadlock
   * - ``reset``
     - the partners keep their completions across a core reset
     - reorder entry allocated twice
   * - ``credit``
     - the top sends lane beats without the lane completion credit
     - lane completion queue overflow
   * - ``mask``
     - the top masks a granted lane for one cycle instead of two
     - grant without a pending packet
   * - ``data``
     - the bank write goes to the next bank
     - beat released before it was written
   * - ``pipe-ownership``
     - the header entry is freed at the grant, while its packet is still sent
     - header entry allocated twice
   * - ``pipe-order``
     - the head read skips a waiting head for a finished write behind it
     - completion out of request order
   * - ``pipe-deadlock``
     - a fatal partition stops discarding lane beats
     - deadlock

Counterexamples
---------------

Held winner restarting its turn (message model, first run). Host 1 (weight 2) is granted a read, which counts one grant of its turn. Its next packet is a write that does not fit, so the arbiter holds it, and the hold set the grant count back to 0. The write and then a read are granted, so host 1 took three grants in a row while host 0's write was waiting. The fix is that a host held inside its own turn keeps its count. Test: host 1 at weight 2 sends read, write, read to channel 0 while the partner returns request credits slowly and host 0 has a write waiting for channel 0. Host 1 must not get more than two packets in a row on the channel before host 0's write.

Reads starving a write (variant ``hold``). Host 1 gets its two grants, a write and then a read, which leaves one credit. Host 0's two-beat write does not fit, so the arbiter passes it and starts a new turn for host 1's next read, and every returned credit repeats this. Test: host 1 streams reads to channel 0, host 0 sends one write to channel 0, and the partner returns each request credit a few cycles after the beat. The write must reach the channel after at most two packets of host 1 once it is pending.

Lane queue overflow (variant ``credit``, design review case R1). Three reads on lanes 0 to 2 wait at memory, and entry 0 on lane 0 is the reorder head. Lanes 1 and 2 send beat 0 in the same cycle and lane 0 one cycle later, each followed by its other beats back to back. Bank 0 goes to lane 1 and in the next cycle to the head's beat on lane 0, so lane 2's beat 0 waits two cycles while its beats 1 and 2 arrive, and the third finds the two-beat queue full. With the credit, the top holds lane 2's beat instead. Test: one host reads one line on each channel, the partners hold the completions and release them with channels 1 and 2 in the same cycle and channel 0 one cycle later, and with the four channels in the same cycle, then with a write completion on one channel between the reads. Every beat must arrive in order, and the lane queue may never see a beat without a credit.

Stale pending level (variant ``mask``). A read is pending from cycle 1. The top's registered view rises in cycle 2 and the top grants. The partition sees the grant in cycle 3 and drops pending in cycle 4, but the top's view in cycle 4 still shows cycle 3, so with a one-cycle mask the top grants again and the partition sees a grant in cycle 5 with nothing pending. Test: one host sends back-to-back reads to one channel, and each request must appear on the channel exactly once.

The variants ``order``, ``ownership``, ``data``, ``pipe-ownership`` and ``pipe-order`` stop within a few steps of their first request and show that those checks are live. Their tests are the bench's existing checks of order, data and reuse of entries. The variants ``deadlock`` and ``pipe-deadlock`` need a control parity error, which the ports cannot cause, so their test is at the partition's ports (Top-level testbench, section Partition parity test): after a control parity error the partition keeps taking lane beats, returns every completion credit and sends the packet that was pending. Another host sharing the channel with the fatal one is not simulated, so the other host's completions going on are not tested. The variant ``reset`` breaks the integration rule on the partner side. Its test is a core reset while completions wait in the top and the lanes (``host_cpl_ready`` low), followed at once by a read that takes reorder entry 0 again, whose completion must carry only its own beats.

Decisions made for the models
-----------------------------

These points were open in the plan, and the models take them as follows.

- A winner held inside its own turn keeps its grant count, so the hold cannot lengthen a turn.
- A pending level raised before a control parity error stays until its grant, and the packet is sent. Its completion is discarded.
- A translation fault uses a reorder entry only, but is accepted under the same rule as any request.
- Only the head of a lane queue can be written, and each lane loses at most one beat per cycle, because ``lane<l>_cpl_credit`` carries one credit a cycle.
- After the reorder head's beat, the banks go to the lowest lane. A rotating order after the head is not checked by the model.
- A write completion leaves its lane queue like a beat but takes no bank, and sets the entry's status.
- The free list gives the lowest free header entry, and an entry freed in a cycle can be given out from the next one.
- An entry appended to a lane list that the lane stage empties in the same cycle becomes the head.
- The header entry and its write-data line are freed after the packet's last beat leaves the lane, not at the grant (variant ``pipe-ownership``).
- The output skid buffer counts as full from the start of the cycle. When it is full the read data register holds, and the macro read stage repeats its read. The reorder entry is freed when its last beat leaves the macro read stage, so a repeated read sees an unchanged row.
- The top masks a granted lane for exactly two cycles (variant ``mask``).

Left out
--------

The message model leaves out the third and later hosts, channels and outstanding requests, host 1 on channel 1, and a full input skid buffer behind a full reorder buffer. The partner executes one request at a time per channel, so beats of two entries do not interleave on a channel (the pipeline model interleaves them on a lane), and it returns a packet's request credits when it takes the packet. The arbiter gives a host up to its weight of grants in a row, as the plan describes it. The interleaved rounds of the specification change only the order of grants between hosts, and the hold is the same. Memory errors, weights other than 1 and 2, the arbiter's packet spacing, its lane mask and the round that it keeps open for a restaging host, the lane's early staging of a write, translation and APB are not in it. A run holds at most one fault and one core reset, and the reset is one step.

The pipeline model leaves out requests other than the five sequences, write data beats and the write-data buffer (a write's data is taken as present at accept), the second entry of the input skid buffer, memory errors and reset. The top grants a pending lane as soon as it sees it, and the time an entry waits at memory stands for any delay of the grant. Neither model has cycle timing of the top or a latency bound.
