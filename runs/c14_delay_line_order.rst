Delay line in stage order, runs C14 to C16
==========================================

The tree script (``flow/cts.tcl``) had a proc that was meant to hang the delay
line's flops on leaves in stage order, so that a stage and the stage that it
feeds share a leaf net and their hold check sees little skew. Its pattern,
``\.stage\[(\d+)\]\[(\d+)\]``, was matched against the database's names, which
escape the brackets (``u_delay_line.stage\[303\]\[3\]$_DFF_P_``). It never
matched, so every gate, the delay line's included, was clustered by place in
every layout so far, and the README's sentence that the delay line was clocked
by stage order was wrong. The proc also sorted by stage and then bit, which
puts ``stage[s][b]`` twelve places from ``stage[s+1][b]``.

The three runs are ``make cts`` on one placement of the A stepping (flow and
RTL of aebc44a, ``3_4_place`` built once), measured after the tree
(``4_1_cts``) and after its repair (``4_2_repair``) with placement parasitics,
func mode, by a measuring script that was not committed, and by
``scripts/clock_report.tcl``. ``delay_line_stage_order_excerpts.txt`` holds the
tree stage's own lines, the measured figures and the worst delay-line hold
path of C15.

* C14: the tree script of aebc44a, clustered by place.
* C15: the pattern matched with the escapes stripped, sinks ordered by bit and
  then stage (commit 4724624).
* C16: as C15, with the gate copies over the leaves grouped by place (not
  committed).

.. list-table::
   :header-rows: 1

   * - Figure
     - C14, by place
     - C15, stage order
     - C16, stage order, copies by place
   * - leaf buffers / gate copies of ``u_line_gate``
     - 225 / 57
     - 450 / 113
     - 450 / 113
   * - stage hops on one leaf net (of 4464)
     - 2643
     - 3848
     - 3848
   * - delay line's worst hold at ff, after the tree
     - +0.027 ns
     - -0.245 ns (411 endpoints under +0.05 ns)
     - -0.128 ns
   * - delay line's worst hold at ff, after repair
     - +0.045 ns
     - +0.040 ns
     - +0.038 ns
   * - hold buffers inserted
     - 39
     - 423
     - 272
   * - design after repair: setup ss / hold ff
     - +0.704 / +0.041 ns
     - +0.942 / +0.040 ns
     - +0.706 / +0.038 ns
   * - clk insertion / skew at ss
     - 3.170 / 0.360 ns
     - 3.638 / 1.152 ns, over 3.5 and 0.6 ns
     - 3.370 / 0.835 ns, over 0.6 ns

Cause. One bit's stages are not placed compactly. A run of 20 stages of one
bit spans a median of 216 um, and 133 of the 228 runs are wider than the
200 um leaf span, so most leaves are split in two and the gate gets twice the
copies. Consecutive leaves then lie far apart, a gate copy drives scattered
loads (one carries 0.245 pF with 0.525 ns slew at ff), and a hop between two
leaves crosses copies whose arrivals differ by up to 0.4 ns. C15's worst
hold path, ``stage[128][7]`` to ``stage[129][7]``, has its capture leaf behind
such a copy, 0.45 ns later than the launch leaf.

Decision. The stage-order proc is removed, which leaves the tree that C14 and
runs R6 to R9 built, and the log line names each gate's clustering. A stage
order could only help with a placement that keeps each bit's chain compact,
which was not tried. No layout was routed with the stage order.
