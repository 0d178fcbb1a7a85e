G5: trk_group passes the sign-off command
=========================================

G5 is the whole sign-off run of ``signoff/trk_group.toml`` on the layout of run G4, repeated after the three misses of that run were dealt with, and written to ``runs/signoff.csv`` with ``--record``. The layout was not changed.

.. list-table::
   :header-rows: 1

   * - Check
     - G4
     - G5
     - Change
   * - crossings
     - FAIL, reset crossing unlisted
     - PASS
     - the reset into the partition's station is listed
   * - gatesim
     - FAIL, 0 of 12
     - PASS, 12 of 12
     - the bench pulses ``test_mode`` around the first reset, so every station gives a reset edge from a random start
   * - mutants
     - FAIL, 22 of 30
     - PASS, 26 of 30 and 18 of 20
     - dump buffer reads, two code numbers, stops through both write slots, probes after resets
   * - record
     - ERROR, no row
     - written
     -

Lines from the report:

::

    PASS  slack        39 of 39 items passed
    PASS  gatesim      12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trk_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Figures: setup slack +1.251 ns (slow), hold slack +0.094 ns (fast), clock latency 1.365 ns and skew 0.135 ns, 20,817 placed cells, 38.6 mW in the workload window, static IR drop 0.05%, lines and branches covered 100% and 99.1%. DRC ran without the density rules. The group is checked here on its own, and its timing inside the top is still to be checked flat across the hierarchy.
