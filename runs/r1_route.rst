Routing, run R1
===============

Run R1 took the placed design of run P6 through the clock tree (C5), repair,
global and detailed routing, fill and GDS with the stages of commit 2ed1ca4.

Global routing
--------------

Global routing on met1 to met4 ended with no overflow and 18% of the
resources used, so the layer adjustments leave ample room::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            549837        127380           23.17%             0 /  0 /  0
    met2            620175        129617           20.90%             0 /  0 /  0
    met3            578195        103934           17.98%             0 /  0 /  0
    met4            380663         26046            6.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3886908 um

With routed parasitics the worst setup slack fell to -1.39 ns before repair.
Repair resized 14 cells and inserted 46 buffers, which left setup at
+0.09 ns and hold at +0.04 ns (flow figures, both corners loaded). Antenna
repair at global route went from 839 violations through jumpers and diodes to
one net.

Detailed routing
----------------

The first detailed route took about 60 minutes on 8 threads and went from
37,285 markers after the first pass to 8 after the twelfth, and stayed
between 6 and 10 until the last iteration. Three antenna rounds followed (41, 5 and 3 nets; 162, 19 and
8 diodes), each costing about 18 minutes, most of it pin access. The stage
ended with 14 markers and 5 antenna nets.

All 14 markers lie at four places where a core met4 strap ends at an SRAM's
port-0 edge within 0.3 um of a met4 pin of the SRAM::

    violation type: Short
        srcs: net:VGND net:net6509
        bbox = (1759.8500, 449.9000) - (1759.9000, 450.6500) on Layer met4
      VGND strap 1759.85 449.90 1761.45 1364.48
      pin u_hist3.u_macro/din0[1] 1759.56 448.24 1759.94 449.30

Such a pin can only be reached by a wire that comes over the strap's end, so
no router iteration can clear it. The fix is to end the core straps a few
microns short of the macro edges wherever a pin lies that close.

A first attempt did this as an ECO stage on the routed database: it shortened
the 45 straps that end at a macro edge within 0.3 um of a met4 pin, by 4 um,
and ran the router again. The router stopped with DRT-1231 (no access point
on the reset pins of three flip-flops, four such pins in the design), once
with antenna diodes added in the same stage and once without. Those pins were
connected in R1 itself, so the error comes from rerouting the large reset
nets in a new session. The stage is not part of the flow, and R1's database
is the one signed off. The next attempt is to shorten the straps in the power
grid stage, before placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Global route with repair and antennas
     - 20 min
     - no overflow, 3,886,908 um, setup +0.09 ns, hold +0.04 ns
   * - Detailed route with three antenna rounds
     - 108 min
     - 14 markers (met4 shorts at four strap ends), 5 antenna nets
   * - Fill, DEF, netlist, GDS
     - 2 min
     - 311,383 fill cells, all LEF cells matched in the GDS
