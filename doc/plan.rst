Implementation plan
===================

The remote request executor (RRE) of the memory-pooling expander takes memory requests from eight host ports, translates and checks each one against its host's table, and issues it on one of four address-interleaved channel ports. Completions come back from the channels and leave on the host port in request order. The block is built in ASAP7 at 1.0 GHz as eight identical hardened partitions (``rre_host``, instances ``u_host0`` to ``u_host7``) and a top (``rre_top``) that holds the channel arbiters, the crossbars and the APB register block. The ports, registers and rules seen from outside are in the interface specification (Interface specification).

.. list-table::
   :header-rows: 1

   * - Level
     - Macros
     - Contents
   * - ``rre_host`` (each of 8)
     - 1 ``fakeram_256x64``, 12 ``fakeregfile_64x64``
     - decoder, translation, header buffer, write-data buffer, four lanes, reorder buffer, completion output
   * - ``rre_top``
     - none of its own
     - four arbiters, request and completion trees, configuration registers, APB block, reset synchronizers
   * - block
     - 104
     - 

Memories
--------

``fakeram_256x64`` is a single-port 256 x 64 SRAM (16.72 x 42.0 um, signal pins on the west edge in M4). ``fakeregfile_64x64`` is a 1R1W 64 x 64 register file with separate read and write clocks (8.36 x 28.0 um, pins on the west edge in M4) and a bit write mask. Both clocks of every register file are tied to ``clk``. Both macros have a typical-only Liberty view in which the read access is 218 ps, so their timing at the slow corner is an estimate and carries a 10% derate.

Each partition's line buffers were planned on the two-clock 128 x 64 register file, which the memory release withdraws. They are rebanked on the 64 x 64 register file with capacity, ports and cycle latency unchanged. The write-data buffer is four 64 x 64 (two wide for a 128-bit beat, two deep), and the reorder buffer is eight (two wide, four deep, with the bank equal to the beat index and the row equal to the entry). The build's set-up step drops ``fakeregfile_128x64`` from the kit's macro list, and a check fails when that name appears in any netlist, DEF or GDS.

The shipped Verilog model of the register file does not match its LEF and Liberty pins, so the project uses its own simulation models of both macros (rtl/models). The SRAMs sit behind wrappers in rtl/lib, as do the clock gate and the synchronizer.

The reorder buffer's eight 64 x 64 macros hold at most 64 lines and the macro count of 104 fixes them, so this build takes 48 to 64 entries and elaboration fails outside that range. The first synthesis gave about 34,000 cells for a partition against the planned 22,000, and the per-entry state recovers too little of that to matter, so ``ROB_ENTRIES`` is set to 48, the value nearest the plan. The planned sizes are corrected under Size below, with the function kept as it is.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10.0 ns
     - every partition and the top's datapath
   * - ``apb_clk``
     - 10.0 ns
     - 10.0 ns
     - APB bus interface, asynchronous to ``clk``

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both modes. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. In mode ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. Clock gates are the kit's ICG cell behind a wrapper, with the test enable tied to ``scan_en``.

Every crossing between ``apb_clk`` and ``clk`` goes through a two-flop synchronizer and a four-phase request/acknowledge handshake whose data is held stable. The other crossings are the two reset inputs. ``rst_n`` and ``apb_rst_n`` each pass a two-flop synchronizer on their own clock and then act as synchronous resets, because the ASAP7 scan flops have no asynchronous reset. The core reset is stretched by 64 ``clk`` cycles, which is more than six ``apb_clk`` periods, so the APB side always sees it and drops a request that the core may have lost. It then reaches each partition through one register in the top and one in the partition.

Every configuration register (weights, host enables, table index and data) lives in the core domain, so there is one copy of each and a core reset sets them all. The APB block holds only the bus interface, ``STATUS`` and its side of the handshake.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - decoder
     - two-entry input skid buffer, framing by op and ``last``, header parse, lane select from address bits 7 to 6
   * - translation
     - 256-entry table in the ``fakeram_256x64``; table writes and reads from the configuration port take priority and delay one lookup
   * - header buffer
     - 32 entries in flops shared by four lanes, a free list, a linked list per lane with head and tail pointers, a credit counter per lane, payload and control parity per entry
   * - write-data buffer
     - 32 lines in four ``fakeregfile_64x64``, line index equal to the header entry index, one read port for the four lanes that serves a line still being written first, then second pairs, then the lane granted least recently
   * - lane (four)
     - one staged packet (header and up to four beats in flops), packet-ready level and write bit to the top, grant from it, lane output register
   * - reorder buffer
     - ``ROB_ENTRIES`` lines in eight ``fakeregfile_64x64``, a status word per entry, an 8-beat completion queue per lane, a bank scheduler, in-order release
   * - completion output
     - two-entry output skid buffer, so ``host_cpl_ready`` only loads registers

