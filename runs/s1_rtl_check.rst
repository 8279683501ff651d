RTL against netlist, sign-off check rtl
=======================================

The sign-off check ``rtl`` compares the final netlist with the RTL register
by register. On the repaired clock-tree database of run R1 (stage
``4_2_repair``) it failed, while ``equiv`` (final netlist against the
synthesized one) and ``gatesim`` (all 12 bench runs on both netlists, from
three random starts and from all ones, 24 of 24) passed::

    FAIL  rtl          3 of 6 items passed, 2508 s
      fail registers: 1799 of 14172 registers' next states differ from the RTL
      fail resets: 1 of 14147 registers' resets and sets differ from the RTL: u_estimator.job_state[0]
      fail macros: 96 of 407 macro inputs differ from the RTL: u_hist3.u_macro/din0[0], ...
      note: 662 registers of the RTL have no partner
      note: 486 registers of the final netlist have no partner

Yosys re-encodes the estimator's job state machine: the RTL's three state
bits become six in the netlist, one of them with another reset value. Most
registers that differ are estimator registers whose enables decode that
state, and the history write data that depends on them.

A scratch synthesis with ``SYNTH_ARGS = -noabc -nofsm`` (state machines kept
as written, everything else as in ``flow/config.mk``) was compared in the same
way, on its floorplan database:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Registers that differ
     - Resets that differ
     - Macro inputs that differ
     - Unpartnered, RTL / netlist
   * - flow (``-noabc``)
     - 1799 of 14172
     - 1
     - 96 of 407
     - 662 / 486
   * - scratch (``-noabc -nofsm``)
     - 148 of 14683
     - 0
     - 0
     - 80 / 256

The remaining differences lie in the first two delay-line stages and in the
correlator's rotated products and first sums of tap group 1, where the RTL
registers ``u_diff_product.raw_delay[*][15]`` and the netlist registers
``u_correlator.rotated_i[0][*]`` find no partner, so flat synthesis has
merged equal registers there. That part is not yet understood. 163 further
points (plan gate result words) are undecided and rest on the check's random
runs, as the check allows.

The flow still synthesizes with state-machine recoding, because changing it
means a new synthesis and a new pass through the whole flow; the check stays
in ``signoff/pending``. The next pass takes ``-nofsm``.
