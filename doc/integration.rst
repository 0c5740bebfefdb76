Integration notes
=================

The remote request executor is handed over as one hard block, ``rre_top``, that holds eight hardened ``rre_host`` partitions (``u_host0`` to ``u_host7``), 104 memories and the top's own logic, routed on M1 to M7 with the supply mesh on M8 and M9. It is placed on the chip as a macro from its abstract and timing views, and can also be read flat from the netlists and parasitics of both levels. The ports, registers and protocols are specified in the interface specification. The tables that follow the layout are written from the final layouts and the last ``make check-top-views`` by ``make integration-tables``, and change with each run.

Hand-off files
--------------

``make handoff RUN=<top run> HOST_RUN=<partition run>`` collects the final files of both levels in ``build/handoff``. The manifest ``manifest.csv`` gives for each file its level, kind, corner or mode, the run that made it, the commit of the checkout (``git describe --always --dirty``), its size and its sha256. The inputs default to the build folders of both levels and can be named with ``HANDOFF_HOST``, ``HANDOFF_TOP`` and ``HANDOFF_HOST_VIEWS``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rre_top.gds``
     - layout of the block, with the eight partitions merged from the partition's own layout
   * - ``rre_top.lef``
     - abstract: pins as placed, every layer in use blocked outside the notch
   * - ``rre_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing view of each corner, mode ``func``
   * - ``rre_top.v``
     - final netlist, scan chains, fill, decap and tap cells included; the partitions are instances of ``rre_host``
   * - ``rre_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the top's own wires
   * - ``rre_top_func.sdc``, ``rre_top_shift.sdc``
     - constraints of each mode
   * - ``rre_host.*``
     - the same set for the partition, whose views the top was built on

The kit has one set of extraction rules and no corner rules, so the parasitics of SS, TT and FF are one extraction and the three files of a level are equal, which the manifest states. The constraints of both levels are one file each (constraints/rre_top.sdc and constraints/rre_host.sdc) that selects the mode from ``SIGNOFF_MODE``. The hand-off gives each mode as the timer resolved it on the final database at SS: clocks, case analysis, derates and exceptions are written out, and the port budgets name the register that they count from with ``-reference_pin`` (see Port budgets). The timing views cover mode ``func`` only. Mode ``shift`` is timed on the netlists and parasitics.

Outline
-------

The block is a 3:1 rectangle with a notch at its north-east corner, at least a quarter of the width and 40% of the height (230.26 by 122.85 um), in which the expander's management controller is placed. The notch holds no shape of the block on any layer. The abstract's ``SIZE`` is the bounding box, and its obstructions cover every layer that the block uses (implants, M1 to M9 and ``Pad``) over the die less the notch, so the controller overlaps the macro's box there and the chip's placement check must take the obstructions, not the box, as the block's extent. The block was built and checked in orientation R0 only.

.. include:: integration_layout.rst
   :start-after: .. begin outline
   :end-before: .. end outline

The partitions stand in two rows, five in the south row in R0 and three in the north row in MX, with their pin edges facing the spine between the rows. The APB block stands in the north row's slot west of the notch.

.. include:: integration_layout.rst
   :start-after: .. begin partitions
   :end-before: .. end partitions

Pins
----

Host ports are on the south edge in host order, channel ports on the north edge west of the notch, and APB on the notch's west side. The two hosts of a shared column split its width, the lower-numbered host taking the west half, hosts 6 and 7 each take their own column's width, and each host's pins carry its partition's six scan chains. Clock, reset, scan enable and the top's own chains come up the south channel between columns 1 and 2. Within a group the ports are ordered as the partition pins that they reach, not by name, so the abstract is the reference for every pin's place. The completion ready of a north partition (``host1``, ``host3``, ``host5``) stands at the end of its host's span nearest that partition's pin.

Pins on the south and north edges are M7 rectangles 0.032 um wide and 0.5 um deep on the M7 tracks. The APB pins alternate between M4 (0.024 um) and M6 (0.032 um) and are 0.5 um deep, 0.1 um clear of the notch.

.. include:: integration_layout.rst
   :start-after: .. begin pins
   :end-before: .. end pins