The header buffer is a shared buffer with a linked list per lane, as in the dynamic virtual-channel buffer of the reference paper (Design and Implementation of Dynamic Reliable Virtual Channel for Network-on-Chip, Section 4), with a parity bit per field group in place of its redundant copies. A lane may hold at most 16 of the 32 entries, so one lane that waits on a busy channel cannot take the whole buffer from the other three.

Completion beats can arrive on all four lanes in one cycle, and each reorder bank takes one write per cycle. Each lane therefore has an 8-beat queue, and the bank scheduler writes any queued beat whose bank is free, the reorder head's beat first. The top sends a beat to a lane only while it holds a credit for that lane, so a queue never overflows and a long bank conflict stalls the channel's completion queue instead of losing data.

Top
---

Each channel has a weighted round-robin arbiter over the eight hosts, placed in the spine below its channel's pins. It grants one whole packet in one cycle, holds its choice until the packet's beats fit in the channel's credits, and issues the next grant when the previous packet's last beat is scheduled, so the channel carries back-to-back packets. The packet-ready level and the grant each cross the spine in one cycle. A lane stages its next packet in the cycle after its grant, and offers a write as soon as the first pair of its line has been read, so its level shows the next packet three cycles after the grant and one lane's packets start 4 cycles apart, reads and writes alike. The arbiter keeps a host with weight left in its round while its lane restages and gives those cycles to the other pending hosts.

The request crossbar is a registered three-level tree per channel. The column stage joins the two partitions of a column where their pins meet across the spine, the side stage merges the columns on each side of the channel's port, and the channel output register is the last stage. At most one request bus and one completion bus of each channel cross any vertical cut of the spine. Every host has the same number of registers to the port, so the arbiter knows when each granted packet arrives. The completion crossbar is a registered broadcast tree per channel that decodes ``ch<c>_cpl_host`` into one valid per partition and sends a beat only while it holds that partition lane's credit.

Latency
-------

.. list-table:: Request, last host beat to first channel beat, idle lane and channel
   :header-rows: 1

   * - Cycle
     - Register
     - Level
   * - 1
     - host input (skid buffer)
     - partition
   * - 2
     - table read (SRAM output)
     - partition
   * - 3
     - header write
     - partition
   * - 4
     - lane stage
     - partition
   * - 5
     - grant
     - top
   * - 6
     - lane output
     - partition
   * - 7
     - column stage
     - top
   * - 8
     - side stage
     - top
   * - 9
     - channel output
     - top

The request path has 9 registers against the limit of 10, so one spare cycle remains. A write's data beats are written into the write-data buffer as they arrive, and the lane stage fetches the line two beats a cycle, so the count from a write's last beat is the same.

.. list-table:: Completion, channel beat for the reorder head to host port
   :header-rows: 1

   * - Cycle
     - Register
     - Level
   * - 1
     - channel input
     - top
   * - 2
     - broadcast stage
     - top
   * - 3
     - lane input (head of the lane queue)
     - partition
   * - 4
     - reorder write (macro)
     - partition
   * - 5
     - reorder read (macro output)
     - partition
   * - 6
     - read data, after the four-to-one bank mux
     - partition
   * - 7
     - host output (head of the output skid buffer)
     - partition

The completion path has exactly 7 registers against the limit of 7, so there is no stage to add. Cycle 6 carries the 218 ps access, the four-to-one bank mux over a column of eight macros and its wire, which is why the reorder banks stand next to the completion output in the floorplan.

Throughput
----------

With all eight hosts busy, a channel moves one line every four cycles for reads (four completion beats) and for writes (four request beats), so four channels give one line per cycle and each host one line per eight cycles. Little's law then bounds the life of a reorder entry: 48 entries at one line per eight cycles last 384 cycles. An entry is held for the memory round trip and also for the request and completion paths and their waits, so the line rate can hold only for shorter round trips, counted at the channel port from the cycle in which the memory partner takes the request's last beat to the cycle of its first completion beat. The Interface specification (section Latency and throughput) gives the figures: one line per eight cycles for every host in every start run up to 349 cycles, and at the 384 cycles (8 per reorder entry) that the requirements name at most 10.0 cycles a line for any start of the hosts, by the bound below, and 8.63 for the worst start run. More entries do not close the gap, since the round trip named grows with them by the same 8 cycles an entry: at 64 entries one line per eight cycles holds up to 480 cycles in every start run, and at 512 cycles the bound is again 10.0 and the worst start run takes 8.48.

