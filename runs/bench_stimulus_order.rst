Where the bench's traffic parted between designs, its fix, and the mutants with more patience
=============================================================================================

Two diagnostics on the closing run's build (host-20 and top-31 at e46909b), and the testbench
change that the first led to. None of them changes the design or the layouts.

Queued completion figure: the bench's traffic parts, not the designs
--------------------------------------------------------------------

In both closing runs the figure for information ``cpl_latency_queued_cycles`` of the ``bursts``
test read 8 cycles on the RTL, 12 on the top's synthesized netlist and 7 on its final netlist,
while the three handed-over figures were equal on every design (Top-level testbench, section
Hand-over latencies). The earlier reading found that the printed events first parted at the wait
after the burst with host 0's completion ready at 50%, but not which beat.

What was run
~~~~~~~~~~~~

``scripts/port_trace.py module`` writes a module bound to ``rre_top`` that prints every port but
the clocks and the scan ports at each falling edge of ``clk`` up to cycle 4,000. The closing
run's three builds of the bench (the sign-off's bench check on the RTL, and its gate-level builds
on the synthesized and the final netlist) were repeated from the command files beside their logs,
with that module added and their own output folders, and ``bursts`` run with the same arguments as
the sign-off's runs (seed 1; the netlists from the gate-level check's first random start, the
synthesized netlist also from a zero start). ``scripts/port_trace.py compare`` then reads two
traces and prints the first cycle from cycle 80 (after the reset) at which they differ, counting a
packet's fields only while its valid is high, and says whether the bench or the design drives each
differing port.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Traces
     - Queued figure
     - First difference
   * - RTL and synthesized netlist
     - 8 / 12
     - cycle 3,036, bench: channels 2 and 3 return their completions for other entries (channel 2
       entry 0x0a on the RTL, 0x12 on the netlist; channel 3 entry 0x13 and 0x0b)
   * - RTL and final netlist
     - 8 / 7
     - cycle 1,446, bench: the tag of a non-first beat of host 0's write (0xdb and 0x42), a field
       that only a header beat carries
   * - synthesized and final netlist
     - 12 / 7
     - cycle 1,446, bench: as above
   * - synthesized netlist, random and zero start
     - 12 / 12
     - none up to cycle 3,999
   * - RTL against itself
     - 8 / 8
     - none up to cycle 3,999

In every pair the design's outputs are equal in each cycle before the first difference, and the
first difference is at ports that the bench drives. The designs therefore answered the same
traffic with the same outputs, and the bench then drew different traffic. The cause is in the
bench: its random generator (a xorshift in the bench package) is one state shared by all its
agents, and several of them draw from it in the same cycle, each in its own process: each of the
four channel models draws the junk data of an idle completion in every cycle and, while
completions are interleaved, a 40% chance for each due entry, and each host agent draws the
junk tag and data of its beats. The language leaves the order of those processes within a time
step to the simulator, and the simulator orders them differently for each design that it builds,
so the draws reach different agents. The zero and random starts of one build give the same trace,
as the earlier reading found for the power-up state.

The bench package's comment that a seed gives the same stimulus in every simulator held only for
the draws of the test sequence itself.

The testbench made order-independent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench was then changed in four steps, each tried on the same three builds (the closing
run's bench and gate-level build commands with the changed testbench files) with all twelve runs,
comparing each run's printed lines, its figures and its port trace between the designs:

1. Each process of an agent that draws in a cycle in which others draw has a random stream of its
   own, seeded from the run's seed and a stream number (host agent request and completion sides,
   channel models, APB agent); the test sequence keeps the package's generator. The port traces
   of ``bursts``, ``mix`` and ``errors`` were then equal on the RTL and the final netlist over the
   whole run (25,875, 7,519 and 5,464 cycles), and every printed line of the twelve runs was equal
   on the RTL and the synthesized netlist. On the final netlist nine runs still printed other
   sample counts, for example 135 request latency samples in ``bursts`` against 171: the
   reference model sorted samples by what other processes of the same clock edge had already
   reported.
2. The reference model's idle tests read state that another process changes at the same clock
   edge: the partner's request credits (now taken as the cycle began), requests for one channel
   taken in the same cycle by several hosts (whichever the host agents report first counted as
   idle; now none counts, since the arbiter chooses the first), and a request that the partner
   reports in the same edge, a write some cycles after its first beat (now still counted as
   waiting).
3. Each host agent's request and completion sides run in one process, request side first, since
   a refused read's completion removes its request from the model's waiting list.