The wires from the spine to the host and channel pins cross a row of partitions, where the top has no cells, so they run unbuffered for up to about 190 um. The slowest output transitions at the pins are given under Clocks. The chip should take each output into a buffer close to the block's edge.

Power
-----

The block has one supply, VDD and VSS, nominally 0.7 V, and its pins are the M9 straps of its mesh. The mesh is M8 and M9 at 1.98 um wide (1.8 um in the layouts of top-20 and earlier), VDD and VSS in turn at 7.2 um per net, with M7 straps below it over the spine and over the partitions, whose M6 supply pins it reaches by via stacks. The straps in the notch's columns end 1 um south of it.

.. include:: integration_layout.rst
   :start-after: .. begin supplies
   :end-before: .. end supplies

The grid was designed for bumps on a square grid of 30 um pitch with 15 um pads, VDD and VSS in turn, none over the notch. Sign-off feeds each M9 strap of a bump's net that runs under its pad at points 2.5 um apart along the pad's 15 um (signoff/rre_top.sources.toml), since the pad joins the strap over that length; the flow's own drop analysis models the same bump grid. A chip that feeds the mesh at other points must repeat the analysis.

.. include:: integration_layout.rst
   :start-after: .. begin bumps
   :end-before: .. end bumps

The specification's 3% of static drop per rail is shared between the levels, 1.0% inside a partition from its M6 pins and 2.0% in the top from the feed points. The partition's sign-off measured 0.67% on VDD (4.7 mV) and 0.78% on VSS (5.5 mV) at 99.95 mW on the sustained workload (run host-26). The top's sign-off counts each partition at that 99.95 mW and puts the whole block at 827.4 mW. With the feed points above, on the closing run's layout (top-41), it read at most 1.60% on VDD, at ``u_host7``'s pins, and 1.28% on VSS, at a repair buffer of the top in the spine, within the top's 2.0%; the chip's grid above the bumps adds to these. Each partition has three more VSS straps on M7 over its west edge, centre and east edge than the regular 10.8 um pitch gives, which the drop needed (Implementation plan, section Power). These power figures rest on the memories' estimated 3 mW per ``fakeram_256x64`` and 1.5 mW per ``fakeregfile_64x64``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Mode ``func``
     - Mode ``shift``
     - Reaches
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - the top's datapath and every partition
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz, in phase with ``clk``
     - the APB block and the APB side of the reset synchronizers

Both clocks are constrained with 30 ps of setup and 8 ps of hold uncertainty and 5% OCV. The top's tree starts at the ``clk`` pin on the south edge and is balanced to the partitions' own insertion delay, which from the partition's ``clk`` pin to its registers is on average 187.7 ps at SS, 139.3 ps at TT and 112.1 ps at FF (run host-26). With the constraints' ``BUFx4_ASAP7_75t_R`` driving the block's ``clk`` pin, the top's own registers are clocked on average 571.0 ps after the pin at SS and 346.7 ps at FF, read flat (run top-41 with host-26), and the partitions' registers on average 552.0 ps after it at SS, 19 ps before the top's own. The top's own registers:

.. include:: integration_layout.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

Registers that take or launch the block's ports are spread over the die, so their clock arrival spreads as well. The arrival at the registers behind each group of ports, read flat, is given below with the slowest transition at an output pin. The ``scan out`` group includes the register of ``apb_clk`` that ends chain 54, which the stitcher picks by placement (in run top-28 the second stage of the core reset's synchronizer into the APB side).

.. include:: integration_layout.rst
   :start-after: .. begin port clocks
   :end-before: .. end port clocks

Port budgets
------------

Every input and output delay counts from the clock arrival at one register of the top, the top register nearest the mean arrival of the top's own registers (the reference register above). The chip's registers at the block's ports must therefore be clocked about as late as that register (its early and late arrival are given under Clocks) for the budgets below to hold. The minimum delays are 0 from the same reference. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, ``func``
     - Input and output delay, ``shift``
   * - ``host<h>_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``ch<c>_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``apb_p*``
     - ``apb_clk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - ``rst_n``
     - ``clk``
     - bounded to 1.0 ns into the first synchronizer stage, no hold check
     - as ``func``
   * - ``apb_rst_n``
     - ``apb_clk``
     - bounded to 1.0 ns into the first synchronizer stage, no hold check
     - as ``func``
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