The bound follows from four inequalities over the requests of one host, each taken at the ports, with the host always offering its next request, weights 1, ``host<h>_cpl_ready`` at 1, and a memory partner that takes a beat in every cycle and returns its credit in the next. For request k, t is the cycle of its last beat at the host port, s of its last beat at the channel port (the partner takes it there), f of its first completion beat at the channel port and u of its last completion beat at the host port. Request k - 4 is the host's previous request on the same channel, since consecutive lines take the lanes in turn, and request k - E the previous one in the same reorder entry (E = ``ROB_ENTRIES``). Cycles are given for a write and, in brackets, for a read.

- Intake: t[k] <= max(t[k-1] + 5 [1], u[k-E] + 1 [-3], s[k-35], s[k-34], s[k-33], s[k-32], s[k-64]). The host port takes a write's five beats back to back; a header that finds no free entry waits at the head of the input skid buffer, and an entry is freed when its last beat is issued, before that beat reaches the port. The other terms are the header buffer's 32 entries and a lane's 16 header credits, each returned at its request's grant: a lane's requests are granted in order, so once requests k - 35 to k - 32, one on each lane, have left, so has every request before them, and at most 31 hold entries; request k - 64 is the 16th before request k on its lane.
- Request: with nothing queued, request k has its last beat at the channel at ready[k] = max(t[k] + 12 [9], u[k-E] + 13 [6]) (section Latency: 9 cycles to the first beat, three more to a write's last). Three things can delay it. The write-data buffer's read port serves the host's four lanes, two reads a line, so a lane's first read waits at most 6 cycles. A packet already on the channel keeps it at most 3 more cycles. The arbiter grants each host at most once in a round, a round does not close while a ready host has its weight left, and a new round starts after the host granted last, so a host already granted in the current round waits for at most the other 7 of that round and 6 of the next: 13 packets of at most 4 cycles. A grant does not wait for credits with this partner, which returns each credit within a few cycles of its beat, so that no more than 11 of the 16 are out at a grant. So s[k] <= ready[k] + 61. A request that is ready before the host's previous request on its channel has left waits behind it, and each further grant of the host there comes within 40 cycles of the one before: 4 for its own packet, 5 more until its lane shows the next packet (at most 9 after the grant, with the read port's wait), 3 for a packet granted meanwhile, and one packet of each other host in the next round, 28. So s[k] <= max over m of ready[k-4m] + 61 + 40m, with m running back through the requests that were ready before the request ahead of them on the channel left.
- Round trip: f[k] <= s[k] + RT, with RT the longest round trip.
- Completion: u[k] <= max(f[k] + 7 [10], u[k-1] + 2 [5]). The completion path takes 7 cycles, three more to a read's fourth beat; the reorder head's beats have the first claim on their banks, so they wait for no other beat; the host port issues the lines in order, one cycle apart for one-beat completions and four for reads, and one cycle more when consecutive lines come from different lanes.

Every term is a constant added to an earlier event's cycle, so over the long run a host completes lines at least as fast as the slowest cycle through the inequalities allows, its cycle mean in max-plus terms. Through a reorder entry, from one line's last completion beat to the last completion beat of the line that takes the entry next, a write takes at most 13 + 61 + RT + 7 = RT + 81 cycles (a read RT + 77), for E lines. Through a queue of the host's own requests on one channel, a grant comes every 40 cycles for 4 lines, 10 cycles a line. The intake and the release in order give 5 and 2 (1 and 5 for reads) cycles a line, the header buffer and credits at most (12 + 61) / 32 and (12 + 61) / 64, and a path that mixes these cycles is no slower than the slowest of them. So no host takes more than max((RT + 81) / E, 10) cycles a line, whatever the lanes and the cycles on which the hosts start: 10.0 at 48 entries and 384 cycles, where the entries' cycle gives 9.69, and at 64 entries and 512 cycles, where it gives 9.27. The bound is loose, because it charges every request the longest wait at once: the worst of the 912 starts run comes to 8.63 and 8.48. ``scripts/line_rate.py`` holds the constants, computes the bound from them, and checks every inequality on every request of the test's runs at 8 cycles per entry (Top-level testbench, section Line rate test). The wait constants are argued here from the RTL and not proved formally.

