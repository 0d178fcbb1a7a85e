S1: engines per group from the first synthesis
==============================================

The size of the bank is set by ``ENGINES``, between 2 and 4, to come nearest 82,000 placed cells over the four groups and the top. The first synthesis of ``trk_group`` at the slow corner and 7.518 ns, with registers kept and no scan, counted:

.. list-table::
   :header-rows: 1

   * - ENGINES
     - Channels
     - Group cells
     - Group registers
     - Group area (um2, with SRAMs)
   * - 3
     - 36
     - 22,855
     - 8,692
     - 754,712
   * - 2
     - 24
     - 15,777
     - 6,022
     - 579,841

The loop engine alone counted 22,437 cells at 36 channels and 19,913 at 24, so the top is about 31,000 cells with three engines and 26,190 with two (run T0). Four groups and the top then come to about 122,000 synthesized cells with three engines and 89,800 with two. Placement adds repair buffers (the group went from 15,915 to 19,102 placed instances in run G3), so even two engines give about 110,000 placed cells. Two engines come nearest the planned 82,000, and ``ENGINES`` was set to 2: 6 channels a group and 24 in all.

The estimate of 17,000 cells a group was low because each channel carries about 1,000 register bits (ring state, window and staged dump record), against the 810 of the estimate, and because every register of this library has a reset pin. The worst ideal-clock slack of this synthesis was -0.46 ns on an accumulator add, which synthesis met with its own wire estimate by choosing small adders. It was not treated as a miss.
