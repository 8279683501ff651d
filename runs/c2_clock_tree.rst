Clock trees, runs C6 to C12
===========================

``flow/cts.tcl`` builds both clock trees itself and no longer calls the tree
builder. Each clock has five cells between its port and a register: a root
buffer beside the pin, a center buffer in the middle of the register band, a
branch, a tap (or a copy of a clock gate) and a leaf buffer. Every sink is
found by query on the clock port nets, so a new synthesis needs no edits.
The runs below started from run R1's placed database (``3_4_place``) and were
measured by ``scripts/clock_report.tcl`` with placement parasitics
(``estimate_parasitics -placement``) over every register, latch, clock gate
and SRAM clock pin. None of these figures comes from extracted parasitics.

Floor and sinks
---------------

The die is 2892 by 1815 um. Both clock pins sit on the south edge at
x = 1591 um (clk) and 1589 um (axi_clk), in the channel between the two
southern SRAMs. That channel has no free rows, so a root buffer placed at
the pin is legalized just above the SRAM row at y = 481 um, 0.48 mm of wire
from the pin. Of the registers, 99% lie between y = 500 and 1400 um, across
the full width, between the SRAM rows. The clk sinks lean west, so their
centroid is at (913, 937) um. The axi_clk registers sit in the north-west
around (670, 1250) um.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks on the port
     - Behind a clock gate
     - Leaf sinks in all
   * - clk
     - 8,747 (one lockup latch and seven SRAM clk0 pins among them)
     - 4,476 (``u_delay_line.u_line_gate``), 378 (``u_threshold.u_metric_gate``), 192 (``u_diff_product.u_raw_gate``)
     - 13,793
   * - axi_clk
     - 775
     - none
     - 775

Stage budget
------------

The limits are 3.5 ns of insertion delay and 0.6 ns of skew at ss_100C_1v60,
0.6 ns of transition on clock nets at every corner, and 150 ps at the clock
pins at typical. The last one sizes the leaves. A clkbuf_16 reaches 150 ps
at tt with about 135 fF, so a leaf can carry about 20 registers with their
wire (65 to 100 fF), and clk needs about 700 leaves. An sdlclkp_4 reaches
150 ps at tt with only 45 fF, about six registers.

Above the leaves, wire dominates every load. The Liberty tables at ss (input
slew 0.15 ns) give these delays:

.. list-table::
   :header-rows: 1

   * - Load (fF)
     - clkbuf_8 (ns)
     - clkbuf_16 (ns)
     - buf_16 (ns)
   * - 100
     - 0.426
     - 0.353
     - 0.299
   * - 200
     - 0.608
     - 0.461
     - 0.403
   * - 300
     - 0.788
     - 0.564
     - 0.506
   * - 400
     - 0.967
     - 0.667
     - 0.608

At an input slew of 0.5 ns, which the upper levels of a tree see, each
figure grows by about 0.15 ns for clkbuf_16 and 0.12 ns for buf_16. The 0.6 ns slew
limit stops a clkbuf_16 or buf_16 near 0.4 pF. Each leaf buffer costs its
driver about 25 fF (7.5 fF of pin and 80 um of wire), so a tap can drive 12
leaves. About 100 taps and gate copies then need 17 branches of six, and 17
branches need four center buffers, which a root buffer feeds over the trunk.
The measured stages of the first run (C6, all clkbuf_16, placement
parasitics, 5% late derate) were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (pF)
     - Delay (ns)
   * - clk port (buf_4 drive)
     - 0.091
     - 0.291
   * - root, trunk of 1.2 mm
     - 0.270
     - 0.597
   * - center, six branches
     - 0.455
     - 0.803
   * - branch, eight taps
     - 0.347
     - 0.836
   * - tap, 13 leaves
     - 0.219
     - 0.619
   * - leaf, 20 registers
     - 0.065
     - 0.383