Verification
------------

The specification and a reference model come before the RTL. Two small Murphi models check the lane, credit and reorder protocol (Protocol models). The self-checking testbench at the top's ports is written from the specification apart from the RTL (Top-level testbench). Its sustained workload measures the line rate and gives the activity for power.

Size
----

Synthesis at the slow corner of the RTL repaired after the freeze gave the figures below in the closing run at e4e2f9f (host-26 and top-41; the frozen RTL gave 32,646 and 28,070 cells), against the plan's 22,000 cells for a partition and 16,000 for the top. Cells are counted without macros and partitions, as the sign-off counts them. The lane completion queues (four lanes of 8 beats of 137 bits), the lane stages (a header and four 128-bit beats each) and the request and completion trees of the top hold most of the flops, and each is required by the function, so the planned sizes are corrected instead.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flops
     - Cell area (um2)
   * - ``rre_host``
     - 22,000
     - 32,579
     - 11,569
     - 5,580 and 3,511 of macros
   * - ``rre_top`` (own logic)
     - 16,000
     - 27,951
     - 12,152
     - 5,167
   * - block
     - 192,000
     - 288,583
     - 104,704
     -

Each partition's scan chains hold at most 2,000 flops, so its six chains carry up to 12,000 flops, 431 more than the partition has.

Floorplan
---------

The outline is a 3:1 rectangle with the expander's management controller in a notch at its north-east corner, at least 0.25 W by 0.4 H, each edge snapped outwards to the site or row grid. The south row holds ``u_host0``, ``u_host2``, ``u_host4``, ``u_host6`` and ``u_host7`` in R0, and the north row ``u_host1``, ``u_host3`` and ``u_host5`` in MX, so every partition's pin edge faces the spine between the rows. The APB block sits in the north row's slot west of the notch, beside its pins. Host pins are on the south edge in host order, channel pins on the north edge west of the notch, and the APB pins on the notch's west side.

The partition's area A follows from 52% utilization of its cells, the scan flops' growth and its macros, which gives about 19,100 um2. Five partitions and four channels of 12 um set the width, W = 5 w + 48 + 2 m, and two rows, the spine and the margins set the height, H = 2 h + S + 2 m. With W = 3 H, w h = A, a spine S of 70 um and margins m of 5 um, the partition comes to about 170 by 113 um, and its height is fixed at 420 rows (113.4 um) while its width follows the utilization. The spine under the notch is then 0.6 H - h - m, about 65 um.

.. list-table:: Outline at RTL freeze (runs host-16 and top-13)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 920.97 x 306.99 um
   * - notch
     - 230.26 x 122.85 um, from (690.71, 184.14); 122.58 um high at the freeze, then snapped down to 40% of the height
   * - partition
     - 169.94 x 113.40 um
   * - channels between partitions
     - 11.5 um
   * - spine
     - 69.9 um, 65 um under the notch

The spine height comes from its horizontal wiring. At most one request bus and one completion bus of each channel cross a vertical cut, about 1,560 crossbar wires, which at a usable 30 to 35 tracks per um of M2, M4 and M6 need about 50 um, and the spine's own straps and logic take the rest. The global route of run top-5 counted 2,890 wires on its worst cut against 4,362 tracks (66%).

All signal pins of ``rre_host`` lie on its north edge on M3 and M5, in groups placed over the units they serve. Its macros sit along the south edge in columns with their west pin edges facing the logic beside them: the reorder buffer as four bank columns of two stacked register files, the write-data buffer as two columns of two and the table as one macro. Partitions route M1 to M6 and the top M1 to M7, and M8 and M9 carry power.

Power
-----

The static IR-drop limit of 3% per rail is shared between the levels, since their drops add: 1.0% in each partition, measured from its M6 power pins, and 2.0% in the top, at the partitions' pins and at the top's own cells. The partition's own drop measured 0.67% in sign-off (run host-16), and the top's grid carries the larger share because its current comes from all eight partitions and runs through the spine's rails to the M7 straps. The estimates take 3 mW per ``fakeram_256x64`` and 1.5 mW per ``fakeregfile_64x64``, and the top counts each partition at the power of the partition's own whole run. Each partition has M1 rails, M5 straps over its macro columns down to their M4 power pins, and M6 straps that are its power pins. Each register file draws about 2.4 mA, and at a 1.8 um M5 strap pitch over the macros its drop is about 1.2 mV, against 3.3 mV at the 5.4 um pitch over the logic. The top has M8 and M9 meshes fed from a modeled bump array, with via stacks to the partitions' M6 pins and to the spine's own rails.

