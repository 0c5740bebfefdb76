Floorplan check of the top
==========================

``make check-floorplan-top`` holds the placed top (``build/top/place.def``) and the flow's settings
to the floorplan and scan targets: the 3:1 outline, the notch of a quarter of the width and 40% of
the height with no cell, row, supply shape or pin in it, the partitions' orientation (south row
R0, north row MX), order and alignment, channels of at most 12 um, the pin sides, signals on M1 to
M7 with supplies on M8 and M9, and the top's eight chains, traced from ``scan_in`` to
``scan_out``. It exits 1 on any miss.

Cause
-----

The first run on the top-6 placement failed on the supply pins. The grid's M9 pins of ``VDD`` and
``VSS`` were judged by the bounding box of all their shapes, which spans the notch, and as signal
pins above M7:

::

    FAIL  no pin in the notch VDD VSS
    FAIL  no pin above M7 VDD VDD VDD VDD VDD
    floorplan check: 2 failed

Fix
---

Pins are judged shape by shape, and the layer rule counts signal pins only. The check then passed
with 75 items on top-6. On a copy of that DEF with ``u_host1`` turned to R0, and with the routing
layers set to M1-M8, it failed as it must:

::

    FAIL  routing layers M1-M8 are M1-M7
    FAIL  u_host1 in the north row is R0
    floorplan check: 2 failed

A missing DEF ends with ``FAIL  cannot read the design`` and exit 1.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - top-6 placement, first version of the check
     - 2 failed (supply pins)
   * - top-6 placement
     - passed
   * - top-6 with ``u_host1`` in R0, layers M1-M8
     - 2 failed, exit 1
   * - no DEF
     - failed, exit 1

Not checked
-----------

The placed DEF holds no signal wires, so the layer rule for signals has effect only on a routed
DEF. The check reads the flow's settings from the environment that make gives it.