That makes 3.5 ns. The budget is the port (0.3 ns), four levels at 0.3 pF
(0.6 to 0.7 ns each with buf_16) and the leaf (0.4 to 0.45 ns), or about
3.3 ns with the late derate and 3.2 ns at the mean of early and late. That
leaves about 0.3 ns for the spread above the mean. A sixth level costs
another 0.6 ns, so five cells after the port are the most that fit, and each
level must stay near 0.3 pF. The former tree (C5) used nine stages of 0.40
to 0.65 ns.

Structure
---------

The leaves come first. The sinks of each port net, and separately those of
each clock gate, are cut into groups of equal weight by halving the longer
side of their bounding box, and any group wider than 200 um (half
perimeter) is halved again. An SRAM clock pin weighs as much as eight
registers. Each group gets a clkbuf_16 at its centroid. The same cut then
groups leaves under taps (12 each), taps under branches (six each) and
branches under the center buffers (four for clk, one for axi_clk). The
center buffers stand side by side at the centroid of the branches, and the
root buffer at the pin drives them over the trunk. The trunk and the center
nets carry the non-default rule ``clock_trunk`` (0.6 um wide, 0.6 um apart
on met3 and met4). The tap, branch, center and root cells start as buf_16.

A clock gate is moved into its first group of four leaves and copied once
for each further group, each copy on the same enable nets. A copy takes the
place of a tap, so a gated register has the same five cells above it as any
other. The delay line's gate becomes 56 copies, the metric gate five and the
raw gate three. The copies leave the enable nets with up to 56 loads and 10
ns of slew, which ``repair_design`` in ``flow/cts_repair.tcl`` buffers.

Last, every level is balanced from the top down. Each early driver steps
down its ladder (buf_16, buf_12, buf_8, buf_6; clkbuf_16, clkbuf_8,
clkbuf_4; sdlclkp_4, sdlclkp_2) while its output stays before the level's latest
output and its ss slew stays under 0.5 ns (0.17 ns at the leaves, for the
tt limit). Parasitics are estimated again after each pass, because
``swapMaster`` leaves the resized cell's nets without wire until then.

Runs
----

C6 was the structure above with clkbuf_16 throughout, two center buffers,
taps of 14 and branches of eight. Its center and branch levels carried 0.35
to 0.46 pF and reached 0.69 ns of slew. C7 used buf_16 above the leaves,
four centers, taps of 12 and branches of six. C8 added the balancing, but
timed with the lost wire. C9 repeated it with parasitics estimated again
after each pass, and its figures equal C8's. The tt check of C9 found 45
clock pins over 150 ps (up to 205 ps), on leaves that spanned outlying
registers and on SRAM leaves. C10 split wide groups, weighted SRAM pins
more and lowered the leaf slew margin. C11 put the clock gates at the leaves
instead, one copy for every seven gated registers, as a gate drives its
registers directly. C12 is C10 with clkbuf_4 added to the leaf ladder, so
that the small leaves from the split groups can be slowed further.

.. list-table::
   :header-rows: 1

   * - Run
     - clk ss insertion / skew (ns)
     - clk ff insertion / skew (ns)
     - axi_clk ss insertion / skew (ns)
     - axi_clk ff insertion / skew (ns)
     - Worst tt clock-pin slew (ps)
     - Tree cells (buffers, gates)
   * - C5 (R1)
     - 4.116 / 0.488
     - not recorded
     - 3.121 / 0.234
     - not recorded
     - not measured
     - not counted, 3
   * - C6
     - 3.948 / 0.870
     - 1.605 / 0.395
     - 3.057 / 0.238
     - 1.250 / 0.105
     - not measured
     - 784, 64
   * - C7
     - 3.337 / 0.612
     - 1.346 / 0.294
     - 2.858 / 0.296
     - 1.154 / 0.129
     - not measured
     - 797, 64
   * - C8
     - 3.362 / 0.492
     - 1.346 / 0.257
     - 2.849 / 0.154
     - 1.135 / 0.089
     - not measured
     - 797, 64
   * - C9
     - 3.362 / 0.492
     - 1.346 / 0.257
     - 2.842 / 0.148
     - 1.132 / 0.086
     - 205
     - 797, 64
   * - C10
     - 3.359 / 0.449
     - 1.309 / 0.199
     - 3.000 / 0.294
     - 1.177 / 0.121
     - 141
     - 841, 64
   * - C11
     - 3.461 / 0.588
     - 1.348 / 0.263
     - 3.000 / 0.294
     - 1.177 / 0.121
     - 140
     - 648, 722
   * - C12
     - 3.359 / 0.431
     - 1.309 / 0.192
     - 3.000 / 0.271
     - 1.177 / 0.112
     - 141
     - 841, 64

