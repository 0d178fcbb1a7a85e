Hold cells counted in full
==========================

``scripts/check_levels.tcl`` counted only the cells named ``hold<N>``, which hold repair inserts. The 16 delay cells that the top's placement put ahead of the groups' ``scan_in`` pins fixed hold too, and were left out.

The check now counts every cell that the flow inserts to fix hold: ``hold<N>`` from hold repair in every stage, the scan shift ECO included, ``partition_delay<N>`` ahead of partition pins, and ``port_delay<N>`` behind output port buffers. The delay cells of the scheduled SRAM offsets and of the samp_clk alignment are clock tree cells and are not counted. The output names each count, and it now also gives the level's placed standard cells.

.. list-table::
   :header-rows: 1

   * - Level, run
     - Counted before
     - Counted now
     - Share now
   * - ``madoc_trk``, T6
     - 984 ``hold<N>``, 1.20%
     - 984 ``hold<N>`` and 16 ``partition_delay<N>``
     - 1.23%
   * - ``madoc_trk``, T7
     -
     - 1,074 ``hold<N>`` and 1 ``port_delay<N>``
     - 1.35%
   * - ``trk_group``, G6 and G7
     - 16 ``hold<N>``, 0.02%
     - 16 ``hold<N>``
     - 0.02%

T7 has no ``partition_delay`` cells, since the views written anew made them unnecessary (see the record of the partition and block timing views).

On the bad input ``tests/cases/check_levels/hold_over.tcl``, which adds ``partition_delay<N>`` cells of 9% of the group's standard cell area to its final database, the check fails::

    hold buffers       9.02%    8.0%  16 hold<N>, 3155 partition_delay<N>, 0 port_delay<N>, 51636 of 572391 um2 of standard cells FAIL
    utilization       54.68%   52.0%  572391 um2 of cells and 189447 um2 of macros in 1393329 um2, 639159 um2 of decap and fill aside FAIL
    FAIL level targets of trk_group: 2 misses, 0 inputs missing

Utilization counts standard cells and macros alone. Decap and fill are physical-only and are reported beside it.
