Global-route congestion of the spine's middle
=============================================

Global routing of the placed and clock-built top at commit 1d08b71, with the
flow's layer adjustments (capacity derated by 25% on M2 to M7, 40% on M2).

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - edges over the derated capacity (max over)
   * - M2 (horizontal)
     - 16.0%
     - 227 tracks (3)
   * - M3
     - 13.4%
     - 0
   * - M4 (horizontal)
     - 23.1%
     - 225 tracks (2)
   * - M5
     - 9.7%
     - 0
   * - M6 (horizontal)
     - 29.2%
     - 448 tracks (2)
   * - M7
     - 4.7%
     - 0

864 gcell edges exceed the derated capacity by 900 tracks in all; the router
reports that every one of them still has free tracks, so none is short of
real tracks. All but one of the 549 congestion markers lie at x = 160 to
240 um and y = 40 to 100 um, which is the logic band south of the memory
cluster and the channels around the kernel memory, in the middle of the
spine. This is the cut that the floorplan was designed around (even banks
west and odd banks east of the kernel memory, so that at most 128 link wires
cross the middle in each direction). Only horizontal layers are crowded,
because the links and the result path run along the spine.

Detailed routing then finished with no violation, and the sign-off run's
routing and DRC checks passed. No soft blockage was added. If the crowding
grows, the first step is a soft blockage over the band south of the kernel
memory, so that the placer moves the rotator's cells into the pair channels.