4. A completion beat's arrival is noted in its request wherever it waits, and counted as a
   sample only if the request was the reorder head by then; the partner reports a beat in the
   cycle before the design takes it, and the head could leave in that same clock edge.

After the fourth step every run printed the same lines, figures and sample counts on the RTL, the
synthesized and the final netlist, and its port trace was equal on all three. With the new
traffic the queued figure of ``bursts`` reads 12 cycles on all three designs (beats 2 and 3 of
host 0's reorder entry 8 on channel 0, which come in at cycles 3,061 and 3,062 among the
interleaved beats of seven younger entries of host 0 and leave the host port at 3,072 and 3,074
with ``host0_cpl_ready`` at 1 throughout); where they wait inside the design was not traced. The
handed-over figures stay 7, 9 and 8.00 in every run. Fewer requests count as idle (28 in
``bursts`` against 171), since simultaneous requests for one channel no longer do.

The sign-off's function checks of both levels on the changed testbench (``signoff run -j 8`` and
``-j 6 --only lock,design,bench,coverage,mutants``, side by side) gave the results of the closing
run: bench and coverage pass (partition 97.3% of lines and 97.0% of branches, top 98.1% and
97.2%), the partition's mutants 27 of 30 and 16 of 20, and the top's 25 of 30 and 19 of 20 with
survivors 1, 8, 10, 14, 17 and 108. The partition's survivors were not the same: the command
proved mutant 18 equivalent this time and drew mutant 31, which ``core_reset`` catches, and mutant
23, which ``errors`` had caught, survived (Top-level testbench, section Mutants). That was not
seen before the closing run at this testbench, whose partition check shows the same. A stream drawn before the run's seed
is set fails the run: a bench built with one such draw ahead of the seed failed ``basic`` with
"random stream 99 drawn before the run's seed was set" at cycle 0.

The comparison was seen to fail on bad input: on a trace with one completion valid of host 3
set at cycle 500 it reports the design's port at that cycle (exit 1), on a trace with one line
removed or one value unreadable it stops without a verdict (exit 2), and on an empty file too.

The mutants with ``patience = 4``
---------------------------------

The sign-off's help says that ``patience = N`` at the top of a configuration multiplies every
tool's time-out, for a large design. Whether it lets the sign-off's own analysis decide the top's
undecided survivors was tried on a clone of the repository at 6e4b454 with
``patience = 4`` added to signoff/rre_top.toml and ``signoff run -j 13 --only mutants`` (589 s).

- The result is that of the closing run: 25 of 30 caught over all modules (bar 26), 19 of 20 in
  control logic (bar 14), the same survivors 1, 8, 10, 14 and 17 and control survivor 108, and
  mutant 16 set aside by rule.
- Each survivor's proof ran under the same 20 s processor limit as without the setting (the
  command file beside each proof's log), and left no verdict in its log, so the setting does not
  reach the proofs that decide a survivor.

The setting is therefore not kept, and the mutants' 'tool:' row stays in signoff/pending.

The top's mutants tried again at 8534258
----------------------------------------

The 'tool:' row of the top's mutants was tried again on a fresh checkout of 8534258 with the
installed sign-off (1.6d): ``signoff run -j 14 signoff/rre_top.toml --only mutants`` with its own
output folder, 458 s.

- The result is that of the closing run: 25 of 30 caught over all modules (bar 26), 19 of 20 in
  control logic, the same survivors 1, 8, 10, 14 and 17 and control survivor 108, and mutant 16
  set aside by rule, so the row stays.
- Whether a second bench of the top (the configuration's ``[[extra_bench]]``, which counts for the
  mutants outside a release) could catch survivor 14 by flipping a stored payload parity bit of
  host 4's header buffer, as tests/host_parity.sh does on the partition, was read from the same
  run's mutated design (mutants/mutated.v). The command simulates the top flattened into one
  module, and of the partitions' registers only the reorder buffer's status arrays keep their
  names; the header buffer's entries and parity bits have generated names, so no bench can reach
  them by name. The memories keep their models, but the translation table's word feeds both the
  stored segment and its parity, so a flipped bit in a table read gives no parity error either.
  No such bench was written.

The row was tried once more at 928aef1 with the same command and sign-off (1.6d), 585 s with 14
jobs: 25 of 30 caught, control 19 of 20, the same survivors and control survivor 108, so the row
stays. The survivor note names mutant 14 as ``u_host4.parity_valid`` stuck at 0, the register that
raises the payload parity completion; it only acts when the header buffer's payload parity check
fires, which needs the stored bit flipped, as above.
