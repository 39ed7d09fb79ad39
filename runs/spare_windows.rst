==============================
Spare cells in every window
==============================

On P4 the project's spare check passed the share (2.55% of standard-cell
area) but found five 25 × 25 µm windows of placed logic without any spare and
one without an inverter::

   window 7 0      220 logic cells, spares of each kind 0 0 0 0 0 0 0 0 0 0 0
   windows of logic 32, with a full set 26
   check_spares: 6 misses

The spare stage had served only windows that the trial placement covered to
a tenth. The east column of windows is 5.4 µm wide, so it never qualified,
and the timed placement later moved logic into windows that the trial had
left nearly empty. The stage now serves every window that holds rows and
keeps each set inside its window. In a pin channel narrower than a set the
set is split over successive rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows with a full set
     - Spare area (µm²)
     - Share
   * - P4, before
     - 26 of 32
     - 156.7
     - 2.55%
   * - P5, after (48 slots)
     - 32 of 32
     - 156.7
     - 2.54%
   * - P6 (59 slots)
     - 32 of 32
     - 171.3
     - 2.54%

The sets were checked on the placed database only. Whether they survive the
clock tree and hold repair in their windows is not yet known.
