Routing and the GDS
===================

Run: ``make route gds`` at commit c578eaa.

Global routing with the layer adjustments of 0.65 on Metal2, 0.5 on Metal3
and 0.15 above found 972 gcell edges over the adjusted capacity, none over its
real track count. The hot spots were the register file's west half and the
strip east of SB, where lane 3's products pass the macro's obstruction. The
routed wires cost hold 0.6 ns at the SRAM data inputs, which 150 more hold
buffers mended. No antenna violation was found before detailed routing.

Detailed routing, with plain fill cells placed first (no decap cells, which
break Metal1 rules on this kit), went from 29,741 violations after the first
pass to none. The router added 309 antenna jumpers and 2 diodes.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Router violations
   * - global route
     - +0.55
     - 0
     - +0.10
     - 0 real
     -
   * - detailed route, extracted
     - +0.53
     - 0
     - +0.03
     -
     - 0

The first DEF could not be read by the sign-off, which reads it with the
flow platform's technology LEF, whose generated via rules have other names
than the kit's. The flow now reads the platform's LEFs (the kit's only for the
256x32 SRAM, which the platform lacks), and the GDS is streamed from the same.
