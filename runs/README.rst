Runs
====

Each row is one flow run of one level. WNS and TNS are setup at the slow
corner (1.08 V, 125 C) with 5% derates and 0.22 ns uncertainty, and hold is
the worst hold slack at the same corner, before the clock tree where the
stage is placement. Area is the cell and macro area in the core. A record of
each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um^2)
     - record
   * - part-place-a
     - 8a05848
     - rmf_part
     - detailed placement
     - +0.073
     - 0
     - -0.33
     - not routed
     - not routed
     - not kept
     - :doc:`place-a`
   * - top-place-a
     - 8a05848
     - rmf_top
     - detailed placement
     - -1.200
     - -5.47
     - -0.69
     - not routed
     - not routed
     - not kept
     - :doc:`place-a`
   * - part-place-b
     - a548582
     - rmf_part
     - detailed placement
     - +0.623
     - 0
     - -0.328
     - not routed
     - not routed
     - 575,894
     - :doc:`place-b`
   * - top-place-b
     - a548582
     - rmf_top
     - detailed placement
     - +0.371
     - 0
     - -0.694
     - not routed
     - not routed
     - 5,537,004
     - :doc:`place-b`
