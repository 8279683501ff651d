Clock trees, runs C1 to C5
==========================

The specification caps insertion delay at 3.5 ns and skew at 0.6 ns on both
clocks at the slow corner. Every run below started from the same placed
database (runs P5 and P6 place identically) and was measured by
``scripts/clock_report.tcl`` with placement parasitics, over every register,
latch and SRAM clock pin of each clock.

C1 used the tree builder with its stock structure (sink clusters of 20 within
60 um). The clock port drove the trunk to the tree's root in the middle of
the die over about 1.2 mm of wire, the SRAMs got a tree of their own, and the
builder balanced that tree to the register tree with chains of up to eleven
delay buffers::

     0.913    0.913 ^ clk (in)
     0.713    1.626 ^ delaybuf_21_clk/X (sky130_fd_sc_hd__clkbuf_16)
     0.366    1.992 ^ delaybuf_22_clk/X (sky130_fd_sc_hd__clkbuf_16)
     0.268    2.260 ^ clkbuf_regs_0_clk/X (sky130_fd_sc_hd__clkbuf_16)
     0.400    2.661 ^ clkbuf_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
     ...
     0.379    4.912 ^ clkbuf_leaf_31_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)

C2 added a clkbuf_16 on each clock port after the build and let the builder
choose its own clusters. A root buffer placed before the build stops the
builder from finding the tree below it, so it goes in afterwards. C3 also
took the SRAM clock pins off the net before the build and hung each on the
nearest leaf buffer of the register tree afterwards, which removed the delay
chains and brought the SRAMs within 0.22 ns of the registers. C4 removed the
register tree's feed buffer, which after C3 drove only the root of the
register tree. C5 upsized the three clock gates from sdlclkp_1 to sdlclkp_4,
because each drives the root of its own subtree. C5 is the flow's tree.

.. list-table::
   :header-rows: 1

   * - Run
     - clk insertion (ns)
     - clk skew (ns)
     - axi_clk insertion (ns)
     - axi_clk skew (ns)
   * - C1
     - 5.40
     - 1.70
     - 3.87
     - 0.60
   * - C2
     - 5.163
     - 1.410
     - 3.126
     - 0.234
   * - C3
     - 4.209
     - 0.380
     - 3.124
     - 0.234
   * - C4
     - 4.184
     - 0.556
     - 3.121
     - 0.234
   * - C5
     - 4.116
     - 0.488
     - 3.121
     - 0.234

The skew limit and axi_clk's insertion limit are met. The clk insertion
delay misses the 3.5 ns limit by about 0.6 ns. At ss_100C_1v60 every
clkbuf_16 stage costs 0.40 to 0.65 ns, and the clk tree needs nine stages
from the port to reach 13,786 registers spread over the 2.9 by 0.9 mm central
band: the port and root buffer (1.1 ns), six branching levels and the leaf
buffer. The 38,000-cell plan assumed about a third fewer registers. The miss
is listed in ``signoff/pending`` with this figure.

Not tried: a hand-built trunk or fishbone with the tree builder run only
below its taps, and cloning the delay line's clock gate by region. Both
change the tree's structure more than the runs above, and the first needs its
own balancing of the gated branches.
