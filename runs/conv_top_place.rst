conv_top placed at 909 ps
=========================

Run P3 took conv_top from synthesis through floorplan, scan flop swap,
power grid, global placement and repair (make place-top, four threads),
with the eight copies of the P2 partition as blocks from its abstract and
SS, TT and FF timing views, each view written in a session of its own.
The die is 670.08 by 335.04 um, the partitions stand 11.66 um apart, and the
north row is mirrored so every pin edge faces the central spine channel.

.. image:: conv_top_place.png

Functional mode at SS, scan_en held at 0::

   worst slack max 8.24
   tns max 0.00
   worst slack min 8.21

An earlier top placement, made before the repair settings of P2, read
-98 ps into the intake's
slot mask, from the weight packet's set through the frame-start guard, and
-73 ps into the checker's tile entries. The guard was then registered and
the first failing channel found in the checker's input register.

Cells: 25,357 of the top's own (5,758 scan flops, 69 clock gates), 4,332
um2, all in the channels and margins, 73.0% RVT, 26.9% LVT, 0.1% SLVT.
The scan enable's tree is timed here only in the shift mode; with it free
in the functional mode the flow reads -1,316 ps, because each partition's
timing view asks for scan_en 395 ps before the clock.

Run E1 is ``signoff run --early`` on the P1 partition database and on the
top's synthesised netlist: lock, sdc, constrained, exceptions and the tap
rule passed at both levels. Not checked yet: the clock tree, routing, the
spine's wire delay after routing, and hold after the tree.
