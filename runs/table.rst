Runs
====

One row a run that decided something. Slack is at the slow corner in
``func``, from the flow's database at the stage reached, with ideal clocks
before the clock tree. Area is the standard-cell area of the level's own
cells, taps included. Figures that rest on the partition's abstract are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - beam-place-1
     - psc_beam
     - placement
     - -1.2
     - -1.4
     - -0.3
     - not routed
     - not routed
     - 2,676
     - ``beam_place_1.rst``
   * - beam-cts-1
     - psc_beam
     - global route
     - 2.5
     - 0.0
     - 9.9 (shift -5.1)
     - 0
     - not routed
     - 2,676 placed, before hold buffers
     - ``beam_cts_1.rst``
   * - top-place-1
     - psc_top
     - placement
     - -1,896
     - -2,590,851
     - not read
     - 0 (trial global route)
     - not routed
     - 1,072 synthesized
     - ``top_place_1.rst``
   * - top-place-2
     - psc_top
     - placement
     - -0.2
     - -0.2
     - 25.2
     - not routed
     - not routed
     - 1,329
     - ``top_place_2.rst``
   * - top-place-3
     - psc_top
     - placement, own chains stitched
     - -6.5
     - -114.9
     - 32.6
     - not routed
     - not routed
     - not read
     - ``top_place_3.rst``
