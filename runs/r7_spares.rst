Run R7: the A stepping with spare cells
=======================================

Run R7 rebuilds the A stepping from synthesis with the spare-cell stage
(``flow/spares.tcl``, commit 8037889) and the tree builder's stage order for
the delay line. It was started by ``make gds`` and ``make full-signoff`` in
this build folder, not from a clean clone. Three stops of the spare stage in
its first hour are part of the record, because each changed the stage:

.. list-table::
   :header-rows: 1

   * - Try
     - Seen
     - Change
   * - 1
     - clusters in squares with no logic, at the core's west edge and in the
       empty east of the band
     - a grid square needs 100 logic cells, decap and end caps not counted
   * - 2
     - the mapping stage, tried on the placed database, found the queue
       level's gates at the push and pop counters near the middle of the band
       (1209, 1176 um), 1.6 mm from the queue's SRAM, where the dense group
       stood
     - the dense group moved to the counters; three clusters added at the
       read address flops in the north-west corner
   * - 3
     - ``ODB-0383``: global_connect passed over the dont_touch spares, so
       they had no supply (found in the global route log)
     - supplies connected before the dont_touch mark

The spare stage's own line::

    spares: 48 clusters, 990 cells (1.58% of 62517 standard cells), nor2 96, a21oi 96, o21ai 96,
    xnor2 96, mux2 96, inv 96, buf 96, diode 144, ff_clk 96, ff_axi_clk 30

Legalization moved the spares by at most 14.2 um (median 2.7 um). The
clk tree took the 96 clk spare flops as free sinks (13,879 registers against
13,783 in R6), and the delay line's 4476 flops hang on 225 leaves in stage
order.

A stall of make
---------------

Where nothing needs repair, the post-route repair copies the routed stage's
file, and the copy kept the older date. make then took the repair as out of
date, and three makes started side by side on this build each ran it again
and read one another's half-written SPEF (``STA-1670``, line 253,601). One of
them finished and its database is the routed stage's (same MD5). The copy is
now dated (commit 810afb8).

Figures
-------

Detailed routing with its antenna rounds took 98 minutes on 8 threads
beside the bench compiles of other work; global placement took 33 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R6 (no spares)
     - R7
   * - clk insertion / skew at ss
     - 2.817 / 0.490 ns
     - 2.777 / 0.482 ns
   * - axi_clk insertion / skew at ss
     - 2.398 / 0.209 ns
     - 2.408 / 0.253 ns
   * - gap between the means; spread over both trees at ss
     - 0.248 ns; 0.629 ns
     - 0.237 ns; 0.623 ns
   * - utilization, routed
     - 47.95%
     - 48.14%
   * - hold buffers
     - 49, 0.07%
     - 39, 0.05%
   * - scan chains; control outputs after reset
     - 8 of 8; 9 of 9
     - 8 of 8; 9 of 9
   * - hand-off SDC in plain OpenSTA, func at ss
     - not written
     - setup +0.572 ns, hold +0.239 ns

The axi_clk skew grew by 44 ps with its 30 spare flops, all in the register
block's strip and within the limit. The clock figures come from
``scripts/clock_report.tcl`` on R7's hand-off SPEF.

Sign-off
--------

The whole sign-off run (``make full-signoff``, with ``--record``, which
rewrote ``runs/signoff.csv``) on R7's database::

    SIGNOFF PASS kutno_uwd: 30 passed; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - setup, func ss / tt / ff (ns)
     - +0.579 / +3.168 / +4.356
     - +0.572 / +3.180 / +4.365
   * - hold, func ss / tt / ff (ns)
     - +0.147 / +0.065 / +0.032
     - +0.239 / +0.056 / +0.016
   * - worst hold at ff
     - ``stage[308]`` to ``stage[309]``
     - ``stage[303]`` to ``stage[304]``
   * - power (estimate)
     - 141.7 mW
     - 142.4 mW

The worst setup path is still ``u_output_queue.push_count[1]`` to
``skid_data[0][12]`` DE at ss. The delay line's hold at ff got worse by 16 ps
with the leaves in stage order; it is met, and its cause has not been traced.
The equivalence of the spare-carrying netlist was tried first on R7's
database after the tree repair (``equiv`` 6 of 6, ``rtl`` 7 of 7,
``structure`` 7 of 7, in a scratch configuration that was not kept): the
spare flops and gates need no entry.
