Arbitration, lane restage and write-data read order
===================================================

Three faults of the frozen RTL (73faaa3 with f000964) showed at the ports of ``rre_top`` once the
testbench checked the weights with one heavy host, one lane's writes from a backlog, and the
request limit of a write beside lanes that restage writes (commit 7982faa). Each needed a change
to the frozen RTL, made together in a579c35, and both levels were laid out again on it.

Faults and repairs
------------------

The arbiter masks a lane for the two cycles after its grant, and the lane's level shows its next
packet only in the third. A host with weight left whose lane was restaging was therefore out of
its round, and once the hosts of weight 1 had used theirs no host of the round was eligible, so
a new round started and set every count back. At ``WEIGHT`` 0x1111F111, with every host reading
from channel 2, the packets followed host order strictly and host 3 took 39 of 310 (0.126). The
arbiter now keeps a third cycle of grant history and holds such a host in its round: the cycle
goes to another eligible host in rotation without counting, and the round ends only when no host
with weight left is pending or restaging. The pick and the grant are unchanged, so the grant is
still one cycle, and with every weight at 1 the arbiter behaves as before.

The lane popped its next packet only in its empty state, which a write left when its last beat
was on the lane output, and offered a write only once both pairs of its line had arrived, so one
lane's writes started 10 cycles apart. The lane now leaves the stage at its grant and releases the
header entry there, stages a write in the next cycle while the earlier packet's beats still leave
from the staged pairs, and offers a write whose line is complete as soon as its first pair is
read. A read after a read is staged one cycle later, so every packet of a lane starts 4 cycles
after the one before. The header fields that the channel holds over a packet are loaded only
once the earlier packet's beats have left.

The four lanes shared the write-data buffer's read port by least recent grant. A write to an idle
lane, staged while its line was being written, took its first pair as the line arrived and, as
the lane granted last, lost its second pair for two cycles to the other lanes' fetches: 11 or 12
cycles to the channel port against the limit of 10. The port now serves a line that was still
being written when its lane staged it first, then second pairs, then the lane granted least
recently. A second pair is then read within two cycles of its first, which the lane's early
offer needs, and the lane asserts it (``second_pair_late``).

.. list-table::
   :header-rows: 1

   * - Check
     - RTL at 1b63194
     - RTL at a579c35
   * - host 3's share at 0x1111F111, reads on channel 2
     - 39 of 310 (0.126), no read 4 cycles after the one before
     - 39 of 166 (0.235), 36 of 38 reads 4 cycles apart
   * - whole weights per round, writes at 0x01A07F0F
     - 10 1 10 7 1 10 1 1 against 15 1 15 7 1 10 1 1, 4 of 4 rounds differ
     - 4 rounds judged, none differs
   * - whole weights per round, mix at 0x11F13A1F
     - 3 of 3 rounds differ
     - 3 rounds judged, none differs
   * - host 5's staged writes to lane 3
     - 25 of 25 late, 10 cycles apart
     - none late, 4 cycles apart
   * - write to idle lane 2 beside restaging lanes
     - 12 cycles (11 at five other offsets)
     - within 10; the figure stays 9
   * - request and completion figures, line rate at 384 cycles
     - 9, 7, 8.33
     - 9, 7, 8.33

The bench's twelve runs pass on a579c35, and ``mix`` fails on the lane's assertion at 7,988 ns in
a scratch copy whose buffer has no class of second pairs. The line rate at the requirements'
round trip does not change with the repair; it is listed in signoff/pending and in the Design
review (P9). With ``+round_trip`` the workload gives 8.00 up to 368 cycles and 8.02, 8.04, 8.08,
8.15, 8.25 and 8.33 at 369, 370, 372, 375, 380 and 384; a scratch copy at 64 entries gives 8.00
up to 496 cycles and 8.25 at 512.

Layouts
-------

The partition of a579c35 synthesizes to 32,579 cells, 5,580.0 um2 of cells against 5,570.3 um2
before. Its first layout (host-24) took the width that exactly 52% gives, which rounded up by
three sites to 170.100 um: 19,289 um2, over the locked 19,272 um2, and 0.81 um more width for the
top. It routed with +2.7 ps of setup, on paths from the header buffer's head to the lane's state
through the head's parity, whose wires after global route had left them at -112 ps before
repair; its clock tree came out with 445 buffers in 6 levels (530 in 5 before), and the mean
insertion at SS rose from 171.9 to 196.4 ps. The top on it (top-38) placed and built its tree
about 25 ps worse than top-37's flow does at each stage (placed +73.8 against +96.1 ps), and its
global route after repair ended one M2 edge one track over at (698.3, 127.7) um, among 27 nets of
setup repair buffers that feed ``u_host6`` and ``u_host7``, so the route stage stopped.

The floorplan now keeps the frozen width of 169.938 um (commit 1320475), which the netlist fills
to 52.05%. On it the partition (host-25) routes with setup +38.0 ps, hold +6.3 ps, no overflow
and no router marker, at a mean insertion of 187.7 ps at SS, and the top (top-39) routes without
overflow and ends its ECO stage at setup +32.1 ps and hold +6.3 ps with no router marker.

Sign-off's layout checks on top-39 (``--only`` with its own output, eight jobs, DRC not reached)
failed two items. Hold missed at FF in both modes by 0.76 ps on ``scan_in[45]`` into
``u_host7/scan_in[3]``, which the flow's session read with 7.0 ps to spare: sign-off counts the
port budgets from the register nearest the FF mean arrival, in a session of FF alone, and the
flow from the register nearest both corners' means. And chain 54 now ends on
``u_apb.prdata_q[30]``, so the crossing entry that named the core reset's synchronizer stage
matched nothing. The ECO stage now repairs hold at the ports once more with the budgets counted
from the FF register (commit dc3c8b3): on top-39's routed database (top-40) it found 50 ends under
the margins and inserted 41 hold buffers, with no router marker, setup +39.1 ps and hold +6.4 ps
in its own report. The crossing entry names the APB block's registers (commit d52bc67).

The partition's layout checks on host-25 passed every group that they ran (equivalence, LVS,
slack at every corner and mode, electrical, crossings and the rest).

The closing run at e4e2f9f (host-26 and top-41, runs/closing_signoff.rst) repeats host-25 and
top-40 byte for byte at their final DEF. The partition ends in SIGNOFF PASS and the top in
SIGNOFF OPEN on the line interval's goal alone; the sign-off proves each level's synthesized
netlist equal to the repaired RTL (rtl check) and its final netlist equal to the synthesized one
(equiv check), at every output, register and macro input, and the top's mutants, open
before, pass at 27 of 30 and 20 of 20.
