P1: port-1 tie cells of a corner macro
======================================

The first run on the full design stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  u_hist1.u_macro_7823
    [INFO DPL-0035]  u_hist1.u_macro_7822
    [INFO DPL-0035]  u_hist1.u_macro_7831
    [INFO DPL-0035]  u_hist1.u_macro_8269
    [ERROR DPL-0036] Detailed placement failed.

The four cells are the tie cells that hold port 1 of ``u_hist1`` off
(``csb1`` high, ``clk1`` low). Synthesis places them next to the pins, which
lie on the macro's top and right edges. ``u_hist1`` sits in the north-east
corner, and the rows in its tie-off margin are cut by the macro halo, so the
nearest free rows were further away than the legalizer's default search.

The fix in ``flow/detail_place.tcl`` lets the legalizer move a cell up to
800 um by 500 um. The run after it (P2) placed every cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells not legalized
   * - P1
     - 4
   * - P2
     - 0

Not settled: the tie cells now sit several hundred microns from the pins they
hold, so the tie nets are long. A tie cell placed by script beside each macro,
in the channel, would be shorter. Routing has not been run, so whether these
nets route cleanly is not known.
