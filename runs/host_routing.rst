Routing of rre_host
===================

The partition routes on M2 to M6 with its memories in columns along the south edge. The memories
block M1 to M4, so over a column only M5 runs vertically and M6 horizontally. The first routes
failed three times on the memories, each at a different step, before host-10 routed clean.
host-11 then needed the rest of M6 over the columns, host-12 room at the columns' tops, and
host-13 a repair of the scan enable's tree.

Overflow over the memory columns
--------------------------------

With the kit's reserve of a quarter of every layer, global routing overflowed on M6 by one track
on 170 edges (379 on the next placement), all over the back-to-back pair of reorder bank columns
in the middle of the bank row:

::

    [INFO GRT-9010] 170 gcell edges exceed the adjusted capacity by 171 tracks; all have free tracks.
    violation type: Horizontal congestion
        srcs: net:_21240_ net:_21243_ net:_21254_ net:_21260_ net:_21264_ net:_21266_ net:_21268_
        bbox = (47.8800, 1.1400) - (48.4500, 1.7100) on Layer -

The nets are the reorder read mux. Banks 0 and 1 face the channel west of the pair and banks 2
and 3 the channel east of it, so the 4:1 mux of each half crosses the pair, on M6 alone. M5 and M6
hold no cell pins, so host-9 and host-10 kept a tenth of them, and routed with no overflow. On
the RTL of host-11 the header buffer's logic lay on both sides of the second write-data column,
and M6 overflowed there again with a tenth kept:

::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
    _16842_: _40053_/C1@129.492 36.18 _39728_/C1@129.438 40.23 _37717_/B@109.728 39.69 _37531_/Y@129.6 36.99

M6 is the top layer of the partition, so no via above it takes its tracks, and it now keeps no
reserve. host-11 ends global routing with no overflow, with its tightest area at 120% of what the
detailed router can fill and 2.0% of the die above 100%, and the detailed route closes.

Crowding at the top of a column
-------------------------------

The next placement of the same flow overflowed on M2 and M4 at the top corner of the second
write-data column, where the nets between the two channels beside it turn round the column:

::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    comment: capacity:19 usage:20 congestion:2
    bbox = (118.5600, 55.8600) - (119.1300, 56.4300) on Layer -

The rows just above the column held as many cells as any others (41 to 43 cells in 4 x 2 um, against
8 to 15 beside the column's top edge). host-12 puts a soft placement blockage over a 3 um strip
above every column, a keep-out wider on each side, and routes with no overflow on the RTL of
32,501 cells.

No access to the upper memories
-------------------------------

The detailed route of host-8 stopped before its first pass:

::

    [ERROR DRT-0073] No access point for u_rob.g_bank\[1\].g_half\[1\].u_rf.u_macro/rdata_out[0]
    (fakeregfile_64x64). 1248 pins have none (... FN: 3, ... N: 3, ...)

The six upper register files of the stacked columns stood at y = 28.0 um. Their M4 pins lie on
multiples of 0.048 um from the origin, and the M4 tracks at 0.012 um plus multiples of 0.048 um,
so only the lower macros' pins were on track. Each macro's y is now rounded up to the M4 pitch.

Spacing between the memories' blockages
---------------------------------------

host-9 routed with 18 markers left, all between memories:

::

    Violations left: 6 Metal Spacing on M4, 4 Metal Spacing on M1, 4 Metal Spacing on M2, 4 Metal Spacing on M3.
      3 at ( 42.22 0.00 ) - ( 42.23 28.00 ): pins or wires hemmed in by obstructions or supply wires
      1 at ( 0.10 28.00 ) - ( 8.26 28.03 ): pins or wires hemmed in by obstructions or supply wires

The stacked macros stood 0.032 um apart, under the 0.072 um that M4 needs next to wide metal, and
the site grid left 0.010 um slivers between back-to-back columns on M1 to M3. Stacked macros now
stand 0.08 um apart (0.072 um rounded up to the pitch), and neighbouring columns abut exactly.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Router violations
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - host-8
     - detailed route, stopped
     - no pin access for 1,248 pins
     - +5.9 (global route)
     - +6.2 (global route)
   * - host-9
     - detailed route
     - 18
     - +54.3
     - +3.6
   * - host-10
     - GDS
     - 0
     - +16.9
     - +9.1
   * - host-11, ports buffered, new RTL
     - GDS
     - 0
     - +19.7
     - +7.8
   * - host-12, strips above the columns
     - GDS
     - 0
     - +26.0
     - +7.5
   * - host-13, scan_en tree repaired, new RTL
     - GDS
     - 0
     - +40.0
     - +7.9

From host-10 on, the flow also repairs timing on the extracted routes (1,090 hold buffers in
host-11), places fillers and decap cells, and routes once more to mend what they break. host-11
puts a BUFx2 on every port that switches (785 inputs and 889 outputs), because sign-off's
electrical check failed host-10 on 525 ports that met logic directly. The antenna check finds nothing and the
wiring check no open. The power grid had also made supply pins of the rail and strap ends on
M1, M2 and M5 at the die edge, and the pins are now rebuilt from the M6 straps alone.

Sign-off's slack and electrical checks passed on host-11 in both modes and at every corner:

::

    PASS  electrical   13 of 13 items passed, 725 s
    PASS  slack        36 of 36 items passed, 728 s
    figures: period_ns=1 setup_slack_ns=0.019169 hold_slack_ns=0.007602

On host-12 the electrical check failed on slew:

::

    fail slew/func/SS: 12 pins over; worst rebuffer3906/A 0.3433 ns (at most 0.32), rebuffer3944/A 0.3433 ns (at most 0.32)
    net3907 fanout 12: rebuffer3907(INVx1_ASAP7_75t_R)/Y ... rebuffer3906(INVx3_ASAP7_75t_R)/A ...

The net is in the buffer tree of scan_en, where setup repair had left an INVx1 driving eleven
inverters. The flow holds scan_en by case analysis, so its own report read 13 to 19 ps there and
no repair acted. The global route stage now repairs slew and load once with the case lifted.
host-13, on the RTL of 32,371 cells, passes both checks:

::

    PASS  electrical   13 of 13 items passed, 616 s
    PASS  slack        36 of 36 items passed, 619 s
    figures: period_ns=1 setup_slack_ns=0.051047 hold_slack_ns=0.006197

The first GDS lost every via with warnings only, because the stream-out read the LEF files by
paths relative to the DEF's folder. It now takes absolute paths and fails when a via of the wiring
did not come out as a cell, which it was seen to do with the technology LEF left out.

Not checked
-----------

The rows start at the die's south edge, so the VSS rail there and its vias reach 23 nm below the
die, and the abstract's blockages start at y = -0.023 um. DRC and LVS of the GDS, the static drop
of the rebuilt supply pins and the equivalence of the routed netlist were not run here; the
sign-off runs from host-13 on ran them (runs/host_signoff_first.rst, runs/host_signoff.rst).