C12 is the flow's tree. Its mean clk arrival at ss is 3.186 ns and
axi_clk's is 2.906 ns, 0.28 ns apart. Across both clocks the leaves span
2.729 to 3.359 ns. C12 has the same latest arrival as C10, whose latest clk
register lies behind a copy of the raw gate::

     0.343    0.343 ^ clk (in)
     0.618    0.961 ^ clk_root/X (sky130_fd_sc_hd__buf_16)
     0.672    1.633 ^ clk_center_0/X (sky130_fd_sc_hd__buf_16)
     0.694    2.326 ^ clk_branch_0/X (sky130_fd_sc_hd__buf_6)
     0.751    3.077 ^ u_diff_product.u_raw_gate.u_cell_1/GCLK (sky130_fd_sc_hd__sdlclkp_2)
     0.448    3.526 ^ u_diff_product.u_raw_gate.u_cell_leaf_2/X (sky130_fd_sc_hd__clkbuf_16)

C11 was dropped. It was 0.1 ns later with 0.14 ns more skew, needed 722
gate copies, and left one enable net with 640 loads.

The script in place reproduces C12 exactly (the saved database is identical
byte for byte) in about twelve minutes on four threads, most of it in the
balancing. ``scripts/clock_image.py`` draws the tree of ``4_1_cts`` (or of
``IMAGE_DB``) with one colour for each level.

No clock net broke the 0.6 ns slew limit at ss or ff in C10
(``report_check_types -max_slew``). The tt slews were read in a separate
session with the typical Liberty only, since ``clock_report.tcl`` loads the
slow and fast corners.

Repair, global routing and extracted figures
--------------------------------------------

``flow/cts_repair.tcl`` ran on C10 and on C12 without GRT-0183 or
ODB-0445. ``repair_design`` buffered the enable nets of the gate copies
(eight buffers, five resized cells), setup needed no repair, and 21 (C10)
or 23 (C12) hold buffers went in. The tree is unchanged by repair, and its
figures after repair equal those before. After repair of C12, no net breaks
a slew or capacitance limit at ss or ff. ``flow/global_route.tcl`` then ran
through routing, repair and antenna repair on C10's repaired database, again
without either error, so the non-default rule on the trunk and center nets
can stay.

.. list-table::
   :header-rows: 1

   * - C10, after
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Notes
   * - ``4_2_repair``
     - +0.33
     - +0.04
     - 21 hold buffers (C12: the same slacks, 23)
   * - ``5_1_grt``
     - -0.08
     - +0.04
     - 39 buffers from ``repair_design``, 2,383 diodes

With global-routing parasitics on ``5_1_grt`` the tree measures as follows
(``clock_report.tcl`` with ``estimate_parasitics -global_routing`` in place
of the placement estimate, in a scratch copy):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss insertion / skew (ns)
     - ss mean (ns)
     - ff insertion / skew (ns)
   * - clk
     - 3.204 / 0.465
     - 3.019
     - 1.239 / 0.203
   * - axi_clk
     - 2.850 / 0.346
     - 2.742
     - 1.112 / 0.142

Placement parasitics overstate a tree. On run R1's routed database (tree
C5), ``clock_report.tcl`` gives these figures:

.. list-table::
   :header-rows: 1

   * - R1, ``6_final``
     - clk ss insertion / skew (ns)
     - clk ff insertion / skew (ns)
     - axi_clk ss insertion / skew (ns)
     - axi_clk ff insertion / skew (ns)
   * - Placement parasitics
     - 4.127 / 0.487
     - 1.652 / 0.193
     - 3.127 / 0.234
     - 1.255 / 0.091
   * - R1's sign-off SPEF, one for each corner
     - 3.592 / 0.490
     - 1.344 / 0.164
     - 2.643 / 0.290
     - 0.992 / 0.098

