====
Runs
====

Every flow run that decided something, newest last. Timing is at the slow
corner (SS, 0.63 V, 100 C) in mode ``func`` with ideal clocks and placement
parasitics, since no run has reached the clock tree yet. Overflow and DRC
columns stay empty until a run reaches global and detailed routing. Cells are
placed standard cells without taps. Runs P1 to P3 used RTL that was still
changing between runs and was not committed as run, so they are kept only for
the trend.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - SLOTS
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (µm²)
     - Utilization
   * - P1
     - none
     - 48
     - place
     - +9.2
     - 0
     - +26.7
     - not run
     - not run
     - 37,830
     - 6,121
     - 46.9%
   * - P2
     - none
     - 48
     - place
     - −5.4
     - −5.4
     - +23.3
     - not run
     - not run
     - 37,969
     - 6,137
     - 49.9%
   * - P3
     - none
     - 48
     - place
     - +33.1
     - 0
     - +24.7
     - not run
     - not run
     - 37,843
     - 6,135
     - 47.7%
   * - P4
     - c3b8642
     - 48
     - place
     - +18.6
     - 0
     - +23.0
     - not run
     - not run
     - 37,998
     - 6,159
     - 47.9%
   * - P5
     - spare stage of d4992e0, SLOTS 48
     - 48
     - place
     - not read
     - not read
     - not read
     - not run
     - not run
     - 38,051
     - 6,162
     - not read
   * - S59
     - c3b8642, SLOTS 59
     - 59
     - place
     - not read
     - not read
     - not read
     - not run
     - not run
     - 42,011
     - not read
     - not read
   * - P6
     - d4992e0
     - 59
     - place
     - +0.7
     - 0
     - +24.0
     - not run
     - not run
     - 41,942
     - 6,801
     - 48.4%

Records: ``first_synthesis.rst`` (P4 and S59, the slot count and the
outline), ``spare_windows.rst`` (P4 and P5, spares in every window) and
``placement_p06.rst`` (P6, the worst paths). The picture ``p06_place.png``
shows P6 with the straps above M4 hidden.
