RTL against netlist, register names of the arrays
=================================================

After ``-nofsm`` (record S1), 148 registers still differed from the RTL, all
of them in the delay line, the raw-sample delay and the correlator's rotated
products and sums. Their logic was correct; their names were not.

yosys-slang reads every unpacked array (``stage``, ``raw_delay``,
``rotated_i``, ``sum1_i`` and the estimator's and CORDIC's pipeline arrays) as
a memory. The memory passes in ``synth -run :fine`` then join the write ports
of neighbouring words and widen the memory to match, so ``stage`` (373 words
of 12 bits) became three words of 1536 bits and ``raw_delay`` (12 words of 16
bits) three words of 64 bits. ``memory_map`` names each flip-flop after the
wide word and its bit, and the netlist held ``u_delay_line.stage[1][0]`` for
the RTL's ``stage[128][0]``. The check reads the RTL with the words as
written, so it paired ``stage[1]`` and ``stage[2]`` of the netlist with the
wrong registers, found no partner for bits such as ``stage[0][100]``, and
could not sort out the shift registers by structure, because every stage looks
alike. Arrays whose words have distinct logic (the CORDIC's ``y``, the
divider's ``divide_remainder``) were renamed in the same way but did not show
up among the differences.

The fix maps every array to flip-flops word by word in the canonicalize step
of ORFS, before the memory passes can merge words. ``flow/config.mk`` names
``flow/synth_names.tcl`` as ``SYNTH_CANONICALIZE_TCL``, and that script runs
``memory_collect`` and ``memory_map``. The flip-flops now carry the RTL's
names (``u_delay_line.stage[128][0]``, ``u_diff_product.raw_delay[5][3]``,
``u_correlator.rotated_i[31][5]``).

The check was run on the floorplan database of a scratch synthesis with these
settings::

    PASS  rtl          7 of 7 items passed, 1650 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 4 of 44750 compare points rest on 20000 random cycles (u_plan_gate.fifo_carrier[11], u_plan_gate.fifo_carrier[15], u_plan_gate.fifo_carrier[7] and 1 more)

Its items report 14758 of 14762 registers, 14734 of 14734 resets and sets,
407 of 407 macro inputs and 113 of 113 outputs proved equal, and no
difference in 64 random runs of 20,000 cycles.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Registers that differ
     - Resets that differ
     - Macro inputs that differ
     - Undecided points
   * - flow (``-noabc``)
     - 1799 of 14172
     - 1
     - 96 of 407
     - not counted
   * - ``-noabc -nofsm``
     - 148 of 14683
     - 0
     - 0
     - 163
   * - ``-noabc -nofsm``, arrays mapped word by word
     - 0 of 14762
     - 0
     - 0
     - 4

The four undecided points are plan gate registers, which the random runs
cover as the check allows.

The new netlist has 59,384 cells against 59,197 with ``-nofsm`` alone and
59,027 before. The flip-flops are the same in number and kind (8588
``dfxtp``, 4154 ``edfxtp``, 1796 ``dfrtp``, 16 ``dfstp``), and the sequential
area is unchanged. Only the logic between them differs by 0.3%, because ABC
starts from a different structure. Synthesis takes 4.6 minutes instead of 1.7
and needs 3.7 GB instead of 0.7 GB, since the early ``memory_map`` writes out
every write-port compare before optimization removes it.

Not checked: the new netlist has not been placed or timed with parasitics.
Unplaced and unbuffered, its worst ``clk`` path at ss is about 2 ns shorter than
that of the ``-nofsm`` netlist, which says no more than that the structure
did not get worse. The check compared the synthesized netlist on a
floorplan database, not the final layout.
