P3 to P5: desc_ready against the queue level
============================================

Every failing endpoint of P3 started at the ``desc_ready`` input and ended at
the output queue's level counter::

    clk WNS -0.788 ns TNS -1.755 ns failing 3
      -0.788  desc_ready -> u_output_queue.queue_level[6]
      -0.767  desc_ready -> u_output_queue.queue_level[7]
      -0.199  desc_ready -> u_output_queue.queue_level[5]

``desc_ready`` arrives 6.0 ns after the clock (the lanes' budget), which leaves
about 5.4 ns after the scan flop's 0.72 ns setup. The path then took two
buffers across the east channel, the pop term and an 8-bit ripple of
increment and decrement (about 4.5 ns). The same endpoints failed at N = 8 in
P2, by 1.32 ns.

The first fix (P4) formed level + 1 and level - 1 ahead of the pop and let the
pop choose between them. Synthesis merged the two back into one adder whose
operand the pop selects, so the path kept its ripple, and a weak input buffer
(``buf_1`` driving 73 fF with a 1.3 ns slew) made it worse::

    clk WNS -1.227 ns TNS -2.367 ns failing 4
      -1.227  desc_ready -> u_output_queue.queue_level[7]

The second fix (P5) counts pushes and pops in two registers and forms the
level as their difference. A pop now only enables its own counter, so
``desc_ready`` reaches a flop enable through two gates, and the level, the
full flag and ``QUEUE_LEVEL`` come from registers alone.

.. list-table::
   :header-rows: 1

   * - Run
     - clk WNS (ns)
     - clk TNS (ns)
     - failing endpoints
   * - P3
     - -0.788
     - -1.755
     - 3
   * - P4
     - -1.227
     - -2.367
     - 4
   * - P5
     - +0.529
     - 0.000
     - 0

The input buffer's size is left to the repair after the clock tree, which
has not been run.
