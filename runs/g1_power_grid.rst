Power grid after global routing, run R1
=======================================

From the global-route stage on, every database of run R1 failed
``check_power_grid`` on both rails, and the log named the met1 rails and via
pads south-west of ``u_hist2`` as cut off. The special wiring of
``4_2_repair.odb`` and ``5_1_grt.odb`` is identical box for box (105,480
boxes with their via masters, wire types and directions), and so are the
generated vias, the technology layers, the blockages and the block pins. The
difference lies in the instances that the global-route stage added.

Cause
-----

Repair after global routing inserted ``wire8793`` as a
``sky130_fd_sc_hd__probec_p_8``, the kit's probe buffer, at (1299.96,
481.44) um in the row below ``u_hist2``. The flow's don't-use pattern
``sky130_fd_sc_hd__probe_*`` does not match it, because the name has a ``c``
before the underscore. The probe buffer has its VPWR and VGND pins on met5
only, and its output X on met4 and met5. No wire of the block goes above
met4, so nothing reaches the cell's supply pins.

``check_power_grid`` walks the net from a node on the highest layer that
holds any of its shapes. Once ``global_connect`` has tied the probe's supply
pins, that layer is met5, and the only met5 shape is the probe's own pin.
Every other node then reads as cut off. The warnings stop after 1000 and come
sorted from the lowest layer and the lowest coordinates, so the log showed
only the met1 rails and met2 via pads of the south-west corner, which looked
like a local cut.

A cell that repair inserts has its supply pins on no net until
``global_connect``, which is the step just before ``save_stage``. A check after any
earlier step of the stage therefore reads the grid whole. A check in the
same session after ``global_connect`` fails in the same way as one on the
saved database read again, so the tool reads the database correctly.

The same cell explains the second met4 short and the LVS open. The X pin's
met4 rectangle, (1298.82, 482.21) to (1300.00, 483.39) um, lies on the VPWR
strap at x 1298.47 to 1300.07 um. Its centre is the short that the routing
check reports at (1299.41, 482.80) um, and ``net8782`` is the probe's output
net.

Evidence
--------

A debug run of the check on ``5_1_grt.odb`` gives the start of the walk. The
point lies in the VPWR pin of ``wire8793`` (met5, 1304.32 to 1306.64 um by
480.27 to 482.00 um), and the check leaves 10,000 markers, its limit, where
the log lists 1000 lines::

    [DEBUG PSM-check] Starting at: Node: (1305.4770, 481.1350) on met5
    [ERROR PSM-0069] Check connectivity failed on VPWR.
    markers VPWR / Unconnected shape: 10000

With the chip's met5 straps laid over the block, as
``scripts/check_supply.tcl`` does, the walk starts on a strap and only the
probe is left::

    FAIL wire8793/VPWR (sky130_fd_sc_hd__probec_p_8/VPWR) is drawn only above met4
    [WARNING PSM-0038] Unconnected shape on net VPWR at (1304.320um, 480.270um) - (1306.635um, 482.000um), layer: met5.
    [WARNING PSM-0039] Unconnected instance wire8793/VPWR at location (1305.477um, 481.135um).

.. list-table::
   :header-rows: 1

   * - Database
     - VPWR
     - VGND
   * - ``4_2_repair.odb`` of R1
     - whole
     - whole
   * - ``4_2_repair.odb`` with one ``probec_p_8`` placed, before ``global_connect``
     - whole
     - not run
   * - the same after ``global_connect``, in the session and after ``write_db`` and ``read_db``
     - cut off
     - not run
   * - ``5_1_grt.odb`` of R1
     - cut off
     - cut off
   * - ``5_1_grt.odb`` without its 3,764 antenna diodes
     - cut off
     - not run
   * - ``5_1_grt.odb`` without ``wire8793``
     - whole
     - whole
   * - ``6_final.odb`` with ``wire8793`` as ``buf_8``
     - whole
     - whole

Fix
---

The don't-use pattern in ``open_stage`` (``flow/setup.tcl``) must cover both
probe cells, as the kit's platform configuration does::

    -    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_* */sky130_fd_sc_hd__lpflow_*}]
    +    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

The power grid stage needs no change for this. The databases of R1 from the
global-route stage on keep the probe until that stage is run again.
``scripts/check_supply.tcl`` now fails every supply pin that is drawn only
above met4. It fails on ``5_1_grt.odb`` of R1 with the lines above and passes
on ``4_2_repair.odb``.

IR drop
-------

The ``ir`` check feeds each rail at the points of
``signoff/kutno_uwd.power.toml``, where the chip's met5 straps, at a 180 um
pitch, cross the block's met4 (408 points on VPWR, 353 on VGND). That file is
the one ``scripts/check_supply.tcl`` writes from ``4_2_repair.odb``. The
check adds ``power.macro_mw`` (5 mW) to the power that the typical SRAM views
give each macro on the workload. Each 2 KB macro therefore counts 7.23 mW and
each 1 KB macro 6.54 mW, 48.5 mW in all instead of 35 mW, so the figures are
on the safe side.

On ``4_2_repair.odb`` the check stops with ``extraction found no routed
net``, because the power figure needs extracted parasitics. It was run on a
scratch copy of R1's ``6_final.odb`` in which ``wire8793`` was swapped to
``sky130_fd_sc_hd__buf_8`` (same pins and size, routing left as it was). The
workload gave 156.9 mW at tt_025C_1v80.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
     - Worst place (um)
   * - VPWR
     - 1.77 mV (0.098%)
     - 3%
     - ``u_outq.u_macro`` (2621.77, 229.85)
   * - VGND
     - 2.15 mV (0.120%)
     - 3%
     - ``u_hist1.u_macro`` (2520.11, 1572.73)

Not checked
-----------

The global-route stage was not run again with the new don't-use list, so the
flow's timing and routing after the fix are not known. The routing, LVS and
antenna checks were not run on the swapped database, and the short and open
at the probe follow from its geometry only. The drop figures come from R1's
routed database with one cell swapped, not from a database of the fixed
flow. If the power grid stage changes the straps, the feed points must be
written again by ``scripts/check_supply.tcl`` and committed with the new
database.