The figures for the base closure must come from the same measurement on
the routed C10 tree, which has not been run. To take it, point ``SPEF`` at
the sign-off run's ``parasitics`` folder::

    CHECK_DB=build/kutno_uwd/6_final.odb SPEF=build/signoff/kutno_uwd/parasitics \
        openroad -no_init -exit scripts/clock_report.tcl

Run C13: center buffers spread along the band
---------------------------------------------

On run R2's routed database, with the extraction that its post-route stage
wrote (kit's maximum RC rules), the clk tree of C12 measured 2.907 ns of
insertion and 0.769 ns of skew at ss (``runs/r2_route.rst``). All late
registers hang under ``clk_center_3``, one of the four center buffers that
stood side by side at the centroid of all branches (x = 913 um). It drove
the three east branches at x = 1645 to 2346 um over 1.4 mm of wire: its
output reached 1.159 ns with 0.581 ns of slew on the extracted wires,
against 1.01 to 1.04 ns and about 0.3 ns for the other three.

C13 puts each center buffer at the centroid of its own branches, so that
every center net spans one part of the band and only the trunk crosses it.
A single root would then drive some 2.5 mm of trunk (0.561 pF, 0.851 ns of
slew at ss on placement estimates), so each pair of center buffers, taken
west to east, gets its own root buffer beside the pin. The level count is
unchanged. On run R2's placed database (``3_4_place``) it gives, on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - clk ss insertion / skew (ns)
     - clk ff insertion / skew (ns)
     - axi_clk ss insertion / skew (ns)
     - mean gap at ss (ns)
     - Root outputs at ss, arrival / slew (ns)
   * - C12 (R2)
     - 3.225 / 0.588
     - not recorded
     - 2.710 / 0.161
     - 0.281
     - one clk root
   * - C13, one root
     - 3.293 / 0.422
     - 1.262 / 0.168
     - 2.710 / 0.161
     - 0.431
     - 0.796 / 0.851
   * - C13, a root for each pair
     - 3.161 / 0.468
     - 1.219 / 0.196
     - 2.714 / 0.161
     - 0.297
     - 0.817 / 0.749 (west), 0.715 / 0.586 (east)

Placement estimates overstate these wires. On R2's routed database the
output arrivals of all 916 tree cells were compared between its extraction
and ``estimate_parasitics -placement`` with the platform's clock wire
(met3 values): the estimate is 0.426 ns late on average, with a spread of
only 0.047 ns (worst 0.548 ns). Lower wire values for the clock nets moved
the mean toward zero but widened the spread (0.073 to 0.109 ns), so the
balancing keeps the platform's values, whose error is nearly a constant
offset. The same comparison puts R2's axi_clk root at 0.413 ns of slew
extracted against about 0.69 ns estimated, so the 0.749 ns estimate of the
west root is expected well under the 0.6 ns limit once extracted. C13 is the
tree of run R3.

On R3's routed database (the hand-off SPEF of each corner, ``make measure``)
the root outputs read 0.430 ns (``clk_root_0``), 0.448 ns (``clk_root_1``)
and 0.420 ns (``axi_clk_root``) of slew at ss. clk reaches its registers at
2.284 to 2.827 ns (0.542 ns of skew) and its SRAM clock pins at 2.510 to
3.034 ns, so over all its sinks the insertion is 3.034 ns and the skew
0.750 ns, over the 0.6 ns limit. axi_clk gives 2.431 ns and 0.167 ns, and the
means lie 0.224 ns apart. The SRAM pins are late because the resize stage had
put a ``buf_2`` behind each of them (``runs/r3_route.rst``); the tree itself
keeps the registers within 0.542 ns.

Open points
-----------

The sign-off checks equiv and rtl passed on run R3's databases with this
tree, so the gate copies are proven as enables (``runs/r3_route.rst``).
Detailed routing and extraction of the C10 tree were not run. The 0.08 ns
setup miss at ``5_1_grt`` was not examined.
