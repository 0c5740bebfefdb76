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

On the top-10 placement the chain rule lost chain 53 after 643 flops, where the repair had put a
``CKINVDCx20`` between a flop and the next scan input, and counted 11,258 of the 12,120 flops. The
trace now follows clock inverters too, and the check passes on the top-10 placement. It also
passes on the routed top-10 DEF, where it reads the signal wires from the DEF's ``NETS`` section,
and fails on a copy in which one segment of net ``_06198_`` was moved from M7 to M8:

::

    FAIL  no signal wire above M7 _06198_
    floorplan check: 1 failed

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
   * - top-10 placement, chain trace through buffers and inverters only
     - 2 failed (chain 53)
   * - top-10 placement and routed DEF
     - passed
   * - top-10 routed, one signal segment moved to M8
     - 1 failed, exit 1
   * - top-17 placement, notch snapped down (122.85 um high)
     - passed
   * - top-17 placement with the outline's notch at its former 184.41 um (122.58 um high)
     - 1 failed (notch height under 40%), exit 2 from make

The notch rule first required the notch to be a quarter of the width and 40% of the height within
a site or a row either way, and passed the notch of top-14, 0.22 um short of 40% of the height. It
now requires at least those shares, each exceeded by less than a site or a row.

Not checked
-----------

``make check-floorplan-top`` reads the placed DEF, which holds no signal wires, so the layer rule
for signals has effect only when the check is given the routed DEF. The check reads the flow's
settings from the environment that make gives it.
