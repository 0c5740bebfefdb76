Where the bench's traffic parts between designs, and the mutants with more patience
===================================================================================

Two diagnostics on the closing run's build (host-20 and top-31 at e46909b). Neither changes the
design, the bench or the layouts.

Queued completion figure: the bench's traffic parts, not the designs
--------------------------------------------------------------------

In both closing runs the figure for information ``cpl_latency_queued_cycles`` of the ``bursts``
test read 8 cycles on the RTL, 12 on the top's synthesized netlist and 7 on its final netlist,
while the three handed-over figures were equal on every design (doc/verification.rst, section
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

The bench package's comment that a seed gives the same stimulus in every simulator holds only for
the draws of the test sequence itself. A generator for each agent, seeded from the run's seed
and the agent's place, would give every design the same traffic; it changes every run's traffic
and so needs the bench, coverage, mutant and gate-level checks of both levels run again, and was
not made after the closing run. It stands among the weaknesses of the testbench
(doc/verification.rst).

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