In the spine every horizontal wire crosses each column of via stacks between the rails and the M7 straps. The straps there stand 10.8 um apart for each net, as over the partitions, and each column keeps the stacks of every other rail of its net, alternating with its neighbours, so every rail is still fed every 21.6 um while a column blocks half the tracks. The stacks are two cuts wide, under half the strap's width, so vertical wires down to the south row's pins pass beside them. Every fourth rail's stack in the crossbar's densest span (x = 425 to 495 um) routed without overflow but left 4.3% of drop at the top's cells there (top-20), so the span keeps every other rail's stack like the rest. Each rail also keeps its stacks in the first and last strap columns that it meets, since its ends beyond them are fed from one side only: a rail at the west end of the slot beside the notch ran 19.5 um to its first stack and read 2.0% on VSS with the top's own cells alone (top-23). Where the crossbar is densest (x = 420 to 500 um and 610 to 650 um) soft placement blockages keep cells 0.6 um clear of each spine strap, so that the gcells beside the stacks keep their M2 tracks for the wires that cross them; without them the global route ended two M2 edges over beside the VDD strap at x = 445 um (top-24), and with them it ends with none.

The M8 and M9 straps are 1.98 um wide at 7.2 um per net. Each bump's pad joins the M9 straps of its net under it over its 15 um, and sign-off feeds them at points 2.5 um apart along that length. On top-17's layout the drop then came to 1.68% on VDD and 2.01% on VSS at the partitions' pins and 1.29% at the top's own cells, with the mesh still 1.8 um wide (runs/top_signoff.rst). On the first closing run's layout (top-29), with the mesh at 1.98 um, it came to 1.59% on VDD and 2.018% on VSS at the partitions' pins and 1.32% at the top's own cells, so the top's 2.0% was missed by 0.018% on VSS at ``u_host0``.

Most of that drop lay on the partition's own M6 pins. The sign-off's solver takes a partition's current in at the middle of each shape of its supply pins, which are each M6 pin's two edge stubs and its full length, so at the partition's west edge, centre and east edge, and the current then runs along the 0.288 um pin to the top's nearest via. With the VSS straps every 10.8 um from 2.0 um those vias lay 2.0, 3.4 and 5.9 um from the three points, and the first 2.0 um of pin carried 9.7 of ``u_host0``'s 14.1 mV; VDD's straps lie 7.4, 2.0 and 0.5 um from the same points. Each partition therefore has three more VSS straps over those points, at 0.3, 84.969 and 168.4 um from its west edge (runs/top_power_grid.rst). In the closing runs (top-31, top-32 and top-33, the same layout) the drop at the partitions' pins is 0.70 to 0.95% on VSS and 1.22 to 1.59% on VDD (worst at ``u_host7``, 11.1 mV), and the top's own cells read at most 1.19% on VSS and 1.25% on VDD, within the top's 2.0%.

Clocking of the levels
----------------------

The clock enters on the south edge in the channel between the second and third columns and
reaches the spine there. The top's tree is built by the tree builder from ``BUFx12`` cells over the
top's registers, its 32 clock gates and the eight partition pins. Each partition pin is a sink
whose own insertion comes from the partition's timing view, and the builder balances it against
the view's longest clock path (221 to 266 ps at SS), which ends at the memories. The partition's
registers sit at the view's mean insertion, 171.9 ps at SS, so after the tree each partition pin
gets one ``BUFx4`` for each 15 ps by which its registers would be clocked before the top's. Paths
between the top's and a partition's registers then see little skew.

The partitions at the far ends of the spine set the insertion delay. ``u_host7``'s pin is 445 um
from the clock port along the spine, which the tree's wires and stages cover at about 0.5 ps a
micron at SS, so its registers are clocked about 575 ps after the port, and the top's registers,
balanced to them, 560 to 640 ps after it in 8 to 16 stages in the first closing run (600 ps on
average, top-29; 565 ps on average in the closing runs, top-31 to top-33). Without the partitions the same
builder clocks the top's registers in 8 or 9 stages at about 400 ps (runs/top_hold_buffers.rst).