The host ports connect straight to the partitions, which register them. The partition gives each host port 600 ps (680 ps for ``host_cpl_ready``), which leaves the top 200 ps for the unbuffered wire over the south row and the spine. Every other data port is registered in the top.

The worst slack at each group of ports, read flat from the final netlists and wires of both levels and on the top's timing views, is below. Flat, the worst setup of ``make flat-timing`` on the same runs, +13.0 ps at SS, is channel 2's completion broadcast into ``u_host0`` and is not seen at the ports. Its worst hold, +23.6 ps at SS and +6.5 ps at FF, lies on scan links inside the top's request trees.

.. include:: integration_layout.rst
   :start-after: .. begin port slack
   :end-before: .. end port slack

Timing views
------------

The timing views were written by the timer from the final database and wires, one corner a session, from constraints/rre_top.sdc in mode ``func`` without its ``set_driving_cell`` lines, with each partition timed by the partition's own view of the same corner. The timer wrote the same view at SS with and without those lines. A view's setup and hold checks already include the 5% OCV of the constraints, while its delay arcs from ``clk`` to the outputs do not and take the chip's derate like any cell. Neither includes the clock uncertainty, which the chip's constraints give. The area of a view is that of its cells and memories (92,742 um2 for ``rre_top``, run top-41, and 10,462 um2 for ``rre_host``, run host-26), not of its outline.

``make check-top-views`` times one wrapper of ``rre_top`` at SS and FF twice, once on the views and once flat, with the port budgets above, and compares the slack of every port. It fails when a port differs by more than 10 ps, and did so when the TT view was given as the FF view (gaps of up to 150 ps at 3,709 ports). On run top-41 it fails at one input and stands among the open items: ``apb_pwdata[4]``, whose setup reads 12.2 ps worse on the views than flat at SS, 2.2 ps over that tolerance. Such inputs cross a partition on M7 to their first cell in the spine, and a view gives each pin one lumped capacitance where the flat timing drives the port's wire. Over the other groups of ports setup reads up to 8.6 ps worse on the views than flat (``ch2_cpl_data[49]``) and hold up to 7.7 ps better at SS (``apb_pwdata[4]``) and 5.4 ps at FF. On the layouts of the frozen RTL (top-31 to top-33) the check failed at 10 inputs by up to 4.0 ps over its tolerance. The chip should keep 8 ps of hold margin at the block's inputs when it times against the views.

A wrapper that registers every port on both sides, with its registers clocked at the clock pins, is no test of the views. Its registers are clocked 430 to 630 ps (SS) before the block's registers behind the ports, so hold at the inputs fails by up to 330 ps at SS and 252 ps at FF, on the views and flat alike, and setup at the outputs fails by up to 47 ps on the views. Read flat below such a wrapper, the block's port wires also drop out (see Parasitics of the hierarchy), and the views and flat timing then differ by up to 108 ps at the outputs.

Resets
------

``rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each must be held for at least 8 cycles of its clock with the clock running, because each passes a two-flop synchronizer on its own clock and then acts as a synchronous reset. The core reset is held inside for 64 more ``clk`` cycles after the synchronized ``rst_n`` rises (67 ``clk`` edges after ``rst_n`` at the top's logic), so that the APB side always sees it, and reaches the partitions through one register in the top and one in each partition. The interface specification (section Resets) gives the outcome of each reset in full. The rules that the chip must follow are these.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - The host link partners and the memory partners of the four channels are reset by the same ``rst_n`` as the block.
     - A packet in progress is abandoned by both sides, and the first beat after the reset is a header.
   * - After the core reset a memory partner preloads 8 completion credits for its channel and returns a request credit only for a beat that it took after the reset.
     - The block preloads 16 request credits per channel at the end of the core reset and keeps no credit across it.
   * - A partner sees no transfer and no credit from the block until its core reset ends, at least 64 ``clk`` cycles after ``rst_n`` rises.
     - ``host<h>_req_ready`` is 0 while the core is in reset, and no channel credit is returned then.
   * - After power-up, software waits until ``STATUS.CORE_RESET`` reads 0, writes all 256 table entries of a host and then enables it. After a later core reset it only sets the weights and enables its hosts again, since the tables keep their contents.
     - An APB access to a core register while the core is in reset completes at once with ``apb_pslverr``. Every host is disabled and every weight is 1 after a core reset, and the tables keep their contents but are undefined at power-up.
   * - ``apb_rst_n`` may be asserted alone.
     - The bus interface returns to idle with ``apb_pready`` at 0, and the core, its registers and the traffic go on.

Scan
----

The block has 56 chains, six in each partition and eight in the top's own logic, each of at most 2,000 flops. ``scan_in[k]`` feeds the first flop of chain k and ``scan_out[k]`` is taken from its last flop. In mode ``shift`` ``scan_en`` is 1 and ``clk`` and ``apb_clk`` run in phase at 100 MHz, and the chains shift on the rising edge. Chain 54 takes the APB block's registers last and changes from ``clk`` to ``apb_clk`` once. Each scan flop drives the next one's scan input from its inverted output, so a chain of odd length gives its pattern inverted at ``scan_out``. The clock gates' test enable is tied to ``scan_en``, which must be 0 in functional mode.

.. include:: integration_layout.rst
   :start-after: .. begin scan
   :end-before: .. end scan

``tests/scan_shift.sh`` shifts a pattern through all 56 chains of the routed netlists (runs host-26 and top-41). Capture is not simulated.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances in each partition
     - Count
   * - ``fakeram_256x64``
     - ``u_translate.u_table.u_macro``
     - 8
   * - ``fakeregfile_64x64``
     - ``u_wbuf.g_bank[i].g_half[j].u_rf.u_macro`` (i and j 0 to 1), ``u_rob.g_bank[i].g_half[j].u_rf.u_macro`` (i 0 to 3, j 0 to 1)
     - 96

The kit has only a LEF and a typical Liberty view of each memory and no layout. Both GDS files hold each memory as an empty cell at its placed position, to be replaced by the memory release's layout at the chip's merge. Every figure at SS and FF of a path through a memory rests on its typical view with a 10% derate and is an estimate, and so are the partition's and the top's timing views at SS and FF and the power figures above.

Parasitics of the hierarchy
---------------------------

Read flat, the block is the partition's netlist, then the top's, linked at ``rre_top`` or at the chip's top, with the cells of one corner and the memories' typical views. The top's parasitics are read for the block's instance, and the partition's once for each partition instance:

::

    read_verilog rre_host.v
    read_verilog rre_top.v
    link_design <chip top>
    read_spef -path <block instance> rre_top_SS.spef
    foreach host {0 1 2 3 4 5 6 7} {
        read_spef -path <block instance>/u_host$host rre_host_SS.spef
    }

scripts/flat_timing.tcl does the same with ``rre_top`` as the top. Below a chip, the project's timer annotates each port net of the block only up to the block's pin and times a chip load on that net as if it stood at the block's last cell, so the wire from that cell to the pin is lost (119 ps at SS with 10 fF on ``ch2_req_entry[2]``, run top-14). Port paths are therefore timed on the views or with the block as the top, and the chip's own parasitics must carry its side of each port net.

Open items
----------

The partition is signed off (host-26) and the top is not (top-41). These items are open on the closing run's layouts, as signoff/pending and the README list them:

- With all hosts busy and a memory round trip of 8 cycles per reorder entry (384 cycles, counted at the channel port), no host takes more than 10.0 cycles a line for any start of the hosts, a bound, and the worst of the line rate test's cases takes 8.63, against the goal of 8.0; one line per eight cycles held for every host in every case run up to 349 cycles (Interface specification, section Latency and throughput). The sign-off's sustained workload, whose hosts all read from line 0, gives 8.33. This is the only sign-off item of the top that does not pass (SIGNOFF OPEN).
- Hold at FF keeps +4.8 ps in the top's sign-off on a scan link in the spine, and the views check fails at one input by 2.2 ps over its tolerance (see Timing views).
- The block has 411,170 cell instances after layout, without decap and fill, against the specification's estimate of 192,000 cells.
