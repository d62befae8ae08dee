Runs
====

Each row is one run of the flow, at the slow corner with ideal clocks until
the clock tree exists. Routing has not been run, so overflow and DRC counts
are not known yet. Records of the runs that decided something are beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - placed cells / cell area
     - record
   * - first placement of the full RTL
     - detailed placement
     - -222.4
     - -67,995
     - -10.3
     - not routed
     - not routed
     - 118,882
     - place-setup-repair
   * - setup repair after detailed placement
     - detailed placement
     - +16.3
     - 0
     - -9.1
     - not routed
     - not routed
     - 117,307
     - place-setup-repair
   * - SLVT pulled back to 22%
     - detailed placement
     - +25.7
     - 0
     - -9.1
     - not routed
     - not routed
     - 99,504
     - place-slvt-share
   * - ``make ci`` on 2215b20
     - detailed placement, equivalence, early sign-off
     - +20.1
     - 0
     - -15.5
     - not routed
     - not routed
     - 99,109 / 14,167 um2 (macros 22,906 um2)
     - this table