The tree's trunk runs on M6 and M7, the top's highest signal layers below the supply mesh, at the
layers' own width; its stages take 53 to 75 ps each at SS, about 0.55 ps a micron at best, and the
121 um from the port to the spine take 83 ps with no buffer, since the channel keeps no rows. An own
trunk to ``u_host7``'s pin would come no earlier than about 330 ps, so the floorplan bounds its gain
to about 65 ps of insertion. Rules of wider wire on the trunk were not drawn by the router and made
the routed tree later (top-34 and top-36), so the tree is the builder's.

Inside a partition the SRAM clock pins are taken off the macro tree and put on the register tree.
The top's scan chains take one clock gate's flops after another, because the tree reaches the
completion entries' gates up to 50 ps apart at FF.

Repeaters
---------

A repeater stage of ``INVx4`` at SS (1.41 kOhm, 2.17 fF, 9.6 ps of its own) gives the least delay
per length every 60 um on M2, 90 um on M4, 120 um on M6 and 130 um on M7, at 638, 475, 382 and 342
ps/mm. The top's nets, rebuilt from the routed top-17 across its repair repeaters, need 8,223
repeaters on the layers that the router gave them, and 6,747 if all their length were on M6 and
M7. The router chooses layers by resistance, and M6, the only horizontal layer above M4, already
carries 453 mm of the top's 2,536 mm, so no layer is forced. The flow estimates signal wires on M4
before routing, near the routed top's average of 23 ohm/um; with the kit's 32 ohm/um the
placement's repair had put in 27,041 repeaters (top-14), and with the estimate of M4 and M5 put in 18,999 (top-17), with that of M4 alone 23,570 (top-20), 22,602 in the first closing run (top-29) and 20,539 in the closing runs (top-31 to top-33)
(runs/top_repeaters.rst).

Port budgets
------------

The top's host ports connect straight to the partitions, and the top's budget at them is 400 ps. A partition's host ports take 600 ps, so that the top keeps 200 ps for the wire from the die edge to the partition pin and for the skew between the top's registers, from whose mean arrival the budget counts, and the partition's. That wire runs up to 188 um over the south row and the spine, where no repeater can stand, and took 135 ps at SS in run top-10. With 400 ps at the partition, the top missed setup by 84 ps on ``host_cpl_ready`` while the partition kept 125 ps of its own slack on that path. ``host_cpl_ready`` takes 680 ps, because it decides the next state of the output buffer inside the partition and the top still missed by 61 ps on it at 600 ps (run top-12). The partition's lane, configuration and reset ports face a top register across the spine. The top keeps 60% of the period (600 ps in ``func``, 6 ns in ``shift``) for that register's clock-to-output or setup, the spine wire and its repeaters, the column mux or decode and the skew between the two levels' trees, and the partition gets the other 40%. The completion broadcast from a channel's tree to the partition at the far end of the die runs about 700 um with some 18 repeaters, which left the top 18 ps short after routing with 55% (run top-12).

Scan
----

Plain flops become the kit's scan flops after the floorplan and are stitched by location after a first global placement. Each partition has six chains (``scan_in`` and ``scan_out`` bits 6h+5 to 6h at the top) and the top's own logic eight (bits 55 to 48), each of at most 2,000 flops. No chain ends on a synchronizer's first stage. ``scan_en`` gets a buffer tree, and the ICG test enable is tied to it.

RTL freeze
----------

The RTL was frozen at commit 73faaa3 (everything under ``rtl/`` as of that commit), once both levels had been routed on it and the top met timing on the partition's final budgets. The die outline that 52% partition utilization gives at the freeze is 920.97 by 306.99 um, with the notch 230.26 um wide and 122.58 um high at the north-east corner, and partitions of 169.94 by 113.40 um. A later netlist keeps this outline and must fill it to within half a point of 52%; the partition of a579c35 fills 52.05%. A later change to the RTL needs a reason from a report, a review finding or a failing test, and is recorded with it in runs/.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f000964
     - the lane queue's overflow assertion waits until the partition's reset has been seen; simulation only, the synthesized netlist is unchanged
     - the top's gate-level sign-off failed every run at the first clock edge from random and all-ones starts (runs/top_signoff.rst)
   * - a579c35
     - the arbiter keeps a restaging host with weight left in its round; the lane leaves the stage at its grant, stages a write in the next cycle and offers it once its first pair is read; the write-data buffer serves a line that is still being written first, then second pairs
     - the testbench's weight share, back-to-back write and request limit checks failed on the frozen RTL (runs/arbitration_restage.rst)
