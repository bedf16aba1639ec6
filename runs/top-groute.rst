Top routing capacity
====================

Runs ``top-groute-1`` to ``top-groute-5``: global routing of the top after the
clock tree and repair, while the floorplan was changed to give the crossbar
room to cross the SRAM band. Each run is judged at global route.

Cause
-----

The first floorplan did not route. Global routing ended with 163,460 tracks of
overflow, 81,322 of them on M6:

::

   [WARNING GRT-9012] 18% of the die asks for more than detailed routing can fill, up to 336% near (275.9, 13.7) um.
   [WARNING GRT-1285] 4719 nets must cross the edge of the area from (258.2, 0.0) to (351.7, 188.5) um, but at
   these settings the router counts 2661 tracks across it

Every port sends words to both bank groups, and the delivery reads all eight
banks, so a few thousand nets cross the centre of the die from east to west.
Across that cut the top has no horizontal layer over the partitions (only
M7, which runs north to south), only M6 over the SRAMs, and every layer only
in the 8.64 um channel between the partitions and the band and in the
2.16 um margins. That is about 2,700 tracks.

Fix
---

* The channel between the partitions and the SRAM band grows from 8.64 to
  40.5 um. At the same 52% utilization the core becomes 521 x 218 um (die
  523.2 x 220.3 um, 2.4:1), still wide enough for the row of partitions with
  10.37 um channels.
* Global routing keeps 15% of the tracks in reserve above M2, in place of
  25%, and 25% on M2 for pin access.
* Placement is routability driven as well as timing driven.
* The centre channel between the address banks grows from 24.2 to 48.4 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan and settings
     - Datapath
     - WNS after tree (ps)
     - Overflow (tracks)
     - gcell edges short
   * - ``top-groute-1``
     - die 611.3 x 188.5 um, channel 8.64 um
     - first
     - -206.3
     - 163,460
     - 53,926
   * - ``top-groute-2``
     - channel 28.08 um
     - first
     - -193.8
     - 78,668
     - 3,989
   * - ``top-groute-3``
     - channel 40.5 um, 15% reserve above M2
     - reworked
     - 3.6
     - 35,045
     - 7
   * - ``top-groute-4``
     - and routability-driven placement
     - reworked
     - 2.8
     - 24,002
     - 1
   * - ``top-groute-5``
     - and a 48.4 um centre channel
     - reworked
     - -63.9
     - 20,479
     - 14

The remaining overflow sits in the centre channel at the height of the address
banks, which macros wall in on both sides:

::

   [WARNING GRT-1285] 5682 nets must cross the edge of the area from (236.6, 133.4) to (286.1, 173.8) um, but
   at these settings the router counts 5506 tracks across it

A placement blockage with a density cap over that part of the channel was
tried and dropped, because the tap cells under it fail the legality check.
