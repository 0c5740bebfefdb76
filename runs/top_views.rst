The top's timing views against flat timing
==========================================

``make views-top`` wrote the top's abstract and its timing views at SS, TT and FF from the ECO
stage's database and wires of top-14, with the partition's views of host-16 for the eight
instances, in 20 to 30 s a corner on 3 threads. ``make check-top-views`` then timed one wrapper of
``rre_top`` at SS and FF on the views and flat, from the final netlists and wires of top-14 and
host-16, and compared the slack of all 3,717 signal ports but the two resets (1 minute on 3
threads). ``make handoff`` on the same layouts took 1 minute 40 s.

Registered wrapper
------------------

The first wrapper put a register on each port bit, clocked at the clock pins, and read the block
flat below it. It failed at 5,979 ports against a tolerance of 10 ps:

::

    ss     setup  channel out     704      13.2      44.6   -108.0   704  ch2_req_entry[2]
    ss     setup  host out       1128     -47.1      -5.5    -79.9  1128  host7_cpl_last
    ss     hold   channel in      580    -329.0    -318.6    -18.5    80  ch2_cpl_status[1]
    ss     hold   host in        1112    -241.6    -231.8    -11.1     9  host6_cpl_ready

Two causes were found. The wrapper's registers are clocked 430 to 630 ps (SS) before the block's
registers behind the ports, so hold at the inputs fails by up to 330 ps whatever the model. And the
flat reference was wrong at the outputs. With the block below a wrapper, ``read_spef -path`` ends
each port net at the block's pin, and the wrapper's register is timed as if it stood at the block's
last buffer. With the block as the top, the same path shows the wire to the pin:

::

    rebuffer40970/Y (BUFx6f_ASAP7_75t_SL)    32.0   18.3   23.7  741.7
    ch2_req_entry[2] (out)                          357.6  118.9  860.6

The view carries that wire in its arc from ``clk`` and was right. Comparing the view's tables with
views written without derates or uncertainty showed that its checks include the constraints' 5%
OCV and its delay arcs do not, and that neither includes the clock uncertainty, so the wrapper
applies the derates and uncertainty once, as a chip does.

Wrapper with the port budgets
-----------------------------

The check now passes every port straight through and gives it the budgets of the hand-off
constraints of mode ``func``, counted from the clock arrival at the top register nearest the mean
of the top's registers. The flat session, with
``rre_top`` as the top, measures that arrival (``u_cfg.rdata_q[8]``, 540.3 ps early and 612.2 ps
late at SS, mean 568.8 ps over 12,040 registers), and the view session uses the same numbers.

.. list-table:: Worst slack by group, flat / view, and the largest gap (ps)
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, SS
     - Hold, FF
     - Largest gap
   * - host in
     - +33.6 / +32.3
     - +111.1 / +111.3
     - +38.5 / +38.3
     - -6.8 setup
   * - host out
     - +139.3 / +134.9
     - +147.2 / +150.5
     - +70.0 / +73.3
     - -7.1 setup
   * - channel in
     - +68.0 / +64.0
     - +46.9 / +51.4
     - +20.4 / +19.4
     - -7.3 setup
   * - channel out
     - +98.0 / +93.6
     - +137.7 / +140.3
     - +69.8 / +73.0
     - -4.7 setup
   * - APB in
     - +4722.7 / +4722.9
     - +113.3 / +115.3
     - +55.4 / +57.4
     - -9.5 setup, +7.3 hold
   * - scan in
     - +68.2 / +69.4
     - +64.1 / +63.7
     - +32.4 / +31.6
     - -3.5 setup

Flat, the host inputs' +33.6 ps is the setup figure of ``make flat-timing``, and their hold of
+111.1 ps at SS and +38.5 ps at FF match its +110.8 and +38.5 ps on paths from a top input port into
a partition. Every port is within 9.5 ps, so the check passes at its tolerance of 10 ps. The views
read setup a few picoseconds worse and hold up to 7.3 ps better than flat, the most at inputs, where
a view gives each pin one lumped capacitance and the flat timing drives the port's wire.

The check failed when the TT view was given as the FF view, with gaps of up to 150 ps at 3,709
ports. A view written with the ``set_driving_cell`` lines left in came out identical to the one
without, so that mistake does not show in this tool version and was not a test of the check.

The hand-off's own checks were seen to fail too: the manifest on a missing file and on a partition
SPEF of one corner that differed from the others, and ``make integration-tables`` on a views check
of another run.

top-20
------

The same check on top-20 with host-16 (``make check-top-views RUN=top-20 HOST_RUN=host-16``, output
build/check_top_views) fails at one port of 3,717:

::

    ss     setup  APB in           47    4685.5    4685.6    -10.6     1  apb_pwdata[20]
    views check fails: 1 port slacks differ from flat by more than 10.0 ps

``apb_pwdata[20]`` has 4.7 ns of setup slack in both readings, and its view reads 10.6 ps worse. All
other ports are within 9.7 ps, the clk ports within 7.0 ps (setup -6.5 ps at the channel and host
inputs, hold +6.1 ps at SS). The failure stands as a listed miss of the hand-off; the tolerance of
the check was not changed.

The partition's views by corner
-------------------------------

With several corners loaded in one session, a view of the fast corner can take the slow corner's
clock-to-output and hide hold misses at the top. The partition's views are written one corner a
session (flow/host/views.tcl, one run of the timer for each of SS, TT and FF). Read on the views
built from a fresh checkout of 8534258 (``make views-host``, from the same RTL, constraints and flow as host-22; its layout was not compared with host-22's), the
first entry of the rising delay table from ``clk`` to ``host_cpl_valid`` is 324.1 ps at SS,
238.9 ps at TT and 191.7 ps at FF, and the mean clock arrival at the partition's registers that
the top's tree allows for is 171.9, 127.5 and 102.6 ps, so each view carries its own corner's
delays.

Not checked
-----------

Setup at FF, mode ``shift`` (the views are written in ``func``), and the resets, which the
constraints bound only inside the block. The partition's views are not compared here with the
partition read flat. The memories rest on typical-only views with a 10% derate, so figures through
them are estimates.
