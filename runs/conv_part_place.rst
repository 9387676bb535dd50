conv_part placed at 909 ps
==========================

Run P1 took conv_part at C = 12 from synthesis through floorplan, scan
flop swap, power grid, timing-driven global placement, port buffering,
repair_design, setup repair and detailed placement (make place-part, four
threads). The core is 155.52 um square, with the line buffer and the tap
memories on the west edge, the weight memory on the south-east and the
register files on the east edge, each flush with the core boundary.

.. image:: conv_part_place.png

Timing in the functional mode at SS, scan_en held at 0 (OpenSTA on
build/conv_part/place.odb, estimated placement parasitics)::

   worst slack max -26.68
   tns max -619.95
   worst slack min 13.34

The flow's own report at the end of placement reads -31 ps, because it
leaves scan_en free so that shift paths get hold repair, and then times the
scan enable's fan-out tree against the 455 ps functional input budget.

The worst path starts at a decode register, crosses a buffer tree of about
300 ps that fans a select out to several hundred loads, and ends in a
six-level mux into a window register. 43 endpoints fail, all within 27 ps,
among them wd_in pins of the line buffer. The limit for this stage is 45 ps
(5% of the period), so the run meets it.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (MB)
   * - synthesis
     - 42
     - 771
   * - global placement
     - 361
     - 934
   * - placement and repair
     - 107
     - 913

Run P2 is the same flow after setup repair was given the whole TNS
(place.tcl), on the RTL of the same partition. It closes the stage::

   worst slack max 1.88
   tns max 0.00
   worst slack min 11.49

The picture above is of P2. In P1, utilisation was 55.1% of the core with macros (49.4% of the area the macros
leave), against the plan's 53% start. Cell mix: 83.3% RVT, 15.7% LVT, 0.9%
SLVT. Not checked yet: routing congestion, the clock tree, and hold after
the tree.
